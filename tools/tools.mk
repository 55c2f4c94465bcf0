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

# $(call equiv_job,DIR,NETLIST,RTL_FILES,STAGES): the proof of NETLIST
# against RTL_FILES in DIR, with the synthesis stages as hints
define equiv_job
rm -rf $(1) && mkdir -p $(1)/in && \
gatesyn ref --top fulmar $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 && \
$(if $(SPARES),mv $(1)/in/ref.v $(1)/ref_logic.v && \
  python3 $(SPARES) insert $(1)/ref_logic.v $(1)/in/ref.v &&) \
python3 tools/drop_port.py scan_out $(2) $(1)/in/net.v && \
cp -r $(4) $(1)/in/stages && \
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
  > $(1)/job.yaml && \
cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1
endef

$(EQUIV_DIR)/equivalent: $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/fulmar.v
	($(call equiv_job,$(EQUIV_DIR),$(FLOW_DIR)/3_place.v,$(RTL_FILES),$(SYNTH_DIR)/stages)) || \
	  { tail -20 $(EQUIV_DIR)/eqcheck.log; exit 1; }
	touch $@

# ------------------------------------------------------------------
# Equivalence of the routed netlist with the RTL
# ------------------------------------------------------------------

# The routed netlist of each layout against its RTL: release 1.0 and the
# layouts built from synthesis by default, the kit-update ECO with ECO=1,
# revision 2's changed netlist with REVISION=2, revision 4's with
# REVISION=4, whose cells come from revision 3's synthesis, and revision
# 5's with REVISION=5, whose cells come from its layout's synthesis. The proof also settles
# the MAC product bits that sign-off's rtl check leaves to random
# cycles. Its test puts an inverter ahead of a register of the AXI4-Lite
# read data and must end NOT-EQUIVALENT; a pass or an undecided end of
# the test fails.
ifeq ($(REVISION),2)
ROUTED_NETLIST = $(R2_ECO)/7_eco.v
ROUTED_RTL     = $(R2_RTL)
else ifeq ($(REVISION),4)
ROUTED_NETLIST = $(R4_ECO)/7_eco.v
ROUTED_RTL     = $(RTL_FILES)
ROUTED_STAGES  = build/compact_r3/synth/stages
else ifeq ($(REVISION),5)
ROUTED_NETLIST = $(R5_ECO)/7_eco.v
ROUTED_RTL     = $(RTL_FILES)
ROUTED_STAGES  = $(R5_HOME)/synth/stages
else ifeq ($(ECO),1)
ROUTED_NETLIST = $(ECO_DIR)/7_eco.v
ROUTED_RTL     = $(RTL_FILES)
else
ROUTED_NETLIST = $(FLOW_DIR)/6_final.v
ROUTED_RTL     = $(RTL_FILES)
endif
ROUTED_EQUIV = $(dir $(ROUTED_NETLIST))equiv_routed
ROUTED_STAGES ?= $(SYNTH_DIR)/stages
FAULT_REGISTER := u_control.u_axi_lite.cfg_rdata[3]

equivalence-routed:
	test -f $(ROUTED_NETLIST) || { echo "no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	($(call equiv_job,$(ROUTED_EQUIV),$(ROUTED_NETLIST),$(ROUTED_RTL),$(ROUTED_STAGES))) || \
	  { tail -20 $(ROUTED_EQUIV)/eqcheck.log; exit 1; }
	grep -m1 'Verdict:' $(ROUTED_EQUIV)/eqcheck.log

equivalence-routed-test:
	test -f $(ROUTED_NETLIST) || { echo "no routed netlist $(ROUTED_NETLIST)"; exit 1; }
	mkdir -p $(ROUTED_EQUIV)_test
	python3 scripts/plant_netlist_fault.py $(ROUTED_NETLIST) $(ROUTED_EQUIV)_test/fault.v \
	  --register '$(FAULT_REGISTER)'
	if ($(call equiv_job,$(ROUTED_EQUIV)_test/run,$(ROUTED_EQUIV)_test/fault.v,$(ROUTED_RTL),$(ROUTED_STAGES))); then \
	  echo "equivalence-routed-test: the planted fault passed"; exit 1; fi
	grep -m1 'Verdict: NOT-EQUIVALENT (exit 1)' $(ROUTED_EQUIV)_test/run/eqcheck.log || \
	  { echo "equivalence-routed-test: the planted fault was not found"; tail -5 $(ROUTED_EQUIV)_test/run/eqcheck.log; exit 1; }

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
XCHECK_RTL := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))))

xcheck-test:
	@rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault/$(XCHECK_RTL)
	@cp -r $(XCHECK_RTL)/rtl $(XCHECK_DIR)/fault/$(XCHECK_RTL)/
	@cd $(XCHECK_DIR)/fault/$(XCHECK_RTL) && patch -s -p1 < $(CURDIR)/tests/faults/xcheck_bvalid_reset.patch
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
