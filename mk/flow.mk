# OpenROAD flow from synthesis through global placement
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ipp/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ipp/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RTL := $(shell cat rtl/files.txt)
FLOW_SDC := constraints/ipp_flow.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) $(wildcard constraints/ipp_common.tcl)
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
# The stages from placement resizing on repair without sg13g2_buf_1
# (flow/config.mk, Placement).
ORFS_REPAIR := $(ORFS) IPP_REPAIR_DONT_USE=sg13g2_buf_1

# Settings of each stage
# A stage restarts when its section of flow/config.mk or one of the make
# variables that it reads changes. The stamp is rewritten only then.
define flow_settings
$(shell mkdir -p $(FLOW_STAMPS); \
  { awk -v want=' $(2) ' 'BEGIN { section = "Design" } \
      /^$$/ { fresh = 1; next } \
      fresh && /^# / { section = $$2 } \
      { fresh = 0 } \
      index(want, " " section " ")' flow/config.mk; echo '$(3)'; } > $(FLOW_STAMPS)/$(1).new; \
  cmp -s $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1) && rm $(FLOW_STAMPS)/$(1).new \
    || mv $(FLOW_STAMPS)/$(1).new $(FLOW_STAMPS)/$(1); \
  echo $(FLOW_STAMPS)/$(1))
endef
# Inputs of each stage
# A stage also restarts when the content of one of its input files changes.
# The sums are rewritten only then, so a checkout laid anew over a kept build
# folder reruns nothing whose inputs are the same.
define content_stamp
$(shell mkdir -p $(FLOW_STAMPS); \
  sha1sum $(2) > $(FLOW_STAMPS)/$(1).sum.new; \
  cmp -s $(FLOW_STAMPS)/$(1).sum.new $(FLOW_STAMPS)/$(1).sum && rm $(FLOW_STAMPS)/$(1).sum.new \
    || mv $(FLOW_STAMPS)/$(1).sum.new $(FLOW_STAMPS)/$(1).sum; \
  echo $(FLOW_STAMPS)/$(1).sum)
endef
SYNTH_INPUTS := $(call content_stamp,synth,$(FLOW_RTL) $(FLOW_CONSTRAINTS))
FLOORPLAN_INPUTS := $(call content_stamp,floorplan,flow/outline.tcl flow/tracks.tcl flow/route_layers.tcl \
	flow/scan_replace_hook.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/taps.tcl \
	$(wildcard flow/scan_replace.tcl flow/scan_lib.tcl))
PLACE_INPUTS := $(call content_stamp,place,flow/pins.tcl flow/scan_insert_hook.tcl flow/weak_buffers.tcl flow/fanout_tree.tcl \
	$(wildcard flow/scan_insert.tcl flow/scan_lib.tcl))
PLACE_CHECK_INPUTS := $(call content_stamp,place_check,$(FLOW_CONSTRAINTS) flow/place_checks.tcl \
	flow/place_report.tcl flow/layout_image.py scripts/check_floorplan.tcl)
CTS_INPUTS := $(call content_stamp,cts,$(FLOW_CONSTRAINTS) flow/cts_pre.tcl flow/cts_post.tcl)
REPORT_INPUTS := $(call content_stamp,report,flow/route_report.tcl)
ROUTE_INPUTS := $(call content_stamp,route,flow/route_pre.tcl flow/route_post.tcl)
FINAL_REPORT_INPUTS := $(call content_stamp,final_report,flow/route_report.tcl flow/route_image.py)
ECO_INPUTS := $(call content_stamp,eco,flow/eco.tcl scripts/eco_drc.sh)

SYNTH_SETTINGS := $(call flow_settings,synth,Design Libraries Synthesis,RECYCLE_DEPTH=$(RECYCLE_DEPTH))
FLOORPLAN_SETTINGS := $(call flow_settings,floorplan,Floorplan Scan Macros,SCAN=$(SCAN) IPP_DIE_WIDTH=$(IPP_DIE_WIDTH) IPP_DIE_HEIGHT=$(IPP_DIE_HEIGHT) IPP_ARRANGEMENT=$(IPP_ARRANGEMENT) IPP_FENCES=$(IPP_FENCES))
PLACE_SETTINGS := $(call flow_settings,place,Placement,SCAN=$(SCAN))

