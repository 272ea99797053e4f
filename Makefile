# ============================================================================
# Makefile : synthesis and layout flow of Morecambe-ICE
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tests/gates/gates.mk
include tests/census/census.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export TOP      := morecambe_ice
export LANES    ?=
export SDC_FILE := constraints/morecambe_ice.sdc

# Speed grade in MHz: 160, or 180 with the outline and pins of OUTLINE_DEF
export GRADE       ?= 160
export OUTLINE_DEF ?=
GRADE_DIGEST = GRADE=$(GRADE)$(if $(OUTLINE_DEF), outline $(firstword $(shell md5sum $(OUTLINE_DEF))))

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
export STDCELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIBS   := $(foreach m,$(SRAMS),$(PLATFORM)/lib/$(m)_fast_1p32V_m55C.lib)
export PLATFORM_RC      := $(PLATFORM)/setRC.tcl
export RCX_RULES        := $(PLATFORM)/IHP_rcx_patterns.rules
export STDCELL_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
export SRAM_GDS         := $(foreach m,$(SRAMS),$(PLATFORM)/gds/$(m).gds)
export LAYER_MAP        := $(PLATFORM)/sg13g2.map

KIT_FILES := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) \
             $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS) $(PLATFORM_RC)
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

# Patched sources and layout of the release 1.1 ECO
ECO_DIR    := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_BUILD  := $(ECO_DIR)/flow

# The routed 1.0 database that the ECO starts from, whatever BUILD holds
RELEASE_BUILD := build/flow

# Stage stamps hold the md5 sums of their inputs and are rewritten only when
# a sum changes, so a fresh checkout of unchanged files rebuilds nothing.
define write_digest
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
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

.PHONY: all synth floorplan scan power_grid place spares scan_chains cts global_route route final gds \
        picture floorplan-check equivalence lanes versions clean-flow views equivalence-routed equivalence-layout path-groups

all: gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_DIR     := $(BUILD)/1_synth
export SYNTH_NETLIST := $(BUILD)/1_synth.v

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.digest: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES) FORCE
	$(call write_digest,LANES=$(LANES) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) GRADE=$(GRADE))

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

# Options of the layout tool for the speed grade, if it has any
export LAYOUT_OPTIONS ?= $(LAYOUT_OPTIONS_$(GRADE))

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(KIT_FILES) $(LAYOUT_OPTIONS)

floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
power_grid: $(BUILD)/2_3_power_grid.odb

$(BUILD)/2_1_floorplan.digest: $(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/outline.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(LAYOUT_RUN) $(GRADE_DIGEST))

$(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_floorplan.def &: $(BUILD)/2_1_floorplan.digest
	$(call logged,2_1_floorplan,$(LAYOUT_RUN) flow/floorplan.tcl)

$(BUILD)/2_2_scan.digest: $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN) GRADE=$(GRADE))

$(BUILD)/2_2_scan.odb $(BUILD)/2_2_scan.def &: $(BUILD)/2_2_scan.digest
	$(call logged,2_2_scan,$(LAYOUT_RUN) flow/scan.tcl)

$(BUILD)/2_3_power_grid.digest: $(BUILD)/2_2_scan.odb $(FLOW_COMMON) flow/power_grid.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN) GRADE=$(GRADE))

$(BUILD)/2_3_power_grid.odb $(BUILD)/2_3_power_grid.def &: $(BUILD)/2_3_power_grid.digest
	$(call logged,2_3_power_grid,$(LAYOUT_RUN) flow/power_grid.tcl)

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb
scan_chains: $(BUILD)/3_2_scan_chains.odb
spares: $(BUILD)/3_1_spares.odb

# Release 1.4 adds its spare cells between global placement and the chains.
SPARE_CELLS  ?=
PLACED_STAGE := $(if $(SPARE_CELLS),3_1_spares,3_1_place_global)
export PLACED_STAGE

$(BUILD)/3_1_place_global.digest: $(BUILD)/2_3_power_grid.odb $(FLOW_COMMON) flow/placement.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(PLACE_RUN) GRADE=$(GRADE))

$(BUILD)/3_1_place_global.odb $(BUILD)/3_1_place_global.def &: $(BUILD)/3_1_place_global.digest
	$(call logged,3_1_place_global,$(PLACE_RUN) flow/placement.tcl)

$(BUILD)/3_1_spares.digest: $(BUILD)/3_1_place_global.odb $(FLOW_COMMON) flow/spares.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN) GRADE=$(GRADE))

$(BUILD)/3_1_spares.odb $(BUILD)/3_1_spares.def $(BUILD)/spares.txt &: $(BUILD)/3_1_spares.digest
	$(call logged,3_1_spares,$(LAYOUT_RUN) flow/spares.tcl)
	@cat $(REPORTS)/3_1_spares.txt

$(BUILD)/3_2_scan_chains.digest: $(BUILD)/$(PLACED_STAGE).odb $(FLOW_COMMON) flow/scan_chains.tcl FORCE
	$(call write_digest,$(LAYOUT_RUN) GRADE=$(GRADE))

$(BUILD)/3_2_scan_chains.odb $(BUILD)/3_2_scan_chains.def $(BUILD)/scan_chains.txt &: $(BUILD)/3_2_scan_chains.digest
	$(call logged,3_2_scan_chains,$(LAYOUT_RUN) flow/scan_chains.tcl)

$(BUILD)/3_place.digest: $(BUILD)/3_2_scan_chains.odb $(FLOW_COMMON) flow/place_repair.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(PLACE_RUN) GRADE=$(GRADE))

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/3_place.digest
	$(call logged,3_place,$(PLACE_RUN) flow/place_repair.tcl)
	@cat $(REPORTS)/3_place_summary.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.digest: $(BUILD)/3_place.odb $(FLOW_COMMON) flow/clock.tcl flow/clock_report.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(LAYOUT_RUN) GRADE=$(GRADE) $(CTS_TOOL_ARGS))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/4_cts.digest
	$(call logged,4_cts,$(LAYOUT_RUN) flow/clock.tcl)
	@cat $(REPORTS)/4_cts_summary.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_global_route.digest: $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/clock_report.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(ROUTE_RUN) GRADE=$(GRADE))

$(BUILD)/5_1_global_route.odb $(BUILD)/5_1_global_route.def &: $(BUILD)/5_1_global_route.digest
	$(call logged,5_1_global_route,$(ROUTE_RUN) flow/global_route.tcl)
	@cat $(REPORTS)/5_1_global_route_summary.txt

$(BUILD)/5_2_route.digest: $(BUILD)/5_1_global_route.odb $(FLOW_COMMON) flow/route.tcl flow/clock_report.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(ROUTE_RUN) GRADE=$(GRADE))

$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def $(BUILD)/5_2_route.spef &: $(BUILD)/5_2_route.digest
	$(call logged,5_2_route,$(ROUTE_RUN) flow/route.tcl)
	@cat $(REPORTS)/5_2_route_summary.txt

# ----------------------------------------------------------------------------
# ECO and GDS
# ----------------------------------------------------------------------------

final: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.digest: $(BUILD)/5_2_route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_report.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(ROUTE_RUN) GRADE=$(GRADE))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/6_final.digest
	$(call logged,6_final,$(ROUTE_RUN) flow/eco.tcl)
	@cat $(REPORTS)/6_final_summary.txt

# The GDS merge runs in KLayout from the kit's own files, which stay in place.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py $(KIT_FILES) $(STDCELL_GDS) $(SRAM_GDS)
	$(call logged,6_gds,klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP))

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	$(call logged,picture,env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -exit flow/picture.tcl)

# README picture of the latest routed release (macros, density, pins),
# committed with this rule as its generator
readme-picture: $(ECO_BUILD)/6_final.def flow/picture.py
	$(call logged,readme_picture,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout.png -rd width=1500)

# Worst slack by path group at a saved stage, read only
PATH_STAGE ?= 3_place

path-groups:
	$(call logged,path_groups_$(PATH_STAGE),env STAGE=$(PATH_STAGE) REPORT_FILE=$(REPORTS)/$(PATH_STAGE)_path_groups.txt \
	    $(LAYOUT_RUN) scripts/path_groups.tcl)
	@cat $(REPORTS)/$(PATH_STAGE)_path_groups.txt

# The same picture of the 180 MHz grade's layout
readme-picture-grade: build/grade180/flow/6_final.def flow/picture.py
	$(call logged,readme_picture_grade,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_180.png -rd width=1500)

# The same picture of release 1.3
readme-picture-lp: build/lp/flow/6_final.def flow/picture.py
	$(call logged,readme_picture_lp,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_lp.png -rd width=1500)

# The same picture of release 1.4, the newest 160 MHz release
readme-picture-metal: build/metal/flow/6_final.def build/metal/flow/6_2_plan.txt flow/picture.py
	$(call logged,readme_picture_metal,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_metal.png \
	    -rd width=1500 -rd highlight=build/metal/flow/6_2_plan.txt)

readme-picture-spare: build/spare/flow/6_final.def flow/picture.py
	$(call logged,readme_picture_spare,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_spare.png -rd width=1500)

readme-picture-order: build/order/flow/6_final.def flow/picture.py
	$(call logged,readme_picture_order,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_order.png -rd width=1500)

readme-picture-order180: build/order180/flow/6_final.def flow/picture.py
	$(call logged,readme_picture_order180,klayout -zz -r flow/picture.py -rd def_file=$< -rd image_file=doc/layout_order180.png -rd width=1500)

FLOORPLAN_DEF ?= $(BUILD)/3_place.def
FLOORPLAN_ENV ?=

floorplan-check: $(FLOORPLAN_DEF)
	$(call logged,floorplan_check,env DEF_FILE=$< $(FLOORPLAN_ENV) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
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
	$(call logged,equivalence_reference,$(call EQUIV_REFERENCE,$(TOP),$(if $(LANES),LANES=$(LANES)), \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(EQUIV_DIR)/inputs/reference.v, \
	    $(EQUIV_DIR)/inputs/findings.txt,$(RTL_FILES)))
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
	       $(BUILD)/6_final.* $(BUILD)/scan_chains.txt $(REPORTS) $(LOGS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are those of the latest release, 1.1, written from the ECO's
# database and tested with its patched bench.
VIEW_FLOW    := $(ECO_BUILD)
VIEW_DESIGN  := $(ECO_SOURCE)/design.json
VIEWS        := build/views
VIEWS_WORK   := build/views_work
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

VIEW_LIBERTY_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
VIEW_LIBERTY_typ  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach m,$(SRAMS),$(PLATFORM)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBERTY_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)

VIEW_SDC_FILES    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_TIMING_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_POWER_FILES  := $(VIEWS)/$(TOP)_power_full_load.rpt $(VIEWS)/$(TOP)_power_idle.rpt
VIEW_FILES        := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
                     $(VIEW_SDC_FILES) $(VIEW_TIMING_FILES) $(VIEW_POWER_FILES)

views: $(VIEW_FILES) scripts/check_views.tcl
	$(call logged,views_check,env VIEWS_DIR=$(VIEWS) VIEW_MODES='$(VIEW_MODES)' VIEW_CORNERS='$(VIEW_CORNERS)' \
	    VIEW_CELL_LIBERTY=$(STDCELL_SLOW_LIB) openroad -no_init -no_splash -exit scripts/check_views.tcl)
	@grep -E '^(PASS|FAIL)' $(VIEWS_WORK)/logs/views_check.log

$(VIEWS)/$(TOP).gds: $(VIEW_FLOW)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The extraction rules hold one process corner, so one SPEF serves all views.
$(VIEWS)/$(TOP).spef: $(VIEW_FLOW)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(VIEW_FLOW)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call logged,views,env FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) $(LAYOUT_RUN) flow/views.tcl)

