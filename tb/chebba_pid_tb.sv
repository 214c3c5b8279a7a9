// Chebba-PID top-level testbench

module chebba_pid_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int StimDepth = 16384;
  localparam int ExpectDepth = 4096;
  localparam int ErrorLimit = 10;
  localparam int DrainTimeout = 20000;
  localparam int WatchdogCycles = 40000;
  localparam int LatencyBound = 20;
  localparam int ProductMax = 2044;
  localparam int EvtLatency = 2;
  localparam int EvtDepth = 6;
  localparam int ReadyLowEdges = 2;
  localparam int ReadyRiseEdges = 5;

  localparam logic [3:0] OpEnd = 4'd0;
  localparam logic [3:0] OpBeat = 4'd1;
  localparam logic [3:0] OpIdle = 4'd2;
  localparam logic [3:0] OpReset = 4'd3;
  localparam logic [3:0] OpDrain = 4'd4;
  localparam logic [3:0] OpPhase = 4'd5;
  localparam logic [3:0] OpSet = 4'd6;

  localparam int SetReadyRequired = 1;
  localparam int SetStallPackets = 2;
  localparam int SetFullExpected = 3;
  localparam int SetProductExpected = 4;

  localparam logic [3:0] KindEnd = 4'd0;
  localparam logic [3:0] KindResult = 4'd1;
  localparam logic [3:0] KindReset = 4'd2;

  localparam logic [3:0] FlagLatency = 4'd1;
  localparam logic [3:0] FlagTimed = 4'd2;
  localparam logic [3:0] FlagProbeBase = 4'd4;
  localparam logic [3:0] FlagProbeStall = 4'd8;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] trk_in_data;
  logic         trk_in_valid = 1'b0;
  logic         trk_in_sop;
  logic         trk_in_last;
  logic         trk_in_ready;
  logic [31:0]  res_data;
  logic         res_valid;
  logic [143:0] evt_in;
  logic [143:0] evt_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;

  chebba_pid dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_in_data  (trk_in_data),
    .trk_in_valid (trk_in_valid),
    .trk_in_sop   (trk_in_sop),
    .trk_in_last  (trk_in_last),
    .trk_in_ready (trk_in_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .evt_in       (evt_in),
    .evt_out      (evt_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  real   period_ns = 7.5;
  string case_name;

  logic [143:0] stim [StimDepth];
  logic [63:0]  expected [ExpectDepth];

  // monitor state
  int  cycle;
  int  errors;
  bit  stopped;
  bit  armed;
  bit  accepted;
  int  beat_count;
  int  beat_cycle [StimDepth];
  int  expect_index;
  logic [31:0] held_result;
  int  results_seen;
  int  results_cut;
  int  since_release = -1;

  logic [143:0] evt_history [EvtDepth];
  bit   [EvtDepth-1:0] evt_match = '1;
  int   evt_samples;

  int  max_latency = -1;
  int  probe_base = -1;
  int  probe_stall = -1;
  int  stall_packets;
  int  timed_first = -1;
  int  timed_last;
  int  timed_count;

  bit  ready_required;
  bit  full_expected;
  bit  full_checked;
  int  full_stalls;

  bit  have_beat0;
  logic [127:0] beat0;
  logic [9:0] gain [6][24];
  int  max_product;
  int  product_expected = -1;

  function automatic logic [143:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  // $finish lets the calling process run on to its next wait, so stop
  // reporting once the verdict is out.
  task automatic fail_now(string reason);
    if (stopped) return;
    stopped = 1'b1;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic error(string message);
    if (stopped) return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ErrorLimit) fail_now("too many errors");
  endtask

  // products from what is driven
  task automatic check_products(logic [255:0] packet);
    int layer, address, product;
    layer = int'(packet[6:4]);
    if (layer == 7 && packet[15:13] == 3'd0 && packet[12:7] < 6) begin
      address = int'(packet[12:7]);
      for (int k = 0; k < 24; k++) gain[address][k] = packet[16 + 10 * k +: 10];
    end else if (layer < 6) begin
      for (int k = 0; k < 24; k++) begin
        product = (int'(packet[16 + 10 * k +: 10]) * int'(gain[layer][k]) + 256) >>> 9;
        assert (product <= ProductMax)
        else error($sformatf("product %0d in bin %0d exceeds %0d", product, k, ProductMax));
        if (product > max_product) max_product = product;
      end
    end
  endtask

  task automatic track_framing();
    if (trk_in_sop) begin
      have_beat0 = 1'b1;
      beat0 = trk_in_data;
    end else if (have_beat0) begin
      have_beat0 = 1'b0;
      check_products({trk_in_data, beat0});
    end
  endtask

  // result against the expected list
  task automatic check_result();
    logic [63:0] entry;
    int closing, latency;
    entry = expected[expect_index];
    if (entry[63:60] != KindResult) begin
      error($sformatf("unexpected result %08h", res_data));
      return;
    end
    if (res_data !== entry[31:0])
      error($sformatf("result %0d is %08h, expected %08h", results_seen, res_data, entry[31:0]));
    closing = int'(entry[55:32]);
    latency = -1;
    if (closing >= beat_count)
      error($sformatf("result %0d before beat %0d that closes its track", results_seen, closing));
    else
      latency = cycle - beat_cycle[closing];
    if (entry[56] && latency >= 0) begin
      $display("[%0d] track %0d latency %0d", cycle, results_seen, latency);
      if (latency > LatencyBound)
        error($sformatf("result %0d latency %0d above %0d", results_seen, latency, LatencyBound));
      if (latency > max_latency) max_latency = latency;
    end
    if (entry[57]) begin
      if (timed_first < 0) timed_first = cycle;
      timed_last = cycle;
      timed_count++;
    end
    if (entry[58]) probe_base = latency;
    if (entry[59]) probe_stall = latency;
    expect_index++;
    results_seen++;
  endtask

  // sample outputs as the next rising edge sees them
  task automatic sample();
    cycle++;
    if (cycle > WatchdogCycles) fail_now("watchdog");

    // check pass-through
    for (int d = EvtDepth - 1; d > 0; d--) evt_history[d] = evt_history[d - 1];
    evt_history[0] = evt_in;
    evt_samples++;
    for (int d = 0; d < EvtDepth; d++)
      if (evt_samples > d && evt_out !== evt_history[d]) evt_match[d] = 1'b0;
    if (evt_samples > EvtLatency && evt_out !== evt_history[EvtLatency])
      error($sformatf("evt_out %036h, expected %036h", evt_out, evt_history[EvtLatency]));

    accepted = trk_in_valid && trk_in_ready && rst_n;
    if (!armed) return;

    // check reset behaviour
    if (!rst_n) begin
      if (trk_in_ready !== 1'b0) error("trk_in_ready high during reset");
      if (res_valid !== 1'b0) error("res_valid high during reset");
      if (res_data !== 32'd0) error($sformatf("res_data %08h during reset", res_data));
    end else if (since_release >= 0) begin
      since_release++;
      if (since_release <= ReadyLowEdges && trk_in_ready !== 1'b0)
        error($sformatf("trk_in_ready high %0d edges after release", since_release));
      else if (trk_in_ready === 1'b1)
        since_release = -1;
      else if (since_release >= ReadyRiseEdges)
        error("trk_in_ready not risen four edges after release");
    end

    // check results, every cycle
    if (rst_n && res_valid === 1'b1) begin
      check_result();
      held_result = res_data;
    end else if (rst_n && res_valid !== 1'b0) begin
      error("res_valid unknown");
    end else if (rst_n && res_data !== held_result) begin
      error($sformatf("res_data changed to %08h without res_valid", res_data));
      held_result = res_data;
    end

    // check input handshake
    if (rst_n && trk_in_valid && trk_in_ready !== 1'b1) begin
      if (ready_required) error("trk_in_ready low at the full input rate");
      if (full_expected) full_stalls++;
    end
    if (accepted) begin
      beat_cycle[beat_count] = cycle;
      beat_count++;
      track_framing();
    end
  endtask

  task automatic tick();
    #(period_ns / 4);
    sample();
    @(negedge clk);
    evt_in = random_word();
    scan_in = 8'($urandom);
  endtask

  task automatic idle_inputs();
    trk_in_valid = 1'b0;
    trk_in_data = 128'(random_word());
    trk_in_sop = 1'($urandom);
    trk_in_last = 1'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      idle_inputs();
      tick();
    end
  endtask

  task automatic present(logic [143:0] item);
    trk_in_valid = 1'b1;
    trk_in_data = item[127:0];
    trk_in_sop = item[136];
    trk_in_last = item[137];
  endtask

  task automatic offer(logic [143:0] item, bit skip_gap);
    if (!skip_gap) idle(int'(item[135:128]));
    forever begin
      present(item);
      tick();
      if (accepted) break;
      // drop the beat for a cycle while it is refused
      if (item[138] && $urandom_range(3) == 0) idle(1);
    end
  endtask

  task automatic reset_block(int edges, bit hold, logic [143:0] next_item);
    int cut;
    rst_n = 1'b0;
    held_result = '0;
    have_beat0 = 1'b0;
    since_release = -1;

    // skip results that the reset may cut
    cut = 0;
    while (expected[expect_index][63:60] == KindResult) begin
      expect_index++;
      cut++;
    end
    if (expected[expect_index][63:60] != KindReset) fail_now("expected list out of step at a reset");
    expect_index++;
    results_cut += cut;
    if (hold) $display("[%0d] reset for %0d edges, next beat held, %0d results cut", cycle, edges, cut);
    else $display("[%0d] reset for %0d edges, %0d results cut", cycle, edges, cut);

    repeat (edges) begin
      if (hold) present(next_item);
      else idle_inputs();
      tick();
      armed = 1'b1;
    end
    rst_n = 1'b1;
    since_release = 0;
  endtask

  task automatic drain(int target, int extra);
    int waited;
    waited = 0;
    while (expect_index < target) begin
      idle_inputs();
      tick();
      waited++;
      if (waited > DrainTimeout)
        fail_now($sformatf("no result %0d after %0d idle cycles", expect_index, waited));
    end
    idle(extra);
  endtask

  task automatic apply_setting(int key, int value);
    case (key)
      SetReadyRequired: ready_required = value != 0;
      SetStallPackets: stall_packets = value;
      SetFullExpected: begin
        full_expected = value != 0;
        full_checked = 1'b1;
      end
      SetProductExpected: product_expected = value;
      default: error($sformatf("unknown setting %0d", key));
    endcase
  endtask

  function automatic string case_file(string part);
    int handle;
    string path;
    path = $sformatf("tests/cases/%s_%s.hex", case_name, part);
    handle = $fopen(path, "r");
    if (handle == 0) return "";
    $fclose(handle);
    return path;
  endfunction

  task automatic load_case();
    string stim_path, expect_path;
    for (int i = 0; i < StimDepth; i++) stim[i] = '0;
    for (int i = 0; i < ExpectDepth; i++) expected[i] = '0;
    stim_path = case_file("stim");
    expect_path = case_file("expect");
    if (stim_path == "" || expect_path == "") begin
      fail_now($sformatf("no case files for %s", case_name));
      return;
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
  endtask

  task automatic report();
    int delay;
    delay = -1;
    for (int d = EvtDepth - 1; d >= 0; d--) if (evt_match[d]) delay = d;
    $display("FIGURE evt_latency_cycles %0d", delay);
    if (timed_count > 1)
      $display("FIGURE track_cycles %0.2f",
               real'(timed_last - timed_first) / real'(timed_count - 1));
    if (max_latency >= 0) $display("FIGURE track_latency_cycles %0d", max_latency);
    if (probe_base >= 0 && probe_stall >= 0 && stall_packets > 0)
      $display("FIGURE config_stall_cycles %0d",
               (probe_stall - probe_base + stall_packets / 2) / stall_packets);
    if (product_expected >= 0) begin
      $display("largest product %0d", max_product);
      if (max_product != product_expected)
        error($sformatf("largest product %0d, expected %0d", max_product, product_expected));
    end
    if (full_checked) begin
      $display("trk_in_ready low in %0d offered cycles", full_stalls);
      if (full_stalls == 0) error("the buffer never filled");
    end
    $display("%0d results checked, %0d cut by resets, %0d beats, %0d cycles", results_seen,
             results_cut, beat_count, cycle);
  endtask

  initial begin
    string test_name;
    int seed, index;
    logic [143:0] item;
    bit skip_gap, hold;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) case_name = $sformatf("%s_seed%0d", test_name, seed);
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, clock period %0.3f ns", case_name, period_ns);
    load_case();

    idle_inputs();
    evt_in = random_word();
    fork
      forever #(period_ns / 2) clk = ~clk;
    join_none
    tick();

    index = 0;
    skip_gap = 1'b0;
    forever begin
      item = stim[index];
      index++;
      case (item[143:140])
        OpBeat: begin
          offer(item, skip_gap);
          skip_gap = 1'b0;
        end
        OpIdle: idle(int'(item[31:0]));
        OpReset: begin
          hold = item[136] && stim[index][143:140] == OpBeat;
          reset_block(int'(item[7:0]), hold, stim[index]);
          skip_gap = hold;
        end
        OpDrain: drain(int'(item[31:0]), int'(item[63:32]));
        OpPhase: $display("[%0d] phase %0s", cycle, item[127:0]);
        OpSet: apply_setting(int'(item[31:0]), int'(item[63:32]));
        OpEnd: break;
        default: begin
          fail_now($sformatf("bad stimulus item %0d", index - 1));
          break;
        end
      endcase
    end

    idle_inputs();
    if (expected[expect_index][63:60] != KindEnd)
      error($sformatf("results missing from entry %0d", expect_index));
    report();
    if (!stopped) begin
      stopped = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
