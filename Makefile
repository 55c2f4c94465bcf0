# ------------------------------------------------------------------
# Makefile : synthesis and layout flow of the fulmar block
# ------------------------------------------------------------------

SHELL := /bin/bash

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
SDC       := constraints/fulmar.sdc

# RTL files as design.json lists them
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SIGNOFF_CONFIG ?= signoff/fulmar.toml

include tools/tools.mk

export FLOW_RESULTS  := $(FLOW_DIR)
export SYNTH_NETLIST := $(SYNTH_DIR)/fulmar.v

.PHONY: all synth floorplan place cts route gds signoff views \
        ci-flow signoff-early check-floorplan check-floorplan-test equivalence pictures clean
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage's stamp holds the sums of its inputs and changes only when
# one of them does, so a stage is redone only for a real change.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(SDC) tools/synth.tcl flow/settings.tcl

synth: $(SYNTH_DIR)/fulmar.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/fulmar.v: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files; design.json lists them"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.rpt

# ------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops, power grid
# ------------------------------------------------------------------

FLOORPLAN_INPUTS := $(SYNTH_DIR)/fulmar.v $(SDC) \
  $(addprefix flow/,settings.tcl setup.tcl checks.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl power.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/fulmar.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log) || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

# ------------------------------------------------------------------
# Placement: global placement, scan chains, repair, legal placement
# ------------------------------------------------------------------

PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb $(SDC) \
  $(addprefix flow/,settings.tcl setup.tcl checks.tcl place.tcl scan_stitch.tcl)

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log) || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep -E '^worst slack|^tns' $(FLOW_DIR)/place.log

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

# ------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------

cts route gds views:
	@echo "$@: this stage is not part of the flow yet"; exit 1

signoff:
	@echo "signoff: needs the routed layout and its GDS, which the flow does not build yet"; exit 1

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

pictures: $(FLOW_DIR)/2_floorplan.png $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# ------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------

signoff-early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --netlist $(SYNTH_DIR)/fulmar.v

check-floorplan-test: $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --netlist $(SYNTH_DIR)/fulmar.v \
	  --self-test $(FLOW_DIR)/floorplan_test

equivalence: $(EQUIV_DIR)/equivalent

# Synthesis, floorplan, power grid and placement of the real design,
# then its constraints, floorplan rules and equivalence with the RTL
ci-flow: place
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-test
	$(MAKE) --no-print-directory equivalence

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(FLOW_DIR)/floorplan_test $(FLOW_DIR)/reports
	rm -f $(addprefix $(FLOW_DIR)/,*.odb *.def *.v *.png *.log *.sha)
