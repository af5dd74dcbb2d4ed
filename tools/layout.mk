# Layout stages

BUILD ?= build
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_THREADS := 8
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(BUILD)/synth/ccm.v
LAYOUT_SDC ?= constraints/ccm_func.sdc
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl
LAYOUT_PICTURE := $(LAYOUT_DIR)/ccm_placed.png
LAYOUT_ENV := BUILD=$(BUILD) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC)

.PHONY: layout layout-place layout-cts layout-report cts-check clock-report layout-picture layout-picture-doc floorplan-check layout-clean

# Run one stage script in laypnr, log it and record its wall time
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) /usr/bin/time -f "$(1) %e s" -a -o $(LAYOUT_DIR)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl \
	  > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^FLOW\|^saved\|^wns\|^tns\|^placed utilization\|^electrical\|^Percentage\|registers drive\|^chain\|^scan\|^spare\|^revision\|^clk tree\|^ctl_clk\|^bank\|^moved\|^before\|^after\|^SLVT\|^hold buffers\|fence:\|joined\|^shift" $(LAYOUT_DIR)/logs/$(1).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_macros.odb: flow/macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,macros)

$(LAYOUT_DIR)/3_pins.odb: flow/pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,pins)

$(LAYOUT_DIR)/4_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/5_taps.odb: flow/taps.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_pdn.odb
	$(call layout_stage,taps)

$(LAYOUT_DIR)/6_scan.odb: flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_taps.odb
	$(call layout_stage,scan)

$(LAYOUT_DIR)/7_1_global.odb: flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_scan.odb
	$(call layout_stage,global_place)

# Release 1.3 adds its spare clusters between the first global placement and the stitch
ifeq ($(CCM_SPARES),1)
STITCH_FROM := 7_1_spares
LAYOUT_ENV += STITCH_FROM=$(STITCH_FROM)

$(LAYOUT_DIR)/7_1_spares.odb $(LAYOUT_DIR)/spares.txt &: flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_1_global.odb
	$(call layout_stage,spares)
else
STITCH_FROM := 7_1_global
endif

$(LAYOUT_DIR)/7_2_stitched.odb $(LAYOUT_DIR)/scan_chains.txt &: flow/scan_stitch.tcl $(LAYOUT_COMMON) \
  $(LAYOUT_DIR)/$(STITCH_FROM).odb
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/7_placed.odb: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_2_stitched.odb
	$(call layout_stage,place)

$(LAYOUT_DIR)/8_1_tree.odb: flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_placed.odb
	$(call layout_stage,cts)

$(LAYOUT_DIR)/8_2_shift.odb: flow/cts_shift.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_1_tree.odb constraints/ccm_shift.sdc
	$(call layout_stage,cts_shift)

$(LAYOUT_DIR)/8_cts.odb: flow/cts_repair.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_2_shift.odb
	$(call layout_stage,cts_repair)

$(LAYOUT_DIR)/reports/summary.log: flow/report.tcl flow/fanout.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/7_placed.odb
	$(call layout_stage,report)
	@cp $(LAYOUT_DIR)/logs/report.log $@

layout-place: $(LAYOUT_DIR)/7_placed.odb

layout-report: $(LAYOUT_DIR)/reports/summary.log

layout-cts: $(LAYOUT_DIR)/8_cts.odb

layout: layout-report floorplan-check layout-picture

# Hold the placed design to the floorplan and scan targets
floorplan-check: $(LAYOUT_DIR)/7_placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/7_placed.def \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(LAYOUT_DIR)/scan_chains.txt

# Hold the clocked layout to the same targets, chains included
cts-check: $(LAYOUT_DIR)/8_cts.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/8_cts.def \
	  --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl --chains $(LAYOUT_DIR)/scan_chains.txt

# Measure the clocks at each corner in a session of its own, then judge the figures
$(LAYOUT_DIR)/reports/clock_%.txt: flow/clock_report.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_cts.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: clock_report $*"
	@$(LAYOUT_ENV) CLOCK_CORNER=$* /usr/bin/time -f "clock_report_$* %e s" -a -o $(LAYOUT_DIR)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit flow/clock_report.tcl \
	  > $(LAYOUT_DIR)/logs/clock_report_$*.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/clock_report_$*.log; exit 1; }

clock-report: $(foreach corner,SS FF TT,$(LAYOUT_DIR)/reports/clock_$(corner).txt)
	$(PYTHON) scripts/clock_skew.py --reports $(LAYOUT_DIR)/reports

# Draw the placed layout in openroad from the DEF, since laypnr draws no picture and writes a database openroad can't read
$(LAYOUT_PICTURE): flow/picture.tcl $(LAYOUT_DIR)/7_placed.odb
	PICTURE_DEF=$(LAYOUT_DIR)/7_placed.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; exit 1; }

layout-picture: $(LAYOUT_PICTURE)

layout-picture-doc: $(LAYOUT_PICTURE)
	@mkdir -p doc/img
	cp $< doc/img/ccm_placed.png

layout-clean:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.rpt $(LAYOUT_DIR)/ccm_placed.* $(LAYOUT_DIR)/scan_chains.txt \
	  $(LAYOUT_DIR)/spares.txt $(LAYOUT_DIR)/spares_broken.* $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
