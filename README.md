# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: not signed off.** Release 1.0 is commit 3945178 (run 8, a clean
`make signoff`). The ECO has since been rebuilt in two rounds. Run 9, the
full `make signoff` of commit 575b017 on run 8's routed layout, passes
slack, clocks, DRC, LVS and every other judged check but one: `electrical`
stays open, with 45 pins over the 1.5 ns slew limit and 3 over their
capacitance limit at ss on nine nets. Sign-off therefore ends in
`SIGNOFF OPEN hull_eq (not signed off)`; the open items stand in `signoff/pending` with their figures
and causes (see Open items). Every own check and the hand-off check pass.
The RTL is frozen at commit fe64e54.

<img src="runs/r09_two_round_eco.png" width="240" alt="routed hull_eq: survivor SRAMs at the top, sample SRAMs in the middle, statistics SRAMs at the bottom, logic in the bands between">

## Targets and measured results

Layout figures are from run 9 (`make signoff` of commit 575b017 in the
working build, with the stages up to routing reused from run 8's clean
build), sign-off unless the column says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns, setup slack >= 0 | +0.870 ns (func); shift (50 ns) +0.904 ns | sign-off |
| Hold at ff, 1.95 V, -40 C, 50 ps | >= 0 | +0.021 ns (func and shift); +0.257 ns at ss, +0.067 ns at tt | sign-off |
| Port registers about the mean clock arrival | 0.5 ns (func), 1.5 ns (shift), every corner | 0.488 ns func at ss (0.274 tt, 0.172 ff), 1.313 ns shift at ss | sign-off |
| Register clock-pin slew at tt | <= 150 ps | 143 ps, none of 6,338 pins over | sign-off |
| Slew and capacitance limits | met | 45 pins over 1.5 ns at ss and 3 caps over, on nine nets, open | sign-off |
| Clock-domain crossings, both modes | every crossing listed and structured | pass, 11 of 11 items | sign-off |
| Burst interval, sustained | <= 1,600 cycles | 1,353 cycles at BMU_COUNT 4 (1,053 at 8, 902 at 16) | testbench workload |
| Front-end time | <= 900 cycles | 731 cycles | front-end unit bench, commit ea981cc |
| Size | about 38,000 cells (estimate); the specification's limit 76,000 | 51,058 standard cells after synthesis (by unit in the specification, *Cells by unit*) | sign-off size, `scripts/size/unit_cells.py` |
| Outline | 1.5:1, west edge long, die area 4.820 to 4.845 mm² | 1795.8 x 2693.8 um, 4.838 mm², 46.3% utilization, 610,872 um² of cells | sign-off goals |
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
takes about 95 minutes on 8 threads (run 8 took 80 with one ECO round; run 9's
ECO rounds took 17 and 9 minutes, against 13 for run 8's one) and fails if any
part fails. A release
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
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | runs table, run records and the sign-off figure record |

## Open items

Each sign-off item below stands in `signoff/pending` with its figure and cause.

- 45 pins exceed 1.5 ns of slew at ss (4 at tt), and 3 pins their
  capacitance limit, on nine nets. The worst, 2.475 ns, is behind
  `hold3922`, a delay cell that the second ECO round's hold repair put on a
  long wire to `u_sta1.din0[14]`. The other eight nets end between 1.51 and
  1.69 ns; they are routed far longer than the ECO's estimate
  (`srv_read_step[7]` at about five times) and its repair left them just over.
- Port-register skew passes at ss with 12 ps to spare (0.488 ns against
  0.5 ns), and the register clock-pin slew at tt with 7 ps (143 ps against
  150 ps), so a change to the tree or the ECO may break either.
- Run 9 reused run 8's stages up to routing; the two-round ECO has not yet
  been built from a clean clone.
- The 128 SRAM address and mask pins cannot meet the kit's 0.04 ns slew
  limit from any cell. With a fixed `clkinv_16` beside each pin they measure
  0.089 to 0.098 ns at ss (up to 0.269 ns in run 4), and each macro's entry
  under `[[timing.macro_pin]]` gives its figures from run 8.
- Port-register skew passes at ss with 16 ps to spare (0.484 ns against
  0.5 ns), so a change to the tree may break it.
- Eight mutants survive in sign-off's draw; three of them are caught by the
  RTL assertions, which sign-off does not run, and the rest are argued in
  the verification section of the specification.
- The window rule picks a sidelobe window on about 0.25% of noise-free
  bursts in model runs (specification, timing window).
