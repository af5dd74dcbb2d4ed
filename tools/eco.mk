# Release 1.1 ECO: patched sources, synthesis, layout stages on the routed 1.0 database, checks and sign-off

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCHES := eco/spec.patch eco/rtl.patch eco/model.patch eco/tests.patch
ECO_SOURCES := design.json $(wildcard rtl/* model/*.py doc/*.rst tests/*.py tests/*/*.sv tests/*/*.v tests/*/*.py)
ECO_LIST := $(ECO_SRC)/rtl/ccm_root.f
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell cat rtl/ccm.f 2>/dev/null))
ECO_SYNTH := $(ECO_DIR)/synth/ccm.v
ECO_FINAL_DEF := $(ECO_LAYOUT)/ccm_final.def
ECO_NETLIST := $(ECO_LAYOUT)/ccm_final.v
ECO_GDS := $(ECO_LAYOUT)/ccm.gds
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco
ECO_ENV := BUILD=$(BUILD) LAYOUT_DIR=$(ECO_LAYOUT) ROUTE_THREADS=$(ROUTE_THREADS)

.PHONY: eco-source eco-synth eco-layout eco-final eco-paths eco-equivalence eco-checks eco-signoff eco-picture

# Run one ECO stage script in laypnr, log it and record its wall time
define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: $(2)"
	@$(ECO_ENV) $(3) /usr/bin/time -f "$(2) %e s" -a -o $(ECO_LAYOUT)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit $(1) \
	  > $(ECO_LAYOUT)/logs/$(2).log 2>&1 || { tail -n 40 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW\|^ECO\|^eco\|^saved\|^added\|^removed\|^design rule\|^all \|corner\|^register\|^wrote" \
	  $(ECO_LAYOUT)/logs/$(2).log || true
endef

# Run one stage script in openroad on the ECO's layout
define eco_open_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: $(2)"
	@$(ECO_ENV) $(3) /usr/bin/time -f "$(2) %e s" -a -o $(ECO_LAYOUT)/logs/times.txt \
	  $(OPENROAD) -no_splash -threads $(ROUTE_THREADS) -exit $(1) \
	  > $(ECO_LAYOUT)/logs/$(2).log 2>&1 || { tail -n 40 $(ECO_LAYOUT)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW\|^wrote\|corner\|: worst" $(ECO_LAYOUT)/logs/$(2).log || true
endef

# Copy the frozen sources and apply the patches, then synthesize the patched RTL with the 1.0 script
# The copy is written only where content changed, so synthesis follows the copied RTL, not the patches' dates.
$(ECO_LIST) $(ECO_RTL) &: scripts/eco_source.py $(ECO_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))

eco-source: $(ECO_LIST)

$(ECO_SYNTH): tools/synth.tcl $(ECO_LIST) $(ECO_RTL) $(SYNTH_CONSTRAINTS) scripts/count_cells.py
	@mkdir -p $(ECO_DIR)/synth
	BUILD=$(ECO_DIR) gatesyn --run-record $(ECO_DIR)/synth/synth.run.json tools/synth.tcl $(ECO_LIST) \
	  > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; rm -f $@; exit 1; }
	@grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-9]\])' $(ECO_DIR)/synth/synth.log || true
	@! grep -q '\[SDC-' $(ECO_DIR)/synth/synth.log || { echo "constraints not read cleanly"; rm -f $@; exit 1; }
	python3 scripts/count_cells.py $@ > $(ECO_DIR)/synth/cells.txt; status=$$?; cat $(ECO_DIR)/synth/cells.txt; \
	  [ $$status -eq 0 ] || { rm -f $@; exit $$status; }

eco-synth: $(ECO_SYNTH)

# Patch the routed 1.0 database: new registers and gates, scan, clocks
$(ECO_LAYOUT)/1_patched.odb $(ECO_LAYOUT)/scan_chains.txt &: eco/patch.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/12_final.odb \
  $(ROUTE_DIR)/scan_chains.txt $(ECO_SYNTH)
	$(call eco_stage,eco/patch.tcl,patch,ECO_START=$(ROUTE_DIR)/12_final.odb ECO_NETLIST=$(ECO_SYNTH) \
	  ECO_CHAINS=$(ROUTE_DIR)/scan_chains.txt)

# Repair setup and hold with every 1.0 cell fixed
$(ECO_LAYOUT)/2_repaired.odb: eco/repair.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/1_patched.odb
	$(call eco_stage,eco/repair.tcl,repair)

# Route the touched nets and fill the sites left free
$(ECO_LAYOUT)/3_routed.odb: eco/route.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/2_repaired.odb
	$(call eco_stage,eco/route.tcl,route)

# Check and write the final design with the 1.0 final stage
$(ECO_LAYOUT)/12_final.odb $(ECO_FINAL_DEF) $(ECO_NETLIST) &: flow/final.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/3_routed.odb
	$(call eco_stage,flow/final.tcl,final,FINAL_FROM=3_routed)

