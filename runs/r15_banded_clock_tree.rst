Run 15: banded clock tree and the double-width rule (development)
================================================================

Run 15 is a series of stage runs in the working build at eight threads,
from the tree stage on, over commits 6a0586c to e551562. Synthesis,
floorplan and placement were reused from the working build's earlier
stages (their inputs unchanged since run 14). It is a
development run, and release 2.0 is not signed off. Its last steps were run
by hand after the second ECO round's fix (see *ECO rounds*), and a
sign-off of that layout ended::

    SIGNOFF FAIL hull_eq (not signed off): 28 passed; failed: electrical, record;
    not applicable: frozen, rebuilt, levels, faults

.. image:: r15_banded_clock_tree.png
   :width: 240

The picture is the layout after the first ECO round, with the clock-tree
cells in magenta and the 76 spare groups in black.

Cause
-----

Run 14's tree stage left 30 clock nets over its trial-route limits, and its
sign-off failed on clock slew. Reading those nets on run 14's extracted
route showed one cause for most of them. The roots of the SRAM wrappers'
branches stood inside their own macros (the centroid of registers on two
sides of an SRAM), and the builder's trees straddled the macros with nets
of 1.1 to 1.8 mm routed round them, at 0.46 to 0.67 ns of slew at ss::

    clknet_3_0_0_clk_branch_u_srv1_net4565   worst 0.628 ns  pins span 460 um, routed 1,756 um
    clknet_2_3_0_clk_branch_u_smp1_net4567   worst 0.674 ns  pins span 1,306 um, routed 1,782 um
    clk_feed_u_srv1_net4890                  worst 0.588 ns  pins span 549 um, routed 1,684 um

The feeds from the trunk's end to the northern roots crossed the survivor
row the same way.

Fix
---

The tree stage now cuts the die into bands at the middles of the macro rows
and builds one branch per wrapper (and north or south group) per band, and
one region root per band behind each group clock gate, so that no branch,
region or leaf cluster straddles a macro. Feeds follow clear paths through
the channels and open bands, from the nearest trunk buffer, and a spur of
the trunk carries the southern feeds through the sample row's channel and
the gap between the statistics SRAMs. The builder's buffers that land on a
macro are moved to its nearest side. Early port registers are delayed on a
copy of their leaf, and late ones move onto a copy of their leaf's parent,
so that neither changes the arrival of the leaf's other registers (in run
14, 49 ``pclk`` registers moved onto a parent net and gave it 0.46 ns at
ss). The trunk and feed step went from 350 to 600 um, which took the
estimated ``clk`` mean from 7.5 to 5.5 ns at ss once the banded branches had
made the gated regions longer.

=============================================  ======================  =======================
Tree stage, trial route at ss                  Run 14                  Run 15
=============================================  ======================  =======================
clock nets over the limits after three rounds  30                      3 (worst 0.465 ns)
``clk`` mean, placement estimate               6.04 ns                 5.45 ns
port registers about the mean, ``clk``         -0.20 to +0.31 ns       -0.18 to +0.28 ns
port registers about the mean, ``pclk``        -0.13 to +0.38 ns       -0.05 to +0.06 ns
setup ss / hold ff after the stage             +1.88 / +0.07 ns        +1.85 / +0.04 ns
=============================================  ======================  =======================

The three nets left are the ``pclk`` port's own net (0.58 ns at the pin
buffer on the flow's view, 0.20 ns in run 14's sign-off extraction), the
north branch's root net (16 buffers over 300 um, 0.465 ns) and one leaf of a
small wrapper branch (0.40 ns).

Double-width rule
-----------------

The global route stage now keeps the rule. With a feed of its own through
the sample row's channel each, the southern feeds lost it in a trial global
route (GRT-0273 on four of them); with the spur, the global route dropped it
from the guides of one feed (``clk_feed_u_srv0_3``) and the antenna repair's
incremental route from two more. The detailed route put the rule on all 431
nets, clean::

    drc_markers 0
    antenna_nets 0
    clock_rule_nets 431
    clock_rule_wire_um 94228     (at the rule's width, read from the DEF)
    clock_rule_taper_um 922      (default width next to pins)
    clock_rule_unrouted 0

On the extracted route no clock-tree pin is over 0.5 ns at ss; 59 data
pins are over 1.0 ns, which the ECO rounds repair. Setup at ss was +0.915 ns
and hold at ff +0.041 ns on the flow's extraction before the first ECO
round.

ECO rounds
----------

The first ECO round passed with the rule on the clock nets. The second
round's detailed route then stopped on the clock nets with the rule
(``DRT-0206 checkConnectivity error``, "pin not visited" on about 95 nets
such as ``clk_cluster_feed_net4815`` and
``clknet_0_clk_branch_u_srv1_2b_net4569``), after its third optimization
iteration. It stopped the same way with the rule taken off for the whole
round, with it put back before the detailed route, with it kept throughout,
and with those nets' wires fixed during the detailed route, and the
router's violation counts were the same to the last digit each time (1,735,
1,261, 1,230 and 38), so the rule's state was not the cause. The router
ripped up ruled nets next to the round's new wires and could not rebuild
them from their old wires. With the wires of all 431 ruled nets removed
before the incremental global route, so that they are routed afresh with
the rule, the second round's detailed route ended with no violation
(2,175, 148, 112, 1 and 0) and its antenna repair with none either. Every
ECO round now does that (commit 11fedce).

