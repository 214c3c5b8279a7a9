// Chebba-PID charge buffer

module chebba_buffer #(
  parameter  int LANES      = 12,
  localparam int PARTS      = 24 / LANES,
  localparam int PART_BITS  = PARTS > 2 ? $clog2(PARTS) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_packet_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic                   in_config,
  input  logic [127:0]           in_word0,
  input  logic [127:0]           in_word1,
  output logic [8:0]             wr_count,
  output logic                   rd_valid,
  output logic [PART_BITS-1:0]   rd_part,
  output logic                   rd_first,
  output logic                   rd_last,
  output logic [2:0]             rd_layer,
  output logic [3:0]             rd_mbin,
  output logic [8:0]             rd_tag,
  output logic [LANES*10-1:0]    rd_charge,
  output logic                   cfg_packet_valid,
  output logic [255:0]           cfg_packet_data,
  input  logic                   cfg_busy
);

  // RESULT_DEPTH counts the edges from a last part in rd_ to its result in
  // rs_. It must follow the stage plan below the buffer.
  localparam int WORD_PARTS   = PARTS / 2;
  localparam int RESULT_DEPTH = 12;
  localparam int DRAIN        = WORD_PARTS < RESULT_DEPTH - 2 ? RESULT_DEPTH - 1 - WORD_PARTS : 1;

  logic [8:0]           wr_pointer_q;
  logic [8:0]           wr_written_q;
  logic [255:0]         wr_first_q;
  logic [255:0]         wr_last_q;
  logic [255:0]         wr_config_q;
  logic                 wr_stage_valid_q;
  logic                 wr_stage_late_q;
  logic [7:0]           wr_stage_address_q;
  logic [127:0]         wr_stage_word_q;

  logic [8:0]           rd_pointer_q;
  logic                 rd_slot_first_q;
  logic                 rd_slot_last_q;
  logic                 rd_slot_config_q;
  logic [PART_BITS-1:0] rd_step_q;
  logic                 rd_fetch_q;
  logic                 rd_fetch_late_q;
  logic [127:0]         rd_word_q;
  logic [127:0]         rd_packet_early_q;
  logic [2:0]           rd_layer_q;
  logic [3:0]           rd_mbin_q;
  logic                 rd_tag0_q;
  logic                 rd_present_q;
  logic                 rd_valid_q;
  logic [PART_BITS-1:0] rd_part_q;
  logic                 rd_first_q;
  logic                 rd_last_q;
  logic                 rd_config_q;
  logic [3:0]           rd_drain_q;
  logic                 rd_cfg_valid_q;

  logic                 stopped;
  logic                 read_early;
  logic                 read_late;
  logic                 stage_load;
  logic                 write_early;
  logic                 write_late;
  logic [7:0]           write_address;
  logic [127:0]         write_word0;
  logic [127:0]         write_word1;
  logic [127:0]         bank0_data;
  logic [127:0]         bank1_data;
  logic                 fetch_early;
  logic                 present_next;
  logic                 config_next;
  logic                 stage_clk;
  logic                 word_clk;
  logic                 packet_clk;
  logic                 header_clk;

  // schedule reads, early word then late word
  assign stopped    = (rd_drain_q != 4'd0) | rd_cfg_valid_q | cfg_busy;
  assign read_early = (rd_step_q == '0) & (wr_written_q != rd_pointer_q) & ~stopped;
  assign read_late  = rd_step_q == PART_BITS'(WORD_PARTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_step_q       <= '0;
      rd_pointer_q    <= '0;
      rd_fetch_q      <= 1'b0;
      rd_fetch_late_q <= 1'b0;
    end else begin
      if (read_early) begin
        rd_step_q <= PART_BITS'(1);
      end else if (rd_step_q == PART_BITS'(PARTS - 1)) begin
        rd_step_q <= '0;
      end else if (rd_step_q != '0) begin
        rd_step_q <= rd_step_q + 1'b1;
      end
      if (read_late) begin
        rd_pointer_q <= rd_pointer_q + 1'b1;
      end
      rd_fetch_q      <= read_early | read_late;
      rd_fetch_late_q <= read_late;
    end
  end

  // write a word unless its bank is read, else stage it
  assign stage_load    = in_packet_valid & (read_early | read_late);
  assign write_early   = (in_packet_valid | (wr_stage_valid_q & ~wr_stage_late_q)) & ~read_early;
  assign write_late    = (in_packet_valid | (wr_stage_valid_q & wr_stage_late_q)) & ~read_late;
  assign write_address = wr_stage_valid_q ? wr_stage_address_q : wr_pointer_q[7:0];
  assign write_word0   = wr_stage_valid_q ? wr_stage_word_q : in_word0;
  assign write_word1   = wr_stage_valid_q ? wr_stage_word_q : in_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_stage_valid_q <= 1'b0;
      wr_pointer_q     <= '0;
      wr_written_q     <= '0;
    end else begin
      wr_stage_valid_q <= stage_load | (wr_stage_valid_q & (wr_stage_late_q ? read_late : read_early));
      if (in_packet_valid) begin
        wr_pointer_q <= wr_pointer_q + 1'b1;
      end
      if (write_early) begin
        wr_written_q <= wr_written_q + 1'b1;
      end
    end
  end

  chebba_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    wr_stage_late_q    <= read_late;
    wr_stage_address_q <= wr_pointer_q[7:0];
    wr_stage_word_q    <= read_late ? in_word1 : in_word0;
  end

  // A new packet never meets a staged word, because a bank is never read on
  // two edges in a row and packets arrive at most every second cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_packet_valid && wr_stage_valid_q));
    end
  end

  // Store the slot flags. Each slot has a clock gate of its own, so its
  // flags are clocked only when the slot is written and need no hold
  // multiplexer.
  for (genvar slot = 0; slot < 256; slot++) begin : g_flag
    logic flag_clk;

    chebba_clock_gate u_flag_gate (
      .clk         (clk),
      .enable      (in_packet_valid & (wr_pointer_q[7:0] == 8'(slot))),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      wr_first_q[slot]  <= in_first;
      wr_last_q[slot]   <= in_last;
      wr_config_q[slot] <= in_config;
    end
  end

  // Read the flags of the slot at the read pointer one cycle ahead. The
  // pointer settles at least one cycle before the flags are used.
  always_ff @(posedge clk) begin
    rd_slot_first_q  <= wr_first_q[rd_pointer_q[7:0]];
    rd_slot_last_q   <= wr_last_q[rd_pointer_q[7:0]];
    rd_slot_config_q <= wr_config_q[rd_pointer_q[7:0]];
  end

  assign wr_count = wr_pointer_q - rd_pointer_q;

  // The floorplan places these macros by instance name.
  chebba_sram_256x64 u_bank0_low (
    .clk        (clk),
    .enable     (read_early | write_early),
    .write      (write_early),
    .address    (read_early ? rd_pointer_q[7:0] : write_address),
    .write_data (write_word0[63:0]),
    .read_data  (bank0_data[63:0])
  );

  chebba_sram_256x64 u_bank0_high (
    .clk        (clk),
    .enable     (read_early | write_early),
    .write      (write_early),
    .address    (read_early ? rd_pointer_q[7:0] : write_address),
    .write_data (write_word0[127:64]),
    .read_data  (bank0_data[127:64])
  );

  chebba_sram_256x64 u_bank1_low (
    .clk        (clk),
    .enable     (read_late | write_late),
    .write      (write_late),
    .address    (read_late ? rd_pointer_q[7:0] : write_address),
    .write_data (write_word1[63:0]),
    .read_data  (bank1_data[63:0])
  );

  chebba_sram_256x64 u_bank1_high (
    .clk        (clk),
    .enable     (read_late | write_late),
    .write      (write_late),
    .address    (read_late ? rd_pointer_q[7:0] : write_address),
    .write_data (write_word1[127:64]),
    .read_data  (bank1_data[127:64])
  );

  // Register the read word at the macro pins. Its clock runs only after a
  // fetch, so at 6 lanes the word stays for both of its parts.
  chebba_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rd_fetch_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rd_word_q <= rd_fetch_late_q ? bank1_data : bank0_data;
  end

  // keep the early header and the slot flags for the later parts
  assign fetch_early = rd_fetch_q & ~rd_fetch_late_q;

  chebba_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (fetch_early),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    rd_mbin_q   <= bank0_data[63:60];
    rd_layer_q  <= bank0_data[126:124];
    rd_tag0_q   <= bank0_data[127];
    rd_first_q  <= rd_slot_first_q;
    rd_last_q   <= rd_slot_last_q;
    rd_config_q <= rd_slot_config_q;
  end

  // step through the parts of the slot
  assign present_next = fetch_early | (rd_present_q & (rd_part_q != PART_BITS'(PARTS - 1)));
  assign config_next  = fetch_early ? rd_slot_config_q : rd_config_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_present_q <= 1'b0;
      rd_valid_q   <= 1'b0;
      rd_part_q    <= '0;
    end else begin
      rd_present_q <= present_next;
      rd_valid_q   <= present_next & ~config_next;
      if (fetch_early) begin
        rd_part_q <= '0;
      end else if (present_next) begin
        rd_part_q <= rd_part_q + 1'b1;
      end
    end
  end

  // map macro slots to lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [9:0] option [WORD_PARTS];
    for (genvar sub = 0; sub < WORD_PARTS; sub++) begin : g_sub
      localparam int BIN    = sub * LANES + lane;
      localparam int GROUP  = BIN / 3;
      localparam int OFFSET = (GROUP % 2) * 64 + ((GROUP / 2) * 3 + BIN % 3) * 10;
      assign option[sub] = rd_word_q[OFFSET +: 10];
    end
    if (WORD_PARTS == 1) begin : g_direct
      assign rd_charge[lane * 10 +: 10] = option[0];
    end else begin : g_select
      localparam int SUB_BITS = $clog2(WORD_PARTS);
      logic [SUB_BITS-1:0] sub_part;
      assign sub_part = SUB_BITS'(rd_part_q % PART_BITS'(WORD_PARTS));
      assign rd_charge[lane * 10 +: 10] = option[sub_part];
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_part  = rd_part_q;
  assign rd_first = rd_first_q;
  assign rd_last  = rd_last_q;
  assign rd_layer = rd_layer_q;
  assign rd_mbin  = rd_mbin_q;
  assign rd_tag   = {rd_word_q[127:124], rd_word_q[63:60], rd_tag0_q};

  // Hold a configuration slot until every earlier tracklet has left the
  // result stage. The pipeline below never stalls, so a countdown is exact.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_drain_q     <= '0;
      rd_cfg_valid_q <= 1'b0;
    end else begin
      if (read_late & rd_slot_config_q) begin
        rd_drain_q <= 4'(DRAIN);
      end else if (rd_drain_q != 4'd0) begin
        rd_drain_q <= rd_drain_q - 1'b1;
      end
      rd_cfg_valid_q <= rd_drain_q == 4'd1;
    end
  end

  // keep the early word of a configuration packet
  chebba_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (rd_fetch_late_q & rd_config_q),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    rd_packet_early_q <= rd_word_q;
  end

  // reassemble the packet
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [127:0] word;
    assign word = bank == 0 ? rd_packet_early_q : rd_word_q;
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      localparam int LOW_BIN  = 12 * bank + (slot < 3 ? slot : slot + 3);
      localparam int HIGH_BIN = 12 * bank + (slot < 3 ? slot + 3 : slot + 6);
      assign cfg_packet_data[16 + 10 * LOW_BIN +: 10]  = word[10 * slot +: 10];
      assign cfg_packet_data[16 + 10 * HIGH_BIN +: 10] = word[64 + 10 * slot +: 10];
    end
    assign cfg_packet_data[8 * bank +: 4]     = word[63:60];
    assign cfg_packet_data[8 * bank + 4 +: 4] = word[127:124];
  end

  assign cfg_packet_valid = rd_cfg_valid_q;

endmodule
