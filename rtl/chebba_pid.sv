// Chebba-PID top

module chebba_pid #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] trk_in_data,
  input  logic         trk_in_valid,
  input  logic         trk_in_sop,
  input  logic         trk_in_last,
  output logic         trk_in_ready,
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic [143:0] evt_in,
  output logic [143:0] evt_out,
  input  logic         scan_en,
  input  logic         test_mode,
  // The flow stitches the scan chains after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PARTS     = 24 / LANES;
  localparam int PART_BITS = PARTS > 2 ? $clog2(PARTS) : 1;

  logic                   rst_n_sync;

  logic                   in_packet_valid;
  logic                   in_first;
  logic                   in_last;
  logic                   in_config;
  logic [127:0]           in_word0;
  logic [127:0]           in_word1;
  logic [8:0]             wr_count;

  logic                   rd_valid;
  logic [PART_BITS-1:0]   rd_part;
  logic                   rd_first;
  logic                   rd_last;
  logic [2:0]             rd_layer;
  logic [3:0]             rd_mbin;
  logic [8:0]             rd_tag;
  logic [LANES*10-1:0]    rd_charge;

  logic                   cfg_packet_valid;
  logic [255:0]           cfg_packet_data;
  logic                   cfg_busy;
  logic [5:0]             gain_load;
  logic [239:0]           gain_load_data;
  logic [23:0]            cfg_early_mask;
  logic [23:0]            cfg_late_mask;
  logic [21:0]            cfg_cluster_start_mask;
  logic [7:0]             cfg_cluster_fraction;
  logic [4:0]             cfg_ct1;
  logic [4:0]             cfg_ct2;
  logic [3:0]             cfg_m0;
  logic [3:0]             cfg_m1;
  logic [3:0]             cfg_m2;
  logic [15:0]            cfg_e0;
  logic [15:0]            cfg_e1;
  logic [15:0]            cfg_e2;
  logic [15:0]            cfg_l0;
  logic [15:0]            cfg_l1;
  logic [15:0]            cfg_l2;
  logic [15:0]            cfg_trigger;
  logic                   tbl_write_llr;
  logic                   tbl_write_prob;
  logic [7:0]             tbl_address;
  logic [15:0]            tbl_data;

  logic                   m2_valid;
  logic [PART_BITS-1:0]   m2_part;
  logic                   m2_first;
  logic                   m2_last;
  logic [2:0]             m2_layer;
  logic [3:0]             m2_mbin;
  logic [8:0]             m2_tag;
  logic [LANES*11-1:0]    m2_product;

  logic [15:0]            ac2_total;
  logic [15:0]            ac2_early;
  logic [15:0]            ac2_late;

  logic                   th2_valid;
  logic [PART_BITS-1:0]   th2_part;
  logic                   th2_first;
  logic                   th2_last;
  logic [2:0]             th2_layer;
  logic [8:0]             th2_tag;
  logic [7:0]             th2_address;

  logic                   lk_valid;
  logic [PART_BITS-1:0]   lk_part;
  logic                   lk_first;
  logic                   lk_last;
  logic [2:0]             lk_layer;
  logic [8:0]             lk_tag;
  logic [15:0]            lk_ratio;

  logic [143:0]           evt1_data_q;
  logic [143:0]           evt2_data_q;

  chebba_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  chebba_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .trk_in_data     (trk_in_data),
    .trk_in_valid    (trk_in_valid),
    .trk_in_sop      (trk_in_sop),
    .trk_in_last     (trk_in_last),
    .trk_in_ready    (trk_in_ready),
    .wr_count        (wr_count),
    .in_packet_valid (in_packet_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_config       (in_config),
    .in_word0        (in_word0),
    .in_word1        (in_word1)
  );

  chebba_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .in_packet_valid  (in_packet_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_config        (in_config),
    .in_word0         (in_word0),
    .in_word1         (in_word1),
    .wr_count         (wr_count),
    .rd_valid         (rd_valid),
    .rd_part          (rd_part),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_layer         (rd_layer),
    .rd_mbin          (rd_mbin),
    .rd_tag           (rd_tag),
    .rd_charge        (rd_charge),
    .cfg_packet_valid (cfg_packet_valid),
    .cfg_packet_data  (cfg_packet_data),
    .cfg_busy         (cfg_busy)
  );

  chebba_config u_config (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .scan_en                (scan_en),
    .cfg_packet_valid       (cfg_packet_valid),
    .cfg_packet_data        (cfg_packet_data),
    .cfg_busy               (cfg_busy),
    .gain_load              (gain_load),
    .gain_load_data         (gain_load_data),
    .cfg_early_mask         (cfg_early_mask),
    .cfg_late_mask          (cfg_late_mask),
    .cfg_cluster_start_mask (cfg_cluster_start_mask),
    .cfg_cluster_fraction   (cfg_cluster_fraction),
    .cfg_ct1                (cfg_ct1),
    .cfg_ct2                (cfg_ct2),
    .cfg_m0                 (cfg_m0),
    .cfg_m1                 (cfg_m1),
    .cfg_m2                 (cfg_m2),
    .cfg_e0                 (cfg_e0),
    .cfg_e1                 (cfg_e1),
    .cfg_e2                 (cfg_e2),
    .cfg_l0                 (cfg_l0),
    .cfg_l1                 (cfg_l1),
    .cfg_l2                 (cfg_l2),
    .cfg_trigger            (cfg_trigger),
    .tbl_write_llr          (tbl_write_llr),
    .tbl_write_prob         (tbl_write_prob),
    .tbl_address            (tbl_address),
    .tbl_data               (tbl_data)
  );

  chebba_gain_array #(
    .LANES (LANES)
  ) u_gain_array (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .gain_load      (gain_load),
    .gain_load_data (gain_load_data),
    .rd_valid       (rd_valid),
    .rd_part        (rd_part),
    .rd_first       (rd_first),
    .rd_last        (rd_last),
    .rd_layer       (rd_layer),
    .rd_mbin        (rd_mbin),
    .rd_tag         (rd_tag),
    .rd_charge      (rd_charge),
    .m2_valid       (m2_valid),
    .m2_part        (m2_part),
    .m2_first       (m2_first),
    .m2_last        (m2_last),
    .m2_layer       (m2_layer),
    .m2_mbin        (m2_mbin),
    .m2_tag         (m2_tag),
    .m2_product     (m2_product)
  );

  chebba_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .m2_valid       (m2_valid),
    .m2_part        (m2_part),
    .m2_first       (m2_first),
    .m2_last        (m2_last),
    .m2_layer       (m2_layer),
    .m2_mbin        (m2_mbin),
    .m2_tag         (m2_tag),
    .m2_product     (m2_product),
    .cfg_early_mask (cfg_early_mask),
    .cfg_late_mask  (cfg_late_mask),
    .ac2_total      (ac2_total),
    .ac2_early      (ac2_early),
    .ac2_late       (ac2_late)
  );

  chebba_cluster #(
    .LANES (LANES)
  ) u_cluster (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .scan_en                (scan_en),
    .m2_valid               (m2_valid),
    .m2_part                (m2_part),
    .m2_first               (m2_first),
    .m2_last                (m2_last),
    .m2_layer               (m2_layer),
    .m2_mbin                (m2_mbin),
    .m2_tag                 (m2_tag),
    .m2_product             (m2_product),
    .ac2_total              (ac2_total),
    .ac2_early              (ac2_early),
    .ac2_late               (ac2_late),
    .cfg_cluster_start_mask (cfg_cluster_start_mask),
    .cfg_cluster_fraction   (cfg_cluster_fraction),
    .cfg_ct1                (cfg_ct1),
    .cfg_ct2                (cfg_ct2),
    .cfg_m0                 (cfg_m0),
    .cfg_m1                 (cfg_m1),
    .cfg_m2                 (cfg_m2),
    .cfg_e0                 (cfg_e0),
    .cfg_e1                 (cfg_e1),
    .cfg_e2                 (cfg_e2),
    .cfg_l0                 (cfg_l0),
    .cfg_l1                 (cfg_l1),
    .cfg_l2                 (cfg_l2),
    .th2_valid              (th2_valid),
    .th2_part               (th2_part),
    .th2_first              (th2_first),
    .th2_last               (th2_last),
    .th2_layer              (th2_layer),
    .th2_tag                (th2_tag),
    .th2_address            (th2_address)
  );

  chebba_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .th2_valid     (th2_valid),
    .th2_part      (th2_part),
    .th2_first     (th2_first),
    .th2_last      (th2_last),
    .th2_layer     (th2_layer),
    .th2_tag       (th2_tag),
    .th2_address   (th2_address),
    .tbl_write_llr (tbl_write_llr),
    .tbl_address   (tbl_address),
    .tbl_data      (tbl_data),
    .lk_valid      (lk_valid),
    .lk_part       (lk_part),
    .lk_first      (lk_first),
    .lk_last       (lk_last),
    .lk_layer      (lk_layer),
    .lk_tag        (lk_tag),
    .lk_ratio      (lk_ratio)
  );

  chebba_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .lk_valid       (lk_valid),
    .lk_part        (lk_part),
    .lk_first       (lk_first),
    .lk_last        (lk_last),
    .lk_layer       (lk_layer),
    .lk_tag         (lk_tag),
    .lk_ratio       (lk_ratio),
    .cfg_trigger    (cfg_trigger),
    .tbl_write_prob (tbl_write_prob),
    .tbl_address    (tbl_address),
    .tbl_data       (tbl_data),
    .res_data       (res_data),
    .res_valid      (res_valid)
  );

  // pass the event data through, west then east
  always_ff @(posedge clk) begin
    evt1_data_q <= evt_in;
    evt2_data_q <= evt1_data_q;
  end

  assign evt_out  = evt2_data_q;
  assign scan_out = '0;

endmodule