Sign-off of the layout
----------------------

After the fix, the second round was rerun by hand from the first round's
database (``eco2x``), the third round (``ECO_MODE=drive``) by hand from it,
with the committed ``flow/eco.tcl`` and the stage's extraction script, and
then ``flow/final.tcl``, the GDS script and ``signoff run signoff/hull_eq.toml
-j 8 --out build/signoff/r15``. The first round of this layout ran with the
rule kept and the ruled nets' wires left, as ``flow/eco.tcl`` stood at
e551562. The sign-off's failing lines::

    fail slew/func/ss_100C_1v60: 16 pins over; worst _52589_/B1 1.639 ns (at most 1)
    fail slew/func/tt_025C_1v80: 2 pins over; worst _52589_/B1 1.08 ns (at most 1)
    fail cell_area_um2: 6.577e+05, recorded as 6.3018e+05 (within 1.26e+04)
    fail power_mw: 93.42, recorded as 91.344 (within 1.83)

The record compares with release 1.2's figures, which no release 2.0 run
can match on area and power, so it fails until a record run renews it. The
16 pins are data pins on long nets that the ECO rounds' slew repair left
(``_52589_/B1`` was at 2.13 ns on the routed layout); no clock pin is among
them. Clocks, slack, routing, DRC, LVS and antennas pass.

=============================================  =====================  ======================  =====================
Item                                           Release 1.2 (run 12)   Run 14                  Run 15
=============================================  =====================  ======================  =====================
sign-off                                       PASS, 31               FAIL, 26 passed         FAIL, 28 passed
setup func ss / shift ss                       +0.721 / +0.735 ns     +0.516 / +0.828 ns      +1.026 / +0.924 ns
hold ff / tt                                   +0.078 / +0.110 ns     +0.050 / +0.019 ns      +0.036 / +0.043 ns
port registers about the mean, func ss         0.481 ns               1.952 ns                0.339 ns
port registers, func tt / ff                   0.271 / 0.170 ns       1.023 ns / not read     0.218 / 0.153 ns
register clock-pin slew at tt                  143 ps                 243 ps                  140 ps
``clk`` mean arrival at ss                     5.74 ns                6.26 ns                 5.27 ns
whole-tree skew at ss                          1.92 ns                2.81 ns                 1.36 ns
cell area                                      630,178 um2            667,810 um2             657,696 um2 (+4.4%)
power at tt / clock group                      91.3 / 16.6 mW         97.3 / 22.5 mW          93.4 / 18.7 mW
routed wire                                    3,136,760 um           3,063,174 um            3,056,670 um
DRC, LVS, antennas, IR drop                    clean, 0.044%          clean, 0.044%           clean, 0.044%
=============================================  =====================  ======================  =====================

The worst hold path at ff is ``u_srv0.read_address_n[8]`` to the SRAM's
``addr1[8]``; the worst clock pin at tt is a spare flop's
(``spare_13_08_flop/CLK``). The own clock report on this layout, ``func``
at ss and tt only, found no clock-tree pin over 0.5 ns (worst branch 0.428
ns, trunk 0.279 ns, gate 0.245 ns, leaf 0.217 ns at ss), and the clock-rule
report gave 94,368 um at the rule's width, 1,005 um tapered, none unrouted.

Not run or not read
-------------------

This is not a flow run: the last two ECO rounds, the final stage and the
GDS were run by hand, and the first ECO round ran an older ``flow/eco.tcl``.
No ``make signoff`` ran, so the hand-off views, the other own checks, the
clock report in ``shift`` and at ff, and all bad inputs were not run on this
layout, and the port arcs were not compared with release 1.2's. A clean
record run of commit 6a0586c was started and stopped at its global route
when the second ECO round's failure showed in the working build; two later
restarts were stopped too.
