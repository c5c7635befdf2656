// Reset synchronizer with an early output one cycle ahead of the main one.
module srr_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic early_rst_n,
  output logic sync_rst_n
);

  logic [2:0] stage;

  // With SYNC_ASSERT the reset is taken at a clock edge in both directions, so
  // that an asynchronous edge never reaches the table macros inside their hold
  // window. Otherwise it asserts at once and only its release is synchronized.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[1:0], rst_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[1:0], 1'b1};
      end
    end
  end

  // SCAN BYPASS
  assign early_rst_n = scan_mode ? rst_n : stage[1];
  assign sync_rst_n = scan_mode ? rst_n : stage[2];

endmodule
