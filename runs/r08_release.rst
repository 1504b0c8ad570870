Run 8: release 1.0, clean make signoff of commit 3945178
=========================================================

Run 8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 3945178, with an empty ``build/`` and an empty HOME. It built every
stage from the RTL to the GDS, ran the sign-off, the own checks and their
bad inputs, and built and checked the hand-off views. It took 80 min 12 s, about 21 min of it in sign-off. The
same ECO, run on the working tree's routed database just before, gave the
same sign-off figures for slack, electrical and clocks.

The sign-off verdict was::

    SIGNOFF FAIL hull_eq (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC (0 violations) and LVS among them. The own
checks all passed: the cell list on the synthesized, placed and final
netlists, the DEF and the GDS; the floorplan check on the routed layout
(utilization 46.3%, every SRAM pin inverter fixed at its pin); scan shift of
all eight chains on the final netlist; the four-state simulation; the ten
runs with the RTL assertions; the clock report in both modes at all three
corners; and the hand-off views with their check. Each own check then failed
on its bad input. ``make`` exited 1 because the sign-off failed, and for no
other reason. The pending list was empty during the run; with the rows now
in ``signoff/pending``, ``signoff run --only slack,electrical,clocks`` on the
same layout reports all three as open.

=============================================  ====================  ====================
Figure (sign-off)                              Run 7 (c44d6b2)       Run 8 (3945178)
=============================================  ====================  ====================
setup, func, ss                                +0.874 ns             +0.883 ns
setup, shift, ss                               -2.222 ns (2 pins)    -0.202 ns (2 pins)
hold, func, ff                                 +0.052 ns             -0.038 ns (1 pin)
hold, shift, worst corner                      -0.397 ns, 162 pins   -0.038 ns (1 pin)
port registers about the mean, func, ss        0.494 ns              0.484 ns
register clock pins over 150 ps at tt          92 (worst 367 ps)     11 (worst 305 ps)
pins over 1.5 ns slew at ss                    51                    53
pins over their capacitance limit at ss        4                     4
=============================================  ====================  ====================

What the ECO changed, from its report::

    clock leaves: 16 with register pins over 0.22 ns at ss, 16 copies
    shift after repair: setup ss 0.768 ns, hold ss 0.270 ns, hold ff 0.052 ns
    func after the shift edits: setup ss 0.901 ns, hold ss 0.270 ns, hold ff 0.082 ns
    antennas after the ECO: 0 nets

Resetting the functional clock bounds before the shift repair closed the
162 shift hold misses into the ``clk`` synchronizers. What stays open, with
its cause, read on the final layout:

- Shift setup: the two endpoints are antenna diode pins on the ``rst_n``
  tree (``ANTENNA_3830`` is the worst), added by the antenna repair after the
  ECO's shift setup repair, whose 1.2 ns margin they exceed.
- Hold: ``table_shift[1]`` into the scan input of ``u_smp1.read_address_n[3]``
  at ff, 38 ps short after the last reroute.
- Clock-pin slew: the 11 pins hang on the ECO's leaf copies, whose new nets
  took antenna diodes (seven on ``clk_eco_copy_6_net`` alone).
- Slew and capacitance: ``wire3640``, a ``clkbuf_1`` left by placement's
  repair, drives the scan input of ``u_srv1.read_address_n[0]`` 1.07 mm away,
  where the chain joins a pin register after a distant flop. ``hold3644``, a
  ``dlygate4sd3_1``, drives a scan input beside it and an inverter 500 um
  away. The ECO's ``repair_design`` on the extracted layout left both.

The SRAM address and mask pins measure 0.089 to 0.098 ns at ss, against
0.093 to 0.269 ns in run 4, and each macro's entry under
``[[timing.macro_pin]]`` carries its figures.

Not run on this build: no own check was skipped. The Liberty views were read
only by OpenSTA. The three RTL assertions that catch sign-off's surviving
mutants run in ``make check-rtl-asserts``, outside sign-off.
