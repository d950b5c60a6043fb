include = "signoff/hts_ink_140.limits.toml"
design = "designs/hts_ink_140.json"

# A trial of the fixes is judged from its own build folder with -D build=FOLDER.
[vars]
build = "build/r14"

[files]
synth = "$build/hts_ink/1_synth.v"
def = "$build/hts_ink/6_fix.def"
gds = "$build/hts_ink/6_fix.gds"

[[mode]]
name = "func"
sdc = ["constraints/hts_ink_140.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hts_ink_140.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DATA TRANSITION
# The constraints of both modes hold every data net to 0.75 ns.
[timing]
max_slew_ns = 0.75

# PORT BUDGETS
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ring_in_*", "scan_in[4]"]
modes = ["func"]
input_ns = [-0.2, 30.0]

[[timing.port]]
name = ["ring_out_*", "scan_out[4]"]
modes = ["func"]
output_ns = [-0.1, 30.0]

# The 140 MHz budget set, derived from release 1.2's top with the partition's registers clocked
# about 0.3 ns later from its clk pin (Partition budgets, Budget set of the 140 MHz grade).
[[timing.port]]
name = ["in_valid", "in_data", "in_tag", "in_x", "in_y", "run"]
modes = ["func"]
input_ns = [-0.2, 4.83]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.2, 4.55]

[[timing.port]]
name = ["out_valid", "out_drop"]
modes = ["func"]
output_ns = [-0.1, 3.30]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.1, 5.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.2, 30.0]
output_ns = [-0.1, 30.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

# CROSSINGS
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

# DECKS
# The kit's density rules run on the filled GDS.
[decks]
density = true

# FROZEN INTERFACE
# The 140 MHz partition lays out release 1.1's synthesized netlist again under this grade's
# constraints, behind release 1.1's ports, pins and outline, so that a chip that places the
# 127.5 MHz unit places this one unchanged. Its start is release 1.1's final partition as its DEF.
[frozen]
start = "build/hts_ink/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 140 MHz grade keeps release 1.1's interface, so that the top and a chip take it without change"

# GOALS
# Hold margin, release 1.1's power of 10.77 mW scaled by the clock, and release 1.1's cell area
# plus 5%.
[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 11.8

[[goal]]
figure = "cell_area_um2"
max = 391000
