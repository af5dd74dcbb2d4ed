# Speed grade ccm8k: registered pixel and AXI4-Lite ports on the release 1.2 copy, held to release 1.2 side by
# side, run in the locked testbench, and checked on a netlist synthesized at the grade's period

# Include after tools/lp.mk, whose list of the release 1.2 sources that the grade came from both copies start from,
# and after tools/bench.mk, whose run list the locked testbench takes
ifndef CCM8K_BASE_PATCHES
$(error tools/k8_ports.mk needs CCM8K_BASE_PATCHES: include it after tools/lp.mk)
endif
ifndef BENCH_RUNS
$(error tools/k8_ports.mk needs BENCH_RUNS: include it after tools/bench.mk)
endif

K8_PORTS_DIR := $(BUILD)/k8_ports
K8_PORTS_PATCH := ccm8k/ports.patch
K8_PORTS_PERIOD_PS := 833
K8_PORTS_THREADS := 4

# The release 1.2 copy, and the grade's copy with the port patch on it
# K8_PORTS_SRC names another copy of the grade, such as a working copy whose patch is not yet written.
K8_PORTS_BASE := $(K8_PORTS_DIR)/base
K8_PORTS_GRADE := $(K8_PORTS_DIR)/grade
K8_PORTS_SRC ?= $(K8_PORTS_GRADE)
# Each copy lists its own RTL, read once the copy is made
K8_PORTS_BASE_RTL = $(addprefix $(K8_PORTS_BASE)/,$(shell cat $(K8_PORTS_BASE)/rtl/ccm.f))
K8_PORTS_NAMES = $(shell cat $(K8_PORTS_SRC)/rtl/ccm.f)
K8_PORTS_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv

.PHONY: k8-ports k8-ports-source k8-ports-patch k8-ports-side k8-ports-side-broken k8-ports-bench \
  k8-ports-bench-verilator k8-ports-bench-poppy k8-ports-synth k8-ports-structure k8-ports-slack

k8-ports: k8-ports-source k8-ports-side k8-ports-side-broken k8-ports-bench k8-ports-structure k8-ports-slack

