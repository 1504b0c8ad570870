Runs 30 and 31: the reset tree in shift
=======================================

Release 2.0 set itself a setup target at ss of at most 0.1 ns below release
1.2 in both modes: +0.621 ns in ``func`` and +0.635 ns in ``shift``. Run 29
(commit 0e27823) signed release 2.1 off with +0.812 ns in ``func`` and
+0.034 ns in ``shift``, so the ``shift`` target was missed.

The path
--------

In ``shift`` the resets reach every flop straight from their ports, under
``set_max_delay 10.0 -from $reset_ports`` of ``constraints/shift.sdc``,
counted from the port budget's reference register (5.24 ns at ss on run
29's layout). The tree's far ends include antenna diodes, which are
unclocked endpoints: they meet the bare 10 ns, while the flops' reset pins
are timed by their recovery checks with the capture clock's latency
(+3.621 ns on run 29's layout). Run 29's worst path ran from ``rst_n``
through its input buffer, the test-mode reset mux ``_90427_`` and nine
buffers to ``ANTENNA_1389`` (4.72 ns from the port). Two of those buffers,
``wire5668`` and ``wire5593``, stood at the west edge of the core, where
they drive a side branch, about 1,000 and 900 um off the straight line from
their driver to the next buffer of the path; the path ran out to them and
back. The ECO's shift repair (``repair_timing -setup -setup_margin 1.2``)
left it there: its own estimate read +0.282 ns after the repair in the
first round and +0.029 ns in the second.

Probe on run 29's layout
------------------------

On run 29's sign-off database and parasitics (OpenROAD, the flow's
libraries, ``constraints/func.sdc`` and then ``constraints/shift.sdc`` as
the ECO reads them), the worst shift slack at ss read +0.038 ns, with seven
antenna diodes below +0.2 ns and nine endpoints below 1.5 ns. With the
ECO's wire estimate (scaled by 1.38) for every net, it read -0.737 ns.

A first form of the new step copied a buffer that stood off the straight
line next to its driver; it gained 0.41 ns on the estimate. A second form,
a chain of buffers over a longer stretch, first took its source at the
input buffer ahead of the test-mode mux, which would have bypassed the mux
(a change of logic); the step now passes buffers only. That form, as
committed, built five chains (13 buffers, 3 old buffers removed) and took
the estimate from -0.737 to +0.763 ns.

The change (commit a3f9835)
---------------------------

The ECO's timing rounds, after reading the shift constraints and ahead of
the shift repair, take the worst shift path at ss while its slack is below
1.2 ns (``flow/eco.tcl``, ``shift_trunks``). On the path they look for the
stretch from a cell's output to a later buffer's input, with only buffers
between, that a new chain of ``buf_16`` on the straight line would pass
fastest, at 0.35 ns for each 500 um stage. If that gains more than 0.3 ns on
the path's own arrival, the chain goes in, fed from the cell's output net,
and takes the later buffer's input pin; a buffer left without loads goes,
with the diodes on its output net, and its nets are routed again. Ten
chains at most are built in a round.

Run 30: working build
---------------------

