# The runner's wire estimates follow its own extraction once they are given the extraction rules.
# Without them, the placed clock tree read 0.3 ns early against the routed one, and hold into the
# banks read met where the routed layout missed it.
proc hook_constraints {} {
  set_extraction_rules_file $::rcx_rules
}
