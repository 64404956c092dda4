# ============================================================================
# Makefile : diver_mmu build from RTL to hand-off views
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_TOP    = diver_mmu
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export MACROS        = fakeram_256x128 fakeram7_256x34 fakeram_256x64
# The source list is design.json's, in its order; without it, every file in rtl/.
RTL_LIST             = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES    ?= $(or $(RTL_LIST),$(sort $(wildcard rtl/*.sv)))
export WALK_ENTRIES ?=
export THREADS

export FLOW_DIR     ?= build/flow
export SYNTH_DIR     = $(FLOW_DIR)
export SYNTH_SDC     = constraints/diver_mmu_flow.sdc
export FLOW_SDC      = constraints/diver_mmu_flow.sdc
export FUNC_SDC      = constraints/diver_mmu_func.sdc
export SHIFT_SDC     = constraints/diver_mmu_shift.sdc
export VIEWS_DIR    ?= build/views
# The final database comes from the ECO stage; FINISH_FROM=5_route skips it.
export FINISH_FROM  ?= 6_eco

F := $(FLOW_DIR)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each stamp
# holds the checksums of the inputs and the settings, and is rewritten only
# when they differ, so its date moves only then. Each writer has a file of
# its own until the rename, since the sign-off runs side by side check the
# same stamps.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route eco finish views picture clean-flow

synth:     $(F)/1_synth.v
floorplan: $(F)/2_3_pdn.odb
place:     $(F)/3_place.odb
cts:       $(F)/4_cts.odb
route:     $(F)/5_route.odb
eco:       $(F)/6_eco.odb
finish:    $(F)/6_final.odb
views:     $(F)/6_views.done
picture:   $(F)/3_place.png $(F)/6_final.png

# Release 1.3's synthesis reads its clock-gate settings from the environment;
# releases 1.0 to 1.2 leave them empty.
SYNTH_INPUTS        ?=
CLOCK_GATE_MIN_BITS ?=
CLOCK_GATE_EXCEPT   ?=
export CLOCK_GATE_MIN_BITS CLOCK_GATE_EXCEPT

# Release 1.3's placement: registers to each always-enabled gate
ALWAYS_GATE_SIZE ?=
export ALWAYS_GATE_SIZE

# Release 1.3's clock tree: the buffers at the root of each clock net and
# at each cluster of sinks
CTS_ROOT_BUFFER ?=
CTS_SINK_BUFFER ?=
MACRO_LEAD_PS   ?=
export CTS_ROOT_BUFFER CTS_SINK_BUFFER MACRO_LEAD_PS

$(F)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_INPUTS) $(SYNTH_SDC) tools/tools.mk,$(SYNTH_VERSION) WALK_ENTRIES=$(WALK_ENTRIES)$(if $(CLOCK_GATE_MIN_BITS), CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS)))

$(F)/1_synth.v: $(F)/1_synth.stamp
	$(SYNTH) > $(F)/1_synth.log 2>&1 || { tail -20 $(F)/1_synth.log; exit 1; }
	@grep -h -F "$(SYNTH_SUMMARY_PATTERN)" $(F)/1_synth.log

# One place-and-route session a stage: $(call pnr,SCRIPT,LOG)
pnr = $(PNR) -log $(F)/$(2).log $(1) > /dev/null 2>&1 || { tail -30 $(F)/$(2).log; exit 1; }

# Stage scripts; the 900 MHz grade gives some of its own.
FLOORPLAN_TCL    ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
PDN_TCL          ?= flow/pdn.tcl
PLACE_TCL        ?= flow/place.tcl
CTS_TCL          ?= flow/cts.tcl
ROUTE_TCL        ?= flow/route.tcl
REPAIR_TCL       ?= flow/eco.tcl
# Scripts that a release's placement or clock-tree script sources
PLACE_INPUTS     ?=
CTS_INPUTS       ?=

$(F)/2_1_floorplan.stamp: $(F)/1_synth.v FORCE
	$(call stamp,$(F)/1_synth.v flow/setup.tcl $(FLOORPLAN_TCL) $(FLOORPLAN_INPUTS) $(FLOW_SDC),$(PNR_VERSION))
$(F)/2_1_floorplan.odb: $(F)/2_1_floorplan.stamp
	$(call pnr,$(FLOORPLAN_TCL),2_1_floorplan)

$(F)/2_2_scan.stamp: $(F)/2_1_floorplan.odb FORCE
	$(call stamp,$(F)/2_1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl,$(PNR_VERSION))
$(F)/2_2_scan.odb: $(F)/2_2_scan.stamp
	$(call pnr,flow/scan_swap.tcl,2_2_scan)

$(F)/2_3_pdn.stamp: $(F)/2_2_scan.odb FORCE
	$(call stamp,$(F)/2_2_scan.odb flow/setup.tcl $(PDN_TCL),$(PNR_VERSION))
$(F)/2_3_pdn.odb: $(F)/2_3_pdn.stamp
	$(call pnr,$(PDN_TCL),2_3_pdn)

$(F)/3_place.stamp: $(F)/2_3_pdn.odb FORCE
	$(call stamp,$(F)/2_3_pdn.odb flow/setup.tcl $(PLACE_TCL) $(PLACE_INPUTS) $(FLOW_SDC),$(PNR_VERSION)$(if $(ALWAYS_GATE_SIZE), ALWAYS_GATE_SIZE=$(ALWAYS_GATE_SIZE)))
$(F)/3_place.odb: $(F)/3_place.stamp
	$(call pnr,$(PLACE_TCL),3_place)

$(F)/4_cts.stamp: $(F)/3_place.odb FORCE
	$(call stamp,$(F)/3_place.odb flow/setup.tcl flow/clock.tcl $(CTS_TCL) $(CTS_INPUTS) $(FLOW_SDC),$(PNR_VERSION) $(CTS_SKEW_OPTIONS)$(if $(CTS_SINK_BUFFER), CTS_SINK_BUFFER=$(CTS_SINK_BUFFER) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) MACRO_LEAD_PS=$(MACRO_LEAD_PS)))
$(F)/4_cts.odb: $(F)/4_cts.stamp
	$(call pnr,$(CTS_TCL),4_cts)

$(F)/5_route.stamp: $(F)/4_cts.odb FORCE
	$(call stamp,$(F)/4_cts.odb flow/setup.tcl flow/clock.tcl $(ROUTE_TCL) $(FLOW_SDC),$(PNR_VERSION))
$(F)/5_route.odb: $(F)/5_route.stamp
	$(call pnr,$(ROUTE_TCL),5_route)

# Extraction runs in a session of its own, since it drops the router's
# patches from the database it reads.
$(F)/5_route.spef: $(F)/5_route.odb flow/extract.tcl
	EXTRACT_STAGE=5_route $(call pnr,flow/extract.tcl,5_route_extract)

$(F)/6_eco.stamp: $(F)/5_route.odb $(F)/5_route.spef FORCE
	$(call stamp,$(F)/5_route.odb flow/setup.tcl flow/clock.tcl $(REPAIR_TCL) $(FLOW_SDC),$(PNR_VERSION))
$(F)/6_eco.odb: $(F)/6_eco.stamp
	$(call pnr,$(REPAIR_TCL),6_eco)

$(F)/6_final.stamp: $(F)/$(FINISH_FROM).odb FORCE
	$(call stamp,$(F)/$(FINISH_FROM).odb flow/setup.tcl flow/finish.tcl $(FLOW_SDC),$(PNR_VERSION) $(VIEWS_DIR))
$(F)/6_final.odb: $(F)/6_final.stamp
	$(call pnr,flow/finish.tcl,6_final)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# finish.tcl writes the netlist, abstract, parasitics and chain order. Each
# timing model, one for each mode and corner that the chip times, and each
# mode's constraints come from a session of their own, with one corner
# loaded; KLayout merges the GDS.
view = VIEW_KIND=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) $(call pnr,flow/views.tcl,6_views_$(1)_$(2)_$(3))

$(F)/6_views.stamp: $(F)/6_final.odb FORCE
	$(call stamp,$(F)/6_final.odb flow/setup.tcl flow/views.tcl flow/merge_gds.py $(FUNC_SDC) $(SHIFT_SDC),$(PNR_VERSION) $(VIEWS_DIR))
$(F)/6_views.done: $(F)/6_views.stamp
	@mkdir -p $(VIEWS_DIR)
	$(call view,liberty,func,slow)
	$(call view,liberty,func,typical)
	$(call view,liberty,func,fast)
	$(call view,liberty,shift,slow)
	$(call view,liberty,shift,typical)
	$(call view,liberty,shift,fast)
	$(call view,sdc,func,slow)
	$(call view,sdc,shift,slow)
	GDS_DEF=$(F)/6_final.def GDS_OUT=$(VIEWS_DIR)/$(DESIGN_TOP).gds \
	    klayout -zz -r flow/merge_gds.py > $(F)/6_views_gds.log 2>&1 \
	    || { tail -20 $(F)/6_views_gds.log; exit 1; }
	@ls $(VIEWS_DIR)
	@touch $@

# ----------------------------------------------------------------------------
# Pictures of the placed and the final design
# ----------------------------------------------------------------------------

# OpenROAD draws them from the DEF, since it can't read the router's database.
# Cells show only at a fine resolution, so the picture is drawn large and
# then scaled down. The final one shows the signal wires as well.
$(F)/6_final.png: PICTURE_WIRES = 1
$(F)/%.png: $(F)/%.odb flow/picture.tcl
	PICTURE_DEF=$(F)/$*.def PICTURE_PNG=$(F)/$*_full.png PICTURE_WIRES=$(PICTURE_WIRES) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(F)/$*_picture.log 2>&1
	convert $(F)/$*_full.png -resize 800x -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Timing of a saved stage: make timing STAGE=3_place MODE=func CORNER=slow
# ----------------------------------------------------------------------------

STAGE  ?= 3_place
MODE   ?= func
CORNER ?= slow

.PHONY: timing
timing: $(F)/$(STAGE).odb
	TIMING_STAGE=$(STAGE) TIMING_MODE=$(MODE) TIMING_CORNER=$(CORNER) \
	    $(PNR) -log $(F)/$(STAGE)_$(MODE)_$(CORNER).log flow/timing.tcl > /dev/null 2>&1 \
	    || { tail -30 $(F)/$(STAGE)_$(MODE)_$(CORNER).log; exit 1; }
	@grep -E "^worst slack|^tns" $(F)/$(STAGE)_$(MODE)_$(CORNER).log

# ----------------------------------------------------------------------------
# Worst path of each class in each mode and corner: make path-classes
# ----------------------------------------------------------------------------

# On the final database with sign-off's parasitics of each corner by default.
CLASS_ODB      ?= $(F)/6_final.odb
CLASS_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLASS_OUT      ?= $(F)/path_classes.tsv

.PHONY: path-classes
path-classes:
	@rm -f $(CLASS_OUT)
	@for mode in func shift; do \
	    for corner in slow typical fast; do \
	        tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	        log=$(F)/path_classes_$${mode}_$$tag.log; \
	        CLASS_ODB=$(CLASS_ODB) CLASS_SPEF=$(CLASS_SPEF_DIR)/$$tag.spef CLASS_MODE=$$mode CLASS_CORNER=$$corner \
	            $(PNR) -log $$log scripts/path_classes.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep -c "^class" $$log | grep -qx 8 || { echo "path-classes: $$log lacks a class"; exit 1; }; \
	        grep "^class" $$log | sed "s/^class/$$mode\t$$tag/" >> $(CLASS_OUT); \
	    done; \
	done
	@column -t -s "$$(printf '\t')" $(CLASS_OUT)

clean-flow:
	rm -rf $(F)

# ----------------------------------------------------------------------------
# Netlist of a saved stage and its equivalence with the RTL
# ----------------------------------------------------------------------------

# make equiv proves the placed netlist; make equiv STAGE=6_final proves
# the final netlist of the views.
$(F)/%.v: $(F)/%.odb flow/netlist.tcl
	NETLIST_STAGE=$* $(call pnr,flow/netlist.tcl,$*_netlist)

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(F)/6_final.odb ;

EQUIV_NETLIST = $(if $(filter 6_final,$(STAGE)),$(VIEWS_DIR)/$(DESIGN_TOP).v,$(F)/$(STAGE).v)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(F)/1_synth.v
	$(EQUIV) $(EQUIV_NETLIST) $(F) $(F)/equiv_$(STAGE)

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

SIGNOFF            ?= signoff
SIGNOFF_CONFIG      = signoff/$(DESIGN_TOP).toml
SIGNOFF_JOBS       ?= $(THREADS)
SIGNOFF_OUT        ?= build/signoff/$(DESIGN_TOP)
FUNCTION_OUT       ?= build/signoff/ci-function
EARLY_OUT          ?= build/signoff/ci-early

# Coverage is held to its bars from the RTL freeze on.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: bench early bench-range
bench:
	@mkdir -p $(dir $(FUNCTION_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(FUNCTION_OUT)

# Every bench run at the ends of the accepted walk queue range, each size in
# a build of its own under build/bench-range (outside CI)
BENCH_RANGE_SIZES ?= 8 24
bench-range:
	sh scripts/bench_range.sh $(BENCH_RANGE_SIZES)

# SIGNOFF PARTIAL is the best verdict of an early run; FAIL and ERROR exit
# non-zero.
early: $(F)/3_place.odb
	@mkdir -p $(dir $(EARLY_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(F)/3_place.def --out $(EARLY_OUT)

# ----------------------------------------------------------------------------
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

PYTHON        ?= python3
FLOW_SETTINGS  = $(wildcard flow/*.tcl)
KIT_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The floorplan and the bump feed points of an ECO are the base's. The 900 MHz
# grade's utilization is the figure that its fixed outline gives.
FLOORPLAN_UTILIZATION ?=
FLOORPLAN_DEF ?= $(F)/2_2_scan.def
POWER_SOURCES ?= $(F)/power_sources.toml

# $(call floorplan_check,PLACED_DEF,CHAIN_FILE)
floorplan_check = $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(1) \
                  --lef $(KIT_LEFS) --chains $(2) --settings $(FLOW_SETTINGS) \
                  $(if $(FLOORPLAN_UTILIZATION),--utilisation $$(cat $(FLOORPLAN_UTILIZATION)))

.PHONY: check-floorplan
check-floorplan: $(F)/3_place.odb
	$(call floorplan_check,$(F)/3_place.def,$(F)/scan_chains.txt)

# ----------------------------------------------------------------------------
# Placed design: constraints, endpoints, macros and supply
# ----------------------------------------------------------------------------

# flow/check_place.tcl reads the placed database with one SDC and fails on a
# warning of the SDC read, an unconstrained endpoint, an illegal cell or
# macro, or a supply net with a floating part. The endpoints are held to the
# two modes' constraints, which sign-off times. The layout's own constraints
# leave test_mode untimed by a false path with a written reason, so their
# endpoints are only listed. The bad inputs of tests/cases/flow_check must
# each make the script fail for their own reason.
FLOW_CHECK_DIR   = $(F)/flow_check
FLOW_CHECK_CASES = tests/cases/flow_check

# $(call place_check,NAME,SDC,ENDPOINTS,pass|fail,WORDS[,FLOW_DIR])
define place_check
	@FLOW_DIR=$(or $(6),$(F)) CHECK_SDC=$(2) CHECK_ENDPOINTS=$(3) \
	    $(PNR) -log $(FLOW_CHECK_DIR)/$(1).log flow/check_place.tcl > /dev/null 2>&1; status=$$?; \
	grep -hE "^(PASS|FAIL) check_place|FAULT|check_place: note" $(FLOW_CHECK_DIR)/$(1).log | head -6 | cut -c1-240 | sed 's/^/$(1): /'; \
	if [ $(4) = pass ] && [ $$status -ne 0 ]; then echo "$(1): FAIL, see $(FLOW_CHECK_DIR)/$(1).log"; exit 1; fi; \
	if [ $(4) = fail ] && [ $$status -eq 0 ]; then echo "$(1): FAIL, a bad input passed"; exit 1; fi; \
	for word in $(5); do \
	    grep -q "FAULT.*$$word" $(FLOW_CHECK_DIR)/$(1).log || { echo "$(1): FAIL, no fault names '$$word'"; exit 1; }; \
	done
endef

# $(call broken_layout,macro|supply): a copy of the placed database with one fault
define broken_layout
	@mkdir -p $(FLOW_CHECK_DIR)/$(1)
	@FLOW_DIR=$(FLOW_CHECK_DIR)/$(1) BREAK_FROM=$(F)/3_place.odb BREAK_KIND=$(1) \
	    $(PNR) -log $(FLOW_CHECK_DIR)/break_$(1).log $(FLOW_CHECK_CASES)/break_layout.tcl > /dev/null 2>&1 \
	    || { tail -5 $(FLOW_CHECK_DIR)/break_$(1).log; exit 1; }
endef

.PHONY: flow-check
flow-check: $(F)/3_place.odb
	@mkdir -p $(FLOW_CHECK_DIR)
	$(call place_check,flow,$(FLOW_SDC),0,pass)
	$(call place_check,func,$(FUNC_SDC),1,pass)
	$(call place_check,shift,$(SHIFT_SDC),1,pass)
	$(call place_check,bad_missing_port,$(FLOW_CHECK_CASES)/missing_port.sdc,1,fail,lsu_req_priority)
	$(call place_check,bad_clock_only,$(FLOW_CHECK_CASES)/clock_only.sdc,1,fail,"unconstrained endpoint")
	$(call broken_layout,macro)
	$(call place_check,bad_macro,$(FUNC_SDC),1,fail,overlap,$(FLOW_CHECK_DIR)/macro)
	$(call broken_layout,supply)
	$(call place_check,bad_supply,$(FUNC_SDC),1,fail,"supply VDD",$(FLOW_CHECK_DIR)/supply)
	@echo "PASS flow-check: 3 constraint files clean, 4 bad inputs caught"

# ----------------------------------------------------------------------------
# Project checks on the final design
# ----------------------------------------------------------------------------

CHECK_DIR      ?= build/checks/final
FINAL_DEF       = $(F)/6_final.def
FINAL_NETLIST   = $(VIEWS_DIR)/$(DESIGN_TOP).v
FINAL_SPEF      = $(VIEWS_DIR)/$(DESIGN_TOP).spef
CHAIN_FILE      = $(VIEWS_DIR)/$(DESIGN_TOP).scandef
LAYOUT_SHELL   ?= $(PNR)
export LAYOUT_SHELL

.PHONY: checks check-floorplan-final check-clock-tree check-vt-share check-ir check-ir-every-cycle \
        check-scan-shift check-bist check-reset-x
checks: check-floorplan-final check-clock-tree check-vt-share check-ir check-ir-every-cycle check-scan-shift \
        check-bist check-reset-x

check-floorplan-final:
	$(call floorplan_check,$(FINAL_DEF),$(CHAIN_FILE))

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SDC_FUNC=$(FUNC_SDC) CLOCK_SDC_SHIFT=$(SHIFT_SDC) \
	    CLOCK_OUT=$(CHECK_DIR)/clock_tree $(LAYOUT_SHELL) -no_init scripts/check_clock_tree.tcl

check-vt-share:
	$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF)

check-bist:
	sh scripts/check_bist_netlist.sh $(CHECK_DIR)/bist netlist $(FINAL_NETLIST)

check-reset-x:
	sh scripts/check_reset_x.sh $(CHECK_DIR)/reset_x netlist $(FINAL_NETLIST)

# The shift simulation also writes the activity of shifting for the drop
# check, so its verdict is read from the run that made the VCD.
$(CHECK_DIR)/scan_shift/shift.vcd: $(FINAL_NETLIST) $(CHAIN_FILE)
	@mkdir -p $(@D)
	-sh scripts/check_scan_shift.sh $(@D) $(FINAL_NETLIST) $(CHAIN_FILE) +vcd=$@ > $(@D)/verdict.txt 2>&1
	@test -s $@ || { cat $(@D)/verdict.txt; echo "FAIL scan_shift no activity written"; exit 1; }

check-scan-shift: $(CHECK_DIR)/scan_shift/shift.vcd
	@cat $(CHECK_DIR)/scan_shift/verdict.txt
	@grep -q "^PASS " $(CHECK_DIR)/scan_shift/verdict.txt

$(CHECK_DIR)/workload/activity.vcd: $(FINAL_NETLIST)
	sh scripts/workload_vcd.sh $(@D) $(FINAL_NETLIST) $@ $(WORKLOAD_OPTIONS)

# Hit-and-fill from the testbench's workload on the final netlist, shift
# from the scan shift simulation with random fill. The 900 MHz grade gives
# its own macro figures and workload period.
IR_OPTIONS       ?=
WORKLOAD_OPTIONS ?=

check-ir: $(CHECK_DIR)/workload/activity.vcd $(CHECK_DIR)/scan_shift/shift.vcd
	$(PYTHON) scripts/check_ir.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
	    --sdc-func $(FUNC_SDC) --sdc-shift $(SHIFT_SDC) --sources $(POWER_SOURCES) \
	    --workload-vcd $(CHECK_DIR)/workload/activity.vcd --shift-vcd $(CHECK_DIR)/scan_shift/shift.vcd \
	    $(IR_OPTIONS) --out $(CHECK_DIR)/ir

# The same check with each group-cache macro read in every cycle, the plan's
# assumption. The workload window enables them 77.1% of the time (IR_MACRO
# lines of the drop check's log), so each counts 4 / 0.771 mW.
EVERY_CYCLE_MW ?= 5.19

check-ir-every-cycle: $(CHECK_DIR)/workload/activity.vcd $(CHECK_DIR)/scan_shift/shift.vcd
	$(PYTHON) scripts/check_ir.py --def $(FINAL_DEF) --spef $(FINAL_SPEF) \
	    --sdc-func $(FUNC_SDC) --sdc-shift $(SHIFT_SDC) --sources $(POWER_SOURCES) \
	    --workload-vcd $(CHECK_DIR)/workload/activity.vcd --shift-vcd $(CHECK_DIR)/scan_shift/shift.vcd \
	    $(IR_OPTIONS) --active-mw $(EVERY_CYCLE_MW) --out $(CHECK_DIR)/ir_every_cycle

# ----------------------------------------------------------------------------
# Hand-off views as their users read them: make views-check
# ----------------------------------------------------------------------------

# Each check prints its lines for the release run's record, and all run
# before the target fails. The models must show every port, and arcs at
# every port that a mode times: a port held by case analysis, an unread
# input or a constant output of the sign-off configuration has none, nor
# have scan_out in func (held at 0) and l2_rready in shift (held at 1 while
# test mode holds the resets off). The chain order is held to the shift
# simulation of the checks.
VIEWS_CHECK_DIR ?= $(CHECK_DIR)/views
VIEW_LIBS        = $(foreach mode,func shift,$(foreach tag,SS TT FF,$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(tag).lib))
VIEW_CHECKS      = check-view-lef check-view-liberty check-view-timing check-view-chains

.PHONY: views-check port-figures $(VIEW_CHECKS)
views-check:
	@status=0; \
	for check in $(VIEW_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The 900 MHz grade's abstract must equal release 1.1's.
VIEW_LEF_REFERENCE ?=

check-view-lef: $(F)/6_views.done
	$(PYTHON) scripts/check_views.py lef --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef --netlist $(FINAL_NETLIST) \
	    --layout $(FINAL_DEF) --sources $(POWER_SOURCES) $(if $(VIEW_LEF_REFERENCE),--reference $(VIEW_LEF_REFERENCE))

check-view-liberty: $(F)/6_views.done
	$(PYTHON) scripts/check_views.py liberty --lib $(VIEW_LIBS) --netlist $(FINAL_NETLIST) \
	    --sdc-dir $(VIEWS_DIR) --allow $(SIGNOFF_CONFIG) --quiet func scan_out --quiet shift l2_rready

check-view-timing: $(F)/6_views.done
	@mkdir -p $(VIEWS_CHECK_DIR)/timing
	VIEW_DEF=$(FINAL_DEF) VIEW_DIR=$(VIEWS_DIR) VIEW_SDC_FUNC=$(FUNC_SDC) VIEW_SDC_SHIFT=$(SHIFT_SDC) \
	    VIEW_OUT=$(VIEWS_CHECK_DIR)/timing $(LAYOUT_SHELL) -no_init scripts/check_view_timing.tcl

check-view-chains: $(F)/6_views.done $(CHECK_DIR)/scan_shift/shift.vcd
	$(PYTHON) scripts/check_views.py chains --scandef $(CHAIN_FILE) --flow-chains $(F)/scan_chains.txt \
	    --shift-log $(CHECK_DIR)/scan_shift/scan_shift.log --netlist $(FINAL_NETLIST)

# Clock arrival at the lsu_ and l2_ port registers, their budgets and the
# pin order, for the interface owners
port-figures: $(F)/6_views.done
	@mkdir -p $(VIEWS_CHECK_DIR)/port_clock
	FIGURES_DEF=$(FINAL_DEF) FIGURES_SPEF=$(FINAL_SPEF) FIGURES_SDC_FUNC=$(FUNC_SDC) FIGURES_SDC_SHIFT=$(SHIFT_SDC) \
	    FIGURES_OUT=$(VIEWS_CHECK_DIR)/port_clock $(LAYOUT_SHELL) -no_init scripts/port_clock_figures.tcl

# ----------------------------------------------------------------------------
# Continuous integration: make ci
# ----------------------------------------------------------------------------

# Every step runs, even after one fails, and the last line counts them.
CI_STEPS = bench eco-bench f900-design lp-bench spare-design eco2-bench eco2-read-kind-mutants \
           eco3-bench eco3-cfg-reset-mutants place flow-check equiv early check-floorplan selftest-quick

.PHONY: ci selftest-quick check-tools
selftest-quick:
	$(MAKE) -f tests/checks.mk selftest-quick

check-tools:
	@for tool in $(TOOL_COMMANDS) $(SIGNOFF) verilator $(PYTHON); do \
	    command -v $$tool > /dev/null || { echo "missing command: $$tool"; exit 1; }; \
	done

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; failures="$$failures $$step"; \
	    fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failures" ]; then echo "failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off and protocol models, outside CI
# ----------------------------------------------------------------------------

MODEL_DIR ?= build/model

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. make
# release runs the release bars on the same build, in a folder of its own.
SIGNOFF_FLAGS ?=
RELEASE_OUT   ?= build/signoff/$(DESIGN_TOP)-release

.PHONY: signoff release model signoff-base signoff-eco1 release-base release-eco1
# From a clean checkout: every configuration's layout and views, one after
# the other (1.0, ECO 1 on 1.0's final database, the 900 MHz grade, release
# 1.3, release 1.4's base with spare cells, ECO 2 on the base's final
# database, ECO 3 on ECO 2's), then the released databases against their
# recorded sums, then the seven sign-off runs, each followed by the
# project's checks, the checks of the views and the proof of the final
# netlist. Two run at a time, since four together outgrew the memory (a
# sign-off run takes up to 11 GB), and each has its own thread count, so
# that together they stay within the cores. All run before the target fails.
SIGNOFF_SIDE_RUNS ?= 2
SIGNOFF_SIDE_JOBS ?= 6
SIGNOFF_BASE_JOBS ?= 6

signoff:
	$(MAKE) views
	$(MAKE) eco-views
	$(MAKE) f900-views
	$(MAKE) lp-views
	$(MAKE) spare-views
	$(MAKE) eco2-views
	$(MAKE) eco3-views
	@status=0; \
	$(MAKE) check-sums || status=1; \
	$(MAKE) -j $(SIGNOFF_SIDE_RUNS) -k signoff-base signoff-eco1 f900-signoff lp-signoff spare-signoff eco2-signoff eco3-signoff \
	    SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) THREADS=$(SIGNOFF_SIDE_JOBS) || status=1; \
	exit $$status

signoff-base:
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BASE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks views-check equiv STAGE=6_final THREADS=$(SIGNOFF_BASE_JOBS) || status=1; \
	exit $$status

signoff-eco1:
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_BASE_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) -k eco-checks eco-equiv THREADS=$(SIGNOFF_BASE_JOBS) || status=1; \
	exit $$status

# The release bars of the seven on the same build, two at a time
release:
	$(MAKE) -j $(SIGNOFF_SIDE_RUNS) -k release-base release-eco1 f900-release lp-release spare-release eco2-release eco3-release \
	    SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS)

release-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_BASE_JOBS) --release --out $(RELEASE_OUT)

release-eco1:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_BASE_JOBS) --release --out $(ECO_RELEASE_OUT)

# The released databases of 1.0 to 1.3 against the sums recorded at
# their release
.PHONY: check-sums
check-sums:
	$(PYTHON) scripts/check_sums.py --sums runs/release_sums.txt

model:
	sh model/check.sh model/runs.txt $(MODEL_DIR)

# The walk queue entry against its surviving mutants 105 and 107, by
# property-directed reachability, with a lost restart as the bad input
.PHONY: mutant-miters
mutant-miters:
	bash scripts/mutant_miters.sh build/formal

# ----------------------------------------------------------------------------
# Bump feed points for sign-off: make power-sources
# ----------------------------------------------------------------------------

# pdn.tcl writes the feed points of the bumps under the outline; the
# sign-off configuration includes them. Run after a change of the outline.
.PHONY: power-sources
power-sources: $(F)/2_3_pdn.odb
	@{ echo "# ============================================================================"; \
	   echo "# diver_mmu_power.toml : bump feed points for the drop analysis"; \
	   echo "# ============================================================================"; \
	   echo "# Generated by flow/pdn.tcl (build/flow/power_sources.toml); regenerate with"; \
	   echo "# 'make power-sources' after a change of the outline or the bump pattern."; \
	   echo; echo "[power]"; grep -v "^#" $(F)/power_sources.toml; } > signoff/diver_mmu_power.toml

# ============================================================================
# ECO 1: bus-error record on the final database of release 1.0
# ============================================================================

# The RTL and testbench changes are patches in eco/, applied to copies in the
# build folder. Release 1.0 is rebuilt and signed off from rtl/ as before;
# its final database in build/flow is the ECO's start.
ECO_DIR       = build/eco1
ECO_FLOW      = $(ECO_DIR)/flow
ECO_VIEWS     = $(ECO_DIR)/views
ECO_DESIGN    = eco/design.json
ECO_CONFIG    = signoff/$(DESIGN_TOP)_eco1.toml
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/tb.patch)
BASE_FLOW     = build/flow

ECO_LIBERTY   = $(foreach flavor,LVT RVT SLVT,$(foreach group,INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
                    SIMPLE_$(flavor)_SS_nldm_211120.lib.gz AO_$(flavor)_SS_nldm_211120.lib.gz \
                    OA_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco-sources eco-synth eco-patch eco-bench eco-checks eco-equiv

ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_eco1
ECO_RELEASE_OUT ?= build/signoff/$(DESIGN_TOP)_eco1-release
ECO_BENCH_OUT   ?= build/signoff/ci-eco1
ECO_CHECK_DIR   ?= build/checks/eco1

# 1.0's rules run in the ECO's folders with these settings. The floorplan and
# the bump feed points are the base's.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) \
           FINISH_FROM=eco1_6_repair CHECK_DIR=$(ECO_CHECK_DIR) SIGNOFF_CONFIG=$(ECO_CONFIG) \
           FLOORPLAN_DEF=$(BASE_FLOW)/2_2_scan.def POWER_SOURCES=$(BASE_FLOW)/power_sources.toml \
           RTL_FILES="$(ECO_RTL_FILES)"

# The ECO's stages are defined only for the main make call, not for the
# calls that run 1.0's rules in the ECO's folder.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

eco-sources: $(ECO_DIR)/sources.done

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v)) $(ECO_PATCHES),)
$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -R rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    (cd $(ECO_DIR) && patch -p1 -s --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@touch $@

# The patched RTL goes through the synthesis script and settings of 1.0.
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) FINISH_FROM=eco1_6_repair RTL_FILES="$(ECO_RTL_FILES)"

# The cones of the registers and outputs whose function differs between the
# two synthesized netlists are copied into the base's final database.
eco-patch: $(ECO_FLOW)/eco1_1_patch.odb

$(ECO_FLOW)/eco1_patch.stamp: eco-synth $(BASE_FLOW)/1_synth.v FORCE
	$(call stamp,$(BASE_FLOW)/1_synth.v $(ECO_FLOW)/1_synth.v eco/flow/patch_netlist.py,)
$(ECO_FLOW)/eco1_patch_edits.tcl: $(ECO_FLOW)/eco1_patch.stamp
	$(PYTHON) eco/flow/patch_netlist.py --base $(BASE_FLOW)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	    --liberty $(ECO_LIBERTY) --edits $@ --report $(ECO_FLOW)/eco1_patch_report.txt

$(ECO_FLOW)/eco1_1_patch.stamp: $(BASE_FLOW)/6_final.odb $(ECO_FLOW)/eco1_patch_edits.tcl FORCE
	$(call stamp,$(BASE_FLOW)/6_final.odb $(ECO_FLOW)/eco1_patch_edits.tcl flow/setup.tcl eco/flow/patch.tcl,$(PNR_VERSION))
$(ECO_FLOW)/eco1_1_patch.odb: $(ECO_FLOW)/eco1_1_patch.stamp
	ECO_BASE_DIR=$(BASE_FLOW) ECO_EDITS=$(ECO_FLOW)/eco1_patch_edits.tcl FLOW_DIR=$(ECO_FLOW) \
	    $(PNR) -log $(ECO_FLOW)/eco1_1_patch.log eco/flow/patch.tcl > /dev/null 2>&1 \
	    || { tail -30 $(ECO_FLOW)/eco1_1_patch.log; exit 1; }
	@grep -h "^patch:" $(ECO_FLOW)/eco1_1_patch.log

# Lock, design and bench of the ECO's configuration on the patched copies
eco-bench: eco-sources
	@mkdir -p $(dir $(ECO_BENCH_OUT))
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO_BENCH_OUT)

# The project's checks and the checks of the views on the ECO's final
# database, each corner timed with its own handed-off constraints, and the
# proof of its final netlist against the patched RTL
eco-checks: eco-views
	VIEW_SDC_PER_CORNER=1 $(ECO_MAKE) -k checks views-check

eco-equiv: eco-views
	$(ECO_MAKE) equiv STAGE=6_final

-include eco/stages.mk

endif

# ============================================================================
# Release 1.2: the 900 MHz grade
# ============================================================================

F900_FLOW = build/f900/flow

# 1.0's rules in the ECO's or the grade's folder without their settings
# would rebuild 1.0 there, so such a call stops.
ifeq ($(FLOW_DIR),$(F900_FLOW))
ifneq ($(FLOORPLAN_TCL),f900/flow/floorplan.tcl)
$(error $(F900_FLOW) holds the 900 MHz grade: use its make f900- targets)
endif
endif
ifeq ($(FLOW_DIR),$(ECO_FLOW))
ifneq ($(FINISH_FROM),eco1_6_repair)
$(error $(ECO_FLOW) holds ECO 1: use its make eco- targets)
endif
endif

ifneq ($(FLOW_DIR),$(F900_FLOW))
-include f900/stages.mk
endif

# ============================================================================
# Release 1.3: power recovery of the 900 MHz grade
# ============================================================================

LP_FLOW = build/lp/flow

ifeq ($(FLOW_DIR),$(LP_FLOW))
ifneq ($(PLACE_TCL),lp/flow/place.tcl)
$(error $(LP_FLOW) holds release 1.3: use its make lp- targets)
endif
endif

ifneq ($(FLOW_DIR),$(LP_FLOW))
-include lp/stages.mk
endif

# ============================================================================
# Release 1.4: spare cells in release 1.3, and ECO 2 on them; release 1.4.1:
# ECO 3 on release 1.4
# ============================================================================

SPARE_FLOW = build/spare/flow
ECO2_FLOW  = build/eco2/flow
ECO3_FLOW  = build/eco3/flow

ifeq ($(FLOW_DIR),$(SPARE_FLOW))
ifneq ($(PLACE_TCL),spare/flow/place.tcl)
$(error $(SPARE_FLOW) holds release 1.4's base: use its make spare- targets)
endif
endif

ifneq ($(FLOW_DIR),$(SPARE_FLOW))
ifneq ($(FLOW_DIR),$(ECO2_FLOW))
-include spare/stages.mk
-include eco/eco2/stages.mk
ifneq ($(FLOW_DIR),$(ECO3_FLOW))
-include eco/eco3/stages.mk
endif
endif
endif
