// Partition alone against reference-model vectors at any lane count.
`timescale 1ns / 1ps

module hts_ink_lanes_tb;

  parameter int LANES = 4;

  localparam int RECORDS = 8192;
  localparam int RING_SPACING = 14;      // ring cycles from a last byte to the next header
  localparam int DRAIN_CYCLES = 64;

  localparam logic [3:0] KIND_END = 4'h0;
  localparam logic [3:0] KIND_REG_WRITE = 4'h1;
  localparam logic [3:0] KIND_REG_READ = 4'h2;
  localparam logic [3:0] KIND_THR_WRITE = 4'h3;
  localparam logic [3:0] KIND_THR_READ = 4'h4;
  localparam logic [3:0] KIND_BEAT = 4'hA;
  localparam logic [3:0] KIND_EGRESS = 4'hB;
  localparam logic [3:0] KIND_RUN = 4'hC;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #3.92 clk = ~clk;

  initial begin
    #13.3;
    forever #20 ring_clk = ~ring_clk;
  end

  // PARTITION
  logic                 rst_n;
  logic                 ring_rst_n;
  logic                 in_valid;
  logic [10*LANES-1:0]  in_data;
  logic [2*LANES-1:0]   in_tag;
  logic [15:0]          in_x;
  logic [15:0]          in_y;
  logic                 run;
  logic                 out_valid;
  logic [3*LANES-1:0]   out_drop;
  logic [7:0]           ring_in_data;
  logic                 ring_in_frame;
  logic [7:0]           ring_out_data;
  logic                 ring_out_frame;
  logic [4:0]           scan_out;

  hts_ink #(
    .LANES (LANES)
  ) u_dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .in_x           (in_x),
    .in_y           (in_y),
    .run            (run),
    .out_valid      (out_valid),
    .out_drop       (out_drop),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'd0),
    .scan_out       (scan_out)
  );

  // VECTORS
  logic [191:0] records [RECORDS];
  logic [3*LANES-1:0] expected_drop [$];
  logic [191:0] beat_record [$];
  string vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int n = 0; n < RECORDS; n++) begin
      records[n] = '0;
    end
    $readmemh(vector_file, records);
    for (int n = 0; n < RECORDS; n++) begin
      if (records[n][191:188] == KIND_EGRESS) begin
        expected_drop.push_back(records[n][3*LANES-1:0]);
      end
      if (records[n][191:188] == KIND_BEAT) begin
        beat_record.push_back(records[n]);
      end
    end
    if (expected_drop.size() != beat_record.size()) begin
      $fatal(1, "%s has %0d beats and %0d expected beats", vector_file, beat_record.size(), expected_drop.size());
    end
  end

  // EGRESS CHECK
  int beats_sent = 0;
  int gaps = 0;
  int delivered = 0;
  int mismatches = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (delivered >= expected_drop.size()) begin
        errors++;
        $error("egress beat %0d has no beat behind it", delivered);
      end else if (out_drop !== expected_drop[delivered]) begin
        if (mismatches == 0) begin
          report_mismatch(delivered);
        end
        mismatches++;
      end
      delivered++;
    end
  end

  function automatic void report_mismatch(int index);
    logic [191:0] beat;
    beat = beat_record[index];
    $display("FIRST MISMATCH lanes %0d beat %0d at x %0d y %0d", LANES, index, beat[127:112], beat[111:96]);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d tag %0d code %4d drop %0d expected %0d", lane, beat[64 + 2*lane +: 2], beat[10*lane +: 10],
               out_drop[3*lane +: 3], expected_drop[index][3*lane +: 3]);
    end
  endfunction

  // RING DRIVER
  logic [7:0] reply [$];
  int refusals = 0;

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      reply.push_back(ring_out_data);
    end
  end

  task automatic ring_packet(input logic [7:0] packet [$]);
    logic [7:0] header;
    header = packet[0];
    forever begin
      reply.delete();
      foreach (packet[k]) begin
        @(negedge ring_clk);
        ring_in_frame = 1'b1;
        ring_in_data = packet[k];
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
      repeat (RING_SPACING) @(negedge ring_clk);
      if (reply.size() != packet.size()) begin
        errors++;
        $error("ring packet %02h came back with %0d of %0d bytes", header, reply.size(), packet.size());
        return;
      end
      if (reply[0] == {header[7:5], 2'b10, 3'd7}) begin
        return;
      end
      if (reply[0] != {header[7:5], 2'b01, 3'd7} || refusals > 100) begin
        errors++;
        $error("ring packet %02h came back with header %02h", header, reply[0]);
        return;
      end
      refusals++;
    end
  endtask

  task automatic configure(input logic [191:0] entry);
    logic [7:0] packet [$];
    logic [3:0] kind;
    logic [10:0] address;
    logic [63:0] data;
    logic [7:0] status;
    logic [63:0] got;
    int length;
    kind = entry[191:188];
    status = entry[183:176];
    address = entry[74:64];
    data = entry[63:0];
    packet.push_back({kind[2:0], 2'b00, 3'd0});
    packet.push_back(address[7:0]);
    case (kind)
      KIND_REG_WRITE: begin
        packet.push_back(data[7:0]);
        packet.push_back(data[15:8]);
      end
      KIND_THR_WRITE: begin
        packet.push_back({5'd0, address[10:8]});
        for (int k = 0; k < 8; k++) begin
          packet.push_back(data[8*k +: 8]);
        end
      end
      KIND_REG_READ: begin
        repeat (8 + 3) packet.push_back(8'h00);
      end
      default: begin
        packet.push_back({5'd0, address[10:8]});
        repeat (8 + 9) packet.push_back(8'h00);
      end
    endcase
    ring_packet(packet);

    // Read replies: status then data, low byte first
    if (kind == KIND_REG_READ || kind == KIND_THR_READ) begin
      int at;
      at = (kind == KIND_REG_READ) ? 10 : 11;
      length = (kind == KIND_REG_READ) ? 2 : 8;
      got = '0;
      for (int k = 0; k < length; k++) begin
        got[8*k +: 8] = reply[at + 1 + k];
      end
      if (reply[at] !== status || (status == 8'h01 && got !== data)) begin
        errors++;
        $error("read of %03h: status %02h data %h, expected status %02h data %h", address, reply[at], got, status, data);
      end
    end
  endtask

  // STIMULUS
  task automatic send_beat(input logic [191:0] entry);
    while ($urandom_range(0, 3) == 0) begin
      @(posedge clk);
      in_valid <= 1'b0;
      gaps++;
    end
    @(posedge clk);
    in_valid <= 1'b1;
    in_data <= entry[10*LANES-1:0];
    in_tag <= entry[64 +: 2*LANES];
    in_x <= entry[127:112];
    in_y <= entry[111:96];
    beats_sent++;
  endtask

  task automatic wait_delivered();
    @(posedge clk);
    in_valid <= 1'b0;
    fork
      wait (delivered == beats_sent);
      begin
        repeat (DRAIN_CYCLES) @(posedge clk);
        errors++;
        $error("only %0d of %0d beats came out", delivered, beats_sent);
      end
    join_any
    disable fork;
  endtask

  initial begin
    logic [191:0] entry;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    in_x = '0;
    in_y = '0;
    run = 1'b0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;

    // RESET
    repeat (6) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // RECORDS
    for (int n = 0; n < RECORDS; n++) begin
      entry = records[n];
      case (entry[191:188])
        KIND_END: break;
        KIND_EGRESS: ;
        KIND_BEAT: send_beat(entry);
        KIND_RUN: begin
          wait_delivered();
          run <= entry[0];
          @(posedge clk);
        end
        default: begin
          wait_delivered();
          configure(entry);
        end
      endcase
    end
    wait_delivered();
    repeat (8) @(posedge clk);

    // RESULT
    if (refusals != 0) begin
      errors++;
      $error("%0d packets refused at the specified spacing", refusals);
    end
    if (delivered != expected_drop.size()) begin
      errors++;
      $error("%0d beats delivered, %0d expected", delivered, expected_drop.size());
    end
    if (mismatches != 0) begin
      $error("lanes %0d: %0d of %0d beats differ from the model", LANES, mismatches, expected_drop.size());
    end
    if (errors == 0 && mismatches == 0) begin
      $display("PASS lanes %0d: %0d beats equal to the model, %0d idle cycles among them", LANES, delivered, gaps);
    end else begin
      $display("FAIL lanes %0d: %0d mismatches, %0d other errors", LANES, mismatches, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
