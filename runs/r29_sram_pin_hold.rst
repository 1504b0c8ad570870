Runs 27 to 29: hold at the SRAM address pins
============================================

Run 26 (commit 05f3e06) signed release 2.1's first layout off with hold at
ff at +0.0285 ns, below release 2.0's +0.038 ns, on the path from
``u_srv0.read_address_n[7]`` through its pin inverter to the survivor
SRAM's ``addr1[7]``. That register hangs on a copy of its leaf's parent
(``clk_copy_3``, 1.74 ns at ff) and the SRAM's read clock comes at
2.02 ns; the nets on both sides of the pin inverter are held
(``dont_touch``), so the ECO's hold repair could not pad the path. The
path had about 11 ns of setup slack at ss, and ``sdfxtp_1``, a slower
register, is not on the cell list.

Probe on run 26's layout
------------------------

On run 26's sign-off database and parasitics (OpenROAD, the flow's
libraries and ``constraints/func.sdc``), hold at ff and setup at ss were
read at each of the 128 SRAM address and mask pins. Four pins were under
0.06 ns at ff: ``addr1[7]`` and ``addr1[8]`` of ``u_srv0`` (+0.0285 and
+0.0292 ns) and of ``u_smp0`` (+0.0501 and +0.0495 ns); setup at ss was
between 10.2 and 11.3 ns on every one of the 128 pins. The new step of the ECO
(below), run on that database, put a ``dlygate4sd3_1`` on the three pins
under 0.05 ns and left them at +0.43 ns or more at ff, with the worst hold
of the block then on other paths.

The change (commit f5a3e84)
---------------------------

The ECO's timing rounds, ahead of their last hold repair, put one held
``dlygate4sd3_1`` between the register and the pin inverter of each SRAM
pin whose hold slack at ss or ff is below 0.05 ns (``flow/eco.tcl``,
``sram_pin_hold``). ``scripts/floorplan/check_floorplan.py`` accepts one
such cell between register and inverter if it is held, drives the inverter
alone and lies within 25 um of both. The check was run by hand on run 26's
final database with one such cell added by an odb script: it passed with
the cell beside the register, and failed with the cell 100 um away::

    FAIL hold cell u_srv0.u_addr1_inv_7_hold is 108.2 um from its pin inverter
    FAIL register u_srv0.read_address_n\[7\]$_DFF_P_ is 102.7 um from the cell that it drives, the pin inverter or its hold cell
    FLOORPLAN FAIL

and with the cell not held::

    FAIL hold cell u_srv0.u_addr1_inv_7_hold before u_srv0/addr1[7] is not dont_touch
    FLOORPLAN FAIL

``make signoff`` does not run these two bad inputs.

Run 27: working build
---------------------

A clone of f5a3e84 with a copy of run 26's ``build/``; ``make signoff
THREADS=8`` in an empty ``HOME``. The stages up to the detailed route were
skipped (inputs unchanged) and the four ECO rounds, the final views, the
GDS, sign-off, the hand-off views and the own checks ran. The first ECO
round put four cells in (its own estimate of the routed layout read
``u_srv0``'s two pins at +0.0217 ns and ``u_smp0``'s at +0.0463 and
+0.0452 ns)::

    SRAM pin hold: 4 delay cells added
    after the SRAM pin hold cells: setup ss 0.833 ns, hold ss 0.184 ns, hold ff 0.051 ns

The second round added none. The first round's detailed route stopped on
``staging_tsc[84]``'s ``RESET_B`` (DRT-1231) as in runs 25 and 26, removed
the wires of that cell's six nets and routed again, clean. Sign-off against
run 26's record ended::

    FAIL  record       22 of 23 items passed, 0 s
            fail excepted_endpoints: 1872, recorded as 1922 (within 0.02)
    SIGNOFF FAIL hull_eq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The excepted endpoints count the antenna diodes on the reset nets, which
``rst_n``'s bound in ``shift`` reaches: the ECO rounds' antenna repair left
37 fewer diodes than in run 26. Every other check, own script and bad input
passed. ``signoff run signoff/hull_eq.toml --record --only
placement,routing,power,slack,constrained,exceptions`` on that build wrote
the new record (4 min): commit c557ef6.

