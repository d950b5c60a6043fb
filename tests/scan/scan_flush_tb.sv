// Shift test of every scan chain of a stitched netlist, with lengths given by plusargs.
`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT hts_ink
`endif

module scan_flush_tb;

  localparam int CHAINS = 5;
  localparam int WINDOW = 256;           // bits compared after the first one arrives
  localparam real SHIFT_HALF_PERIOD = 20.0;

  // CLOCKS
  // Both clocks shift at 25 MHz in phase, so one cycle count serves every chain.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_HALF_PERIOD) clk = ~clk;
  always #(SHIFT_HALF_PERIOD) ring_clk = ~ring_clk;

  // DESIGN
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic              in_valid = 1'b0;
  logic              ring_in_frame = 1'b0;
  logic [7:0]        ring_in_data = 8'h00;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LENGTHS
  int length[CHAINS];
  bit inverted[CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $fatal(1, "FAIL scan: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        $fatal(1, "FAIL scan: no polarity for chain %0d", chain);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // SHIFT
  // Bit n goes in before rising edge n and leaves scan_out after edge n + length, read at the falling edge.
  logic pattern[CHAINS][$];
  int mismatches[CHAINS];
  int compared[CHAINS];
  int early[CHAINS];

  initial begin
    #1;
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < WINDOW) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][sent] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $error("chain %0d: bit %0d left as %b, expected %b", chain, sent, scan_out[chain],
                     pattern[chain][sent] ^ inverted[chain]);
            end
          end
        end else if (sent == -1 && !$isunknown(scan_out[chain])) begin
          // Every flip-flop starts unknown, so a known bit one cycle early means a short chain.
          early[chain]++;
        end
        pattern[chain].push_back(1'($urandom()));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0 && compared[chain] == WINDOW) begin
        $display("PASS scan chain %0d: %0d flip-flops, %0d bits intact", chain, length[chain], WINDOW);
      end else begin
        $error("FAIL scan chain %0d: %0d flip-flops, %0d of %0d bits wrong%s", chain, length[chain],
               mismatches[chain], compared[chain], early[chain] ? ", known before the first bit was due" : "");
      end
    end
    $finish;
  end

endmodule
