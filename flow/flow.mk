# Implementation flow: synthesis with ORFS, then the project's own OpenROAD
# stages. Each target calls flow/run.py, which reruns a stage only when the
# hash of its inputs has changed.

FLOW_THREADS ?= 8
export FLOW_THREADS
FLOW_RUN = python3 flow/run.py

.PHONY: slice-synth slice-floorplan slice-global-place slice-stitch slice-place slice-cts
.PHONY: slice-global-route slice-route slice-final slice-abstract
.PHONY: top-synth top-floorplan top-global-place top-stitch top-place top-cts top-global-route
.PHONY: top-route top-final check-floorplan check-floorplan-top flow-ci top-synth-placed

slice-synth:
	$(FLOW_RUN) hj_slice synth

slice-floorplan:
	$(FLOW_RUN) hj_slice floorplan

slice-global-place:
	$(FLOW_RUN) hj_slice global_place

slice-stitch:
	$(FLOW_RUN) hj_slice stitch

slice-place:
	$(FLOW_RUN) hj_slice place

slice-cts:
	$(FLOW_RUN) hj_slice cts

slice-global-route:
	$(FLOW_RUN) hj_slice global_route

slice-route:
	$(FLOW_RUN) hj_slice route

# Routed database, DEF and GDS
slice-final:
	$(FLOW_RUN) hj_slice final

slice-abstract:
	$(FLOW_RUN) hj_slice abstract

top-synth:
	$(FLOW_RUN) hj_top synth

top-floorplan:
	$(FLOW_RUN) hj_top floorplan

top-global-place:
	$(FLOW_RUN) hj_top global_place

top-stitch:
	$(FLOW_RUN) hj_top stitch

top-place:
	$(FLOW_RUN) hj_top place

top-cts:
	$(FLOW_RUN) hj_top cts

top-global-route:
	$(FLOW_RUN) hj_top global_route

top-route:
	$(FLOW_RUN) hj_top route

top-final:
	$(FLOW_RUN) hj_top final

# The placed slice, then the top's floorplan
check-floorplan: slice-place
	LEVEL=hj_slice DB=build/hj_slice/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top: top-floorplan
	LEVEL=hj_top DB=build/hj_top/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

# CI: the slice through placement, and the top synthesized against views of
# the placed slice; the top's floorplan check needs the routed slice and runs
# with make signoff
flow-ci: check-floorplan

top-synth-placed:
	$(FLOW_RUN) hj_slice placed_views
	HJ_SLICE_VIEWS=placed $(FLOW_RUN) hj_top synth
