# ============================================================================
# Makefile
# Build targets for the chachani switch
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

BUILD   := $(CURDIR)/build/chachani
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/ihp-sg13g2/chachani/base
LOGS    := $(BUILD)/logs/ihp-sg13g2/chachani/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/chachani/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD)

.PHONY: all synth floorplan place ci-flow check-floorplan clean FORCE

all: place

# ============================================================================
# Stage inputs
# ============================================================================

# A stage reruns when the checksum of its inputs changes, not their dates
RTL_FILES       := $(sort $(wildcard rtl/*.sv))
SETUP_FILES     := flow/config.mk flow/setup.tcl
SYNTH_INPUTS    := $(RTL_FILES) $(SETUP_FILES) flow/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth.sum flow/floorplan.tcl flow/tracks.tcl \
                    flow/fastroute.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS    := $(STAMPS)/floorplan.sum flow/place.tcl flow/report_place.tcl flow/regions.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each checksum takes in the one of the stage before, so that one is
# brought up to date first
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum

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

# Global placement, repair of the design rules and legalization
place: $(STAMPS)/place.done

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place run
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

# Small picture of the placed layout for the README
picture: place
	PICTURE_ODB=$(PLACED) PICTURE_PNG=$(CURDIR)/doc/images/layout.png \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture run

# ============================================================================
# Verification
# ============================================================================

SIGNOFF  := signoff run signoff/chachani.toml -j 8
PLACED   := $(RESULTS)/3_place.odb

# Design, bench, mutants and coverage on the RTL
test:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/test

# Murphi models of the buffer protocol, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/murphi

# Constraints of every mode on the placed database
early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

ci: test ci-flow early check-floorplan

# Every check of the command on the final layout
signoff:
	$(SIGNOFF) --out build/signoff/chachani

clean:
	rm -rf $(BUILD)
