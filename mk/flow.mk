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
SYNTH_SETTINGS := $(call flow_settings,synth,Design Libraries Synthesis,RECYCLE_DEPTH=$(RECYCLE_DEPTH))
FLOORPLAN_SETTINGS := $(call flow_settings,floorplan,Floorplan Scan Macros,SCAN=$(SCAN) IPP_DIE_WIDTH=$(IPP_DIE_WIDTH) IPP_DIE_HEIGHT=$(IPP_DIE_HEIGHT))
PLACE_SETTINGS := $(call flow_settings,place,Placement,SCAN=$(SCAN))

.PHONY: synth floorplan place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_STAMPS)/place_checked

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(FLOW_CONSTRAINTS) $(SYNTH_SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FLOW_REPORTS)/synth_stat.txt

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SETTINGS) \
		flow/outline.tcl flow/tracks.tcl flow/route_layers.tcl flow/scan_replace_hook.tcl \
		flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/taps.tcl $(wildcard flow/scan_replace.tcl flow/scan_lib.tcl)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_SETTINGS) \
		flow/pins.tcl flow/scan_insert_hook.tcl flow/fanout_tree.tcl $(wildcard flow/scan_insert.tcl flow/scan_lib.tcl)
	$(ORFS) clean_place
	$(ORFS) $@

# Checks and reports on the placed block
# Any failure here fails the target, and the stamp is written only after all pass.
$(FLOW_STAMPS)/place_checked: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CONSTRAINTS) \
		flow/place_checks.tcl flow/place_report.tcl flow/layout_image.py scripts/check_floorplan.tcl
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
