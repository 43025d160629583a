module bre_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // the tester drives reset directly during scan
  assign reset_n = test_mode ? async_reset_n : stage_2;

endmodule
