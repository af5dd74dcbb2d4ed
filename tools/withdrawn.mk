# AXI4-Lite transfers withdrawn by a control reset: the directed bench on each mended level as it was before the
# valids' change, where every run must fail, and on the ECO netlist of release 1.4 of ccm8k

# Include after tools/lp.mk and tools/ccm8k_eco.mk, whose patch lists the copies take
ifndef CCM8K_ECO_PATCHES
$(error tools/withdrawn.mk needs CCM8K_ECO_PATCHES: include it after tools/ccm8k_eco.mk)
endif

WITHDRAWN_BENCH := tests/withdrawn/ccm_withdrawn_tb.sv
WITHDRAWN_DIR := $(BUILD)/withdrawn
WITHDRAWN_THREADS := 4
WITHDRAWN_TIMEOUT := 600
WITHDRAWN_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv tests/models/AO22x1_ASAP7_75t_L.sv \
  tests/models/INVx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv tests/models/TIELOx1_ASAP7_75t_L.sv

# Runs of each level, and its clock period
WITHDRAWN_RUNS_ccm-lp := write commit read
WITHDRAWN_RUNS_ccm5-lp := write commit read
WITHDRAWN_RUNS_ccm8k-eco := write commit read status
WITHDRAWN_PERIOD_ccm-lp := +period_ns=1
WITHDRAWN_PERIOD_ccm5-lp := +period_ns=1
WITHDRAWN_PERIOD_ccm8k-eco := +period_ns=0.833

# Each level's patches before the valids' change
WITHDRAWN_BEFORE_ccm-lp := $(filter-out $(LP_VALIDS_PATCH) $(LP_PORT_FANOUT_PATCH),$(CCM_LP_PATCHES))
WITHDRAWN_BEFORE_ccm5-lp := $(filter-out $(LP_VALIDS_PATCH) $(LP_PORT_FANOUT_PATCH),$(CCM5_LP_PATCHES))
WITHDRAWN_BEFORE_ccm8k-eco := $(filter-out eco/ccm8k_1_4/valids.patch,$(CCM8K_ECO_PATCHES))
WITHDRAWN_LEVELS := ccm-lp ccm5-lp ccm8k-eco

.PHONY: withdrawn-before ccm8k-eco-withdrawn-gates

# Judge one run's log
# 1: log, 2: name, 3: pass or fail, as the run must end. A failing run must end with the bench's own BENCH FAIL,
# so that a crash or a time-out is not taken for a catch.
define withdrawn_verdict
last=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ "$(3)" = pass ] && [ "$$last" = "BENCH PASS" ] && ! cat $(1) $(1).err | grep -qiE 'BENCH FAIL|%Error|Assertion failed'; then \
  echo "PASS $(2)"; \
elif [ "$(3)" = fail ] && [ "$$last" = "BENCH FAIL" ]; then \
  echo "PASS $(2): fails as it must, $$(grep -m 1 -iE 'error|fail' $(1))"; \
else \
  echo "FAIL $(2): expected the run to $(3) ($(1))"; tail -n 8 $(1); status=1; \
fi
endef

# Build one level's copy before the change and its bench
# 1: level
define withdrawn_copy
$(WITHDRAWN_DIR)/$(1)/bench/Vccm_withdrawn_tb: scripts/eco_source.py $(WITHDRAWN_BEFORE_$(1)) $(ECO_SOURCES) $(WITHDRAWN_BENCH)
	@mkdir -p $(WITHDRAWN_DIR)/$(1)
	$(PYTHON) scripts/eco_source.py --dest $(WITHDRAWN_DIR)/$(1)/src $(addprefix --patch ,$(WITHDRAWN_BEFORE_$(1))) \
	  > $(WITHDRAWN_DIR)/$(1)/source.log 2>&1 || { tail -n 20 $(WITHDRAWN_DIR)/$(1)/source.log; exit 1; }
	@mkdir -p $$(dir $$@)
	@echo "verilator: building the withdrawn-transfer bench on $(1) before the change"
	@verilator --binary --timing -j $(WITHDRAWN_THREADS) --top-module ccm_withdrawn_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $$(dir $$@) -o $$(notdir $$@) $$$$(cat $(WITHDRAWN_DIR)/$(1)/src/rtl/ccm_root.f) \
	  $(addprefix $(WITHDRAWN_DIR)/$(1)/src/,$(WITHDRAWN_MODELS)) $(WITHDRAWN_BENCH) \
	  > $$(dir $$@)/build.log 2>&1 || { tail -n 30 $$(dir $$@)/build.log; exit 1; }
