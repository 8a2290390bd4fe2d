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
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME THREADS

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan place cts route final views pictures equivalence early \
        check-floorplan check-floorplan-fails vt-mix ci ci-bench ci-place ci-equivalence ci-early \
        ci-check-floorplan ci-check-floorplan-fails signoff clean FORCE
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

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk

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
# Clock tree, routing and final views
# ---------------------------------------------------------------------------
CTS_DB   := $(FLOW_DIR)/cts/$(TOP).odb
ROUTE_DB := $(FLOW_DIR)/route/$(TOP).odb
FINAL_DB := $(FLOW_DIR)/final/$(TOP).odb

$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,$(FLOW_DIR)/place/$(TOP).def $(FLOW_COMMON) flow/cts.tcl,)

$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D)
	$(call LAYOUT,flow/cts.tcl) > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --stage cts $(@D)/$(TOP).def | tee $(@D)/vt_mix.rpt

$(STAMPS)/route: $(CTS_DB) FORCE
	$(call stamp,$(FLOW_DIR)/cts/$(TOP).def $(FLOW_COMMON) flow/route.tcl flow/eco.tcl,)

$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(@D)
	$(call LAYOUT,flow/route.tcl) > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --stage route $(@D)/$(TOP).def | tee $(@D)/vt_mix.rpt

$(STAMPS)/final: $(ROUTE_DB) FORCE
	$(call stamp,$(FLOW_DIR)/route/$(TOP).def $(FLOW_COMMON) flow/final.tcl flow/gds_merge.py,)

$(FINAL_DB): $(STAMPS)/final
	@mkdir -p $(@D)
	$(call LAYOUT,flow/final.tcl) > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --stage final $(@D)/$(TOP).def | tee $(@D)/vt_mix.rpt

cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)

# Liberty of each corner, each in a session of its own, from the final database
views: $(FINAL_DB)
	$(call LAYOUT,flow/views.tcl) > $(FLOW_DIR)/final/views.log 2>&1 || { tail -30 $(FLOW_DIR)/final/views.log; exit 1; }

# ---------------------------------------------------------------------------
# Pictures, drawn by OpenROAD from the DEF of a stage
# ---------------------------------------------------------------------------
PICTURE_STAGE ?= place

pictures: $(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).odb
	@mkdir -p $(FLOW_DIR)/pictures/$(PICTURE_STAGE)
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).def PICTURE_OUT=$(FLOW_DIR)/pictures/$(PICTURE_STAGE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/pictures/$(PICTURE_STAGE)/picture.log 2>&1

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
CI_STEPS := bench place equivalence early check-floorplan check-floorplan-fails

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	    else echo "$$passed passed, 1 failed"; exit 1; fi; \
	done; \
	echo "$$passed passed, 0 failed"

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

ci-place: place
ci-equivalence: equivalence
ci-early: early
ci-check-floorplan: check-floorplan
ci-check-floorplan-fails: check-floorplan-fails

signoff: final
	signoff run signoff/$(TOP).toml

# ---------------------------------------------------------------------------
# Documents and model
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR)

FORCE:
