module blk (scan_in, scan_out, clk);
 input [1:0] scan_in;
 output [1:0] scan_out;
 input clk;
 sg13g2_sdfrbp_1 \f0  (.CLK(clk), .SCD(scan_in[0]), .Q(n0));
 sg13g2_sdfrbp_1 \f1  (.CLK(clk), .SCD(n0), .Q(scan_out[0]));
 sg13g2_sdfrbp_1 \f2  (.CLK(clk), .SCD(scan_in[1]), .Q(scan_out[1]));
endmodule

module top (clk, test_mode, scan_in, scan_out);
 input clk;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire n1;
 sg13g2_sdfrbp_1 \a[0]$_DFF_  (.CLK(clk), .SCD(scan_in[0]), .Q(\a_q[0] ));
 sg13g2_buf_2 rep1 (.A(\a_q[0] ), .X(n1));
 sg13g2_inv_1 inv1 (.A(n1), .Y(n2));
 sg13g2_buf_1 inv2 (.A(n2), .X(n3));
 sg13g2_dllrq_1 lock_0 (.D(n3), .GATE_N(clk), .Q(n4), .RESET_B(high));
 blk u_blk (.clk(clk), .scan_in({scan_in[1], n4}), .scan_out({n6, n5}));
 sg13g2_and2_1 gate0 (.A(tm), .B(n5), .X(n7));
 sg13g2_buf_1 tmbuf (.A(test_mode), .X(tm));
 sg13g2_buf_4 port0 (.A(n7), .X(scan_out[0]));
 sg13g2_sdfrbp_1 b (.CLK(clk), .SCD(n6), .Q(n8));
 assign scan_out[1] = n8;
endmodule
