# diamantina_attn synthesis through ORFS (make's command line adds DONT_USE_CELLS)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = diamantina_attn
export DESIGN_NICKNAME = diamantina_attn
export PLATFORM = asap7

# sources
# The partition is hardened on its own and stays a black box here. slang still resolves every module
# below it, so the partition's sources and its macros' Liberty are read as well.
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ROOT)/rtl/partition/*.sv)) \
                       $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = attn_partition
export SDC_FILE = $(ROOT)/constraints/diamantina_attn.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDITIONAL_LEFS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# mapping
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# The exp2 and log2 tables (257 words of 25 bits at most) are inferred as ROMs and mapped to gates.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/diamantina_attn.canonicalize.tcl
