--- a/tb/hts_tb_pkg.sv
+++ b/tb/hts_tb_pkg.sv
@@ -51,6 +51,8 @@
   localparam int CONTROL_RUN = 1;
   localparam int CONTROL_RESTART = 2;
   localparam int CONTROL_SNAPSHOT = 4;
+  localparam int STATUS_RESTART_IGNORED = 1;
+  localparam int STATUS_EGRESS_HELD = 2;
 
   // PARTITION REGISTERS
   localparam int INK_STATUS = 'hF0;
@@ -144,6 +146,8 @@
     bit taken;
     bit refused;
     int tries;
+    longint sent_cycle;                 // core cycle at which its header was last sent
+    int sent_held;                      // the bench's EGRESS_HELD at that time
 
     function new(int node, int op);
       this.node = node;
--- a/tb/sultana_hts_tb.sv
+++ b/tb/sultana_hts_tb.sv
@@ -136,6 +136,8 @@
   int          line_width_live;
   int          page_length_live;
   int          top_status;
+  int          egress_held;             // STATUS bit 1, or HELD_UNKNOWN
+  longint      held_last_edge;          // last edge with out_valid high and out_ready low
   int          pos_x;
   int          pos_y;
   longint      drop_count [INKS][SIZES];
@@ -143,6 +145,7 @@
   int          identity_contone [INKS][POSITIONS];
 
   localparam longint COUNT_MASK = (64'd1 << 40) - 1;
+  localparam int HELD_UNKNOWN = -1;
 
   function automatic void model_core_reset();
     for (int ink = 0; ink < INKS; ink++) begin
@@ -166,6 +169,7 @@
     line_width_live = 1024;
     page_length_live = 1024;
     top_status = 0;
+    egress_held = 0;
     pos_x = 0;
     pos_y = 0;
     flush_scoreboard();
@@ -247,7 +251,7 @@
       if (address == TOP_PAGE_LENGTH)
         return page_length_shadow;
       if (address == TOP_STATUS)
-        return top_status;
+        return top_status | ((egress_held == 1) ? STATUS_EGRESS_HELD : 0);
       if (address >= TOP_COUNT && address < TOP_COUNT + 3 * INKS * SIZES) begin
         index = (address - TOP_COUNT) / 3;
         part = (address - TOP_COUNT) % 3;
@@ -500,6 +504,10 @@
       if (stall_check && (out_valid !== 1'b1 || out_data !== stall_data))
         fail($sformatf("egress beat %h changed to %h (valid %b) while stalled", stall_data, out_data, out_valid));
       stall_check = (out_valid === 1'b1) && (out_ready === 1'b0);
+      if (stall_check) begin
+        held_last_edge = cycle + 1;
+        egress_held = 1;
+      end
       stall_data = out_data;
       if (delivered_last_edge)
         credit--;
@@ -700,6 +708,8 @@
     if (host_frame)
       drive_byte(0, byte'(random32()));
     drive_until(ring_open_cycle);
+    packet.sent_cycle = cycle;
+    packet.sent_held = egress_held;
     foreach (packet.tx[i])
       drive_byte(1, packet.tx[i]);
     node_last[packet.node & 7] = ring_cycle;
@@ -836,6 +846,27 @@
     end
   endtask
 
+  // The bench cannot tell at which edge a clearing write took effect, so a hold of the egress
+  // while the write was on its way leaves EGRESS_HELD unknown until a read settles it.
+  function automatic void model_held_clear(ring_packet packet);
+    egress_held = (held_last_edge > packet.sent_cycle) ? HELD_UNKNOWN : 0;
+  endfunction
+
+  // A read sent while EGRESS_HELD was set must see it set. One that met a hold on its way may
+  // see it either way, and one that met none settles an unknown bit.
+  function automatic void check_status_read(ring_packet packet, int value);
+    bit moved;
+    bit undecided;
+    int expected;
+    moved = held_last_edge > packet.sent_cycle;
+    undecided = (egress_held == HELD_UNKNOWN) || (moved && packet.sent_held != 1);
+    expected = top_status | (undecided ? (value & STATUS_EGRESS_HELD) : (egress_held << 1));
+    if (value != expected)
+      fail($sformatf("register 0:%h read %h, expected %h", TOP_STATUS, value, expected));
+    if (!moved)
+      egress_held = (value & STATUS_EGRESS_HELD) >> 1;
+  endfunction
+
   // Applies a returned packet to the model and checks what a read brought back.
   function automatic void account(ring_packet packet);
     int status;
@@ -844,7 +875,11 @@
     if (!packet.returned || !packet.taken)
       return;
     case (packet.op)
-      OP_REG_WRITE: model_register_write(packet.node, packet.address, int'(packet.data));
+      OP_REG_WRITE: begin
+        model_register_write(packet.node, packet.address, int'(packet.data));
+        if (packet.node == NODE_TOP && packet.address == TOP_STATUS && (packet.data & STATUS_EGRESS_HELD) != 0)
+          model_held_clear(packet);
+      end
       OP_THR_WRITE: if (packet.node != NODE_TOP) model_threshold_write(packet.node - 1, packet.address, packet.data);
       OP_REG_READ: begin
         status = packet.status();
@@ -852,6 +887,8 @@
         data = packet.read_data();
         if (status != STATUS_SERVED)
           fail($sformatf("register read %0d:%h returned status %h", packet.node, packet.address, status));
+        else if (packet.node == NODE_TOP && packet.address == TOP_STATUS)
+          check_status_read(packet, int'(data[15:0]));
         else if (data[15:0] != 16'(expected))
           fail($sformatf("register %0d:%h read %h, expected %h", packet.node, packet.address, data[15:0], expected));
       end
@@ -2773,6 +2810,338 @@
     stop_run();
   endtask
 
+  // EGRESS HELD
+  localparam real HELD_PERIOD_NS = 8.0;  // five core cycles to a ring cycle
+  localparam int HELD_FIRST_EDGE = 2;
+  localparam int HELD_LAST_EDGE = 14;
+
+  // Read through the model, which must already hold the value that the run expects.
+  task automatic check_status(int expected);
+    int modelled;
+    modelled = top_status | ((egress_held == 1) ? STATUS_EGRESS_HELD : 0);
+    if (egress_held == HELD_UNKNOWN || modelled != expected)
+      fail($sformatf("testbench setup: the model holds STATUS %h with EGRESS_HELD %0d, the run expects %h", top_status,
+                     egress_held, expected));
+    reg_check(NODE_TOP, TOP_STATUS);
+  endtask
+
+  // A few beats wait at the egress with out_ready low, then leave.
+  task automatic hold_egress(int cycles);
+    longint start;
+    start = cycle;
+    ingress_mode = INGRESS_ALWAYS;
+    egress_mode = EGRESS_RANDOM;
+    egress_percent = 0;
+    stream(6, 400);
+    wait_cycles(cycles);
+    drain(400);
+    if (held_last_edge <= start)
+      fail("testbench setup: the egress was never held");
+  endtask
+
+  task automatic clear_then_read(bit polite);
+    if (egress_held != 1)
+      fail("testbench setup: EGRESS_HELD is not set before the clearing write");
+    queue_reg_write(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD);
+    queue_reg_read(NODE_TOP, TOP_STATUS);
+    run_batch(polite);
+    if (egress_held != 0)
+      fail("testbench setup: the read after the clearing write did not settle EGRESS_HELD");
+  endtask
+
+  // Each trial must see the crossing decided alike, so the core edges are kept off the ring edges.
+  task automatic align_core_clock();
+    real gap;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      @(posedge ring_clk);
+      gap = $realtime;
+      @(posedge clk);
+      gap = $realtime - gap;
+      if (gap > 1.0 && gap < HELD_PERIOD_NS - 1.0)
+        return;
+      period_ns = HELD_PERIOD_NS + 1.5;
+      repeat (2)
+        @(posedge clk);
+      period_ns = HELD_PERIOD_NS;
+      repeat (2)
+        @(posedge clk);
+    end
+    fail("testbench setup: the core edges stay on the ring edges");
+  endtask
+
+  // Edges are counted from the ring edge at which the top node takes the last byte that the
+  // request needs. A read lets the egress be held from edge `edges` on, and a clearing write
+  // lets it go after that edge.
+  task automatic timed_status_access(bit is_read, int edges, output int value);
+    ring_packet packet;
+    ring_packet packets [$];
+    int needed;
+    if (is_read) begin
+      packet = reg_read_packet(NODE_TOP, TOP_STATUS, 8'h00);
+      needed = 2;
+    end else begin
+      packet = reg_write_packet(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD);
+      needed = REG_WRITE_LENGTH;
+    end
+    ring_settle();
+    fork
+      begin
+        ring_send(packet);
+        ring_put(0, 0);
+      end
+      begin
+        wait (ring_in_frame === 1'b1);
+        repeat (needed)
+          @(posedge ring_clk);
+        repeat (edges - 1)
+          @(posedge clk);
+        if (is_read) begin
+          if (egress_held != 0)
+            fail($sformatf("testbench setup: the egress was held before edge %0d", edges));
+          egress_mode = EGRESS_RANDOM;
+          egress_percent = 0;
+        end
+        @(negedge clk);
+        if (out_valid !== 1'b1 || out_ready !== 1'b0)
+          fail($sformatf("testbench setup: the egress is not held at edge %0d", edges));
+        @(posedge clk);
+        if (!is_read)
+          egress_mode = EGRESS_ALWAYS;
+      end
+    join
+    packets.push_back(packet);
+    ring_collect(packets);
+    value = -1;
+    if (!packet.returned || !packet.taken)
+      fail("timed STATUS access was not taken");
+    else if (is_read && packet.status() != STATUS_SERVED)
+      fail($sformatf("timed STATUS read returned status %h", packet.status()));
+    else if (is_read)
+      value = int'(packet.read_data());
+  endtask
+
+  // A read returns the flags as they stand after the edge that follows the one at which the core
+  // takes it, and a write takes effect at that same edge. So the last edge at which a read still
+  // sees a hold that starts there must be the first at which a hold outlasts a clearing write.
+  task automatic held_timing();
+    int reads [HELD_LAST_EDGE + 1];
+    int writes [HELD_LAST_EDGE + 1];
+    int value;
+    int status;
+    int last_read;
+    logic [63:0] data;
+    real full_period_ns;
+    string read_text;
+    string write_text;
+
+    full_period_ns = period_ns;
+    period_ns = HELD_PERIOD_NS;
+    align_core_clock();
+    ingress_mode = INGRESS_ALWAYS;
+    egress_mode = EGRESS_ALWAYS;
+    ingress_budget = -1;
+    wait_cycles(40);
+
+    // read against the start of a hold
+    for (int edges = HELD_FIRST_EDGE; edges <= HELD_LAST_EDGE; edges++) begin
+      trial_name = $sformatf("STATUS read, egress held from edge %0d", edges);
+      egress_mode = EGRESS_ALWAYS;
+      wait_cycles(2);
+      reg_write(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD);
+      timed_status_access(1, edges, value);
+      if (value >= 0 && (value & ~STATUS_EGRESS_HELD) != top_status)
+        fail($sformatf("STATUS reads %h with RESTART_IGNORED %0d", value, top_status));
+      reads[edges] = (value >> 1) & 1;
+    end
+
+    // clearing write against the end of a hold
+    for (int edges = HELD_FIRST_EDGE; edges <= HELD_LAST_EDGE; edges++) begin
+      trial_name = $sformatf("clearing write, egress held up to edge %0d", edges);
+      egress_mode = EGRESS_RANDOM;
+      egress_percent = 0;
+      wait_cycles(30);
+      timed_status_access(0, edges, value);
+      wait_cycles(2);
+      raw_read(reg_read_packet(NODE_TOP, TOP_STATUS, 8'h00), status, data);
+      if (status != STATUS_SERVED)
+        fail($sformatf("STATUS read returned status %h", status));
+      writes[edges] = int'(data[1]);
+      egress_held = int'(data[1]);
+    end
+
+    // both patterns against one boundary
+    trial_name = "hold and clear at one edge";
+    last_read = HELD_FIRST_EDGE - 1;
+    while (last_read < HELD_LAST_EDGE && reads[last_read + 1] == 1)
+      last_read++;
+    read_text = "";
+    write_text = "";
+    for (int edges = HELD_FIRST_EDGE; edges <= HELD_LAST_EDGE; edges++) begin
+      read_text = {read_text, reads[edges] ? "1" : "0"};
+      write_text = {write_text, writes[edges] ? "1" : "0"};
+    end
+    $display("note: EGRESS_HELD after reads from edge %0d: %s, after clearing writes: %s", HELD_FIRST_EDGE, read_text,
+             write_text);
+    if (last_read < HELD_FIRST_EDGE || last_read == HELD_LAST_EDGE)
+      fail($sformatf("reads against holds from edge %0d on gave %s, with no edge at which they stop seeing it",
+                     HELD_FIRST_EDGE, read_text));
+    for (int edges = HELD_FIRST_EDGE; edges <= HELD_LAST_EDGE; edges++) begin
+      if (reads[edges] != int'(edges <= last_read))
+        fail($sformatf("a read sees a hold that starts at edge %0d but not one at %0d: %s", last_read, edges, read_text));
+      if (writes[edges] != int'(edges >= last_read))
+        fail($sformatf("EGRESS_HELD is %0d after a hold that ends at edge %0d, and a read samples at edge %0d: %s",
+                       writes[edges], edges, last_read, write_text));
+    end
+
+    ingress_budget = 0;
+    drain(400);
+    period_ns = full_period_ns;
+  endtask
+
+  task automatic test_egress_held();
+    longint start;
+
+    // reset value
+    power_on();
+    trial_name = "STATUS after power-on";
+    check_status(0);
+    configure_standard(32, 4);
+
+    // traffic that never holds the egress
+    trial_name = "traffic with out_ready high";
+    ingress_mode = INGRESS_RANDOM;
+    ingress_percent = 70;
+    ingress_withdraw_percent = 5;
+    egress_mode = EGRESS_ALWAYS;
+    start_run();
+    fork
+      stream(300, 4000);
+      begin
+        wait_cycles(100);
+        check_status(0);
+      end
+    join
+    drain(400);
+
+    // out_ready low while no beat waits
+    trial_name = "out_ready low with the egress empty";
+    egress_mode = EGRESS_RANDOM;
+    egress_percent = 30;
+    wait_cycles(200);
+    check_status(0);
+
+    // random back-pressure
+    trial_name = "random back-pressure";
+    start = cycle;
+    ingress_mode = INGRESS_RANDOM;
+    ingress_percent = 80;
+    egress_mode = EGRESS_BURSTS;
+    egress_percent = 50;
+    egress_burst_max = 20;
+    fork
+      stream(400, 8000);
+      begin
+        while (held_last_edge <= start)
+          @(posedge clk);
+        wait_cycles(random_range(1, 20));
+        check_status(STATUS_EGRESS_HELD);
+      end
+    join
+    drain(400);
+
+    // kept with out_ready high from then on
+    trial_name = "EGRESS_HELD kept";
+    ingress_mode = INGRESS_ALWAYS;
+    stream(400, 1000);
+    check_status(STATUS_EGRESS_HELD);
+    drain(400);
+    wait_cycles(200);
+    check_status(STATUS_EGRESS_HELD);
+
+    // writes that leave it
+    trial_name = "writes that leave EGRESS_HELD";
+    reg_write(NODE_TOP, TOP_STATUS, STATUS_RESTART_IGNORED);
+    check_status(STATUS_EGRESS_HELD);
+    reg_write(NODE_TOP, TOP_CONTROL, CONTROL_RUN | CONTROL_RESTART);
+    check_status(STATUS_EGRESS_HELD | STATUS_RESTART_IGNORED);
+    queue_reg_write(NODE_TOP, TOP_STATUS, 0);
+    queue_reg_write(NODE_TOP, TOP_STATUS, 'hFFFC);
+    queue_reg_write(NODE_TOP, TOP_CONTROL, CONTROL_RUN | CONTROL_RESTART);
+    queue_reg_write(NODE_TOP, TOP_LINE_WIDTH, 32 | 2);
+    queue_reg_write(NODE_TOP, 'h07, 'hFFFF);
+    queue_reg_write(NODE_TOP, 'h13, 'hFFFF);
+    queue_reg_write(NODE_TOP, 'hA3, 'hFFFF);
+    run_batch();
+    check_status(STATUS_EGRESS_HELD | STATUS_RESTART_IGNORED);
+    reg_write(NODE_TOP, TOP_STATUS, STATUS_RESTART_IGNORED);
+    check_status(STATUS_EGRESS_HELD);
+
+    // bit 1 alone, then both bits in one write
+    trial_name = "clearing writes";
+    reg_write(NODE_TOP, TOP_CONTROL, CONTROL_RUN | CONTROL_RESTART);
+    reg_write(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD);
+    check_status(STATUS_RESTART_IGNORED);
+    reg_write(NODE_TOP, TOP_STATUS, STATUS_RESTART_IGNORED);
+    check_status(0);
+    hold_egress(20);
+    reg_write(NODE_TOP, TOP_CONTROL, CONTROL_RUN | CONTROL_RESTART);
+    check_status(STATUS_EGRESS_HELD | STATUS_RESTART_IGNORED);
+    reg_write(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD | STATUS_RESTART_IGNORED);
+    check_status(0);
+
+    // first read after a clearing write, at the specified spacing and as soon as the node takes it
+    trial_name = "read straight after a clearing write";
+    hold_egress(15);
+    clear_then_read(1);
+    hold_egress(15);
+    clear_then_read(0);
+
+    // ring reset alone leaves it either way
+    trial_name = "ring reset alone";
+    for (int held = 1; held >= 0; held--) begin
+      if (held)
+        hold_egress(15);
+      ring_settle();
+      pulse_ring_reset(RING_RESET_CYCLES, held ? 2.5 : 22.0);
+      mark_nodes_busy();
+      node_last[NODE_TOP] = 0;
+      check_status(held ? STATUS_EGRESS_HELD : 0);
+      if (held)
+        reg_write(NODE_TOP, TOP_STATUS, STATUS_EGRESS_HELD);
+    end
+
+    // hold and clear at one edge
+    held_timing();
+
+    // core reset alone, in traffic with back-pressure, and the first read after it
+    trial_name = "core reset alone";
+    ingress_mode = INGRESS_RANDOM;
+    ingress_percent = 85;
+    egress_mode = EGRESS_BURSTS;
+    egress_percent = 60;
+    egress_burst_max = 12;
+    ingress_budget = -1;
+    wait_cycles(random_range(100, 200));
+    if (egress_held != 1)
+      fail("testbench setup: the egress was never held before the core reset");
+    ring_settle();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    mark_nodes_busy();
+    ring_open_cycle = 0;
+    node_last[NODE_TOP] = 0;
+    check_status(0);
+    ingress_budget = 0;
+
+    // set again after the reset
+    trial_name = "back-pressure after the core reset";
+    tag_mode = 0;
+    restart_after_core_reset();
+    hold_egress(15);
+    check_status(STATUS_EGRESS_HELD);
+    stop_run();
+    check_counters_quiet();
+  endtask
+
   // MAIN
   initial begin : main
     clk = 1'b0;
@@ -2808,6 +3177,7 @@
     ready_steady = 0;
     record_history = 0;
     counts_exact = 1;
+    held_last_edge = -1;
     ingress_mode = INGRESS_ALWAYS;
     ingress_percent = 100;
     ingress_withdraw_percent = 0;
@@ -2874,6 +3244,7 @@
       "reset_both": test_reset_both();
       "run_gate": test_run_gate();
       "spacing": test_spacing();
+      "egress_held": test_egress_held();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
