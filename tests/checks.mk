# ============================================================================
# checks.mk : each project check seen to fail on a bad input
# ============================================================================

# make -f tests/checks.mk selftest     (from the project's root)
# Each target runs one check on a bad input and passes only when the check
# fails for the reason the input was made with.

-include tools/tools.mk

PYTHON        ?= python3
LAYOUT_SHELL  ?= $(or $(PNR),openroad -no_splash -exit)
SIM_RUN       ?= tools/sim_run.sh
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR      ?= build/flow
VIEWS_DIR     ?= build/views
FINAL_NETLIST ?= $(VIEWS_DIR)/diver_mmu.v
CHAIN_FILE    ?= $(VIEWS_DIR)/diver_mmu.scandef
SELFTEST_DIR  ?= build/checks/selftest
CASES          = tests/cases
RTL_FILES     ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export SIM_RUN LAYOUT_SHELL PLATFORM_DIR

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
           $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call expect_fail,NAME,WORDS,COMMAND): COMMAND must exit non-zero, print
# a FAIL verdict, and name each of WORDS.
define expect_fail
	@mkdir -p $(SELFTEST_DIR)
	@$(3) > $(SELFTEST_DIR)/$(1).out 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(SELFTEST_DIR)/$(1).out | tail -n 1); \
	if [ $$status -eq 0 ] || [ "$${verdict#FAIL}" = "$$verdict" ]; then \
	    echo "SELFTEST $(1) FAIL: the check did not fail ($$verdict)"; exit 1; \
	fi; \
	for word in $(2); do \
	    grep -q -- "$$word" $(SELFTEST_DIR)/$(1).out || \
	        { echo "SELFTEST $(1) FAIL: '$$word' not reported: $$verdict"; exit 1; }; \
	done; \
	echo "SELFTEST $(1) ok: $$verdict" | cut -c1-200
endef

.PHONY: selftest selftest-quick selftest-floorplan selftest-vt selftest-clock selftest-ir \
        selftest-ir-drop selftest-reset selftest-scan selftest-scan-netlist selftest-bist \
        selftest-bist-netlist selftest-workload selftest-view-lef selftest-view-liberty \
        selftest-view-chains selftest-view-timing selftest-view-timing-corners selftest-view-outside \
        selftest-view-lef-reference selftest-sums selftest-floorplan-utilisation selftest-workload-whole \
        selftest-macro-gate selftest-cts-skew-stop

# Cases held in tests/cases
selftest-quick: selftest-floorplan selftest-vt selftest-clock selftest-ir selftest-reset \
                selftest-scan selftest-bist selftest-workload selftest-view-lef selftest-view-liberty \
                selftest-view-chains

# And those built from the flow's own results
selftest: selftest-quick selftest-ir-drop selftest-scan-netlist selftest-bist-netlist selftest-view-timing \
          selftest-view-outside selftest-workload-whole selftest-macro-gate selftest-cts-skew-stop \
          selftest-read-kind-mutants selftest-cfg-reset-mutants

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

selftest-floorplan:
	$(call expect_fail,floorplan,aspect pin_sides layers macro_row macro_pairs macro_fixed keep_out \
	    chain_count chain_groups chain_balance chain_wiring chain_gates utilisation, \
	    $(PYTHON) scripts/check_floorplan.py --floorplan $(CASES)/floorplan/bad_placed.def \
	    --placed $(CASES)/floorplan/bad_placed.def --lef $(KIT_LEFS) \
	    --chains $(CASES)/floorplan/bad_chains.txt --settings $(CASES)/floorplan/bad_settings.mk)
	$(call expect_fail,floorplan_missing,"cannot open", \
	    $(PYTHON) scripts/check_floorplan.py --floorplan $(CASES)/floorplan/no_such.def \
	    --placed $(CASES)/floorplan/bad_placed.def --lef $(KIT_LEFS) \
	    --chains $(CASES)/floorplan/bad_chains.txt --settings $(CASES)/floorplan/bad_settings.mk)

