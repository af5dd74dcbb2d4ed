# Case nodes_y_14 against the ccm5 NODES_Y saturation survivor

# Include after tools/ccm5.mk, whose copies the runs take as prerequisites

NODES_Y_DIR := $(BUILD)/nodes_y_case
NODES_Y_PATCH := tests/mutants/nodes_y_saturation.patch
NODES_Y_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv

.PHONY: nodes-y-case

# Run the case on one copy of the RTL with the testbench of that copy, reading the case from tests/cases
define nodes_y_sim
echo "nodes_y_14 on $(1): expected to $(2)"; \
poppy sim --threads 4 --build-threads 4 --cache $(NODES_Y_DIR)/cache --top ccm_tb $(3) $(NODES_Y_MODELS) $(4) \
  -D 'CCM_CASES="tests/cases/"' +test=nodes_y_14 +period_ns=1 > $(NODES_Y_DIR)/$(1).log 2>&1; \
echo $$? > $(NODES_Y_DIR)/$(1).rc
endef

# Pass on a clean exit and a last line of BENCH PASS with no failure line
define nodes_y_expect_pass
if grep -qx 0 $(NODES_Y_DIR)/$(1).rc && grep -v '^- ' $(NODES_Y_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qiE 'BENCH FAIL|^ERROR|%Error|error:|Assertion failed' $(NODES_Y_DIR)/$(1).log; then \
  echo "PASS $(1): the case passes"; \
else \
  echo "FAIL $(1): the case fails (see $(NODES_Y_DIR)/$(1).log)"; tail -n 12 $(NODES_Y_DIR)/$(1).log; status=1; \
fi
endef

# A run expected to fail must still reach its summary and report the GRID read back and a wrong pixel,
# so that a build error or a crash is never taken for the mutant caught.
define nodes_y_expect_fail
if grep -q '^run nodes_y_14: ' $(NODES_Y_DIR)/$(1).log && grep -q '^BENCH FAIL' $(NODES_Y_DIR)/$(1).log \
  && grep -q 'read 0004: got' $(NODES_Y_DIR)/$(1).log && grep -q 'pixel [0-9]*: expected' $(NODES_Y_DIR)/$(1).log; then \
  echo "PASS $(1): the case fails on the GRID read back and on the frame"; \
  grep -m 3 '^ERROR' $(NODES_Y_DIR)/$(1).log; \
else \
  echo "FAIL $(1): the case did not catch the mutant (see $(NODES_Y_DIR)/$(1).log)"; \
  tail -n 12 $(NODES_Y_DIR)/$(1).log; status=1; \
fi
endef

NODES_Y_RTL = $(shell cat rtl/ccm.f)

nodes-y-case: $(ECO_LIST) $(CCM5_LIST) tests/cases/nodes_y_14.hex $(NODES_Y_PATCH)
	@rm -rf $(NODES_Y_DIR)/mutant && mkdir -p $(NODES_Y_DIR)/mutant

# Copy the five-lane RTL and apply the mutant, refusing fuzz and offsets
	@cp -r $(CCM5_SRC)/rtl $(NODES_Y_DIR)/mutant/
	@patch -p1 --batch --forward -F 0 -d $(NODES_Y_DIR)/mutant -i $(abspath $(NODES_Y_PATCH)) > $(NODES_Y_DIR)/mutant.patch.log \
	  && ! grep -q offset $(NODES_Y_DIR)/mutant.patch.log || { cat $(NODES_Y_DIR)/mutant.patch.log; exit 1; }

# Run the three copies and judge each against its expected outcome
	@status=0; \
	$(call nodes_y_sim,nine_lanes,pass,$(addprefix $(ECO_SRC)/,$(NODES_Y_RTL)),$(ECO_SRC)/tests/tb/ccm_tb.sv); \
	$(call nodes_y_expect_pass,nine_lanes); \
	$(call nodes_y_sim,five_lanes,pass,$(addprefix $(CCM5_SRC)/,$(NODES_Y_RTL)),$(CCM5_SRC)/tests/tb/ccm_tb.sv); \
	$(call nodes_y_expect_pass,five_lanes); \
	$(call nodes_y_sim,five_lanes_mutant,fail,$(addprefix $(NODES_Y_DIR)/mutant/,$(NODES_Y_RTL)),$(CCM5_SRC)/tests/tb/ccm_tb.sv); \
	$(call nodes_y_expect_fail,five_lanes_mutant); \
	if [ $$status -eq 0 ]; then echo "nodes_y_14: every expectation met"; else echo "nodes_y_14: FAIL"; fi; \
	exit $$status
