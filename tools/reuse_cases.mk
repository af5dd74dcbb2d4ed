# Cases commit_in_cell, narrow_cells and reset_in_read against faults of the release 1.2 read reuse

# Include after tools/lp.mk, whose copies the runs take, and after tools/nodes_y_case.mk, whose model and file
# lists they share
ifndef CCM_LP_SRC
$(error tools/reuse_cases.mk needs CCM_LP_SRC: include it after tools/lp.mk)
endif
ifndef NODES_Y_MODELS
$(error tools/reuse_cases.mk needs NODES_Y_MODELS: include it after tools/nodes_y_case.mk)
endif

REUSE_DIR := $(BUILD)/reuse_cases
REUSE_WRITE_CLEAR_PATCH := tests/mutants/reuse_write_clear.patch
REUSE_ADDRESS_BIT_PATCH := tests/mutants/reuse_address_bit.patch
REUSE_RESET_VALUE_PATCH := tests/mutants/reuse_reset_value.patch
REUSE_CASES := tests/cases/commit_in_cell.hex tests/cases/narrow_cells.hex tests/cases/reset_in_read.hex

.PHONY: reuse-cases

# Copy the RTL of one 1.2 copy and apply one fault, refusing fuzz and offsets
# 1: faulty copy, 2: patch, 3: source copy
define reuse_mutant
rm -rf $(REUSE_DIR)/$(1) && mkdir -p $(REUSE_DIR)/$(1) && cp -r $(3)/rtl $(REUSE_DIR)/$(1)/ \
  && patch -p1 --batch --forward -F 0 -d $(REUSE_DIR)/$(1) -i $(abspath $(2)) > $(REUSE_DIR)/$(1).patch.log \
  && ! grep -q offset $(REUSE_DIR)/$(1).patch.log || { cat $(REUSE_DIR)/$(1).patch.log; exit 1; }
endef

# Run one case on one copy of the RTL with the testbench of its release. A run is stopped after 20 minutes, because
# a hung pipeline would otherwise hold make forever.
# 1: run, 2: case, 3: expected outcome, 4: RTL files, 5: testbench
define reuse_sim
echo "$(1): expected to $(3)"; \
timeout 1200 poppy sim --threads 4 --build-threads 4 --cache $(REUSE_DIR)/cache --top ccm_tb $(4) $(NODES_Y_MODELS) $(5) \
  -D 'CCM_CASES="tests/cases/"' +test=$(2) +period_ns=1 > $(REUSE_DIR)/$(1).log 2>&1; \
echo $$? > $(REUSE_DIR)/$(1).rc
endef

