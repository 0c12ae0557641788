# EQUIVALENCE
# Each level's last netlist against its RTL: the routed netlist once the level is finished, before
# that the one written from the clock-tree database. EQUIV_NETLIST names another netlist instead.
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_SCRIPTS := $(PROJECT_DIR)/tools/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 600
EQUIV_NETLIST ?=

.PHONY: equiv-partition equiv-top

equiv-partition:
	$(call equiv_run,hdb_partition,$(PARTITION_BUILD),$(PARTITION_RTL),$(PARTITION_SYNTH_LIBS),,)

# The partitions are black boxes, compared at their pins.
equiv-top:
	$(call equiv_run,padma_hdb,$(TOP_BUILD),$(TOP_RTL),$(TOP_SYNTH_LIBS),hdb_partition,)

# equiv_netlist: level, build folder, folder of the check. It writes in/layout.v and names its source.
define equiv_netlist
if [ -n "$(EQUIV_NETLIST)" ]; then \
  source=$(EQUIV_NETLIST); \
  cp $$source $(3)/in/layout.v; \
elif [ -f $(2)/final/$(1).v ] && [ ! $(2)/final/$(1).v -ot $(2)/results/5_route.odb ]; then \
  source=$(2)/final/$(1).v; \
  cp $$source $(3)/in/layout.v; \
elif [ -f $(2)/results/5_route.odb ]; then \
  source=$(2)/results/5_route.odb; \
  EQUIV_DB=$$source EQUIV_NETLIST_OUT=$(3)/in/layout.v $(PNR_EXE) -exit -no_init -threads $(EQUIV_THREADS) \
    $(EQUIV_SCRIPTS)/write_netlist.tcl > $(3)/write_netlist.log 2>&1 || { tail -20 $(3)/write_netlist.log; exit 1; }; \
else \
  echo "$(1): no netlist, neither $(2)/final/$(1).v nor $(2)/results/5_route.odb"; \
  exit 1; \
fi; \
echo "$(1): equivalence of $$source ($$(date -r $$source '+%F %T')) against the RTL"
endef

# equiv_run: level, build folder, RTL, Liberty files, black boxes, more options of the copy.
# Scan is held off: scan_en stays at 0, and the scan outputs leave the reference and the copy of the
# netlist, since the chains exist only in layout.
define equiv_run
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/in
@$(call equiv_netlist,$(1),$(2),$(EQUIV_DIR)/$(1))
cd $(EQUIV_DIR)/$(1) && $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
  --remove-port scan_out --ignore-assertions --threads $(EQUIV_THREADS) --findings in/findings.txt \
  -o in/reference.v $(3) > reference.log 2>&1 || { tail -20 reference.log; exit 1; }
python3 $(EQUIV_SCRIPTS)/functional_netlist.py --top $(1) --remove-output scan_out $(6) \
  $(EQUIV_DIR)/$(1)/in/layout.v $(EQUIV_DIR)/$(1)/in/netlist.v
cp -r $(2)/synth/stages $(EQUIV_DIR)/$(1)/in/stages
python3 $(EQUIV_SCRIPTS)/job.py --design $(PROJECT_DIR)/designs/$(1).json --reference in/reference.v \
  --netlist in/netlist.v --liberty $(realpath $(4)) --constant scan_en=0 --hints in/stages \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --out $(EQUIV_DIR)/$(1)/job.yaml
cd -P $(EQUIV_DIR)/$(1) && start=$$(date +%s) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; } && \
  grep -h 'Verdict' eqcheck.out | sed 's/^.*Verdict/$(1): verdict/'; \
  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status (only 0 passes)"; \
  [ $$status -eq 0 ] || { tail -20 eqcheck.out; exit 1; }
endef
