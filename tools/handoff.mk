# Hand-off set, committed views and port timing

HANDOFF_DIR := $(BUILD)/handoff
COMMITTED_VIEWS := views/ccm.lef views/ccm_ss.lib views/ccm_ff.lib
PORT_TIMING_VIEWS ?= views

.PHONY: handoff views-update port-timing

# Gather the GDS and the views in one folder, with a list of the files and the run that made them
handoff: $(FINAL_GDS) $(VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(VIEWS) $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --build $(BUILD) \
	  --command "make $(strip $(MAKECMDGOALS) $(MAKEOVERRIDES))"

# Copy the built abstract and timing models over the committed ones
views-update: $(addprefix $(VIEW_DIR)/,$(notdir $(COMMITTED_VIEWS)))
	cp $^ views/

# Tabulate the models' timing at every port for the integration notes
port-timing:
	$(PYTHON) scripts/port_timing.py --slow $(PORT_TIMING_VIEWS)/ccm_ss.lib --fast $(PORT_TIMING_VIEWS)/ccm_ff.lib \
	  --rtl rtl/ccm.sv --config signoff/ccm.toml --sdc constraints/ccm_func.sdc --out doc/port_timing.rst
