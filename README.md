# hull_eq

`hull_eq` is the two-antenna GMSK burst equalizer of a 24-carrier GSM
base-station receiver. It takes one 156-symbol burst at a time from the burst
router, estimates the timing and a 5-tap channel per antenna from the
midamble, whitens both antennas against the averaged residual covariance of
the burst's carrier and timeslot, runs an 8-state delayed-decision trellis
with per-survivor feedback of the fifth tap, and sends 116 six-bit soft bits
with a timing offset and an SNR code to the channel decoder. It is built for
sky130hd at 78 MHz on the fab's approved cell list, with six SRAM macros.

**Status: not signed off.** The RTL is frozen at commit fe64e54. The design
is routed at full size with a GDS that passes the kit's DRC and LVS, and the
last sign-off runs still fail on the items in `signoff/pending` (see Open
items).

<img src="runs/r04_eco.png" width="240" alt="routed hull_eq: survivor SRAMs at the top, sample SRAMs in the middle, statistics SRAMs at the bottom, logic in the bands between">

## Targets and measured results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns, setup slack >= 0 | +0.028 ns (func), +2.241 ns (shift, 50 ns) | sign-off, run 4, commit 06b53e4 |
| Hold at ff, 1.95 V, -40 C, 50 ps | >= 0 | +0.033 ns, both modes | sign-off, run 4 |
| Burst interval, sustained | <= 1,600 cycles | 1,353 cycles at BMU_COUNT 4 (1,053 at 8, 902 at 16) | testbench workload, commit 38f6212 |
| Front-end time | <= 900 cycles | 731 cycles | front-end unit bench, commit ea981cc |
| Size | about 38,000 cells | 51,284 cells after synthesis at BMU_COUNT 4 | run 2, commit b7fef9b |
| Outline | 1.5:1, west edge long, 45% utilization at RTL freeze | 1794.9 x 2692.4 um die, 45.0% after placement, 46.3% routed | runs 2 and 4 |
| Static IR drop, 5 mW per SRAM | <= 3% per rail | 0.044% | sign-off, run 4 |
| DRC and LVS on the GDS | clean | clean | sign-off, run 4 |
| Removed cells in any netlist or the GDS | none | none in the synthesized, placed and final netlists and the GDS | `scripts/cells/check_cells.py`, run 4 |
| West-edge pin order | as `flow/pin_order.txt` | holds on the placed and routed databases | `scripts/floorplan/check_floorplan.py` |
| Testbench | every soft bit and field equal to the model | 10 runs pass on RTL, synthesized and final netlists | sign-off bench and gatesim, run 3 |
| Coverage | 90% of lines and branches | 99.85% lines, 99.46% branches | sign-off coverage, commit 52430fd |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (one set aside) and 16 of 20 | sign-off mutants, commit 52430fd |
| Clock and electrical limits | met | port-register skew 1.566 ns (0.5 allowed), clock-pin slew 268 ps (150 allowed), 73 pins over 1.5 ns slew | sign-off, run 4 |

The specification's limits file plans 76,000 cells, twice the requirements'
estimate of about 38,000. The size check is therefore looser than the
requirement; the design is compared with 38,000 above.

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/hull_eq.toml --only lock,design,bench,mutants`,
the flow through placement, the early sign-off on the placed database, the
cell-list and floorplan checks and each check's bad input. Other targets:
`make place` (flow through detailed placement), `make cases` regenerates the
test vectors from the model, `bash scripts/bench/throughput.sh` measures the
burst interval at BMU_COUNT 4, 8 and 16.

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, KLayout and Python 3, and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `hull_eq.sv` is the top |
| `model/` | bit-exact reference model, burst generator, model self-tests |
| `tests/cases/` | generated test vectors (with their generator) and bad inputs for the own checks |
| `tb/` | the self-checking testbench, SRAM simulation models, unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin-order file |
| `scripts/` | cell list and its check, floorplan check, throughput script |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes |
| `runs/` | runs table and run records |

## Open items

Each item below stands in `signoff/pending` with its figure.

- Port-register clock skew (1.566 ns at ss against 0.5 ns) and the clock-pin
  slew at the core reset synchronizer (268 ps against 150 ps) need changes to
  the clock tree.
- The `scan_en` trunk (73 pins over 1.5 ns slew at ss), two loads on new nets
  and the read-data load of one SRAM (32.69 fF against 27.56 fF) need one more
  ECO pass extracted from the routed layout.
- `scan_en` launched from the other shift clock is false-pathed, because the
  specification's 10 ns input budget alone fills the 10 ns crossing bound. The
  crossing check fails on these paths until the budget and the bound are
  settled in the specification.
- The 128 SRAM address and mask pins cannot meet the kit's 0.04 ns slew limit
  from a clkinv_16 at the pin (0.093 to 0.269 ns at ss); each is listed under
  `[[timing.macro_pin]]` with its figure.
- On the routed layout after the second ECO, the 128 SRAM pin inverters are
  no longer fixed and 56 of them sit 25 to 52 um from their pins, which the
  floorplan check reports (`floorplan_check` in `signoff/pending`).
- A third ECO pass (run 5) cleared the read-data loads and most of the
  `scan_en` slew but opened a 0.440 ns hold miss and an antenna net, so it was
  not kept; its record says what the next attempt must add.
- The whole flow has not been rerun from a clean checkout to GDS with the
  final scripts (`make signoff` does it).
- Eight mutants survive; each is argued equivalent or not observable at the
  ports in the verification section of the specification.
- The window rule picks a sidelobe window on about 0.25% of noise-free bursts
  in model runs (specification, timing window).
