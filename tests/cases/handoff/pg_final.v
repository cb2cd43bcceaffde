module top (a, y);
 input a;
 output y;
 sg13g2_buf_1 u1 (.A(a), .X(n1));
 sg13g2_inv_1 u2 (.A(n1), .Y(y));
endmodule
