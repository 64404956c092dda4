# ============================================================================
# stages.mk : ECO 1 layout stages after the netlist patch
# ============================================================================

.PHONY: eco-place eco-clock eco-scan eco-route eco-repair eco-views eco-picture

eco-place:  $(ECO_FLOW)/eco1_2_place.odb
eco-clock:  $(ECO_FLOW)/eco1_3_clock.odb
eco-scan:   $(ECO_FLOW)/eco1_4_scan.odb
eco-route:  $(ECO_FLOW)/eco1_5_route.odb
eco-repair: $(ECO_FLOW)/eco1_6_repair.odb

# One session a stage, in the ECO's folder: $(call eco_pnr,STAGE)
eco_pnr = ECO_BASE_DIR=$(BASE_FLOW) FLOW_DIR=$(ECO_FLOW) \
          $(PNR) -log $(ECO_FLOW)/$(1).log eco/flow/$(1).tcl > /dev/null 2>&1 \
          || { tail -30 $(ECO_FLOW)/$(1).log; exit 1; }; \
          grep -h "^$(1):" $(ECO_FLOW)/$(1).log

ECO_COMMON = flow/setup.tcl eco/flow/eco1_common.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(ECO_FLOW)/eco1_2_place.stamp: $(ECO_FLOW)/eco1_1_patch.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco1_1_patch.odb $(ECO_FLOW)/eco1_patch_cells.txt $(ECO_COMMON) \
	    eco/flow/eco1_2_place.tcl,$(PNR_VERSION))
$(ECO_FLOW)/eco1_2_place.odb: $(ECO_FLOW)/eco1_2_place.stamp
	$(call eco_pnr,eco1_2_place)

$(ECO_FLOW)/eco1_3_clock.stamp: $(ECO_FLOW)/eco1_2_place.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco1_2_place.odb $(ECO_FLOW)/eco1_patch_cells.txt $(ECO_COMMON) flow/clock.tcl \
	    eco/flow/eco1_3_clock.tcl,$(PNR_VERSION))
$(ECO_FLOW)/eco1_3_clock.odb: $(ECO_FLOW)/eco1_3_clock.stamp
	$(call eco_pnr,eco1_3_clock)

# The chain list is written with the database.
$(ECO_FLOW)/eco1_4_scan.stamp: $(ECO_FLOW)/eco1_3_clock.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco1_3_clock.odb $(ECO_FLOW)/eco1_patch_cells.txt $(ECO_COMMON) flow/clock.tcl \
	    eco/flow/eco1_4_scan.tcl,$(PNR_VERSION))
$(ECO_FLOW)/eco1_4_scan.odb: $(ECO_FLOW)/eco1_4_scan.stamp
	$(call eco_pnr,eco1_4_scan)
$(ECO_FLOW)/scan_chains.txt: $(ECO_FLOW)/eco1_4_scan.odb ;

# Nets are held to the base's final DEF, whose wires they keep or replace.
$(ECO_FLOW)/eco1_5_route.stamp: $(ECO_FLOW)/eco1_4_scan.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco1_4_scan.odb $(BASE_FLOW)/6_final.def $(ECO_COMMON) flow/clock.tcl \
	    eco/flow/eco1_5_route.tcl $(FLOW_SDC),$(PNR_VERSION))
$(ECO_FLOW)/eco1_5_route.odb: $(ECO_FLOW)/eco1_5_route.stamp
	$(call eco_pnr,eco1_5_route)
$(ECO_FLOW)/eco1_5_route.spef: $(ECO_FLOW)/eco1_5_route.odb ;

$(ECO_FLOW)/eco1_6_repair.stamp: $(ECO_FLOW)/eco1_5_route.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco1_5_route.odb $(ECO_FLOW)/eco1_5_route.spef $(ECO_FLOW)/eco1_patch_cells.txt \
	    $(ECO_COMMON) flow/clock.tcl eco/flow/eco1_6_repair.tcl $(FLOW_SDC),$(PNR_VERSION))
