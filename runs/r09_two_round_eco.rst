Run 9: the ECO in two rounds, on run 8's routed layout
======================================================

Run 9 is ``make signoff THREADS=8`` in the working build at commit 575b017.
The stages up to ``route`` were not rerun: their inputs hash to the values
stored when run 8, the clean rebuild of commit 3945178, built them, so
``route.odb`` is run 8's. Everything from the ECO's extraction on was rebuilt
from the committed scripts: both ECO rounds, the final views, the GDS, the
sign-off, the own checks with their bad inputs and the hand-off views. It is
not a clean-clone run.

What changed in the ECO (``flow/eco.tcl``), and why:

- Run 8's ECO read the extracted parasitics alone. The resizer then takes
  every net that it adds for one without wire (EST-0027), which left a hold
  cell and a repair buffer driving 500 um and 1.07 mm, and the reset tree's
  new buffers short of their shift bound by 0.2 ns once routed.
- The first repair still runs on the extracted values alone, so that a net
  whose driver it only resizes keeps its extracted wire and is repaired until
  that meets the limits. After it, the placement estimate goes in under the
  extracted values, scaled by the median ratio of extracted to estimated
  wire capacitance on nets longer than 200 um (1.40 here; 1.35 for nets of
  200 to 400 um, 1.64 above 800 um on run 8's final layout).
- Slow register clock pins are cut into groups of at most 100 um and 16 pins,
  each on its own copy of its leaf, in place of one copy a leaf.
- A second round starts from the first's layout with its own extraction.

The rounds' reports::

    route: setup ss 0.901 ns, hold ff -0.029 ns
    clock leaves: 20 with register pins over 0.2 ns at ss, 58 copies, 31 of them behind their leaf
    wire estimate scaled by 1.40, the median over 2732 nets longer than 200 um
    shift after repair: setup ss 1.130 ns, hold ss 0.290 ns, hold ff 0.053 ns
    func after the shift edits: setup ss 0.901 ns, hold ss 0.331 ns, hold ff 0.081 ns
    ECO: 584 cells added, resized or moved
    antennas after the ECO: 0 nets

    eco: setup ss 0.863 ns, hold ff -0.013 ns
    clock leaves: 1 with register pins over 0.2 ns at ss, 2 copies, 2 of them behind their leaf
    func after the shift edits: setup ss 0.863 ns, hold ss 0.349 ns, hold ff 0.081 ns
    ECO: 36 cells added, resized or moved
    antennas after the ECO: 0 nets

The first round alone (sign-off ``--only slack,electrical,clocks`` on its
layout) closed the clock-pin slew and the shift setup, and left hold at ff
13 ps short at three pin-register inputs; the second round closed those.

=============================================  ====================  ====================
Figure (sign-off)                              Run 8 (3945178)       Run 9 (575b017)
=============================================  ====================  ====================
setup, func, ss                                +0.883 ns             +0.870 ns
setup, shift, ss                               -0.202 ns (2 pins)    +0.904 ns
hold, both modes, ff                           -0.038 ns (1 pin)     +0.021 ns
hold, both modes, tt                           +0.003 ns             +0.067 ns
port registers about the mean, func, ss        0.484 ns              0.488 ns (limit 0.5)
register clock-pin slew at tt                  305 ps, 11 pins over  143 ps, none over (limit 150)
pins over 1.5 ns slew at ss                    53 on two nets        45 on nine nets
pins over their capacitance limit at ss        4                     3
=============================================  ====================  ====================

The sign-off in ``make signoff`` took 27 min and ended::

    SIGNOFF FAIL hull_eq (not signed off): 28 passed; failed: record; open: electrical;
    not applicable: frozen, rebuilt, levels, faults

``record`` failed only because ``runs/signoff.csv`` still held run 8's
figures (setup slack and excepted endpoints differ). A second sign-off of the
same layout with ``--record`` renewed the file and ended::

    SIGNOFF OPEN hull_eq (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` took 48 min 24 s, with CI running beside it for 19 of them.
The own checks all passed: the cell list on the synthesized, placed and
final netlists, the DEF and the GDS; the floorplan check; scan shift of all
eight chains on the final netlist; the four-state simulation; the ten runs
with the RTL assertions; the clock report in both modes at all three
corners; and the hand-off views with their check (views within 0.014 ns of
the layout at ss and 0.004 ns at ff). Each own check then failed on its bad
input. ``make`` exited 1 because the sign-off failed, and for no other
reason.

DRC (0 violations), LVS, antennas, IR drop (0.044%), goals (4.838 mm2) and
every other judged check passed. Power on the workload at tt is 91.0 mW, 53.3
mW of it the macros (estimate); standard-cell area is 610,872 um2 at 46.3%
utilization.

What stays open, read on the final layout, stands in ``signoff/pending``:

- ``hold3922``, a ``dlygate4sd3_1`` that the second round's hold repair put
  on the input of ``u_sta1.din0[14]``, drives a long wire with 167.7 fF
  (limit 100.7) and gives 2.475 ns of slew at ss. The scaled estimate did
  not show it to the hold repair.
- Eight nets end between 1.51 and 1.69 ns at ss. They are routed far longer
  than any estimate (``srv_read_step[7]`` at about five times its estimate,
  round the SRAMs), and the first repair's resizing left them just over.
- Port-register skew passes with 12 ps to spare at ss, and the clock-pin
  slew with 7 ps at tt: a change to the tree or the ECO may break either.

Not run on this build: the stages up to routing (reused, see above). No own
check was skipped.
