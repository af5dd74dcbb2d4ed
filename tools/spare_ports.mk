# Release 1.3 of ccm8k held to ccm8k at every port, cycle for cycle, with the handshake register check, and the
# structure of its ports on the synthesized netlist

# Include after tools/ccm8k_spare.mk, whose patch list and source copies the benches take, after tools/bench.mk,
# whose run arguments the locked cases take, and after tools/k8_ports.mk, whose Liberty list the structure check
# takes
ifndef CCM8K_SPARE_PATCHES
$(error tools/spare_ports.mk needs CCM8K_SPARE_PATCHES: include it after tools/ccm8k_spare.mk)
endif
ifndef BENCH_RUNS
$(error tools/spare_ports.mk needs BENCH_RUNS: include it after tools/bench.mk)
endif
ifndef K8_PORTS_LIBERTY
$(error tools/spare_ports.mk needs K8_PORTS_LIBERTY: include it after tools/k8_ports.mk)
endif

SPARE_PORTS_DIR := $(BUILD)/spare_ports
SPARE_PORTS_THREADS := 4
SPARE_PORTS_BENCH := tests/ports/ccm_handshake_tb.sv
SPARE_PORTS_MODELS := tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/AO22x1_ASAP7_75t_L.sv tests/models/INVx1_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv \
  tests/models/TIELOx1_ASAP7_75t_L.sv

# Each copy lists its own RTL, read once the copy is made
SPARE_PORTS_GRADE_RTL = $(addprefix $(CCM8K_SRC)/,$(shell cat $(CCM8K_SRC)/rtl/ccm.f))
SPARE_PORTS_GRADE_NAMES = $(notdir $(shell cat $(CCM8K_SRC)/rtl/ccm.f))
SPARE_PORTS_NAMES = $(notdir $(shell cat $(CCM8K_SPARE_SRC)/rtl/ccm.f))

# Side by side: ccm8k and release 1.3 in one bench, on the same inputs in every cycle
# The modules of release 1.3 take the suffix _spare, so that both tops compile together. Each seed of the
# Verilator build runs SPARE_PORTS_CYCLES cycles, and each seed of the four-state simulator
# SPARE_PORTS_POPPY_CYCLES.
SPARE_PORTS_SIDE_DIR := $(SPARE_PORTS_DIR)/side
SPARE_PORTS_SEEDS := 1 2 3 4 5 6 7 8
SPARE_PORTS_CYCLES := 500000
SPARE_PORTS_POPPY_SEEDS := 1 2
SPARE_PORTS_POPPY_CYCLES := 500000
SPARE_PORTS_BROKEN_CYCLES := 50000
SPARE_PORTS_LATE_PATCH := tests/ports/handshake_late.patch
SPARE_PORTS_OFF_EDGE_PATCH := tests/ports/handshake_off_edge.patch
SPARE_PORTS_SETTLED_PATCH := tests/ports/handshake_settled.patch

.PHONY: ccm8k-spare-ports ccm8k-spare-ports-side ccm8k-spare-ports-cases ccm8k-spare-ports-broken \
  ccm8k-spare-port-structure

ccm8k-spare-ports: ccm8k-spare-ports-side ccm8k-spare-ports-cases ccm8k-spare-ports-broken

# Copy one RTL folder with its module names suffixed
# 1: RTL folder, 2: folder of the renamed copy, 3: suffix, 4: file names
define spare_ports_rename
rm -rf $(2) && mkdir -p $(2) && \
for name in $(4); do \
  sed -E 's/\b(ccm[a-z_]*)\b/\1_$(3)/g' $(1)/$$name > $(2)/$$name || exit 1; \
done
endef

# Build the side-by-side bench in Verilator
# 1: folder of the renamed copy, 2: build folder
define spare_ports_build
verilator --binary --timing -j $(SPARE_PORTS_THREADS) --top-module ccm_handshake_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $(2) -o Vccm_handshake_tb $(SPARE_PORTS_MODELS) $(SPARE_PORTS_GRADE_RTL) \
  $(addprefix $(1)/,$(SPARE_PORTS_NAMES)) $(SPARE_PORTS_BENCH) > $(2).log 2>&1 \
  || { tail -n 30 $(2).log; exit 1; }
endef

# Pass a run on a clean exit, a summary and a last line of PORTS PASS with no error line
# 1: log, 2: run
define spare_ports_verdict
if grep -qx 0 $(1).rc && grep -q '^handshake bench: seed' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'PORTS PASS' \
  && ! grep -qE '^ERROR|%Error|error:' $(1); then \
  echo "PASS $(2) in $$(cat $(1).seconds) s: $$(grep -h '^handshake bench: seed' $(1) | sed 's/^handshake bench: //')"; \
  grep -h -E '^handshake bench: (pixels|transfers|resets|[0-9]+ core|[0-9]+ transfers cut|[0-9]+ power-up)' $(1) \
    | sed 's/^handshake bench: /  /'; \
else \
  echo "FAIL $(2) (see $(1))"; grep -m 5 '^ERROR' $(1); tail -n 4 $(1); status=1; \
fi
endef

# Run one simulation into its log, with its exit code and seconds beside it
# 1: log, 2: command
define spare_ports_timed
start=$$(date +%s); $(2) > $(1) 2>&1; echo $$? > $(1).rc; echo $$(( $$(date +%s) - start )) > $(1).seconds
endef

ccm8k-spare-ports-side: ccm8k-source ccm8k-spare-source
	@$(call spare_ports_rename,$(CCM8K_SPARE_SRC)/rtl,$(SPARE_PORTS_SIDE_DIR)/spare,spare,$(SPARE_PORTS_NAMES))
	@echo "spare ports: building the side-by-side bench"
	@$(call spare_ports_build,$(SPARE_PORTS_SIDE_DIR)/spare,$(SPARE_PORTS_SIDE_DIR)/verilator)
	@echo "spare ports: $(words $(SPARE_PORTS_SEEDS)) Verilator seeds of $(SPARE_PORTS_CYCLES) cycles, $(SPARE_PORTS_THREADS) at a time"
	@printf '%s\n' $(SPARE_PORTS_SEEDS) | xargs -P $(SPARE_PORTS_THREADS) -I SEED sh -c \
	  '$(call spare_ports_timed,$(SPARE_PORTS_SIDE_DIR)/verilator_SEED.log,$(SPARE_PORTS_SIDE_DIR)/verilator/Vccm_handshake_tb +seed=SEED +cycles=$(SPARE_PORTS_CYCLES))'
	@echo "spare ports: $(words $(SPARE_PORTS_POPPY_SEEDS)) four-state seeds of $(SPARE_PORTS_POPPY_CYCLES) cycles"
	@for seed in $(SPARE_PORTS_POPPY_SEEDS); do \
	  log=$(SPARE_PORTS_SIDE_DIR)/poppy_$$seed.log; \
	  $(call spare_ports_timed,$$log,poppy sim --timescale 1ns/1ps --threads $(SPARE_PORTS_THREADS) \
	    --build-threads $(SPARE_PORTS_THREADS) --cache $(SPARE_PORTS_SIDE_DIR)/poppy_cache --top ccm_handshake_tb \
	    $(SPARE_PORTS_MODELS) $(SPARE_PORTS_GRADE_RTL) $(addprefix $(SPARE_PORTS_SIDE_DIR)/spare/,$(SPARE_PORTS_NAMES)) \
	    $(SPARE_PORTS_BENCH) +seed=$$seed +cycles=$(SPARE_PORTS_POPPY_CYCLES)); \
	done
	@status=0; \
	for seed in $(SPARE_PORTS_SEEDS); do \
	  log=$(SPARE_PORTS_SIDE_DIR)/verilator_$$seed.log; \
	  $(call spare_ports_verdict,$$log,verilator seed $$seed); \
	done; \
	for seed in $(SPARE_PORTS_POPPY_SEEDS); do \
	  log=$(SPARE_PORTS_SIDE_DIR)/poppy_$$seed.log; \
	  $(call spare_ports_verdict,$$log,poppy seed $$seed); \
	done; \
	exit $$status

