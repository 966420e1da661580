# Checks of every landing: sign-off's function checks on the sources, the unit
# tests, the flow through global placement with its floorplan and scan checks,
# sign-off's early check on the placed database, and the diode check's failure
# on that database, which has no diodes yet
CI_OUT := $(BUILD)/signoff/ci
CI_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-units ci-signoff ci-early

ci: lint ci-units ci-signoff place check-scan ci-early check-diodes-case

ci-units: test-line test-ingress test-egress test-control test-model

ci-signoff:
	signoff run signoff/ipp.toml --only $(CI_ONLY) --out $(CI_OUT)/function -j $(NUM_CORES)

ci-early: place
	signoff run signoff/ipp.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early -j $(NUM_CORES)
