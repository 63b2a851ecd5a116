PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SCRIPTS := $(PROJECT)/flow/scripts
PARTITION := $(abspath $(WORK_HOME)/../attn_part)

export DESIGN_NAME = berwick_attn
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/berwick_attn.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT)/constraints/berwick_attn.sdc
export DESIGN_SDC = $(SDC_FILE)

# the flow leaves scan_en free, so that shift paths get hold repair too
export SCAN_ENABLE_FREE = 1

# libraries: three thresholds, slow and fast corners; the query buffer and
# the partition's abstract in both
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION)/views/attn_part.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION)/views/attn_part_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/views/attn_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/views/attn_part_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/views/attn_part_typical.lib
export ADDITIONAL_GDS = $(PARTITION)/results/asap7/attn_part/base/6_final.gds

# Floorplan. Partitions of 221.238 by 243.0 um sit 5.4 um in from the die's
# edge (a 2.16 um core margin and a 3.24 um channel), with a 70.2 um spine
# between the pairs and a 6.48 um channel between south and north.
export DIE_AREA = 0 0 523.476 503.28
export CORE_AREA = 2.16 2.16 521.316 501.12
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(SCRIPTS)/taps.tcl
export PDN_TCL = $(SCRIPTS)/top_grid.tcl
export POST_PDN_TCL = $(SCRIPTS)/top_blockages.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_replace.tcl
# the synchronizers stay off the chains
export SCAN_EXCLUDE = *_sync.*

# placement: pins on the south edge, chains stitched after global placement
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5 M7
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = core_clk {16 17 18} hclk {19}

# clock tree: the query buffer joins the register tree, budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder spends skew on timing unless it is bounded. At a limit of
# 30 ps it kept 52 ps back for that skew and for routing (CTS-0911), and its
# tree came out 76 ps deeper, with the latest register past the park gate's
# 550 ps at SS; at 60 ps it spent none, and the port registers stay within
# 12 ps of each other.
# SLVT clock buffers: the park gate's enable is captured one period after
# the pin registers launch it, which holds the tree's insertion below 550 ps
# at SS (the partition's own tree went from 414 to 288 ps mean)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
	-buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL = $(SCRIPTS)/clock_tree_before.tcl
export POST_CTS_TCL = $(SCRIPTS)/clock_tree_after.tcl
# scan links join flops on one leaf after the tree, and the top's own paths
# read the same in flat timing, so they keep only a few ps
export SCAN_HOLD_MARGIN = 3
# Detailed routing took up to 9 ps of setup from the global route's
# estimate, on the long chain outputs to the south edge.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 5

# routing: M1 to M7, over the partitions M7 alone; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# repair on the routed and extracted design, with a little margin for the
# difference between the flow's extraction and sign-off's
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_repair.tcl
# hold repair of the ends that miss the margin only, and the scan links'
# own margin after global routing too (flow/scripts/hold_args.tcl,
# flow/scripts/global_route_repair.tcl); on from the sixth layout, off in
# the fifth, whose repair padded ends that met the margin
export HOLD_MISSED_ONLY ?= 1
export GRT_SCAN_MARGIN ?= 1
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/global_route_repair.tcl
export ROUTED_SETUP_MARGIN = 5
# Sign-off read the top's least hold 2.4 ps under the flow's routed margin
# of 5 ps once only missed ends were repaired (record "Hold repair of missed
# ends only"), so the routed margin keeps that difference and a few ps more.
export ROUTED_HOLD_MARGIN = 9
# the stream inputs' hold is repaired against the earlier mean arrival that
# flat timing may take over the partitions' registers (constraints/berwick_attn.sdc);
# 16 ps until the tree balanced late partitions too
export INPUT_HOLD_MARGIN = 8
export PRE_FINAL_REPORT_TCL = $(SCRIPTS)/top_final.tcl
