module rbd (core_clk,
    push,
    data_in);
 input core_clk;
 input push;
 input data_in;

 wire clock_root_out;
 wire clknet_leaf_0_clock_root_out;
 wire \u_request/load ;
 wire \u_request/room ;
 wire \u_request/_0_ ;
 wire \u_request/g_word[0].word[0] ;
 wire \u_request/low ;
 wire \u_request/high ;
 wire \u_request/gated_clock ;
 wire clknet_leaf_1_clock_root_out;
 wire \u_request/g_word[1].word[0] ;

 sg13g2_buf_16 clock_root (.A(core_clk),
    .X(clock_root_out));
 sg13g2_buf_8 clkbuf_leaf_0_clock_root_out (.A(clock_root_out),
    .X(clknet_leaf_0_clock_root_out));
 sg13g2_and2_1 \u_request/_10_  (.A(push),
    .B(\u_request/room ),
    .X(\u_request/load ));
 sg13g2_mux2_1 \u_request/_11_  (.A0(\u_request/g_word[0].word[0] ),
    .A1(data_in),
    .S(\u_request/load ),
    .X(\u_request/_0_ ));
 sg13g2_sdfrbpq_1 \u_request/g_word[0].word[0]$_DFFE_PN0P_  (.CLK(clknet_leaf_0_clock_root_out),
    .D(\u_request/_0_ ),
    .Q(\u_request/g_word[0].word[0] ),
    .RESET_B(\u_request/high ),
    .SCD(\u_request/low ),
    .SCE(\u_request/low ));
 sg13g2_sdfrbpq_1 \u_request/room$_DFF_PN0_  (.CLK(clknet_leaf_0_clock_root_out),
    .D(push),
    .Q(\u_request/room ),
    .RESET_B(\u_request/high ),
    .SCD(\u_request/low ),
    .SCE(\u_request/low ));
 sg13g2_slgcp_1 \u_request/u_word_gate/u_cell  (.CLK(clock_root_out),
    .GATE(push),
    .SCE(\u_request/low ),
    .GCLK(\u_request/gated_clock ));
 sg13g2_buf_8 clkbuf_leaf_1_clock_root_out (.A(\u_request/gated_clock ),
    .X(clknet_leaf_1_clock_root_out));
 sg13g2_sdfrbpq_1 \u_request/g_word[1].word[0]$_DFF_PN0_  (.CLK(clknet_leaf_1_clock_root_out),
    .D(data_in),
    .Q(\u_request/g_word[1].word[0] ),
    .RESET_B(\u_request/high ),
    .SCD(\u_request/low ),
    .SCE(\u_request/low ));
 sg13g2_tielo \u_request/tie_low  (.L_LO(\u_request/low ));
 sg13g2_tiehi \u_request/tie_high  (.L_HI(\u_request/high ));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_table0/u_sram  (.A_CLK(clknet_leaf_0_clock_root_out));
endmodule
