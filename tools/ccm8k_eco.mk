# Release 1.4 of ccm8k: STATUS.CLIPPED and REVISION 4 as patches on the release 1.3 copy, and their checks at RTL

# Include after tools/ccm8k_spare.mk, whose patch list the release takes, and after tools/bench.mk
ifndef CCM8K_SPARE_PATCHES
$(error tools/ccm8k_eco.mk needs CCM8K_SPARE_PATCHES: include it after tools/ccm8k_spare.mk)
endif
ifndef BENCH_RUNS
$(error tools/ccm8k_eco.mk needs BENCH_RUNS: include it after tools/bench.mk)
endif

# The release's patches follow those of release 1.3, and last the register port that acts on a transfer only while
# its valids are high at the handshake edge
CCM8K_ECO_OWN_PATCHES := eco/ccm8k_1_4/rtl.patch eco/ccm8k_1_4/model.patch eco/ccm8k_1_4/tests.patch \
  eco/ccm8k_1_4/spec.patch eco/ccm8k_1_4/valids.patch
CCM8K_ECO_PATCHES := $(CCM8K_SPARE_PATCHES) $(CCM8K_ECO_OWN_PATCHES)
CCM8K_ECO_BUILD := $(BUILD)/ccm8k-eco
CCM8K_ECO_SRC := $(CCM8K_ECO_BUILD)/src
CCM8K_ECO_LIST := $(CCM8K_ECO_SRC)/rtl/ccm_root.f
CCM8K_ECO_RTL := $(addprefix $(CCM8K_ECO_SRC)/,$(shell cat rtl/ccm.f 2>/dev/null) rtl/ccm_revision.sv)

# Release 1.3's own copy, built here for the checks that must fail on it
CCM8K_ECO_BASE := $(CCM8K_ECO_BUILD)/release_1_3
CCM8K_ECO_BASE_LIST := $(CCM8K_ECO_BASE)/rtl/ccm_root.f

# Simulation settings: the grade's period, the kit cells that the copy instantiates, four threads
CCM8K_ECO_PERIOD := +period_ns=0.833
CCM8K_ECO_THREADS := 4
CCM8K_ECO_TIMEOUT := 900
CCM8K_ECO_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv \
  tests/models/TIELOx1_ASAP7_75t_L.sv
CCM8K_ECO_CLIPPED_BENCH := tests/clipped/ccm_clipped_tb.sv

# The locked runs, and the case of CLIPPED generated from the patched model
CCM8K_ECO_RUNS := $(BENCH_RUNS) clipped
BENCH_ARGS_clipped := +test=clipped

# Faults of the new logic that the benches must catch
CCM8K_ECO_MUTANTS := clipped_clear_ungated clipped_matrix_valid clipped_clip_valid clipped_clear_wins \
  clipped_matrix_early clipped_strobe_ignored clipped_control_reset

CCM8K_ECO_BENCH := $(CCM8K_ECO_BUILD)/bench
CCM8K_ECO_VERILATOR := $(CCM8K_ECO_BENCH)/verilator/Vccm_tb
CCM8K_ECO_VERILATOR_CLIPPED := $(CCM8K_ECO_BENCH)/verilator_clipped/Vccm_clipped_tb
CCM8K_ECO_MUTANT_DIR := $(CCM8K_ECO_BUILD)/mutants
CCM8K_ECO_MODEL_DIR := $(CCM8K_ECO_BUILD)/model

.PHONY: ccm8k-eco-source ccm8k-eco-rtl-bench ccm8k-eco-clipped-bench ccm8k-eco-mutants ccm8k-eco-model

# Copy the frozen sources and apply release 1.3's patches and the release's own, writing only changed files
$(CCM8K_ECO_LIST) $(CCM8K_ECO_RTL) &: scripts/eco_source.py $(CCM8K_ECO_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(CCM8K_ECO_SRC) $(addprefix --patch ,$(CCM8K_ECO_PATCHES))

ccm8k-eco-source: $(CCM8K_ECO_LIST)

$(CCM8K_ECO_BASE_LIST): scripts/eco_source.py $(CCM8K_SPARE_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(CCM8K_ECO_BASE) $(addprefix --patch ,$(CCM8K_SPARE_PATCHES))

# Build the locked testbench once for every Verilator run, reading its cases from the copy
$(CCM8K_ECO_VERILATOR): $(CCM8K_ECO_LIST) $(CCM8K_ECO_RTL)
	@mkdir -p $(dir $@)
	@echo "verilator: building the locked testbench on $(CCM8K_ECO_SRC)"
	@verilator --binary --timing -j $(CCM8K_ECO_THREADS) --top-module ccm_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(dir $@) -o $(notdir $@) $$(cat $(CCM8K_ECO_LIST)) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) \
	  $(CCM8K_ECO_SRC)/tests/tb/ccm_tb.sv '+define+CCM_CASES="$(CCM8K_ECO_SRC)/tests/cases/"' \
	  > $(dir $@)/build.log 2>&1 || { tail -n 30 $(dir $@)/build.log; exit 1; }

$(CCM8K_ECO_VERILATOR_CLIPPED): $(CCM8K_ECO_LIST) $(CCM8K_ECO_RTL) $(CCM8K_ECO_CLIPPED_BENCH)
	@mkdir -p $(dir $@)
	@echo "verilator: building the CLIPPED bench on $(CCM8K_ECO_SRC)"
	@verilator --binary --timing -j $(CCM8K_ECO_THREADS) --top-module ccm_clipped_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(dir $@) -o $(notdir $@) $$(cat $(CCM8K_ECO_LIST)) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) \
	  $(CCM8K_ECO_CLIPPED_BENCH) > $(dir $@)/build.log 2>&1 || { tail -n 30 $(dir $@)/build.log; exit 1; }

# Judge one run's log: its last line must be BENCH PASS, with no failure in it or beside it
# Verilator's closing report lines start with a dash and are left out. A failure sets status, so that every run
# of a target is judged before it fails.
# 1: log, 2: name in the verdict
define ccm8k_eco_verdict
if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! cat $(1) $(1).err | grep -qiE 'BENCH FAIL|%Error|error:|Assertion failed'; then \
  echo "PASS $(2) $$(cat $(1).seconds) s"; \
else \
  echo "FAIL $(2) (see $(1))"; grep -v '^- ' $(1) | tail -n 12; status=1; \
fi
endef

