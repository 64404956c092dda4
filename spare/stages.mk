# ============================================================================
# stages.mk : release 1.4 base, release 1.3 with spare cells
# ============================================================================

# The base is release 1.3's RTL, synthesis, floorplan, grid, clock tree and
# constraints, laid out again with a spare-cell stage in its own placement
# script. 1.0's stage rules run in the base's folders with release 1.3's
# settings.
SPARE_DIR       = build/spare
SPARE_VIEWS     = $(SPARE_DIR)/views
SPARE_CHECK_DIR = build/checks/spare
SPARE_CONFIG    = signoff/$(DESIGN_TOP)_spare.toml

SPARE_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_spare
SPARE_RELEASE_OUT ?= build/signoff/$(DESIGN_TOP)_spare-release
SPARE_BENCH_OUT   ?= build/signoff/spare-bench
SPARE_EARLY_OUT   ?= build/signoff/spare-early

SPARE_PLACE_INPUTS = lp/flow/gates.tcl spare/flow/spares.tcl

SPARE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(SPARE_FLOW) VIEWS_DIR=$(SPARE_VIEWS) \
             CHECK_DIR=$(SPARE_CHECK_DIR) SIGNOFF_CONFIG=$(SPARE_CONFIG) SYNTH_SCRIPT=$(SYNTH_LP_SCRIPT) \
             SYNTH_INPUTS=$(LP_GATE_EXCEPT) CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT) \
             ALWAYS_GATE_SIZE=$(LP_ALWAYS_SIZE) CTS_ROOT_BUFFER=$(LP_ROOT_BUFFER) CTS_SINK_BUFFER=$(LP_SINK_BUFFER) \
             MACRO_LEAD_PS=$(LP_MACRO_LEAD) \
             SYNTH_SDC=constraints/diver_mmu_f900_flow.sdc FLOW_SDC=constraints/diver_mmu_f900_flow.sdc \
             FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
             RTL_FILES="$(LP_RTL_FILES)" \
             FLOORPLAN_TCL=f900/flow/floorplan.tcl FLOORPLAN_INPUTS=f900/flow/places.tcl \
             PDN_TCL=f900/flow/pdn.tcl PLACE_TCL=spare/flow/place.tcl CTS_TCL=lp/flow/cts.tcl \
             REPAIR_TCL=spare/flow/repair.tcl \
             CTS_INPUTS=lp/flow/gates.tcl PLACE_INPUTS="$(SPARE_PLACE_INPUTS)" \
             FLOORPLAN_DEF=$(SPARE_FLOW)/2_2_scan.def POWER_SOURCES=$(SPARE_FLOW)/power_sources.toml \
             FLOW_SETTINGS="$(wildcard flow/*.tcl f900/flow/*.tcl lp/flow/*.tcl spare/flow/*.tcl)" \
             FLOORPLAN_UTILIZATION=$(SPARE_FLOW)/floorplan_utilization.txt \
             DESIGN_JSON=$(LP_DESIGN) WORKLOAD_OPTIONS="$(LP_WORKLOAD)" \
             IR_OPTIONS="$(LP_IR_OPTIONS)" EVERY_CYCLE_MW=$(LP_EVERY_CYCLE) \
             SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) EARLY_OUT=$(SPARE_EARLY_OUT) \
             VIEW_LEF_REFERENCE=$(ECO_VIEWS)/$(DESIGN_TOP).lef

.PHONY: spare-synth spare-floorplan spare-place spare-cts spare-route spare-flow spare-views spare-picture \
        spare-checks spare-check spare-ir spare-clock spare-equiv spare-signoff spare-release \
        spare-port-figures spare-path-classes spare-bench spare-design spare-early spare-report \
        spare-selftest spare-check-selftest spare-equiv-selftest

# ----------------------------------------------------------------------------
# Layout, from synthesis to the hand-off views
# ----------------------------------------------------------------------------

# Release 1.3's sources (make lp-sources) serve unchanged.
spare-synth: lp-sources
	$(SPARE_MAKE) synth

spare-floorplan: lp-sources
	$(SPARE_MAKE) floorplan

spare-place: lp-sources
	$(SPARE_MAKE) place

spare-cts: lp-sources
	$(SPARE_MAKE) cts

spare-route: lp-sources
	$(SPARE_MAKE) route

