# Speed grade ccm8k: the retimed interpolators, corner order and matrix on the release 1.2 copy, held to release
# 1.2 side by side, run in the unit benches and the locked testbench, and synthesized at the grade's period

# Include after tools/lp.mk, whose list of the release 1.2 sources that the grade came from both copies start from,
# after tools/bench.mk, whose run list the locked testbench takes, and after tools/unit.mk, whose benches run on the
# grade's units
ifndef CCM8K_BASE_PATCHES
$(error tools/k8_datapath.mk needs CCM8K_BASE_PATCHES: include it after tools/lp.mk)
endif
ifndef BENCH_RUNS
$(error tools/k8_datapath.mk needs BENCH_RUNS: include it after tools/bench.mk)
endif
ifndef UNIT_LANE_CONFIGS
$(error tools/k8_datapath.mk needs UNIT_LANE_CONFIGS: include it after tools/unit.mk)
endif

K8DP_DIR := $(BUILD)/k8_datapath
K8DP_PATCH := ccm8k/datapath.patch
K8DP_PERIOD_PS := 833
K8DP_THREADS := 4

# The release 1.2 copy, and the grade's copy with the datapath patch on it
# K8DP_SRC names another copy of the grade, such as the working copy whose patch is not yet written.
K8DP_REFERENCE := $(K8DP_DIR)/reference
K8DP_GRADE := $(K8DP_DIR)/grade
K8DP_SRC ?= $(K8DP_GRADE)
K8DP_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv
K8DP_GATE := $(K8DP_REFERENCE)/rtl/ccm_clock_gate.sv tests/models/ICGx1_ASAP7_75t_L.sv

# The retimed units, and release 1.2's of the same names
K8DP_UNITS := ccm_corner_order ccm_lerp ccm_lane ccm_matrix
K8DP_RELEASE_LERP := $(addprefix $(K8DP_REFERENCE)/rtl/,ccm_corner_order.sv ccm_lerp.sv)
K8DP_RELEASE_LANE := $(K8DP_RELEASE_LERP) $(K8DP_REFERENCE)/rtl/ccm_lane.sv
K8DP_RELEASE_MATRIX := $(K8DP_REFERENCE)/rtl/ccm_matrix.sv

.PHONY: k8-datapath k8-datapath-source k8-datapath-patch k8-datapath-together k8-datapath-lint \
  k8-datapath-compare k8-datapath-broken k8-datapath-exhaustive k8-datapath-unit k8-datapath-bench \
  k8-datapath-bench-verilator k8-datapath-bench-poppy k8-datapath-synth k8-datapath-synth-together k8-datapath-proof

k8-datapath: k8-datapath-together k8-datapath-lint k8-datapath-compare k8-datapath-broken k8-datapath-exhaustive \
  k8-datapath-unit k8-datapath-bench k8-datapath-synth

