// Chebba-PID ingress

module chebba_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] trk_in_data,
  input  logic         trk_in_valid,
  input  logic         trk_in_sop,
  input  logic         trk_in_last,
  output logic         trk_in_ready,
  input  logic [8:0]   wr_count,
  output logic         in_packet_valid,
  output logic         in_first,
  output logic         in_last,
  output logic         in_config,
  output logic [127:0] in_word0,
  output logic [127:0] in_word1
);

  logic         in_ready_q;
  logic         in_hunt_q;
  logic         in_pending_q;
  logic [127:0] in_beat0_q;
  logic [127:0] in_beat1_q;
  logic         in_packet_valid_q;
  logic         in_first_q;
  logic         in_last_q;
  logic         in_config_q;
  logic         in_open_q;
  logic [2:0]   in_open_layer_q;
  logic [8:0]   in_open_tag_q;

  logic         accept;
  logic         accept_start;
  logic         accept_end;
  logic         framing_error;
  logic [2:0]   layer;
  logic [8:0]   tag;
  logic         is_config;
  logic         is_tracklet;
  logic         opens_track;
  logic [9:0]   demand;
  logic         beat0_clk;
  logic         beat1_clk;
  logic [255:0] packet;
  logic [127:0] word [2];

  // classify the accepted beat
  assign accept        = trk_in_valid & in_ready_q;
  assign accept_start  = accept & trk_in_sop;
  assign accept_end    = accept & ~trk_in_sop & in_pending_q;
  assign framing_error = accept & ~trk_in_sop & ~in_pending_q & ~in_hunt_q;

  // decode the held beat 0
  assign layer       = in_beat0_q[6:4];
  assign tag         = in_beat0_q[15:7];
  assign is_config   = layer == 3'd7;
  assign is_tracklet = layer < 3'd6;
  assign opens_track = ~in_open_q | (layer <= in_open_layer_q) | (tag != in_open_tag_q);

  // hunt for the packet start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_hunt_q    <= 1'b1;
      in_pending_q <= 1'b0;
    end else begin
      if (accept_start) begin
        in_hunt_q <= 1'b0;
      end else if (framing_error) begin
        in_hunt_q <= 1'b1;
      end
      if (accept_start) begin
        in_pending_q <= 1'b1;
      end else if (accept) begin
        in_pending_q <= 1'b0;
      end
    end
  end

  // hold beat 0 until its beat 1
  chebba_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (accept_start),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    in_beat0_q <= trk_in_data;
  end

  // take beat 1
  chebba_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (accept_end),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    in_beat1_q <= trk_in_data;
  end

  // complete a packet, dropping layer 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_valid_q <= 1'b0;
    end else begin
      in_packet_valid_q <= accept_end & (is_tracklet | is_config);
    end
  end

  always_ff @(posedge clk) begin
    in_first_q  <= is_tracklet & opens_track;
    in_last_q   <= is_tracklet & trk_in_last;
    in_config_q <= is_config;
  end

  // follow the open track
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_open_q <= 1'b0;
    end else if (accept_end & is_tracklet) begin
      in_open_q <= ~trk_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_end & is_tracklet) begin
      in_open_layer_q <= layer;
      in_open_tag_q   <= tag;
    end
  end

  // Ready is registered and lags the beats by a cycle. Counting a held beat 0
  // as a whole slot covers the beat that arrives in that cycle.
  assign demand = {1'b0, wr_count} + {9'd0, in_packet_valid_q} + {9'd0, in_pending_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= demand < 10'd256;
    end
  end

  // assemble the bank words
  assign packet = {in_beat1_q, in_beat0_q};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      localparam int LOW_BIN  = 12 * bank + (slot < 3 ? slot : slot + 3);
      localparam int HIGH_BIN = 12 * bank + (slot < 3 ? slot + 3 : slot + 6);
      assign word[bank][10 * slot +: 10]      = packet[16 + 10 * LOW_BIN +: 10];
      assign word[bank][64 + 10 * slot +: 10] = packet[16 + 10 * HIGH_BIN +: 10];
    end
    assign word[bank][63:60]   = packet[8 * bank +: 4];
    assign word[bank][127:124] = packet[8 * bank + 4 +: 4];
  end

  assign in_word0 = word[0];
  assign in_word1 = word[1];

  assign trk_in_ready    = in_ready_q;
  assign in_packet_valid = in_packet_valid_q;
  assign in_first        = in_first_q;
  assign in_last         = in_last_q;
  assign in_config       = in_config_q;

endmodule