spare-flow spare-views: lp-sources
	$(SPARE_MAKE) views
	$(MAKE) --no-print-directory $(SPARE_FLOW)/spare_sdc.done

# Each mode's constraints at each corner, in a session of its own with that
# corner alone loaded, as release 1.3 hands them off
SPARE_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(SPARE_FLOW)/spare_sdc.stamp: FORCE
	$(call stamp,$(SPARE_FLOW)/6_final.odb $(SPARE_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    constraints/diver_mmu_f900_func.sdc constraints/diver_mmu_f900_shift.sdc,$(PNR_VERSION) $(SPARE_SDC_SESSIONS))
$(SPARE_FLOW)/spare_sdc.done: $(SPARE_FLOW)/spare_sdc.stamp
	@for session in $(SPARE_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(SPARE_FLOW)/spare_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(SPARE_FLOW) \
	    FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
	        $(PNR) -log $(SPARE_FLOW)/spare_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(SPARE_FLOW)/spare_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(SPARE_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "spare_sdc: $(SPARE_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

spare-picture: spare-views
	$(SPARE_MAKE) picture

# ----------------------------------------------------------------------------
# Spare cells after routing
# ----------------------------------------------------------------------------

# Every spare flop with D on its cluster's tie cell and in its chain, every
# spare gate with its inputs tied and its output open, on the final DEF and
# the handed-off chain order
SPARE_CELLS = $(SPARE_FLOW)/spare_cells.txt

spare_check = $(PYTHON) scripts/check_spares.py --def $(1) --scandef $(2) --cells $(SPARE_CELLS) --lef $(KIT_LEFS)

spare-check: spare-views
	$(call spare_check,$(SPARE_FLOW)/6_final.def,$(SPARE_VIEWS)/$(DESIGN_TOP).scandef)

# The check on two bad copies of the final DEF: a spare flop's D moved to
# the TIEHI net, and a spare inverter's output put on the TIELO net. Each
# must fail for its own reason.
SPARE_SELFTEST_DIR = $(SPARE_CHECK_DIR)/selftest

spare-check-selftest: spare-views
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@for case in flop_d gate_output; do \
	    case $$case in flop_d) words="D is not on its cluster's TIELO";; gate_output) words="output Y drives net";; esac; \
	    $(PYTHON) tests/cases/spare_check/break_spares.py --def $(SPARE_FLOW)/6_final.def --kind $$case \
	        --out $(SPARE_SELFTEST_DIR)/$$case.def > /dev/null || exit 1; \
	    $(call spare_check,$(SPARE_SELFTEST_DIR)/$$case.def,$(SPARE_VIEWS)/$(DESIGN_TOP).scandef) \
	        > $(SPARE_SELFTEST_DIR)/$$case.out 2>&1 && { echo "SELFTEST spare_check $$case FAIL: a bad input passed"; exit 1; }; \
	    grep -q "^FAIL spare_cells" $(SPARE_SELFTEST_DIR)/$$case.out && grep -q "FAULT.*$$words" $(SPARE_SELFTEST_DIR)/$$case.out \
	        || { echo "SELFTEST spare_check $$case FAIL: '$$words' not reported"; exit 1; }; \
	    echo "SELFTEST spare_check $$case ok: $$(grep '^FAIL' $(SPARE_SELFTEST_DIR)/$$case.out | cut -c1-160)"; \
	done

# Counts by kind and cluster with places, and the power that the unused
# spares draw at TT on the hit-and-fill workload (their own, and their share
# of the clock nets that reach the spare flops), with sign-off's parasitics
# and the drop check's activity
SPARE_REPORT = $(SPARE_FLOW)/spare_report.txt

spare-report: spare-views $(SPARE_CHECK_DIR)/workload/activity.vcd
	@test -r $(SPARE_SIGNOFF_OUT)/parasitics/TT.spef || \
	    { echo "FAIL spare_report no sign-off parasitics $(SPARE_SIGNOFF_OUT)/parasitics/TT.spef"; exit 1; }
	REPORT_ODB=$(SPARE_FLOW)/6_final.odb REPORT_SPEF=$(SPARE_SIGNOFF_OUT)/parasitics/TT.spef \
	REPORT_VCD=$(SPARE_CHECK_DIR)/workload/activity.vcd REPORT_SDC=constraints/diver_mmu_f900_func.sdc \
	REPORT_CELLS=$(SPARE_CELLS) REPORT_OUT=$(SPARE_REPORT) REPORT_VCD_SCOPE=workload_vcd/bench/dut FLOW_DIR=$(SPARE_FLOW) \
	    $(PNR) -log $(SPARE_FLOW)/spare_report.log scripts/spare_report.tcl > /dev/null 2>&1 \
	    || { tail -20 $(SPARE_FLOW)/spare_report.log; exit 1; }
	@cat $(SPARE_REPORT)

$(SPARE_CHECK_DIR)/workload/activity.vcd: spare-views
	$(SPARE_MAKE) $@

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# Lock, design and bench of the base's configuration
spare-bench: lp-sources
	@mkdir -p $(dir $(SPARE_BENCH_OUT))
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SPARE_BENCH_OUT)

