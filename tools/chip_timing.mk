# Chip timing trial of the block's models, with AXI4-Lite fabric registers on ctl_clk_out

BUILD ?= build
STA ?= sta
CHIP_TIMING_VIEWS ?= views/1.1
CHIP_TIMING_CELL ?= ccm
CHIP_TIMING_SDC ?= tests/chip_timing/chip_top.sdc
CHIP_TIMING_PERIOD_PS ?=
CHIP_TIMING_DIR := $(BUILD)/chip_timing
CHIP_TIMING_CORNERS := ss ff

.PHONY: chip-timing

# Time both cases at each corner, in a session of its own
# With both corners' models loaded in one session, the fast corner would take the slow clock-to-output.
# A session that hangs or stops before its verdict fails, as does any warning in its log.
chip-timing:
	@mkdir -p $(CHIP_TIMING_DIR)
	@status=0; \
	for corner in $(CHIP_TIMING_CORNERS); do \
	  echo "chip-timing: $(CHIP_TIMING_CELL) from $(CHIP_TIMING_VIEWS) at $$corner"; \
	  log=$(CHIP_TIMING_DIR)/$(CHIP_TIMING_CELL)_$$corner.log; \
	  CHIP_TIMING_VIEWS=$(CHIP_TIMING_VIEWS) CHIP_TIMING_CELL=$(CHIP_TIMING_CELL) CHIP_TIMING_CORNER=$$corner \
	    CHIP_TIMING_SDC=$(CHIP_TIMING_SDC) CHIP_TIMING_OUT=$(CHIP_TIMING_DIR) CHIP_TIMING_PERIOD_PS=$(CHIP_TIMING_PERIOD_PS) \
	    timeout 600 $(STA) -no_splash -exit tests/chip_timing/chip_timing.tcl > $$log 2>&1; \
	  result=$$?; \
	  grep "^chip-timing" $$log; \
	  if grep -q "^Warning\|^Error" $$log; then \
	    grep "^Warning\|^Error" $$log | head -20; echo "chip-timing: warnings at $$corner, see $$log"; result=1; \
	  fi; \
	  if ! grep -q "^chip-timing .*: PASS" $$log; then \
	    grep -q "^chip-timing .*: FAIL" $$log || echo "chip-timing: no verdict at $$corner (exit $$result), see $$log"; \
	    result=1; \
	  fi; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status
