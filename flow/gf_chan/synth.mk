# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 $(project)/scripts/design_files.py $(project)/designs/gf_chan.json)
export SDC_FILE       = $(project)/constraints/gf_chan_func.sdc
export GF_SDC_FILE    = $(SDC_FILE)
export GF_SHIFT_SDC_FILE = $(project)/constraints/gf_chan_shift.sdc
export PROJECT_DIR    = $(project)
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
