# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: release 1.2 is signed off; release 2.0 is not.** Release 1.2 is
commit 8e2019b (run 12, `SIGNOFF PASS hull_eq: 31 passed` with `--release`).
Release 2.0 re-implements the release 1.2 RTL from scratch on the same
outline and pins (see *Release 2.0* below). Its first clean build and
sign-off, run 14 (`make signoff SIGNOFF_FLAGS=--record` on a clean clone with
an empty `HOME`, commit 9c65235), ended in `SIGNOFF FAIL hull_eq (not signed
off): 26 passed; failed: routing, clocks, electrical`. Run 15 rebuilt the
clock tree in bands between the macro rows and routed the double-width
clock rule clean on all 431 nets above the leaves. Its layout, finished by
hand after a fix in the ECO rounds, ended in `SIGNOFF FAIL hull_eq (not
signed off): 28 passed; failed: electrical, record`: clocks, slack,
routing, DRC and LVS pass, 16 data pins stay over the 1.0 ns slew limit at
ss, and the record holds release 1.2's area and power. Release 2.0 needs a
flow fix for those pins, a record run and a release run. The record
(`runs/signoff.csv`) and the targets table below stay release 1.2's; run
14's figures are in `runs/r14_release_2_0_record.rst`, run 15's in
`runs/r15_banded_clock_tree.rst` and in *Release 2.0*.

<img src="runs/r15_banded_clock_tree.png" width="240" alt="release 2.0 candidate of run 15 after its first ECO round, with the clock-tree cells in magenta and the spare groups in black">

## Release 2.0

Release 2.0 is the RTL of release 1.2 (commit 8e2019b), unchanged, laid out
afresh on the same outline, pins and pin order for the chip's next revision,
which takes new base layers for this block. Release 1.2 was a functional ECO
on the layout of release 1.1. Release 2.0 rebuilds the whole layout and fixes
at their cause the layout weaknesses that releases 1.1 and 1.2 listed:

- Both SDCs hold every clock-tree pin to 0.5 ns of slew
  (`set_max_transition -clock_path`) and data pins to 1.0 ns (was 1.5 ns, the
  edge of the cell tables). `flow/clock_report.tcl` measures every pin of
  both trees, in both modes at all three corners, and fails `make signoff` on
  a pin over.
- The tree stage cuts the die into bands at the middles of the macro rows,
  so that no branch, gated region or leaf cluster straddles an SRAM. Feeds
  run along the channels from the nearest trunk buffer, a spur of the trunk
  carries the southern feeds through the channels, and the stage judges its
  nets on a trial global route, where it copies slow leaves at their own
  level and moves early and late port registers onto copies of their leaf or
  its parent. The ECO rounds add no clock cell.
- The tree stage gives the 431 clock nets above the leaves a double-width,
  double-spacing rule after its repairs, and the global and detailed routes
  keep it (94,228 um at the rule's width in run 15, `make check-clock-rule`).
- 76 groups of spare cells on a 200 um grid, with scan flops in the `clk`
  chains (specification, *Spare cells*).
- The ECO rounds read the SDC after the parasitics. Read before them, the SDC
  picked a register 0.25 ns late as the port budgets' reference, which made
  release 1.2's ECO pad 15 outputs (`sb_soft` and `scan_out[6]`) that
  sign-off gives 0.25 ns of hold slack.

The top must take every view again (GDS, netlists, SPEF, Liberty, SDC, LEF
abstract), redo its timing, DRC, LVS and scan patterns, and note the port
arcs that moved. The comparison of the Liberty port arcs with release 1.2's
is to be made once run 14 has built the views. The abstract's outline
and pins equal release 1.2's (`scripts/handoff/pins_release_1_2.txt`, checked
in the hand-off check). The scan chains are longer by the spare flops.

Releases 1.1 and 1.2 stay buildable from their commits: check out 9ac135e
(release 1.1) or 8e2019b (release 1.2, which rebuilds release 1.1 first in
`build/release_1_1`) and run `make signoff THREADS=8` there.

