# ============================================================================
# Makefile
# Build targets for the chachani switch
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

VARIANT ?= main
BUILD   := $(CURDIR)/build/chachani
STAMPS  := $(BUILD)/stamps/$(VARIANT)
RESULTS := $(BUILD)/results/ihp-sg13g2/chachani/$(VARIANT)
LOGS    := $(BUILD)/logs/ihp-sg13g2/chachani/$(VARIANT)
REPORTS := $(BUILD)/reports/ihp-sg13g2/chachani/$(VARIANT)

include flow/route.mk
include flow/detail_route.mk

# The platform's MATCH_CELL_FOOTPRINT = 1 would hold every resize to the
# cell's own footprint (see flow/config.mk); only the command line
# overrides it
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) \
       MATCH_CELL_FOOTPRINT=0

.PHONY: all synth floorplan place cts grt route eco antenna finish ci-flow check-floorplan clean FORCE

all: place

# ============================================================================
# Stage inputs
# ============================================================================

# A stage reruns when the checksum of its inputs changes, not their dates
RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SETUP_FILES     := flow/config.mk flow/setup.tcl
SYNTH_INPUTS    := $(RTL_FILES) $(SETUP_FILES) flow/synth.tcl constraints/func.sdc flow/flow.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth.sum flow/floorplan.tcl flow/tracks.tcl \
                    flow/fastroute.tcl flow/rows.tcl flow/pdn.tcl flow/regions.tcl \
                    flow/post_floorplan.tcl flow/scan_replace.tcl
PLACE_INPUTS    := $(STAMPS)/floorplan.sum flow/set_rc.tcl flow/place.tcl flow/global_place.tcl flow/clock_root.tcl \
                   flow/scan_stitch.tcl flow/report_place.tcl flow/unit_regions.tcl \
                   flow/global_place_units.tcl flow/pre_resize.tcl
CTS_INPUTS      := $(STAMPS)/place.sum flow/clock_trunk.tcl flow/clock.tcl flow/clock_balance.tcl
GRT_INPUTS      := $(STAMPS)/cts.sum flow/fastroute.tcl flow/route.mk flow/global_route.tcl \
                   flow/global_route_rounds.tcl flow/hold_cells.tcl flow/shift_hold.tcl flow/eco_procs.tcl \
                   constraints/shift.sdc
ROUTE_INPUTS    := $(STAMPS)/grt.sum flow/detail_route.mk $(STAMPS)/eco.mode
ECO_INPUTS      := $(STAMPS)/route.sum flow/eco.tcl flow/eco_procs.tcl flow/port_skew.tcl flow/hold_cells.tcl flow/detail_route.mk $(STAMPS)/eco.mode
ANTENNA_INPUTS  := $(STAMPS)/eco.sum flow/eco_antenna.tcl flow/eco_procs.tcl flow/detail_route.mk
FINISH_INPUTS   := $(STAMPS)/antenna.sum

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each checksum takes in the one of the stage before, so that one is
# brought up to date first
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum
$(STAMPS)/cts.sum: $(STAMPS)/place.sum
$(STAMPS)/grt.sum: $(STAMPS)/cts.sum
$(STAMPS)/route.sum: $(STAMPS)/grt.sum
$(STAMPS)/eco.sum: $(STAMPS)/route.sum
$(STAMPS)/antenna.sum: $(STAMPS)/eco.sum
$(STAMPS)/finish.sum: $(STAMPS)/antenna.sum
$(STAMPS)/eco.sum: $(STAMPS)/eco.mode
$(STAMPS)/route.sum: $(STAMPS)/eco.mode

# ============================================================================
# Flow stages
# ============================================================================

synth: $(STAMPS)/synth.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# Global placement region by region (flow/global_place_units.tcl in place
# of the flow's own step), repair of the design rules and legalization
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/global_place_units.tcl RUN_LOG_NAME_STEM=3_3_place_gp run
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	touch $@

