# Reset and scan simulations

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS := 4
CHECKS_SEED ?= 1
CHECKS_SIM := poppy sim --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  --seed $(CHECKS_SEED)
CHECKS_LIST ?= rtl/ccm.f
CHECKS_RTL = $(shell cat $(CHECKS_LIST))
CHECKS_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv \
  tests/models/TIEHIx1_ASAP7_75t_L.sv tests/models/TIELOx1_ASAP7_75t_L.sv
STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_MODELS := $(addprefix $(STDCELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# Run a simulation into a log, show the log and pass only on the exit status and the PASS line
# $(1) log, $(2) PASS line, $(3) simulator arguments
define checks_run
	@mkdir -p $(dir $(1))
	@$(CHECKS_SIM) $(3) > $(1) 2>&1; \
	  status=$$?; \
	  cat $(1); \
	  if [ $$status -eq 0 ] && grep -qx '$(2)' $(1); then \
	    echo "checks: $(2) ($(1))"; \
	  else \
	    echo "checks: failed with status $$status ($(1))"; exit 1; \
	  fi
endef

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist scan-sim scan-sim-broken

reset-sim: reset-sim-rtl reset-sim-netlist

# Four-state reset run on the RTL
# A broken copy of the RTL runs with CHECKS_LIST naming its file list and RESET_NAME its log.
RESET_NAME ?= rtl

reset-sim-rtl:
	@echo "checks: reset bench on the RTL"
	$(call checks_run,$(CHECKS_DIR)/reset/$(RESET_NAME).log,RESET PASS,--top ccm_reset_tb $(CHECKS_MODELS) $(CHECKS_RTL) \
	  tests/reset/ccm_reset_tb.sv)

# The same run on a netlist, with the platform's RVT cell models behind a cell map
RESET_NETLIST ?= $(BUILD)/synth/ccm.v
RESET_NETLIST_NAME ?= netlist

reset-sim-netlist:
	@echo "checks: reset bench on $(RESET_NETLIST)"
	@test -f $(RESET_NETLIST) || { echo "checks: netlist $(RESET_NETLIST) not found"; exit 1; }
	python3 tests/scan/cell_map.py --netlist $(RESET_NETLIST) --models $(STDCELL_MODELS) --macros fakeram_256x128 \
	  --out $(CHECKS_DIR)/reset/$(RESET_NETLIST_NAME)_cells.v
	$(call checks_run,$(CHECKS_DIR)/reset/$(RESET_NETLIST_NAME).log,RESET PASS,-nospecify --top ccm_reset_tb \
	  tests/models/fakeram_256x128.v $(STDCELL_MODELS) $(CHECKS_DIR)/reset/$(RESET_NETLIST_NAME)_cells.v \
	  $(RESET_NETLIST) tests/reset/ccm_reset_tb.sv)

# Scan shift run on the stitched netlist
# The chain table is traced from SCAN_NETLIST and compared with the chain file of the stitching step.
# SCAN_SIM_NETLIST lets the same table drive a run on another copy, such as a broken one.
SCAN_NETLIST ?= $(BUILD)/layout/ccm_placed.v
SCAN_CHAIN_FILE ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_NAME ?= stitched
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BREAK_CHAIN ?= 5

define scan_table
	@test -f $(1) || { echo "checks: netlist $(1) not found"; exit 1; }
	@test -f $(SCAN_CHAIN_FILE) || { echo "checks: chain file $(SCAN_CHAIN_FILE) not found"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/cell_map.py --netlist $(1) --models $(STDCELL_MODELS) --macros fakeram_256x128 \
	  --out $(SCAN_DIR)/$(SCAN_NAME)_cells.v
	python3 tests/scan/scan_chains.py --netlist $(1) --chain-file $(SCAN_CHAIN_FILE) \
	  --out $(SCAN_DIR)/$(SCAN_NAME)_chains.txt $(2); echo $$? > $(SCAN_DIR)/$(SCAN_NAME)_chains.status
endef

SCAN_SIM_ARGS = -nospecify --top ccm_scan_tb tests/models/fakeram_256x128.v $(STDCELL_MODELS) \
  $(SCAN_DIR)/$(SCAN_NAME)_cells.v $(SCAN_SIM_NETLIST) tests/scan/ccm_scan_tb.sv +chains=$(SCAN_DIR)/$(SCAN_NAME)_chains.txt

# Fail on a problem of the chain table even where the shift itself passes
scan-sim:
	@echo "checks: scan shift bench on $(SCAN_NETLIST)"
	$(call scan_table,$(SCAN_NETLIST))
	$(call checks_run,$(SCAN_DIR)/$(SCAN_NAME).log,SCAN PASS,$(SCAN_SIM_ARGS))
	@test "$$(cat $(SCAN_DIR)/$(SCAN_NAME)_chains.status)" = 0 || { echo "checks: chain table problems (see above)"; exit 1; }

# Show that the bench fails on a chain with one SI moved, and only on that chain
scan-sim-broken: SCAN_NAME := broken
scan-sim-broken: SCAN_SIM_NETLIST := $(SCAN_DIR)/broken/ccm_broken.v
scan-sim-broken:
	@echo "checks: scan shift bench on a copy of $(SCAN_NETLIST) with chain $(SCAN_BREAK_CHAIN) broken"
	$(call scan_table,$(SCAN_NETLIST),--break-chain $(SCAN_BREAK_CHAIN) --broken-netlist $(SCAN_SIM_NETLIST))
	@$(CHECKS_SIM) $(SCAN_SIM_ARGS) > $(SCAN_DIR)/broken.log 2>&1; \
	  status=$$?; \
	  cat $(SCAN_DIR)/broken.log; \
	  failing=$$(grep -o '^FAIL chain [0-9]* after' $(SCAN_DIR)/broken.log | sort -u | awk '{print $$3}' | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && grep -qx 'SCAN FAIL.*' $(SCAN_DIR)/broken.log && [ "$$failing" = "$(SCAN_BREAK_CHAIN) " ]; then \
	    echo "checks: the bench failed on chain $(SCAN_BREAK_CHAIN) alone, as it must"; \
	  else \
	    echo "checks: the bench did not single out the broken chain (status $$status, failing chains: $$failing)"; exit 1; \
	  fi
	@rm -f $(SCAN_SIM_NETLIST)
