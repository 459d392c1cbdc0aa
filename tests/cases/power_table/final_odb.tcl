foreach lef $::env(POWER_TABLE_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_TABLE_DEF)
write_db $::env(POWER_TABLE_ODB)
