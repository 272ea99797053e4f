# ============================================================================
# Makefile : synthesis and layout flow of Morecambe-ICE
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export TOP      := morecambe_ice
export LANES    ?=
export SDC_FILE := constraints/morecambe_ice.sdc

# Sources come from design.json once it exists, else the package goes first.
RTL_FILES ?= $(shell if [ -f design.json ]; then \
                 python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
             else \
                 echo rtl/ice_pkg.sv $$(ls rtl/*.sv | grep -v '/ice_pkg.sv$$'); \
             fi)
export RTL_FILES

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Synthesis and layout take the platform's views of the kit, as sign-off does.
export TECH_LEF         := $(PLATFORM)/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEFS        := $(foreach m,$(SRAMS),$(PLATFORM)/lef/$(m).lef)
export STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIBS   := $(foreach m,$(SRAMS),$(PLATFORM)/lib/$(m)_slow_1p08V_125C.lib)
export PLATFORM_RC      := $(PLATFORM)/setRC.tcl

KIT_FILES := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(PLATFORM_RC)
export SIGNOFF_SDC_DIR  := /opt/signoff
export SYNTH_DONT_USE CLOCK_GATE_CELL SYNTH_THREADS

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

BUILD   ?= build/flow
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export FLOW_DIR    := $(BUILD)
export REPORTS_DIR := $(REPORTS)

# Stage stamps hold the md5 sums of their inputs and are rewritten only when
# a sum changes, so a fresh checkout of unchanged files rebuilds nothing.
define write_digest
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its log, and shows the log's tail when it fails.
define logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(2) > $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -40 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

FORCE:

.PHONY: all synth floorplan scan power_grid place picture floorplan-check \
        equivalence lanes versions clean-flow

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_DIR     := $(BUILD)/1_synth
export SYNTH_NETLIST := $(BUILD)/1_synth.v

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.digest: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES) FORCE
	$(call write_digest,LANES=$(LANES) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.digest
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call logged,1_synth,$(SYNTH_RUN))
	@cat $(SYNTH_DIR)/counts.txt

# Cell counts for other lane counts, outside the flow
LANE_COUNTS ?= 3 2

lanes:
	@for lanes in $(LANE_COUNTS); do \
	    dir=$(BUILD)/lanes/$$lanes; rm -rf $$dir; mkdir -p $$dir $(LOGS); \
	    echo "synthesis LANES=$$lanes > $(LOGS)/lanes_$$lanes.log"; \
	    LANES=$$lanes SYNTH_DIR=$$dir SYNTH_NETLIST=$$dir/netlist.v \
	        $(SYNTH_RUN) > $(LOGS)/lanes_$$lanes.log 2>&1; \
	    cat $$dir/counts.txt; \
	done

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(KIT_FILES)

floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
power_grid: $(BUILD)/2_3_power_grid.odb

$(BUILD)/2_1_floorplan.digest: $(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(LAYOUT_RUN))

$(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_floorplan.def &: $(BUILD)/2_1_floorplan.digest
	$(call logged,2_1_floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(BUILD)/2_2_scan.digest: $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN))

$(BUILD)/2_2_scan.odb $(BUILD)/2_2_scan.def &: $(BUILD)/2_2_scan.digest
	$(call logged,2_2_scan,$(LAYOUT_RUN) flow/scan.tcl)

$(BUILD)/2_3_power_grid.digest: $(BUILD)/2_2_scan.odb $(FLOW_COMMON) flow/power_grid.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN))

$(BUILD)/2_3_power_grid.odb $(BUILD)/2_3_power_grid.def &: $(BUILD)/2_3_power_grid.digest
	$(call logged,2_3_power_grid,$(LAYOUT_RUN) flow/power_grid.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.digest: $(BUILD)/2_3_power_grid.odb $(FLOW_COMMON) flow/placement.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(PLACE_RUN))

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_place.digest
	$(call logged,3_place,$(PLACE_RUN) flow/placement.tcl)
	@cat $(REPORTS)/3_place_summary.txt

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	$(call logged,picture,env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -exit flow/picture.tcl)

floorplan-check: $(BUILD)/3_place.def
	$(call logged,floorplan_check,env DEF_FILE=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	@grep -E '^(PASS|FAIL)' $(LOGS)/floorplan_check.log

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# ----------------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below.
EQUIV_DIR      = $(realpath $(BUILD))/equivalence
comma         := ,
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))

equivalence: $(BUILD)/1_synth.v $(EQUIV_JOB)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs $(LOGS)
	@cp $(BUILD)/1_synth.v $(EQUIV_DIR)/inputs/netlist.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	$(call logged,equivalence_reference,$(EQUIV_REFERENCE) --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) \
	    $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) \
	    -o $(EQUIV_DIR)/inputs/reference.v --findings $(EQUIV_DIR)/inputs/findings.txt $(RTL_FILES))
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	$(call logged,equivalence,(cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml))

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)/*.digest $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/1_synth.v $(SYNTH_DIR) \
	       $(REPORTS) $(LOGS)
