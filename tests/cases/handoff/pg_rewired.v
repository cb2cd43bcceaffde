module top (VDD, VSS, a, y);
 inout VDD;
 inout VSS;
 input a;
 output y;
 sg13g2_buf_1 u1 (.A(a), .X(n1), .VDD(VDD), .VSS(VSS));
 sg13g2_inv_1 u2 (.A(a), .Y(y), .VDD(VDD), .VSS(VSS));
 sg13g2_antennanp diode_0 (.A(n1), .VDD(VDD), .VSS(VSS));
endmodule
