# Hand-off views of the ECO round's database
VIEWS_DIR := $(FLOW_WORK)/views/$(ECO_VARIANT)
VIEWS_STAMP := $(FLOW_WORK)/stamps/$(ECO_VARIANT)/views
# The filled DEF sits beside the ECO round's results, because the flow's KLayout
# technology finds its LEF files relative to the DEF's folder.
VIEWS_FILL := $(FLOW_WORK)/results/ihp-sg13g2/ipp/$(ECO_VARIANT)_fill
VIEWS_INPUTS := $(call content_stamp,views,flow/views.tcl flow/views_fill.json flow/views_fill.py flow/views_gds.py \
	$(wildcard constraints/*))
VIEWS_COMMITTED := ipp.lef ipp_slow.lib ipp_fast.lib
VIEWS_ORFS = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl IPP_VIEWS=$(VIEWS_DIR) IPP_VIEWS_FILL=$(VIEWS_FILL) \
	IPP_ROOT=$(CURDIR)

.PHONY: views views-commit

views: $(VIEWS_STAMP)

# Each corner's Liberty view is written in a session of its own, because with
# both corners loaded the fast view gets the slow clock-to-output. The func
# session of a corner extracts the SPEF that the test modes then read, and the
# slow one also writes the netlists and the LEF.
$(VIEWS_STAMP): $(ECO_RESULTS)/6_final.gds $(VIEWS_INPUTS)
	rm -rf $(VIEWS_DIR) $(VIEWS_FILL) $@
	mkdir -p $(VIEWS_DIR) $(dir $@)
	for corner in slow fast; do \
		for mode in func shift capture; do \
			$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner CORNERS=$$corner \
				IPP_VIEW_MODE=$$mode IPP_VIEW_KIND=model || exit 1; \
		done; \
	done
	for corner in slow fast; do \
		for mode in func shift capture; do \
			$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_$${mode}_$${corner}_sdc CORNERS=$$corner \
				IPP_VIEW_MODE=$$mode IPP_VIEW_KIND=sdc || exit 1; \
		done; \
	done

	$(VIEWS_ORFS) RUN_LOG_NAME_STEM=7_views_fill CORNERS=slow IPP_VIEW_MODE=func IPP_VIEW_KIND=gds
	$(ECO_ORFS) do-gds-merged RESULTS_DIR=$(VIEWS_FILL) LOG_DIR=$(VIEWS_FILL) GDS_MERGED_FILE=$(VIEWS_DIR)/ipp.gds
	$(PYTHON_EXE) flow/views_fill.py $(VIEWS_DIR)/ipp.gds
	$(PYTHON_EXE) flow/views_gds.py $(VIEWS_DIR)/ipp.gds $(ECO_RESULTS)/6_final.gds
	rm -rf $(VIEWS_FILL)

	cp $(ECO_RESULTS)/ipp_scan.txt $(VIEWS_DIR)/ipp_scan.txt
	ls -l $(VIEWS_DIR)
	touch $@

# Kit density deck on the GDS of make views, in make signoff and outside CI
.PHONY: density
density:
	scripts/density_check.sh $(VIEWS_DIR)/ipp.gds $(VIEWS_DIR)/density $(NUM_CORES)

# Kit antenna deck made stricter (a diode joined only through a higher metal
# does not count) on the GDS of make views, in make signoff and outside CI; it
# lists each marker's rule and cumulative ratio (design review V3)
.PHONY: antenna-strict
antenna-strict:
	scripts/antenna_strict.sh $(VIEWS_DIR)/ipp.gds $(VIEWS_DIR)/antenna_strict

# The committed LEF and Liberty must equal the built ones (sign-off, rebuilt),
# so they are copied back after every rebuild of the database.
views-commit: $(VIEWS_STAMP)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/

# Pin and tap tables of the integration notes, from the committed LEF
.PHONY: pin-table try-views
pin-table:
	tclsh scripts/pin_table.tcl views/ipp.lef > doc/integration_pins.rst

# Tap currents, scan port timing and the scan clocks of the functional ports
# in the integration notes, from the sign-off runs and views of make signoff
.PHONY: integration-figures
integration-figures:
	python3 scripts/tap_currents.py $(SIGNOFF_OUT)/ipp-func signoff/ipp_sources.toml
	python3 scripts/tap_currents.py $(SIGNOFF_OUT)/ipp-shift signoff/ipp_sources.toml
	python3 scripts/scan_port_timing.py $(addprefix $(VIEWS_DIR)/ipp_,shift_slow.lib shift_fast.lib capture_slow.lib capture_fast.lib)
	python3 scripts/port_scan_clocks.py $(addprefix $(VIEWS_DIR)/ipp_,shift_slow.sdc shift_fast.sdc capture_slow.sdc capture_fast.sdc)

# The committed LEF and Liberty placed and timed in a small chip top, at
# each corner. TRY_VIEWS=build/flow/views/base_eco tries the built ones.
TRY_VIEWS ?= views
TRY_OUT := $(BUILD)/try_views

try-views:
	mkdir -p $(TRY_OUT)
	for corner in slow fast; do \
		set -o pipefail; TRY_CORNER=$$corner TRY_LEF=$(TRY_VIEWS)/ipp.lef TRY_LIB=$(TRY_VIEWS)/ipp_$$corner.lib \
			TRY_OUT=$(abspath $(TRY_OUT)) openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/try_views.tcl \
			2>&1 | tee $(TRY_OUT)/try_views_$$corner.log || exit 1; \
	done
