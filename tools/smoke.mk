# RTL bring-up: lint, elaboration and the smoke bench

RTL_OUT := build/rtl
RTL_FILES = $(shell cat rtl/ccm.f)
RTL_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv
SMOKE_BENCH := tests/smoke/ccm_smoke_tb.sv
SMOKE_SEED ?= 1
RTL_THREADS := 2

# Run a command into a log, show the log and keep the command's exit status
define logged
$(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status
endef

.PHONY: smoke smoke-poppy smoke-verilator rtl-lint rtl-elab

smoke: smoke-poppy smoke-verilator

# Four-state run, from power-up with every register unknown
smoke-poppy:
	mkdir -p $(RTL_OUT)/poppy
	$(call logged,$(RTL_OUT)/poppy/smoke.log,poppy sim --threads $(RTL_THREADS) --build-threads $(RTL_THREADS) \
	  --timescale 1ns/1ps --top ccm_smoke_tb --seed $(SMOKE_SEED) $(RTL_MODELS) $(RTL_FILES) $(SMOKE_BENCH))
	grep -qx 'SMOKE PASS' $(RTL_OUT)/poppy/smoke.log

# Two-state run, as sign-off runs the testbench. Verilator splits the bench's forks wrongly under
# --x-initial unique unless its functions are left whole.
smoke-verilator:
	mkdir -p $(RTL_OUT)/verilator
	verilator --binary --timing -j $(RTL_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --x-initial unique --x-assign unique --output-split-cfuncs 0 --Mdir $(RTL_OUT)/verilator/obj \
	  --top-module ccm_smoke_tb $(RTL_MODELS) $(RTL_FILES) $(SMOKE_BENCH) \
	  > $(RTL_OUT)/verilator/build.log 2>&1 || (tail -40 $(RTL_OUT)/verilator/build.log; exit 1)
	$(call logged,$(RTL_OUT)/verilator/smoke.log,$(RTL_OUT)/verilator/obj/Vccm_smoke_tb \
	  +verilator+rand+reset+2 +verilator+seed+$(SMOKE_SEED))
	grep -qx 'SMOKE PASS' $(RTL_OUT)/verilator/smoke.log

# Lint of the RTL at the planned and the largest lane count
rtl-lint:
	mkdir -p $(RTL_OUT)
	for lanes in 5 9; do \
	  verilator --lint-only -Wall -GLANES=$$lanes --top-module ccm $(RTL_MODELS) $(RTL_FILES) || exit 1; \
	done
	$(call logged,$(RTL_OUT)/gatesyn_lint.log,gatesyn lint --rules chip --portable --top ccm \
	  $(addprefix --ours ,$(RTL_MODELS)) $(RTL_FILES))

# Elaboration as synthesis reads the design, with the clock gate and the macro from their libraries
RTL_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

rtl-elab:
	mkdir -p $(RTL_OUT)
	$(call logged,$(RTL_OUT)/gatesyn_elab.log,gatesyn elab --top ccm --threads $(RTL_THREADS) \
	  $(addprefix --lib ,$(RTL_LIBS)) -o $(RTL_OUT)/ccm_elab.sv $(RTL_FILES))
