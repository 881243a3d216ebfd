// Unit testbench for run_control behind the lane ingress and the parser: the start rule, boundaries, stop, late packets
module run_control_tb;
  import xf_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lane_frame = 1'b0;
  logic [63:0]  cmd_tdata = '0;
  logic         cmd_tvalid = 1'b0;
  logic         cmd_tlast = 1'b0;
  logic         cmd_tready;
  logic [7:0]   loaded = '0;

  logic         rst_station_n;
  logic         rst_core_n;
  logic         rst_port_n;
  logic [31:0]  unused_bc;
  logic         unused_strobe;
  logic         unused_swap;
  logic [15:0]  smp_data;
  logic         strobe;
  logic         frame_start_next;
  logic         realign;
  logic         realign_allowed;
  logic         aligned;
  logic [11:0]  phase;
  logic [31:0]  frame;
  logic [31:0]  frame_next;
  logic         mark_error;
  logic         model_valid;
  logic         config_valid;
  logic [14:0]  head_upper;
  logic [31:0]  head_lower;
  logic [59:0]  word1;
  logic [59:0]  word2;
  logic [39:0]  word3;
  logic [31:0]  word4;
  logic         malformed;
  logic         swap;
  logic         cfg_wen;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         late_event;
  logic         fetch_cutoff;
  logic         readout_start;
  logic [159:0] readout_chains;
  logic [13:0]  readout_length;
  logic [15:0]  readout_number;

  bcast_hub u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_out        (32'd0),
    .strobe        (strobe),
    .swap          (swap),
    .bc_in         (unused_bc),
    .frm_strobe    (unused_strobe),
    .frm_swap      (unused_swap),
    .rst_port_n    (rst_port_n),
    .rst_station_n (rst_station_n),
    .rst_core_n    (rst_core_n)
  );

  lane_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_data        (16'd0),
    .lane_frame       (lane_frame),
    .realign_allowed  (realign_allowed),
    .smp_data         (smp_data),
    .strobe           (strobe),
    .frame_start_next (frame_start_next),
    .realign          (realign),
    .aligned          (aligned),
    .phase            (phase),
    .frame            (frame),
    .frame_next       (frame_next),
    .mark_error       (mark_error)
  );

  cmd_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_port_n    (rst_port_n),
    .rst_station_n (rst_station_n),
    .scan_en       (1'b0),
    .cmd_tdata     (cmd_tdata),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tlast     (cmd_tlast),
    .cmd_tready    (cmd_tready),
    .model_valid   (model_valid),
    .config_valid  (config_valid),
    .head_upper    (head_upper),
    .head_lower    (head_lower),
    .word1         (word1),
    .word2         (word2),
    .word3         (word3),
    .word4         (word4),
    .malformed     (malformed)
  );

  run_control dut (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (1'b0),
    .phase            (phase),
    .aligned          (aligned),
    .frame_start_next (frame_start_next),
    .config_valid     (config_valid),
    .config_run       (head_upper[14]),
    .config_length    (head_upper[13:0]),
    .config_number    (head_lower[15:0]),
    .config_chains    ({word3, word2, word1}),
    .loaded           (loaded),
    .realign_allowed  (realign_allowed),
    .swap             (swap),
    .cfg_wen          (cfg_wen),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .late_event       (late_event),
    .fetch_cutoff     (fetch_cutoff),
    .readout_start    (readout_start),
    .readout_chains   (readout_chains),
    .readout_length   (readout_length),
    .readout_number   (readout_number)
  );

  typedef struct {
    logic         run;
    logic [13:0]  length;
    logic [15:0]  number;
    logic [159:0] chains;
  } config_t;

  typedef struct {
    int           cycle;
    logic         run;
    logic [159:0] chains;
  } swap_t;

  typedef struct {
    int           cycle;
    logic [15:0]  number;
    logic [13:0]  length;
    logic [159:0] chains;
  } readout_t;

  real      period_ns = 0.941;
  int       cycle = 0;
  int       errors = 0;
  int       reset_cycle = 0;
  int       mark_base = 1 << 30;
  int       extra_mark = -1;
  int       frame_base = 0;
  int       late_seen = 0;
  swap_t    swaps_expected [$];
  readout_t readouts_expected [$];
  int       swaps_seen = 0;
  int       readouts_seen = 0;

  // CHAIN_CFG shadows as the partitions would hold them
  logic [20:0] shadow [STATIONS];
  logic [20:0] active [STATIONS];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(period_ns * 250000);
    $error("watchdog");
    $finish;
  end

  always @(negedge clk) begin
    lane_frame <= (cycle >= mark_base && (cycle - mark_base) % FRAME_CYCLES == 0) || cycle == extra_mark;
  end

  // port cycle of the frame start that the frame counter is in; phase at the partitions
  int counter_start = 0;

  always @(posedge clk) begin
    if (aligned && phase == 12'd0) begin
      counter_start <= cycle - 2;
    end
  end

  // swaps, commits of the written CHAIN_CFG, readouts and the cut-off window
  always @(posedge clk) begin
    if (rst_core_n) begin
      if (late_event) late_seen++;
      if (cfg_wen) begin
        if (phase < 12'd1088 || phase > 12'd1151) begin
          $error("CHAIN_CFG write at phase %0d", phase);
          errors++;
        end
        shadow[cfg_addr[7:5]] = cfg_wdata[20:0];
        if (cfg_addr[4:0] != REG_CHAIN_CFG || cfg_wdata[31:21] != 0) begin
          $error("bad CHAIN_CFG write %h %h", cfg_addr, cfg_wdata);
          errors++;
        end
      end
      if (fetch_cutoff != (aligned && phase >= 12'd3968 && swaps_expected.size() != 0
                           && swaps_expected[0].cycle == counter_start + FRAME_CYCLES)) begin
        $error("fetch_cutoff wrong at phase %0d", phase);
        errors++;
      end
      if (swap) begin
        swap_t want;
        swaps_seen++;
        for (int s = 0; s < STATIONS; s++) active[s] = shadow[s];
        if (swaps_expected.size() == 0) begin
          $error("unexpected swap at %0d", cycle - 2);
          errors++;
        end else begin
          want = swaps_expected.pop_front();
          if (want.cycle != cycle - 2) begin
            $error("swap at port cycle %0d, expected %0d", cycle - 2, want.cycle);
            errors++;
          end
          for (int s = 0; s < STATIONS; s++) begin
            if (active[s][20] != want.run || (want.run && active[s][19:0] != want.chains[20*s +: 20])) begin
              $error("station %0d commits %h at the swap of %0d", s, active[s], want.cycle);
              errors++;
            end
          end
        end
      end
      if (readout_start) begin
        readout_t want;
        readouts_seen++;
        if (readouts_expected.size() == 0) begin
          $error("unexpected readout at %0d", cycle);
          errors++;
        end else begin
          want = readouts_expected.pop_front();
          if (want.cycle != cycle - 2 || want.number != readout_number || want.length != readout_length
              || want.chains != readout_chains) begin
            $error("readout of %0d at %0d, expected %0d at %0d", readout_number, cycle - 2, want.number, want.cycle);
            errors++;
          end
        end
      end
    end
  end

  // a configuration packet whose last beat is taken at an exact port cycle
  task automatic send_config(input config_t c, input int last_cycle);
    logic [63:0] packet [4];
    packet = '{{1'b1, CMD_CONFIG, 4'(CONFIG_BEATS), c.run, 1'b0, c.length, 24'd0, c.number},
               {4'd0, c.chains[59:0]}, {4'd0, c.chains[119:60]}, {24'd0, c.chains[159:120]}};
    while (cycle < last_cycle - 3) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      cmd_tdata <= packet[i];
      cmd_tlast <= (i == 3);
      cmd_tvalid <= 1'b1;
      @(negedge clk);
    end
    cmd_tvalid <= 1'b0;
    cmd_tlast <= 1'b0;
    if (cycle - 1 != last_cycle) begin
      $error("last beat at %0d, meant for %0d", cycle - 1, last_cycle);
      errors++;
    end
  endtask

  // a configuration packet and the late events that it raises
  task automatic send_config_judged(input config_t c, input int last_cycle, input int want_late);
    int late_before;
    late_before = late_seen;
    send_config(c, last_cycle);
    repeat (16) @(negedge clk);
    if (late_seen - late_before != want_late) begin
      $error("integration %0d named in phase %0d: late %0d, expected %0d", c.number,
             (last_cycle - mark_base) % FRAME_CYCLES, late_seen - late_before, want_late);
      errors++;
    end
  endtask

  function automatic config_t make_config(input logic run, input int frames, input int number);
    config_t c;
    c.run = run;
    c.length = 14'(frames - 1);
    c.number = 16'(number);
    for (int i = 0; i < 5 * STATIONS; i++) c.chains[4*i +: 4] = 4'($urandom);
    return c;
  endfunction

  task automatic start_case(input int first_mark_after_reset);
    @(negedge clk);
    rst_n <= 1'b0;
    mark_base = 1 << 30;
    loaded <= '0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    reset_cycle = cycle;
    mark_base = reset_cycle + first_mark_after_reset;
  endtask

  function automatic int s_of(input int number);
    return mark_base + number * FRAME_CYCLES;
  endfunction

  task automatic wait_until(input int when);
    while (cycle < when) @(negedge clk);
  endtask

  task automatic finish_case(input int end_cycle);
    wait_until(end_cycle);
    if (swaps_expected.size() != 0 || readouts_expected.size() != 0) begin
      $error("%0d swaps and %0d readouts missing", swaps_expected.size(), readouts_expected.size());
      errors++;
      swaps_expected.delete();
      readouts_expected.delete();
    end
  endtask

  initial begin
    config_t opening;
    config_t following;
    config_t closing;
    config_t restart;
    config_t stop;

    // S(2) - R = 8,320 exactly: the earliest start is S(2)
    start_case(128);
    loaded <= '1;
    opening = make_config(1'b1, 2, 100);
    send_config(opening, s_of(0) + 1000);
    swaps_expected.push_back('{cycle: s_of(2), run: 1'b1, chains: opening.chains});
    // 100 runs frames 2 and 3, then 101 runs on with the same configuration
    swaps_expected.push_back('{cycle: s_of(4), run: 1'b1, chains: opening.chains});
    readouts_expected.push_back('{cycle: s_of(4), number: 16'd100, length: opening.length, chains: opening.chains});
    // half the number range ahead is late, one less is taken and waits
    send_config_judged(make_config(1'b1, 1, 100 + 'h8000), s_of(2) + 500, 1);
    send_config_judged(make_config(1'b1, 1, 100 + 'h7fff), s_of(2) + 600, 0);
    // late: a target that has started, and one that has passed
    send_config(make_config(1'b1, 1, 100), s_of(3) + 100);
    send_config(make_config(1'b1, 1, 90), s_of(3) + 200);
    // 102 for one frame, then a closing for 103
    following = make_config(1'b1, 1, 102);
    send_config(following, s_of(4) + 500);
    swaps_expected.push_back('{cycle: s_of(6), run: 1'b1, chains: following.chains});
    readouts_expected.push_back('{cycle: s_of(6), number: 16'd101, length: opening.length, chains: opening.chains});
    closing = make_config(1'b0, 1, 103);
    send_config(closing, s_of(5) + 2000);
    // late: the deadline for 102 has passed once its last frame before the boundary began
    send_config(make_config(1'b1, 3, 102), s_of(5) + 2500);
    swaps_expected.push_back('{cycle: s_of(7), run: 1'b0, chains: closing.chains});
    readouts_expected.push_back('{cycle: s_of(7), number: 16'd102, length: following.length, chains: following.chains});

    // stopped with nothing pending: a mark in phase 3,968 realigns the counter
    extra_mark = s_of(7) + 3968;
    wait_until(extra_mark + 4);
    if (counter_start != extra_mark) begin
      $error("counter not realigned by a mark in phase %0d", (extra_mark - mark_base) % FRAME_CYCLES);
      errors++;
    end
    mark_base = extra_mark;

    // restart on the new schedule; in the decided window a stop naming 105 is taken,
    // since the last frame of 104 has not begun
    restart = make_config(1'b1, 1, 104);
    send_config(restart, s_of(0) + 100);
    swaps_expected.push_back('{cycle: s_of(2), run: 1'b1, chains: restart.chains});
    stop = make_config(1'b0, 1, 105);
    send_config_judged(stop, s_of(1) + 4000, 0);
    swaps_expected.push_back('{cycle: s_of(3), run: 1'b0, chains: stop.chains});
    readouts_expected.push_back('{cycle: s_of(3), number: 16'd104, length: restart.length, chains: restart.chains});
    finish_case(s_of(4) + 100);
    if (late_seen != 4) begin
      $error("late packets %0d, expected 4", late_seen);
      errors++;
    end

    // S(2) - R = 8,319: the start moves to S(3)
    start_case(127);
    loaded <= '1;
    opening = make_config(1'b1, 1, 7);
    send_config(opening, s_of(0) + 50);
    swaps_expected.push_back('{cycle: s_of(3), run: 1'b1, chains: opening.chains});
    send_config(make_config(1'b0, 1, 8), s_of(3) - 50);
    swaps_expected.push_back('{cycle: s_of(4), run: 1'b0, chains: opening.chains});
    readouts_expected.push_back('{cycle: s_of(4), number: 16'd7, length: opening.length, chains: opening.chains});
    finish_case(s_of(6));

    // a packet taken in the cycle of S(F-1) starts at F+1, one in the cycle before at F
    start_case(3000);
    loaded <= '1;
    opening = make_config(1'b1, 1, 20);
    send_config(opening, s_of(2));
    swaps_expected.push_back('{cycle: s_of(4), run: 1'b1, chains: opening.chains});
    send_config(make_config(1'b0, 1, 21), s_of(4) - 50);
    swaps_expected.push_back('{cycle: s_of(5), run: 1'b0, chains: opening.chains});
    readouts_expected.push_back('{cycle: s_of(5), number: 16'd20, length: opening.length, chains: opening.chains});
    finish_case(s_of(6) + 100);

    start_case(3000);
    loaded <= '1;
    opening = make_config(1'b1, 1, 30);
    send_config(opening, s_of(2) - 1);
    swaps_expected.push_back('{cycle: s_of(3), run: 1'b1, chains: opening.chains});
    send_config(make_config(1'b0, 1, 31), s_of(3) - 50);
    swaps_expected.push_back('{cycle: s_of(4), run: 1'b0, chains: opening.chains});
    readouts_expected.push_back('{cycle: s_of(4), number: 16'd30, length: opening.length, chains: opening.chains});
    finish_case(s_of(5) + 100);

    // all eight stations must be loaded; a realignment while stopped moves the start,
    // and a mark after the decision is ignored
    start_case(200);
    loaded <= 8'h7f;
    opening = make_config(1'b1, 1, 40);
    send_config(opening, s_of(0) + 100);
    wait_until(s_of(3) + 3000);
    loaded <= '1;
    extra_mark = s_of(3) + 3500;
    wait_until(extra_mark + 1);
    mark_base = extra_mark;
    swaps_expected.push_back('{cycle: s_of(1), run: 1'b1, chains: opening.chains});
    extra_mark = s_of(1) - 127;
    send_config(make_config(1'b0, 1, 41), s_of(1) - 40);
    swaps_expected.push_back('{cycle: s_of(2), run: 1'b0, chains: opening.chains});
    readouts_expected.push_back('{cycle: s_of(2), number: 16'd40, length: opening.length, chains: opening.chains});
    finish_case(s_of(3) + 100);

    // a packet for the decided integration is judged as for a stopped core in phase 3,968,
    // and is late from the next cycle. We start integration 0, so that judging the packet
    // against the state left by reset, instead of as stopped, also makes it late.
    for (int decide_offset = 3968; decide_offset <= 3969; decide_offset++) begin
      start_case(200);
      loaded <= '1;
      opening = make_config(1'b1, 1, 0);
      send_config(opening, s_of(0) + 100);
      swaps_expected.push_back('{cycle: s_of(2), run: 1'b1, chains: opening.chains});
      send_config_judged(opening, s_of(1) + decide_offset, decide_offset == 3969 ? 1 : 0);
      send_config(make_config(1'b0, 1, 1), s_of(2) - 40);
      swaps_expected.push_back('{cycle: s_of(3), run: 1'b0, chains: opening.chains});
      readouts_expected.push_back('{cycle: s_of(3), number: 16'd0, length: opening.length, chains: opening.chains});
      finish_case(s_of(4) + 100);
    end

    $display("swaps %0d, readouts %0d, late %0d", swaps_seen, readouts_seen, late_seen);
    if (errors == 0 && swaps_seen == 18 && readouts_seen == 10 && late_seen == 5) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