.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_STAMPS)/place_checked

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_INPUTS) $(SYNTH_SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FLOW_REPORTS)/synth_stat.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SETTINGS) $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SETTINGS) $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) $@

# Checks and reports on the placed block
# Any failure here fails the target, and the stamp is written only after all pass.
$(FLOW_STAMPS)/place_checked: $(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_CHECK_INPUTS)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_3_place_checks \
		IPP_SDC=$(CURDIR)/$(FLOW_SDC)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report \
		IPP_SDC=$(CURDIR)/$(FLOW_SDC)
	IPP_LEFS="$(FLOW_LEFS)" IPP_DEF=$(FLOW_RESULTS)/3_3_place_gp.def IPP_PNG=$(FLOW_REPORTS)/3_3_place_gp.png \
		klayout -zz -r flow/layout_image.py
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan \
		IPP_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

# Clock tree, global and detailed route, final
CTS_SETTINGS := $(call flow_settings,cts,Clock,)
ROUTE_SETTINGS := $(call flow_settings,route,Routing,)
FINAL_SETTINGS := $(call flow_settings,final,Final,)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/ipp/$(FLOW_VARIANT)
FLOW_MODES := flow func shift capture

# One session a mode, since a session holds one set of constraints
define stage_report
	for mode in $(FLOW_MODES); do \
		$(if $(4),$(4),$(ORFS)) run RUN_SCRIPT=$(CURDIR)/flow/route_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
			IPP_ODB=$(2) IPP_STAGE=$(1) IPP_MODE=$$mode IPP_PARASITICS=$(3) IPP_ROOT=$(CURDIR) \
			IPP_GRT_REPORTS=$(FLOW_REPORTS) || exit 1; \
	done
	@grep -h -A12 '^Mode' $(addprefix $(subst /results/,/reports/,$(dir $(2)))$(1)_timing_,$(addsuffix .rpt,$(FLOW_MODES)))
endef

.PHONY: cts grt route final
cts: $(FLOW_STAMPS)/cts_reported
grt: $(FLOW_STAMPS)/grt_reported
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_STAMPS)/final_reported

# Resizing and detailed placement belong to ORFS's place stage but run here,
# so that make place stops at the checked global placement.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/place_checked $(CTS_SETTINGS) $(CTS_INPUTS)
	$(ORFS) clean_cts
	$(ORFS_REPAIR) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_REPAIR) do-4_1_cts do-4_cts

$(FLOW_STAMPS)/cts_reported: $(FLOW_RESULTS)/4_cts.odb $(REPORT_INPUTS)
	$(call stage_report,4_cts,$(FLOW_RESULTS)/4_cts.odb,placement)
	cat $(FLOW_REPORTS)/4_cts_sram_clock.rpt
	touch $@

# Global routing stops on any overflow. Detailed routing starts from a
# reported global route only.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/cts_reported $(ROUTE_SETTINGS) $(ROUTE_INPUTS)
	$(ORFS) clean_route
	$(ORFS_REPAIR) do-5_1_grt

$(FLOW_STAMPS)/grt_reported: $(FLOW_RESULTS)/5_1_grt.odb $(REPORT_INPUTS)
	$(call stage_report,5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb,global_routing)
	grep -A14 'Final congestion report' $(FLOW_LOGS)/5_1_grt.log | tail -12
	touch $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/grt_reported
	$(ORFS_REPAIR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep 'Number of violations' $(FLOW_LOGS)/5_2_route.log | tail -1

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FINAL_SETTINGS)
	$(ORFS) clean_finish
	$(ORFS_REPAIR) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_REPAIR) do-gds

