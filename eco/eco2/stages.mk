# ============================================================================
# stages.mk : ECO 2 sources, reference synthesis and bench
# ============================================================================

# ECO 2 adds READ_KIND to release 1.3's RTL. Its patches apply to a copy of
# release 1.3's patched sources, and the patched RTL is synthesized with
# release 1.3's script and settings as the reference netlist for the proof.
ECO2_DIR         = build/eco2
ECO2_DESIGN      = eco/eco2/design.json
ECO2_CONFIG      = signoff/$(DESIGN_TOP)_eco2.toml
ECO2_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_RTL_PATCHES = eco/rtl.patch lp/rtl.patch eco/eco2/rtl.patch
ECO2_TB_PATCHES  = eco/tb.patch $(wildcard eco/eco2/tb.patch)

ECO2_BENCH_OUT  ?= build/signoff/ci-eco2

.PHONY: eco2-sources eco2-synth eco2-bench eco2-design

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

eco2-sources: $(ECO2_DIR)/sources.done

$(ECO2_DIR)/sources.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v)) $(ECO2_RTL_PATCHES) $(ECO2_TB_PATCHES),)
$(ECO2_DIR)/sources.done: $(ECO2_DIR)/sources.stamp
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	cp -R rtl tb $(ECO2_DIR)/
	for patch in $(ECO2_RTL_PATCHES) $(ECO2_TB_PATCHES); do \
	    (cd $(ECO2_DIR) && patch -p1 -s --no-backup-if-mismatch) < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Reference synthesis
# ----------------------------------------------------------------------------

# Release 1.3's synthesis rule in the ECO's flow folder, with the release's
# script, clock-gate settings and constraints
eco2-synth: eco2-sources
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO2_FLOW) SYNTH_SCRIPT=$(SYNTH_LP_SCRIPT) \
	    SYNTH_INPUTS=$(LP_GATE_EXCEPT) CLOCK_GATE_MIN_BITS=$(LP_GATE_MIN_BITS) CLOCK_GATE_EXCEPT=$(LP_GATE_EXCEPT) \
	    SYNTH_SDC=constraints/diver_mmu_f900_flow.sdc RTL_FILES="$(ECO2_RTL_FILES)"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Lock, design and bench of the ECO's configuration on the patched copies
eco2-bench: eco2-sources
	@mkdir -p $(dir $(ECO2_BENCH_OUT))
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ECO2_BENCH_OUT)

# Lock and design alone, for CI
eco2-design: eco2-sources
	@mkdir -p $(dir $(ECO2_BENCH_OUT))
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design --out $(ECO2_BENCH_OUT)-design

# Mutants of the READ_KIND logic alone, since the sign-off command's own
# draw holds none: each must fail the errors run
.PHONY: eco2-read-kind-mutants
eco2-read-kind-mutants: eco2-sources
	bash scripts/read_kind_mutants.sh $(ECO2_DIR) $(ECO2_DIR)/read_kind_mutants

-include eco/eco2/layout.mk
