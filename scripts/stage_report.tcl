# core_clk slack of one stage's database at the corner whose libraries are given, and its cell count
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
# once the tree stands, the port budgets count from the clock's mean arrival
set ::clock_tree_built [expr { $::env(CLOCKS) eq "propagated" }]
read_sdc $::env(CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set setup [get_property [find_timing_paths -path_group core_clk -path_delay max -group_path_count 1] slack]
set hold [get_property [find_timing_paths -path_group core_clk -path_delay min -group_path_count 1] slack]
puts [format "stage %-18s instances %6d  core_clk setup %7.1f ps  hold %7.1f ps (%s clocks)" \
  $::env(STAGE_NAME) [llength [$block getInsts]] $setup $hold $::env(CLOCKS)]