# Copy the frozen sources with the release 1.2 patches, and again with the port patch after them
# The script stops on any hunk that does not apply exactly.
$(K8_PORTS_DIR)/base.done: scripts/eco_source.py $(CCM8K_BASE_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(K8_PORTS_BASE) $(addprefix --patch ,$(CCM8K_BASE_PATCHES))
	touch $@

$(K8_PORTS_DIR)/grade.done: scripts/eco_source.py $(CCM8K_BASE_PATCHES) $(K8_PORTS_PATCH) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(K8_PORTS_GRADE) $(addprefix --patch ,$(CCM8K_BASE_PATCHES) $(K8_PORTS_PATCH))
	touch $@

k8-ports-source: $(K8_PORTS_DIR)/base.done $(K8_PORTS_DIR)/grade.done

# Write the port patch from the working copy, which starts as a copy of the release 1.2 sources
# Only the RTL and the documents go into it. The file list and the design description are written by the copy
# script.
# The patch takes the RTL and the interface document alone, since the other documents of the working copy follow
# the repository's.
k8-ports-patch: $(K8_PORTS_DIR)/base.done
	@test -d $(K8_PORTS_DIR)/src/rtl || { echo "k8 ports: no working copy in $(K8_PORTS_DIR)/src"; exit 1; }
	cd $(K8_PORTS_DIR) && { diff -ruN -x ccm_root.f base/rtl src/rtl; diff -uN base/doc/interface.rst src/doc/interface.rst; } \
	  | sed -E -e '/^diff -ruN /d' -e 's#^--- base/([^\t]*).*#--- a/\1#' -e 's#^\+\+\+ src/([^\t]*).*#+++ b/\1#' \
	  > $(CURDIR)/$(K8_PORTS_PATCH).new
	@test -s $(K8_PORTS_PATCH).new || { echo "k8 ports: the working copy equals release 1.2"; rm -f $(K8_PORTS_PATCH).new; exit 1; }
	mv $(K8_PORTS_PATCH).new $(K8_PORTS_PATCH)
	@grep -c '^+++ ' $(K8_PORTS_PATCH) | xargs printf 'k8 ports: %s files in $(K8_PORTS_PATCH)\n'

# Side by side: release 1.2 and the grade in one bench, on the same random stimulus
# The grade's modules take the suffix _grade, so that both tops compile together. Each seed of the Verilator build
# runs K8_PORTS_SIDE_CYCLES cycles, and each seed of the four-state simulator K8_PORTS_SIDE_POPPY_CYCLES.
K8_PORTS_SIDE_DIR := $(K8_PORTS_DIR)/side
K8_PORTS_SIDE_BENCH := tests/ports/ccm_ports_tb.sv
K8_PORTS_SIDE_SEEDS := 1 2 3 4 5 6 7 8
K8_PORTS_SIDE_CYCLES := 500000
K8_PORTS_SIDE_POPPY_SEEDS := 1 2
K8_PORTS_SIDE_POPPY_CYCLES := 200000
K8_PORTS_BROKEN_PATCH := tests/ports/late_valid.patch

# Copy one grade RTL folder with its module names suffixed
# 1: RTL folder, 2: folder of the renamed copy
define k8_ports_rename
rm -rf $(2) && mkdir -p $(2) && \
for name in $(notdir $(K8_PORTS_NAMES)); do \
  sed -E 's/\b(ccm[a-z_]*)\b/\1_grade/g' $(1)/$$name > $(2)/$$name || exit 1; \
done
endef

# Build the side-by-side bench in Verilator
# 1: folder of the renamed grade copy, 2: build folder
define k8_ports_side_build
verilator --binary --timing -j $(K8_PORTS_THREADS) --top-module ccm_ports_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $(2) -o Vccm_ports_tb $(K8_PORTS_MODELS) $(K8_PORTS_BASE_RTL) \
  $(addprefix $(1)/,$(notdir $(K8_PORTS_NAMES))) $(K8_PORTS_SIDE_BENCH) > $(2).log 2>&1 \
  || { tail -n 30 $(2).log; exit 1; }
endef

# Pass a run on a clean exit, a summary and a last line of PORTS PASS with no error line
# 1: log, 2: run
define k8_ports_side_verdict
if grep -qx 0 $(1).rc && grep -q '^ports bench: seed' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'PORTS PASS' \
  && ! grep -qE '^ERROR|%Error|error:' $(1); then \
  echo "PASS $(2): $$(grep -h '^ports bench: seed' $(1) | sed 's/^ports bench: //')"; \
  grep -h '^ports bench: [0-9]' $(1) | sed 's/^ports bench: /  /'; \
else \
  echo "FAIL $(2) (see $(1))"; grep -m 5 '^ERROR' $(1); tail -n 4 $(1); status=1; \
fi
endef

k8-ports-side: k8-ports-source
	@$(call k8_ports_rename,$(K8_PORTS_SRC)/rtl,$(K8_PORTS_SIDE_DIR)/grade)
	@echo "k8 ports: building the side-by-side bench"
	@$(call k8_ports_side_build,$(K8_PORTS_SIDE_DIR)/grade,$(K8_PORTS_SIDE_DIR)/verilator)
	@status=0; \
	for seed in $(K8_PORTS_SIDE_SEEDS); do \
	  log=$(K8_PORTS_SIDE_DIR)/verilator_$$seed.log; \
	  $(K8_PORTS_SIDE_DIR)/verilator/Vccm_ports_tb +seed=$$seed +cycles=$(K8_PORTS_SIDE_CYCLES) > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(call k8_ports_side_verdict,$$log,verilator seed $$seed); \
	done; \
	for seed in $(K8_PORTS_SIDE_POPPY_SEEDS); do \
	  log=$(K8_PORTS_SIDE_DIR)/poppy_$$seed.log; \
	  poppy sim --timescale 1ns/1ps --threads $(K8_PORTS_THREADS) --build-threads $(K8_PORTS_THREADS) \
	    --cache $(K8_PORTS_SIDE_DIR)/poppy_cache --top ccm_ports_tb $(K8_PORTS_MODELS) \
	    $(K8_PORTS_BASE_RTL) $(addprefix $(K8_PORTS_SIDE_DIR)/grade/,$(notdir $(K8_PORTS_NAMES))) $(K8_PORTS_SIDE_BENCH) \
	    +seed=$$seed +cycles=$(K8_PORTS_SIDE_POPPY_CYCLES) > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(call k8_ports_side_verdict,$$log,poppy seed $$seed); \
	done; \
	exit $$status

# The bench must fail on a grade copy whose m_axis_tvalid comes one cycle late, and report a pixel port mismatch
k8-ports-side-broken: k8-ports-source $(K8_PORTS_BROKEN_PATCH)
	@rm -rf $(K8_PORTS_SIDE_DIR)/broken_src && mkdir -p $(K8_PORTS_SIDE_DIR)/broken_src
	@cp -r $(K8_PORTS_SRC)/rtl $(K8_PORTS_SIDE_DIR)/broken_src/
	@patch -p1 --batch --forward -F 0 -d $(K8_PORTS_SIDE_DIR)/broken_src -i $(CURDIR)/$(K8_PORTS_BROKEN_PATCH) \
	  > $(K8_PORTS_SIDE_DIR)/broken_patch.log && ! grep -q offset $(K8_PORTS_SIDE_DIR)/broken_patch.log \
	  || { cat $(K8_PORTS_SIDE_DIR)/broken_patch.log; exit 1; }
	@$(call k8_ports_rename,$(K8_PORTS_SIDE_DIR)/broken_src/rtl,$(K8_PORTS_SIDE_DIR)/broken)
	@echo "k8 ports: building the side-by-side bench on the broken copy"
	@$(call k8_ports_side_build,$(K8_PORTS_SIDE_DIR)/broken,$(K8_PORTS_SIDE_DIR)/verilator_broken)
	@log=$(K8_PORTS_SIDE_DIR)/broken.log; \
	$(K8_PORTS_SIDE_DIR)/verilator_broken/Vccm_ports_tb +seed=1 +cycles=20000 > $$log 2>&1; \
	if grep -q '^ports bench: seed' $$log && grep -q '^PORTS FAIL' $$log && grep -q '^ERROR cycle [0-9]*: pixel ports' $$log; then \
	  echo "PASS broken copy: the bench fails on the pixel ports"; grep -m 2 '^ERROR' $$log; grep '^PORTS FAIL' $$log; \
	else \
	  echo "FAIL broken copy: the bench did not catch the late m_axis_tvalid (see $$log)"; tail -n 6 $$log; exit 1; \
	fi

# Locked testbench on the grade's RTL, every run of the bench list and the four further cases, in Verilator and
# in the four-state simulator. The cases are read from the grade copy, as the design description of release 1.2 does.
K8_PORTS_BENCH_DIR := $(K8_PORTS_DIR)/bench
K8_PORTS_EXTRA_RUNS := commit_in_cell narrow_cells reset_in_read nodes_y_14
K8_PORTS_RUNS := $(BENCH_RUNS) $(K8_PORTS_EXTRA_RUNS)
$(foreach run,$(K8_PORTS_EXTRA_RUNS),$(eval K8_PORTS_ARGS_$(run) := +test=$(run)))
$(foreach run,$(BENCH_RUNS),$(eval K8_PORTS_ARGS_$(run) := $(BENCH_ARGS_$(run))))
K8_PORTS_BENCH_SOURCES = $(K8_PORTS_MODELS) $(addprefix $(K8_PORTS_SRC)/,$(K8_PORTS_NAMES)) \
  $(K8_PORTS_SRC)/tests/tb/ccm_tb.sv
K8_PORTS_CASES = '-DCCM_CASES="$(K8_PORTS_SRC)/tests/cases/"'

# Pass on a clean exit and a last line of BENCH PASS with no failure line
# 1: log, 2: run
define k8_ports_bench_verdict
if grep -qx 0 $(1).rc && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
  && ! grep -qiE 'BENCH FAIL|^ERROR|%Error|error:|Assertion failed' $(1); then \
  echo "PASS $(2)"; \
else \
  echo "FAIL $(2) (see $(1))"; tail -n 8 $(1); status=1; \
fi
endef

k8-ports-bench: k8-ports-bench-verilator k8-ports-bench-poppy

k8-ports-bench-verilator: k8-ports-source
	@mkdir -p $(K8_PORTS_BENCH_DIR)/verilator
	@echo "k8 ports: building the locked testbench in Verilator"
	@verilator --binary --timing -j $(K8_PORTS_THREADS) --top-module ccm_tb -Wno-fatal -Wno-lint -Wno-style \
	  $(K8_PORTS_CASES) --Mdir $(K8_PORTS_BENCH_DIR)/verilator -o Vccm_tb $(K8_PORTS_BENCH_SOURCES) \
	  > $(K8_PORTS_BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(K8_PORTS_BENCH_DIR)/verilator/build.log; exit 1; }
	@status=0; \
	$(foreach run,$(K8_PORTS_RUNS),log=$(K8_PORTS_BENCH_DIR)/verilator/$(run).log; \
	  $(K8_PORTS_BENCH_DIR)/verilator/Vccm_tb $(K8_PORTS_ARGS_$(run)) +period_ns=1 > $$log 2>&1; echo $$? > $$log.rc; \
	  $(call k8_ports_bench_verdict,$$log,verilator $(run));) \
	exit $$status

k8-ports-bench-poppy: k8-ports-source
	@mkdir -p $(K8_PORTS_BENCH_DIR)/poppy
	@status=0; \
	$(foreach run,$(K8_PORTS_RUNS),log=$(K8_PORTS_BENCH_DIR)/poppy/$(run).log; \
	  poppy sim --threads $(K8_PORTS_THREADS) --build-threads $(K8_PORTS_THREADS) --cache $(K8_PORTS_BENCH_DIR)/poppy/cache \
	    --top ccm_tb $(K8_PORTS_BENCH_SOURCES) $(K8_PORTS_CASES) $(K8_PORTS_ARGS_$(run)) +period_ns=1 > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(call k8_ports_bench_verdict,$$log,poppy $(run));) \
	exit $$status

# Synthesize the grade and release 1.2 at the grade's period, each in a build folder of its own
K8_PORTS_TIMING_DIR := $(K8_PORTS_DIR)/timing
K8_PORTS_GRADE_NETLIST := $(K8_PORTS_TIMING_DIR)/grade/synth/ccm.v
K8_PORTS_RELEASE_NETLIST := $(K8_PORTS_TIMING_DIR)/release/synth/ccm.v
K8_PORTS_SYNTH := $(MAKE) --no-print-directory synth FUNC_SDC_EXTRA=constraints/ccm_settle.sdc \
  CCM_CORE_PERIOD_PS=$(K8_PORTS_PERIOD_PS)

k8-ports-synth: k8-ports-source
	$(K8_PORTS_SYNTH) BUILD=$(K8_PORTS_TIMING_DIR)/grade SYNTH_LIST=$(K8_PORTS_SRC)/rtl/ccm_root.f
	$(K8_PORTS_SYNTH) BUILD=$(K8_PORTS_TIMING_DIR)/release SYNTH_LIST=$(K8_PORTS_BASE)/rtl/ccm_root.f

# Check what lies between the ports and the registers: the grade must pass and release 1.2 must fail
K8_PORTS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
K8_PORTS_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(K8_PORTS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(K8_PORTS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(K8_PORTS_LIB_DIR)/fakeram_256x128.lib
K8_PORTS_STRUCTURE = $(PYTHON) tests/ports/port_structure.py --liberty $(K8_PORTS_LIBERTY) \
  --data s_axis_tdata s_axis_tuser s_axis_tlast 's_axil_awaddr[15:2]' s_axil_wdata s_axil_wstrb 's_axil_araddr[15:2]' \
  --select s_axis_tvalid m_axis_tready s_axil_awvalid s_axil_wvalid s_axil_arvalid s_axil_bready s_axil_rready \
  --unread 's_axil_awaddr[1:0]' 's_axil_araddr[1:0]' 's_axil_wdata[15:12]' 's_axil_wdata[31:28]' \
  --registered m_axis_tdata m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready

k8-ports-structure: k8-ports-synth
	@mkdir -p $(K8_PORTS_TIMING_DIR)
	@status=0; \
	$(K8_PORTS_STRUCTURE) --netlist $(K8_PORTS_GRADE_NETLIST) > $(K8_PORTS_TIMING_DIR)/structure_grade.log 2>&1 \
	  && grep -qx 'port structure: PASS' $(K8_PORTS_TIMING_DIR)/structure_grade.log; result=$$?; \
	cat $(K8_PORTS_TIMING_DIR)/structure_grade.log; \
	if [ $$result -eq 0 ]; then echo "PASS grade: every port as required"; else echo "FAIL grade: see above"; status=1; fi; \
	$(K8_PORTS_STRUCTURE) --netlist $(K8_PORTS_RELEASE_NETLIST) > $(K8_PORTS_TIMING_DIR)/structure_release.log 2>&1; \
	if grep -q '^port structure: FAIL [0-9]* violations' $(K8_PORTS_TIMING_DIR)/structure_release.log \
	  && grep -q 'passes logic' $(K8_PORTS_TIMING_DIR)/structure_release.log; then \
	  echo "PASS release 1.2: the check fails on it, $$(grep '^port structure: FAIL' $(K8_PORTS_TIMING_DIR)/structure_release.log)"; \
	else \
	  echo "FAIL release 1.2: the check did not find its port logic (see $(K8_PORTS_TIMING_DIR)/structure_release.log)"; \
	  status=1; \
	fi; \
	exit $$status

# Tabulate the worst setup slack of each port group at the grade's period, for both netlists
k8-ports-slack: k8-ports-synth
	@status=0; \
	for side in release grade; do \
	  netlist=$(K8_PORTS_TIMING_DIR)/$$side/synth/ccm.v; \
	  NETLIST=$$netlist PORT_SLACK_OUT=$(K8_PORTS_TIMING_DIR)/slack_$$side.tsv CCM_CORE_PERIOD_PS=$(K8_PORTS_PERIOD_PS) \
	    timeout 900 sta -no_splash -exit tests/ports/port_slack.tcl > $(K8_PORTS_TIMING_DIR)/slack_$$side.log 2>&1 \
	    && grep -q '^port slack: wrote' $(K8_PORTS_TIMING_DIR)/slack_$$side.log \
	    || { echo "FAIL port slack of $$side"; grep '^port slack\|^Error' $(K8_PORTS_TIMING_DIR)/slack_$$side.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	echo "k8 ports: worst setup slack in ps at $(K8_PORTS_PERIOD_PS) ps, ideal clocks (release 1.2, grade)"; \
	paste $(K8_PORTS_TIMING_DIR)/slack_release.tsv $(K8_PORTS_TIMING_DIR)/slack_grade.tsv \
	  | awk -F '\t' 'NR > 1 { printf "  %-28s %8s %8s   %s -> %s\n", $$1, $$2, $$6, $$7, $$8 }'; \
	echo "k8 ports: the synthesis estimate of the layout, with its clock tree and port buffers"; \
	for side in release grade; do \
	  echo "  $$side: $$(grep -h '^Note: \[FLOW-040\]' $(K8_PORTS_TIMING_DIR)/$$side/synth/synth.log | sed 's/.*FLOW-040\] //')"; \
	  echo "  $$side: $$(grep -h '^Note: \[FLOW-046\]' $(K8_PORTS_TIMING_DIR)/$$side/synth/synth.log | sed 's/.*FLOW-046\] //; s/;.*//')"; \
	done
