// Chebba-PID reset synchronizer

module chebba_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_meta_q;
  logic sync_out_q;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta_q <= 1'b0;
      sync_out_q  <= 1'b0;
    end else begin
      sync_meta_q <= 1'b1;
      sync_out_q  <= sync_meta_q;
    end
  end

  // The tester drives the resets directly in test mode.
  assign rst_n_sync = test_mode ? rst_n : sync_out_q;

endmodule
