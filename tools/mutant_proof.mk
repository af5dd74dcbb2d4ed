# Release 1.1 mutant survivor: equivalence proof and reset pulse sweep

# Include after tools/ccm5.mk, whose copies the proof takes as prerequisites

BUILD ?= build
MUTANT_PROOF_BUDGET ?= 900
MUTANT_PROOF_SOURCES := eco=$(BUILD)/eco/src ccm5=$(BUILD)/ccm5/src

.PHONY: mutant-proof

# Build the patched copies first when the main Makefile knows how
# The five-lane copy is proved only where its ccm_csr.sv differs from the 1.1 copy.
mutant-proof: $(ECO_LIST) $(CCM5_LIST)
	BUILD=$(BUILD) python3 tools/eqcheck/mutant_proof.py $(addprefix --source ,$(MUTANT_PROOF_SOURCES)) \
	  --survivor tests/mutants/commit_request.patch --control tests/mutants/loader_done.patch \
	  --rule tests/mutants/ccm_reset_rule.sv --budget $(MUTANT_PROOF_BUDGET) --threads 4

# Sweep a control reset pulse across a grid commit in the simulator, on the patched copy and a mutant of it
# The interface document asks for pulses of 12 cycles or more; the mutant may show only below that.
MUTANT_PULSE_DIR := $(BUILD)/mutant_proof/pulse
MUTANT_PULSE_SOURCE ?= $(BUILD)/eco/src
MUTANT_PULSE_PATCH ?= tests/mutants/commit_request.patch
MUTANT_PULSE_SOURCES := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv tests/mutants/reset_pulse_tb.sv

.PHONY: mutant-pulse

# Copy the 1.1 RTL, apply a patch if one is given, and run the sweep on it
define pulse_run
	@echo "mutant pulse: $(1) $(2)"
	@rm -rf $(MUTANT_PULSE_DIR)/$(1) && mkdir -p $(MUTANT_PULSE_DIR)/$(1) && cp -r $(MUTANT_PULSE_SOURCE)/rtl $(MUTANT_PULSE_DIR)/$(1)/
	$(if $(2),@patch -p1 --batch --forward -F 0 -d $(MUTANT_PULSE_DIR)/$(1) -i $(CURDIR)/$(2) > $(MUTANT_PULSE_DIR)/$(1).patch.log \
	  && ! grep -q offset $(MUTANT_PULSE_DIR)/$(1).patch.log || { cat $(MUTANT_PULSE_DIR)/$(1).patch.log; exit 1; })
	@poppy sim $(addprefix $(MUTANT_PULSE_DIR)/$(1)/,$(shell cat rtl/ccm.f)) $(MUTANT_PULSE_SOURCES) --top reset_pulse_tb \
	  > $(MUTANT_PULSE_DIR)/$(1).log 2>&1 || { tail -n 20 $(MUTANT_PULSE_DIR)/$(1).log; exit 1; }
	@grep "^trial" $(MUTANT_PULSE_DIR)/$(1).log > $(MUTANT_PULSE_DIR)/$(1).txt
	@test "$$(wc -l < $(MUTANT_PULSE_DIR)/$(1).txt)" -eq 528 || { echo "FAIL: $(1) did not finish its 528 trials"; exit 1; }
endef

mutant-pulse: $(ECO_LIST)
	$(call pulse_run,patched,)
	$(call pulse_run,mutant,$(MUTANT_PULSE_PATCH))
	@paste -d ' ' $(MUTANT_PULSE_DIR)/patched.txt $(MUTANT_PULSE_DIR)/mutant.txt | awk ' \
	  $$7 != $$14 { differ[$$3] = differ[$$3] " " $$5; count++; if ($$3 >= 12) long++ } \
	  END { \
	    for (width = 1; width <= 16; width++) \
	      printf "width %2d: %s\n", width, (width in differ) ? "differs with the commit offered at" differ[width] : "same"; \
	    if (long) { print "FAIL: the mutant shows with a pulse of 12 cycles or more"; exit 1 } \
	    if (!count) { print "FAIL: the mutant shows in no trial"; exit 1 } \
	    print "PASS: the mutant shows only with pulses shorter than 12 cycles" }'
