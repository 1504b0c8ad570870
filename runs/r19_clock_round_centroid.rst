Run 19: the clock round, buffer at the centroid of its loads
============================================================

Run 19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
build on the layout of commit dc7e28f, whose drive round (the third ECO
round) also moves a clock buffer that drives a register clock pin over
145 ps at tt (``flow/eco_clock.tcl``). The stages from the third round to
the hand-off views had been rebuilt from run 18's second round with the
same inputs as dc7e28f (see run 18), so the make ran the sign-off and the
own checks only (38 minutes).

The round read the clock report of the second round's layout at tt and
moved one cell::

    clock round: 1 cells drive a register clock pin over 145.0 ps at tt
      clk_port_late_5 (sky130_fd_sc_hd__clkbuf_16) drives clear_start$_DFF_PN0_/CLK at 161 ps: moved from 225.40 544.00 toward the centroid of its 2 loads, 920.32 488.24

Sign-off ended::

    PASS  clocks       16 of 16 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hull_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: r19_clock_round_centroid.png
   :width: 240

The slowest register clock pin at tt is now ``spare_00_01_flop/CLK`` at 139
ps (the ``u_sta0`` branch leaf); ``clear_start`` is no longer among the 50
slowest. But the move lengthened the copy's input net, the root net of the
``south_1`` branch, by 264 um (Manhattan, from its driver), and that net
also feeds the leaves of the ingress port registers: hold at ff
fell from +0.050 ns (run 18) to +0.008 ns, in ``shift`` from
``u_chest.stored[0][35]`` to ``u_ingress.entry0[23]``. The round moves the
cell after the round's hold repair and keeps the extracted parasitics of the
moved nets in its session, so the repair could not see it. Commit c2a8c86
moves the cell halfway from the driver of its input to the centroid of its
loads instead (runs 21 and 22).

Figures: setup at ss +0.555 ns (``func``), +1.350 ns (``shift``); hold at
ff +0.008 ns, tt +0.070 ns, ss +0.166 ns; cell area 655,103 um2; power
93.28 mW; routed wire 3,083,562 um. The six SRAM pin reasons in
``signoff/hull_eq.toml`` were written from this run's timing reports
(``--label "run 19"``) in commit dc7e28f; its record was not committed.

Own checks: all passed but ``flow/port_hold_report.tcl``, which found two of
101 hold cells on port paths not needed at ff, ``hold5997`` and ``hold5521``
on ``rx_carrier[0]`` and ``[1]`` (their removal would leave 0.056 and 0.055
ns against its 0.05 ns bar). Every bad input failed as expected. The make
exited with status 2.
