# Synthesis and equivalence targets

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ccm.v
# A derivative's patched copy gives its own file list, named from the repository's root
SYNTH_LIST ?=
SYNTH_SOURCES := $(shell cat $(if $(SYNTH_LIST),$(SYNTH_LIST),rtl/ccm.f) 2>/dev/null)
SYNTH_CONSTRAINTS := $(wildcard constraints/*.sdc)
EQCHECK_BUDGET_S ?= 1800
# Empty keeps the RTL default of LANES; a trial names another in a BUILD of its own
SYNTH_LANES ?=
# Modules kept as black boxes and linked from their cells after synthesis (release 1.3: the revision cells)
SYNTH_BLACKBOX ?=

.PHONY: synth eqcheck-synth eqcheck

synth: $(SYNTH_NETLIST)

# Synthesize, then hold the netlist to the SLVT limit
$(SYNTH_NETLIST): tools/synth.tcl scripts/link_boxes.py $(if $(SYNTH_LIST),$(SYNTH_LIST),rtl/ccm.f) $(SYNTH_SOURCES) $(SYNTH_CONSTRAINTS) scripts/count_cells.py
	@mkdir -p $(SYNTH_DIR)
	BUILD=$(BUILD) SYNTH_LANES=$(SYNTH_LANES) gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_LIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-9]\])' $(SYNTH_DIR)/synth.log || true
	@! grep -q '\[SDC-' $(SYNTH_DIR)/synth.log || { echo "constraints not read cleanly"; rm -f $@; exit 1; }
	$(if $(SYNTH_BLACKBOX),python3 scripts/link_boxes.py --netlist $(SYNTH_DIR)/ccm_boxed.v --sources $(SYNTH_LIST) \
	  $(addprefix --module ,$(SYNTH_BLACKBOX)) --out $@ || { rm -f $@; exit 1; })
	python3 scripts/count_cells.py $@ > $(SYNTH_DIR)/cells.txt; status=$$?; cat $(SYNTH_DIR)/cells.txt; \
	  [ $$status -eq 0 ] || { rm -f $@; exit $$status; }

# Prove the synthesized netlist equal to the RTL
eqcheck-synth: $(SYNTH_NETLIST)
	BUILD=$(BUILD) python3 tools/eqcheck/run_eqcheck.py $(SYNTH_NETLIST) --name synth \
	  --stages $(SYNTH_DIR)/stages --budget $(EQCHECK_BUDGET_S) $(if $(SYNTH_LANES),--lanes $(SYNTH_LANES)) \
	  $(if $(SYNTH_LIST),--rtl-list $(SYNTH_LIST))

# Prove any later netlist equal to the RTL, with the synthesis stages as hints
eqcheck:
	@test -n "$(NETLIST)" || { echo "eqcheck: give NETLIST=path"; exit 2; }
	BUILD=$(BUILD) python3 tools/eqcheck/run_eqcheck.py $(NETLIST) --name $(basename $(notdir $(NETLIST))) \
	  $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) --budget $(EQCHECK_BUDGET_S) \
	  $(if $(SYNTH_LANES),--lanes $(SYNTH_LANES)) $(if $(SYNTH_LIST),--rtl-list $(SYNTH_LIST)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOX))
