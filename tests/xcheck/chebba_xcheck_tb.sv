// Chebba-PID reset X check

module chebba_xcheck_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int ResetEdges = 2;
  localparam int IdleCycles = 24;
  localparam int TrackCycles = 24;
  localparam int ReadyWait = 64;
  localparam int ErrorLimit = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] trk_in_data;
  logic         trk_in_valid;
  logic         trk_in_sop;
  logic         trk_in_last;
  logic         trk_in_ready;
  logic [31:0]  res_data;
  logic         res_valid;
  logic [143:0] evt_in;
  logic [143:0] evt_out;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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

  int  errors = 0;
  int  checks = 0;
  int  results = 0;
  int  cycle = 0;
  int  shift_cycles = 0;
  bit  result_seen = 1'b0;

  always #3.75 clk = ~clk;

  always @(posedge clk) cycle++;

  task automatic report(string phase, string what);
    errors++;
    if (errors <= ErrorLimit) $display("[%0d] %s: %s", cycle, phase, what);
  endtask

  // check the control outputs, and res_data until the first result
  task automatic check_outputs(string phase);
    checks++;
    if ($isunknown(trk_in_ready)) report(phase, $sformatf("trk_in_ready is %b", trk_in_ready));
    if ($isunknown(res_valid)) report(phase, $sformatf("res_valid is %b", res_valid));
    if (res_valid === 1'b1) begin
      result_seen = 1'b1;
      results++;
    end
    if (!result_seen && res_data !== 32'd0) report(phase, $sformatf("res_data is %h, not its reset value 0", res_data));
  endtask

  // step to the next falling edge, where inputs change and outputs are sampled
  task automatic step(string phase);
    @(negedge clk);
    check_outputs(phase);
  endtask

  // offer one beat until the block takes it
  task automatic send_beat(logic [127:0] data, logic sop, logic last);
    int waited = 0;
    trk_in_valid = 1'b1;
    trk_in_data = data;
    trk_in_sop = sop;
    trk_in_last = last;
    forever begin
      @(posedge clk);
      if (trk_in_ready === 1'b1) break;
      waited++;
      if (waited >= ReadyWait) begin
        report("tracklet", $sformatf("trk_in_ready stayed low for %0d cycles", waited));
        break;
      end
    end
    @(negedge clk);
    trk_in_valid = 1'b0;
    trk_in_sop = 1'b0;
    trk_in_last = 1'b0;
    trk_in_data = 'x;
    check_outputs("tracklet");
  endtask

  logic [255:0] tracklet;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 0;

    // start with every register unknown and the data inputs unknown
    trk_in_valid = 1'b0;
    trk_in_sop = 1'b0;
    trk_in_last = 1'b0;
    trk_in_data = 'x;
    evt_in = 'x;
    scan_in = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // assert the reset before any clock edge
    #1 rst_n = 1'b0;
    #1 check_outputs("reset asserted");
    $display("reset asserted, outputs sampled before the first clock edge");

    // hold the reset for two edges
    repeat (ResetEdges) step("reset held");
    rst_n = 1'b1;
    $display("reset released after %0d edges", ResetEdges);

    // idle while the synchronizer releases the block
    repeat (IdleCycles) step("idle");
    $display("idle for %0d cycles, %0d samples so far", IdleCycles, checks);

    // send one tracklet that closes its own track
    tracklet = '0;
    tracklet[15:7] = 9'h05;
    tracklet[6:4] = 3'd0;
    tracklet[3:0] = 4'd3;
    for (int bin = 0; bin < 24; bin++) tracklet[16 + 10 * bin +: 10] = 10'(40 * bin + 7);
    evt_in = '0;
    send_beat(tracklet[127:0], 1'b1, 1'b0);
    send_beat(tracklet[255:128], 1'b0, 1'b1);
    repeat (TrackCycles) step("tracklet");
    $display("tracklet sent, %0d result(s) seen", results);
    if (results != 1) report("tracklet", $sformatf("%0d results for one track, expected 1", results));

    // load the scan chains with zeros in test mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (shift_cycles) @(negedge clk);
    @(negedge clk);
    if ($isunknown(scan_out)) report("scan load", $sformatf("scan_out is %b after %0d shift cycles", scan_out, shift_cycles));
    $display("scan load of %0d cycles, scan_out %b", shift_cycles, scan_out);

    if (errors > ErrorLimit) $display("%0d more errors not shown", errors - ErrorLimit);
    if (errors == 0) $display("XCHECK PASS: %0d samples, every control output known", checks);
    else $display("XCHECK FAIL: %0d errors in %0d samples", errors, checks);
    $finish;
  end

endmodule
