# ORFS settings for the synthesis of ibdfe; floorplan onwards runs our own Tcl

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = ibdfe
export DESIGN_NICKNAME = ibdfe

# RTL as listed in design.json, unless make's command line names other files
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell python3 -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' \
  $(DESIGN_JSON) $(PROJECT_ROOT))
endif

export SDC_FILE = $(PROJECT_ROOT)/constraints/ibdfe.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# SRAM views
MACRO_NAMES = fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The RTL carries immediate assertions, which only the slang frontend reads
# (and ignores)
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner, flat
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
# LVT first, so flops, clock gates and clock buffers are LVT. RVT is left out:
# offered it, ABC took it for two thirds of the logic, which placed 27 ps worse.
export ASAP7_USE_VT = LVT SLVT

# The stock FAx1/HAxp5 adder map and Yosys's own ABC pass gave slow arithmetic at
# this clock, so both are off and ORFS's timing-driven ABC maps everything.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Write out the synchronizer instances before flattening loses the modules
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/list_synchronizers.tcl

# DONT_USE_CELLS must come from make's command line (see the Makefile), because
# the platform assigns it and would overwrite a value set here.