selftest-vt:
	$(call expect_fail,vt_share,"40.0% SLVT" "tap 1 fill 2 decap 1", \
	    $(PYTHON) scripts/check_vt_share.py --def $(CASES)/vt_share/slvt_heavy.def)

selftest-clock:
	$(call expect_fail,clock_tree,"insertion" "skew" "over 350" "over 420" "over 80", \
	    CLOCK_DEF=$(CASES)/clock_tree/slow_tree.def CLOCK_SPEF=$(CASES)/clock_tree/slow_tree.spef \
	    CLOCK_SDC_FUNC=$(CASES)/clock_tree/func.sdc CLOCK_SDC_SHIFT=$(CASES)/clock_tree/shift.sdc \
	    CLOCK_OUT=$(SELFTEST_DIR)/clock_tree $(LAYOUT_SHELL) -no_init scripts/check_clock_tree.tcl)

selftest-ir:
	$(call expect_fail,ir_table,"no 'instance' and 'total_w' columns", \
	    $(PYTHON) scripts/check_ir.py --def $(CASES)/floorplan/bad_placed.def --spef placement \
	    --sdc-func $(CASES)/clock_tree/func.sdc --sdc-shift $(CASES)/clock_tree/shift.sdc \
	    --out $(SELFTEST_DIR)/ir_table --workload-power $(CASES)/ir/bad_power.tsv)

# Power of the placed design's own workload table, made a hundred times too
# high, must break the limit.
selftest-ir-drop: $(SELFTEST_DIR)/ir_drop/heavy.tsv
	$(call expect_fail,ir_drop,"over 3%", \
	    $(PYTHON) scripts/check_ir.py --def $(FLOW_DIR)/3_place.def --spef placement \
	    --sdc-func constraints/diver_mmu_func.sdc --sdc-shift constraints/diver_mmu_shift.sdc \
	    --sources $(FLOW_DIR)/power_sources.toml --out $(SELFTEST_DIR)/ir_drop \
	    --workload-power $(SELFTEST_DIR)/ir_drop/heavy.tsv)

$(SELFTEST_DIR)/ir_drop/heavy.tsv: $(CASES)/ir/heavy_power.py $(FLOW_DIR)/3_place.def
	@mkdir -p $(@D)
	$(PYTHON) $(CASES)/ir/heavy_power.py $(FLOW_DIR)/3_place.def 100e-6 > $@

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

selftest-reset:
	$(call expect_fail,reset_x,"lsu_req_ready", \
	    sh scripts/check_reset_x.sh $(SELFTEST_DIR)/reset_x rtl $(CASES)/reset_x/unreset_ready.sv)

selftest-scan:
	$(call expect_fail,scan_shift,"2 faults over 16 chains" "chain 3", \
	    sh scripts/check_scan_shift.sh $(SELFTEST_DIR)/scan_shift $(CASES)/scan_shift/swapped_chains.sv \
	    $(CASES)/scan_shift/chains.txt)

# The final netlist with the outputs of chains 3 (group 0) and 5 (group 1)
# exchanged
selftest-scan-netlist: $(FINAL_NETLIST) $(CHAIN_FILE)
	@mkdir -p $(SELFTEST_DIR)/scan_netlist
	sed -e 's/(scan_out\[3\])/(SCAN_OUT_SWAP)/; s/(scan_out\[5\])/(scan_out[3])/; s/(SCAN_OUT_SWAP)/(scan_out[5])/' \
	    $(FINAL_NETLIST) > $(SELFTEST_DIR)/scan_netlist/swapped.v
	@grep -q '(scan_out\[5\])' $(SELFTEST_DIR)/scan_netlist/swapped.v
	$(call expect_fail,scan_shift_netlist,"2 faults over 16 chains", \
	    sh scripts/check_scan_shift.sh $(SELFTEST_DIR)/scan_netlist $(SELFTEST_DIR)/scan_netlist/swapped.v \
	    $(CHAIN_FILE))