# Run one compiled bench or one simulator run, time it and judge it
# 1: log, 2: name in the verdict, 3: command
define ccm8k_eco_run
mkdir -p $(dir $(1)); \
echo "$(2): $(strip $(filter +test=% +seed=%,$(3)))"; \
start=$$(date +%s.%N); \
timeout $(CCM8K_ECO_TIMEOUT) $(3) > $(1) 2> $(1).err; \
echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f' > $(1).seconds; \
$(call ccm8k_eco_verdict,$(1),$(2))
endef

# Poppy on the copy's RTL with the locked testbench, reading the copy's cases
CCM8K_ECO_POPPY = poppy sim --threads $(CCM8K_ECO_THREADS) --build-threads $(CCM8K_ECO_THREADS) \
  --cache $(CCM8K_ECO_BENCH)/poppy/cache --top ccm_tb $$(cat $(CCM8K_ECO_LIST)) \
  $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) $(CCM8K_ECO_SRC)/tests/tb/ccm_tb.sv \
  '+define+CCM_CASES="$(CCM8K_ECO_SRC)/tests/cases/"'

# Run the directed bench of CLIPPED in both simulators
ccm8k-eco-clipped-bench: $(CCM8K_ECO_VERILATOR_CLIPPED) $(CCM8K_ECO_CLIPPED_BENCH)
	@status=0; \
	$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/verilator_clipped/run.log,verilator clipped bench,$(CCM8K_ECO_VERILATOR_CLIPPED) $(CCM8K_ECO_PERIOD)); \
	$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/poppy_clipped/run.log,poppy clipped bench,poppy sim --threads $(CCM8K_ECO_THREADS) \
	  --build-threads $(CCM8K_ECO_THREADS) --cache $(CCM8K_ECO_BENCH)/poppy_clipped/cache --top ccm_clipped_tb \
	  $$(cat $(CCM8K_ECO_LIST)) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) $(CCM8K_ECO_CLIPPED_BENCH) \
	  $(CCM8K_ECO_PERIOD)); \
	grep -h '^clipped: [0-9]* checks' $(CCM8K_ECO_BENCH)/verilator_clipped/run.log $(CCM8K_ECO_BENCH)/poppy_clipped/run.log; \
	exit $$status

# Run every locked run and the new case in both simulators, then the directed bench
ccm8k-eco-rtl-bench: $(CCM8K_ECO_VERILATOR) $(CCM8K_ECO_VERILATOR_CLIPPED) $(CCM8K_ECO_CLIPPED_BENCH)
	@status=0; \
	$(foreach run,$(CCM8K_ECO_RUNS),$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/verilator/$(run).log,verilator $(run),$(CCM8K_ECO_VERILATOR) $(BENCH_ARGS_$(run)) $(CCM8K_ECO_PERIOD)); ) \
	$(foreach run,$(CCM8K_ECO_RUNS),$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/poppy/$(run).log,poppy $(run),$(CCM8K_ECO_POPPY) $(BENCH_ARGS_$(run)) $(CCM8K_ECO_PERIOD)); ) \
	$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/verilator_clipped/run.log,verilator clipped bench,$(CCM8K_ECO_VERILATOR_CLIPPED) $(CCM8K_ECO_PERIOD)); \
	$(call ccm8k_eco_run,$(CCM8K_ECO_BENCH)/poppy_clipped/run.log,poppy clipped bench,poppy sim --threads $(CCM8K_ECO_THREADS) \
	  --build-threads $(CCM8K_ECO_THREADS) --cache $(CCM8K_ECO_BENCH)/poppy_clipped/cache --top ccm_clipped_tb \
	  $$(cat $(CCM8K_ECO_LIST)) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) $(CCM8K_ECO_CLIPPED_BENCH) \
	  $(CCM8K_ECO_PERIOD)); \
	paired=$$(grep -h '^cycle [0-9]*: read and write of 000c accepted' $(CCM8K_ECO_BENCH)/verilator/clipped.log \
	  $(CCM8K_ECO_BENCH)/poppy/clipped.log | awk '$$(NF-2) == $$NF' | wc -l); \
	if [ "$$paired" -eq 6 ]; then \
	  echo "PASS clipped case: its three STATUS reads paired with a write were taken at the write's edge in both simulators"; \
	else \
	  echo "FAIL clipped case: $$paired of its six paired STATUS reads were taken at the write's edge"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS ccm8k-eco rtl bench: $(words $(CCM8K_ECO_RUNS)) runs in each simulator and the directed bench in both"; \
	else \
	  echo "FAIL ccm8k-eco rtl bench"; \
	fi; \
	exit $$status

# Run the directed bench and the new case on one faulty copy in Poppy
# 1: copy folder, 2: RTL list. A run is taken as failed only on its own verdict, so that a build error is never
# counted as the fault caught.
define ccm8k_eco_faulty
timeout $(CCM8K_ECO_TIMEOUT) poppy sim --threads $(CCM8K_ECO_THREADS) --build-threads $(CCM8K_ECO_THREADS) \
  --cache $(1)/cache --top ccm_clipped_tb $(2) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) \
  $(CCM8K_ECO_CLIPPED_BENCH) $(CCM8K_ECO_PERIOD) > $(1)/directed.log 2>&1; \
timeout $(CCM8K_ECO_TIMEOUT) poppy sim --threads $(CCM8K_ECO_THREADS) --build-threads $(CCM8K_ECO_THREADS) \
  --cache $(1)/cache --top ccm_tb $(2) $(addprefix $(CCM8K_ECO_SRC)/,$(CCM8K_ECO_MODELS)) $(CCM8K_ECO_SRC)/tests/tb/ccm_tb.sv \
  '+define+CCM_CASES="$(CCM8K_ECO_SRC)/tests/cases/"' +test=clipped $(CCM8K_ECO_PERIOD) > $(1)/case.log 2>&1; \
caught=""; \
for run in directed case; do \
  if grep -qx 'BENCH FAIL' $(1)/$$run.log && grep -q '^ERROR' $(1)/$$run.log; then caught="$$caught $$run"; \
  elif ! grep -qx 'BENCH PASS' $(1)/$$run.log; then caught="$$caught $$run-broken"; fi; \
done
endef

