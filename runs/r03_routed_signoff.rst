Run 3: clock tree, routing, GDS and the first full sign-off run
===============================================================

The placed design of run 2 went through the clock trees, global and detailed
routing on met1 to met4, fill, the final netlist and a KLayout GDS, and then
through one full ``signoff run signoff/hull_eq.toml`` in both modes at all
three corners (20 minutes at 8 threads). The flow scripts are those of commit
384c913; the run's figures are in ``runs/signoff.csv``. The verdict was
SIGNOFF FAIL. An ECO on the routed database (commit 14d9096) then repaired
the functional setup miss.

.. image:: r03_routed.png
   :width: 300

Stages
------

============  ========  =======================  ===========  =================================
Stage         Runtime   Setup at ss              Hold at ff   Other figures
============  ========  =======================  ===========  =================================
cts           62 s      +0.931 ns                +0.071 ns    clk latency about 6.7 ns at ss
global route  256 s     -0.510 ns, TNS -2.94     +0.070 ns    overflow 0, 2,597 diodes
route         722 s     +0.147 ns (flow)         +0.061 ns    router violations 0
sign-off      20 min    -0.225 ns, 6 endpoints   +0.066 ns    DRC 0, LVS clean, IR drop 0.044%
ECO           226 s     +0.335 ns (sign-off)     +0.065 ns    40 cells changed, 90 nets rerouted
============  ========  =======================  ===========  =================================

The flow's own slack uses one nominal extraction, so only the sign-off
figures count. Utilization on the routed design is 46.2% (cell area
603,286 um2), power 89.4 mW on the workload (53.3 mW of it the six macros at
the specification's estimate), wire length 2.94 m.

Failures by class
-----------------

Every check that failed only because its pending row no longer matched
anything had its row removed. What fails in substance:

- **Shift-mode timing.** Setup -21.07 ns at ss from ``scan_en`` to every scan
  enable pin. The net was a chain of 18 buf_16 in series, built at placement
  with the case analysis lifted, and its input delay was referenced to
  ``pclk``, so the crossing's 10 ns bound caught it. Hold -0.822 ns at ss on 30
  ``staging_tsc`` scan enables.
- **Clock tree.** Port-register skew 1.53 ns at ss against 0.5 ns (93 of 214
  registers), because the gated branches and the SRAM-side registers run late
  against the mean. Clock-pin slew 780 ps at tt against 150 ps on five pins of
  one leaf buffer that drives 515 fF.
- **SRAM pins.** Every address and mask pin misses the kit's 0.04 ns slew
  limit (0.272 ns at ss). The cause is in the layout: hold repair put a
  ``dlygate4sd3_1`` between 57 of the pin inverters and their pins, which the
  floorplan check reports on the final database. Read-data load 34.25 fF
  against 27.56 fF on ``u_sta1``.
- **Antenna.** Six nets over the ratio, worst 1250.7 against 400.
- **Logic slew.** 282 pins over 1.5 ns at ss, worst 1.848 ns.

Passed in the same run: lock, design, size, bench, gatesim, coverage,
mutants, rtl, equiv, crossings, placement, macros, grid, routing, power, ir,
parasitics, corners, sdc, constrained, exceptions, drc, lvs, goals.

Lines from the run::

    FAIL  drc          3 of 4 items passed, 1215 s
            fail pending/*: nothing fails under the pending row hull_eq:drc: remove the row
    fail setup/shift/ss_100C_1v60: -21.068 ns (at least 0), scan_en to u_irc.accumulator[137]$_SDFFE_PP0P_/SCE
    fail port_skew/func/ss_100C_1v60/clk: 1.5327 ns (at most 0.5), u_sta1.read_address_n[5]$_DFF_P_/CLK at 7.18, mean 5.648
    SIGNOFF FAIL hull_eq (not signed off)

Not checked here: the hand-off views (their scripts have run only on the
clock-tree database), and a rebuild of this layout from a clean checkout.
