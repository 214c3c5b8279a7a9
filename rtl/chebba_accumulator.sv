// Chebba-PID window accumulator

module chebba_accumulator #(
  parameter int LANES = 12,
  localparam int PARTS = 24 / LANES,
  localparam int PART_BITS = $clog2(PARTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   m2_valid,
  input  logic [PART_BITS-1:0]   m2_part,
  // The accumulator reads only valid, part and the products of the bundle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   m2_first,
  input  logic                   m2_last,
  input  logic [2:0]             m2_layer,
  input  logic [3:0]             m2_mbin,
  input  logic [8:0]             m2_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*11-1:0]    m2_product,

  input  logic [23:0]            cfg_early_mask,
  input  logic [23:0]            cfg_late_mask,

  output logic [15:0]            ac2_total,
  output logic [15:0]            ac2_early,
  output logic [15:0]            ac2_late
);

  // Lanes 0-2 and 6-8 form channel 0, lanes 3-5 and 9-11 channel 1.
  localparam int CHANNEL_LANES = LANES / 2;
  localparam int CHANNEL_WIDTH = $clog2(CHANNEL_LANES * 2044 + 1);

  // Stage clock gates
  logic ac1_clk;
  logic ac2_clk;
  logic ac1_valid_q;

  chebba_clock_gate u_ac1_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (ac1_clk)
  );

  chebba_clock_gate u_ac2_gate (
    .clk         (clk),
    .enable      (ac1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (ac2_clk)
  );

  // Valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac1_valid_q <= 1'b0;
    end else begin
      ac1_valid_q <= m2_valid;
    end
  end

  // Pick the lanes of each window in this part
  localparam int TOTAL = 0;
  localparam int EARLY = 1;
  localparam int LATE = 2;

  logic [PARTS-1:0][LANES-1:0] early_by_part;
  logic [PARTS-1:0][LANES-1:0] late_by_part;
  logic [2:0][LANES-1:0]       window_lanes;

  assign early_by_part = cfg_early_mask;
  assign late_by_part = cfg_late_mask;
  assign window_lanes[TOTAL] = '1;
  assign window_lanes[EARLY] = early_by_part[m2_part];
  assign window_lanes[LATE] = late_by_part[m2_part];

  // Reduce the masked products of one channel to a sum and a carry vector,
  // rows taken in queue order as in the gain array
  function automatic logic [2*CHANNEL_WIDTH-1:0] reduce_channel(
    logic [LANES-1:0][10:0] product,
    logic [LANES-1:0]       lanes,
    int                     channel
  );
    logic [CHANNEL_WIDTH-1:0] rows [3*CHANNEL_LANES-4];
    int lane;

    for (int row = 0; row < CHANNEL_LANES; row++) begin
      lane = 6 * (row / 3) + 3 * channel + row % 3;
      rows[row] = lanes[lane] ? CHANNEL_WIDTH'(product[lane]) : '0;
    end

    for (int step = 0; step < CHANNEL_LANES - 2; step++) begin
      rows[CHANNEL_LANES + 2 * step] = rows[3 * step] ^ rows[3 * step + 1] ^ rows[3 * step + 2];
      rows[CHANNEL_LANES + 2 * step + 1] = ((rows[3 * step] & rows[3 * step + 1])
                                         | (rows[3 * step] & rows[3 * step + 2])
                                         | (rows[3 * step + 1] & rows[3 * step + 2])) << 1;
    end

    return {rows[3*CHANNEL_LANES-5], rows[3*CHANNEL_LANES-6]};
  endfunction

  // Compress each window per channel
  logic [PART_BITS-1:0]               ac1_part_q;
  logic [2:0][1:0][CHANNEL_WIDTH-1:0] ac1_sum_q;
  logic [2:0][1:0][CHANNEL_WIDTH-1:0] ac1_carry_q;

  always_ff @(posedge ac1_clk) begin
    ac1_part_q <= m2_part;
    for (int window = 0; window < 3; window++) begin
      for (int channel = 0; channel < 2; channel++) begin
        {ac1_carry_q[window][channel], ac1_sum_q[window][channel]}
          <= reduce_channel(m2_product, window_lanes[window], channel);
      end
    end
  end

  // Add both channels to the sums of the earlier parts
  logic              restart;
  logic [2:0][15:0]  ac2_window_q;

  assign restart = ac1_part_q == '0;

  always_ff @(posedge ac2_clk) begin
    for (int window = 0; window < 3; window++) begin
      ac2_window_q[window] <= (restart ? 16'd0 : ac2_window_q[window])
                            + 16'(ac1_sum_q[window][0]) + 16'(ac1_carry_q[window][0])
                            + 16'(ac1_sum_q[window][1]) + 16'(ac1_carry_q[window][1]);
    end
  end

  assign ac2_total = ac2_window_q[TOTAL];
  assign ac2_early = ac2_window_q[EARLY];
  assign ac2_late = ac2_window_q[LATE];

endmodule