Run 28: clean clone, stopped
----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
f5a3e84, started beside run 27 while run 26's record was still in the
tree. It was stopped by hand in its third ECO round once run 27 showed that
the record check would fail. Its ``route.odb`` equals run 26's (``md5sum``),
and its first two ECO rounds wrote the same netlists and reports as run
27's.

Run 29: release 2.1
-------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
0e27823 with an empty ``build/`` and an empty ``HOME``, started from
``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, at 01:57 UTC. A first start on a clone of c557ef6 was
stopped by hand in its tree stage, 12 minutes in, when a comment in the new
ECO step was found to tell a run's history and to call one path the only
one where the step found three; 0e27823 corrects that comment and changes
nothing else in the flow.

Its stages wrote the same files as run 27's and the same ``route.odb``
as runs 26 and 28 (``md5sum``): ``synth.v``, ``place.odb``, ``cts.odb``,
``global_route.odb``, ``route.odb``, each ECO round's netlist and report,
the final netlist and DEF, the hand-off netlists, Liberty views, SDCs and
LEF abstract; the GDS and the hand-off SPEF differ from run 27's only in
their dates (the GDS compared record by record with the date records
masked). The first ECO round stopped on the same pin (DRT-1231) and routed
again, clean.

Stage times (s): synthesis 65, placement 565, tree 597, global route 297,
detailed route 1,108, ECO rounds 1,640, 757, 710 (with the clock report)
and 326, final views 40, GDS 10; sign-off 25 min; the whole run 149 min
(``time``: real 8930 s).

Its sign-off step ended::

    PASS  drc          3 of 3 items passed, 1513 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``release`` true and nothing open in ``report.json``. Every own
script passed (cell list, floorplan, scan shift, four-state simulation, RTL
assertions, the ``eq_cdc`` reset bench, the hand-off views and their check,
the clock report in both modes at three corners, spare list, pin table,
scan wires, port hold report, clock rule), and every own check failed on its
bad input as expected; make exited 0.

Figures
-------

From run 29's sign-off and own reports (the same as run 27's):

- setup at ss +0.812 ns in ``func`` (12.82 ns), +0.034 ns in ``shift``
  (``rst_n`` through the reset tree to ``ANTENNA_1389``, set_max_delay
  10 ns, 0.09 ns slower than in run 26); hold at ff +0.047 ns, from
  ``u_seq.clear_issued`` to the scan input of ``u_sta0.din0[31]`` (0.051 ns
  on run 26's layout); tt +0.098, ss +0.166; the four SRAM pins with a
  delay cell 0.43 ns or more at ff
- port registers about the mean in ``func``: 0.271 ns ss, 0.118 tt, 0.077
  ff; ``shift`` 1.122 ns at ss; register clock-pin slew at tt 122 ps
  (``spare_00_08_flop``, ``clear_start`` 114 ps); worst clock-tree pin
  0.448 ns at ss
- ``clk`` mean 4.995 / 2.786 / 1.870 ns, insertion 6.117 / 3.379 / 2.261
  ns, whole-tree skew 1.368 / 0.730 / 0.486 ns at ss / tt / ff; ``pclk``
  mean 4.750 ns at ss; Liberty ``clk`` latency 6.067 / 3.350 / 2.241 ns
- cell area 653,229 um2 (643,720 without the 684 spare cells); power on
  the workload at tt 92.70 mW, clock group 18.07 mW, macros 53.32 mW; wire
  3,049,658 um; utilization 47.2%; IR drop 0.045%; DRC, LVS and antennas
  clean
- 439 ruled clock nets, 96,337 um at the rule's width, 974 um tapered
- scan: 8 chains, 6,726 flops, hops 225,150 um, longest 1,749 um
- ECO rounds: first 240 cells added (167 hold cells from hold repair, four
  SRAM pin hold cells) and 260 resized; second 5 added and 21 resized; the
  drive round 34 long-wire buffers and repeaters and one clock buffer moved
  (``clk_port_late_1``, which drove ``clear_start`` at 207 ps at tt); the
  fourth removed five hold cells on ``rx_i0[3:0]`` and ``rx_q1[1]`` (0.055
  to 0.086 ns of hold slack at ff without them on its extraction)
- port hold report: 96 hold cells on port paths, 0 not needed
- hand-off views against a rebuild of release 2.0: pins and outline
  equal, 1,001 arc values moved by more than 20 ps
  (``runs/r29_release_comparison.txt``)

The picture is ``runs/r29_release_2_1.png`` (``build/flow/final.png``).
