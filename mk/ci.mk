SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early ci-check-floorplan ci-own

ci: ci-function ci-own ci-partition-place ci-early ci-check-floorplan

ci-function:
	mkdir -p $(BUILD)/ci
	signoff run signoff/module_receiver.toml --only $(SIGNOFF_CI_CHECKS) | tee $(BUILD)/ci/module_receiver.function.txt
	signoff run signoff/salmon_gbx.toml --only $(SIGNOFF_CI_CHECKS) | tee $(BUILD)/ci/salmon_gbx.function.txt

ci-early: ci-partition-place partition-views top-synth
	signoff run signoff/module_receiver.toml --early $(BUILD)/module_receiver/3_3_place_gp.odb | tee $(BUILD)/ci/module_receiver.early.txt
	signoff run signoff/salmon_gbx.toml --early $(BUILD)/salmon_gbx/1_synth.v | tee $(BUILD)/ci/salmon_gbx.early.txt

# four-state reset simulation and the own checks' bad cases
ci-own: fourstate gatesim-selftest release-verdict-selftest