# One SDC a mode, written from the routed layout with every value resolved
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_FLOW)/6_final.odb $(VIEW_FLOW)/6_final.spef $(SDC_FILE) flow/views_sdc.tcl
	@mkdir -p $(@D)
	$(call logged,views_sdc_$*,env FLOW_DIR=$(VIEW_FLOW) VIEW_MODE=$* VIEW_SDC=$@ VIEW_LIBERTY_slow='$(VIEW_LIBERTY_slow)' \
	    VIEW_LIBERTY_typ='$(VIEW_LIBERTY_typ)' VIEW_LIBERTY_fast='$(VIEW_LIBERTY_fast)' \
	    $(LAYOUT_RUN) flow/views_sdc.tcl)

# The timing views model func and leave out the input drivers, which the
# chip's own constraints give. Each corner is written in a session of its
# own, because with several corners loaded the fast view takes the slow
# clock-to-output.
$(VIEWS_WORK)/timing_view.sdc: $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEW_FLOW)/6_final.odb $(VIEWS)/$(TOP).spef $(VIEWS_WORK)/timing_view.sdc flow/timing_view.tcl
	@mkdir -p $(@D)
	$(call logged,timing_view_$*,env FLOW_DIR=$(VIEW_FLOW) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* VIEW_LIBERTY='$(VIEW_LIBERTY_$*)' \
	    VIEW_SDC=$(VIEWS_WORK)/timing_view.sdc VIEW_SPEF=$(VIEWS)/$(TOP).spef $(LAYOUT_RUN) flow/timing_view.tcl)

# Power of the sustained workload on the routed netlist, in the windows
# that the idle-power check takes
VIEW_POWER       := $(VIEWS_WORK)/power
VIEW_BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("$(VIEW_DESIGN)"))["bench"]["top"])' 2>/dev/null)
VIEW_BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(VIEW_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
VIEW_PERIOD       = $(shell python3 -c 'import json; print(json.load(open("$(VIEW_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
VIEW_POWER_SCOPE := $(VIEW_BENCH_TOP).dut
VIEW_CELL_MODELS := $(VIEWS_WORK)/cells/cells.v
VIEW_GATE_MODELS := $(VIEW_CELL_MODELS) tb/cells/sg13g2_slgcp_1.v \
                    $(foreach m,core_behavioral 256x64_c2 64x64_c2,\
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_bm_bist.v)
VIEW_POWER_TABLES := $(foreach window,busy idle,$(foreach corner,typ slow,$(VIEW_POWER)/$(window)_$(corner).tsv))

$(VIEW_CELL_MODELS): $(STDCELL_SLOW_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(VIEW_POWER)/windows.txt: $(VIEWS)/$(TOP).v $(VIEW_GATE_MODELS) $(VIEW_BENCH_FILES) scripts/check_idle_power.py
	@mkdir -p $(@D)
	@printf '%s\n' $(VIEW_GATE_MODELS) $(VIEWS)/$(TOP).v $(VIEW_BENCH_FILES) > $(VIEW_POWER)/workload.f
	@echo "workload run on $(VIEWS)/$(TOP).v > $(VIEW_POWER)/workload.log"
	@$(call SIMULATE_NETLIST,$(VIEW_POWER)/workload.f,$(VIEW_BENCH_TOP),1) +test=workload +period_ns=$(VIEW_PERIOD) \
	    > $(VIEW_POWER)/workload.log 2>&1 || { tail -n 5 $(VIEW_POWER)/workload.log; exit 1; }
	@python3 scripts/check_idle_power.py windows $(VIEW_POWER)/workload.log > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# The activity run stops at the window's end with a nonzero status.
$(VIEW_POWER)/%.saif: $(VIEW_POWER)/windows.txt
	@read busy_from busy_to idle_from idle_to < $<; \
	if [ $* = busy ]; then from=$$busy_from; to=$$busy_to; else from=$$idle_from; to=$$idle_to; fi; \
	echo "activity $* $$from to $$to ps > $@"; \
	$(call SIMULATE_ACTIVITY,$(VIEW_POWER)/workload.f,$(VIEW_BENCH_TOP),1,$@,$(VIEW_POWER_SCOPE),$$from,$$to) \
	    +test=workload +period_ns=$(VIEW_PERIOD) > $(VIEW_POWER)/$*.log 2>&1 || true
	@test -s $@ || { echo "no activity for the $* window, see $(VIEW_POWER)/$*.log"; exit 1; }

# $(call view_power,WINDOW,CORNER)
view_power = echo "power $(1) $(2) > $(VIEW_POWER)/$(1)_$(2).rpt"; \
             env DEF_FILE=$(VIEW_FLOW)/6_final.def SPEF_FILE=$(VIEW_FLOW)/6_final.spef LIBERTY_FILES='$(VIEW_LIBERTY_$(2))' \
                 SAIF_FILE=$(VIEW_POWER)/$(1).saif SAIF_SCOPE=$(subst .,/,$(VIEW_POWER_SCOPE)) \
                 INSTANCE_FILE=$(VIEW_POWER)/$(1)_$(2).tsv $(LAYOUT_RUN) scripts/power_instances.tcl \
                 > $(VIEW_POWER)/$(1)_$(2).rpt 2>&1 || { tail -n 5 $(VIEW_POWER)/$(1)_$(2).rpt; exit 1; }

VIEW_POWER_INPUTS := $(VIEW_FLOW)/6_final.def $(VIEW_FLOW)/6_final.spef $(SDC_FILE) scripts/window_power.tcl \
                     scripts/power_instances.tcl

$(VIEW_POWER)/busy_%.tsv $(VIEW_POWER)/busy_%.rpt: $(VIEW_POWER)/busy.saif $(VIEW_POWER_INPUTS)
	@$(call view_power,busy,$*)

$(VIEW_POWER)/idle_%.tsv $(VIEW_POWER)/idle_%.rpt: $(VIEW_POWER)/idle.saif $(VIEW_POWER_INPUTS)
	@$(call view_power,idle,$*)

$(VIEW_POWER_FILES) &: $(VIEW_POWER_TABLES) $(VIEW_FLOW)/6_final.odb scripts/power_views.py scripts/check_idle_power.py
	@mkdir -p $(VIEWS)
	python3 scripts/power_views.py $(VIEW_POWER) --views $(VIEWS) --top $(TOP) --netlist $(VIEWS)/$(TOP).v \
	    --database $(VIEW_FLOW)/6_final.odb --spef $(VIEW_FLOW)/6_final.spef --period $(VIEW_PERIOD) \
	    --commit $$(git rev-parse --short HEAD)

# The views keep their logs beside their scratch files.
$(VIEW_FILES) $(VIEWS_WORK)/timing_view.sdc views: private LOGS := $(VIEWS_WORK)/logs

# Equivalence of the routed netlist, with scan held off
EQUIV_ROUTED_DIR = $(realpath $(BUILD))/equivalence_routed
SCAN_OUTPUTS    := scan_out

equivalence-routed: $(BUILD)/6_final.odb $(EQUIV_ROUTED_JOB) flow/equivalence_netlist.tcl
	@rm -rf $(EQUIV_ROUTED_DIR) && mkdir -p $(EQUIV_ROUTED_DIR)/inputs $(LOGS)
	$(call logged,equivalence_routed_netlist,env NETLIST_FILE=$(EQUIV_ROUTED_DIR)/inputs/netlist.v \
	    REMOVED_PORTS='$(SCAN_OUTPUTS)' $(LAYOUT_RUN) flow/equivalence_netlist.tcl)
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_ROUTED_DIR)/inputs/hints
	$(call logged,equivalence_routed_reference,$(call EQUIV_REFERENCE,$(TOP),$(if $(LANES),LANES=$(LANES)), \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(EQUIV_ROUTED_DIR)/inputs/reference.v, \
	    $(EQUIV_ROUTED_DIR)/inputs/findings.txt,$(RTL_FILES),$(SCAN_OUTPUTS)))
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_ROUTED_JOB) > $(EQUIV_ROUTED_DIR)/job.yaml
	$(call logged,equivalence_routed,(cd $(EQUIV_ROUTED_DIR) && $(EQUIV_RUN) job.yaml))

# The routed netlist against the synthesized one, the second step of a
# two-step proof with the equivalence target above. The scan outputs are
# taken off both, and the synthesized netlist keeps them as wires.
EQUIV_LAYOUT_DIR = $(realpath $(BUILD))/equivalence_layout

equivalence-layout: $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(EQUIV_LAYOUT_JOB) flow/equivalence_netlist.tcl
	@rm -rf $(EQUIV_LAYOUT_DIR) && mkdir -p $(EQUIV_LAYOUT_DIR)/inputs $(LOGS)
	$(call logged,equivalence_layout_netlist,env NETLIST_FILE=$(EQUIV_LAYOUT_DIR)/inputs/netlist.v \
	    REMOVED_PORTS='$(SCAN_OUTPUTS)' $(LAYOUT_RUN) flow/equivalence_netlist.tcl)
	@sed -e '/^module $(TOP)(/,/);/s/, *$(SCAN_OUTPUTS));/);/' \
	     -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}$(SCAN_OUTPUTS);/\1wire \2$(SCAN_OUTPUTS);/' \
	     $(BUILD)/1_synth.v > $(EQUIV_LAYOUT_DIR)/inputs/golden.v
	@if grep -qE '^ *output .*$(SCAN_OUTPUTS);|, *$(SCAN_OUTPUTS)\);' $(EQUIV_LAYOUT_DIR)/inputs/golden.v; then \
	    echo "FAIL $(SCAN_OUTPUTS) is still a port of the synthesized netlist"; exit 1; fi
	@: > $(EQUIV_LAYOUT_DIR)/inputs/empty.boxes
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_LAYOUT_JOB) > $(EQUIV_LAYOUT_DIR)/job.yaml
	$(call logged,equivalence_layout,(cd $(EQUIV_LAYOUT_DIR) && $(EQUIV_RUN) job.yaml))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

MEASURE ?= build/measure

.PHONY: newton-bound four-state random-start layout-netlist four-state-netlist clock-insertion idle-power \
        scan-shift

# Newton iteration interval with every search at eight updates
NEWTON_LIMIT    ?= 40
NEWTON_PLUSARGS ?=
NEWTON_LIST     ?= tests/newton_bound/newton_bound_tb.f

newton-bound:
	@mkdir -p $(MEASURE)
	@echo "newton bound > $(MEASURE)/newton_bound.log"
	@status=0; $(call SIMULATE,$(NEWTON_LIST),newton_bound_tb,1) $(NEWTON_PLUSARGS) \
	    > $(MEASURE)/newton_bound.log 2>&1 || status=$$?; \
	python3 scripts/check_newton_bound.py $(MEASURE)/newton_bound.log --status $$status --limit $(NEWTON_LIMIT)

# Outputs known after a minimum reset from an unknown state
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_LIST     ?= tests/four_state/four_state_tb.f

four-state:
	@mkdir -p $(MEASURE)
	@echo "four-state reset > $(MEASURE)/four_state.log"
	@status=0; $(call SIMULATE,$(FOUR_STATE_LIST),four_state_tb,1) $(FOUR_STATE_PLUSARGS) \
	    > $(MEASURE)/four_state.log 2>&1 || status=$$?; \
	python3 scripts/check_four_state.py $(MEASURE)/four_state.log --status $$status

# The same bench and the top-level testbench from random two-state starts
RANDOM_SEEDS ?= 1 2 3
RANDOM_RUNS  ?= test=reset test=workload

