# Implementation flow: synthesis with ORFS, then the project's own OpenROAD
# stages. Each target calls flow/run.py, which reruns a stage only when the
# hash of its inputs has changed.

FLOW_THREADS ?= 8
export FLOW_THREADS
FLOW_RUN = python3 flow/run.py

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-abstract
.PHONY: top-synth top-floorplan check-floorplan check-floorplan-top flow-ci

slice-synth:
	$(FLOW_RUN) hj_slice synth

slice-floorplan:
	$(FLOW_RUN) hj_slice floorplan

slice-global-place:
	$(FLOW_RUN) hj_slice global_place

slice-place:
	$(FLOW_RUN) hj_slice place

slice-abstract:
	$(FLOW_RUN) hj_slice abstract

top-synth:
	$(FLOW_RUN) hj_top synth

top-floorplan:
	$(FLOW_RUN) hj_top floorplan

# The placed slice, then the top's floorplan
check-floorplan: slice-place
	LEVEL=hj_slice DB=build/hj_slice/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top: top-floorplan
	LEVEL=hj_top DB=build/hj_top/2_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

flow-ci: check-floorplan check-floorplan-top
