module scan_spare (scan_in, scan_out, scan_en, clk);
  input [0:0] scan_in;
  output [0:0] scan_out;
  input scan_en;
  input clk;
  wire q0, q1, low, spare_q;
  sg13g2_sdfrbpq_1 first (.D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(1'b1), .Q(q0));
  sg13g2_sdfrbpq_1 second (.D(1'b0), .SCD(q0), .SCE(scan_en), .CLK(clk), .RESET_B(1'b1), .Q(q1));
  sg13g2_buf_2 scan_out_buffer_0 (.A(q1), .X(scan_out[0]));
  sg13g2_tielo spare_tie (.L_LO(low));
  sg13g2_sdfrbp_1 spare_q0 (.D(low), .SCD(low), .SCE(low), .CLK(clk), .RESET_B(1'b1), .Q(spare_q), .Q_N());
endmodule
