# Release 1.2: the power patches on the 1.1 copy (ccm-lp) and on the ccm5 copy (ccm5-lp), each laid out anew
# by the 1.0 flow on its predecessor's die, in a build folder of its own

# Include after tools/ccm5.mk, whose patch list the five-lane copy starts from
ifndef CCM5_PATCHES
$(error tools/lp.mk needs CCM5_PATCHES: include it after tools/ccm5.mk)
endif

# The measures kept, in the order of the plan, the read reuse that was added to it, and the settle mark that keeps the
# AXI4-Lite handshakes low until the control registers have taken their reset; a trial names its own list with
# LP_MEASURES. lp/lane_gate.patch, the gates above the lanes' stage gates, cost more in the clock tree than they
# saved and is left out. The specification's patch follows, one for each predecessor, since the two differ.
LP_MEASURES ?= lp/macro_gate.patch lp/lane_pairs.patch lp/read_reuse.patch lp/axi_settle.patch

# The settle mark's multicycle, read after the functional constraints by every release 1.2 level
LP_SDC := constraints/ccm_settle.sdc

# The register port acts on a transfer only while its valids are high at the handshake edge, in both release 1.2
# levels, after their specification's patch. The valids' multicycle into clk registers follows the settle mark's.
LP_VALIDS_PATCH := lp/axi_valids.patch
LP_VALIDS_SETTINGS := FUNC_SDC_EXTRA="$(LP_SDC) constraints/ccm_valids.sdc"

# The register port's loads, shared out again after the valids' change: the read target is registered twice, one
# copy for each half of the read data, and CLIP takes the view's reset copy in place of the port's (run record
# "Transfers withdrawn by a control reset")
LP_PORT_FANOUT_PATCH := lp/port_fanout.patch

# The release 1.2 sources from which the speed grade ccm8k was derived, before the valids' change
CCM8K_BASE_PATCHES := $(ECO_PATCHES) $(LP_MEASURES) lp/spec.patch

# Define the targets of one release 1.2 level
# 1: level, 2: variable prefix, 3: patches under the power set, 4: cell name, 5: die width and height,
# 6: sign-off configuration, 7: committed views folder, 8: the predecessor's committed abstract,
# 9: the specification's patch and any later ones, 10: settings of the level's own for synthesis, layout and views
define lp_level
$(2)_BUILD := $$(BUILD)/$(1)
$(2)_SRC := $$($(2)_BUILD)/src
$(2)_PATCHES := $(3) $$(LP_MEASURES) $(9)
$(2)_LIST := $$($(2)_SRC)/rtl/ccm_root.f
$(2)_RTL := $$(addprefix $$($(2)_SRC)/,$$(shell cat rtl/ccm.f 2>/dev/null))
$(2)_LAYOUT := $$($(2)_BUILD)/layout
$(2)_VIEW_DIR := $$($(2)_LAYOUT)/views
$(2)_HANDOFF_DIR := $$(BUILD)/handoff-$(1)
$(2)_COMMITTED_VIEWS := $(7)/$(4).lef $(7)/$(4)_ss.lib $(7)/$(4)_ff.lib
$(2)_VIEWS := $$(addprefix $$($(2)_VIEW_DIR)/,$(4).lef $(4).v $(4)_func.sdc $(4)_shift.sdc $(4)_ss.lib $(4)_ff.lib \
  $(4)_ss.spef $(4)_ff.spef)
$(2)_VIEW_ENV := BUILD=$$($(2)_BUILD) LAYOUT_DIR=$$($(2)_LAYOUT) ROUTE_THREADS=$$(ROUTE_THREADS) VIEW_CELL=$(4) \
  VIEW_TARGET=$(1)-views FUNC_SDC_EXTRA=$$(LP_SDC) $(10)