$(FLOW_STAMPS)/final_reported: $(FLOW_RESULTS)/6_final.gds $(FINAL_REPORT_INPUTS)
	$(call stage_report,6_final,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef)
	IPP_LEFS="$(FLOW_LEFS)" IPP_DEF=$(FLOW_RESULTS)/6_final.def IPP_PNG=$(FLOW_REPORTS)/6_final.png \
		klayout -zz -r flow/route_image.py
	touch $@

# Timing ECO on the routed block
# A round reads this variant's final database and writes the variant
# $(FLOW_VARIANT)_eco, which is the one signed off and handed over. Each mode
# is repaired in a session of its own, with its own SDC and the sign-off's
# parasitics of the round's start, and every mode is checked again once all
# are repaired. Once routed, the round buffers the nets that the sign-off's
# extraction of that result puts near a slew or load limit, and ends on the
# kit's DRC of its GDS.
# The sign-off reads its database through build/, so the round stops unless
# BUILD is that folder.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ipp/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/ipp/$(ECO_VARIANT)
ECO_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) IPP_REPAIR_DONT_USE=sg13g2_buf_1
ECO_MODES := func shift capture
# Rounds of repair, routing and electrical fix. Each round's routing and
# electrical fix move wires that its repair did not see: at flow-29be75d one
# round left func setup at -0.849 ns (a buf_2 net's wire doubled from 74 to
# 145 fF) and two nets at 485 and 450 fF that its electrical fix had read at
# 221 and 230 fF. The next round repairs on the sign-off's extraction of that
# result. After the rounds, the upsize step gives each sg13g2_nand2b_1 on a
# path that misses setup in the sign-off's extraction of their result the
# drive that the repair cannot choose (flow/eco.tcl), and the route step
# routes only the nets that it changed.
ECO_ROUNDS := 1 2
ECO_SETTINGS := $(call flow_settings,eco,ECO,ECO_ROUNDS=$(ECO_ROUNDS))
ECO_PARASITICS := $(abspath $(BUILD))/signoff/ipp-eco-parasitics
ECO_STEP := $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl IPP_ROOT=$(CURDIR) \
	IPP_ECO_PARASITICS=$(ECO_PARASITICS)/parasitics

# The rounds and the upsize step end on a routed and filled database, kept as
# $(ECO_UPSIZED); the diode step then starts from it (below).
ECO_UPSIZED := $(ECO_RESULTS)/6_0_eco_upsized.odb

.PHONY: eco eco-upsized
eco: $(ECO_RESULTS)/6_final.gds
eco-upsized: $(ECO_UPSIZED)

