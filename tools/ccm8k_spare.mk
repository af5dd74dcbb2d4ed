# Release 1.3 of ccm8k: the grade laid out again with spare clusters and revision cells, in a build folder of its own

# Include after tools/ccm8k.mk, whose patches and settings the release takes
ifndef CCM8K_OWN_PATCHES
$(error tools/ccm8k_spare.mk needs CCM8K_OWN_PATCHES: include it after tools/ccm8k.mk)
endif

# The release's patches follow the grade's: the revision cells, then the model, testbench, specification and design
# description for REVISION 3
CCM8K_SPARE_OWN_PATCHES := spare/revision.patch spare/model.patch spare/tests.patch spare/spec.patch
# Synthesis keeps the revision wrapper as a black box, so that the read path keeps its four revision inputs, and
# the layout adds the spare clusters after the first global placement and searches each bank's clock feed along its
# source net
CCM8K_SPARE_SETTINGS := $(CCM8K_SETTINGS) SYNTH_BLACKBOX=ccm_revision CCM_SPARES=1 CCM_MACRO_FEED_SEARCH=1

$(eval $(call lp_level,ccm8k-spare,CCM8K_SPARE,$(ECO_PATCHES),ccm8k,223.680 159.840,signoff/ccm8k_spare.toml,views/ccm8k_1_3,views/ccm8k/ccm8k.lef,$(CCM8K_OWN_PATCHES) $(CCM8K_SPARE_OWN_PATCHES),$(CCM8K_SPARE_SETTINGS)))
$(eval $(call macro_counts_final,ccm8k-spare,CCM8K_SPARE,9))