# The locked cases, the reset cases among them, with both releases behind the ports of the locked testbench
# Release 1.3 drives the ports, so the testbench and its cases are those of the release 1.3 copy, with REVISION 3.
# ccm8k takes the suffix _grade and release 1.3 the suffix _spare, and tests/ports/ccm_pair.sv compares them.
SPARE_PORTS_CASES_DIR := $(SPARE_PORTS_DIR)/cases
SPARE_PORTS_EXTRA_RUNS := commit_in_cell narrow_cells reset_in_read nodes_y_14
SPARE_PORTS_CASE_RUNS := $(BENCH_RUNS) $(SPARE_PORTS_EXTRA_RUNS)
SPARE_PORTS_PERIOD := +period_ns=0.833
SPARE_PORTS_PAIR := tests/ports/ccm_pair.sv
$(foreach run,$(BENCH_RUNS),$(eval SPARE_PORTS_ARGS_$(run) := $(BENCH_ARGS_$(run))))
$(foreach run,$(SPARE_PORTS_EXTRA_RUNS),$(eval SPARE_PORTS_ARGS_$(run) := +test=$(run)))
SPARE_PORTS_DEFINES = '-DCCM_CASES="$(CCM8K_SPARE_SRC)/tests/cases/"'

# Build the locked testbench on the pair in Verilator
# 1: folder of the renamed ccm8k copy, 2: folder of the renamed release 1.3 copy, 3: build folder
define spare_ports_cases_build
verilator --binary --timing -j $(SPARE_PORTS_THREADS) --top-module ccm_tb -Wno-fatal -Wno-lint -Wno-style \
  $(SPARE_PORTS_DEFINES) --Mdir $(3) -o Vccm_tb $(SPARE_PORTS_MODELS) $(addprefix $(1)/,$(SPARE_PORTS_GRADE_NAMES)) \
  $(addprefix $(2)/,$(SPARE_PORTS_NAMES)) $(SPARE_PORTS_PAIR) $(CCM8K_SPARE_SRC)/tests/tb/ccm_tb.sv > $(3).log 2>&1 \
  || { tail -n 30 $(3).log; exit 1; }
endef

# Pass a case on a clean exit, BENCH PASS, a comparison with no mismatch and no error line
# 1: log, 2: run
define spare_ports_cases_verdict
if grep -qx 0 $(1).rc && grep -qx 'BENCH PASS' $(1) && grep -q '^pair: [0-9]* cycles, .* 0 mismatches$$' $(1) \
  && ! grep -qiE 'BENCH FAIL|^ERROR|%Error|error:|Assertion failed' $(1); then \
  echo "PASS $(2) in $$(cat $(1).seconds) s: $$(grep -h '^pair: ' $(1) | sed 's/^pair: //')"; \
else \
  echo "FAIL $(2) (see $(1))"; grep -m 5 '^ERROR\|BENCH FAIL' $(1); tail -n 4 $(1); status=1; \
fi
endef

ccm8k-spare-ports-cases: ccm8k-source ccm8k-spare-source
	@$(call spare_ports_rename,$(CCM8K_SRC)/rtl,$(SPARE_PORTS_CASES_DIR)/grade,grade,$(SPARE_PORTS_GRADE_NAMES))
	@$(call spare_ports_rename,$(CCM8K_SPARE_SRC)/rtl,$(SPARE_PORTS_CASES_DIR)/spare,spare,$(SPARE_PORTS_NAMES))
	@echo "spare ports: building the locked testbench on both releases"
	@$(call spare_ports_cases_build,$(SPARE_PORTS_CASES_DIR)/grade,$(SPARE_PORTS_CASES_DIR)/spare,$(SPARE_PORTS_CASES_DIR)/verilator)
	@echo "spare ports: $(words $(SPARE_PORTS_CASE_RUNS)) locked cases in Verilator and in the four-state simulator"
	@status=0; \
	$(foreach run,$(SPARE_PORTS_CASE_RUNS),log=$(SPARE_PORTS_CASES_DIR)/verilator_$(run).log; \
	  $(call spare_ports_timed,$$log,$(SPARE_PORTS_CASES_DIR)/verilator/Vccm_tb $(SPARE_PORTS_ARGS_$(run)) $(SPARE_PORTS_PERIOD)); \
	  $(call spare_ports_cases_verdict,$$log,verilator $(run));) \
	$(foreach run,$(SPARE_PORTS_CASE_RUNS),log=$(SPARE_PORTS_CASES_DIR)/poppy_$(run).log; \
	  $(call spare_ports_timed,$$log,poppy sim --threads $(SPARE_PORTS_THREADS) --build-threads $(SPARE_PORTS_THREADS) \
	    --cache $(SPARE_PORTS_CASES_DIR)/poppy_cache --top ccm_tb $(SPARE_PORTS_DEFINES) $(SPARE_PORTS_MODELS) \
	    $(addprefix $(SPARE_PORTS_CASES_DIR)/grade/,$(SPARE_PORTS_GRADE_NAMES)) \
	    $(addprefix $(SPARE_PORTS_CASES_DIR)/spare/,$(SPARE_PORTS_NAMES)) $(SPARE_PORTS_PAIR) \
	    $(CCM8K_SPARE_SRC)/tests/tb/ccm_tb.sv $(SPARE_PORTS_ARGS_$(run)) $(SPARE_PORTS_PERIOD)); \
	  $(call spare_ports_cases_verdict,$$log,poppy $(run));) \
	exit $$status

