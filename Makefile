DESIGN_JSON ?= design.json
BMU_COUNT ?= 4
THREADS ?= 8
TIMING_DRIVEN ?= 1
export THREADS
export TMPDIR := /tmp

FLOW := build/flow
CELLS := build/cells
STAGE := flow/stage.sh
OPENROAD := openroad -exit -no_init -no_splash
KIT := $(PDK_ROOT)/sky130A/libs.ref
RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: all flow ci cases cells synth floorplan macros pins pdn tap spares scan place picture cts global_route route eco eco2 eco3 eco4 final gds final-picture \
	check-cells check-cells-bad check-floorplan check-floorplan-bad check-spares check-spares-bad check-clock-rule check-clock-rule-bad signoff-ci signoff-early clean-flow

all: flow

flow: picture check-cells check-floorplan

# CELL LIST
CELL_VIEWS := $(CELLS)/approved.txt $(CELLS)/dont_use.tcl $(CELLS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(CELLS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
cells:
	@$(STAGE) cells $(CELLS)/approved.txt -- scripts/cells/approved_cells.py scripts/cells/macro_views.py \
		$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(wildcard $(KIT)/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib) \
		$(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
		-- sh -c 'python3 scripts/cells/approved_cells.py --out $(CELLS) && python3 scripts/cells/macro_views.py --out $(CELLS)'

# SYNTHESIS
synth: cells
	@$(STAGE) synth $(FLOW)/synth.v -- flow/synth.tcl flow/abc_delay.script $(CELL_VIEWS) $(DESIGN_JSON) $(RTL) \
		-- env DESIGN_JSON=$(DESIGN_JSON) BMU_COUNT=$(BMU_COUNT) yosys -c flow/synth.tcl

# FLOORPLAN, MACROS, PINS, POWER, TAPS
OPENROAD_INPUTS := flow/setup.tcl $(CELL_VIEWS)
floorplan: synth
	@$(STAGE) floorplan $(FLOW)/floorplan.odb -- flow/floorplan.tcl $(OPENROAD_INPUTS) $(FLOW)/synth.v \
		-- $(OPENROAD) flow/floorplan.tcl

macros: floorplan
	@$(STAGE) macros $(FLOW)/macros.odb -- flow/macros.tcl $(OPENROAD_INPUTS) $(FLOW)/floorplan.odb \
		-- $(OPENROAD) flow/macros.tcl

pins: macros
	@$(STAGE) pins $(FLOW)/pins.odb -- flow/pins.tcl flow/pin_order.txt $(OPENROAD_INPUTS) $(FLOW)/macros.odb \
		-- $(OPENROAD) flow/pins.tcl

pdn: pins
	@$(STAGE) pdn $(FLOW)/pdn.odb -- flow/pdn.tcl $(OPENROAD_INPUTS) $(FLOW)/pins.odb \
		-- $(OPENROAD) flow/pdn.tcl

tap: pdn
	@$(STAGE) tap $(FLOW)/tap.odb -- flow/tap.tcl $(OPENROAD_INPUTS) $(FLOW)/pdn.odb \
		-- $(OPENROAD) flow/tap.tcl

# SPARE CELLS, SCAN AND PLACEMENT
spares: tap
	@$(STAGE) spares $(FLOW)/spares.odb -- flow/spares.tcl $(OPENROAD_INPUTS) $(FLOW)/tap.odb \
		-- $(OPENROAD) flow/spares.tcl

scan: spares
	@$(STAGE) scan $(FLOW)/scan.odb -- flow/scan.tcl $(OPENROAD_INPUTS) $(FLOW)/spares.odb \
		-- $(OPENROAD) flow/scan.tcl

place: scan
	@$(STAGE) place $(FLOW)/place.odb -- flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc \
		$(OPENROAD_INPUTS) $(FLOW)/scan.odb \
		-- env TIMING_DRIVEN=$(TIMING_DRIVEN) $(OPENROAD) flow/place.tcl

# CLOCK TREE, ROUTING AND FINAL VIEWS
cts: place
	@$(STAGE) cts $(FLOW)/cts.odb -- flow/cts.tcl constraints/func.sdc $(OPENROAD_INPUTS) $(FLOW)/place.odb \
		-- $(OPENROAD) flow/cts.tcl

SRAM_LEFS := $(FLOW)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(FLOW)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef
global_route: cts
	@$(STAGE) sram_lef $(FLOW)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef -- flow/sram_lef.py \
		-- python3 flow/sram_lef.py --out $(FLOW)/sram
	@$(STAGE) global_route $(FLOW)/global_route.odb -- flow/global_route.tcl flow/antenna_rules.tcl constraints/func.sdc $(OPENROAD_INPUTS) \
		$(FLOW)/cts.odb $(SRAM_LEFS) \
		-- $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) route $(FLOW)/route.odb -- flow/route.tcl $(OPENROAD_INPUTS) $(FLOW)/global_route.odb \
		-- $(OPENROAD) flow/route.tcl

# Each ECO round extracts the layout that it starts from with the sign-off rules, one corner a
# session. The first round starts from the routed layout, and each later one from the one before.
# The first two repair timing and slew; the third mends only the long wires and clock pins left, and
# the judging rounds after it only take cells out. No round adds a clock cell. The fourth
# argument names inputs that only one round reads.
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
define eco_round
	@for corner in $(ECO_CORNERS); do \
		$(STAGE) $(2)_parasitics_$$corner $(FLOW)/$(2)_parasitics/$$corner.spef -- flow/eco_parasitics.tcl flow/setup.tcl \
			$(FLOW)/$(1).odb \
			-- env CORNER=$$corner ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) flow/eco_parasitics.tcl || exit 1; \
	done
	@$(STAGE) $(2) $(FLOW)/$(2).odb -- flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(OPENROAD_INPUTS) \
		$(FLOW)/$(1).odb $(foreach corner,$(ECO_CORNERS),$(FLOW)/$(2)_parasitics/$(corner).spef) $(4) \
		-- env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) $(OPENROAD) flow/eco.tcl
