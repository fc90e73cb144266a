# Lynchet-HJ build and check targets

SHELL := /bin/bash
SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

.PHONY: all ci model-test cases-check bench bench-top bench-slice early ci-flow docs-check clean

all: slice-place top-floorplan

include flow/flow.mk
include scripts/checks.mk

# Reference model and the case files generated from it
model-test:
	python3 tests/model_selftest.py

cases-check:
	python3 model/gen_cases.py --out build/cases
	for file in build/cases/*; do cmp "$$file" "tests/cases/$$(basename $$file)" || exit 1; done

# Testbench and mutants on the RTL, one sign-off run a level
bench-top:
	$(SIGNOFF) signoff/hj_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_bench

bench-slice:
	$(SIGNOFF) signoff/hj_slice.toml --only lock,design,bench,mutants --out build/signoff/ci_slice_bench

bench: bench-top bench-slice

# Constraints and taps before routing
# The top is judged on its synthesized netlist, with the slice by its RTL ports
early: slice-place top-synth-placed
	python3 scripts/sram_power_free_lib.py
	$(SIGNOFF) signoff/hj_slice.toml --early build/hj_slice/3_place.odb --out build/signoff/ci_slice_early
	$(SIGNOFF) signoff/hj_top.toml -D slice=rtl --early build/hj_top/orfs/results/asap7/hj_top/base/1_2_yosys.v --out build/signoff/ci_top_early

ci-flow: flow-ci early

docs-check:
	python3 scripts/check_docs.py doc

# The two benches and the flow run side by side: 4 + 4 + 8 threads
ci: model-test cases-check docs-check
	$(MAKE) -j 3 --no-print-directory bench-top bench-slice ci-flow

clean:
	rm -rf build/*
