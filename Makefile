# Lynchet-HJ build and check targets

SHELL := /bin/bash
SIGNOFF_CORES ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_CORES)

.PHONY: all ci model-test cases-check bench bench-top bench-slice early ci-flow docs-check clean
.PHONY: routed signoff views

all: slice-place top-floorplan

include flow/flow.mk
include scripts/checks.mk

# Reference model and the case files generated from it
model-test:
	python3 tests/model_selftest.py

cases-check:
	python3 model/gen_cases.py --out build/cases
	for file in build/cases/*; do cmp "$$file" "tests/cases/$$(basename $$file)" || exit 1; done

# Testbench, mutants and coverage on the RTL, one sign-off run a level
# The top's RTL checks need no layout, so the slice stands as its RTL
bench-top:
	$(SIGNOFF) signoff/hj_top.toml -D slice=rtl --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_bench

SLICE_BENCH_CORES ?= $(SIGNOFF_CORES)

bench-slice:
	signoff run -j $(SLICE_BENCH_CORES) signoff/hj_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice_bench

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
	python3 scripts/check_docs.py runs

# The two benches and the flow run side by side on the machine's 15 cores,
# with 4 + 3 + 8 threads. The slice's bench takes the smaller share because
# it ends minutes ahead of the top's.
ci: model-test cases-check docs-check own-reset-uses
	$(MAKE) -j 3 --no-print-directory SLICE_BENCH_CORES=3 bench-top bench-slice ci-flow

# Both levels to GDS, the slice first, since the top reads its views
routed:
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory top-final

# The sign-off runs read the views that own-views writes, and the own checks
# read the netlists that the runs write under build/signoff/. Every step runs
# even when an earlier one fails, and each failure is listed in a file. The
# runs record their figures in runs/signoff.csv, which is committed.
SIGNOFF_FAILED = build/signoff/failed.txt

signoff: routed
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-views || echo own-views >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/hj_slice.toml --record --out build/signoff/hj_slice || echo hj_slice >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/hj_top.toml --record --out build/signoff/hj_top || echo hj_top >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff passed"

# Hand-off views of both levels and the scan channel definition under
# build/views/handoff/
views: routed
	python3 scripts/views.py

clean:
	rm -rf build/*