endef
eco: route
	$(call eco_round,route,eco,timing)
eco2: eco
	$(call eco_round,eco,eco2,timing)
# The drive round also moves a clock cell whose register clock pins are over sign-off's slew bar at
# tt in the clock report of the second round's layout (flow/eco_clock.tcl).
ECO3_CLOCK := $(FLOW)/eco3_clock/register_clock_slew_func_tt_025C_1v80.txt
eco3: eco2
	@$(STAGE) eco3_clock $(ECO3_CLOCK) -- flow/clock_report.tcl flow/setup.tcl constraints/func.sdc $(CELL_VIEWS) \
		$(FLOW)/eco2.odb \
		-- env CLOCK_DB=$(FLOW)/eco2.odb CLOCK_REPORT_DIR=$(FLOW)/eco3_clock MODE=func CORNER=tt_025C_1v80 \
		$(OPENROAD) flow/clock_report.tcl
	$(call eco_round,eco2,eco3,drive,flow/eco_drive.tcl flow/eco_long_wires.tcl flow/eco_clock.tcl $(ECO3_CLOCK))

# THE JUDGING ROUNDS
# Each judging round takes out, on its own extraction of the layout before it, the antenna buffers
# that the wires no longer need (flow/eco_antenna_buffers.tcl) and the hold cells on port paths that
# hold no longer needs (flow/eco_port_hold.tcl). A round that takes nothing out writes its input
# unchanged, and its layout is the judged one (judged.odb), which the final stage reads; so every
# such cell of the final layout was judged on that layout. The rounds are eco4 to eco7; if eco7
# still takes a cell out, the flow stops.
JUDGE_ROUNDS := eco4 eco5 eco6 eco7
JUDGE_INPUTS := flow/eco_long_wires.tcl flow/eco_antenna_buffers.tcl flow/antenna_rules.tcl flow/eco_port_hold.tcl $(SRAM_LEFS)
eco4: eco3
	@input=eco3; for round in $(JUDGE_ROUNDS); do \
		for corner in $(ECO_CORNERS); do \
			$(STAGE) $${round}_parasitics_$$corner $(FLOW)/$${round}_parasitics/$$corner.spef -- flow/eco_parasitics.tcl \
				flow/setup.tcl $(FLOW)/$$input.odb \
				-- env CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$round $(OPENROAD) flow/eco_parasitics.tcl || exit 1; \
		done; \
		$(STAGE) $$round $(FLOW)/$$round.odb -- flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(OPENROAD_INPUTS) \
			$(FLOW)/$$input.odb $(foreach corner,$(ECO_CORNERS),$(FLOW)/$${round}_parasitics/$(corner).spef) $(JUDGE_INPUTS) \
			-- env ECO_INPUT=$$input ECO_OUTPUT=$$round ECO_MODE=judge $(OPENROAD) flow/eco.tcl || exit 1; \
		if grep -q '^judging round: no cell taken out and no long wire mended' $(FLOW)/$$round.rpt; then \
			cp $(FLOW)/$$round.odb $(FLOW)/judged.odb; exit 0; \
		fi; \
		input=$$round; \
	done; \
	echo "eco4: the last judging round, $$input, still took cells out" >&2; exit 1

