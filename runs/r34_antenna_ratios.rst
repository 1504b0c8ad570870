Runs 32 to 34: antenna ratios on the GDS
========================================

The layout of release 2.1 as run 31 built it passed sign-off's antenna
check, which is ``check_antennas`` on the LEF views, but its GDS broke the
technology LEF's side-area limits on met2 to met4. Run 32 rebuilt that
layout (commit b750cf7, a clean clone and an empty ``build/``; its routed
database equals run 31's byte for byte), and the new own check
``scripts/antenna/gds_antenna.py`` measured its GDS with the cells' and
SRAMs' own layout::

    layer     clusters   over  nets over  seconds
    met2         62374      1          1      170
    met3         59809     39         39      171
    met4         58423     23         23      186
    total: 59 nets over a limit, in 63 clusters
      sb_timing[1]$_DFFE_PP_/SCD (net net4518): 8777 on met3, against 4513
      u_chest.window_energy[23]$_SDFFE_PP0P_/SCD (net net4508): 9423 on met3, against 5582
      metrics[61]$_SDFF_PP1_/D (net net5557): 8259 on met4, against 5938

Cause
-----

The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 um², equal to its diffusion. The checker adds
the gate area of every pin in a cluster, so each diode divided the ratio as
well as raising the limit. The net into ``sb_timing[1]``'s SCD pin carried
11 diodes: the checker saw 0.159 um² of real gate and 4.78 um² of diode
"gate" and passed it, while on the GDS the ratio is 8777 against 4513.
Each of the 63 clusters is a long met3 or met4 wire (one on met2) into
0.144 to 0.318 um² of gate.

The SRAM input pins already had a gate area of 0.06 um² in the flow's
run-time copy of their LEF, and every input pin of the cell LEF has one,
so no other pin lacked a gate area.

Probe: the diode without a gate
-------------------------------

On run 32's tree-stage database, with only the diode's gate area taken off,
the global route's repair (``repair_antennas -iterations 5 -ratio_margin
30``) found 193 violations after its first 2,923 diodes (34 with the kit's
model) and inserted 5,374 diodes in all, 55 on each of six nets
(``net4518`` among them), with 21 violations still found before its last
iteration. One diode raises a limit by about 170 (400 per um² of
diffusion), and the repair's jumpers climb two layers, which met3 and met4
cannot under the met4 signal ceiling. Without diodes, 139 of 478
violations on that global route needed more than one iteration's 11 diodes
at the 30% margin, 10 of them more than 55. The probe was stopped at the
global route.

The change (commit 72cd21b)
---------------------------

- The global route stage gives the diode's pin an empty antenna model, so
  that only its diffusion counts.
- Before its timing repair, the stage checks the global routes. Each met3
  or met4 gate that 11 diodes would not protect at the repair's 30% margin
  gets a buffer at its pin, the smallest of ``buf_6`` to ``buf_16`` that
  leaves the wire within what 11 diodes cover (the gate's own area taken
  for the wire's). Buffers that the timing repair sizes down get their size
  back; none was sized down or removed in run 33.

Run 33: working build
---------------------

Run 33 ran the flow of 72cd21b from run 32's tree-stage database (the same
``cts.odb``). Its global route put in 208 buffers (191 ``buf_6``, 17
``buf_8``), then the repair needed 457 jumpers and 2,207 diodes in four
iterations and left none::

    [INFO GRT-0012] Found 830 antenna violations.
    [INFO GRT-0302] Inserted 457 jumpers for 410 nets.
    [INFO GRT-0015] Inserted 1570 diodes.
    ...
    [INFO GRT-0015] Inserted 37 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

``check_antennas`` found 59 nets after the first detailed route (42 of 64
violations on met1, all but a few needing one diode) and 2 after the route
stage's repair; the ECO rounds found 10, 2, 16 and 0 before their repairs
and none after. ``signoff --record`` on run 33 wrote the figure record
(commit f201ee8), and the GDS check passed::

    total: 0 nets over a limit, in 0 clusters
    NEAREST A LIMIT, EACH LAYER, OF THE CLUSTERS WITHIN IT
      sta_write_data0[23]$_SDFFE_PP0P_/SCD (net sta_read_address[0]): 320 on met1, against 400 (80%)
      _90561_/A (net sta_write_address[7]): 279 on met2, against 400 (70%)
      _64185_/A3 (net _21819_): 280 on met3, against 400 (70%)
      output4437/A (net net4522): 2528 on met4, against 3669 (69%)

