# =============================================================================
# tools.mk : tool names, command lines and options
# =============================================================================

TOOLS_DIR := tools

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT  := $(TOOLS_DIR)/synth.tcl

# $(call synth_run,top,files,include dirs,sdc,out dir,resets[,more libraries])
synth_run = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INCLUDE='$(3)' \
    SYNTH_SDC='$(4)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_OUT='$(5)' \
    SYNTH_RESETS='$(6)' SYNTH_THREADS='$(SYNTH_THREADS)' \
    SYNTH_LIBS='$(KIT_LIBS_SS) $(7)' SYNTH_TECH_LEF='$(KIT_TECH_LEF)' \
    SYNTH_CELL_LEFS='$(KIT_CELL_LEFS)' SYNTH_DONT_USE='$(KIT_DONT_USE)' \
    $(SYNTH) $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
PNR               := laypnr
PNR_THREADS       := 4
PNR_ROUTE_THREADS := 8

# $(call pnr_run,script,log[,threads])
pnr_run = $(PNR) -no_init -no_splash -threads $(or $(3),$(PNR_THREADS)) -exit -log $(2) $(1) > /dev/null

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
SIM := poppy
SIM_THREADS := 4

# Cell models run without their timing blocks, from unknown state.
# $(call sim_run,top,sources,cell models,log[,plusargs[,dump file]])
sim_run = $(SIM) sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(if $(3),-nospecify $(addprefix -v ,$(3))) $(if $(6),-vcd $(6)) $(2) $(5) > $(4) 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL    := 3600

# $(call equiv_run,top,rtl files,netlist,out dir,clock,removed ports,held inputs)
equiv_run = EQUIV_TOP='$(1)' EQUIV_RTL='$(2)' EQUIV_NETLIST='$(3)' \
    EQUIV_OUT='$(4)' EQUIV_CLOCK='$(5)' EQUIV_REMOVE='$(6)' EQUIV_HOLD='$(7)' \
    EQUIV_LIBS='$(KIT_LIBS_SS)' EQUIV_THREADS='$(EQUIV_THREADS)' \
    EQUIV_WALL='$(EQUIV_WALL)' SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' \
    sh $(TOOLS_DIR)/equiv.sh
