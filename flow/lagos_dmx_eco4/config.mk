export DESIGN_NAME = lagos_dmx
export DESIGN_NICKNAME = lagos_dmx
export PLATFORM = asap7

# libraries and corners, with the SRAM and the placed partition's views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(dir $(DESIGN_CONFIG))../../build/eco4/lagos_slice/abstract/lagos_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(dir $(DESIGN_CONFIG))../../build/eco4/lagos_slice/abstract/lagos_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(dir $(DESIGN_CONFIG))../../build/eco4/lagos_slice/abstract/lagos_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(dir $(DESIGN_CONFIG))../../build/eco4/lagos_slice/abstract/lagos_slice_fast.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan: the synthesized cells and 4,494 um2 of SRAM at 52% of the core less the partition
# column, with the die's width on the site grid, and a 3.024 um strip for the west ports' buffers.
# Rows stop half a micron east and west of a macro, so that the strip has rows, and 1.62 um north
# and south, so that the 3 um gaps between partitions have none.
export DIE_AREA = 0 0 222.642 157.140
export CORE_AREA = 1.080 1.080 221.562 156.060
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_floorplan.tcl
export IO_CONSTRAINTS = $(dir $(DESIGN_CONFIG))../scripts/top_pins.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_pdn.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_scan.tcl
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_clock_balance.tcl
export HOLD_SLACK_MARGIN = 10

# finish
export PRE_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))../scripts/top_layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(dir $(DESIGN_CONFIG))../../build/eco4/lagos_slice/6_final.gds
