CHECK_DIR   = build/check
CHECK_LINES = ^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$

.PHONY: check-floorplan check-flat-timing check-scan-shift check-ir-sum check-selftest \
        check-floorplan-bad check-flat-timing-bad check-scan-shift-bad check-ir-sum-bad check-overflow-bad

# VERDICTS
# Each follows the command that wrote the log $(1), with $(2) naming the check. A log without the
# closing count line means the check crashed, which fails like any other finding.
define check_passes
status=$$?; \
grep -E '$(CHECK_LINES)' $(1); \
if [ $$status -ne 0 ] || ! tail -n 1 $(1) | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
  tail -n 1 $(1) | grep -Eq '$(CHECK_LINES)' || tail -n 5 $(1); \
  echo "$(2) fails (log $(1))"; \
  exit 1; \
fi
endef

# On a bad input the check must finish, exit with an error and fail each of the items $(3).
define check_fails
status=$$?; \
grep -E '$(CHECK_LINES)' $(1); \
tail -n 1 $(1) | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
  { echo "$(2): the check did not finish (log $(1))"; exit 1; }; \
[ $$status -ne 0 ] || { echo "$(2): the check exits 0 on the bad input"; exit 1; }; \
for item in $(3); do \
  grep -q "^FAIL $$item " $(1) || { echo "$(2): $$item does not fail on the bad input"; exit 1; }; \
done; \
echo "$(2): $(3) fail on the bad input, as they must"
endef

# FLOORPLAN AND CELL TARGETS
CHECK_DATABASE  = build/$(LEVEL)/4_place.odb
CHECK_BAD_ITEMS = utilization macro_data_lo pin_sides keep_out scan_chains slvt_share

check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$(LEVEL) DATABASE=$(CHECK_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/$(LEVEL).log 2>&1; \
	  $(call check_passes,$(CHECK_DIR)/$(LEVEL).log,check-floorplan: $(LEVEL))

# The bad partition has its west data macro at R0, a core pin on the north edge, a cell in the tag
# macro's keep-out, one scan input cut, half its RVT cells in SLVT, and logic cut to 50% of the core
# with fill and decap on every free site, and each of these must fail its item.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DATABASE=build/dfu_partition/4_place.odb BAD_DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb \
	  $(OPENROAD) -log $(CHECK_DIR)/dfu_partition_bad_make.log tests/cases/floorplan_bad.tcl > /dev/null
	@LEVEL=dfu_partition DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/dfu_partition_bad.log 2>&1; \
	  $(call check_fails,$(CHECK_DIR)/dfu_partition_bad.log,check-floorplan-bad,$(CHECK_BAD_ITEMS))

# FLAT TIMING
# The final netlists and parasitics of both levels, as a full sign-off run of each leaves them; % in
# a SPEF path stands for sign-off's name of the corner (SS for slow, FF for fast). With both SPEF
# variables empty the run is a dry run, which fails.
FLAT_DIR               = $(CHECK_DIR)/flat_timing
FLAT_MODES             = func mbist shift
FLAT_CORNERS           = slow fast
FLAT_TOP_NETLIST      ?= build/signoff/chitwan_dfu/layout/final.v
FLAT_PARTITION_NETLIST ?= build/signoff/dfu_partition/layout/final.v
FLAT_TOP_SPEF         ?= build/signoff/chitwan_dfu/parasitics/%.spef
FLAT_PARTITION_SPEF   ?= build/signoff/dfu_partition/parasitics/%.spef
FLAT_LIBS_slow         = $(SLOW_LIBS)
FLAT_LIBS_fast         = $(FAST_LIBS)

# One session for each mode and corner, since several corners in one session mix their latencies.
# $(1) is the log, $(2) the partition netlist and $(3) the modes.
define flat_timing
status=0; \
for mode in $(3); do \
  for corner in $(FLAT_CORNERS); do \
    libs="$(FLAT_LIBS_slow)"; spef=SS; [ $$corner = fast ] && { libs="$(FLAT_LIBS_fast)"; spef=FF; }; \
    MODE=$$mode CORNER=$$corner LIBERTY="$$libs" SDC=constraints/chitwan_dfu/$$mode.sdc \
      TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(2) \
      TOP_SPEF=$(subst %,$$spef,$(FLAT_TOP_SPEF)) PARTITION_SPEF=$(subst %,$$spef,$(FLAT_PARTITION_SPEF)) \
      sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
    tail -n 1 $(FLAT_DIR)/$${mode}_$$corner.log | grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' || \
      echo "FAIL session/$$mode/$$corner the session did not finish (log $(FLAT_DIR)/$${mode}_$$corner.log)"; \
    grep -E '^(PASS|FAIL) ' $(FLAT_DIR)/$${mode}_$$corner.log; \
  done; \
done > $(1); \
echo "$$(grep -c '^PASS ' $(1)) passed, $$(grep -c '^FAIL ' $(1)) failed" >> $(1); \
test $$status -eq 0
endef

check-flat-timing: | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_timing,$(FLAT_DIR)/flat_timing.log,$(FLAT_PARTITION_NETLIST),$(FLAT_MODES)); \
	  $(call check_passes,$(FLAT_DIR)/flat_timing.log,check-flat-timing)

