# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(shell python3 $(project)/scripts/design_files.py $(project)/design.json)
export SDC_FILE       = $(project)/constraints/gf_rx_func.sdc
export GF_SDC_FILE    = $(SDC_FILE)
export PROJECT_DIR    = $(project)
export ABC_CLOCK_PERIOD_IN_PS = 904.2

# macros: the partition's abstract and the kit's SRAMs, which have one typical view
export SYNTH_BLACKBOXES = gf_chan
export ADDITIONAL_LEFS  = $(kit)/lef/fakeram_256x64.lef $(kit)/lef/fakeram_256x128.lef $(views)/gf_chan.lef
export ADDITIONAL_LIBS  = $(kit)/lib/NLDM/fakeram_256x64.lib $(kit)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