# Scripted trunk, clock tree from its end and timing repair
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global route, the shift mode's hold repair, then setup repair rounds
# and hold repair, each in a session of its own
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) GLOBAL_ROUTE_ARGS="$(GRT_ARGS)" MAX_REPAIR_ANTENNAS_ITER_GRT=$(GRT_ANTENNA_ITERATIONS) \
	  RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	cp constraints/shift.sdc $(RESULTS)/5_1_grt_shift.sdc
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_shift run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/global_route_rounds.tcl RUN_LOG_NAME_STEM=5_1_grt_rounds run
	touch $@

# Detailed route and filler cells
route: $(STAMPS)/route.done

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/grt.done
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=$(DRT_SKIP_ANTENNA) \
	  NUM_CORES=$(DRT_THREADS) \
	  MAX_REPAIR_ANTENNAS_ITER_DRT=$(DRT_ANTENNA_ITERATIONS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	touch $@

# Timing repair and incremental routing on the routed database. With
# ECO=0 the routed database goes on unchanged, for a sign-off run that
# cannot wait for the repair.
ECO ?= 1

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.mode: FORCE
	@mkdir -p $(@D)
	@echo "ECO=$(ECO)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/route.done
	rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_routed.odb
	if [ "$(ECO)" = 0 ]; then \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb; \
	else \
	  $(ORFS) DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) NUM_CORES=$(ECO_THREADS) \
	    ECO_ROUNDS=$(ECO_ROUNDS) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run; \
	fi
	touch $@

# Antennas after the ECO stage's last route, fillers and the routed
# database (with ECO=0 the route stage repaired antennas itself)
antenna: $(STAMPS)/antenna.done

$(STAMPS)/antenna.done: $(STAMPS)/antenna.sum $(STAMPS)/eco.done
	if [ "$(ECO)" != 0 ]; then \
	  rm -f $(RESULTS)/5_route.odb; \
	  $(ORFS) DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITERATION) NUM_CORES=$(ECO_THREADS) \
	    MAX_REPAIR_ANTENNAS_ITER_DRT=$(ECO_ANTENNA_ITERATIONS) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_5_antenna run; \
	fi
	touch $@

# Final report, netlist and the merged GDS
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.done: $(STAMPS)/finish.sum $(STAMPS)/antenna.done
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	touch $@

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis through global placement, then the netlist, constraint, macro
# and supply checks of the placed design
MODES := func shift bist

ci-flow: place
	for mode in $(MODES); do \
	  $(ORFS) CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_checks_$$mode run || exit 1; \
	done

# Floorplan and scan targets of the placed design
check-floorplan: place
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan run

# Small picture of the final layout for the README
picture: finish
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=$(CURDIR)/doc/images/layout.png \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture run

# ============================================================================
# Hand-off
# ============================================================================

FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_V   := $(RESULTS)/6_final.v
FINAL_GDS := $(RESULTS)/6_final.gds
SEALED    := $(RESULTS)/6_final_sealed.gds
VIEWS     := $(BUILD)/views
CORNERS   := slow typ fast

KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
              klayout -n sg13g2 -zz
VIEWS_RUN   = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
              VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS)

HANDOFF := $(SEALED) $(VIEWS)/chachani.lef $(VIEWS)/chachani.v \
           $(foreach mode,$(MODES),$(VIEWS)/chachani_$(mode).sdc) \
           $(foreach corner,$(CORNERS),$(VIEWS)/chachani_$(corner).lib $(VIEWS)/chachani_$(corner).spef)

.PHONY: gds views handoff

handoff: $(HANDOFF)

# Seal ring and fill go into a copy of the flow's stream
gds: $(SEALED)

$(SEALED): $(STAMPS)/finish.done flow/seal_fill.py
	$(KLAYOUT_KIT) -r flow/seal_fill.py -rd input_gds=$(FINAL_GDS) -rd output_gds=$@

views: $(filter-out $(SEALED),$(HANDOFF))

$(VIEWS)/chachani.lef $(VIEWS)/chachani.v &: $(STAMPS)/finish.done flow/views.tcl
	$(VIEWS_RUN) VIEWS_VIEW=layout RUN_LOG_NAME_STEM=views_layout run

$(VIEWS)/chachani_%.sdc: $(STAMPS)/finish.done constraints/%.sdc flow/views.tcl
	$(VIEWS_RUN) VIEWS_VIEW=sdc VIEWS_MODE=$* RUN_LOG_NAME_STEM=views_sdc_$* run

