// Top-level testbench: drives one case folder into the core and checks its ports
module xf_core_tb;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_COMMANDS = 2000;
  localparam int MAX_EXPECTED = 40000;
  localparam int MAX_PACKET = 64;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RELEASE_CYCLES = 4;
  localparam int RESET_ACTED_CYCLES = 8;
  localparam int MAX_REPORTED_BEATS = 4;
  localparam longint FRAME_CYCLES = 4096;

  // An idle command beat looks like a whole packet of unknown type, so a
  // parser that ignores cmd_tvalid shows it in the malformed count.
  localparam logic [63:0] IDLE_DATA = '1;

  // core ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic [63:0] cmd_tdata = IDLE_DATA;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b1;
  logic        cmd_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  xf_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  // case files
  string       test_name;
  string       case_dir;
  logic [31:0] info [0:3];
  logic [19:0] stimulus [0:MAX_CYCLES-1];
  logic [99:0] commands [0:MAX_COMMANDS-1];
  logic [67:0] expected [0:MAX_EXPECTED-1];
  int          cycles;
  int          command_count;
  int          expected_count;
  int          expected_packets;

  // clock
  real period_ns;
  int  period_ps;
  int  high_ps;

  // command driver
  int next_command;
  bit presenting;

  // reset tracking
  int low_run;
  int high_run;
  bit previous_rst_n;
  bit reset_acted;

  // result receiver
  logic [64:0] packet [0:MAX_PACKET-1];
  int          packet_beats;
  int          packets_received;
  int          expected_position;
  bit          previous_stall;
  logic [64:0] previous_beat;

  // verdict
  bit failed;

  // throughput figure
  longint lag_product_cycles;
  longint integration_cycles;
  bit     have_integration;
  logic [15:0] last_integration;

  // The simulator completes the current time step after $finish, so callers
  // return at once and the flag keeps anything else from being printed.
  task automatic fail(input int cycle, input string message);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    if (cycle >= 0) begin
      $display("cycle %0d: %s", cycle, message);
    end else begin
      $display("%s", message);
    end
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string beat_text(input logic [64:0] beat);
    return $sformatf("%0b_%016h", beat[64], beat[63:0]);
  endfunction

  // case loading and sanity checks
  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail(-1, "no +test=NAME given");
      return;
    end
    case_dir = {"tests/cases/", test_name, "/"};

    // Prefill every array with words that a well-formed file never holds, so
    // that a missing file or a short or long one is seen after loading.
    foreach (info[i]) info[i] = '1;
    foreach (stimulus[i]) stimulus[i] = '1;
    foreach (commands[i]) commands[i] = '1;
    foreach (expected[i]) expected[i] = '1;

    $readmemh({case_dir, "info.hex"}, info);
    cycles = int'(info[0]);
    command_count = int'(info[1]);
    expected_count = int'(info[2]);
    if (info[0] == 0 || info[0] > MAX_CYCLES) begin
      fail(-1, $sformatf("%sinfo.hex: %0d cycles, the bench holds 1 to %0d", case_dir, info[0], MAX_CYCLES));
      return;
    end
    if (info[1] > MAX_COMMANDS) begin
      fail(-1, $sformatf("%sinfo.hex: %0d command beats, the bench holds %0d", case_dir, info[1], MAX_COMMANDS));
      return;
    end
    if (info[2] > MAX_EXPECTED) begin
      fail(-1, $sformatf("%sinfo.hex: %0d expected beats, the bench holds %0d", case_dir, info[2], MAX_EXPECTED));
      return;
    end

    $readmemh({case_dir, "stim.hex"}, stimulus);
    $readmemh({case_dir, "cmd.hex"}, commands);
    $readmemh({case_dir, "expect.hex"}, expected);

    for (int i = 0; i < cycles; i++) begin
      if (stimulus[i][19]) begin
        fail(-1, $sformatf("%sstim.hex: word %0d missing or out of range", case_dir, i));
        return;
      end
    end
    if (cycles < MAX_CYCLES && !stimulus[cycles][19]) begin
      fail(-1, $sformatf("%sstim.hex: longer than %0d cycles", case_dir, cycles));
      return;
    end
    for (int i = 0; i < 8 && i < cycles; i++) begin
      if (stimulus[i][18]) begin
        fail(-1, $sformatf("%sstim.hex: rst_n high in cycle %0d, a run starts with 8 cycles of reset", case_dir, i));
        return;
      end
    end

    for (int i = 0; i < command_count; i++) begin
      if (commands[i][67:65] != 3'd0) begin
        fail(-1, $sformatf("%scmd.hex: beat %0d missing or malformed", case_dir, i));
        return;
      end
    end
    if (command_count < MAX_COMMANDS && commands[command_count][67:65] == 3'd0) begin
      fail(-1, $sformatf("%scmd.hex: more than %0d beats", case_dir, command_count));
      return;
    end

    expected_packets = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][67:65] != 3'd0) begin
        fail(-1, $sformatf("%sexpect.hex: beat %0d missing or malformed", case_dir, i));
        return;
      end
      if (expected[i][64]) begin
        expected_packets++;
      end
    end
    if (expected_count < MAX_EXPECTED && expected[expected_count][67:65] == 3'd0) begin
      fail(-1, $sformatf("%sexpect.hex: more than %0d beats", case_dir, expected_count));
      return;
    end
    if (expected_count > 0 && !expected[expected_count-1][64]) begin
      fail(-1, $sformatf("%sexpect.hex: last beat has no tlast", case_dir));
      return;
    end
  endtask

  // inputs for one cycle
  task automatic apply(input int cycle);
    logic [18:0] word;

    word = stimulus[cycle][18:0];
    rst_n = word[18];
    lane_frame = word[17];
    res_tready = word[16];
    lane_data = word[15:0];

    // No beat is offered in the first cycle of a reset. The core's cmd_tready
    // is only defined once its port register has sampled rst_n low, and from
    // a random or all-ones start it may be high in cycle 0.
    if (!presenting && !(!rst_n && low_run == 0) && next_command < command_count
        && longint'(commands[next_command][99:68]) <= longint'(cycle)) begin
      presenting = 1'b1;
      cmd_tdata = commands[next_command][63:0];
      cmd_tlast = commands[next_command][64];
    end
    if (!presenting) begin
      cmd_tdata = IDLE_DATA;
      cmd_tlast = 1'b1;
    end
    cmd_tvalid = presenting;
  endtask

  // one received packet against the next expected one
  task automatic compare_packet(input int cycle);
    int expected_beats;
    int longest;
    int reported;
    logic [64:0] got;
    logic [64:0] want;

    if (expected_position >= expected_count) begin
      fail(cycle, $sformatf("extra packet %0d (%0d beats, header %s), %0d packets expected",
                            packets_received, packet_beats, beat_text(packet[0]), expected_packets));
      return;
    end

    expected_beats = 1;
    while (!expected[expected_position+expected_beats-1][64]) begin
      expected_beats++;
    end

    longest = (packet_beats > expected_beats) ? packet_beats : expected_beats;
    reported = 0;
    for (int beat = 0; beat < longest; beat++) begin
      got = (beat < packet_beats) ? packet[beat] : '0;
      want = (beat < expected_beats) ? expected[expected_position+beat][64:0] : '0;
      if (beat >= packet_beats || beat >= expected_beats || got !== want) begin
        if (reported < MAX_REPORTED_BEATS) begin
          $display("cycle %0d: packet %0d beat %0d: got %s expected %s", cycle, packets_received, beat,
                   (beat < packet_beats) ? beat_text(got) : "none",
                   (beat < expected_beats) ? beat_text(want) : "none");
        end
        reported++;
      end
    end
    if (reported > 0) begin
      fail(cycle, $sformatf("packet %0d differs in %0d beats (received %0d, expected %0d)",
                            packets_received, reported, packet_beats, expected_beats));
      return;
    end

    expected_position += expected_beats;
  endtask

  // throughput bookkeeping for a chain packet
  task automatic count_packet();
    logic [15:0] integration;
    longint      frames;

    if (packet[0][63] && packet[0][62:60] == 3'd1) begin
      integration = packet[0][15:0];
      frames = longint'(packet[0][34:21]) + 1;
      lag_product_cycles += (longint'(packet_beats) - 1) * frames * FRAME_CYCLES;
      if (!have_integration || integration != last_integration) begin
        integration_cycles += frames * FRAME_CYCLES;
      end
      have_integration = 1'b1;
      last_integration = integration;
    end
  endtask

  // outputs at the edge that ends the cycle
  task automatic observe(input int cycle);
    bit ready_expected;

    if (rst_n) begin
      high_run++;
      low_run = 0;
    end else begin
      low_run++;
      high_run = 0;
    end

    // The design's assertions are switched on once the reset has passed its
    // pipeline, because a run from a random or all-ones state starts with
    // register contents that no reset has cleared.
    if (!reset_acted && low_run == RESET_ACTED_CYCLES) begin
      reset_acted = 1'b1;
      $asserton;
    end

    // command stream readiness around reset; the first cycle of rst_n low is
    // not judged, since the core only sees the reset through its register
    ready_expected = rst_n && high_run > RELEASE_CYCLES;
    if (!(!rst_n && low_run == 1) && cmd_tready !== ready_expected) begin
      fail(cycle, $sformatf("cmd_tready is %0b, expected %0b (%0d cycles since rst_n rose)", cmd_tready, ready_expected,
                            high_run - 1));
      return;
    end

    if (cmd_tvalid && cmd_tready) begin
      presenting = 1'b0;
      next_command++;
    end

    // result stream quiet in reset
    if ((!rst_n && low_run > 1) || (rst_n && high_run <= RELEASE_CYCLES)) begin
      if (res_tvalid !== 1'b0) begin
        fail(cycle, "res_tvalid high in reset");
        return;
      end
    end

    // The receiver takes no beat while rst_n is low and drops the packet it was
    // receiving, because the core abandons it without res_tlast.
    if (!rst_n) begin
      if (low_run == 1) begin
        packet_beats = 0;
        have_integration = 1'b0;
      end
      previous_stall = 1'b0;
      previous_rst_n = 1'b0;
      return;
    end

    // AXI4-Stream rules on the result stream
    if (previous_stall) begin
      if (res_tvalid !== 1'b1) begin
        fail(cycle, $sformatf("res_tvalid withdrawn before acceptance of %s", beat_text(previous_beat)));
        return;
      end
      if ({res_tlast, res_tdata} !== previous_beat) begin
        fail(cycle, $sformatf("result beat changed while stalled: %s, was %s", beat_text({res_tlast, res_tdata}),
                              beat_text(previous_beat)));
        return;
      end
    end
    if (previous_rst_n && packet_beats > 0 && res_tvalid !== 1'b1) begin
      fail(cycle, $sformatf("res_tvalid low inside packet %0d after %0d beats", packets_received, packet_beats));
      return;
    end

    // result beats
    if (res_tvalid && res_tready) begin
      if (packet_beats == MAX_PACKET) begin
        fail(cycle, $sformatf("packet %0d runs past %0d beats without res_tlast", packets_received, MAX_PACKET));
        return;
      end
      packet[packet_beats] = {res_tlast, res_tdata};
      packet_beats++;
      if (res_tlast) begin
        compare_packet(cycle);
        if (failed) begin
          return;
        end
        count_packet();
        packets_received++;
        packet_beats = 0;
      end
    end

    previous_stall = res_tvalid && !res_tready;
    previous_beat = {res_tlast, res_tdata};
    previous_rst_n = 1'b1;
  endtask

  // checks at the end of the run
  task automatic finish_run();
    longint figure;

    if (next_command < command_count) begin
      fail(cycles, $sformatf("%0d of %0d command beats accepted", next_command, command_count));
      return;
    end
    if (packets_received < expected_packets) begin
      fail(cycles, $sformatf("%0d of %0d packets received", packets_received, expected_packets));
      return;
    end

    if (info[3] != 0) begin
      figure = (integration_cycles > 0) ? lag_product_cycles / integration_cycles : 0;
      $display("FIGURE lag_products_per_cycle %0d", figure);
      if (figure != longint'(info[3])) begin
        fail(cycles, $sformatf("lag products per cycle %0d, expected %0d", figure, info[3]));
        return;
      end
    end

    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_case();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = period_ps / 2;

    // clock, low first so that cycle 0 runs up to the first rising edge
    /* verilator lint_off ZERODLY */
    fork
      forever begin
        #(real'(period_ps - high_ps) * 1ps);
        clk = 1'b1;
        #(real'(high_ps) * 1ps);
        clk = 1'b0;
      end
    join_none
    /* verilator lint_on ZERODLY */

    // watchdog
    fork
      begin
        repeat (cycles + WATCHDOG_MARGIN) @(posedge clk);
        fail(-1, $sformatf("watchdog: %0d cycles passed, the case has %0d", cycles + WATCHDOG_MARGIN, cycles));
      end
    join_none

    // Inputs change at the falling edge, half a cycle away from the edge that
    // samples them, and outputs are read at the rising edge before it updates them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      apply(cycle);
      @(posedge clk);
      observe(cycle);
      if (failed) begin
        return;
      end
    end

    finish_run();
  endtask

  initial begin
    next_command = 0;
    presenting = 1'b0;
    low_run = 0;
    high_run = 0;
    previous_rst_n = 1'b0;
    reset_acted = 1'b0;
    $assertoff;
    packet_beats = 0;
    packets_received = 0;
    expected_position = 0;
    previous_stall = 1'b0;
    previous_beat = '0;
    lag_product_cycles = 0;
    integration_cycles = 0;
    have_integration = 1'b0;
    last_integration = '0;
    failed = 1'b0;

    load_case();
    if (failed) begin
      $finish;
    end else begin
      run_case();
    end
  end

endmodule
