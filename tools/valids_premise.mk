# AXI4-Lite valids' multicycle premise in simulation

# Include after tools/lp.mk and tools/ccm8k_eco.mk, whose copies the bench runs on
ifndef CCM_LP_SRC
$(error tools/valids_premise.mk needs CCM_LP_SRC: include it after tools/lp.mk)
endif
ifndef CCM8K_ECO_SRC
$(error tools/valids_premise.mk needs CCM8K_ECO_SRC: include it after tools/ccm8k_eco.mk)
endif

VALIDS_DIR := $(BUILD)/valids_premise
VALIDS_BENCH := tests/withdrawn/ccm_valids_tb.sv
VALIDS_MUTANT := tests/mutants/valids_off_edge.patch
VALIDS_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv tests/models/AO22x1_ASAP7_75t_L.sv \
  tests/models/INVx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv tests/models/TIELOx1_ASAP7_75t_L.sv
VALIDS_SEEDS := 1 2 3
VALIDS_TIMEOUT := 300

# Release 1.4 of ccm8k shows its configuration registers to the core directly, so only the white level has a
# frame view there, and it has the clear of CLIPPED
VALIDS_CCM8K_ARGS := +define+CCM_STATUS_CLEAR +define+CCM_CONFIG_DIRECT +period_ns=0.833

.PHONY: valids-premise

# Run the bench on one copy of the RTL with one seed
# 1: run, 2: RTL files, 3: seed, 4: defines and plusargs of the copy
define valids_sim
timeout $(VALIDS_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $(VALIDS_DIR)/cache \
  --top ccm_valids_tb $(VALIDS_MODELS) $(2) $(VALIDS_BENCH) $(4) +seed=$(3) > $(VALIDS_DIR)/$(1).log 2>&1; \
  echo $$? > $(VALIDS_DIR)/$(1).rc
endef

# Pass on a clean exit and the PASS line with no error
define valids_expect_pass
if grep -qx 0 $(VALIDS_DIR)/$(1).rc && grep -qx 'VALIDS PASS' $(VALIDS_DIR)/$(1).log \
  && ! grep -qiE 'VALIDS FAIL|error' $(VALIDS_DIR)/$(1).log; then \
  echo "PASS $(1): $$(grep -h '^valids bench: [0-9]* cycles' $(VALIDS_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1) (see $(VALIDS_DIR)/$(1).log)"; tail -n 8 $(VALIDS_DIR)/$(1).log; status=1; \
fi
endef

# A faulty copy must reach the verdict and fail on the white level's view, so that a build error is never taken
# for the fault caught
define valids_expect_fail
if grep -q '^VALIDS FAIL' $(VALIDS_DIR)/$(1).log \
  && grep -q 'frame_clip_level [0-9a-f]* differs from clip_level [0-9a-f]* at a clk edge that is not a control edge' \
  $(VALIDS_DIR)/$(1).log; then \
  echo "PASS $(1): the bench fails on the premise, $$(grep -h '^VALIDS FAIL' $(VALIDS_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1): the bench did not catch the fault (see $(VALIDS_DIR)/$(1).log)"; \
  tail -n 8 $(VALIDS_DIR)/$(1).log; status=1; \
fi
endef

valids-premise: $(CCM_LP_LIST) $(CCM5_LP_LIST) $(CCM8K_ECO_LIST) $(VALIDS_BENCH) $(VALIDS_MUTANT)
	@mkdir -p $(VALIDS_DIR)
	@rm -rf $(VALIDS_DIR)/off_edge && mkdir -p $(VALIDS_DIR)/off_edge && cp -r $(CCM_LP_SRC)/rtl $(VALIDS_DIR)/off_edge/ \
	  && patch -p1 --batch --forward -F 0 -d $(VALIDS_DIR)/off_edge -i $(abspath $(VALIDS_MUTANT)) \
	  > $(VALIDS_DIR)/off_edge.patch.log && ! grep -q offset $(VALIDS_DIR)/off_edge.patch.log \
	  || { cat $(VALIDS_DIR)/off_edge.patch.log; exit 1; }
	@status=0; \
	for seed in $(VALIDS_SEEDS); do \
	  echo "valids premise: seed $$seed"; \
	  $(call valids_sim,nine_lanes_seed_$$seed,$(CCM_LP_RTL),$$seed,); \
	  $(call valids_expect_pass,nine_lanes_seed_$$seed); \
	  $(call valids_sim,five_lanes_seed_$$seed,$(CCM5_LP_RTL),$$seed,); \
	  $(call valids_expect_pass,five_lanes_seed_$$seed); \
	  $(call valids_sim,ccm8k_seed_$$seed,$(CCM8K_ECO_RTL),$$seed,$(VALIDS_CCM8K_ARGS)); \
	  $(call valids_expect_pass,ccm8k_seed_$$seed); \
	done; \
	echo "valids premise: the white level's view moved off the control edges"; \
	$(call valids_sim,off_edge,$(addprefix $(VALIDS_DIR)/off_edge/,$(shell cat rtl/ccm.f)),1,); \
	$(call valids_expect_fail,off_edge); \
	exit $$status
