// ----------------------------------------------------------------------------
// cfr_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
// The first stage takes the raw reset at its asynchronous clear. With
// ASYNC_ASSERT the second stage does too, and the output falls with the
// raw reset: for registers that take it at their asynchronous clear only.
// Without it the second stage is a plain register that retimes both edges,
// so the output falls at the first clock edge after the raw reset and may
// feed synchronous reset logic. Both release at the second edge after the
// raw reset rises.
module cfr_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic last_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        last_stage <= 1'b0;
      end else begin
        last_stage <= first_stage;
      end
    end
  end else begin : g_retimed
    always_ff @(posedge clk) begin
      last_stage <= first_stage;
    end
  end

  // Scan controls the reset directly
  assign sync_reset_n = test_mode ? reset_n : last_stage;

endmodule
