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
include tools/power.mk

.PHONY: all synth area-report check-gate-reset check-gate-reset-fails floorplan place cts route eco recover final views leakage-report equivalence-final clock-report clock-report-fails insertion-report insertion-report-fails insertion-compare-fails pictures spare-picture equivalence early \
        check-floorplan check-floorplan-final check-floorplan-fails check-spares-fails check-abstract check-abstract-fails vt-mix vt-report vt-mix-fails ci ci-bench ci-place \
        ci-equivalence ci-early ci-check-floorplan ci-check-floorplan-fails ci-check-spares-fails ci-check-abstract-fails ci-scan-shift-fails \
        ci-check-gate-reset ci-check-gate-reset-fails ci-clock-report-fails ci-check-abstract-match-fails ci-insertion-compare-fails ci-xcheck-fails ci-vt-mix-fails ci-drc-windows-fails ci-equivalence-summary-fails ci-patch-fails ci-formal formal signoff clean FORCE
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

# Area of each unit by kind of logic. A copy of the unit report with one
# unit renamed must then fail, which reuses the split of the first run.
AREA_REPORT     := $(FLOW_DIR)/synth/area_report.rpt
AREA_WORK       := $(FLOW_DIR)/synth/area_split
AREA_BAD_UNIT   := pimc_nlms
AREA_BAD_REPORT := $(AREA_WORK)/units_renamed.rpt

area-report: $(SYNTH_NETLIST)
	$(PYTHON) scripts/area_split.py --units $(FLOW_DIR)/synth/units.rpt --cells $(FLOW_DIR)/synth/units/units.rpt \
	    --work $(AREA_WORK) --out $(AREA_REPORT)
	@sed 's/^$(AREA_BAD_UNIT) /$(AREA_BAD_UNIT)_renamed /' $(FLOW_DIR)/synth/units.rpt > $(AREA_BAD_REPORT)
	@if $(PYTHON) scripts/area_split.py --units $(AREA_BAD_REPORT) --cells $(FLOW_DIR)/synth/units/units.rpt \
	    --work $(AREA_WORK) --out $(AREA_WORK)/renamed.rpt > $(AREA_WORK)/renamed.log 2>&1; then \
	    echo "area-report: the renamed unit $(AREA_BAD_UNIT)_renamed passed"; exit 1; fi
	@grep "$(AREA_BAD_UNIT)_renamed .*no area split" $(AREA_WORK)/renamed.log \
	    || { cat $(AREA_WORK)/renamed.log; echo "area-report: no fault on the renamed unit"; exit 1; }
	@echo "area-report: the renamed unit failed, as it must"