selftest-bist:
	$(call expect_fail,bist,"1 of 10 macros fail", \
	    sh scripts/check_bist_netlist.sh $(SELFTEST_DIR)/bist rtl $(RTL_FILES) +stuck)

selftest-bist-netlist:
	$(call expect_fail,bist_netlist,"1 of 10 macros fail", \
	    sh scripts/check_bist_netlist.sh $(SELFTEST_DIR)/bist_netlist netlist $(FINAL_NETLIST) +stuck +random_start)

selftest-workload:
	$(call expect_fail,workload_vcd,"cannot read", \
	    sh scripts/workload_vcd.sh $(SELFTEST_DIR)/workload $(CASES)/reset_x/no_such_netlist.v \
	    $(SELFTEST_DIR)/workload/activity.vcd)

# The whole workload run on the final netlist with a progress bound of one
# cycle, which the bench fails; only its last 500 ns are written
selftest-workload-whole: $(FINAL_NETLIST)
	$(call expect_fail,workload_vcd_whole,"whole run 1" "BENCH PASS seen 0", \
	    sh scripts/workload_vcd.sh $(SELFTEST_DIR)/workload_whole $(FINAL_NETLIST) \
	    $(SELFTEST_DIR)/workload_whole/activity.vcd +vcd_whole +vcd_from_ns=10500 +progress_bound=1)

# Release 1.3's RTL copy (make lp-sources), first as released and then with
# the enable of every macro clock gate taken one cycle late, in the bench's
# BIST run at the grade's period. The BIST run reaches all three wrappers, so
# each of them must report the blocked edge.
LP_SOURCES          ?= build/lp
LP_DESIGN           ?= lp/design.json
MACRO_GATE_RUN      ?= +test=bist
MACRO_GATE_PERIOD   ?= 1.111
MACRO_GATE_CASE      = $(SELFTEST_DIR)/macro_gate
MACRO_GATE_WRAPPERS  = diver_mmu_sram_256x128.sv diver_mmu_sram_256x34.sv diver_mmu_sram_256x64.sv
MACRO_GATE_MESSAGE   = macro clock gate blocked an edge with the chip enable high

