include = "signoff/sultana_hts_140.limits.toml"
name = "sultana_hts_140"
design = "designs/sultana_hts_140.json"

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/r14/sultana_hts/7_spare.def"
gds = "build/r14/sultana_hts/7_spare.gds"

[[mode]]
name = "func"
sdc = ["constraints/sultana_hts_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sultana_hts_140.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "hts_ink"
lef = "build/r14/hts_ink/views/hts_ink.lef"
gds = "build/r14/hts_ink/6_fix.gds"
lib = { slow = "build/r14/hts_ink/views/hts_ink_slow.lib", typical = "build/r14/hts_ink/views/hts_ink_typ.lib", fast = "build/r14/hts_ink/views/hts_ink_fast.lib" }

# DATA TRANSITION
# The constraints of both modes hold every data net to 0.75 ns.
[timing]
max_slew_ns = 0.75

# SCAN PORT BUDGETS
[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 40.0]

# SCAN
# The partitions read scan_in only while scan_en is high, and placement puts the top's own flip-flops ahead of them.
[[inserted]]
hold = { scan_en = 0, "u_ink_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are stitched ahead of the partitions' chains after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_ink_*"]
modes = ["func"]
reason = "every partition releases the raw resets through synchronizers of its own, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw core reset, asserted at once and released through the two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "raw ring reset, asserted at once and released through the two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q"]
reason = "four-phase request from the ring clock into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_q"]
reason = "four-phase acknowledge from the core clock back into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_op_q", "u_ring_node.hold_addr_q", "u_ring_node.hold_wdata_q"]
reason = "operation, address and data stay still from the request until the acknowledge falls, and the core reads them only after the synchronized request; a ring reset keeps this because it spans 10 clk edges, in which the core side ends any transfer that the reset cut"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_rdata_q", "u_ring_node.resp_refused_q", "u_ring_node.resp_served_q"]
reason = "the response stays still from the acknowledge until the next request, and the ring reads it only after the synchronized acknowledge"

# FROZEN LAYOUT
# The 140 MHz grade changes only the partition. The top's layout is release 1.2's final database,
# written again to DEF by OpenROAD, since the command takes no start that is the final layout
# itself, and its GDS is streamed again around the grade's partition.
[frozen]
start = "build/sultana_hts/7_spare.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the 140 MHz grade puts its partition under release 1.2's top, whose layout stays as it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# DECKS
# The top holds over 10,000 cells, so its runs leave out the kit's extra DRC rules as a release
# run does. The partition's own runs keep them, and the partition's GDS is clean under them.
# The kit's density rules are left to the chip, because their 800 um windows take the notch, which
# only the formatter's layout fills, as empty on the unit's GDS alone.
[decks]
extra_rules = false