# Each mutant of the new logic, and release 1.3 itself, must fail the directed bench or the new case
ccm8k-eco-mutants: $(CCM8K_ECO_LIST) $(CCM8K_ECO_BASE_LIST) $(CCM8K_ECO_CLIPPED_BENCH) \
  $(addprefix tests/mutants/,$(addsuffix .patch,$(CCM8K_ECO_MUTANTS)))
	@mkdir -p $(CCM8K_ECO_MUTANT_DIR)
	@status=0; \
	for mutant in $(CCM8K_ECO_MUTANTS); do \
	  folder=$(CCM8K_ECO_MUTANT_DIR)/$$mutant; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(CCM8K_ECO_SRC)/rtl $$folder/; \
	  if ! patch -p1 --batch --forward --no-backup-if-mismatch -F 0 -d $$folder -i $(abspath tests/mutants)/$$mutant.patch \
	    > $$folder/patch.log 2>&1 || grep -q offset $$folder/patch.log; then \
	    echo "FAIL mutant $$mutant: the patch does not apply exactly"; cat $$folder/patch.log; status=1; continue; \
	  fi; \
	  echo "mutant $$mutant: $$(head -n 1 tests/mutants/$$mutant.patch | sed 's/^Mutant: //')"; \
	  $(call ccm8k_eco_faulty,$$folder,$$(sed 's|^$(CCM8K_ECO_SRC)/|'$$folder'/|' $(CCM8K_ECO_LIST))); \
	  case "$$caught" in \
	    *broken*) echo "FAIL mutant $$mutant: a run ended without its verdict ($$folder)"; status=1 ;; \
	    "") echo "FAIL mutant $$mutant: survived the directed bench and the clipped case ($$folder)"; status=1 ;; \
	    *) echo "PASS mutant $$mutant: caught by$$caught"; \
	       grep -h '^ERROR' $$folder/directed.log $$folder/case.log | head -n 2 ;; \
	  esac; \
	done; \
	folder=$(CCM8K_ECO_MUTANT_DIR)/release_1_3; rm -rf $$folder && mkdir -p $$folder; \
	echo "release 1.3: the unpatched RTL, which has no CLIPPED and reads REVISION 3"; \
	$(call ccm8k_eco_faulty,$$folder,$$(cat $(CCM8K_ECO_BASE_LIST))); \
	case "$$caught" in \
	  *directed*case*) echo "PASS release 1.3: fails the directed bench and the clipped case" ;; \
	  *) echo "FAIL release 1.3: caught by '$$caught', expected both runs to fail ($$folder)"; status=1 ;; \
	esac; \
	exit $$status

# Pass the model's tests on the patched model, and fail the new ones on release 1.3's model
# The new tests run from the patched copy against the 1.3 model file, in a folder laid out as the copy is. All six
# must fail, and the revision test on its value: STATUS reads 0x3009 (12297) where 0x4009 (16393) is expected.
ccm8k-eco-model: $(CCM8K_ECO_LIST) $(CCM8K_ECO_BASE_LIST)
	@rm -rf $(CCM8K_ECO_MODEL_DIR) && mkdir -p $(CCM8K_ECO_MODEL_DIR)/release_1_3/model $(CCM8K_ECO_MODEL_DIR)/release_1_3/tests
	@status=0; \
	echo "model tests on $(CCM8K_ECO_SRC)/model"; \
	python3 -m pytest -q -p no:cacheprovider $(CCM8K_ECO_SRC)/tests/test_model.py > $(CCM8K_ECO_MODEL_DIR)/release_1_4.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "PASS model: $$(tail -n 1 $(CCM8K_ECO_MODEL_DIR)/release_1_4.log)"; \
	else echo "FAIL model on the patched model ($(CCM8K_ECO_MODEL_DIR)/release_1_4.log)"; tail -n 20 $(CCM8K_ECO_MODEL_DIR)/release_1_4.log; status=1; fi; \
	cp $(CCM8K_ECO_BASE)/model/ccm_model.py $(CCM8K_ECO_MODEL_DIR)/release_1_3/model/; \
	cp $(CCM8K_ECO_SRC)/tests/test_model.py $(CCM8K_ECO_MODEL_DIR)/release_1_3/tests/; \
	echo "new model tests on $(CCM8K_ECO_BASE)/model, which must fail"; \
	python3 -m pytest -q -p no:cacheprovider --tb=line $(CCM8K_ECO_MODEL_DIR)/release_1_3/tests/test_model.py \
	  -k "status or clipped or clamped" > $(CCM8K_ECO_MODEL_DIR)/release_1_3.log 2>&1; \
	result=$$?; grep 'test_model.py:[0-9]*: ' $(CCM8K_ECO_MODEL_DIR)/release_1_3.log | sed 's|^.*/tests/||'; \
	if [ $$result -eq 1 ] && grep -qx '6 failed, [0-9]* deselected in .*' $(CCM8K_ECO_MODEL_DIR)/release_1_3.log \
	  && grep -q 'test_model.py:[0-9]*: assert (12297, 0) == (16393, 0)' $(CCM8K_ECO_MODEL_DIR)/release_1_3.log; then \
	  echo "PASS model: the new tests fail on release 1.3's model, $$(tail -n 1 $(CCM8K_ECO_MODEL_DIR)/release_1_3.log)"; \
	else \
	  echo "FAIL model: the new tests did not fail as they must on release 1.3's model ($(CCM8K_ECO_MODEL_DIR)/release_1_3.log)"; \
	  tail -n 20 $(CCM8K_ECO_MODEL_DIR)/release_1_3.log; status=1; \
	fi; \
	exit $$status

# Synthesis of the patched copy with release 1.3's settings, into the release's own build folder
# The revision wrapper stays a black box, as in release 1.3, and its tie cells are linked in after synthesis. The
# valids' multicycle into clk registers follows the handshake registers' file.
CCM8K_ECO_SETTINGS := $(CCM8K_SPARE_SETTINGS) FUNC_SDC_EXTRA="$(CCM8K_SPARE_SDC) constraints/ccm_valids.sdc"
CCM8K_ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) SYNTH_LIST=$(CCM8K_ECO_LIST) \
  CHECKS_LIST=$(CCM8K_ECO_LIST) SIGNOFF_CONFIG=signoff/ccm8k_eco.toml LAYOUT_OUTLINE="223.680 159.840" \
  $(CCM8K_ECO_SETTINGS)
CCM8K_ECO_SYNTH := $(CCM8K_ECO_BUILD)/synth/ccm.v

.PHONY: ccm8k-eco-synth

ccm8k-eco-synth: ccm8k-eco-source
	@mkdir -p $(CCM8K_ECO_BUILD)/logs
	/usr/bin/time -f "synthesis %e s" -a -o $(CCM8K_ECO_BUILD)/logs/times.txt $(CCM8K_ECO_MAKE) synth

.PHONY: ccm8k-eco-ci ccm8k-eco-early

# Judge the lock, the design description, the testbench with the release's benches, its mutants and its coverage
ccm8k-eco-ci: ccm8k-eco-source
	signoff run signoff/ccm8k_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff-ccm8k-eco-ci

