# Release 1.3 revision checks: STATUS read from a netlist, and the revision cells traced in a netlist or layout

# Include after tools/checks.mk, whose cell models the netlist run takes, and after tools/ccm8k_spare.mk
ifndef STDCELL_MODELS
$(error tools/revision.mk needs STDCELL_MODELS: include it after tools/checks.mk)
endif
ifndef CCM8K_SPARE_BUILD
$(error tools/revision.mk needs CCM8K_SPARE_BUILD: include it after tools/ccm8k_spare.mk)
endif

REVISION_DIR := $(BUILD)/revision
REVISION_BENCH := tests/revision/status_read_tb.sv
REVISION_CELLS_SCRIPT := tests/structure/revision_cells.tcl
REVISION_PERIOD_NS ?= 0.833
# A hung run is stopped, since it would otherwise hold make
REVISION_TIMEOUT := 600

.PHONY: revision-read ccm8k-spare-revision-read ccm8k-spare-revision-synth ccm8k-spare-revision-final

# Read STATUS from NETLIST over AXI4-Lite and compare REVISION with EXPECT
# The run is named after the netlist's path, so that runs on different netlists keep their own logs.
REVISION_NAME = $(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))

revision-read: $(REVISION_BENCH) tests/scan/cell_map.py
	@test -n "$(NETLIST)" || { echo "FAIL revision read: give NETLIST=netlist of ccm"; exit 1; }
	@test -n "$(EXPECT)" || { echo "FAIL revision read: give EXPECT=expected REVISION"; exit 1; }
	@test -f $(NETLIST) || { echo "FAIL revision read: netlist $(NETLIST) not found"; exit 1; }
	@mkdir -p $(REVISION_DIR)
	@echo "revision read: STATUS from $(NETLIST), expecting REVISION = $(EXPECT)"
	@$(PYTHON) tests/scan/cell_map.py --netlist $(NETLIST) --models $(STDCELL_MODELS) --macros fakeram_256x128 \
	  --out $(REVISION_DIR)/$(REVISION_NAME)_cells.v
	@timeout $(REVISION_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify \
	  --top status_read_tb tests/models/fakeram_256x128.v $(STDCELL_MODELS) $(REVISION_DIR)/$(REVISION_NAME)_cells.v \
	  $(NETLIST) $(REVISION_BENCH) +expect=$(EXPECT) +period_ns=$(REVISION_PERIOD_NS) \
	  > $(REVISION_DIR)/$(REVISION_NAME).log 2>&1; \
	status=$$?; \
	grep "^status read" $(REVISION_DIR)/$(REVISION_NAME).log; \
	if [ $$status -eq 0 ] && grep -qx "REVISION READ PASS" $(REVISION_DIR)/$(REVISION_NAME).log; then \
	  echo "PASS revision read: $(NETLIST) reads REVISION $(EXPECT) ($(REVISION_DIR)/$(REVISION_NAME).log)"; \
	else \
	  echo "FAIL revision read: simulator exit $$status ($(REVISION_DIR)/$(REVISION_NAME).log)"; \
	  tail -n 5 $(REVISION_DIR)/$(REVISION_NAME).log; exit 1; \
	fi

# Read 3 from the release's netlist, and see the same bench fail on the grade's, which reads 1
ccm8k-spare-revision-read:
	@test -f $(CCM8K_SPARE_BUILD)/synth/ccm.v || { echo "FAIL: $(CCM8K_SPARE_BUILD)/synth/ccm.v not found (make ccm8k-spare-synth)"; exit 1; }
	@test -f $(CCM8K_BUILD)/synth/ccm.v || { echo "FAIL: $(CCM8K_BUILD)/synth/ccm.v not found (make ccm8k-synth)"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory revision-read NETLIST=$(CCM8K_SPARE_BUILD)/synth/ccm.v EXPECT=3 || status=1; \
	if $(MAKE) --no-print-directory revision-read NETLIST=$(CCM8K_BUILD)/synth/ccm.v EXPECT=3; then \
	  echo "FAIL ccm8k-spare revision read: the bench passed on $(CCM8K_BUILD)/synth/ccm.v"; status=1; \
	elif grep -q "^status read: FAIL REVISION 1, expected 3" $(REVISION_DIR)/ccm8k_synth_ccm.log; then \
	  echo "PASS ccm8k-spare revision read: the bench fails on $(CCM8K_BUILD)/synth/ccm.v, which reads 1"; \
	else \
	  echo "FAIL ccm8k-spare revision read: the run on $(CCM8K_BUILD)/synth/ccm.v failed before it read REVISION"; status=1; \
	fi; \
	exit $$status

# Run the revision cell check on one netlist or layout
# 1: log name, 2: variable that names the input, 3: input, 4: expected REVISION or empty
define revision_cells
REVISION_CELLS_$(2)=$(3) REVISION_CELLS_EXPECT=$(4) timeout $(REVISION_TIMEOUT) $(OPENROAD) -no_splash -exit \
  $(REVISION_CELLS_SCRIPT) > $(REVISION_DIR)/$(1).log 2>&1; \
echo $$? > $(REVISION_DIR)/$(1).rc; \
grep "^revision cells" $(REVISION_DIR)/$(1).log
endef

# Pass on the release's synthesized netlist, and fail on the grade's, where synthesis folded the constant
ccm8k-spare-revision-synth: $(REVISION_CELLS_SCRIPT)
	@test -f $(CCM8K_SPARE_BUILD)/synth/ccm.v || { echo "FAIL: $(CCM8K_SPARE_BUILD)/synth/ccm.v not found (make ccm8k-spare-synth)"; exit 1; }
	@test -f $(CCM8K_BUILD)/synth/ccm.v || { echo "FAIL: $(CCM8K_BUILD)/synth/ccm.v not found (make ccm8k-synth)"; exit 1; }
	@mkdir -p $(REVISION_DIR)
	@status=0; \
	echo "revision cells on $(CCM8K_SPARE_BUILD)/synth/ccm.v, which must pass"; \
	$(call revision_cells,cells_ccm8k_spare_synth,NETLIST,$(CCM8K_SPARE_BUILD)/synth/ccm.v,3); \
	if grep -qx 0 $(REVISION_DIR)/cells_ccm8k_spare_synth.rc \
	  && grep -qx "revision cells: PASS" $(REVISION_DIR)/cells_ccm8k_spare_synth.log; then \
	  echo "PASS ccm8k-spare revision cells: synthesized netlist"; \
	else \
	  echo "FAIL ccm8k-spare revision cells: synthesized netlist ($(REVISION_DIR)/cells_ccm8k_spare_synth.log)"; status=1; \
	fi; \
	echo "revision cells on $(CCM8K_BUILD)/synth/ccm.v, which must fail"; \
	$(call revision_cells,cells_ccm8k_synth,NETLIST,$(CCM8K_BUILD)/synth/ccm.v,3); \
	if ! grep -qx 0 $(REVISION_DIR)/cells_ccm8k_synth.rc \
	  && [ "$$(grep -c '^revision cells: bit [0-3] .* FAIL 0 revision cells of bit' $(REVISION_DIR)/cells_ccm8k_synth.log)" = 4 ] \
	  && grep -q "^revision cells: FAIL" $(REVISION_DIR)/cells_ccm8k_synth.log; then \
	  echo "PASS ccm8k-spare revision cells: the check fails on the grade's netlist, which has no revision cells"; \
	else \
	  echo "FAIL ccm8k-spare revision cells: the check did not fail as it must on the grade's netlist ($(REVISION_DIR)/cells_ccm8k_synth.log)"; \
	  status=1; \
	fi; \
	exit $$status

# Hold the release's final layout to the same structure, with each pair placed within 3 um
ccm8k-spare-revision-final: $(REVISION_CELLS_SCRIPT)
	@test -f $(CCM8K_SPARE_LAYOUT)/ccm_final.def || { echo "FAIL ccm8k-spare revision cells: $(CCM8K_SPARE_LAYOUT)/ccm_final.def not found (make ccm8k-spare-final)"; exit 1; }
	@mkdir -p $(REVISION_DIR)
	@$(call revision_cells,cells_ccm8k_spare_final,DEF,$(CCM8K_SPARE_LAYOUT)/ccm_final.def,3); \
	if grep -qx 0 $(REVISION_DIR)/cells_ccm8k_spare_final.rc \
	  && grep -qx "revision cells: PASS" $(REVISION_DIR)/cells_ccm8k_spare_final.log; then \
	  echo "PASS ccm8k-spare revision cells: final layout"; \
	else \
	  echo "FAIL ccm8k-spare revision cells: final layout ($(REVISION_DIR)/cells_ccm8k_spare_final.log)"; exit 1; \
	fi
