`default_nettype none

module prd_tone_buffer (
  input  logic        clk,
  input  logic        rst_n,
  // reset of the falling-edge registers at the macro inputs
  input  logic        rst_fall_n,
  input  logic        scan_en,

  input  logic        tone_wr_en,
  input  logic        tone_wr_pair,
  input  logic        tone_wr_bank,
  input  logic [8:0]  tone_wr_addr,
  input  logic [1:0]  tone_wr_beam,
  input  logic [19:0] tone_wr_data,

  input  logic        tone_rd_en,
  input  logic        tone_rd_pair,
  input  logic [8:0]  tone_rd_addr_even,
  input  logic [8:0]  tone_rd_addr_odd,

  output logic [63:0] tone_even,
  output logic [63:0] tone_odd
);

  // bank order: pair 0 even, pair 0 odd, pair 1 even, pair 1 odd
  logic [3:0] write_hit;
  logic [3:0] read_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = tone_wr_en && (tone_wr_pair == bank[1]) && (tone_wr_bank == bank[0]);
      read_hit[bank] = tone_rd_en && (tone_rd_pair == bank[1]);
    end
  end

  // bank commands
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0][8:0]  bank_addr;
  logic [19:0]      write_data;
  logic [2:0]       write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_addr <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_men[bank] <= write_hit[bank] || read_hit[bank];
        bank_wen[bank] <= write_hit[bank];
        if (write_hit[bank]) begin
          bank_addr[bank] <= tone_wr_addr;
        end else if (bank[0]) begin
          bank_addr[bank] <= tone_rd_addr_odd;
        end else begin
          bank_addr[bank] <= tone_rd_addr_even;
        end
      end
      write_data <= tone_wr_data;
      write_mask <= 3'(4'b0001 << tone_wr_beam);
    end
  end

  // bits 63:60 are never written, so they are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] bank_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  prd_sram_tone u_bank_0_even (
    .clk(clk),
    .rst_n(rst_fall_n),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .addr(bank_addr[0]),
    .din(write_data),
    .slot_mask(write_mask),
    .dout(bank_dout[0])
  );

  prd_sram_tone u_bank_0_odd (
    .clk(clk),
    .rst_n(rst_fall_n),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .addr(bank_addr[1]),
    .din(write_data),
    .slot_mask(write_mask),
    .dout(bank_dout[1])
  );

  prd_sram_tone u_bank_1_even (
    .clk(clk),
    .rst_n(rst_fall_n),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .addr(bank_addr[2]),
    .din(write_data),
    .slot_mask(write_mask),
    .dout(bank_dout[2])
  );

  prd_sram_tone u_bank_1_odd (
    .clk(clk),
    .rst_n(rst_fall_n),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .addr(bank_addr[3]),
    .din(write_data),
    .slot_mask(write_mask),
    .dout(bank_dout[3])
  );

  // read-data registers, placed at the macro pins with no logic in front
  // because the macro access leaves under 1 ns of the cycle
  logic [3:0][59:0] read_data;
  logic             pair_bank;
  logic             pair_macro;
  logic             pair_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      pair_bank <= 1'b0;
      pair_macro <= 1'b0;
      pair_data <= 1'b0;
    end else begin
      read_data[0] <= bank_dout[0][59:0];
      read_data[1] <= bank_dout[1][59:0];
      read_data[2] <= bank_dout[2][59:0];
      read_data[3] <= bank_dout[3][59:0];
      pair_bank <= tone_rd_pair;
      pair_macro <= pair_bank;
      pair_data <= pair_macro;
    end
  end

  assign tone_even = {4'b0000, pair_data ? read_data[2] : read_data[0]};
  assign tone_odd = {4'b0000, pair_data ? read_data[3] : read_data[1]};

endmodule

`default_nettype wire
