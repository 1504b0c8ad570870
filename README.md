# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: signed off.** Release 1.1 is commit 9ac135e. Run 10, its
`make signoff` on a clean clone (empty `build/` and `HOME`), ends in `SIGNOFF PASS hull_eq`,
with every own check and the hand-off check passing; no item is pending,
so `signoff/pending` is gone. The ECO runs in three rounds: two repair timing,
slew and the clock leaves, and the third buffers the nets that the
extraction shows routed round an SRAM. Release 1.0 (commit 3945178, run 8)
was not signed off. The RTL is frozen at commit fe64e54.

<img src="runs/r10_clean_three_round_eco.png" width="240" alt="routed hull_eq: survivor SRAMs at the top, sample SRAMs in the middle, statistics SRAMs at the bottom, logic in the bands between">

## Targets and measured results

Layout figures are from run 10 (`make signoff` on a clean clone of commit
9ac135e), sign-off unless the column says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns, setup slack >= 0 | +0.879 ns (func); shift (50 ns) +0.865 ns | sign-off |
| Hold at ff, 1.95 V, -40 C, 50 ps | >= 0 | +0.080 ns (func and shift); +0.358 ns at ss, +0.127 ns at tt | sign-off |
| Port registers about the mean clock arrival | 0.5 ns (func), 1.5 ns (shift), every corner | 0.491 ns func at ss (0.275 tt, 0.174 ff), 1.319 ns shift at ss | sign-off |
| Register clock-pin slew at tt | <= 150 ps | 143 ps, none of 6,338 pins over | sign-off |
| Slew and capacitance limits | met | met: no pin over at any corner (SRAM address and mask pins held to the SDC, see Open items) | sign-off |
| Clock-domain crossings, both modes | every crossing listed and structured | pass, 11 of 11 items | sign-off |
| Burst interval, sustained | <= 1,600 cycles | 1,353 cycles at BMU_COUNT 4 (1,053 at 8, 902 at 16) | testbench workload |
| Front-end time | <= 900 cycles | 731 cycles | front-end unit bench, commit ea981cc |
| Size | about 38,000 cells (estimate); the specification's limit 76,000 | 51,058 standard cells after synthesis (by unit in the specification, *Cells by unit*) | sign-off size, `scripts/size/unit_cells.py` |
| Outline | 1.5:1, west edge long, die area 4.820 to 4.845 mm² | 1795.8 x 2693.8 um, 4.838 mm², 46.3% utilization, 611,225 um² of cells | sign-off goals |
| Static IR drop, 5 mW per SRAM | <= 3% per rail | 0.044% | sign-off |
| Power on the workload, tt | reported | 91.0 mW, 53.3 mW of it the six macros (estimate) | sign-off |
| DRC, LVS and antennas on the GDS | clean | clean | sign-off |
| Equivalence, RTL and gate-level simulation | pass | pass | sign-off equiv, rtl, gatesim |
| Removed cells in any netlist, the GDS or a hand-off view | none | none | `scripts/cells/check_cells.py`, hand-off check |
| Pin order, pin sides, SRAM pin drivers | as the specification | pass on the routed layout | `scripts/floorplan/check_floorplan.py` |
| Scan chains on the final netlist | every chain shifts | 8 chains, 6,338 flops, pass | `scripts/scan/run_scan.py` |
| Testbench | every soft bit and field equal to the model | 10 runs pass on RTL, synthesized and final netlists | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.85% lines, 99.46% branches | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20; the RTL assertions catch three more | sign-off mutants, `make check-rtl-asserts` |
| Hand-off views | built from the final layout and checked | pass, port timing of the Liberty views within 20 ps of the layout | `make handoff` |

## Building and the hand-off views

The test command, which CI runs:

    make ci

It runs `signoff run signoff/hull_eq.toml --only lock,design,bench,coverage,mutants`,
the testbench with the RTL assertions (`make check-rtl-asserts`), the
four-state simulation, the flow through placement, the early sign-off on the
placed database, the cell-list and floorplan checks, and each own check's bad
input. It takes about 15 minutes.

The whole build and sign-off, from an empty `build/`:

    make signoff

It runs every flow stage to the GDS, `signoff run` on the result, the own
checks (cell list, floorplan, scan shift on the final netlist, four-state
simulation, RTL assertions, clock-tree report per mode and corner) and each
own check's bad input, and then builds and checks the hand-off views. It
takes about 110 minutes on 8 threads (run 10: 107 minutes, of which the three
ECO rounds took 14, 10 and 8, and the sign-off 19) and fails if any part
fails. A release
run adds `SIGNOFF_FLAGS=--record`, which renews `runs/signoff.csv`.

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

- The 128 SRAM address and mask pins cannot meet the kit's 0.04 ns slew
  limit from any cell. With a fixed `clkinv_16` beside each pin they measure
  0.088 to 0.098 ns at ss in run 10, and each macro's entry under
  `[[timing.macro_pin]]` in `signoff/hull_eq.toml` gives its figures; sign-off
  holds those pins to the SDC's limit instead.
- Port-register skew passes at ss with 9 ps to spare (0.491 ns against
  0.5 ns), and the register clock-pin slew at tt with 7 ps (143 ps against
  150 ps), so a change to the tree or the ECO may break either.
- Inside the clock trees, 25 nets reach a pin with over 0.5 ns of slew at
  ss, the worst 1.285 ns (`clknet_4_7__leaf_irc_clk`, routed round the
  sample SRAMs to seven leaf buffers). It is within the 1.5 ns limit; the
  register clock pins behind it are within 150 ps at tt.
- The third ECO round judges its buffers on a lumped wire load in its own
  session; only the sign-off extraction confirms them.
- Eight mutants survive in sign-off's draw; three of them are caught by the
  RTL assertions, which sign-off does not run, and the rest are argued in
  the verification section of the specification.
- The window rule picks a sidelobe window on about 0.25% of noise-free
  bursts in model runs (specification, timing window).
- The locked limits plan 76,000 cells, twice the requirements' estimate of
  about 38,000; the design has 51,058 after synthesis (specification,
  *Cells by unit*).
