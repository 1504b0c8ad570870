Run 21: the clock round, buffer halfway to its loads
====================================================

Run 21 builds commit c2a8c86 in a clone of its own whose ``build/`` was
started from a copy of the working build (run 18's stages up to the second
ECO round, input hashes unchanged). ``make THREADS=8 final`` ran the
clock report of the second round's layout (skipped, inputs unchanged), the
third ECO round and the final stage (11 minutes); ``make signoff THREADS=8``
then ran the GDS, the sign-off, the own checks, the hand-off views and every
bad input (48 minutes). The clock round moved one cell::

    clock round: 1 cells drive a register clock pin over 145.0 ps at tt
      clk_port_late_5 (sky130_fd_sc_hd__clkbuf_16) drives clear_start$_DFF_PN0_/CLK at 161 ps: moved from 225.40 544.00 to 695.68 569.16, halfway from its input's driver clkbuf_0_clk_branch_south_1_net4607 at 475.64 651.44 to the centroid of its 2 loads at 924.91 489.60

Sign-off, with the figure record of run 18 in the commit, ended::

    PASS  clocks       16 of 16 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. image:: r21_clock_round_halfway.png
   :width: 240

Against the record (run 18): hold 0.04276 against 0.050235 ns, setup
0.55672 against 0.55801 ns, power 93.292 against 93.30 mW, cell area
655,098 against 655,111 um2, wire 3,083,409 against 3,082,371 um.

Figures
-------

Setup at ss +0.557 ns in ``func`` (``u_irc.state[1]`` to
``u_irc.u_re[9]``), +1.347 ns in ``shift``. Hold at ff +0.043 ns in both
modes (``u_chest.stored[0][35]`` to ``u_ingress.entry0[23]``), +0.105 at tt
and +0.168 at ss (``u_srv1.read_address_n[7]`` to the SRAM, an estimate on
the macro's typical Liberty). Port registers about the mean: 0.302, 0.194
and 0.130 ns in ``func`` at ss, tt and ff; 0.954 ns in ``shift`` at ss.
Register clock-pin slew at tt 139 ps (``spare_00_01_flop``). Worst
clock-tree pin 0.494 ns at ss (``clkbuf_4_13__f_clk_branch_north_2/A``).
Cell area 655,098 um2 (645,589 um2 without the spares); power 93.29 mW at tt
(clock group 18.53, macros 53.32 mW); routed wire 3,083,409 um; utilization
47.24%; static IR drop 0.044%; mutants 27 of 30 and 17 of 20.

Own checks: all passed but ``flow/port_hold_report.tcl`` (two of 101 hold
cells on port paths not needed, ``hold5997`` and ``hold5521`` on
``rx_carrier[0]`` and ``[1]``, 0.054 and 0.053 ns left without them against
0.05); every bad input failed as expected; the make exited with status 2.
The hand-off views were compared with a rebuild of release 2.0's
(``runs/r21_release_comparison.txt``).

``signoff run signoff/hull_eq.toml -j 8 --out build/signoff/release --release``
on the same built tree then ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true in its report and nothing open. This is release
2.1's sign-off. The clean one-command runs of the same commit are in
``r22_r23_clean_release_attempts.rst``.
