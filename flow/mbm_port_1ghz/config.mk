# ------------------------------------------------------------------
# config.mk : layout settings of the port partition, 1 GHz grade
# ------------------------------------------------------------------

PORT_FLOW                              := $(abspath $(dir $(DESIGN_CONFIG)))
PORT_BUILD                             ?= $(abspath $(PORT_FLOW)/../../build/mbm_port_1ghz)

# ==================================================================
# Design
# ==================================================================

export DESIGN_NAME                     =  mbm_port
export DESIGN_NICKNAME                 =  mbm_port
export PLATFORM                        =  asap7

export WORK_HOME                       =  $(PORT_BUILD)
export VERILOG_FILES                   =  $(PORT_BUILD)/results/1_2_yosys.v
export SDC_FILE                        =  $(PORT_FLOW)/../constraints/mbm_port_1ghz.sdc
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
export PORT_SDC_FILE                   =  $(PORT_FLOW)/../constraints/mbm_port_1ghz.sdc

# The budgets count from the mean clock arrival only once the SDC is read
# again after the tree, so the stock repair is skipped and the hook does it.
export SKIP_CTS_REPAIR_TIMING          =  1

# Hold is padded 10 ps beyond zero at both corners. Flat timing reads hold
# inside the partition a few ps worse than the partition alone, and the top
# launches into the spine inputs from registers beside the pins.
export HOLD_SLACK_MARGIN               =  10
# The repairs before routing aim 20 ps past zero. The flow reads the
# routed partition about 20 ps below sign-off, flat timing reads some
# paths lower than the partition alone, and the HB delay cells leave
# room in the band for it.
export SETUP_SLACK_MARGIN              =  35

# ==================================================================
# Routing
# ==================================================================

export PRE_GLOBAL_ROUTE_TCL            =  $(PORT_FLOW)/grt_pre.tcl

# After detailed routing, timing is repaired once more on extracted wires,
# with a hold margin of 20 ps. Sign-off read the refill inputs 4.5 ps worse
# than this repair does, and flat timing reads hold inside the partition a
# few ps worse again. The grade takes 5 ps more than 900 MHz, because the
# threshold swaps shorten hold paths, and the HB delay cells pad them with
# little area.
export ROUTED_HOLD_MARGIN              =  20

# That repair also sizes down cells on paths with slack. The repairs after
# the tree leave about 1% of the core in oversized buffers and gates, and
# the spare clusters need 0.2% of it within the utilization band of 55 to
# 56%. The flow reads the routed setup slack about 12 ps below sign-off.
export ROUTED_RECOVER                  =  1

# ==================================================================
# Repair at 1 GHz
# ==================================================================

# Threshold swaps after the tree aim this far past zero before any
# upsizing, and the area recovery keeps this much slack on every path and
# the output slews below the constraints' 250 ps.
export PORT_VT_MARGIN                  =  35
export PORT_RECOVER                    =  1
export PORT_RECOVER_MARGIN             =  35
export PORT_RECOVER_SLEW               =  250
