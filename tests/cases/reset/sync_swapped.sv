// A property that the synchronizer does not have: the first stage high only
// when the second one is. It fails on the first edge after a release, so
// the induction must fail on it.
module chebba_reset_sync_props (
  input logic clk,
  input logic rst_n
);
  logic rst_n_sync;
  chebba_reset_sync u_sync (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(rst_n_sync));
  always_comb begin
    if (rst_n) assert (!u_sync.sync_meta_q || u_sync.sync_out_q);
  end
endmodule
