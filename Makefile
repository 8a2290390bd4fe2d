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

.PHONY: all synth floorplan place cts route eco recover final views leakage-report equivalence-final clock-report clock-report-fails insertion-report pictures spare-picture equivalence early \
        check-floorplan check-floorplan-final check-floorplan-fails check-spares-fails check-abstract check-abstract-fails vt-mix vt-report vt-mix-fails ci ci-bench ci-place \
        ci-equivalence ci-early ci-check-floorplan ci-check-floorplan-fails ci-check-spares-fails ci-check-abstract-fails ci-scan-shift-fails \
        ci-xcheck-fails ci-vt-mix-fails ci-drc-windows-fails signoff clean FORCE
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

views: $(FINAL_DB)
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_WORK)
	cp $(FLOW_DIR)/final/$(TOP).spef $(VIEWS_DIR)/$(TOP).spef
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
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	$(MAKE) --no-print-directory vt-report
	cp $(VT_REPORT) $(VIEWS_DIR)/$(TOP)_vt_mix.rpt
	cd $(VIEWS_DIR) && sha256sum $(TOP).* $(TOP)_* > $(TOP)_views.sha256
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory check-abstract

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
	$(PYTHON) scripts/views_timing.py --signoff $(SIGNOFF_REPORT) --def $(FLOW_DIR)/final/$(TOP).def --optional-corners tt \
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
# DRC over further draws of windows
# ---------------------------------------------------------------------------
# The sign-off's drc check runs the deck on a draw of the die's windows, and
# --seed draws others. Each seed's run has a folder of its own; drc-windows
# lists the windows that the runs drew, their union and those left out.
DRC_SEEDS ?= 2 3 4
DRC_CORES ?= 4
DRC_RUNS  ?= build/signoff/full $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed_$(seed))

.PHONY: drc-seeds drc-windows drc-windows-fails

drc-seeds: $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed_$(seed)/report.json)

build/signoff/drc_seed_%/report.json: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml --only drc --seed $* -j $(DRC_CORES) --out $(@D) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	tail -3 $(@D).log

# DRC_PRUNE=1 deletes each passed draw's clips once its windows are recorded.
DRC_PRUNE ?=

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(FLOW_DIR)/final/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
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

# The placed layout with each spare cluster marked in red
spare-picture: $(PLACE_DB)
	@mkdir -p $(FLOW_DIR)/pictures/place
	$(PYTHON) scripts/spare_picture.py --def $(FLOW_DIR)/place/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    --out $(FLOW_DIR)/pictures/place/spares.png

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence

equivalence: $(PLACE_DB)
	$(call EQUIVALENCE_JOB,$(FLOW_DIR)/place/$(TOP).v,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_DIR))
	$(call EQUIVALENCE_SUMMARY,$(EQUIVALENCE_DIR),$(FLOW_DIR)/place/$(TOP).v)

# The final netlist against the RTL, with the same settings as the placed one
EQUIVALENCE_FINAL_DIR := $(FLOW_DIR)/equivalence_final

equivalence-final: $(FINAL_DB)
	$(call EQUIVALENCE_JOB,$(FLOW_DIR)/final/$(TOP).v,$(EQUIVALENCE_FINAL_DIR))
	$(call EQUIVALENCE,$(EQUIVALENCE_FINAL_DIR))
	$(call EQUIVALENCE_SUMMARY,$(EQUIVALENCE_FINAL_DIR),$(FLOW_DIR)/final/$(TOP).v)

early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/place/$(TOP).def

SPARE_PLAN := $(FLOW_DIR)/place/spares.tsv

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/place/$(TOP).def --settings flow/settings.tcl \
	    --outline $(FLOW_DIR)/floorplan/outline.tcl --chains 8 --spares $(SPARE_PLAN) \
	    > $(FLOW_DIR)/place/floorplan_check.rpt || { cat $(FLOW_DIR)/place/floorplan_check.rpt; exit 1; }
	cat $(FLOW_DIR)/place/floorplan_check.rpt