random-start:
	@mkdir -p $(MEASURE)/random
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    log=$(MEASURE)/random/four_state_$$seed.log; \
	    status=0; $(call SIMULATE_RANDOM_START,tests/four_state/four_state_tb.f,four_state_tb,$$seed,$(TOP)) \
	        > $$log 2>&1 || status=$$?; \
	    echo "four-state bench, random start $$seed"; \
	    python3 scripts/check_four_state.py $$log --status $$status || failed=1; \
	    for run in $(RANDOM_RUNS); do \
	        log=$(MEASURE)/random/$${run#test=}_$$seed.log; \
	        status=0; $(call SIMULATE_RANDOM_START,tb/morecambe_ice_tb.f,morecambe_ice_tb,$$seed,$(TOP)) \
	            +$$run > $$log 2>&1 || status=$$?; \
	        if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            echo "PASS testbench +$$run, random start $$seed"; \
	        else \
	            echo "FAIL testbench +$$run, random start $$seed (status $$status, $$log)"; failed=1; \
	        fi; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# The latest layout database, its netlist and, for the final one, its SPEF.
# These checks read the flow's results but never build them, so a check
# never starts a layout run.
LAYOUT_DEF  ?= $(firstword $(wildcard $(BUILD)/6_final.def $(BUILD)/5_2_route.def $(BUILD)/4_cts.def \
                                      $(BUILD)/3_place.def) $(BUILD)/3_place.def)
LAYOUT_SPEF ?= $(if $(findstring 6_final,$(LAYOUT_DEF)),$(wildcard $(BUILD)/6_final.spef))
NETLIST     := $(MEASURE)/netlist.v

# The layout is copied first, because the flow may rewrite it while the
# simulations run, and the power analysis must read the simulated netlist.
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
LAYOUT_COPY := $(MEASURE)/layout.def
SPEF_COPY   := $(if $(LAYOUT_SPEF),$(MEASURE)/layout.spef)

layout-netlist:
	@mkdir -p $(MEASURE)
	@test -f $(LAYOUT_DEF) || { echo "FAIL no layout database $(LAYOUT_DEF)"; exit 1; }
	@cp $(LAYOUT_DEF) $(LAYOUT_COPY)
	@rm -f $(MEASURE)/layout.spef
	@$(if $(LAYOUT_SPEF),cp $(LAYOUT_SPEF) $(SPEF_COPY))
	@rm -f $(MEASURE)/scan_chains.txt
	@if [ -f $(SCAN_CHAINS) ]; then cp $(SCAN_CHAINS) $(MEASURE)/scan_chains.txt; fi
	@echo "netlist of $(LAYOUT_DEF) > $(MEASURE)/netlist.log"
	@env DEF_FILE=$(LAYOUT_COPY) NETLIST_FILE=$(NETLIST) $(LAYOUT_RUN) scripts/write_netlist.tcl \
	    > $(MEASURE)/netlist.log 2>&1 || { tail -n 5 $(MEASURE)/netlist.log; exit 1; }

# Gate-level models: cells from the slow Liberty, the clock gate that
# Liberty leaves out, and the kit's SRAM models
CELL_MODELS := $(MEASURE)/cells/cells.v
SRAM_MODELS := $(foreach m,core_behavioral 256x64_c2 64x64_c2,\
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(m)_bm_bist.v)
GATE_MODELS := $(CELL_MODELS) tb/cells/sg13g2_slgcp_1.v $(SRAM_MODELS)

$(CELL_MODELS): $(STDCELL_SLOW_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Clock insertion delay to every sink
INSERTION_LIMIT_NS ?= 3.0

clock-insertion:
	@mkdir -p $(MEASURE)
	@test -f $(LAYOUT_DEF) || { echo "FAIL no layout database $(LAYOUT_DEF)"; exit 1; }
	@echo "clock insertion on $(LAYOUT_DEF) > $(MEASURE)/clock_insertion.log"
	@status=0; env DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) \
	    SINKS_FILE=$(MEASURE)/clock_sinks.txt $(LAYOUT_RUN) scripts/clock_insertion.tcl \
	    > $(MEASURE)/clock_insertion.log 2>&1 || status=$$?; \
	grep -E '^(INSERTION|FIGURE|PASS|FAIL)' $(MEASURE)/clock_insertion.log || tail -n 5 $(MEASURE)/clock_insertion.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS clock_insertion_ns' $(MEASURE)/clock_insertion.log; then \
	    echo "FAIL clock-insertion (status $$status)"; exit 1; \
	fi

# The four-state reset check on the layout's netlist, where no RTL
# condition can hide an unknown
four-state-netlist: layout-netlist $(GATE_MODELS)
	@printf '%s\n' $(GATE_MODELS) $(NETLIST) tests/four_state/four_state_tb.sv > $(MEASURE)/four_state_netlist.f
	@echo "four-state reset on the netlist of $(LAYOUT_DEF) > $(MEASURE)/four_state_netlist.log"
	@status=0; $(call SIMULATE_NETLIST,$(MEASURE)/four_state_netlist.f,four_state_tb,1) $(FOUR_STATE_PLUSARGS) \
	    > $(MEASURE)/four_state_netlist.log 2>&1 || status=$$?; \
	python3 scripts/check_four_state.py $(MEASURE)/four_state_netlist.log --status $$status

# Shift through every chain at 40 ns
SCAN_DIR := $(MEASURE)/scan

scan-shift: layout-netlist $(GATE_MODELS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift on $(LAYOUT_DEF) > $(SCAN_DIR)/scan_shift.log"
	@lengths=$$(python3 scripts/check_scan_shift.py lengths $(MEASURE)/scan_chains.txt $(NETLIST)) || { echo "$$lengths"; exit 1; }; \
	printf '%s\n' $(GATE_MODELS) $(NETLIST) tests/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/scan_shift.f; \
	status=0; $(call SIMULATE_NETLIST,$(SCAN_DIR)/scan_shift.f,scan_shift_tb,1) $$lengths \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 || status=$$?; \
	python3 scripts/check_scan_shift.py report $(SCAN_DIR)/scan_shift.log --status $$status

# Idle against workload power, from the workload run on the layout's netlist
POWER_DIR      := $(MEASURE)/power
POWER_SCOPE    := morecambe_ice_tb.dut
POWER_LIB_DIR  := $(PLATFORM)/lib
POWER_LIBS_typ := $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(SRAMS),$(POWER_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
POWER_LIBS_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
DESIGN_JSON    ?= design.json
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

# Power goals of a release, as options of the check
IDLE_POWER_GOALS ?=

idle-power: layout-netlist $(GATE_MODELS)
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(GATE_MODELS) $(NETLIST) $(BENCH_FILES) > $(POWER_DIR)/workload.f
	@echo "workload run on the netlist of $(LAYOUT_DEF) > $(POWER_DIR)/workload.log"
	@test -n "$(BENCH_PERIOD)" || { echo "FAIL no clock period in $(DESIGN_JSON)"; exit 1; }
	@status=0; $(call SIMULATE_NETLIST,$(POWER_DIR)/workload.f,morecambe_ice_tb,1) +test=workload \
	    +period_ns=$(BENCH_PERIOD) > $(POWER_DIR)/workload.log 2>&1 || status=$$?; \
	python3 scripts/check_idle_power.py windows $(POWER_DIR)/workload.log > $(POWER_DIR)/windows.txt || \
	    { cat $(POWER_DIR)/windows.txt; exit 1; }; \
	read busy_from busy_to idle_from idle_to < $(POWER_DIR)/windows.txt; \
	rm -f $(POWER_DIR)/*.saif; \
	for window in busy idle; do \
	    if [ $$window = busy ]; then from=$$busy_from; to=$$busy_to; else from=$$idle_from; to=$$idle_to; fi; \
	    echo "activity $$window $$from to $$to ps > $(POWER_DIR)/$$window.saif"; \
	    $(call SIMULATE_ACTIVITY,$(POWER_DIR)/workload.f,morecambe_ice_tb,1,$(POWER_DIR)/$$window.saif,$(POWER_SCOPE),$$from,$$to) \
	        +test=workload +period_ns=$(BENCH_PERIOD) > $(POWER_DIR)/$$window.log 2>&1 || true; \
	    for corner in typ slow; do \
	        if [ $$corner = typ ]; then libs="$(POWER_LIBS_typ)"; else libs="$(POWER_LIBS_slow)"; fi; \
	        env DEF_FILE=$(LAYOUT_COPY) SPEF_FILE=$(SPEF_COPY) LIBERTY_FILES="$$libs" \
	            SAIF_FILE=$(POWER_DIR)/$$window.saif SAIF_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	            $(LAYOUT_RUN) scripts/window_power.tcl > $(POWER_DIR)/$${window}_$$corner.rpt 2>&1 || \
	            { tail -n 5 $(POWER_DIR)/$${window}_$$corner.rpt; exit 1; }; \
	    done; \
	done; \
	python3 scripts/check_idle_power.py report $(POWER_DIR) --workload-status $$status --layout $(LAYOUT_DEF) \
	    $(IDLE_POWER_GOALS)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The register file test is of the 1.5 sources (metal-unit-tests).
METAL_UNIT_TESTS := ice_register_file_tb
UNIT_TESTS := $(filter-out $(METAL_UNIT_TESTS),$(basename $(notdir $(wildcard tests/units/*_tb.f))))
TEST_LOGS  := build/tests

model-test:
	@mkdir -p $(TEST_LOGS)
	$(call SIMULATE,tests/model/model_tb.f,model_tb,1) > $(TEST_LOGS)/model_tb.log 2>&1 || { tail -20 $(TEST_LOGS)/model_tb.log; exit 1; }
	@tail -1 $(TEST_LOGS)/model_tb.log

unit-tests:
	@mkdir -p $(TEST_LOGS)
	@for test in $(UNIT_TESTS); do \
	    echo "unit test $$test"; \
	    $(call SIMULATE,tests/units/$$test.f,$$test,1) > $(TEST_LOGS)/$$test.log 2>&1 || { tail -20 $(TEST_LOGS)/$$test.log; exit 1; }; \
	    tail -1 $(TEST_LOGS)/$$test.log; \
	done

# ----------------------------------------------------------------------------
# Internal contracts
# ----------------------------------------------------------------------------

# The contract bench on a copy of the RTL, with CONTRACTS_PATCH applied when
# it is given, from an unknown start (0) and from random two-state starts
CONTRACTS_DIR   := build/contracts/run
CONTRACTS_RUNS  ?= gain frames
CONTRACTS_SEEDS ?= 1 2
CONTRACTS_PATCH ?=

.PHONY: contracts

contracts:
	@rm -rf $(CONTRACTS_DIR) && mkdir -p $(CONTRACTS_DIR)
	@cp -r rtl $(CONTRACTS_DIR)/rtl
	@$(if $(CONTRACTS_PATCH),patch -s -p1 -d $(CONTRACTS_DIR) < $(CONTRACTS_PATCH))
	@sed 's|^rtl/|$(CONTRACTS_DIR)/rtl/|' tests/contracts/contracts_tb.f > $(CONTRACTS_DIR)/contracts_tb.f
	@failed=0; \
	for run in $(CONTRACTS_RUNS); do \
	    for seed in 0 $(CONTRACTS_SEEDS); do \
	        log=$(CONTRACTS_DIR)/$${run}_$$seed.log; \
	        status=0; \
	        if [ $$seed -eq 0 ]; then \
	            $(call SIMULATE,$(CONTRACTS_DIR)/contracts_tb.f,contracts_tb,1) +test=$$run \
	                > $$log 2>&1 || status=$$?; \
	        else \
	            $(call SIMULATE_RANDOM_START,$(CONTRACTS_DIR)/contracts_tb.f,contracts_tb,$$seed,$(TOP)) \
	                +test=$$run +seed=$$seed > $$log 2>&1 || status=$$?; \
	        fi; \
	        if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	            echo "PASS contracts +test=$$run, start $$seed"; \
	        else \
	            echo "FAIL contracts +test=$$run, start $$seed (status $$status, $$log)"; \
	            grep -m 2 -E '^ERROR|BENCH FAIL' $$log || tail -n 3 $$log; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# Reasons for two surviving mutants: the last-term flag proof passes with 7
# and 6 reset edges and must fail with 5, and the weight enumeration passes
# on the kept bits and must fail when bit 15 is inverted instead.
PROOF_DIR := build/contracts/proof

.PHONY: survivor-proofs

survivor-proofs:
	@mkdir -p $(PROOF_DIR)
	@failed=0; \
	python3 tests/contracts/value_weight_enumeration.py > $(PROOF_DIR)/enumeration.log 2>&1 \
	    && echo "PASS weight enumeration, bits 32:15" || { echo "FAIL weight enumeration"; failed=1; }; \
	python3 tests/contracts/value_weight_enumeration.py --bit 15 > $(PROOF_DIR)/enumeration_bit15.log 2>&1 \
	    && { echo "FAIL weight enumeration passed with bit 15 inverted"; failed=1; } \
	    || echo "PASS weight enumeration fails with bit 15 inverted"; \
	for task in prove exact short; do \
	    status=0; \
	    (cd tests/contracts && sby -f -d ../../$(PROOF_DIR)/$$task accumulation_final_proof.sby $$task) \
	        > $(PROOF_DIR)/$$task.log 2>&1 || status=$$?; \
	    result=$$(grep -o 'DONE (PASS\|DONE (FAIL' $(PROOF_DIR)/$$task.log | tail -n 1); \
	    if [ $$task = short ]; then want="DONE (FAIL"; else want="DONE (PASS"; fi; \
	    if [ "$$result" = "$$want" ]; then echo "PASS last-term proof $$task: $${result#DONE (}"; \
	    else echo "FAIL last-term proof $$task: '$${result:-no result}' (status $$status)"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/morecambe_ice.toml
SIGNOFF_OUT    := build/signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Routed layout: legality, supplies, routing, antennas and timing
signoff-layout: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/layout

# Every check, on the full rebuild; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-all: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice

OWN_CHECKS := floorplan-check newton-bound four-state clock-insertion scan-shift idle-power

# Own checks of one layout in turn. Every check runs whatever the others
# give, and any failure fails the target.
run_checks = failed=0; for check in $(1); do \
                 echo "=== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
             done; \
             echo "$$failed of $(words $(1)) own checks failed"; [ $$failed -eq 0 ]

.PHONY: own-checks eco-own-checks grade-own-checks signoff signoff-function signoff-layout signoff-all \
        signoff-release signoff-early readme-picture readme-picture-grade readme-picture-lp readme-picture-spare \
        readme-picture-metal model-test unit-tests ci

own-checks:
	@$(call run_checks,$(OWN_CHECKS))

eco-own-checks:
	@$(call run_checks,$(ECO_OWN_CHECKS))

grade-own-checks:
	@$(call run_checks,$(GRADE_OWN_CHECKS))

# Every released layout is rebuilt and held to its recorded sums, and each
# gets its own checks. Whole sign-off runs go to the newest release of each
# product, the 160 MHz block (1.4.1) and the 180 MHz grade (1.2.1). A
# release that a later one replaces keeps the sign-off of its own release
# runs, and its whole run stays a target of its own. The steps go side by side as
# signoff/steps orders them, one whole run at a time within SIGNOFF_CORES.
SIGNOFF_CORES ?= 18

# A whole run of the grade took about three hours, most of it in one DRC deck.
SIGNOFF_TIMEOUT_S ?= 14400

signoff:
	$(MAKE) --no-print-directory gds eco-layout grade-gds eco-lists grade-description lp-gds lp-lists spare-gds \
	    order-gds order-lists order180-gds order180-lists
	python3 scripts/ci_run.py --steps signoff/steps --cores $(SIGNOFF_CORES) --log-dir $(SIGNOFF_OUT)/steps \
	    --timeout-s $(SIGNOFF_TIMEOUT_S)

# Released layouts against the sums recorded at their release
RELEASE_DIGESTS := signoff/release_digests.txt

.PHONY: release-digests

release-digests:
	python3 scripts/check_release_digests.py $(RELEASE_DIGESTS)

# The release bars, with nothing open
signoff-release: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/early

# Router markers, unrouted nets and slack of a routed layout, from the final
# summary of its flow. A miss passes only where signoff/pending lists the key
# ROUTED_NAME-routing.
ROUTED_NAME ?= layout

.PHONY: routed-check eco-routed-check order-routed-check order180-routed-check spare-routed-check \
        grade-routed-check lp-routed-check metal-routed-check

routed-check:
	python3 scripts/check_routed_layout.py --summary $(BUILD)/reports/6_final_summary.txt --name $(ROUTED_NAME) \
	    --pending signoff/pending

eco-routed-check order-routed-check order180-routed-check spare-routed-check grade-routed-check lp-routed-check \
metal-routed-check: %-routed-check:
	python3 scripts/check_routed_layout.py --summary $(ROUTED_BUILD_$*)/reports/6_final_summary.txt --name $* \
	    --pending signoff/pending

ROUTED_BUILD_eco      = $(ECO_BUILD)
ROUTED_BUILD_grade    = $(GRADE_BUILD)
ROUTED_BUILD_lp       = $(LP_BUILD)
ROUTED_BUILD_spare    = $(SPARE_BUILD)
ROUTED_BUILD_metal    = $(METAL_BUILD)
ROUTED_BUILD_order    = $(ORDER_BUILD)
ROUTED_BUILD_order180 = $(ORDER180_BUILD)

# ----------------------------------------------------------------------------
# Sign-off and own checks of the release 1.1 ECO
# ----------------------------------------------------------------------------

ECO_SIGNOFF_CONFIG := signoff/morecambe_ice_eco.toml
ECO_LISTS          := $(ECO_DIR)/lists

# The own checks read the ECO layout, the patched sources and their bench.
ECO_CHECK_VARS = MEASURE=build/eco/measure LAYOUT_DEF=$(ECO_BUILD)/6_final.def \
                 LAYOUT_SPEF=$(ECO_BUILD)/6_final.spef SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
                 FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def DESIGN_JSON=$(ECO_SOURCE)/design.json \
                 NEWTON_LIST=$(ECO_LISTS)/newton_bound_tb.f FOUR_STATE_LIST=$(ECO_LISTS)/four_state_tb.f \
                 FLOORPLAN_ENV='ROUTED_LAYOUT=1 ECO_SCAN_FLOPS=$(ECO_SCAN_FLOPS)' LOGS=build/eco/measure/logs

# Registers that the ECO adds, from its cone report
ECO_SCAN_FLOPS = $(shell awk '$$1 == "new_registers" {print $$2}' $(ECO_BUILD)/reports/eco_cones.txt 2>/dev/null)

$(ECO_LISTS)/%.f: tests/*/%.f $(ECO_SOURCE)/design.json
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(filter %/$*.f,$^) > $@

.PHONY: eco-lists signoff-function-eco signoff-layout-eco signoff-all-eco signoff-release-eco

eco-lists: $(ECO_LISTS)/newton_bound_tb.f $(ECO_LISTS)/four_state_tb.f

# $(call eco_check,CHECK) runs an own check on the ECO
eco_check = $(MAKE) --no-print-directory $(1) $(ECO_CHECK_VARS)

ECO_OWN_CHECKS := $(addprefix eco-,$(OWN_CHECKS))

.PHONY: $(ECO_OWN_CHECKS)

$(ECO_OWN_CHECKS): eco-%: eco-lists
	@$(call eco_check,$*)

# Equivalence of the ECO's routed netlist with the patched RTL, with scan
# held off. The netlist holds cones of both syntheses, so both hint sets go
# in.
EQUIV_ECO_DIR = $(realpath $(ECO_DIR))/equivalence

.PHONY: equivalence-eco

equivalence-eco: $(ECO_BUILD)/6_final.odb $(EQUIV_ECO_JOB) flow/equivalence_netlist.tcl
	@rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/inputs $(ECO_BUILD)/logs
	$(call logged,equivalence_eco_netlist,env FLOW_DIR=$(ECO_BUILD) NETLIST_FILE=$(EQUIV_ECO_DIR)/inputs/netlist.v \
	    REMOVED_PORTS='$(SCAN_OUTPUTS)' $(LAYOUT_RUN) flow/equivalence_netlist.tcl)
	@cp -r $(RELEASE_BUILD)/1_synth/hints $(EQUIV_ECO_DIR)/inputs/hints
	@cp -r $(ECO_BUILD)/1_synth/hints $(EQUIV_ECO_DIR)/inputs/hints_eco
	$(call logged,equivalence_eco_reference,$(call EQUIV_REFERENCE,$(TOP),$(if $(LANES),LANES=$(LANES)), \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(EQUIV_ECO_DIR)/inputs/reference.v, \
	    $(EQUIV_ECO_DIR)/inputs/findings.txt,$(ECO_RTL_FILES),$(SCAN_OUTPUTS)))
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_ECO_JOB) > $(EQUIV_ECO_DIR)/job.yaml
	$(call logged,equivalence_eco,(cd $(EQUIV_ECO_DIR) && $(EQUIV_RUN) job.yaml))

equivalence-eco: private LOGS := $(ECO_BUILD)/logs

signoff-function-eco: $(ECO_SOURCE)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_function

signoff-layout-eco: $(ECO_BUILD)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/eco_layout

signoff-all-eco: $(ECO_BUILD)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_eco

signoff-release-eco: $(ECO_BUILD)/6_final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release_eco

# ----------------------------------------------------------------------------
# Release 1.1: functional ECO on the routed 1.0 database
# ----------------------------------------------------------------------------

# The 1.0 sources stay as they are. The patches in eco/ are applied to a
# copy, which is synthesized with the same script and then patched into the
# routed 1.0 database.
ECO_PATCHES   := $(sort $(wildcard eco/new_configuration_*.patch))
ECO_SOURCES   := $(shell find rtl model tb -type f 2>/dev/null) design.json

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/design.json

$(ECO_DIR)/source.digest: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call write_digest,)

$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.digest
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@find $(ECO_SOURCE) -name '*.orig' -delete

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))' 2>/dev/null)

