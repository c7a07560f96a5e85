define_corners $::env(CORNER_NAME)
foreach library $::env(LIBERTY) {
  read_liberty -corner $::env(CORNER_NAME) $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS)/lagos_dmx_$::env(CORNER_NAME).spef
read_spef $::env(VIEWS)/lagos_dmx_$::env(CORNER_NAME).spef

# the model carries no source latency, the chip gives its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $::env(CORNER_NAME) $::env(VIEWS)/lagos_dmx_$::env(CORNER_NAME).lib

# the abstract keeps the reserved M7 stripes free, so obstructions follow the shapes. The stripes'
# routing blockages kept the block's own wiring out of them and are no shapes of the block: they
# leave this session's copy, so that the abstract shows the stripes free for the chip's wiring.
if { $::env(CORNER_NAME) == "slow" } {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if { $layer != "NULL" && [$layer getName] == "M7" } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "abstract: $removed M7 reservation blockages left out"
  write_abstract_lef $::env(VIEWS)/lagos_dmx.lef
}
