# Python reference model and its self-tests
PYMODEL_BUILD := $(BUILD)/pymodel

.PHONY: test-model
test-model:
	mkdir -p $(PYMODEL_BUILD)
	set -o pipefail; PYTHONPATH=model PYTHONPYCACHEPREFIX=$(PYMODEL_BUILD)/pycache \
		python3 -m unittest discover -s tests/model -t tests/model -v 2>&1 | tee $(PYMODEL_BUILD)/test-model.log