eco-synth: $(ECO_BUILD)/1_synth.v

# Only the patched RTL's content reaches synthesis, so a bench or model patch
# leaves the ECO layout as it is.
$(ECO_DIR)/rtl.digest: $(ECO_SOURCE)/design.json FORCE
	@md5sum $(ECO_RTL_FILES) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_BUILD)/1_synth.digest: $(ECO_DIR)/rtl.digest $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES) FORCE
	$(call write_digest,LANES=$(LANES) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(ECO_RTL_FILES))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.digest
	@rm -rf $(ECO_BUILD)/1_synth && mkdir -p $(ECO_BUILD)/1_synth
	$(call logged,eco_1_synth,env GRADE=160 LAYOUT_OPTIONS= RTL_FILES='$(ECO_RTL_FILES)' SYNTH_DIR=$(ECO_BUILD)/1_synth \
	    SYNTH_NETLIST=$(ECO_BUILD)/1_synth.v $(SYNTH_RUN))
	@cat $(ECO_BUILD)/1_synth/counts.txt

# The changed registers' cones come from the 1.1 synthesis as a list, which
# the layout script applies to the routed 1.0 database.
ECO_CONES := $(ECO_BUILD)/eco_cones.txt
ECO_FINAL := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v \
             $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/scan_chains.txt

