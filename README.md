# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: release 1.2, signed off.** Release 1.2 is commit 8e2019b. Run 12
is its `make signoff` on a clean clone (empty `build/` and `HOME`): every
stage, own check, bad input, hand-off check and the comparison with release
1.1's views passed, but the sign-off step stopped at once, because the tool
refuses `--record` together with `--release` ("write it in a run of your
own"), so `make` exited 2. On that build, `signoff run --record`
then renewed `runs/signoff.csv`, and `signoff run --release` ended in
`SIGNOFF PASS hull_eq: 31 passed; not applicable: rebuilt, levels, faults`, with no item pending. Release 1.1 is commit 9ac135e (run 10).
Release 1.2 changes the channel estimator's window
rule, which picked a window of training-code sidelobes on 0.25% of
noise-free bursts (12.3% at C/I 3 dB) in release 1.1. Sign-off's frozen check
holds the pins, pin order, outline, placement and clock tree of release 1.1
(see *Release 1.2* below). Release 1.0 (commit 3945178, run 8) was not
signed off, and the RTL was frozen at commit fe64e54 before the window-rule
change (commit e495e20).

<img src="runs/r12_release_1_2.png" width="240" alt="routed hull_eq with the ECO's cells in magenta, west of the SRAMs beside the estimator's logic">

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
leave 1.3 to 1.4 ns later at ss behind new delay cells.

`make signoff` builds release 1.1 first, from its commit, into
`build/release_1_1` (`make start` does only that), and then the ECO. To build
release 1.1 alone, check out commit 9ac135e and run `make signoff` there.

## Targets and measured results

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
four-state simulation, the flow through placement on the release 1.2 RTL from
scratch (the ECO does not use this placement, but it keeps the whole flow
exercised), the early sign-off on the placed database, the cell-list and
floorplan checks, and each own check's bad input. It takes about 15 minutes.

The whole build and sign-off, from an empty `build/`:

    make signoff

It first rebuilds release 1.1 from commit 9ac135e in `build/release_1_1`, at
eight threads with that commit's own Makefile and scripts, which needs the
repository's history (a shallow clone fails here with a message). It then
synthesizes the release 1.2 RTL, makes the ECO on the release 1.1 layout
(`eco_netlist`, `eco_function`, `eco_repair`, `eco_wires`), writes the final
views and the GDS, and runs `signoff run` on the result, the own checks (cell
list, floorplan, scan shift on the final netlist, four-state simulation, RTL
assertions, clock-tree report per mode and corner), the hand-off views with
their check, the comparison of the views with release 1.1's (both releases'
views are built), and each own check's bad input. It fails if any part
fails. The sign-off compares its figures with `runs/signoff.csv`; the tool
renews that record only in a run of its own (`SIGNOFF_FLAGS=--record`, or
`signoff run signoff/hull_eq.toml --record` on a built tree), and a release
run then gives `SIGNOFF_FLAGS=--release`, which applies the release bars.

The hand-off views alone, once the layout exists:

    make handoff

writes to `build/handoff`: the GDS, the final netlist with and without
supply pins, the LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, SPEF per corner, the delivered SDC for `func` and `shift`, the
pin-order file and the cell-list script. `make check-handoff-bad` shows the
hand-off check failing on planted faults. The integration notes describe
each view.

Other targets: `make place` (flow through detailed placement), `make cases`
regenerates the test vectors from the model, `bash scripts/bench/throughput.sh`
measures the burst interval at BMU_COUNT 4, 8 and 16,
`python3 scripts/size/unit_cells.py` counts cells by unit.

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
| `scripts/` | cell list and its check, floorplan check, scan and four-state simulations, size by unit, sign-off helpers |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | runs table, run records and the sign-off figure record |

## Open items

Sign-off has no open item. What remains, with its reason:

- The ECO's repair rounds put delay cells between 15 output registers and
  their port buffers (`sb_soft[29]`, `sb_soft[31]`, `sb_soft[32]`, `sb_soft[34]`, `sb_soft[35]`, `sb_soft[36]`, `sb_soft[37]`, `sb_soft[38]`, `sb_soft[39]`, `sb_soft[40]`, `sb_soft[42]`, `sb_soft[43]`, `sb_soft[46]`, `sb_soft[47]`, `scan_out[6]`), where release 1.1 has none, while
  repairing hold with a 0.08 ns margin; 14 `sb_soft` bits leave 1.25 to
  1.44 ns later at ss (sign-off's output setup checks pass). Why these
  outputs came under the margin in the ECO was not found.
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
  limit from any cell. With a fixed `clkinv_16` beside each pin they measure
  0.088 to 0.098 ns at ss in run 10 (the ECO leaves these drivers as they
  are), and each macro's entry under `[[timing.macro_pin]]` in
  `signoff/hull_eq.toml` gives its figures; sign-off holds those pins to the
  SDC's limit instead.
- Port-register skew passes at ss with 19 ps to spare (0.481 ns against
  0.5 ns), and the register clock-pin slew at tt with 7 ps (143 ps against
  150 ps), so a change to the tree may break either.
- Inside the clock trees, nets reach a pin with over 0.5 ns of slew at ss,
  the worst `clknet_4_7__leaf_irc_clk` (1.285 ns in run 10, routed round the
  sample SRAMs to seven leaf buffers), which the ECO does not touch. It is
  within the 1.5 ns limit; the register clock pins behind it are within
  150 ps at tt.
- Each clk chain took 44 or 45 of the new registers, so the scan shift is
  898 cycles (854 in release 1.1), and some scan connections run from a
  new register beside the estimator to a chain whose nearest register is
  far from it.
- Seven mutants survive in sign-off's draw, all survivors of release 1.1's
  draw; three of them are caught by the RTL assertions, which sign-off does
  not run, and the rest are argued in the verification section of the
  specification. The new window logic has no survivor.
- The locked limits plan 76,000 cells, twice the requirements' estimate of
  about 38,000; the design has 52,400 after synthesis (specification,
  *Cells by unit*).
