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

.PHONY: four-state hold-area ir-maps ir-maps-case

four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_RUN) $(FOUR_STATE_NETLIST)

hold-area:
	mkdir -p $(SCRIPTS_BUILD)
	set -o pipefail; HOLD_AREA_DB=$(HOLD_AREA_DB) openroad -exit -no_splash -no_init -threads 1 \
		scripts/hold_buffer_area.tcl 2>&1 | tee $(SCRIPTS_BUILD)/hold_area.log

ir-maps:
	python3 scripts/ir_map.py $(IR_FUNC_RUN) --mode func --taps $(IR_TAPS) --supply $(IR_SUPPLY) --out $(IR_MAPS)
	python3 scripts/ir_map.py $(IR_SHIFT_RUN) --mode shift --taps $(IR_TAPS) --supply $(IR_SUPPLY) --out $(IR_MAPS)

# synthetic files in the sign-off's format, laid out as a run folder
ir-maps-case:
	mkdir -p $(IR_CASE_RUN)/ir
	for net in VDD VSS; do \
		for kind in voltage current; do \
			cp tests/cases/ir_$$net.$$kind.csv $(IR_CASE_RUN)/ir/$$net.$$kind.csv || exit 1; \
		done; \
	done
	python3 scripts/ir_map.py $(IR_CASE_RUN) --mode func --taps tests/cases/ir_sources.toml --out $(IR_CASE_RUN)/maps
