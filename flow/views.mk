# Hand-off views of cmsrx

FLOW_HOME ?= /opt/orfs/flow
VIEWS_THREADS ?= 4
VIEWS_RESULTS ?= build/flow/results/asap7/cmsrx/base
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_DIR ?= build/views
VIEWS_PARASITICS ?= extracted
VIEWS_CORNERS ?= SS FF

# ASAP7 has one set of extraction rules, so both corners are extracted alike.
VIEWS_RCX ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_OPENROAD = openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CMSRX_FLOW=$(CURDIR)/flow \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS)

.PHONY: views views-gds views-timing views-abstract check-views check-views-self-test \
  self-test-views-lef self-test-views-liberty

views: views-gds views-timing views-abstract

# Copy the GDS
views-gds:
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: $(VIEWS_GDS) is missing"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/cmsrx.gds

# Write the SPEF and the timing views of each corner, one corner a session
views-timing:
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_RCX=$(VIEWS_RCX) VIEWS_FUNC_SDC=constraints/func.sdc \
	    $(VIEWS_OPENROAD) flow/views_timing.tcl || exit 1; \
	done

# Write the mode constraints, then the abstract and the netlists
# The constraints take their reference registers from both corners' SPEF.
views-abstract:
	@test -f $(VIEWS_ODB) || { echo "views: $(VIEWS_ODB) is missing"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	for mode in shift func; do \
	  $(VIEWS_ENV) VIEWS_MODE=$$mode VIEWS_SDC=constraints/$$mode.sdc $(VIEWS_OPENROAD) flow/views_abstract.tcl || exit 1; \
	done

# Read the views back against the flat netlist, one corner and phase a session
# The model phase runs even after misses in the flat one, which still writes
# the flat figures, and the corner then fails.
VIEWS_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_CHECK_PIN_ORDER=flow/pin_order.txt VIEWS_CHECK_OUTLINE=flow/outline.mk
views_readback = status=0; for phase in flat model; do \
	  $(VIEWS_CHECK_ENV) VIEWS_CHECK_DIR=$(1) VIEWS_CHECK_WORK=$(1)/readback VIEWS_CHECK_PHASE=$$phase \
	    VIEWS_CHECK_CORNER=$(2) $(VIEWS_OPENROAD) checks/views_readback.tcl || status=1; \
	done; exit $$status

check-views:
	status=0; for corner in $(VIEWS_CORNERS); do \
	  ( $(call views_readback,$(VIEWS_DIR),$$corner) ) || status=1; \
	done; \
	exit $$status

# Self-test: the readback must fail on a damaged copy of the views
VIEWS_SELF_TEST ?= build/views-self-test
VIEWS_SELF_TEST_FILES = cmsrx.lef cmsrx.v cmsrx_SS.spef cmsrx_func_model.sdc cmsrx_SS.lib cmsrx_SS_min.lib

# Copy the views, run a damage command on the copy, check that it changed
# the file, and expect the readback to fail for the damage's reason
views_damaged = rm -rf $(VIEWS_SELF_TEST)/$(1); mkdir -p $(VIEWS_SELF_TEST)/$(1); \
	for file in $(VIEWS_SELF_TEST_FILES); do cp $(VIEWS_DIR)/$$file $(VIEWS_SELF_TEST)/$(1)/ || exit 1; done; \
	$(3) < $(VIEWS_DIR)/$(2) > $(VIEWS_SELF_TEST)/$(1)/$(2); \
	if cmp -s $(VIEWS_DIR)/$(2) $(VIEWS_SELF_TEST)/$(1)/$(2); then echo "check-views-self-test: the damage left $(2) unchanged"; exit 1; fi; \
	if ( $(call views_readback,$(VIEWS_SELF_TEST)/$(1),SS) ) > $(VIEWS_SELF_TEST)/$(1)/check.log 2>&1; then \
	  echo "check-views-self-test: the readback passed $(5)"; exit 1; fi; \
	if grep -q '$(4)' $(VIEWS_SELF_TEST)/$(1)/check.log; then \
	  echo "check-views-self-test: the readback failed on $(5), as it should:"; \
	  grep -m1 '$(4)' $(VIEWS_SELF_TEST)/$(1)/check.log; grep 'views_readback: FAIL' $(VIEWS_SELF_TEST)/$(1)/check.log; \
	else echo "check-views-self-test: the readback failed on $(5) for another reason"; \
	  tail -5 $(VIEWS_SELF_TEST)/$(1)/check.log; exit 1; fi

check-views-self-test: self-test-views-lef self-test-views-liberty

# Remove the pin of dm_hdr_ready from the LEF
VIEWS_DROP_PIN = awk '/^  PIN dm_hdr_ready$$/ { skip = 1 } !skip { print } /^  END dm_hdr_ready$$/ { skip = 0 }'
self-test-views-lef:
	@$(call views_damaged,lef,cmsrx.lef,$(VIEWS_DROP_PIN),MISS every port has a LEF pin,a LEF without the pin of dm_hdr_ready)

# Add 25 ps to the setup arc of lane_i_data[0]
VIEWS_LATER_SETUP = awk -F '"' '/^    pin\("lane_i_data\[0\]"\) \{$$/ { pin = 1 } pin && /timing_type : setup_rising;/ { setup = 1 } \
  pin && setup && !done && /^          values\("/ { printf "          values(\"%.5f\");\n", $$2 + 25; done = 1; next } { print }'
self-test-views-liberty:
	@$(call views_damaged,liberty,cmsrx_SS.lib,$(VIEWS_LATER_SETUP),differs: lane_i_data\[0\] setup: flat,a Liberty view with the setup of lane_i_data[0] 25 ps later)
