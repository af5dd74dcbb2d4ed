# Speed grade ccm8k: release 1.2 of ccm with the grade's patches, closed at 1.2 GHz on the ccm outline, in a build
# folder of its own

# Include after tools/lp.mk, whose level definition the grade takes, and after tools/macro_counts.mk
ifndef CCM_LP_SRC
$(error tools/ccm8k.mk needs CCM_LP_SRC: include it after tools/lp.mk)
endif

# The grade's patches follow the 1.2 specification's, and its settings set the period, the AXI4-Lite reference and
# the ctl_clk_out driver
CCM8K_OWN_PATCHES := lp/spec.patch ccm8k/datapath.patch ccm8k/ports.patch ccm8k/spec.patch ccm8k/design.patch
CCM8K_SETTINGS := CCM_CORE_PERIOD_PS=833 CCM_CONTROL_REFERENCE=forwarded CCM_FORWARD_BUFFER=BUFx12_ASAP7_75t_L \
  CCM_FORWARD_DELAY_CELL=BUFx12_ASAP7_75t_L

$(eval $(call lp_level,ccm8k,CCM8K,$(ECO_PATCHES),ccm8k,223.680 159.840,signoff/ccm8k.toml,views/ccm8k,views/1.2/ccm.lef,$(CCM8K_OWN_PATCHES),$(CCM8K_SETTINGS)))
$(eval $(call macro_counts_final,ccm8k,CCM8K,9))

.PHONY: ccm8k-before ccm8k-stage-slack

# Tabulate the worst setup slack of every stage, unit and port group at 833 ps
# 1: build folder, 2: source kind (synth, placed or routed), 3: netlist, 4: the timer's tool (openroad reads the
# routed DEF as sign-off does, and the router's tool its placed database), 5: settings of a later release, which
# follow the grade's
define ccm8k_stage_table
	@mkdir -p $(1)/stage_slack
	@echo "stage slack: $(2) of $(1)"
	@$(CCM8K_SETTINGS) FUNC_SDC_EXTRA=$(LP_SDC) $(5) STAGE_SOURCE=$(2) BUILD=$(1) LAYOUT_DIR=$(1)/layout LAYOUT_NETLIST=$(3) \
	  STAGE_DIR=$(1)/stage_slack/$(2) timeout 1200 $(4) -no_splash -threads 4 -exit flow/stage_slack.tcl \
	  > $(1)/stage_slack/$(2).log 2>&1 || { tail -n 20 $(1)/stage_slack/$(2).log; exit 1; }
	@grep -h "^stage slack\|^wrote" $(1)/stage_slack/$(2).log
endef

# Release 1.2 synthesized and placed at the grade's period, with no change to its RTL: the starting point of the grade
CCM8K_BEFORE := $(BUILD)/ccm8k-before
ccm8k-before: ccm-lp-source
	$(MAKE) --no-print-directory BUILD=$(CCM8K_BEFORE) SYNTH_LIST=$(CCM_LP_LIST) LAYOUT_OUTLINE="223.680 159.840" \
	  FUNC_SDC_EXTRA=$(LP_SDC) $(CCM8K_SETTINGS) layout-place
	$(call ccm8k_stage_table,$(CCM8K_BEFORE),synth,$(CCM8K_BEFORE)/synth/ccm.v,$(LAYPNR))
	$(call ccm8k_stage_table,$(CCM8K_BEFORE),placed,$(CCM8K_BEFORE)/synth/ccm.v,$(LAYPNR))

# The grade's own table at synthesis, placement and, once routed, on the final layout
ccm8k-stage-slack: ccm8k-synth
	$(CCM8K_MAKE) layout-place
	$(call ccm8k_stage_table,$(CCM8K_BUILD),synth,$(CCM8K_BUILD)/synth/ccm.v,$(LAYPNR))
	$(call ccm8k_stage_table,$(CCM8K_BUILD),placed,$(CCM8K_BUILD)/synth/ccm.v,$(LAYPNR))
	@if [ -f $(CCM8K_LAYOUT)/ccm_final.def ]; then \
	  $(MAKE) --no-print-directory ccm8k-stage-slack-routed; fi

.PHONY: ccm8k-stage-slack-routed
ccm8k-stage-slack-routed:
	$(call ccm8k_stage_table,$(CCM8K_BUILD),routed,$(CCM8K_LAYOUT)/ccm_final.v,$(OPENROAD))

# The release 1.2 checks on the grade's RTL: the macro counts on the workload, and the settle mark's premise at 600 MHz
.PHONY: ccm8k-rtl-checks
ccm8k-rtl-checks: $(CCM8K_LIST) $(MACRO_COUNTS_INPUTS) $(SETTLE_BENCH)
	@mkdir -p $(MACRO_COUNTS_DIR) $(SETTLE_DIR)
	@status=0; \
	$(call macro_counts_sim,ccm8k,9,$(CCM8K_RTL) $(CHECKS_MODELS),$(CCM8K_SRC)/tests/tb/ccm_tb.sv); \
	$(call macro_counts_expect_pass,ccm8k); \
	for seed in $(SETTLE_SEEDS); do \
	  $(call settle_sim,ccm8k_seed_$$seed,$(CCM8K_RTL),$$seed); \
	  $(call settle_expect_pass,ccm8k_seed_$$seed); \
	done; \
	exit $$status

# Hold a final layout's SRAM read path to a register at once, and see the check fail on a copy with a buffer put in
# 1: level, 2: layout folder
define read_path_check
.PHONY: $(1)-read-path
$(1)-read-path: tests/structure/read_path.tcl
	@test -f $(2)/ccm_final.def || { echo "FAIL $(1) read path: $(2)/ccm_final.def not found"; exit 1; }
	@status=0; \
	READ_PATH_DEF=$(2)/ccm_final.def timeout 600 $$(OPENROAD) -no_splash -exit tests/structure/read_path.tcl \
	  > $(2)/logs/read_path.log 2>&1 || status=1; \
	grep "^read path" $(2)/logs/read_path.log | tail -n 2; \
	grep -qx "read path: PASS" $(2)/logs/read_path.log || status=1; \
	READ_PATH_BREAK=1 READ_PATH_DEF=$(2)/ccm_final.def timeout 600 $$(OPENROAD) -no_splash -exit \
	  tests/structure/read_path.tcl > $(2)/logs/read_path_broken.log 2>&1; \
	if grep -qx "read path: FAIL" $(2)/logs/read_path_broken.log \
	  && grep -q "drives read_path_break/A" $(2)/logs/read_path_broken.log; then \
	  echo "PASS $(1) read path: the check fails on a copy with a buffer after a read data pin"; \
	else \
	  echo "FAIL $(1) read path: the check did not fail on the broken copy"; status=1; \
	fi; \
	exit $$$$status
endef

$(eval $(call read_path_check,ccm8k,$(CCM8K_LAYOUT)))
