# Top-level testbench in Verilator, run as the sign-off bench check runs it
# TB_DEPTH=16 builds the bench at that recycling depth, in its own folder
TB_DEPTH ?=
TB_DIR := $(BUILD)/tb$(if $(TB_DEPTH),_depth$(TB_DEPTH))
TB_BIN := $(TB_DIR)/obj/Vipp_tb
TB_SOURCES := tb/ipp_tb.sv $(wildcard tb/*.svh)
TB_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
TB_THREADS ?= 2

.PHONY: tb tb-build

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES) $(RTL_FILES) $(CELL_MODELS) design.json
	mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps -DFUNCTIONAL -Itb $(if $(TB_DEPTH),-DIPP_RECYCLE_DEPTH=$(TB_DEPTH)) \
		--top-module ipp_tb --Mdir $(TB_DIR)/obj --build-jobs $(TB_THREADS) \
		$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/ipp_tb.sv > $(TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build.log; exit 1; }

# One line per run: name, verdict and seconds. Verilator's closing report is
# not part of the verdict. A run listed in tb/pending may fail.
tb: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' > $(TB_DIR)/runs.txt
	@failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
		log=$(TB_DIR)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$(TB_BIN) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 < /dev/null; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -vE '^(- |FIGURE )' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
			verdict=pass; \
		elif grep -q "^ipp:bench:$$name[[:space:]]" tb/pending 2>/dev/null; then \
			verdict="fail (pending)"; \
		else \
			verdict=FAIL; failed=1; \
		fi; \
		printf '%-28s %-15s %6.2f s\n' "$$name" "$$verdict" "$$seconds"; \
		grep -h '^FIGURE' $$log || true; \
	done < $(TB_DIR)/runs.txt; \
	printf 'all runs %.2f s\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)"; \
	exit $$failed

# Every run again from random start states, as the gate-level runs begin:
# four seeds of random values and one start of all ones
TB_XINIT_DIR := $(BUILD)/tb_xinit
TB_XINIT_BIN := $(TB_XINIT_DIR)/obj/Vipp_tb
TB_XINIT_STARTS := 2,1 2,2 2,3 2,11 1,1

.PHONY: tb-xinit

$(TB_XINIT_BIN): $(TB_SOURCES) $(RTL_FILES) $(CELL_MODELS) design.json
	mkdir -p $(TB_XINIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique \
		--timescale 1ns/1ps -DFUNCTIONAL -Itb \
		--top-module ipp_tb --Mdir $(TB_XINIT_DIR)/obj --build-jobs $(TB_THREADS) \
		$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) tb/ipp_tb.sv > $(TB_XINIT_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_XINIT_DIR)/build.log; exit 1; }

tb-xinit: $(TB_XINIT_BIN)
	@mkdir -p $(TB_XINIT_DIR)/logs
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' > $(TB_XINIT_DIR)/runs.txt
	@failed=0; \
	for start in $(TB_XINIT_STARTS); do \
		mode=$${start%,*}; seed=$${start#*,}; \
		while read -r args; do \
			name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
			log=$(TB_XINIT_DIR)/logs/$$name.reset$$mode.seed$$seed.log; \
			$(TB_XINIT_BIN) $$args +period_ns=$(TB_PERIOD) +verilator+rand+reset+$$mode +verilator+seed+$$seed \
				> $$log 2>&1 < /dev/null; \
			last=$$(grep -vE '^(- |FIGURE )' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
				verdict=pass; \
			else \
				verdict=FAIL; failed=1; \
			fi; \
			printf '%-28s reset %s seed %-3s %s\n' "$$name" "$$mode" "$$seed" "$$verdict"; \
		done < $(TB_XINIT_DIR)/runs.txt; \
	done; \
	exit $$failed
