# Physical design flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
FLOW_PYTHON ?= python3
FLOW_OPENROAD ?= openroad
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cmsrx/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cmsrx/base
FLOW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(addprefix $(FLOW_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

.PHONY: flow-synth flow-scan-swap flow-outline flow-floorplan flow-gp flow-place flow-dp flow-check flow-timing flow-picture flow-picture-units

# Synthesize
flow-synth:
	$(ORFS) synth

# Size the outline from the synthesized netlist
flow-outline: flow-synth
	$(FLOW_PYTHON) flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --lef $(FLOW_LEFS) --out $(or $(OUTLINE_FILE),flow/outline.mk)

# Swap the flops for scan flops in the synthesized database
flow-scan-swap:
	$(ORFS) synth
	FLOW_RESULTS=$(FLOW_RESULTS) $(FLOW_OPENROAD) -exit -no_splash flow/scan_swap.tcl

# Run through the floorplan and power grid
# The steps are named one by one, so that the flow does not synthesize again
# over the swapped database.
FLOW_FLOORPLAN_STEPS = do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
FLOW_GP_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_DP_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

flow-floorplan: flow-scan-swap
	$(ORFS) $(FLOW_FLOORPLAN_STEPS)

# Run through global placement, with the chains stitched
flow-gp: flow-floorplan
	$(ORFS) $(FLOW_GP_STEPS)

# Run through detailed placement
flow-place: flow-gp
	$(ORFS) $(FLOW_DP_STEPS)

# Restart from the saved global placement
flow-dp:
	$(ORFS) $(FLOW_DP_STEPS)

# Hold the placed design to the floorplan and scan targets
FLOW_CHECK_ODB ?= 3_3_place_gp.odb
flow-check:
	CHECK_VIEW=floorplan $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=check_floorplan
	CHECK_VIEW=placed CHECK_ODB=$(FLOW_CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  RUN_LOG_NAME_STEM=check_placed
	$(FLOW_PYTHON) flow/check_floorplan.py --floorplan $(FLOW_REPORTS)/floorplan.def \
	  --placed $(FLOW_REPORTS)/placed.def --domains $(FLOW_REPORTS)/flop_domains.txt \
	  $(if $(filter 3_3_place_gp.odb,$(FLOW_CHECK_ODB)),,--legalized) \
	  --config flow/config.mk --outline $(or $(OUTLINE_FILE),flow/outline.mk) --pin-order flow/pin_order.txt \
	  --lef $(FLOW_LEFS)

# Report the worst setup paths of the placed design
flow-timing:
	CHECK_ODB=$(FLOW_CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing

# Draw the placed design
flow-picture:
	$(FLOW_KLAYOUT_PYTHON) flow/picture.py --def $(FLOW_REPORTS)/placed.def --out $(FLOW_REPORTS)/placed.png \
	  --lef $(FLOW_LEFS)

# Draw the placed design with each cell coloured by its unit
flow-picture-units:
	$(FLOW_KLAYOUT_PYTHON) flow/picture.py --units --def $(FLOW_REPORTS)/placed.def --out $(FLOW_REPORTS)/placed_units.png \
	  --lef $(FLOW_LEFS)

# Stages after placement, each from the previous saved database
# The stock metrics trace paths from every input, and test_mode selects the
# clocks ahead of the port delays' reference pins, so stage_report.tcl
# replaces them.
ORFS_LATE = $(ORFS) SKIP_REPORT_METRICS=1

.PHONY: flow-cts flow-grt flow-route flow-final flow-report flow-picture-routed flow-route-summary

# Build the clock trees and repair timing against them, then balance
# scan_clk across the domains and repair hold in shift
flow-cts:
	$(ORFS_LATE) do-4_1_cts
	rm -f $(FLOW_RESULTS)/4_2_shift_hold.odb
	SHIFT_INPUT_ODB=4_1_cts.odb SHIFT_OUTPUT_ODB=4_2_shift_hold.odb CMSRX_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(ORFS_LATE) do-4_cts
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb

# Route globally, with repair on the routed parasitics and antenna repair,
# then repair hold in shift on the routed parasitics
flow-grt:
	$(ORFS_LATE) do-5_1_grt
	rm -f $(FLOW_RESULTS)/5_1_grt_shift_hold.odb
	SHIFT_STAGE=grt SHIFT_INPUT_ODB=5_1_grt.odb SHIFT_OUTPUT_ODB=5_1_grt_shift_hold.odb \
	  CMSRX_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift_hold
	cp $(FLOW_RESULTS)/5_1_grt_shift_hold.odb $(FLOW_RESULTS)/5_1_grt.odb

# Route in detail and fill the rows
flow-route:
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Take the routed and filled database, give every instance and port net a
# name of its own and tie the late cells' supplies, set the last margins by
# the ECO stage, then write the final database, extract and stream the GDS
flow-final:
	$(ORFS_LATE) do-5_route
	FINAL_ODB=$(FLOW_RESULTS)/5_route.odb $(FLOW_OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/final_names.tcl
	$(MAKE) --no-print-directory flow-eco
	$(ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_LATE) do-gds

# ECO on the routed database: threshold-voltage swaps against extracted
# parasitics (flow/eco.tcl), one phase a session. The named database is kept
# as 5_4_pre_eco.odb, and the result replaces 5_route.odb.
# Targets: func setup at SS 30 ps, above the 26.8 ps that the design had
# before the scan, shift-hold and lane-clock changes; hold 8 ps at every
# corner in both modes, twice the 4.1 ps of release 1.0.
ECO_SETUP_TARGET ?= 30
ECO_HOLD_TARGET ?= 8
ECO_MAX_SWAPS ?= 600
ECO_ENV = CMSRX_FLOW=$(CURDIR)/flow ECO_SPEF=$(FLOW_RESULTS)/5_4_eco.spef ECO_TABLE_DIR=$(FLOW_REPORTS) \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_MAX_SWAPS=$(ECO_MAX_SWAPS)
ECO_RUN = $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

.PHONY: flow-eco
flow-eco:
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_pre_eco.odb
	rm -f $(FLOW_RESULTS)/5_4_eco_func.odb $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.spef \
	  $(FLOW_REPORTS)/shift_hold.txt $(FLOW_REPORTS)/func_setup.txt
	$(ECO_ENV) ECO_PHASE=extract ECO_INPUT_ODB=5_4_pre_eco.odb ECO_SDC=$(CURDIR)/constraints/shift.sdc \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO_ENV) ECO_PHASE=func ECO_INPUT_ODB=5_4_pre_eco.odb ECO_OUTPUT_ODB=5_4_eco_func.odb \
	  ECO_SDC=$(CURDIR)/constraints/func.sdc $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_func
	$(ECO_ENV) ECO_PHASE=shift ECO_INPUT_ODB=5_4_eco_func.odb ECO_OUTPUT_ODB=5_4_eco.odb \
	  ECO_SDC=$(CURDIR)/constraints/shift.sdc $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_shift
	for mode in func shift; do \
	  $(ECO_ENV) ECO_PHASE=report ECO_MODE=$$mode ECO_INPUT_ODB=5_4_eco.odb \
	    ECO_SDC=$(CURDIR)/constraints/$$mode.sdc $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_report_$$mode || exit 1; \
	done
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	cd $(FLOW_WORK)/logs/asap7/cmsrx/base && grep -h "^eco: " 5_4_eco_extract.log 5_4_eco_func.log 5_4_eco_shift.log \
	  5_4_eco_report_func.log 5_4_eco_report_shift.log | grep -v "^eco:   try"
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb

# Report a saved stage at each corner, one corner to a session
FLOW_STAGE ?= cts
FLOW_STAGE_cts = 4_cts.odb 4_cts.sdc placement
FLOW_STAGE_grt = 5_1_grt.odb 5_1_grt.sdc global_routing
FLOW_STAGE_final = 6_final.odb 6_final.sdc spef
FLOW_STAGE_SETTINGS = $(or $(FLOW_STAGE_$(FLOW_STAGE)),$(error unknown FLOW_STAGE $(FLOW_STAGE)))

FLOW_REPORT_MODES ?= func shift
flow-report:
	for mode in $(FLOW_REPORT_MODES); do for corner in slow fast; do \
	  REPORT_ODB=$(word 1,$(FLOW_STAGE_SETTINGS)) REPORT_SDC=$(word 2,$(FLOW_STAGE_SETTINGS)) \
	  REPORT_PARASITICS=$(word 3,$(FLOW_STAGE_SETTINGS)) REPORT_MODE=$$mode CMSRX_SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
	  $(ORFS_LATE) run CORNERS=$$corner \
	  RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=report_$(FLOW_STAGE)_$${mode}_$$corner || exit 1; \
	done; done
	grep -h "^figure\|^lane" $(FLOW_WORK)/logs/asap7/cmsrx/base/report_$(FLOW_STAGE)_*.log \
	  > $(FLOW_REPORTS)/$(FLOW_STAGE)_figures.txt
	cat $(FLOW_REPORTS)/$(FLOW_STAGE)_figures.txt

# Draw the routed design
flow-picture-routed:
	$(FLOW_KLAYOUT_PYTHON) flow/picture.py --routing --def $(FLOW_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS) --out $(FLOW_REPORTS)/routed.png

# Summarize global-route overflow, router violations and antennas from the logs
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/cmsrx/base
flow-route-summary:
	@echo "global route, $(FLOW_LOGS)/5_1_grt.log"
	@grep -A12 "Final congestion report" $(FLOW_LOGS)/5_1_grt.log | grep -E "^(Layer|M[0-9]|Total)"
	@grep -h "ANT-0002\|ANT-0001" $(FLOW_LOGS)/5_1_grt.log | tail -2
	@echo "detailed route, $(FLOW_LOGS)/5_2_route.log"
	@grep "Number of violations" $(FLOW_LOGS)/5_2_route.log | tail -1
	@grep -h "ANT-0002\|ANT-0001" $(FLOW_LOGS)/5_2_route.log | tail -2

# Cut a released final database down to the frozen start of the next release
# (outline, rows, pins and macros), for the sign-off's [frozen] section
RELEASE_START ?= signoff/release_1_1_start.def
.PHONY: flow-release-start
flow-release-start:
	@test -n "$(RELEASE_ODB)" || { echo "flow-release-start: set RELEASE_ODB to the released 6_final.odb"; exit 1; }
	RELEASE_ODB=$(RELEASE_ODB) RELEASE_START=$(RELEASE_START) $(FLOW_OPENROAD) -exit -no_splash flow/release_start.tcl
