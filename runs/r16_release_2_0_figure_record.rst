Run 16: release 2.0 figure record
=================================

Run 16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
d5ff1aa, in a clone of its own with an empty ``HOME``. Its ``build/`` was
started from a copy of the working build's stages up to the second ECO
round, whose input hashes were unchanged, so the flow ran the third ECO
round, the final stage and the GDS, and then the whole sign-off, the own
checks, the hand-off views and every bad input. The stages that it reused
are those of run 15 (synthesis to the routed layout) and the working build's
two ECO rounds of commit e100e46; synthesis, placement and the tree stage's
databases of the working build are byte for byte those of a clean clone of
an earlier commit with the same inputs (``md5sum`` of ``synth.v``,
``place.odb`` and ``cts.odb``). The make ended with exit status 0, and
sign-off ended::

    SIGNOFF PASS hull_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The run
renewed ``runs/signoff.csv``, and the six SRAM pin reasons in
``signoff/hull_eq.toml`` were written from it with
``python3 scripts/signoff/macro_pin_reasons.py build/signoff/full --label "run 16"``,
both in commit 000d6a1, the release commit. Release 2.0's release run is
run 17 (``r17_release_2_0.rst``), which holds the figures and the layout
picture.

The drive round's fix
---------------------

Run 15's layout failed sign-off's electrical check on 16 data pins over the
1.0 ns slew limit at ss, on two nets: ``net2495`` into ``_52589_/B1``
(1.639 ns) and ``net5842`` into ``place3020/A`` with 12 antenna diodes
(1.442 ns). The third ECO round (``ECO_MODE=drive``) had put a buf_8 beside
each driver, but both nets run about 2.1 and 2.4 mm round the SRAMs from a
driver 0.7 mm away as the crow flies, and their wire's own resistance made
the slew. The round now reads each net's routed wire (``flow/eco_drive.tcl``,
commits 63c5f78 and d5ff1aa): the wire's segments make a graph, joined where
their ends meet and through the cells on the net, and where the wire from the
driver to its farthest load is longer than 700 um, buf_8 repeaters go on
that wire at equal steps, each taking the loads whose wire passes it.

A first full sign-off with the new round, ``make signoff
SIGNOFF_FLAGS=--record`` of commit 63c5f78 in the working build (its record
not kept, the make stopped in its own checks), ended ``SIGNOFF FAIL hull_eq
(not signed off): 28 passed; failed: electrical`` on one pin,
``u_sta0.u_macro/din0[1]`` at 1.013 ns at ss. The round had skipped every
SRAM pin, since the kit gives them a 0.04 ns limit that all of them exceed;
an SRAM pin now counts where its slew is over 80% of the
SDC's limit. In run 16 the round mended 26 nets with 26 driver-side buffers
and 32 repeaters, for example::

    long wire: net3134, 3462 um to the farthest load, drive_eco3_1 and 4 repeaters
    long wire: net2495, 2377 um to the farthest load, drive_eco3_4 and 3 repeaters
    long wire: net5842, 2092 um to the farthest load, drive_eco3_6 and 2 repeaters
    long wire: u_sta0.din0\[1\], 742 um to the farthest load, drive_eco3_7 and 1 repeaters

and sign-off's electrical check passed with no pin over a limit at any
corner in either mode.

=============================================  =====================  =====================
Sign-off                                       Run 15                 Run 16
=============================================  =====================  =====================
verdict                                        FAIL, 28 passed        PASS, 29 passed
data pins over 1.0 ns at ss                    16 (worst 1.639 ns)    0
setup func ss / shift ss                       +1.026 / +0.924 ns     +1.027 / +0.949 ns
hold ff                                        +0.036 ns              +0.038 ns
cell area                                      657,696 um2            656,979 um2
power at tt / clock group                      93.42 / 18.68 mW       93.41 / 18.67 mW
=============================================  =====================  =====================

Not run or not read
-------------------

Run 16 is not a build from an empty ``build/``; run 17 is. Its views were
compared with the views of a rebuild of release 1.2 (``make signoff`` of
commit 8e2019b in a clone of its own on this machine) by
``scripts/handoff/compare_release.py``, whose report is
``r16_release_comparison.txt``; the integration notes summarize it.
