# ============================================================================
# config.mk    ORFS settings for the rasterizer tile
# ============================================================================

export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR    = $(PROJECT_DIR)/flow/tile
export TILE_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = bin_tile
export DESIGN_NICKNAME = bin_tile
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/bin_tile/orfs

# ============================================================================
# Synthesis
# ============================================================================
# The netlist is made outside the flow and copied in as 1_2_yosys.v.

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/bin_tile/synth.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/bin_tile.sdc

# LVT first, so flops and clock buffers are LVT. RVT is loaded only because
# the constraints name its buffers as port drivers, and is barred by the
# DONT_USE_CELLS that the make fragment passes.
export ASAP7_USE_VT   = LVT SLVT RVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export ADDER_MAP_FILE =

# Clock wires are estimated on M5, not at the platform's average of all layers
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/set_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================

# The outline is fixed at RTL freeze: 104.009 um square, which 58% starting
# utilization of that RTL's post-scan-swap cell area gave (run 007). Later
# RTL keeps it, so the top's channels and the tile's feed points hold.
export DIE_AREA  = 0 0 104.009 104.009
export CORE_AREA = 1.08 1.08 102.929 102.929

export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan_post.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Scan: eight chains on core_clk, ports scan_in[n] and scan_out[n]
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS      = core_clk:0,1,2,3,4,5,6,7
export SCAN_MAX_LENGTH  = 1500

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/detail_place_post.tcl

# Spare clusters after global placement, 1.5% of the units' cells, spread
# over each unit in proportion to its cells
export SPARE_FRACTION = 0.015
export SPARE_UNITS    = input=u_input setup=u_setup stepper=u_stepper evaluators=u_evaluators \
                        mask=u_mask encoder=u_encoder packer=u_packer

# ============================================================================
# Clock tree and repair
# ============================================================================
# The tree step only builds the tree. The repair after it re-reads the
# constraints, so that the port delays count from the tree's mean arrival.

export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/clock_tree_post.tcl
export TILE_SDC_FILE          = $(PROJECT_DIR)/constraints/bin_tile.sdc

# In ps. Hold inside the tile reads 4 to 6 ps worse in flat timing of the
# top than here, so repair keeps 10 ps over the SDC's hold uncertainty.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ============================================================================
# Routing and finishing
# ============================================================================

export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/hooks/tile_detail_route.tcl

export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                    DECAPx10_ASAP7_75t_L

export SKIP_REPORT_METRICS = 1
