# Unit benches of the datapath modules

BUILD ?= build
POPPY ?= poppy
VERILATOR ?= verilator
UNIT_DIR := $(BUILD)/unit
UNIT_THREADS := 2
UNIT_SEED ?= 1
UNIT_SIM := $(POPPY) sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --seed $(UNIT_SEED)
UNIT_CELL := tests/models/ICGx1_ASAP7_75t_L.sv
UNIT_LERP := rtl/ccm_lerp.sv
UNIT_LANE := rtl/ccm_clock_gate.sv rtl/ccm_corner_order.sv rtl/ccm_lerp.sv rtl/ccm_lane.sv
UNIT_MATRIX := rtl/ccm_clock_gate.sv rtl/ccm_matrix.sv
UNIT_LINT := $(VERILATOR) --lint-only -Wall

# Lane configurations as LANES-LANE: two phases, phase 1 only, one cycle per pixel
UNIT_LANE_CONFIGS := 5-0 5-4 6-2 8-1 9-0

.PHONY: unit unit-lint unit-lerp unit-lane unit-matrix

unit: unit-lint unit-lerp unit-lane unit-matrix
	@echo "unit: all benches passed"

# Run one bench, print its log and require its PASS line
# $(1) log name, $(2) bench module, $(3) sources and options
define unit_run
	@mkdir -p $(UNIT_DIR)
	@echo "unit: $(1)"
	@$(UNIT_SIM) --top $(2) $(3) > $(UNIT_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  cat $(UNIT_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -q ': PASS' $(UNIT_DIR)/$(1).log
endef

unit-lerp:
	$(call unit_run,lerp,ccm_lerp_tb,$(UNIT_LERP) tests/unit/ccm_lerp_tb.sv)

unit-lane: $(addprefix unit-lane-,$(UNIT_LANE_CONFIGS))

unit-lane-%:
	$(call unit_run,lane_$*,ccm_lane_tb,-GLANES=$(word 1,$(subst -, ,$*)) -GLANE=$(word 2,$(subst -, ,$*)) $(UNIT_LANE) $(UNIT_CELL) tests/unit/ccm_lane_tb.sv)

unit-matrix:
	$(call unit_run,matrix,ccm_matrix_tb,$(UNIT_MATRIX) $(UNIT_CELL) tests/unit/ccm_matrix_tb.sv)

# Lint each module alone, the lane in every configuration above
unit-lint:
	@echo "unit: lint"
	@$(UNIT_LINT) --top-module ccm_corner_order rtl/ccm_corner_order.sv
	@$(UNIT_LINT) --top-module ccm_clock_gate rtl/ccm_clock_gate.sv $(UNIT_CELL)
	@$(UNIT_LINT) --top-module ccm_lerp $(UNIT_LERP)
	@$(UNIT_LINT) --top-module ccm_matrix $(UNIT_MATRIX) $(UNIT_CELL)
	@for config in $(UNIT_LANE_CONFIGS); do \
	  lanes=$${config%-*}; \
	  lane=$${config#*-}; \
	  $(UNIT_LINT) --top-module ccm_lane -GLANES=$$lanes -GLANE=$$lane $(UNIT_LANE) $(UNIT_CELL) || exit 1; \
	done
	@echo "unit: lint clean"
