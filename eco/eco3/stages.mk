# ============================================================================
# stages.mk : ECO 3 sources, reference synthesis and bench
# ============================================================================

# ECO 3 closes the AXI4-Lite port on the cfg_rst_n pin. Its patches apply to
# a copy of release 1.4's patched sources, and the patched RTL is synthesized
# with release 1.3's script and settings as the reference netlist.
ECO3_DIR         = build/eco3
ECO3_DESIGN      = eco/eco3/design.json
ECO3_CONFIG      = signoff/$(DESIGN_TOP)_eco3.toml
ECO3_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')
ECO3_RTL_PATCHES = eco/rtl.patch lp/rtl.patch eco/eco2/rtl.patch eco/eco3/rtl.patch
ECO3_TB_PATCHES  = eco/tb.patch eco/eco2/tb.patch $(wildcard eco/eco3/tb.patch)

ECO3_BENCH_OUT  ?= build/signoff/ci-eco3

.PHONY: eco3-sources eco3-synth eco3-bench eco3-design

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

eco3-sources: $(ECO3_DIR)/sources.done

$(ECO3_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v)) $(ECO3_RTL_PATCHES) $(ECO3_TB_PATCHES),)
$(ECO3_DIR)/sources.done: $(ECO3_DIR)/sources.stamp
	rm -rf $(ECO3_DIR)/rtl $(ECO3_DIR)/tb
	cp -R rtl tb $(ECO3_DIR)/
	for patch in $(ECO3_RTL_PATCHES) $(ECO3_TB_PATCHES); do \
	    (cd $(ECO3_DIR) && patch -p1 -s --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Reference synthesis
# ----------------------------------------------------------------------------

eco3-synth: eco3-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO3_FLOW) SYNTH_SCRIPT=$(SYNTH_LP_SCRIPT) \
	    SYNTH_INPUTS=$(LP_GATE_EXCEPT) CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT) \
	    SYNTH_SDC=constraints/diver_mmu_eco3_flow.sdc RTL_FILES="$(ECO3_RTL_FILES)"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

eco3-bench: eco3-sources
	@mkdir -p $(dir $(ECO3_BENCH_OUT))
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO3_BENCH_OUT)

eco3-design: eco3-sources
	@mkdir -p $(dir $(ECO3_BENCH_OUT))
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(ECO3_BENCH_OUT)-design

# Mutants of the five AND terms alone, since the sign-off command's own
# draw holds none: each must fail the resets run, which carries the
# cfg_reset cases
.PHONY: eco3-cfg-reset-mutants
eco3-cfg-reset-mutants: eco3-sources
	bash scripts/cfg_reset_mutants.sh $(ECO3_DIR) $(ECO3_DIR)/cfg_reset_mutants

-include eco/eco3/layout.mk
