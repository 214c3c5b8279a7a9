// Chebba-PID likelihood lookup

module chebba_lookup #(
  parameter  int LANES     = 12,
  localparam int PARTS     = 24 / LANES,
  localparam int PART_BITS = PARTS > 2 ? $clog2(PARTS) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 th2_valid,
  input  logic [PART_BITS-1:0] th2_part,
  input  logic                 th2_first,
  input  logic                 th2_last,
  input  logic [2:0]           th2_layer,
  input  logic [8:0]           th2_tag,
  input  logic [7:0]           th2_address,
  input  logic                 tbl_write_llr,
  input  logic [7:0]           tbl_address,
  input  logic [15:0]          tbl_data,
  output logic                 lk_valid,
  output logic [PART_BITS-1:0] lk_part,
  output logic                 lk_first,
  output logic                 lk_last,
  output logic [2:0]           lk_layer,
  output logic [8:0]           lk_tag,
  output logic [15:0]          lk_ratio
);

  logic                 la_valid_q;
  logic [PART_BITS-1:0] la_part_q;
  logic                 la_first_q;
  logic                 la_last_q;
  logic [2:0]           la_layer_q;
  logic [8:0]           la_tag_q;
  logic                 lk_valid_q;
  logic [PART_BITS-1:0] lk_part_q;
  logic                 lk_first_q;
  logic                 lk_last_q;
  logic [2:0]           lk_layer_q;
  logic [8:0]           lk_tag_q;
  logic [15:0]          lk_ratio_q;

  logic                 read;
  logic [15:0]          table_data;

  // read once per tracklet, on the last part
  assign read = th2_valid & (th2_part == PART_BITS'(PARTS - 1));

  // Table writes only come after the pipeline has drained, so they never
  // meet a lookup.
  chebba_sram_256x16 u_llr_table (
    .clk        (clk),
    .enable     (read | tbl_write_llr),
    .write      (tbl_write_llr),
    .address    (tbl_write_llr ? tbl_address : th2_address),
    .write_data (tbl_data),
    .read_data  (table_data)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && tbl_write_llr));
    end
  end

  // move the bundle along
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      la_valid_q <= 1'b0;
      lk_valid_q <= 1'b0;
    end else begin
      la_valid_q <= th2_valid;
      lk_valid_q <= la_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    la_part_q  <= th2_part;
    la_first_q <= th2_first;
    la_last_q  <= th2_last;
    la_layer_q <= th2_layer;
    la_tag_q   <= th2_tag;
    lk_part_q  <= la_part_q;
    lk_first_q <= la_first_q;
    lk_last_q  <= la_last_q;
    lk_layer_q <= la_layer_q;
    lk_tag_q   <= la_tag_q;
    lk_ratio_q <= table_data;
  end

  assign lk_valid = lk_valid_q;
  assign lk_part  = lk_part_q;
  assign lk_first = lk_first_q;
  assign lk_last  = lk_last_q;
  assign lk_layer = lk_layer_q;
  assign lk_tag   = lk_tag_q;
  assign lk_ratio = lk_ratio_q;

endmodule
