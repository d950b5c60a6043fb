source $::env(FLOW_ROOT)/flow/lib/kit.tcl

# The router's database is not readable here, so the picture is drawn from the stage's DEF.
read_kit_lefs
read_def $::env(FLOW_BUILD)/$::env(FLOW_PICTURE_FROM).def

# The picture is about 800 pixels wide, whatever the size of the level.
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 800.0}] $::env(FLOW_BUILD)/reports/$::env(FLOW_PICTURE_FROM).png
