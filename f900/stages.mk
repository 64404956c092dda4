# ============================================================================
# stages.mk : 900 MHz grade of release 1.1, release 1.2
# ============================================================================

# The grade is release 1.1's RTL and testbench, synthesized and laid out
# again at 1.111 ns in 1.1's outline, pins and macro places. 1.0's stage
# rules run in the grade's folders with its own constraints, design file,
# floorplan, supply grid and placement scripts.
F900_DIR         = build/f900
F900_VIEWS       = $(F900_DIR)/views
F900_DESIGN      = f900/design.json
F900_CONFIG      = signoff/$(DESIGN_TOP)_f900.toml
F900_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(F900_DESIGN)"))["files"]))')
F900_RTL_PATCHES = eco/rtl.patch $(wildcard f900/rtl.patch)
F900_TB_PATCHES  = eco/tb.patch

F900_SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)_f900
F900_RELEASE_OUT ?= build/signoff/$(DESIGN_TOP)_f900-release
F900_BENCH_OUT   ?= build/signoff/ci-f900
F900_EARLY_OUT   ?= build/signoff/ci-f900-early
F900_CHECK_DIR   ?= build/checks/f900

# Drop check: 4.5 mW a macro read every cycle and 0.45 mW idle, the 800 MHz
# figures scaled by 900/800. The hit-and-fill activity is the whole workload
# run at the grade's period, from reset to its last check.
F900_IR_OPTIONS    = --active-mw 4.5 --idle-mw 0.45 --shift-macro-mw 4.5
F900_WORKLOAD      = +period_ns=1.111 +vcd_whole

# The whole run enables the group-cache macros 76.8% of the time
# (IR_MACRO lines of the check's log), so the every-cycle variant counts
# each at 4.5 / 0.768 mW.
F900_EVERY_CYCLE   = 5.86

F900_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(F900_FLOW) VIEWS_DIR=$(F900_VIEWS) \
            CHECK_DIR=$(F900_CHECK_DIR) SIGNOFF_CONFIG=$(F900_CONFIG) \
            SYNTH_SDC=constraints/diver_mmu_f900_flow.sdc FLOW_SDC=constraints/diver_mmu_f900_flow.sdc \
            FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
            RTL_FILES="$(F900_RTL_FILES)" \
            FLOORPLAN_TCL=f900/flow/floorplan.tcl FLOORPLAN_INPUTS=f900/flow/places.tcl \
            PDN_TCL=f900/flow/pdn.tcl PLACE_TCL=f900/flow/place.tcl \
            FLOORPLAN_DEF=$(F900_FLOW)/2_2_scan.def POWER_SOURCES=$(F900_FLOW)/power_sources.toml \
            FLOW_SETTINGS="$(wildcard flow/*.tcl f900/flow/*.tcl)" \
            FLOORPLAN_UTILIZATION=$(F900_FLOW)/floorplan_utilization.txt \
            DESIGN_JSON=$(F900_DESIGN) WORKLOAD_OPTIONS="$(F900_WORKLOAD)" \
            IR_OPTIONS="$(F900_IR_OPTIONS)" EVERY_CYCLE_MW=$(F900_EVERY_CYCLE) \
            SIGNOFF_OUT=$(F900_SIGNOFF_OUT) EARLY_OUT=$(F900_EARLY_OUT) \
            VIEW_LEF_REFERENCE=$(ECO_VIEWS)/$(DESIGN_TOP).lef

.PHONY: f900-sources f900-synth f900-flow f900-place f900-route f900-views f900-signoff f900-release \
        f900-budget f900-checks f900-equiv f900-bench f900-design f900-early f900-places f900-power-sources f900-picture \
        f900-port-figures f900-path-classes

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

f900-sources: $(F900_DIR)/sources.done

