# A layout's DEF read and written again by OpenROAD: the same database in a file of its own.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(REWRITE_LEFS) {
  read_lef $lef
}
read_def $::env(REWRITE_IN)
write_def $::env(REWRITE_OUT)