# The bad partition netlist, made from the synthesized one, has 80 buffers added between a register
# and a spine output. Flat timing of it with the synthesized top, a dry run, must fail setup on the
# path from that register in a partition copy. A missing SPEF must fail the parasitics, and so must the
# partition's SPEF read at the top, whose nets the top does not have.
FLAT_BAD_DIR = $(CHECK_DIR)/flat_timing_bad

check-flat-timing-bad: | $(SLOW_LIBS) $(FAST_LIBS)
	@mkdir -p $(FLAT_BAD_DIR)
	@LIBERTY="$(SLOW_LIBS)" NETLIST=build/dfu_partition/1_synth.v BAD_NETLIST=$(FLAT_BAD_DIR)/dfu_partition.v \
	  sta -no_init -exit tests/cases/flat_timing_bad.tcl > $(FLAT_BAD_DIR)/make.log 2>&1 && \
	  grep -q '^delayed register ' $(FLAT_BAD_DIR)/make.log || \
	  { tail -n 5 $(FLAT_BAD_DIR)/make.log; echo "check-flat-timing-bad: the bad netlist was not written"; exit 1; }
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(FLAT_BAD_DIR) FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_TOP_NETLIST=build/chitwan_dfu/1_synth.v FLAT_PARTITION_NETLIST=$(FLAT_BAD_DIR)/dfu_partition.v \
	  FLAT_TOP_SPEF= FLAT_PARTITION_SPEF= > /dev/null 2>&1; \
	  $(call check_fails,$(FLAT_BAD_DIR)/flat_timing.log,check-flat-timing-bad,setup/func/slow); \
	  register=$$(sed -n 's/^delayed register //p' $(FLAT_BAD_DIR)/make.log); \
	  grep '^FAIL setup/func/slow ' $(FLAT_BAD_DIR)/flat_timing.log | grep -qF " worst from u_part" && \
	  grep '^FAIL setup/func/slow ' $(FLAT_BAD_DIR)/flat_timing.log | grep -qF "/$$register/" || \
	    { echo "check-flat-timing-bad: the worst setup path does not start at $$register in a partition"; exit 1; }
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/missing FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_TOP_SPEF=$(FLAT_BAD_DIR)/none.spef > /dev/null 2>&1; \
	  $(call check_fails,$(FLAT_BAD_DIR)/missing/flat_timing.log,check-flat-timing-bad,parasitics/func/fast)
	@$(MAKE) --no-print-directory check-flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/wrong FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_TOP_SPEF=$(FLAT_PARTITION_SPEF) > /dev/null 2>&1; \
	  $(call check_fails,$(FLAT_BAD_DIR)/wrong/flat_timing.log,check-flat-timing-bad,parasitics/func/fast)

# SCAN SHIFT SIMULATION
# Icarus reads the ASAP7 cell models in place and the bench's SRAM models. The netlists are written
# from the placed databases, where the chains are stitched.
SCAN_DIR                 = $(CHECK_DIR)/scan
SCAN_PARTITION_DATABASE ?= build/dfu_partition/4_place.odb
SCAN_TOP_DATABASE       ?= build/chitwan_dfu/4_place.odb
SCAN_MODELS = $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020, \
                $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_SRAMS  = tb/sram/dfu_sram_fault_pkg.sv $(sort $(wildcard tb/sram/fake*.sv))

# $(1) is the level and $(2) its database.
define scan_netlist
LEVEL=$(1) DATABASE=$(2) SCAN_DIR=$(SCAN_DIR) $(OPENROAD) scripts/scan_netlist.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1; \
  $(call check_passes,$(SCAN_DIR)/$(1)_netlist.log,check-scan-shift: the netlist of $(1))
endef

