# ============================================================================
# layout.mk : ECO 2 layout on the final database of the base
# ============================================================================

# The change is made in the metal and via layers alone: spare cells of the
# base are wired in, and only the nets whose pins changed are routed again.
# 1.0's finish, views and check rules then run in the ECO's folders with the
# base's settings.
ECO2_BASE         ?= $(SPARE_FLOW)
ECO2_VIEWS        ?= $(ECO2_DIR)/views
ECO2_CHECK_DIR    ?= build/checks/eco2
ECO2_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_TOP)_eco2
ECO2_RELEASE_OUT  ?= build/signoff/$(DESIGN_TOP)_eco2-release
ECO2_LAST          = eco2_1_change
ECO2_SDC_FLOW      = constraints/diver_mmu_f900_flow.sdc
ECO2_SDC_FUNC      = constraints/diver_mmu_f900_func.sdc
ECO2_SDC_SHIFT     = constraints/diver_mmu_f900_shift.sdc

# The base's settings, in the ECO's folders
ECO2_MAKE = $(SPARE_MAKE) FLOW_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS) FINISH_FROM=$(ECO2_LAST) \
            CHECK_DIR=$(ECO2_CHECK_DIR) SIGNOFF_CONFIG=$(ECO2_CONFIG) SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) \
            RTL_FILES="$(ECO2_RTL_FILES)" DESIGN_JSON=$(ECO2_DESIGN) \
            FLOORPLAN_DEF=$(ECO2_BASE)/2_2_scan.def POWER_SOURCES=$(ECO2_BASE)/power_sources.toml \
            FLOORPLAN_UTILIZATION=$(ECO2_BASE)/floorplan_utilization.txt

.PHONY: eco2-change eco2-views eco2-checks eco2-equiv eco2-equiv-selftest eco2-signoff eco2-release \
        eco2-port-figures eco2-path-classes eco2-picture eco2-ir eco2-clock

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The target that builds the base's final database and views
ECO2_BASE_TARGET  ?= spare-views

eco2-change: $(ECO2_BASE_TARGET)
	$(MAKE) --no-print-directory $(ECO2_FLOW)/eco2_1_change.odb

ECO2_CHANGE_INPUTS = flow/setup.tcl flow/clock.tcl lp/flow/gates.tcl eco/flow/eco1_common.tcl \
                     eco/eco2/flow/eco2_1_change.tcl $(ECO2_SDC_FLOW)

$(ECO2_FLOW)/eco2_1_change.stamp: $(ECO2_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef $(ECO2_CHANGE_INPUTS),$(PNR_VERSION))
$(ECO2_FLOW)/eco2_1_change.odb: $(ECO2_FLOW)/eco2_1_change.stamp
	ECO_BASE_DIR=$(ECO2_BASE) FLOW_DIR=$(ECO2_FLOW) FLOW_SDC=$(ECO2_SDC_FLOW) \
	    $(PNR) -log $(ECO2_FLOW)/eco2_1_change.log eco/eco2/flow/eco2_1_change.tcl > /dev/null 2>&1 \
	    || { tail -30 $(ECO2_FLOW)/eco2_1_change.log; exit 1; }
	@grep -h "^eco2_1_change:" $(ECO2_FLOW)/eco2_1_change.log
$(ECO2_FLOW)/eco2_spares_used.txt: $(ECO2_FLOW)/eco2_1_change.odb ;

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------