selftest-macro-gate: $(LP_SOURCES)/sources.done
	@rm -rf $(MACRO_GATE_CASE) && mkdir -p $(MACRO_GATE_CASE)/late/rtl
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = [sys.argv[2]]; json.dump(design, sys.stdout, indent=2)' \
	    $(LP_DESIGN) "$(MACRO_GATE_RUN)" > $(MACRO_GATE_CASE)/design.json
	@cp $(LP_SOURCES)/rtl/*.sv $(MACRO_GATE_CASE)/late/rtl/
	@ln -s $(abspath $(LP_SOURCES)/tb) $(MACRO_GATE_CASE)/late/tb
	@for wrapper in $(MACRO_GATE_WRAPPERS); do \
	    sed -f $(CASES)/macro_gate/late_enable.sed $(LP_SOURCES)/rtl/$$wrapper > $(MACRO_GATE_CASE)/late/rtl/$$wrapper; \
	    grep -q '(late_enable)' $(MACRO_GATE_CASE)/late/rtl/$$wrapper || \
	        { echo "SELFTEST macro_gate FAIL: $$wrapper not edited"; exit 1; }; \
	done
	@sh scripts/bench_periods.sh $(MACRO_GATE_CASE)/released $(LP_SOURCES) $(MACRO_GATE_CASE)/design.json \
	    $(MACRO_GATE_PERIOD) > $(MACRO_GATE_CASE)/released.out 2>&1; status=$$?; \
	released=$$(tail -n 1 $(MACRO_GATE_CASE)/released.out); \
	if [ $$status -ne 0 ] || grep -q "$(MACRO_GATE_MESSAGE)" $(MACRO_GATE_CASE)/released/*.log; then \
	    echo "SELFTEST macro_gate FAIL: the released RTL did not pass cleanly ($$released)"; exit 1; \
	fi; \
	sh scripts/bench_periods.sh $(MACRO_GATE_CASE)/late_run $(MACRO_GATE_CASE)/late $(MACRO_GATE_CASE)/design.json \
	    $(MACRO_GATE_PERIOD) > $(MACRO_GATE_CASE)/late.out 2>&1; status=$$?; \
	late=$$(tail -n 1 $(MACRO_GATE_CASE)/late.out); \
	if [ $$status -eq 0 ]; then \
	    echo "SELFTEST macro_gate FAIL: the late enable passed ($$late)"; exit 1; \
	fi; \
	for wrapper in $(MACRO_GATE_WRAPPERS); do \
	    grep "$(MACRO_GATE_MESSAGE)" $(MACRO_GATE_CASE)/late_run/*.log | grep -q "$$wrapper" || \
	        { echo "SELFTEST macro_gate FAIL: no blocked edge reported by $$wrapper ($$late)"; exit 1; }; \
	done; \
	messages=$$(cat $(MACRO_GATE_CASE)/late_run/*.log | grep -c "$(MACRO_GATE_MESSAGE)"); \
	echo "SELFTEST macro_gate ok: released $$released, late enable $$late with $$messages blocked edges"

# Release 1.3's clock-tree stage on its placed database, with the skew stop
# lowered to 40 ps under the tree's own skew: the stage must stop before
# repair and name the skew.
CTS_STOP_CASE = $(SELFTEST_DIR)/cts_skew_stop

selftest-cts-skew-stop: build/lp/flow/3_place.odb
	@rm -rf $(CTS_STOP_CASE) && mkdir -p $(CTS_STOP_CASE)
	@cp build/lp/flow/3_place.odb $(CTS_STOP_CASE)/
	@FLOW_DIR=$(CTS_STOP_CASE) DESIGN_TOP=diver_mmu MACROS="fakeram_256x128 fakeram7_256x34 fakeram_256x64" \
	    FLOW_SDC=constraints/diver_mmu_f900_flow.sdc CTS_SKEW_STOP_PS=40 \
	    $(LAYOUT_SHELL) -log $(CTS_STOP_CASE)/4_cts.log lp/flow/cts.tcl > /dev/null 2>&1; status=$$?; \
	stop=$$(grep -h "exceeds 40 ps before routing" $(CTS_STOP_CASE)/4_cts.log | head -n 1); \
	if [ $$status -eq 0 ] || [ -z "$$stop" ] || [ -e $(CTS_STOP_CASE)/4_cts.odb ]; then \
	    echo "SELFTEST cts_skew_stop FAIL: the stage did not stop on skew over 40 ps"; exit 1; \
	fi; \
	echo "SELFTEST cts_skew_stop ok: $$(echo $$stop | sed 's/.*cts: /cts: /')" | cut -c1-200

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

selftest-view-lef:
	$(call expect_fail,view_lef,"side lsu_" "side l2_" "covered only M3" "VDD on M8" "first scan_en", \
	    $(PYTHON) scripts/check_views.py lef --lef $(CASES)/views/bad_abstract.lef --netlist $(CASES)/views/tiny.v \
	    --layout $(CASES)/views/tiny.def --sources $(CASES)/views/tiny_sources.toml)

# A placed layout held to a utilization at the first floorplan that is not
# its own, as the 900 MHz grade's figure is given
selftest-floorplan-utilisation:
	$(call expect_fail,floorplan_utilisation,"utilisation: outside 56", \
	    $(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_2_scan.def \
	    --placed $(FLOW_DIR)/3_place.def --lef $(KIT_LEFS) --chains $(FLOW_DIR)/scan_chains.txt \
	    --settings $(wildcard flow/*.tcl f900/flow/*.tcl) --utilisation 56)

# Release 1.1's abstract with the clock pin moved, held to the original
REFERENCE_LEF ?= $(VIEWS_DIR)/diver_mmu.lef
POWER_SOURCES ?= $(FLOW_DIR)/power_sources.toml

selftest-view-lef-reference: $(FINAL_NETLIST)
	@mkdir -p $(SELFTEST_DIR)/view_lef_reference
	sed -f $(CASES)/views/moved_pin.sed $(REFERENCE_LEF) > $(SELFTEST_DIR)/view_lef_reference/moved_pin.lef
	$(call expect_fail,view_lef_reference,"clk moved", \
	    $(PYTHON) scripts/check_views.py lef --lef $(SELFTEST_DIR)/view_lef_reference/moved_pin.lef \
	    --netlist $(FINAL_NETLIST) --layout $(FLOW_DIR)/6_final.def --sources $(POWER_SOURCES) \
	    --reference $(REFERENCE_LEF))

# The recorded sums against a copy of the released files with one final DEF
# changed in one line
SUMS_CASE = $(SELFTEST_DIR)/sums

selftest-sums:
	@rm -rf $(SUMS_CASE) && mkdir -p $(SUMS_CASE)
	@for path in $$(awk '!/^#/ && NF == 3 { print $$3 }' runs/release_sums.txt); do \
	    mkdir -p $(SUMS_CASE)/$$(dirname $$path) && ln -s $(abspath .)/$$path $(SUMS_CASE)/$$path || exit 1; \
	done
	@rm $(SUMS_CASE)/build/eco1/flow/6_final.def
	sed '1s/$$/ /' build/eco1/flow/6_final.def > $(SUMS_CASE)/build/eco1/flow/6_final.def
	$(call expect_fail,sums,"build/eco1/flow/6_final.def differs", \
	    $(PYTHON) scripts/check_sums.py --sums runs/release_sums.txt --root $(SUMS_CASE))

selftest-view-liberty:
	$(call expect_fail,view_liberty,"missing func FF" "directions differ" "lsu_a lacks hold_rising" \
	    "l2_z lacks rising_edge" "no early and late", \
	    $(PYTHON) scripts/check_views.py liberty --top tiny --modes func --lib $(CASES)/views/tiny_func_SS.lib \
	    --netlist $(CASES)/views/tiny.v --sdc-dir $(CASES)/views --allow $(CASES)/views/tiny_allow.toml)

selftest-view-chains:
	$(call expect_fail,view_chains,"chain_2 missing" "runs from scan_in\[1\] to scan_out\[2\]" "first plain" \
	    "chain_0 differs" "simulated 1", \
	    $(PYTHON) scripts/check_views.py chains --scandef $(CASES)/views/bad.scandef \
	    --flow-chains $(CASES)/views/tiny_chains.txt --shift-log $(CASES)/views/shift_record.txt --netlist $(CASES)/views/tiny.v)

# The final views with two faults: the func constraints widen the lsu_
# input budget, and the SS model is the TT one under the SS name. One mode
# and corner is enough to show both.
VIEW_CASE = $(SELFTEST_DIR)/view_timing/views

selftest-view-timing: $(FINAL_NETLIST)
	@rm -rf $(VIEW_CASE) && mkdir -p $(VIEW_CASE)
	@for file in $(VIEWS_DIR)/*; do ln -s $(abspath $(VIEWS_DIR))/$${file##*/} $(VIEW_CASE)/; done
	@rm $(VIEW_CASE)/diver_mmu_func.sdc $(VIEW_CASE)/diver_mmu_func_SS.lib
	sed -f $(CASES)/views/budget.sed $(VIEWS_DIR)/diver_mmu_func.sdc > $(VIEW_CASE)/diver_mmu_func.sdc
	ln -s $(abspath $(VIEWS_DIR))/diver_mmu_func_TT.lib $(VIEW_CASE)/diver_mmu_func_SS.lib
	$(call expect_fail,view_timing,"func SS setup: handed-off SDC" "func SS setup: model", \
	    VIEW_MODES=func VIEW_CORNERS=slow VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_DIR=$(VIEW_CASE) \
	    VIEW_SDC_FUNC=constraints/diver_mmu_func.sdc VIEW_SDC_SHIFT=constraints/diver_mmu_shift.sdc \
	    VIEW_OUT=$(SELFTEST_DIR)/view_timing/out $(LAYOUT_SHELL) -no_init scripts/check_view_timing.tcl)

# Views with the constraints of each corner (release 1.1): the TT file
# replaced by the SS one, whose port budgets count from another register at
# TT on the layout of 1.1. Run with FLOW_DIR and VIEWS_DIR of the ECO.
selftest-view-timing-corners: $(FINAL_NETLIST)
	@rm -rf $(VIEW_CASE)_corners && mkdir -p $(VIEW_CASE)_corners
	@for file in $(VIEWS_DIR)/*; do ln -s $(abspath $(VIEWS_DIR))/$${file##*/} $(VIEW_CASE)_corners/; done
	@rm $(VIEW_CASE)_corners/diver_mmu_func_TT.sdc
	ln -s $(abspath $(VIEWS_DIR))/diver_mmu_func_SS.sdc $(VIEW_CASE)_corners/diver_mmu_func_TT.sdc
	$(call expect_fail,view_timing_corners,"func TT: the handed-off SDC of TT counts core_clk from", \
	    VIEW_SDC_PER_CORNER=1 VIEW_MODES=func VIEW_CORNERS=typical VIEW_DEF=$(FLOW_DIR)/6_final.def \
	    VIEW_DIR=$(VIEW_CASE)_corners VIEW_SDC_FUNC=constraints/diver_mmu_func.sdc \
	    VIEW_SDC_SHIFT=constraints/diver_mmu_shift.sdc VIEW_OUT=$(SELFTEST_DIR)/view_timing_corners/out \
	    $(LAYOUT_SHELL) -no_init scripts/check_view_timing.tcl)