# The final layout keeps the floorplan, and every spare where the placement
# stage put it.
check-floorplan-final: $(FINAL_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/final/$(TOP).def --settings flow/settings.tcl \
	    --outline $(FLOW_DIR)/floorplan/outline.tcl --chains 8 --spares $(SPARE_PLAN) \
	    > $(FLOW_DIR)/final/floorplan_check.rpt || { cat $(FLOW_DIR)/final/floorplan_check.rpt; exit 1; }
	cat $(FLOW_DIR)/final/floorplan_check.rpt

# The spare check must fail on a missing cell, a moved spare, a driven
# output and a logic cell beyond the reach.
check-spares-fails:
	@mkdir -p $(VIEWS_TESTS)/spares
	$(PYTHON) tests/spares_bad.py --out $(VIEWS_TESTS)/spares
	$(call must_fail,spares_bad,$(PYTHON) scripts/check_floorplan.py --def $(VIEWS_TESTS)/spares/spares_bad.def \
	    --settings flow/settings.tcl --outline tests/cases/floorplan_bad_outline.tcl \
	    --spares $(VIEWS_TESTS)/spares/spares.tsv --spares-only,\
	    lacks 1 of its 14 cells|spare_c000_buf_0 moved|output Y drives|over the reach|4 faults)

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
VT_REPORT       := $(FLOW_DIR)/final/vt_mix_report.rpt
VT_LEAKAGE      := $(FLOW_DIR)/final/vt_leakage.tsv
LEAKAGE_CORNERS := tt ss

vt-report: $(FINAL_DB)
	rm -f $(VT_LEAKAGE) $(VT_REPORT)
	VIEW_CORNER="$(LEAKAGE_CORNERS)" LEAKAGE_TABLE=$(VT_LEAKAGE) $(call LAYOUT,flow/leakage.tcl) \
	    > $(FLOW_DIR)/final/leakage.log 2>&1 || { tail -30 $(FLOW_DIR)/final/leakage.log; exit 1; }
	$(PYTHON) scripts/vt_mix.py --check --report $(VT_REPORT) --leakage $(VT_LEAKAGE) \
	    $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(FLOW_DIR)/final/$(TOP).def

# Leakage of the final layout by unit and cell class, and the cells of each
# flavour binned by their worst setup slack in each mode at SS. The slack
# sessions take one mode and one corner each.
LEAKAGE_DIR    := $(FLOW_DIR)/final/leakage
LEAKAGE_REPORT := $(LEAKAGE_DIR)/leakage_report.rpt
SLACK_MODES    := func shift

leakage-report: vt-report
	@mkdir -p $(LEAKAGE_DIR)
	@for mode in $(SLACK_MODES); do \
	    echo "leakage-report: $$mode slack at SS"; \
	    SLACK_MODE=$$mode VIEW_CORNER=ss SLACK_DB=$(FINAL_DB) SLACK_SPEF=$(FLOW_DIR)/final/$(TOP).spef \
	        SLACK_TABLE=$(LEAKAGE_DIR)/slack_$${mode}_ss.tsv $(call LAYOUT,flow/cell_slack.tcl) \
	        > $(LEAKAGE_DIR)/slack_$$mode.log 2>&1 || { tail -30 $(LEAKAGE_DIR)/slack_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/leakage_report.py $(FLOW_DIR)/final/$(TOP).def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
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
CI_STEPS := bench place equivalence early check-floorplan check-floorplan-fails check-spares-fails \
            check-abstract-fails scan-shift-fails xcheck-fails vt-mix-fails drc-windows-fails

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
ci-check-spares-fails: check-spares-fails
ci-check-abstract-fails: check-abstract-fails
ci-scan-shift-fails: scan-shift-fails
ci-xcheck-fails: xcheck-fails
ci-vt-mix-fails: vt-mix-fails
ci-drc-windows-fails: drc-windows-fails

# The project's own checks of the final layout run first, since they take
# minutes and the sign-off run most of an hour. SIGNOFF_ARGS passes more
# options to the run, such as --record.
FINAL_NETLIST := $(FLOW_DIR)/final/$(TOP).v
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS  ?=

signoff: final
	$(PYTHON) scripts/vt_mix.py --check --stage final $(FLOW_DIR)/final/$(TOP).def
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-final
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory leakage-report
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(FINAL_NETLIST) CHECK_LOG=$(FLOW_DIR)/place/place.log
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-netlist CHECK_NETLIST=$(FINAL_NETLIST)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out build/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory views-timing SIGNOFF_REPORT=build/signoff/full/report.json
	$(MAKE) --no-print-directory insertion-report

# ---------------------------------------------------------------------------
# Documents and model
# ---------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_DIR)

FORCE:
