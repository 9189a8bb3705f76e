# Tools of the implementation flow. Every other make file and script names
# them only through these variables.

# synthesis
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>/dev/null)

# synthesis of one partition: $(1) settings file, $(2) netlist, $(3) log
synth_partition = $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) > $(3) 2>&1

# place and route, run by the layout flow as its OpenROAD
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_VERSION  = $(shell $(PNR_EXE) -version 2>/dev/null)
