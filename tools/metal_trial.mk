# Metal-only trial on the routed release 1.3 of ccm8k: no release and no sign-off level

# Include after tools/ccm8k_spare.mk and tools/revision.mk
ifndef CCM8K_SPARE_BUILD
$(error tools/metal_trial.mk needs CCM8K_SPARE_BUILD: include it after tools/ccm8k_spare.mk)
endif

METAL_TRIAL_DIR := $(CCM8K_SPARE_BUILD)/metal_trial
METAL_TRIAL_OUT := $(BUILD)/signoff-metal-trial
METAL_TRIAL_CHECKS := frozen,routing,antenna,drc,lvs,slack
# The trial moves bits 0 and 1 to their low cells and passes bit 2 through a spare inverter, so 3 becomes 4
METAL_TRIAL_REVISION := 4

.PHONY: ccm8k-spare-metal-trial

# Change the routed database in metal alone, stream it, compare its wiring, judge it, and read STATUS from both
ccm8k-spare-metal-trial: ccm8k-spare-final flow/metal_trial.tcl scripts/compare_routes.py
	@mkdir -p $(METAL_TRIAL_DIR)
	@echo "metal trial: on $(CCM8K_SPARE_LAYOUT)/12_final.odb, into $(METAL_TRIAL_DIR)"
	@BUILD=$(CCM8K_SPARE_BUILD) LAYOUT_DIR=$(CCM8K_SPARE_LAYOUT) METAL_TRIAL_DIR=$(METAL_TRIAL_DIR) \
	  ROUTE_THREADS=$(ROUTE_THREADS) FUNC_SDC_EXTRA=$(LP_SDC) $(CCM8K_SPARE_SETTINGS) \
	  /usr/bin/time -f "metal_trial %e s" -o $(METAL_TRIAL_DIR)/time.txt \
	  $(LAYPNR) -no_splash -threads $(ROUTE_THREADS) -exit flow/metal_trial.tcl > $(METAL_TRIAL_DIR)/metal_trial.log 2>&1 \
	  || { tail -n 40 $(METAL_TRIAL_DIR)/metal_trial.log; exit 1; }
	@grep -h "^bit\|^nets rerouted\|^net \|^detailed route\|^design rule\|^antenna\|^wrote\|^metal trial" \
	  $(METAL_TRIAL_DIR)/metal_trial.log; cat $(METAL_TRIAL_DIR)/time.txt
	$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_TRIAL_DIR)/ccm_final.def --lyt $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --abstract fakeram_256x128 \
	  --top ccm --out $(METAL_TRIAL_DIR)/ccm.gds > $(METAL_TRIAL_DIR)/merge_gds.log 2>&1 \
	  || { tail -n 20 $(METAL_TRIAL_DIR)/merge_gds.log; exit 1; }
	$(PYTHON) scripts/compare_routes.py $(CCM8K_SPARE_LAYOUT)/ccm_final.def $(METAL_TRIAL_DIR)/ccm_final.def \
	  | tee $(METAL_TRIAL_DIR)/compare_routes.txt
	@status=0; \
	signoff run signoff/ccm8k_metal_trial.toml --only $(METAL_TRIAL_CHECKS) -D build=$(CCM8K_SPARE_BUILD) \
	  -j $(SIGNOFF_JOBS) --out $(METAL_TRIAL_OUT) > $(METAL_TRIAL_DIR)/signoff.log 2>&1 || status=1; \
	tail -n 30 $(METAL_TRIAL_DIR)/signoff.log; \
	grep -q "^SIGNOFF PARTIAL" $(METAL_TRIAL_DIR)/signoff.log || status=1; \
	$(MAKE) --no-print-directory revision-read NETLIST=$(METAL_TRIAL_DIR)/ccm_final.v EXPECT=$(METAL_TRIAL_REVISION) \
	  || status=1; \
	$(MAKE) --no-print-directory revision-read NETLIST=$(CCM8K_SPARE_LAYOUT)/ccm_final.v EXPECT=3 || status=1; \
	exit $$status
