BENCH_DIR   := build/bench
BENCH_TOP   := chitwan_dfu_tb
BENCH_BIN   := $(BENCH_DIR)/V$(BENCH_TOP)
BENCH_LOGS  := $(BENCH_DIR)/logs
BENCH_CLOCK := 0.943

# Runs as test[:seed], in the order that design.json lists them.
BENCH_RUNS  := workload bist config tags errors hazards resets stalls macros corners

ICG_MODEL   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL_DIR ?= rtl
BENCH_RTL   := $(BENCH_RTL_DIR)/dfu_pkg.sv $(filter-out %/dfu_pkg.sv,$(sort $(wildcard $(BENCH_RTL_DIR)/*.sv)))
BENCH_SRC   := tb/sram/dfu_sram_fault_pkg.sv $(sort $(wildcard tb/sram/fake*.sv)) \
               model/dfu_ref_model.sv tb/dfu_tb_pkg.sv tb/chitwan_dfu_tb.sv
BENCH_INC   := tb/chitwan_dfu_runs.svh

# The RTL's assertions are compiled in. The first one that fails stops the run with an %Error
# line, so the run fails.
VERILATOR_BENCH := verilator --binary --timing --assert -j $(THREADS) --timescale 1ns/1ps --x-initial unique \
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

# PROBED BENCH
# A development copy of the bench that also reads the top's nets between the crossbar and the tag
# banks, so each fill's retries and tag-line beat are taken from the bank's own answers. The bench
# that sign-off reads must stay on the ports, so the probe is kept as a patch to tb/ and is applied
# to a copy under build/. To change it, edit the copy and diff it against tb/ again.
PROBE_DIR   := build/bench_probe
PROBE_TB    := $(PROBE_DIR)/tb
PROBE_PATCH := tb/probe/bench_probe.patch
PROBE_SRC   := $(patsubst tb/%,$(PROBE_TB)/%,$(BENCH_SRC))
PROBE_BENCH  = BENCH_SRC="$(PROBE_SRC)" BENCH_INC=$(PROBE_TB)/chitwan_dfu_runs.svh \
               VERILATOR_BENCH="$(subst -Itb ,-I$(PROBE_TB) ,$(VERILATOR_BENCH))"

.PHONY: bench-probe bench-probe-bad

$(PROBE_DIR)/tb.done: $(wildcard tb/*.sv tb/*.svh tb/sram/*.sv) $(PROBE_PATCH)
	@rm -rf $(PROBE_TB)
	@mkdir -p $(PROBE_DIR)
	@cp -r tb $(PROBE_TB)
	@patch -s --fuzz=0 -d $(PROBE_DIR) -p1 < $(PROBE_PATCH) || { echo "bench-probe: $(PROBE_PATCH) does not apply to tb/"; exit 1; }
	@touch $@

# The table is the one of make bench, followed by the checks that failed in each run.
bench-probe: $(PROBE_DIR)/tb.done
	@status=0; \
	$(MAKE) --no-print-directory bench BENCH_DIR=$(PROBE_DIR) $(PROBE_BENCH) || status=1; \
	for run in $(BENCH_RUNS); do \
	  printf '%-12s %s\n' "$$run" "$$(grep '^SUMMARY.*check' $(PROBE_DIR)/logs/$$run.log | sed 's/^SUMMARY run=[a-z]* //' | tr '\n' ' ')"; \
	done; \
	exit $$status

# Each bad input is an RTL patch applied to a copy of rtl/, with the run and the probe check that it
# must fail. The bad tag bank finds room in only four of its eight miss-queue entries, one bad
# crossbar flips the low bit of every granted slot, and the other grants resends ahead of first
# lookups. The check must fail more often than on the checkout's RTL in the same run.
PROBE_BAD_DIR := build/bench_probe_bad

# $(1) is the target, $(2) its folder, $(3) the folder of the checkout's logs, $(4) the name of a
# variable with more settings for the bench, $(5) the case, $(6) the run and $(7) the check.
define patch_fails
rm -rf $(2)/$(5); mkdir -p $(2)/$(5); cp -r rtl $(2)/$(5)/rtl; \
patch -s --fuzz=0 -d $(2)/$(5) -p1 < tests/cases/$(5).patch || { echo "$(1): $(5) does not apply to rtl/"; exit 1; }; \
$(MAKE) --no-print-directory bench BENCH_DIR=$(2)/$(5) BENCH_RTL_DIR=$(2)/$(5)/rtl BENCH_RUNS=$(6) \
  $($(4)) > $(2)/$(5)/make.log 2>&1; \
bad=$(2)/$(5)/logs/$(6).log; \
grep -q '^SUMMARY run=$(6) .*errors=' $$bad || { echo "$(1): $(5): the $(6) run did not finish (log $$bad)"; exit 1; }; \
grep '^SUMMARY.*check' $$bad | sed 's/^SUMMARY run=[a-z]* /$(5): /'; \
count=$$(sed -n 's/^SUMMARY run=$(6) check "$(7)" failed \([0-9]*\) times$$/\1/p' $$bad); \
good=$$(sed -n 's/^SUMMARY run=$(6) check "$(7)" failed \([0-9]*\) times$$/\1/p' $(3)/$(6).log); \
[ $${count:-0} -gt $${good:-0} ] || { echo "$(1): $(5): \"$(7)\" fails $${count:-0} times in $(6), $${good:-0} on the checkout's RTL"; exit 1; }; \
echo "$(1): $(5): \"$(7)\" fails $$count times in $(6) against $${good:-0} on the checkout's RTL, as it must"
endef

# $(1) is the case, $(2) the run and $(3) the check.
probe_fails = $(call patch_fails,bench-probe-bad,$(PROBE_BAD_DIR),$(PROBE_DIR)/logs,PROBE_BENCH,$(1),$(2),$(3))

bench-probe-bad: $(PROBE_DIR)/tb.done
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(PROBE_DIR) BENCH_RUNS=workload $(PROBE_BENCH) > /dev/null 2>&1; \
	  grep -q '^SUMMARY run=workload .*errors=' $(PROBE_DIR)/logs/workload.log || \
	  { echo "bench-probe-bad: the workload run on the checkout's RTL did not finish"; exit 1; }
	@$(call probe_fails,bench_probe_bank_queue_four_entries,workload,queue full)
	@$(call probe_fails,bench_probe_lookup_slot_flipped,workload,lookup grant)
	@$(call probe_fails,bench_probe_resend_before_first_lookup,workload,first lookup delay)

# BENCH BAD INPUTS
# RTL patches that the bench's checks must catch: a tag bank that merges two waiters on an entry in
# place of four, one that answers a line's waiters in reverse, a partition whose responses leave
# two edges late, which the lane bound must catch where the lane delays its fills, a tag bank
# that answers the next line's waiters two edges after the last answer of the line before, which the
# bank lane bound must catch, a tag bank that gives a failed line's beat to the neighbouring entry
# when both wait on that line, so one read's waiters are answered from the other's beat, and one
# that answers a lookup meeting its line's beat at once although the line's entry has room, ahead
# of the line's waiters. Each named check must fail more often than on the checkout's RTL in the
# same run.
BENCH_BAD_DIR := build/bench_bad

# $(1) is the case, $(2) the run and $(3) the check.
bench_fails = $(call patch_fails,bench-bad,$(BENCH_BAD_DIR),$(BENCH_LOGS),,$(1),$(2),$(3))

.PHONY: bench-bad
bench-bad: $(BENCH_BIN)
	@$(MAKE) --no-print-directory bench BENCH_RUNS="hazards config resets errors" > /dev/null 2>&1; \
	  for run in hazards config resets errors; do \
	    grep -q "^SUMMARY run=$$run .*errors=" $(BENCH_LOGS)/$$run.log || \
	    { echo "bench-bad: the $$run run on the checkout's RTL did not finish"; exit 1; }; \
	  done
	@$(call bench_fails,bench_bank_two_waiters,hazards,fill latency)
	@$(call bench_fails,bench_bank_answers_reversed,hazards,completion order)
	@$(call bench_fails,bench_partition_response_late,config,lane bound)
	@$(call bench_fails,bench_bank_next_line_late,resets,bank lane bound)
	@$(call bench_fails,bench_bank_error_beats_swapped,errors,fill latency)
	@$(call bench_fails,bench_bank_beat_lookup_answered_at_once,hazards,completion order)

# ASSERTION BAD INPUTS
# RTL patches that the RTL's own assertions must catch. In the first the tracker offers a first fill
# slot in the cycle that its beat lands, so the fill buffer's line select meets a slot written at the
# last edge, and the tracker's pair assertion must stop the workload run. In the second the pick
# ignores a displaced notice, and the displaced-fill assertion must stop the errors run of seed 4,
# where that case occurs. In the third every entry is placed before every other, so the answer
# order holds a cycle as soon as two entries want a token, and the empty-pick assertion must stop
# the workload run. The first failed assertion is the one that counts, since the run stops there.
ASSERT_BAD_DIR := build/bench_assert_bad

# $(1) patch in tests/cases, $(2) run, $(3) the assertion's text in rtl/dfu_miss_tracker.sv
define assert_stops
rm -rf $(ASSERT_BAD_DIR)/$(1); mkdir -p $(ASSERT_BAD_DIR)/$(1); cp -r rtl $(ASSERT_BAD_DIR)/$(1)/rtl; \
patch -s --fuzz=0 -d $(ASSERT_BAD_DIR)/$(1) -p1 < tests/cases/$(1).patch || \
  { echo "bench-assert-bad: $(1) does not apply to rtl/"; exit 1; }; \
line=$$(grep -n -F '$(3)' rtl/dfu_miss_tracker.sv | cut -d: -f1); \
[ -n "$$line" ] || { echo "bench-assert-bad: the assertion of $(1) is missing from rtl/dfu_miss_tracker.sv"; exit 1; }; \
$(MAKE) --no-print-directory bench BENCH_DIR=$(ASSERT_BAD_DIR)/$(1) BENCH_RTL_DIR=$(ASSERT_BAD_DIR)/$(1)/rtl BENCH_RUNS=$(2) \
  > $(ASSERT_BAD_DIR)/$(1)/make.log 2>&1; \
grep -q '^$(2)  *FAIL ' $(ASSERT_BAD_DIR)/$(1)/make.log || \
  { echo "bench-assert-bad: $(1): the $(2) run did not fail (log $(ASSERT_BAD_DIR)/$(1)/make.log)"; exit 1; }; \
first=$$(grep -m 1 'Assertion failed' $(ASSERT_BAD_DIR)/$(1)/logs/$(2).log); \
case "$$first" in \
  *"dfu_miss_tracker.sv:$$line: "*) echo "bench-assert-bad: $(1): the $(2) run stops on dfu_miss_tracker.sv:$$line, as it must";; \
  *) echo "bench-assert-bad: $(1): the run did not stop on dfu_miss_tracker.sv:$$line (log $(ASSERT_BAD_DIR)/$(1)/logs/$(2).log)"; exit 1;; \
esac
endef

.PHONY: bench-assert-bad
bench-assert-bad:
	@$(call assert_stops,bench_assert_first_slot_at_landing,workload,assert (!(|(line_select & checked_before)));)
	@$(call assert_stops,bench_assert_displaced_notice,errors:4,assert (!(advance && displaced) || token_pick == notice_before);)
	@$(call assert_stops,bench_assert_order_cycle,workload,assert (!token_valid || |token_pick);)

# FOUR-STATE RESET SIMULATION
# Icarus from an all-X start. The RTL is elaborated by slang into one flat module a level, since
# Icarus cannot read it; FOUR_STATE_NETLIST="TOP PARTITION" simulates netlists with the kit's cell
# models instead, and FOUR_STATE_PATCH applies an RTL patch to a copy first.
FOUR_STATE_DIR     := build/four_state
FOUR_STATE_NETLIST ?=
FOUR_STATE_PATCH   ?=
CELL_MODEL_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS        := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                      OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
FOUR_STATE_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                      $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
SRAM_MODELS        := tb/sram/dfu_sram_fault_pkg.sv $(sort $(wildcard tb/sram/fake*.sv))

.PHONY: four-state

# The kit gives Verilog models for its R cells only. The L and SL cells have the same function, so
# run-time copies renamed to their suffixes, without the shared primitives, stand in for them.
CELL_COPY_DIR   := build/cells
CELL_COPIES     := $(CELL_COPY_DIR)/L.done $(CELL_COPY_DIR)/SL.done
SEQUENTIAL_CELLS := tb/cells/asap7_sequential.sv

$(CELL_COPY_DIR)/%.done: $(CELL_MODELS) $(SEQUENTIAL_CELLS)
	@mkdir -p $(@D)
	for model in $(CELL_MODELS) $(SEQUENTIAL_CELLS); do \
	  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model > $(@D)/$*_$$(basename $$model); \
	done
	touch $@

four-state: $(if $(FOUR_STATE_NETLIST),$(CELL_COPIES))
	@set -e; mkdir -p $(FOUR_STATE_DIR); \
	rtl_dir=rtl; \
	if [ -n "$(FOUR_STATE_PATCH)" ]; then \
	  rm -rf $(FOUR_STATE_DIR)/rtl; cp -r rtl $(FOUR_STATE_DIR)/rtl; \
	  patch -s -d $(FOUR_STATE_DIR) -p1 < "$(FOUR_STATE_PATCH)"; rtl_dir=$(FOUR_STATE_DIR)/rtl; \
	fi; \
	if [ -n "$(FOUR_STATE_NETLIST)" ]; then \
	  models="$(FOUR_STATE_NETLIST) $(CELL_MODELS) $(foreach vt,L SL,$(addprefix $(CELL_COPY_DIR)/$(vt)_,$(notdir $(CELL_MODELS))))"; \
	else \
	  rtl_files="$$rtl_dir/dfu_pkg.sv $$(ls $$rtl_dir/*.sv | grep -v '/dfu_pkg.sv$$' | tr '\n' ' ')"; \
	  for level in chitwan_dfu dfu_partition; do \
	    blocks=; if [ $$level = chitwan_dfu ]; then blocks=dfu_partition; fi; \
	    LEVEL=$$level BLOCKS=$$blocks OUT=$(FOUR_STATE_DIR)/$$level.v RTL_FILES="$$rtl_files" CELL_LIBS="$(FOUR_STATE_LIBS)" \
	      yosys -q -l $(FOUR_STATE_DIR)/$$level.log -c tb/four_state_rtl.tcl; \
	  done; \
	  models="$(FOUR_STATE_DIR)/chitwan_dfu.v $(FOUR_STATE_DIR)/dfu_partition.v $(CELL_MODELS)"; \
	fi; \
	iverilog -g2012 -o $(FOUR_STATE_DIR)/sim.vvp -s chitwan_dfu_four_state_tb $$models $(SRAM_MODELS) \
	  tb/chitwan_dfu_four_state_tb.sv > $(FOUR_STATE_DIR)/compile.log 2>&1 || { tail -n 20 $(FOUR_STATE_DIR)/compile.log; exit 1; }; \
	vvp -n $(FOUR_STATE_DIR)/sim.vvp > $(FOUR_STATE_DIR)/sim.log 2>&1 || true; \
	grep '^FOUR-STATE' $(FOUR_STATE_DIR)/sim.log || true; \
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log && ! grep -q -e '^FOUR-STATE FAIL' -e '^FOUR-STATE unknown' $(FOUR_STATE_DIR)/sim.log

# GATE-LEVEL BENCH
# One bench run, by default the BIST run, on the netlists of both levels with the kit's models of
# its combinational cells, our models of its sequential cells and the bench's SRAM models. The
# partition netlist supplies the module that the top instantiates.
GATE_MODELS    := $(filter-out %/asap7sc7p5t_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(SEQUENTIAL_CELLS)
GATE_DIR       := build/bench_gate
GATE_TOP       ?= build/chitwan_dfu/1_synth.v
GATE_PARTITION ?= build/dfu_partition/1_synth.v
GATE_RUN       ?= bist
GATE_BIN       := $(GATE_DIR)/V$(BENCH_TOP)

.PHONY: bench-gate

$(GATE_BIN): $(GATE_TOP) $(GATE_PARTITION) $(GATE_MODELS) $(BENCH_SRC) $(BENCH_INC) rtl/dfu_pkg.sv | $(CELL_COPIES)
	@mkdir -p $(GATE_DIR)
	$(VERILATOR_BENCH) --Mdir $(GATE_DIR)/obj_dir -o ../V$(BENCH_TOP) \
	  rtl/dfu_pkg.sv $(GATE_TOP) $(GATE_PARTITION) $(GATE_MODELS) \
	  $(foreach vt,L SL,$(addprefix $(CELL_COPY_DIR)/$(vt)_,$(notdir $(GATE_MODELS)))) \
	  $(BENCH_SRC) > $(GATE_DIR)/build.log 2>&1 || { tail -n 20 $(GATE_DIR)/build.log; exit 1; }

bench-gate: $(GATE_BIN)
	@mkdir -p $(BENCH_LOGS)
	@args="+test=$(firstword $(subst :, ,$(GATE_RUN)))"; \
	seed=$(word 2,$(subst :, ,$(GATE_RUN))); if [ -n "$$seed" ]; then args="$$args +seed=$$seed"; fi; \
	start=$$(date +%s.%N); \
	$(GATE_BIN) $$args +period_ns=$(BENCH_CLOCK) > $(GATE_DIR)/$(GATE_RUN).log 2>&1; \
	end=$$(date +%s.%N); \
	if grep -v '^- ' $(GATE_DIR)/$(GATE_RUN).log | tail -n 1 | grep -qx 'BENCH PASS' && \
	   ! grep -q -e 'BENCH FAIL' -e '^%Error' $(GATE_DIR)/$(GATE_RUN).log; then verdict=PASS; else verdict=FAIL; fi; \
	printf 'gate %-8s %-4s %6.6s s  %s\n' "$(GATE_RUN)" "$$verdict" "$$(awk -v a=$$start -v b=$$end 'BEGIN { print b - a }')" \
	  "$$(grep '^SUMMARY.*check' $(GATE_DIR)/$(GATE_RUN).log | sed 's/^SUMMARY run=[a-z]* //' | tr '\n' ' ')"; \
	test $$verdict = PASS
