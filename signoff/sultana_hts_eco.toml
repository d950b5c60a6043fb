include = "signoff/sultana_hts.limits.toml"
name = "sultana_hts_eco"
design = "designs/sultana_hts_eco.json"

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/sultana_hts/7_spare.def"
gds = "build/sultana_hts/7_spare.gds"

[[mode]]
name = "func"
sdc = ["constraints/sultana_hts.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sultana_hts.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "hts_ink"
lef = "build/hts_ink/views/hts_ink.lef"
gds = "build/hts_ink/6_eco.gds"
lib = { slow = "build/hts_ink/views/hts_ink_slow.lib", typical = "build/hts_ink/views/hts_ink_typ.lib", fast = "build/hts_ink/views/hts_ink_fast.lib" }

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
# The change request goes into release 1.1's routed top by metal alone. The start is that
# database as its DEF, which the command reads. The spare cells that take the new logic keep
# their places and masters, and only their pins are wired anew, so base_layers finds no change
# in them and they need no except entry, which the command refuses where it matches nothing.
[frozen]
start = "build/sultana_hts/6_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.2 adds the EGRESS_HELD status bit by a metal-only ECO on the spare cells of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# DECKS
# The top holds over 10,000 cells, so its runs leave out the kit's extra DRC rules as a release
# run does. The partition's own runs keep them, and the partition's GDS is clean under them.
# The kit's density rules are left to the chip, because their 800 um windows take the notch, which
# only the formatter's layout fills, as empty on the unit's GDS alone.
[decks]
extra_rules = false
