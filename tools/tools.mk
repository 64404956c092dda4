# ============================================================================
# tools.mk : tool commands and options for the flow
# ============================================================================

THREADS       ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT   = tools/synth.tcl
# Release 1.3: the same with register clock gates
SYNTH_LP_SCRIPT = tools/synth_lp.tcl
SYNTH          = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell gatesyn --version)
# The summary line of the log: cells, registers, area and the clock
SYNTH_SUMMARY_PATTERN = [FLOW-040]

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR            = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION    = $(shell laypnr --version)

# The tree builder's own skew bound, which OpenROAD's command lacks
export CTS_SKEW_OPTIONS = -max_skew 50

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM            = poppy sim
SIM_VERSION    = $(shell poppy --version)

# equiv.sh NETLIST SYNTH_DIR WORK_DIR; each of its two jobs gets the budget
EQUIV          = sh tools/equiv.sh
EQUIV_VERSION  = $(shell eqcheck --version)
export EQUIV_BUDGET ?= 900
# The lines of equiv.sh that give each job's result: the RTL job passed, and
# the layout job's line whatever its end
EQUIV_RTL_PASSED  = ^eqcheck equiv_rtl: exit 0
EQUIV_LAYOUT_LINE = eqcheck equiv_layout

# ----------------------------------------------------------------------------
# Commands that the flow needs on the path
# ----------------------------------------------------------------------------

TOOL_COMMANDS  = gatesyn laypnr poppy eqcheck