check-scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(call scan_netlist,dfu_partition,$(SCAN_PARTITION_DATABASE))
	@if [ $(LEVEL) = chitwan_dfu ]; then $(call scan_netlist,chitwan_dfu,$(SCAN_TOP_DATABASE)); fi
	@iverilog -g2012 -o $(SCAN_DIR)/$(LEVEL).vvp -I $(SCAN_DIR) -s scan_shift_tb $(if $(filter chitwan_dfu,$(LEVEL)),-DTOP_LEVEL) \
	  scripts/scan_shift_cells.v $(SCAN_MODELS) $(SCAN_SRAMS) $(SCAN_DIR)/dfu_partition_sim.v \
	  $(if $(filter chitwan_dfu,$(LEVEL)),$(SCAN_DIR)/chitwan_dfu_sim.v) scripts/scan_shift_tb.sv \
	  > $(SCAN_DIR)/$(LEVEL)_compile.log 2>&1 || \
	  { grep -v 'sorry: ifnone' $(SCAN_DIR)/$(LEVEL)_compile.log | tail -n 5; echo "check-scan-shift: the bench does not compile"; exit 1; }
	@vvp -n $(SCAN_DIR)/$(LEVEL).vvp > $(SCAN_DIR)/$(LEVEL).log 2>&1; \
	  $(call check_passes,$(SCAN_DIR)/$(LEVEL).log,check-scan-shift: $(LEVEL))

# The bad partition skips one flop of chain 2 and ties a flop of chain 5 to 0 in mid-chain.
check-scan-shift-bad:
	@mkdir -p $(CHECK_DIR)/scan_bad
	GOOD_DATABASE=$(SCAN_PARTITION_DATABASE) BAD_DATABASE=$(CHECK_DIR)/scan_bad/dfu_partition.odb \
	  $(OPENROAD) -log $(CHECK_DIR)/scan_bad/make.log tests/cases/scan_shift_bad.tcl > /dev/null
	@$(MAKE) --no-print-directory check-scan-shift LEVEL=dfu_partition SCAN_DIR=$(CHECK_DIR)/scan_bad \
	  SCAN_PARTITION_DATABASE=$(CHECK_DIR)/scan_bad/dfu_partition.odb > /dev/null 2>&1; \
	  $(call check_fails,$(CHECK_DIR)/scan_bad/dfu_partition.log,check-scan-shift-bad,chain/5 flops/dfu_partition)

# IR DROP OVER BOTH LEVELS
# Each report is the report.json of a sign-off run at that level, or an analyze_power_grid log, at
# peak power.
TOP_IR_REPORT       ?= build/signoff/chitwan_dfu/report.json
PARTITION_IR_REPORT ?= build/signoff/dfu_partition/report.json

check-ir-sum:
	@mkdir -p $(CHECK_DIR)
	@TOP_IR_REPORT=$(TOP_IR_REPORT) PARTITION_IR_REPORT=$(PARTITION_IR_REPORT) tclsh scripts/ir_drop_sum.tcl \
	  > $(CHECK_DIR)/ir_sum.log 2>&1; \
	  $(call check_passes,$(CHECK_DIR)/ir_sum.log,check-ir-sum)

# The bad top drops 2.0% on VDD, which with the partition's 0.5% gives 3.125% at 1.25 times peak. The
# unparsed partition log has a report without its percentage.
check-ir-sum-bad:
	@mkdir -p $(CHECK_DIR)
	@TOP_IR_REPORT=tests/cases/ir_drop_bad_top.json PARTITION_IR_REPORT=tests/cases/ir_drop_bad_partition.log \
	  tclsh scripts/ir_drop_sum.tcl > $(CHECK_DIR)/ir_sum_bad.log 2>&1; \
	  $(call check_fails,$(CHECK_DIR)/ir_sum_bad.log,check-ir-sum-bad,ir_sum/VDD)
	@TOP_IR_REPORT=tests/cases/ir_drop_bad_top.json PARTITION_IR_REPORT=tests/cases/ir_drop_unparsed.log \
	  tclsh scripts/ir_drop_sum.tcl > $(CHECK_DIR)/ir_sum_unparsed.log 2>&1; \
	  $(call check_fails,$(CHECK_DIR)/ir_sum_unparsed.log,check-ir-sum-bad,reports)

# GLOBAL-ROUTE OVERFLOW
# The flow's overflow check must stop a stage whose route warned of congestion but left no report, and
# one over its bound, and must let the others go on.
check-overflow-bad:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DIR=$(CHECK_DIR) tclsh tests/cases/overflow_bad.tcl > $(CHECK_DIR)/overflow_bad.log 2>&1; \
	  $(call check_passes,$(CHECK_DIR)/overflow_bad.log,check-overflow-bad)

# SELF-TEST
# Every check of this file, each on its bad input.
check-selftest:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for step in check-floorplan-bad check-flat-timing-bad check-scan-shift-bad check-ir-sum-bad check-overflow-bad; do \
	  $(MAKE) --no-print-directory $$step > $(CHECK_DIR)/$$step.log 2>&1 || status=1; \
	  tail -n 1 $(CHECK_DIR)/$$step.log; \
	done; \
	exit $$status