# The spare flops stay where the base stitched them, so the chains are the
# base's.
$(ECO2_FLOW)/scan_chains.txt: $(ECO2_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco2-views: eco2-change $(ECO2_FLOW)/scan_chains.txt
	$(ECO2_MAKE) views
	$(MAKE) --no-print-directory $(ECO2_FLOW)/eco2_sdc.done

# Each mode's constraints at each corner, in a session of its own with that
# corner alone loaded, as the base hands them off
ECO2_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(ECO2_FLOW)/eco2_sdc.stamp: FORCE
	$(call stamp,$(ECO2_FLOW)/6_final.odb $(ECO2_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    $(ECO2_SDC_FUNC) $(ECO2_SDC_SHIFT),$(PNR_VERSION) $(ECO2_SDC_SESSIONS))
$(ECO2_FLOW)/eco2_sdc.done: $(ECO2_FLOW)/eco2_sdc.stamp
	@for session in $(ECO2_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(ECO2_FLOW)/eco2_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(ECO2_FLOW) \
	    FUNC_SDC=$(ECO2_SDC_FUNC) SHIFT_SDC=$(ECO2_SDC_SHIFT) \
	        $(PNR) -log $(ECO2_FLOW)/eco2_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(ECO2_FLOW)/eco2_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(ECO2_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "eco2_sdc: $(ECO2_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Proof of the final netlist
# ----------------------------------------------------------------------------

# The proof pairs registers by name, so it runs on a copy of the final
# netlist without the unused spares and with the READ_KIND flops renamed to
# the registers that synthesis of the patched RTL gives them. The names come
# from the stage's list of spares used and the synthesis register list.
ECO2_USED     = $(ECO2_FLOW)/eco2_spares_used.txt
ECO2_STRIP    = $(ECO2_FLOW)/eco2_strip_arguments.txt
ECO2_STRIPPED = $(ECO2_FLOW)/$(DESIGN_TOP)_stripped.v

$(ECO2_STRIP): $(ECO2_USED) $(ECO2_FLOW)/synth_registers.tsv
	awk 'NR == FNR { if ($$1 ~ /^u_error_record\.error_kind\[/) register[$$1] = $$3; next } \
	     /^#/ { next } \
	     { used[++count] = $$1 } \
	     $$2 == "flop" { bit = $$3; gsub(/[^0-9]/, "", bit); name = "u_error_record.error_kind[" bit "]"; \
	                     if (!(name in register)) { print "no register " name > "/dev/stderr"; exit 1 } \
	                     renames[++flops] = $$1 "=" register[name] } \
	     END { print "--used"; for (i = 1; i <= count; i++) print used[i]; \
	           print "--rename"; for (i = 1; i <= flops; i++) print renames[i] }' \
	    $(ECO2_FLOW)/synth_registers.tsv $(ECO2_USED) > $@.new && mv $@.new $@
	@sed -n '/^--rename$$/,$$p' $@ | tail -n +2

# $(call eco2_strip,ARGUMENT_FILE,OUT)
eco2_strip = xargs -d '\n' -a $(1) $(PYTHON) scripts/strip_spares.py --netlist $(ECO2_VIEWS)/$(DESIGN_TOP).v --out $(2)

# Registers are paired by name alone (EQUIV_NO_GUESS), so that a flop left
# with its spare name is a fault and not a pairing found by the search.
eco2-equiv: eco2-views eco2-synth $(ECO2_STRIP)
	$(call eco2_strip,$(ECO2_STRIP),$(ECO2_STRIPPED))
	EQUIV_NO_GUESS=1 RTL_FILES="$(ECO2_RTL_FILES)" $(EQUIV) $(ECO2_STRIPPED) $(ECO2_FLOW) $(ECO2_FLOW)/equiv_6_final

# After the proof passes, the same proof on a copy with the rename of
# READ_KIND[1] left out must fail at the layout netlist on that flop, with
# the RTL against synthesis passing.
ECO2_SELFTEST = $(ECO2_FLOW)/equiv_selftest

eco2-equiv-selftest: eco2-equiv
	@mkdir -p $(ECO2_SELFTEST)
	grep -v 'error_kind\[1\]' $(ECO2_STRIP) > $(ECO2_SELFTEST)/arguments.txt
	$(call eco2_strip,$(ECO2_SELFTEST)/arguments.txt,$(ECO2_SELFTEST)/$(DESIGN_TOP)_one_rename_missing.v)
	@EQUIV_NO_GUESS=1 RTL_FILES="$(ECO2_RTL_FILES)" $(EQUIV) $(ECO2_SELFTEST)/$(DESIGN_TOP)_one_rename_missing.v \
	    $(ECO2_FLOW) $(ECO2_SELFTEST)/work > $(ECO2_SELFTEST)/proof.txt 2>&1; status=$$?; \
	cat $(ECO2_SELFTEST)/proof.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL eco2-equiv-selftest: the copy with a rename missing was proved equal"; exit 1; fi; \
	grep -q "$(EQUIV_RTL_PASSED)" $(ECO2_SELFTEST)/proof.txt \
	    || { echo "FAIL eco2-equiv-selftest: the RTL against synthesis did not pass"; exit 1; }; \
	grep -q "^FAIL netlist_equiv synthesized netlist against" $(ECO2_SELFTEST)/proof.txt \
	    || { echo "FAIL eco2-equiv-selftest: the proof stopped before the layout netlist"; exit 1; }; \
	flop=$$(sed -n 's/=.*error_kind\[1\].*//p' $(ECO2_STRIP)); \
	grep -q "$$flop" $(ECO2_SELFTEST)/work/equiv_layout.out \
	    || { echo "FAIL eco2-equiv-selftest: the proof does not name $$flop"; exit 1; }; \
	echo "PASS eco2-equiv-selftest: the copy with the rename of READ_KIND[1] left out fails the proof"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The project's checks and the checks of the views, each corner timed with
# its own handed-off constraints
eco2-checks: eco2-views eco-views
	VIEW_SDC_PER_CORNER=1 $(ECO2_MAKE) -k checks views-check

eco2-ir: eco2-views
	$(ECO2_MAKE) -k check-ir check-ir-every-cycle

# The design file names the patched RTL copy and its reference netlist,
# which the layout stages do not build.
eco2-signoff: eco2-views eco2-synth
	@status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco2-checks eco2-equiv || status=1; \
	exit $$status

eco2-release:
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(ECO2_RELEASE_OUT)

# ----------------------------------------------------------------------------
# Clock and paths against the base
# ----------------------------------------------------------------------------

# The router also moves neighbouring wires and clock trunks, so insertion,
# skew and the registers' mean arrival are measured again and set beside
# the base's.
ECO2_BASE_CHECKS ?= $(SPARE_CHECK_DIR)

eco2-clock: eco2-views
	$(ECO2_MAKE) check-clock-tree
	$(PYTHON) eco/eco2/flow/clock_against_base.py tree \
	    --base $(ECO2_BASE_CHECKS)/clock_tree --eco $(ECO2_CHECK_DIR)/clock_tree

eco2-port-figures: eco2-views
	$(ECO2_MAKE) port-figures
	$(PYTHON) eco/eco2/flow/clock_against_base.py ports \
	    --base $(ECO2_BASE_CHECKS)/views/port_clock --eco $(ECO2_CHECK_DIR)/views/port_clock

# The worst path of each class, and the paths into and out of READ_KIND,
# with sign-off's parasitics
eco2-path-classes: eco2-views
	$(ECO2_MAKE) path-classes
	@rm -f $(ECO2_FLOW)/read_kind_paths.tsv
	@for mode in func shift; do \
	    for corner in slow typical fast; do \
	        tag=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	        log=$(ECO2_FLOW)/read_kind_paths_$${mode}_$$tag.log; \
	        PATHS_ODB=$(ECO2_FLOW)/6_final.odb PATHS_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/$$tag.spef \
	        PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_USED=$(ECO2_USED) FLOW_DIR=$(ECO2_FLOW) \
	        FUNC_SDC=$(ECO2_SDC_FUNC) SHIFT_SDC=$(ECO2_SDC_SHIFT) \
	            $(PNR) -log $$log eco/eco2/flow/eco2_paths.tcl > /dev/null 2>&1 || { tail -20 $$log; exit 1; }; \
	        grep "^class" $$log | sed "s/^class/$$mode\t$$tag/" >> $(ECO2_FLOW)/read_kind_paths.tsv; \
	    done; \
	done
	@column -t -s "$$(printf '\t')" $(ECO2_FLOW)/read_kind_paths.tsv

# ----------------------------------------------------------------------------
# Picture of the final layout with the spares marked
# ----------------------------------------------------------------------------

eco2-picture: eco2-views
	$(MAKE) --no-print-directory $(ECO2_FLOW)/eco2_final.png

$(ECO2_FLOW)/eco2_final.png: $(ECO2_FLOW)/6_final.def eco/eco2/flow/eco2_picture.py $(ECO2_USED)
	PICTURE_DEF=$(ECO2_FLOW)/6_final.def PICTURE_USED=$(ECO2_USED) PICTURE_PNG=$@ \
	    klayout -zz -r eco/eco2/flow/eco2_picture.py > $(ECO2_FLOW)/eco2_final_picture.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW)/eco2_final_picture.log; exit 1; }
	@grep -h "^eco2_picture:" $(ECO2_FLOW)/eco2_final_picture.log
