# RTL sources and lint
RTL_FILES := $(shell cat rtl/files.txt)
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v
CELL_MODELS := tb/models/sg13g2_slgcp_1.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing -DFUNCTIONAL \
		--top-module ipp tb/models/lint.vlt $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES)
