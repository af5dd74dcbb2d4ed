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
# multicycles take the place of the settle mark's file.
CCM8K_SPARE_SDC := constraints/ccm_handshake.sdc
CCM8K_SPARE_SETTINGS := $(CCM8K_SETTINGS) SYNTH_BLACKBOX=ccm_revision CCM_SPARES=1 CCM_MACRO_FEED_SEARCH=1 \
  CCM_FORWARD_HOLD_MARGIN=20 FUNC_SDC_EXTRA=$(CCM8K_SPARE_SDC)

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
