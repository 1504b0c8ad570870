Run 17: release 2.0
===================

Run 17 is release 2.0's release run: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` of commit 000d6a1 on a fresh clone, with an empty
``build/`` and an empty ``HOME``, in one command. It built every stage of the
flow from synthesis to the GDS, ran the sign-off, every own check, the
hand-off views with their check and every bad input, and ended with exit
status 0 after 133 minutes (`time`: 133 min 20 s). The sign-off ended::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commit holds the figure record and the SRAM pin reasons of run 16 (its
record run). Every figure below is run 17's. Run 17's final DEF is byte for
byte run 16's, its parasitics differ only in their date line, and every
figure of its sign-off report equals run 16's but the RTL simulation time.
The checkpoints of the two timing ECO rounds differ in bytes from run 16's
(made in the working build), while both rounds' netlists and reports and the
first round's DEF are the same; what differs inside the checkpoints was not
read. Synthesis, placement, the tree stage, the global and the detailed
route gave byte-identical outputs.

.. image:: r17_release_2_0.png
   :width: 240

The picture is the final layout, with the clock-tree cells in magenta and
the 76 spare groups in black; the six SRAMs are grey.

Against release 1.2
-------------------

=============================================  ==========================  =====================================
Item                                           Release 1.2 (run 12)        Release 2.0 (run 17)
=============================================  ==========================  =====================================
sign-off with ``--release``                    PASS, 31 passed             PASS, 30 passed
setup func ss / shift ss                       +0.721 / +0.735 ns          +1.027 / +0.949 ns
hold ff / tt / ss                              +0.078 / +0.110 / +0.210    +0.038 / +0.048 / +0.054 ns
port registers about the mean, func ss/tt/ff   0.481 / 0.271 / 0.170       0.323 / 0.208 / 0.148 ns
port registers about the mean, shift ss        1.317 ns                    1.082 ns
register clock-pin slew at tt                  143 ps                      140 ps
clock-tree pin slew at ss, worst               1.285 ns (1.1's tree)       0.427 ns (limit 0.5)
``clk`` mean arrival at ss / whole-tree skew   5.74 / 1.92 ns              5.268 / 1.356 ns
data pins over the slew limit                  none (at 1.5 ns)            none (at 1.0 ns)
clock rule above the leaves                    none                        431 nets, 94,331 um
spare cells                                    none                        684 in 76 groups
cell area                                      630,178 um2                 656,979 um2 (647,470 without spares)
power at tt / clock group                      91.3 / 16.6 mW              93.41 / 18.67 mW
routed wire                                    3,136,760 um                3,062,673 um
scan hops / longest                            255,560 / 2,577 um          230,484 / 2,038 um
hold cells on output paths                     15                          0
DRC, LVS, antennas, IR drop                    clean, 0.044%               clean, 0.044%
=============================================  ==========================  =====================================

Clock report
------------

``flow/clock_report.tcl`` on the final layout, ``func`` at ss (``shift`` is
the same), worst slew per class of clock net::

    clock  class     pins  limit   worst  edge  over  worst pin (net)
    clk    trunk      524  0.500   0.282  rise     0  clk_trunk_34607/A (clk_trunk_3_net4597)
    clk    branch    1714  0.500   0.427  rise     0  clkbuf_4_10__f_clk_branch_north_2_net4580/A (clknet_0_clk_branch_north_2_net4580)
    clk    gate        20  0.500   0.244  rise     0  u_irc_gate.u_gate/GCLK (irc_clk)
    clk    leaf      7747  0.500   0.217  rise     0  spare_13_08_flop/CLK (clknet_leaf_24_clk_region_u_trellis_gate_3_net4586)
    pclk   trunk       36  0.500   0.178  rise     0  pclk_delay5123/A (pclk_delay_net5112)
    pclk   branch      90  0.500   0.207  rise     0  clkbuf_2_1__f_pclk_pin_net4598/A (clknet_0_pclk_pin_net4598)
    pclk   leaf       453  0.500   0.101  rise     0  config_tsc[167]$_SDFFE_PP0P_/CLK (clknet_leaf_41_pclk_pin_net4598)
      clk routed wire: trunk 18797 um, branch 76105 um, leaf 92441 um, 51% above the leaves, 0 of 1467 nets without routed wire

At tt the worst leaf pin is the same spare flop's, 140 ps (the 135 ps
target is missed by 5 ps; see the README's open items). Insertion delay and
skew per clock and corner are in the integration notes.

Double-width rule
-----------------

``make check-clock-rule`` on the final layout::

    rule clock_double: 431 nets
    clock_rule_wire_um 94331
    clock_rule_taper_um 979
    clock_rule_unrouted 0

Spare cells
-----------

``make check-spares``, first and last lines::

    spare_00_00_aoi          sky130_fd_sc_hd__a21oi_4        110.86    106.08 N   FIXED    open
    spare_00_00_flop         sky130_fd_sc_hd__sdfxtp_4       106.72    108.80 FS  FIXED    open chain 1
    ...
    spare groups             76
    spare cells              684 (0 used), 1.11% of 61828 standard cells
    spare cell area          9509.1 um2
    standard-cell area       656978.8 um2 with the spares, 647469.7 um2 without

ECO rounds
----------

======  ==============================  =====  =======  ===========
Round   Mode                            Added  Resized  Hold cells
======  ==============================  =====  =======  ===========
eco     timing, from the routed layout  234    244      163
eco2    timing                          12     15       2
eco3    drive (long wires)              58     0        0
======  ==============================  =====  =======  ===========

The third round put 26 buffers beside drivers and 32 repeaters on the routed
wire of 26 long nets (see run 16's record). No round adds a clock-tree cell.