# Judge the constraints on the patched synthesis
ccm8k-eco-early: ccm8k-eco-synth
	signoff run signoff/ccm8k_eco.toml --early $(CCM8K_ECO_SYNTH) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ccm8k-eco-early

# The metal change on release 1.3's final database, which the change only reads
# Release 1.3 is built by its own targets (make ccm8k-spare-final); these rules stop where its files are missing
# rather than rebuild them.
CCM8K_ECO_LAYOUT := $(CCM8K_ECO_BUILD)/layout
CCM8K_ECO_START := $(CCM8K_SPARE_LAYOUT)/12_final.odb
CCM8K_ECO_BASE_FILES := $(CCM8K_ECO_START) $(CCM8K_SPARE_LAYOUT)/ccm_final.def $(CCM8K_SPARE_LAYOUT)/ccm_final.spef \
  $(CCM8K_SPARE_LAYOUT)/ccm_final.v $(CCM8K_SPARE_LAYOUT)/scan_chains.txt
CCM8K_ECO_FINAL_DEF := $(CCM8K_ECO_LAYOUT)/ccm_final.def
CCM8K_ECO_NETLIST := $(CCM8K_ECO_LAYOUT)/ccm_final.v
CCM8K_ECO_GDS := $(CCM8K_ECO_LAYOUT)/ccm.gds
CCM8K_ECO_ENV := BUILD=$(CCM8K_ECO_BUILD) LAYOUT_DIR=$(CCM8K_ECO_LAYOUT) ROUTE_THREADS=$(CCM8K_ECO_THREADS) \
  $(CCM8K_ECO_SETTINGS)

$(CCM8K_ECO_BASE_FILES):
	@echo "FAIL ccm8k-eco: $@ not found: build release 1.3 first (make ccm8k-spare-final)"; exit 1

# Run one stage script of the release, log it and record its wall time
# 1: tool, 2: script, 3: stage name, 4: settings of the stage
define ccm8k_eco_stage
	@mkdir -p $(CCM8K_ECO_LAYOUT)/logs
	@echo "ccm8k-eco: $(3)"
	@$(CCM8K_ECO_ENV) $(4) /usr/bin/time -f "$(3) %e s" -a -o $(CCM8K_ECO_LAYOUT)/logs/times.txt \
	  $(1) -no_splash -threads $(CCM8K_ECO_THREADS) -exit $(2) > $(CCM8K_ECO_LAYOUT)/logs/$(3).log 2>&1 \
	  || { tail -n 40 $(CCM8K_ECO_LAYOUT)/logs/$(3).log; exit 1; }
	@grep -h "^FLOW\|^revision\|^spare\|^pin \|^cluster\|^touched\|^nets\|^detailed\|^design rule\|^antenna\|^wrote\|^metal\|^the \|corner\|^release\|: worst\|: no " \
	  $(CCM8K_ECO_LAYOUT)/logs/$(3).log || true
endef

# Take the new logic onto named spares, move the revision nets, and route the touched nets
$(CCM8K_ECO_LAYOUT)/12_final.odb $(CCM8K_ECO_FINAL_DEF) $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_LAYOUT)/reports/tapped_nets.txt &: \
  eco/ccm8k_1_4/clipped.tcl $(ROUTE_COMMON) $(CCM8K_ECO_START)
	$(call ccm8k_eco_stage,$(LAYPNR),eco/ccm8k_1_4/clipped.tcl,clipped,ECO_START=$(CCM8K_ECO_START))

# Extract the release's wires, and time each mode at each corner in a session of its own, as release 1.3 does
$(CCM8K_ECO_LAYOUT)/ccm_final.spef: $(CCM8K_ECO_FINAL_DEF) flow/extract.tcl $(ROUTE_COMMON)
	$(call ccm8k_eco_stage,$(OPENROAD),flow/extract.tcl,extract,EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(CCM8K_ECO_LAYOUT)/reports/final_func_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(CCM8K_ECO_FINAL_DEF) \
  $(CCM8K_ECO_LAYOUT)/ccm_final.spef
	$(call ccm8k_eco_stage,$(OPENROAD),flow/final_timing.tcl,final_func_$*,FINAL_CORNER=$* FINAL_MODE=func)

$(CCM8K_ECO_LAYOUT)/reports/final_shift_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(CCM8K_ECO_FINAL_DEF) \
  $(CCM8K_ECO_LAYOUT)/ccm_final.spef
	$(call ccm8k_eco_stage,$(OPENROAD),flow/final_timing.tcl,final_shift_$*,FINAL_CORNER=$* FINAL_MODE=shift)

CCM8K_ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(CCM8K_ECO_LAYOUT)/reports/final_$(mode)_$(corner)_hold.rpt))

# Report the worst paths through the tapped matrix nets, on the release and, for comparison, on release 1.3
$(CCM8K_ECO_LAYOUT)/reports/tap_%.rpt: eco/ccm8k_1_4/paths.tcl $(ROUTE_COMMON) $(CCM8K_ECO_FINAL_DEF) \
  $(CCM8K_ECO_LAYOUT)/ccm_final.spef $(CCM8K_ECO_LAYOUT)/reports/tapped_nets.txt
	$(call ccm8k_eco_stage,$(OPENROAD),eco/ccm8k_1_4/paths.tcl,tap_$*,FINAL_MODE=$(word 1,$(subst _, ,$*)) \
	  FINAL_CORNER=$(word 2,$(subst _, ,$*)))

$(CCM8K_ECO_LAYOUT)/reports/base_tap_%.rpt: eco/ccm8k_1_4/paths.tcl $(ROUTE_COMMON) $(CCM8K_SPARE_LAYOUT)/ccm_final.def \
  $(CCM8K_SPARE_LAYOUT)/ccm_final.spef $(CCM8K_ECO_LAYOUT)/reports/tapped_nets.txt
	$(call ccm8k_eco_stage,$(OPENROAD),eco/ccm8k_1_4/paths.tcl,base_tap_$*,FINAL_MODE=$(word 1,$(subst _, ,$*)) \
	  FINAL_CORNER=$(word 2,$(subst _, ,$*)) PATHS_DEF=$(CCM8K_SPARE_LAYOUT)/ccm_final.def \
	  PATHS_SPEF=$(CCM8K_SPARE_LAYOUT)/ccm_final.spef PATHS_LABEL="release 1.3" PATHS_REPORT=$@)

CCM8K_ECO_TAPS := $(foreach corner,slow fast,$(CCM8K_ECO_LAYOUT)/reports/tap_func_$(corner).rpt \
  $(CCM8K_ECO_LAYOUT)/reports/base_tap_func_$(corner).rpt)

