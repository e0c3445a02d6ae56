BENCH_DIR   := build/bench
BENCH_TOP   := chitwan_dfu_tb
BENCH_BIN   := $(BENCH_DIR)/V$(BENCH_TOP)
BENCH_LOGS  := $(BENCH_DIR)/logs
BENCH_CLOCK := 0.943

# Runs as test[:seed], in the order that design.json lists them.
BENCH_RUNS  := workload bist config tags errors hazards resets stalls

ICG_MODEL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL_DIR ?= rtl
BENCH_RTL   := $(BENCH_RTL_DIR)/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_SRC   := tb/sram/dfu_sram_fault_pkg.sv $(sort $(wildcard tb/sram/fake*.sv)) \
               model/dfu_ref_model.sv tb/dfu_tb_pkg.sv tb/chitwan_dfu_tb.sv
BENCH_INC   := tb/chitwan_dfu_runs.svh

VERILATOR_BENCH := verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Itb --top-module $(BENCH_TOP)

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_SRC) $(BENCH_INC) tb/tb.mk
	@test -f $(ICG_MODEL) || { echo "missing clock-gate model $(ICG_MODEL)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/obj_dir -o ../V$(BENCH_TOP) \
	  $(BENCH_RTL) $(ICG_MODEL) $(BENCH_SRC)

# A run passes when its last line, before the simulator's own report lines, is BENCH PASS and
# no line says BENCH FAIL or carries an error from the simulator.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_LOGS)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; args="+test=$$test"; \
	  if [ "$$seed" != "$$run" ]; then args="$$args +seed=$$seed"; fi; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_CLOCK) > $(BENCH_LOGS)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if grep -v '^- ' $(BENCH_LOGS)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	     ! grep -q -e 'BENCH FAIL' -e '^%Error' $(BENCH_LOGS)/$$run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-4s %6.6s s  %s\n' "$$run" "$$verdict" "$$(awk -v a=$$start -v b=$$end 'BEGIN { print b - a }')" \
	    "$$(grep '^FIGURE' $(BENCH_LOGS)/$$run.log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; \
	exit $$status

bench-one: $(BENCH_BIN)
	@test -n "$(RUN)" || { echo "usage: make bench-one RUN=test[:seed]"; exit 1; }
	@test=$$(echo $(RUN) | cut -d: -f1); seed=$$(echo $(RUN) | cut -s -d: -f2); \
	args="+test=$$test"; if [ -n "$$seed" ]; then args="$$args +seed=$$seed"; fi; \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_CLOCK)
