# Spare cluster check of release 1.3 of ccm8k

# Include after tools/ccm8k_spare.mk, whose level defines the layout folder
ifndef CCM8K_SPARE_LAYOUT
$(error tools/spares.mk needs CCM8K_SPARE_LAYOUT: include it after tools/ccm8k_spare.mk)
endif

SPARES_DEF ?= $(CCM8K_SPARE_LAYOUT)/ccm_final.def
SPARES_RECORD := $(CCM8K_SPARE_LAYOUT)/spares.txt
SPARES_BROKEN := $(CCM8K_SPARE_LAYOUT)/spares_broken.def
SPARES_LOGS := $(CCM8K_SPARE_LAYOUT)/logs

.PHONY: ccm8k-spare-spares

# Check every spare of the final layout against the placement stage's record, then see the check fail on a copy with
# one spare gate removed, one rewired and one moved, with exactly those three findings
ccm8k-spare-spares: scripts/check_spares.py scripts/check_floorplan.py flow/settings.tcl
	@test -f $(SPARES_DEF) || { echo "FAIL ccm8k-spare spares: $(SPARES_DEF) not found"; exit 1; }
	@test -f $(SPARES_RECORD) || { echo "FAIL ccm8k-spare spares: $(SPARES_RECORD) not found"; exit 1; }
	@mkdir -p $(SPARES_LOGS)
	@status=0; \
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --record $(SPARES_RECORD) --settings flow/settings.tcl \
	  > $(SPARES_LOGS)/spares.log 2>&1 || status=1; \
	grep -v "^finding" $(SPARES_LOGS)/spares.log; grep "^finding" $(SPARES_LOGS)/spares.log | head -n 20; \
	grep -qx "spares: PASS" $(SPARES_LOGS)/spares.log || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --record $(SPARES_RECORD) --write-broken $(SPARES_BROKEN) \
	  --expect $(SPARES_BROKEN).expect || exit 1; \
	$(PYTHON) scripts/check_spares.py --def $(SPARES_BROKEN) --record $(SPARES_RECORD) --settings flow/settings.tcl \
	  > $(SPARES_LOGS)/spares_broken.log 2>&1; broken=$$?; \
	grep "^finding" $(SPARES_LOGS)/spares_broken.log | head -n 20; \
	grep "^finding" $(SPARES_LOGS)/spares_broken.log | cut -d: -f1 | cut -d' ' -f2- | sort > $(SPARES_BROKEN).found; \
	if [ $$broken -ne 0 ] && grep -qx "spares: FAIL" $(SPARES_LOGS)/spares_broken.log && \
	  sort $(SPARES_BROKEN).expect | cmp -s - $(SPARES_BROKEN).found; then \
	  echo "PASS ccm8k-spare spares: the check fails on the broken copy with exactly its three findings"; \
	else \
	  echo "FAIL ccm8k-spare spares: the broken copy did not give exactly the findings in $(SPARES_BROKEN).expect"; \
	  status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "PASS ccm8k-spare spares: $(SPARES_DEF)" || echo "FAIL ccm8k-spare spares: $(SPARES_DEF)"; \
	exit $$status