# Copy release 1.3 and apply a patch that breaks it
# 1: name, 2: patch
define spare_ports_break
rm -rf $(SPARE_PORTS_SIDE_DIR)/$(1)_src && mkdir -p $(SPARE_PORTS_SIDE_DIR)/$(1)_src && \
cp -r $(CCM8K_SPARE_SRC)/rtl $(SPARE_PORTS_SIDE_DIR)/$(1)_src/ && \
{ patch -p1 --batch --forward -F 0 -d $(SPARE_PORTS_SIDE_DIR)/$(1)_src -i $(CURDIR)/$(2) \
  > $(SPARE_PORTS_SIDE_DIR)/$(1)_patch.log && ! grep -q offset $(SPARE_PORTS_SIDE_DIR)/$(1)_patch.log \
  || { cat $(SPARE_PORTS_SIDE_DIR)/$(1)_patch.log; exit 1; }; } && \
$(call spare_ports_rename,$(SPARE_PORTS_SIDE_DIR)/$(1)_src/rtl,$(SPARE_PORTS_SIDE_DIR)/$(1),spare,$(SPARE_PORTS_NAMES))
endef

# Build and run the side-by-side bench on a broken copy
# 1: name
define spare_ports_broken_run
echo "spare ports: building the side-by-side bench on the copy $(1)" && \
$(call spare_ports_build,$(SPARE_PORTS_SIDE_DIR)/$(1),$(SPARE_PORTS_SIDE_DIR)/verilator_$(1)) && \
$(SPARE_PORTS_SIDE_DIR)/verilator_$(1)/Vccm_handshake_tb +seed=1 +cycles=$(SPARE_PORTS_BROKEN_CYCLES) \
  > $(SPARE_PORTS_SIDE_DIR)/$(1).log 2>&1
endef

