# Lynchet-HJ build and check targets

SHELL := /bin/bash
SIGNOFF_CORES ?= 8
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

.PHONY: all ci model-test cases-check bench mutants early docs-check clean

all: slice-place top-floorplan

include flow/flow.mk

# Reference model and the case files generated from it
model-test:
	python3 tests/model_selftest.py

cases-check:
	python3 model/gen_cases.py --out build/cases
	for file in build/cases/*; do cmp "$$file" "tests/cases/$$(basename $$file)" || exit 1; done

# Testbench on the RTL at both levels
bench:
	$(SIGNOFF) signoff/hj_top.toml --only lock,design,bench --out build/signoff/ci_top_bench
	$(SIGNOFF) signoff/hj_slice.toml --only lock,design,bench --out build/signoff/ci_slice_bench

mutants:
	$(SIGNOFF) signoff/hj_top.toml --only mutants --out build/signoff/ci_top_mutants
	$(SIGNOFF) signoff/hj_slice.toml --only mutants --out build/signoff/ci_slice_mutants

# Constraints and taps before routing
early: slice-global-place top-synth
	$(SIGNOFF) signoff/hj_slice.toml --early build/hj_slice/3_1_global_place.odb --out build/signoff/ci_slice_early
	$(SIGNOFF) signoff/hj_top.toml --early build/hj_top/orfs/results/asap7/hj_top/base/1_2_yosys.v --out build/signoff/ci_top_early

docs-check:
	python3 scripts/check_docs.py doc

ci: model-test cases-check docs-check bench mutants flow-ci early

clean:
	rm -rf build/*
