// Chebba-PID track combiner

module chebba_combiner #(
  parameter  int LANES     = 12,
  localparam int PARTS     = 24 / LANES,
  localparam int PART_BITS = PARTS > 2 ? $clog2(PARTS) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lk_valid,
  input  logic [PART_BITS-1:0] lk_part,
  input  logic                 lk_first,
  input  logic                 lk_last,
  input  logic [2:0]           lk_layer,
  input  logic [8:0]           lk_tag,
  input  logic [15:0]          lk_ratio,
  input  logic [15:0]          cfg_trigger,
  input  logic                 tbl_write_prob,
  input  logic [7:0]           tbl_address,
  input  logic [15:0]          tbl_data,
  output logic [31:0]          res_data,
  output logic                 res_valid
);

  logic        cb_open_q;
  logic [18:0] cb_sum_q;
  logic [5:0]  cb_mask_q;
  logic [8:0]  cb_tag_q;
  logic        cb_close_q;
  logic [5:0]  cb_close_mask_q;
  logic [8:0]  cb_close_tag_q;
  logic        pr_valid_q;
  logic [5:0]  pr_mask_q;
  logic [8:0]  pr_tag_q;
  logic [15:0] pr_probability_q;
  logic        rs_valid_q;
  logic [31:0] rs_data_q;

  logic        start;
  logic        finish;
  logic        close_open;
  logic        close_own;
  logic [18:0] sum;
  logic [5:0]  mask;
  logic [7:0]  address;
  logic [15:0] probability;
  logic        sum_clk;
  logic        result_clk;

  // clip to -128..127 and add 128
  function automatic logic [7:0] clip_address(input logic [18:0] value);
    if (!value[18] && (value[17:7] != '0)) begin
      return 8'hff;
    end else if (value[18] && (value[17:7] != '1)) begin
      return 8'h00;
    end else begin
      return {~value[7], value[6:0]};
    end
  endfunction

  // find the close events of this cycle
  assign start      = lk_valid & (lk_part == '0);
  assign finish     = lk_valid & (lk_part == PART_BITS'(PARTS - 1));
  assign close_open = start & lk_first & cb_open_q;
  assign close_own  = finish & lk_last;

  // add the ratio to the running sum
  assign sum     = (lk_first ? 19'd0 : cb_sum_q) + {{3{lk_ratio[15]}}, lk_ratio};
  assign mask    = (lk_first ? 6'd0 : cb_mask_q) | (6'd1 << lk_layer);
  assign address = close_open ? clip_address(cb_sum_q) : clip_address(sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_open_q  <= 1'b0;
      cb_close_q <= 1'b0;
    end else begin
      if (finish) begin
        cb_open_q <= ~lk_last;
      end else if (close_open) begin
        cb_open_q <= 1'b0;
      end
      cb_close_q <= close_open | close_own;
    end
  end

  // keep the running sum until the next finished part
  chebba_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    cb_sum_q  <= sum;
    cb_mask_q <= mask;
    cb_tag_q  <= lk_tag;
  end

  always_ff @(posedge clk) begin
    cb_close_mask_q <= close_open ? cb_mask_q : mask;
    cb_close_tag_q  <= close_open ? cb_tag_q : lk_tag;
  end

  // look up the probability of a closed track
  chebba_sram_256x16 u_prob_table (
    .clk        (clk),
    .enable     (close_open | close_own | tbl_write_prob),
    .write      (tbl_write_prob),
    .address    (tbl_write_prob ? tbl_address : address),
    .write_data (tbl_data),
    .read_data  (probability)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((close_open || close_own) && tbl_write_prob));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid_q <= 1'b0;
    end else begin
      pr_valid_q <= cb_close_q;
    end
  end

  always_ff @(posedge clk) begin
    pr_mask_q        <= cb_close_mask_q;
    pr_tag_q         <= cb_close_tag_q;
    pr_probability_q <= probability;
  end

  // compare and pack the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid_q <= 1'b0;
    end else begin
      rs_valid_q <= pr_valid_q;
    end
  end

  chebba_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pr_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_data_q <= '0;
    end else begin
      rs_data_q <= {pr_tag_q, pr_probability_q, pr_probability_q >= cfg_trigger, pr_mask_q};
    end
  end

  assign res_data  = rs_data_q;
  assign res_valid = rs_valid_q;

endmodule
