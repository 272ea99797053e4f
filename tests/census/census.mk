# ============================================================================
# census.mk : spare cell census and group table
# ============================================================================

# The including makefile keeps its own default goal.
census_default_goal := $(.DEFAULT_GOAL)

SPARE_DEF     ?= build/spare/flow/6_final.def
SPARE_TABLE   ?= $(dir $(SPARE_DEF))spares.txt
SPARE_CHAINS  ?= $(dir $(SPARE_DEF))scan_chains.txt
SPARE_NETLIST ?= $(basename $(SPARE_DEF)).v
CENSUS_LEFS    = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
CENSUS_LOG     = $(LOGS)/spare_census.log

# A metal-only change names its spares and the fanout limit it holds to,
# for example --used-from flow/metal_eco.tcl --max-fanout 8.
CENSUS_FLAGS      ?=
SPARE_TABLE_FLAGS ?=
SPARE_TABLE_OUT   ?= build/spare/spare_table.rst

.PHONY: census-check spare-table

# Census of the spare cells on a final DEF and the netlist beside it
census-check:
	@mkdir -p $(LOGS)
	@echo "spare census on $(SPARE_DEF) > $(CENSUS_LOG)"
	@status=0; python3 scripts/check_spare_census.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	    --table $(SPARE_TABLE) --chains $(SPARE_CHAINS) --lef $(CENSUS_LEFS) $(CENSUS_FLAGS) \
	    > $(CENSUS_LOG) 2>&1 || status=$$?; \
	grep -E '^(FIGURE|NOTE|PASS|FAIL)' $(CENSUS_LOG) || tail -n 5 $(CENSUS_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^PASS spare_census' $(CENSUS_LOG); then \
	    echo "FAIL spare-census (status $$status)"; exit 1; \
	fi

# Integration table of the groups, from the final DEF
spare-table:
	python3 scripts/spare_table.py --def $(SPARE_DEF) --table $(SPARE_TABLE) --lef $(CENSUS_LEFS) \
	    --out $(SPARE_TABLE_OUT) $(SPARE_TABLE_FLAGS)

.DEFAULT_GOAL := $(census_default_goal)
