# Derivative ccm5: the five-lane copy of release 1.1, built by the 1.0 flow in a build folder of its own

# Include after tools/eco.mk, whose patches and source list the copy shares
ifndef ECO_PATCHES
$(error tools/ccm5.mk needs ECO_PATCHES: include it after tools/eco.mk)
endif

CCM5_BUILD := $(BUILD)/ccm5
CCM5_SRC := $(CCM5_BUILD)/src
# A trial run adds its own patches after the derivative's with CCM5_EXTRA_PATCHES
CCM5_EXTRA_PATCHES ?=
CCM5_PATCHES := $(ECO_PATCHES) ccm5/lanes.patch ccm5/fanout.patch ccm5/spec.patch $(CCM5_EXTRA_PATCHES)
CCM5_LIST := $(CCM5_SRC)/rtl/ccm_root.f
CCM5_RTL := $(addprefix $(CCM5_SRC)/,$(shell cat rtl/ccm.f 2>/dev/null))
CCM5_LAYOUT := $(CCM5_BUILD)/layout
CCM5_VIEW_DIR := $(CCM5_LAYOUT)/views
CCM5_HANDOFF_DIR := $(BUILD)/handoff-ccm5
CCM5_COMMITTED_VIEWS := views/ccm5/ccm5.lef views/ccm5/ccm5_ss.lib views/ccm5/ccm5_ff.lib
CCM5_VIEWS := $(addprefix $(CCM5_VIEW_DIR)/,ccm5.lef ccm5.v ccm5_func.sdc ccm5_shift.sdc ccm5_ss.lib ccm5_ff.lib \
  ccm5_ss.spef ccm5_ff.spef)
CCM5_VIEW_ENV := BUILD=$(CCM5_BUILD) LAYOUT_DIR=$(CCM5_LAYOUT) ROUTE_THREADS=$(ROUTE_THREADS) VIEW_CELL=ccm5 \
  VIEW_TARGET=ccm5-views

# Every stage of the 1.0 flow, run with the derivative's copy and build folder
CCM5_MAKE := $(MAKE) --no-print-directory BUILD=$(CCM5_BUILD) SYNTH_LIST=$(CCM5_LIST) CHECKS_LIST=$(CCM5_LIST) \
  SIGNOFF_CONFIG=signoff/ccm5.toml

.PHONY: ccm5-source ccm5-synth ccm5-layout ccm5-cts ccm5-final ccm5-gds ccm5-views ccm5-checks ccm5-ci ccm5-signoff ccm5-fanout \
  ccm5-equivalence ccm5-handoff ccm5-abstract-check ccm5-views-update ccm5-port-timing ccm5-picture