$(2)_MAKE := $$(MAKE) --no-print-directory BUILD=$$($(2)_BUILD) SYNTH_LIST=$$($(2)_LIST) CHECKS_LIST=$$($(2)_LIST) \
  SIGNOFF_CONFIG=$(6) LAYOUT_OUTLINE="$(5)" FUNC_SDC_EXTRA=$$(LP_SDC) $(10)

.PHONY: $(1)-source $(1)-synth $(1)-layout $(1)-final $(1)-gds $(1)-views $(1)-ci $(1)-early $(1)-signoff $(1)-fanout \
  $(1)-equivalence $(1)-handoff $(1)-abstract-check $(1)-views-update $(1)-port-timing $(1)-picture

# Copy the frozen sources and apply the predecessor's patches and the power set, writing only changed files
$$($(2)_LIST) $$($(2)_RTL) &: scripts/eco_source.py $$($(2)_PATCHES) $$(ECO_SOURCES)
	$$(PYTHON) scripts/eco_source.py --dest $$($(2)_SRC) $$(addprefix --patch ,$$($(2)_PATCHES))

$(1)-source: $$($(2)_LIST)

$(1)-synth: $(1)-source
	$$($(2)_MAKE) synth

$(1)-layout: $(1)-synth
	$$($(2)_MAKE) layout

$(1)-final: $(1)-synth
	$$($(2)_MAKE) final gds route-checks

$(1)-gds: $(1)-synth
	$$($(2)_MAKE) gds

# Prove the synthesized, placed and final netlists equal to the patched RTL
$(1)-equivalence: $(1)-synth
	$$($(2)_MAKE) equivalence
	$$($(2)_MAKE) eqcheck NETLIST=$$($(2)_LAYOUT)/ccm_final.v

# Judge the lock, the design description, the testbench, its mutants and its coverage
$(1)-ci: $(1)-source
	signoff run $(6) --only lock,design,bench,mutants,coverage -j $$(SIGNOFF_JOBS) --out $$(BUILD)/signoff-$(1)-ci

# Judge the constraints on the synthesized netlist, before any layout
$(1)-early: $(1)-synth
	signoff run $(6) --early $$($(2)_BUILD)/synth/ccm.v -j $$(SIGNOFF_JOBS) --out $$(BUILD)/signoff-$(1)-early

# The slow session writes the abstract and copies the constraints; the fast one follows it
$$($(2)_VIEW_DIR)/$(4)_ss.lib $$($(2)_VIEW_DIR)/$(4)_ss.spef $$($(2)_VIEW_DIR)/$(4).lef $$($(2)_VIEW_DIR)/$(4).v \
  $$($(2)_VIEW_DIR)/$(4)_func.sdc $$($(2)_VIEW_DIR)/$(4)_shift.sdc &: eco/views.tcl $$(ROUTE_COMMON) \
  $$($(2)_LAYOUT)/12_final.odb $$($(2)_LAYOUT)/ccm_final.v $$($(2)_LAYOUT)/ccm_final.spef \
  $$($(2)_LAYOUT)/reports/final_func_slow_hold.rpt $$($(2)_LAYOUT)/reports/final_shift_slow_hold.rpt
	$$(call lp_views_session,$(2),slow)

$$($(2)_VIEW_DIR)/$(4)_ff.lib $$($(2)_VIEW_DIR)/$(4)_ff.spef &: eco/views.tcl $$(ROUTE_COMMON) \
  $$($(2)_LAYOUT)/12_final.odb $$($(2)_LAYOUT)/ccm_final.spef | $$($(2)_VIEW_DIR)/$(4)_ss.lib
	$$(call lp_views_session,$(2),fast)

$(1)-views: $(1)-final
	$$(MAKE) --no-print-directory $$($(2)_VIEWS)

