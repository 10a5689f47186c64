// The PDK's macro wrappers keep their timing checks in a specify block, which
// zero-delay simulation leaves out. The testbench compiles these models in
// their place: the PDK's behavioural core with setup and hold checks on the
// functional inputs of each port.

package sram_timing;

  // The bench holds core_reset high while core_rst_n is asserted and keeps the
  // time of the last assertion in reset_time. No edge is checked during a core
  // reset, nor the hold of the last edge before it: the macro input registers
  // clear asynchronously at any time against the clock, and a core reset
  // abandons every macro access.
  bit  core_reset = 1'b1;
  real reset_time = 0.0;

endpackage

// Figures are in ns. Each check applies where the when condition of its arc
// in the timing view holds at the sampling edge. A change in the same time step
// as the sampling edge is a violation whatever the figures say, because
// zero-delay simulation may order it on either side of the edge.
module sram_port_timing #(
  parameter string PORT = "A",
  parameter int    ADDR_BITS = 8,
  parameter int    DATA_BITS = 32,
  parameter real   MEN_SETUP = 0.0,
  parameter real   MEN_HOLD = 0.0,
  parameter real   WEN_SETUP = 0.0,
  parameter real   WEN_HOLD = 0.0,
  parameter real   REN_SETUP = 0.0,
  parameter real   REN_HOLD = 0.0,
  parameter real   ADDR_SETUP = 0.0,
  parameter real   ADDR_HOLD = 0.0,
  parameter real   DATA_SETUP = 0.0,
  parameter real   DATA_HOLD = 0.0
) (
  input wire                 clk,
  input wire                 men,
  input wire                 wen,
  input wire                 ren,
  input wire [ADDR_BITS-1:0] addr,
  input wire [DATA_BITS-1:0] din,
  input wire [DATA_BITS-1:0] bm
);

  localparam int MEN = 0;
  localparam int WEN = 1;
  localparam int REN = 2;
  localparam int ADDR = 3;
  localparam int DIN = 4;
  localparam int BM = 5;
  localparam int PINS = 6;
  localparam real NEVER = -1.0e9;

  real sampled = NEVER;
  real changed [PINS] = '{default: NEVER};
  bit  armed [PINS] = '{default: 1'b0};

  logic                 sampled_men;
  logic                 sampled_wen;
  logic                 sampled_ren;
  logic [ADDR_BITS-1:0] sampled_addr;
  logic [DATA_BITS-1:0] sampled_din;
  logic [DATA_BITS-1:0] sampled_bm;

  function automatic string name(input int pin);
    case (pin)
      MEN: return "MEN";
      WEN: return "WEN";
      REN: return "REN";
      ADDR: return "ADDR";
      DIN: return "DIN";
      default: return "BM";
    endcase
  endfunction

  function automatic real setup(input int pin);
    case (pin)
      MEN: return MEN_SETUP;
      WEN: return WEN_SETUP;
      REN: return REN_SETUP;
      ADDR: return ADDR_SETUP;
      default: return DATA_SETUP;
    endcase
  endfunction

  function automatic real hold(input int pin);
    case (pin)
      MEN: return MEN_HOLD;
      WEN: return WEN_HOLD;
      REN: return REN_HOLD;
      ADDR: return ADDR_HOLD;
      default: return DATA_HOLD;
    endcase
  endfunction

  function automatic bit applies(input int pin);
    case (pin)
      MEN: return 1'b1;
      WEN, REN: return men === 1'b1;
      ADDR: return men === 1'b1 && (wen === 1'b1 || ren === 1'b1);
      default: return men === 1'b1 && wen === 1'b1;
    endcase
  endfunction

  function automatic void violation(input int pin, input bit is_setup);
    string check;
    string side;
    real apart;
    real needed;
    check = is_setup ? "setup" : "hold";
    side = is_setup ? "before" : "after";
    apart = is_setup ? sampled - changed[pin] : changed[pin] - sampled;
    needed = is_setup ? setup(pin) : hold(pin);
    $error("%s_%s changed %.3f ns %s the rising edge of %s_CLK at %.3f ns, inside its %s time of %.3f ns",
           PORT, name(pin), apart, side, PORT, sampled, check, needed);
  endfunction

  // Hold is judged at the next edge, from the last change since this one.
  // That is exact while an input changes at most once a cycle, as every input
  // here does, being launched by one register on one clock edge.
  always @(posedge clk) begin
    if (!sram_timing::core_reset && sram_timing::reset_time < sampled) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (armed[pin] && changed[pin] >= sampled && changed[pin] - sampled < hold(pin))
          violation(pin, 1'b0);
      end
    end
    sampled = $realtime;
    sampled_men = men;
    sampled_wen = wen;
    sampled_ren = ren;
    sampled_addr = addr;
    sampled_din = din;
    sampled_bm = bm;
    for (int pin = 0; pin < PINS; pin++) begin
      armed[pin] = applies(pin) && !sram_timing::core_reset;
      if (armed[pin] && (changed[pin] == sampled || sampled - changed[pin] < setup(pin)))
        violation(pin, 1'b1);
    end
  end

  // time of the last change that left a pin away from its value at the edge
  always @(men or sampled_men) if (men !== sampled_men) changed[MEN] = $realtime;
  always @(wen or sampled_wen) if (wen !== sampled_wen) changed[WEN] = $realtime;
  always @(ren or sampled_ren) if (ren !== sampled_ren) changed[REN] = $realtime;
  always @(addr or sampled_addr) if (addr !== sampled_addr) changed[ADDR] = $realtime;
  always @(din or sampled_din) if (din !== sampled_din) changed[DIN] = $realtime;
  always @(bm or sampled_bm) if (bm !== sampled_bm) changed[BM] = $realtime;

endmodule

// RM_IHPSG13_2P_256x32_c2_bm_bist, accumulator of each lane. Figures from the
// typical timing view RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C: for each
// pin, the largest entry of its setup_rising and hold_rising tables against
// its port's clock, over rise and fall and every characterized slew. Ports A
// and B have the same figures.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  sram_port_timing #(
    .PORT("A"), .ADDR_BITS(8), .DATA_BITS(32),
    .MEN_SETUP(0.689), .MEN_HOLD(0.658),
    .WEN_SETUP(0.689), .WEN_HOLD(0.654),
    .REN_SETUP(0.486), .REN_HOLD(0.677),
    .ADDR_SETUP(0.064), .ADDR_HOLD(0.927),
    .DATA_SETUP(0.026), .DATA_HOLD(0.618)
  ) u_a_timing (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR),
    .din(A_DIN),
    .bm(A_BM)
  );

  sram_port_timing #(
    .PORT("B"), .ADDR_BITS(8), .DATA_BITS(32),
    .MEN_SETUP(0.689), .MEN_HOLD(0.658),
    .WEN_SETUP(0.689), .WEN_HOLD(0.654),
    .REN_SETUP(0.486), .REN_HOLD(0.677),
    .ADDR_SETUP(0.064), .ADDR_HOLD(0.927),
    .DATA_SETUP(0.026), .DATA_HOLD(0.618)
  ) u_b_timing (
    .clk(B_CLK),
    .men(B_MEN),
    .wen(B_WEN),
    .ren(B_REN),
    .addr(B_ADDR),
    .din(B_DIN),
    .bm(B_BM)
  );

endmodule

// RM_IHPSG13_1P_512x64_c2_bm_bist, tone buffer. Figures from the typical
// timing view RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C, taken as for the
// accumulator. The data and mask setup is negative there, so a change up to
// 0.077 ns after the edge still meets setup, and the hold time applies from
// the edge.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  sram_port_timing #(
    .PORT("A"), .ADDR_BITS(9), .DATA_BITS(64),
    .MEN_SETUP(0.689), .MEN_HOLD(0.658),
    .WEN_SETUP(0.689), .WEN_HOLD(0.654),
    .REN_SETUP(0.486), .REN_HOLD(0.677),
    .ADDR_SETUP(0.064), .ADDR_HOLD(0.927),
    .DATA_SETUP(-0.077), .DATA_HOLD(0.752)
  ) u_a_timing (
    .clk(A_CLK),
    .men(A_MEN),
    .wen(A_WEN),
    .ren(A_REN),
    .addr(A_ADDR),
    .din(A_DIN),
    .bm(A_BM)
  );

endmodule
