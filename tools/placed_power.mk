# Placed power on the workload run

# Include after tools/bench.mk and tools/checks.mk, whose clock period and cell models the run shares
ifndef STDCELL_MODELS
$(error tools/placed_power.mk needs STDCELL_MODELS: include it after tools/checks.mk)
endif
ifndef BENCH_PERIOD
$(error tools/placed_power.mk needs BENCH_PERIOD: include it after tools/bench.mk)
endif

BUILD ?= build
LAYPNR ?= laypnr
PYTHON ?= python3
PLACED_POWER_DIR ?= $(LAYOUT_DIR)/placed_power
PLACED_POWER_THREADS := 4
PLACED_POWER_SEED := 1
PLACED_POWER_SCOPE ?= ccm_tb/dut
PLACED_POWER_NETLIST := $(PLACED_POWER_DIR)/ccm_placed.v
PLACED_POWER_CELLS := $(PLACED_POWER_DIR)/ccm_placed_cells.v
PLACED_POWER_VCD := $(PLACED_POWER_DIR)/workload.vcd
PLACED_POWER_LOG := $(PLACED_POWER_DIR)/workload.log
PLACED_POWER_TIMES := $(PLACED_POWER_DIR)/times.txt

# A build folder with a patched copy of the sources (ccm5) runs the copy's testbench and cases
PLACED_POWER_SOURCE ?= $(if $(wildcard $(BUILD)/src/design.json),$(BUILD)/src,.)
PLACED_POWER_BENCH := $(PLACED_POWER_SOURCE)/tests/tb/ccm_tb.sv
PLACED_POWER_CASE := $(PLACED_POWER_SOURCE)/tests/cases/workload.hex

.PHONY: placed-power placed-power-window

placed-power: $(PLACED_POWER_DIR)/instances.tsv

placed-power-window: $(PLACED_POWER_DIR)/instances_window.tsv

# Write the netlist of the placed database
$(PLACED_POWER_NETLIST): $(LAYOUT_DIR)/7_placed.odb
	@mkdir -p $(PLACED_POWER_DIR)
	@echo "placed-power: netlist of $<"
	@echo 'write_verilog $@' | /usr/bin/time -f "netlist %e s" -a -o $(PLACED_POWER_TIMES) \
	  $(LAYPNR) -no_splash -threads $(PLACED_POWER_THREADS) -exit -db $< /dev/stdin \
	  > $(PLACED_POWER_DIR)/netlist.log 2>&1 || { tail -n 20 $(PLACED_POWER_DIR)/netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "placed-power: no netlist written (see $(PLACED_POWER_DIR)/netlist.log)"; exit 1; }

# Simulate the workload run on the placed netlist from X, with the kit's cells and the project's SRAM model
# The dump covers the whole design, and the power sessions take the part under PLACED_POWER_SCOPE.
# scan_en and test_mode stay at 0, as the testbench drives them.
$(PLACED_POWER_VCD) $(PLACED_POWER_LOG) &: $(PLACED_POWER_NETLIST) $(PLACED_POWER_BENCH) $(PLACED_POWER_CASE) \
  tests/models/fakeram_256x128.v tests/scan/cell_map.py
	@$(PYTHON) tests/scan/cell_map.py --netlist $(PLACED_POWER_NETLIST) --models $(STDCELL_MODELS) \
	  --macros fakeram_256x128 --out $(PLACED_POWER_CELLS)
	@echo "placed-power: workload run on $(PLACED_POWER_NETLIST), dump in $(PLACED_POWER_VCD)"
	@/usr/bin/time -f "simulation %e s" -a -o $(PLACED_POWER_TIMES) \
	  poppy sim --timescale 1ns/1ps --threads $(PLACED_POWER_THREADS) --build-threads $(PLACED_POWER_THREADS) \
	  --seed $(PLACED_POWER_SEED) --cache $(PLACED_POWER_DIR)/cache -nospecify --top ccm_tb \
	  '-DCCM_CASES="$(dir $(PLACED_POWER_CASE))"' tests/models/fakeram_256x128.v $(STDCELL_MODELS) \
	  $(PLACED_POWER_CELLS) $(PLACED_POWER_NETLIST) $(PLACED_POWER_BENCH) +test=workload $(BENCH_PERIOD) \
	  -vcd $(PLACED_POWER_VCD) > $(PLACED_POWER_LOG) 2>&1; \
	  status=$$?; \
	  grep "^FIGURE\|^run workload\|^BENCH" $(PLACED_POWER_LOG); \
	  if [ $$status -eq 0 ] && tail -n 1 $(PLACED_POWER_LOG) | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(PLACED_POWER_LOG); then \
	    echo "placed-power: workload run passed, $$(du -h $(PLACED_POWER_VCD) | cut -f 1) of dump"; \
	  else \
	    echo "placed-power: workload run failed with status $$status (see $(PLACED_POWER_LOG))"; \
	    tail -n 12 $(PLACED_POWER_LOG); rm -f $(PLACED_POWER_VCD); exit 1; \
	  fi

# Estimate the power of the placed design from the dump, in a session of its own
# $(1) table, $(2) the run's log, whose streaming window is then read alone
define placed_power_session
	@echo "placed-power: $(notdir $(1))"
	@$(LAYOUT_ENV) POWER_VCD=$(PLACED_POWER_VCD) POWER_SCOPE=$(PLACED_POWER_SCOPE) POWER_TABLE=$(1) \
	  POWER_WINDOW_LOG=$(2) POWER_THREADS=$(PLACED_POWER_THREADS) \
	  /usr/bin/time -f "$(basename $(notdir $(1))) %e s" -a -o $(PLACED_POWER_TIMES) \
	  $(LAYPNR) -no_splash -threads $(PLACED_POWER_THREADS) -exit flow/placed_power.tcl \
	  > $(basename $(1)).log 2>&1 || { tail -n 30 $(basename $(1)).log; exit 1; }
	@grep -h "^FLOW\|^pins\|^power" $(basename $(1)).log
endef

$(PLACED_POWER_DIR)/instances.tsv: flow/placed_power.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(PLACED_POWER_VCD)
	$(call placed_power_session,$@)

$(PLACED_POWER_DIR)/instances_window.tsv: flow/placed_power.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC) $(PLACED_POWER_VCD) \
  $(PLACED_POWER_LOG)
	$(call placed_power_session,$@,$(PLACED_POWER_LOG))