# Copy the frozen sources with the release 1.2 patches, and again with the datapath patch after them
# The script stops on any hunk that does not apply exactly.
$(K8DP_DIR)/reference.done: scripts/eco_source.py $(CCM8K_BASE_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(K8DP_REFERENCE) $(addprefix --patch ,$(CCM8K_BASE_PATCHES))
	touch $@

$(K8DP_DIR)/grade.done: scripts/eco_source.py $(CCM8K_BASE_PATCHES) $(K8DP_PATCH) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(K8DP_GRADE) $(addprefix --patch ,$(CCM8K_BASE_PATCHES) $(K8DP_PATCH))
	touch $@

k8-datapath-source: $(K8DP_DIR)/reference.done $(K8DP_DIR)/grade.done

# Write the datapath patch from the working copy, which starts as a copy of the release 1.2 sources
# Only the RTL goes into it. The file list is written by the copy script.
k8-datapath-patch:
	@test -d $(K8DP_DIR)/base/rtl -a -d $(K8DP_DIR)/src/rtl \
	  || { echo "k8 datapath: no base and working copy in $(K8DP_DIR)"; exit 1; }
	cd $(K8DP_DIR) && diff -ruN -x ccm_root.f base/rtl src/rtl \
	  | sed -E -e '/^diff -ruN /d' -e 's#^--- base/([^\t]*).*#--- a/\1#' -e 's#^\+\+\+ src/([^\t]*).*#+++ b/\1#' \
	  > $(CURDIR)/$(K8DP_PATCH).new
	@grep -q '^+++ b/rtl/' $(K8DP_PATCH).new && ! grep '^+++ ' $(K8DP_PATCH).new | grep -vE 'b/rtl/ccm_(corner_order|lerp|lane|matrix)\.sv$$' \
	  || { echo "k8 datapath: the patch must hold the four units and nothing else"; rm -f $(K8DP_PATCH).new; exit 1; }
	mv $(K8DP_PATCH).new $(K8DP_PATCH)
	@grep -c '^+++ ' $(K8DP_PATCH) | xargs printf 'k8 datapath: %s files in $(K8DP_PATCH)\n'

# Apply the grade's patches in their order, the datapath patch with the port patch, and require both to apply
K8DP_TOGETHER := $(CCM8K_BASE_PATCHES) $(K8DP_PATCH) ccm8k/ports.patch
k8-datapath-together: $(K8DP_TOGETHER) $(K8DP_DIR)/grade.done
	$(PYTHON) scripts/eco_source.py --dest $(K8DP_DIR)/together $(addprefix --patch ,$(K8DP_TOGETHER))
	@cd $(K8DP_DIR) && for unit in $(K8DP_UNITS); do \
	  cmp -s grade/rtl/$$unit.sv together/rtl/$$unit.sv || { echo "FAIL together: $$unit.sv differs from the grade's"; exit 1; }; \
	done
	@echo "PASS together: both grade patches apply, and the datapath units are the grade's"

# Copy the grade's units with their module names prefixed, so that both sides compile together
K8DP_RENAMED := $(K8DP_DIR)/renamed
K8DP_GRADE_LERP := $(addprefix $(K8DP_RENAMED)/,ccm8k_corner_order.sv ccm8k_lerp.sv)
K8DP_GRADE_LANE := $(K8DP_GRADE_LERP) $(K8DP_RENAMED)/ccm8k_lane.sv
K8DP_GRADE_MATRIX := $(K8DP_RENAMED)/ccm8k_matrix.sv

# 1: RTL folder, 2: folder of the renamed copy
define k8dp_rename
rm -rf $(2) && mkdir -p $(2) && \
for unit in $(K8DP_UNITS); do \
  sed -E 's/\bccm_(corner_order|lerp|lane|matrix)\b/ccm8k_\1/g' $(1)/$$unit.sv > $(2)/ccm8k_$${unit#ccm_}.sv || exit 1; \
done
endef

# Lint the grade's units alone, the lane in every configuration of the unit benches
k8-datapath-lint: k8-datapath-source
	@echo "k8 datapath: lint"
	@$(UNIT_LINT) --top-module ccm_corner_order $(K8DP_SRC)/rtl/ccm_corner_order.sv
	@$(UNIT_LINT) --top-module ccm_lerp $(K8DP_SRC)/rtl/ccm_lerp.sv
	@$(UNIT_LINT) --top-module ccm_matrix $(K8DP_SRC)/rtl/ccm_clock_gate.sv $(K8DP_SRC)/rtl/ccm_matrix.sv $(UNIT_CELL)
	@for config in $(UNIT_LANE_CONFIGS); do \
	  $(UNIT_LINT) --top-module ccm_lane -GLANES=$${config%-*} -GLANE=$${config#*-} \
	    $(addprefix $(K8DP_SRC)/rtl/,ccm_clock_gate.sv ccm_corner_order.sv ccm_lerp.sv ccm_lane.sv) $(UNIT_CELL) || exit 1; \
	done
	@echo "k8 datapath: lint clean"

# Run one side-by-side bench and judge it
# 1: log, 2: top, 3: sources and options, 4: expect pass or fail
K8DP_SIM := poppy sim --timescale 1ns/1ps --threads $(K8DP_THREADS) --build-threads $(K8DP_THREADS) --seed 1
define k8dp_compare
$(K8DP_SIM) --top $(2) $(3) > $(1) 2>&1; echo $$? > $(1).rc; \
if [ "$(4)" = pass ]; then \
  if grep -qx 0 $(1).rc && grep -q ': PASS' $(1) && ! grep -qE 'MISMATCH|FAIL|%Error|error:' $(1); then \
    echo "PASS $(notdir $(1)): $$(grep -h ': PASS' $(1) | sed 's/^[^:]*: PASS //')"; \
  else \
    echo "FAIL $(notdir $(1)) (see $(1))"; grep -m 5 'MISMATCH' $(1); tail -n 3 $(1); status=1; \
  fi; \
else \
  if grep -q 'MISMATCH' $(1) && grep -q ': FAIL' $(1); then \
    echo "PASS $(notdir $(1)): the bench fails on the broken copy"; grep -m 2 'MISMATCH' $(1); grep -h ': FAIL' $(1); \
  else \
    echo "FAIL $(notdir $(1)): the bench did not catch the broken copy (see $(1))"; tail -n 4 $(1); status=1; \
  fi; \
fi
endef

K8DP_COMPARE_DIR := $(K8DP_DIR)/compare

# 1: folder of the renamed grade units, 2: log folder, 3: expect pass or fail
define k8dp_compare_all
$(call k8dp_compare,$(2)/lerp.log,ccm8k_lerp_compare_tb,$(K8DP_GATE) $(K8DP_RELEASE_LERP) \
  $(addprefix $(1)/,ccm8k_corner_order.sv ccm8k_lerp.sv) tests/unit/ccm8k_lerp_compare_tb.sv,$(3)); \
for config in $(UNIT_LANE_CONFIGS); do \
  $(call k8dp_compare,$(2)/lane_$$config.log,ccm8k_lane_compare_tb,-GLANES=$${config%-*} -GLANE=$${config#*-} \
    $(K8DP_GATE) $(K8DP_RELEASE_LANE) $(addprefix $(1)/,ccm8k_corner_order.sv ccm8k_lerp.sv ccm8k_lane.sv) \
    tests/unit/ccm8k_lane_compare_tb.sv,$(3)); \
done; \
$(call k8dp_compare,$(2)/matrix.log,ccm8k_matrix_compare_tb,$(K8DP_GATE) $(K8DP_RELEASE_MATRIX) \
  $(1)/ccm8k_matrix.sv tests/unit/ccm8k_matrix_compare_tb.sv,$(3))
endef

# Release 1.2 and the grade on the same stimulus, every output compared in every cycle
k8-datapath-compare: k8-datapath-source
	@$(call k8dp_rename,$(K8DP_SRC)/rtl,$(K8DP_RENAMED))
	@mkdir -p $(K8DP_COMPARE_DIR)
	@status=0; $(call k8dp_compare_all,$(K8DP_RENAMED),$(K8DP_COMPARE_DIR),pass); exit $$status

# Each bench must fail on a grade copy with one fault: the interpolator without its rounding half, the y weights
# ordered by the z parity, and the matrix without the +1s of its top rows
K8DP_BROKEN := lerp_round lane_parity matrix_negatives
K8DP_BROKEN_lerp_round := tests/unit/ccm8k_lerp_round.patch
K8DP_BROKEN_lane_parity := tests/unit/ccm8k_lane_parity.patch
K8DP_BROKEN_matrix_negatives := tests/unit/ccm8k_matrix_negatives.patch
K8DP_BROKEN_BENCH_lerp_round := lerp
K8DP_BROKEN_BENCH_lane_parity := lane_9-0
K8DP_BROKEN_BENCH_matrix_negatives := matrix

k8-datapath-broken: k8-datapath-source $(foreach fault,$(K8DP_BROKEN),$(K8DP_BROKEN_$(fault)))
	@status=0; \
	$(foreach fault,$(K8DP_BROKEN),\
	  broken=$(K8DP_DIR)/broken/$(fault); rm -rf $$broken && mkdir -p $$broken/src && cp -r $(K8DP_SRC)/rtl $$broken/src/ && \
	  patch -p1 --batch --forward -F 0 -d $$broken/src -i $(CURDIR)/$(K8DP_BROKEN_$(fault)) > $$broken/patch.log \
	    && ! grep -q offset $$broken/patch.log || { cat $$broken/patch.log; exit 1; }; \
	  $(call k8dp_rename,$$broken/src/rtl,$$broken/renamed); \
	  echo "k8 datapath: $(K8DP_BROKEN_$(fault)) on every side-by-side bench"; \
	  ( status=0; $(call k8dp_compare_all,$$broken/renamed,$$broken,fail) ) > $$broken/verdicts.txt; \
	  if grep -q "^PASS $(K8DP_BROKEN_BENCH_$(fault)).log" $$broken/verdicts.txt; then \
	    grep -A 3 "^PASS $(K8DP_BROKEN_BENCH_$(fault)).log" $$broken/verdicts.txt; \
	  else \
	    echo "FAIL $(fault): the $(K8DP_BROKEN_BENCH_$(fault)) bench did not catch it"; cat $$broken/verdicts.txt; status=1; \
	  fi;) \
	exit $$status

# Every operand pair, fraction and corner order through both interpolators, in four processes of 64 fractions
K8DP_EXHAUSTIVE_DIR := $(K8DP_DIR)/exhaustive
k8-datapath-exhaustive: k8-datapath-source
	@$(call k8dp_rename,$(K8DP_SRC)/rtl,$(K8DP_RENAMED))
	@mkdir -p $(K8DP_EXHAUSTIVE_DIR)
	@echo "k8 datapath: building the exhaustive interpolator check"
	@verilator --cc --exe --build -O3 -j $(K8DP_THREADS) --top-module ccm8k_lerp_exhaustive -Wno-fatal -Wno-lint \
	  -Wno-style --Mdir $(K8DP_EXHAUSTIVE_DIR)/obj -o Vccm8k_lerp_exhaustive $(K8DP_RELEASE_LERP) $(K8DP_GRADE_LERP) \
	  tests/unit/ccm8k_lerp_exhaustive.sv $(CURDIR)/tests/unit/ccm8k_lerp_exhaustive.cpp \
	  > $(K8DP_EXHAUSTIVE_DIR)/build.log 2>&1 || { tail -n 30 $(K8DP_EXHAUSTIVE_DIR)/build.log; exit 1; }
	@for part in 0 1 2 3; do \
	  $(K8DP_EXHAUSTIVE_DIR)/obj/Vccm8k_lerp_exhaustive $$((part * 64)) $$((part * 64 + 63)) \
	    > $(K8DP_EXHAUSTIVE_DIR)/part_$$part.log 2>&1 & \
	done; wait
	@status=0; for part in 0 1 2 3; do \
	  tail -n 1 $(K8DP_EXHAUSTIVE_DIR)/part_$$part.log | grep '^lerp exhaustive: PASS' \
	    || { echo "FAIL part $$part (see $(K8DP_EXHAUSTIVE_DIR)/part_$$part.log)"; grep -m 5 MISMATCH \
	      $(K8DP_EXHAUSTIVE_DIR)/part_$$part.log; status=1; }; \
	done; exit $$status

# The unit benches of tools/unit.mk, unchanged, on the grade's units
# The interpolator's bench drives a fraction in the operands' cycle, so it takes the grade's interpolator behind the
# release 1.2 ports, with its weights formed in that cycle.
k8-datapath-unit: k8-datapath-source
	@$(call k8dp_rename,$(K8DP_SRC)/rtl,$(K8DP_RENAMED))
	$(MAKE) --no-print-directory unit-lerp unit-lane unit-matrix UNIT_DIR=$(K8DP_DIR)/unit \
	  UNIT_LERP="$(K8DP_GRADE_LERP) tests/unit/ccm8k_lerp_fraction.sv" \
	  UNIT_LANE="$(addprefix $(K8DP_SRC)/rtl/,ccm_clock_gate.sv ccm_corner_order.sv ccm_lerp.sv ccm_lane.sv)" \
	  UNIT_MATRIX="$(addprefix $(K8DP_SRC)/rtl/,ccm_clock_gate.sv ccm_matrix.sv)"
	@echo "k8 datapath: every unit bench passed on the grade's units"

# Locked testbench on the grade's RTL, every run of the bench list, in Verilator and in the four-state simulator
# The testbench and its cases are read from the grade copy, as the design description of release 1.2 does.
K8DP_BENCH_DIR := $(K8DP_DIR)/bench
K8DP_NAMES = $(shell cat $(K8DP_SRC)/rtl/ccm.f)
K8DP_BENCH_SOURCES = $(K8DP_MODELS) $(addprefix $(K8DP_SRC)/,$(K8DP_NAMES)) $(K8DP_SRC)/tests/tb/ccm_tb.sv
K8DP_CASES = '-DCCM_CASES="$(K8DP_SRC)/tests/cases/"'

# 1: log, 2: run
define k8dp_bench_verdict
if grep -qx 0 $(1).rc && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qiE 'BENCH FAIL|^ERROR|%Error|error:|Assertion failed' $(1); then \
  echo "PASS $(2)"; \
else \
  echo "FAIL $(2) (see $(1))"; tail -n 8 $(1); status=1; \
fi
endef

k8-datapath-bench: k8-datapath-bench-verilator k8-datapath-bench-poppy

k8-datapath-bench-verilator: k8-datapath-source
	@mkdir -p $(K8DP_BENCH_DIR)/verilator
	@echo "k8 datapath: building the locked testbench in Verilator"
	@verilator --binary --timing -j $(K8DP_THREADS) --top-module ccm_tb -Wno-fatal -Wno-lint -Wno-style \
	  $(K8DP_CASES) --Mdir $(K8DP_BENCH_DIR)/verilator -o Vccm_tb $(K8DP_BENCH_SOURCES) \
	  > $(K8DP_BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(K8DP_BENCH_DIR)/verilator/build.log; exit 1; }
	@status=0; \
	$(foreach run,$(BENCH_RUNS),log=$(K8DP_BENCH_DIR)/verilator/$(run).log; \
	  $(K8DP_BENCH_DIR)/verilator/Vccm_tb $(BENCH_ARGS_$(run)) +period_ns=1 > $$log 2>&1; echo $$? > $$log.rc; \
	  $(call k8dp_bench_verdict,$$log,verilator $(run));) \
	exit $$status

k8-datapath-bench-poppy: k8-datapath-source
	@mkdir -p $(K8DP_BENCH_DIR)/poppy
	@status=0; \
	$(foreach run,$(BENCH_RUNS),log=$(K8DP_BENCH_DIR)/poppy/$(run).log; \
	  poppy sim --threads $(K8DP_THREADS) --build-threads $(K8DP_THREADS) --cache $(K8DP_BENCH_DIR)/poppy/cache \
	    --top ccm_tb $(K8DP_BENCH_SOURCES) $(K8DP_CASES) $(BENCH_ARGS_$(run)) +period_ns=1 > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(call k8dp_bench_verdict,$$log,poppy $(run));) \
	exit $$status

# Synthesize the whole block with the grade's units at the grade's period and tabulate every stage's worst slack
# The cell area leaves out the eight macros, which the report counts in its area.
# 1: build folder, 2: file list
# Placement, wires and skew took about 80 ps between synthesis and the final layout of release 1.2.
K8DP_SETTINGS := CCM_CORE_PERIOD_PS=$(K8DP_PERIOD_PS) FUNC_SDC_EXTRA=$(LP_SDC)
K8DP_MARGIN_PS := 120
define k8dp_synth
	$(K8DP_SETTINGS) $(MAKE) --no-print-directory synth BUILD=$(1) SYNTH_LIST=$(2)
	@$(K8DP_SETTINGS) STAGE_SOURCE=synth BUILD=$(1) LAYOUT_NETLIST=$(1)/synth/ccm.v STAGE_DIR=$(1)/stage_slack \
	  timeout 1200 $(OPENROAD) -no_splash -threads $(K8DP_THREADS) -exit flow/stage_slack.tcl \
	  > $(1)/stage_slack.log 2>&1 || { tail -n 20 $(1)/stage_slack.log; exit 1; }
	@grep -h "^stage slack\|^wrote" $(1)/stage_slack.log
	@awk '/^[ ]+[0-9]+ +[0-9.]+ +fakeram_256x128$$/ { macros = $$2 } /^area / { area = $$2 } \
	  END { if (area == "" || macros == "") exit 1; printf "k8 datapath: cell area %.1f um2 without the macros\n", area - macros }' \
	  $(1)/synth/ccm_report.txt || { echo "k8 datapath: no area in the synthesis report"; exit 1; }
	@echo "k8 datapath: worst setup slack at $(K8DP_PERIOD_PS) ps, ideal clocks, of the stages of the lanes and matrix"
	@awk -F '\t' '$$1 >= 7 && $$1 <= 16 && $$3 ~ /lanes|matrix/ { printf "  %-3s %-5s %-18s %8s ps %3s deep%s\n", \
	  $$1, $$2, $$3, $$4, $$5, $$4 < $(K8DP_MARGIN_PS) ? ", below the $(K8DP_MARGIN_PS) ps that layout needs" : "" } \
	  END { if (NR < 10) exit 1 }' $(1)/stage_slack/stage_slack.tsv || { echo "k8 datapath: no stage table"; exit 1; }
endef

# The grade's units on release 1.2, and the whole grade with the port patch as well
k8-datapath-synth: k8-datapath-source
	$(call k8dp_synth,$(K8DP_DIR)/synth_run,$(K8DP_SRC)/rtl/ccm_root.f)

k8-datapath-synth-together: k8-datapath-together
	$(call k8dp_synth,$(K8DP_DIR)/synth_together,$(K8DP_DIR)/together/rtl/ccm_root.f)

# Prove the retimed interpolator and matrix equal to release 1.2 over the same latency, with free registers
# An undecided proof fails the target, as a failed one does. The checker ran on about eight cores with threads: 4 in
# its job, so it is held to four cores.
K8DP_PROOF_BUDGET_S ?= 1800
K8DP_PIN := taskset -c 0-$(shell expr $(K8DP_THREADS) - 1)
k8-datapath-proof: k8-datapath-source
	@status=0; \
	BUILD=$(K8DP_DIR) $(K8DP_PIN) $(PYTHON) tools/eqcheck/unit_proof.py --name lerp --top ccm8k_lerp_pair --clock clk \
	  --budget $(K8DP_PROOF_BUDGET_S) --threads $(K8DP_THREADS) \
	  --release $(K8DP_RELEASE_LERP) tests/unit/ccm8k_lerp_release_pair.sv \
	  --grade $(addprefix $(K8DP_SRC)/rtl/,ccm_corner_order.sv ccm_lerp.sv) tests/unit/ccm8k_lerp_grade_pair.sv \
	  || status=1; \
	BUILD=$(K8DP_DIR) $(K8DP_PIN) $(PYTHON) tools/eqcheck/unit_proof.py --name matrix --top ccm8k_matrix_pair --clock clk \
	  --budget $(K8DP_PROOF_BUDGET_S) --threads $(K8DP_THREADS) \
	  --release $(K8DP_REFERENCE)/rtl/ccm_clock_gate.sv $(K8DP_RELEASE_MATRIX) tests/unit/ccm8k_matrix_pair.sv \
	  --grade $(addprefix $(K8DP_SRC)/rtl/,ccm_clock_gate.sv ccm_matrix.sv) tests/unit/ccm8k_matrix_pair.sv \
	  || status=1; \
	exit $$status
