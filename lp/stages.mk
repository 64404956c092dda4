# ============================================================================
# stages.mk : power recovery of the 900 MHz grade, release 1.3
# ============================================================================

# Release 1.3 is the grade's RTL (1.1's) with one patch of its own, the macro
# clock gates, synthesized with register clock gates and laid out again in
# the grade's outline, pins, macro places and supply grid. 1.0's stage rules
# run in the release's folders with the grade's constraints and its own
# synthesis script, placement and clock-tree scripts.
LP_DIR         = build/lp
LP_VIEWS       = $(LP_DIR)/views
LP_DESIGN      = lp/design.json
LP_CONFIG      = signoff/$(DESIGN_TOP)_lp.toml
LP_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_RTL_PATCHES = eco/rtl.patch lp/rtl.patch
LP_TB_PATCHES  = eco/tb.patch

LP_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_lp
LP_RELEASE_OUT ?= build/signoff/$(DESIGN_TOP)_lp-release
LP_BENCH_OUT   ?= build/signoff/ci-lp
LP_EARLY_OUT   ?= build/signoff/ci-lp-early
LP_CHECK_DIR   ?= build/checks/lp

# Register clock gates: the fewest bits that share an enable to get a gate,
# chosen from the synthesis report (doc/spec.rst, section 14), and the
# registers that stay ungated although synthesis would gate them.
LP_GATE_MIN_BITS = 8
LP_GATE_EXCEPT   = lp/gating_except.txt

# Registers without a functional gate get an always-enabled one for about
# this many registers in one place.
LP_ALWAYS_SIZE   = 16

# The clock tree's buffers: at the root of every clock net, the port's and
# each gate's, and at each cluster of register sinks
LP_ROOT_BUFFER   = BUFx6f_ASAP7_75t_SL
LP_SINK_BUFFER   = BUFx12f_ASAP7_75t_SL

# The macro branch's target at the tree stage, ahead of the registers' mean
# arrival by this many ps
LP_MACRO_LEAD    = 30

# Drop check as for the grade: 4.5 mW a macro read every cycle and 0.45 mW
# idle, activity from the whole workload run at 1.111 ns.
LP_IR_OPTIONS    = --active-mw 4.5 --idle-mw 0.45 --shift-macro-mw 4.5
LP_WORKLOAD      = +period_ns=1.111 +vcd_whole

# The every-cycle variant counts each group-cache macro at 4.5 mW over the
# run's group-cache duty (IR_MACRO lines of the check's log).
LP_EVERY_CYCLE   = 5.86

LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW) VIEWS_DIR=$(LP_VIEWS) \
          CHECK_DIR=$(LP_CHECK_DIR) SIGNOFF_CONFIG=$(LP_CONFIG) SYNTH_SCRIPT=$(SYNTH_LP_SCRIPT) \
          SYNTH_INPUTS=$(LP_GATE_EXCEPT) CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT) \
          ALWAYS_GATE_SIZE=$(LP_ALWAYS_SIZE) CTS_ROOT_BUFFER=$(LP_ROOT_BUFFER) CTS_SINK_BUFFER=$(LP_SINK_BUFFER) \
          MACRO_LEAD_PS=$(LP_MACRO_LEAD) \
          SYNTH_SDC=constraints/diver_mmu_f900_flow.sdc FLOW_SDC=constraints/diver_mmu_f900_flow.sdc \
          FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
          RTL_FILES="$(LP_RTL_FILES)" \
          FLOORPLAN_TCL=f900/flow/floorplan.tcl FLOORPLAN_INPUTS=f900/flow/places.tcl \
          PDN_TCL=f900/flow/pdn.tcl PLACE_TCL=lp/flow/place.tcl CTS_TCL=lp/flow/cts.tcl \
          CTS_INPUTS=lp/flow/gates.tcl PLACE_INPUTS=lp/flow/gates.tcl \
          FLOORPLAN_DEF=$(LP_FLOW)/2_2_scan.def POWER_SOURCES=$(LP_FLOW)/power_sources.toml \
          FLOW_SETTINGS="$(wildcard flow/*.tcl f900/flow/*.tcl lp/flow/*.tcl)" \
          FLOORPLAN_UTILIZATION=$(LP_FLOW)/floorplan_utilization.txt \
          DESIGN_JSON=$(LP_DESIGN) WORKLOAD_OPTIONS="$(LP_WORKLOAD)" \
          IR_OPTIONS="$(LP_IR_OPTIONS)" EVERY_CYCLE_MW=$(LP_EVERY_CYCLE) \
          SIGNOFF_OUT=$(LP_SIGNOFF_OUT) EARLY_OUT=$(LP_EARLY_OUT) \
          VIEW_LEF_REFERENCE=$(ECO_VIEWS)/$(DESIGN_TOP).lef

