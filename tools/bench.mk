# Testbench runs in Verilator and in Poppy

BENCH_DIR := build/bench
BENCH_THREADS := 4
BENCH_SOURCES = $(shell cat rtl/ccm.f) tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv tests/tb/ccm_tb.sv
BENCH_CASES = $(wildcard tests/cases/*.hex)
BENCH_PERIOD := +period_ns=1

# Runs and their plusargs, in the order of design.json
BENCH_RUNS := workload backpressure gaps core_reset control_reset both_resets \
              commit_in_frame commit_order frame_change registers full_grid backpressure_2
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_backpressure := +test=backpressure +seed=1
BENCH_ARGS_gaps := +test=gaps +seed=1
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_control_reset := +test=control_reset
BENCH_ARGS_both_resets := +test=both_resets
BENCH_ARGS_commit_in_frame := +test=commit_in_frame
BENCH_ARGS_commit_order := +test=commit_order
BENCH_ARGS_frame_change := +test=frame_change
BENCH_ARGS_registers := +test=registers +seed=3
BENCH_ARGS_full_grid := +test=full_grid
BENCH_ARGS_backpressure_2 := +test=backpressure +seed=2

VERILATOR_BENCH := $(BENCH_DIR)/verilator/Vccm_tb

# Pass only on a last line of BENCH PASS with no failure line in the log or beside it.
# Verilator's closing report lines start with a dash and are left out.
define bench_verdict
if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! cat $(1)* | grep -qiE 'BENCH FAIL|%Error|error:|Assertion failed'; then \
  echo "PASS $(2) $$(cat $(1).seconds) s"; \
else \
  echo "FAIL $(2) (see $(1))"; tail -n 12 $(1); exit 1; \
fi
endef

.PHONY: bench bench-verilator bench-poppy bench-model bench-cases \
        $(addprefix bench-verilator-,$(BENCH_RUNS)) $(addprefix bench-poppy-,$(BENCH_RUNS))

bench: bench-model bench-verilator bench-poppy

# Model checks
bench-model:
	python3 -m pytest -q tests/test_model.py

# Regenerate the case files
bench-cases:
	python3 tests/gen_cases.py

# Build once for every Verilator run
$(VERILATOR_BENCH): $(BENCH_SOURCES) rtl/ccm.f
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --top-module ccm_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_DIR)/verilator -o Vccm_tb $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))

$(addprefix bench-verilator-,$(BENCH_RUNS)): bench-verilator-%: $(VERILATOR_BENCH) $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "verilator $*: $(BENCH_ARGS_$*) $(BENCH_PERIOD)"
	@start=$$(date +%s.%N); \
	$(VERILATOR_BENCH) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_DIR)/verilator/$*.log 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f' > $(BENCH_DIR)/verilator/$*.log.seconds; \
	$(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,verilator $*)

bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))

$(addprefix bench-poppy-,$(BENCH_RUNS)): bench-poppy-%: $(BENCH_SOURCES) $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/poppy
	@echo "poppy $*: $(BENCH_ARGS_$*) $(BENCH_PERIOD)"
	@start=$$(date +%s.%N); \
	poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	  --top ccm_tb $(BENCH_SOURCES) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$*.log 2> $(BENCH_DIR)/poppy/$*.log.err; \
	echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f' > $(BENCH_DIR)/poppy/$*.log.seconds; \
	$(call bench_verdict,$(BENCH_DIR)/poppy/$*.log,poppy $*)