.PHONY: eco-layout

eco-layout: $(ECO_BUILD)/6_final.gds

$(ECO_CONES) $(ECO_FINAL) $(ECO_BUILD)/6_final.gds: private LOGS := $(ECO_BUILD)/logs
$(ECO_CONES) $(ECO_FINAL) $(ECO_BUILD)/6_final.gds: private REPORTS := $(ECO_BUILD)/reports

$(ECO_CONES): $(ECO_BUILD)/1_synth.v $(RELEASE_BUILD)/6_final.v scripts/eco_cones.py $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
	$(call logged,eco_cones,python3 scripts/eco_cones.py --start $(RELEASE_BUILD)/6_final.v --changed $(ECO_BUILD)/1_synth.v \
	    --liberty $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) --output $@ --report $(REPORTS)/eco_cones.txt)
	@cat $(REPORTS)/eco_cones.txt

$(ECO_BUILD)/6_final.digest: $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/scan_chains.txt $(ECO_CONES) $(FLOW_COMMON) \
                             flow/functional_eco.tcl flow/clock_report.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(ROUTE_RUN))

$(ECO_FINAL) &: $(ECO_BUILD)/6_final.digest
	$(call logged,6_final,env GRADE=160 LAYOUT_OPTIONS= FLOW_DIR=$(ECO_BUILD) REPORTS_DIR=$(REPORTS) ECO_START_DB=$(RELEASE_BUILD)/6_final.odb \
	    ECO_START_CHAINS=$(RELEASE_BUILD)/scan_chains.txt ECO_CONES=$(ECO_CONES) $(ROUTE_RUN) flow/functional_eco.tcl)
	@cat $(REPORTS)/6_final_summary.txt

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds.py $(KIT_FILES) $(STDCELL_GDS) $(SRAM_GDS)
	$(call logged,6_gds,klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP))

# ----------------------------------------------------------------------------
# Release 1.2: 180 MHz speed grade of release 1.1
# ----------------------------------------------------------------------------

# The grade synthesizes the patched 1.1 sources at 5.555 ns and lays them out
# in its own folder, with the outline and pins of the 1.1 layout.
GRADE_DIR     := build/grade180
GRADE_BUILD   := $(GRADE_DIR)/flow
GRADE_SOURCE  := $(GRADE_DIR)/source
GRADE_DESIGN  := $(GRADE_SOURCE)/design.json
GRADE_PERIOD  := 5.555
GRADE_OUTLINE := $(ECO_BUILD)/6_final.def
GRADE_CONFIG  := signoff/morecambe_ice_180.toml

GRADE_OPTIONS ?= $(LAYOUT_OPTIONS_180)
GRADE_VARS     = GRADE=180 BUILD=$(GRADE_BUILD) OUTLINE_DEF=$(GRADE_OUTLINE) LAYOUT_OPTIONS=$(GRADE_OPTIONS) \
                 RTL_FILES='$(ECO_RTL_FILES)'

$(GRADE_DESIGN): $(ECO_SOURCE)/design.json scripts/grade_description.py
	@mkdir -p $(@D)
	python3 scripts/grade_description.py $< $@ --clock clk --period $(GRADE_PERIOD)

GRADE_LAYOUT_TARGETS := floorplan scan power_grid place scan_chains cts global_route route final gds picture \
                        equivalence-routed

.PHONY: grade-description grade-synth grade-equivalence grade-path-groups $(addprefix grade-,$(GRADE_LAYOUT_TARGETS))

grade-description: $(GRADE_DESIGN)

grade-path-groups:
	@$(MAKE) --no-print-directory path-groups $(GRADE_VARS)