# Stream the final DEF with the cells' layouts, as release 1.3 is streamed
$(CCM8K_ECO_GDS): scripts/merge_gds.py $(CCM8K_ECO_FINAL_DEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(CCM8K_ECO_FINAL_DEF) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm --out $@ > $(CCM8K_ECO_LAYOUT)/logs/merge_gds.log 2>&1 \
	  || { tail -n 20 $(CCM8K_ECO_LAYOUT)/logs/merge_gds.log; rm -f $@; exit 1; }
	@grep -v "^Warning" $(CCM8K_ECO_LAYOUT)/logs/merge_gds.log

# Compare the release's wiring with release 1.3's, net by net
$(CCM8K_ECO_LAYOUT)/compare_routes.txt: scripts/compare_routes.py $(CCM8K_ECO_FINAL_DEF) $(CCM8K_SPARE_LAYOUT)/ccm_final.def
	$(PYTHON) scripts/compare_routes.py $(CCM8K_SPARE_LAYOUT)/ccm_final.def $(CCM8K_ECO_FINAL_DEF) > $@.new \
	  && mv $@.new $@
	@cat $@

.PHONY: ccm8k-eco-final ccm8k-eco-timing ccm8k-eco-picture

# Draw the routed layout with the nets whose wiring the change altered
CCM8K_ECO_PICTURE := $(CCM8K_ECO_LAYOUT)/ccm8k_eco_routed.png
$(CCM8K_ECO_PICTURE): scripts/draw_layout.py $(CCM8K_ECO_FINAL_DEF) $(CCM8K_ECO_LAYOUT)/compare_routes.txt
	$(PYTHON) scripts/draw_layout.py --def $(CCM8K_ECO_FINAL_DEF) $(addprefix --lef ,$(GDS_LEFS)) --bands 8 --width 840 \
	  --mark-nets $(CCM8K_ECO_LAYOUT)/compare_routes.txt --out $@ > $(CCM8K_ECO_LAYOUT)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(CCM8K_ECO_LAYOUT)/logs/picture.log; exit 1; }
	@cat $(CCM8K_ECO_LAYOUT)/logs/picture.log
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; rm -f $@; exit 1; }

ccm8k-eco-picture: $(CCM8K_ECO_PICTURE)

ccm8k-eco-final: $(CCM8K_ECO_LAYOUT)/12_final.odb $(CCM8K_ECO_GDS) $(CCM8K_ECO_LAYOUT)/compare_routes.txt ccm8k-eco-timing

# Show each mode and corner of the final timing and the paths through the tap
ccm8k-eco-timing: $(CCM8K_ECO_TIMING) $(CCM8K_ECO_TAPS)
	@grep -h "corner: setup\|corner: worst\|: worst\|: no " $(addprefix $(CCM8K_ECO_LAYOUT)/logs/,\
	  final_func_slow.log final_func_fast.log final_shift_slow.log final_shift_fast.log \
	  base_tap_func_slow.log base_tap_func_fast.log tap_func_slow.log tap_func_fast.log)

# Hand-off views of the cell ccm8k, one corner a session, from the release's final database and wires
# The slow session writes the abstract and copies the netlist and the constraints that the slow final timing wrote.
CCM8K_ECO_VIEW_DIR := $(CCM8K_ECO_LAYOUT)/views
CCM8K_ECO_COMMITTED := views/ccm8k_1_4
CCM8K_ECO_VIEWS := $(addprefix $(CCM8K_ECO_VIEW_DIR)/,ccm8k.lef ccm8k.v ccm8k_func.sdc ccm8k_shift.sdc ccm8k_ss.lib \
  ccm8k_ff.lib ccm8k_ss.spef ccm8k_ff.spef)
CCM8K_ECO_HANDOFF_DIR := $(CCM8K_ECO_BUILD)/handoff

define ccm8k_eco_views_session
	$(call ccm8k_eco_stage,$(LAYPNR),eco/views.tcl,views_$(1),VIEW_CELL=ccm8k VIEW_TARGET=ccm8k-eco-views VIEW_CORNER=$(1))
endef

$(CCM8K_ECO_VIEW_DIR)/ccm8k_ss.lib $(CCM8K_ECO_VIEW_DIR)/ccm8k_ss.spef $(CCM8K_ECO_VIEW_DIR)/ccm8k.lef \
  $(CCM8K_ECO_VIEW_DIR)/ccm8k.v $(CCM8K_ECO_VIEW_DIR)/ccm8k_func.sdc $(CCM8K_ECO_VIEW_DIR)/ccm8k_shift.sdc &: \
  eco/views.tcl $(ROUTE_COMMON) $(CCM8K_ECO_LAYOUT)/12_final.odb $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_LAYOUT)/ccm_final.spef \
  $(CCM8K_ECO_LAYOUT)/reports/final_func_slow_hold.rpt $(CCM8K_ECO_LAYOUT)/reports/final_shift_slow_hold.rpt
	$(call ccm8k_eco_views_session,slow)

$(CCM8K_ECO_VIEW_DIR)/ccm8k_ff.lib $(CCM8K_ECO_VIEW_DIR)/ccm8k_ff.spef &: eco/views.tcl $(ROUTE_COMMON) \
  $(CCM8K_ECO_LAYOUT)/12_final.odb $(CCM8K_ECO_LAYOUT)/ccm_final.spef | $(CCM8K_ECO_VIEW_DIR)/ccm8k_ss.lib
	$(call ccm8k_eco_views_session,fast)