spare-design: lp-sources
	@mkdir -p $(dir $(SPARE_BENCH_OUT))
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(SPARE_BENCH_OUT)-design

spare-early: lp-sources
	$(SPARE_MAKE) early

# The project's checks and the checks of the views on the base's final
# database, each corner timed with its own handed-off constraints, and the
# spare check. The abstract is held to release 1.1's, which make eco-views
# builds first.
spare-checks: spare-views eco-views
	@test -r $(ECO_VIEWS)/$(DESIGN_TOP).lef || { echo "FAIL spare-checks no release 1.1 abstract $(ECO_VIEWS)/$(DESIGN_TOP).lef"; exit 1; }
	@status=0; \
	VIEW_SDC_PER_CORNER=1 $(SPARE_MAKE) -k checks views-check || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	exit $$status

spare-ir: spare-views
	$(SPARE_MAKE) -k check-ir check-ir-every-cycle

spare-clock: spare-views
	$(SPARE_MAKE) check-clock-tree

# The proof pairs registers one to one, so it runs on a copy of the final
# netlist without the unused spares, against the base's own synthesis.
SPARE_STRIPPED = $(SPARE_FLOW)/$(DESIGN_TOP)_stripped.v

spare-equiv: spare-views
	$(PYTHON) scripts/strip_spares.py --netlist $(SPARE_VIEWS)/$(DESIGN_TOP).v --out $(SPARE_STRIPPED)
	RTL_FILES="$(LP_RTL_FILES)" $(EQUIV) $(SPARE_STRIPPED) $(SPARE_FLOW) $(SPARE_FLOW)/equiv_6_final

# The proof on a copy that keeps one unused spare flop must fail, since that
# register has no partner in the synthesis.
spare-equiv-selftest: spare-views
	$(PYTHON) scripts/strip_spares.py --netlist $(SPARE_VIEWS)/$(DESIGN_TOP).v --out $(SPARE_FLOW)/$(DESIGN_TOP)_one_spare.v \
	    --used $$(awk '$$2 ~ /^SDFH/ { print $$1; exit }' $(SPARE_CELLS))
	@RTL_FILES="$(LP_RTL_FILES)" $(EQUIV) $(SPARE_FLOW)/$(DESIGN_TOP)_one_spare.v $(SPARE_FLOW) $(SPARE_FLOW)/equiv_selftest \
	    > $(SPARE_FLOW)/equiv_selftest.out 2>&1 && { echo "SELFTEST spare_equiv FAIL: the proof passed with a spare left in"; exit 1; }; \
	grep -q "^FAIL netlist_equiv" $(SPARE_FLOW)/equiv_selftest.out \
	    || { echo "SELFTEST spare_equiv FAIL: no verdict, see $(SPARE_FLOW)/equiv_selftest.out"; exit 1; }; \
	echo "SELFTEST spare_equiv ok: $$(grep -h '$(EQUIV_LAYOUT_LINE)' $(SPARE_FLOW)/equiv_selftest.out | cut -c1-160)"

spare-selftest: spare-check-selftest spare-equiv-selftest

spare-signoff: spare-views
	@status=0; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k spare-checks spare-equiv spare-report || status=1; \
	exit $$status

spare-port-figures: spare-views
	$(SPARE_MAKE) port-figures

spare-path-classes: spare-views
	$(SPARE_MAKE) path-classes

spare-release:
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SPARE_RELEASE_OUT)
