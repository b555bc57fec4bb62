# ------------------------------------------------------------------
# config.mk : layout settings of the top level
# ------------------------------------------------------------------

ifndef TOP_FLOW
TOP_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
endif
TOP_BUILD  ?= $(abspath $(TOP_FLOW)/../../build/mbm_top)
PORT_VIEWS ?= $(abspath $(TOP_FLOW)/../../build/mbm_port/views)

# ==================================================================
# Design
# ==================================================================

export DESIGN_NAME      = mbm_top
export DESIGN_NICKNAME  = mbm_top
export PLATFORM         = asap7

export WORK_HOME        = $(TOP_BUILD)
export RESULTS_DIR      = $(TOP_BUILD)/results
export LOG_DIR          = $(TOP_BUILD)/logs
export REPORTS_DIR      = $(TOP_BUILD)/reports
export OBJECTS_DIR      = $(TOP_BUILD)/objects

export VERILOG_FILES    = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE         = $(TOP_FLOW)/../constraints/mbm_top.sdc
export MBM_SCAN_FREE    = 1
export MBM_OUTPUT_MARGIN = 80
export MBM_INPUT_MARGIN  = 20

export NUM_CORES        = 4

# ==================================================================
# Libraries and corners
# ==================================================================

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDER_MAP_FILE   =

export PORT_LEF         = $(PORT_VIEWS)/mbm_port.lef
export PORT_LIB_SLOW    = $(PORT_VIEWS)/mbm_port_slow.lib
export PORT_LIB_FAST    = $(PORT_VIEWS)/mbm_port_fast.lib

export ADDITIONAL_LEFS  = $(PORT_LEF)
export ADDITIONAL_LIBS  = $(PORT_LIB_SLOW)

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PORT_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PORT_LIB_FAST)

# ==================================================================
# Floorplan
# ==================================================================

export FLOORPLAN_PLAN   = $(TOP_BUILD)/floorplan/floorplan.tcl
-include $(TOP_BUILD)/floorplan/floorplan.mk

export PRE_FLOORPLAN_TCL    = $(TOP_FLOW)/dont_use.tcl
export FOOTPRINT_TCL        = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/partitions.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/blockages.tcl

# A row halo of 3.24 um takes the rows out of the 6.2 um channels between
# partitions, whose short rows would get no taps.
export MACRO_ROWS_HALO_X    = 3.24
export MACRO_ROWS_HALO_Y    = 0.54
export MACRO_PLACE_HALO     = 3.24 0.54

# ==================================================================
# Placement
# ==================================================================

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/port_regions.tcl
export PORT_REGION_DEPTH    = 30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CORE_CHAINS     = 32 33 34 35
export SCAN_APB_CHAIN       = 36
export SCAN_CHAIN_LIMIT     = 2000

# Spare clusters, placed by the scan stitch hook before it stitches
export SPARE_TCL            = $(TOP_FLOW)/../spares/spares.tcl
export SPARE_CLUSTERS       = $(TOP_FLOW)/../spares/clusters.py
export SPARE_PLAN           = $(TOP_BUILD)/floorplan/floorplan.json
export SPARE_CONE_PORTS     =
export SPARE_STRAP_LAYERS   = M3

export PLACE_DENSITY        = 0.40
# Timing-driven global placement rebuffered the spine buses on the fly,
# which added 10,600 cells and left a worse slack after repair than a
# plain placement followed by the setup repair of repair_place.tcl.
export GPL_TIMING_DRIVEN    = 0
export GPL_ROUTABILITY_DRIVEN = 1

# ==================================================================
# Clock tree
# ==================================================================

# The trunk and H-tree are built by clock_trunk.tcl, and the tree builder
# adds only the leaf trees below the column taps. Repair waits for the
# constraints to be read again on the built tree.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MBM_TOP_SDC            = $(SDC_FILE)

export CLOCK_TRUNK_CELL       = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_SKEW        = 25
export CLOCK_PARTITION_WINDOW = 10
# The partition's tree puts its registers' mean about 137 ps after its
# pin, so a lead of 150 ps sets them about 13 ps ahead of the top's.
export CLOCK_PARTITION_LEAD   = 150
export CLOCK_PARTITION_CELL   = BUFx4_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_TREE_DONT_USE    = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL INV*_ASAP7_75t_R INV*_ASAP7_75t_SL

export HOLD_SLACK_MARGIN      = 10

# ==================================================================
# Routing
# ==================================================================

# Repair waits for detailed routing and extracted wires. The repair after
# global routing sharpened the edges of every net into or over a
# partition and added 15,000 buffers, none of them for a limit.
export SKIP_INCREMENTAL_REPAIR = 1
# After detailed routing, hold is repaired on extracted wires to 5 ps.
export ROUTED_HOLD_MARGIN     = 5

# ==================================================================
# Final layout
# ==================================================================

# The partition's GDS holds its SRAMs as empty cells, which the platform
# lets pass.
export TOP_PORT_GDS          ?= $(abspath $(TOP_FLOW)/../../build/mbm_port/results/6_final.gds)
export ADDITIONAL_GDS         = $(TOP_PORT_GDS)

# ==================================================================
# Routing layers
# ==================================================================

export MIN_ROUTING_LAYER     = M2
# Clock nets above the leaves, the trunk among them, route on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/layer_rc.tcl

# ==================================================================
# Spare flops' clocks
# ==================================================================

# After detailed routing, spare_clock.tcl moves a spare flop whose clock
# arrives outside the span of the logic registers to the leaf net of a
# register within this many um whose arrival is nearer their mean.
export SPARE_CLOCK_REACH     = 20
export SPARE_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# A logic register this many ps from the mean is moved as well, and left
# out of the span that the spare flops are held to.
export CLOCK_OUTLIER         = 40
