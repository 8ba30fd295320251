# ----------------------------------------------------------------------
# common.mk               Flow settings shared by both levels
# ----------------------------------------------------------------------
export PLATFORM                 =  asap7
export PYTHON_EXE               ?= $(shell command -v python3)
export FLOW_DIR                 := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR              := $(abspath $(FLOW_DIR)/..)
export SCRIPTS                  := $(FLOW_DIR)/scripts

export FLOW_VARIANT             ?= base
export NUM_CORES                ?= 4

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT             =  LVT RVT SLVT
export CORNER                   =  WC
export CORNERS                  =  slow fast
export SLOW_LIB_FILES           =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES        =  $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export SYNTH_HDL_FRONTEND       =  slang
# Register arrays stay registers under their own names; inferred as
# memories, they were widened and renamed, and no register of the FIR's
# history could be matched with the RTL at sign-off.
export SYNTH_SLANG_ARGS         =  --no-implicit-memories
export SYNTH_ARGS               =  -noabc -booth
export ADDER_MAP_FILE           =
export ABC_CLOCK_PERIOD_IN_PS   =  888.8

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------
export PLACE_DENSITY            =  0.60
export HOLD_SLACK_MARGIN        =  10
# Routed wires add to the slew that placement estimates; scan_en's fan-out
# reached 0.38 ns at sign-off against 0.32 without a margin (run R1).
export SLEW_MARGIN              =  20
export CAP_MARGIN               =  20
export SETUP_SLACK_MARGIN       =  0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so timing repair
# waits for POST_CTS_TCL, which reads the SDC again once the tree is built.
export SKIP_CTS_REPAIR_TIMING   =  1
export PRE_CTS_TCL              =  $(SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL             =  $(SCRIPTS)/post_cts.tcl
# Inert unless GRT_FULL_REROUTE = 1 (mk/stream.mk)
export PRE_GLOBAL_ROUTE_TCL     =  $(SCRIPTS)/grt_fallback.tcl

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
export GDS_ALLOW_EMPTY          =  fakeregfile.*
