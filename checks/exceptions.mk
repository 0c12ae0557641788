.PHONY: check-exceptions-listed check-exceptions-listed-bad

# EXCEPTIONS IN THE CONSTRAINTS NOTES
# Every SDC file of the project outside build/ against the tables of doc/constraints.rst
EXCEPTIONS_DIR := $(BUILD_DIR)/checks/exceptions_listed
EXCEPTIONS_DOC := $(PROJECT_DIR)/doc/constraints.rst

exceptions_run = $(PYTHON) $(PROJECT_DIR)/checks/exceptions_listed.py --root $(PROJECT_DIR) --doc $(EXCEPTIONS_DOC) $(1) > $(2)

check-exceptions-listed:
	@mkdir -p $(EXCEPTIONS_DIR)
	@status=0; $(call exceptions_run,,$(EXCEPTIONS_DIR)/report.txt) || status=1; \
	cat $(EXCEPTIONS_DIR)/report.txt; exit $$status

# The partition's functional constraints with a multicycle path added, and its shift constraints
# without their test_mode case analysis, whose row then names nothing. Both files must fail.
EXCEPTIONS_BAD_DIR := $(EXCEPTIONS_DIR)/bad

check-exceptions-listed-bad:
	@rm -rf $(EXCEPTIONS_BAD_DIR)
	@mkdir -p $(EXCEPTIONS_BAD_DIR)
	cp $(PARTITION_SDC) $(EXCEPTIONS_BAD_DIR)/hdb_partition_func.sdc
	printf '%s\n' '# Read data held for two cycles' \
	  'set_multicycle_path -setup 2 -from [get_clocks core_clk] -to [get_clocks core_clk]' \
	  >> $(EXCEPTIONS_BAD_DIR)/hdb_partition_func.sdc
	sed '/^set_case_analysis 1 \[get_ports test_mode\]/d' $(PARTITION_SHIFT_SDC) > $(EXCEPTIONS_BAD_DIR)/hdb_partition_shift.sdc
	! cmp -s $(PARTITION_SHIFT_SDC) $(EXCEPTIONS_BAD_DIR)/hdb_partition_shift.sdc
	@if $(call exceptions_run,--replace constraints/hdb_partition_func.sdc=$(EXCEPTIONS_BAD_DIR)/hdb_partition_func.sdc \
	  --replace constraints/hdb_partition_shift.sdc=$(EXCEPTIONS_BAD_DIR)/hdb_partition_shift.sdc,$(EXCEPTIONS_BAD_DIR)/report.txt); \
	then cat $(EXCEPTIONS_BAD_DIR)/report.txt; echo "check-exceptions-listed-bad: the bad constraints passed"; exit 1; fi
	@cat $(EXCEPTIONS_BAD_DIR)/report.txt
	@grep -q '^ *unlisted, line [0-9]*: set_multicycle_path -setup 2 ' $(EXCEPTIONS_BAD_DIR)/report.txt || \
	  { echo "check-exceptions-listed-bad: the multicycle path was not missed"; exit 1; }
	@grep -q '^ *row without an exception, .*: set_case_analysis 1 \[get_ports test_mode\]' $(EXCEPTIONS_BAD_DIR)/report.txt || \
	  { echo "check-exceptions-listed-bad: the row without an exception was not found"; exit 1; }
	@echo "check-exceptions-listed-bad: both bad files failed, as they must"
