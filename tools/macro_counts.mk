# SRAM macro clock pulses, reads and writes on the workload, against the counts that the model gives

# Include after tools/lp.mk, whose copies the runs take, and after tools/checks.mk, whose cell models the netlist
# runs take
ifndef CCM_LP_SRC
$(error tools/macro_counts.mk needs CCM_LP_SRC: include it after tools/lp.mk)
endif
ifndef STDCELL_MODELS
$(error tools/macro_counts.mk needs STDCELL_MODELS: include it after tools/checks.mk)
endif

MACRO_COUNTS_DIR := $(BUILD)/macro_counts
MACRO_COUNTS_SCRIPT := tests/macro_counts/macro_counts.py
MACRO_COUNTS_MONITOR := tests/macro_counts/ccm_macro_count.sv
MACRO_COUNTS_CASE := tests/cases/workload.hex
MACRO_COUNTS_GATE_OPEN_PATCH := tests/mutants/macro_gate_open.patch
MACRO_COUNTS_GATE_RESET_PATCH := tests/mutants/macro_gate_reset.patch
MACRO_COUNTS_SAME_WORD_PATCH := tests/mutants/reuse_same_word.patch
MACRO_COUNTS_PATCHES := $(MACRO_COUNTS_GATE_OPEN_PATCH) $(MACRO_COUNTS_GATE_RESET_PATCH) $(MACRO_COUNTS_SAME_WORD_PATCH)
MACRO_COUNTS_INPUTS := $(MACRO_COUNTS_SCRIPT) $(MACRO_COUNTS_MONITOR) $(MACRO_COUNTS_CASE) model/ccm_model.py \
  tests/gen_cases.py
MACRO_COUNTS_RTL = $(shell cat rtl/ccm.f)

# A run is stopped after 5 minutes, because a hung simulation would otherwise hold make and CI. Each run takes a
# few seconds.
MACRO_COUNTS_TIMEOUT := 300

.PHONY: macro-counts ccm-lp-macro-counts-final ccm5-lp-macro-counts-final

# Copy the RTL of one 1.2 copy and apply one fault, refusing fuzz and offsets
# 1: faulty copy, 2: patch, 3: source copy
define macro_counts_mutant
rm -rf $(MACRO_COUNTS_DIR)/$(1) && mkdir -p $(MACRO_COUNTS_DIR)/$(1) && cp -r $(3)/rtl $(MACRO_COUNTS_DIR)/$(1)/ \
  && patch -p1 --batch --forward -F 0 -d $(MACRO_COUNTS_DIR)/$(1) -i $(abspath $(2)) > $(MACRO_COUNTS_DIR)/$(1).patch.log \
  && ! grep -q offset $(MACRO_COUNTS_DIR)/$(1).patch.log || { cat $(MACRO_COUNTS_DIR)/$(1).patch.log; exit 1; }
endef

