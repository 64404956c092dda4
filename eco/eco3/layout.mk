# ============================================================================
# layout.mk : ECO 3 layout on release 1.4's final database
# ============================================================================

# The change is made in the metal and via layers alone: spare cells that
# ECO 2 left free are wired in, and only the nets whose pins changed are
# routed again. 1.0's finish, views and check rules then run in the ECO's
# folders with the base's settings.
ECO3_BASE         ?= $(ECO2_FLOW)
ECO3_VIEWS        ?= $(ECO3_DIR)/views
ECO3_CHECK_DIR    ?= build/checks/eco3
ECO3_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_TOP)_eco3
ECO3_RELEASE_OUT  ?= build/signoff/$(DESIGN_TOP)_eco3-release
ECO3_LAST          = eco3_1_change
ECO3_SDC_FLOW      = constraints/diver_mmu_eco3_flow.sdc
ECO3_SDC_FUNC      = constraints/diver_mmu_eco3_func.sdc
ECO3_SDC_SHIFT     = constraints/diver_mmu_f900_shift.sdc

# The base's settings, in the ECO's folders, with its own constraints
ECO3_MAKE = $(SPARE_MAKE) FLOW_DIR=$(ECO3_FLOW) VIEWS_DIR=$(ECO3_VIEWS) FINISH_FROM=$(ECO3_LAST) \
            CHECK_DIR=$(ECO3_CHECK_DIR) SIGNOFF_CONFIG=$(ECO3_CONFIG) SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT) \
            RTL_FILES="$(ECO3_RTL_FILES)" DESIGN_JSON=$(ECO3_DESIGN) \
            FLOW_SDC=$(ECO3_SDC_FLOW) FUNC_SDC=$(ECO3_SDC_FUNC) SHIFT_SDC=$(ECO3_SDC_SHIFT) \
            FLOORPLAN_DEF=$(SPARE_FLOW)/2_2_scan.def POWER_SOURCES=$(SPARE_FLOW)/power_sources.toml \
            FLOORPLAN_UTILIZATION=$(SPARE_FLOW)/floorplan_utilization.txt

.PHONY: eco3-change eco3-views eco3-checks eco3-equiv eco3-equiv-selftest eco3-signoff eco3-release \
        eco3-port-figures eco3-path-classes eco3-picture eco3-ir eco3-clock

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# The target that builds release 1.4's final database and views
ECO3_BASE_TARGET  ?= eco2-views

eco3-change: $(ECO3_BASE_TARGET)
	$(MAKE) --no-print-directory $(ECO3_FLOW)/eco3_1_change.odb

ECO3_CHANGE_INPUTS = flow/setup.tcl flow/clock.tcl lp/flow/gates.tcl eco/flow/eco1_common.tcl \
                     eco/eco3/flow/eco3_1_change.tcl $(ECO3_SDC_FLOW)

$(ECO3_FLOW)/eco3_1_change.stamp: $(ECO3_BASE)/6_final.odb FORCE
	$(call stamp,$(ECO3_BASE)/6_final.odb $(ECO3_BASE)/6_final.spef $(ECO3_CHANGE_INPUTS),$(PNR_VERSION))
$(ECO3_FLOW)/eco3_1_change.odb: $(ECO3_FLOW)/eco3_1_change.stamp
	ECO_BASE_DIR=$(ECO3_BASE) FLOW_DIR=$(ECO3_FLOW) FLOW_SDC=$(ECO3_SDC_FLOW) \
	    $(PNR) -log $(ECO3_FLOW)/eco3_1_change.log eco/eco3/flow/eco3_1_change.tcl > /dev/null 2>&1 \
	    || { tail -30 $(ECO3_FLOW)/eco3_1_change.log; exit 1; }
	@grep -h "^eco3_1_change:" $(ECO3_FLOW)/eco3_1_change.log
$(ECO3_FLOW)/eco3_spares_used.txt: $(ECO3_FLOW)/eco3_1_change.odb ;

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------

# No flop changes, so the chains are release 1.4's.
$(ECO3_FLOW)/scan_chains.txt: $(ECO3_BASE)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

eco3-views: eco3-change $(ECO3_FLOW)/scan_chains.txt
	$(ECO3_MAKE) views
	$(MAKE) --no-print-directory $(ECO3_FLOW)/eco3_sdc.done

