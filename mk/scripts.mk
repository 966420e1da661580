# Own sign-off scripts: four-state simulation, hold buffer area, IR maps
SCRIPTS_BUILD := $(BUILD)/scripts
SCRIPTS_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/ipp/base

# Empty runs the RTL. Point it at the flow's 1_synth.v or 6_final.v for a netlist.
FOUR_STATE_NETLIST ?=
FOUR_STATE_RUN = $(SCRIPTS_BUILD)/four_state/$(if $(FOUR_STATE_NETLIST),$(basename $(notdir $(FOUR_STATE_NETLIST))),rtl)

HOLD_AREA_DB ?= $(SCRIPTS_RESULTS)/6_final.odb

IR_FUNC_RUN ?= $(BUILD)/signoff/ipp-func
IR_SHIFT_RUN ?= $(BUILD)/signoff/ipp-shift
IR_TAPS ?= $(SCRIPTS_RESULTS)/ipp_power_sources.toml
IR_SUPPLY ?= 1.2
IR_MAPS = $(SCRIPTS_BUILD)/ir_maps
IR_CASE_RUN = $(SCRIPTS_BUILD)/ir_case

# Own stand-in for the sign-off's power and IR checks in shift, on the activity
# that make scan-shift writes for the same database. SHIFT_IR_MODE=func with
# SHIFT_IR_ACTIVITY set to a sign-off activity file repeats its func figures.
SHIFT_IR_DB ?= $(BUILD)/flow/results/ihp-sg13g2/ipp/base_eco/6_final.odb
SHIFT_IR_TAPS ?= $(dir $(SHIFT_IR_DB))ipp_power_sources.toml
SHIFT_IR_MODE ?= shift
SHIFT_IR_LIMIT_PCT ?= 1.6
SHIFT_IR_ACTIVITY ?=
SHIFT_IR_VCD ?= $(BUILD)/scanshift/$(notdir $(patsubst %/,%,$(dir $(SHIFT_IR_DB))))-$(basename $(notdir $(SHIFT_IR_DB)))/shift_activity.vcd
SHIFT_IR_OUT ?= $(SCRIPTS_BUILD)/shift_ir

# Reproduction of the Verilator fault behind the gatesim row, built with the
# flags of sign-off's gatesim and once more with -fno-dfg
DFG_CASE_RUN = $(SCRIPTS_BUILD)/dfg_case
DFG_CASE_FILES = tests/cases/dfg_clock_mux_tb.sv tests/cases/dfg_clock_mux.v tests/cases/dfg_clock_mux_cells.v
DFG_CASE_FLAGS ?= --binary -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	-DFUNCTIONAL --x-initial unique --x-assign unique --top-module dfg_clock_mux_tb

CHECK_DIODES_DB ?= $(BUILD)/flow/results/ihp-sg13g2/ipp/base_eco/6_final.odb

.PHONY: four-state hold-area ir-maps ir-maps-case shift-ir dfg-case check-diodes check-diodes-case

four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_RUN) $(FOUR_STATE_NETLIST)

hold-area:
	mkdir -p $(SCRIPTS_BUILD)
	set -o pipefail; HOLD_AREA_DB=$(HOLD_AREA_DB) openroad -exit -no_splash -no_init -threads 1 \
		scripts/hold_buffer_area.tcl 2>&1 | tee $(SCRIPTS_BUILD)/hold_area.log

# Every SRAM input and every cell input that an SRAM output drives has a
# diode of the flow's diode step within its reach (mk/flow.mk)
check-diodes:
	mkdir -p $(SCRIPTS_BUILD)
	set -o pipefail; CHECK_DIODES_DB=$(CHECK_DIODES_DB) CHECK_DIODES_REACH=$(IPP_DIODE_REACH) \
		openroad -exit -no_splash -no_init -threads 1 scripts/check_diodes.tcl 2>&1 | tee $(SCRIPTS_BUILD)/check_diodes.log

# The check on the placed database, which has no diodes yet, must fail with
# every pin listed as without one.
check-diodes-case: place
	mkdir -p $(SCRIPTS_BUILD)
	CHECK_DIODES_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_DIODES_REACH=$(IPP_DIODE_REACH) \
		openroad -exit -no_splash -no_init -threads 1 scripts/check_diodes.tcl > $(SCRIPTS_BUILD)/check_diodes_case.log 2>&1; \
	status=$$?; tail -5 $(SCRIPTS_BUILD)/check_diodes_case.log; \
	[ $$status -ne 0 ] && grep -q '^result FAIL$$' $(SCRIPTS_BUILD)/check_diodes_case.log \
		&& grep -Eq '^without_diode [1-9]' $(SCRIPTS_BUILD)/check_diodes_case.log \
		|| { echo "check-diodes-case: the check did not fail on a database without diodes"; exit 1; }

