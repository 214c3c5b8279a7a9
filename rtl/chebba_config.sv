// Chebba-PID configuration registers

module chebba_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_packet_valid,
  // Header bits 6:0 hold the layer code and unused bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cfg_packet_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_busy,
  output logic [5:0]   gain_load,
  output logic [239:0] gain_load_data,
  output logic [23:0]  cfg_early_mask,
  output logic [23:0]  cfg_late_mask,
  output logic [21:0]  cfg_cluster_start_mask,
  output logic [7:0]   cfg_cluster_fraction,
  output logic [4:0]   cfg_ct1,
  output logic [4:0]   cfg_ct2,
  output logic [3:0]   cfg_m0,
  output logic [3:0]   cfg_m1,
  output logic [3:0]   cfg_m2,
  output logic [15:0]  cfg_e0,
  output logic [15:0]  cfg_e1,
  output logic [15:0]  cfg_e2,
  output logic [15:0]  cfg_l0,
  output logic [15:0]  cfg_l1,
  output logic [15:0]  cfg_l2,
  output logic [15:0]  cfg_trigger,
  output logic         tbl_write_llr,
  output logic         tbl_write_prob,
  output logic [7:0]   tbl_address,
  output logic [15:0]  tbl_data
);

  logic [23:0] cfg_early_mask_q;
  logic [23:0] cfg_late_mask_q;
  logic [21:0] cfg_cluster_start_mask_q;
  logic [7:0]  cfg_cluster_fraction_q;
  logic [4:0]  cfg_ct1_q;
  logic [4:0]  cfg_ct2_q;
  logic [3:0]  cfg_m0_q;
  logic [3:0]  cfg_m1_q;
  logic [3:0]  cfg_m2_q;
  logic [15:0] cfg_e0_q;
  logic [15:0] cfg_e1_q;
  logic [15:0] cfg_e2_q;
  logic [15:0] cfg_l0_q;
  logic [15:0] cfg_l1_q;
  logic [15:0] cfg_l2_q;
  logic [15:0] cfg_trigger_q;
  logic [5:0]  cfg_gain_load_q;
  logic        cfg_write_llr_q;
  logic        cfg_write_prob_q;
  logic [2:0]  cfg_word_q;
  logic [7:0]  cfg_table_address_q;
  logic [15:0] cfg_table_data_q;

  logic [2:0]  target;
  logic [5:0]  address;
  logic [15:0] word [12];
  logic        apply_thresholds;
  logic        apply_gains;
  logic        apply_table;
  logic        writing;
  logic [4:0]  early_start;
  logic [4:0]  early_end;
  logic [4:0]  late_start;
  logic [4:0]  late_end;
  logic [23:0] early_mask;
  logic [23:0] late_mask;
  logic [21:0] cluster_start_mask;
  logic        threshold_clk;
  logic        table_clk;

  // decode the header
  assign target  = cfg_packet_data[15:13];
  assign address = cfg_packet_data[12:7];

  for (genvar index = 0; index < 12; index++) begin : g_word
    assign word[index] = cfg_packet_data[16 + 16 * index +: 16];
  end

  assign apply_thresholds = cfg_packet_valid & (target == 3'd1);
  assign apply_gains      = cfg_packet_valid & (target == 3'd0) & (address < 6'd6);
  assign apply_table      = cfg_packet_valid & ((target == 3'd2) | (target == 3'd3)) & ~address[5];

  // expand the windows into bin masks
  assign early_start = word[0][4:0];
  assign early_end   = word[0][12:8];
  assign late_start  = word[1][4:0];
  assign late_end    = word[1][12:8];

  always_comb begin
    for (int bin = 0; bin < 24; bin++) begin
      early_mask[bin] = (early_start <= 5'(bin)) && (early_end >= 5'(bin));
      late_mask[bin]  = (late_start <= 5'(bin)) && (late_end >= 5'(bin));
    end
    for (int start = 0; start < 22; start++) begin
      cluster_start_mask[start] = (late_start <= 5'(start)) && (late_end >= 5'(start + 2));
    end
  end

  // load the thresholds
  chebba_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (apply_thresholds),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    cfg_early_mask_q         <= early_mask;
    cfg_late_mask_q          <= late_mask;
    cfg_cluster_start_mask_q <= cluster_start_mask;
    cfg_cluster_fraction_q   <= word[2][7:0];
    cfg_ct1_q                <= word[3][4:0];
    cfg_ct2_q                <= word[3][12:8];
    cfg_m0_q                 <= word[4][3:0];
    cfg_m1_q                 <= word[4][7:4];
    cfg_m2_q                 <= word[4][11:8];
    cfg_e0_q                 <= word[5];
    cfg_e1_q                 <= word[6];
    cfg_e2_q                 <= word[7];
    cfg_l0_q                 <= word[8];
    cfg_l1_q                 <= word[9];
    cfg_l2_q                 <= word[10];
    cfg_trigger_q            <= word[11];
  end

  // issue the gain load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain_load_q <= '0;
    end else begin
      cfg_gain_load_q <= apply_gains ? 6'd1 << address[2:0] : 6'd0;
    end
  end

  // write eight table entries, one per cycle
  assign writing = cfg_write_llr_q | cfg_write_prob_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_llr_q  <= 1'b0;
      cfg_write_prob_q <= 1'b0;
      cfg_word_q       <= '0;
    end else if (apply_table) begin
      cfg_write_llr_q  <= target == 3'd2;
      cfg_write_prob_q <= target == 3'd3;
      cfg_word_q       <= 3'd1;
    end else if (writing) begin
      if (cfg_word_q == 3'd0) begin
        cfg_write_llr_q  <= 1'b0;
        cfg_write_prob_q <= 1'b0;
      end
      cfg_word_q <= cfg_word_q + 1'b1;
    end
  end

  chebba_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (apply_table | writing),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (apply_table) begin
      cfg_table_address_q <= {address[4:0], 3'd0};
      cfg_table_data_q    <= word[0];
    end else begin
      cfg_table_address_q <= {cfg_table_address_q[7:3], cfg_word_q};
      cfg_table_data_q    <= word[4'(cfg_word_q)];
    end
  end

  assign cfg_busy               = writing;
  assign gain_load              = cfg_gain_load_q;
  assign gain_load_data         = cfg_packet_data[255:16];
  assign cfg_early_mask         = cfg_early_mask_q;
  assign cfg_late_mask          = cfg_late_mask_q;
  assign cfg_cluster_start_mask = cfg_cluster_start_mask_q;
  assign cfg_cluster_fraction   = cfg_cluster_fraction_q;
  assign cfg_ct1                = cfg_ct1_q;
  assign cfg_ct2                = cfg_ct2_q;
  assign cfg_m0                 = cfg_m0_q;
  assign cfg_m1                 = cfg_m1_q;
  assign cfg_m2                 = cfg_m2_q;
  assign cfg_e0                 = cfg_e0_q;
  assign cfg_e1                 = cfg_e1_q;
  assign cfg_e2                 = cfg_e2_q;
  assign cfg_l0                 = cfg_l0_q;
  assign cfg_l1                 = cfg_l1_q;
  assign cfg_l2                 = cfg_l2_q;
  assign cfg_trigger            = cfg_trigger_q;
  assign tbl_write_llr          = cfg_write_llr_q;
  assign tbl_write_prob         = cfg_write_prob_q;
  assign tbl_address            = cfg_table_address_q;
  assign tbl_data               = cfg_table_data_q;

endmodule
