# ============================================================================
# Makefile    Synthesis, floorplan and placement of pangani_wpc
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8

# GRADE selects the speed grade: empty for the block of the specification
# (cclk at 1.0 GHz), 1100 for the 1.1 GHz grade in the same outline and
# pins. Each grade has its own constraints, sign-off configuration and
# build folder, and builds from the same RTL and scripts.
GRADE ?=
export GRADE

include flow/config.mk

BUILD   := build/$(VARIANT)
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS  := $(BUILD)/stamps
ORFS    := $(BUILD)/orfs

export FLOW_HOME REPORTS

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SDC      := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place images pictures ci ci-place check-floorplan check-floorplan-bad \
	check-reset-data check-reset-data-bad signoff bench-taps clean FORCE
all: place

$(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# An OpenROAD stage: name, script, input database and further inputs. A
# grade's own settings file is an input of every stage of that grade.
GRADE_SETTINGS := $(if $(GRADE),flow/settings_$(GRADE).tcl)
define stage
$(call stamp,$(1),$(2) $(3) flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/config.mk $(4))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha | $(LOGS) $(REPORTS)
	rm -f $$@
	INPUT=$(3) OUTPUT=$$@ $(OPENROAD) $(2) 2>&1 | tee $(LOGS)/$(1).log
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(ORFS)/results/asap7/$(DESIGN_NICKNAME)/base

$(eval $(call stamp,1_synth,design.json $(VERILOG_FILES) flow/config.mk))
$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha | $(LOGS) $(REPORTS)
	rm -rf $(ORFS) $@
	$(ORFS_MAKE) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS)/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(SDC)))
$(eval $(call stage,2_2_macros,flow/macro_place.tcl,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,flow/pins.tcl,$(BUILD)/2_2_macros.odb))
$(eval $(call stage,2_4_taps,flow/taps.tcl,$(BUILD)/2_3_pins.odb))
$(eval $(call stage,2_5_grid,flow/power_grid.tcl,$(BUILD)/2_4_taps.odb))
$(eval $(call stage,2_floorplan,flow/scan_swap.tcl,$(BUILD)/2_5_grid.odb))

floorplan: $(BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(eval $(call stage,3_1_global,flow/global_place.tcl,$(BUILD)/2_floorplan.odb,$(SDC)))
$(eval $(call stage,3_2_scan,flow/scan_stitch.tcl,$(BUILD)/3_1_global.odb,$(SDC)))
$(eval $(call stage,3_place,flow/detail_place.tcl,$(BUILD)/3_2_scan.odb,$(SDC)))

place: $(BUILD)/3_place.odb

# Clock tree, routing and the hand-off views follow placement.
-include flow/backend.mk
-include flow/checks.mk

# The unit and routed pictures of the final block, for the run records:
# flow/pictures.tcl lists the cells by unit and the wires, and
# flow/pictures.py draws them.
pictures: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/pictures
	INPUT=$< OUTPUT=$(BUILD)/pictures $(OPENROAD) flow/pictures.tcl 2>&1 | tee $(LOGS)/pictures.log
	klayout -zz -r flow/pictures.py -rd lists=$(BUILD)/pictures -rd stem=runs/$(VARIANT) \
	  2>&1 | tee -a $(LOGS)/pictures.log

# The GUI draws offscreen, so no display is needed.
images: $(BUILD)/3_place.odb
	INPUT=$< IMAGES=runs/$(VARIANT) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui flow/images.tcl 2>&1 | tee $(LOGS)/images.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI runs the flow through placement and holds the result to the
# floorplan and scan targets. Keep-outs are judged on legal placement.
ci-place: check-floorplan check-floorplan-bad

# The bench, its mutants, coverage and the reset check need only the
# sources. The early run holds the placed database's constraints and taps
# to the limits.
ci: ci-place check-reset-data check-reset-data-bad
	signoff run signoff/$(VARIANT).toml --only lock,design,bench,mutants,coverage \
	  -j $(THREADS) --out build/signoff/ci-function$(GRADE)
	signoff run signoff/$(VARIANT).toml --early $(BUILD)/3_place.odb \
	  -j $(THREADS) --out build/signoff/ci-early$(GRADE)

check-floorplan: $(BUILD)/3_place.odb flow/settings.tcl
	INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a database with a table turned to R180, a pin
# moved to the wrong edge and a cell placed in a ring's keep-out.
check-floorplan-bad: $(BUILD)/3_place.odb
	INPUT=$< OUTPUT=$(BUILD)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! INPUT=$(BUILD)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# No flop outside a reset's own domain, other than the first of a
# synchronizer, takes the output of a flop that the reset sets or clears
# asynchronously. The check reads the RTL alone.
RESET_DIR   := build/checks_reset
RESET_CHECK := python3 scripts/reset_data.py --reset crst_n:cclk --reset s_hresetn:s_hclk

check-reset-data:
	mkdir -p $(RESET_DIR)
	$(RESET_CHECK) --design design.json --out $(RESET_DIR) 2>&1 | tee $(RESET_DIR)/reset_data.log

# The check must fail on a copy of the RTL in which status_ready takes
# link_hold in place of hold_h.
check-reset-data-bad:
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	cp -r design.json rtl macros $(RESET_DIR)/bad/
	sed -i '/assign status_ready/s/hold_h/link_hold/' $(RESET_DIR)/bad/rtl/wpc_ahb.sv
	if cmp -s rtl/wpc_ahb.sv $(RESET_DIR)/bad/rtl/wpc_ahb.sv; then \
	  echo "BAD CASE BROKEN reset_data: status_ready not edited"; exit 1; fi
	if $(RESET_CHECK) --design $(RESET_DIR)/bad/design.json --out $(RESET_DIR)/bad \
	  >$(RESET_DIR)/bad/reset_data.log 2>&1; then \
	  echo "BAD CASE MISSED reset_data: the check passed"; exit 1; fi
	grep -E "^FAIL reset_data:" $(RESET_DIR)/bad/reset_data.log
	! grep -q "could not run" $(RESET_DIR)/bad/reset_data.log
	grep -E "^VIOLATION crst_n: .* takes u_ahb.link_hold" $(RESET_DIR)/bad/reset_data.log
	@echo "bad case reset_data failed as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The bench at tap counts other than the default, outside the sign-off tool,
# which builds the design only as it stands.
bench-taps:
	scripts/bench_taps.sh 12 16

# The whole sign-off run, then the project's own scripts for the targets
# that the command does not measure. Both run even when the first fails.
# A release run gives SIGNOFF_ARGS=--release, the command's release bars,
# under which any open item fails.
# A grade's run also holds its pin order to that of the 1.0 GHz block.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/6_final.gds $(VIEWS)/MANIFEST
	status=0; \
	signoff run signoff/$(VARIANT).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own || status=1; \
	scripts/reset_xcheck.sh || status=1; \
	$(if $(GRADE),$(MAKE) --no-print-directory check-grade-pins || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
