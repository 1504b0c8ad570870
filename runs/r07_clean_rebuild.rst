Run 7: clean rebuild with the clock plan, full sign-off
========================================================

Run 7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit c44d6b2 with an empty ``build/`` and an empty HOME. It took 79 min
50 s, of which sign-off took about 20 min. The same flow on the working tree
gave the same figures at every stage that was compared.

The sign-off verdict was::

    SIGNOFF FAIL hull_eq (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS included, and the own checks passed:
cell list, floorplan (the SRAM pin inverters are fixed at their pins), scan
shift on the final netlist, four-state simulation, RTL assertions, and the
hand-off views with their check. Each own check failed on its bad input.

===========================================  ========================  ===========================
Figure (sign-off)                            Run 4 (commit 06b53e4)    Run 7 (commit c44d6b2)
===========================================  ========================  ===========================
setup, func, ss                              +0.028 ns                 +0.874 ns
hold, func, ff                               +0.033 ns                 +0.052 ns
port registers about the mean, func, ss      1.562 ns (limit 0.5)      0.494 ns
``clk`` mean arrival at ss / tt / ff         5.63 / 3.10 / 2.03 ns     5.71 / 3.19 / 2.11 ns
``pclk`` mean arrival at ss                  1.65 ns                   5.11 ns
register clock pin slew at tt                268 ps, 5 pins over       367 ps, 92 pins over
``scan_en`` crossing items                   6,346 paths unbounded     pass
pins over 1.5 ns slew at ss                  73 (``scan_en`` trunk)    51 (hold cells on long wires)
shift hold, ss                               +0.221 ns                 -0.397 ns, 162 endpoints
shift setup, ss                              +2.241 ns                 -2.222 ns, two diode pins
SRAM pin inverters over 25 um from the pin   56                        0
DRC, LVS, antenna                            clean                     clean
===========================================  ========================  ===========================

Causes, read from the reports:

- Shift hold. The ECO read the shift constraints over the functional ones,
  and a second read keeps the first one's bounds and hold false paths
  between ``clk`` and ``pclk``. The capture paths from ``pclk`` into the
  ``clk`` synchronizers were therefore never repaired in shift, although
  sign-off times them there. The worst is
  ``u_cdc.status_request`` into ``u_cdc.u_status_request_sync.stage1``.
- Clock-pin slew. A leaf copy made at the tree stage was set halfway to its
  registers, which on ``u_smp1`` put it on the far side of the macro from
  them, so its wire runs round the macro. The tree stage's estimate showed
  0.25 ns at ss for it, and extraction gives 0.367 ns at tt.
- Slew and capacitance. A hold cell (``hold3644``, a ``dlygate4sd3_1``)
  drives both a scan input beside it and an inverter 500 um away.
- Shift setup. The two endpoints are antenna diode pins on the reset tree,
  which in shift runs straight from ``rst_n`` to every flop under the 10 ns
  bound. The diodes that the ECO's antenna repair adds slow it after the
  ECO's timing repair.

The ECO then resets the clock bounds before it reads the shift constraints,
repairs shift setup with a margin, moves each register clock pin over 0.22
ns of slew at ss on the extracted layout to a copy of its leaf set at the
slow pins, and repairs slew and capacitance again after hold repair (run 8).
A first try at that last step also bounded wires at 500 um, which buffered
883 nets and was dropped before it finished.
