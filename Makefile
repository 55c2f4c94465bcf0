# ------------------------------------------------------------------
# Makefile : synthesis and layout flow of the fulmar block
# ------------------------------------------------------------------

SHELL := /bin/bash

# A derivative of the block, the 130 MHz grade (GRADE=130) or the
# compact derivative (GRADE=compact), builds into a folder of its own,
# with its settings (flow/grade_GRADE.tcl, which flow/settings.tcl
# sources when FULMAR_GRADE names it) and its sign-off configuration.
# Unset, make builds release 1.0 and its kit-update ECO.
GRADE ?=

# Revision 2 of the compact derivative (REVISION=2) is a metal-only
# change on the compact derivative's routed layout, built into a folder
# of its own; its targets read the derivative's settings and layout.
REVISION ?=
ifeq ($(REVISION),2)
override GRADE := compact
endif

# Revision 3 (REVISION=3) is the compact derivative laid out anew on
# every layer from revision 2's RTL with a clock-gating patch, in a
# folder of its own, with the derivative's settings and its own
# (flow/revision_3.tcl)
ifeq ($(REVISION),3)
override GRADE := compact
endif

# Revision 4 (REVISION=4) is revision 3 with a functional change of its
# reset synchronizers, made as an all-layer ECO on revision 3's routed
# layout in a folder of its own; it synthesizes as revision 3 does
ifeq ($(REVISION),4)
override GRADE := compact
endif

# Revision 5 (REVISION=5) is release 1.0's function with revision 4's
# reset synchronizers, made as an ECO on each routed layout of releases
# 1.0 and 1.1: on the kit as installed (R5_KIT=current, the default), on
# its update (R5_KIT=update) and in the 130 MHz grade (GRADE=130). It
# keeps each layout's own settings, and its folder lies in the layout's.
R5_KIT ?= current
ifeq ($(REVISION),5)
ifneq ($(filter-out 130,$(GRADE)),)
$(error revision 5 is made on release 1.0 and the 130 MHz grade only)
endif
endif

# Revision 2's and revision 4's folders, which the sign-off target below
# names
R2_DIR   := build/compact_r2
R2_SYNTH := $(R2_DIR)/synth
R2_ECO   := $(R2_DIR)/eco
R4_DIR   := build/compact_r4
R4_ECO   := $(R4_DIR)/change
ifeq ($(GRADE),)
BUILD := build
export FULMAR_GRADE :=
GRADE_SETTINGS :=
else
BUILD := build/grade_$(GRADE)
export FULMAR_GRADE := $(GRADE)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
endif

ifeq ($(REVISION),3)
BUILD := build/compact_r3
export FULMAR_REVISION := 3
GRADE_SETTINGS += flow/revision_3.tcl
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r3/design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/fulmar_compact_r3.toml
else ifeq ($(REVISION),4)
BUILD := build/compact_r4
export FULMAR_REVISION := 4
GRADE_SETTINGS += flow/revision_3.tcl flow/revision_4.tcl
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r4/design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/fulmar_compact_r4.toml
else ifeq ($(REVISION),5)
R5_HOME := $(BUILD)
BUILD := $(BUILD)/r5
export FULMAR_REVISION := 5
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r5/design.json"))["files"]))')
else
export FULMAR_REVISION :=
endif

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
ECO_DIR   := $(BUILD)/eco
RC_DIR    := $(BUILD)/rc
SDC       := constraints/fulmar.sdc
SETTINGS  := flow/settings.tcl flow/wire_rc.tcl $(GRADE_SETTINGS)

# The kit update's ban list and extraction rules: the ECO's, or the
# grade's own, since a grade is built on the updated kit
ifeq ($(GRADE),)
KIT_DIR   := $(ECO_DIR)/kit
KIT_DEPS  :=
else
KIT_DIR   := $(BUILD)/kit
KIT_DEPS  := $(KIT_DIR)/banned_cells.txt
endif

# A derivative's pins follow release 1.0's, read from its routed layout
ifeq ($(GRADE),)
RELEASE_DEF :=
else
RELEASE_DEF := build/flow/6_final.def
endif

# RTL files as design.json lists them
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

ifeq ($(GRADE),)
SIGNOFF_CONFIG ?= signoff/fulmar.toml
else
SIGNOFF_CONFIG ?= signoff/fulmar_$(GRADE).toml
endif
SIGNOFF_ECO_CONFIG ?= signoff/fulmar_eco.toml

# Revision 5 takes its layout's kit copy and extraction rules
ifeq ($(REVISION),5)
ifeq ($(GRADE),)
KIT_DIR  := $(R5_HOME)/eco/kit
KIT_DEPS :=
RC_DIR   := $(if $(filter update,$(R5_KIT)),$(R5_HOME)/eco/rc,$(R5_HOME)/rc)
else
KIT_DIR  := $(R5_HOME)/kit
KIT_DEPS := $(KIT_DIR)/banned_cells.txt
RC_DIR   := $(R5_HOME)/rc
endif
endif

# The layout that the change is made on, its synthesized netlist, scan
# chains and views, and the change's folder
ifeq ($(REVISION),5)
ifeq ($(GRADE),130)
R5_BASE    := build/grade_130/flow/6_final
R5_VIEWS0  := build/grade_130/flow/views
R5_ECO     := build/grade_130/r5/change
R5_TARGET  := $(R5_BASE).gds
R5_LABEL   := 130
SIGNOFF_CONFIG := signoff/fulmar_130.toml
# At 130 MHz the two port registers that fall at the core's entry take
# their clears three buffers nearer the tree's root, or pix_tready and
# det_tvalid fall 0.136 ns late at the slow corner
R5_CLEAR_TAPS := u_feature_path.u_pixel_input.ready_q:3 u_cascade.u_detection_output.full_q[0]:3
else ifeq ($(R5_KIT),update)
R5_BASE    := build/eco/7_eco
R5_VIEWS0  := build/eco/views
R5_ECO     := build/r5/update
R5_TARGET  := eco-gds
R5_LABEL   := update
SIGNOFF_CONFIG := signoff/fulmar_eco.toml
export FULMAR_KIT := update
else
R5_BASE    := build/flow/6_final
R5_VIEWS0  := build/flow/views
R5_ECO     := build/r5/change
R5_TARGET  := $(R5_BASE).gds
R5_LABEL   := current
SIGNOFF_CONFIG := signoff/fulmar.toml
endif
R5_FLOW    := $(dir $(R5_BASE))
R5_OLD     := $(R5_HOME)/synth/fulmar.v
R5_CHAINS  := $(R5_HOME)/flow/reports/scan_chains.txt
R5_PLACED  := $(R5_HOME)/flow/3_place.def

endif

include tools/tools.mk

export FLOW_RESULTS  := $(FLOW_DIR)
export SYNTH_NETLIST := $(SYNTH_DIR)/fulmar.v

.PHONY: $(LANES) compact-views r3-layout signoff-release r4-sources r4-bench r4-mutants r4-synth r4-difference \
        r4-changes r4-eco r4-gds r4-views r4-check-views r4-worst-paths r4-check-spares r4-check-banned \
        r4-read-registers r4-check-sram-clocks r4-reset-crossings r4-reset-crossings-synth r4-reset-crossings-r3 \
        r4-reset-assertion r4-reset-window r4-xcheck r4-checks r4-picture r4-draw-mutants
.PHONY: r5-sources r5-bench r5-mutants r5-synth r5-difference r5-changes r5-eco r5-gds r5-views r5-check-views \
        r5-worst-paths r5-check-banned r5-read-registers r5-reset-crossings r5-reset-crossings-synth \
        r5-reset-crossings-old r5-reset-assertion r5-reset-window r5-xcheck r5-picture r5-checks r5-draw-mutants
.PHONY: all synth floorplan place cts grt route final gds signoff views clock-report clock-report-test \
        signoff-function ci xcheck xcheck-test runs-picture scan-sim scan-sim-test rc-rules rc-rules-test \
        eco-kit eco eco-gds eco-check signoff-eco eco-clock-report eco-scan-sim eco-check-floorplan eco-views \
        check-views check-views-test eco-check-views eco-check-views-test \
        power-feeds drc-extra synth-units worst-paths eco-worst-paths \
        ci-flow signoff-early check-floorplan check-floorplan-test equivalence equivalence-routed equivalence-routed-test pictures clean \
        read-registers check-banned congestion-map check-spares check-spares-test power-feeds-compact \
        r2-sources r2-synth r2-patch r2-eco r2-gds r2-views r2-check-views r2-worst-paths r2-check-spares \
        r2-check-banned r2-read-registers r2-checks r2-reset-window r2-bench r2-mutants r2-picture release-mutants
.DELETE_ON_ERROR:

all: gds

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage's stamp holds the sums of its inputs and changes only when
# one of them does, so a stage is redone only for a real change. The new
# sums go to a file of each shell's own, since CI stamps release 1.0's
# stages from two makes at once.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The compact derivative's spare cells are added to the synthesized
# netlist, so that they stand on both sides of the equivalence proof
ifeq ($(GRADE),compact)
SPARES := scripts/spare_cells.py
else
SPARES :=
endif

SYNTH_INPUTS := $(RTL_FILES) $(SDC) tools/synth.tcl $(SETTINGS) $(KIT_DEPS) $(SPARES)

synth: $(SYNTH_DIR)/fulmar.v

$(SYNTH_DIR)/inputs.sha: $(KIT_DEPS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/fulmar.v: $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files; design.json lists them"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/counts.rpt
ifneq ($(SPARES),)
	mv $(SYNTH_DIR)/fulmar.v $(SYNTH_DIR)/fulmar_logic.v
	python3 $(SPARES) insert $(SYNTH_DIR)/fulmar_logic.v $(SYNTH_DIR)/fulmar.v
endif

# Cells by unit: the same synthesis with the largest units kept apart,
# each with its own ports, for the breakdown of the block's size
UNIT_DIR     := $(BUILD)/synth_units
UNIT_MODULES := fulmar_select_port fulmar_window_array fulmar_registers fulmar_mac_unit

synth-units:
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)/stages
	SYNTH_BY_UNIT="$(UNIT_MODULES)" $(call synthesize,$(UNIT_DIR),$(RTL_FILES)) || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@for module in $(UNIT_MODULES) fulmar; do \
	  cells=$$(awk -v head="=== $$module ===" '$$0 == head {found = 1; next} found && / cells$$/ {print $$1; exit}' $(UNIT_DIR)/cell_usage.rpt); \
	  places=$$(grep -cE "^ *$$module\b" $(UNIT_DIR)/fulmar.v || true); \
	  test $$module != fulmar || places=1; \
	  test -n "$$cells" || { echo "synth-units: no cell count of $$module"; exit 1; }; \
	  printf '%-22s %6d cells x %d\n' $$module $$cells $$places; \
	done | tee $(UNIT_DIR)/units.txt
	@cat $(UNIT_DIR)/counts.rpt

# ------------------------------------------------------------------
# Floorplan: outline, macros, pins, scan flops, power grid
# ------------------------------------------------------------------

FLOORPLAN_INPUTS := $(SYNTH_DIR)/fulmar.v $(SDC) $(RELEASE_DEF) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl floorplan.tcl macros.tcl pins.tcl scan_swap.tcl spares.tcl power.tcl)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha: $(SYNTH_DIR)/fulmar.v $(RELEASE_DEF) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log) || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

# Release 1.0's routed layout, for a derivative's pins
ifneq ($(GRADE),)
$(RELEASE_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= REVISION= final
endif

# ------------------------------------------------------------------
# Placement: global placement, scan chains, repair, legal placement
# ------------------------------------------------------------------

PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb $(SDC) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl reports.tcl sizing.tcl read_registers.tcl pin_cells.tcl place.tcl scan_stitch.tcl)

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log) || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep -E '^worst slack|^tns' $(FLOW_DIR)/place.log

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

# ------------------------------------------------------------------
# Clock trees: tree, port budgets, timing repair, legal placement
# ------------------------------------------------------------------

CTS_INPUTS := $(FLOW_DIR)/3_place.odb $(SDC) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl reports.tcl sizing.tcl balance.tcl cts.tcl)

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log) || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -E '^cts ' $(FLOW_DIR)/cts.log

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.odb

# ------------------------------------------------------------------
# Global route: routes, repair on them, antenna diodes
# ------------------------------------------------------------------

GRT_INPUTS := $(FLOW_DIR)/4_cts.odb $(SDC) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl reports.tcl sizing.tcl grt.tcl)

grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/grt.sha: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.sha
	$(call layout,flow/grt.tcl,$(FLOW_DIR)/grt.log) || { tail -20 $(FLOW_DIR)/grt.log; exit 1; }
	@grep -E '^grt ' $(FLOW_DIR)/grt.log

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Stages that extract at each corner read the corners' rules
ifeq ($(GRADE),compact)
CORNER_RULES := $(RC_DIR)/slow.rules
else
CORNER_RULES :=
endif