final: eco4
	@$(STAGE) final $(FLOW)/final.odb -- flow/final.tcl constraints/func.sdc $(OPENROAD_INPUTS) $(FLOW)/judged.odb \
		-- $(OPENROAD) flow/final.tcl

# Case files of the testbench, written by the model's generator.
cases:
	python3 model/gen_cases.py

gds: final
	@$(STAGE) gds $(FLOW)/final.gds -- flow/gds.py $(FLOW)/final.def \
		-- klayout -zz -rd def_path=$(FLOW)/final.def -rd gds_path=$(FLOW)/final.gds -r flow/gds.py
	python3 scripts/cells/check_cells.py $(FLOW)/final.v $(FLOW)/final.def $(FLOW)/final.gds

# Clock-tree cells are drawn in magenta and spare cells in black.
final-picture: final
	@$(STAGE) final_picture $(FLOW)/final.png -- flow/picture.py $(FLOW)/final.def \
		-- klayout -zz -rd def_path=$(FLOW)/final.def -rd png_path=$(FLOW)/final.png -r flow/picture.py

picture: place
	@$(STAGE) picture $(FLOW)/place.png -- flow/picture.py $(FLOW)/place.def \
		-- klayout -zz -rd def_path=$(FLOW)/place.def -rd png_path=$(FLOW)/place.png -r flow/picture.py

# OWN CHECKS
check-cells: place
	python3 scripts/cells/check_cells.py $(FLOW)/synth.v $(FLOW)/place.v $(FLOW)/place.def

# The bad netlist uses a removed cell, so the check must fail on it.
check-cells-bad: cells
	@if python3 scripts/cells/check_cells.py tests/cases/removed_cell.v; then \
		echo "check_cells.py passed a netlist with a removed cell"; exit 1; \
	else \
		echo "check_cells.py failed on tests/cases/removed_cell.v as expected"; \
	fi

check-floorplan: place
	openroad -python -exit -no_splash scripts/floorplan/check_floorplan.py $(FLOW)/place.odb

# A pin order with two bits swapped must fail the floorplan check. CI runs it on the placed
# database, sign-off on the final one.
FLOORPLAN_DB ?= $(FLOW)/place.odb
check-floorplan-bad:
	@if openroad -python -exit -no_splash scripts/floorplan/check_floorplan.py $(FLOORPLAN_DB) \
			--pin-order tests/cases/pin_order_swapped.txt > $(FLOW)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan.py passed a swapped pin order"; exit 1; \
	else \
		grep "departs from the pin order" $(FLOW)/check_floorplan_bad.log; \
		echo "check_floorplan.py failed on tests/cases/pin_order_swapped.txt as expected"; \
	fi

# Every spare cell with its place, and the standard-cell area with and without them, on the final
# layout unless SPARES_DEF names another.
SPARES_DEF ?= $(FLOW)/final.def
check-spares:
	@mkdir -p build/own
	python3 scripts/spares/list_spares.py $(SPARES_DEF) --chains $(FLOW)/scan_chains.txt --out build/own/spares.txt

# A chain listing without its first spare flop must fail the spare check.
check-spares-bad:
	@mkdir -p build/own
	awk '!dropped && $$2 ~ /^spare_/ {dropped = 1; next} {print}' $(FLOW)/scan_chains.txt > build/own/scan_chains_spare_dropped.txt
	@if python3 scripts/spares/list_spares.py $(SPARES_DEF) --chains build/own/scan_chains_spare_dropped.txt \
			> build/own/check_spares_bad.log 2>&1; then \
		echo "list_spares.py passed a chain listing without a spare flop"; exit 1; \
	else \
		grep "not in a scan chain" build/own/check_spares_bad.log || { cat build/own/check_spares_bad.log; exit 1; }; \
		echo "list_spares.py failed on a chain listing without a spare flop as expected"; \
	fi