# Stream the hand-off GDS with the cell name ccm8k
$(CCM8K_ECO_LAYOUT)/ccm8k_handoff.gds: scripts/merge_gds.py $(CCM8K_ECO_FINAL_DEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(CCM8K_ECO_FINAL_DEF) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm8k --out $@ > $(CCM8K_ECO_LAYOUT)/logs/merge_gds_handoff.log 2>&1 \
	  || { tail -n 20 $(CCM8K_ECO_LAYOUT)/logs/merge_gds_handoff.log; rm -f $@; exit 1; }
	@grep -v "^Warning" $(CCM8K_ECO_LAYOUT)/logs/merge_gds_handoff.log

.PHONY: ccm8k-eco-views ccm8k-eco-abstract-check ccm8k-eco-views-update ccm8k-eco-handoff

ccm8k-eco-views: ccm8k-eco-final
	$(MAKE) --no-print-directory $(CCM8K_ECO_VIEWS) $(CCM8K_ECO_LAYOUT)/ccm8k_handoff.gds

# Hold the abstract to its obstructions and to release 1.3's, which it must equal below the header line that names
# the make target, and the hand-off GDS to the signed-off one
ccm8k-eco-abstract-check: ccm8k-eco-views
	@status=0; \
	$(PYTHON) scripts/check_abstract.py --lef $(CCM8K_ECO_VIEW_DIR)/ccm8k.lef --def $(CCM8K_ECO_FINAL_DEF) \
	  --tech-lef $(TECH_LEF) --bands 8 --cell ccm8k || status=1; \
	for lef in $(CCM8K_SPARE_VIEW_DIR)/ccm8k.lef views/ccm8k_1_3/ccm8k.lef; do \
	  if [ -f $$lef ] && [ "$$(tail -n +2 $$lef | md5sum)" = "$$(tail -n +2 $(CCM8K_ECO_VIEW_DIR)/ccm8k.lef | md5sum)" ]; then \
	    echo "PASS ccm8k-eco abstract: equal to $$lef below the header line"; \
	  else \
	    echo "FAIL ccm8k-eco abstract: $$(diff $$lef $(CCM8K_ECO_VIEW_DIR)/ccm8k.lef | grep -c '^[<>]') lines differ from $$lef"; \
	    status=1; \
	  fi; \
	done; \
	$(PYTHON) scripts/compare_lef.py views/ccm8k_1_3/ccm8k.lef $(CCM8K_ECO_VIEW_DIR)/ccm8k.lef \
	  --obstructions M1 M2 M3 M4 M5 M6 M7 M8 || status=1; \
	$(PYTHON_EXE) scripts/compare_gds.py $(CCM8K_ECO_GDS) ccm $(CCM8K_ECO_LAYOUT)/ccm8k_handoff.gds ccm8k || status=1; \
	exit $$status

# Copy the built abstract, timing models and constraints over the committed ones, once the abstract passes its
# checks; the GDS, netlist and parasitics stay in the build folder
CCM8K_ECO_COMMITTED_VIEWS := ccm8k.lef ccm8k_ss.lib ccm8k_ff.lib ccm8k_func.sdc ccm8k_shift.sdc
ccm8k-eco-views-update: ccm8k-eco-abstract-check
	mkdir -p $(CCM8K_ECO_COMMITTED)
	cp $(addprefix $(CCM8K_ECO_VIEW_DIR)/,$(CCM8K_ECO_COMMITTED_VIEWS)) $(CCM8K_ECO_COMMITTED)/

# Tabulate the committed models' timing at every port for the integration notes
.PHONY: ccm8k-eco-port-timing
ccm8k-eco-port-timing:
	$(PYTHON) scripts/port_timing.py --slow $(CCM8K_ECO_COMMITTED)/ccm8k_ss.lib --fast $(CCM8K_ECO_COMMITTED)/ccm8k_ff.lib \
	  --rtl rtl/ccm.sv --config signoff/ccm8k_eco.toml --sdc constraints/ccm_func.sdc --target ccm8k-eco-port-timing \
	  --out doc/port_timing_ccm8k_eco.rst

# Time the committed models in the chip timing trial at the grade's period, as for release 1.3
.PHONY: ccm8k-eco-chip-timing
ccm8k-eco-chip-timing:
	$(MAKE) --no-print-directory chip-timing CHIP_TIMING_VIEWS=$(CCM8K_ECO_COMMITTED) CHIP_TIMING_CELL=ccm8k \
	  CHIP_TIMING_PERIOD_PS=833 BUILD=$(CCM8K_ECO_BUILD)

# Gather the GDS and every view of the set in one folder, with a list of the files and the run that made them
ccm8k-eco-handoff: ccm8k-eco-abstract-check
	rm -rf $(CCM8K_ECO_HANDOFF_DIR)
	mkdir -p $(CCM8K_ECO_HANDOFF_DIR)
	cp $(CCM8K_ECO_LAYOUT)/ccm8k_handoff.gds $(CCM8K_ECO_HANDOFF_DIR)/ccm8k.gds
	cp $(CCM8K_ECO_VIEWS) $(CCM8K_ECO_HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(CCM8K_ECO_HANDOFF_DIR) --build $(CCM8K_ECO_BUILD) --release ccm8k-eco \
	  --command "make $(strip $(MAKECMDGOALS) $(MAKEOVERRIDES))"
	@for view in $(CCM8K_ECO_COMMITTED_VIEWS); do \
	  if cmp -s $(CCM8K_ECO_HANDOFF_DIR)/$$view $(CCM8K_ECO_COMMITTED)/$$view; then \
	    echo "PASS ccm8k-eco hand-off: $$view equals $(CCM8K_ECO_COMMITTED)/$$view"; \
	  else \
	    echo "FAIL ccm8k-eco hand-off: $$view differs from $(CCM8K_ECO_COMMITTED)/$$view"; status=1; \
	  fi; \
	done; exit $${status:-0}

# Gate-level checks of the release's netlist, each with a run that must fail on release 1.3's
CCM8K_ECO_GATES := $(CCM8K_ECO_BUILD)/gates
CCM8K_ECO_BASE_NETLIST := $(CCM8K_SPARE_LAYOUT)/ccm_final.v

# Run a bench on a netlist with the kit's RVT models behind a cell map, from unknown register values
# 1: log, 2: netlist, 3: top and bench files and arguments
define ccm8k_eco_gates_run
mkdir -p $(dir $(1)); \
echo "gates: $(notdir $(basename $(1))) on $(2)"; \
python3 tests/scan/cell_map.py --netlist $(2) --models $(STDCELL_MODELS) --macros fakeram_256x128 \
  --out $(basename $(1))_cells.v > $(basename $(1))_cells.log 2>&1 && \
timeout $(CCM8K_ECO_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CCM8K_ECO_THREADS) \
  --build-threads $(CCM8K_ECO_THREADS) -nospecify tests/models/fakeram_256x128.v $(STDCELL_MODELS) \
  $(basename $(1))_cells.v $(2) $(3) $(CCM8K_ECO_PERIOD) > $(1) 2>&1; \
echo $$? > $(1).status
endef

# A gate-level run passes on BENCH PASS as its last line with the simulator's exit 0 and no ERROR line, and is
# caught on BENCH FAIL with ERROR lines; anything else is a run that ended without its verdict
# 1: log, 2: pass or fail, as the run must end
define ccm8k_eco_gates_verdict
if [ "$(2)" = pass ] && [ "$$(cat $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1))" = "BENCH PASS" ] \
  && ! grep -q '^ERROR' $(1); then \
  echo "PASS gates $(notdir $(basename $(1))): $$(grep -h '^clipped: [0-9]* checks\|^run clipped' $(1))"; \
elif [ "$(2)" = fail ] && [ "$$(tail -n 1 $(1))" = "BENCH FAIL" ] && grep -q '^ERROR' $(1); then \
  echo "PASS gates $(notdir $(basename $(1))): fails as it must, $$(grep -c '^ERROR' $(1)) errors, first:"; \
  grep -m 1 '^ERROR' $(1); \
else \
  echo "FAIL gates $(notdir $(basename $(1))): expected the run to $(2) ($(1))"; tail -n 5 $(1); status=1; \
fi
endef

.PHONY: ccm8k-eco-gates ccm8k-eco-revision ccm8k-eco-checks

# Run the directed bench of CLIPPED and the locked bench's clipped case on the release's netlist, and the directed
# bench on release 1.3's, which has no CLIPPED and reads REVISION 3
ccm8k-eco-gates: $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_BASE_NETLIST) $(CCM8K_ECO_CLIPPED_BENCH) $(CCM8K_ECO_LIST)
	@status=0; \
	$(call ccm8k_eco_gates_run,$(CCM8K_ECO_GATES)/directed_release_1_4.log,$(CCM8K_ECO_NETLIST),--top ccm_clipped_tb \
	  $(CCM8K_ECO_CLIPPED_BENCH)); \
	$(call ccm8k_eco_gates_verdict,$(CCM8K_ECO_GATES)/directed_release_1_4.log,pass); \
	$(call ccm8k_eco_gates_run,$(CCM8K_ECO_GATES)/case_release_1_4.log,$(CCM8K_ECO_NETLIST),--top ccm_tb \
	  $(CCM8K_ECO_SRC)/tests/tb/ccm_tb.sv '+define+CCM_CASES="$(CCM8K_ECO_SRC)/tests/cases/"' +test=clipped); \
	$(call ccm8k_eco_gates_verdict,$(CCM8K_ECO_GATES)/case_release_1_4.log,pass); \
	$(call ccm8k_eco_gates_run,$(CCM8K_ECO_GATES)/directed_release_1_3.log,$(CCM8K_ECO_BASE_NETLIST),--top ccm_clipped_tb \
	  $(CCM8K_ECO_CLIPPED_BENCH)); \
	$(call ccm8k_eco_gates_verdict,$(CCM8K_ECO_GATES)/directed_release_1_3.log,fail); \
	exit $$status

# Read STATUS from the release's netlist and find REVISION 4, and see the same read fail on release 1.3's, which
# gives 3; then trace the revision cells of the final layout to 4, which release 1.3's layout must fail
ccm8k-eco-revision: $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_BASE_NETLIST) $(CCM8K_ECO_FINAL_DEF) $(REVISION_CELLS_SCRIPT)
	@mkdir -p $(CCM8K_ECO_BUILD)/revision
	@status=0; \
	$(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) revision-read NETLIST=$(CCM8K_ECO_NETLIST) EXPECT=4 || status=1; \
	if $(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) revision-read NETLIST=$(CCM8K_ECO_BASE_NETLIST) EXPECT=4; then \
	  echo "FAIL ccm8k-eco revision read: the bench passed on $(CCM8K_ECO_BASE_NETLIST)"; status=1; \
	elif grep -q "^status read: FAIL REVISION 3, expected 4" \
	  $(CCM8K_ECO_BUILD)/revision/$(subst /,_,$(basename $(CCM8K_ECO_BASE_NETLIST))).log; then \
	  echo "PASS ccm8k-eco revision read: the bench fails on $(CCM8K_ECO_BASE_NETLIST), which reads 3"; \
	else \
	  echo "FAIL ccm8k-eco revision read: the run on $(CCM8K_ECO_BASE_NETLIST) failed before it read REVISION"; status=1; \
	fi; \
	REVISION_CELLS_DEF=$(CCM8K_ECO_FINAL_DEF) REVISION_CELLS_EXPECT=4 timeout $(REVISION_TIMEOUT) $(OPENROAD) -no_splash \
	  -exit $(REVISION_CELLS_SCRIPT) > $(CCM8K_ECO_BUILD)/revision/cells_final.log 2>&1; \
	if [ $$? -eq 0 ] && grep -qx "revision cells: PASS" $(CCM8K_ECO_BUILD)/revision/cells_final.log; then \
	  echo "PASS ccm8k-eco revision cells: the final layout's cells give 4, each with its opposite cell beside it"; \
	else \
	  echo "FAIL ccm8k-eco revision cells: final layout ($(CCM8K_ECO_BUILD)/revision/cells_final.log)"; status=1; \
	fi; \
	REVISION_CELLS_DEF=$(CCM8K_SPARE_LAYOUT)/ccm_final.def REVISION_CELLS_EXPECT=4 timeout $(REVISION_TIMEOUT) $(OPENROAD) \
	  -no_splash -exit $(REVISION_CELLS_SCRIPT) > $(CCM8K_ECO_BUILD)/revision/cells_release_1_3.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^revision cells: REVISION 3, expected 4" $(CCM8K_ECO_BUILD)/revision/cells_release_1_3.log; then \
	  echo "PASS ccm8k-eco revision cells: release 1.3's layout fails, with REVISION 3"; \
	else \
	  echo "FAIL ccm8k-eco revision cells: release 1.3's layout did not fail on its value"; status=1; \
	fi; \
	exit $$status