# The bench must fail on a copy whose s_axil_bvalid comes one control cycle late, with a port mismatch on it and
# no handshake register fault, and on a copy whose s_axil_rvalid also falls at clk edges between the control
# edges, with the handshake register fault. The locked case core_reset on the pair must fail on the late copy. The
# third copy takes the mark's next state from its set term alone, a mutant that the locked testbench lets through,
# and holds the handshakes low for the control edges between a control reset's assertion and its delayed copy.
ccm8k-spare-ports-broken: ccm8k-source ccm8k-spare-source $(SPARE_PORTS_LATE_PATCH) $(SPARE_PORTS_OFF_EDGE_PATCH) \
  $(SPARE_PORTS_SETTLED_PATCH)
	@$(call spare_ports_break,late,$(SPARE_PORTS_LATE_PATCH))
	@$(call spare_ports_broken_run,late); \
	log=$(SPARE_PORTS_SIDE_DIR)/late.log; \
	if grep -q '^handshake bench: seed' $$log && grep -q '^PORTS FAIL' $$log \
	  && grep -q '^ERROR cycle [0-9]*: port s_axil_bvalid: ' $$log && ! grep -q '^ERROR cycle [0-9]*: handshake register' $$log; then \
	  echo "PASS late copy: the bench fails on s_axil_bvalid"; grep -m 2 '^ERROR' $$log; grep '^PORTS FAIL' $$log; \
	else \
	  echo "FAIL late copy: the bench did not catch the late s_axil_bvalid as a port mismatch alone (see $$log)"; \
	  tail -n 6 $$log; exit 1; \
	fi
	@$(call spare_ports_rename,$(CCM8K_SRC)/rtl,$(SPARE_PORTS_SIDE_DIR)/grade,grade,$(SPARE_PORTS_GRADE_NAMES))
	@echo "spare ports: building the locked testbench on ccm8k and the copy late"
	@$(call spare_ports_cases_build,$(SPARE_PORTS_SIDE_DIR)/grade,$(SPARE_PORTS_SIDE_DIR)/late,$(SPARE_PORTS_SIDE_DIR)/verilator_late_cases)
	@log=$(SPARE_PORTS_SIDE_DIR)/late_core_reset.log; \
	$(SPARE_PORTS_SIDE_DIR)/verilator_late_cases/Vccm_tb $(SPARE_PORTS_ARGS_core_reset) $(SPARE_PORTS_PERIOD) > $$log 2>&1; \
	if grep -q '^ERROR cycle [0-9]*: pair port s_axil_bvalid: ' $$log && grep -q '^pair: .*[1-9][0-9]* mismatches$$' $$log; then \
	  echo "PASS late copy: the locked case core_reset on the pair fails on s_axil_bvalid"; \
	  grep -m 1 '^ERROR cycle [0-9]*: pair port' $$log; grep '^pair: ' $$log; \
	else \
	  echo "FAIL late copy: the pair did not catch the late s_axil_bvalid in core_reset (see $$log)"; \
	  tail -n 6 $$log; exit 1; \
	fi
	@$(call spare_ports_break,off_edge,$(SPARE_PORTS_OFF_EDGE_PATCH))
	@$(call spare_ports_broken_run,off_edge); \
	log=$(SPARE_PORTS_SIDE_DIR)/off_edge.log; \
	if grep -q '^handshake bench: seed' $$log && grep -q '^PORTS FAIL' $$log \
	  && grep -q '^ERROR cycle [0-9]*: handshake register s_axil_rvalid of release 1.3 changed from 1 to 0 at a clk edge that is no control edge' $$log; then \
	  echo "PASS off-edge copy: the handshake register check fails on s_axil_rvalid"; \
	  grep -m 1 '^ERROR cycle [0-9]*: handshake register' $$log; grep '^PORTS FAIL' $$log; \
	else \
	  echo "FAIL off-edge copy: the handshake register check did not catch s_axil_rvalid (see $$log)"; \
	  tail -n 6 $$log; exit 1; \
	fi
	@$(call spare_ports_break,settled,$(SPARE_PORTS_SETTLED_PATCH))
	@$(call spare_ports_broken_run,settled); \
	log=$(SPARE_PORTS_SIDE_DIR)/settled.log; \
	if grep -q '^handshake bench: seed' $$log && grep -q '^PORTS FAIL' $$log \
	  && grep -q '^ERROR cycle [0-9]*: port s_axil_[a-z]*: 1 in ccm8k, 0 in release 1.3' $$log; then \
	  echo "PASS settled copy: the bench fails on a handshake held low after a control reset"; \
	  grep -m 1 '^ERROR cycle [0-9]*: port' $$log; grep '^PORTS FAIL' $$log; \
	else \
	  echo "FAIL settled copy: the bench did not catch the mark's next state without its register (see $$log)"; \
	  tail -n 6 $$log; exit 1; \
	fi

# Check that every pixel and AXI4-Lite output comes straight from a register on the release 1.3 netlist, and that
# the check fails on the release 1.3 copy synthesized without its handshake registers
SPARE_PORTS_NETLIST := $(CCM8K_SPARE_BUILD)/synth/ccm.v
SPARE_PORTS_BEFORE := $(SPARE_PORTS_DIR)/before
SPARE_PORTS_BEFORE_PATCHES := $(filter-out spare/handshake.patch,$(CCM8K_SPARE_PATCHES))
SPARE_PORTS_HANDSHAKES := s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
# The AXI4-Lite valids and readies reach the handshake registers over two clk cycles, through more than one select
# cell, so only the address, data and strobe inputs are held to a register at once.
SPARE_PORTS_STRUCTURE = $(PYTHON) tests/ports/port_structure.py --liberty $(K8_PORTS_LIBERTY) \
  --data s_axis_tdata s_axis_tuser s_axis_tlast 's_axil_awaddr[15:2]' s_axil_wdata s_axil_wstrb 's_axil_araddr[15:2]' \
  --select s_axis_tvalid m_axis_tready \
  --unread 's_axil_awaddr[1:0]' 's_axil_araddr[1:0]' 's_axil_wdata[15:12]' 's_axil_wdata[31:28]' \
  --registered m_axis_tdata m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready \
  s_axil_awready s_axil_wready 's_axil_bresp[1:0]' s_axil_bvalid s_axil_arready 's_axil_rdata[31:0]' \
  's_axil_rresp[1:0]' s_axil_rvalid
