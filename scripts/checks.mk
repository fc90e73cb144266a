# own-checks: the project's checks of what signoff does not measure, on
# the top's RTL and on the final netlists and databases of both levels

SLICE_FINAL = build/signoff/hj_slice/layout/final.v
TOP_FINAL = build/signoff/hj_top/layout/final.v
OWN_CHECKS = own-views own-reset-uses own-xcheck own-flat-timing own-liberty own-targets own-bist own-scan own-bad-inputs

.PHONY: own-checks $(OWN_CHECKS)

# Views that the sign-off configurations read: the SRAM Liberty without
# power and the top's bump feed points
own-views:
	@status=0; \
	python3 scripts/sram_power_free_lib.py || status=1; \
	python3 scripts/bump_sources.py || status=1; \
	exit $$status

# Copies of another domain's reset in the top's RTL, used only as resets
own-reset-uses:
	python3 scripts/reset_uses.py

own-xcheck:
	python3 scripts/xcheck.py

# Flat timing reads the top's standalone constraints of each corner, whose
# port budgets are referenced to the register that at_mean_arrival chose on
# the top's layout with that corner alone, as in the top's sign-off. Read in
# the flat netlist, at_mean_arrival would take its mean over the slices'
# registers too, since the flat session has no database to tell the
# hardened blocks apart, and time the ports against another budget.
FLAT_SDC = build/checks/flat_sdc/hj_top
FLAT_SDCS = $(foreach mode,func bist shift,FLAT_SDC_$(mode)_SS=$(FLAT_SDC)/slow/hj_top_$(mode).sdc \
  FLAT_SDC_$(mode)_FF=$(FLAT_SDC)/fast/hj_top_$(mode).sdc)
own-flat-timing:
	python3 scripts/views.py hj_top --sdc-only --corner slow --corner fast --out build/checks/flat_sdc
	FLAT_JOBS=4 $(FLAT_SDCS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The slice's timing views against the boundary arcs of the last flat run
own-liberty:
	python3 scripts/slice_liberty_check.py

# The skew target reads the clock arrivals of the last flat run
own-targets:
	python3 scripts/targets.py

own-bist:
	python3 scripts/bist_netlist_sim.py

own-scan:
	@status=0; \
	python3 scripts/scan_shift_sim.py hj_slice --netlist $(SLICE_FINAL) || status=1; \
	python3 scripts/scan_shift_sim.py hj_top --netlist $(TOP_FINAL) --slice-netlist $(SLICE_FINAL) || status=1; \
	exit $$status

# Each check once more on a damaged input, which it must reject
own-bad-inputs:
	python3 scripts/bad_inputs.py

# Every check runs, in this order, even when an earlier one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks failed:$$failed"; exit 1; fi; \
	echo "own-checks passed"
