# Release 1.2 settle mark: its timing premise in simulation, and its constraint file on the netlists

# Include after tools/lp.mk, whose copies and syntheses the checks take, and after tools/eco.mk for the 1.1 netlist
ifndef CCM_LP_SRC
$(error tools/settle_mark.mk needs CCM_LP_SRC: include it after tools/lp.mk)
endif

SETTLE_DIR := $(BUILD)/settle_mark
SETTLE_BENCH := tests/settle/ccm_settle_tb.sv
SETTLE_MUTANT := tests/mutants/settle_off_edge.patch
SETTLE_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv
SETTLE_SEEDS := 1 2 3

.PHONY: settle-mark settle-bench settle-sdc

settle-mark: settle-bench settle-sdc

# Run the bench on one copy of the RTL with one seed, stopped after ten minutes
# 1: run, 2: RTL files, 3: seed
define settle_sim
timeout 600 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(SETTLE_DIR)/cache --top ccm_settle_tb \
  $(SETTLE_MODELS) $(2) $(SETTLE_BENCH) +seed=$(3) > $(SETTLE_DIR)/$(1).log 2>&1; echo $$? > $(SETTLE_DIR)/$(1).rc
endef

# Pass on a clean exit and the PASS line with no error
define settle_expect_pass
if grep -qx 0 $(SETTLE_DIR)/$(1).rc && grep -qx 'SETTLE PASS' $(SETTLE_DIR)/$(1).log \
  && ! grep -qiE 'SETTLE FAIL|error' $(SETTLE_DIR)/$(1).log; then \
  echo "PASS $(1): $$(grep -h '^settle bench: [0-9]* cycles' $(SETTLE_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1) (see $(SETTLE_DIR)/$(1).log)"; tail -n 8 $(SETTLE_DIR)/$(1).log; status=1; \
fi
endef

# A faulty copy must reach the verdict and fail on the premise, so that a build error is never taken for the fault caught
define settle_expect_fail
if grep -q 'SETTLE FAIL' $(SETTLE_DIR)/$(1).log \
  && grep -q 'the settle mark changed one clk cycle before a ctl_clk edge' $(SETTLE_DIR)/$(1).log; then \
  echo "PASS $(1): the bench fails on the premise, $$(grep -h '^SETTLE FAIL' $(SETTLE_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1): the bench did not catch the fault (see $(SETTLE_DIR)/$(1).log)"; \
  tail -n 8 $(SETTLE_DIR)/$(1).log; status=1; \
fi
endef

settle-bench: $(CCM_LP_LIST) $(CCM5_LP_LIST) $(SETTLE_BENCH) $(SETTLE_MUTANT)
	@mkdir -p $(SETTLE_DIR)
	@rm -rf $(SETTLE_DIR)/off_edge && mkdir -p $(SETTLE_DIR)/off_edge && cp -r $(CCM_LP_SRC)/rtl $(SETTLE_DIR)/off_edge/ \
	  && patch -p1 --batch --forward -F 0 -d $(SETTLE_DIR)/off_edge -i $(abspath $(SETTLE_MUTANT)) \
	  > $(SETTLE_DIR)/off_edge.patch.log && ! grep -q offset $(SETTLE_DIR)/off_edge.patch.log \
	  || { cat $(SETTLE_DIR)/off_edge.patch.log; exit 1; }
	@status=0; \
	for seed in $(SETTLE_SEEDS); do \
	  $(call settle_sim,nine_lanes_seed_$$seed,$(CCM_LP_RTL),$$seed); \
	  $(call settle_expect_pass,nine_lanes_seed_$$seed); \
	  $(call settle_sim,five_lanes_seed_$$seed,$(CCM5_LP_RTL),$$seed); \
	  $(call settle_expect_pass,five_lanes_seed_$$seed); \
	done; \
	$(call settle_sim,off_edge,$(addprefix $(SETTLE_DIR)/off_edge/,$(shell cat rtl/ccm.f)),1); \
	$(call settle_expect_fail,off_edge); \
	exit $$status

# Read the functional constraints with the settle mark's file on a netlist, in a session of its own
# 1: run, 2: netlist
define settle_sdc_run
LAYOUT_NETLIST=$(2) FUNC_SDC_EXTRA=$(LP_SDC) timeout 600 $(OPENROAD) -no_splash -threads 2 -exit flow/constraint_check.tcl \
  > $(SETTLE_DIR)/sdc_$(1).log 2>&1; echo $$? > $(SETTLE_DIR)/sdc_$(1).rc
endef

# The 1.2 syntheses read the file cleanly, with the five handshake paths under the exception, and the 1.1 synthesis,
# which has no mark, stops on it
settle-sdc: ccm-lp-synth ccm5-lp-synth eco-synth flow/constraint_check.tcl $(LP_SDC)
	@mkdir -p $(SETTLE_DIR)
	@status=0; \
	for level in ccm-lp ccm5-lp; do \
	  $(call settle_sdc_run,$$level,$(BUILD)/$$level/synth/ccm.v); \
	  if grep -qx 0 $(SETTLE_DIR)/sdc_$$level.rc && grep -q '^constraints read: .*ccm_settle.sdc' $(SETTLE_DIR)/sdc_$$level.log \
	    && [ $$(grep -c '^s_axil_\(awready\|wready\|bvalid\|arready\|rvalid\) (output) ' $(SETTLE_DIR)/sdc_$$level.log) -eq 5 ] \
	    && ! grep -q 'FLOW ERROR' $(SETTLE_DIR)/sdc_$$level.log; then \
	    echo "PASS $$level: the settle mark's constraints apply to its five handshake outputs"; \
	  else \
	    echo "FAIL $$level: the settle mark's constraints did not apply (see $(SETTLE_DIR)/sdc_$$level.log)"; status=1; \
	  fi; \
	done; \
	$(call settle_sdc_run,release_1_1,$(ECO_SYNTH)); \
	if ! grep -qx 0 $(SETTLE_DIR)/sdc_release_1_1.rc \
	  && grep -q 'settle mark: expected one register control_settled, found 0' $(SETTLE_DIR)/sdc_release_1_1.log; then \
	  echo "PASS release 1.1: the settle mark's constraints stop on a netlist without the mark"; \
	  grep -h 'FLOW ERROR' $(SETTLE_DIR)/sdc_release_1_1.log; \
	else \
	  echo "FAIL release 1.1: the settle mark's constraints did not stop (see $(SETTLE_DIR)/sdc_release_1_1.log)"; status=1; \
	fi; \
	exit $$status
