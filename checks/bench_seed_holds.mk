.PHONY: bench-seed-holds

# SEED HOLDS
# The seed_holds run is not one of the sign-off's twelve. This target runs it at the ENGINES of the package, on the
# committed case, and on a copy of the package with ENGINES = 2, on the case written for two engines. Each run
# prints every hold's seeds held against 64 x ENGINES + 4, and must end with BENCH PASS after all four holds.
SEED_HOLDS_ENGINES := 2
SEED_HOLDS_COUNT := 4
SEED_HOLDS_DIR := $(BUILD_DIR)/checks/bench_seed_holds
SEED_HOLDS_TIMEOUT := 300
SEED_HOLDS_PACKAGE := $(SEED_HOLDS_DIR)/hdb_pkg.sv
SEED_HOLDS_PACKAGE_ENGINES = $(shell sed -n 's/.*localparam int ENGINES = \([0-9]*\);.*/\1/p' \
  $(PROJECT_DIR)/rtl/hdb_pkg.sv)
SEED_HOLDS_BENCH := $(addprefix $(PROJECT_DIR)/tb/,hdb_lane_driver.sv padma_hdb_tb.sv)
SEED_HOLDS_FILES = $(FOUR_LANE_MODELS) $(TOP_RTL) $(SEED_HOLDS_BENCH)
SEED_HOLDS_COPY_FILES = $(FOUR_LANE_MODELS) $(SEED_HOLDS_PACKAGE) $(filter-out %/rtl/hdb_pkg.sv,$(TOP_RTL)) \
  $(SEED_HOLDS_BENCH)

bench-seed-holds: SIM_THREADS := 2

# seed_holds_run: run name, ENGINES, file list, cases folder. The log's last line decides, so a run that stops
# early fails too, and so does a run that prints fewer holds than the case has.
seed_holds_log = $(SEED_HOLDS_DIR)/$(1).log
seed_holds_run = timeout $(SEED_HOLDS_TIMEOUT) sh -c \
  '$(call sim_run,$(3),padma_hdb_tb,$(call seed_holds_log,$(1)),+test=seed_holds +cases=$(4) +period_ns=6.25)' \
  > /dev/null; \
  sed -n 's/^BENCH hold to core cycle \([0-9]*\): \([0-9]* of [0-9]*\) seeds held.*/\2 seeds held at core cycle \1/p' \
  $(call seed_holds_log,$(1)) | awk '{ print "  hold " NR ": " $$0 }'; \
  holds=$$(grep -c '^BENCH hold to core cycle' $(call seed_holds_log,$(1))); \
  if [ "$$(tail -n 1 $(call seed_holds_log,$(1)))" = "BENCH PASS" ] && [ "$$holds" -eq $(SEED_HOLDS_COUNT) ] \
  && ! grep -q 'BENCH FAIL' $(call seed_holds_log,$(1)); \
  then echo "PASS seed_holds at ENGINES = $(2)"; \
  else echo "FAIL seed_holds at ENGINES = $(2), $$holds of $(SEED_HOLDS_COUNT) holds ended: \
  $$(grep -m 1 'BENCH FAIL' $(call seed_holds_log,$(1)))"; \
  echo $(1) >> $(SEED_HOLDS_DIR)/failed.txt; fi

bench-seed-holds:
	@rm -rf $(SEED_HOLDS_DIR)
	@mkdir -p $(SEED_HOLDS_DIR)
	@[ -n "$(SEED_HOLDS_PACKAGE_ENGINES)" ] || \
	  { echo "bench-seed-holds: no ENGINES localparam in rtl/hdb_pkg.sv"; exit 1; }
	@sed 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $(SEED_HOLDS_ENGINES);/' \
	  $(PROJECT_DIR)/rtl/hdb_pkg.sv > $(SEED_HOLDS_PACKAGE)
	@grep -q 'localparam int ENGINES = $(SEED_HOLDS_ENGINES);' $(SEED_HOLDS_PACKAGE) || \
	  { echo "bench-seed-holds: no ENGINES localparam in the package copy"; exit 1; }
	@$(PYTHON) $(PROJECT_DIR)/model/generate_cases.py --engines $(SEED_HOLDS_ENGINES) --out $(SEED_HOLDS_DIR)/cases \
	  seed_holds > $(SEED_HOLDS_DIR)/cases.log
	@printf '%s\n' $(SEED_HOLDS_FILES) > $(SEED_HOLDS_DIR)/package.f
	@printf '%s\n' $(SEED_HOLDS_COPY_FILES) > $(SEED_HOLDS_DIR)/copy.f
	@$(call seed_holds_run,package,$(SEED_HOLDS_PACKAGE_ENGINES),$(SEED_HOLDS_DIR)/package.f,$(PROJECT_DIR)/tests/cases)
	@$(call seed_holds_run,copy,$(SEED_HOLDS_ENGINES),$(SEED_HOLDS_DIR)/copy.f,$(SEED_HOLDS_DIR)/cases)
	@if [ -s $(SEED_HOLDS_DIR)/failed.txt ]; then echo "bench-seed-holds: FAIL"; exit 1; fi
	@echo "bench-seed-holds: every run passed"
