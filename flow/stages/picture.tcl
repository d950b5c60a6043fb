source $::env(FLOW_ROOT)/flow/lib/kit.tcl

# The router's database is not readable here, so the picture is drawn from the stage's DEF.
read_kit_lefs
read_def $::env(FLOW_BUILD)/$::env(FLOW_PICTURE_FROM).def

save_image -resolution 1.0 $::env(FLOW_BUILD)/reports/$::env(FLOW_PICTURE_FROM).png
