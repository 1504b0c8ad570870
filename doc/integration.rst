===========================
hull_eq integration notes
===========================

``hull_eq`` is the chip's one burst equalizer. It is a flat sky130hd block
with six SRAM macros, placed between the burst router on its west edge and
the register bus on its north edge. It is built with ``BMU_COUNT`` = 4 and
takes one burst every 1,363 cycles in steady state (testbench run workload
at commit e495e20), against the 1,875 cycles that 24 carriers need. The design is given in *hull_eq
specification* and its ports, protocols and registers in *hull_eq ports and
registers*. These notes list what the block needs from the chip and what the
hand-off contains. Figures that do not exist yet are marked as to come.


Release 2.1
===========

Release 2.1 changes the status crossing in ``eq_cdc`` (specification,
*Configuration transfer*): a core reset alone can no longer load the status
snapshot or let a snapshot loaded while the counters clear reach the
register file. The acknowledge rises one ``clk`` edge after the load, so a
status round takes one ``clk`` cycle more, at most 290.4 ns; a counter read
is still at most 800 ns old. Ports, registers and protocols are unchanged.

Release 2.1 is laid out afresh on the same outline, pins and pin order; the
LEF abstract's pins and outline equal release 2.0's and the table written
from release 1.2's abstract, which the hand-off check compares. Everything
inside the outline is new. The top must take every view again (GDS, both
netlists, SPEF, Liberty, SDC and the LEF abstract), and run its timing, DRC,
LVS, antenna checks and scan pattern generation again. The floorplan and the
pin routing of the top stay as they are. Inside the block, each SRAM now
stands 0.8 um lower than in release 2.0, with its top edge on a line of the
global route's grid. The figures below are run 34's, the clean run that
signed the release off; run 33 built the same layout. This layout replaces
release 2.1's earlier ones (commit 05f3e06, run 26; commit 0e27823, run 29;
commit 6c2944c, run 31). Against run 31's, it is new from the global route
on: 208 buffers stand at the gates of long met3 and met4 wires, with 2,532
antenna diodes where run 32, rebuilding run 31's layout, has 3,278, so that
no net's antenna ratio on the GDS is over the technology LEF's limits. Run
32's GDS has 59 nets over them. Every view differs from theirs, and a top that
took them must take these.

- 76 groups of spare cells, 684 cells and 9,509 um², on the same grid as
  release 2.0; none is used. The standard-cell area is 653,902 um² with
  them and 644,393 um² without.