# ---------------------------------------------------------------------------
# Clock gates in reset
# ---------------------------------------------------------------------------
# Every clock gate of the netlist must be enabled whenever the clk domain's
# synchronized reset is asserted, or the reset misses the registers behind
# it. Each gate's enable cone is proved by SAT with the reset register's
# output asserted and every other register, macro and port free. The basis
# bank has no reset, so its gate is excepted.
GATE_NETLIST    ?= $(SYNTH_NETLIST)
GATE_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LOGIC_LIBS := $(foreach flavour,RVT LVT SLVT,\
                   $(foreach group,SIMPLE_$(flavour)_SS_nldm_211120 INVBUF_$(flavour)_SS_nldm_220122 \
                                   AO_$(flavour)_SS_nldm_211120 OA_$(flavour)_SS_nldm_211120,\
                   $(GATE_LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
GATE_STATE_LIBS := $(foreach flavour,RVT LVT SLVT,$(GATE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
                   $(foreach macro,fakeram_256x64 fakeram_256x128,$(GATE_LIB_DIR)/$(macro).lib)
GATE_EXCEPTIONS := u_bank.u_shift_gate
GATE_CHECK      := $(PYTHON) scripts/check_gate_reset.py --reset-register u_rst_sync.stage2 \
                   $(addprefix --logic-liberty ,$(GATE_LOGIC_LIBS)) $(addprefix --state-liberty ,$(GATE_STATE_LIBS))
GATE_WORK        = $(FLOW_DIR)/gate_reset/$(notdir $(patsubst %/,%,$(dir $(GATE_NETLIST))))

check-gate-reset: $(filter $(SYNTH_NETLIST),$(GATE_NETLIST))
	@test -f $(GATE_NETLIST) || { echo "check-gate-reset: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_WORK)
	$(GATE_CHECK) $(addprefix --except ,$(GATE_EXCEPTIONS)) --work $(GATE_WORK) $(GATE_NETLIST) > $(GATE_WORK)/gate_reset.rpt \
	    || { cat $(GATE_WORK)/gate_reset.rpt; exit 1; }
	cat $(GATE_WORK)/gate_reset.rpt

# A copy of the netlist with one gate's enable driven by a register output
# must fail on that gate, and an exception that names no gate must fail.
GATE_CUT      := gen_branch[1].u_monitor.u_ckpt_gate.u_icg
GATE_CUT_FROM := gen_branch[1].u_monitor.
GATE_BAD_DIR  := $(FLOW_DIR)/synth/gate_reset_bad

check-gate-reset-fails: $(SYNTH_NETLIST)
	@rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)
	$(PYTHON) scripts/bad_inputs.py gate-cut --gate '$(GATE_CUT)' --register '$(GATE_CUT_FROM)' \
	    --out $(GATE_BAD_DIR)/$(TOP)_gate_cut.v $(SYNTH_NETLIST)
	$(call must_fail,gate_cut,$(GATE_CHECK) $(addprefix --except ,$(GATE_EXCEPTIONS)) --work $(GATE_BAD_DIR)/cut \
	    $(GATE_BAD_DIR)/$(TOP)_gate_cut.v,$(GATE_CUT) is not proved enabled in reset (failed)|FAIL 1 of)
	$(call must_fail,gate_no_exception,$(GATE_CHECK) --except u_bank.u_no_gate --work $(GATE_BAD_DIR)/exception \
	    $(SYNTH_NETLIST),the exception u_bank.u_no_gate matches no clock gate)

# ---------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, grid and scan flops
# ---------------------------------------------------------------------------
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(TOP).odb
CELL_LEFS    := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CELL_GDS     := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# OUTLINE_SIDE fixes the box side in um; left empty, the side is sized
# from the netlist at the starting utilization. Release 2.0's side was fixed
# at RTL freeze by the trial placement of run 019.
OUTLINE_SIDE ?= 204.12

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl scripts/outline.py,$(OUTLINE_SIDE))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	$(PYTHON) scripts/outline.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --utilization 0.53 $(if $(OUTLINE_SIDE),--side $(OUTLINE_SIDE)) --tcl $(@D)/outline.tcl | tee $(@D)/outline.rpt
	$(call LAYOUT,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	$(PYTHON) tools/check_log.py $(@D)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# ---------------------------------------------------------------------------
# Placement: first placement, scan chains, repair, legalization
# ---------------------------------------------------------------------------
PLACE_DB := $(FLOW_DIR)/place/$(TOP).odb

$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOW_DIR)/floorplan/$(TOP).def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl,)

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

# The recovery stage moves cells to slower threshold voltages where the
# slack of both modes allows, on the ECO stage's wires. It times them on the
# open extractor's parasitics, which match the sign-off's.
RECOVER_DB := $(FLOW_DIR)/recover/$(TOP).odb

$(STAMPS)/recover: $(ECO_DB) FORCE
	$(call stamp,$(FLOW_DIR)/eco/$(TOP).def $(LATE_COMMON) flow/extract.tcl flow/recover.tcl,$(ECO_PARASITICS) $(ECO_CORNERS))

$(RECOVER_DB): $(STAMPS)/recover
	@mkdir -p $(@D)
	EXTRACT_DEF=$(FLOW_DIR)/eco/$(TOP).def EXTRACT_SPEF=$(@D)/eco.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -30 $(@D)/extract.log; exit 1; }
	$(call LAYOUT,flow/recover.tcl) > $(@D)/recover.log 2>&1 || { tail -30 $(@D)/recover.log; exit 1; }
	grep '^recover:' $(@D)/recover.log
	$(PYTHON) scripts/vt_mix.py --check --stage recover $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt

$(STAMPS)/final: $(RECOVER_DB) FORCE
	$(call stamp,$(FLOW_DIR)/recover/$(TOP).def $(LATE_COMMON) flow/extract.tcl flow/final.tcl flow/gds_merge.py,)

$(FINAL_DB): $(STAMPS)/final
	@mkdir -p $(@D)
	EXTRACT_DEF=$(FLOW_DIR)/recover/$(TOP).def EXTRACT_SPEF=$(@D)/$(TOP).spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -30 $(@D)/extract.log; exit 1; }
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
recover: $(RECOVER_DB)
final: $(FINAL_DB)

# ---------------------------------------------------------------------------
# Metal-only change on the released base layers
# ---------------------------------------------------------------------------
# A change in metal needs a patch table in eco/ (patch.tsv) and runs only
# when one is there. The base flow above then rebuilds the released layout,
# whose final DEF must match the digest in eco/. The change's RTL, model and
# bench are the tree with the patches of eco/ applied, in a copy whose paths
# are moved under build/eco/src. The patch stage rewires spare cells of the
# base database as the patch tables say, and routes only the nets that it
# touched.
ECO_SRC       := build/eco/src
ECO_DIFFS   := $(sort $(wildcard eco/*.patch))
ECO_TREE      := rtl tb tests model sim design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN    := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(TOP).v
BASE_DIGEST   := eco/base.sha256
PATCH_TABLES  := $(wildcard eco/patch.tsv)
PATCH_DIR     := $(FLOW_DIR)/patch
PATCH_DB      := $(PATCH_DIR)/$(TOP).odb
PATCH_GDS     := $(PATCH_DIR)/$(TOP).gds

.PHONY: eco-src eco-synth patch patch-picture base-digest base-digest-fails patch-fails signoff-layout

$(STAMPS)/eco-src: FORCE
	$(call stamp,$(ECO_DIFFS) $(shell find $(ECO_TREE) -type f | sort) scripts/eco_relocate.py,)

$(ECO_DESIGN): $(STAMPS)/eco-src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_DIFFS); do \
	    echo "eco: $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_relocate.py --root $(ECO_SRC)

eco-src: $(ECO_DESIGN)

$(STAMPS)/eco-synth: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(TOP))

$(ECO_SYNTH): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH): $(STAMPS)/eco-synth
	@mkdir -p $(@D)
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)

# The base must be the layout whose base layers went to mask.
base-digest: $(FINAL_DB)
	sha256sum --check --strict $(BASE_DIGEST)

# The digest check must fail on a final DEF with one coordinate moved.
base-digest-fails: $(FINAL_DB)
	@mkdir -p $(VIEWS_TESTS)/digest/build/flow/final
	sed '0,/^DIEAREA/s/( 0 0 )/( 0 1 )/' $(FLOW_DIR)/final/$(TOP).def > $(VIEWS_TESTS)/digest/build/flow/final/$(TOP).def
	$(call must_fail,digest_moved,(cd $(VIEWS_TESTS)/digest && sha256sum --check --strict $(CURDIR)/$(BASE_DIGEST)),FAILED)

$(STAMPS)/patch: $(FINAL_DB) FORCE
	$(call stamp,$(FLOW_DIR)/final/$(TOP).def $(LATE_COMMON) $(BASE_DIGEST) $(PATCH_TABLES) flow/patch.tcl flow/extract.tcl flow/patch_report.tcl flow/gds_merge.py,)

$(PATCH_DB): $(STAMPS)/patch
	@test -n "$(PATCH_TABLES)" || { echo "patch: eco/ holds no patch table"; exit 1; }
	$(MAKE) --no-print-directory base-digest
	@mkdir -p $(@D)
	PATCH_BASE=$(FINAL_DB) PATCH_DIR=$(@D) PATCH_TABLES="$(PATCH_TABLES)" $(call LAYOUT,flow/patch.tcl) > $(@D)/patch.log 2>&1 \
	    || { tail -30 $(@D)/patch.log; exit 1; }
	grep '^patch:' $(@D)/patch.log
	$(PYTHON) tools/check_log.py $(@D)/patch.log
	EXTRACT_DEF=$(@D)/$(TOP).def EXTRACT_SPEF=$(@D)/$(TOP).spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -30 $(@D)/extract.log; exit 1; }
	PATCH_DIR=$(@D) $(call LAYOUT,flow/patch_report.tcl) > $(@D)/patch_report.log 2>&1 || { tail -30 $(@D)/patch_report.log; exit 1; }
	grep '^patch:' $(@D)/patch_report.log
	$(PYTHON) scripts/vt_mix.py --check --stage patch $(@D)/$(TOP).def > $(@D)/vt_mix.rpt \
	    || { cat $(@D)/vt_mix.rpt; exit 1; }; cat $(@D)/vt_mix.rpt
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(@D)/$(TOP).def --top $(TOP) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --out $(PATCH_GDS) > $(@D)/gds_merge.log \
	    || { cat $(@D)/gds_merge.log; rm -f $(PATCH_GDS); exit 1; }; cat $(@D)/gds_merge.log
	$(PYTHON) scripts/wire_changes.py $(FLOW_DIR)/final/$(TOP).def $(@D)/$(TOP).def | tee $(@D)/wire_changes.rpt

patch: $(PATCH_DB)

# The patch script must stop on a spare that an earlier table used, on a
# cell that is not a spare, and on a spare input left on no net. The cases
# run on the placed database, which holds the spares.
PATCH_CASES := tests/cases/patch_good.tsv tests/cases/patch_reused.tsv tests/cases/patch_not_spare.tsv tests/cases/patch_open_input.tsv

patch-fails: $(PLACE_DB)
	@mkdir -p $(VIEWS_TESTS)/patch
	$(call must_fail,patch_reused,PATCH_BASE=$(PLACE_DB) PATCH_DIR=$(VIEWS_TESTS)/patch PATCH_CHECK_ONLY=1 \
	    PATCH_TABLES="tests/cases/patch_good.tsv tests/cases/patch_reused.tsv" $(call LAYOUT,flow/patch.tcl),spare spare_c000_nand2_0 is already used)
	$(call must_fail,patch_not_spare,PATCH_BASE=$(PLACE_DB) PATCH_DIR=$(VIEWS_TESTS)/patch PATCH_CHECK_ONLY=1 \
	    PATCH_TABLES=tests/cases/patch_not_spare.tsv $(call LAYOUT,flow/patch.tcl),is not a spare cell)
	$(call must_fail,patch_open_input,PATCH_BASE=$(PLACE_DB) PATCH_DIR=$(VIEWS_TESTS)/patch PATCH_CHECK_ONLY=1 \
	    PATCH_TABLES=tests/cases/patch_open_input.tsv $(call LAYOUT,flow/patch.tcl),is left on no net)
	PATCH_BASE=$(PLACE_DB) PATCH_DIR=$(VIEWS_TESTS)/patch PATCH_CHECK_ONLY=1 PATCH_TABLES=tests/cases/patch_good.tsv \
	    $(call LAYOUT,flow/patch.tcl) > $(VIEWS_TESTS)/patch_good.log 2>&1 || { tail -20 $(VIEWS_TESTS)/patch_good.log; exit 1; }
	@echo "patch-fails: the good table passed"

# ---------------------------------------------------------------------------
# Layout under judgement
# ---------------------------------------------------------------------------
# LAYOUT_STAGE names the layout that the own checks and the views read:
# final, or patch where eco/ holds a metal-only change. ECO_PATCH then names
# the patch table, and the checks hold the spares that it uses to its nets,
# as design cells, and every other spare to its ties.
LAYOUT_STAGE ?= $(if $(PATCH_TABLES),patch,final)
LAYOUT_DIR   := $(FLOW_DIR)/$(LAYOUT_STAGE)
LAYOUT_DB    := $(LAYOUT_DIR)/$(TOP).odb
export LAYOUT_DIR

ifeq ($(LAYOUT_STAGE),patch)
CHECK_RTL_FILES  := $(ECO_RTL_FILES)
CHECK_SYNTH_DIR  := $(ECO_SYNTH_DIR)
CHECK_REGISTERS  := $(wildcard eco/registers.tsv)
CHECK_RTL_TARGET := $(ECO_SYNTH)
ECO_PATCH        := $(PATCH_TABLES)
SIGNOFF_CONFIG   := signoff/$(TOP)_patch.toml
SIGNOFF_OUT      := build/signoff/patch
else
CHECK_RTL_FILES  := $(RTL_FILES)
CHECK_SYNTH_DIR  := $(FLOW_DIR)/synth
CHECK_REGISTERS  :=
CHECK_RTL_TARGET := $(SYNTH_NETLIST)
ECO_PATCH        :=
SIGNOFF_CONFIG   := signoff/$(TOP).toml
SIGNOFF_OUT      := build/signoff/full
endif

# The four-state check reads the RTL of the layout under judgement.
xcheck: $(CHECK_RTL_TARGET)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Every view comes from the final stage. The kit has one set of extraction
# rules, so one SPEF, the final extraction, serves every sign-off corner. The
# standalone SDC of each mode is resolved with all three corners loaded.
# Each corner's timing model is written in a session of its own, from the
# functional SDC without the driving cells, which name the slow library.
# The Vt-mix report comes from the vt-report target, which writes VT_REPORT.
VIEWS_DIR    := build/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

.PHONY: views-timing check-gds-notch-fails

views: $(LAYOUT_DB)
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_WORK)
	cp $(LAYOUT_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).spef
	@for mode in $(VIEW_MODES); do \
	    echo "views: $$mode SDC"; \
	    VIEW_MODE=$$mode VIEW_CORNER="$(VIEW_CORNERS)" VIEWS_DIR=$(VIEWS_DIR) $(call LAYOUT,flow/views_sdc.tcl) \
	        > $(VIEWS_WORK)/views_sdc_$$mode.log 2>&1 || { tail -30 $(VIEWS_WORK)/views_sdc_$$mode.log; exit 1; }; \
	done
	grep -v set_driving_cell $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_WORK)/$(TOP)_model.sdc
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: $$corner timing model"; \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(call LAYOUT,flow/views.tcl) > $(VIEWS_WORK)/views_$$corner.log 2>&1 \
	        || { tail -30 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	done
	@echo "views: abstract and netlists"
	@VIEW_CORNER=ss VIEWS_DIR=$(VIEWS_DIR) $(call LAYOUT,flow/views_abstract.tcl) > $(VIEWS_WORK)/views_abstract.log 2>&1 \
	    || { tail -30 $(VIEWS_WORK)/views_abstract.log; exit 1; }
	cp $(LAYOUT_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).gds
	$(MAKE) --no-print-directory vt-report
	cp $(VT_REPORT) $(VIEWS_DIR)/$(TOP)_vt_mix.rpt
	cd $(VIEWS_DIR) && sha256sum $(TOP).* $(TOP)_* > $(TOP)_views.sha256
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory check-abstract

# ---------------------------------------------------------------------------
# Workload power
# ---------------------------------------------------------------------------
# The locked bench runs the workload inside a wrapper that dumps a VCD. The
# RTL run gives the load rate of every register bank and the idle toggles of
# the operators in scripts/power_operators.tsv. The power report splits a
# sign-off power run by unit and kind and adds those rates to it.
# POWER_SIGNOFF names the run folder (report.json and power/) and
# POWER_LAYOUT_DIR the layout that it judged.
POWER_DIR        := build/power
POWER_SIGNOFF    ?= $(SIGNOFF_OUT)
POWER_LAYOUT_DIR ?= $(LAYOUT_DIR)
POWER_GOAL       ?= 65.0
POWER_OPERATORS  := scripts/power_operators.tsv
POWER_SCOPE      := pimc_activity_tb.bench.dut
POWER_BENCH      := $(SRAM_MODELS) tb/pimc_tb.sv tb/pimc_activity_tb.sv "-v $(CELL_MODELS)"
POWER_LEFS       := $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
POWER_BANKS      := $(POWER_DIR)/banks.tsv
POWER_TOGGLES    := $(POWER_DIR)/operators.tsv
POWER_GATES      := $(POWER_DIR)/gates.tsv

.PHONY: power-activity power-report power-report-fails power-place

power-activity: $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_LAYOUT_DIR)/$(TOP).v || { echo "power-activity: no netlist $(POWER_LAYOUT_DIR)/$(TOP).v"; exit 1; }
	@rm -f $(POWER_DIR)/rtl.vcd $(POWER_BANKS) $(POWER_TOGGLES) $(POWER_GATES)
	@printf '%s\n' $(RTL_FILES) $(POWER_BENCH) > $(POWER_DIR)/rtl.f
	$(ACTIVITY_SIMULATE_RTL) -f $(POWER_DIR)/rtl.f --top pimc_activity_tb +case=workload +vcd=$(POWER_DIR)/rtl.vcd \
	    > $(POWER_DIR)/rtl_run.log 2>&1 || { tail -20 $(POWER_DIR)/rtl_run.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/rtl_run.log || { tail -20 $(POWER_DIR)/rtl_run.log; echo "power-activity: the workload run failed"; exit 1; }
	$(PYTHON) scripts/activity.py --vcd $(POWER_DIR)/rtl.vcd --scope $(POWER_SCOPE) --netlist $(POWER_LAYOUT_DIR)/$(TOP).v \
	    --operators $(POWER_OPERATORS) --banks-out $(POWER_BANKS) --operators-out $(POWER_TOGGLES) --gates-out $(POWER_GATES)
	@rm -f $(POWER_DIR)/rtl.vcd

power-report: power-activity
	@test -f $(POWER_SIGNOFF)/report.json || { echo "power-report: no sign-off report $(POWER_SIGNOFF)/report.json"; exit 1; }
	$(PYTHON) scripts/power_report.py signoff --def $(POWER_LAYOUT_DIR)/$(TOP).def $(POWER_LEFS) \
	    --figures $(POWER_SIGNOFF)/report.json --instances $(POWER_SIGNOFF)/power/instances.tsv \
	    --banks $(POWER_BANKS) --toggles $(POWER_TOGGLES) --gates $(POWER_GATES) --operators $(POWER_OPERATORS) \
	    --goal $(POWER_GOAL) \
	    --title "Workload power at TT" --source "Sign-off run  $(POWER_SIGNOFF)" \
	    --source "Layout        $(POWER_LAYOUT_DIR)/$(TOP).def" --source "Activity      RTL, bench run +case=workload" \
	    --out $(POWER_DIR)/power_report.rpt --cells-out $(POWER_DIR)/cells.tsv > /dev/null
	cat $(POWER_DIR)/power_report.rpt

# The report must stop on a report.json without its macro figure and on an
# instance table without its total column, before it reads any layout.
POWER_BAD := $(POWER_DIR)/bad

power-report-fails:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@printf '%s\n' '{"figures": {"power_mw": 70.0, "internal_power_mw": 36.0, "switching_power_mw": 10.0,' \
	    '"leakage_power_mw": 0.8, "clock_power_mw": 6.8, "sequential_power_mw": 13.4,' \
	    '"combinational_power_mw": 9.4}, "checks": {"power": {"status": "pass"}}}' > $(POWER_BAD)/no_macro.json
	@sed 's/"combinational_power_mw": 9.4}/"combinational_power_mw": 9.4, "macro_power_mw": 40.6}/' \
	    $(POWER_BAD)/no_macro.json > $(POWER_BAD)/report.json
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n_1_\tINVx1_ASAP7_75t_R\t1e-6\t1e-6\t1e-9\t2e-6\n' \
	    > $(POWER_BAD)/instances.tsv
	@cut -f 1-5 $(POWER_BAD)/instances.tsv > $(POWER_BAD)/no_total.tsv
	$(call must_fail,power_no_macro,$(PYTHON) scripts/power_report.py signoff --def $(POWER_BAD)/none.def \
	    --figures $(POWER_BAD)/no_macro.json --instances $(POWER_BAD)/instances.tsv --banks $(POWER_BAD)/none.tsv \
	    --toggles $(POWER_BAD)/none.tsv --gates $(POWER_BAD)/none.tsv --operators $(POWER_OPERATORS) --title bad --out $(POWER_BAD)/out.rpt,\
	    has no figure macro_power_mw)
	$(call must_fail,power_no_total,$(PYTHON) scripts/power_report.py signoff --def $(POWER_BAD)/none.def \
	    --figures $(POWER_BAD)/report.json --instances $(POWER_BAD)/no_total.tsv --banks $(POWER_BAD)/none.tsv \
	    --toggles $(POWER_BAD)/none.tsv --gates $(POWER_BAD)/none.tsv --operators $(POWER_OPERATORS) --title bad --out $(POWER_BAD)/out.rpt,\
	    has no column total_w)

# Placement estimate: the workload on the placed netlist, its net activity
# moved onto the cell pins, and report_power on parasitics estimated from
# the placement. The tree is not built yet, so the clock is ideal and its
# buffers are missing. POWER_PLACE_FROM may name another placement folder.
POWER_PLACE_FROM ?= $(FLOW_DIR)/place
POWER_PLACE_DIR  := $(POWER_DIR)/place

power-place: $(CELL_MODELS) $(if $(filter $(FLOW_DIR)/place,$(POWER_PLACE_FROM)),$(PLACE_DB))
	@mkdir -p $(POWER_PLACE_DIR)
	@test -f $(POWER_PLACE_FROM)/$(TOP).def || { echo "power-place: no layout $(POWER_PLACE_FROM)/$(TOP).def"; exit 1; }
	@rm -f $(POWER_PLACE_DIR)/*.vcd $(POWER_PLACE_DIR)/power_place.rpt $(POWER_PLACE_DIR)/instances_place.tsv
	@printf '%s\n' $(POWER_PLACE_FROM)/$(TOP).v $(POWER_BENCH) > $(POWER_PLACE_DIR)/netlist.f
	$(ACTIVITY_SIMULATE_NETLIST) -f $(POWER_PLACE_DIR)/netlist.f --top pimc_activity_tb +case=workload \
	    +vcd=$(POWER_PLACE_DIR)/nets.vcd +vcd_depth=1 > $(POWER_PLACE_DIR)/netlist_run.log 2>&1 \
	    || { tail -20 $(POWER_PLACE_DIR)/netlist_run.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_PLACE_DIR)/netlist_run.log \
	    || { tail -20 $(POWER_PLACE_DIR)/netlist_run.log; echo "power-place: the workload run failed"; exit 1; }
	$(PYTHON) scripts/vcd_pins.py --vcd $(POWER_PLACE_DIR)/nets.vcd --def $(POWER_PLACE_FROM)/$(TOP).def \
	    --scope $(POWER_SCOPE) --out $(POWER_PLACE_DIR)/pins.vcd
	@rm -f $(POWER_PLACE_DIR)/nets.vcd
	POWER_DEF=$(POWER_PLACE_FROM)/$(TOP).def POWER_VCD=$(POWER_PLACE_DIR)/pins.vcd POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	    POWER_OUT=$(POWER_PLACE_DIR) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) flow/power_place.tcl \
	    > $(POWER_PLACE_DIR)/power_place.log 2>&1 || { tail -30 $(POWER_PLACE_DIR)/power_place.log; exit 1; }
	@rm -f $(POWER_PLACE_DIR)/pins.vcd
	grep '^power_place:' $(POWER_PLACE_DIR)/power_place.log
	$(PYTHON) scripts/power_report.py place --def $(POWER_PLACE_FROM)/$(TOP).def $(POWER_LEFS) \
	    --power-text $(POWER_PLACE_DIR)/power_place.rpt --instances $(POWER_PLACE_DIR)/instances_place.tsv \
	    --operators $(POWER_OPERATORS) --title "Workload power estimate of the placed layout at TT" \
	    --source "Layout        $(POWER_PLACE_FROM)/$(TOP).def" --source "Activity      placed netlist, bench run +case=workload" \
	    --out $(POWER_PLACE_DIR)/power_place_table.rpt > /dev/null
	cat $(POWER_PLACE_DIR)/power_place_table.rpt

# ---------------------------------------------------------------------------
# Proofs of the monitor, lane and NLMS control
# ---------------------------------------------------------------------------
# The monitor uses the word of its coefficient SRAM only in the cycle after
# the wrapper captured it (a property, by ABC's PDR), and the wrapper with
# its read flag held at 1 equals the wrapper as written at every output of
# the slot engine and monitor and at the macro's pins (a miter, by ABC's
# dprove). No product that a lane with update_window held at 1 loads apart
# from the lane as written reaches its gradient or the sum (a property), and
# the NLMS control equals release 2.0's from reset (a miter). The kit's
# clock gate is a clock enable in every proof. Each proof has a bad input
# that must fail; see the test plan, Section 4.
FORMAL_DIR     := build/formal
FORMAL_JOBS    ?= 4
FORMAL_TIMEOUT ?= 600

formal:
	$(PYTHON) scripts/formal_read_hold.py --folder $(FORMAL_DIR) --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT)

# ---------------------------------------------------------------------------
# Timing from the views alone
# ---------------------------------------------------------------------------
# Each session reads the simulation netlist, the SPEF and the standalone SDC
# from the views, and the kit's Liberty; nothing of the flow. The report sets
# the slack beside that of the sign-off run, which must have read the same
# final DEF. A TT figure that the sign-off report lacks is printed as such;
# any other missing figure fails. The output lies beside the views, not in
# them, so that make views keeps it.
VIEWS_TIMING_DIR := build/views_timing
TIMING_SESSIONS  := func_ss func_tt func_ff shift_ss shift_tt shift_ff
SIGNOFF_REPORT   ?= build/signoff/full/report.json

views-timing:
	@for view in $(TOP)_sim.v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP).spef; do \
	    test -f $(VIEWS_DIR)/$$view || { echo "views-timing: no $(VIEWS_DIR)/$$view, make views first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_TIMING_DIR) && mkdir -p $(VIEWS_TIMING_DIR)
	@for session in $(TIMING_SESSIONS); do \
	    echo "views-timing: $$session"; \
	    VIEW_MODE=$${session%_*} VIEW_CORNER=$${session#*_} VIEWS_DIR=$(VIEWS_DIR) VIEWS_TIMING_DIR=$(VIEWS_TIMING_DIR) \
	        $(call LAYOUT,flow/views_timing.tcl) > $(VIEWS_TIMING_DIR)/timing_$$session.log 2>&1 \
	        || { tail -30 $(VIEWS_TIMING_DIR)/timing_$$session.log; exit 1; }; \
	done
	$(PYTHON) scripts/views_timing.py --signoff $(SIGNOFF_REPORT) --def $(LAYOUT_DIR)/$(TOP).def --def-key $(LAYOUT_DIR)/$(TOP).def \
	    --optional-corners tt \
	    $(foreach session,$(TIMING_SESSIONS),$(VIEWS_TIMING_DIR)/timing_$(session).tsv) > $(VIEWS_TIMING_DIR)/views_timing.rpt \
	    || { cat $(VIEWS_TIMING_DIR)/views_timing.rpt; exit 1; }; cat $(VIEWS_TIMING_DIR)/views_timing.rpt

# ---------------------------------------------------------------------------
# Abstract and GDS checks
# ---------------------------------------------------------------------------
# The abstract and the GDS keep out of the notch. Signal pins stay on the
# layers that the integration notes give, and above the signal layers only
# the grid's straps (1.6 um wide) are blocked, with the supply pins on M9.
ABSTRACT_CHECK := $(PYTHON) scripts/check_abstract.py --pin-layers M4,M5 --strap-layers M8,M9 \
                  --strap-width 1.6 --supply-layer M9
NOTCH_CHECK    := $(KLAYOUT_PYTHON) scripts/check_gds_notch.py --top $(TOP)
VIEWS_TESTS    := build/tests

check-abstract:
	$(ABSTRACT_CHECK) $(VIEWS_DIR)/$(TOP).lef
	$(NOTCH_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).gds

# $(call must_fail,CASE,COMMAND,FAULTS): COMMAND fails and prints each of
# the '|'-separated FAULTS.
define must_fail
	@mkdir -p $(VIEWS_TESTS)
	@if $(2) > $(VIEWS_TESTS)/$(1).log 2>&1; then \
	    cat $(VIEWS_TESTS)/$(1).log; echo "$@: $(1) passed"; exit 1; fi
	@faults='$(strip $(3))'; IFS='|'; for fault in $$faults; do grep -q -F -- "$$fault" $(VIEWS_TESTS)/$(1).log \
	    || { cat $(VIEWS_TESTS)/$(1).log; echo "$@: $(1) failed without '$$fault'"; exit 1; }; done
	@echo "$@: $(1) failed, as it must"
endef

# The checks must fail on abstracts that block the notch or M8 whole, or put
# pins on the wrong layers, and on a GDS with shapes in the notch.
check-abstract-fails: check-gds-notch-fails
	$(call must_fail,abstract_bad,$(ABSTRACT_CHECK) tests/cases/abstract_bad.lef,\
	    obstruction on M1|reaches into the notch|signal pin clk on M6|4 faults)
	$(call must_fail,abstract_bad_straps,$(ABSTRACT_CHECK) tests/cases/abstract_bad_straps.lef,\
	    obstruction on M8|wider than a strap|supply pin VDD on M8|no ground pin shape|4 faults)

# The touching shape of the small GDS must pass, so exactly four faults.
check-gds-notch-fails:
	@mkdir -p $(VIEWS_TESTS)
	$(KLAYOUT_PYTHON) tests/notch_bad_gds.py --out $(VIEWS_TESTS)/notch_bad.gds
	$(call must_fail,notch_bad,$(NOTCH_CHECK) --lef tests/cases/abstract_bad.lef $(VIEWS_TESTS)/notch_bad.gds,\
	    40/0 shape|40/2 label|FILLER_ASAP7_75t_R lies in the notch|50/0 reaches|4 faults)

# ---------------------------------------------------------------------------
# Abstract of release 2.0
# ---------------------------------------------------------------------------
# Release 2.1 must drop in where release 2.0 was: the same size and outline,
# every pin on its layer and place, and the same supply straps and
# obstructions. The table was written by scripts/abstract_table.py from
# release 2.0's abstract.
ABSTRACT_REFERENCE := tests/cases/abstract_2_0.tsv
ABSTRACT_MATCH     := $(PYTHON) scripts/check_abstract_match.py --table $(ABSTRACT_REFERENCE)
ABSTRACT_CASES     := $(VIEWS_TESTS)/abstract_match

.PHONY: check-abstract-match check-abstract-match-fails

check-abstract-match:
	$(ABSTRACT_MATCH) $(VIEWS_DIR)/$(TOP).lef

# Abstracts written back from the table must pass as they are and fail with
# a pin moved by one track, a pin on another layer, a pin renamed, a strap
# moved and the notch made smaller.
check-abstract-match-fails:
	@rm -rf $(ABSTRACT_CASES)
	$(PYTHON) tests/abstract_match_bad.py --table $(ABSTRACT_REFERENCE) --out $(ABSTRACT_CASES)
	$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_same.lef > $(ABSTRACT_CASES)/same.log \
	    || { cat $(ABSTRACT_CASES)/same.log; echo "check-abstract-match-fails: the table's own abstract failed"; exit 1; }
	$(call must_fail,abstract_moved,$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_moved.lef,pin clk moved|: 1 faults)
	$(call must_fail,abstract_layer,$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_layer.lef,pin clk changed layer|: 1 faults)
	$(call must_fail,abstract_pins,$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_pins.lef,is missing|_renamed is extra|: 2 faults)
	$(call must_fail,abstract_strap,$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_strap.lef,supply pin VDD strap moved|: 1 faults)
	$(call must_fail,abstract_outline,$(ABSTRACT_MATCH) $(ABSTRACT_CASES)/abstract_outline.lef,outline changed)

# ---------------------------------------------------------------------------
# DRC over further draws of windows
# ---------------------------------------------------------------------------
# The sign-off's drc check runs the deck on a draw of the die's windows, and
# --seed draws others. Each seed's run has a folder of its own; drc-windows
# lists the windows that the runs drew, their union and those left out.
DRC_SEEDS ?= 2 3 4
DRC_CORES ?= 4
DRC_SEED  := build/signoff/drc_$(LAYOUT_STAGE)_seed
DRC_RUNS  ?= $(SIGNOFF_OUT) $(foreach seed,$(DRC_SEEDS),$(DRC_SEED)_$(seed))

.PHONY: drc-seeds drc-windows drc-windows-fails

drc-seeds: $(foreach seed,$(DRC_SEEDS),$(DRC_SEED)_$(seed)/report.json)

$(DRC_SEED)_%/report.json: $(LAYOUT_DB)
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_CORES) --out $(@D) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	tail -3 $(@D).log

# DRC_PRUNE=1 deletes each passed draw's clips once its windows are recorded.
DRC_PRUNE ?=

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(LAYOUT_DIR)/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(if $(DRC_PRUNE),--prune) $(DRC_RUNS)

# The union must fail on a draw whose drc check failed, and on a clip that
# names no single window.
drc-windows-fails:
	@mkdir -p $(VIEWS_TESTS)/drc_windows
	$(KLAYOUT_PYTHON) tests/drc_windows_bad.py --out $(VIEWS_TESTS)/drc_windows
	$(call must_fail,drc_windows_failed,$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(VIEWS_TESTS)/drc_windows/die.def \
	    $(VIEWS_TESTS)/drc_windows/run_good $(VIEWS_TESTS)/drc_windows/run_failed,did not pass in)
	$(call must_fail,drc_windows_split,$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(VIEWS_TESTS)/drc_windows/die.def \
	    $(VIEWS_TESTS)/drc_windows/run_split,cut to no single window)

# ---------------------------------------------------------------------------
# Clock tree figures of the final layout
# ---------------------------------------------------------------------------
# One session for each mode and corner. The skew limit is the tree's own
# bound (30 ps) and as much again for routing. The slew limit at the sinks is
# the sign-off's clock-pin limit at TT, held here at every corner.
CLOCK_DIR      := $(LAYOUT_DIR)/clocks
CLOCK_MAX_SKEW := 60
CLOCK_MAX_SLEW := 60

clock-report: $(LAYOUT_DB)
	@mkdir -p $(CLOCK_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	    echo "clock-report: $$mode $$corner"; \
	    CLOCK_MODE=$$mode VIEW_CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) $(call LAYOUT,flow/clock_report.tcl) \
	        > $(CLOCK_DIR)/clock_report_$${mode}_$$corner.log 2>&1 \
	        || { tail -30 $(CLOCK_DIR)/clock_report_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/clock_report.py --max-skew $(CLOCK_MAX_SKEW) --max-slew $(CLOCK_MAX_SLEW) $(if $(ECO_PATCH),--patch $(ECO_PATCH)) \
	    $(CLOCK_DIR)/clocks_*.tsv > $(CLOCK_DIR)/clock_report.rpt || { cat $(CLOCK_DIR)/clock_report.rpt; exit 1; }
	cat $(CLOCK_DIR)/clock_report.rpt

# The report must fail on a table with an unclocked sink, a wide skew, a
# slow clock edge and a clocked spare. With the test patch table it must fail on used spare
# flip-flops without a clock, on another leaf, on another clock or missing.
# A used spare on its leaf passes with its table and fails without it.
CLOCK_CASE = $(PYTHON) scripts/clock_report.py --max-skew $(CLOCK_MAX_SKEW) --max-slew $(CLOCK_MAX_SLEW) --modes func --corners ss

clock-report-fails:
	$(call must_fail,clocks_bad,$(CLOCK_CASE) tests/cases/clocks_bad.tsv,\
	    u_c/CLK has no clock|spare spare_c000_flop_0/CLK is clocked by clk|skew 80.0 ps over|slew 65.0 ps at u_d/CLK|6 faults)
	$(call must_fail,clocks_bad_patch,$(CLOCK_CASE) --patch tests/cases/clocks_patch.tsv tests/cases/clocks_bad.tsv,\
	    spare_c001_flop_0/CLK has no clock|spare_c002_flop_0/CLK is on clknet_leaf_2_clk|\
	    spare_c003_flop_0/CLK is clocked by reg_clk|spare_c004_flop_0/CLK is in the patch but is no sink|8 faults)
	$(CLOCK_CASE) --patch tests/cases/clocks_good_patch.tsv tests/cases/clocks_good.tsv
	$(call must_fail,clocks_good_unpatched,$(CLOCK_CASE) tests/cases/clocks_good.tsv,\
	    spare spare_c001_flop_0/CLK is clocked by clk|1 faults)

# ---------------------------------------------------------------------------
# Clock insertion delay for the chip's tree
# ---------------------------------------------------------------------------
# One session for each corner, since a session with both mixes them. The
# chip's tree takes the macro's clk pin as one sink at the mean insertion
# delay, so the mean over all sinks may move by at most 10 ps from release
# 2.0's at SS and FF. The reference table was written by
# scripts/insertion_table.py from release 2.0's reports.
INSERTION_REFERENCE := tests/cases/insertion_2_0.tsv
INSERTION_COMPARE   := $(PYTHON) scripts/insertion_compare.py --reference $(INSERTION_REFERENCE) --clock clk --limit 10

insertion-report: $(LAYOUT_DB)
	@for corner in ss ff; do \
	    echo "insertion-report: $$corner"; \
	    VIEW_CORNER=$$corner ECO_PATCH=$(ECO_PATCH) $(call LAYOUT,flow/insertion.tcl) > $(LAYOUT_DIR)/insertion_$$corner.log 2>&1 \
	        || { tail -30 $(LAYOUT_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	cat $(LAYOUT_DIR)/insertion_ss.rpt $(LAYOUT_DIR)/insertion_ff.rpt
	$(INSERTION_COMPARE) $(LAYOUT_DIR)/insertion_ss.rpt $(LAYOUT_DIR)/insertion_ff.rpt

# Reports written back from the reference table must pass as they are and
# with the SS mean 10.0 ps later, and fail with it 11.0 ps later, with the
# FF mean 11.0 ps earlier and with the FF row missing.
INSERTION_CASES := $(VIEWS_TESTS)/insertion_compare

insertion-compare-fails:
	@rm -rf $(INSERTION_CASES)
	$(PYTHON) tests/insertion_bad.py --table $(INSERTION_REFERENCE) --out $(INSERTION_CASES)
	@for case in same edge; do \
	    $(INSERTION_COMPARE) $(INSERTION_CASES)/$$case/insertion_ss.rpt $(INSERTION_CASES)/$$case/insertion_ff.rpt \
	        > $(INSERTION_CASES)/$$case.log || { cat $(INSERTION_CASES)/$$case.log; echo "$@: $$case failed"; exit 1; }; \
	done
	$(call must_fail,insertion_ss_late,$(INSERTION_COMPARE) $(INSERTION_CASES)/ss_late/insertion_ss.rpt \
	    $(INSERTION_CASES)/ss_late/insertion_ff.rpt,clk mean at ss moved by +11.0 ps|: 1 faults)
	$(call must_fail,insertion_ff_early,$(INSERTION_COMPARE) $(INSERTION_CASES)/ff_early/insertion_ss.rpt \
	    $(INSERTION_CASES)/ff_early/insertion_ff.rpt,clk mean at ff moved by -11.0 ps|: 1 faults)
	$(call must_fail,insertion_missing,$(INSERTION_COMPARE) $(INSERTION_CASES)/missing/insertion_ss.rpt \
	    $(INSERTION_CASES)/missing/insertion_ff.rpt,row for clk at corner ff in the reports|: 1 faults)

# The session must fail when the patch table uses a spare flip-flop that the
# layout leaves tied (spare_c000_flop_1, added to ECO_PATCH's rows), and, on
# a patched layout, when no table is given.
INSERTION_CASE := $(VIEWS_TESTS)/insertion_patch.tsv

insertion-report-fails: insertion-compare-fails $(LAYOUT_DB)
	@mkdir -p $(VIEWS_TESTS)
	@{ if [ -n "$(ECO_PATCH)" ]; then cat $(ECO_PATCH); else printf 'instance\tcell\tpin\tnet\tpart\n'; fi; \
	   printf 'spare_c000_flop_1\tSDFHx1_ASAP7_75t_R\tCLK\tclknet_leaf_0_clk\tsink that the layout leaves tied\n'; } > $(INSERTION_CASE)
	$(call must_fail,insertion_tied,VIEW_CORNER=ss ECO_PATCH=$(INSERTION_CASE) $(call LAYOUT,flow/insertion.tcl),\
	    spare_c000_flop_1 is used by the patch but has no clock)
	$(if $(ECO_PATCH),$(call must_fail,insertion_no_table,VIEW_CORNER=ss ECO_PATCH= $(call LAYOUT,flow/insertion.tcl),\
	    is clocked))

# ---------------------------------------------------------------------------
# Pictures, drawn by OpenROAD from the DEF of a stage
# ---------------------------------------------------------------------------
PICTURE_STAGE  ?= place
PICTURE_PIXELS ?= 1200
export PICTURE_PIXELS

pictures: $(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).odb
	@mkdir -p $(FLOW_DIR)/pictures/$(PICTURE_STAGE)
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).def PICTURE_OUT=$(FLOW_DIR)/pictures/$(PICTURE_STAGE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/pictures/$(PICTURE_STAGE)/picture.log 2>&1
	PICTURE_DEF=$(FLOW_DIR)/$(PICTURE_STAGE)/$(TOP).def PICTURE_OUT=$(FLOW_DIR)/pictures/$(PICTURE_STAGE) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion.tcl > $(FLOW_DIR)/pictures/$(PICTURE_STAGE)/congestion.log 2>&1

# The placed layout with each spare cluster marked in red
spare-picture: $(PLACE_DB)
	@mkdir -p $(FLOW_DIR)/pictures/place
	$(PYTHON) scripts/spare_picture.py --def $(FLOW_DIR)/place/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --out $(FLOW_DIR)/pictures/place/spares.png

# The patched layout with the used spares and the touched nets marked
patch-picture: $(PATCH_DB)
	@mkdir -p $(FLOW_DIR)/pictures/patch
	$(PYTHON) scripts/patch_picture.py --def $(PATCH_DIR)/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --patch ,$(PATCH_TABLES)) --nets $(PATCH_DIR)/touched_nets.txt --out $(FLOW_DIR)/pictures/patch/patch.png

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence

equivalence: $(PLACE_DB)
	$(call EQUIVALENCE_JOB,$(FLOW_DIR)/place/$(TOP).v,$(EQUIVALENCE_DIR),$(FLOW_DIR)/synth/stages,$(RTL_FILES))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE_SUMMARY,$(EQUIVALENCE_DIR),$(FLOW_DIR)/place/$(TOP).v)

# The netlist of the layout under judgement against its RTL, with the same
# settings as the placed one
EQUIVALENCE_FINAL_DIR := $(FLOW_DIR)/equivalence_$(LAYOUT_STAGE)

equivalence-final: $(LAYOUT_DB) $(CHECK_RTL_TARGET)
	$(call EQUIVALENCE_JOB,$(LAYOUT_DIR)/$(TOP).v,$(EQUIVALENCE_FINAL_DIR),$(CHECK_SYNTH_DIR)/stages,$(CHECK_RTL_FILES),$(CHECK_REGISTERS))
	$(call EQUIVALENCE,$(EQUIVALENCE_FINAL_DIR))
	$(call EQUIVALENCE_SUMMARY,$(EQUIVALENCE_FINAL_DIR),$(LAYOUT_DIR)/$(TOP).v,$(ECO_PATCH))

early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place/$(TOP).def

SPARE_PLAN := $(FLOW_DIR)/place/spares.tsv

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/place/$(TOP).def --settings flow/settings.tcl \
	    --outline $(FLOW_DIR)/floorplan/outline.tcl --chains 8 --spares $(SPARE_PLAN) \
	    > $(FLOW_DIR)/place/floorplan_check.rpt || { cat $(FLOW_DIR)/place/floorplan_check.rpt; exit 1; }
	cat $(FLOW_DIR)/place/floorplan_check.rpt

# The layout under judgement keeps the floorplan, and every spare where the
# placement stage put it, used as the patch tables say or tied.
check-floorplan-final: $(LAYOUT_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/$(TOP).def --settings flow/settings.tcl \
	    --outline $(FLOW_DIR)/floorplan/outline.tcl --chains 8 --spares $(SPARE_PLAN) $(if $(ECO_PATCH),--patch $(ECO_PATCH)) \
	    > $(LAYOUT_DIR)/floorplan_check.rpt || { cat $(LAYOUT_DIR)/floorplan_check.rpt; exit 1; }
	cat $(LAYOUT_DIR)/floorplan_check.rpt

# The spare check must fail on a missing cell, a moved spare, a driven
# output and a logic cell beyond the reach.
#
# A small scanned layout and its copy patched by the test table check the
# spares and chains of a metal-only change. The base must pass without a
# table and the copy with it. The copy must fail without its table, and the
# base with it. Each bad variant of the copy must fail on its own fault: a
# spare input left on its tie, a connected pin that the table lacks, a design
# flop left on its old scan input, the used flop on no chain or on the
# reg_clk chain, and an unused spare flop stitched into a chain.
ECO_TESTS := $(VIEWS_TESTS)/eco
ECO_CHECK  = $(PYTHON) scripts/check_floorplan.py --def $(ECO_TESTS)/$(1)/$(TOP).def --settings flow/settings.tcl \
             --outline tests/cases/floorplan_bad_outline.tcl --spares $(ECO_TESTS)/base/spares.tsv \
             --spares-only --chains-only $(if $(2),--patch $(ECO_TESTS)/$(2)/patch.tsv)

check-spares-fails:
	@mkdir -p $(VIEWS_TESTS)/spares
	$(PYTHON) tests/spares_bad.py --out $(VIEWS_TESTS)/spares
	$(call must_fail,spares_bad,$(PYTHON) scripts/check_floorplan.py --def $(VIEWS_TESTS)/spares/spares_bad.def \
	    --settings flow/settings.tcl --outline tests/cases/floorplan_bad_outline.tcl \
	    --spares $(VIEWS_TESTS)/spares/spares.tsv --spares-only,\
	    lacks 1 of its 14 cells|spare_c000_buf_0 moved|output Y drives|over the reach|4 faults)
	@rm -rf $(ECO_TESTS)
	$(PYTHON) tests/eco_base.py --out $(ECO_TESTS)/base
	$(PYTHON) tests/eco_patch.py --def $(ECO_TESTS)/base/$(TOP).def --netlist $(ECO_TESTS)/base/$(TOP).v \
	    --patch $(ECO_TESTS)/base/patch.tsv --out $(ECO_TESTS)/patched --variant all --reg-flop 'u_regs.chain7_bit[0]$$_DFF_P_'
	$(call ECO_CHECK,base) > $(ECO_TESTS)/base.log || { cat $(ECO_TESTS)/base.log; exit 1; }
	$(call ECO_CHECK,patched,patched) > $(ECO_TESTS)/patched.log || { cat $(ECO_TESTS)/patched.log; exit 1; }
	@grep "chain 2:     4 flops" $(ECO_TESTS)/patched.log
	$(call must_fail,eco_no_table,$(call ECO_CHECK,patched),\
	    spare spare_c000_flop_0 pin CLK is on clknet_leaf_0_clk|chain 2 holds the unused spare flop spare_c000_flop_0)
	$(call must_fail,eco_unpatched,$(call ECO_CHECK,base,base),\
	    spare_c000_nand2_0 pin Y is on no net|used spare flop spare_c000_flop_0 is on no chain)
	$(call must_fail,eco_pin_astray,$(call ECO_CHECK,patched/pin-astray,patched/pin-astray),\
	    spare_c000_nand2_0 pin A is on spare_c000_tielo_1|1 faults)
	$(call must_fail,eco_pin_unlisted,$(call ECO_CHECK,patched/pin-unlisted,patched/pin-unlisted),\
	    used spare spare_c000_flop_0 pin SE is on scan_en|1 faults)
	$(call must_fail,eco_moved_astray,$(call ECO_CHECK,patched/moved-astray,patched/moved-astray),\
	    pin SI is on _120_|chain 2 forks)
	$(call must_fail,eco_flop_off_chain,$(call ECO_CHECK,patched/flop-off-chain,patched/flop-off-chain),\
	    used spare flop spare_c000_flop_0 is on no chain|1 faults)
	$(call must_fail,eco_flop_reg_chain,$(call ECO_CHECK,patched/flop-reg-chain,patched/flop-reg-chain),\
	    chain 7 holds clocks|not reg_clk alone|1 faults)
	$(call must_fail,eco_unused_on_chain,$(call ECO_CHECK,patched/unused-on-chain,patched/unused-on-chain),\
	    chain 2 holds the unused spare flop spare_c000_flop_1)

# The check must fail on a placement that breaks the floorplan rules.
check-floorplan-fails:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    --outline tests/cases/floorplan_bad_outline.tcl --chains 8; then \
	    echo "check-floorplan-fails: the bad placement passed"; exit 1; \
	else echo "check-floorplan-fails: the bad placement failed, as it must"; fi

vt-mix:
	@for stage in synth place cts route eco recover final; do \
	    test -f $(FLOW_DIR)/$$stage/vt_mix.rpt && cat $(FLOW_DIR)/$$stage/vt_mix.rpt; done; true

# Vt mix of the final layout by class and region, with the leakage of each
# flavour at TT, as the sign-off's power analysis uses, and at SS. The
# leakage session loads its corners through VIEW_CORNER.
VT_REPORT       := $(LAYOUT_DIR)/vt_mix_report.rpt
VT_LEAKAGE      := $(LAYOUT_DIR)/vt_leakage.tsv
LEAKAGE_CORNERS := tt ss

vt-report: $(LAYOUT_DB)
	rm -f $(VT_LEAKAGE) $(VT_REPORT)
	VIEW_CORNER="$(LEAKAGE_CORNERS)" LEAKAGE_TABLE=$(VT_LEAKAGE) $(call LAYOUT,flow/leakage.tcl) \
	    > $(LAYOUT_DIR)/leakage.log 2>&1 || { tail -30 $(LAYOUT_DIR)/leakage.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --report $(VT_REPORT) --leakage $(VT_LEAKAGE) \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(LAYOUT_DIR)/$(TOP).def

# Leakage of the final layout by unit and cell class, and the cells of each
# flavour binned by their worst setup slack in each mode at SS. The slack
# sessions take one mode and one corner each.
LEAKAGE_DIR    := $(LAYOUT_DIR)/leakage
LEAKAGE_REPORT := $(LEAKAGE_DIR)/leakage_report.rpt
SLACK_MODES    := func shift

leakage-report: vt-report
	@mkdir -p $(LEAKAGE_DIR)
	@for mode in $(SLACK_MODES); do \
	    echo "leakage-report: $$mode slack at SS"; \
	    SLACK_MODE=$$mode VIEW_CORNER=ss SLACK_DB=$(LAYOUT_DB) SLACK_SPEF=$(LAYOUT_DIR)/$(TOP).spef \
	        SLACK_TABLE=$(LEAKAGE_DIR)/slack_$${mode}_ss.tsv $(call LAYOUT,flow/cell_slack.tcl) \
	        > $(LEAKAGE_DIR)/slack_$$mode.log 2>&1 || { tail -30 $(LEAKAGE_DIR)/slack_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/leakage_report.py $(LAYOUT_DIR)/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --leakage $(VT_LEAKAGE) $(foreach mode,$(SLACK_MODES),--slack $(LEAKAGE_DIR)/slack_$(mode)_ss.tsv) \
	    --report $(LEAKAGE_REPORT) --cells $(LEAKAGE_DIR)/cells.tsv > /dev/null
	cat $(LEAKAGE_REPORT)

# The check must pass the good case and fail each bad one on its own fault:
# an LVT flip-flop, SLVT over its share, RVT under its own and an LVT spare.
VT_CASES     := vt_good:met vt_lvt_flop:.*not.RVT vt_slvt_over:SLVT.[0-9.]*%.over vt_rvt_under:.*RVT.[0-9.]*%.under \
                vt_spare_lvt:1.spare.cells.not.RVT
VT_CASES_DIR := $(FLOW_DIR)/vt_cases

vt-mix-fails:
	@mkdir -p $(VT_CASES_DIR)
	@for case in $(VT_CASES); do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    $(PYTHON) scripts/vt_mix.py --check --stage $$name tests/cases/$$name.def > $(VT_CASES_DIR)/$$name.rpt 2>&1; \
	    status=$$?; cat $(VT_CASES_DIR)/$$name.rpt; \
	    grep -q "limits: $$fault" $(VT_CASES_DIR)/$$name.rpt \
	        || { echo "vt-mix-fails: $$name gave no 'limits: $$fault' line"; exit 1; }; \
	    if [ $$name = vt_good ]; then expected=0; else expected=1; fi; \
	    [ $$status = $$expected ] || { echo "vt-mix-fails: $$name exited $$status, not $$expected"; exit 1; }; \
	done; echo "vt-mix-fails: the good case passed and every bad case failed, as they must"

# ---------------------------------------------------------------------------
# Continuous integration and sign-off
# ---------------------------------------------------------------------------
# Each step must pass; the last line counts them.
CI_STEPS := bench formal place check-gate-reset check-gate-reset-fails equivalence early check-floorplan \
            check-floorplan-fails check-spares-fails check-abstract-fails check-abstract-match-fails \
            insertion-compare-fails scan-shift-fails xcheck-fails vt-mix-fails drc-windows-fails \
            equivalence-summary-fails patch-fails power-report-fails clock-report-fails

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

ci-formal: formal
ci-place: place
ci-check-gate-reset: check-gate-reset
ci-check-gate-reset-fails: check-gate-reset-fails
ci-equivalence: equivalence
ci-early: early
ci-check-floorplan: check-floorplan
ci-check-floorplan-fails: check-floorplan-fails
ci-check-spares-fails: check-spares-fails
ci-check-abstract-fails: check-abstract-fails
ci-check-abstract-match-fails: check-abstract-match-fails
ci-insertion-compare-fails: insertion-compare-fails
ci-scan-shift-fails: scan-shift-fails
ci-xcheck-fails: xcheck-fails
ci-vt-mix-fails: vt-mix-fails
ci-drc-windows-fails: drc-windows-fails
ci-equivalence-summary-fails: equivalence-summary-fails
ci-patch-fails: patch-fails
ci-power-report-fails: power-report-fails
ci-clock-report-fails: clock-report-fails

# One pass judges one layout. The project's own checks run first, since they
# take minutes and the sign-off run most of an hour. SIGNOFF_ARGS passes more
# options to the run, such as --record.
LAYOUT_NETLIST := $(LAYOUT_DIR)/$(TOP).v
SIGNOFF_CORES  ?= 4
SIGNOFF_ARGS   ?=

signoff-layout: $(LAYOUT_DB)
	$(PYTHON) scripts/vt_mix.py --check --stage $(LAYOUT_STAGE) $(LAYOUT_DIR)/$(TOP).def
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory check-gate-reset GATE_NETLIST=$(LAYOUT_NETLIST)
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory check-abstract-match
	$(MAKE) --no-print-directory leakage-report
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(LAYOUT_NETLIST)
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-netlist CHECK_NETLIST=$(LAYOUT_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory views-timing SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json
	$(MAKE) --no-print-directory insertion-report
	$(MAKE) --no-print-directory insertion-report-fails
	$(MAKE) --no-print-directory power-report

# One pass signs off the final layout. Where eco/ holds a metal-only change,
# the change is signed off after it, on the base whose digest eco/ gives, so
# the views and reports left at the end are those of the change.
signoff:
	$(MAKE) --no-print-directory signoff-layout LAYOUT_STAGE=final
	$(MAKE) --no-print-directory base-digest-fails
	$(if $(PATCH_TABLES),$(MAKE) --no-print-directory signoff-layout LAYOUT_STAGE=patch)

# ---------------------------------------------------------------------------
# Documents and model
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR)

FORCE:
