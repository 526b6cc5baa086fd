export DESIGN_NAME = ulrs_top
export DESIGN_NICKNAME = ulrs
export PLATFORM = asap7

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# SYNTHESIS
# The netlist and the SDC come from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(ULRS_NETLIST)
export SDC_FILE = $(ULRS_SDC)

# FLOORPLAN
# DIE_AREA and CORE_AREA come from flow/floorplan.py.
include $(ULRS_FLOORPLAN_MK)
export FLOORPLAN_NUMBERS = $(ULRS_FLOORPLAN_TCL)
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# The strap pairs of the DFT channel, nearest its middle, that drop no vias onto the rails of the
# operand rows (flow/pdn_channel.tcl).
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_channel.tcl
export CHANNEL_STRAP_PAIRS = 1

# SCAN
# 16 chains on clk and one on cfg_clk. The first synchroniser stages stay out of the chains.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_SKIP_REGISTERS = *sync_stage1*
export SCAN_CHAINS = clk 16 cfg_clk 1

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/release_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# Setup slack that the second placed repair aims for, in ps, for the skew and the derates of the
# clock tree's branches, which the ideal clocks of placement leave out.
export PLACE_SETUP_MARGIN = 15

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Timing is repaired in the post-tree hook, after the constraints are read again with the tree built.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps after the tree and at global route, for the routed wires.
export HOLD_SLACK_MARGIN = 10
# The clock-path slew that the tree is built for, in ps at the slow corner.
export CTS_CLOCK_SLEW = 45
# The skew bound of the subtree under each DFT lane's trunk buffer, in ps.
export LANE_TREE_SKEW = 6

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
# Signal nets whose pins span LONG_NET_SPAN um across, and with LONG_NET_MACRO_NETS = 1 the nets
# that an SRAM drives, keep to LONG_NET_LAYERS (flow/route_setup.tcl).
export LONG_NET_SPAN = 40
export LONG_NET_LAYERS = M4-M7
export LONG_NET_MACRO_NETS = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/reroute.tcl
# The ECO on the routed layout repairs up to these slacks, in ps. The setup margin keeps 10 ps in
# hand because sign-off read the bank read path 4.5 ps slower than the flow on run s17, and the
# margin of run s15 at sign-off was 5.5 ps.
export ECO_SETUP_MARGIN = 10
# The hold margin keeps 12 ps in hand because the flow's hold at the SRAM write pins at FF ran
# 2.8 ps above sign-off's on run l4-c17 (8.40 against 5.59 ps at u_bank4 wd_in[19]).
export ECO_HOLD_MARGIN = 12
# SLVT share of the cells in percent, that of sign-off run s15, above which the ECO takes no new SLVT cell.
export ECO_SLVT_SHARE = 26.4
# Setup slack in ps below which the ECO's leakage recovery ends no path that it slows.
export ECO_LEAKAGE_FLOOR = 15

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
