# FLOORPLAN CHECK
# A log without the closing count line means the check crashed, which fails like any other finding.
CHECK_DIR      = build/check
CHECK_DATABASE = build/$(LEVEL)/4_place.odb
CHECK_LINES    = ^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$
CHECK_BAD_ITEMS = macro_data_lo pin_sides keep_out scan_chains

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$(LEVEL) DATABASE=$(CHECK_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/$(LEVEL).log 2>&1; \
	  status=$$?; \
	  grep -E '$(CHECK_LINES)' $(CHECK_DIR)/$(LEVEL).log; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(CHECK_DIR)/$(LEVEL).log | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	    tail -n 1 $(CHECK_DIR)/$(LEVEL).log | grep -Eq '$(CHECK_LINES)' || tail -n 5 $(CHECK_DIR)/$(LEVEL).log; \
	    echo "check-floorplan: $(LEVEL) fails (log $(CHECK_DIR)/$(LEVEL).log)"; \
	    exit 1; \
	  fi

# The bad partition has its west data macro at R0, a core pin on the north edge, a cell in the tag
# macro's keep-out and one scan input cut, and each of these must fail its item.
check-floorplan-bad:
	@mkdir -p $(CHECK_DIR)
	GOOD_DATABASE=build/dfu_partition/4_place.odb BAD_DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb \
	  $(OPENROAD) -log $(CHECK_DIR)/dfu_partition_bad_make.log tests/cases/floorplan_bad.tcl > /dev/null
	@LEVEL=dfu_partition DATABASE=$(CHECK_DIR)/dfu_partition_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/dfu_partition_bad.log 2>&1; \
	  status=$$?; \
	  grep -E '$(CHECK_LINES)' $(CHECK_DIR)/dfu_partition_bad.log; \
	  tail -n 1 $(CHECK_DIR)/dfu_partition_bad.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || \
	    { echo "check-floorplan-bad: the check did not finish (log $(CHECK_DIR)/dfu_partition_bad.log)"; exit 1; }; \
	  [ $$status -ne 0 ] || { echo "check-floorplan-bad: the check exits 0 on the bad database"; exit 1; }; \
	  for item in $(CHECK_BAD_ITEMS); do \
	    grep -q "^FAIL $$item " $(CHECK_DIR)/dfu_partition_bad.log || \
	      { echo "check-floorplan-bad: $$item does not fail on the bad database"; exit 1; }; \
	  done; \
	  echo "check-floorplan-bad: $(CHECK_BAD_ITEMS) fail on the bad database, as they must"