Run 34: clean release run
-------------------------

Run 34 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh
clone with an empty ``build/`` and ``HOME``. The clone was taken at 72cd21b
and moved to f201ee8 during its ECO rounds; the commits between change the
Makefile, ``scripts/antenna`` and ``runs/signoff.csv``, which no flow stage
reads. Its tree-stage and global route databases equal run 33's, and it
wrote run 33's ECO reports and netlists, final netlist and DEF, and the same
GDS apart from its dates. Sign-off ended in ``SIGNOFF PASS hull_eq: 30
passed`` with ``release`` true and the record's 23 items passed. Make had
read the ``signoff`` recipe of 72cd21b, which runs neither GDS antenna
target, so ``make check-gds-antenna check-gds-antenna-bad`` was run after
it on the same tree: no net over a limit (the nearest 80% of its limit, on
met1), and the bad input failed on both wires joined above met3 and passed
the one joined below. One own check failed: the report of hold cells on
port paths finds ``hold5323`` on ``rx_q1[1]`` not needed by its rule
(0.053 ns of hold slack at ff without it against 0.05), so make ended with
an error; every other own check and bad input passed. The run took 179
minutes.
Picture: ``runs/r34_release_2_1.png``.

======================================  ====================  ====================
Figure                                  Run 32 (b750cf7)      Run 34 (f201ee8)
======================================  ====================  ====================
nets over a limit on the GDS            59 (63 clusters)      0
``check_antennas``, sign-off            0 (run 31)            0
antenna diodes                          3,278                 2,532
antenna buffers                         none                  208
setup at ss, ``func``                   +0.841 ns             +0.606 ns
setup at ss, ``shift``                  +1.371 ns             +1.305 ns
hold at ff                              +0.0435 ns            +0.0457 ns
cell area                               653,230 um²           653,902 um²
power at tt                             92.70 mW              92.76 mW
wire                                    3,053,992 um          3,052,442 um
======================================  ====================  ====================

Run 32 ran no sign-off. The sign-off figures in its column are run 31's,
whose routed database it rebuilt byte for byte and whose ``clk`` latencies
its views give; its GDS check and diode count are its own.

What failed or was not checked
------------------------------

- The report of hold cells on port paths fails on one cell (above); the
  ECO's last round kept it on the drive round's extraction.
- Setup at ss in ``func`` is +0.606 ns, below release 2.0's own target of
  +0.621 ns. The worst path runs from ``table_shift[0]`` to
  ``u_whiten.z0_delay[0][18]`` through the ECO's drive round's three
  ``buf_8`` repeaters on one long wire and the antenna buffer
  ``antenna_buffer_53`` (0.35 ns) ahead of ``place2229``. The second ECO
  round's layout had +0.808 ns; the drive round, which does not time its
  repeaters, took it to +0.624 ns. No attempt was made on it.
- The report that found the fault counted 42 nets on this layout; the own
  check finds 59, among them the twelve that the report named, on the same
  layers with the same limits. The report's ratios are 0.2 to 1.7% higher;
  for six of them they are reproduced exactly when each via's pad
  perimeter is added to the wire's, and the check keeps the merged outline.
  The report's full list was not available.
- The own check extends each PWL table past its last point with the last
  segment's slope. Read flat there, the supply net VPWR, which the tie
  cells' poly resistors join to 28 tie-high inputs, breaks the met4 limit
  with its straps (14,606 against 11,600 on run 32's layout), and the
  check's first reading of run 32 counted 60 nets.
- The buffers are chosen on the global route's wires; the detailed route's
  wires differ, which the later diode repairs cover. A buffer is not taken
  out where a later repeater makes it unneeded.