# Copy the frozen sources and apply the 1.1 patches and the derivative's own
# Only files whose content changed are written, so a document edit leaves synthesis and layout as they are.
$(CCM5_LIST) $(CCM5_RTL) &: scripts/eco_source.py $(CCM5_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(CCM5_SRC) $(addprefix --patch ,$(CCM5_PATCHES))

ccm5-source: $(CCM5_LIST)

ccm5-synth: ccm5-source
	$(CCM5_MAKE) synth

ccm5-layout: ccm5-synth
	$(CCM5_MAKE) layout

ccm5-cts: ccm5-synth
	$(CCM5_MAKE) layout-cts cts-check clock-report

ccm5-final: ccm5-synth
	$(CCM5_MAKE) final gds route-checks

ccm5-gds: ccm5-synth
	$(CCM5_MAKE) gds

# Prove the derivative's placed and final netlists equal to its RTL
ccm5-equivalence: ccm5-synth
	$(CCM5_MAKE) equivalence
	$(CCM5_MAKE) eqcheck NETLIST=$(CCM5_LAYOUT)/ccm_final.v

# Judge the lock, the design description, the testbench, its mutants and its coverage at five lanes
ccm5-ci: ccm5-source
	signoff run signoff/ccm5.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff-ccm5-ci

# Write one corner's views with the 1.1 abstract's script, the cell named ccm5
define ccm5_views_session
	@mkdir -p $(CCM5_LAYOUT)/logs
	@echo "ccm5: views_$(1)"
	@$(CCM5_VIEW_ENV) VIEW_CORNER=$(1) /usr/bin/time -f "views_$(1) %e s" -a -o $(CCM5_LAYOUT)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit eco/views.tcl \
	  > $(CCM5_LAYOUT)/logs/views_$(1).log 2>&1 || { tail -n 40 $(CCM5_LAYOUT)/logs/views_$(1).log; exit 1; }
	@grep -h "^FLOW\|^wrote\|^dropped\|^obstructions" $(CCM5_LAYOUT)/logs/views_$(1).log || true
endef

$(CCM5_VIEW_DIR)/ccm5_ss.lib $(CCM5_VIEW_DIR)/ccm5_ss.spef $(CCM5_VIEW_DIR)/ccm5.lef $(CCM5_VIEW_DIR)/ccm5.v \
  $(CCM5_VIEW_DIR)/ccm5_func.sdc $(CCM5_VIEW_DIR)/ccm5_shift.sdc &: eco/views.tcl $(ROUTE_COMMON) \
  $(CCM5_LAYOUT)/12_final.odb $(CCM5_LAYOUT)/ccm_final.v $(CCM5_LAYOUT)/ccm_final.spef \
  $(CCM5_LAYOUT)/reports/final_func_slow_hold.rpt $(CCM5_LAYOUT)/reports/final_shift_slow_hold.rpt
	$(call ccm5_views_session,slow)

$(CCM5_VIEW_DIR)/ccm5_ff.lib $(CCM5_VIEW_DIR)/ccm5_ff.spef &: eco/views.tcl $(ROUTE_COMMON) $(CCM5_LAYOUT)/12_final.odb \
  $(CCM5_LAYOUT)/ccm_final.spef | $(CCM5_VIEW_DIR)/ccm5_ss.lib
	$(call ccm5_views_session,fast)

ccm5-views: ccm5-final
	$(MAKE) --no-print-directory $(CCM5_VIEWS)

# Stream the hand-off GDS with the top cell ccm5, and compare its geometry with the signed-off one
$(CCM5_LAYOUT)/ccm5.gds: scripts/merge_gds.py $(CCM5_LAYOUT)/ccm_final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(CCM5_LAYOUT)/ccm_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm5 --out $@ > $(CCM5_LAYOUT)/logs/merge_gds_ccm5.log 2>&1 \
	  || { tail -n 20 $(CCM5_LAYOUT)/logs/merge_gds_ccm5.log; rm -f $@; exit 1; }
	@grep -v "^Warning" $(CCM5_LAYOUT)/logs/merge_gds_ccm5.log

# Hold the abstract to its obstructions, and the hand-off GDS to the signed-off geometry
ccm5-abstract-check: ccm5-gds $(CCM5_VIEW_DIR)/ccm5.lef $(CCM5_LAYOUT)/ccm5.gds
	status=0; \
	$(PYTHON) scripts/check_abstract.py --lef $(CCM5_VIEW_DIR)/ccm5.lef --def $(CCM5_LAYOUT)/ccm_final.def \
	  --tech-lef $(TECH_LEF) --bands 8 --cell ccm5 || status=1; \
	$(PYTHON_EXE) scripts/compare_gds.py $(CCM5_LAYOUT)/ccm.gds ccm $(CCM5_LAYOUT)/ccm5.gds ccm5 || status=1; \
	exit $$status

# Gather the derivative's GDS and views in one folder, with a list of the files and the run that made them
ccm5-handoff: ccm5-views ccm5-abstract-check
	rm -rf $(CCM5_HANDOFF_DIR)
	mkdir -p $(CCM5_HANDOFF_DIR)
	cp $(CCM5_LAYOUT)/ccm5.gds $(CCM5_VIEWS) $(CCM5_HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(CCM5_HANDOFF_DIR) --build $(CCM5_BUILD) --release ccm5 \
	  --command "make $(strip $(MAKECMDGOALS) $(MAKEOVERRIDES))"

# Copy the built abstract and timing models over the committed ones, once the abstract passes its checks
ccm5-views-update: ccm5-abstract-check
	mkdir -p views/ccm5
	cp $(addprefix $(CCM5_VIEW_DIR)/,$(notdir $(CCM5_COMMITTED_VIEWS))) views/ccm5/

# Tabulate the committed ccm5 models' timing at every port for the integration notes
ccm5-port-timing:
	$(PYTHON) scripts/port_timing.py --slow views/ccm5/ccm5_ss.lib --fast views/ccm5/ccm5_ff.lib --rtl rtl/ccm.sv \
	  --config signoff/ccm5.toml --sdc constraints/ccm_func.sdc --target ccm5-port-timing --out doc/port_timing_ccm5.rst

# Count every register's loads in the final layout, with the script that judges the ECO's
ccm5-fanout: ccm5-final
	BUILD=$(CCM5_BUILD) LAYOUT_DIR=$(CCM5_LAYOUT) $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit eco/fanout.tcl \
	  > $(CCM5_LAYOUT)/logs/fanout.log 2>&1; \
	  status=$$?; grep "^register fanout" $(CCM5_LAYOUT)/logs/fanout.log || status=1; exit $$status

# Run the project's own target scripts on the derivative
# Each writes its own PASS or FAIL; the step fails when any of them does.
ccm5-checks: ccm5-final
	status=0; \
	$(CCM5_MAKE) own-checks || status=1; \
	$(MAKE) --no-print-directory ccm5-fanout || status=1; \
	exit $$status

# Build the derivative to GDS and views, sign it off with the project's own scripts, and count the register fanout
ccm5-signoff: ccm5-views
	status=0; \
	$(CCM5_MAKE) signoff-ccm || status=1; \
	$(MAKE) --no-print-directory ccm5-fanout || status=1; \
	exit $$status

# Draw the routed layout and the placed one
ccm5-picture: ccm5-final
	$(CCM5_MAKE) route-picture layout-picture congestion-picture unit-picture