ir-maps:
	python3 scripts/ir_map.py $(IR_FUNC_RUN) --mode func --taps $(IR_TAPS) --supply $(IR_SUPPLY) \
		--power signoff/ipp_func.toml --out $(IR_MAPS)
	python3 scripts/ir_map.py $(IR_SHIFT_RUN) --mode shift --taps $(IR_TAPS) --supply $(IR_SUPPLY) \
		--power signoff/ipp_shift.toml --out $(IR_MAPS)

# synthetic files in the sign-off's format, laid out as a run folder
ir-maps-case:
	mkdir -p $(IR_CASE_RUN)/ir
	for net in VDD VSS; do \
		for kind in voltage current; do \
			cp tests/cases/ir_$$net.$$kind.csv $(IR_CASE_RUN)/ir/$$net.$$kind.csv || exit 1; \
		done; \
	done
	python3 scripts/ir_map.py $(IR_CASE_RUN) --mode func --taps tests/cases/ir_sources.toml --out $(IR_CASE_RUN)/maps

shift-ir:
	mkdir -p $(SHIFT_IR_OUT)
	set -o pipefail; SHIFT_IR_DB=$(SHIFT_IR_DB) SHIFT_IR_TAPS=$(SHIFT_IR_TAPS) SHIFT_IR_MODE=$(SHIFT_IR_MODE) \
		SHIFT_IR_LIMIT_PCT=$(SHIFT_IR_LIMIT_PCT) SHIFT_IR_ACTIVITY=$(SHIFT_IR_ACTIVITY) SHIFT_IR_VCD=$(SHIFT_IR_VCD) \
		SHIFT_IR_OUT=$(abspath $(SHIFT_IR_OUT)) \
		openroad -exit -no_splash -no_init -threads 2 scripts/shift_ir.tcl 2>&1 | tee $(SHIFT_IR_OUT)/shift_ir.log; \
	status=$$?; \
	if [ -f $(SHIFT_IR_OUT)/ir/VSS.voltage.csv ]; then \
		python3 scripts/ir_map.py $(SHIFT_IR_OUT) --mode $(SHIFT_IR_MODE) --taps $(SHIFT_IR_TAPS) --out $(SHIFT_IR_OUT)/maps || exit 1; \
	fi; \
	exit $$status

dfg-case:
	rm -rf $(DFG_CASE_RUN)
	mkdir -p $(DFG_CASE_RUN)
	verilator --version
	for build in dfg no_dfg; do \
		flags="$(DFG_CASE_FLAGS)"; \
		[ $$build = dfg ] || flags="$$flags -fno-dfg"; \
		verilator $$flags --Mdir $(DFG_CASE_RUN)/$$build -o case $(DFG_CASE_FILES) > $(DFG_CASE_RUN)/$$build.build.log 2>&1 \
			|| { tail -n 20 $(DFG_CASE_RUN)/$$build.build.log; echo "DFG_CASE FAIL: $$build build stopped"; exit 1; }; \
		$(DFG_CASE_RUN)/$$build/case > $(DFG_CASE_RUN)/$$build.log 2>&1; \
		grep '^group' $(DFG_CASE_RUN)/$$build.log > $(DFG_CASE_RUN)/$$build.txt \
			|| { echo "DFG_CASE FAIL: no result from the $$build build"; exit 1; }; \
	done
	@echo "default build:"; cat $(DFG_CASE_RUN)/dfg.txt
	@echo "with -fno-dfg:"; cat $(DFG_CASE_RUN)/no_dfg.txt
	@if cmp -s $(DFG_CASE_RUN)/dfg.txt $(DFG_CASE_RUN)/no_dfg.txt; then \
		echo "DFG_CASE FAIL: both builds give the same result, so the fault is not reproduced"; exit 1; \
	fi
	@echo "DFG_CASE REPRODUCED: the two builds differ"

# Wire crossings of a routed DEF by region (floorplan document, "Spine and
# vertical crossings"), at the heights in CROSSINGS_Y (um)
CROSSINGS_DEF ?= $(BUILD)/flow/results/ihp-sg13g2/ipp/base_eco/6_final.def
CROSSINGS_Y ?= 390

.PHONY: crossings
crossings:
	python3 scripts/route_crossings.py $(CROSSINGS_DEF) $(CROSSINGS_Y)
