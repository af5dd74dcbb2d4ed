# Release 1.3 of ccm8k: the grade laid out again with spare clusters and revision cells, in a build folder of its own

# Include after tools/ccm8k.mk, whose patches and settings the release takes
ifndef CCM8K_OWN_PATCHES
$(error tools/ccm8k_spare.mk needs CCM8K_OWN_PATCHES: include it after tools/ccm8k.mk)
endif

# The release's patches follow the grade's: the revision cells, then the model, testbench, specification and design
# description for REVISION 3, and last the AXI4-Lite handshakes taken from clk registers, which the chip timing trial
# asked for (run record "Release 1.3 of ccm8k")
CCM8K_SPARE_OWN_PATCHES := spare/revision.patch spare/model.patch spare/tests.patch spare/spec.patch \
  spare/handshake.patch
# Synthesis keeps the revision wrapper as a black box, so that the read path keeps its four revision inputs, and
# the layout adds the spare clusters after the first global placement, searches each bank's clock feed along its
# source net, and delays ctl_clk_out until its own hold slack is 20 ps, which gives the chip timing trial's AXI4-Lite
# outputs the most setup of the three settings tried (run record "Release 1.3 of ccm8k"). The handshake registers'
# multicycles take the place of the settle mark's file, and the port buffers are kept out of the later repairs, which
# otherwise removed that of s_axil_bready (run record "Release 1.3 of ccm8k").
CCM8K_SPARE_SDC := constraints/ccm_handshake.sdc
CCM8K_SPARE_SETTINGS := $(CCM8K_SETTINGS) SYNTH_BLACKBOX=ccm_revision CCM_SPARES=1 CCM_MACRO_FEED_SEARCH=1 \
  CCM_FORWARD_HOLD_MARGIN=20 FUNC_SDC_EXTRA=$(CCM8K_SPARE_SDC) CCM_KEEP_PORT_BUFFERS=1

$(eval $(call lp_level,ccm8k-spare,CCM8K_SPARE,$(ECO_PATCHES),ccm8k,223.680 159.840,signoff/ccm8k_spare.toml,views/ccm8k_1_3,views/ccm8k/ccm8k.lef,$(CCM8K_OWN_PATCHES) $(CCM8K_SPARE_OWN_PATCHES),$(CCM8K_SPARE_SETTINGS)))
$(eval $(call macro_counts_final,ccm8k-spare,CCM8K_SPARE,9))
$(eval $(call read_path_check,ccm8k-spare,$(CCM8K_SPARE_LAYOUT)))

.PHONY: ccm8k-spare-stage-slack ccm8k-spare-picture

# Tabulate the worst setup slack of every stage, unit and port group at placement and on the final layout
ccm8k-spare-stage-slack: ccm8k-spare-final
	$(call ccm8k_stage_table,$(CCM8K_SPARE_BUILD),placed,$(CCM8K_SPARE_BUILD)/synth/ccm.v,$(LAYPNR),$(CCM8K_SPARE_SETTINGS))
	$(call ccm8k_stage_table,$(CCM8K_SPARE_BUILD),routed,$(CCM8K_SPARE_LAYOUT)/ccm_final.v,$(OPENROAD),$(CCM8K_SPARE_SETTINGS))

# Draw the routed layout with the spare clusters marked
ccm8k-spare-picture: scripts/draw_layout.py ccm8k-spare-final
	$(PYTHON) scripts/draw_layout.py --def $(CCM8K_SPARE_LAYOUT)/ccm_final.def $(addprefix --lef ,$(GDS_LEFS)) --bands 8 \
	  --width 840 --mark 'spare_*' --out $(CCM8K_SPARE_LAYOUT)/ccm8k_spare_routed.png \
	  > $(CCM8K_SPARE_LAYOUT)/logs/spare_picture.log 2>&1 || { tail -n 20 $(CCM8K_SPARE_LAYOUT)/logs/spare_picture.log; exit 1; }
	@cat $(CCM8K_SPARE_LAYOUT)/logs/spare_picture.log
	@size=$$(stat -c %s $(CCM8K_SPARE_LAYOUT)/ccm8k_spare_routed.png); echo "picture: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; exit 1; }

# Tabulate every spare flop's connections beside the equivalence check's undecided points, and see the check fail
# on a copy of the netlist with one spare flop on another cluster's tie cell
CCM8K_SPARE_POINTS ?= $(CCM8K_SPARE_BUILD)/signoff-full/equiv/points.txt
CCM8K_SPARE_FLOPS := $(PYTHON) scripts/spare_flops.py --chains $(CCM8K_SPARE_LAYOUT)/scan_chains.txt \
  --points $(CCM8K_SPARE_POINTS)

.PHONY: ccm8k-spare-spare-flops
ccm8k-spare-spare-flops: scripts/spare_flops.py ccm8k-spare-final
	@test -f $(CCM8K_SPARE_POINTS) || { echo "FAIL no points at $(CCM8K_SPARE_POINTS): run the level's sign-off first"; exit 1; }
	$(CCM8K_SPARE_FLOPS) --netlist $(CCM8K_SPARE_LAYOUT)/ccm_final.v
	@sed -E '0,/\.D\(spare_0_tie\)/s//.D(spare_1_tie)/' $(CCM8K_SPARE_LAYOUT)/ccm_final.v \
	  > $(CCM8K_SPARE_BUILD)/spare_flops_broken.v
	@if $(CCM8K_SPARE_FLOPS) --netlist $(CCM8K_SPARE_BUILD)/spare_flops_broken.v > $(CCM8K_SPARE_BUILD)/spare_flops_broken.log 2>&1; then \
	  echo "FAIL the spare flop check passed a spare flop on another cluster's tie cell"; exit 1; \
	fi; \
	grep -q "ERROR spare_0_flop_0 D is not its own cluster's tie cell" $(CCM8K_SPARE_BUILD)/spare_flops_broken.log \
	  || { echo "FAIL the spare flop check failed on the broken copy for another reason"; tail -n 5 $(CCM8K_SPARE_BUILD)/spare_flops_broken.log; exit 1; }; \
	echo "PASS the spare flop check fails on the copy with spare_0_flop_0 on spare_1's tie cell"

# Time the committed models in the chip timing trial at the grade's period
.PHONY: ccm8k-spare-chip-timing
ccm8k-spare-chip-timing:
	$(MAKE) --no-print-directory chip-timing CHIP_TIMING_VIEWS=views/ccm8k_1_3 CHIP_TIMING_CELL=ccm8k \
	  CHIP_TIMING_PERIOD_PS=833 BUILD=$(CCM8K_SPARE_BUILD)
