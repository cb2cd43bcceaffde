module xcm_part (clk);
 input clk;
 RM_IHPSG13_1P_512x16_c2_bm_bist \u_state.u_sram.u_macro  (.A_CLK(clk));
endmodule
