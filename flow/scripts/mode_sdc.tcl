foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
write_sdc -no_timestamp $::env(SDC_OUT)
