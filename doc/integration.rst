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
there). The figures are 1.2 less 1.1, the largest change over the table.

================  ================  =========  =========  =========
Port              Arc               ss (ns)    tt (ns)    ff (ns)
================  ================  =========  =========  =========
rx_carrier[0]     hold              -0.023     within     within
rx_carrier[0]     setup             +0.035     within     within
rx_carrier[2]     hold              +0.030     within     within
rx_carrier[2]     setup             -0.026     within     within
rx_carrier[3]     hold              +0.021     within     within
rx_ready      clock to output   +0.057     +0.025     within
rx_slot[1]    hold              +0.021     within     within
rx_slot[2]    hold              +0.026     within     within
rx_slot[2]    setup             -0.021     within     within
rx_tsc[0]     hold              +0.026     within     within
rx_tsc[2]     hold              +0.030     within     within
rx_tsc[2]     setup             -0.026     within     within
rx_valid      setup             +0.039     +0.025     within
sb_carrier[0]     clock to output   +1.280     +0.614     +0.412
sb_snr[0]     clock to output   -0.023     within     within
sb_snr[6]     clock to output   -0.034     within     within
sb_soft[15]   clock to output   -0.052     -0.022     within
sb_soft[1]    clock to output   -0.029     within     within
sb_soft[29]   clock to output   +1.259     +0.599     +0.402
sb_soft[31]   clock to output   +1.300     +0.622     +0.411
sb_soft[32]   clock to output   +1.267     +0.606     +0.408
sb_soft[34]   clock to output   +1.276     +0.611     +0.412
sb_soft[35]   clock to output   +1.219     +0.586     +0.391
sb_soft[36]   clock to output   +1.400     +0.660     +0.448
sb_soft[37]   clock to output   +1.248     +0.596     +0.398
sb_soft[38]   clock to output   +1.243     +0.597     +0.402
sb_soft[39]   clock to output   +1.304     +0.622     +0.422
sb_soft[40]   clock to output   +1.279     +0.614     +0.411
sb_soft[42]   clock to output   +1.306     +0.629     +0.419
sb_soft[43]   clock to output   +1.276     +0.609     +0.411
sb_soft[46]   clock to output   +1.254     +0.601     +0.405
sb_soft[47]   clock to output   +1.330     +0.645     +0.439
scan_in[2]    hold              +0.251     +0.143     +0.090
scan_in[2]    setup             -0.227     -0.129     -0.081
scan_in[3]    hold              -0.561     -0.238     -0.173
scan_in[3]    setup             +0.726     +0.320     +0.228
scan_in[4]    hold              +0.535     +0.293     +0.187
scan_in[4]    setup             -0.485     -0.266     -0.170
scan_out[1]   clock to output   +0.033     within     within
scan_out[2]   clock to output   +0.582     +0.319     +0.202
scan_out[3]   clock to output   +0.527     +0.289     +0.184
scan_out[4]   clock to output   +0.036     within     within
scan_out[6]   clock to output   +1.320     +0.638     +0.431
================  ================  =========  =========  =========

- The setup and hold arcs of the router inputs and ``rx_ready`` move by 21 to
  57 ps at ss. These paths were not traced. The likely cause is the load of
  the new leaf buffers on the estimator's branch of the ``clk`` tree, which
  shares its upper levels with the ingress.
- Fifteen ``sb_soft`` bits, ``sb_carrier[0]`` and ``scan_out[6]`` leave 1.22
  to 1.40 ns later at ss (0.39 to 0.45 ns at ff). The last repair round of
  the ECO put a hold cell (``dlygate4sd3_1``) between each of these output
  registers and its port buffer, while repairing hold with a margin of
  0.08 ns. Release 1.1 had no hold cell there, and the reason that these
  outputs came under the margin in the ECO was not found. The outputs keep
  3.1 ns of setup slack or more against their budgets at ss.
- The ``scan_in`` and ``scan_out`` arcs move where the new registers
  changed a chain's first or last flops or the repairs changed their paths
  (see *Scan*).

The comparison is ``make check-release-views``, and it also requires the
abstract's pins to equal release 1.1's exactly.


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
leaves the core running on its last configuration.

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
port but ``sb_ready`` is registered inside the block. Inputs are assumed to be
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
- Chain 0 holds the 366 ``pclk`` flops. Chains 1 to 7 hold 897 or 898
  ``clk`` flops each (898, 898, 898, 897, 897, 897 and 898), 6,649 in all.
  Release 1.2 stitched its 311 new registers into the ``clk`` chains, 44 or
  45 into each, each right after the nearest register of a chain that still
  had room, so the chains stay within one flop of each other and the shift
  takes 898 cycles (854 in release 1.1).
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
