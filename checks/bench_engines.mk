.PHONY: bench-engines

# BENCH AT TWO ENGINES
# The sign-off's bench cannot override parameters, so this target builds the bench on a copy of the package with
# ENGINES = 2 and runs the cases of the runs whose phases depend on it, written for two engines, in the simulator
# from four states. Every run must end with BENCH PASS.
BENCH_ENGINES := 2
BENCH_ENGINES_RUNS := latency markers store_walks
BENCH_ENGINES_DIR := $(BUILD_DIR)/checks/bench_engines
BENCH_ENGINES_TIMEOUT := 300
BENCH_ENGINES_PACKAGE := $(BENCH_ENGINES_DIR)/hdb_pkg.sv
BENCH_ENGINES_FILES = $(FOUR_LANE_MODELS) $(BENCH_ENGINES_PACKAGE) $(filter-out %/rtl/hdb_pkg.sv,$(TOP_RTL)) \
  $(addprefix $(PROJECT_DIR)/tb/,hdb_lane_driver.sv padma_hdb_tb.sv)

bench-engines: SIM_THREADS := 2

BENCH_ENGINES_PLUSARGS := +cases=$(BENCH_ENGINES_DIR)/cases +period_ns=6.25

# bench_engines_run: run name. The log's last line decides, so a run that stops early fails too.
bench_engines_log = $(BENCH_ENGINES_DIR)/$(1).log
bench_engines_run = timeout $(BENCH_ENGINES_TIMEOUT) sh -c \
  '$(call sim_run,$(BENCH_ENGINES_DIR)/files.f,padma_hdb_tb,$(bench_engines_log),+test=$(1) $(BENCH_ENGINES_PLUSARGS))' \
  > /dev/null; \
  if [ "$$(tail -n 1 $(bench_engines_log))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(bench_engines_log); \
  then echo "PASS $(1) at ENGINES = $(BENCH_ENGINES)"; \
  else echo "FAIL $(1) at ENGINES = $(BENCH_ENGINES): $$(grep -m 1 'BENCH FAIL' $(bench_engines_log))"; \
  echo $(1) >> $(BENCH_ENGINES_DIR)/failed.txt; fi

bench-engines:
	@rm -rf $(BENCH_ENGINES_DIR)
	@mkdir -p $(BENCH_ENGINES_DIR)
	@sed 's/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $(BENCH_ENGINES);/' $(PROJECT_DIR)/rtl/hdb_pkg.sv \
	  > $(BENCH_ENGINES_PACKAGE)
	@grep -q 'localparam int ENGINES = $(BENCH_ENGINES);' $(BENCH_ENGINES_PACKAGE) || \
	  { echo "bench-engines: no ENGINES localparam in rtl/hdb_pkg.sv"; exit 1; }
	@$(PYTHON) $(PROJECT_DIR)/model/generate_cases.py --engines $(BENCH_ENGINES) --out $(BENCH_ENGINES_DIR)/cases \
	  $(BENCH_ENGINES_RUNS) > $(BENCH_ENGINES_DIR)/cases.log
	@printf '%s\n' $(BENCH_ENGINES_FILES) > $(BENCH_ENGINES_DIR)/files.f
	@$(foreach run,$(BENCH_ENGINES_RUNS),$(call bench_engines_run,$(run));)
	@if [ -s $(BENCH_ENGINES_DIR)/failed.txt ]; then echo "bench-engines: FAIL"; exit 1; fi
	@echo "bench-engines: every run passed at ENGINES = $(BENCH_ENGINES)"
