# Release 1.1 hand-off views, abstract checks and hand-off set

# Include after tools/route.mk and tools/eco.mk, whose variables name the rules' files as they are read
ifndef ECO_LAYOUT
$(error tools/eco_handoff.mk needs ECO_LAYOUT: include it after tools/eco.mk)
endif

ECO_VIEW_DIR := $(ECO_LAYOUT)/views
ECO_VIEWS := $(addprefix $(ECO_VIEW_DIR)/,ccm.lef ccm.v ccm_func.sdc ccm_shift.sdc ccm_ss.lib ccm_ff.lib ccm_ss.spef \
  ccm_ff.spef)
ECO_VIEW_ENV := BUILD=$(BUILD) LAYOUT_DIR=$(ECO_LAYOUT) ROUTE_THREADS=$(ROUTE_THREADS)
ECO_HANDOFF_DIR := $(BUILD)/handoff-1.1
ECO_COMMITTED_VIEWS := views/1.1/ccm.lef views/1.1/ccm_ss.lib views/1.1/ccm_ff.lib

.PHONY: eco-views eco-abstract-check eco-handoff eco-views-update eco-port-timing

# Write one corner's views of the ECO in laypnr, log it and record its wall time
define eco_views_session
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: views_$(1)"
	@$(ECO_VIEW_ENV) VIEW_CORNER=$(1) /usr/bin/time -f "views_$(1) %e s" -a -o $(ECO_LAYOUT)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit eco/views.tcl \
	  > $(ECO_LAYOUT)/logs/views_$(1).log 2>&1 || { tail -n 40 $(ECO_LAYOUT)/logs/views_$(1).log; exit 1; }
	@grep -h "^FLOW\|^wrote\|^dropped\|^obstructions" $(ECO_LAYOUT)/logs/views_$(1).log || true
endef

# The slow session writes the abstract and copies the constraints that the slow final timing wrote
$(ECO_VIEW_DIR)/ccm_ss.lib $(ECO_VIEW_DIR)/ccm_ss.spef $(ECO_VIEW_DIR)/ccm.lef $(ECO_VIEW_DIR)/ccm.v \
  $(ECO_VIEW_DIR)/ccm_func.sdc $(ECO_VIEW_DIR)/ccm_shift.sdc &: eco/views.tcl $(ROUTE_COMMON) \
  $(ECO_LAYOUT)/12_final.odb $(ECO_LAYOUT)/ccm_final.v $(ECO_LAYOUT)/ccm_final.spef \
  $(ECO_LAYOUT)/reports/final_func_slow_hold.rpt $(ECO_LAYOUT)/reports/final_shift_slow_hold.rpt
	$(call eco_views_session,slow)

# The fast session follows the slow one, so that the two never load the database side by side
$(ECO_VIEW_DIR)/ccm_ff.lib $(ECO_VIEW_DIR)/ccm_ff.spef &: eco/views.tcl $(ROUTE_COMMON) $(ECO_LAYOUT)/12_final.odb \
  $(ECO_LAYOUT)/ccm_final.spef | $(ECO_VIEW_DIR)/ccm_ss.lib
	$(call eco_views_session,fast)

eco-views: $(ECO_VIEWS)

# Hold the 1.1 abstract to its obstructions, and its outline and pins to the released 1.0 abstract
eco-abstract-check: $(ECO_VIEW_DIR)/ccm.lef $(ECO_LAYOUT)/ccm_final.def
	status=0; \
	$(PYTHON) scripts/check_abstract.py --lef $(ECO_VIEW_DIR)/ccm.lef --def $(ECO_LAYOUT)/ccm_final.def \
	  --tech-lef $(TECH_LEF) --bands 8 || status=1; \
	$(PYTHON) scripts/compare_lef.py views/ccm.lef $(ECO_VIEW_DIR)/ccm.lef || status=1; \
	exit $$status

# Gather the ECO's GDS and views in one folder, with a list of the files and the run that made them
eco-handoff: $(ECO_LAYOUT)/ccm.gds $(ECO_VIEWS) eco-abstract-check
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_LAYOUT)/ccm.gds $(ECO_VIEWS) $(ECO_HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(ECO_HANDOFF_DIR) --build $(BUILD) --release 1.1 \
	  --command "make $(strip $(MAKECMDGOALS) $(MAKEOVERRIDES))"

# Copy the built 1.1 abstract and timing models over the committed ones, once the abstract passes its checks
eco-views-update: $(addprefix $(ECO_VIEW_DIR)/,$(notdir $(ECO_COMMITTED_VIEWS))) eco-abstract-check
	mkdir -p views/1.1
	cp $(addprefix $(ECO_VIEW_DIR)/,$(notdir $(ECO_COMMITTED_VIEWS))) views/1.1/

# Tabulate the committed 1.1 models' timing at every port for the integration notes
eco-port-timing:
	$(PYTHON) scripts/port_timing.py --slow views/1.1/ccm_ss.lib --fast views/1.1/ccm_ff.lib --rtl rtl/ccm.sv \
	  --config signoff/ccm_eco.toml --sdc constraints/ccm_func.sdc --target eco-port-timing --out doc/port_timing_1_1.rst