# Pass on a clean exit, a summary with no errors, a last line of BENCH PASS and no failure line
define reuse_expect_pass
if grep -qx 0 $(REUSE_DIR)/$(1).rc && grep -q '^run $(2): .* 0 errors$$' $(REUSE_DIR)/$(1).log \
  && grep -v '^- ' $(REUSE_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qiE 'BENCH FAIL|^ERROR|%Error|error:|Assertion failed' $(REUSE_DIR)/$(1).log; then \
  echo "PASS $(1): the case passes"; \
  grep -h '^run $(2): \|^FIGURE cycles' $(REUSE_DIR)/$(1).log; \
else \
  echo "FAIL $(1): the case fails (see $(REUSE_DIR)/$(1).log)"; tail -n 12 $(REUSE_DIR)/$(1).log; status=1; \
fi
endef

# A fault's run must reach the summary and report a wrong pixel, so that a build error, a crash or a time-out is
# never taken for the fault caught. The simulator exits 0 on BENCH FAIL, so its exit code is not judged here.
define reuse_expect_fail
if grep -q '^run $(2): ' $(REUSE_DIR)/$(1).log && grep -q '^BENCH FAIL' $(REUSE_DIR)/$(1).log \
  && grep -q '^ERROR run $(2) cycle [0-9]*: pixel [0-9]*: expected' $(REUSE_DIR)/$(1).log; then \
  echo "PASS $(1): the case fails on the frame"; \
  grep -m 3 '^ERROR' $(REUSE_DIR)/$(1).log; \
  grep -h '^run $(2): ' $(REUSE_DIR)/$(1).log; \
else \
  echo "FAIL $(1): the case did not catch the fault (see $(REUSE_DIR)/$(1).log)"; \
  tail -n 12 $(REUSE_DIR)/$(1).log; status=1; \
fi
endef

reuse-cases: $(CCM_LP_LIST) $(CCM5_LP_LIST) $(REUSE_CASES) $(REUSE_WRITE_CLEAR_PATCH) $(REUSE_ADDRESS_BIT_PATCH) \
  $(REUSE_RESET_VALUE_PATCH)
	@mkdir -p $(REUSE_DIR)

# Build the faulty copies, the reset value fault at both lane counts because the reset cuts a read at other
# phases there
	@$(call reuse_mutant,write_clear,$(REUSE_WRITE_CLEAR_PATCH),$(CCM_LP_SRC))
	@$(call reuse_mutant,address_bit,$(REUSE_ADDRESS_BIT_PATCH),$(CCM_LP_SRC))
	@$(call reuse_mutant,reset_value_nine_lanes,$(REUSE_RESET_VALUE_PATCH),$(CCM_LP_SRC))
	@$(call reuse_mutant,reset_value_five_lanes,$(REUSE_RESET_VALUE_PATCH),$(CCM5_LP_SRC))

# Run every case on both 1.2 copies and each fault's case on its copies, and judge every run
	@status=0; \
	$(call reuse_sim,nine_lanes_commit_in_cell,commit_in_cell,pass,$(CCM_LP_RTL),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,nine_lanes_commit_in_cell,commit_in_cell); \
	$(call reuse_sim,nine_lanes_narrow_cells,narrow_cells,pass,$(CCM_LP_RTL),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,nine_lanes_narrow_cells,narrow_cells); \
	$(call reuse_sim,five_lanes_commit_in_cell,commit_in_cell,pass,$(CCM5_LP_RTL),$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,five_lanes_commit_in_cell,commit_in_cell); \
	$(call reuse_sim,five_lanes_narrow_cells,narrow_cells,pass,$(CCM5_LP_RTL),$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,five_lanes_narrow_cells,narrow_cells); \
	$(call reuse_sim,nine_lanes_reset_in_read,reset_in_read,pass,$(CCM_LP_RTL),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,nine_lanes_reset_in_read,reset_in_read); \
	$(call reuse_sim,five_lanes_reset_in_read,reset_in_read,pass,$(CCM5_LP_RTL),$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_pass,five_lanes_reset_in_read,reset_in_read); \
	$(call reuse_sim,write_clear_commit_in_cell,commit_in_cell,fail,$(addprefix $(REUSE_DIR)/write_clear/,$(NODES_Y_RTL)),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_fail,write_clear_commit_in_cell,commit_in_cell); \
	$(call reuse_sim,address_bit_narrow_cells,narrow_cells,fail,$(addprefix $(REUSE_DIR)/address_bit/,$(NODES_Y_RTL)),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_fail,address_bit_narrow_cells,narrow_cells); \
	$(call reuse_sim,reset_value_nine_lanes,reset_in_read,fail,$(addprefix $(REUSE_DIR)/reset_value_nine_lanes/,$(NODES_Y_RTL)),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_fail,reset_value_nine_lanes,reset_in_read); \
	$(call reuse_sim,reset_value_five_lanes,reset_in_read,fail,$(addprefix $(REUSE_DIR)/reset_value_five_lanes/,$(NODES_Y_RTL)),$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call reuse_expect_fail,reset_value_five_lanes,reset_in_read); \
	if [ $$status -eq 0 ]; then echo "reuse cases: every expectation met"; else echo "reuse cases: FAIL"; fi; \
	exit $$status
