# Routing, GDS and hand-off views

BUILD ?= build
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF_JOBS ?= 4
ROUTE_THREADS := 8
ROUTE_FROM ?= 8_cts
ROUTE_DIR := $(BUILD)/layout
VIEW_DIR := $(ROUTE_DIR)/views
FINAL_DEF := $(ROUTE_DIR)/ccm_final.def
FINAL_GDS := $(ROUTE_DIR)/ccm.gds
SIGNOFF_OUT ?= $(BUILD)/signoff-full
SIGNOFF_CONFIG ?= signoff/ccm.toml
ROUTE_COMMON := flow/settings.tcl flow/common.tcl
ROUTE_ENV := BUILD=$(BUILD) LAYOUT_DIR=$(ROUTE_DIR) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_FROM=$(ROUTE_FROM)
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
GDS_LEFS := $(TECH_LEF) $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x128.lef
# The platform ships no layout of fakeram_256x128, so the merge keeps its LEF outline.
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
VIEWS := $(addprefix $(VIEW_DIR)/,ccm.lef ccm.v ccm_func.sdc ccm_shift.sdc ccm_ss.lib ccm_ff.lib ccm_ss.spef ccm_ff.spef)

.PHONY: route eco fill final views gds route-checks own-checks signoff-ccm route-picture

# Run one stage script in the router's tool with the routing threads, log it and record its wall time
define route_stage
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "route: $(2)"
	@$(ROUTE_ENV) $(3) /usr/bin/time -f "$(2) %e s" -a -o $(ROUTE_DIR)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit flow/$(1).tcl \
	  > $(ROUTE_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(ROUTE_DIR)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW\|^saved\|^decaps\|^global route\|^electrical\|^detailed route\|^wiring\|^antenna\|^design rule\|^all \|fillers placed\|corner\|hold ends\|^added\|after the ECO" \
	  $(ROUTE_DIR)/logs/$(2).log || true
endef

# Run one stage script in openroad, for the steps that take the routed DEF as sign-off does
define open_stage
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "route: $(2)"
	@$(ROUTE_ENV) $(3) /usr/bin/time -f "$(2) %e s" -a -o $(ROUTE_DIR)/logs/times.txt \
	  $(OPENROAD) -no_splash -threads $(ROUTE_THREADS) -exit flow/$(1).tcl \
	  > $(ROUTE_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(ROUTE_DIR)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW\|^wrote\|corner" $(ROUTE_DIR)/logs/$(2).log || true
endef

$(ROUTE_DIR)/10_routed.odb $(ROUTE_DIR)/10_routed.def &: flow/route.tcl flow/decap.tcl $(ROUTE_COMMON) \
  $(ROUTE_DIR)/$(ROUTE_FROM).odb
	$(call route_stage,route,route)

# Extract each routed database from its DEF in openroad, the extractor that sign-off runs
# laypnr's own extraction read 8% more capacitance on the same layout, so the ECO and the final timing
# would not predict sign-off.
$(ROUTE_DIR)/%.spef: $(ROUTE_DIR)/%.def flow/extract.tcl $(ROUTE_COMMON)
	$(call open_stage,extract,extract_$*,EXTRACT_DEF=$< EXTRACT_SPEF=$@)

# Mend hold in each mode at each corner, one round a session, the forwarded clock in the first
# Each round reads the wires of the round before, extracted from its DEF.
$(ROUTE_DIR)/10_1_eco.odb $(ROUTE_DIR)/10_1_eco.def &: flow/eco.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/10_routed.odb \
  $(ROUTE_DIR)/10_routed.spef
	$(call route_stage,eco,eco_func_ff,ECO_MODE=func ECO_CORNER=FF ECO_FROM=10_routed ECO_TO=10_1_eco)

$(ROUTE_DIR)/10_2_eco.odb $(ROUTE_DIR)/10_2_eco.def &: flow/eco.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/10_1_eco.odb \
  $(ROUTE_DIR)/10_1_eco.spef
	$(call route_stage,eco,eco_func_ss,ECO_MODE=func ECO_CORNER=SS ECO_FROM=10_1_eco ECO_TO=10_2_eco)

$(ROUTE_DIR)/10_3_eco.odb $(ROUTE_DIR)/10_3_eco.def &: flow/eco.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/10_2_eco.odb \
  $(ROUTE_DIR)/10_2_eco.spef
	$(call route_stage,eco,eco_shift_ss,ECO_MODE=shift ECO_CORNER=SS ECO_FROM=10_2_eco ECO_TO=10_3_eco)

$(ROUTE_DIR)/10_eco.odb $(ROUTE_DIR)/10_eco.def &: flow/eco.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/10_3_eco.odb \
  $(ROUTE_DIR)/10_3_eco.spef
	$(call route_stage,eco,eco_shift_ff,ECO_MODE=shift ECO_CORNER=FF ECO_FROM=10_3_eco ECO_TO=10_eco)

$(ROUTE_DIR)/11_filled.odb: flow/fill.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/10_eco.odb
	$(call route_stage,fill,fill)

$(ROUTE_DIR)/12_final.odb $(FINAL_DEF) $(ROUTE_DIR)/ccm_final.v &: flow/final.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/11_filled.odb
	$(call route_stage,final,final)

# Time each mode at each corner in a session of its own, on the extracted final wires, in sign-off's timer
# laypnr's timer gave inputs timed from a register's clock pin no clock reconvergence credit. The slow sessions
# write each mode's constraints for the views.
$(ROUTE_DIR)/reports/final_func_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/12_final.odb \
  $(ROUTE_DIR)/ccm_final.spef
	$(call open_stage,final_timing,final_func_$*,FINAL_CORNER=$* FINAL_MODE=func)

$(ROUTE_DIR)/reports/final_shift_%_hold.rpt: flow/final_timing.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/12_final.odb \
  $(ROUTE_DIR)/ccm_final.spef
	$(call open_stage,final_timing,final_shift_$*,FINAL_CORNER=$* FINAL_MODE=shift)

FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(ROUTE_DIR)/reports/final_$(mode)_$(corner)_hold.rpt))

