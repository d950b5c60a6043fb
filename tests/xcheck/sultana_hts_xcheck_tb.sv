// Four-state run of the unit's netlist that flags any unknown control or ring output after reset.
`timescale 1ns / 1ps

module sultana_hts_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_QUIET_CYCLES = 4;
  localparam int RING_SPACING = 12;      // ring cycles from a last byte to the next header
  localparam int RING_STAGES = 5;
  localparam int BEATS = 40;
  localparam int TIMEOUT_CYCLES = 4000;

  localparam logic [2:0] OP_REG_WRITE = 3'd1;
  localparam logic [2:0] OP_REG_READ = 3'd2;
  localparam logic [2:0] OP_THR_WRITE = 3'd3;
  localparam logic [2:0] OP_THR_READ = 3'd4;

  localparam logic [2:0] HOP_TOP = 3'd0;
  localparam logic [2:0] HOP_CYAN = 3'd1;
  localparam logic [2:0] HOP_MAGENTA = 3'd2;
  localparam logic [2:0] HOP_BLACK = 3'd4;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #3.92 clk = ~clk;

  initial begin
    #7.1;
    forever #20 ring_clk = ~ring_clk;
  end

  // UNIT
  logic         rst_n;
  logic         ring_rst_n;
  logic [167:0] in_data;
  logic         in_valid;
  logic         in_ready;
  logic [47:0]  out_data;
  logic         out_valid;
  logic         out_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  sultana_hts dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Sampling starts once both resets have been held for their minimum length, and never stops.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string clock_name);
    samples++;
    if ($isunknown({in_ready, out_valid, ring_out_frame, ring_out_data})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("unknown output at %0t on %s: in_ready %b out_valid %b ring_out_frame %b ring_out_data %b",
               $time, clock_name, in_ready, out_valid, ring_out_frame, ring_out_data);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample("ring_clk");
    end
  end

  // RING HOST
  // Bytes change at the falling edge, half a ring cycle from the edge that samples them.
  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;
    end
  endtask

  task automatic ring_send(logic [2:0] op, logic [2:0] hop, logic [7:0] bytes[$]);
    @(negedge ring_clk);
    ring_in_frame <= 1'b1;
    ring_in_data <= {op, 2'b00, hop};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_data <= bytes[i];
    end
    ring_idle(RING_SPACING);
  endtask

  // Every read answers with a status byte, so the bench keeps the last packet that left the ring.
  logic [7:0] returned[$];
  logic [7:0] last_packet[$];

  always @(negedge ring_clk) begin
    if (checking) begin
      if (ring_out_frame === 1'b1) begin
        returned.push_back(ring_out_data);
      end else if (returned.size() > 0) begin
        last_packet = returned;
        returned.delete();
      end
    end
  end

  // EGRESS
  // Handshakes are counted at the falling edge, from the values that the next rising edge will take.
  int delivered = 0;

  always @(negedge clk) begin
    out_ready = ($urandom_range(3) != 0);
    if (checking && out_valid === 1'b1 && out_ready) begin
      delivered++;
    end
  end

  // STIMULUS
  int accepted;

  function automatic logic [167:0] random_beat();
    logic [191:0] bits;
    for (int word = 0; word < 6; word++) begin
      bits[word * 32 +: 32] = $urandom();
    end
    return bits[167:0];
  endfunction

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    in_valid = 1'b0;
    in_data = 'x;
    out_ready = 1'b1;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;

    // RESET
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    join
    @(negedge clk);
    checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(RING_QUIET_CYCLES);

    // RING TRAFFIC
    // A knot read from the last partition and a threshold written and read back carry known data round the ring.
    ring_send(OP_REG_READ, HOP_BLACK, '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    ring_idle(RING_STAGES);
    if (last_packet.size() != 13 || last_packet[10] !== 8'h01 || last_packet[11] !== 8'h20) begin
      $error("knot read not served: %p", last_packet);
    end
    ring_send(OP_THR_WRITE, HOP_MAGENTA, '{8'h05, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h08});
    ring_send(OP_THR_READ, HOP_MAGENTA, '{8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                                          8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    ring_idle(RING_STAGES);
    if (last_packet.size() != 20 || last_packet[11] !== 8'h01 || last_packet[12] !== 8'h11) begin
      $error("threshold read not served: %p", last_packet);
    end
    ring_send(OP_REG_WRITE, HOP_TOP, '{8'h00, 8'h01, 8'h00});

    // BEATS
    // Data is unknown in every cycle without valid, as the interface allows.
    accepted = 0;
    while (accepted < BEATS) begin
      @(negedge clk);
      if ($urandom_range(4) != 0) begin
        in_valid = 1'b1;
        in_data = random_beat();
      end else begin
        in_valid = 1'b0;
        in_data = 'x;
      end
      if (in_valid && in_ready === 1'b1) begin
        accepted++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 'x;
    repeat (64) @(negedge clk);
    if (delivered != BEATS) begin
      $error("%0d beats accepted, %0d delivered", BEATS, delivered);
    end

    // CORE RESET IN TRAFFIC
    fork
      begin
        repeat (8) begin
          @(negedge clk);
          in_valid = 1'b1;
          in_data = random_beat();
        end
        @(negedge clk);
        in_valid = 1'b0;
        in_data = 'x;
      end
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (64) @(negedge clk);

    // RING RESET IN A PACKET
    fork
      ring_send(OP_REG_READ, HOP_BLACK, '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(2 * RING_SPACING);

    if (unknowns == 0) begin
      $display("PASS xcheck: %0d samples without an unknown output, %0d beats delivered", samples, delivered);
    end else begin
      $error("FAIL xcheck: %0d of %0d samples had an unknown output", unknowns, samples);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES * 5) @(posedge clk);
    $fatal(1, "FAIL xcheck: time-out");
  end

endmodule
