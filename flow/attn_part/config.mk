PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS := $(PROJECT)/flow/scripts

export DESIGN_NAME = attn_part
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/attn_part.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT)/constraints/attn_part.sdc
export DESIGN_SDC = $(SDC_FILE)

# the flow leaves scan_en free, so that shift paths get hold repair too
export SCAN_ENABLE_FREE = 1

# libraries: three thresholds, slow and fast corners, memories in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_128x64
MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Floorplan. The first synthesis gave 15,965 um2 of cells, 18,489 um2 once
# its flip-flops are scan flops. With the memories' 14,767 um2, 63% of the
# core is 52,787 um2: 219.08 um (4,057 sites) by 240.84 um (446 row pairs),
# inside a 1.08 um margin.
export DIE_AREA = 0 0 221.238 243.0
export CORE_AREA = 1.08 1.08 220.158 241.92
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/partition_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(SCRIPTS)/taps.tcl
export PDN_TCL = $(SCRIPTS)/partition_grid.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_replace.tcl

# placement: pins on the spine edge, chains stitched after global placement
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/partition_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = core_clk {0 1 2 3}

# clock tree: memories join the register tree, budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on timing unless it is bounded; the port
# registers must stay within 30 ps of the mean arrival.
# SLVT clock buffers: the park gate's enable is captured one period after
# the pin registers launch it, which holds the tree's insertion below 550 ps
# at SS (the partition's own tree went from 414 to 288 ps mean)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
	-buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(SCRIPTS)/clock_tree_before.tcl
export POST_CTS_TCL = $(SCRIPTS)/clock_tree_after.tcl
# scan links join flops on one leaf after the tree and are timed inside the
# block, so they get only the margin that flat timing takes from its paths
export SCAN_HOLD_MARGIN = 6
# Detailed routing took 13 ps of setup and 12 ps of hold from the global
# route's estimate, and flat timing reads hold inside a block a few ps worse
# than the block alone.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12

# routing: M1 to M6, M7 and above belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Repair on the routed and extracted design. Sign-off read the hold of the
# spine inputs 8 ps worse than the flow, so hold gets the larger margin.
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_repair.tcl
# hold repair of the ends that miss the margin only, and the scan links'
# own margin after global routing too (flow/scripts/hold_args.tcl,
# flow/scripts/global_route_repair.tcl); on from the sixth layout, off in
# the fifth, whose repair padded ends that met the margin
export HOLD_MISSED_ONLY ?= 1
export GRT_SCAN_MARGIN ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_repair.tcl
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 12
