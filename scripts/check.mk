CHECK_DIR   = build/check
CHECK_LINES = ^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$

.PHONY: check-floorplan check-floorplan-bad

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
CHECK_BAD_ITEMS = macro_data_lo pin_sides keep_out scan_chains slvt_share

check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$(LEVEL) DATABASE=$(CHECK_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/$(LEVEL).log 2>&1; \
	  $(call check_passes,$(CHECK_DIR)/$(LEVEL).log,check-floorplan: $(LEVEL))

# The bad partition has its west data macro at R0, a core pin on the north edge, a cell in the tag
# macro's keep-out, one scan input cut and half its RVT cells in SLVT, and each of these must fail
# its item.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DATABASE=build/dfu_partition/4_place.odb BAD_DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb \
	  $(OPENROAD) -log $(CHECK_DIR)/dfu_partition_bad_make.log tests/cases/floorplan_bad.tcl > /dev/null
	@LEVEL=dfu_partition DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/dfu_partition_bad.log 2>&1; \
	  $(call check_fails,$(CHECK_DIR)/dfu_partition_bad.log,check-floorplan-bad,$(CHECK_BAD_ITEMS))
