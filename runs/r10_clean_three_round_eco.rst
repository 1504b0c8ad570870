Run 10: three ECO rounds, a clean rebuild, SIGNOFF PASS
=======================================================

Run 10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 9ac135e, with an empty ``build/`` and an empty ``HOME``. Every stage
ran from the committed files: synthesis, floorplan, placement, the clock
tree, routing, the three ECO rounds, the final views, the GDS, the sign-off,
the own checks with their bad inputs and the hand-off views. ``make`` exited
0 after 6,437 s (107 min). The sign-off ended::

    SIGNOFF PASS hull_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the 21 figures to
``runs/signoff.csv`` in place of comparing them; that file is committed from
this run.

What changed since run 9, and why
---------------------------------

Run 9 left 45 pins over the 1.5 ns slew limit at ss, and 3 over their
capacitance limit, on nine nets. Read on its layout with sign-off's
parasitics, each of the nets that were probed (``hold3922`` to
``u_sta1.din0[14]``, ``srv_read_step[7]``, ``u_acs.decision_chain[1][2]``,
``_41734_``) has loads on both sides of an SRAM. Signals route on met1 to
met4, which do not cross a macro, so such a net goes round it:
``srv_read_step[7]`` spans 484 um (half perimeter) and carries 364 fF of
extracted wire, about 2.6 mm. The resizer's estimates take the straight
line, so the slew repairs of the first two rounds judged these nets met.
The repairs there are made on the estimate (its log shows 20 nets
"repaired" with no cell resized or added). ``hold3922``, a hold cell of the
second round, stood above ``u_sta1`` and drove the register below it.

The ECO gained a third round (``flow/eco.tcl`` with ``ECO_MODE=drive``,
Makefile target ``eco3``). It extracts the second round's layout, lowers
the SDC's slew limit by 20% for one report, and on each net over it, or
over a capacitance limit, puts a ``buf_8`` beside the driver for the loads
more than 100 um from it (for all loads where none is near); the driver
keeps the near loads. The edit drops the net's parasitics, so its extracted
wire capacitance is set on it as a load for the rest of the session, and
hold is then repaired in both modes. Clock nets, held nets and nets with
macro pins are left out and listed in the round's report. The rounds'
shared report lines and the switch to the shift constraints became
procedures (commit 065e5d8); the first two rounds' netlists in the working
build were identical to run 9's after that change.

Before this run, the third round was tried on run 9's layout in the
working build, with ``signoff run --only slack,electrical,clocks``:
electrical passed with no pin over, and the three electrical rows of
``signoff/pending`` failed as stale ("nothing fails under the pending row"),
so they were removed with the file. Slack and clocks passed there with the
figures of this run.

Runs 8 and 10 are the same up to routing: the synthesized, placed and
clock-tree netlists of the two clean builds are identical, and the first two
ECO rounds gave run 9's netlists. The final netlist of this run is identical
to that of the working-build trial.

The third round's report::

    eco2: setup ss 0.870 ns, hold ss 0.257 ns, hold ff 0.021 ns
    long wire: net3912, 164.0 fF of wire, 3 loads on drive_eco3_1, 0 near the driver
    long wire: u_acs.decision_chain\[1\]\[2\], 328.5 fF of wire, 3 loads on drive_eco3_2, 11 near the driver
    long wire: srv_read_step\[7\], 363.6 fF of wire, 2 loads on drive_eco3_3, 4 near the driver
    ... (20 nets, 152.8 to 417.7 fF of wire)
    over 80% of the slew limit, not mended: clknet_4_7__leaf_irc_clk, a clock, held or port-driven net
    after the long-wire buffers: 0 slew and 0 capacitance violations
    shift after the buffers: setup ss 0.904 ns, hold ss 0.324 ns, hold ff 0.084 ns
    func at the end: setup ss 0.870 ns, hold ss 0.350 ns, hold ff 0.084 ns
    ECO: 24 cells added, resized or moved
    antennas after the ECO: 0 nets

The 24 cells are the 20 buffers and 4 hold cells; detailed placement moved
none of them more than 6.9 um.

=============================================  ====================  ====================
Figure (sign-off)                              Run 9 (575b017)       Run 10 (9ac135e)
=============================================  ====================  ====================
setup, func, ss                                +0.870 ns             +0.879 ns
setup, shift, ss                               +0.904 ns             +0.865 ns
hold, both modes, ff                           +0.021 ns             +0.080 ns
hold, both modes, tt                           +0.067 ns             +0.127 ns
port registers about the mean, func, ss        0.488 ns              0.491 ns (limit 0.5)
port registers about the mean, shift, ss       1.313 ns              1.319 ns (limit 1.5)
register clock-pin slew at tt                  143 ps                143 ps (limit 150)
pins over 1.5 ns slew at ss                    45 on nine nets       0
pins over their capacitance limit at ss        3                     0
standard-cell area                             610,872 um2           611,225 um2
=============================================  ====================  ====================

Every check of the sign-off passed: DRC (236 rules of the kit's deck, 0
violations), LVS (435,566 instances, 55,348 nets, 239 ports), antennas,
routing (0 opens, shorts and rule violations), IR drop (0.044% on VGND,
0.041% on VPWR), power on the workload at tt (91.0 mW, 53.3 mW of it the
six macros, estimate), crossings (11 of 11), goals (4.838 mm2, burst interval
1,353 cycles), bench, coverage, mutants, equivalence, RTL and gate-level
simulation. Utilization is 46.3%.

The own checks all passed: the cell list on the synthesized, placed and
final netlists, the DEF and the GDS; the floorplan check; scan shift of all
eight chains on the final netlist; the four-state simulation; the ten runs
with the RTL assertions; the clock report in both modes at all three
corners; and the hand-off views with their check (views within 0.014 ns of
the layout at ss and 0.004 ns at ff). Each own check then failed on its bad
input.

Stage times (s): place 425, cts 216, global_route 294, route 1012, eco 851,
eco2 603, eco3 481 (each round's two extractions about 40 more), final 43,
gds 10; the sign-off took 19 min, DRC the longest of its checks (1,140 s).

Weaknesses read on this layout (not sign-off items):

- Port-register skew passes with 9 ps to spare at ss (0.491 ns against
  0.5 ns), and the register clock-pin slew with 7 ps at tt (143 ps against
  150 ps).
- Inside the clock trees, 25 nets reach a pin with over 0.5 ns of slew at
  ss; the worst, ``clknet_4_7__leaf_irc_clk``, 1.285 ns at the inputs of
  seven leaf buffers below the sample SRAMs, is driven from above them and
  routed round them. It is within the 1.5 ns limit, and the leaves regenerate
  the edge (read with sign-off's ss parasitics on the working-build trial,
  whose final netlist is identical).
- The third round mends what the first two leave; its buffers are judged on
  a lumped wire load in the session, and on the extraction only at sign-off.

Not run on this build: nothing was skipped.
