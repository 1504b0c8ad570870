# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: release 2.0 is signed off.** Release 2.0 is commit 000d6a1: run 17,
a clean `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of that commit on a
fresh clone with an empty `build/` and `HOME`, in one command, ended in
`SIGNOFF PASS hull_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with every own check and bad input passing
(`runs/r17_release_2_0.rst`). The figure record (`runs/signoff.csv`) and the
SRAM pin reasons come from run 16, the record run of commit d5ff1aa
(`runs/r16_release_2_0_figure_record.rst`). Release 1.2 (commit 8e2019b, run
12) stays signed off and buildable. Four of release 2.0's own targets are
missed and listed under *Open items* with their best figures and causes: the
register clock-pin slew at tt (140 ps against 135), hold at ff (+0.038 ns
against +0.048), cell area (+2.7% without the spares against 1%) and power
(93.4 mW against 91.3).

<img src="runs/r17_release_2_0.png" width="240" alt="release 2.0 layout of run 17, with the clock-tree cells in magenta and the spare groups in black">

## Release 2.0

Release 2.0 is the RTL of release 1.2 (commit 8e2019b), unchanged, laid out
afresh on the same outline, pins and pin order for the chip's next revision,
which takes new base layers for this block. Release 1.2 was a functional ECO
on the layout of release 1.1. Release 2.0 rebuilds the whole layout and fixes
at their cause the layout weaknesses that releases 1.1 and 1.2 listed:

- Both SDCs hold every clock-tree pin to 0.5 ns of slew
  (`set_max_transition -clock_path`) and data pins to 1.0 ns (was 1.5 ns, the
  edge of the cell tables). `flow/clock_report.tcl` measures every pin of
  both trees, in both modes at all three corners, gives the worst per class
  of clock net, and fails `make signoff` on a pin over: in run 17 the worst
  is 0.427 ns at ss (a branch net; trunk 0.282, gate 0.244, leaf 0.217 ns).
- The tree stage cuts the die into bands at the middles of the macro rows,
  so that no branch, gated region or leaf cluster straddles an SRAM. Feeds
  run along the channels from the nearest trunk buffer, a spur of the trunk
  carries the southern feeds through the channels, and the stage judges its
  nets on a trial global route, where it copies slow leaves at their own
  level and moves early and late port registers onto copies of their leaf or
  its parent. The ECO rounds add no clock-tree cell (they resize 67
  registers).