- The scan chains hold 6,726 flops (one more than release 2.0: the status
  crossing's new flop), the ``clk`` chains 908 or 909, so the shift still
  takes 909 cycles. Hops from Q to the next SCD pin: 225,014 um, the
  longest 1,749 um.
- 98 hold cells lie on port paths at ff, all on inputs; none is on an
  output path. One of them, ``hold5323`` on ``rx_q1[1]``, is not needed by
  the port hold report's rule (0.053 ns of hold slack at ff without it).
  The ECO's last round took out three that the drive round's layout no
  longer needed.
- 439 clock nets above the leaves carry the double-width rule, 96,346 um at
  the rule's width.
- The worst hold slack at ff, +0.046 ns, is on the scan path from
  ``u_irc.truncated[1][8]`` to the SCD pin of ``u_smp1.read_data[10]``.
  The SRAM address and mask pins have 0.053 ns or more (the two with a hold
  cell 0.44 ns or more); their slack rests on the SRAMs' typical-only
  Liberty.
- In the shift mode, ``rst_n``'s path through the reset tree ends 1.305 ns
  inside the shift SDC's 10 ns bound at ss, at an antenna diode 3.4 ns from
  the port (release 2.0's worst shift setup: +0.949 ns).
- Antenna ratios, measured on the GDS with the cells' and SRAMs' own layout
  against the technology LEF's limits, reach at most 80% of their limit
  (met1) and 69 to 70% on met2 to met4. The LEF abstract states no antenna values
  for the block's pins, so the top's router and checker see no gate behind
  an input pin; a check on the merged GDS sees them.

Clock insertion and skew, release 2.1
-------------------------------------

From run 34's own clock report, the same in ``func`` and ``shift``,
counted as for release 2.0 below:

=======  ================  =============  =============  =============
Clock    Figure            ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=======  ================  =============  =============  =============
clk      mean arrival      5.003 ns       2.792 ns       1.874 ns
clk      insertion         6.132 ns       3.390 ns       2.269 ns
clk      whole-tree skew   1.380 ns       0.739 ns       0.493 ns
pclk     mean arrival      4.749 ns       2.665 ns       1.807 ns
pclk     insertion         4.785 ns       2.688 ns       1.823 ns
pclk     whole-tree skew   0.076 ns       0.048 ns       0.034 ns
=======  ================  =============  =============  =============

The Liberty views carry ``clk``'s latency at its port as 6.082 ns at ss,
3.361 ns at tt and 2.249 ns at ff (hand-off check).

Port arcs against run 31's views
--------------------------------

A top that took the views of run 31's layout must take these. They were
compared with the views of run 32, which rebuilt run 31's layout and gives
its ``clk`` latencies, by ``scripts/handoff/compare_release.py``; the whole
list of 185 moved arc values is ``runs/r34_release_comparison.txt``. The
abstract's 239 pins, their shapes and the outline are equal. Of the 334 arcs
of each Liberty view, 83 moved by more than 20 ps at ss, 59 at tt and 43 at
ff. By group, the largest change over each arc's tables, with the number of
moved arcs:

==============================  ==========================  ==========================  ==========================
Arcs                            ss_100C_1v60                tt_025C_1v80                ff_n40C_1v95              
==============================  ==========================  ==========================  ==========================
``apb_*`` clock to output       -0.049 to +0.046 ns (2)     -0.026 to +0.025 ns (2)     none moved                
``rx_*`` hold                   -1.091 to +0.020 ns (8)     -0.523 to -0.024 ns (5)     -0.357 to -0.069 ns (4)   
``rx_*`` setup                  -0.020 to +1.211 ns (8)     +0.020 to +0.581 ns (7)     +0.079 to +0.396 ns (4)   
``rx_ready`` clock to output    +0.105 ns                   +0.042 ns                   +0.026 ns                 
``sb_*`` clock to output        -0.439 to +0.493 ns (44)    -0.222 to +0.268 ns (30)    -0.132 to +0.173 ns (22)  
``sb_ready`` hold               +0.025 ns                   none moved                  none moved                
``sb_ready`` setup              -0.079 ns                   -0.045 ns                   -0.026 ns                 
``scan_in`` hold                -0.326 to +0.026 ns (6)     -0.194 to +0.058 ns (5)     -0.134 to +0.036 ns (4)   
``scan_in`` setup               -0.024 to +0.359 ns (6)     -0.058 to +0.218 ns (5)     -0.035 to +0.151 ns (5)   
``scan_out`` clock to output    +0.023 to +0.147 ns (6)     +0.027 to +0.078 ns (3)     +0.042 to +0.050 ns (2)   
==============================  ==========================  ==========================  ==========================

Three inputs, ``rx_i0[3]``, ``rx_i0[11]`` and ``rx_q1[1]``, keep a hold
cell that the ECO's last round took out of run 31's layout, so they need
1.20 to 1.21 ns more setup and 1.08 to 1.09 ns less hold at ss. The ``sb_*``
outputs leave up to 0.44 ns earlier or 0.49 ns later at ss. ``clk``'s
latency arc moved by less than 20 ps at every corner.

Port arcs of run 31's layout against release 2.0
------------------------------------------------

This comparison was made for run 31's layout and was not repeated for run
34's; the arcs above moved on top of it. The views of the layout of runs 30
and 31 were compared once with those of
a rebuild of release 2.0 (commit 000d6a1, whose views give release 2.0's
``clk`` latencies) by ``scripts/handoff/compare_release.py``; the whole list
of 1,001 moved arcs is ``runs/r31_release_comparison.txt``, and the table
below is written from it by ``scripts/handoff/arc_groups.py``. The
abstract's 239 pins, their shapes and the outline are equal. Of the 334
arcs of each Liberty view, 334 moved by more than 20 ps at ss, 334 at tt
and 333 at ff; none is in one view only. By group, the change of release
2.1 against release 2.0, the largest over each arc's tables, with the
number of moved arcs (negative is earlier or smaller):

==============================  ==========================  ==========================  ==========================
Arcs                            ss_100C_1v60                tt_025C_1v80                ff_n40C_1v95              
==============================  ==========================  ==========================  ==========================
``apb_*`` hold                  -0.348 to -0.153 ns (39)    -0.204 to -0.067 ns (39)    -0.130 to -0.041 ns (39)  
``apb_*`` setup                 +0.128 to +0.340 ns (39)    +0.055 to +0.198 ns (39)    +0.034 to +0.126 ns (39)  
``apb_*`` clock to output       -0.595 to -0.075 ns (30)    -0.318 to -0.049 ns (30)    -0.191 to -0.039 ns (30)  
``clk`` latency, max            -0.228 ns                   -0.125 ns                   -0.083 ns                 
``clk`` latency, min            -0.209 ns                   -0.130 ns                   -0.087 ns                 
``pclk`` latency, max           -0.270 ns                   -0.155 ns                   -0.106 ns                 
``pclk`` latency, min           -0.246 ns                   -0.140 ns                   -0.096 ns                 
``presetn`` setup               +0.176 ns                   +0.101 ns                   +0.070 ns                 
``rst_n`` setup                 +0.298 ns                   +0.158 ns                   +0.109 ns                 
``rx_*`` hold                   -0.753 to +0.657 ns (61)    -0.423 to +0.290 ns (61)    -0.284 to +0.200 ns (61)  
``rx_*`` setup                  -0.843 to +0.584 ns (61)    -0.386 to +0.323 ns (61)    -0.272 to +0.221 ns (60)  
``rx_ready`` clock to output    -0.334 ns                   -0.155 ns                   -0.086 ns                 
``sb_*`` clock to output        -0.880 to +0.376 ns (71)    -0.476 to +0.162 ns (71)    -0.307 to +0.088 ns (71)  
``sb_ready`` hold               +0.220 ns                   +0.091 ns                   +0.046 ns                 
``sb_ready`` setup              +0.754 ns                   +0.437 ns                   +0.274 ns                 
``scan_in`` hold                -0.381 to +0.313 ns (8)     -0.247 to +0.108 ns (8)     -0.160 to +0.095 ns (8)   
``scan_in`` setup               -0.453 to +0.382 ns (8)     -0.182 to +0.244 ns (8)     -0.146 to +0.157 ns (8)   
``scan_out`` clock to output    -0.291 to -0.165 ns (8)     -0.174 to -0.095 ns (8)     -0.117 to -0.072 ns (8)   
==============================  ==========================  ==========================  ==========================

The ``sb_*`` outputs leave up to 0.88 ns earlier at ss (``sb_carrier[4]``),
the ``clk`` tree's latest arrival is 0.23 ns sooner at ss, the ``rx_*``
inputs need from 0.84 ns less to 0.58 ns more setup at ss, and ``rst_n``
needs 0.30 ns more setup at ss. The top must
time its paths to and from the block again with the new views.


Release 2.0
===========

Release 2.0 is the RTL of release 1.2, unchanged, laid out afresh for the
chip's next revision, which takes new base layers for this block. The
outline, the pins and the pin order are release 1.2's: the LEF abstract's
pins and outline equal the table written from release 1.2's abstract
(``scripts/handoff/pins_release_1_2.txt``, 239 pins), which the hand-off
check compares. Everything inside the outline is new: placement, clock
tree, spare cells, scan chains, routing and every view.

The top must take every view again (GDS, both netlists, SPEF, Liberty, SDC
and the LEF abstract), and run its timing, DRC, LVS, antenna
checks and scan pattern generation again. The floorplan and the pin routing
of the top stay as they are.

- 76 groups of spare cells (684 cells, 9,509 um², 1.11% of the 61,828
  standard cells) lie on a 196.5 x 190.4 um grid (specification, *Spare
  cells*). ``make check-spares`` lists each one with its type and place
  from the final layout; in run 17 none is used, and the standard-cell area
  is 656,979 um² with them and 647,470 um² without.
- The spare flops are in the ``clk`` chains, so the ``clk`` chains hold 908
  or 909 flops and the shift takes 909 cycles (898 in release 1.2). The
  chains are stitched afresh in placement order: 230,484 um of hops from Q
  to the next SCD pin, the longest 2,038 um (release 1.2: 255,560 um,
  longest 2,577 um), from ``scripts/scan/scan_wires.py`` in run 17.
- Release 1.2's ECO read its constraints before its parasitics, so its
  port budgets counted from a register 0.25 ns late at ff, and its hold
  repair padded 15 outputs that sign-off gives 0.25 ns of slack. Release 2.0
  reads them after the parasitics. ``flow/port_hold_report.tcl`` lists the
  hold cells on port paths at ff and fails on one that its path's slack
  does not need. On release 1.2's layout it flags 20 such cells; in run 17
  the 102 hold cells on port paths are all on input paths (``apb_*``,
  ``rx_*`` and ``scan_in``) and all needed, and no output path carries one.
- The clock nets above the leaves carry a double-width, double-spacing
  rule on met3 and met4 (431 nets, 94,331 um at the rule's width in run 17).

Clock insertion and skew
------------------------

From run 17's own clock report (``flow/clock_report.tcl`` on the final
layout with sign-off's extraction rules), the same in ``func`` and
``shift``, since scan mode changes no clock path. The mean is over the
registers of each clock, the insertion delay is the latest register's
arrival, and the skew is the spread from the earliest to the latest register
over the whole tree:

=======  ================  =============  =============  =============
Clock    Figure            ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=======  ================  =============  =============  =============
clk      mean arrival      5.268 ns       2.940 ns       1.973 ns
clk      insertion         6.350 ns       3.483 ns       2.325 ns
clk      whole-tree skew   1.356 ns       0.685 ns       0.449 ns
pclk     mean arrival      4.974 ns       2.793 ns       1.894 ns
pclk     insertion         5.038 ns       2.833 ns       1.921 ns
pclk     whole-tree skew   0.118 ns       0.086 ns       0.065 ns
=======  ================  =============  =============  =============

Release 1.2's ``clk`` mean at ss was 5.74 ns and its whole-tree skew 1.92 ns
(run 12). The Liberty views carry each clock's latency at its port (``clk``
6.299 ns at ss, 3.454 ns at tt and 2.305 ns at ff in run 16's hand-off
check).

Port arcs against release 1.2
-----------------------------

Run 16's views were compared once with those of a rebuild of release 1.2
(commit 8e2019b) by ``scripts/handoff/compare_release.py``; the whole list
of 994 moved arcs is ``runs/r16_release_comparison.txt``. Run 17 builds the
same layout (see its record). The abstract's 239 pins, their shapes and the
outline are equal. Of the 334 arcs of each Liberty view, 332 moved by more
than 20 ps at ss and 331 at tt and ff; none is in one view only. By group,
the change of release 2.0 against release 1.2 (negative is earlier or
smaller):

===============================  ====================  ====================  ====================
Arcs                             ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
===============================  ====================  ====================  ====================
``clk`` latency, max / min       -0.746 / +0.122 ns    -0.490 / +0.079 ns    -0.278 / +0.085 ns
``pclk`` latency, max / min      +0.178 / +0.167 ns    +0.118 / +0.109 ns    +0.085 / +0.078 ns
``sb_*`` clock to output (71)    -2.128 to -0.110 ns   -1.103 to -0.072 ns   -0.688 to -0.030 ns
``scan_out`` clock to output     -1.883 to +0.417 ns   -0.952 to +0.218 ns   -0.598 to +0.156 ns
``rx_*`` setup (61)              -0.757 to +1.067 ns   -0.325 to +0.576 ns   -0.247 to +0.339 ns
``rx_*`` hold (61)               -1.143 to +0.505 ns   -0.615 to +0.189 ns   -0.358 to +0.162 ns
``apb_*`` setup (38)             -0.266 to +0.052 ns   -0.175 to +0.021 ns   -0.120 to -0.027 ns
``apb_*`` hold (38)              -0.025 to +0.254 ns   +0.027 to +0.171 ns   +0.035 to +0.119 ns
``apb_*`` clock to output (30)   +0.026 to +0.369 ns   +0.034 to +0.228 ns   +0.038 to +0.165 ns
``scan_in`` setup (8)            -0.045 to +1.401 ns   -0.042 to +0.719 ns   -0.043 to +0.473 ns
``scan_in`` hold (8)             -1.318 to +0.054 ns   -0.682 to +0.050 ns   -0.441 to +0.049 ns
===============================  ====================  ====================  ====================

The ``sb_soft`` bits that release 1.2's ECO had delayed behind hold cells
leave up to 2.13 ns earlier at ss (``sb_soft[36]``), and the whole ``clk``
tree reaches its latest register 0.75 ns sooner at ss. The top must time its
paths to and from the block again with the new views.

Release 1.2
===========

Release 1.2 changes the channel estimator's window rule (specification,
*Channel estimation* and *RTL freeze*), and nothing else in the design. It is
made as a functional ECO on the release 1.1 layout (commit 9ac135e), which
the Makefile rebuilds from that commit (``make start``). The pins, the pin
order, the outline, the macros, the supply grid and every cell of release 1.1
outside the changed logic stay where they are, and sign-off's frozen check
judges that against the release 1.1 database.

- The ECO removes the 465 cells of release 1.1 in front of the estimator's
  window, energy, threshold and ``search_done`` registers, and adds the new
  logic (1,431 cells, mapped by the flow's synthesis script and cell list)
  and 311 registers, which keep their RTL names.
- The new registers hang on 37 copies of the estimator's clock leaves, each
  fed from the input of the leaf that it copies, and join the scan chains
  of their nearest start registers (see *Scan*).
- The repair rounds after it add buffers and hold cells and resize cells in
  place. They move no start cell, and a start cell is resized only where its
  row has room. Their reports list every edit.

The top must take the new GDS, netlists, SPEF, Liberty views and SDC, and
run its timing, DRC, LVS and scan pattern generation again. The abstract's
pins equal release 1.1's (``make check-release-views`` compares them, and the
port timing of the Liberty views), so the floorplan and the pin routing of
the top stay as they are. The burst interval grows by ten cycles, to 1,363.

The Liberty views of release 1.2 were compared with release 1.1's, every
value of every table of every port arc. The arcs below moved by more than the
hand-off tolerance of 20 ps at one corner or more ("within" means under it
there). The figures are 1.2 less 1.1, the largest change over the table;
``max clock tree`` is the arc ``max_clock_tree_path/positive_unate``.

================  ================  =========  =========  =========
Port              Arc               ss (ns)    tt (ns)    ff (ns)
================  ================  =========  =========  =========
clk               max clock tree    +0.037     +0.021     within
rst_n             setup             -0.033     within     within
rx_carrier[0]     setup             +0.024     within     within
rx_carrier[1]     hold              +0.034     within     within
rx_carrier[1]     setup             -0.029     within     within
rx_carrier[2]     hold              +0.041     +0.023     within
rx_carrier[2]     setup             -0.035     within     within
rx_carrier[3]     hold              +0.036     +0.020     within
rx_carrier[3]     setup             -0.031     within     within
rx_carrier[4]     hold              +0.030     within     within
rx_carrier[4]     setup             -0.021     within     within
rx_i0[0]          hold              +0.027     within     within
rx_i0[0]          setup             -0.024     within     within
rx_i0[10]         hold              +0.027     within     within
rx_i0[10]         setup             -0.024     within     within
rx_i0[11]         hold              +0.027     within     within
rx_i0[11]         setup             -0.024     within     within
rx_i0[1]          hold              +0.025     within     within
rx_i0[1]          setup             -0.022     within     within
rx_i0[2]          hold              +0.027     within     within
rx_i0[2]          setup             -0.024     within     within
rx_i0[3]          hold              +0.027     within     within
rx_i0[3]          setup             -0.024     within     within
rx_i0[4]          hold              +0.027     within     within
rx_i0[4]          setup             -0.024     within     within
rx_i0[5]          hold              +0.026     within     within
rx_i0[5]          setup             -0.024     within     within
rx_i0[6]          hold              +0.026     within     within
rx_i0[6]          setup             -0.022     within     within
rx_i0[7]          hold              +0.026     within     within
rx_i0[7]          setup             -0.024     within     within
rx_i0[8]          hold              +0.026     within     within
rx_i0[8]          setup             -0.024     within     within
rx_i0[9]          hold              +0.027     within     within
rx_i0[9]          setup             -0.024     within     within
rx_i1[0]          hold              +0.027     within     within
rx_i1[0]          setup             -0.024     within     within
rx_i1[10]         hold              +0.027     within     within
rx_i1[10]         setup             -0.024     within     within
rx_i1[11]         hold              +0.027     within     within
rx_i1[11]         setup             -0.024     within     within
rx_i1[1]          hold              +0.027     within     within
rx_i1[1]          setup             -0.024     within     within
rx_i1[2]          hold              +0.027     within     within
rx_i1[2]          setup             -0.024     within     within
rx_i1[3]          hold              +0.027     within     within
rx_i1[3]          setup             -0.024     within     within
rx_i1[4]          hold              +0.027     within     within
rx_i1[4]          setup             -0.024     within     within
rx_i1[5]          hold              +0.027     within     within
rx_i1[5]          setup             -0.024     within     within
rx_i1[6]          hold              +0.027     within     within
rx_i1[6]          setup             -0.024     within     within
rx_i1[7]          hold              +0.027     within     within
rx_i1[7]          setup             -0.024     within     within
rx_i1[8]          hold              +0.026     within     within
rx_i1[9]          hold              +0.027     within     within
rx_i1[9]          setup             -0.024     within     within
rx_q0[0]          hold              +0.026     within     within
rx_q0[0]          setup             -0.024     within     within
rx_q0[10]         hold              +0.027     within     within
rx_q0[10]         setup             -0.024     within     within
rx_q0[11]         hold              +0.027     within     within
rx_q0[11]         setup             -0.024     within     within
rx_q0[1]          hold              +0.028     within     within
rx_q0[1]          setup             -0.024     within     within
rx_q0[2]          hold              +0.027     within     within
rx_q0[2]          setup             -0.024     within     within
rx_q0[3]          hold              +0.027     within     within
rx_q0[3]          setup             -0.024     within     within
rx_q0[4]          hold              +0.027     within     within
rx_q0[4]          setup             -0.024     within     within
rx_q0[5]          hold              +0.026     within     within
rx_q0[5]          setup             -0.023     within     within
rx_q0[6]          hold              +0.027     within     within
rx_q0[6]          setup             -0.024     within     within
rx_q0[7]          hold              +0.027     within     within
rx_q0[7]          setup             -0.024     within     within
rx_q0[8]          hold              +0.027     within     within
rx_q0[8]          setup             -0.024     within     within
rx_q0[9]          hold              +0.027     within     within
rx_q0[9]          setup             -0.024     within     within
rx_q1[0]          hold              +0.027     within     within
rx_q1[0]          setup             -0.024     within     within
rx_q1[10]         hold              +0.029     within     within
rx_q1[10]         setup             -0.026     within     within
rx_q1[11]         hold              +0.025     within     within
rx_q1[11]         setup             -0.022     within     within
rx_q1[1]          hold              +0.024     within     within
rx_q1[1]          setup             -0.024     within     within
rx_q1[2]          hold              +0.023     within     within
rx_q1[2]          setup             -0.020     within     within
rx_q1[3]          hold              +0.027     within     within
rx_q1[3]          setup             -0.025     within     within
rx_q1[4]          hold              +0.031     within     within
rx_q1[4]          setup             -0.023     within     within
rx_q1[5]          hold              +0.027     within     within
rx_q1[5]          setup             -0.024     within     within
rx_q1[6]          hold              +0.026     within     within
rx_q1[6]          setup             -0.023     within     within
rx_q1[7]          hold              +0.027     within     within
rx_q1[7]          setup             -0.025     within     within
rx_q1[8]          hold              +0.026     within     within
rx_q1[8]          setup             -0.024     within     within
rx_q1[9]          hold              +0.021     within     within
rx_ready          clock to output   +0.099     +0.045     +0.025
rx_slot[0]        hold              +0.027     within     within
rx_slot[0]        setup             -0.022     within     within
rx_slot[1]        hold              +0.034     within     within
rx_slot[1]        setup             -0.028     within     within
rx_slot[2]        hold              +0.040     +0.022     within
rx_slot[2]        setup             -0.034     within     within
rx_tsc[0]         hold              +0.039     +0.022     within
rx_tsc[0]         setup             -0.031     within     within
rx_tsc[1]         hold              +0.035     within     within
rx_tsc[1]         setup             -0.027     within     within
rx_tsc[2]         hold              +0.043     +0.024     within
rx_tsc[2]         setup             -0.037     -0.021     within
rx_valid          setup             +0.073     +0.055     +0.025
sb_carrier[0]     clock to output   +0.042     +0.024     within
sb_carrier[1]     clock to output   +0.025     within     within
sb_carrier[2]     clock to output   +0.026     within     within
sb_carrier[3]     clock to output   +0.024     within     within
sb_carrier[4]     clock to output   +0.025     within     within
sb_first          clock to output   -0.443     -0.199     -0.107
sb_last           clock to output   +0.099     +0.044     +0.026
sb_ready          setup             +0.036     within     within
sb_slot[0]        clock to output   +0.025     within     within
sb_slot[1]        clock to output   +0.265     +0.130     +0.072
sb_slot[2]        clock to output   +0.059     +0.031     within
sb_snr[0]         clock to output   +0.022     within     within
sb_snr[1]         clock to output   +0.040     +0.022     within
sb_snr[2]         clock to output   +0.063     +0.038     +0.023
sb_snr[3]         clock to output   +0.036     within     within
sb_snr[4]         clock to output   +0.066     +0.034     within
sb_snr[5]         clock to output   +0.082     +0.056     +0.033
sb_snr[6]         clock to output   +0.068     +0.029     within
sb_snr[7]         clock to output   +0.081     +0.042     +0.025
sb_soft[0]        clock to output   +0.076     +0.054     +0.033
sb_soft[10]       clock to output   +0.036     within     within
sb_soft[11]       clock to output   +0.031     within     within
sb_soft[12]       clock to output   +0.040     +0.021     within
sb_soft[13]       clock to output   +0.055     +0.030     within
sb_soft[14]       clock to output   +0.027     within     within
sb_soft[16]       clock to output   +0.089     +0.043     +0.025
sb_soft[17]       clock to output   +0.100     +0.044     +0.027
sb_soft[18]       clock to output   +0.042     +0.021     within
sb_soft[19]       clock to output   +0.093     +0.049     +0.028
sb_soft[1]        clock to output   +0.042     +0.021     within
sb_soft[20]       clock to output   +0.026     within     within
sb_soft[21]       clock to output   +0.031     within     within
sb_soft[22]       clock to output   +0.032     within     within
sb_soft[23]       clock to output   +0.029     within     within
sb_soft[24]       clock to output   +0.055     +0.031     within
sb_soft[25]       clock to output   +0.032     within     within
sb_soft[26]       clock to output   +0.028     within     within
sb_soft[27]       clock to output   +0.034     within     within
sb_soft[28]       clock to output   +0.033     within     within
sb_soft[29]       clock to output   +1.295     +0.621     +0.417
sb_soft[2]        clock to output   +0.072     +0.039     +0.022
sb_soft[30]       clock to output   +0.067     +0.041     +0.024
sb_soft[31]       clock to output   +1.346     +0.646     +0.427
sb_soft[32]       clock to output   +1.303     +0.624     +0.419
sb_soft[33]       clock to output   +0.028     within     within
sb_soft[34]       clock to output   +1.308     +0.625     +0.419
sb_soft[35]       clock to output   +1.252     +0.603     +0.402
sb_soft[36]       clock to output   +1.438     +0.682     +0.462
sb_soft[37]       clock to output   +1.293     +0.619     +0.414
sb_soft[38]       clock to output   +1.298     +0.622     +0.419
sb_soft[39]       clock to output   +1.351     +0.650     +0.440
sb_soft[3]        clock to output   +0.025     within     within
sb_soft[40]       clock to output   +1.285     +0.616     +0.409
sb_soft[41]       clock to output   +0.030     within     within
sb_soft[42]       clock to output   +1.339     +0.646     +0.429
sb_soft[43]       clock to output   +1.315     +0.629     +0.423
sb_soft[44]       clock to output   +0.031     within     within
sb_soft[45]       clock to output   +0.031     within     within
sb_soft[46]       clock to output   +1.293     +0.620     +0.416
sb_soft[47]       clock to output   +1.377     +0.674     +0.456
sb_soft[4]        clock to output   +0.042     +0.022     within
sb_soft[5]        clock to output   +0.045     +0.029     within
sb_soft[6]        clock to output   -0.289     -0.132     -0.067
sb_soft[7]        clock to output   +0.063     +0.035     +0.021
sb_soft[8]        clock to output   +0.025     within     within
sb_soft[9]        clock to output   +0.095     +0.059     +0.034
sb_timing[0]      clock to output   +0.039     +0.022     within
sb_timing[1]      clock to output   +0.077     +0.043     +0.026
sb_timing[2]      clock to output   +0.077     +0.038     within
sb_timing[3]      clock to output   +0.037     +0.021     within
sb_valid          clock to output   +0.048     +0.024     within
scan_in[2]        hold              +0.251     +0.138     +0.089
scan_in[2]        setup             -0.217     -0.120     -0.078
scan_in[3]        hold              +0.509     +0.276     +0.177
scan_in[3]        setup             -0.459     -0.249     -0.159
scan_in[4]        hold              +0.468     +0.253     +0.162
scan_in[4]        setup             -0.415     -0.224     -0.144
scan_in[5]        hold              +0.027     within     within
scan_in[5]        setup             -0.023     within     within
scan_in[6]        hold              +0.030     within     within
scan_in[6]        setup             -0.027     within     within
scan_in[7]        hold              +0.029     within     within
scan_in[7]        setup             -0.026     within     within
scan_out[1]       clock to output   +0.137     +0.076     +0.042
scan_out[2]       clock to output   +0.614     +0.334     +0.210
scan_out[3]       clock to output   +0.505     +0.275     +0.177
scan_out[4]       clock to output   +0.049     +0.023     within
scan_out[5]       clock to output   +0.042     +0.021     within
scan_out[6]       clock to output   +1.346     +0.652     +0.439
scan_out[7]       clock to output   +0.026     within     within
================  ================  =========  =========  =========

- The router inputs move by 20 to 73 ps at ss, and the outputs
  without a new delay cell by up to 443 ps. These paths were not traced one by
  one.
- 14 ``sb_soft`` bits leave 1.25 to 1.44 ns later at ss
  (0.40 to 0.46 ns at ff). In the final netlist, 15 outputs have a delay cell
  between their register and their port buffer that release 1.1 lacks:
  ``sb_soft[29]``, ``sb_soft[31]``, ``sb_soft[32]``, ``sb_soft[34]``, ``sb_soft[35]``, ``sb_soft[36]``, ``sb_soft[37]``, ``sb_soft[38]``, ``sb_soft[39]``, ``sb_soft[40]``, ``sb_soft[42]``, ``sb_soft[43]``, ``sb_soft[46]``, ``sb_soft[47]``, ``scan_out[6]``. The ECO's repair rounds put them there while repairing
  hold with a margin of 0.08 ns. Sign-off's output setup checks pass at every
  corner. The cause, found for release 2.0, was the order in which the ECO
  read its constraints (see *Release 2.0*).
- The ``scan_in`` and ``scan_out`` arcs move where the new registers changed a
  chain's first or last flops or the repairs changed their paths
  (``scan_in[2]``, ``scan_in[3]``, ``scan_in[4]``, ``scan_out[1]``, ``scan_out[2]``, ``scan_out[3]``, ``scan_out[6]`` by more than 0.1 ns, see *Scan*).

The comparison was ``make check-release-views`` at commit 8e2019b, which also
required the abstract's pins to equal release 1.1's exactly.


What the block needs from the chip
==================================

Clocks
------

- ``clk`` at 78 MHz, six times the 13 MHz system reference.
- ``pclk`` at 40 MHz, the register bus clock. It may have any phase relation
  to ``clk``, and the block synchronizes every crossing itself.
- In scan shift both ports carry the 20 MHz scan clock.

Both clock ports are on the north edge, and each drives one ``clkbuf_16``
beside its pin. The block's timing assumes that each port is driven by the
equivalent of a ``sky130_fd_sc_hd__clkbuf_4``. The tree is described in the
specification, section *Clocking*. ``pclk`` is delayed inside the block to
arrive with ``clk``, because in shift mode both ports carry the one scan
clock.

The figures below are from run 10, by ``flow/clock_report.tcl`` on the final
layout with extracted parasitics, one corner a session. An arrival is midway
between a register's early and late latency, as the port budgets count it.
The two modes share one clock network and give the same figures. The means
equal sign-off's.

=======  ==============  =========  =========  =========  ==========  =========
Clock    Corner          Earliest   Mean       Latest     Whole tree  Registers
=======  ==============  =========  =========  =========  ==========  =========
clk      ss_100C_1v60    5.132 ns   5.737 ns   7.056 ns   1.925 ns    5,972
clk      tt_025C_1v80    2.870 ns   3.203 ns   3.950 ns   1.080 ns    5,972
clk      ff_n40C_1v95    1.893 ns   2.116 ns   2.590 ns   0.697 ns    5,972
pclk     ss_100C_1v60    5.050 ns   5.114 ns   5.136 ns   0.087 ns    366
pclk     tt_025C_1v80    2.821 ns   2.858 ns   2.870 ns   0.049 ns    366
pclk     ff_n40C_1v95    1.904 ns   1.928 ns   1.936 ns   0.032 ns    366
=======  ==============  =========  =========  =========  ==========  =========

The table is release 1.1's and was not renewed for release 1.2. In run 12
(release 1.2) sign-off puts the port registers within 0.481 ns of the mean at
ss, 0.271 ns at tt and 0.170 ns at ff, and the slowest register clock pin at
143 ps of slew at tt.

The latest ``clk`` registers are the write-data registers of ``u_sta0``. The
port registers lie within 0.491 ns of the mean at ss, 0.275 ns at tt and
0.174 ns at ff (sign-off). The slowest register clock pin sees 227 ps of
slew at ss, 143 ps at tt and 107 ps at ff, within the specification's
150 ps at tt by 7 ps.

Resets
------

``rst_n`` resets the core (``clk``) and ``presetn`` the register file
(``pclk``). Both are active low, may assert asynchronously, and are released
inside the block through its own synchronizers. Each must stay low for the
minimum length given in the specification, section *Resets*, with both clocks
running. A shorter pulse, or one with a stopped clock, is not supported.

The order is free. Either reset can be asserted alone at any time, and the two
can be released in either order. After a core reset the block takes no burst
until both sides are out of reset, the statistics are cleared and one
configuration transfer has completed, which takes 270 to 272 ``clk``
cycles after ``rst_n`` release by the phase of ``pclk`` (specification,
section *Resets*). Software can
poll STATUS.CORE_READY for that point. A reset of the register file alone
leaves the core running on its last configuration until the transfer that
follows the release, which gives it the reset values, so software writes its
configuration again.

The first APB access after ``presetn`` rises can take up to 3 wait states
instead of 1, because the internal reset is still releasing. A bus bridge
must therefore honour ``apb_pready`` and not assume a fixed access time.

We recommend that the router and the decoder are reset together with
``rst_n``. Otherwise a beat in flight when ``rst_n`` asserts may be lost on
either stream, as described in *hull_eq ports and registers*, section *Where
requests meet*.

Burst router
------------

- The router sends bursts of exactly 156 beats on ``rx_*`` and marks the last
  with ``rx_last``. A burst that breaks a framing rule is dropped and counted.
  The rest of a burst cut by a core reset arrives as a short burst and is
  dropped in the same way.
- The router must hold its beats while ``rx_ready`` is low, for as long as
  that lasts. With the decoder stalled the block holds four whole bursts and
  then stops taking beats at the next burst boundary. A burst sent with
  ENABLE = 0 also waits for a free sample half at its first beat.
- The west-edge pin order is the router's order, given in the specification,
  section *Floorplan*, and held in the committed pin-order file. The final
  layout is checked against that file (``flow/pin_order.txt``). The pin
  coordinates come with the LEF abstract that ``make handoff`` writes.

Channel decoder
---------------

The decoder must frame on ``sb_first``. A burst whose ``sb_last`` has not
come before the next ``sb_first`` was cut by a core reset and must be dropped.
``sb_ready`` is used in the cycle in which it arrives, so it must meet the
input budget of 5.1 ns like any other input. It may fall in any cycle and stay
low for any time. No beat is lost during a stall, but the block stops taking
bursts once four are waiting.

Port budgets
------------

The block is closed with the port budgets in the specification, section
*Timing budgets*, against the mean clock arrival at its port registers. Every
port but ``sb_ready``, ``rx_valid`` and ``rx_last`` goes straight to or comes
straight from a register inside the block: ``rx_valid`` reaches the skid
buffer's pointers and count through its accept gate, and ``rx_last`` reaches
the first-beat flops through logic in ``eq_ingress``. Inputs are assumed to be
driven by a ``buf_4`` and outputs to drive 20 fF.

Power
-----

The block's power pins are on met5. Inside the block the grid uses met1 rails
and met4 and met5 straps, and the static drop is held to 3% per rail, with an
estimated 5 mW per macro. That limit covers the block alone, and the chip's
own drop adds to it. The power pins are VPWR and VGND, on met5 straps
(98 pin shapes each). On the sustained workload the routed block draws
91.0 mW at tt, of which sign-off books 53.3 mW to the six macros (it adds the
specification's 5 mW estimate per macro), and the static drop is 0.044%
(sign-off, run 10).

Signals route on met1 to met4, and the power grid uses met4 and met5
straps. The top may route on met5 over the block between the block's supply
straps, and must not route on met1 to met4 inside the outline. The LEF
abstract carries the obstructions.

Scan
----

- ``scan_mode`` = 1 selects test mode. It bypasses both reset synchronizers,
  so the tester drives the resets from the ports.
- ``scan_en`` shifts every chain and opens every clock gate. It is buffered
  inside the block from its north pin to its loads, one on every scan flop
  and clock gate.
- There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, one for
  the ``pclk`` flops and seven for ``clk``. Each chain stays on one clock, so
  the chip needs no lockup latch at the block boundary. Each begins at its
  flop nearest its ``scan_in`` pin and ends at its flop nearest its
  ``scan_out`` pin.
- Chain 0 holds the 366 ``pclk`` flops. In release 2.0 chains 1 to 7 hold
  908 or 909 ``clk`` flops each (908, 908, 909, 908, 909, 908 and 909),
  6,359 in all, the 76 spare flops among them, stitched in placement order,
  so the shift takes 909 cycles (898 in release 1.2, 854 in release 1.1).
- The tester must drive one clock into both ``clk`` and ``pclk``, with one
  phase. The shift constraints time the two ports as one clock at 20 MHz, and
  the block was closed that way.
- ``scan_in``, ``scan_out`` and ``scan_en`` are timed at 20% of the 50 ns
  period in and out, ``scan_in[0]`` and ``scan_out[0]`` against ``pclk`` and
  the rest against ``clk``.

In ``func`` mode ``scan_en`` and ``scan_mode`` must be tied to 0.


Hand-off
========

``make handoff`` writes every view into ``build/handoff`` from the final
routed database and GDS, and ``make signoff`` runs it after the sign-off.

=========================  ==================================================================
View                       Contents
=========================  ==================================================================
``hull_eq.gds``            final layout with the six macros
``hull_eq.v``              final netlist without supply pins, for timing and simulation
``hull_eq_physical.v``     final netlist with ``VPWR``, ``VGND`` and the physical cells
``hull_eq.lef``            outline, pins on their layers in the pin order, obstructions on met1 to met4, supply straps on met5 as pins
``hull_eq_<corner>.lib``   port timing of both clocks, clock pin capacitance and insertion, leakage and area, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``hull_eq_<corner>.spef``  extracted parasitics of the final layout, one file per corner
``hull_eq_func.sdc``       the ``func`` constraints with the mean clock arrival as numbers
``hull_eq_shift.sdc``      the same for ``shift``
``pin_order.txt``          west-edge and north-edge pin order, as in the repository
``approved_cells.py``      the cell-list script, as in the repository
=========================  ==================================================================

The hand-off check (``flow/check_handoff.tcl``) compares each view with the
layout it came from: the abstract's pins, sides and order, both netlists, the
Liberty port list, and the copies of the pin-order file and the cell-list
script. It also times every port edge at ss_100C_1v60 and ff_n40C_1v95 twice,
on the routed layout with its extracted parasitics and on the Liberty view
placed in a one-instance top. Both use the delivered functional SDC, with
each SDC driver replaced by the slew that it gives at the port. The two
slacks must agree within 20 ps. The view's setup and hold values already
include the block's 5% OCV, and its clock-to-output tables are set to the
layout's underived arrival at the 20 fF output load, so the chip's derates
apply to them as to any cell. 20 ps is under half the 50 ps hold
uncertainty. The check also fails on any removed cell named in a netlist,
the LEF, a Liberty or SPEF file, an SDC or the GDS. ``make
check-handoff-bad`` plants a missing pin, shifted setup and hold values and
removed cells, and the check must fail on each.

In run 10 the check passed on every view. The abstract holds the 237 pins in
the pin order (134 west, 103 north), each Liberty view has 111 setup and 110
clock-to-output arcs, and at 878 port edges the views differ from the layout
by at most 0.014 ns at ss and 0.004 ns at ff. The views give the ``clk`` pin
a latency of 7.008 ns at ss, 3.922 ns at tt and 2.570 ns at ff, as
``write_timing_model`` computes it.

The delivered SDC gives each port delay as its budget plus or minus the mean
clock arrival measured on the final layout. Its ``-max`` values carry the ss
arrival and its ``-min`` values the ff arrival, so it is meant for setup at ss
and hold at ff. Read at one corner for both, it reports the other check off
by the difference in arrival.

The kit has typical-only Liberty for the SRAM macros, so the Liberty views at
ss and ff rest on estimated macro timing and leakage, and say so in their
comment.


Cell list
=========

The block uses only the fab's yield-approved subset of ``sky130_fd_sc_hd``.
The cell-list script derives the list from the installed kit at build time by
removal only, so the kit's DRC and LVS decks still apply. The rules are given
in the specification, section *Cell list*. The hand-off netlist and GDS
reference no removed cell, hold and fill cells included, and a check in the
flow fails on any. Cells that the chip adds around the block (fill, hold
buffers, ties) must be drawn from the same list.


Estimated or unchecked
======================

- Every SRAM timing and power figure rests on the kit's typical-only views,
  with a 10% derate at ss and ff, and 5 mW per macro for the IR drop.
- The Liberty views were read only by OpenSTA.
- The abstract's pin boxes were compared with the database by name, side and
  order, not by coordinates.
- Shift-mode port timing is not part of the Liberty views, which are written
  for ``func``.
