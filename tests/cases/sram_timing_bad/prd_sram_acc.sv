`default_nettype none

// prd_sram_acc with a planted fault: the macro clock is inverted, so port A
// samples on the falling edge, where its input registers launch.

module prd_sram_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din
);

  logic        a_en_q;
  logic [7:0]  a_addr_q;
  logic        b_en_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;

  // launched on the falling edge for hold margin at the macro pins
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en_q <= 1'b0;
      a_addr_q <= '0;
      b_en_q <= 1'b0;
      b_addr_q <= '0;
      b_din_q <= '0;
    end else begin
      a_en_q <= a_en;
      a_addr_q <= a_addr;
      b_en_q <= b_en;
      b_addr_q <= b_addr;
      b_din_q <= b_din;
    end
  end

  logic a_men;
  logic b_men;

  assign a_men = a_en_q & ~scan_en;
  assign b_men = b_en_q & ~scan_en;

  // port B only writes, so its read data is left open
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(~clk),
    .A_MEN(a_men),
    .A_WEN(1'b0),
    .A_REN(a_men),
    .A_ADDR(a_addr_q),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_men),
    .B_REN(1'b0),
    .B_ADDR(b_addr_q),
    .B_DIN(b_din_q),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(32'hffffffff),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

`default_nettype wire