$(ECO_LAYOUT)/ccm_final.spef: $(ECO_FINAL_DEF) flow/extract.tcl $(ROUTE_COMMON)
	$(call eco_open_stage,flow/extract.tcl,extract,EXTRACT_DEF=$< EXTRACT_SPEF=$@)

$(ECO_LAYOUT)/reports/final_func_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/12_final.odb \
  $(ECO_LAYOUT)/ccm_final.spef
	$(call eco_open_stage,flow/final_timing.tcl,final_func_$*,FINAL_CORNER=$* FINAL_MODE=func)

$(ECO_LAYOUT)/reports/final_shift_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/12_final.odb \
  $(ECO_LAYOUT)/ccm_final.spef
	$(call eco_open_stage,flow/final_timing.tcl,final_shift_$*,FINAL_CORNER=$* FINAL_MODE=shift)

ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_LAYOUT)/reports/final_$(mode)_$(corner)_hold.rpt))

$(ECO_GDS): scripts/merge_gds.py $(ECO_FINAL_DEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FINAL_DEF) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm --out $@ > $(ECO_LAYOUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/merge_gds.log; rm -f $@; exit 1; }
	@grep -v "^Warning" $(ECO_LAYOUT)/logs/merge_gds.log

# Report the worst paths through the ECO's cells, in one mode and corner a session
$(ECO_LAYOUT)/reports/eco_%_paths.rpt: eco/eco_paths.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/12_final.odb $(ECO_LAYOUT)/ccm_final.spef
	$(call eco_open_stage,eco/eco_paths.tcl,paths_$*,FINAL_MODE=$(word 1,$(subst _, ,$*)) FINAL_CORNER=$(word 2,$(subst _, ,$*)))

eco-paths: $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_LAYOUT)/reports/eco_$(mode)_$(corner)_paths.rpt))

eco-layout: $(ECO_LAYOUT)/3_routed.odb

eco-final: $(ECO_LAYOUT)/12_final.odb $(ECO_TIMING) $(ECO_GDS)

# Prove the ECO's final netlist equal to the patched RTL
eco-equivalence: $(ECO_NETLIST) $(ECO_LIST)
	BUILD=$(BUILD) python3 tools/eqcheck/run_eqcheck.py $(ECO_NETLIST) --name eco_final --rtl-list $(ECO_LIST) \
	  --budget $(EQCHECK_BUDGET_S)

# Draw the ECO's routed layout with the ECO's cells marked
$(ECO_LAYOUT)/ccm_eco.png: scripts/draw_layout.py $(ECO_FINAL_DEF)
	$(PYTHON) scripts/draw_layout.py --def $(ECO_FINAL_DEF) $(addprefix --lef ,$(GDS_LEFS)) --bands 8 --width 840 \
	  --mark 'eco_clip_*' --mark 'u_csr.clip_level*' --mark 'u_matrix.white_level*' \
	  --out $@ > $(ECO_LAYOUT)/logs/route_picture.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/route_picture.log; exit 1; }
	@cat $(ECO_LAYOUT)/logs/route_picture.log
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; exit 1; }

eco-picture: $(ECO_LAYOUT)/ccm_eco.png

# Run the project's own target scripts on the ECO
# Each writes its own PASS or FAIL; the step fails when any of them does.
eco-checks: $(ECO_FINAL_DEF) $(ECO_NETLIST) $(ECO_LIST)
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --floorplan-def $(ROUTE_DIR)/1_floorplan.def \
	  --settings flow/settings.tcl --chains $(ECO_LAYOUT)/scan_chains.txt || status=1; \
	$(PYTHON) scripts/check_m7_bands.py --def $(ECO_FINAL_DEF) --lef $(TECH_LEF) --bands 8 || status=1; \
	$(PYTHON) scripts/count_cells.py $(ECO_NETLIST) || status=1; \
	$(ECO_ENV) $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit eco/fanout.tcl > $(ECO_LAYOUT)/logs/fanout.log 2>&1; \
	  fanout=$$?; grep "^register fanout" $(ECO_LAYOUT)/logs/fanout.log || fanout=1; [ $$fanout -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory reset-sim-rtl CHECKS_LIST=$(ECO_LIST) RESET_NAME=eco_rtl || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist RESET_NETLIST=$(ECO_NETLIST) RESET_NETLIST_NAME=eco_final || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAIN_FILE=$(ECO_LAYOUT)/scan_chains.txt \
	  SCAN_NAME=eco_final || status=1; \
	exit $$status

# Sign off the ECO on this build folder, then run the project's own scripts on it
eco-signoff: $(ECO_GDS) $(ECO_TIMING) eco-views
	signoff run signoff/ccm_eco.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(BUILD)/signoff-eco.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff-eco.log; \
	  $(PYTHON) scripts/check_ir.py $(ECO_SIGNOFF_OUT); ir=$$?; \
	  $(MAKE) --no-print-directory eco-checks; own=$$?; \
	  [ $$status -eq 0 ] && [ $$ir -eq 0 ] && [ $$own -eq 0 ]