# Run the project's own scripts on the release: M7 bands, cell counts, register fanout, the four-state reset run on
# the RTL and the netlist, scan shift through every chain with release 1.3's chain table, the revision, the gate-level
# runs of CLIPPED and those of the withdrawn transfers. Each writes its own PASS or FAIL; the step fails when any of
# them does.
ccm8k-eco-checks: $(CCM8K_ECO_FINAL_DEF) $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_LIST) $(CCM8K_SPARE_LAYOUT)/scan_chains.txt
	@status=0; \
	$(PYTHON) scripts/check_m7_bands.py --def $(CCM8K_ECO_FINAL_DEF) --lef $(TECH_LEF) --bands 8 || status=1; \
	$(PYTHON) scripts/count_cells.py $(CCM8K_ECO_NETLIST) > $(CCM8K_ECO_LAYOUT)/cells.txt || status=1; tail -n 3 $(CCM8K_ECO_LAYOUT)/cells.txt; \
	$(CCM8K_ECO_ENV) $(LAYPNR) -no_splash -threads $(CCM8K_ECO_THREADS) -exit eco/fanout.tcl > $(CCM8K_ECO_LAYOUT)/logs/fanout.log 2>&1; \
	  fanout=$$?; grep "^register fanout" $(CCM8K_ECO_LAYOUT)/logs/fanout.log || fanout=1; [ $$fanout -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) reset-sim-rtl CHECKS_LIST=$(CCM8K_ECO_LIST) RESET_NAME=rtl || status=1; \
	$(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) reset-sim-netlist RESET_NETLIST=$(CCM8K_ECO_NETLIST) \
	  RESET_NETLIST_NAME=final || status=1; \
	$(MAKE) --no-print-directory BUILD=$(CCM8K_ECO_BUILD) scan-sim SCAN_NETLIST=$(CCM8K_ECO_NETLIST) \
	  SCAN_CHAIN_FILE=$(CCM8K_SPARE_LAYOUT)/scan_chains.txt SCAN_NAME=final || status=1; \
	$(MAKE) --no-print-directory ccm8k-eco-revision || status=1; \
	$(MAKE) --no-print-directory ccm8k-eco-gates || status=1; \
	$(MAKE) --no-print-directory ccm8k-eco-withdrawn-gates || status=1; \
	exit $$status