Runs 14 and 15 against release 1.2 (sign-off figures; neither passed, and
run 15's last steps ran by hand):

| Item | Release 1.2 (run 12) | Run 14 (commit 9c65235) | Run 15 (working build, 11fedce) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 31 passed | FAIL, 26 passed; routing, clocks, electrical | FAIL, 28 passed; electrical (16 data pins), record |
| Setup func ss / shift ss | +0.721 / +0.735 ns | +0.516 / +0.828 ns | +1.026 / +0.924 ns |
| Hold ff / tt | +0.078 / +0.110 ns | +0.050 / +0.019 ns | +0.036 / +0.043 ns |
| Port registers about the mean, func ss / tt / ff | 0.481 / 0.271 / 0.170 ns | 1.952 / 1.023 ns / not read | 0.339 / 0.218 / 0.153 ns |
| Register clock-pin slew at tt | 143 ps | 243 ps, 18 pins over 150 | 140 ps |
| `clk` mean arrival at ss / whole-tree skew | 5.74 / 1.92 ns | 6.26 / 2.81 ns | 5.27 / 1.36 ns |
| Cell area | 630,178 um2 | 667,810 um2 (+6.0%) | 657,696 um2 (+4.4%), 9,509 um2 of it spares |
| Power at tt / clock group | 91.3 / 16.6 mW | 97.3 / 22.5 mW | 93.4 / 18.7 mW |
| Clock rule above the leaves | none | taken off | 431 nets, 94,368 um at the rule's width |
| Spare cells | none | 684 in 76 groups | 684 in 76 groups |
| DRC, LVS, antennas, IR drop | clean, 0.044% | clean, 0.044% | clean, 0.044% |

## Release 1.2

The new rule takes the last window of the longest run of windows within 1/8
of the largest energy (specification, *Channel estimation*). In the model's
calibration it picks no wrong window on 2,000 noise-free bursts (release
1.1: 5), 11.6% at C/I 3 dB and 27.1% at C/I 0 dB (12.25% and 27.35%), and
lowers the bit error rate in every condition. The estimator stores its nine
window energies and chooses in a second pass of nine cycles, so the burst
interval grows from 1,353 to 1,363 cycles, and the change adds 311 registers.

The ECO removes the 465 cells of release 1.1 in front of the changed
registers and adds 1,742 (311 registers), placed with every release 1.1 cell
locked; two repair rounds follow. Sign-off's frozen check, against the
release 1.1 database, counts 1,868 cells added, 465 removed, 13 resized, 0
moved and 3,111 nets rerouted (run 12). The LEF abstract's pins equal release
1.1's. The top must take the new GDS, netlists, SPEF, Liberty views and SDC,
run its timing, DRC, LVS and scan patterns again, and note the port arcs that
moved, which the integration notes list: among them 14 `sb_soft` bits
leave 1.3 to 1.4 ns later at ss behind new delay cells, which release 2.0 traced to the order in which the ECO read its constraints.

Release 1.2's `make signoff` built release 1.1 first, from its commit, into
`build/release_1_1`, and then the ECO.

## Targets and measured results of release 1.2

Layout figures are from run 12 (`make signoff` of release 1.2 on a clean
clone of commit 8e2019b), sign-off unless the column says otherwise. Release
1.1's figure (run 10) is given where the ECO changed it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns, setup slack >= 0 | +0.721 ns (func); shift (50 ns) +0.735 ns (1.1: +0.879, +0.865) | sign-off |
| Hold at ff, 1.95 V, -40 C, 50 ps | >= 0 | +0.078 ns (func and shift); +0.210 ns at ss, +0.110 ns at tt (1.1: +0.080 ff) | sign-off |
| Port registers about the mean clock arrival | 0.5 ns (func), 1.5 ns (shift), every corner | 0.481 ns func at ss, 19 ps to spare (1.1: 0.491, 9 ps); 0.271 tt, 0.170 ff; 1.317 ns shift at ss | sign-off |
| Register clock-pin slew at tt | <= 150 ps | 143 ps, 7 ps to spare (1.1: 143 ps); none of 6,649 pins over | sign-off |
| Slew and capacitance limits | met | met: no pin over at any corner (SRAM address and mask pins held to the SDC, see Open items) | sign-off |
| Clock-domain crossings, both modes | every crossing listed and structured | pass, 11 of 11 items | sign-off |
| Frozen against release 1.1 | pins, pin order, outline, placement, clock tree kept | pass; 1,868 cells added, 465 removed, 13 resized, 0 moved, 3,111 nets rerouted | sign-off frozen |
| Burst interval, sustained | <= 1,600 cycles | 1,363 cycles at BMU_COUNT 4 (1.1: 1,353) | testbench workload |
| Front-end time | <= 900 cycles | 741 cycles on 600 bursts (1.1: 731) | front-end unit bench (`tb/unit/front/run.sh`), commit e495e20 |
| Size | about 38,000 cells (estimate); the specification's limit 76,000 | 52,400 standard cells after synthesis of the release 1.2 RTL (1.1: 51,058; by unit in the specification, *Cells by unit*) | sign-off size, `scripts/size/unit_cells.py` |
| Outline | 1.5:1, west edge long, die area 4.820 to 4.845 mm² | 1795.8 x 2693.8 um, 4.838 mm², 46.7% utilization, 630,178 um² of cells | sign-off goals |
| Static IR drop, 5 mW per SRAM | <= 3% per rail | 0.044% | sign-off |
| Power on the workload, tt | reported | 91.3 mW, 53.3 mW of it the six macros (estimate) | sign-off |
| DRC, LVS and antennas on the GDS | clean | clean | sign-off |
| Equivalence, RTL and gate-level simulation | pass | pass | sign-off equiv, rtl, gatesim |
| Removed cells in any netlist, the GDS or a hand-off view | none | none | `scripts/cells/check_cells.py`, hand-off check |
| Pin order, pin sides, SRAM pin drivers | as the specification | pass on the routed layout | `scripts/floorplan/check_floorplan.py` |
| Scan chains on the final netlist | every chain shifts | 8 chains, 6,649 flops, pass | `scripts/scan/run_scan.py` |
| Testbench | every soft bit and field equal to the model | 11 runs pass on RTL, synthesized and final netlists | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.85% lines, 99.31% branches | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20; the RTL assertions catch three more | sign-off mutants, `make check-rtl-asserts` |
| Hand-off views | built from the final layout and checked | pass, port timing of the Liberty views within 20 ps of the layout | `make handoff` |
| Hand-off views against release 1.1 | abstract pins equal; moved port arcs listed | pins equal; 209 port arcs moved by more than 20 ps at one corner or more, listed in the integration notes | `make check-release-views` |

## Building and the hand-off views

The test command, which CI runs:

    make ci

It runs `signoff run signoff/hull_eq.toml --only lock,design,bench,coverage,mutants`,
the testbench with the RTL assertions (`make check-rtl-asserts`), the
four-state simulation, the flow through placement (spare cells and scan
included), the early sign-off on the placed database, the cell-list and
floorplan checks, and each own check's bad input. It takes about 15 minutes.

The whole build and sign-off, from an empty `build/`:

    make signoff THREADS=8

It runs every stage of the flow (`flow/`, one OpenROAD or Yosys script per
stage, skipped where its inputs' content is unchanged), three ECO rounds,
the final views and the GDS, and then `signoff run` on the result, the own
checks (cell list, floorplan, scan shift on the final netlist, four-state
simulation, RTL assertions, the clock report per mode and corner, the spare
list, the scan-connection wire report, the report of hold cells on port
paths and the routed wire of the clock nets with the double-width rule), the
hand-off views with their check against the pin table of release
1.2, and each own check's bad input. It fails if any part fails. The flow
repeats exactly at a fixed thread count, so the results quoted here are at
eight threads.

The sign-off compares its figures with `runs/signoff.csv`. The tool renews
that record only in a run of its own: `make signoff SIGNOFF_FLAGS=--record`,
or `signoff run signoff/hull_eq.toml --record` on a built tree. The SRAM pin
reasons in `signoff/hull_eq.toml` are then renewed from that run with
`python3 scripts/signoff/macro_pin_reasons.py build/signoff/full --label "run N"`. A
release is `make signoff SIGNOFF_FLAGS=--release` on the commit that holds
the record, from an empty `build/` and `HOME`.

The hand-off views alone, once the layout exists:

    make handoff

writes to `build/handoff`: the GDS, the final netlist with and without
supply pins, the LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, SPEF per corner, the delivered SDC for `func` and `shift`, the
pin-order file and the cell-list script. `make check-handoff-bad` shows the
hand-off check failing on planted faults. The integration notes describe
each view.

Other targets: `make place` (flow through detailed placement),
`make check-spares` (every spare cell with its place, and the cell area with
and without them), `make check-clock-rule` (the ruled clock nets' wire at
the rule's width and tapered, from a DEF of the final layout), `make cases` regenerates the test vectors from the model,
`bash scripts/bench/throughput.sh` measures the burst interval at BMU_COUNT
4, 8 and 16, `python3 scripts/size/unit_cells.py` counts cells by unit.

Tools the build needs: the machine's `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, KLayout and Python 3, and the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `hull_eq.sv` is the top |
| `model/` | bit-exact reference model, burst generator, model self-tests |
| `tests/cases/` | generated test vectors (with their generator) and bad inputs for the own checks |
| `tb/` | the self-checking testbench, RTL assertions, SRAM simulation models, unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, hand-off scripts, the pin-order file |
| `scripts/` | cell list and its check, floorplan check, scan and four-state simulations, spare list, scan wires, size by unit, hand-off checks and the release 1.2 pin table, sign-off helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | runs table, run records and the sign-off figure record |

## Open items

Release 2.0 is not signed off: run 14 failed sign-off's routing, clocks and
electrical checks (see Status), and run 15, which rebuilt the clock tree
after it, stopped in its second ECO round before any sign-off. What else
remains, with its reason:

- The ECO rounds route the 431 ruled clock nets afresh in every round. Left
  with their wires, the second round's detailed route ripped some of them up
  next to its new wires and stopped with `DRT-0206` on about 95 of them,
  whatever the rule's state (run 15). Routing them afresh passed in the
  second round; it costs router time and lets the clock wires change from
  round to round, and it has not yet run in a complete `make signoff`.
- The tree stage's trial route leaves 3 clock nets over its limits (run
  15): the `pclk` port's own net (0.58 ns on the flow's view, 0.20 ns in run
  14's sign-off extraction), the north branch's root net (0.465 ns) and a
  wrapper leaf (0.40 ns). On the extracted route no clock-tree pin is over
  0.5 ns at ss. The global route dropped the rule from the guides of three
  feeds (GRT-0273); the detailed route still routed all 431 nets at the
  rule's width, with 922 um tapered next to pins.
- Sign-off's electrical check fails on 16 data pins over the 1.0 ns slew
  limit at ss in run 15 (worst `_52589_/B1`, 1.639 ns), long nets that the
  ECO rounds' slew repair left; at 1.5 ns, release 1.2's limit, they would
  pass. The ECO's drive round is to take them.
- Release 2.0's own targets in run 15 (one attempt on this tree): port
  registers 0.339 ns at ss (0.45 asked, met), `clk` mean 5.27 ns at ss
  (under 5.74 asked, met), setup +1.026 ns (met); missed are register clock
  pins at 140 ps at tt (135 ps asked; the worst is a spare flop's pin on its
  nearest leaf), hold at ff +0.036 ns (at least +0.048 asked; an SRAM
  address pin), cell area +4.4% (+2.9% without the spares; 1% asked) and
  power 93.4 mW with 18.7 mW in the clock group (at most 91.3 mW asked). The
  balance's delay stages, the feeds and the cluster feeds add to the clock
  group; how much each adds was not measured. Run 14's scan connections
  were 230,547 um of hops, the longest 2,038 um (release 1.2: 255,560 um,
  longest 2,577 um); run 15's were not read.
- Run 14's own checks failed in three places: the clock report (115
  clock-tree pins over 0.5 ns at ss), the hand-off check (the abstract's
  met5 clock wires, reverted since) and the report of hold cells on port
  paths (37 of 102 not needed at ff). Run 14's databases show that the tree
  stage's hold repair put in 36 of the 37 and that the ECO rounds' clock
  copies (removed since) then moved `clk`'s mean 0.066 ns later at ff, which
  freed 26 of them. About ten more had 0.004 to 0.042 ns of slack without
  the cell in the repair's own view, inside its 0.08 ns margin. The report
  now counts a cell as needed while its path would fall below the ECO's
  hold margin of 0.05 ns without it. It was not run on a release 2.0 layout
  since, and it runs in `func` only: in `shift`, two cells on `scan_en`
  share one path with 0.586 ns of slack, and the report, which judges each
  cell alone, would flag both where only one can go.
- The window rule still picks a sidelobe window when the channel sits at
  an end of the offset range: 11 of 30,000 noise-free model bursts (0.04%),
  and 0.15% with one antenna dead or both identical. One burst of the model's
  288-burst noise-free test is such a case and is listed there
  (specification, *Channel estimation*).
- With every burst checked against the transmitted bits, one sidelobe burst
  per condition sets the error limits of the noisy conditions (74 to 93 of
  116 bits), so that check catches gross faults only; the comparison with
  the model stays exact.
- The 128 SRAM address and mask pins cannot meet the kit's 0.04 ns slew
  limit from any cell. Each macro's entry under `[[timing.macro_pin]]` in
  `signoff/hull_eq.toml` gives their figures from run 10 (release 1.1's
  drivers, which release 2.0 keeps); sign-off holds those pins to the SDC's
  limit instead.
- `flow/port_hold_report.tcl` and `scripts/scan/scan_wires.py` were seen to
  fail on their bad inputs once (release 1.2's layout, and a chain file that
  names a missing flop), by hand; `make signoff` runs neither bad input.
- Seven mutants survive in sign-off's draw, all survivors of release 1.1's
  draw; three of them are caught by the RTL assertions, which sign-off does
  not run, and the rest are argued in the verification section of the
  specification.
- The locked limits plan 76,000 cells, twice the requirements' estimate of
  about 38,000; the design has 52,400 after synthesis (specification,
  *Cells by unit*).
