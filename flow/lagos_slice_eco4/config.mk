export DESIGN_NAME = lagos_slice
export DESIGN_NICKNAME = lagos_slice
export PLATFORM = asap7

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan: 1,972 um2 of cells with scan flops at 52% in a core of 124 rows, so that four
# partitions, their gaps and the north channel give a top of about 1.4:1
export DIE_AREA = 0 0 115.398 35.640
export CORE_AREA = 1.080 1.080 114.318 34.560
# release 1.3's pins, so that release 1.6 drops into its place
export IO_CONSTRAINTS = $(dir $(DESIGN_CONFIG))../scripts/release_pins.tcl
export LEVEL_PINS = $(dir $(DESIGN_CONFIG))../scripts/slice_pins.tcl
export RELEASE_PINS = $(dir $(DESIGN_CONFIG))release_pins.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scripts/scan_swap.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_scan.tcl
export PLACE_DENSITY = 0.68
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/slice_cts_repair.tcl
export HOLD_SLACK_MARGIN = 15