# Each mode's constraints at each corner, in a session of its own with that
# corner alone loaded, as the base hands them off
ECO3_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(ECO3_FLOW)/eco3_sdc.stamp: FORCE
	$(call stamp,$(ECO3_FLOW)/6_final.odb $(ECO3_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    $(ECO3_SDC_FUNC) $(ECO3_SDC_SHIFT),$(PNR_VERSION) $(ECO3_SDC_SESSIONS))
$(ECO3_FLOW)/eco3_sdc.done: $(ECO3_FLOW)/eco3_sdc.stamp
	@for session in $(ECO3_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(ECO3_FLOW)/eco3_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(ECO3_FLOW) \
	    FUNC_SDC=$(ECO3_SDC_FUNC) SHIFT_SDC=$(ECO3_SDC_SHIFT) \
	        $(PNR) -log $(ECO3_FLOW)/eco3_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(ECO3_FLOW)/eco3_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(ECO3_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "eco3_sdc: $(ECO3_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Proof of the final netlist
# ----------------------------------------------------------------------------

# As for ECO 2: a copy of the final netlist without the spares that neither
# ECO uses, and with the READ_KIND flops renamed to the registers that
# synthesis of the patched RTL gives them
ECO3_USED     = $(ECO3_FLOW)/eco3_spares_used.txt
ECO3_STRIP    = $(ECO3_FLOW)/eco3_strip_arguments.txt
ECO3_STRIPPED = $(ECO3_FLOW)/$(DESIGN_TOP)_stripped.v

$(ECO3_STRIP): $(ECO2_USED) $(ECO3_USED) $(ECO3_FLOW)/synth_registers.tsv
	awk 'NR == FNR { if ($$1 ~ /^u_error_record\.error_kind\[/) register[$$1] = $$3; next } \
	     /^#/ { next } \
	     { used[++count] = $$1 } \
	     $$2 == "flop" { bit = $$3; gsub(/[^0-9]/, "", bit); name = "u_error_record.error_kind[" bit "]"; \
	                     if (!(name in register)) { print "no register " name > "/dev/stderr"; exit 1 } \
	                     renames[++flops] = $$1 "=" register[name] } \
	     END { print "--used"; for (i = 1; i <= count; i++) print used[i]; \
	           print "--rename"; for (i = 1; i <= flops; i++) print renames[i] }' \
	    $(ECO3_FLOW)/synth_registers.tsv $(ECO2_USED) $(ECO3_USED) > $@.new && mv $@.new $@
	@sed -n '/^--rename$$/,$$p' $@ | tail -n +2

# $(call eco3_strip,ARGUMENT_FILE,OUT)
eco3_strip = xargs -d '\n' -a $(1) $(PYTHON) scripts/strip_spares.py --netlist $(ECO3_VIEWS)/$(DESIGN_TOP).v --out $(2)

eco3-equiv: eco3-views eco3-synth $(ECO3_STRIP)
	$(call eco3_strip,$(ECO3_STRIP),$(ECO3_STRIPPED))
	EQUIV_NO_GUESS=1 RTL_FILES="$(ECO3_RTL_FILES)" $(EQUIV) $(ECO3_STRIPPED) $(ECO3_FLOW) $(ECO3_FLOW)/equiv_6_final

# After the proof passes, the same proof on a copy of the stripped netlist
# in which the gate in front of cfg_bvalid's buffer takes its signal on the
# reset input too, release 1.4's function, must fail at the layout netlist,
# with the RTL against synthesis passing.
ECO3_SELFTEST = $(ECO3_FLOW)/equiv_selftest

eco3-equiv-selftest: eco3-equiv
	@mkdir -p $(ECO3_SELFTEST)
	@gate=$$(awk '$$3 == "cfg_bvalid" { print $$1 }' $(ECO3_USED)); \
	kind=$$(awk '$$3 == "cfg_bvalid" { print $$2 }' $(ECO3_USED)); \
	case $$kind in ao22) pin=A2;; oa21) pin=B;; *) echo "FAIL eco3-equiv-selftest: no gate for cfg_bvalid"; exit 1;; esac; \
	signal=$$(sed -n "/ $$gate (/s/.*\.A1(\([^)]*\)).*/\1/p" $(ECO3_STRIPPED)); \
	[ -n "$$signal" ] || { echo "FAIL eco3-equiv-selftest: $$gate has no A1 net"; exit 1; }; \
	sed "/ $$gate (/,/;/s/\.$$pin([^)]*)/.$$pin($$signal)/" $(ECO3_STRIPPED) > $(ECO3_SELFTEST)/$(DESIGN_TOP)_ungated.v; \
	if cmp -s $(ECO3_STRIPPED) $(ECO3_SELFTEST)/$(DESIGN_TOP)_ungated.v; then \
	    echo "FAIL eco3-equiv-selftest: the copy equals the stripped netlist"; exit 1; fi; \
	echo "eco3-equiv-selftest: $$gate $$pin on $$signal"
	@EQUIV_NO_GUESS=1 RTL_FILES="$(ECO3_RTL_FILES)" $(EQUIV) $(ECO3_SELFTEST)/$(DESIGN_TOP)_ungated.v \
	    $(ECO3_FLOW) $(ECO3_SELFTEST)/work > $(ECO3_SELFTEST)/proof.txt 2>&1; status=$$?; \
	cat $(ECO3_SELFTEST)/proof.txt; \
	if [ $$status -eq 0 ]; then echo "FAIL eco3-equiv-selftest: the copy with cfg_bvalid ungated was proved equal"; exit 1; fi; \
	grep -q "$(EQUIV_RTL_PASSED)" $(ECO3_SELFTEST)/proof.txt \
	    || { echo "FAIL eco3-equiv-selftest: the RTL against synthesis did not pass"; exit 1; }; \
	grep -q "^FAIL netlist_equiv synthesized netlist against" $(ECO3_SELFTEST)/proof.txt \
	    || { echo "FAIL eco3-equiv-selftest: the proof stopped before the layout netlist"; exit 1; }; \
	grep -q "cfg_bvalid" $(ECO3_SELFTEST)/work/equiv_layout.out \
	    || { echo "FAIL eco3-equiv-selftest: the proof does not name cfg_bvalid"; exit 1; }; \
	echo "PASS eco3-equiv-selftest: the copy with cfg_bvalid ungated fails the proof"

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The project's checks and the checks of the views, each corner timed with
# its own handed-off constraints
eco3-checks: eco3-views eco-views
	VIEW_SDC_PER_CORNER=1 $(ECO3_MAKE) -k checks views-check