# Partial antenna ratios on the final GDS, with the metal and gates inside the cells and SRAMs that
# the router's check, which reads only abstracts, does not see.
.PHONY: check-gds-antenna check-gds-antenna-bad
check-gds-antenna:
	@mkdir -p build/own
	@python3 scripts/antenna/gds_antenna.py $(FLOW)/final.gds $(FLOW)/final.def --out build/own/gds_antenna.txt \
		> build/own/gds_antenna.log 2>&1; status=$$?; \
	sed -n '/^layer /,/^EVERY/p' build/own/gds_antenna.log; tail -3 build/own/gds_antenna.log; exit $$status

# A long met3 wire and a short one that reach their driver only through met4 must fail on their
# net, and the short one joined to its driver below met3 must pass.
GDS_ANTENNA_CASES := build/own/gds_antenna_cases
check-gds-antenna-bad:
	python3 scripts/antenna/make_bad_case.py --out $(GDS_ANTENNA_CASES)
	@for case in long_wire driver_above; do \
		python3 scripts/antenna/gds_antenna.py $(GDS_ANTENNA_CASES)/$$case.gds $(GDS_ANTENNA_CASES)/$$case.def \
			> $(GDS_ANTENNA_CASES)/$$case.log 2>&1; status=$$?; \
		if [ $$status -ne 1 ]; then \
			tail -20 $(GDS_ANTENNA_CASES)/$$case.log; echo "gds_antenna.py gave exit status $$status on $$case"; exit 1; \
		fi; \
		grep -m 1 "(net $$case): .* on met3, against " $(GDS_ANTENNA_CASES)/$$case.log || { \
			echo "gds_antenna.py failed on $$case, but not on its met3 wire"; exit 1; }; \
		echo "gds_antenna.py failed on $$case as expected"; \
	done
	@python3 scripts/antenna/gds_antenna.py $(GDS_ANTENNA_CASES)/driver_below.gds $(GDS_ANTENNA_CASES)/driver_below.def \
		> $(GDS_ANTENNA_CASES)/driver_below.log 2>&1 || { \
		tail -20 $(GDS_ANTENNA_CASES)/driver_below.log; echo "gds_antenna.py failed on driver_below"; exit 1; }
	@echo "gds_antenna.py passed driver_below as expected"

# The leaf buffer with the longest routed net, made a clkbuf_1, must fail the clock report at ss on
# its slew. CLOCK_DB names a layout other than the final one.
.PHONY: check-clock-report-bad
check-clock-report-bad:
	@mkdir -p build/own/clock_bad
	@if CLOCK_BAD=1 MODE=func CORNER=ss_100C_1v60 $(OPENROAD) flow/clock_report.tcl > build/own/clock_bad/clock_report.log 2>&1; then \
		echo "clock_report.tcl passed a leaf made a clkbuf_1"; exit 1; \
	fi
	@net=$$(sed -n 's/^CLOCK_BAD: .* drives //p' build/own/clock_bad/clock_report.log); \
	grep "^CLOCK_BAD: \|^FAIL: .*over the clock-path slew limit" build/own/clock_bad/clock_report.log; \
	if [ -z "$$net" ] || ! grep "^  over the limit: " build/own/clock_bad/clock_report.log | grep -F " $$net, " | head -3 | grep .; then \
		echo "clock_report.tcl failed, but not on the slew of the clkbuf_1 leaf"; exit 1; \
	fi; \
	echo "clock_report.tcl failed on the clkbuf_1 leaf as expected"

# SIGN-OFF
signoff-ci:
	signoff run signoff/hull_eq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

signoff-early: place
	signoff run signoff/hull_eq.toml --early $(FLOW)/place.odb --out build/signoff/early

ci: signoff-ci check-rtl-asserts check-rtl-asserts-bad check-cdc-reset check-cdc-reset-bad check-xcheck check-xcheck-bad check-cells-bad check-gds-antenna-bad place check-cells signoff-early check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW) $(CELLS)

# SCAN SHIFT AND FOUR-STATE SIMULATIONS
.PHONY: check-scan check-scan-bad check-xcheck check-xcheck-bad check-rtl-asserts check-rtl-asserts-bad

SCAN_NETLIST ?= $(FLOW)/final.v

check-scan:
	python3 scripts/scan/run_scan.py $(SCAN_NETLIST) --chains $(FLOW)/scan_chains.txt

# Two flops of chain 3 swapped and chain 5 cut, from tests/cases/scan_faults.txt, must each fail.
check-scan-bad:
	python3 scripts/scan/run_scan.py $(SCAN_NETLIST) --chains $(FLOW)/scan_chains.txt --bad

check-xcheck:
	python3 scripts/xcheck/run_xcheck.py

