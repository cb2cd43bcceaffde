module xcm_part (clk);
 input clk;
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.g_slot[0].u_sram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.g_slot[1].u_sram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.g_slot[2].u_sram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.g_slot[3].u_sram.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_heap.u_memory.u_level7.u_macro  (.A_CLK(clk));
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_heap.u_memory.u_level8.u_macro  (.A_CLK(clk));
endmodule
