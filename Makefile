# ---------------------------------------------------------------------------
# Makefile : pimc from RTL to layout, checks and sign-off
# ---------------------------------------------------------------------------
# Every stage reruns when the content of its inputs changes: each has a stamp
# file that holds a hash of its inputs and is rewritten only when that hash
# moves. File dates alone never start a stage.

TOP       := pimc
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  := build/flow
STAMPS    := $(FLOW_DIR)/stamps
PYTHON    ?= python3

SDC_FUNC  := constraints/pimc.sdc
SDC_SHIFT := constraints/pimc_shift.sdc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME THREADS

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan place cts route eco final views clock-report clock-report-fails insertion-report pictures equivalence early \
        check-floorplan check-floorplan-fails check-abstract check-abstract-fails vt-mix ci ci-bench ci-place \
        ci-equivalence ci-early ci-check-floorplan ci-check-floorplan-fails ci-check-abstract-fails ci-scan-shift-fails \
        ci-xcheck-fails signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------
# $(call stamp,FILES,WORDS): hash of the files' content and of the words.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $(LAYOUT_HOOKS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v

$(STAMPS)/synth: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(TOP))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json)"; exit 1; }
	@mkdir -p $(@D)
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@mkdir -p $(@D)/units
	$(call SYNTHESIZE_UNITS,$(@D)/units) > $(@D)/units/synth.log 2>&1 || { tail -30 $(@D)/units/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(@D)/units/units.rpt | tee $(@D)/units.rpt
	$(PYTHON) scripts/vt_mix.py --stage synth $@ | tee $(@D)/vt_mix.rpt

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid and scan flops
# ---------------------------------------------------------------------------
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(TOP).odb
CELL_LEFS    := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CELL_GDS     := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl scripts/outline.py,)

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	$(PYTHON) scripts/outline.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --utilization 0.53 --tcl $(@D)/outline.tcl | tee $(@D)/outline.rpt
	$(call LAYOUT,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	$(PYTHON) tools/check_log.py $(@D)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# ---------------------------------------------------------------------------
# Placement: first placement, scan chains, repair, legalization
# ---------------------------------------------------------------------------
PLACE_DB := $(FLOW_DIR)/place/$(TOP).odb

$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOW_DIR)/floorplan/$(TOP).def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl,)

$(PLACE_DB): $(STAMPS)/place
	@mkdir -p $(@D)
	$(call LAYOUT,flow/place.tcl) > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	$(PYTHON) tools/check_log.py $(@D)/place.log
	$(PYTHON) scripts/vt_mix.py --stage place $(@D)/$(TOP).def | tee $(@D)/vt_mix.rpt

place: $(PLACE_DB)

# ---------------------------------------------------------------------------
# Clock tree, routing, ECO round and final layout
# ---------------------------------------------------------------------------
# Each stage starts from the database of the one before and writes its own,
# with a DEF beside it. The Vt mix is checked at every stage.
CTS_DB      := $(FLOW_DIR)/cts/$(TOP).odb
ROUTE_DB    := $(FLOW_DIR)/route/$(TOP).odb
ECO_DB      := $(FLOW_DIR)/eco/$(TOP).odb
FINAL_DB    := $(FLOW_DIR)/final/$(TOP).odb
FINAL_GDS   := $(FLOW_DIR)/final/$(TOP).gds
LATE_COMMON := $(FLOW_COMMON) flow/reports.tcl flow/vt.tcl

$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,$(FLOW_DIR)/place/$(TOP).def $(LATE_COMMON) flow/cts.tcl,)

$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D)
	$(call LAYOUT,flow/cts.tcl) > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --stage cts $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt

$(STAMPS)/route: $(CTS_DB) FORCE
	$(call stamp,$(FLOW_DIR)/cts/$(TOP).def $(LATE_COMMON) flow/route.tcl,)

$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(@D)
	$(call LAYOUT,flow/route.tcl) > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --stage route $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt

