# ------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence tool commands
# ------------------------------------------------------------------

# Threads of every tool run, pinned so that runs repeat
THREADS ?= 4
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
# any value.
EQUIV_DIR  := $(FLOW_DIR)/equiv
EQUIV_WALL ?= 900

$(EQUIV_DIR)/equivalent: $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/fulmar.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top fulmar $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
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
