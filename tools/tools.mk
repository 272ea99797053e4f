# ============================================================================
# tools.mk : team tools and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATION_TOOL  := poppy
EQUIVALENCE_TOOL := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS   ?= 4
SYNTH_SCRIPT    := tools/synthesis.tcl
SYNTH_RUN        = $(SYNTHESIS_TOOL) $(SYNTH_SCRIPT)
CLOCK_GATE_CELL := sg13g2_slgcp_1

# Scan twins, latches, delay cells, tri-state drivers, the plain clock gate,
# the bus holder and the antenna diode
SYNTH_DONT_USE  := sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
                   sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp \
                   sg13g2_dfrbp_2 sg13g2_fill* sg13g2_decap*

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_THREADS  ?= 4
PLACE_THREADS   ?= 8
ROUTE_THREADS   ?= 8
LAYOUT_RUN       = $(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit
PLACE_RUN        = $(LAYOUT_TOOL) -no_splash -threads $(PLACE_THREADS) -exit
ROUTE_RUN        = $(LAYOUT_TOOL) -no_splash -threads $(ROUTE_THREADS) -exit

# The tree builder turns the macros' pin latencies into early taps, and keeps
# the registers' skew within the port register window.
export CTS_TOOL_ARGS := -latency_as_skew -max_skew 0.25

# Options that the 180 MHz grade adds after its constraints
LAYOUT_OPTIONS_180 := tools/layout_options_180.tcl

# Options that release 1.4 adds after its constraints and its fanout limit
LAYOUT_OPTIONS_SPARE := tools/layout_options_spare.tcl

# Router options of the release 1.5 ECO route, and the check of its spliced
# wiring
ROUTE_OPTIONS_METAL := tools/route_options_metal.tcl
WIRING_CHECK        := tools/wiring_check.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Threads of one simulation, so that CI steps can share the machine
SIM_THREADS ?= 2

# $(call SIMULATE,FILE_LIST,TOP,SEED)
SIMULATE = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps \
           --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The same with MODULE started from random two-state values drawn from SEED
# $(call SIMULATE_RANDOM_START,FILE_LIST,TOP,SEED,MODULE)
SIMULATE_RANDOM_START = $(call SIMULATE,$(1),$(2),$(3)) --two-state=random:$(3) --two-state-module $(4)

# Netlists run without the timing checks of their cell and macro models
# $(call SIMULATE_NETLIST,FILE_LIST,TOP,SEED)
SIMULATE_NETLIST = $(call SIMULATE,$(1),$(2),$(3)) -nospecify

# Activity of SCOPE from FROM to TO in ps, written as SAIF. The run stops at
# TO with a nonzero status, so SAIF's duration tells whether it got there.
# $(call SIMULATE_ACTIVITY,FILE_LIST,TOP,SEED,SAIF,SCOPE,FROM,TO)
SIMULATE_ACTIVITY = $(call SIMULATE_NETLIST,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
                    --activity-from $(6) -timeout $(7)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 3600
EQUIV_JOB        := tools/equivalence.yaml
EQUIV_ROUTED_JOB := tools/equivalence_routed.yaml
EQUIV_ECO_JOB    := tools/equivalence_eco.yaml
EQUIV_LAYOUT_JOB := tools/equivalence_layout.yaml
EQUIV_RUN        = $(EQUIVALENCE_TOOL) --config

# $(call EQUIV_REFERENCE,TOP,PARAMETERS,LIBERTY_FILES,OUTPUT,FINDINGS,SOURCES[,REMOVED_PORTS])
EQUIV_REFERENCE  = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach parameter,$(2),-G $(parameter)) \
                   $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
                   -o $(4) --findings $(5) $(6)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS    = $(SYNTHESIS_TOOL) --version; \
                   $(LAYOUT_TOOL) --version; \
                   $(SIMULATION_TOOL) --version; \
                   $(EQUIVALENCE_TOOL) --version
