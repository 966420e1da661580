# Murphi models of the queue manager and fabric protocol, run outside CI
MODEL_DIR := $(BUILD)/egress/model
MODEL_THREADS ?= 2
MODEL_RUNS := queue_protocol queue_protocol_wide link_pipeline

.PHONY: model
model: $(patsubst %,$(MODEL_DIR)/%.log,$(MODEL_RUNS))

$(MODEL_DIR)/%.m: model/%.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# message model at four slots, four classes and three copies
$(MODEL_DIR)/queue_protocol_wide.m: model/queue_protocol.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^  NSLOT:  3;/  NSLOT:  4;/' -e 's/^  NCLASS: 2;/  NCLASS: 4;/' -e 's/^  NCOPY:  2;/  NCOPY:  3;/' $< > $@
	grep -q '^  NCLASS: 4;' $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run that is cut off at five minutes or reports an error fails
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	/usr/bin/time -f 'elapsed %e s' timeout 300 $< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q 'No error found' $@.run || { tail -40 $@.run; exit 1; }
	mv $@.run $@
	grep -E 'states,|elapsed' $@
