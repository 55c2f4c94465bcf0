# ------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence tool commands
# ------------------------------------------------------------------

# Threads of every tool run, pinned so that runs repeat
THREADS ?= 8
export THREADS

# Liberty files of the slow corner, as flow/settings.tcl names them
SLOW_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lib $$sram_libs]' | tclsh)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# $(call layout,SCRIPT,LOG); stops at the first error of the script
layout = laypnr -exit -no_splash -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# ------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
# Scan is compared in functional mode, with scan_en held low and the
# scan outputs taken off both designs. The reference holds x where the
# RTL reads past the end of an array (five-entry FIFOs behind three-bit
# pointers); the design never makes such a read, so those x may take
# any value. The compact derivative's spare cells are added to the
# reference as to the synthesized netlist.
EQUIV_DIR  := $(FLOW_DIR)/equiv
EQUIV_WALL ?= 900

$(EQUIV_DIR)/equivalent: $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/fulmar.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top fulmar $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(if $(SPARES),mv $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/ref_logic.v && \
	  python3 $(SPARES) insert $(EQUIV_DIR)/ref_logic.v $(EQUIV_DIR)/in/ref.v)
	python3 tools/drop_port.py scan_out $(FLOW_DIR)/3_place.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'fulmar'" \
	  "verilog_design2_top: 'fulmar'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'clk_cfg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || \
	  { tail -20 eqcheck.log; exit 1; }
	touch $@

space := $(subst ,, )
comma := ,

# ------------------------------------------------------------------
# Four-state reset check of the control outputs
# ------------------------------------------------------------------

XCHECK_DIR := $(BUILD)/xcheck
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 256x32_c2_bm_bist.v 512x64_c2_bm_bist.v 256x64_c2_bm_bist.v)

# $(call xcheck_run,RTL_ROOT,LOG): the RTL of RTL_ROOT in four states
xcheck_run = printf '%s\n' $(addprefix $(1)/,$(RTL_FILES)) tb/models/*.v $(SRAM_MODELS) \
  tests/xcheck/fulmar_xcheck_tb.sv > $(2).f && \
  poppy sim -f $(2).f +define+FUNCTIONAL --top fulmar_xcheck_tb --seed 1 > $(2) 2>&1 && \
  grep -q '^XCHECK PASS' $(2)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,.,$(XCHECK_DIR)/xcheck.log) || { tail -5 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_DIR)/xcheck.log

# The check has to fail on RTL whose write response loses its reset
xcheck-test:
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault
	@cp -r rtl $(XCHECK_DIR)/fault/
	@cd $(XCHECK_DIR)/fault && patch -s -p1 < $(CURDIR)/tests/faults/xcheck_bvalid_reset.patch
	@if $(call xcheck_run,$(XCHECK_DIR)/fault,$(XCHECK_DIR)/fault.log); then \
	  echo "FAIL the reset check passed RTL with a write response that has no reset"; exit 1; \
	fi
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fault.log || { echo "FAIL the reset check did not judge the fault"; exit 1; }
	@echo "PASS the reset check fails on the planted fault: $$(grep -m1 '^XCHECK FAIL' $(XCHECK_DIR)/fault.log)"

# ------------------------------------------------------------------
# Scan shift simulation of the routed netlist
# ------------------------------------------------------------------

# $(call scan_sim,FILE_LIST,LENGTHS,LOG); zero delay, so the cells'
# specify blocks stay off
scan_sim = poppy sim -f $(1) --top fulmar_scan_tb --seed 1 -nospecify --threads $(THREADS) \
  +lengths=$(2) > $(3) 2>&1

# ------------------------------------------------------------------
# The workload's frame span, for the power over the frame alone
# ------------------------------------------------------------------

# The bench's workload run on revision 3's RTL and bench, with a monitor
# that prints the first accepted pixel beat and the DONE interrupt
FRAME_DIR := build/compact_r3/frame_window

frame-window: build/compact_r3/src/patched
	@mkdir -p $(FRAME_DIR)
	printf '%s\n' $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r3/design.json"))["files"]))') \
	  tb/models/*.v $(SRAM_MODELS) build/compact_r3/src/tb/fulmar_tb.sv tests/power/frame_window.sv > $(FRAME_DIR)/files.f
	poppy sim -f $(FRAME_DIR)/files.f --timescale 1ns/1ps --top fulmar_tb --top frame_window +test=workload \
	  > $(FRAME_DIR)/workload.log 2>&1 || { tail -5 $(FRAME_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(FRAME_DIR)/workload.log
	@grep '^FRAME WINDOW' $(FRAME_DIR)/workload.log