$(ECO_FLOW)/eco1_6_repair.odb: $(ECO_FLOW)/eco1_6_repair.stamp
	$(call eco_pnr,eco1_6_repair)
$(ECO_FLOW)/eco1_6_repair_cells.txt: $(ECO_FLOW)/eco1_6_repair.odb ;

# ----------------------------------------------------------------------------
# Final database and hand-off views
# ----------------------------------------------------------------------------

# 1.0's finish and views rules, run in the ECO's folders from the repair
# stage's database, then the constraints of each corner.
eco-views: $(ECO_FLOW)/eco1_6_repair.odb $(ECO_FLOW)/scan_chains.txt
	$(ECO_MAKE) views
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco1_7_sdc.done

# 1.0's views rule writes each mode's constraints at SS, so their port
# budgets count from the register nearest the SS mean clock arrival. On the
# layout of 1.1 that register shares a gated branch of the tree with the
# register of output bist_fail[6], and at TT the constraints then read that
# path 5.2 ps better than the mode's own constraints do (signoff-r7). The
# release therefore also hands off the constraints of each mode at each
# corner, DESIGN_TOP_MODE_SS.sdc, _TT and _FF, each written by 1.0's views
# script in a session of its own with that corner alone loaded; the SS file
# equals DESIGN_TOP_MODE.sdc.
ECO_SDC_SESSIONS = func:slow func:typical func:fast shift:slow shift:typical shift:fast

$(ECO_FLOW)/eco1_7_sdc.stamp: FORCE
	$(call stamp,$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.spef flow/setup.tcl flow/views.tcl \
	    $(FUNC_SDC) $(SHIFT_SDC),$(PNR_VERSION) $(ECO_SDC_SESSIONS))
$(ECO_FLOW)/eco1_7_sdc.done: $(ECO_FLOW)/eco1_7_sdc.stamp
	@for session in $(ECO_SDC_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    case $$corner in slow) tag=SS;; typical) tag=TT;; fast) tag=FF;; esac; \
	    dir=$(ECO_FLOW)/eco1_7_sdc_$$corner; rm -rf $$dir; mkdir -p $$dir; \
	    VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$$dir FLOW_DIR=$(ECO_FLOW) \
	        $(PNR) -log $(ECO_FLOW)/eco1_7_sdc_$${mode}_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	        || { tail -30 $(ECO_FLOW)/eco1_7_sdc_$${mode}_$$corner.log; exit 1; }; \
	    cp $$dir/$(DESIGN_TOP)_$$mode.sdc $(ECO_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc || exit 1; \
	    echo "eco1_7_sdc: $(ECO_VIEWS)/$(DESIGN_TOP)_$${mode}_$$tag.sdc"; \
	done
	@touch $@

# Clock arrival at the port registers and the worst path of each class,
# on the ECO's final database with sign-off's parasitics
.PHONY: eco-port-figures eco-path-classes
eco-port-figures: eco-views
	$(ECO_MAKE) port-figures

eco-path-classes: eco-views
	$(ECO_MAKE) path-classes SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Picture of the final layout with the ECO's cells marked
# ----------------------------------------------------------------------------

# KLayout draws it from the final DEF: OpenROAD marks cells only in its
# interactive window, and saves no picture from it here.
eco-picture: eco-views
	$(MAKE) --no-print-directory $(ECO_FLOW)/eco1_final.png

ECO_CELL_LISTS = $(ECO_FLOW)/eco1_patch_cells.txt $(ECO_FLOW)/eco1_6_repair_cells.txt

$(ECO_FLOW)/eco1_final.png: $(ECO_FLOW)/6_final.def eco/flow/eco1_picture.py $(ECO_CELL_LISTS)
	PICTURE_DEF=$(ECO_FLOW)/6_final.def PICTURE_CELLS="$(ECO_CELL_LISTS)" PICTURE_PNG=$@ \
	    klayout -zz -r eco/flow/eco1_picture.py > $(ECO_FLOW)/eco1_final_picture.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/eco1_final_picture.log; exit 1; }
	@grep -h "^eco1_picture:" $(ECO_FLOW)/eco1_final_picture.log