# Run the workload with the counter bound into every macro, then judge the counts
# The judgement's exit code goes to RUN.verdict: 0 for counts within their bounds, 1 for a count outside them,
# 2 for a run that gave no counts to judge (a simulator error, a time-out, a failed testbench or a missing count).
# 1: run, 2: lanes, 3: design and models, 4: testbench, 5: further simulator options
define macro_counts_sim
echo "macro counts $(1): workload at $(2) lanes"; \
start=$$(date +%s); \
timeout $(MACRO_COUNTS_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache $(MACRO_COUNTS_DIR)/cache $(5) --top ccm_tb $(3) $(4) $(MACRO_COUNTS_MONITOR) \
  -D 'CCM_CASES="$(dir $(MACRO_COUNTS_CASE))"' +test=workload +period_ns=1 > $(MACRO_COUNTS_DIR)/$(1).log 2>&1; \
echo $$? > $(MACRO_COUNTS_DIR)/$(1).rc; \
echo "macro counts $(1): simulator exit $$(cat $(MACRO_COUNTS_DIR)/$(1).rc) after $$(( $$(date +%s) - start )) s"; \
$(PYTHON) $(MACRO_COUNTS_SCRIPT) --case $(MACRO_COUNTS_CASE) --lanes $(2) --name $(1) --log $(MACRO_COUNTS_DIR)/$(1).log \
  --status $$(cat $(MACRO_COUNTS_DIR)/$(1).rc) > $(MACRO_COUNTS_DIR)/$(1).judged 2>&1; \
echo $$? > $(MACRO_COUNTS_DIR)/$(1).verdict
endef

# Pass only on a verdict of 0 and the judgement's PASS line
define macro_counts_expect_pass
if grep -qx 0 $(MACRO_COUNTS_DIR)/$(1).verdict && grep -qx "macro counts $(1): PASS" $(MACRO_COUNTS_DIR)/$(1).judged; then \
  echo "PASS $(1): every count equals the model's"; \
  grep -h '^FIGURE macro_total_\|^FIGURE cycles' $(MACRO_COUNTS_DIR)/$(1).judged $(MACRO_COUNTS_DIR)/$(1).log; \
else \
  echo "FAIL $(1): see $(MACRO_COUNTS_DIR)/$(1).judged"; \
  grep -h "^FAIL\|^macro counts" $(MACRO_COUNTS_DIR)/$(1).judged | head -n 12; status=1; \
fi
endef

# A fault's run must pass the testbench, reach every count and miss on the named count, so that a build error, a
# crash or a time-out is never taken for the fault caught. The script refuses to judge a run whose testbench failed.
# 1: run, 2: count that the fault must move
define macro_counts_expect_miss
if grep -qx 1 $(MACRO_COUNTS_DIR)/$(1).verdict && grep -qx 'BENCH PASS' $(MACRO_COUNTS_DIR)/$(1).log \
  && grep -q "^FAIL macro_[0-7]_$(2) " $(MACRO_COUNTS_DIR)/$(1).judged; then \
  echo "PASS $(1): the testbench passes and the $(2) count misses"; \
  grep -h "^FAIL macro_[0-7]_$(2) " $(MACRO_COUNTS_DIR)/$(1).judged | head -n 4; \
  grep -h "^macro counts $(1): FAIL" $(MACRO_COUNTS_DIR)/$(1).judged; \
else \
  echo "FAIL $(1): the fault was not caught on the $(2) count (see $(MACRO_COUNTS_DIR)/$(1).judged)"; \
  grep -h "^FAIL\|^macro counts" $(MACRO_COUNTS_DIR)/$(1).judged | head -n 12; status=1; \
fi
endef

macro-counts: $(CCM_LP_LIST) $(CCM5_LP_LIST) $(MACRO_COUNTS_INPUTS) $(MACRO_COUNTS_PATCHES) $(CHECKS_MODELS)
	@mkdir -p $(MACRO_COUNTS_DIR)

# Show the counts that the model asks for
	@$(PYTHON) $(MACRO_COUNTS_SCRIPT) --case $(MACRO_COUNTS_CASE) --lanes 9 > $(MACRO_COUNTS_DIR)/expected.txt \
	  || { cat $(MACRO_COUNTS_DIR)/expected.txt; exit 1; }
	@grep -h '^macro counts\|^FIGURE expected_macro_total_' $(MACRO_COUNTS_DIR)/expected.txt

# Build the faulty copies at both lane counts
	@$(call macro_counts_mutant,gate_open_nine_lanes,$(MACRO_COUNTS_GATE_OPEN_PATCH),$(CCM_LP_SRC))
	@$(call macro_counts_mutant,gate_open_five_lanes,$(MACRO_COUNTS_GATE_OPEN_PATCH),$(CCM5_LP_SRC))
	@$(call macro_counts_mutant,same_word_nine_lanes,$(MACRO_COUNTS_SAME_WORD_PATCH),$(CCM_LP_SRC))
	@$(call macro_counts_mutant,same_word_five_lanes,$(MACRO_COUNTS_SAME_WORD_PATCH),$(CCM5_LP_SRC))
	@$(call macro_counts_mutant,gate_reset_nine_lanes,$(MACRO_COUNTS_GATE_RESET_PATCH),$(CCM_LP_SRC))
	@$(call macro_counts_mutant,gate_reset_five_lanes,$(MACRO_COUNTS_GATE_RESET_PATCH),$(CCM5_LP_SRC))

# Run both 1.2 copies and every faulty copy, and judge every run
	@status=0; \
	$(call macro_counts_sim,nine_lanes,9,$(CCM_LP_RTL) $(CHECKS_MODELS),$(CCM_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call macro_counts_expect_pass,nine_lanes); \
	$(call macro_counts_sim,five_lanes,5,$(CCM5_LP_RTL) $(CHECKS_MODELS),$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv); \
	$(call macro_counts_expect_pass,five_lanes); \
	for lanes in nine five; do \
	  case $$lanes in nine) count=9; bench=$(CCM_LP_SRC)/tests/tb/ccm_tb.sv;; *) count=5; bench=$(CCM5_LP_SRC)/tests/tb/ccm_tb.sv;; esac; \
	  for fault in gate_open:pulses same_word:reads gate_reset:pulses; do \
	    run=$${fault%%:*}_$${lanes}_lanes; \
	    $(call macro_counts_sim,$$run,$$count,$(addprefix $(MACRO_COUNTS_DIR)/$$run/,$(MACRO_COUNTS_RTL)) $(CHECKS_MODELS),$$bench); \
	    $(call macro_counts_expect_miss,$$run,$${fault#*:}); \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "macro counts: every expectation met"; else echo "macro counts: FAIL"; fi; \
	exit $$status

# Run the count on a final netlist, with the platform's RVT cell models behind the project's cell map
# The netlists are built by LEVEL-final, which this target does not start: a missing netlist fails.
# 1: level, 2: variable prefix, 3: lanes
define macro_counts_final
$(1)-macro-counts-final: $$($(2)_LIST) $$(MACRO_COUNTS_INPUTS) tests/scan/cell_map.py
	@mkdir -p $$(MACRO_COUNTS_DIR)
	@test -f $$($(2)_LAYOUT)/ccm_final.v || { echo "FAIL $(1)_final: netlist $$($(2)_LAYOUT)/ccm_final.v not found"; exit 1; }
	@$$(PYTHON) tests/scan/cell_map.py --netlist $$($(2)_LAYOUT)/ccm_final.v --models $$(STDCELL_MODELS) \
	  --macros fakeram_256x128 --out $$(MACRO_COUNTS_DIR)/$(1)_final_cells.v
	@status=0; \
	$$(call macro_counts_sim,$(1)_final,$(3),tests/models/fakeram_256x128.v $$(STDCELL_MODELS) \
	  $$(MACRO_COUNTS_DIR)/$(1)_final_cells.v $$($(2)_LAYOUT)/ccm_final.v,$$($(2)_SRC)/tests/tb/ccm_tb.sv,-nospecify); \
	$$(call macro_counts_expect_pass,$(1)_final); \
	exit $$$$status
endef

$(eval $(call macro_counts_final,ccm-lp,CCM_LP,9))
$(eval $(call macro_counts_final,ccm5-lp,CCM5_LP,5))