.PHONY: ccm8k-eco-signoff ccm8k-eco-spare-flops

# Sign off the release on its build folder, then run the project's own scripts on it
CCM8K_ECO_SIGNOFF_OUT ?= $(CCM8K_ECO_BUILD)/signoff-full
ccm8k-eco-signoff: ccm8k-eco-synth ccm8k-eco-views
	signoff run signoff/ccm8k_eco.toml -D build=$(CCM8K_ECO_BUILD) -D spare=$(CCM8K_SPARE_BUILD) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_ARGS) --out $(CCM8K_ECO_SIGNOFF_OUT) > $(CCM8K_ECO_BUILD)/signoff-full.log 2>&1; \
	  status=$$?; tail -n 60 $(CCM8K_ECO_BUILD)/signoff-full.log; \
	  $(PYTHON) scripts/check_ir.py $(CCM8K_ECO_SIGNOFF_OUT); ir=$$?; \
	  $(MAKE) --no-print-directory ccm8k-eco-checks; own=$$?; \
	  $(MAKE) --no-print-directory ccm8k-eco-spare-flops; flops=$$?; \
	  [ $$status -eq 0 ] && [ $$ir -eq 0 ] && [ $$own -eq 0 ] && [ $$flops -eq 0 ]

# Hold the spare flops that sign-off's equivalence check leaves undecided to scan paths alone, and the two flops in
# use to proved, then see the check fail on a points list that names a flop in use
CCM8K_ECO_POINTS ?= $(CCM8K_ECO_SIGNOFF_OUT)/equiv/points.txt
CCM8K_ECO_USED_FLOPS := spare_72_flop_0 spare_72_flop_1
CCM8K_ECO_FLOPS := $(PYTHON) scripts/spare_flops.py --chains $(CCM8K_SPARE_LAYOUT)/scan_chains.txt \
  --netlist $(CCM8K_ECO_NETLIST) $(addprefix --used ,$(CCM8K_ECO_USED_FLOPS))

ccm8k-eco-spare-flops: scripts/spare_flops.py $(CCM8K_ECO_NETLIST) $(CCM8K_SPARE_LAYOUT)/scan_chains.txt
	@test -f $(CCM8K_ECO_POINTS) || { echo "FAIL no points at $(CCM8K_ECO_POINTS): run the level's sign-off first"; exit 1; }
	$(CCM8K_ECO_FLOPS) --points $(CCM8K_ECO_POINTS)
	@{ cat $(CCM8K_ECO_POINTS); echo "undecided registers spare_72_flop_0"; } > $(CCM8K_ECO_BUILD)/spare_flops_broken.txt
	@if $(CCM8K_ECO_FLOPS:--used spare_72_flop_0=) --points $(CCM8K_ECO_BUILD)/spare_flops_broken.txt \
	  > $(CCM8K_ECO_BUILD)/spare_flops_broken.log 2>&1; then \
	  echo "FAIL the spare flop check passed an undecided spare flop that drives the change's logic"; exit 1; \
	fi; \
	grep -q "ERROR spare_72_flop_0 is undecided and its QN reaches spare_72_" $(CCM8K_ECO_BUILD)/spare_flops_broken.log \
	  || { echo "FAIL the spare flop check failed on the broken list for another reason"; \
	       tail -n 5 $(CCM8K_ECO_BUILD)/spare_flops_broken.log; exit 1; }; \
	echo "PASS the spare flop check fails on a list that names spare_72_flop_0, whose QN drives the change's logic"

.PHONY: ccm8k-eco-equivalence

# Prove the release's final netlist equal to the patched RTL, with the revision cells put back into their box
# This stands beside sign-off's equiv, which leaves some ctl_clk spare flops undecided, as it does on release 1.3.
# The checker pairs registers by name and found no partner for the two spare flops, so the copy that it reads
# gives them the names that synthesis gave the registers they hold; the layout keeps the spares' own names.
CCM8K_ECO_RENAMED := $(CCM8K_ECO_BUILD)/equivalence/ccm_final.v
CCM8K_ECO_FLOP_NAMES := spare_72_flop_0:u_matrix.clamp_seen\$$_SDFF_PP0_ spare_72_flop_1:u_matrix.status_clipped\$$_DFF_P_

ccm8k-eco-equivalence: $(CCM8K_ECO_NETLIST) ccm8k-eco-synth
	@mkdir -p $(dir $(CCM8K_ECO_RENAMED))
	@cp $(CCM8K_ECO_NETLIST) $(CCM8K_ECO_RENAMED)
	@for pair in $(CCM8K_ECO_FLOP_NAMES); do \
	  spare=$${pair%%:*}; name=$${pair#*:}; \
	  grep -q "^ SDFHx1_ASAP7_75t_L $$spare (" $(CCM8K_ECO_RENAMED) || { echo "FAIL: $$spare not found"; exit 1; }; \
	  grep -q "$$name" $(CCM8K_ECO_SYNTH) || { echo "FAIL: $$name not in $(CCM8K_ECO_SYNTH)"; exit 1; }; \
	  sed -i "s/^ SDFHx1_ASAP7_75t_L $$spare (/ SDFHx1_ASAP7_75t_L \\\\$$name  (/" $(CCM8K_ECO_RENAMED); \
	  echo "equivalence: $$spare read as $$name"; \
	done
	$(CCM8K_ECO_MAKE) eqcheck NETLIST=$(CCM8K_ECO_RENAMED)
