// Chebba-PID cluster detector

module chebba_cluster #(
  parameter int LANES = 12,
  localparam int PARTS = 24 / LANES,
  localparam int PART_BITS = $clog2(PARTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   m2_valid,
  input  logic [PART_BITS-1:0]   m2_part,
  input  logic                   m2_first,
  input  logic                   m2_last,
  input  logic [2:0]             m2_layer,
  input  logic [3:0]             m2_mbin,
  input  logic [8:0]             m2_tag,
  input  logic [LANES*11-1:0]    m2_product,

  input  logic [15:0]            ac2_total,
  input  logic [15:0]            ac2_early,
  input  logic [15:0]            ac2_late,

  input  logic [21:0]            cfg_cluster_start_mask,
  input  logic [7:0]             cfg_cluster_fraction,
  input  logic [4:0]             cfg_ct1,
  input  logic [4:0]             cfg_ct2,
  input  logic [3:0]             cfg_m0,
  input  logic [3:0]             cfg_m1,
  input  logic [3:0]             cfg_m2,
  input  logic [15:0]            cfg_e0,
  input  logic [15:0]            cfg_e1,
  input  logic [15:0]            cfg_e2,
  input  logic [15:0]            cfg_l0,
  input  logic [15:0]            cfg_l1,
  input  logic [15:0]            cfg_l2,

  output logic                   th2_valid,
  output logic [PART_BITS-1:0]   th2_part,
  output logic                   th2_first,
  output logic                   th2_last,
  output logic [2:0]             th2_layer,
  output logic [8:0]             th2_tag,
  output logic [7:0]             th2_address
);

  localparam logic [PART_BITS-1:0] LAST_PART = PART_BITS'(PARTS - 1);

  // Stage clock gates
  logic cl1_clk;
  logic cl2_clk;
  logic cl3_clk;
  logic th1_clk;
  logic th2_clk;
  logic cl1_valid_q;
  logic cl2_valid_q;
  logic cl3_valid_q;
  logic th2_valid_q;
  logic [PART_BITS-1:0] cl2_part_q;
  logic last_part_ready;

  // The window sums of the accumulator are complete when the last part is in cl2.
  assign last_part_ready = cl2_valid_q && cl2_part_q == LAST_PART;

  chebba_clock_gate u_cl1_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (cl1_clk)
  );

  chebba_clock_gate u_cl2_gate (
    .clk         (clk),
    .enable      (cl1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cl2_clk)
  );

  chebba_clock_gate u_cl3_gate (
    .clk         (clk),
    .enable      (cl2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (cl3_clk)
  );

  chebba_clock_gate u_th1_gate (
    .clk         (clk),
    .enable      (last_part_ready),
    .test_enable (scan_en),
    .gated_clk   (th1_clk)
  );

  chebba_clock_gate u_th2_gate (
    .clk         (clk),
    .enable      (cl3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (th2_clk)
  );

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl1_valid_q <= 1'b0;
      cl2_valid_q <= 1'b0;
      cl3_valid_q <= 1'b0;
      th2_valid_q <= 1'b0;
    end else begin
      cl1_valid_q <= m2_valid;
      cl2_valid_q <= cl1_valid_q;
      cl3_valid_q <= cl2_valid_q;
      th2_valid_q <= cl3_valid_q;
    end
  end

  // Extend the part by the last two products of the previous part
  logic [LANES+1:0][10:0]      window;
  logic [1:0][10:0]            cl1_tail_q;
  logic [PARTS-1:0][LANES-1:0] start_by_part;
  logic [LANES-1:0]            start_lanes;

  assign window = {m2_product, cl1_tail_q};

  // Start s of slot j in part p is p * LANES - 2 + j, and starts below 0 do not exist.
  assign start_by_part = {cfg_cluster_start_mask, 2'b00};
  assign start_lanes = start_by_part[m2_part];

  // Form the three-bin sums
  logic [PART_BITS-1:0]   cl1_part_q;
  logic                   cl1_first_q;
  logic                   cl1_last_q;
  logic [2:0]             cl1_layer_q;
  logic [3:0]             cl1_mbin_q;
  logic [8:0]             cl1_tag_q;
  logic [LANES-1:0]       cl1_start_ok_q;
  logic [LANES-1:0][12:0] cl1_sum_q;

  always_ff @(posedge cl1_clk) begin
    cl1_part_q <= m2_part;
    cl1_first_q <= m2_first;
    cl1_last_q <= m2_last;
    cl1_layer_q <= m2_layer;
    cl1_mbin_q <= m2_mbin;
    cl1_tag_q <= m2_tag;
    cl1_start_ok_q <= start_lanes;
    cl1_tail_q <= window[LANES+1:LANES];
    for (int slot = 0; slot < LANES; slot++) begin
      cl1_sum_q[slot] <= 13'(window[slot]) + 13'(window[slot + 1]) + 13'(window[slot + 2]);
    end
  end

  // Compare every pair of slots at once. A slot wins when it is ahead of all
  // others: valid slots rank above invalid ones, and on equal sums the lower
  // slot, which has the smaller start, is ahead.
  logic [LANES-1:0][13:0]      rank_key;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0]            winner;
  logic [LANES-1:0][4:0]       slot_start;
  logic [12:0]                 part_max;
  logic [4:0]                  part_pos;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      rank_key[slot] = {cl1_start_ok_q[slot], cl1_sum_q[slot]};
      slot_start[slot] = 5'(cl1_part_q) * 5'(LANES) + 5'(slot) - 5'd2;
    end

    for (int slot = 0; slot < LANES; slot++) begin
      ahead[slot][slot] = 1'b1;
      for (int other = slot + 1; other < LANES; other++) begin
        ahead[slot][other] = rank_key[slot] >= rank_key[other];
        ahead[other][slot] = !ahead[slot][other];
      end
    end

    part_max = '0;
    part_pos = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      winner[slot] = &ahead[slot];
      part_max |= winner[slot] ? cl1_sum_q[slot] : '0;
      part_pos |= winner[slot] ? slot_start[slot] : '0;
    end
  end

  // Keep the maximum and position of the part
  logic                   cl2_first_q;
  logic                   cl2_last_q;
  logic [2:0]             cl2_layer_q;
  logic [3:0]             cl2_mbin_q;
  logic [8:0]             cl2_tag_q;
  logic                   cl2_found_q;
  logic [12:0]            cl2_max_q;
  logic [4:0]             cl2_pos_q;

  always_ff @(posedge cl2_clk) begin
    cl2_part_q <= cl1_part_q;
    cl2_first_q <= cl1_first_q;
    cl2_last_q <= cl1_last_q;
    cl2_layer_q <= cl1_layer_q;
    cl2_mbin_q <= cl1_mbin_q;
    cl2_tag_q <= cl1_tag_q;
    cl2_found_q <= |cl1_start_ok_q;
    cl2_max_q <= part_max;
    cl2_pos_q <= part_pos;
  end

  // Carry the maximum over the parts. The earlier part wins a tie.
  logic                   restart;
  logic                   replace;
  logic [PART_BITS-1:0]   cl3_part_q;
  logic                   cl3_first_q;
  logic                   cl3_last_q;
  logic [2:0]             cl3_layer_q;
  logic [8:0]             cl3_tag_q;
  logic                   cl3_found_q;
  logic [12:0]            cl3_max_q;
  logic [4:0]             cl3_pos_q;

  assign restart = cl2_part_q == '0;
  assign replace = restart || (cl2_found_q && (!cl3_found_q || cl2_max_q > cl3_max_q));

  always_ff @(posedge cl3_clk) begin
    cl3_part_q <= cl2_part_q;
    cl3_first_q <= cl2_first_q;
    cl3_last_q <= cl2_last_q;
    cl3_layer_q <= cl2_layer_q;
    cl3_tag_q <= cl2_tag_q;
    cl3_found_q <= cl2_found_q || (!restart && cl3_found_q);
    if (replace) begin
      cl3_max_q <= cl2_max_q;
      cl3_pos_q <= cl2_pos_q;
    end
  end

  // Reduce total x fraction to a sum and a carry vector, rows taken in
  // queue order as in the gain array
  function automatic logic [47:0] scale_carry_save(logic [15:0] total, logic [7:0] fraction);
    logic [23:0] rows [20];

    for (int row = 0; row < 8; row++) begin
      rows[row] = fraction[row] ? 24'(total) << row : 24'd0;
    end

    for (int step = 0; step < 6; step++) begin
      rows[8 + 2 * step] = rows[3 * step] ^ rows[3 * step + 1] ^ rows[3 * step + 2];
      rows[9 + 2 * step] = ((rows[3 * step] & rows[3 * step + 1])
                          | (rows[3 * step] & rows[3 * step + 2])
                          | (rows[3 * step + 1] & rows[3 * step + 2])) << 1;
    end

    return {rows[19], rows[18]};
  endfunction

  // Scale the total and form the codes
  logic [23:0] th1_sum_q;
  logic [23:0] th1_carry_q;
  logic [1:0]  th1_mclass_q;
  logic [1:0]  th1_ecode_q;
  logic [1:0]  th1_lcode_q;

  always_ff @(posedge th1_clk) begin
    {th1_carry_q, th1_sum_q} <= scale_carry_save(ac2_total, cfg_cluster_fraction);
    th1_mclass_q <= 2'(cl2_mbin_q >= cfg_m0) + 2'(cl2_mbin_q >= cfg_m1) + 2'(cl2_mbin_q >= cfg_m2);
    th1_ecode_q <= 2'(ac2_early >= cfg_e0) + 2'(ac2_early >= cfg_e1) + 2'(ac2_early >= cfg_e2);
    th1_lcode_q <= 2'(ac2_late >= cfg_l0) + 2'(ac2_late >= cfg_l1) + 2'(ac2_late >= cfg_l2);
  end

  // Test the cluster on the sign of cmax * 256 - total * fraction. Subtracting
  // both carry-save vectors needs one carry chain, where adding them first and
  // then comparing would need two. Neither vector wraps, because their exact
  // sum is below 2^24.
  logic       cluster_short;
  logic       cluster_pass;
  logic [1:0] cluster_time;

  assign cluster_short = 1'(({5'b00000, cl3_max_q, 8'h00} - 26'(th1_sum_q) - 26'(th1_carry_q)) >> 25);
  assign cluster_pass = cl3_found_q && !cluster_short;

  always_comb begin
    if (!cluster_pass) begin
      cluster_time = 2'd0;
    end else if (cl3_pos_q < cfg_ct1) begin
      cluster_time = 2'd1;
    end else if (cl3_pos_q < cfg_ct2) begin
      cluster_time = 2'd2;
    end else begin
      cluster_time = 2'd3;
    end
  end

  // Register the address with the bundle of every part
  logic [PART_BITS-1:0] th2_part_q;
  logic                 th2_first_q;
  logic                 th2_last_q;
  logic [2:0]           th2_layer_q;
  logic [8:0]           th2_tag_q;
  logic [7:0]           th2_address_q;

  always_ff @(posedge th2_clk) begin
    th2_part_q <= cl3_part_q;
    th2_first_q <= cl3_first_q;
    th2_last_q <= cl3_last_q;
    th2_layer_q <= cl3_layer_q;
    th2_tag_q <= cl3_tag_q;
    th2_address_q <= {th1_mclass_q, th1_ecode_q, th1_lcode_q, cluster_time};
  end

  assign th2_valid = th2_valid_q;
  assign th2_part = th2_part_q;
  assign th2_first = th2_first_q;
  assign th2_last = th2_last_q;
  assign th2_layer = th2_layer_q;
  assign th2_tag = th2_tag_q;
  assign th2_address = th2_address_q;

endmodule