grade-synth grade-equivalence: grade-%: eco-source
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Layout stages read the outline, so the 1.1 layout is built first.
$(addprefix grade-,$(GRADE_LAYOUT_TARGETS)): grade-%: eco-source $(GRADE_OUTLINE)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Own checks of the grade, on its layout with the patched bench at 5.555 ns
GRADE_CHECK_VARS = GRADE=180 OUTLINE_DEF=$(GRADE_OUTLINE) MEASURE=$(GRADE_DIR)/measure \
                   LAYOUT_DEF=$(GRADE_BUILD)/6_final.def LAYOUT_SPEF=$(GRADE_BUILD)/6_final.spef \
                   SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt FLOORPLAN_DEF=$(GRADE_BUILD)/6_final.def \
                   DESIGN_JSON=$(GRADE_DESIGN) NEWTON_LIST=$(ECO_LISTS)/newton_bound_tb.f \
                   FOUR_STATE_LIST=$(ECO_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                   LOGS=$(GRADE_DIR)/measure/logs

GRADE_OWN_CHECKS := $(addprefix grade-,$(OWN_CHECKS))

.PHONY: $(GRADE_OWN_CHECKS)

$(GRADE_OWN_CHECKS): grade-%: eco-lists $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $* $(GRADE_CHECK_VARS)

# Hand-off views of the grade, from its database and at its clock
GRADE_VIEW_VARS = GRADE=180 VIEW_FLOW=$(GRADE_BUILD) VIEW_DESIGN=$(GRADE_DESIGN) VIEWS=$(GRADE_DIR)/views \
                  VIEWS_WORK=$(GRADE_DIR)/views_work

.PHONY: grade-views

grade-views: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory views $(GRADE_VIEW_VARS)

# Sign-off of the grade
.PHONY: signoff-function-grade signoff-early-grade signoff-layout-grade signoff-all-grade signoff-release-grade

signoff-function-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/grade_function

signoff-early-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/3_place.def --out $(SIGNOFF_OUT)/grade_early

signoff-layout-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/grade_layout

signoff-all-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_180

signoff-release-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --release --out $(SIGNOFF_OUT)/release_180

# ----------------------------------------------------------------------------
# Release 1.3: idle clock power recovery of release 1.1
# ----------------------------------------------------------------------------

# Release 1.3 takes a copy of the patched 1.1 sources with the clock gating
# patch on top, synthesizes it at 160 MHz and lays it out in its own folder,
# with the outline and pins of the 1.1 layout.
LP_DIR     := build/lp
LP_BUILD   := $(LP_DIR)/flow
LP_SOURCE  := $(LP_DIR)/source
LP_DESIGN  := $(LP_SOURCE)/design.json
LP_LISTS   := $(LP_DIR)/lists
LP_PATCH   := eco/idle_clock_gating_rtl.patch
LP_OUTLINE := $(ECO_BUILD)/6_final.def
LP_CONFIG  := signoff/morecambe_ice_lp.toml

# Idle and full-load standard-cell power at the typical corner, in mW
LP_IDLE_MAX_MW := 5.0
LP_FULL_MAX_MW := 60.0

.PHONY: lp-source lp-lists lp-synth lp-equivalence lp-path-groups lp-own-checks lp-views \
        signoff-function-lp signoff-early-lp signoff-layout-lp signoff-all-lp signoff-release-lp

# The copy holds the 1.1 sources and patches and then the release's patch,
# so its stamp sums all three.
lp-source: $(LP_DESIGN)

$(LP_DIR)/source.digest: $(ECO_SOURCES) $(ECO_PATCHES) $(LP_PATCH) FORCE
	$(call write_digest,)

# The 1.1 description names the files of its own copy, so the release's
# copy is pointed at itself, and a description that still names other
# files is refused.
$(LP_DESIGN): $(LP_DIR)/source.digest | $(ECO_SOURCE)/design.json
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r $(ECO_SOURCE)/. $(LP_SOURCE)/
	@echo "patch $(LP_PATCH)"; patch -s -p1 --forward -d $(LP_SOURCE) < $(LP_PATCH)
	@find $(LP_SOURCE) -name '*.orig' -delete
	@sed -i 's|$(ECO_SOURCE)/|$(LP_SOURCE)/|g' $@ $(LP_SOURCE)/tb/*.f
	@python3 -c 'import json, sys; design = json.load(open("$@")); \
	    files = design["files"] + design["bench"]["files"] + [design["model"]]; \
	    other = [name for name in files if not name.startswith("$(LP_SOURCE)/")]; \
	    sys.exit(f"$@ names files outside the copy: {other}" if other else 0)'

LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)

$(LP_LISTS)/%.f: tests/*/%.f $(LP_DESIGN)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(LP_SOURCE)/rtl/|' $(filter %/$*.f,$^) > $@

lp-lists: $(LP_LISTS)/newton_bound_tb.f $(LP_LISTS)/four_state_tb.f

# Synthesis and layout go through the common stages, whose stamps sum the
# patched RTL. The floorplan takes the die, rows and pins of the 1.1 layout.
LP_OPTIONS ?=
LP_VARS     = GRADE=160 BUILD=$(LP_BUILD) OUTLINE_DEF=$(LP_OUTLINE) LAYOUT_OPTIONS=$(LP_OPTIONS) \
              RTL_FILES='$(LP_RTL_FILES)'

LP_LAYOUT_TARGETS := floorplan scan power_grid place scan_chains cts global_route route final gds picture \
                     equivalence-routed equivalence-layout

.PHONY: $(addprefix lp-,$(LP_LAYOUT_TARGETS))

lp-synth lp-equivalence: lp-%: lp-source
	@$(MAKE) --no-print-directory $* $(LP_VARS)

# Layout stages read the outline, so the 1.1 layout is built first.
$(addprefix lp-,$(LP_LAYOUT_TARGETS)): lp-%: lp-source $(LP_OUTLINE)
	@$(MAKE) --no-print-directory $* $(LP_VARS)

lp-path-groups:
	@$(MAKE) --no-print-directory path-groups $(LP_VARS)

# Own checks of the release, on its layout with the patched bench, and with
# its power goals
LP_CHECK_VARS = GRADE=160 OUTLINE_DEF=$(LP_OUTLINE) MEASURE=$(LP_DIR)/measure \
                LAYOUT_DEF=$(LP_BUILD)/6_final.def LAYOUT_SPEF=$(LP_BUILD)/6_final.spef \
                SCAN_CHAINS=$(LP_BUILD)/scan_chains.txt FLOORPLAN_DEF=$(LP_BUILD)/6_final.def \
                DESIGN_JSON=$(LP_DESIGN) NEWTON_LIST=$(LP_LISTS)/newton_bound_tb.f \
                FOUR_STATE_LIST=$(LP_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                IDLE_POWER_GOALS='--idle-max-mw $(LP_IDLE_MAX_MW) --full-max-mw $(LP_FULL_MAX_MW)' \
                LOGS=$(LP_DIR)/measure/logs

LP_OWN_CHECKS := $(addprefix lp-,$(OWN_CHECKS))

.PHONY: $(LP_OWN_CHECKS)

$(LP_OWN_CHECKS): lp-%: lp-lists $(LP_DESIGN)
	@$(MAKE) --no-print-directory $* $(LP_CHECK_VARS)

lp-own-checks:
	@$(call run_checks,$(LP_OWN_CHECKS))

# Hand-off views of the release, from its database
LP_VIEW_VARS = GRADE=160 VIEW_FLOW=$(LP_BUILD) VIEW_DESIGN=$(LP_DESIGN) VIEWS=$(LP_DIR)/views \
               VIEWS_WORK=$(LP_DIR)/views_work

lp-views: $(LP_DESIGN)
	@$(MAKE) --no-print-directory views $(LP_VIEW_VARS)

# Sign-off of the release
signoff-function-lp: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/lp_function

signoff-early-lp: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/3_place.def --out $(SIGNOFF_OUT)/lp_early

signoff-layout-lp: $(LP_DESIGN)
	signoff run $(LP_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/lp_layout

signoff-all-lp: $(LP_DESIGN)
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_lp

signoff-release-lp: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --release --out $(SIGNOFF_OUT)/release_lp

# ----------------------------------------------------------------------------
# Release 1.4: spare cells in the 160 MHz block
# ----------------------------------------------------------------------------

# Release 1.4 is release 1.3 laid out again with spare cell groups, from the
# same patched sources (the copy of release 1.3), in its own folder, with the
# outline and pins of the 1.1 layout. Its repairs keep one free load on every
# signal net.
SPARE_DIR     := build/spare
SPARE_BUILD   := $(SPARE_DIR)/flow
SPARE_DESIGN  := $(LP_DESIGN)
SPARE_OUTLINE := $(ECO_BUILD)/6_final.def
SPARE_CONFIG  := signoff/morecambe_ice_spare.toml

# Idle and full-load standard-cell power at the typical corner in mW, and
# the idle ratio in percent
SPARE_IDLE_MAX_MW := 2.0
SPARE_FULL_MAX_MW := 60.0
SPARE_RATIO_PCT   := 15

SPARE_OPTIONS ?= flow/spare_options.tcl $(LAYOUT_OPTIONS_SPARE)
SPARE_VARS     = GRADE=160 BUILD=$(SPARE_BUILD) OUTLINE_DEF=$(SPARE_OUTLINE) LAYOUT_OPTIONS='$(SPARE_OPTIONS)' \
                 SPARE_CELLS=1 RTL_FILES='$(LP_RTL_FILES)'

SPARE_LAYOUT_TARGETS := floorplan scan power_grid place spares scan_chains cts global_route route final gds \
                        picture equivalence-routed equivalence-layout

.PHONY: spare-synth spare-equivalence spare-path-groups spare-own-checks spare-views spare-census \
        $(addprefix spare-,$(SPARE_LAYOUT_TARGETS)) \
        signoff-function-spare signoff-early-spare signoff-layout-spare signoff-all-spare signoff-release-spare

spare-synth spare-equivalence: spare-%: lp-source
	@$(MAKE) --no-print-directory $* $(SPARE_VARS)

# Layout stages read the outline, so the 1.1 layout is built first.
$(addprefix spare-,$(SPARE_LAYOUT_TARGETS)): spare-%: lp-source $(SPARE_OUTLINE)
	@$(MAKE) --no-print-directory $* $(SPARE_VARS)

spare-path-groups:
	@$(MAKE) --no-print-directory path-groups $(SPARE_VARS)

# Spare census on the final DEF and the netlist written from it
spare-census:
	@$(MAKE) --no-print-directory census-check SPARE_DEF=$(SPARE_BUILD)/6_final.def \
	    SPARE_TABLE=$(SPARE_BUILD)/spares.txt SPARE_CHAINS=$(SPARE_BUILD)/scan_chains.txt \
	    MEASURE=$(SPARE_DIR)/measure LOGS=$(SPARE_DIR)/measure/logs

# Own checks of the release, on its layout with the 1.3 bench, with its power
# goals and the census
SPARE_CHECK_VARS = GRADE=160 OUTLINE_DEF=$(SPARE_OUTLINE) MEASURE=$(SPARE_DIR)/measure \
                   LAYOUT_DEF=$(SPARE_BUILD)/6_final.def LAYOUT_SPEF=$(SPARE_BUILD)/6_final.spef \
                   SCAN_CHAINS=$(SPARE_BUILD)/scan_chains.txt FLOORPLAN_DEF=$(SPARE_BUILD)/6_final.def \
                   DESIGN_JSON=$(SPARE_DESIGN) NEWTON_LIST=$(LP_LISTS)/newton_bound_tb.f \
                   FOUR_STATE_LIST=$(LP_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                   IDLE_POWER_GOALS='--idle-max-mw $(SPARE_IDLE_MAX_MW) --full-max-mw $(SPARE_FULL_MAX_MW) --limit $(SPARE_RATIO_PCT)' \
                   LOGS=$(SPARE_DIR)/measure/logs

SPARE_OWN_CHECKS := $(addprefix spare-,$(OWN_CHECKS)) spare-census

.PHONY: $(addprefix spare-,$(OWN_CHECKS))

$(addprefix spare-,$(OWN_CHECKS)): spare-%: lp-lists $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory $* $(SPARE_CHECK_VARS)

spare-own-checks:
	@$(call run_checks,$(SPARE_OWN_CHECKS))

# Hand-off views of the release, from its database
SPARE_VIEW_VARS = GRADE=160 VIEW_FLOW=$(SPARE_BUILD) VIEW_DESIGN=$(SPARE_DESIGN) VIEWS=$(SPARE_DIR)/views \
                  VIEWS_WORK=$(SPARE_DIR)/views_work

spare-views: $(SPARE_DESIGN)
	@$(MAKE) --no-print-directory views $(SPARE_VIEW_VARS)

# Sign-off of the release
signoff-function-spare: $(SPARE_DESIGN)
	signoff run $(SPARE_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/spare_function

signoff-early-spare: $(SPARE_DESIGN)
	signoff run $(SPARE_CONFIG) --early $(SPARE_BUILD)/3_place.def --out $(SIGNOFF_OUT)/spare_early

signoff-layout-spare: $(SPARE_DESIGN)
	signoff run $(SPARE_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/spare_layout

signoff-all-spare: $(SPARE_DESIGN)
	signoff run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_spare

signoff-release-spare: $(SPARE_DESIGN)
	signoff run $(SPARE_CONFIG) --release --out $(SIGNOFF_OUT)/release_spare

# ----------------------------------------------------------------------------
# Releases 1.4.1 and 1.2.1: committed grid copies in commit order
# ----------------------------------------------------------------------------

# Both products take the controller patch, its bench test and the test's
# entry in the bench list: release 1.4.1 on a copy of the 1.3 sources,
# laid out again as release 1.4 was (spare cells, 160 MHz), and release
# 1.2.1 on a copy of the 1.1 sources, laid out again as the grade was.
ORDER_PATCHES := $(sort $(wildcard eco/commit_order_*.patch))

# Copies a patched source folder, applies the order patches and points its
# description and bench lists at itself: $(1) source copy, $(2) new copy.
define order_copy
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r $(1)/. $(2)/
	@for patch in $(ORDER_PATCHES); do \
	    echo "patch $$patch"; patch -s -p1 --forward -d $(2) < $$patch || exit 1; \
	done
	@find $(2) -name '*.orig' -delete
	@sed -i 's|$(1)/|$(2)/|g' $(2)/design.json $(2)/tb/*.f
	@python3 -c 'import json, sys; design = json.load(open("$(2)/design.json")); \
	    files = design["files"] + design["bench"]["files"] + [design["model"]]; \
	    other = [name for name in files if not name.startswith("$(2)/")]; \
	    sys.exit(f"$(2)/design.json names files outside the copy: {other}" if other else 0)'
endef

# ---- Release 1.4.1, 160 MHz ------------------------------------------------

ORDER_DIR     := build/order
ORDER_BUILD   := $(ORDER_DIR)/flow
ORDER_SOURCE  := $(ORDER_DIR)/source
ORDER_DESIGN  := $(ORDER_SOURCE)/design.json
ORDER_LISTS   := $(ORDER_DIR)/lists
ORDER_OUTLINE := $(ECO_BUILD)/6_final.def
ORDER_CONFIG  := signoff/morecambe_ice_order.toml

.PHONY: order-source order-lists order-synth order-equivalence order-path-groups order-census order-own-checks \
        order-views signoff-function-order signoff-early-order signoff-layout-order signoff-all-order \
        signoff-release-order

order-source: $(ORDER_DESIGN)

$(ORDER_DIR)/source.digest: $(ECO_SOURCES) $(ECO_PATCHES) $(LP_PATCH) $(ORDER_PATCHES) FORCE
	$(call write_digest,)

$(ORDER_DESIGN): $(ORDER_DIR)/source.digest | $(LP_DESIGN)
	$(call order_copy,$(LP_SOURCE),$(ORDER_SOURCE))

ORDER_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ORDER_DESIGN)"))["files"]))' 2>/dev/null)

$(ORDER_LISTS)/%.f: tests/*/%.f $(ORDER_DESIGN)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ORDER_SOURCE)/rtl/|' $(filter %/$*.f,$^) > $@

order-lists: $(ORDER_LISTS)/newton_bound_tb.f $(ORDER_LISTS)/four_state_tb.f

# The layout of release 1.4, spare cells and repairs included, on the
# patched sources
ORDER_VARS = GRADE=160 BUILD=$(ORDER_BUILD) OUTLINE_DEF=$(ORDER_OUTLINE) LAYOUT_OPTIONS='$(SPARE_OPTIONS)' \
             SPARE_CELLS=1 RTL_FILES='$(ORDER_RTL_FILES)'

ORDER_LAYOUT_TARGETS := floorplan scan power_grid place spares scan_chains cts global_route route final gds \
                        picture equivalence-routed equivalence-layout

.PHONY: $(addprefix order-,$(ORDER_LAYOUT_TARGETS))

order-synth order-equivalence: order-%: order-source
	@$(MAKE) --no-print-directory $* $(ORDER_VARS)

# Layout stages read the outline, so the 1.1 layout is built first.
$(addprefix order-,$(ORDER_LAYOUT_TARGETS)): order-%: order-source $(ORDER_OUTLINE)
	@$(MAKE) --no-print-directory $* $(ORDER_VARS)

order-path-groups:
	@$(MAKE) --no-print-directory path-groups $(ORDER_VARS)

order-census:
	@$(MAKE) --no-print-directory census-check SPARE_DEF=$(ORDER_BUILD)/6_final.def \
	    SPARE_TABLE=$(ORDER_BUILD)/spares.txt SPARE_CHAINS=$(ORDER_BUILD)/scan_chains.txt \
	    MEASURE=$(ORDER_DIR)/measure LOGS=$(ORDER_DIR)/measure/logs

# Own checks, with the power goals and census of release 1.4
ORDER_CHECK_VARS = GRADE=160 OUTLINE_DEF=$(ORDER_OUTLINE) MEASURE=$(ORDER_DIR)/measure \
                   LAYOUT_DEF=$(ORDER_BUILD)/6_final.def LAYOUT_SPEF=$(ORDER_BUILD)/6_final.spef \
                   SCAN_CHAINS=$(ORDER_BUILD)/scan_chains.txt FLOORPLAN_DEF=$(ORDER_BUILD)/6_final.def \
                   DESIGN_JSON=$(ORDER_DESIGN) NEWTON_LIST=$(ORDER_LISTS)/newton_bound_tb.f \
                   FOUR_STATE_LIST=$(ORDER_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                   IDLE_POWER_GOALS='--idle-max-mw $(SPARE_IDLE_MAX_MW) --full-max-mw $(SPARE_FULL_MAX_MW) --limit $(SPARE_RATIO_PCT)' \
                   LOGS=$(ORDER_DIR)/measure/logs

ORDER_OWN_CHECKS := $(addprefix order-,$(OWN_CHECKS)) order-census

.PHONY: $(addprefix order-,$(OWN_CHECKS))

$(addprefix order-,$(OWN_CHECKS)): order-%: order-lists $(ORDER_DESIGN)
	@$(MAKE) --no-print-directory $* $(ORDER_CHECK_VARS)

order-own-checks:
	@$(call run_checks,$(ORDER_OWN_CHECKS))

ORDER_VIEW_VARS = GRADE=160 VIEW_FLOW=$(ORDER_BUILD) VIEW_DESIGN=$(ORDER_DESIGN) VIEWS=$(ORDER_DIR)/views \
                  VIEWS_WORK=$(ORDER_DIR)/views_work

order-views: $(ORDER_DESIGN)
	@$(MAKE) --no-print-directory views $(ORDER_VIEW_VARS)

signoff-function-order: $(ORDER_DESIGN)
	signoff run $(ORDER_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/order_function

signoff-early-order: $(ORDER_DESIGN)
	signoff run $(ORDER_CONFIG) --early $(ORDER_BUILD)/3_place.def --out $(SIGNOFF_OUT)/order_early

signoff-layout-order: $(ORDER_DESIGN)
	signoff run $(ORDER_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/order_layout

signoff-all-order: $(ORDER_DESIGN)
	signoff run $(ORDER_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_order

signoff-release-order: $(ORDER_DESIGN)
	signoff run $(ORDER_CONFIG) --release --out $(SIGNOFF_OUT)/release_order

.PHONY: order-bench-test

order-bench-test: $(ORDER_DESIGN)
	$(call order_bench_test,$(ORDER_SOURCE),$(ORDER_DIR)/unpatched)

# The commit order test runs on a patched copy and on the same copy with the
# RTL patch taken back out, where it must fail at the third result:
# $(call order_bench_test,PATCHED COPY,UNPATCHED COPY)
define order_bench_test
	@rm -rf $(2) && cp -r $(1) $(2)
	@patch -s -R -p1 -d $(2) < eco/commit_order_rtl.patch
	@sed -i 's|$(1)/|$(2)/|g' $(2)/design.json $(2)/tb/*.f
	@mkdir -p $(TEST_LOGS)
	@for copy in $(1) $(2); do \
	    log=$(TEST_LOGS)/$$(echo $$copy | tr / _)_commit_order.log; \
	    echo "commit_order on $$copy > $$log"; status=0; \
	    $(call SIMULATE,$$copy/tb/morecambe_ice_tb.f,morecambe_ice_tb,1) +test=commit_order > $$log 2>&1 || status=$$?; \
	    grep -m1 -E '^ERROR' $$log || true; tail -1 $$log; \
	    if [ $$copy = $(1) ]; then \
	        [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log || { echo "FAIL commit_order on $$copy"; exit 1; }; \
	    else \
	        [ $$status -ne 0 ] && grep -q '(sequence 2)' $$log || { echo "FAIL commit_order passes without the RTL patch"; exit 1; }; \
	    fi; \
	done
	@echo "PASS commit_order fails without the RTL patch and passes with it"
endef

# ---- Release 1.2.1, 180 MHz grade ------------------------------------------

ORDER180_DIR     := build/order180
ORDER180_BUILD   := $(ORDER180_DIR)/flow
ORDER180_SOURCE  := $(ORDER180_DIR)/source
ORDER180_DESIGN  := $(ORDER180_DIR)/design.json
ORDER180_LISTS   := $(ORDER180_DIR)/lists
ORDER180_OUTLINE := $(ECO_BUILD)/6_final.def
ORDER180_CONFIG  := signoff/morecambe_ice_order180.toml

.PHONY: order180-source order180-lists order180-synth order180-equivalence order180-path-groups \
        order180-own-checks order180-views signoff-function-order180 signoff-early-order180 \
        signoff-layout-order180 signoff-all-order180 signoff-release-order180

order180-source: $(ORDER180_DESIGN)

$(ORDER180_DIR)/source.digest: $(ECO_SOURCES) $(ECO_PATCHES) $(ORDER_PATCHES) FORCE
	$(call write_digest,)

$(ORDER180_SOURCE)/design.json: $(ORDER180_DIR)/source.digest | $(ECO_SOURCE)/design.json
	$(call order_copy,$(ECO_SOURCE),$(ORDER180_SOURCE))

# The copy's own description keeps 160 MHz, and the grade's beside it
# names the same files at 5.555 ns.
$(ORDER180_DESIGN): $(ORDER180_SOURCE)/design.json scripts/grade_description.py
	python3 scripts/grade_description.py $< $@ --clock clk --period $(GRADE_PERIOD)

ORDER180_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ORDER180_DESIGN)"))["files"]))' 2>/dev/null)

$(ORDER180_LISTS)/%.f: tests/*/%.f $(ORDER180_DESIGN)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ORDER180_SOURCE)/rtl/|' $(filter %/$*.f,$^) > $@

order180-lists: $(ORDER180_LISTS)/newton_bound_tb.f $(ORDER180_LISTS)/four_state_tb.f

.PHONY: order180-bench-test

order180-bench-test: $(ORDER180_DESIGN)
	$(call order_bench_test,$(ORDER180_SOURCE),$(ORDER180_DIR)/unpatched)

# The layout of release 1.2 on the patched sources
ORDER180_VARS = GRADE=180 BUILD=$(ORDER180_BUILD) OUTLINE_DEF=$(ORDER180_OUTLINE) LAYOUT_OPTIONS=$(GRADE_OPTIONS) \
                RTL_FILES='$(ORDER180_RTL_FILES)'

ORDER180_LAYOUT_TARGETS := floorplan scan power_grid place scan_chains cts global_route route final gds picture \
                           equivalence-routed

.PHONY: $(addprefix order180-,$(ORDER180_LAYOUT_TARGETS))

order180-synth order180-equivalence: order180-%: order180-source
	@$(MAKE) --no-print-directory $* $(ORDER180_VARS)

$(addprefix order180-,$(ORDER180_LAYOUT_TARGETS)): order180-%: order180-source $(ORDER180_OUTLINE)
	@$(MAKE) --no-print-directory $* $(ORDER180_VARS)

order180-path-groups:
	@$(MAKE) --no-print-directory path-groups $(ORDER180_VARS)

ORDER180_CHECK_VARS = GRADE=180 OUTLINE_DEF=$(ORDER180_OUTLINE) MEASURE=$(ORDER180_DIR)/measure \
                      LAYOUT_DEF=$(ORDER180_BUILD)/6_final.def LAYOUT_SPEF=$(ORDER180_BUILD)/6_final.spef \
                      SCAN_CHAINS=$(ORDER180_BUILD)/scan_chains.txt FLOORPLAN_DEF=$(ORDER180_BUILD)/6_final.def \
                      DESIGN_JSON=$(ORDER180_DESIGN) NEWTON_LIST=$(ORDER180_LISTS)/newton_bound_tb.f \
                      FOUR_STATE_LIST=$(ORDER180_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                      LOGS=$(ORDER180_DIR)/measure/logs

ORDER180_OWN_CHECKS := $(addprefix order180-,$(OWN_CHECKS))

.PHONY: $(ORDER180_OWN_CHECKS)

$(ORDER180_OWN_CHECKS): order180-%: order180-lists $(ORDER180_DESIGN)
	@$(MAKE) --no-print-directory $* $(ORDER180_CHECK_VARS)

order180-own-checks:
	@$(call run_checks,$(ORDER180_OWN_CHECKS))

ORDER180_VIEW_VARS = GRADE=180 VIEW_FLOW=$(ORDER180_BUILD) VIEW_DESIGN=$(ORDER180_DESIGN) \
                     VIEWS=$(ORDER180_DIR)/views VIEWS_WORK=$(ORDER180_DIR)/views_work

order180-views: $(ORDER180_DESIGN)
	@$(MAKE) --no-print-directory views $(ORDER180_VIEW_VARS)

signoff-function-order180: $(ORDER180_DESIGN)
	signoff run $(ORDER180_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/order180_function

signoff-early-order180: $(ORDER180_DESIGN)
	signoff run $(ORDER180_CONFIG) --early $(ORDER180_BUILD)/3_place.def --out $(SIGNOFF_OUT)/order180_early

signoff-layout-order180: $(ORDER180_DESIGN)
	signoff run $(ORDER180_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/order180_layout

signoff-all-order180: $(ORDER180_DESIGN)
	signoff run $(ORDER180_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_order180

signoff-release-order180: $(ORDER180_DESIGN)
	signoff run $(ORDER180_CONFIG) --release --out $(SIGNOFF_OUT)/release_order180

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The steps of .ci/steps run side by side within CI_CORES, each at the
# cores that it names, with their logs and times in build/ci.
CI_CORES ?= $(shell nproc)

ci:
	python3 scripts/ci_run.py --steps .ci/steps --cores $(CI_CORES) --log-dir build/ci

# ----------------------------------------------------------------------------
# Release 1.5: metal-only ECO on the routed 1.4 database
# ----------------------------------------------------------------------------

# Release 1.5 takes a copy of the 1.3 sources with the WEST_STALL patches on
# top. Its layout is the routed 1.4 database with the new logic mapped onto
# spare cells by hand, and only Metal1 to Metal3 and their vias rerouted.
# It is not released and keeps the evaluation order of 1.4, which 1.4.1
# mends, so these targets are left out of CI and make signoff. They last ran
# there at commit 68fc02e.
METAL_DIR     := build/metal
METAL_BUILD   := $(METAL_DIR)/flow
METAL_SOURCE  := $(METAL_DIR)/source
METAL_DESIGN  := $(METAL_SOURCE)/design.json
METAL_LISTS   := $(METAL_DIR)/lists
METAL_PATCHES := $(sort $(wildcard eco/west_stall_*.patch))
METAL_START   := $(SPARE_BUILD)
METAL_CONFIG  := signoff/morecambe_ice_metal.toml

.PHONY: metal-source metal-lists metal-equivalence metal-eco metal-gds

metal-source: $(METAL_DESIGN)

$(METAL_DIR)/source.digest: $(ECO_SOURCES) $(ECO_PATCHES) $(LP_PATCH) $(METAL_PATCHES) FORCE
	$(call write_digest,)

$(METAL_DESIGN): $(METAL_DIR)/source.digest | $(LP_DESIGN)
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	@cp -r $(LP_SOURCE)/. $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do \
	    echo "patch $$patch"; patch -s -p1 --forward -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	@find $(METAL_SOURCE) -name '*.orig' -delete
	@sed -i 's|$(LP_SOURCE)/|$(METAL_SOURCE)/|g' $@ $(METAL_SOURCE)/tb/*.f
	@python3 -c 'import json, sys; design = json.load(open("$@")); \
	    files = design["files"] + design["bench"]["files"] + [design["model"]]; \
	    other = [name for name in files if not name.startswith("$(METAL_SOURCE)/")]; \
	    sys.exit(f"$@ names files outside the copy: {other}" if other else 0)'

METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)

$(METAL_LISTS)/%.f: tests/*/%.f $(METAL_DESIGN)
	@mkdir -p $(@D)
	sed 's|^rtl/|$(METAL_SOURCE)/rtl/|' $(filter %/$*.f,$^) > $@

metal-lists: $(METAL_LISTS)/newton_bound_tb.f $(METAL_LISTS)/four_state_tb.f

# Unit tests of the 1.5 sources. The same-cycle clear and event of the flag
# cannot be driven from the ports, so it is tested here.
.PHONY: metal-unit-tests

metal-unit-tests: $(addprefix $(METAL_LISTS)/,$(addsuffix .f,$(METAL_UNIT_TESTS)))
	@mkdir -p $(TEST_LOGS)
	@for test in $(METAL_UNIT_TESTS); do \
	    echo "unit test $$test"; \
	    $(call SIMULATE,$(METAL_LISTS)/$$test.f,$$test,1) > $(TEST_LOGS)/$$test.log 2>&1 || { tail -20 $(TEST_LOGS)/$$test.log; exit 1; }; \
	    tail -1 $(TEST_LOGS)/$$test.log; \
	done

# The middle of the two-step equivalence is the 1.3 synthesis with the change
# written into it in its own net names (scripts/eco_golden.py). The patched
# sources are proved against it with the hints of that synthesis, and it is
# proved against the routed layout.
METAL_GOLDEN := $(METAL_BUILD)/1_synth_eco.v

$(METAL_GOLDEN): $(SPARE_BUILD)/1_synth.v scripts/eco_golden.py
	@mkdir -p $(@D)
	python3 scripts/eco_golden.py --synth $< --top $(TOP) --output $@

METAL_EQUIV_RTL_DIR = $(realpath $(METAL_BUILD))/equivalence

# The hints of the 1.3 synthesis lead to the 1.3 netlist, and without the
# change in them the checker found no relation between the registers, so
# each inner netlist takes the change too (scripts/eco_middles.py).
metal-equivalence: $(METAL_DESIGN) $(METAL_GOLDEN) $(EQUIV_JOB) scripts/eco_middles.py
	@rm -rf $(METAL_EQUIV_RTL_DIR) && mkdir -p $(METAL_EQUIV_RTL_DIR)/inputs $(METAL_BUILD)/logs
	@cp $(METAL_GOLDEN) $(METAL_EQUIV_RTL_DIR)/inputs/netlist.v
	python3 scripts/eco_middles.py --hints $(SPARE_BUILD)/1_synth/hints --output $(METAL_EQUIV_RTL_DIR)/inputs/hints
	$(call logged,equivalence_reference,$(call EQUIV_REFERENCE,$(TOP),$(if $(LANES),LANES=$(LANES)), \
	    $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),$(METAL_EQUIV_RTL_DIR)/inputs/reference.v, \
	    $(METAL_EQUIV_RTL_DIR)/inputs/findings.txt,$(METAL_RTL_FILES)))
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_JOB) > $(METAL_EQUIV_RTL_DIR)/job.yaml
	$(call logged,equivalence,(cd $(METAL_EQUIV_RTL_DIR) && $(EQUIV_RUN) job.yaml))

metal-equivalence: private LOGS := $(METAL_BUILD)/logs

# ECO stages on the routed 1.4 database: the mapping, the scratch DEF with
# all other wiring held, the route of the changed nets, the splice and the
# database rebuilt from the spliced DEF.
METAL_ECO    := $(METAL_BUILD)/6_1_eco.def $(METAL_BUILD)/6_1_eco_pins.txt
METAL_FINAL  := $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.v $(METAL_BUILD)/6_final.spef
METAL_ENV     = FLOW_DIR=$(METAL_BUILD) REPORTS_DIR=$(METAL_BUILD)/reports

$(METAL_ECO) $(METAL_BUILD)/6_3_routed.def $(METAL_BUILD)/6_final.def $(METAL_FINAL) \
$(METAL_BUILD)/6_final.gds: private LOGS := $(METAL_BUILD)/logs
$(METAL_ECO) $(METAL_BUILD)/6_3_routed.def $(METAL_BUILD)/6_final.def $(METAL_FINAL) \
$(METAL_BUILD)/6_final.gds: private REPORTS := $(METAL_BUILD)/reports

metal-eco: $(METAL_BUILD)/6_final.def

$(METAL_BUILD)/6_1_eco.digest: $(METAL_START)/6_final.odb $(FLOW_COMMON) flow/metal_eco.tcl $(SDC_FILE) FORCE
	$(call write_digest,$(LAYOUT_RUN))

$(METAL_ECO) &: $(METAL_BUILD)/6_1_eco.digest
	$(call logged,6_1_eco,env GRADE=160 LAYOUT_OPTIONS= $(METAL_ENV) ECO_START_DB=$(METAL_START)/6_final.odb \
	    $(LAYOUT_RUN) flow/metal_eco.tcl)
	@cat $(METAL_BUILD)/reports/6_1_eco_nets.txt

$(METAL_BUILD)/6_2_scratch.def $(METAL_BUILD)/6_2_plan.txt &: $(METAL_ECO) scripts/held_masks.py $(TECH_LEF)
	python3 scripts/held_masks.py scratch --patched $(METAL_BUILD)/6_1_eco.def --pins $(METAL_BUILD)/6_1_eco_pins.txt \
	    --tech-lef $(TECH_LEF) --output $(METAL_BUILD)/6_2_scratch.def --plan $(METAL_BUILD)/6_2_plan.txt

$(METAL_BUILD)/6_3_routed.def: $(METAL_BUILD)/6_2_scratch.def flow/metal_route.tcl flow/settings.tcl $(ROUTE_OPTIONS_METAL)
	$(call logged,6_3_route,env $(METAL_ENV) ROUTE_OPTIONS='$(ROUTE_OPTIONS_METAL)' $(ROUTE_RUN) flow/metal_route.tcl)

$(METAL_BUILD)/6_final.def: $(METAL_BUILD)/6_3_routed.def $(METAL_BUILD)/6_2_plan.txt scripts/held_masks.py
	python3 scripts/held_masks.py splice --patched $(METAL_BUILD)/6_1_eco.def --routed $< \
	    --plan $(METAL_BUILD)/6_2_plan.txt --output $@

$(METAL_FINAL) &: $(METAL_BUILD)/6_final.def flow/metal_final.tcl flow/clock_report.tcl $(FLOW_COMMON) $(SDC_FILE) \
                  $(WIRING_CHECK)
	$(call logged,6_final,env GRADE=160 LAYOUT_OPTIONS= $(METAL_ENV) WIRING_CHECK='$(WIRING_CHECK)' \
	    $(ROUTE_RUN) flow/metal_final.tcl)
	@cat $(METAL_BUILD)/reports/6_final_summary.txt

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.def flow/gds.py $(KIT_FILES) $(STDCELL_GDS) $(SRAM_GDS)
	$(call logged,6_gds,klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=$(TOP))

metal-gds: $(METAL_BUILD)/6_final.gds $(METAL_BUILD)/6_final.odb

# Spare census of the 1.4 layout's groups on the 1.5 layout. The spares of
# the mapping are used, every other one must still be free, and a signal net
# may now take the kit's full fanout of 8.
METAL_CENSUS_VARS = SPARE_DEF=$(METAL_BUILD)/6_final.def SPARE_TABLE=$(METAL_START)/spares.txt \
                    SPARE_CHAINS=$(METAL_START)/scan_chains.txt MEASURE=$(METAL_DIR)/measure \
                    LOGS=$(METAL_DIR)/measure/logs CENSUS_FLAGS='--used-from flow/metal_eco.tcl --max-fanout 8'

.PHONY: metal-census metal-table metal-own-checks metal-views metal-equivalence-layout \
        signoff-function-metal signoff-layout-metal signoff-all-metal signoff-release-metal

metal-census:
	@$(MAKE) --no-print-directory census-check $(METAL_CENSUS_VARS)

# The group table of the released block, with the used spares marked. The
# 1.4 table goes to the build folder (make spare-table).
metal-table:
	@$(MAKE) --no-print-directory spare-table $(METAL_CENSUS_VARS) \
	    SPARE_TABLE_FLAGS='--used-from flow/metal_eco.tcl --release 1.5 --target metal-table' \
	    SPARE_TABLE_OUT=doc/spare_table.rst

# Own checks of the release, on its layout with the patched bench, with the
# power goals of 1.4 and the census. The scan chains are those of 1.4.
METAL_CHECK_VARS = GRADE=160 OUTLINE_DEF=$(SPARE_OUTLINE) MEASURE=$(METAL_DIR)/measure \
                   LAYOUT_DEF=$(METAL_BUILD)/6_final.def LAYOUT_SPEF=$(METAL_BUILD)/6_final.spef \
                   SCAN_CHAINS=$(METAL_START)/scan_chains.txt FLOORPLAN_DEF=$(METAL_BUILD)/6_final.def \
                   DESIGN_JSON=$(METAL_DESIGN) NEWTON_LIST=$(METAL_LISTS)/newton_bound_tb.f \
                   FOUR_STATE_LIST=$(METAL_LISTS)/four_state_tb.f FLOORPLAN_ENV='ROUTED_LAYOUT=1' \
                   IDLE_POWER_GOALS='--idle-max-mw $(SPARE_IDLE_MAX_MW) --full-max-mw $(SPARE_FULL_MAX_MW) --limit $(SPARE_RATIO_PCT)' \
                   LOGS=$(METAL_DIR)/measure/logs

METAL_OWN_CHECKS := $(addprefix metal-,$(OWN_CHECKS)) metal-census

.PHONY: $(addprefix metal-,$(OWN_CHECKS))

# The checks read the built layout and never rebuild it: the ECO stages'
# rules point elsewhere in the check's own make, as a fault's copy of the
# project lacks their large inputs.
$(addprefix metal-,$(OWN_CHECKS)): metal-%: metal-lists $(METAL_DESIGN)
	@$(MAKE) --no-print-directory $* $(METAL_CHECK_VARS) METAL_BUILD=$(METAL_DIR)/checks

metal-own-checks:
	@$(call run_checks,$(METAL_OWN_CHECKS))

# Hand-off views of the release, from its database
METAL_VIEW_VARS = GRADE=160 VIEW_FLOW=$(METAL_BUILD) VIEW_DESIGN=$(METAL_DESIGN) VIEWS=$(METAL_DIR)/views \
                  VIEWS_WORK=$(METAL_DIR)/views_work

metal-views: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory views $(METAL_VIEW_VARS)

# Second step of the equivalence: the routed netlist against the 1.3
# synthesis with the change. The scan outputs are taken off both, as in
# equivalence-layout.
METAL_EQUIV_DIR = $(realpath $(METAL_BUILD))/equivalence_layout

metal-equivalence-layout: $(METAL_GOLDEN) $(METAL_BUILD)/6_final.odb $(EQUIV_LAYOUT_JOB) flow/equivalence_netlist.tcl
	@rm -rf $(METAL_EQUIV_DIR) && mkdir -p $(METAL_EQUIV_DIR)/inputs $(METAL_BUILD)/logs
	$(call logged,equivalence_layout_netlist,env FLOW_DIR=$(METAL_BUILD) NETLIST_FILE=$(METAL_EQUIV_DIR)/inputs/netlist.v \
	    REMOVED_PORTS='$(SCAN_OUTPUTS)' $(LAYOUT_RUN) flow/equivalence_netlist.tcl)
	@sed -e '/^module $(TOP)(/,/);/s/, *$(SCAN_OUTPUTS));/);/' \
	     -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}$(SCAN_OUTPUTS);/\1wire \2$(SCAN_OUTPUTS);/' \
	     $(METAL_GOLDEN) > $(METAL_EQUIV_DIR)/inputs/golden.v
	@if grep -qE '^ *output .*$(SCAN_OUTPUTS);|, *$(SCAN_OUTPUTS)\);' $(METAL_EQUIV_DIR)/inputs/golden.v; then \
	    echo "FAIL $(SCAN_OUTPUTS) is still a port of the synthesized netlist"; exit 1; fi
	@: > $(METAL_EQUIV_DIR)/inputs/empty.boxes
	@sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	     -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     $(EQUIV_LAYOUT_JOB) > $(METAL_EQUIV_DIR)/job.yaml
	$(call logged,equivalence_layout,(cd $(METAL_EQUIV_DIR) && $(EQUIV_RUN) job.yaml))

metal-equivalence-layout: private LOGS := $(METAL_BUILD)/logs

# Sign-off of the release
signoff-function-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/metal_function

signoff-layout-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) \
	    --only frozen,placement,macros,grid,routing,antenna,slack,electrical,clocks,constrained,sdc,exceptions \
	    --out $(SIGNOFF_OUT)/metal_layout

signoff-all-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/morecambe_ice_metal

signoff-release-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --release --out $(SIGNOFF_OUT)/release_metal
