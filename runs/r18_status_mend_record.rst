Run 18: first layout of the status snapshot change
==================================================

Run 18 lays out commit 830d256, which changes the status crossing in
``eq_cdc`` (specification, *Configuration transfer*), with release 2.0's
flow, in the working build from an empty ``build/`` at eight threads:
``make THREADS=8 handoff final-picture`` (synthesis to the hand-off views,
120 minutes), then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (54
minutes for the sign-off and the own checks). Synthesis gave 52,530 cells
(release 2.0: 52,400). Placement, the tree stage, the routes and the three
ECO rounds ran as in release 2.0 with no edit; the global route had no
overflow and the detailed route no violation.

Sign-off ended::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 160.04 ps (at most 150), clear_start$_DFF_PN0_/CLK; 2 of 6726 pins over
            fail slew/shift/tt_025C_1v80: 160.04 ps (at most 150), clear_start$_DFF_PN0_/CLK; 2 of 6726 pins over
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hull_eq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

.. image:: r18_status_mend_record.png
   :width: 240

The cause
---------

``clear_start`` and ``u_seq.clear_issued`` are port registers. On the tree
stage's trial route they were more than 0.3 ns later than the mean, so the
stage lifted them onto ``clk_port_late_5``, a copy of their leaf's parent
(``clkbuf_3_1_0_clk_branch_south_1``) placed beside that parent at (225.4,
544.0) um. The registers lie at (922 to 927, 487 to 490) um, 756 um away,
so the copy's net, a leaf at the default rule on met1 to met4, ran the whole
way: 253 ps at ss, 160 ps at tt and 112 ps at ff at their clock pins. The
copy's input is driven from (471, 650) um, east of the copy, so the clock
ran west to the copy and back east to the registers. No other register clock
pin was over 140 ps at tt (next: 139 ps on the ``u_sta0`` branch leaf that clocks ``spare_00_01_flop`` and the ``u_sta0`` SRAM's write-address registers).
The tree stage checks the slew of its leaves before it moves port
registers, and not after.

Figures
-------

Setup at ss +0.558 ns in ``func`` (``u_irc.state[1]`` to ``u_irc.u_re[9]``)
and +1.348 ns in ``shift``; hold at ff +0.050 ns; cell area 655,111 um2
(645,602 um2 without the spares); power 93.30 mW at tt (clock group 18.54
mW); routed wire 3,082,371 um; utilization 47.24%. These are the figures
that run 18 wrote to ``runs/signoff.csv``, and the record that commits
dc7e28f and c2a8c86 carry.

Own checks
----------

All own checks on run 18's layout passed but one:
``flow/port_hold_report.tcl`` at ff found 101 hold cells on port paths,
four of them not needed by its rule (their removal would leave 0.054 to
0.062 ns of hold slack against its 0.05 ns bar): ``hold5997`` and
``hold5521`` on ``rx_carrier[0]`` and ``[1]``, ``hold5517`` and ``hold5502``
on ``rx_q1[8]`` and ``[9]``. The make exited with status 2.

The Makefile was changed for the next run while this one was in its last
part. Its bad inputs of the hand-off check, the clock report, the spare
list and the clock rule run ``make handoff`` first, and that rebuilt the
third ECO round with the new clock round and the stages after it, so those
four bad inputs ran on run 19's layout; each failed as expected. The
sign-off and every other own check ran on run 18's layout.