# Stream the hand-off GDS with the block's cell name
$$($(2)_LAYOUT)/$(4)_handoff.gds: scripts/merge_gds.py $$($(2)_LAYOUT)/ccm_final.def
	$$(PYTHON_EXE) scripts/merge_gds.py --def $$($(2)_LAYOUT)/ccm_final.def --lyt $$(PLATFORM)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(GDS_LEFS)) $$(addprefix --gds ,$$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top $(4) --out $$@ > $$($(2)_LAYOUT)/logs/merge_gds_handoff.log 2>&1 \
	  || { tail -n 20 $$($(2)_LAYOUT)/logs/merge_gds_handoff.log; rm -f $$@; exit 1; }
	@grep -v "^Warning" $$($(2)_LAYOUT)/logs/merge_gds_handoff.log

# Hold the abstract to its obstructions and to the predecessor's, and the hand-off GDS to the signed-off one
# The implant layers' obstructions follow where the LVT and SLVT cells stand, so a new layout changes them: the
# byte comparison shows how many lines differ, and the outline, pins and metal obstructions must be equal.
$(1)-abstract-check: $(1)-gds $$($(2)_VIEW_DIR)/$(4).lef $$($(2)_LAYOUT)/$(4)_handoff.gds
	status=0; \
	$$(PYTHON) scripts/check_abstract.py --lef $$($(2)_VIEW_DIR)/$(4).lef --def $$($(2)_LAYOUT)/ccm_final.def \
	  --tech-lef $$(TECH_LEF) --bands 8 --cell $(4) || status=1; \
	cmp -s $(8) $$($(2)_VIEW_DIR)/$(4).lef && echo "$(1) abstract: equal byte for byte to $(8)" || \
	  echo "$(1) abstract: $$$$(diff $(8) $$($(2)_VIEW_DIR)/$(4).lef | grep -c '^[<>]') lines differ from $(8)"; \
	$$(PYTHON) scripts/compare_lef.py $(8) $$($(2)_VIEW_DIR)/$(4).lef --obstructions M1 M2 M3 M4 M5 M6 M7 M8 --renamed $(4) \
	  || status=1; \
	$$(PYTHON_EXE) scripts/compare_gds.py $$($(2)_LAYOUT)/ccm.gds ccm $$($(2)_LAYOUT)/$(4)_handoff.gds $(4) || status=1; \
	exit $$$$status

# Gather the GDS and views in one folder, with a list of the files and the run that made them
$(1)-handoff: $(1)-views $(1)-abstract-check
	rm -rf $$($(2)_HANDOFF_DIR)
	mkdir -p $$($(2)_HANDOFF_DIR)
	cp $$($(2)_LAYOUT)/$(4)_handoff.gds $$($(2)_HANDOFF_DIR)/$(4).gds
	cp $$($(2)_VIEWS) $$($(2)_HANDOFF_DIR)/
	$$(PYTHON) scripts/handoff_manifest.py --folder $$($(2)_HANDOFF_DIR) --build $$($(2)_BUILD) --release $(1) \
	  --command "make $$(strip $$(MAKECMDGOALS) $$(MAKEOVERRIDES))"

# Copy the built abstract and timing models over the committed ones, once the abstract passes its checks
$(1)-views-update: $(1)-abstract-check $$($(2)_VIEW_DIR)/$(4)_ss.lib $$($(2)_VIEW_DIR)/$(4)_ff.lib
	mkdir -p $(7)
	cp $$(addprefix $$($(2)_VIEW_DIR)/,$$(notdir $$($(2)_COMMITTED_VIEWS))) $(7)/

# Tabulate the committed models' timing at every port for the integration notes
$(1)-port-timing:
	$$(PYTHON) scripts/port_timing.py --slow $(7)/$(4)_ss.lib --fast $(7)/$(4)_ff.lib --rtl rtl/ccm.sv \
	  --config $(6) --sdc constraints/ccm_func.sdc --target $(1)-port-timing --out doc/port_timing_$(subst -,_,$(1)).rst

# Count every register's loads in the final layout
$(1)-fanout: $(1)-final
	BUILD=$$($(2)_BUILD) LAYOUT_DIR=$$($(2)_LAYOUT) $$(LAYPNR) -no_splash -threads $$(ROUTE_THREADS) -exit eco/fanout.tcl \
	  > $$($(2)_LAYOUT)/logs/fanout.log 2>&1; \
	  status=$$$$?; grep "^register fanout" $$($(2)_LAYOUT)/logs/fanout.log || status=1; exit $$$$status

# Build to GDS and views, sign off with the project's own scripts, count the register fanout, and count the macros'
# clock pulses and reads on the final netlist
$(1)-signoff: $(1)-views
	status=0; \
	$$($(2)_MAKE) signoff-ccm || status=1; \
	$$(MAKE) --no-print-directory $(1)-fanout || status=1; \
	$$(MAKE) --no-print-directory $(1)-macro-counts-final || status=1; \
	exit $$$$status

# Draw the routed layout and the placed one
$(1)-picture: $(1)-final
	$$($(2)_MAKE) route-picture layout-picture congestion-picture unit-picture
endef

# Write one corner's views with the 1.1 abstract's script
# 1: variable prefix, 2: corner
define lp_views_session
	@mkdir -p $($(1)_LAYOUT)/logs
	@echo "$(1): views_$(2)"
	@$($(1)_VIEW_ENV) VIEW_CORNER=$(2) /usr/bin/time -f "views_$(2) %e s" -a -o $($(1)_LAYOUT)/logs/times.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit eco/views.tcl \
	  > $($(1)_LAYOUT)/logs/views_$(2).log 2>&1 || { tail -n 40 $($(1)_LAYOUT)/logs/views_$(2).log; exit 1; }
	@grep -h "^FLOW\|^wrote\|^dropped\|^obstructions" $($(1)_LAYOUT)/logs/views_$(2).log || true
endef

$(eval $(call lp_level,ccm-lp,CCM_LP,$(ECO_PATCHES),ccm,223.680 159.840,signoff/ccm_lp.toml,views/1.2,views/1.1/ccm.lef,lp/spec.patch $(LP_VALIDS_PATCH) $(LP_PORT_FANOUT_PATCH),$(LP_VALIDS_SETTINGS)))
$(eval $(call lp_level,ccm5-lp,CCM5_LP,$(CCM5_PATCHES),ccm5,211.776 151.200,signoff/ccm5_lp.toml,views/1.2,views/ccm5/ccm5.lef,lp/spec_ccm5.patch $(LP_VALIDS_PATCH) $(LP_PORT_FANOUT_PATCH),$(LP_VALIDS_SETTINGS)))

# Measure power over the streaming window alone, from the workload's own activity in that window
# A configuration beside the output folder takes the level's own and adds the window, so that the level's own power
# figure stays the whole run's. STREAM_BUILD names the build folder that the level's configuration reads. The window's
# ends are TOML values, a time in ns or the name of a figure that the run prints: STREAM_FROM=0
# STREAM_TO='"stream_begin_ns"' gives the grid load before the stream.
STREAM_CONFIG ?= signoff/ccm_lp.toml
STREAM_BUILD ?= $(BUILD)/ccm-lp
STREAM_OUT ?= $(BUILD)/stream-power
STREAM_FROM ?= "stream_begin_ns"
STREAM_TO ?= "stream_end_ns"
.PHONY: stream-power
stream-power:
	@mkdir -p $(dir $(STREAM_OUT))
	printf 'include = "%s"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' $(STREAM_CONFIG) '$(STREAM_FROM)' '$(STREAM_TO)' \
	  > $(STREAM_OUT).toml
	signoff run $(STREAM_OUT).toml --only power -D build=$(STREAM_BUILD) -j $(SIGNOFF_JOBS) --out $(STREAM_OUT) \
	  > $(STREAM_OUT).log 2>&1; status=$$?; grep -h "power\|SIGNOFF" $(STREAM_OUT).log; exit $$status
