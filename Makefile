# Nidd-CMSRX build

PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

RTL_FILES := $(sort $(wildcard rtl/*.sv))
TB_FILES := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
RUNS := workload throughput core_reset bus_reset lanes backpressure overflow bad_header spread full_scale slow_estimate phase_drift

.PHONY: all cases check-cases check-model bench loop-rtl loop-rtl-probe lint ci ci-checks signoff signoff-function

all: bench

# Regenerate the test cases and compare them with the committed ones
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r -q tests/cases build/cases

check-model:
	$(PYTHON) model/check_model.py

# Own Verilator build of the bench, for quick local runs
build/bench/Vcmsrx_tb: $(RTL_FILES) $(TB_FILES)
	mkdir -p build/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module cmsrx_tb \
	  -Mdir build/bench/obj -o ../Vcmsrx_tb $(RTL_FILES) $(TB_FILES) > build/bench/build.log 2>&1 \
	  || { tail -40 build/bench/build.log; exit 1; }

bench: build/bench/Vcmsrx_tb
	@fail=0; for run in $(RUNS); do \
	  echo "bench run $$run"; \
	  build/bench/Vcmsrx_tb +test=$$run +period_ns=0.9411 > build/bench/$$run.log 2>&1; \
	  if grep -v '^- ' build/bench/$$run.log | tail -1 | grep -q '^BENCH PASS'; then echo "  passed"; \
	  else echo "  FAILED: $$(grep -m1 -E 'BENCH FAIL|%Error|FAIL' build/bench/$$run.log)"; fail=$$((fail+1)); fi; \
	done; echo "$$(( $(words $(RUNS)) - fail )) passed, $$fail failed"; test $$fail -eq 0

# Bench runs beyond the sign-off's twelve
REPAIR_RUNS := throughput adc_pause short_sync close_paths status_trace loop_pause early_unlock queued_estimates \
  queued_streams late_stream strongest_path

.PHONY: bench-repairs
bench-repairs: build/bench/Vcmsrx_tb
	@fail=0; for run in $(REPAIR_RUNS); do \
	  echo "bench run $$run"; \
	  build/bench/Vcmsrx_tb +test=$$run +period_ns=0.9411 > build/bench/$$run.log 2>&1; \
	  if grep -v '^- ' build/bench/$$run.log | tail -1 | grep -q '^BENCH PASS'; then echo "  passed"; \
	  else echo "  FAILED: $$(grep -m1 -E 'BENCH FAIL|%Error|FAIL' build/bench/$$run.log)"; fail=$$((fail+1)); fi; \
	done; echo "$$(( $(words $(REPAIR_RUNS)) - fail )) passed, $$fail failed"; test $$fail -eq 0

# The frequency loop on the RTL over chosen two-path channels (runs/frequency_sweep.rst): the taps that
# showed the release 1.1 fault, and the worst tap of every row of the model's window rank table at its Nsync
LOOP_RTL_CHANNELS = --channel 0.8:-11 --channel 0.8:-13 --channel 0.8:-15 --sweep-table runs/frequency_sweep.rst \
  --table-label "window rank"
loop-rtl: build/bench/Vcmsrx_tb
	mkdir -p build/loop_rtl
	$(PYTHON) scripts/loop_rtl.py $(LOOP_RTL_CHANNELS) --draws 5 --jobs $(THREADS) --work build/loop_rtl \
	  --rst build/loop_rtl/channels.rst --csv build/loop_rtl/frames.csv

# The model's two worst noisy channels with 50 noise draws at each offset
loop-rtl-probe: build/bench/Vcmsrx_tb
	mkdir -p build/loop_rtl_probe
	$(PYTHON) scripts/loop_rtl.py --channel 0.9:28 --channel 0.9:14 --draws 50 --jobs $(THREADS) \
	  --work build/loop_rtl_probe --rst build/loop_rtl_probe/channels.rst --csv build/loop_rtl_probe/frames.csv

# The CORDIC's angle against an exact arctangent, over every first half of 256 or more, in its own bench
.PHONY: check-cordic check-cordic-self-test
build/cordic/Vfreq_cordic_tb: rtl/freq_cordic.sv tb/freq_cordic_tb.sv
	mkdir -p build/cordic
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module freq_cordic_tb \
	  -Mdir build/cordic/obj -o ../Vfreq_cordic_tb rtl/freq_cordic.sv tb/freq_cordic_tb.sv > build/cordic/build.log 2>&1 \
	  || { tail -40 build/cordic/build.log; exit 1; }

check-cordic: build/cordic/Vfreq_cordic_tb
	timeout 1800 build/cordic/Vfreq_cordic_tb > build/cordic/run.log 2>&1; \
	  grep -E '^- (radius|every|[0-9])|BENCH' build/cordic/run.log; \
	  grep -v '^- ' build/cordic/run.log | tail -1 | grep -q '^BENCH PASS' \
	  || { echo "check-cordic: FAIL, $$(grep -m1 -E 'BENCH FAIL|%Error' build/cordic/run.log)"; exit 1; }

# Both checks of the CORDIC, each seen to fail on one damaged copy of it in build/cordic_self: in the first
# flipped sum of each stage (flipped_y[0]), the term y >> (2 SHIFT + 1) taken as y >> (2 SHIFT - 1). The
# angle bench must fail within its first bands, and make loop-rtl's frames on a cmsrx bench built with the
# copy must end beyond a FREQ_WORD bound at the ports.
CORDIC_SELF = build/cordic_self
check-cordic-self-test:
	mkdir -p $(CORDIC_SELF)/rtl $(CORDIC_SELF)/cordic $(CORDIC_SELF)/bench
	sed '/assign flipped_y\[0\]/s/(2 \* SHIFT + 1)/(2 * SHIFT - 1)/' rtl/freq_cordic.sv > $(CORDIC_SELF)/rtl/freq_cordic.sv
	test "$$(diff rtl/freq_cordic.sv $(CORDIC_SELF)/rtl/freq_cordic.sv | grep -c '^>')" -eq 1
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --top-module freq_cordic_tb \
	  -Mdir $(CORDIC_SELF)/cordic/obj -o ../Vfreq_cordic_tb $(CORDIC_SELF)/rtl/freq_cordic.sv tb/freq_cordic_tb.sv \
	  > $(CORDIC_SELF)/cordic/build.log 2>&1 || { tail -40 $(CORDIC_SELF)/cordic/build.log; exit 1; }
	timeout 600 $(CORDIC_SELF)/cordic/Vfreq_cordic_tb +exhaustive_to=1024 > $(CORDIC_SELF)/cordic/run.log 2>&1; \
	  grep -v '^- ' $(CORDIC_SELF)/cordic/run.log | tail -1 | grep '^BENCH FAIL' \
	  || { echo "check-cordic-self-test: the angle bench did not fail on the damaged CORDIC"; exit 1; }
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module cmsrx_tb -Mdir $(CORDIC_SELF)/bench/obj \
	  -o ../Vcmsrx_tb $(filter-out rtl/freq_cordic.sv,$(RTL_FILES)) $(CORDIC_SELF)/rtl/freq_cordic.sv $(TB_FILES) \
	  > $(CORDIC_SELF)/bench/build.log 2>&1 || { tail -40 $(CORDIC_SELF)/bench/build.log; exit 1; }
	mkdir -p $(CORDIC_SELF)/loop_rtl
	! $(PYTHON) scripts/loop_rtl.py $(LOOP_RTL_CHANNELS) --draws 5 --jobs $(THREADS) --bench $(CORDIC_SELF)/bench/Vcmsrx_tb \
	  --work $(CORDIC_SELF)/loop_rtl > $(CORDIC_SELF)/loop_rtl/run.log 2>&1 \
	  || { echo "check-cordic-self-test: make loop-rtl's frames did not fail on the damaged CORDIC"; exit 1; }
	grep -E '^loop_rtl: [0-9]+ frames;.* [1-9][0-9]* frames beyond a FREQ_WORD bound' $(CORDIC_SELF)/loop_rtl/run.log \
	  || { echo "check-cordic-self-test: make loop-rtl's frames failed, but on no FREQ_WORD bound"; exit 1; }
	@echo "check-cordic-self-test: PASS, both checks fail on the damaged CORDIC"

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module cmsrx $(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/models/*.sv)

signoff-function:
	$(SIGNOFF) run signoff/cmsrx.toml --only lock,design,bench,mutants

# The status bundle crossing alone, under Icarus Verilog for its four-state starts
STATUS_SYNC_FILES := tb/regs_status_sync_tb.sv rtl/regs_status_sync.sv rtl/reset_sync.sv rtl/synchronizer.sv \
  rtl/regs_file.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: check-status-sync
check-status-sync:
	mkdir -p build/status_sync
	iverilog -g2012 -s regs_status_sync_tb -o build/status_sync/regs_status_sync_tb.vvp $(STATUS_SYNC_FILES) \
	  > build/status_sync/build.log 2>&1 || { cat build/status_sync/build.log; exit 1; }
	timeout 1800 vvp -n build/status_sync/regs_status_sync_tb.vvp +seed=1 2>&1 | tee build/status_sync/run.log
	@tail -1 build/status_sync/run.log | grep -q '^BENCH PASS' \
	  || { echo "check-status-sync: FAIL, $$(tail -1 build/status_sync/run.log)"; exit 1; }

-include flow/flow.mk
-include flow/views.mk
include checks/checks.mk

# Rebuild everything from the committed files to GDS, then run sign-off and the own checks
FINAL_RESULTS = build/flow/results/asap7/cmsrx/base
# The own checks, the views and their readback, and the sign-off all run,
# and a miss in any of them fails the target at the end. The views come
# before the sign-off, which holds the committed abstract equal to the built.
signoff:
	$(MAKE) flow-place flow-cts flow-grt flow-route flow-final FLOW_CORES=$(THREADS)
	status=0; \
	$(MAKE) -k checks CHECKS_PLACED_ODB=$(FINAL_RESULTS)/6_final.odb CHECKS_TREE_ODB=$(FINAL_RESULTS)/6_final.odb \
	  CHECKS_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	$(MAKE) views VIEWS_THREADS=$(THREADS) || status=1; \
	$(MAKE) check-views VIEWS_THREADS=$(THREADS) || status=1; \
	$(SIGNOFF) run signoff/cmsrx.toml -j $(THREADS) --record || status=1; \
	exit $$status

# The checks that CI runs, from a clean build folder
ci-checks:
	bash scripts/ci.sh

ci:
	bash .ci/run