# The final views with func constraints that read a file of their own
VIEW_OUTSIDE = $(SELFTEST_DIR)/view_outside/views

selftest-view-outside: $(FINAL_NETLIST)
	@rm -rf $(VIEW_OUTSIDE) && mkdir -p $(VIEW_OUTSIDE)
	@for file in $(VIEWS_DIR)/*; do ln -s $(abspath $(VIEWS_DIR))/$${file##*/} $(VIEW_OUTSIDE)/; done
	@rm $(VIEW_OUTSIDE)/diver_mmu_func.sdc
	sed -f $(CASES)/views/outside.sed $(VIEWS_DIR)/diver_mmu_func.sdc > $(VIEW_OUTSIDE)/diver_mmu_func.sdc
	$(call expect_fail,view_outside,"runs 'source'", \
	    VIEW_MODES=func VIEW_CORNERS=slow VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_DIR=$(VIEW_OUTSIDE) \
	    VIEW_SDC_FUNC=constraints/diver_mmu_func.sdc VIEW_SDC_SHIFT=constraints/diver_mmu_shift.sdc \
	    VIEW_OUT=$(SELFTEST_DIR)/view_outside/out $(LAYOUT_SHELL) -no_init scripts/check_view_timing.tcl)

# The READ_KIND mutants on release 1.3's sources, which have no READ_KIND:
# no edit applies, and the script must fail on it
selftest-read-kind-mutants: $(LP_SOURCES)/sources.done
	$(call expect_fail,read_kind_mutants_unpatched,"changed 0 lines", \
	    bash scripts/read_kind_mutants.sh $(LP_SOURCES) $(SELFTEST_DIR)/read_kind_mutants)

# The mutants of ECO 3's reset terms on release 1.4's sources, whose
# AXI4-Lite outputs have no pin term: no edit applies, and the script must
# fail on it
ECO2_SOURCES ?= build/eco2

selftest-cfg-reset-mutants: $(ECO2_SOURCES)/sources.done
	$(call expect_fail,cfg_reset_mutants_unpatched,"changed 0 lines", \
	    bash scripts/cfg_reset_mutants.sh $(ECO2_SOURCES) $(SELFTEST_DIR)/cfg_reset_mutants)