eco3-ir: eco3-views
	$(ECO3_MAKE) -k check-ir check-ir-every-cycle

# The design file names the patched RTL copy and its reference netlist,
# which the layout stages do not build.
eco3-signoff: eco3-views eco3-synth
	@status=0; \
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k eco3-checks eco3-equiv || status=1; \
	exit $$status

eco3-release:
	$(SIGNOFF) run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(ECO3_RELEASE_OUT)

# ----------------------------------------------------------------------------
# Clock and paths against release 1.4
# ----------------------------------------------------------------------------

ECO3_BASE_CHECKS ?= $(ECO2_CHECK_DIR)

eco3-clock: eco3-views
	$(ECO3_MAKE) check-clock-tree
	$(PYTHON) eco/eco2/flow/clock_against_base.py tree \
	    --base $(ECO3_BASE_CHECKS)/clock_tree --eco $(ECO3_CHECK_DIR)/clock_tree

eco3-port-figures: eco3-views
	$(ECO3_MAKE) port-figures
	$(PYTHON) eco/eco2/flow/clock_against_base.py ports \
	    --base $(ECO3_BASE_CHECKS)/views/port_clock --eco $(ECO3_CHECK_DIR)/views/port_clock

eco3-path-classes: eco3-views
	$(ECO3_MAKE) path-classes

# ----------------------------------------------------------------------------
# Picture of the final layout with the spares marked
# ----------------------------------------------------------------------------

# The spares of both ECOs are marked as used.
eco3-picture: eco3-views
	$(MAKE) --no-print-directory $(ECO3_FLOW)/eco3_final.png

$(ECO3_FLOW)/eco3_final.png: $(ECO3_FLOW)/6_final.def eco/eco2/flow/eco2_picture.py $(ECO2_USED) $(ECO3_USED)
	cat $(ECO2_USED) $(ECO3_USED) > $(ECO3_FLOW)/eco3_picture_used.txt
	PICTURE_DEF=$(ECO3_FLOW)/6_final.def PICTURE_USED=$(ECO3_FLOW)/eco3_picture_used.txt PICTURE_PNG=$@ \
	    klayout -zz -r eco/eco2/flow/eco2_picture.py > $(ECO3_FLOW)/eco3_final_picture.log 2>&1 \
	    || { tail -20 $(ECO3_FLOW)/eco3_final_picture.log; exit 1; }
	@grep -h "^eco2_picture:" $(ECO3_FLOW)/eco3_final_picture.log
