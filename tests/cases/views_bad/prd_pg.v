module prd (core_clk,
    fe_clk,
    m_axis_tvalid,
    s_axis_tvalid,
    scan_en,
    scan_in,
    scan_out,
    VDD,
    VSS);
 input core_clk;
 input fe_clk;
 output m_axis_tvalid;
 input s_axis_tvalid;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 inout VDD;
 inout VSS;
endmodule