# ECO_PARASITICS may name the parasitics folder of a sign-off run, with
# ECO_CORNERS pairing the flow's corners with its files.
ECO_PARASITICS ?=
ECO_CORNERS    ?=
export ECO_PARASITICS ECO_CORNERS

$(STAMPS)/eco: $(ROUTE_DB) FORCE
	$(call stamp,$(FLOW_DIR)/route/$(TOP).def $(LATE_COMMON) flow/eco.tcl,$(ECO_PARASITICS) $(ECO_CORNERS))

$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(@D)
	$(call LAYOUT,flow/eco.tcl) > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --stage eco $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt

$(STAMPS)/final: $(ECO_DB) FORCE
	$(call stamp,$(FLOW_DIR)/eco/$(TOP).def $(LATE_COMMON) flow/final.tcl flow/gds_merge.py,)

$(FINAL_DB): $(STAMPS)/final
	@mkdir -p $(@D)
	$(call LAYOUT,flow/final.tcl) > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --stage final $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(@D)/$(TOP).def --top $(TOP) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --out $(FINAL_GDS) > $(@D)/gds_merge.log \
	    || { cat $(@D)/gds_merge.log; rm -f $(FINAL_GDS); exit 1; }; cat $(@D)/gds_merge.log

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Liberty of each corner is written in a session of its own, from an SDC
# without the driving cells, which name the slow library.
VIEWS_DIR := build/views

views: $(FINAL_DB)
	@mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEWS_DIR)/$(TOP)_views.sdc
	@for corner in ss ff; do \
	    echo "views: $$corner"; \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(call LAYOUT,flow/views.tcl) > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -30 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/final/$(TOP).spef $(VIEWS_DIR)/
	cp $(SDC_FUNC) $(VIEWS_DIR)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) $(VIEWS_DIR)/$(TOP)_shift.sdc
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory check-abstract

# The abstract keeps out of the notch, and its signal pins stay on the
# layers that the integration notes give.
ABSTRACT_PIN_LAYERS := M4,M5

check-abstract:
	$(PYTHON) scripts/check_abstract.py --pin-layers $(ABSTRACT_PIN_LAYERS) $(VIEWS_DIR)/$(TOP).lef

# The check must fail on an abstract that blocks the notch.
check-abstract-fails:
	@if $(PYTHON) scripts/check_abstract.py --pin-layers $(ABSTRACT_PIN_LAYERS) tests/cases/abstract_bad.lef; then \
	    echo "check-abstract-fails: the bad abstract passed"; exit 1; \
	else echo "check-abstract-fails: the bad abstract failed, as it must"; fi

# ---------------------------------------------------------------------------
# Clock tree figures of the final layout
# ---------------------------------------------------------------------------
# One session for each mode and corner. The skew limit is the tree's own
# bound (30 ps) and as much again for routing.
CLOCK_DIR      := $(FLOW_DIR)/final/clocks
CLOCK_MAX_SKEW := 60