ROUTE_INPUTS := $(FLOW_DIR)/5_1_grt.odb $(SDC) $(CORNER_RULES) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl reports.tcl sizing.tcl balance.tcl route.tcl)

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/5_1_grt.odb $(CORNER_RULES) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha
	$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log) || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep -E '^route ' $(FLOW_DIR)/route.log

# ------------------------------------------------------------------
# Fill and the final database
# ------------------------------------------------------------------

FINAL_INPUTS := $(FLOW_DIR)/5_route.odb $(SDC) $(CORNER_RULES) \
  $(SETTINGS) $(addprefix flow/,setup.tcl checks.tcl reports.tcl final.tcl)

final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/5_route.odb $(CORNER_RULES) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sha
	$(call layout,flow/final.tcl,$(FLOW_DIR)/final.log) || { tail -20 $(FLOW_DIR)/final.log; exit 1; }
	@grep -E '^final ' $(FLOW_DIR)/final.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# ------------------------------------------------------------------
# GDS: the DEF merged with the kit's cell and SRAM layouts
# ------------------------------------------------------------------

settings = $(shell echo 'source flow/settings.tcl; puts [concat $(1)]' | tclsh)

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	klayout -b -r flow/gds.py \
	  -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -rd top=fulmar \
	  -rd tech=$(call settings,$$layout_tech) -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef $$cell_lef $$sram_lefs)" \
	  -rd layouts="$(call settings,$$cell_gds $$sram_gds)" > $(FLOW_DIR)/gds.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/gds.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each release's views come from its routed database, one session for
# the abstract and netlist, one for each corner and one for each mode;
# GDS is the stream that sign-off judges
VIEW_DIR := $(FLOW_DIR)/views
MODES    := func shift

# $(call view_session,DATABASE,DIR,LOG,SETTINGS)
view_session = env VIEW_DB=$(1) VIEW_DIR=$(2) $(4) $(call layout,flow/views.tcl,$(3)) || { tail -20 $(3); exit 1; }

# $(call make_views,DATABASE,GDS,DIR,RULES_DIR)
define make_views
	rm -rf $(3) && mkdir -p $(3)/logs
	$(call view_session,$(1),$(3),$(3)/logs/abstract.log,)
	for corner in $(CORNERS); do \
	  $(call view_session,$(1),$(3),$(3)/logs/$$corner.log,VIEW_CORNER=$$corner VIEW_RULES=$(4)/$$corner.rules); \
	done
	for mode in $(MODES); do \
	  $(call view_session,$(1),$(3),$(3)/logs/$$mode.log,VIEW_MODE=$$mode); \
	done
	cp $(2) $(3)/fulmar.gds
	@ls $(3)
endef

views: $(VIEW_DIR)/fulmar.gds

$(VIEW_DIR)/fulmar.gds: $(FLOW_DIR)/6_final.gds $(RC_DIR)/slow.rules flow/views.tcl $(SDC)
	$(call make_views,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final.gds,$(VIEW_DIR),$(RC_DIR))

# Each release's views read back against its routed DEF, and the
# read-back's planted faults
# $(call check_views,VIEW_DIR,DEF)
check_views = python3 scripts/check_views.py $(1) --def $(2)

check-views: $(VIEW_DIR)/fulmar.gds
	$(call check_views,$(VIEW_DIR),$(FLOW_DIR)/6_final.def) --summary $(VIEW_DIR)/summary.txt

check-views-test: $(VIEW_DIR)/fulmar.gds
	$(call check_views,$(VIEW_DIR),$(FLOW_DIR)/6_final.def) --self-test $(FLOW_DIR)/views_test

eco-check-views: $(ECO_DIR)/views/fulmar.gds
	$(call check_views,$(ECO_DIR)/views,$(ECO_DIR)/7_eco.def) --summary $(ECO_DIR)/views/summary.txt

eco-check-views-test: $(ECO_DIR)/views/fulmar.gds
	$(call check_views,$(ECO_DIR)/views,$(ECO_DIR)/7_eco.def) --self-test $(ECO_DIR)/views_test

eco-views: $(ECO_DIR)/views/fulmar.gds

$(ECO_DIR)/views/fulmar.gds: $(ECO_DIR)/7_eco.gds $(ECO_DIR)/rc/slow.rules flow/views.tcl $(SDC)
	$(call make_views,$(ECO_DIR)/7_eco.odb,$(ECO_DIR)/7_eco.gds,$(ECO_DIR)/views,$(ECO_DIR)/rc)

# ------------------------------------------------------------------
# Worst paths of the views
# ------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in each mode, from
# a release's views with the sign-off constraints; the four sessions of
# a release run side by side, one thread each. The views are read as
# they were handed off: a missing view stops the target, and the views
# are not rebuilt, since that would rerun the flow after any change of
# its scripts.
WORST_CORNERS := slow fast
WORST_VIEWS    = $(addprefix $(1)/,fulmar.v $(foreach corner,$(WORST_CORNERS),fulmar_$(corner).spef))

# $(call worst_session,VIEW_DIR,OUT_DIR), for $$mode and $$corner
worst_session = env WORST_NETLIST=$(1)/fulmar.v WORST_SPEF=$(1)/fulmar_$$corner.spef \
  WORST_CORNER=$$corner WORST_MODE=$$mode WORST_REPORT=$(2)/$${mode}_$$corner.rpt THREADS=1 \
  openroad -exit -no_splash -no_init -threads 1 scripts/worst_paths.tcl > $(2)/$${mode}_$$corner.log 2>&1

# $(call worst_paths,VIEW_DIR,OUT_DIR,RELEASE)
define worst_paths
	rm -rf $(2) && mkdir -p $(2)
	@sessions=; \
	for mode in $(MODES); do \
	  for corner in $(WORST_CORNERS); do \
	    { $(call worst_session,$(1),$(2)) || { tail -20 $(2)/$${mode}_$$corner.log; exit 1; }; } & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	exit $$failed
	python3 scripts/worst_paths.py $(2) --release $(3)
endef

worst-paths: $(call WORST_VIEWS,$(VIEW_DIR))
	$(call worst_paths,$(VIEW_DIR),$(BUILD)/worst_paths,$(if $(REVISION),compact_r$(REVISION),$(if $(GRADE),grade_$(GRADE),frozen)))

eco-worst-paths: $(call WORST_VIEWS,$(ECO_DIR)/views)
	$(call worst_paths,$(ECO_DIR)/views,$(ECO_DIR)/worst_paths,eco)

# ------------------------------------------------------------------
# Extraction rules of the corners
# ------------------------------------------------------------------

# Slow takes the kit's maximum spread and fast its minimum spread on the
# flow's rules; the kit update's rules get the same spread
# $(call rc_corners,NOMINAL_RULES,OUT_DIR)
rc_corners = python3 scripts/rc_corners.py $(1) --out $(2) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

rc-rules: $(RC_DIR)/slow.rules

# A grade extracts the kit update's rules, as the ECO does
ifeq ($(GRADE),)
RC_NOMINAL = $(call settings,$$rc_rules)
else
RC_NOMINAL = $(KIT_DIR)/IHP_rcx_patterns.rules
endif

$(RC_DIR)/slow.rules: scripts/rc_corners.py $(SETTINGS) $(KIT_DEPS)
	@mkdir -p $(RC_DIR)
	$(call rc_corners,$(RC_NOMINAL),$(RC_DIR))

rc-rules-test: $(RC_DIR)/slow.rules
	python3 scripts/rc_corners.py $(RC_NOMINAL) --out $(RC_DIR) --self-test $(RC_DIR)/test

# ------------------------------------------------------------------
# Clock trees: insertion delay and skew at each corner
# ------------------------------------------------------------------

# The frozen layout by default; the kit update's with its own settings
CLOCK_DEF   ?= $(FLOW_DIR)/6_final.def
CLOCK_DIR   ?= $(FLOW_DIR)/clock
CLOCK_RC    ?= $(RC_DIR)
CORNERS     := slow typical fast

# $(call clock_report,DEF,CORNER,REPORT[,LIMITS]), in the layout tool
clock_report = env CLOCK_DEF=$(1) CLOCK_CORNER=$(2) CLOCK_RULES=$(CLOCK_RC)/$(2).rules CLOCK_REPORT=$(3) $(4) \
  $(call layout,scripts/clock_report.tcl,$(3).log)

clock-report: $(CLOCK_DEF) $(CLOCK_RC)/slow.rules
	@mkdir -p $(CLOCK_DIR)
	@failed=0; \
	for corner in $(CORNERS); do \
	  report=$(CLOCK_DIR)/$$corner.rpt; \
	  $(call clock_report,$<,$$corner,$$report) || failed=1; \
	  grep -E "^clk(_cfg)? +$$corner|FAIL" $$report || { tail -5 $$report.log; failed=1; }; \
	done; \
	exit $$failed

# The report has to fail on a limit below what it measures and on a
# placed design, which has no tree
CLOCK_PLACED ?= $(FLOW_DIR)/3_place.def

clock-report-test: $(CLOCK_DEF) $(CLOCK_PLACED) $(CLOCK_RC)/slow.rules
	@mkdir -p $(CLOCK_DIR)/test
	@for case in insertion skew tree; do \
	  def=$(CLOCK_DEF); limits=; \
	  case $$case in \
	    insertion) limits=CLOCK_MAX_INSERTION=0.5 ;; \
	    skew)      limits=CLOCK_MAX_SKEW=0.05 ;; \
	    tree)      def=$(CLOCK_PLACED) ;; \
	  esac; \
	  report=$(CLOCK_DIR)/test/$$case.rpt; \
	  if $(call clock_report,$$def,slow,$$report,$$limits); then \
	    echo "FAIL clock report passed the $$case case"; exit 1; \
	  fi; \
	  grep -q '^CLOCK REPORT FAIL' $$report || { echo "FAIL clock report did not judge the $$case case"; exit 1; }; \
	  echo "PASS $$case case fails: $$(grep -m1 -E 'FAIL' $$report)"; \
	done

# ------------------------------------------------------------------
# Scan shift simulation of the routed netlist
# ------------------------------------------------------------------

# The frozen netlist by default; the kit update's with its own settings
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_DIR     ?= $(BUILD)/scan_sim

# $(call scan_files,DIR[,FAULT]): expected lengths and file list
SCAN_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.txt
scan_files = python3 tests/scan/chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $(1) $(2)

scan-sim: $(SCAN_NETLIST)
	$(call scan_files,$(SCAN_DIR))
	$(call scan_sim,$(SCAN_DIR)/files.f,$(SCAN_DIR)/lengths.hex,$(SCAN_DIR)/scan.log) || \
	  { tail -20 $(SCAN_DIR)/scan.log; exit 1; }
	@grep -E '^chain|^SCAN' $(SCAN_DIR)/scan.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# The bench has to fail on a chain length off by one and on a netlist
# copy with one scan input left open
scan-sim-test: $(SCAN_NETLIST)
	@for case in length open; do \
	  dir=$(SCAN_DIR)/test/$$case; \
	  case $$case in \
	    length) fault="--offset 5:1" ;; \
	    open)   fault="--cut 2:600" ;; \
	  esac; \
	  $(call scan_files,$$dir,$$fault) || exit 1; \
	  if $(call scan_sim,$$dir/files.f,$$dir/lengths.hex,$$dir/scan.log); then \
	    echo "FAIL scan simulation passed the $$case case"; exit 1; \
	  fi; \
	  grep -q '^SCAN FAIL' $$dir/scan.log || { echo "FAIL scan simulation did not judge the $$case case"; tail -5 $$dir/scan.log; exit 1; }; \
	  echo "PASS $$case case fails: $$(grep -m1 -E '^chain .*FAIL' $$dir/scan.log)"; \
	done

# ------------------------------------------------------------------
# Sign-off: GDS, own checks, then the sign-off command
# ------------------------------------------------------------------

# Every level from release 1.0's routed layout, which the derivatives'
# pins follow, in four lanes side by side: revision 5 on release 1.0's
# two layouts, revision 5 on the 130 MHz grade, the compact derivative
# and revision 2, and revisions 3 and 4. Each lane logs to
# build/signoff_lanes. Release 1.0's and 1.1's own sign-off, before
# revision 5, ran at commit 3fca09a (signoff-release, signoff-eco and
# GRADE=130 signoff there).
LANE_DIR  := build/signoff_lanes
LANES     := lane-release lane-130 lane-compact lane-revisions
# Three at a time: four sign-off runs side by side outgrew the machine's
# 47 GiB and one was killed for memory (R33)
LANE_JOBS ?= 3