# The RTL patched by tests/cases/xcheck_sb_valid_reset.patch must fail.
check-xcheck-bad:
	python3 scripts/xcheck/run_xcheck.py --bad

# RTL ASSERTIONS
# The testbench with the synchronizer and status-snapshot assertions bound to the RTL.
check-rtl-asserts:
	bash tb/run_rtl_checks.sh rtl build/rtl_checks

# The status snapshot patched to reload while it is copied must fail.
check-rtl-asserts-bad:
	rm -rf build/rtl_checks_bad && mkdir -p build/rtl_checks_bad/rtl
	cp rtl/eq_cdc.sv build/rtl_checks_bad/rtl/
	patch -s -p0 -d build/rtl_checks_bad -i $(CURDIR)/tests/cases/rtl_checks_snapshot.patch
	@if bash tb/run_rtl_checks.sh build/rtl_checks_bad/rtl build/rtl_checks_bad/run > build/rtl_checks_bad/check.log 2>&1; then \
		echo "run_rtl_checks.sh passed a status snapshot that reloads while it is copied"; exit 1; \
	else \
		grep -m 3 FAIL build/rtl_checks_bad/check.log; \
		echo "run_rtl_checks.sh failed on tests/cases/rtl_checks_snapshot.patch as expected"; \
	fi

# CORE RESET DURING STATUS ROUNDS
# The unit bench of eq_cdc with the core reset reaching the crossing's flops at different times.
.PHONY: check-cdc-reset check-cdc-reset-bad
check-cdc-reset:
	bash tb/unit/cdc/run.sh rtl build/unit/cdc

# eq_cdc as it was before the status acknowledge waited one clk edge after the load must fail.
check-cdc-reset-bad:
	rm -rf build/unit/cdc_bad && mkdir -p build/unit/cdc_bad/rtl
	cp rtl/eq_cdc.sv build/unit/cdc_bad/rtl/
	patch -s -p0 -d build/unit/cdc_bad -i $(CURDIR)/tests/cases/cdc_reset_before_mend.patch
	@if bash tb/unit/cdc/run.sh build/unit/cdc_bad/rtl build/unit/cdc_bad/run > build/unit/cdc_bad/check.log 2>&1; then \
		echo "tb/unit/cdc passed eq_cdc as it was before the mend"; exit 1; \
	else \
		grep -m 3 "^ERROR\|^FAIL" build/unit/cdc_bad/check.log; \
		echo "tb/unit/cdc failed on tests/cases/cdc_reset_before_mend.patch as expected"; \
	fi

# HAND-OFF VIEWS
HANDOFF := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: handoff check-handoff-bad

handoff: gds
	@$(STAGE) handoff_abstract $(HANDOFF)/hull_eq.lef -- flow/abstract_lef.tcl flow/setup.tcl $(FLOW)/final.odb \
		-- $(OPENROAD) flow/abstract_lef.tcl
	@for corner in $(HANDOFF_CORNERS); do \
		$(STAGE) handoff_parasitics_$$corner $(HANDOFF)/hull_eq_$$corner.spef -- flow/handoff_parasitics.tcl flow/setup.tcl \
			constraints/func.sdc $(FLOW)/final.odb \
			-- env CORNER=$$corner $(OPENROAD) flow/handoff_parasitics.tcl || exit 1; \
		$(STAGE) handoff_$$corner $(HANDOFF)/hull_eq_$$corner.lib -- flow/timing_model.tcl flow/setup.tcl \
			constraints/func.sdc $(FLOW)/final.odb $(HANDOFF)/hull_eq_$$corner.spef $(HANDOFF)/work/port_slew_$$corner.tcl \
			-- env CORNER=$$corner $(OPENROAD) flow/timing_model.tcl || exit 1; \
	done
	@for mode in func shift; do \
		$(STAGE) handoff_$$mode $(HANDOFF)/hull_eq_$$mode.sdc -- flow/handoff_sdc.tcl flow/setup.tcl constraints/$$mode.sdc \
			$(HANDOFF)/clock_arrival_ss_100C_1v60.txt $(HANDOFF)/clock_arrival_ff_n40C_1v95.txt \
			$(HANDOFF)/hull_eq_ss_100C_1v60.spef $(FLOW)/final.odb \
			-- env MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
		for context in layout model; do \
			$(STAGE) handoff_ports_$${context}_$$corner $(HANDOFF)/work/ports_$${context}_$$corner.txt -- \
				flow/handoff_port_timing.tcl flow/setup.tcl $(FLOW)/final.odb $(HANDOFF)/hull_eq_func.sdc \
				$(HANDOFF)/hull_eq_$$corner.lib $(HANDOFF)/hull_eq_$$corner.spef $(HANDOFF)/hull_eq.lef $(HANDOFF)/hull_eq.v \
				$(HANDOFF)/work/port_slew_$$corner.tcl \
				-- env CORNER=$$corner CONTEXT=$$context $(OPENROAD) flow/handoff_port_timing.tcl || exit 1; \
		done; \
	done
	cp $(FLOW)/final.gds $(HANDOFF)/hull_eq.gds
	cp flow/pin_order.txt scripts/cells/approved_cells.py $(HANDOFF)/
	$(OPENROAD) flow/check_handoff.tcl