clock-report: $(FINAL_DB)
	@mkdir -p $(CLOCK_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	    echo "clock-report: $$mode $$corner"; \
	    CLOCK_MODE=$$mode VIEW_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) $(call LAYOUT,flow/clock_report.tcl) \
	        > $(CLOCK_DIR)/clock_report_$${mode}_$$corner.log 2>&1 \
	        || { tail -30 $(CLOCK_DIR)/clock_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/clock_report.py --max-skew $(CLOCK_MAX_SKEW) $(CLOCK_DIR)/clocks_*.tsv > $(CLOCK_DIR)/clock_report.rpt \
	    || { cat $(CLOCK_DIR)/clock_report.rpt; exit 1; }; cat $(CLOCK_DIR)/clock_report.rpt

# The report must fail on a table with an unclocked sink and a wide skew.
clock-report-fails:
	@if $(PYTHON) scripts/clock_report.py --max-skew $(CLOCK_MAX_SKEW) --modes func --corners ss \
	    tests/cases/clocks_bad.tsv; then \
	    echo "clock-report-fails: the bad table passed"; exit 1; \
	else echo "clock-report-fails: the bad table failed, as it must"; fi

# ---------------------------------------------------------------------------
# Clock insertion delay for the chip's tree
# ---------------------------------------------------------------------------
# One session for each corner, since a session with both mixes them.
insertion-report: $(FINAL_DB)
	@for corner in ss ff; do \
	    echo "insertion-report: $$corner"; \
	    VIEW_CORNER=$$corner $(call LAYOUT,flow/insertion.tcl) > $(FLOW_DIR)/final/insertion_$$corner.log 2>&1 \
	        || { tail -30 $(FLOW_DIR)/final/insertion_$$corner.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/final/insertion_ss.rpt $(FLOW_DIR)/final/insertion_ff.rpt

# ---------------------------------------------------------------------------
# Pictures, drawn by OpenROAD from the DEF of a stage
# ---------------------------------------------------------------------------
PICTURE_STAGE ?= place

pictures: $(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).odb
	@mkdir -p $(FLOW_DIR)/pictures/$(PICTURE_STAGE)
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).def PICTURE_OUT=$(FLOW_DIR)/pictures/$(PICTURE_STAGE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/pictures/$(PICTURE_STAGE)/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).def PICTURE_OUT=$(FLOW_DIR)/pictures/$(PICTURE_STAGE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion.tcl > $(FLOW_DIR)/pictures/$(PICTURE_STAGE)/congestion.log 2>&1

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence

equivalence: $(PLACE_DB)
	$(call EQUIVALENCE_JOB,$(FLOW_DIR)/place/$(TOP).v,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))

early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place/$(TOP).def

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/place/$(TOP).def --settings flow/settings.tcl \
	    --outline $(FLOW_DIR)/floorplan/outline.tcl --chains 8 | tee $(FLOW_DIR)/place/floorplan_check.rpt

# The check must fail on a placement that breaks the floorplan rules.
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    --outline tests/cases/floorplan_bad_outline.tcl --chains 8; then \
	    echo "check-floorplan-fails: the bad placement passed"; exit 1; \
	else echo "check-floorplan-fails: the bad placement failed, as it must"; fi

vt-mix:
	@for stage in synth place cts route final; do \
	    test -f $(FLOW_DIR)/$$stage/vt_mix.rpt && cat $(FLOW_DIR)/$$stage/vt_mix.rpt; done; true

# ---------------------------------------------------------------------------
# Continuous integration and sign-off
# ---------------------------------------------------------------------------
# Each step must pass; the last line counts them.
CI_STEPS := bench place equivalence early check-floorplan check-floorplan-fails check-abstract-fails \
            scan-shift-fails xcheck-fails

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    else echo "$$passed passed, 1 failed"; exit 1; fi; \
	done; \
	echo "$$passed passed, 0 failed"

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-place: place
ci-equivalence: equivalence
ci-early: early
ci-check-floorplan: check-floorplan
ci-check-floorplan-fails: check-floorplan-fails
ci-check-abstract-fails: check-abstract-fails
ci-scan-shift-fails: scan-shift-fails
ci-xcheck-fails: xcheck-fails

# The project's own checks of the final layout run first, since they take
# minutes and the sign-off run most of an hour. SIGNOFF_ARGS passes more
# options to the run, such as --record.
FINAL_NETLIST := $(FLOW_DIR)/final/$(TOP).v
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS  ?=

signoff: final
	$(PYTHON) scripts/vt_mix.py --check --stage final $(FLOW_DIR)/final/$(TOP).def
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL_NETLIST) CHECK_LOG=$(FLOW_DIR)/place/place.log
	$(MAKE) --no-print-directory xcheck-netlist CHECK_NETLIST=$(FINAL_NETLIST)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_ARGS)

# ---------------------------------------------------------------------------
# Documents and model
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR)

FORCE:
