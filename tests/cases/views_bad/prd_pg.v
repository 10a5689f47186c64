module prd (core_clk,
    fe_clk,
    m_axis_tvalid,
    s_axis_tvalid,
    VDD,
    VSS);
 input core_clk;
 input fe_clk;
 output m_axis_tvalid;
 input s_axis_tvalid;
 inout VDD;
 inout VSS;
endmodule
