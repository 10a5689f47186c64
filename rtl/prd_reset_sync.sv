`default_nettype none

module prd_reset_sync #(
  // 1: rst_fall_n comes from a falling-edge stage; 0: it equals rst_out_n
  parameter bit FALL_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_fall_n
);

  logic [1:0] stage;

  // bypassed in test mode so that scan controls the reset from the port
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Reset of the falling-edge registers: released on the falling edge after
  // stage[1], so that its tree has a whole period to reach them. Those
  // registers capture reset values from the rising-edge registers until the
  // rising edge after stage[1], so they see no difference.
  // The flop is cleared by stage[1] on a net of its own: cleared by rst_out_n
  // it sat at the end of the core reset tree and had half a period for it.
  // In test_mode it is never cleared (stage[1] shifts as scan data then), and
  // rst_fall_n follows the port instead.
  if (FALL_STAGE) begin : g_fall
    logic fall;
    logic fall_clear_n;

    assign fall_clear_n = stage[1] | test_mode;

    always_ff @(negedge clk or negedge fall_clear_n) begin
      if (!fall_clear_n) begin
        fall <= 1'b0;
      end else begin
        fall <= 1'b1;
      end
    end

    assign rst_fall_n = test_mode ? rst_in_n : fall;
  end else begin : g_no_fall
    assign rst_fall_n = rst_out_n;
  end

endmodule

`default_nettype wire