A clone of a3f9835 with a copy of run 29's ``build/``; ``make gds
final-picture THREADS=8`` in an empty ``HOME``. The stages up to the
detailed route were skipped (inputs unchanged; the routed database is run
29's) and the four ECO rounds, the final views and the GDS ran. The first
round built three chains::

    shift trunk: 4 buffers from _90427_/X to place4021/A over 2185 um, path slack -0.320 ns, estimated gain 1.69 ns
    shift trunk: 4 buffers from _90427_/X to wire5593/A over 2186 um, path slack 0.511 ns, estimated gain 1.03 ns
    shift trunk: 3 buffers from _90427_/X to place4026/A over 1581 um, path slack 1.167 ns, estimated gain 0.82 ns
    shift trunks: 11 buffers added, 0 removed
    shift after the trunks: setup ss 1.940 ns, hold ss -0.146 ns, hold ff -0.094 ns
    shift after repair: setup ss 1.817 ns, hold ss 0.028 ns, hold ff 0.022 ns

The second round, on its own extraction, read +1.388 ns and built none.
The other edits were those of run 29's rounds in kind and nearly in number:
the same four SRAM pin hold cells, 167 hold cells in the first round, the
clock round's move of ``clk_port_late_1``, and the port hold round took
out six cells (run 29: five), ``rx_i0[11]``'s among them at 0.051 ns on the
round's own estimate. As in run 29, the first round's detailed route
stopped on ``staging_tsc[84]``'s ``RESET_B`` (DRT-1231) and routed again;
it then ended with 533 violations after 64 iterations (run 29: 570), which
the second round's reroute cleared (0 violations).

``signoff run signoff/hull_eq.toml --record --only
placement,routing,power,slack,constrained,exceptions`` on that build wrote
the new record (5 min; commit 6c2944c): setup 0.8411 ns (``func``; shift
+1.371 ns), hold 0.04349 ns, cell area 653,230 um², power 92.70 mW, wire
3,053,992 um, 35,606 timed and 1,870 excepted endpoints. ``make signoff
THREADS=8`` on the same build then ended in ``SIGNOFF PASS hull_eq: 30
passed``, with every own script and bad input passing (make exit 0).

Run 31: clean release run
-------------------------

A clean clone of 6c2944c (the flow of a3f9835 and the new record) in a
folder of its own, with an empty ``build/`` and ``HOME``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ended in ``SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with ``release`` true and the record's 23 items
passed; every own script passed and every bad input failed as it should;
make exit 0, in 166 minutes (run 30's sign-off ran beside it for its first
50 minutes). Its routed database is run 29's byte for byte, and its ECO
reports and netlists, final netlist and DEF, Liberty views, LEF abstract,
netlists and SDC of the hand-off equal run 30's; its GDS equals run 30's
apart from the dates.

Figures
-------

Sign-off, and the own reports where named; run 31 against run 29.

=========================================  ======================================  ======================================
Figure                                     Run 29 (0e27823)                        Run 31 (6c2944c)
=========================================  ======================================  ======================================
setup at ss, ``func``                      +0.812 ns                               +0.841 ns
setup at ss, ``shift``                     +0.034 ns, ``ANTENNA_1389``             +1.371 ns, ``ANTENNA_1919``
hold at ff                                 +0.047 ns, ``u_seq.clear_issued``       +0.043 ns, ``rx_i0[11]``
hold at tt, ss                             +0.098, +0.166 ns                       +0.099, +0.167 ns
port registers, ``func`` ss/tt/ff          0.271, 0.118, 0.077 ns                  0.260, 0.109, 0.072 ns
port registers, ``shift`` ss               1.122 ns                                1.127 ns
register clock-pin slew, tt                122 ps                                  119 ps
worst clock-tree pin, ss                   0.448 ns                                0.448 ns
``clk`` mean arrival ss/tt/ff              4.995, 2.786, 1.870 ns                  5.006, 2.793, 1.875 ns
``clk`` insertion ss                       6.117 ns                                6.133 ns
cell area (without spares)                 653,229 (643,720) um²                   653,230 (643,721) um²
power at tt                                92.70 mW                                92.70 mW
wire                                       3,049,658 um                            3,053,992 um
hold cells on port paths                   96                                      95
ruled clock nets, wire at the rule         439, 96,337 um                          439, 96,438 um
scan hops, longest                         225,150, 1,749 um                       225,151, 1,749 um
IR drop                                    0.045%                                  0.045%
Liberty ``clk`` latency ss/tt/ff           6.067, 3.350, 2.241 ns                  6.083, 3.352, 2.243 ns
=========================================  ======================================  ======================================

Hold at ff is worse by 0.004 ns: the port hold round took out the cell on
``rx_i0[11]``, whose path its estimate put at 0.051 ns without it (the
rule's margin is 0.05 ns), and sign-off reads 0.0435 ns. That stays above
release 2.0's +0.038 ns, and below the +0.048 ns that release 2.0 set
itself, which run 29 missed too.

The hand-off views of run 30 were compared with the rebuild of release 2.0
(``scripts/handoff/compare_release.py``): 1,001 arc values moved by more
than 20 ps, the same count as run 29's; ``rst_n``'s setup arc moved by
+0.298 ns at ss (run 29: +0.167). The list is
``runs/r31_release_comparison.txt``.

.. image:: r31_release_2_1.png
   :width: 240
