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
LAYOUT_RUN       = $(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit
PLACE_RUN        = $(LAYOUT_TOOL) -no_splash -threads $(PLACE_THREADS) -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 3600
EQUIV_REFERENCE  = $(SYNTHESIS_TOOL) ref
EQUIV_JOB       := tools/equivalence.yaml
EQUIV_RUN        = $(EQUIVALENCE_TOOL) --config

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS    = $(SYNTHESIS_TOOL) --version; \
                   $(LAYOUT_TOOL) --version; \
                   $(SIMULATION_TOOL) --version; \
                   $(EQUIVALENCE_TOOL) --version
