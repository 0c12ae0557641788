.PHONY: bench-number-check

# NUMBER CHECK AHEAD OF ITS RELEASE
# The markers run's last wrong number is a marker that its partition reports without its number and that enters the
# deskew buffer before its release, so that the number check waits for the release. Whether it gets there depends on
# the timing of the partition's insert backlog, which the run's own checks cannot see. This target runs markers on
# the RTL with tb/number_check_watch.sv bound into every deskew buffer: at the ENGINES of the package on the committed
# case, and on a copy of the package with ENGINES = 2 on the case written for two engines. Each run must end with
# BENCH PASS, print the watch's line for all four partitions, and show a check that waited 2 cycles or more for its
# release. NUMBER_CHECK_CASES names the folder of the four-engine case.
NUMBER_CHECK_ENGINES := 2
NUMBER_CHECK_DIR := $(BUILD_DIR)/checks/bench_number_check
NUMBER_CHECK_CASES ?= $(PROJECT_DIR)/tests/cases
NUMBER_CHECK_TIMEOUT := 300
NUMBER_CHECK_PACKAGE := $(NUMBER_CHECK_DIR)/hdb_pkg.sv
NUMBER_CHECK_PACKAGE_ENGINES = $(shell sed -n 's/.*localparam int ENGINES = \([0-9]*\);.*/\1/p' \
  $(PROJECT_DIR)/rtl/hdb_pkg.sv)
NUMBER_CHECK_BENCH := $(addprefix $(PROJECT_DIR)/tb/,hdb_lane_driver.sv padma_hdb_tb.sv number_check_watch.sv)
NUMBER_CHECK_FILES = $(FOUR_LANE_MODELS) $(TOP_RTL) $(NUMBER_CHECK_BENCH)
NUMBER_CHECK_COPY_FILES = $(FOUR_LANE_MODELS) $(NUMBER_CHECK_PACKAGE) $(filter-out %/rtl/hdb_pkg.sv,$(TOP_RTL)) \
  $(NUMBER_CHECK_BENCH)

bench-number-check: SIM_THREADS := 2

# number_check_run: run name, ENGINES, file list, cases folder. The log's last line ahead of the watch's lines, which
# come at the end of the run, decides, so a run that stops early fails too, and so does a run without four watch
# lines or without a check that waited 2 cycles or more.
number_check_log = $(NUMBER_CHECK_DIR)/$(1).log
number_check_run = timeout $(NUMBER_CHECK_TIMEOUT) sh -c \
  '$(call sim_run,$(3),padma_hdb_tb,$(call number_check_log,$(1)),+test=markers +cases=$(4) +period_ns=6.25)' \
  > /dev/null; \
  grep '^NUMBER CHECK WATCH' $(call number_check_log,$(1)) | sed 's/^/  /'; \
  lines=$$(grep -c '^NUMBER CHECK WATCH partition [0-3]: [0-9]* checks after a wait, longest wait [0-9]* cycles$$' \
  $(call number_check_log,$(1))); \
  waited=$$(sed -n 's/^NUMBER CHECK WATCH partition [0-3]: \([0-9]*\) checks after a wait, longest wait \([0-9]*\) cycles$$/\1 \2/p' \
  $(call number_check_log,$(1)) | awk '$$1 >= 1 && $$2 >= 2' | wc -l); \
  last=$$(grep -v '^NUMBER CHECK WATCH' $(call number_check_log,$(1)) | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' \
  $(call number_check_log,$(1)) && [ "$$lines" -eq 4 ] && [ "$$waited" -ge 1 ]; \
  then echo "PASS markers at ENGINES = $(2), a number check waited for its release"; \
  else echo "FAIL markers at ENGINES = $(2): $$lines of 4 watch lines, $$waited partitions with a check that \
  waited 2 cycles or more, last bench line: $$last $$(grep -m 1 'BENCH FAIL' \
  $(call number_check_log,$(1)))"; \
  echo $(1) >> $(NUMBER_CHECK_DIR)/failed.txt; fi

bench-number-check:
	@rm -rf $(NUMBER_CHECK_DIR)
	@mkdir -p $(NUMBER_CHECK_DIR)
	@[ -n "$(NUMBER_CHECK_PACKAGE_ENGINES)" ] || \
	  { echo "bench-number-check: no ENGINES localparam in rtl/hdb_pkg.sv"; exit 1; }
	@sed 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $(NUMBER_CHECK_ENGINES);/' \
	  $(PROJECT_DIR)/rtl/hdb_pkg.sv > $(NUMBER_CHECK_PACKAGE)
	@grep -q 'localparam int ENGINES = $(NUMBER_CHECK_ENGINES);' $(NUMBER_CHECK_PACKAGE) || \
	  { echo "bench-number-check: no ENGINES localparam in the package copy"; exit 1; }
	@$(PYTHON) $(PROJECT_DIR)/model/generate_cases.py --engines $(NUMBER_CHECK_ENGINES) \
	  --out $(NUMBER_CHECK_DIR)/cases markers > $(NUMBER_CHECK_DIR)/cases.log
	@printf '%s\n' $(NUMBER_CHECK_FILES) > $(NUMBER_CHECK_DIR)/package.f
	@printf '%s\n' $(NUMBER_CHECK_COPY_FILES) > $(NUMBER_CHECK_DIR)/copy.f
	@$(call number_check_run,package,$(NUMBER_CHECK_PACKAGE_ENGINES),$(NUMBER_CHECK_DIR)/package.f,$(NUMBER_CHECK_CASES))
	@$(call number_check_run,copy,$(NUMBER_CHECK_ENGINES),$(NUMBER_CHECK_DIR)/copy.f,$(NUMBER_CHECK_DIR)/cases)
	@if [ -s $(NUMBER_CHECK_DIR)/failed.txt ]; then echo "bench-number-check: FAIL"; exit 1; fi
	@echo "bench-number-check: every run passed"
