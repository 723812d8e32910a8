# Checks of the project's own targets

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_THREADS ?= 4
CHECKS_WORK ?= build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/cmsrx/base
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_PLACED_ODB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_CHAINS ?= build/flow/reports/asap7/cmsrx/base/scan_chains.txt
CHECKS_TREE_ODB ?= $(CHECKS_RESULTS)/4_cts.odb
CHECKS_SPEF ?=
CHECKS_WIRE_RC ?=
CHECKS_RUN ?=
CHECKS_LANE_TABLE ?= runs/lane_clocks.rst

CHECKS_OPENROAD = openroad -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_RTL = $(sort $(wildcard rtl/*.sv))
CHECKS_MODELS = $(sort $(wildcard tb/models/*.sv))
CHECKS_SIM_FILES = $(CHECKS_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: checks check-scan check-reset check-utilization check-clocks check-slvt checks-self-test \
  self-test-scan-swap self-test-scan-rewire self-test-reset self-test-utilization self-test-clocks self-test-slvt

checks: check-scan check-reset check-utilization check-clocks check-slvt

# Shift a pattern through every chain of the placed netlist
check-scan:
	mkdir -p $(CHECKS_WORK)/scan
	CHECK_ODB=$(CHECKS_PLACED_ODB) CHECK_NETLIST=$(CHECKS_WORK)/scan/cmsrx.v $(CHECKS_OPENROAD) checks/write_netlist.tcl
	$(PYTHON) checks/scan_shift.py --netlist $(CHECKS_WORK)/scan/cmsrx.v --chains $(CHECKS_CHAINS) \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(CHECKS_MODELS) --work $(CHECKS_WORK)/scan

# Simulate the RTL out of reset in four states
check-reset:
	$(PYTHON) checks/reset_state.py --top rtl/cmsrx.sv --files $(CHECKS_RTL) $(CHECKS_SIM_FILES) \
	  --work $(CHECKS_WORK)/reset

# Utilization at the floorplan
check-utilization:
	CHECK_ODB=$(CHECKS_FLOORPLAN_ODB) $(CHECKS_OPENROAD) checks/utilization.tcl

# Clock insertion, skew and lane capture at SS and FF, one corner a session
check-clocks:
	mkdir -p $(CHECKS_WORK)/clocks
	rm -f $(CHECKS_WORK)/clocks/lane_SS.rst $(CHECKS_WORK)/clocks/lane_FF.rst
	status=0; for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECKS_TREE_ODB) CHECK_SPEF=$(CHECKS_SPEF) \
	    CHECK_WIRE_RC=$(CHECKS_WIRE_RC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_RUN="$(CHECKS_RUN)" CHECK_CORNER=$$corner \
	    CHECK_SDC=constraints/func.sdc CHECK_TABLE=$(CHECKS_WORK)/clocks/lane_$$corner.rst \
	    $(CHECKS_OPENROAD) checks/clock_tree.tcl || status=1; \
	done; \
	if [ -f $(CHECKS_WORK)/clocks/lane_SS.rst ] && [ -f $(CHECKS_WORK)/clocks/lane_FF.rst ]; then \
	  cat $(CHECKS_WORK)/clocks/lane_SS.rst $(CHECKS_WORK)/clocks/lane_FF.rst > $(CHECKS_LANE_TABLE); \
	  echo "check-clocks: wrote $(CHECKS_LANE_TABLE)"; \
	fi; \
	exit $$status

# SLVT share of the placed instances
check-slvt:
	CHECK_ODB=$(CHECKS_PLACED_ODB) $(CHECKS_OPENROAD) checks/slvt_share.tcl

# Self-test: each check must fail on a bad input built here
# Run a check that must fail, and look for its reason in the log
expect_fail = if $(1) > $(2) 2>&1; then echo "self-test: $(3) passed a bad input"; exit 1; fi; \
  if grep -q '$(4)' $(2); then echo "self-test: $(3) failed as it should: $$(grep -m1 FAIL $(2))"; \
  else echo "self-test: $(3) failed for another reason"; tail -5 $(2); exit 1; fi

checks-self-test: self-test-scan-swap self-test-scan-rewire self-test-reset self-test-utilization self-test-clocks \
  self-test-slvt

self-test-scan-swap self-test-scan-rewire: self-test-scan-%:
	mkdir -p $(CHECKS_WORK)/bad_$*
	CHECK_FAULT=chain_$* CHECK_ODB=$(CHECKS_PLACED_ODB) CHECK_CHAINS=$(CHECKS_CHAINS) \
	  CHECK_OUT=$(CHECKS_WORK)/bad_$*/cmsrx.v $(CHECKS_OPENROAD) checks/break_design.tcl
	@$(call expect_fail,$(PYTHON) checks/scan_shift.py --netlist $(CHECKS_WORK)/bad_$*/cmsrx.v \
	  --chains $(CHECKS_CHAINS) --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models $(CHECKS_MODELS) \
	  --work $(CHECKS_WORK)/bad_$*,$(CHECKS_WORK)/bad_$*/check.log,scan shift with chain_$*,MISS chain 1:)

# Remove the reset of the demodulator ports' output state
self-test-reset:
	rm -rf $(CHECKS_WORK)/bad_reset
	mkdir -p $(CHECKS_WORK)/bad_reset/rtl
	cp $(CHECKS_RTL) $(CHECKS_WORK)/bad_reset/rtl/
	sed -i "/out_full\[slice\] <= 1'b0;/d" $(CHECKS_WORK)/bad_reset/rtl/dmport_skid.sv
	! diff -q rtl/dmport_skid.sv $(CHECKS_WORK)/bad_reset/rtl/dmport_skid.sv > /dev/null
	@$(call expect_fail,$(PYTHON) checks/reset_state.py --top $(CHECKS_WORK)/bad_reset/rtl/cmsrx.sv \
	  --files $(addprefix $(CHECKS_WORK)/bad_reset/,$(CHECKS_RTL)) $(CHECKS_SIM_FILES) \
	  --work $(CHECKS_WORK)/bad_reset/work,$(CHECKS_WORK)/bad_reset/check.log,four-state reset,unknown after reset)

self-test-utilization:
	mkdir -p $(CHECKS_WORK)/bad_core
	CHECK_FAULT=core CHECK_ODB=$(CHECKS_FLOORPLAN_ODB) CHECK_OUT=$(CHECKS_WORK)/bad_core/cmsrx.odb \
	  $(CHECKS_OPENROAD) checks/break_design.tcl
	@$(call expect_fail,CHECK_ODB=$(CHECKS_WORK)/bad_core/cmsrx.odb $(CHECKS_OPENROAD) checks/utilization.tcl,\
	  $(CHECKS_WORK)/bad_core/check.log,utilization,utilization: FAIL)

# A placed database has no clock tree, and the check must refuse it
self-test-clocks:
	mkdir -p $(CHECKS_WORK)/bad_tree
	@$(call expect_fail,FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECKS_PLACED_ODB) CHECK_CORNER=SS \
	  CHECK_SDC=constraints/func.sdc CHECK_TABLE=$(CHECKS_WORK)/bad_tree/lane_SS.rst \
	  $(CHECKS_OPENROAD) checks/clock_tree.tcl,$(CHECKS_WORK)/bad_tree/check.log,clock tree,no built clock tree)

self-test-slvt:
	mkdir -p $(CHECKS_WORK)/bad_slvt
	CHECK_FAULT=slvt CHECK_ODB=$(CHECKS_PLACED_ODB) CHECK_OUT=$(CHECKS_WORK)/bad_slvt/cmsrx.odb \
	  $(CHECKS_OPENROAD) checks/break_design.tcl
	@$(call expect_fail,CHECK_ODB=$(CHECKS_WORK)/bad_slvt/cmsrx.odb $(CHECKS_OPENROAD) checks/slvt_share.tcl,\
	  $(CHECKS_WORK)/bad_slvt/check.log,SLVT share,slvt_share: FAIL)