# The views take the constraints that the slow sessions wrote
$(VIEW_DIR)/ccm_ss.lib $(VIEW_DIR)/ccm_ss.spef $(VIEW_DIR)/ccm.lef $(VIEW_DIR)/ccm.v $(VIEW_DIR)/ccm_func.sdc \
  $(VIEW_DIR)/ccm_shift.sdc &: flow/views.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/12_final.odb $(ROUTE_DIR)/ccm_final.spef \
  $(ROUTE_DIR)/reports/final_func_slow_hold.rpt $(ROUTE_DIR)/reports/final_shift_slow_hold.rpt
	$(call route_stage,views,views_slow,VIEW_CORNER=slow)

$(VIEW_DIR)/ccm_ff.lib $(VIEW_DIR)/ccm_ff.spef &: flow/views.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/12_final.odb \
  $(ROUTE_DIR)/ccm_final.spef
	$(call route_stage,views,views_fast,VIEW_CORNER=fast)

# Stream the final DEF with the cells' layouts
$(FINAL_GDS): scripts/merge_gds.py $(FINAL_DEF)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm --out $@ > $(ROUTE_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/logs/merge_gds.log; rm -f $@; exit 1; }
	@grep -v "^Warning" $(ROUTE_DIR)/logs/merge_gds.log

route: $(ROUTE_DIR)/10_routed.odb

eco: $(ROUTE_DIR)/10_eco.odb

fill: $(ROUTE_DIR)/11_filled.odb

final: $(ROUTE_DIR)/12_final.odb $(FINAL_TIMING)

views: $(VIEWS)

gds: $(FINAL_GDS)

# Hold the routed block to the reserved M7 bands
route-checks: $(FINAL_DEF)
	$(PYTHON) scripts/check_m7_bands.py --def $(FINAL_DEF) --lef $(TECH_LEF) --bands 8

# Run the project's own target scripts on the routed block
# Each writes its own PASS or FAIL; the step fails when any of them does.
own-checks: $(FINAL_DEF) $(ROUTE_DIR)/ccm_final.v
	status=0; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory cts-check || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory route-checks || status=1; \
	$(PYTHON) scripts/count_cells.py $(ROUTE_DIR)/ccm_final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim-rtl || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist RESET_NETLIST=$(ROUTE_DIR)/ccm_final.v RESET_NETLIST_NAME=final || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ROUTE_DIR)/ccm_final.v SCAN_CHAIN_FILE=$(ROUTE_DIR)/scan_chains.txt || status=1; \
	exit $$status

# Build everything to GDS, run the whole sign-off on this build folder, then the project's own scripts
signoff-ccm: gds views final route-checks
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  > $(BUILD)/signoff-full.log 2>&1; \
	  status=$$?; tail -n 60 $(BUILD)/signoff-full.log; \
	  $(PYTHON) scripts/check_ir.py $(SIGNOFF_OUT); ir=$$?; \
	  $(MAKE) --no-print-directory own-checks; own=$$?; \
	  [ $$status -eq 0 ] && [ $$ir -eq 0 ] && [ $$own -eq 0 ]

# Draw the routed layout from its DEF: macros, cell density, the reserved M7 bands, pins and a faint shade of wiring
# It is drawn at twice the width that the README shows, and holds the same 300 kB limit as the placed picture.
ROUTE_PICTURE := $(ROUTE_DIR)/ccm_routed.png

$(ROUTE_PICTURE): scripts/draw_layout.py $(FINAL_DEF)
	$(PYTHON) scripts/draw_layout.py --def $(FINAL_DEF) $(addprefix --lef ,$(GDS_LEFS)) --bands 8 --width 840 \
	  --out $@ > $(ROUTE_DIR)/logs/route_picture.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/logs/route_picture.log; exit 1; }
	@cat $(ROUTE_DIR)/logs/route_picture.log
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; exit 1; }

route-picture: $(ROUTE_PICTURE)
