===========================
hull_eq integration notes
===========================

``hull_eq`` is the chip's one burst equalizer. It is a flat sky130hd block
with six SRAM macros, placed between the burst router on its west edge and
the register bus on its north edge. It is built with ``BMU_COUNT`` = 4 and
takes one burst every 1,353 cycles in steady state (testbench run workload
at commit 38f6212), against the 1,875 cycles that 24 carriers need. The design is given in *hull_eq
specification* and its ports, protocols and registers in *hull_eq ports and
registers*. These notes list what the block needs from the chip and what the
hand-off contains. Figures that do not exist yet are marked as to come.


What the block needs from the chip
==================================

Clocks
------

- ``clk`` at 78 MHz, six times the 13 MHz system reference.
- ``pclk`` at 40 MHz, the register bus clock. It may have any phase relation
  to ``clk``, and the block synchronizes every crossing itself.
- In scan shift both ports carry the 20 MHz scan clock.

Both clock ports are on the north edge. The block's timing assumes that each
is driven by the equivalent of a ``sky130_fd_sc_hd__clkbuf_4``. Clock
insertion delay at the registers averages 5.63 ns at ss on the routed
design (sign-off, run 4). The port registers still spread 1.57 ns around that
mean against the 0.5 ns that the specification allows, which is open.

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
configuration transfer has completed, which took 272 ``clk`` cycles after
``rst_n`` release in the testbench's reset runs at commit 38f6212. Software can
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
(97 and 98 pin shapes). On the sustained workload the routed block draws
89.4 mW at tt, of which sign-off books 53.3 mW to the six macros (it adds the
specification's 5 mW estimate per macro), and the static drop is 0.044%
(sign-off, run 4).

Scan
----

- ``scan_mode`` = 1 selects test mode. It bypasses both reset synchronizers,
  so the tester drives the resets from the ports.
- ``scan_en`` shifts every chain and opens every clock gate.
- There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, one for
  the ``pclk`` flops and seven for ``clk``. Each chain stays on one clock, so
  the chip needs no lockup latch at the block boundary.
- Chain 0 holds the 366 ``pclk`` flops. Chains 1 to 7 hold 853 or 854
  ``clk`` flops each, 6,338 in all.
- The scan ports are timed at 20% of the period in and out.

In ``func`` mode ``scan_en`` and ``scan_mode`` must be tied to 0.


Hand-off
========

=========================  ==================================================================  ==================
View                       Contents                                                            Status
=========================  ==================================================================  ==================
GDS                        final layout of ``hull_eq`` with the six macros                     built, not signed
Netlist                    final Verilog netlist                                               built, not signed
SDC                        one file per mode, ``func`` and ``shift``                           built, not signed
SPEF                       extracted parasitics of the final layout                            script only
LEF abstract               outline, pins, blockages and power pins                             script only
Liberty abstract           port timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95          script only
Pin-order file             west-edge and north-edge pin order                                  ``flow/pin_order.txt``
Cell-list script           ``scripts/cells/approved_cells.py``                                 in the repository
=========================  ==================================================================  ==================

``make gds`` builds the GDS and the final netlist, and ``make handoff``
writes every view into ``build/handoff``. The abstract and timing-model
scripts have run only on the clock-tree database so far, so the views marked
"script only" have not been made from the routed layout.

Every view is built by ``make`` from the repository and the installed tools.
The kit has typical-only Liberty for the SRAM macros, so the Liberty abstract
at the ss and ff corners rests on estimated macro timing, and is marked as
such when it is delivered.


Cell list
=========

The block uses only the fab's yield-approved subset of ``sky130_fd_sc_hd``.
The cell-list script derives the list from the installed kit at build time by
removal only, so the kit's DRC and LVS decks still apply. The rules are given
in the specification, section *Cell list*. The hand-off netlist and GDS
reference no removed cell, hold and fill cells included, and a check in the
flow fails on any. Cells that the chip adds around the block (fill, hold
buffers, ties) must be drawn from the same list.


Figures still to come
=====================

- a signed-off layout (the open items stand in ``signoff/pending``),
- the hand-off views built from the routed layout,
- clock insertion delay within the port-skew limit.
