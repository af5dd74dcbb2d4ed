# Congestion and unit pictures of the placed layout

# Include after tools/layout.mk and tools/route.mk, which set LAYOUT_DIR, OPENROAD, PYTHON and GDS_LEFS
PICTURE_THREADS ?= 2
# Both pictures take the placed DEF as it stands, with no rule that places it, so that they can also be drawn from a
# copy of the DEF in a folder of its own. Run layout-place first.
PLACED_DEF := $(LAYOUT_DIR)/7_placed.def
CONGESTION_MAP := $(LAYOUT_DIR)/congestion.csv
CONGESTION_PICTURE := $(LAYOUT_DIR)/congestion.png
UNIT_PICTURE := $(LAYOUT_DIR)/units.png
# A cell takes the first group that its name matches, so the lanes' other logic comes after the interpolators.
UNIT_GROUPS := \
  --group 'x interpolators=g_lane*.u_lane.g_x*' \
  --group 'y interpolators=g_lane*.u_lane.g_y*' \
  --group 'z interpolators=g_lane*.u_lane.u_lerp_z.*' \
  --group 'other lane logic=g_lane*' \
  --group 'matrix=u_matrix.*' \
  --group 'output queue=u_queue.*' \
  --group 'indexer=u_indexer.*' \
  --group 'bank address and read=g_bank*' \
  --group 'CSR and loader=u_csr.*,u_loader.*' \
  --group 'delay line=g_line*'

.PHONY: congestion-picture unit-picture

# Route the placed DEF globally in openroad and write its congestion map
$(CONGESTION_MAP): flow/congestion.tcl $(LAYOUT_COMMON) $(PLACED_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "picture: congestion map"
	@LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$(PLACED_DEF) CONGESTION_MAP=$@ PICTURE_THREADS=$(PICTURE_THREADS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(PICTURE_THREADS) -exit flow/congestion.tcl \
	  > $(LAYOUT_DIR)/logs/congestion.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/congestion.log; exit 1; }
	@grep -h "^FLOW\|^congestion\|^global route\|^wrote" $(LAYOUT_DIR)/logs/congestion.log

# Draw the map over the die with the macros, the reserved M7 bands and the pins
$(CONGESTION_PICTURE): scripts/draw_layout.py $(CONGESTION_MAP)
	$(PYTHON) scripts/draw_layout.py --def $(PLACED_DEF) $(addprefix --lef ,$(GDS_LEFS)) --bands 8 --width 800 \
	  --placed --congestion $(CONGESTION_MAP) --out $@ \
	  > $(LAYOUT_DIR)/logs/congestion_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/congestion_picture.log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/congestion_picture.log
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; rm -f $@; exit 1; }

# Shade the placed cells by unit
$(UNIT_PICTURE): scripts/draw_layout.py $(PLACED_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON) scripts/draw_layout.py --def $(PLACED_DEF) $(addprefix --lef ,$(GDS_LEFS)) --bands 8 --width 800 \
	  --placed $(UNIT_GROUPS) --out $@ \
	  > $(LAYOUT_DIR)/logs/unit_picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/unit_picture.log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/unit_picture.log
	@size=$$(stat -c %s $@); echo "picture $@: $$size bytes"; \
	  test $$size -le 307200 || { echo "picture over 300 kB"; rm -f $@; exit 1; }

congestion-picture: $(CONGESTION_PICTURE)

unit-picture: $(UNIT_PICTURE)
