# Whole sign-off: every result rebuilt from the checkout to GDS, the timing
# ECO and its diode step, the signoff command on both power variants, and the
# project's own scripts, all on the ECO round's database, and the kit's
# density deck and its antenna deck made stricter on the hand-off GDS. make shift-ir stays as the project's own estimate of the shift
# IR beside the command's.
SIGNOFF_OUT := $(BUILD)/signoff
FINAL_ODB := $(ECO_RESULTS)/6_final.odb

.PHONY: signoff signoff-func signoff-shift signoff-scripts

signoff: views
	$(MAKE) --no-print-directory -k signoff-func signoff-shift signoff-scripts

signoff-func:
	signoff run signoff/ipp.toml -D flow=$(ECO_VARIANT) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ipp-func

signoff-shift:
	signoff run signoff/ipp.toml -D variant=shift -D flow=$(ECO_VARIANT) --only power,ir -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ipp-shift

signoff-scripts:
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory hold-area HOLD_AREA_DB=$(FINAL_ODB)
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_ODB) SCAN_DESCRIPTION=$(ECO_RESULTS)/ipp_scan.txt
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DESIGN=$(FINAL_ODB) SCAN_SHIFT_DESCRIPTION=$(ECO_RESULTS)/ipp_scan.txt
	$(MAKE) --no-print-directory shift-ir SHIFT_IR_DB=$(FINAL_ODB)
	$(MAKE) --no-print-directory ir-maps IR_FUNC_RUN=$(SIGNOFF_OUT)/ipp-func IR_SHIFT_RUN=$(SIGNOFF_OUT)/ipp-shift \
		IR_TAPS=$(ECO_RESULTS)/ipp_power_sources.toml
	$(MAKE) --no-print-directory density
	$(MAKE) --no-print-directory check-diodes CHECK_DIODES_DB=$(FINAL_ODB)
	$(MAKE) --no-print-directory antenna-strict