# 40 pixel outputs and 41 AXI4-Lite outputs
SPARE_PORTS_OUTPUTS := 81

# Copy the release 1.3 sources without the handshake patch and synthesize them with the release's settings
# The handshake registers' constraint file names registers that this copy lacks, so it takes the settle mark's file
# that release 1.3 had before the patch.
$(SPARE_PORTS_DIR)/before.done: scripts/eco_source.py $(SPARE_PORTS_BEFORE_PATCHES) $(ECO_SOURCES)
	$(PYTHON) scripts/eco_source.py --dest $(SPARE_PORTS_BEFORE)/src $(addprefix --patch ,$(SPARE_PORTS_BEFORE_PATCHES))
	touch $@

$(SPARE_PORTS_BEFORE)/synth/ccm.v: $(SPARE_PORTS_DIR)/before.done
	$(MAKE) --no-print-directory synth BUILD=$(SPARE_PORTS_BEFORE) SYNTH_LIST=$(SPARE_PORTS_BEFORE)/src/rtl/ccm_root.f \
	  $(CCM8K_SPARE_SETTINGS) FUNC_SDC_EXTRA=$(LP_SDC)

ccm8k-spare-port-structure: $(SPARE_PORTS_BEFORE)/synth/ccm.v
	@test -f $(SPARE_PORTS_NETLIST) || { echo "FAIL release 1.3: no netlist at $(SPARE_PORTS_NETLIST) (make ccm8k-spare-synth)"; exit 1; }
	@status=0; \
	$(SPARE_PORTS_STRUCTURE) --netlist $(SPARE_PORTS_NETLIST) > $(SPARE_PORTS_DIR)/structure_spare.log 2>&1 \
	  && grep -qx 'port structure: PASS' $(SPARE_PORTS_DIR)/structure_spare.log \
	  && grep -qx 'port structure: $(SPARE_PORTS_OUTPUTS) outputs checked for a register driver' $(SPARE_PORTS_DIR)/structure_spare.log; \
	result=$$?; \
	cat $(SPARE_PORTS_DIR)/structure_spare.log; \
	if [ $$result -eq 0 ]; then echo "PASS release 1.3: all $(SPARE_PORTS_OUTPUTS) outputs checked come from a register"; \
	else echo "FAIL release 1.3: see above"; status=1; fi; \
	$(SPARE_PORTS_STRUCTURE) --netlist $(SPARE_PORTS_BEFORE)/synth/ccm.v > $(SPARE_PORTS_DIR)/structure_before.log 2>&1; \
	found=0; \
	for port in $(SPARE_PORTS_HANDSHAKES); do \
	  grep -q "^port structure: $$port: driven by logic" $(SPARE_PORTS_DIR)/structure_before.log && found=$$((found + 1)); \
	done; \
	if grep -q '^port structure: FAIL [0-9]* violations' $(SPARE_PORTS_DIR)/structure_before.log && [ $$found -eq 5 ] \
	  && grep -qx 'port structure: $(SPARE_PORTS_OUTPUTS) outputs checked for a register driver' $(SPARE_PORTS_DIR)/structure_before.log; then \
	  echo "PASS release 1.3 without the handshake patch: the check fails on it, with all five handshakes driven by logic"; \
	  grep '^port structure: \(s_axil_.*driven by\|FAIL\)' $(SPARE_PORTS_DIR)/structure_before.log | sed 's/^/  /'; \
	else \
	  echo "FAIL release 1.3 without the handshake patch: the check did not find its gated handshakes (see $(SPARE_PORTS_DIR)/structure_before.log)"; \
	  status=1; \
	fi; \
	exit $$status
