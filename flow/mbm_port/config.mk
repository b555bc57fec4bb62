# ------------------------------------------------------------------
# config.mk : layout settings of the port partition
# ------------------------------------------------------------------

PORT_FLOW                              := $(abspath $(dir $(DESIGN_CONFIG)))
PORT_BUILD                             ?= $(abspath $(PORT_FLOW)/../../build/mbm_port)

# ==================================================================
# Design
# ==================================================================

export DESIGN_NAME                     =  mbm_port
export DESIGN_NICKNAME                 =  mbm_port
export PLATFORM                        =  asap7

export WORK_HOME                       =  $(PORT_BUILD)
export VERILOG_FILES                   =  $(PORT_BUILD)/results/1_2_yosys.v
export SDC_FILE                        =  $(PORT_FLOW)/../constraints/mbm_port.sdc
export MBM_SCAN_FREE                   =  1

export NUM_CORES                       =  4

# ==================================================================
# Libraries and corners
# ==================================================================

export ASAP7_USE_VT                    =  LVT RVT SLVT
export CORNER                          =  WC
export ADDER_MAP_FILE                  =

export ADDITIONAL_LEFS                 =  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS                 =  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS                         =  slow fast
export SLOW_LIB_FILES                  =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                  =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==================================================================
# Floorplan
# ==================================================================

export FLOORPLAN_PLAN                  =  $(PORT_BUILD)/floorplan.tcl
-include $(PORT_BUILD)/floorplan.mk

# Pins are placed in the floorplan step, which also keeps the stock pin
# placer from moving them later.
export FOOTPRINT_TCL                   =  $(PORT_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL              =  $(PORT_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL             =  $(PORT_FLOW)/macros.tcl
export PDN_TCL                         =  $(PORT_FLOW)/pdn.tcl

# Row cut around the SRAMs. The 16 um bank channels keep rows of 15 um,
# which is still long enough to receive taps.
export MACRO_ROWS_HALO_X               =  0.5
export MACRO_ROWS_HALO_Y               =  1.08

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL   =  $(PORT_FLOW)/scan_stitch.tcl
export SCAN_CHAINS                     =  4
export SCAN_CHAIN_LIMIT                =  2000

# Spare clusters, placed by the scan stitch hook before it stitches
export SPARE_TCL                       =  $(PORT_FLOW)/../spares/spares.tcl
export SPARE_CLUSTERS                  =  $(PORT_FLOW)/../spares/clusters.py
export SPARE_PLAN                      =  $(PORT_BUILD)/floorplan.json
export SPARE_CONE_PORTS                =  grant_req grant_fwd grant_rsp slot_grant link_tx_credit
export SPARE_STRAP_LAYERS              =

export PLACE_DENSITY                   =  0.60
export GPL_TIMING_DRIVEN               =  1
export GPL_ROUTABILITY_DRIVEN          =  1

# ==================================================================
# Routing layers
# ==================================================================

export MIN_ROUTING_LAYER               =  M2
export MIN_CLK_ROUTING_LAYER           =  M4
export MAX_ROUTING_LAYER               =  M6

# ==================================================================
# Clock tree
# ==================================================================

export CTS_BUF_LIST                    =  BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL                     =  $(PORT_FLOW)/cts_pre.tcl
export POST_CTS_TCL                    =  $(PORT_FLOW)/cts_post.tcl
export PORT_SDC_FILE                   =  $(PORT_FLOW)/../constraints/mbm_port.sdc

# The budgets count from the mean clock arrival only once the SDC is read
# again after the tree, so the stock repair is skipped and the hook does it.
export SKIP_CTS_REPAIR_TIMING          =  1

# Hold is padded 10 ps beyond zero at both corners. Flat timing reads hold
# inside the partition a few ps worse than the partition alone, and the top
# launches into the spine inputs from registers beside the pins.
export HOLD_SLACK_MARGIN               =  10
export SETUP_SLACK_MARGIN              =  0

# The repairs after the tree and after global route close setup misses by
# threshold swaps first, which cost no area. With the HB delay cells free
# for hold, the partition routed at 54.75% with every cell on a path of
# 25 ps slack sized down, below its band of 55 to 56%, so it keeps the
# sizes that repair chose (PORT_RECOVER 0).
export PORT_VT_MARGIN                  =  20
export PORT_RECOVER                    =  0

# ==================================================================
# Routing
# ==================================================================

export PRE_GLOBAL_ROUTE_TCL            =  $(PORT_FLOW)/grt_pre.tcl

# After detailed routing, timing is repaired once more on extracted wires,
# with a hold margin of 15 ps. Sign-off read the refill inputs 4.5 ps worse
# than this repair does, and flat timing reads hold inside the partition a
# few ps worse again.
export ROUTED_HOLD_MARGIN              =  15

# That repair sizes nothing down, for the same reason as PORT_RECOVER.
export ROUTED_RECOVER                  =  0