# One session for each corner, so that no view takes another corner's delays
$(VIEWS)/chachani_%.lib $(VIEWS)/chachani_%.spef: $(STAMPS)/finish.done constraints/func.sdc flow/views.tcl
	$(VIEWS_RUN) VIEWS_VIEW=timing VIEWS_CORNER=$* RUN_LOG_NAME_STEM=views_timing_$* run

# Pin list of the final layout
.PHONY: pins

pins: finish
	$(OPENROAD_PY) scripts/pin_list.py $(FINAL_ODB) --rst doc/pins.rst --csv $(BUILD)/pins.csv

# ============================================================================
# Checks of the final layout that the sign-off command does not make
# ============================================================================

OPENROAD_PY = openroad -python -exit -no_splash

.PHONY: checks self-test

checks: handoff
	$(PYTHON) scripts/four_state.py
	$(PYTHON) scripts/sram_enables.py $(FINAL_V)
	$(PYTHON) scripts/scan_shift.py $(FINAL_V) $(RESULTS)/scan_chains.txt
	scripts/bist_netlist.sh $(FINAL_V)
	$(PYTHON) scripts/clock_tree.py $(FINAL_ODB) --spef slow=$(VIEWS)/chachani_slow.spef \
	  --spef typical=$(VIEWS)/chachani_typ.spef --spef fast=$(VIEWS)/chachani_fast.spef
	$(OPENROAD_PY) scripts/utilization.py $(FINAL_ODB)
	$(OPENROAD_PY) scripts/gated_flops.py $(FINAL_ODB)
	$(PYTHON) scripts/power_ratios.py $(FINAL_ODB) --spef $(VIEWS)/chachani_typ.spef
	$(PYTHON) scripts/ir_drop.py $(FINAL_ODB) --spef $(VIEWS)/chachani_typ.spef
	$(PYTHON_EXE) scripts/tm2_spacing.py $(SEALED)

# Each check above fails on a bad input of its own
self-test:
	$(PYTHON) scripts/four_state.py --self-test
	$(PYTHON) scripts/sram_enables.py --self-test $(FINAL_V)
	$(PYTHON) scripts/power_ratios.py $(FINAL_ODB) --self-test
	$(PYTHON) scripts/ir_drop.py $(FINAL_ODB) --spef $(VIEWS)/chachani_typ.spef --self-test
	$(PYTHON) scripts/scan_shift.py --self-test
	$(OPENROAD_PY) scripts/pin_list.py --self-test
	scripts/bist_netlist.sh --self-test $(RESULTS)/1_2_yosys.v
	$(PYTHON) scripts/clock_tree.py $(RESULTS)/3_place.odb && exit 1 || true
	$(OPENROAD_PY) scripts/utilization.py $(RESULTS)/3_place.odb --core-margin 100 && exit 1 || true
	$(OPENROAD_PY) scripts/gated_flops.py tests/cases/ungated_flops.v --top ungated_flops && exit 1 || true
	$(ORFS) CHECK_MODE=func CHECK_SDC=$(CURDIR)/tests/cases/func_scan_enable_free.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_case run && exit 1 || true
	$(PYTHON_EXE) scripts/tm2_spacing.py --make-case tests/cases/tm2_close_lines.txt $(BUILD)/tm2_case.gds && exit 1 || true

# ============================================================================
# Verification
# ============================================================================

SIGNOFF  := signoff run signoff/chachani.toml -j 8
PLACED   := $(RESULTS)/3_place.odb

# Design, bench, mutants and coverage on the RTL
test:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Murphi models of the buffer protocol, outside CI
.PHONY: test model early ci signoff
model:
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/murphi

# Constraints of every mode on the placed database
early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# CI places in a variant of its own, without the placement's setup repair,
# which its checks don't need and which takes about half an hour
ci: test
	$(MAKE) VARIANT=ci CHACHANI_PLACE_REPAIR=0 ci-flow early check-floorplan

# Every check of the command on the final layout
signoff: gds
	$(SIGNOFF) -D variant=$(VARIANT) --out build/signoff/chachani$(if $(filter-out main,$(VARIANT)),_$(VARIANT))

clean:
	rm -rf $(BUILD)