.PHONY: lp-sources lp-synth lp-floorplan lp-place lp-cts lp-route lp-flow lp-views lp-signoff lp-release lp-ir lp-clock \
        lp-checks lp-equiv lp-bench lp-design lp-early lp-picture lp-path-classes lp-port-figures

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

lp-sources: $(LP_DIR)/sources.done

$(LP_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v)) $(LP_RTL_PATCHES) $(LP_TB_PATCHES),)
$(LP_DIR)/sources.done: $(LP_DIR)/sources.stamp
	rm -rf $(LP_DIR)/rtl $(LP_DIR)/tb
	cp -R rtl tb $(LP_DIR)/
	for patch in $(LP_RTL_PATCHES) $(LP_TB_PATCHES); do \
	    (cd $(LP_DIR) && patch -p1 -s --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Layout, from synthesis to the hand-off views
# ----------------------------------------------------------------------------

lp-synth: lp-sources
	$(LP_MAKE) synth

lp-floorplan: lp-sources
	$(LP_MAKE) floorplan

lp-place: lp-sources
	$(LP_MAKE) place

lp-cts: lp-sources
	$(LP_MAKE) cts

lp-route: lp-sources
	$(LP_MAKE) route

lp-flow lp-views: lp-sources
	$(LP_MAKE) views
	$(MAKE) --no-print-directory $(LP_FLOW)/lp_sdc.done

# Each mode's constraints at each corner, written by 1.0's views script in a
# session of its own with that corner alone loaded, as for the grade
LP_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(LP_FLOW)/lp_sdc.stamp: FORCE
	$(call stamp,$(LP_FLOW)/6_final.odb $(LP_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    constraints/diver_mmu_f900_func.sdc constraints/diver_mmu_f900_shift.sdc,$(PNR_VERSION) $(LP_SDC_SESSIONS))
$(LP_FLOW)/lp_sdc.done: $(LP_FLOW)/lp_sdc.stamp
	@for session in $(LP_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(LP_FLOW)/lp_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(LP_FLOW) \
	    FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
	        $(PNR) -log $(LP_FLOW)/lp_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(LP_FLOW)/lp_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(LP_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "lp_sdc: $(LP_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

lp-picture: lp-views
	$(LP_MAKE) picture

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# Lock, design and bench of the release's configuration
lp-bench: lp-sources
	@mkdir -p $(dir $(LP_BENCH_OUT))
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(LP_BENCH_OUT)

# Lock and design of the release's configuration, for CI
lp-design: lp-sources
	@mkdir -p $(dir $(LP_BENCH_OUT))
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(LP_BENCH_OUT)-design

lp-early: lp-sources
	$(LP_MAKE) early

# The project's checks and the checks of the views on the release's final
# database, each corner timed with its own handed-off constraints
lp-checks: lp-views eco-views
	VIEW_SDC_PER_CORNER=1 $(LP_MAKE) -k checks views-check

# The drop check alone, both workloads and the every-cycle variant, and the
# clock check alone
lp-ir: lp-views
	$(LP_MAKE) -k check-ir check-ir-every-cycle

lp-clock: lp-views
	$(LP_MAKE) check-clock-tree

lp-equiv: lp-views
	$(LP_MAKE) equiv STAGE=6_final

lp-signoff: lp-views
	@status=0; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k lp-checks lp-equiv || status=1; \
	exit $$status

lp-port-figures: lp-views
	$(LP_MAKE) port-figures

lp-path-classes: lp-views
	$(LP_MAKE) path-classes

lp-release:
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(LP_RELEASE_OUT)
