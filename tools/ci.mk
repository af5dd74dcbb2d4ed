# Equivalence step of continuous integration

.PHONY: equivalence

# Prove the placed netlist equal to the RTL
equivalence: $(LAYOUT_DIR)/7_placed.odb
	$(MAKE) eqcheck NETLIST=$(LAYOUT_DIR)/ccm_placed.v