# An abstract without sb_ready, an abstract with rx_valid moved by one track, a view with one setup
# (ss) and one hold (ff) moved by 0.3 ns, a netlist with a removed flop and a SPEF with a removed
# driver must each fail the hand-off check.
check-handoff-bad: handoff
	python3 scripts/handoff/check_bad.py --handoff $(HANDOFF)

# PINS AGAINST RELEASE 1.2
# The abstract's outline and pins must equal the table written from release 1.2's abstract. The
# hand-off check runs the same comparison.
PIN_TABLE := scripts/handoff/pins_release_1_2.txt
.PHONY: check-pin-table
check-pin-table:
	python3 scripts/handoff/pin_table.py $(HANDOFF)/hull_eq.lef --check $(PIN_TABLE)

# CLOCK RULE
# Routed wire of the clock nets that carry the double-width rule, on the final layout. The tree
# stage's database, which has no wires yet, must fail it.
.PHONY: check-clock-rule check-clock-rule-bad
check-clock-rule:
	@mkdir -p build/own
	$(OPENROAD) flow/clock_rule_report.tcl > build/own/clock_rule.log 2>&1 || { cat build/own/clock_rule.log; exit 1; }
	@cat build/own/clock_rule.txt

check-clock-rule-bad:
	@mkdir -p build/own/clock_rule_bad
	@if CLOCK_RULE_DB=$(FLOW)/cts.odb CLOCK_RULE_DIR=build/own/clock_rule_bad $(OPENROAD) flow/clock_rule_report.tcl \
			> build/own/clock_rule_bad/clock_rule.log 2>&1; then \
		echo "clock rule report passed a layout without wires"; exit 1; fi
	@grep "clock nets with the rule are not routed" build/own/clock_rule_bad/clock_rule.log

# FULL SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any did. The figure
# record is renewed in a run of its own (SIGNOFF_FLAGS=--record), and a release run then gives
# SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds final-picture
	@status=0; mkdir -p build/own; \
	signoff run signoff/hull_eq.toml -j 8 --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	python3 scripts/cells/check_cells.py $(FLOW)/synth.v $(FLOW)/final.v $(FLOW)/final.def $(FLOW)/final.gds || status=1; \
	openroad -python -exit -no_splash scripts/floorplan/check_floorplan.py $(FLOW)/final.odb || status=1; \
	python3 scripts/scan/run_scan.py $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt || status=1; \
	python3 scripts/xcheck/run_xcheck.py || status=1; \
	bash tb/run_rtl_checks.sh rtl build/rtl_checks || status=1; \
	bash tb/unit/cdc/run.sh rtl build/unit/cdc || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for mode in func shift; do for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		MODE=$$mode CORNER=$$corner $(OPENROAD) flow/clock_report.tcl > build/own/clock_report_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; \
	$(MAKE) --no-print-directory check-spares check-pin-table || status=1; \
	openroad -python -exit -no_splash scripts/scan/scan_wires.py $(FLOW)/final.odb --chains $(FLOW)/scan_chains.txt \
		> build/own/scan_wires.txt 2>&1 || status=1; \
	CORNER=ff_n40C_1v95 $(OPENROAD) flow/port_hold_report.tcl > build/own/port_hold_ff.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-clock-rule || status=1; \
	$(MAKE) --no-print-directory check-gds-antenna || status=1; \
	$(MAKE) --no-print-directory check-cells-bad check-floorplan-bad FLOORPLAN_DB=$(FLOW)/final.odb check-scan-bad \
		check-xcheck-bad check-rtl-asserts-bad check-cdc-reset-bad check-handoff-bad check-clock-report-bad check-spares-bad \
		check-clock-rule-bad check-gds-antenna-bad || status=1; \
	exit $$status
