# The runner's wire estimates follow its own extraction once they are given the extraction rules.
# Without them, a layout whose clock tree stage read +0.13 ns of setup slack and +0.05 ns of hold
# missed both once routed (-0.46 ns and -0.07 ns); with them the routed layout kept +0.10 ns and
# +0.05 ns.
proc hook_constraints {} {
  set_extraction_rules_file $::rcx_rules
}