$(F900_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v)) $(F900_RTL_PATCHES) $(F900_TB_PATCHES),)
$(F900_DIR)/sources.done: $(F900_DIR)/sources.stamp
	rm -rf $(F900_DIR)/rtl $(F900_DIR)/tb
	cp -R rtl tb $(F900_DIR)/
	for patch in $(F900_RTL_PATCHES) $(F900_TB_PATCHES); do \
	    (cd $(F900_DIR) && patch -p1 -s --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Layout, from synthesis to the hand-off views
# ----------------------------------------------------------------------------

f900-synth: f900-sources
	$(F900_MAKE) synth

f900-place: f900-sources
	$(F900_MAKE) place

f900-route: f900-sources
	$(F900_MAKE) route

f900-flow f900-views: f900-sources
	$(F900_MAKE) views
	$(MAKE) --no-print-directory $(F900_FLOW)/f900_sdc.done

# Each mode's constraints at each corner, written by 1.0's views script in a
# session of its own with that corner alone loaded, as release 1.1 hands off
F900_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(F900_FLOW)/f900_sdc.stamp: FORCE
	$(call stamp,$(F900_FLOW)/6_final.odb $(F900_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    constraints/diver_mmu_f900_func.sdc constraints/diver_mmu_f900_shift.sdc,$(PNR_VERSION) $(F900_SDC_SESSIONS))
$(F900_FLOW)/f900_sdc.done: $(F900_FLOW)/f900_sdc.stamp
	@for session in $(F900_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(F900_FLOW)/f900_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(F900_FLOW) \
	    FUNC_SDC=constraints/diver_mmu_f900_func.sdc SHIFT_SDC=constraints/diver_mmu_f900_shift.sdc \
	        $(PNR) -log $(F900_FLOW)/f900_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(F900_FLOW)/f900_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(F900_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "f900_sdc: $(F900_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

f900-picture: f900-views
	$(F900_MAKE) picture

# Release 1.1's pin and macro places, taken from its final DEF
f900-places: eco-views
	$(PYTHON) f900/flow/take_places.py --def $(ECO_FLOW)/6_final.def --out f900/flow/places.tcl

# The grade's own copy of its bump feed points for sign-off
f900-power-sources: f900-sources
	$(F900_MAKE) $(F900_FLOW)/2_3_pdn.odb
	@{ echo "# ============================================================================"; \
	   echo "# diver_mmu_f900_power.toml : bump feed points of the 900 MHz grade"; \
	   echo "# ============================================================================"; \
	   echo "# Generated by f900/flow/pdn.tcl ($(F900_FLOW)/power_sources.toml); regenerate"; \
	   echo "# with 'make f900-power-sources' after a change of the grade's grid."; \
	   echo; echo "[power]"; grep -v "^#" $(F900_FLOW)/power_sources.toml; } > signoff/diver_mmu_f900_power.toml

# ----------------------------------------------------------------------------
# Timing budget before synthesis
# ----------------------------------------------------------------------------

# Release 1.1's final database timed with the grade's func constraints, one
# corner a session with the flow's extracted parasitics: worst setup slack
# and failing endpoints of each class.
F900_BUDGET_DIR = $(F900_DIR)/budget

f900-budget: eco-views
	@mkdir -p $(F900_BUDGET_DIR)
	@rm -f $(F900_BUDGET_DIR)/budget.tsv
	@for corner in slow typical fast; do \
	    tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    log=$(F900_BUDGET_DIR)/budget_$$tag.log; \
	    BUDGET_ODB=$(ECO_FLOW)/6_final.odb BUDGET_SPEF=$(ECO_FLOW)/6_final.spef \
	    BUDGET_SDC=constraints/diver_mmu_f900_func.sdc BUDGET_CORNER=$$corner \
	        $(PNR) -log $$log scripts/budget_classes.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -c "^budget" $$log | grep -qx 13 || { echo "f900-budget: $$log lacks a class"; exit 1; }; \
	    grep "^budget" $$log | sed "s/^budget/$$tag/" >> $(F900_BUDGET_DIR)/budget.tsv; \
	done
	@cut -f1-5 $(F900_BUDGET_DIR)/budget.tsv | column -t

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# Lock, design and bench of the grade's configuration
f900-bench: f900-sources
	@mkdir -p $(dir $(F900_BENCH_OUT))
	$(SIGNOFF) run $(F900_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(F900_BENCH_OUT)

# Lock and design of the grade's configuration, for CI
f900-design: f900-sources
	@mkdir -p $(dir $(F900_BENCH_OUT))
	$(SIGNOFF) run $(F900_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(F900_BENCH_OUT)-design

f900-early: f900-sources
	$(F900_MAKE) early

# The project's checks and the checks of the views on the grade's final
# database, each corner timed with its own handed-off constraints
f900-checks: f900-views eco-views
	VIEW_SDC_PER_CORNER=1 $(F900_MAKE) -k checks views-check

f900-equiv: f900-views
	$(F900_MAKE) equiv STAGE=6_final

f900-signoff: f900-views
	@status=0; \
	$(SIGNOFF) run $(F900_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(F900_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k f900-checks f900-equiv || status=1; \
	exit $$status

# Clock arrival at the port registers and the worst path of each class,
# on the grade's final database with sign-off's parasitics
f900-port-figures: f900-views
	$(F900_MAKE) port-figures

f900-path-classes: f900-views
	$(F900_MAKE) path-classes

f900-release:
	$(SIGNOFF) run $(F900_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(F900_RELEASE_OUT)
