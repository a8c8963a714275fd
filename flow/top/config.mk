# ============================================================================
# config.mk    Layout settings of bin_top by stage
# ============================================================================

export PROJECT_DIR      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR      = $(PROJECT_DIR)/flow/top
export SCAN_SCRIPTS_DIR  = $(PROJECT_DIR)/flow/scripts
export TILE_VIEW_DIR    ?= $(PROJECT_DIR)/build/bin_tile

export DESIGN_NAME     = bin_top
export DESIGN_NICKNAME = bin_top
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/bin_top/orfs

# ============================================================================
# Synthesis
# ============================================================================
# The netlist is made outside the flow and copied in as 1_2_yosys.v.

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/bin_top/synth.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/bin_top.sdc

# LVT first, so flops and clock buffers are LVT. RVT is loaded for the
# constraints' port drivers only.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

# The tile's views come from its own flow. The SRAMs have a typical view
# only, which serves both corners under the constraints' derate.
export ADDITIONAL_LEFS = $(TILE_VIEW_DIR)/bin_tile.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEW_DIR)/bin_tile_fast.lib

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# L outline, counter-clockwise from the south-west corner: the hub along the
# south edge, the long arm up the west side and the notch to the north-east.
# The core keeps 2.16 um (eight rows) from every edge. The SRAMs block M1 to
# M4 over 33.6 um of the hub's height, so the hub is 70.2 um tall to leave
# room for its east-west wiring above them (run 009).
export DIE_AREA  = 0 0  283.392 0  283.392 70.2  214.704 70.2  214.704 524.88  0 524.88
export CORE_AREA = 2.16 2.16  281.232 2.16  281.232 68.04  212.544 68.04  212.544 522.72  2.16 522.72

# Tile rows stand 113.94 um apart (tile and a channel under 10 um). The
# columns stand exactly eight M7 strap periods apart (see pdn.tcl).
export TILE_ROW_PITCH    = 113.94
export TILE_COLUMN_PITCH = 106.272

# Rows stop this far from a macro, and cells keep this far in placement.
# 1.62 um closes the gap between the tile columns to rows.
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 1.08 1.08

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan_pre.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Scan: the top's own flops, four chains on each clock
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS      = core_clk:64,65,66,67 axi_clk:68,69,70,71
export SCAN_MAX_LENGTH  = 1500

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl

# Spare clusters after global placement, in proportion to each unit's
# cells and at least one a unit. The areas that must each hold a cluster
# as well are set in global_place.tcl.
export SPARE_FRACTION = 0.010
export SPARE_UNITS    = input=u_input distributor=u_distributor return=u_return resets=u_resets \
                        reader0=u_drainer.reader[0].u_reader reader1=u_drainer.reader[1].u_reader \
                        control=u_drainer.u_control issue=u_drainer.u_issue lists=u_drainer.u_lists \
                        slice=u_drainer.u_slice stage=u_drainer.u_stage \
                        wbuf0=u_wbuf0 wbuf1=u_wbuf1 wbuf2=u_wbuf2 wbuf3=u_wbuf3 \
                        wbuf4=u_wbuf4 wbuf5=u_wbuf5 wbuf6=u_wbuf6 wbuf7=u_wbuf7

# ============================================================================
# Clock trees and repair
# ============================================================================
# The tree step only builds the trees. The repair after it re-reads the
# constraints, so that the port delays count from the trees' mean arrival.

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_tree_post.tcl
export TOP_SDC_FILE           = $(PROJECT_DIR)/constraints/bin_top.sdc

# In ps. Hold inside the tiles is their own; this margin is for the top's
# paths, into the tiles and SRAMs included.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ============================================================================
# Routing and finishing
# ============================================================================
# The tiles' GDS is merged in. The SRAMs are abstracts with no layout, so
# their cells stay empty.

export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/top_detail_route.tcl

export ADDITIONAL_GDS  = $(TILE_VIEW_DIR)/final.gds
export GDS_ALLOW_EMPTY = fake.*

export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                    DECAPx10_ASAP7_75t_L

export SKIP_REPORT_METRICS = 1