- The tree stage gives the 431 clock nets above the leaves a double-width,
  double-spacing rule after its repairs, and the global and detailed routes
  keep it (94,331 um at the rule's width in run 17, `make check-clock-rule`).
- 76 groups of spare cells (684 cells, 1.11% of the cells) on a 200 um grid,
  with scan flops in the `clk` chains (specification, *Spare cells*).
- The ECO rounds read the SDC after the parasitics. Read before them, the SDC
  picked a register 0.25 ns late as the port budgets' reference, which made
  release 1.2's ECO pad 15 outputs (`sb_soft` and `scan_out[6]`) that
  sign-off gives 0.25 ns of hold slack. No output path of release 2.0
  carries a hold cell.
- The last ECO round puts repeaters on the routed wire of long nets that run
  round the SRAMs, SRAM data inputs among them.

The top must take every view again (GDS, netlists, SPEF, Liberty, SDC, LEF
abstract), redo its timing, DRC, LVS, antenna checks and scan patterns, and
note the port arcs that moved: nearly all of them, with `clk`'s latency 0.75
ns shorter at ss and the `sb_soft` outputs up to 2.13 ns earlier, listed in
the integration notes. The abstract's outline and pins equal release 1.2's
(`scripts/handoff/pins_release_1_2.txt`, checked in the hand-off check). The
`clk` scan chains are longer by the spare flops (909 cycles of shift, 898 in
release 1.2).

Releases 1.1 and 1.2 stay buildable from their commits: check out 9ac135e
(release 1.1) or 8e2019b (release 1.2, which rebuilds release 1.1 first in
`build/release_1_1`) and run `make signoff THREADS=8` there.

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

## Targets and measured results

Release 2.0's figures are from run 17, release 1.2's from run 12 (`make
signoff` of 8e2019b on a clean clone), sign-off unless the source says
otherwise. The rows marked *2.0 target* are release 2.0's own.

| Target | Required | Release 2.0 (run 17) | Release 1.2 (run 12) | Source |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns, setup slack >= 0; *2.0 target*: at most 0.1 ns below release 1.2 | +1.027 ns func, +0.949 ns shift (50 ns) | +0.721 ns, +0.735 ns | sign-off |
| Hold at ff, 1.95 V, -40 C, 50 ps | >= 0; *2.0 target*: at most 0.03 ns below release 1.2 (+0.048) | +0.038 ns, both modes (missed, see Open items); +0.054 at ss, +0.048 at tt | +0.078 ns; +0.210 ss, +0.110 tt | sign-off |
| Port registers about the mean clock arrival | 0.5 ns func, 1.5 ns shift, every corner; *2.0 target*: 0.45 ns func | func 0.323 ns ss, 0.208 tt, 0.148 ff; shift 1.082 ns at ss | func 0.481 ss, 0.271 tt, 0.170 ff; shift 1.317 ss | sign-off clocks |
| Register clock-pin slew at tt | <= 150 ps; *2.0 target*: 135 ps | 140 ps (missed, see Open items); none of 6,725 pins over 150 | 143 ps | sign-off clocks |
| Clock-tree pin slew, both modes, three corners | <= 0.5 ns (both SDCs) | worst 0.427 ns at ss; none over | 1.285 ns (no limit then) | `flow/clock_report.tcl` |
| Data slew and capacitance | 1.0 ns (was 1.5) and the cells' limits | met: no pin over at any corner (SRAM address and mask pins held to the SDC, see Open items) | met at 1.5 ns | sign-off electrical |
| `clk` insertion at ss | *2.0 target*: mean below 5.74 ns | mean 5.268 ns, latest register 6.350 ns, whole-tree skew 1.356 ns | 5.74 ns, skew 1.92 ns | `flow/clock_report.tcl` |
| Double-width rule above the leaves | every clock net above the leaves, routed clean | 431 nets, 94,331 um at the rule's width, 979 um tapered at pins, none unrouted | none | `make check-clock-rule` |
| Spare cells | 200 um grid, 1 to 2% of the cells | 684 in 76 groups, 1.11%, 9,509 um2; none used | none | `make check-spares` |
| Scan connections | *2.0 target*: reported beside release 1.2 | 230,484 um of hops, longest 2,038 um; 8 chains, `clk` chains 908 or 909 flops | 255,560 um, longest 2,577 um | `scripts/scan/scan_wires.py` |
| Hold cells on port paths | none that its ff slack does not need | 102, all on input paths and all needed; none on an output | 15 outputs padded | `flow/port_hold_report.tcl` |
| Clock-domain crossings, both modes | every crossing listed and structured | pass, 11 of 11 items | pass | sign-off |
| Burst interval, sustained | <= 1,600 cycles | 1,363 cycles at BMU_COUNT 4 | 1,363 | testbench workload |
| Size | about 38,000 cells (estimate); the specification's limit 76,000 | 52,400 standard cells after synthesis (by unit in the specification, *Cells by unit*) | 52,400 | sign-off size |
| Outline | 1.5:1, west edge long, die area 4.820 to 4.845 mm² | 1795.8 x 2693.8 um, 4.838 mm², 47.3% utilization | same outline, 46.7% | sign-off goals |
| Cell area | *2.0 target*: within 1% of 630,178 um2 without spares | 656,979 um2, 647,470 um2 without the spares (+2.7%, missed, see Open items) | 630,178 um2 | sign-off, `make check-spares` |
| Power on the workload, tt | *2.0 target*: at most 91.3 mW | 93.41 mW (missed, see Open items), clock group 18.67 mW, macros 53.3 mW (estimate) | 91.3 mW, clock group 16.6 mW | sign-off power |
| Static IR drop, 5 mW per SRAM | <= 3% per rail | 0.044% | 0.044% | sign-off |
| DRC, LVS and antennas on the GDS | clean | clean | clean | sign-off |
| Equivalence, RTL and gate-level simulation | pass | pass | pass | sign-off equiv, rtl, gatesim |
| Removed cells in any netlist, the GDS or a hand-off view | none | none | none | `scripts/cells/check_cells.py`, hand-off check |
| Pin order, pin sides, SRAM pin drivers | as the specification | pass on the routed layout | pass | `scripts/floorplan/check_floorplan.py` |
| Scan chains on the final netlist | every chain shifts | 8 chains, 6,725 flops, pass | 6,649 flops | `scripts/scan/run_scan.py` |
| Testbench | every soft bit and field equal to the model | 11 runs pass on RTL, synthesized and final netlists | pass | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.85% lines, 99.31% branches | same | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20; the RTL assertions catch three more | same | sign-off mutants, `make check-rtl-asserts` |
| Hand-off views | built from the final layout and checked | pass, port timing of the Liberty views within 20 ps of the layout | pass | `make handoff` |
| Hand-off views against release 1.2 | abstract pins equal; moved port arcs listed | pins and outline equal (pin table in every hand-off check); 994 arc values moved by more than 20 ps, listed once from run 16 | against 1.1: 209 | hand-off check, `scripts/handoff/compare_release.py` |

Release 1.2's front-end time (741 cycles on 600 bursts, at most 900) comes
from the front-end unit bench of commit e495e20 and is unchanged with the
RTL.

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
eight threads. From an empty `build/` it took 133 minutes on this machine
(run 17).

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
| `scripts/` | cell list and its check, floorplan check, scan and four-state simulations, spare list, scan wires, size by unit, hand-off checks and the release 1.2 pin table, the SRAM pin reasons script |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | runs table, run records and the sign-off figure record |

## Open items

Release 2.0 is signed off (run 17). What remains, with its reason:

- Four of release 2.0's own targets are missed. Each figure is run 17's;
  the attempts are the layouts that reached sign-off (run 14 with its own
  tree plan, run 15 with the banded tree, runs 16 and 17 with run 15's tree
  and the new drive round), so the clock targets had two tree plans, not
  three.
  - Register clock-pin slew at tt: 140 ps against 135 (150 is the
    specification's limit, met). Runs 14, 15, 17: 243, 140, 140 ps. The worst
    pin is the spare flop `spare_13_08_flop` in the north-east corner, hung
    on its nearest `clk` leaf, a leaf of the trellis unit's gated region
    with 626 um of wire (the clock report's bad input names that net). A
    leaf of its own for the corner's spare flops, in the tree stage, is the
    next step; it was not tried.
  - Hold at ff: +0.038 ns against +0.048. Runs 14, 15, 17: +0.050 (a layout
    that failed sign-off), +0.036, +0.038. The worst path is
    `u_srv0.read_address_n[8]` through its fixed `clkinv_16` to the survivor
    SRAM's `addr1[8]`. Both nets are held (the SRAM pin drivers are fixed
    and `dont_touch`), so the ECO's hold repair cannot pad it and reports
    RSZ-0064 in every round; the margin is the SRAM clock pin's arrival
    against the address register's, which the tree stage sets.
  - Cell area: 647,470 um2 without the spares, +2.7% on release 1.2's
    630,178 (1% asked); 656,979 um2 with them. Runs 14, 15, 17: +4.5%,
    +2.9%, +2.7% without spares. The share of the 1.0 ns data slew limit,
    the clock tree's balance and the repair cells was not measured.
  - Power on the workload at tt: 93.41 mW against 91.3. Runs 14, 15, 17:
    97.3, 93.4, 93.41 mW. The clock group rose from 16.6 to 18.67 mW, which is
    the whole difference (2.07 mW): the balance's delay stages, the channel
    feeds and the double-width wires. How much each adds was not measured.
- The first ECO round still adds 234 cells, 163 of them hold cells, and
  resizes 244 (run 17), for slew and hold on the routed layout's
  extraction that the estimates before routing missed. The rounds list every edit in `build/flow/eco*.rpt` and add no
  clock-tree cell.
- The ECO rounds route the 431 ruled clock nets afresh in every round. Left
  with their wires, the second round's detailed route ripped some of them up
  next to its new wires and stopped with `DRT-0206` on about 95 of them,
  whatever the rule's state (run 15). Routing them afresh passes in every
  round (runs 16 and 17); it costs router time and lets the clock wires
  change from round to round.
- The tree stage's trial route leaves 3 clock nets over its limits (run
  15, the same stage in runs 16 and 17): the `pclk` port's own net (0.58 ns
  on the flow's view), the north branch's root net (0.465 ns) and a wrapper
  leaf (0.40 ns). On the extracted final route no clock-tree pin is over 0.5
  ns in either mode at any corner (worst 0.427 ns at ss). The global route
  dropped the rule from the guides of three feeds (GRT-0273); the detailed
  route still routed all 431 nets at the rule's width, with 979 um tapered
  next to pins.
- The last ECO round's repeaters follow the routed wire, including its
  detours: `net3134` runs 3,462 um to a load about 1 mm away, now in five
  stages. Why the global route takes such detours round the SRAMs was not
  investigated.
- Run 16, the record run, reused the working build's stages up to the
  second ECO round (their input hashes unchanged); run 17 built everything
  from an empty `build/` and gave the same figures.
- `flow/port_hold_report.tcl` runs in `func` only: in `shift`, two cells on
  `scan_en` share one path with 0.586 ns of slack, and the report, which
  judges each cell alone, would flag both where only one can go.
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
  `signoff/hull_eq.toml` gives their figures from run 16 (the drivers of
  release 1.1, which release 2.0 keeps); sign-off holds those pins to the
  SDC's limit instead.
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