endef
$(foreach level,$(WITHDRAWN_LEVELS),$(eval $(call withdrawn_copy,$(level))))

# Run every run of the bench on each level before the change, where each must fail
withdrawn-before: $(foreach level,$(WITHDRAWN_LEVELS),$(WITHDRAWN_DIR)/$(level)/bench/Vccm_withdrawn_tb)
	@status=0; \
	$(foreach level,$(WITHDRAWN_LEVELS),$(foreach run,$(WITHDRAWN_RUNS_$(level)),\
	  echo "withdrawn: $(level) before the change, +test=$(run)"; \
	  timeout $(WITHDRAWN_TIMEOUT) $(WITHDRAWN_DIR)/$(level)/bench/Vccm_withdrawn_tb +test=$(run) $(WITHDRAWN_PERIOD_$(level)) \
	    > $(WITHDRAWN_DIR)/$(level)/$(run).log 2> $(WITHDRAWN_DIR)/$(level)/$(run).log.err; \
	  $(call withdrawn_verdict,$(WITHDRAWN_DIR)/$(level)/$(run).log,withdrawn $(level) before the change $(run),fail); )) \
	exit $$status

# A gate-level run passes on BENCH PASS as its last line with the simulator's exit 0 and no FAIL line, and is
# caught on BENCH FAIL with the bench's own FAIL lines; anything else is a run that ended without its verdict
# 1: log, 2: pass or fail, as the run must end
define withdrawn_gates_verdict
if [ "$(2)" = pass ] && [ "$$(cat $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] \
  && ! grep -q '^FAIL' $(1); then \
  echo "PASS gates $(notdir $(basename $(1))): $$(grep -h '^withdrawn: [a-z]*: [0-9]* checks' $(1))"; \
elif [ "$(2)" = fail ] && [ "$$(tail -n 1 $(1))" = "BENCH FAIL" ] && grep -q '^FAIL' $(1); then \
  echo "PASS gates $(notdir $(basename $(1))): fails as it must, first: $$(grep -m 1 '^FAIL' $(1))"; \
else \
  echo "FAIL gates $(notdir $(basename $(1))): expected the run to $(2) ($(1))"; tail -n 5 $(1); status=1; \
fi
endef

# Run the bench on release 1.4's metal-changed netlist, where every run must pass, and its write run on release
# 1.3's, where it must fail
ccm8k-eco-withdrawn-gates: $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_BASE_NETLIST) $(WITHDRAWN_BENCH)
	@status=0; \
	$(foreach run,$(WITHDRAWN_RUNS_ccm8k-eco),\
	  $(call ccm8k_eco_gates_run,$(CCM8K_ECO_GATES)/withdrawn_$(run)_release_1_4.log,$(CCM8K_ECO_NETLIST),--top ccm_withdrawn_tb \
	    $(WITHDRAWN_BENCH) +test=$(run)); \
	  $(call withdrawn_gates_verdict,$(CCM8K_ECO_GATES)/withdrawn_$(run)_release_1_4.log,pass); ) \
	$(call ccm8k_eco_gates_run,$(CCM8K_ECO_GATES)/withdrawn_write_release_1_3.log,$(CCM8K_ECO_BASE_NETLIST),--top ccm_withdrawn_tb \
	  $(WITHDRAWN_BENCH) +test=write); \
	$(call withdrawn_gates_verdict,$(CCM8K_ECO_GATES)/withdrawn_write_release_1_3.log,fail); \
	exit $$status