$(ECO_UPSIZED): $(FLOW_STAMPS)/final_reported $(ECO_INPUTS) $(ECO_SETTINGS)
	@test "$(realpath $(BUILD))" = "$(realpath build)" || \
		{ echo "eco: the sign-off reads build/, which is not $(BUILD)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_PARASITICS) $(ECO_PARASITICS)-routed
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/ipp_power_sources.toml $(FLOW_RESULTS)/ipp_scan.txt $(ECO_RESULTS)/
	$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_prepare IPP_ECO_STEP=prepare IPP_ECO_SOURCE=$(FLOW_RESULTS)
	set -e; for round in $(ECO_ROUNDS); do \
		if [ $$round -gt 1 ]; then \
			cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco.odb; \
			cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb; \
		fi; \
		signoff run signoff/ipp.toml -D flow=$(ECO_VARIANT) --only parasitics -j $(NUM_CORES) --out $(ECO_PARASITICS); \
		for mode in $(ECO_MODES); do \
			$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_r$${round}_repair_$$mode IPP_ECO_STEP=repair IPP_MODE=$$mode IPP_ECO_ROUND=$$round; \
		done; \
		for mode in $(ECO_MODES); do \
			$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_r$${round}_check_$$mode IPP_ECO_STEP=check IPP_MODE=$$mode IPP_ECO_ROUND=$$round; \
		done; \
		$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_r$${round}_route IPP_ECO_STEP=route IPP_ECO_ROUND=$$round; \
		cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb; \
		signoff run signoff/ipp.toml -D flow=$(ECO_VARIANT) --only parasitics -j $(NUM_CORES) --out $(ECO_PARASITICS)-routed; \
		$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_r$${round}_electrical IPP_ECO_STEP=electrical IPP_ECO_ROUND=$$round \
			IPP_ECO_ROUTED_PARASITICS=$(ECO_PARASITICS)-routed/parasitics; \
	done
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco.odb
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	signoff run signoff/ipp.toml -D flow=$(ECO_VARIANT) --only parasitics -j $(NUM_CORES) --out $(ECO_PARASITICS)
	for mode in $(ECO_MODES); do \
		$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_upsize_$$mode IPP_ECO_STEP=upsize IPP_MODE=$$mode || exit 1; \
	done
	$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_upsize_route IPP_ECO_STEP=route
	cp $(ECO_RESULTS)/6_1_fill.odb $@

# Antenna diodes beside the SRAM pins
# Every SRAM input and every cell input that an SRAM output drives gets a
# diode of its own on the free sites nearest the pin (flow/antenna_diodes.tcl),
# and the route step of flow/eco.tcl routes the nets that gained one. The
# diodes and their wires load those nets after the rounds' electrical fix has
# run, so the electrical fix runs once more on the sign-off's extraction of
# the result; a pin that its buffers leave without a diode on its net gets a
# new one, and the final report, GDS and the kit's DRC follow. The diode step
# stops if a new diode lands more than IPP_DIODE_REACH um from its pin, and
# scripts/check_diodes.tcl checks the same on the signed-off database.
IPP_DIODE_REACH := 100
DIODE_INPUTS := $(call content_stamp,diodes,flow/antenna_diodes.tcl flow/diode_lib.tcl flow/eco.tcl scripts/eco_drc.sh)
DIODE_SETTINGS := $(call flow_settings,diodes,Final,IPP_DIODE_REACH=$(IPP_DIODE_REACH))
DIODE_STEP := $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_diodes.tcl IPP_DIODE_REACH=$(IPP_DIODE_REACH)

$(ECO_RESULTS)/6_final.gds: $(ECO_UPSIZED) $(DIODE_INPUTS) $(DIODE_SETTINGS)
	rm -rf $(ECO_PARASITICS)-diodes
	cp $(ECO_UPSIZED) $(ECO_RESULTS)/6_1_fill.odb
	$(DIODE_STEP) RUN_LOG_NAME_STEM=6_0_eco_diodes IPP_DIODE_REPORT=$(ECO_REPORTS)/6_0_eco_diodes.rpt
	$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_diodes_route IPP_ECO_STEP=route
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	signoff run signoff/ipp.toml -D flow=$(ECO_VARIANT) --only parasitics -j $(NUM_CORES) --out $(ECO_PARASITICS)-diodes
	$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_diodes_electrical IPP_ECO_STEP=electrical IPP_ECO_ROUND=3 \
		IPP_ECO_ROUTED_PARASITICS=$(ECO_PARASITICS)-diodes/parasitics
	$(DIODE_STEP) RUN_LOG_NAME_STEM=6_0_eco_diodes_again IPP_DIODE_REPORT=$(ECO_REPORTS)/6_0_eco_diodes_again.rpt
	$(ECO_STEP) RUN_LOG_NAME_STEM=6_0_eco_diodes_again_route IPP_ECO_STEP=route
	$(ECO_ORFS) do-6_report do-gds
	scripts/eco_drc.sh $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/6_final_drc.lyrdb $(NUM_CORES)
	$(call stage_report,6_final,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_ORFS))
	IPP_LEFS="$(FLOW_LEFS)" IPP_DEF=$(ECO_RESULTS)/6_final.def IPP_PNG=$(ECO_REPORTS)/6_final.png \
		klayout -zz -r flow/route_image.py
