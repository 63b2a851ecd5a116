FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 4
export FLOW_HOME PLATFORM_DIR NUM_CORES

BUILD ?= $(CURDIR)/build/flow

# synthesis: TOP SDC OUT [BLACKBOX LIB] -- SOURCES
SYNTHESIZE = gatesyn tools/synth.tcl

# layout: the stock flow's make, with the place-and-route tool as its engine.
# The barred cells go on the command line, where the platform can't overwrite
# them: DFFHQx4, which has no scan twin, the falling-edge flops and latches,
# and the platform's weak x0.33 to x0.67 cells, but for the HB delay cells
# that hold repair wants.
WEAK_CELLS = A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1Ixp* OAI*xp* XNOR2xp* XOR2xp*
LAYOUT_DONT_USE = *x1p*_ASAP7* $(WEAK_CELLS) SDFL* DFFHQx4* DFFLQ* DHL* DLL*
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# a level's layout: LEVEL, then targets
layout = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	-o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc

# one session of the place-and-route tool on a script, for views and checks
SESSION = /usr/local/bin/laypnr -exit -no_init

# synthesis with every module kept, for cells and area by unit
SYNTHESIZE_UNITS = gatesyn tools/unit_sizes.tcl
