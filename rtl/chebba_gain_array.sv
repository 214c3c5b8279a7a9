// Chebba-PID gain array

module chebba_gain_array #(
  parameter int LANES = 12,
  localparam int PARTS = 24 / LANES,
  localparam int PART_BITS = $clog2(PARTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [5:0]             gain_load,
  input  logic [239:0]           gain_load_data,

  input  logic                   rd_valid,
  input  logic [PART_BITS-1:0]   rd_part,
  input  logic                   rd_first,
  input  logic                   rd_last,
  input  logic [2:0]             rd_layer,
  input  logic [3:0]             rd_mbin,
  input  logic [8:0]             rd_tag,
  input  logic [LANES*10-1:0]    rd_charge,

  output logic                   m2_valid,
  output logic [PART_BITS-1:0]   m2_part,
  output logic                   m2_first,
  output logic                   m2_last,
  output logic [2:0]             m2_layer,
  output logic [3:0]             m2_mbin,
  output logic [8:0]             m2_tag,
  output logic [LANES*11-1:0]    m2_product
);

  // Gain registers, one clock gate per layer
  logic [5:0][239:0] cfg_gain_table;

  for (genvar layer = 0; layer < 6; layer++) begin : gen_layer
    logic gain_clk;
    logic [239:0] cfg_gain_q;

    chebba_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_load[layer]),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      cfg_gain_q <= gain_load_data;
    end

    assign cfg_gain_table[layer] = cfg_gain_q;
  end

  // Stage clock gates
  logic gs_clk;
  logic m1_clk;
  logic m2_clk;
  logic gs_valid_q;
  logic m1_valid_q;
  logic m2_valid_q;

  chebba_clock_gate u_gs_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (gs_clk)
  );

  chebba_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (gs_valid_q),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  chebba_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gs_valid_q <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
    end else begin
      gs_valid_q <= rd_valid;
      m1_valid_q <= gs_valid_q;
      m2_valid_q <= m1_valid_q;
    end
  end

  // Select the gain of each lane by layer and part
  logic [PARTS-1:0][LANES-1:0][9:0] layer_gain;
  logic [LANES-1:0][9:0] lane_gain;

  assign layer_gain = cfg_gain_table[rd_layer];
  assign lane_gain = layer_gain[rd_part];

  // Land charge and gain in the lanes
  logic [PART_BITS-1:0]   gs_part_q;
  logic                   gs_first_q;
  logic                   gs_last_q;
  logic [2:0]             gs_layer_q;
  logic [3:0]             gs_mbin_q;
  logic [8:0]             gs_tag_q;
  logic [LANES-1:0][9:0]  gs_charge_q;
  logic [LANES-1:0][9:0]  gs_gain_q;

  always_ff @(posedge gs_clk) begin
    gs_part_q <= rd_part;
    gs_first_q <= rd_first;
    gs_last_q <= rd_last;
    gs_layer_q <= rd_layer;
    gs_mbin_q <= rd_mbin;
    gs_tag_q <= rd_tag;
    gs_charge_q <= rd_charge;
    gs_gain_q <= lane_gain;
  end

  // Reduce the partial products to a sum and a carry vector. Taking the rows
  // in queue order, three at a time, gives the depth of a Wallace tree (five
  // full adders for ten rows).
  function automatic logic [39:0] multiply_carry_save(logic [9:0] charge, logic [9:0] gain);
    logic [19:0] rows [26];

    for (int row = 0; row < 10; row++) begin
      rows[row] = gain[row] ? 20'(charge) << row : 20'd0;
    end

    for (int step = 0; step < 8; step++) begin
      rows[10 + 2 * step] = rows[3 * step] ^ rows[3 * step + 1] ^ rows[3 * step + 2];
      rows[11 + 2 * step] = ((rows[3 * step] & rows[3 * step + 1])
                           | (rows[3 * step] & rows[3 * step + 2])
                           | (rows[3 * step + 1] & rows[3 * step + 2])) << 1;
    end

    return {rows[25], rows[24]};
  endfunction

  // Multiply in carry-save form
  logic [PART_BITS-1:0]   m1_part_q;
  logic                   m1_first_q;
  logic                   m1_last_q;
  logic [2:0]             m1_layer_q;
  logic [3:0]             m1_mbin_q;
  logic [8:0]             m1_tag_q;
  logic [LANES-1:0][19:0] m1_sum_q;
  logic [LANES-1:0][19:0] m1_carry_q;

  always_ff @(posedge m1_clk) begin
    m1_part_q <= gs_part_q;
    m1_first_q <= gs_first_q;
    m1_last_q <= gs_last_q;
    m1_layer_q <= gs_layer_q;
    m1_mbin_q <= gs_mbin_q;
    m1_tag_q <= gs_tag_q;
    for (int lane = 0; lane < LANES; lane++) begin
      {m1_carry_q[lane], m1_sum_q[lane]} <= multiply_carry_save(gs_charge_q[lane], gs_gain_q[lane]);
    end
  end

  // Add and round half up
  logic [PART_BITS-1:0]   m2_part_q;
  logic                   m2_first_q;
  logic                   m2_last_q;
  logic [2:0]             m2_layer_q;
  logic [3:0]             m2_mbin_q;
  logic [8:0]             m2_tag_q;
  logic [LANES-1:0][10:0] m2_product_q;

  always_ff @(posedge m2_clk) begin
    m2_part_q <= m1_part_q;
    m2_first_q <= m1_first_q;
    m2_last_q <= m1_last_q;
    m2_layer_q <= m1_layer_q;
    m2_mbin_q <= m1_mbin_q;
    m2_tag_q <= m1_tag_q;
    for (int lane = 0; lane < LANES; lane++) begin
      m2_product_q[lane] <= 11'((m1_sum_q[lane] + m1_carry_q[lane] + 20'd256) >> 9);
    end
  end

  assign m2_valid = m2_valid_q;
  assign m2_part = m2_part_q;
  assign m2_first = m2_first_q;
  assign m2_last = m2_last_q;
  assign m2_layer = m2_layer_q;
  assign m2_mbin = m2_mbin_q;
  assign m2_tag = m2_tag_q;
  assign m2_product = m2_product_q;

endmodule