ifeq ($(REVISION),5)
signoff: $(R5_ECO)/7_eco.gds
	$(MAKE) --no-print-directory REVISION=5 rc-rules-test
	$(MAKE) --no-print-directory REVISION=5 r5-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
else ifeq ($(GRADE),)
signoff: $(FLOW_DIR)/6_final.gds
	rm -rf $(LANE_DIR) && mkdir -p $(LANE_DIR)
	$(MAKE) --no-print-directory -j$(LANE_JOBS) $(LANES) || { grep -h '^lane' $(LANE_DIR)/*.status; exit 1; }
	@grep -h '^lane' $(LANE_DIR)/*.status

# $(call lane,NAME,COMMANDS): a lane's commands, logged, with its verdict
define lane
	@echo "$(1) started $$(date -u +%T)"
	@mkdir -p $(LANE_DIR); { $(2); } > $(LANE_DIR)/$(1).log 2>&1; status=$$?; \
	  echo "lane $(1) exit $$status at $$(date -u +%T): $$(grep -h 'SIGNOFF [A-Z]*' $(LANE_DIR)/$(1).log | tr '\n' ' ')" \
	    > $(LANE_DIR)/$(1).status; \
	  cat $(LANE_DIR)/$(1).status; \
	  test $$status -eq 0 || { tail -20 $(LANE_DIR)/$(1).log; exit 1; }
endef

lane-release:
	$(call lane,release,$(MAKE) --no-print-directory REVISION=5 signoff && \
	  $(MAKE) --no-print-directory REVISION=5 R5_KIT=update signoff)

lane-130:
	$(call lane,130,$(MAKE) --no-print-directory GRADE=130 REVISION=5 signoff)

lane-compact: compact-views
	$(call lane,compact,$(MAKE) --no-print-directory GRADE=compact signoff && $(MAKE) --no-print-directory REVISION=2 signoff)

lane-revisions: compact-views r3-layout
	$(call lane,revisions,$(MAKE) --no-print-directory REVISION=3 signoff && $(MAKE) --no-print-directory REVISION=4 signoff)

# Release 1.2's views, which revision 3 compares its abstract with, and
# revision 3's layout, each built once for the lanes
compact-views:
	$(call lane,compact_views,$(MAKE) --no-print-directory GRADE=compact views)

r3-layout:
	$(call lane,r3_layout,$(MAKE) --no-print-directory REVISION=3 build/compact_r3/flow/6_final.gds)

# Release 1.0's own checks on its unchanged layout, each with its
# planted faults; revision 5's sign-off judges the changed one
signoff-release: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory rc-rules-test
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory clock-report-test
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory check-floorplan-test FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-test
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory scan-sim-test
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-test
	$(MAKE) --no-print-directory worst-paths
	$(call power_feeds) --def $(FLOW_DIR)/6_final.def
else ifeq ($(REVISION),2)
signoff: $(R2_ECO)/7_eco.gds
	$(MAKE) --no-print-directory rc-rules-test
	$(MAKE) --no-print-directory r2-checks
	signoff run signoff/fulmar_compact_r2.toml $(SIGNOFF_FLAGS)
else ifeq ($(REVISION),4)
signoff: $(R4_ECO)/7_eco.gds
	$(MAKE) --no-print-directory rc-rules-test
	$(MAKE) --no-print-directory r4-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
else ifeq ($(REVISION),3)
signoff: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory r3-release-views
	$(MAKE) --no-print-directory rc-rules-test
	$(MAKE) --no-print-directory read-registers
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory clock-report-test
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory check-floorplan-test FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory scan-sim-test
	$(MAKE) --no-print-directory check-banned
	$(MAKE) --no-print-directory r3-check-spares
	$(MAKE) --no-print-directory r3-check-sram-clocks
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-test
	$(MAKE) --no-print-directory r3-compare-lef
	$(MAKE) --no-print-directory worst-paths
	$(MAKE) --no-print-directory r3-reset-window
	$(call power_feeds) --def $(FLOW_DIR)/6_final.def $(POWER_DIE)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory r3-power-table
else ifeq ($(GRADE),130)
signoff:
	@echo "The 130 MHz grade's sign-off runs on revision 5: make GRADE=130 REVISION=5 signoff"; exit 1
else
signoff: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory rc-rules-test
	$(MAKE) --no-print-directory read-registers
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory clock-report-test
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory check-floorplan-test FLOORPLAN_DEF=$(FLOW_DIR)/6_final.def
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory scan-sim-test
	$(MAKE) --no-print-directory check-banned
ifneq ($(SPARES),)
	$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory check-spares-test
endif
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-test
	$(MAKE) --no-print-directory worst-paths
	$(call power_feeds) --def $(FLOW_DIR)/6_final.def $(POWER_DIE)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
endif

# The compact derivative's spare cells on its routed layout: groups,
# cells, places against the grid and connections, and the check's
# planted faults
check-spares: $(FLOW_DIR)/6_final.def $(KIT_DIR)/banned_cells.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt

check-spares-test: $(FLOW_DIR)/6_final.def $(KIT_DIR)/banned_cells.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --self-test $(FLOW_DIR)/spares_test

# A grade's cell store read registers at their macro pins, on the placed
# layout ahead of the clock tree, and the check's planted faults
read-registers: $(FLOW_DIR)/3_place.def
	python3 scripts/check_read_registers.py $< --banks 0,1,2,3
	python3 scripts/check_read_registers.py $< --self-test $(FLOW_DIR)/read_registers_test

# A grade's banned instances, and the count's planted fault
check-banned: $(FLOW_DIR)/6_final.def $(KIT_DIR)/banned_cells.txt
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only \
	  --self-test $(FLOW_DIR)/banned_test

# The groups that need only the sources, as every landing runs them
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Tests of the two mutants that survive sign-off's draw on the released
# RTL: a unit bench that catches one, a proof of equivalence for the
# other; run by hand (about 4 minutes)
release-mutants:
	bash tests/mutants/run.sh

# Static IR drop sources of both configurations, from the power grid's
# settings and the chip's feed pattern; with --def, a layout's straps are
# compared with them
power_feeds = python3 scripts/power_feeds.py

# The compact derivative's outline, for its sources and straps
ifeq ($(GRADE),compact)
POWER_DIE = --die $(call settings,$$die_size)
else
POWER_DIE =
endif

power-feeds:
	$(power_feeds)
	$(MAKE) --no-print-directory GRADE=compact power-feeds-compact

power-feeds-compact:
	$(power_feeds) $(POWER_DIE) --out signoff/power_feeds_compact.toml

# The DRC check with the kit's extra rules, on both of release 1.0's
# layouts, or with GRADE or REVISION on that layout. Off by default, as
# at a release; run by hand, not by make signoff.
ifeq ($(REVISION),5)
drc-extra: $(R5_ECO)/7_eco.gds
	signoff run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out build/signoff/drc_extra_r5_$(R5_LABEL)
else ifeq ($(GRADE),)
drc-extra: $(FLOW_DIR)/6_final.gds $(ECO_DIR)/7_eco.gds
	signoff run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out $(BUILD)/signoff/drc_extra
	signoff run $(SIGNOFF_ECO_CONFIG) -D drc_rules=extra --only drc --out $(BUILD)/signoff/drc_extra_eco
else ifeq ($(REVISION),2)
drc-extra: $(R2_ECO)/7_eco.gds
	signoff run signoff/fulmar_compact_r2.toml -D drc_rules=extra --only drc --out build/signoff/drc_extra_compact_r2
else ifeq ($(REVISION),4)
drc-extra: $(R4_ECO)/7_eco.gds
	signoff run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out build/signoff/drc_extra_compact_r4
else ifeq ($(REVISION),3)
drc-extra: $(FLOW_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out build/signoff/drc_extra_compact_r3
else
drc-extra: $(FLOW_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D drc_rules=extra --only drc --out build/signoff/drc_extra_$(GRADE)
endif

# Every check of a landing, with a pass count
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------
# Kit-update ECO on the frozen routed layout
# ------------------------------------------------------------------

# Banned cells and raised-capacitance rules, derived from the kit
eco-kit: $(KIT_DIR)/banned_cells.txt

$(KIT_DIR)/banned_cells.txt: eco/derive_kit.py
	@mkdir -p $(dir $(KIT_DIR))
	python3 eco/derive_kit.py --out $(KIT_DIR) > $(KIT_DIR).log 2>&1 || { tail -20 $(KIT_DIR).log; exit 1; }
	@cat $@

eco: $(ECO_DIR)/7_eco.odb

$(ECO_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb $(KIT_DIR)/banned_cells.txt eco/eco.tcl
	FLOW_RESULTS=$(ECO_DIR) $(call layout,eco/eco.tcl,$(ECO_DIR)/eco.log) || { tail -20 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v: $(ECO_DIR)/7_eco.odb

# The kit update's extraction rules at each corner
$(ECO_DIR)/rc/slow.rules: $(KIT_DIR)/banned_cells.txt scripts/rc_corners.py
	@mkdir -p $(ECO_DIR)/rc
	$(call rc_corners,$(KIT_DIR)/IHP_rcx_patterns.rules,$(ECO_DIR)/rc)

eco-gds: $(ECO_DIR)/7_eco.gds

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.odb flow/gds.py
	klayout -b -r flow/gds.py \
	  -rd def_file=$(ECO_DIR)/7_eco.def -rd gds_file=$@ -rd top=fulmar \
	  -rd tech=$(call settings,$$layout_tech) -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef $$cell_lef $$sram_lefs)" \
	  -rd layouts="$(call settings,$$cell_gds $$sram_gds)" > $(ECO_DIR)/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# Banned instances and macro placement, and the checks' planted faults
eco-check: $(ECO_DIR)/7_eco.odb
	python3 eco/check_eco.py
	python3 eco/check_eco.py --self-test $(ECO_DIR)/check_test
	python3 eco/derive_kit.py --self-test $(ECO_DIR)/kit_test

# The frozen layout's own checks on the kit update's layout: clock trees
# on its extraction, scan shift on its netlist, floorplan and scan rules
# on its DEF, each with the same planted faults
ECO_CLOCK := CLOCK_DEF=$(ECO_DIR)/7_eco.def CLOCK_DIR=$(ECO_DIR)/clock CLOCK_RC=$(ECO_DIR)/rc
ECO_SCAN  := SCAN_NETLIST=$(ECO_DIR)/7_eco.v SCAN_DIR=$(ECO_DIR)/scan_sim
ECO_PLAN  := FLOORPLAN_DEF=$(ECO_DIR)/7_eco.def FLOORPLAN_TEST_DIR=$(ECO_DIR)/floorplan_test

eco-clock-report: $(ECO_DIR)/7_eco.odb $(ECO_DIR)/rc/slow.rules
	$(MAKE) --no-print-directory clock-report $(ECO_CLOCK)
	$(MAKE) --no-print-directory clock-report-test $(ECO_CLOCK)

eco-scan-sim: $(ECO_DIR)/7_eco.odb
	$(MAKE) --no-print-directory scan-sim $(ECO_SCAN)
	$(MAKE) --no-print-directory scan-sim-test $(ECO_SCAN)

eco-check-floorplan: $(ECO_DIR)/7_eco.odb
	$(MAKE) --no-print-directory check-floorplan $(ECO_PLAN)
	$(MAKE) --no-print-directory check-floorplan-test $(ECO_PLAN)

signoff-eco: $(ECO_DIR)/7_eco.gds
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-clock-report
	$(MAKE) --no-print-directory eco-check-floorplan
	$(MAKE) --no-print-directory eco-scan-sim
	$(MAKE) --no-print-directory eco-check-views
	$(MAKE) --no-print-directory eco-check-views-test
	$(MAKE) --no-print-directory eco-worst-paths
	$(call power_feeds) --def $(ECO_DIR)/7_eco.def

# ------------------------------------------------------------------
# Revision 2: sources
# ------------------------------------------------------------------

# The released RTL and bench are copied into revision 2's folder and
# patched there; eco/r2/design.json names the copies
R2_SRC      := $(R2_DIR)/src
R2_PATCHES  := $(wildcard eco/r2/rtl.patch eco/r2/bench.patch)
R2_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r2/design.json"))["files"]))')

r2-sources: $(R2_SRC)/patched

$(R2_DIR)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) tb/fulmar_tb.sv $(R2_PATCHES))

$(R2_SRC)/patched: $(R2_DIR)/sources.sha
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl tb $(R2_SRC)/
	for patch in $(R2_PATCHES); do \
	  (cd $(R2_SRC) && patch -s -p1 --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	touch $@

# Revision 2's bench and design checks, as every landing runs them
r2-bench: $(R2_SRC)/patched $(KIT_DIR)/banned_cells.txt
	signoff run signoff/fulmar_compact_r2.toml --only design,bench --out $(R2_DIR)/signoff/bench

# Mutants of the lines that revision 2 changes, each of which the
# patched bench must catch; run by hand (about 6 minutes)
r2-mutants: $(R2_SRC)/patched
	bash tests/revision_mutants.sh 2

# ------------------------------------------------------------------
# Revision 2: synthesis
# ------------------------------------------------------------------

# The same synthesis as release 1.2's, on the patched RTL, with the same
# spare cells added: the reference of the ECO's equivalence proof

r2-synth: $(R2_SYNTH)/fulmar.v

$(R2_SYNTH)/inputs.sha: $(R2_SRC)/patched $(KIT_DEPS) FORCE
	$(call stamp,$(R2_RTL) $(SDC) tools/synth.tcl $(SETTINGS) $(KIT_DEPS) scripts/spare_cells.py)

$(R2_SYNTH)/fulmar.v: $(R2_SYNTH)/inputs.sha
	rm -rf $(R2_SYNTH)/stages
	$(call synthesize,$(R2_SYNTH),$(R2_RTL)) || { tail -20 $(R2_SYNTH)/synth.log; exit 1; }
	@cat $(R2_SYNTH)/counts.rpt
	mv $(R2_SYNTH)/fulmar.v $(R2_SYNTH)/fulmar_logic.v
	python3 scripts/spare_cells.py insert $(R2_SYNTH)/fulmar_logic.v $(R2_SYNTH)/fulmar.v

# ------------------------------------------------------------------
# Revision 2: the ECO stage on release 1.2's routed layout
# ------------------------------------------------------------------

# The logic difference between the revisions' synthesized netlists,
# mapped onto the routed layout's spare cells as a list of pin changes;
# eco/r2/changes.txt is the committed copy

r2-patch: $(R2_ECO)/changes.txt

R2_PATCH_INPUTS := eco/r2/patch.py $(SYNTH_DIR)/fulmar.v $(R2_SYNTH)/fulmar.v $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def

$(R2_ECO)/patch.sha: $(SYNTH_DIR)/fulmar.v $(R2_SYNTH)/fulmar.v $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(R2_PATCH_INPUTS))

$(R2_ECO)/changes.txt: $(R2_ECO)/patch.sha
	@mkdir -p $(R2_ECO)
	python3 eco/r2/patch.py --self-test --liberty $(call settings,$$cell_lib) --old $(SYNTH_DIR)/fulmar.v \
	  --new $(R2_SYNTH)/fulmar.v --routed $(FLOW_DIR)/6_final.v --def $(FLOW_DIR)/6_final.def \
	  --out $(R2_ECO)/patch > $(R2_ECO)/patch.log 2>&1 || { tail -20 $(R2_ECO)/patch.log; exit 1; }
	@grep -E '^difference: u_|^patch: u_|^patch: [0-9]' $(R2_ECO)/patch.log
	cp $(R2_ECO)/patch/changes.txt $@

# Pin changes, the new paths' timing on estimated wires, and the route
# of the touched nets with every other wire held; then the routes are
# joined to the held wiring, and the result is written and timed
R2_SCRIPTS := eco/r2/eco.tcl eco/r2/paths.tcl eco/held_route.tcl eco/r2/join_routes.py eco/r2/finish.tcl tools/eco_route.tcl

r2-eco: $(R2_ECO)/7_eco.odb

$(R2_ECO)/eco.sha: $(R2_ECO)/changes.txt $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$(R2_ECO)/changes.txt $(R2_SCRIPTS) $(FLOW_DIR)/6_final.odb $(SDC) $(SETTINGS))

$(R2_ECO)/7_eco.odb: $(R2_ECO)/eco.sha
	FLOW_RESULTS=$(R2_ECO) ECO_START=$(FLOW_DIR)/6_final.odb ECO_CHANGES=$(R2_ECO)/changes.txt \
	  $(call layout,eco/r2/eco.tcl,$(R2_ECO)/eco.log) || { tail -20 $(R2_ECO)/eco.log; exit 1; }
	python3 eco/r2/join_routes.py $(R2_ECO)/7_edited.def $(R2_ECO)/7_routed.def $(R2_ECO)/changes.txt \
	  $(R2_ECO)/7_joined.def --moved $(R2_ECO)/moved_nets.txt
	FLOW_RESULTS=$(R2_ECO) ECO_JOINED=$(R2_ECO)/7_joined.def ECO_CHANGES=$(R2_ECO)/changes.txt \
	  $(call layout,eco/r2/finish.tcl,$(R2_ECO)/finish.log) || { tail -20 $(R2_ECO)/finish.log; exit 1; }
	@grep -hE '^eco' $(R2_ECO)/eco.log $(R2_ECO)/finish.log

$(R2_ECO)/7_eco.def $(R2_ECO)/7_eco.v: $(R2_ECO)/7_eco.odb

r2-gds: $(R2_ECO)/7_eco.gds

$(R2_ECO)/7_eco.gds: $(R2_ECO)/7_eco.odb flow/gds.py
	klayout -b -r flow/gds.py \
	  -rd def_file=$(R2_ECO)/7_eco.def -rd gds_file=$@ -rd top=fulmar \
	  -rd tech=$(call settings,$$layout_tech) -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef $$cell_lef $$sram_lefs)" \
	  -rd layouts="$(call settings,$$cell_gds $$sram_gds)" > $(R2_ECO)/gds.log 2>&1 || \
	  { tail -20 $(R2_ECO)/gds.log; exit 1; }
	@tail -1 $(R2_ECO)/gds.log

# ------------------------------------------------------------------
# Revision 2: the derivative's own checks on the changed layout
# ------------------------------------------------------------------

R2_CLOCK := CLOCK_DEF=$(R2_ECO)/7_eco.def CLOCK_DIR=$(R2_ECO)/clock
R2_SCAN  := SCAN_NETLIST=$(R2_ECO)/7_eco.v SCAN_DIR=$(R2_ECO)/scan_sim
R2_PLAN  := FLOORPLAN_DEF=$(R2_ECO)/7_eco.def FLOORPLAN_TEST_DIR=$(R2_ECO)/floorplan_test

r2-views: $(R2_ECO)/views/fulmar.gds

$(R2_ECO)/views/fulmar.gds: $(R2_ECO)/7_eco.gds $(RC_DIR)/slow.rules flow/views.tcl $(SDC)
	$(call make_views,$(R2_ECO)/7_eco.odb,$(R2_ECO)/7_eco.gds,$(R2_ECO)/views,$(RC_DIR))

# The abstract is release 1.2's: a metal change below Metal5 moves no
# pin and no blockage of the block's edge. The database read from the
# joined DEF lists the supply pins first, so the pins are compared
# whatever their order.
r2-check-views: $(R2_ECO)/views/fulmar.gds
	$(call check_views,$(R2_ECO)/views,$(R2_ECO)/7_eco.def) --summary $(R2_ECO)/views/summary.txt
	$(call check_views,$(R2_ECO)/views,$(R2_ECO)/7_eco.def) --self-test $(R2_ECO)/views_test
	python3 scripts/compare_lef.py $(R2_ECO)/views/fulmar.lef $(VIEW_DIR)/fulmar.lef
	python3 scripts/compare_lef.py $(R2_ECO)/views/fulmar.lef $(VIEW_DIR)/fulmar.lef --self-test $(R2_ECO)/lef_test

r2-worst-paths: $(call WORST_VIEWS,$(R2_ECO)/views)
	$(call worst_paths,$(R2_ECO)/views,$(R2_ECO)/worst_paths,compact_r2)

r2-check-spares: $(R2_ECO)/7_eco.def $(KIT_DIR)/banned_cells.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --used $(R2_ECO)/changes.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --used $(R2_ECO)/changes.txt \
	  --self-test $(R2_ECO)/spares_test

r2-check-banned: $(R2_ECO)/7_eco.def $(KIT_DIR)/banned_cells.txt
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only \
	  --self-test $(R2_ECO)/banned_test

r2-read-registers: $(R2_ECO)/7_eco.def
	python3 scripts/check_read_registers.py $< --banks 0,1,2,3
	python3 scripts/check_read_registers.py $< --self-test $(R2_ECO)/read_registers_test

# The window of the core reset at the status registers at each corner,
# on release 1.2's views and on revision 2's
R2_WINDOW := $(R2_DIR)/reset_window

r2-reset-window: $(VIEW_DIR)/fulmar.gds $(R2_ECO)/views/fulmar.gds
	rm -rf $(R2_WINDOW) && mkdir -p $(R2_WINDOW)
	@for release in compact compact_r2; do \
	  views=$(VIEW_DIR); test $$release = compact || views=$(R2_ECO)/views; \
	  for corner in $(CORNERS); do \
	    WINDOW_NETLIST=$$views/fulmar.v WINDOW_SPEF=$$views/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	      WINDOW_REPORT=$(R2_WINDOW)/$${release}_$$corner.rpt \
	      openroad -exit -no_splash -no_init -threads 1 scripts/reset_window.tcl \
	      > $(R2_WINDOW)/$${release}_$$corner.log 2>&1 || { tail -20 $(R2_WINDOW)/$${release}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for file in $(R2_WINDOW)/*.rpt; do echo "$$(basename $$file .rpt): $$(grep 'all registers' $$file)"; done

r2-checks: $(R2_ECO)/7_eco.gds
	$(MAKE) --no-print-directory r2-read-registers
	$(MAKE) --no-print-directory clock-report $(R2_CLOCK)
	$(MAKE) --no-print-directory clock-report-test $(R2_CLOCK)
	$(MAKE) --no-print-directory check-floorplan $(R2_PLAN)
	$(MAKE) --no-print-directory check-floorplan-test $(R2_PLAN)
	$(MAKE) --no-print-directory scan-sim $(R2_SCAN)
	$(MAKE) --no-print-directory scan-sim-test $(R2_SCAN)
	$(MAKE) --no-print-directory r2-check-banned
	$(MAKE) --no-print-directory r2-check-spares
	$(MAKE) --no-print-directory r2-check-views
	$(MAKE) --no-print-directory r2-worst-paths
	$(MAKE) --no-print-directory r2-reset-window
	$(call power_feeds) --def $(R2_ECO)/7_eco.def $(POWER_DIE)

# A close-up of the change: the cells and the 28 changed nets alone,
# over the spare groups below the register file
r2-picture: $(R2_ECO)/7_eco.odb eco/r2/picture_nets.py flow/eco_picture.tcl
	python3 eco/r2/picture_nets.py $(FLOW_DIR)/6_final.def $(R2_ECO)/7_eco.def $(R2_ECO)/changed_nets.def
	PICTURE_DEF=$(R2_ECO)/changed_nets.def PICTURE_PNG=$(R2_ECO)/change.png PICTURE_AREA="850 0 1010 320" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/eco_picture.tcl > $(R2_ECO)/picture.log 2>&1
	convert $(R2_ECO)/change.png -resize 400x -colors 32 -strip runs/fulmar_compact_r2_change.png

# ------------------------------------------------------------------
# Revision 3: sources
# ------------------------------------------------------------------

# The released RTL and bench are copied into revision 3's folder and
# patched there, with revision 2's patches and then revision 3's own;
# eco/r3/design.json names the copies
R3_DIR     := build/compact_r3
R3_SRC     := $(R3_DIR)/src
R3_PATCHES := eco/r2/rtl.patch eco/r2/bench.patch eco/r3/rtl.patch

r3-sources: $(R3_SRC)/patched

$(R3_DIR)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) tb/fulmar_tb.sv $(R3_PATCHES))

$(R3_SRC)/patched: $(R3_DIR)/sources.sha
	rm -rf $(R3_SRC) && mkdir -p $(R3_SRC)
	cp -r rtl tb $(R3_SRC)/
	for patch in $(R3_PATCHES); do \
	  (cd $(R3_SRC) && patch -s -p1 --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	touch $@

ifeq ($(REVISION),3)
$(SYNTH_DIR)/inputs.sha: $(R3_SRC)/patched
endif

# ------------------------------------------------------------------
# Revision 4: sources
# ------------------------------------------------------------------

# Revision 3's sources with revision 4's patches on top; eco/r4/design.json
# names the copies
R4_SRC     := $(R4_DIR)/src
R4_PATCHES := $(R3_PATCHES) $(wildcard eco/r4/rtl.patch eco/r4/bench.patch)

r4-sources: $(R4_SRC)/patched

$(R4_DIR)/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) tb/fulmar_tb.sv $(R4_PATCHES))

$(R4_SRC)/patched: $(R4_DIR)/sources.sha
	rm -rf $(R4_SRC) && mkdir -p $(R4_SRC)
	cp -r rtl tb $(R4_SRC)/
	for patch in $(R4_PATCHES); do \
	  (cd $(R4_SRC) && patch -s -p1 --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	touch $@

ifeq ($(REVISION),4)
$(SYNTH_DIR)/inputs.sha: $(R4_SRC)/patched
endif

# Revision 4's bench and design checks, as every landing runs them
r4-bench: $(R4_SRC)/patched $(KIT_DIR)/banned_cells.txt
	signoff run signoff/fulmar_compact_r4.toml --only design,bench --out $(R4_DIR)/signoff/bench

# Mutants of the lines that revision 4 changes, each of which the
# patched bench must catch; run by hand (about 6 minutes)
r4-mutants: $(R4_SRC)/patched
	bash tests/revision_mutants.sh 4

# Tests of the mutants new to sign-off's draw on revision 4: unit
# benches that catch them; run by hand (about half a minute)
r4-draw-mutants: $(R4_SRC)/patched
	bash tests/mutants_r4_draw/run.sh

# ------------------------------------------------------------------
# Revision 4: the ECO stage on release 1.4's routed layout
# ------------------------------------------------------------------

# Release 1.4's layout, revision 4's synthesized netlist and folders
R3_FLOW   := $(R3_DIR)/flow
R4_SYNTH  := $(R4_DIR)/synth
R4_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

r4-synth:
	$(MAKE) --no-print-directory REVISION=4 synth

ifeq ($(REVISION),4)
$(R3_FLOW)/6_final.odb $(R3_FLOW)/6_final.v $(R3_FLOW)/6_final.def: FORCE
	$(MAKE) --no-print-directory REVISION=3 $(R3_FLOW)/6_final.gds
endif

# The register-level difference between the revisions' synthesized
# netlists (registers, clocks, clears, sets and next states), held to
# the expected list and proved, with its planted faults
R4_DIFF := $(R4_DIR)/difference
R4_SAME := u_control.u_core_reset_view.stage2=u_control.u_core_reset_sync.stage2 \
           u_control.u_control_reset_view.stage2=u_control.u_cfg_reset_sync.stage2

r4-difference: $(R4_DIFF)/passed

$(R4_DIFF)/difference.sha: FORCE
	$(MAKE) --no-print-directory REVISION=4 synth
	$(call stamp,eco/r4/difference.py eco/r4/expected.txt eco/r2/patch.py $(R3_DIR)/synth/fulmar.v $(R4_SYNTH)/fulmar.v)

$(R4_DIFF)/passed: $(R4_DIFF)/difference.sha
	rm -f $@
	python3 eco/r4/difference.py --liberty $(R4_LIB) --old $(R3_DIR)/synth/fulmar.v \
	  --new $(R4_SYNTH)/fulmar.v --expected eco/r4/expected.txt $(addprefix --same ,$(R4_SAME)) \
	  --out $(R4_DIFF) --self-test $(R4_DIFF)/self_test > $(R4_DIFF)/run.log 2>&1 || { tail -20 $(R4_DIFF)/run.log; exit 1; }
	@grep -E '^difference: (PASS|FAIL)|^proof:|^self-test: (PASS|FAIL)' $(R4_DIFF)/run.log
	touch $@

# The ID's next state on spare cells, from the two revisions'
# synthesized netlists, as revision 2's was made; the synchronizers and
# the views' readers are changed by eco/r4/changes.py
R4_PATCH_INPUTS := eco/r2/patch.py $(R3_DIR)/synth/fulmar.v $(R4_SYNTH)/fulmar.v $(R3_FLOW)/6_final.v $(R3_FLOW)/6_final.def

$(R4_ECO)/patch.sha: $(R3_FLOW)/6_final.odb FORCE
	$(MAKE) --no-print-directory REVISION=4 synth
	$(call stamp,$(R4_PATCH_INPUTS))

$(R4_ECO)/patch/changes.txt: $(R4_ECO)/patch.sha
	@mkdir -p $(R4_ECO)
	python3 eco/r2/patch.py --self-test --liberty $(R4_LIB) --old $(R3_DIR)/synth/fulmar.v \
	  --new $(R4_SYNTH)/fulmar.v --routed $(R3_FLOW)/6_final.v --def $(R3_FLOW)/6_final.def \
	  --out $(R4_ECO)/patch --gated --low scan_mode --low scan_en \
	  --expected 'u_control.u_axi_lite.cfg_rdata[0]' --label 'u_control.u_axi_lite.cfg_rdata[0]=rdata0' \
	  --prefix eco_r4_ $(addprefix --same ,$(R4_SAME)) \
	  --removed u_control.u_core_reset_view.stage1 --removed u_control.u_control_reset_view.stage1 \
	  --by-hand u_control.u_core_reset_sync.stage1 --by-hand u_control.u_cfg_reset_sync.stage1 \
	  --names 'revision 3' 'revision 4' \
	  --header "# Revision 4's pin changes on revision 3's routed layout, generated by eco/r2/patch.py" \
	  > $(R4_ECO)/patch.log 2>&1 || { tail -20 $(R4_ECO)/patch.log; exit 1; }
	@grep -E '^difference: u_|^patch: u_|^patch: [0-9]' $(R4_ECO)/patch.log

# The whole change list: synchronizers, views, chains and the ID;
# eco/r4/changes.txt is the committed copy
r4-changes: $(R4_ECO)/changes.txt

$(R4_ECO)/changes.txt: $(R4_ECO)/patch/changes.txt eco/r4/changes.py
	python3 eco/r4/changes.py --liberty $(R4_LIB) --routed $(R3_FLOW)/6_final.v --def $(R3_FLOW)/6_final.def \
	  --chains $(R3_FLOW)/reports/scan_chains.txt --patch $(R4_ECO)/patch/changes.txt --out $(R4_ECO)/list \
	  > $(R4_ECO)/changes.log 2>&1 || { tail -20 $(R4_ECO)/changes.log; exit 1; }
	cp $(R4_ECO)/list/changes.txt $@

# Pin changes, removals and fill, the route of the touched nets with
# every other wire held, the join, and the timed result
R4_SCRIPTS := eco/eco_change.tcl eco/held_route.tcl eco/r2/join_routes.py eco/r2/finish.tcl eco/r2/paths.tcl tools/eco_route.tcl

r4-eco: $(R4_ECO)/7_eco.odb

$(R4_ECO)/eco.sha: $(R4_ECO)/changes.txt $(R3_FLOW)/6_final.odb FORCE
	$(call stamp,$(R4_ECO)/changes.txt $(R4_SCRIPTS) $(R3_FLOW)/6_final.odb $(SDC) $(SETTINGS))

$(R4_ECO)/7_eco.odb: $(R4_ECO)/eco.sha $(RC_DIR)/slow.rules
	FLOW_RESULTS=$(R4_ECO) ECO_START=$(R3_FLOW)/6_final.odb ECO_CHANGES=$(R4_ECO)/changes.txt ECO_PREFIX=eco_r4_ \
	  $(call layout,eco/eco_change.tcl,$(R4_ECO)/eco.log) || { tail -20 $(R4_ECO)/eco.log; exit 1; }
	python3 eco/r2/join_routes.py $(R4_ECO)/7_edited.def $(R4_ECO)/7_routed.def $(R4_ECO)/changes.txt \
	  $(R4_ECO)/7_joined.def --moved $(R4_ECO)/moved_nets.txt --touched $(R4_ECO)/touched_nets.txt
	FLOW_RESULTS=$(R4_ECO) ECO_JOINED=$(R4_ECO)/7_joined.def ECO_CHANGES=$(R4_ECO)/changes.txt \
	  $(call layout,eco/r2/finish.tcl,$(R4_ECO)/finish.log) || { tail -20 $(R4_ECO)/finish.log; exit 1; }
	cp $(R4_ECO)/list/scan_chains.txt $(R4_ECO)/reports/scan_chains.txt
	@grep -hE '^eco' $(R4_ECO)/eco.log $(R4_ECO)/finish.log

$(R4_ECO)/7_eco.def $(R4_ECO)/7_eco.v: $(R4_ECO)/7_eco.odb

r4-gds: $(R4_ECO)/7_eco.gds

$(R4_ECO)/7_eco.gds: $(R4_ECO)/7_eco.odb flow/gds.py
	klayout -b -r flow/gds.py \
	  -rd def_file=$(R4_ECO)/7_eco.def -rd gds_file=$@ -rd top=fulmar \
	  -rd tech=$(call settings,$$layout_tech) -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef $$cell_lef $$sram_lefs)" \
	  -rd layouts="$(call settings,$$cell_gds $$sram_gds)" > $(R4_ECO)/gds.log 2>&1 || \
	  { tail -20 $(R4_ECO)/gds.log; exit 1; }
	@tail -1 $(R4_ECO)/gds.log

# ------------------------------------------------------------------
# Revision 4: the derivative's own checks on the changed layout
# ------------------------------------------------------------------

R4_VIEWS := $(R4_ECO)/views
R4_CLOCK := CLOCK_DEF=$(R4_ECO)/7_eco.def CLOCK_DIR=$(R4_ECO)/clock CLOCK_PLACED=$(R3_FLOW)/3_place.def
R4_SCAN  := SCAN_NETLIST=$(R4_ECO)/7_eco.v SCAN_DIR=$(R4_ECO)/scan_sim SCAN_REPORT=$(R4_ECO)/reports/scan_chains.txt
R4_PLAN  := FLOORPLAN_DEF=$(R4_ECO)/7_eco.def FLOORPLAN_TEST_DIR=$(R4_ECO)/floorplan_test \
            FLOORPLAN_NETLIST=$(R3_DIR)/synth/fulmar.v

r4-views: $(R4_VIEWS)/fulmar.gds

$(R4_VIEWS)/fulmar.gds: $(R4_ECO)/7_eco.gds $(RC_DIR)/slow.rules flow/views.tcl $(SDC)
	$(call make_views,$(R4_ECO)/7_eco.odb,$(R4_ECO)/7_eco.gds,$(R4_VIEWS),$(RC_DIR))

# The abstract equals release 1.4's up to the order of its pins
r4-check-views: $(R4_VIEWS)/fulmar.gds
	$(call check_views,$(R4_VIEWS),$(R4_ECO)/7_eco.def) --summary $(R4_VIEWS)/summary.txt
	$(call check_views,$(R4_VIEWS),$(R4_ECO)/7_eco.def) --self-test $(R4_ECO)/views_test
	python3 scripts/compare_lef.py $(R4_VIEWS)/fulmar.lef $(R3_FLOW)/views/fulmar.lef --geometry
	python3 scripts/compare_lef.py $(R4_VIEWS)/fulmar.lef $(R3_FLOW)/views/fulmar.lef --geometry --self-test $(R4_ECO)/lef_test

r4-worst-paths: $(call WORST_VIEWS,$(R4_VIEWS))
	$(call worst_paths,$(R4_VIEWS),$(R4_ECO)/worst_paths,compact_r4)

r4-check-spares: $(R4_ECO)/7_eco.def $(KIT_DIR)/banned_cells.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --used $(R4_ECO)/changes.txt \
	  --leaves $(R4_ECO)/reports/spare_leaves.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --used $(R4_ECO)/changes.txt \
	  --self-test $(R4_ECO)/spares_test

r4-check-banned: $(R4_ECO)/7_eco.def $(KIT_DIR)/banned_cells.txt
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only \
	  --self-test $(R4_ECO)/banned_test

r4-read-registers: $(R4_ECO)/7_eco.def
	python3 scripts/check_read_registers.py $< --banks 0,1,2,3
	python3 scripts/check_read_registers.py $< --self-test $(R4_ECO)/read_registers_test

r4-check-sram-clocks: $(R4_ECO)/7_eco.v
	python3 scripts/check_sram_clocks.py $(SYNTH_DIR)/fulmar.v $(R4_ECO)/7_eco.v
	python3 scripts/check_sram_clocks.py $(SYNTH_DIR)/fulmar.v $(R4_ECO)/7_eco.v --self-test $(R4_ECO)/sram_clocks_test

# Reset-domain crossings of the synthesized and routed netlists against
# the listed schemes, and the query's planted faults; revision 3's
# netlists must fail it
R4_CROSSINGS := $(R4_DIR)/crossings
reset_crossings = python3 scripts/reset_crossings.py --liberty $(R4_LIB)

r4-reset-crossings: $(R4_ECO)/7_eco.v
	@mkdir -p $(R4_CROSSINGS)
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list signoff/reset_crossings_compact_r4.toml \
	  --report $(R4_CROSSINGS)/r4_synth.txt
	$(reset_crossings) --netlist $(R4_ECO)/7_eco.v --list signoff/reset_crossings_compact_r4.toml \
	  --report $(R4_CROSSINGS)/r4_routed.txt
	$(reset_crossings) --netlist $(R4_ECO)/7_eco.v --list signoff/reset_crossings_compact_r4.toml \
	  --self-test $(R4_CROSSINGS)/self_test
	$(MAKE) --no-print-directory REVISION=4 r4-reset-crossings-r3 R3_NETLISTS="$(R3_DIR)/synth/fulmar.v $(R3_FLOW)/6_final.v"

# The synthesized netlists alone, as every landing runs them
r4-reset-crossings-synth:
	$(MAKE) --no-print-directory REVISION=4 synth
	$(MAKE) --no-print-directory REVISION=3 synth
	@mkdir -p $(R4_CROSSINGS)
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list signoff/reset_crossings_compact_r4.toml \
	  --report $(R4_CROSSINGS)/r4_synth.txt
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list signoff/reset_crossings_compact_r4.toml \
	  --self-test $(R4_CROSSINGS)/self_test_synth
	$(MAKE) --no-print-directory REVISION=4 r4-reset-crossings-r3 R3_NETLISTS="$(R3_DIR)/synth/fulmar.v"

# Revision 3's netlists must fail the query and name busy among others
r4-reset-crossings-r3:
	@mkdir -p $(R4_CROSSINGS)
	@for netlist in $(R3_NETLISTS); do \
	  name=r3_$$(basename $$(dirname $$netlist)); \
	  status=0; \
	  $(reset_crossings) --netlist $$netlist --list signoff/reset_crossings_compact_r4.toml \
	    --report $(R4_CROSSINGS)/$$name.txt > $(R4_CROSSINGS)/$$name.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "reset crossings: revision 3's $$netlist gave exit $$status, not 1"; exit 1; }; \
	  grep -q 'busy' $(R4_CROSSINGS)/$$name.txt || { echo "reset crossings: busy not named on $$netlist"; exit 1; }; \
	  echo "reset crossings: revision 3's $$netlist fails as it must: $$(tail -1 $(R4_CROSSINGS)/$$name.log)"; \
	done

# Reset assertion through the trees into the endpoints that the same
# reset does not clear, with clear arcs; $(call reset_assertion,VIEWS,OUT,CHECK)
define reset_assertion
	rm -rf $(2) && mkdir -p $(2)
	@for corner in $(CORNERS); do \
	  ASSERTION_NETLIST=$(1)/fulmar.v ASSERTION_SPEF=$(1)/fulmar_$$corner.spef ASSERTION_CORNER=$$corner \
	    ASSERTION_REPORT=$(2)/$$corner.rpt ASSERTION_CHECK=$(3) THREADS=4 \
	    openroad -exit -no_splash -no_init -threads 4 scripts/reset_assertion.tcl \
	    > $(2)/$$corner.log 2>&1 || { tail -20 $(2)/$$corner.log; exit 1; }; \
	  grep -h '^assertion' $(2)/$$corner.log; \
	done
endef

r4-reset-assertion: $(R4_VIEWS)/fulmar.gds
	$(call reset_assertion,$(R3_FLOW)/views,$(R4_DIR)/reset_assertion_r3,0)
	$(call reset_assertion,$(R4_VIEWS),$(R4_DIR)/reset_assertion,1)
	@mkdir -p $(R4_DIR)/reset_assertion/test; status=0; \
	ASSERTION_NETLIST=$(R4_VIEWS)/fulmar.v ASSERTION_SPEF=$(R4_VIEWS)/fulmar_slow.spef ASSERTION_CORNER=slow \
	  ASSERTION_REPORT=$(R4_DIR)/reset_assertion/test/slow.rpt ASSERTION_CHECK=1 ASSERTION_PLANT=1 THREADS=4 \
	  openroad -exit -no_splash -no_init -threads 4 scripts/reset_assertion.tcl \
	  > $(R4_DIR)/reset_assertion/test/slow.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -q '^assertion slow: negative slack' $(R4_DIR)/reset_assertion/test/slow.log || \
	  { echo "reset assertion: the planted late clock passed (exit $$status)"; exit 1; }; \
	echo "reset assertion: the planted late clock fails as it must"

# The window of each reset pin's fall at every endpoint that the same
# reset does not clear; only first stages may have one, which counts
# only after revision 3's views have shown theirs
r4-reset-window: $(R4_VIEWS)/fulmar.gds
	rm -rf $(R4_DIR)/reset_window $(R4_DIR)/reset_window_r3 && mkdir -p $(R4_DIR)/reset_window $(R4_DIR)/reset_window_r3
	@for corner in $(CORNERS); do \
	  WINDOW_NETLIST=$(R3_FLOW)/views/fulmar.v WINDOW_SPEF=$(R3_FLOW)/views/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	    WINDOW_REPORT=$(R4_DIR)/reset_window_r3/$$corner.rpt THREADS=4 \
	    openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	    > $(R4_DIR)/reset_window_r3/$$corner.log 2>&1 || { tail -20 $(R4_DIR)/reset_window_r3/$$corner.log; exit 1; }; \
	  grep -h 'all registers' $(R4_DIR)/reset_window_r3/$$corner.rpt | sed 's/^/revision 3: /'; \
	  WINDOW_NETLIST=$(R4_VIEWS)/fulmar.v WINDOW_SPEF=$(R4_VIEWS)/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	    WINDOW_REPORT=$(R4_DIR)/reset_window/$$corner.rpt WINDOW_CHECK=1 \
	    WINDOW_REFERENCE=$(R4_DIR)/reset_window_r3/$$corner.rpt THREADS=4 \
	    openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	    > $(R4_DIR)/reset_window/$$corner.log 2>&1 || { tail -20 $(R4_DIR)/reset_window/$$corner.log; exit 1; }; \
	  grep -h 'all registers\|^verdict' $(R4_DIR)/reset_window/$$corner.rpt | sed 's/^/revision 4: /'; \
	done
	@status=0; \
	WINDOW_NETLIST=$(R3_FLOW)/views/fulmar.v WINDOW_SPEF=$(R3_FLOW)/views/fulmar_slow.spef WINDOW_CORNER=slow \
	  WINDOW_REPORT=$(R4_DIR)/reset_window_r3/verdict_slow.rpt WINDOW_CHECK=1 \
	  WINDOW_REFERENCE=$(R4_DIR)/reset_window_r3/slow.rpt THREADS=4 \
	  openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	  > $(R4_DIR)/reset_window_r3/verdict_slow.log 2>&1 || status=$$?; \
	test $$status -ne 0 && grep -q '^verdict slow: fail' $(R4_DIR)/reset_window_r3/verdict_slow.rpt \
	  || { echo "reset window: the check passed revision 3's views"; exit 1; }; \
	echo "reset window: revision 3's views fail the check as they must"

# The four-state reset check on revision 4's RTL
r4-xcheck: $(R4_SRC)/patched
	$(MAKE) --no-print-directory REVISION=4 xcheck xcheck-test

# The routed picture and a close-up of the change: the cells and the
# changed nets alone, from the synchronizers and the spare group used at
# the south edge
r4-picture: $(R4_ECO)/7_eco.odb eco/r2/picture_nets.py flow/eco_picture.tcl flow/picture.tcl
	PICTURE_DEF=$(R4_ECO)/7_eco.def PICTURE_PNG=$(R4_ECO)/7_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(R4_ECO)/picture.log 2>&1
	python3 eco/r2/picture_nets.py $(R3_FLOW)/6_final.def $(R4_ECO)/7_eco.def $(R4_ECO)/changed_nets.def
	PICTURE_DEF=$(R4_ECO)/changed_nets.def PICTURE_PNG=$(R4_ECO)/change.png PICTURE_AREA="880 0 1150 300" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/eco_picture.tcl >> $(R4_ECO)/picture.log 2>&1
	convert $(R4_ECO)/7_eco.png -resize 640x -colors 64 -strip runs/fulmar_compact_r4_routed.png
	convert $(R4_ECO)/change.png -resize 400x -colors 32 -strip runs/fulmar_compact_r4_change.png

r4-checks: $(R4_ECO)/7_eco.gds
	$(MAKE) --no-print-directory REVISION=4 r4-difference
	$(MAKE) --no-print-directory REVISION=4 r4-read-registers
	$(MAKE) --no-print-directory REVISION=4 clock-report $(R4_CLOCK)
	$(MAKE) --no-print-directory REVISION=4 clock-report-test $(R4_CLOCK)
	$(MAKE) --no-print-directory REVISION=4 check-floorplan $(R4_PLAN)
	$(MAKE) --no-print-directory REVISION=4 check-floorplan-test $(R4_PLAN)
	$(MAKE) --no-print-directory REVISION=4 scan-sim $(R4_SCAN)
	$(MAKE) --no-print-directory REVISION=4 scan-sim-test $(R4_SCAN)
	$(MAKE) --no-print-directory REVISION=4 r4-xcheck
	$(MAKE) --no-print-directory REVISION=4 r4-check-banned
	$(MAKE) --no-print-directory REVISION=4 r4-check-spares
	$(MAKE) --no-print-directory REVISION=4 r4-check-sram-clocks
	$(MAKE) --no-print-directory REVISION=4 r4-check-views
	$(MAKE) --no-print-directory REVISION=4 r4-worst-paths
	$(MAKE) --no-print-directory REVISION=4 r4-reset-crossings
	$(MAKE) --no-print-directory REVISION=4 r4-reset-assertion
	$(MAKE) --no-print-directory REVISION=4 r4-reset-window
	$(call power_feeds) --def $(R4_ECO)/7_eco.def $(POWER_DIE)

# ------------------------------------------------------------------
# Revision 5: sources
# ------------------------------------------------------------------

# The released RTL and bench are copied into revision 5's folder and
# patched there with revision 5's patches alone; eco/r5/design.json
# names the copies, which every layout of revision 5 shares
R5_SRC     := build/r5/src
R5_PATCHES := $(wildcard eco/r5/rtl.patch eco/r5/bench.patch)

r5-sources: $(R5_SRC)/patched

build/r5/sources.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv) tb/fulmar_tb.sv $(R5_PATCHES))

$(R5_SRC)/patched: build/r5/sources.sha
	rm -rf $(R5_SRC) && mkdir -p $(R5_SRC)
	cp -r rtl tb $(R5_SRC)/
	for patch in $(R5_PATCHES); do \
	  (cd $(R5_SRC) && patch -s -p1 --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	touch $@

ifeq ($(REVISION),5)
$(SYNTH_DIR)/inputs.sha: $(R5_SRC)/patched
endif

# Sign-off's function groups judge revision 5 through fulmar.toml
signoff-function: $(R5_SRC)/patched

# Revision 5's bench and design checks
r5-bench: $(R5_SRC)/patched
	signoff run signoff/fulmar.toml --only design,bench --out build/r5/signoff/bench

# Mutants of the lines that revision 5 changes, each of which the
# patched bench must catch; run by hand
r5-mutants: $(R5_SRC)/patched
	bash tests/revision_mutants.sh 5

# Tests of the mutants new to sign-off's draw on revision 5: unit
# benches that catch them; run by hand (about half a minute)
r5-draw-mutants: $(R5_SRC)/patched
	bash tests/mutants_r5_draw/run.sh

# ------------------------------------------------------------------
# Revision 5: the ECO stage on each routed layout of releases 1.0 and 1.1
# ------------------------------------------------------------------

# The unchanged layout and its views, built by make without REVISION
ifeq ($(REVISION),5)
$(R5_BASE).odb $(R5_BASE).v $(R5_BASE).def: FORCE
	$(MAKE) --no-print-directory REVISION= R5_KIT= $(R5_TARGET)

$(R5_VIEWS0)/fulmar.gds: FORCE
	$(MAKE) --no-print-directory REVISION= R5_KIT= $(if $(filter update,$(R5_LABEL)),eco-views,views)
endif

# Both kits' layouts of release 1.0 share one synthesized netlist of
# revision 5, made with release 1.0's settings
r5-synth:
	$(MAKE) --no-print-directory REVISION=5 R5_KIT= FULMAR_KIT= synth

# The register-level difference between release 1.0's (or the grade's)
# synthesized netlist and revision 5's, held to the expected list and
# proved, with its planted faults
R5_DIFF = $(R5_ECO)/difference

r5-difference: $(R5_DIFF)/passed

$(R5_DIFF)/difference.sha: FORCE
	$(MAKE) --no-print-directory REVISION=5 r5-synth
	$(MAKE) --no-print-directory REVISION= R5_KIT= $(R5_OLD)
	$(call stamp,eco/r4/difference.py eco/r5/expected.txt eco/r2/patch.py $(R5_OLD) $(SYNTH_DIR)/fulmar.v)

$(R5_DIFF)/passed: $(R5_DIFF)/difference.sha
	rm -f $@
	python3 eco/r4/difference.py --liberty $(R4_LIB) --old $(R5_OLD) \
	  --new $(SYNTH_DIR)/fulmar.v --expected eco/r5/expected.txt $(addprefix --same ,$(R4_SAME)) \
	  --out $(R5_DIFF) --self-test $(R5_DIFF)/self_test > $(R5_DIFF)/run.log 2>&1 || { tail -20 $(R5_DIFF)/run.log; exit 1; }
	@grep -E '^difference: (PASS|FAIL)|^proof:|^self-test: (PASS|FAIL)' $(R5_DIFF)/run.log
	touch $@

# The ID's next state on new cells, from the two synthesized netlists,
# as revision 4's was made on spares; the synchronizers, the views'
# readers and the chains are changed by eco/r4/changes.py
R5_PATCH_INPUTS = eco/r2/patch.py $(R5_OLD) $(SYNTH_DIR)/fulmar.v $(R5_BASE).v $(R5_BASE).def

$(R5_ECO)/patch.sha: $(R5_BASE).odb FORCE
	$(MAKE) --no-print-directory REVISION=5 r5-synth
	$(call stamp,$(R5_PATCH_INPUTS))

$(R5_ECO)/patch/changes.txt: $(R5_ECO)/patch.sha
	@mkdir -p $(R5_ECO)
	python3 eco/r2/patch.py --self-test --liberty $(R4_LIB) --old $(R5_OLD) \
	  --new $(SYNTH_DIR)/fulmar.v --routed $(R5_BASE).v --def $(R5_BASE).def \
	  --out $(R5_ECO)/patch --new-cells --low scan_mode --low scan_en \
	  --expected 'u_control.u_axi_lite.cfg_rdata[2]' --label 'u_control.u_axi_lite.cfg_rdata[2]=rdata2' \
	  --prefix eco_r5_ $(addprefix --same ,$(R4_SAME)) \
	  --removed u_control.u_core_reset_view.stage1 --removed u_control.u_control_reset_view.stage1 \
	  --by-hand u_control.u_core_reset_sync.stage1 --by-hand u_control.u_cfg_reset_sync.stage1 \
	  --names 'release 1.0' 'revision 5' \
	  --header "# Revision 5's new cells and pin changes on $(R5_BASE), generated by eco/r2/patch.py" \
	  > $(R5_ECO)/patch.log 2>&1 || { tail -20 $(R5_ECO)/patch.log; exit 1; }
	@grep -E '^difference: u_|^patch: u_|^patch: [0-9]' $(R5_ECO)/patch.log

# The whole change list; eco/r5/changes_LAYOUT.txt is the committed copy
r5-changes: $(R5_ECO)/changes.txt

$(R5_ECO)/changes.txt: $(R5_ECO)/patch/changes.txt eco/r4/changes.py
	python3 eco/r4/changes.py --liberty $(R4_LIB) --routed $(R5_BASE).v --def $(R5_BASE).def \
	  --chains $(R5_CHAINS) --patch $(R5_ECO)/patch/changes.txt --out $(R5_ECO)/list \
	  $(foreach tap,$(R5_CLEAR_TAPS),--clear-tap '$(tap)') \
	  --header "# Revision 5's changes on $(R5_BASE), generated by eco/r4/changes.py" \
	  > $(R5_ECO)/changes.log 2>&1 || { tail -20 $(R5_ECO)/changes.log; exit 1; }
	cp $(R5_ECO)/list/changes.txt $@

# New cells, pin changes, removals and fill, the route of the touched
# nets with every other wire held, the join, and the timed result
R5_SCRIPTS := eco/eco_change.tcl flow/revision_5.tcl eco/held_route.tcl eco/r2/join_routes.py eco/r2/finish.tcl eco/r2/paths.tcl tools/eco_route.tcl

r5-eco: $(R5_ECO)/7_eco.odb

$(R5_ECO)/eco.sha: $(R5_ECO)/changes.txt $(R5_BASE).odb FORCE
	$(call stamp,$(R5_ECO)/changes.txt $(R5_SCRIPTS) $(R5_BASE).odb $(SDC) $(SETTINGS))

$(R5_ECO)/7_eco.odb: $(R5_ECO)/eco.sha
	FLOW_RESULTS=$(R5_ECO) ECO_START=$(R5_BASE).odb ECO_CHANGES=$(R5_ECO)/changes.txt ECO_PREFIX=eco_r5_ \
	  $(call layout,eco/eco_change.tcl,$(R5_ECO)/eco.log) || { tail -20 $(R5_ECO)/eco.log; exit 1; }
	python3 eco/r2/join_routes.py $(R5_ECO)/7_edited.def $(R5_ECO)/7_routed.def $(R5_ECO)/changes.txt \
	  $(R5_ECO)/7_joined.def --moved $(R5_ECO)/moved_nets.txt --touched $(R5_ECO)/touched_nets.txt
	FLOW_RESULTS=$(R5_ECO) ECO_JOINED=$(R5_ECO)/7_joined.def ECO_CHANGES=$(R5_ECO)/changes.txt \
	  $(call layout,eco/r2/finish.tcl,$(R5_ECO)/finish.log) || { tail -20 $(R5_ECO)/finish.log; exit 1; }
	cp $(R5_ECO)/list/scan_chains.txt $(R5_ECO)/reports/scan_chains.txt
	@grep -hE '^eco' $(R5_ECO)/eco.log $(R5_ECO)/finish.log

$(R5_ECO)/7_eco.def $(R5_ECO)/7_eco.v: $(R5_ECO)/7_eco.odb

r5-gds: $(R5_ECO)/7_eco.gds

$(R5_ECO)/7_eco.gds: $(R5_ECO)/7_eco.odb flow/gds.py
	klayout -b -r flow/gds.py \
	  -rd def_file=$(R5_ECO)/7_eco.def -rd gds_file=$@ -rd top=fulmar \
	  -rd tech=$(call settings,$$layout_tech) -rd layer_map=$(call settings,$$layer_map) \
	  -rd lefs="$(call settings,$$tech_lef $$cell_lef $$sram_lefs)" \
	  -rd layouts="$(call settings,$$cell_gds $$sram_gds)" > $(R5_ECO)/gds.log 2>&1 || \
	  { tail -20 $(R5_ECO)/gds.log; exit 1; }
	@tail -1 $(R5_ECO)/gds.log

# ------------------------------------------------------------------
# Revision 5: each layout's own checks on the changed layout
# ------------------------------------------------------------------

R5_VIEWS := $(R5_ECO)/views
R5_CLOCK := CLOCK_DEF=$(R5_ECO)/7_eco.def CLOCK_DIR=$(R5_ECO)/clock CLOCK_PLACED=$(R5_PLACED) CLOCK_RC=$(RC_DIR)
R5_SCAN  := SCAN_NETLIST=$(R5_ECO)/7_eco.v SCAN_DIR=$(R5_ECO)/scan_sim SCAN_REPORT=$(R5_ECO)/reports/scan_chains.txt
R5_PLAN  := FLOORPLAN_DEF=$(R5_ECO)/7_eco.def FLOORPLAN_TEST_DIR=$(R5_ECO)/floorplan_test \
            FLOORPLAN_NETLIST=$(R5_OLD)

r5-views: $(R5_VIEWS)/fulmar.gds

$(R5_VIEWS)/fulmar.gds: $(R5_ECO)/7_eco.gds $(RC_DIR)/slow.rules flow/views.tcl $(SDC)
	$(call make_views,$(R5_ECO)/7_eco.odb,$(R5_ECO)/7_eco.gds,$(R5_VIEWS),$(RC_DIR))

# The abstract equals the unchanged layout's up to the order of its pins
r5-check-views: $(R5_VIEWS)/fulmar.gds $(R5_VIEWS0)/fulmar.gds
	$(call check_views,$(R5_VIEWS),$(R5_ECO)/7_eco.def) --summary $(R5_VIEWS)/summary.txt
	$(call check_views,$(R5_VIEWS),$(R5_ECO)/7_eco.def) --self-test $(R5_ECO)/views_test
	python3 scripts/compare_lef.py $(R5_VIEWS)/fulmar.lef $(R5_VIEWS0)/fulmar.lef --geometry
	python3 scripts/compare_lef.py $(R5_VIEWS)/fulmar.lef $(R5_VIEWS0)/fulmar.lef --geometry --self-test $(R5_ECO)/lef_test

r5-worst-paths: $(call WORST_VIEWS,$(R5_VIEWS))
	$(call worst_paths,$(R5_VIEWS),$(R5_ECO)/worst_paths,r5_$(R5_LABEL))

r5-check-banned: $(R5_ECO)/7_eco.def
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only
	python3 eco/check_eco.py --banned $(KIT_DIR)/banned_cells.txt --eco $< --banned-only \
	  --self-test $(R5_ECO)/banned_test

r5-read-registers: $(R5_ECO)/7_eco.def
	python3 scripts/check_read_registers.py $< --banks 0,1,2,3
	python3 scripts/check_read_registers.py $< --self-test $(R5_ECO)/read_registers_test

# Reset-domain crossings of the synthesized and changed netlists against
# the listed schemes, and the query's planted faults; the unchanged
# layout's synthesized and routed netlists must fail it
R5_CROSSINGS := $(R5_ECO)/crossings
R5_CROSSING_LIST := signoff/reset_crossings_compact_r4.toml

r5-reset-crossings: $(R5_ECO)/7_eco.v
	@mkdir -p $(R5_CROSSINGS)
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list $(R5_CROSSING_LIST) --report $(R5_CROSSINGS)/r5_synth.txt
	$(reset_crossings) --netlist $(R5_ECO)/7_eco.v --list $(R5_CROSSING_LIST) --report $(R5_CROSSINGS)/r5_routed.txt
	$(reset_crossings) --netlist $(R5_ECO)/7_eco.v --list $(R5_CROSSING_LIST) --self-test $(R5_CROSSINGS)/self_test
	$(MAKE) --no-print-directory REVISION=5 r5-reset-crossings-old R5_OLD_NETLISTS="$(R5_OLD) $(R5_BASE).v"

# The synthesized netlists alone, as every landing runs them
r5-reset-crossings-synth:
	$(MAKE) --no-print-directory REVISION=5 r5-synth
	$(MAKE) --no-print-directory REVISION= R5_KIT= $(R5_OLD)
	@mkdir -p $(R5_CROSSINGS)
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list $(R5_CROSSING_LIST) --report $(R5_CROSSINGS)/r5_synth.txt
	$(reset_crossings) --netlist $(SYNTH_DIR)/fulmar.v --list $(R5_CROSSING_LIST) --self-test $(R5_CROSSINGS)/self_test_synth
	$(MAKE) --no-print-directory REVISION=5 r5-reset-crossings-old R5_OLD_NETLISTS="$(R5_OLD)"

# The unchanged netlists must fail the query and name busy and the core
# control's state among others, one per direction
r5-reset-crossings-old:
	@mkdir -p $(R5_CROSSINGS)
	@for netlist in $(R5_OLD_NETLISTS); do \
	  name=old_$$(basename $$netlist .v); \
	  status=0; \
	  $(reset_crossings) --netlist $$netlist --list $(R5_CROSSING_LIST) \
	    --report $(R5_CROSSINGS)/$$name.txt > $(R5_CROSSINGS)/$$name.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "reset crossings: $$netlist gave exit $$status, not 1"; exit 1; }; \
	  grep -q 'busy' $(R5_CROSSINGS)/$$name.txt || { echo "reset crossings: busy not named on $$netlist"; exit 1; }; \
	  grep -q 'u_core_control.state' $(R5_CROSSINGS)/$$name.txt || \
	    { echo "reset crossings: the core control's state not named on $$netlist"; exit 1; }; \
	  echo "reset crossings: the unchanged $$netlist fails as it must: $$(tail -1 $(R5_CROSSINGS)/$$name.log)"; \
	done

r5-reset-assertion: $(R5_VIEWS)/fulmar.gds $(R5_VIEWS0)/fulmar.gds
	$(call reset_assertion,$(R5_VIEWS0),$(R5_ECO)/reset_assertion_old,0)
	$(call reset_assertion,$(R5_VIEWS),$(R5_ECO)/reset_assertion,1)
	@mkdir -p $(R5_ECO)/reset_assertion/test; status=0; \
	ASSERTION_NETLIST=$(R5_VIEWS)/fulmar.v ASSERTION_SPEF=$(R5_VIEWS)/fulmar_slow.spef ASSERTION_CORNER=slow \
	  ASSERTION_REPORT=$(R5_ECO)/reset_assertion/test/slow.rpt ASSERTION_CHECK=1 ASSERTION_PLANT=1 THREADS=4 \
	  openroad -exit -no_splash -no_init -threads 4 scripts/reset_assertion.tcl \
	  > $(R5_ECO)/reset_assertion/test/slow.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep -q '^assertion slow: negative slack' $(R5_ECO)/reset_assertion/test/slow.log || \
	  { echo "reset assertion: the planted late clock passed (exit $$status)"; exit 1; }; \
	echo "reset assertion: the planted late clock fails as it must"

# The window of each reset pin's fall at every endpoint that the same
# reset does not clear, on the unchanged layout's views and then on
# revision 5's, where only first stages may have one
r5-reset-window: $(R5_VIEWS)/fulmar.gds $(R5_VIEWS0)/fulmar.gds
	rm -rf $(R5_ECO)/reset_window $(R5_ECO)/reset_window_old
	mkdir -p $(R5_ECO)/reset_window $(R5_ECO)/reset_window_old
	@for corner in $(CORNERS); do \
	  WINDOW_NETLIST=$(R5_VIEWS0)/fulmar.v WINDOW_SPEF=$(R5_VIEWS0)/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	    WINDOW_REPORT=$(R5_ECO)/reset_window_old/$$corner.rpt THREADS=4 \
	    openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	    > $(R5_ECO)/reset_window_old/$$corner.log 2>&1 || { tail -20 $(R5_ECO)/reset_window_old/$$corner.log; exit 1; }; \
	  grep -h 'all registers' $(R5_ECO)/reset_window_old/$$corner.rpt | sed 's/^/unchanged: /'; \
	  WINDOW_NETLIST=$(R5_VIEWS)/fulmar.v WINDOW_SPEF=$(R5_VIEWS)/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	    WINDOW_REPORT=$(R5_ECO)/reset_window/$$corner.rpt WINDOW_CHECK=1 \
	    WINDOW_REFERENCE=$(R5_ECO)/reset_window_old/$$corner.rpt THREADS=4 \
	    openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	    > $(R5_ECO)/reset_window/$$corner.log 2>&1 || { tail -20 $(R5_ECO)/reset_window/$$corner.log; exit 1; }; \
	  grep -h 'all registers\|^verdict' $(R5_ECO)/reset_window/$$corner.rpt | sed 's/^/revision 5: /'; \
	done
	@status=0; \
	WINDOW_NETLIST=$(R5_VIEWS0)/fulmar.v WINDOW_SPEF=$(R5_VIEWS0)/fulmar_slow.spef WINDOW_CORNER=slow \
	  WINDOW_REPORT=$(R5_ECO)/reset_window_old/verdict_slow.rpt WINDOW_CHECK=1 \
	  WINDOW_REFERENCE=$(R5_ECO)/reset_window_old/slow.rpt THREADS=4 \
	  openroad -exit -no_splash -no_init -threads 4 scripts/reset_window.tcl \
	  > $(R5_ECO)/reset_window_old/verdict_slow.log 2>&1 || status=$$?; \
	test $$status -ne 0 && grep -q '^verdict slow: fail' $(R5_ECO)/reset_window_old/verdict_slow.rpt \
	  || { echo "reset window: the check passed the unchanged layout's views"; exit 1; }; \
	echo "reset window: the unchanged layout's views fail the check as they must"

# The four-state reset check on revision 5's RTL
r5-xcheck: $(R5_SRC)/patched
	$(MAKE) --no-print-directory REVISION=5 xcheck xcheck-test XCHECK_DIR=$(R5_ECO)/xcheck

# A close-up of the changed nets alone, 250 um square, around the
# synchronizers and the new cell at the south edge
r5-picture: $(R5_ECO)/7_eco.odb eco/r2/picture_nets.py flow/eco_picture.tcl
	python3 eco/r2/picture_nets.py $(R5_BASE).def $(R5_ECO)/7_eco.def $(R5_ECO)/changed_nets.def
	PICTURE_DEF=$(R5_ECO)/changed_nets.def PICTURE_PNG=$(R5_ECO)/change.png PICTURE_AREA="1000 0 1250 250" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/eco_picture.tcl > $(R5_ECO)/picture.log 2>&1
	convert $(R5_ECO)/change.png -resize 640x -colors 32 -strip runs/fulmar_r5_$(R5_LABEL)_change.png

r5-checks: $(R5_ECO)/7_eco.gds
	$(MAKE) --no-print-directory REVISION=5 r5-difference
	$(MAKE) --no-print-directory REVISION=5 clock-report $(R5_CLOCK)
	$(MAKE) --no-print-directory REVISION=5 clock-report-test $(R5_CLOCK)
	$(MAKE) --no-print-directory REVISION=5 check-floorplan $(R5_PLAN)
	$(MAKE) --no-print-directory REVISION=5 check-floorplan-test $(R5_PLAN)
	$(MAKE) --no-print-directory REVISION=5 scan-sim $(R5_SCAN)
	$(MAKE) --no-print-directory REVISION=5 scan-sim-test $(R5_SCAN)
	$(MAKE) --no-print-directory REVISION=5 r5-xcheck
ifneq ($(R5_LABEL),current)
	$(MAKE) --no-print-directory REVISION=5 r5-check-banned
endif
ifeq ($(R5_LABEL),130)
	$(MAKE) --no-print-directory REVISION=5 r5-read-registers
endif
	$(MAKE) --no-print-directory REVISION=5 r5-check-views
	$(MAKE) --no-print-directory REVISION=5 r5-worst-paths
	$(MAKE) --no-print-directory REVISION=5 r5-reset-crossings
	$(MAKE) --no-print-directory REVISION=5 r5-reset-assertion
	$(MAKE) --no-print-directory REVISION=5 r5-reset-window
	$(call power_feeds) --def $(R5_ECO)/7_eco.def

# Revision 3's bench and design checks, as every landing runs them
r3-bench: $(R3_SRC)/patched $(KIT_DIR)/banned_cells.txt
	signoff run signoff/fulmar_compact_r3.toml --only design,bench --out $(R3_DIR)/signoff/bench

# Tests of the mutants that survive sign-off's draw on revision 3: unit
# benches that catch them, or proofs of equivalence; run by hand (about
# a minute)
r3-mutants: $(R3_SRC)/patched
	bash tests/mutants_r3/run.sh

# ------------------------------------------------------------------
# Revision 3: its own checks
# ------------------------------------------------------------------

# Release 1.2's routed layout and views, which revision 3's pins,
# outline and abstract are compared with
R12_FLOW := build/grade_compact/flow

r3-release-views:
	$(MAKE) --no-print-directory REVISION= GRADE=compact views

# Each SRAM's clock pin, input latches and input registers behind the
# same clock gates, in the synthesized and the routed netlist
r3-check-sram-clocks: $(FLOW_DIR)/6_final.v
	python3 scripts/check_sram_clocks.py $(SYNTH_DIR)/fulmar.v $(FLOW_DIR)/6_final.v
	python3 scripts/check_sram_clocks.py $(SYNTH_DIR)/fulmar.v $(FLOW_DIR)/6_final.v --self-test $(FLOW_DIR)/sram_clocks_test

# The spare groups, each spare flop on a leaf with no gate between it and
# clk, and the list of those leaves
r3-check-spares: $(FLOW_DIR)/6_final.def $(KIT_DIR)/banned_cells.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --leaves $(FLOW_DIR)/reports/spare_leaves.txt
	python3 scripts/spare_cells.py check $< --banned $(KIT_DIR)/banned_cells.txt --self-test $(FLOW_DIR)/spares_test

# The abstract equals release 1.2's up to the order of its pins, but for
# the pins' antenna figures, which follow the new wiring and are listed
r3-compare-lef: $(VIEW_DIR)/fulmar.gds
	python3 scripts/compare_lef.py $(VIEW_DIR)/fulmar.lef $(R12_FLOW)/views/fulmar.lef --geometry
	python3 scripts/compare_lef.py $(VIEW_DIR)/fulmar.lef $(R12_FLOW)/views/fulmar.lef --geometry --self-test $(FLOW_DIR)/lef_test

# The window of the core reset at the status registers at each corner
r3-reset-window: $(VIEW_DIR)/fulmar.gds
	rm -rf $(R3_DIR)/reset_window && mkdir -p $(R3_DIR)/reset_window
	@for corner in $(CORNERS); do \
	  WINDOW_NETLIST=$(VIEW_DIR)/fulmar.v WINDOW_SPEF=$(VIEW_DIR)/fulmar_$$corner.spef WINDOW_CORNER=$$corner \
	    WINDOW_REPORT=$(R3_DIR)/reset_window/$$corner.rpt \
	    openroad -exit -no_splash -no_init -threads 1 scripts/reset_window.tcl \
	    > $(R3_DIR)/reset_window/$$corner.log 2>&1 || { tail -20 $(R3_DIR)/reset_window/$$corner.log; exit 1; }; \
	  echo "$$corner: $$(grep 'all registers' $(R3_DIR)/reset_window/$$corner.rpt)"; \
	done

# Sign-off's equiv of revision 3's routed netlist against revision 2's
# synthesized netlist, which proves the clock gates against revision
# 2's function register by register; run by hand
r3-equiv-r2: $(FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory REVISION=2 r2-synth
	signoff run $(SIGNOFF_CONFIG) --only equiv -D synth=$(R2_SYNTH)/fulmar.v --out $(R3_DIR)/signoff/equiv_r2

# Revision 3's word FIFO against revision 2's at every size the design
# uses, which settles the channel sums' queue registers that r3-equiv-r2
# leaves undecided; run by hand (about 2 minutes)
r3-equiv-fifo: $(R3_SRC)/patched
	$(MAKE) --no-print-directory REVISION=2 r2-sources
	bash tests/equiv_r3/run.sh

# Power by part and by unit, from sign-off's table by instance, for
# release 1.2 and revision 3 (after both sign-off runs)
r3-power-table:
	python3 scripts/power_table.py build/signoff/fulmar_compact/power/instances.tsv $(R12_FLOW)/6_final.v \
	  --label "release 1.2" --out $(R3_DIR)/power_release_1_2.txt
	python3 scripts/power_table.py build/signoff/fulmar_compact_r3/power/instances.tsv $(FLOW_DIR)/6_final.v \
	  --label "revision 3" --out $(R3_DIR)/power_revision_3.txt

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

pictures: $(FLOW_DIR)/2_floorplan.png $(FLOW_DIR)/3_place.png $(FLOW_DIR)/6_final.png

# The small routed picture committed in runs/ (ImageMagick), a
# derivative's congestion map at global route, and the compact
# derivative's placed picture
ifeq ($(GRADE),)
runs-picture: $(FLOW_DIR)/6_final.png
	convert $< -resize 640x -colors 64 -strip runs/fulmar_routed.png
else
PICTURE_NAME := $(if $(REVISION),compact_r$(REVISION),$(GRADE))

runs-picture: $(FLOW_DIR)/6_final.png $(FLOW_DIR)/5_1_grt_congestion.png $(if $(SPARES),$(FLOW_DIR)/3_place.png)
	convert $< -resize 640x -colors 64 -strip runs/fulmar_$(PICTURE_NAME)_routed.png
	convert $(FLOW_DIR)/5_1_grt_congestion.png -resize 640x -colors 64 -strip runs/fulmar_$(PICTURE_NAME)_congestion.png
ifneq ($(SPARES),)
	convert $(FLOW_DIR)/3_place.png -resize 640x -colors 64 -strip runs/fulmar_$(PICTURE_NAME)_placed.png
endif
endif

# Routing demand at global route, from OpenROAD's router on the
# global-route DEF with the flow's layers and adjustments
congestion-map: $(FLOW_DIR)/5_1_grt_congestion.png

$(FLOW_DIR)/5_1_grt_congestion.png: $(FLOW_DIR)/5_1_grt.odb flow/congestion.tcl scripts/congestion_map.py
	CONGESTION_DEF=$(FLOW_DIR)/5_1_grt.def CONGESTION_GUIDES=$(FLOW_DIR)/5_1_grt.guide \
	  openroad -exit -no_splash -no_init -threads $(THREADS) flow/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_DIR)/5_1_grt.guide $(FLOW_DIR)/5_1_grt.def $@ \
	  --lefs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(FLOW_DIR)/$*.picture.log 2>&1

# ------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------

signoff-early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

# The placed layout by default; sign-off gives the final ones
FLOORPLAN_DEF      ?= $(FLOW_DIR)/3_place.def
FLOORPLAN_TEST_DIR ?= $(basename $(FLOORPLAN_DEF))_floorplan_test

FLOORPLAN_NETLIST  ?= $(SYNTH_DIR)/fulmar.v

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --netlist $(FLOORPLAN_NETLIST)

check-floorplan-test: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) --netlist $(FLOORPLAN_NETLIST) \
	  --self-test $(FLOORPLAN_TEST_DIR)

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
	rm -rf $(CLOCK_DIR) $(VIEW_DIR) $(SCAN_DIR) $(ECO_DIR) $(RC_DIR) $(RC_DIR).log
	rm -f $(addprefix $(FLOW_DIR)/,*.odb *.def *.v *.png *.log *.sha *.gds *.spef *.sdc)
