Run 2: full-size placement at 12.82 ns
======================================

The full ``hull_eq`` (BMU_COUNT 4) went through synthesis, floorplan, macro
and pin placement, power grid, taps, scan replacement, global placement with
timing, repair and detailed placement, with ``make place`` at commit b7fef9b.
Timing is OpenSTA at ss_100C_1v60 with placement parasitics, ideal clocks,
scan flops, 0.4 ns setup uncertainty, 5% derate on cells and nets and 10% on
the SRAMs (typical-only views). Hold is at ff_n40C_1v95 with 50 ps
uncertainty. No clock tree, routing or parasitic extraction was run.

.. image:: r02_placement.png
   :width: 300

Cause and fix
-------------

The first placements missed setup by 4.9 ns (TNS -170 ns, BMU_COUNT 8). The
worst paths ran through chains of or3 and or4 cells of 1.1 to 1.7 ns each,
inside the combiner's cross-term and averaging logic. Yosys's generic ABC pass
had mapped the adders for area, and the later delay-driven pass could not undo
it. We skipped the generic pass (``synth -noabc``) and map once with a delay
script (``flow/abc_delay.script``). That cost about 18% of cell area and took
the worst slack to +1.58 ns.

==================================  =================  =================
Figure                              Before (BMU 8)     After (BMU 4)
==================================  =================  =================
Setup WNS at ss                     -4.90 ns           +1.58 ns
Setup TNS at ss                     -170.4 ns          0
Hold WNS at ff (ideal clocks)       not read           +0.050 ns
Synthesized cells                   51,791             51,284
Placed instances (taps, buffers)    not read           93,543
Utilization (cells, taps, macros)   45.5%              45.0%
==================================  =================  =================

Paths named in the plan
-----------------------

================================================  ==========  ========
Path                                              Arrival     Slack
================================================  ==========  ========
worst: ``u_irc.step[0]`` to ``u_irc.u_re[15]``    10.37 ns    +1.58 ns
add-compare-select loop (``u_acs``)               8.73 ns     +3.42 ns
``sb_ready`` to the traceback load enable         9.06 ns     +2.67 ns
================================================  ==========  ========

The ``sb_ready`` arrival includes its 5.1 ns input delay, so the logic behind
the port takes 3.96 ns of the 6.86 ns that the plan allows. Lines from
``build/flow/place_timing.rpt`` and the path report::

    wns_ss 1.578
    tns_ss 0.000
    Startpoint: u_irc.step[0]$_DFFE_PN0P_
    Endpoint: u_irc.u_re[15]$_DFFE_PP_
                      1.58   slack (MET)
    Startpoint: u_acs.g_state[4].decision_q$_SDFFCE_PN0P_
    Endpoint: u_acs.metric_chain[0][32]$_DFF_P_
               3.42   slack (MET)

The die is 1794.9 x 2692.4 um (core 1767.3 x 2662.9 um), from 45% utilization
by the plan's definition and a 1.5:1 outline. It is an estimate until RTL
freeze. Cell density in the area that the macros leave is 16.8%.

Not checked here
----------------

- The SRAM address and mask pins' 0.04 ns slew limit. The flow reads SRAM
  views without it, because no cell meets it at ss (the resizer stopped at
  0.043 ns, RSZ-0090). Only a routed run shows which pins need listing.
- Timing in the shift mode, and hold with a clock tree.
