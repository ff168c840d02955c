# CONTINUOUS INTEGRATION
# Every landing runs these. Each signoff run has its own folder, since a run empties its folder first. The function
# checks and the partition's layout run side by side: 6 cores for the first, the partition's pinned threads for the flow.
CI_OUT := build/ci
CI_SIGNOFF_CORES ?= 6

.PHONY: ci ci-model check-designs ci-function ci-layout ci-early

ci: ci-model check-designs proof
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-model:
	$(PYTHON) model/escolar_model.py --selftest
	$(PYTHON) model/make_cases.py --check

check-designs:
	$(PYTHON) scripts/partition_design.py --check

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/$(TOP)_function
	signoff run signoff/$(PARTITION).toml --only lock,design,bench -j 2 --out $(CI_OUT)/$(PARTITION)_function

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early

ci-early: build/$(PARTITION)/global_place.odb build/$(TOP)/synth.done
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/global_place.odb -j 4 --out $(CI_OUT)/$(PARTITION)_early
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth/$(TOP).v -j 4 --out $(CI_OUT)/$(TOP)_early
