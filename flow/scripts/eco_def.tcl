# the routed layout again from its DEF, with the swapped masters
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/eco.def
write_db $::env(BUILD_DIR)/eco.odb
