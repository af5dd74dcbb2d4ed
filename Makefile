# Borbalo-CCM build

BUILD ?= build
SIGNOFF_JOBS ?= 4

.PHONY: all model-test ci signoff-ci eco-ci early check-tools signoff

all: layout

include tools/synth.mk
include tools/layout.mk
include tools/bench.mk
include tools/unit.mk
include tools/smoke.mk
include tools/ci.mk
include tools/checks.mk
include tools/route.mk
include tools/handoff.mk
include tools/eco.mk
include tools/eco_handoff.mk
include tools/pictures.mk
include tools/ccm5.mk
include tools/chip_timing.mk
include tools/mutant_proof.mk
include tools/abstract_route.mk
include tools/lp.mk
include tools/nodes_y_case.mk
include tools/placed_power.mk
include tools/reuse_cases.mk
include tools/settle_mark.mk
include tools/macro_counts.mk
include tools/ccm8k.mk
include tools/ccm8k_spare.mk
include tools/spares.mk
include tools/k8_datapath.mk
include tools/k8_ports.mk
include tools/revision.mk
include tools/metal_trial.mk
include tools/spare_ports.mk
include tools/ccm8k_eco.mk
include tools/withdrawn.mk
include tools/valids_premise.mk

# Check the reference model against hand-worked values
model-test:
	python3 -m pytest -q tests/test_model.py

# Judge the lock, the design description, the testbench, its mutants and its coverage
signoff-ci:
	signoff run signoff/ccm.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci

# Judge the ECO's patched sources in the same way
eco-ci: $(ECO_LIST)
	signoff run signoff/ccm_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-eco-ci

# Judge the constraints and taps on the placed design
early: $(LAYOUT_DIR)/7_placed.odb
	signoff run signoff/ccm.toml --early $(LAYOUT_DIR)/7_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early

# Build every patched copy and every synthesis that the CI steps share, side by side, before the lanes start
.PHONY: ci-prepare
ci-prepare:
	$(MAKE) --no-print-directory -j 6 eco-source ccm5-source synth ccm-lp-synth ccm5-lp-synth ccm8k-synth ccm8k-spare-synth \
	  ccm8k-eco-synth

# Run every CI step in five lanes side by side, after the shared copies and syntheses, and count the results
# Each lane owns what it builds: the 1.0 layout in the second, the grade's own benches in the fourth. The lanes are
# balanced on the steps' times in a serial run, and each signoff run takes four jobs.
CI_LANES := \
  "model-test unit signoff-ci eco-ci ccm5-ci nodes-y-case reuse-cases abstract-route abstract-route-closed \
   ccm8k-eco-ci ccm8k-eco-early" \
  "synth layout equivalence early ccm-lp-ci ccm-lp-early settle-mark valids-premise macro-counts" \
  "ccm5-lp-ci ccm5-lp-early ccm8k-ci ccm8k-early ccm8k-rtl-checks withdrawn-before" \
  "k8-datapath k8-ports" \
  "ccm8k-spare-ci ccm8k-spare-early ccm8k-spare-revision-synth ccm8k-spare-revision-read ccm8k-spare-port-structure \
   ccm8k-spare-ports"

ci:
	bash scripts/ci_steps.sh --first ci-prepare $(CI_LANES)

# Sign off release 1.0, the release 1.1 ECO built on it, the derivative ccm5, release 1.2 of both blocks, the
# speed grade ccm8k, its release 1.3 and the release 1.4 ECO built on that, each with the project's own scripts
# Four lanes run side by side, each level in a make of its own with one job: 1.0 and then the ECO built on its
# database, ccm5 and then ccm5-lp with the premise of the valids' multicycle and the withdrawn-transfer bench on the
# copies before the valids' change, ccm-lp and then ccm8k, and release 1.3 of ccm8k with its spare, revision and
# read path checks, the metal trial, the spare flop table, the chip timing trial and its port checks, followed by
# release 1.4 on the 1.3 database with its own chip timing trial. A lane goes on after a failed level, and the run fails if any does.
SIGNOFF_LANES := base five nine spare
signoff_lane_base := signoff-ccm eco-signoff
signoff_lane_five := ccm5-signoff ccm5-lp-signoff valids-premise withdrawn-before
signoff_lane_nine := ccm-lp-signoff ccm8k-signoff ccm8k-read-path
signoff_lane_spare := ccm8k-spare-signoff ccm8k-spare-read-path ccm8k-spare-spares ccm8k-spare-revision-final \
  ccm8k-spare-metal-trial ccm8k-spare-spare-flops ccm8k-spare-chip-timing ccm8k-spare-port-structure ccm8k-spare-ports \
  ccm8k-eco-signoff ccm8k-eco-chip-timing

signoff:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-lane-,$(SIGNOFF_LANES)); status=$$?; \
	for lane in $(SIGNOFF_LANES); do echo "== lane $$lane, $(BUILD)/signoff-lane-$$lane.log"; \
	  grep -h "^SIGNOFF \|: PASS\|: FAIL\|PASS$$\|FAIL$$\|^register fanout" $(BUILD)/signoff-lane-$$lane.log; done; \
	exit $$status

signoff-lane-%:
	status=0; \
	for level in $(signoff_lane_$*); do \
	  $(MAKE) --no-print-directory -j 1 $$level || status=1; \
	done > $(BUILD)/signoff-lane-$*.log 2>&1; \
	exit $$status
