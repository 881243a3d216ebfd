// Unit testbench for model_engine behind the lane ingress and the parser: step, clamp, deadlines to the cycle, realignment
module model_engine_tb;
  import xf_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic [63:0] cmd_tdata = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b0;
  logic        cmd_tready;

  logic        rst_station_n;
  logic        rst_core_n;
  logic        rst_port_n;
  logic [31:0] unused_bc;
  logic        unused_strobe;
  logic        unused_swap;
  logic [15:0] smp_data;
  logic        strobe;
  logic        frame_start_next;
  logic        realign;
  logic        aligned;
  logic [11:0] phase;
  logic [31:0] frame;
  logic [31:0] frame_next;
  logic        mark_error;
  logic        model_valid;
  logic        config_valid;
  logic [14:0] head_upper;
  logic [31:0] head_lower;
  logic [59:0] word1;
  logic [59:0] word2;
  logic [39:0] word3;
  logic [31:0] word4;
  logic        malformed;
  logic        reg_wen;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [7:0]  loaded;
  logic        late_event;
  logic [3:0]  drop_count;
  logic        clamp_event;

  bcast_hub u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_out        (32'd0),
    .strobe        (strobe),
    .swap          (1'b0),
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
    .lane_data        (lane_data),
    .lane_frame       (lane_frame),
    .realign_allowed  (1'b1),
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

  model_engine dut (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_pin_n        (rst_n),
    .scan_en          (1'b0),
    .phase            (phase),
    .frame            (frame),
    .frame_next       (frame_next),
    .aligned          (aligned),
    .frame_start_next (frame_start_next),
    .realign          (realign),
    .model_valid      (model_valid),
    .model_station    (head_upper[10:8]),
    .model_target     (head_lower),
    .model_delay      (word1[31:0]),
    .model_delay_rate (word2[31:0]),
    .model_phase      (word3[31:0]),
    .model_phase_rate (word4),
    .cfg_wen          (1'b0),
    .cfg_addr         (8'd0),
    .cfg_wdata        (32'd0),
    .reg_wen          (reg_wen),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .loaded           (loaded),
    .late_event       (late_event),
    .drop_count       (drop_count),
    .clamp_event      (clamp_event)
  );

  typedef struct {
    logic [31:0] target;
    logic [31:0] delay;
    logic [31:0] delay_rate;
    logic [31:0] phase;
    logic [31:0] phase_rate;
  } model_t;

  typedef struct {
    logic [7:0]  addr;
    logic [31:0] data;
    int          frame;
    int          frame_start;
  } write_t;

  real    period_ns = 0.941;
  int     cycle = 0;
  int     errors = 0;

  // reference, in port cycles
  int     ref_frame = -1;
  int     ref_start = 0;
  logic   ref_read_done = 1'b0;
  model_t ref_state [STATIONS];
  model_t ref_pending [STATIONS];
  logic   ref_valid [STATIONS];
  logic   ref_loaded [STATIONS];
  int     ref_late = 0;
  int     ref_clamps = 0;
  write_t ref_writes [$];
  int     reset_cycle = 0;
  int     ref_reads = 0;

  // outcomes seen
  int     dut_late = 0;
  int     dut_clamps = 0;
  int     writes_seen = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(period_ns * 150000);
    $error("watchdog");
    $finish;
  end

  function automatic logic [31:0] delay_word(input logic [31:0] delay);
    logic [12:0] integer_part;
    integer_part = delay[31:19];
    if (integer_part < 13'(DELAY_MIN)) integer_part = 13'(DELAY_MIN);
    if (integer_part > 13'(DELAY_MAX)) integer_part = 13'(DELAY_MAX);
    return {16'd0, delay[18:16], integer_part};
  endfunction

  task automatic reference_reset();
    ref_frame = -1;
    ref_read_done = 1'b0;
    for (int s = 0; s < STATIONS; s++) begin
      ref_state[s] = '{target: 0, delay: {13'(DELAY_MIN), 19'd0}, delay_rate: 0, phase: 0, phase_rate: 0};
      ref_valid[s] = 1'b0;
      ref_loaded[s] = 1'b0;
    end
  endtask

  // port-cycle reference of the frame counter and the engine
  int  taken_cycle = -1;
  int  beat_index = 0;
  logic [63:0] beats [5];
  logic realign_now;

  always @(posedge clk) begin
    if (rst_n && cycle >= reset_cycle + 4) begin
      // frame start
      realign_now = 1'b0;
      if (lane_frame && ref_frame < 0) begin
        ref_frame = 0;
        ref_start = cycle;
        ref_read_done = 1'b0;
      end else if (ref_frame >= 0 && (cycle - ref_start == FRAME_CYCLES || lane_frame)) begin
        realign_now = lane_frame && cycle - ref_start != FRAME_CYCLES;
        if (!ref_read_done) begin
          for (int s = 0; s < STATIONS; s++) begin
            if (ref_valid[s] && ref_pending[s].target == 32'(ref_frame + 1)) begin
              ref_valid[s] = 1'b0;
              ref_late++;
            end
          end
        end
        ref_frame++;
        ref_start = cycle;
        ref_read_done = 1'b0;
        if (realign_now) begin
          for (int s = 0; s < STATIONS; s++) ref_loaded[s] = 1'b0;
        end
      end

      // the read at phase 64 and the step of every station
      if (ref_frame >= 0 && cycle - ref_start == 64) begin
        ref_read_done = 1'b1;
        ref_reads++;
        for (int s = 0; s < STATIONS; s++) begin
          if (ref_valid[s] && ref_pending[s].target == 32'(ref_frame + 1)) begin
            ref_state[s] = ref_pending[s];
            ref_valid[s] = 1'b0;
            ref_loaded[s] = 1'b1;
          end else begin
            ref_state[s].delay += ref_state[s].delay_rate;
            ref_state[s].phase += ref_state[s].phase_rate << 12;
          end
          if (ref_state[s].delay[31:19] < 13'(DELAY_MIN) || ref_state[s].delay[31:19] > 13'(DELAY_MAX)) begin
            ref_clamps++;
          end
          ref_writes.push_back('{addr: {3'(s), REG_DELAY}, data: delay_word(ref_state[s].delay), frame: ref_frame,
                                 frame_start: ref_start});
          ref_writes.push_back('{addr: {3'(s), REG_RATE}, data: ref_state[s].phase_rate, frame: ref_frame,
                                 frame_start: ref_start});
          ref_writes.push_back('{addr: {3'(s), REG_PHASE}, data: ref_state[s].phase, frame: ref_frame,
                                 frame_start: ref_start});
        end
      end

      // a model packet's last beat, against its deadline
      if (cmd_tvalid && cmd_tready) begin
        beats[beat_index] = cmd_tdata;
        beat_index = cmd_tlast ? 0 : beat_index + 1;
        if (cmd_tlast) begin
          logic [31:0] distance;
          int station;
          station = int'(beats[0][50:48]);
          distance = beats[0][31:0] - 32'(ref_frame);
          if (distance >= 2 && !distance[31]) begin
            ref_pending[station] = '{target: beats[0][31:0], delay: beats[1][31:0], delay_rate: beats[2][31:0],
                                     phase: beats[3][31:0], phase_rate: cmd_tdata[31:0]};
            ref_valid[station] = 1'b1;
          end else begin
            ref_late++;
          end
        end
      end
    end
  end

  // register writes: values, order, and the frame phase at the partitions' input registers
  always @(posedge clk) begin
    if (rst_core_n) begin
      if (late_event) dut_late++;
      dut_late += int'(drop_count);
      if (clamp_event) dut_clamps++;
    end
    if (rst_core_n && reg_wen) begin
      write_t want;
      int partition_phase;
      writes_seen++;
      if (ref_writes.size() == 0) begin
        $error("unexpected write %h %h at cycle %0d", reg_addr, reg_wdata, cycle);
        errors++;
      end else begin
        want = ref_writes.pop_front();
        // A realignment does not stop a pass, so its phase counts from the frame of its read.
        partition_phase = cycle - 3 - want.frame_start;
        if (want.addr == reg_addr && reg_addr[4:0] == REG_DELAY && want.data[12:0] != reg_wdata[12:0]) begin
          $error("station %0d integer delay written as %0d for frame %0d, expected %0d", reg_addr[7:5],
                 reg_wdata[12:0], want.frame + 1, want.data[12:0]);
          errors++;
        end else if (want.addr != reg_addr || want.data != reg_wdata) begin
          $error("write %h %h, expected %h %h (frame %0d)", reg_addr, reg_wdata, want.addr, want.data, want.frame);
          errors++;
        end
        if (partition_phase < 64 || partition_phase > 1087) begin
          $error("write at phase %0d of frame %0d, for frame %0d", partition_phase, want.frame, want.frame + 1);
          errors++;
        end
      end
    end
  end

  // loaded flags and clamp counts follow the reference once the reads have settled
  always @(posedge clk) begin
    if (rst_n && ref_frame >= 0 && cycle - ref_start == 200) begin
      for (int s = 0; s < STATIONS; s++) begin
        if (loaded[s] != ref_loaded[s]) begin
          $error("loaded[%0d] is %b at frame %0d", s, loaded[s], ref_frame);
          errors++;
        end
      end
      if (dut_clamps != ref_clamps) begin
        $error("%0d clamped station-frames by frame %0d, expected %0d", dut_clamps, ref_frame, ref_clamps);
        errors++;
      end
    end
  end

  // stimulus
  int mark_start = 0;
  int mark_stop = 1 << 30;
  int extra_mark = -1;

  always @(negedge clk) begin
    lane_data <= 16'($urandom);
    lane_frame <= (cycle >= mark_start && cycle < mark_stop && (cycle - mark_start) % FRAME_CYCLES == 0) || cycle == extra_mark;
  end

  // beats back to back from a given cycle, so the last one is taken at an exact port cycle
  task automatic send_model(input int station, input logic [31:0] target, input logic [31:0] delay,
                            input logic [31:0] delay_rate, input logic [31:0] phase_start,
                            input logic [31:0] phase_rate, input int last_cycle);
    logic [63:0] packet [5];
    packet = '{{1'b1, CMD_MODEL, 4'(MODEL_BEATS), 5'd0, 3'(station), 16'd0, target},
               {1'b0, 31'($urandom), delay}, {1'b0, 31'($urandom), delay_rate}, {1'b0, 31'($urandom), phase_start},
               {1'b0, 31'($urandom), phase_rate}};
    while (cycle < last_cycle - 4) @(negedge clk);
    for (int i = 0; i < 5; i++) begin
      cmd_tdata <= packet[i];
      cmd_tlast <= (i == 4);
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

  // a model packet and the late events that it raises
  task automatic send_model_judged(input int station, input logic [31:0] target, input int want_late,
                                   input int last_cycle);
    int late_before;
    late_before = dut_late;
    send_model(station, target, 32'd1000 << 19, 0, 0, 0, last_cycle);
    repeat (16) @(negedge clk);
    if (dut_late - late_before != want_late) begin
      $error("model packet for frame %0d: late %0d, expected %0d", target, dut_late - late_before, want_late);
      errors++;
    end
  endtask

  function automatic int frame_start(input int first, input int number);
    return first + number * FRAME_CYCLES;
  endfunction

  task automatic wait_until(input int when);
    while (cycle < when) @(negedge clk);
  endtask

  initial begin
    int s0;
    int first_cut;
    reference_reset();

    // reset, a mark at R+3 that is not seen yet, then the first mark 100 cycles after R
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    reset_cycle = cycle;
    extra_mark = reset_cycle + 3;
    s0 = reset_cycle + 100;
    mark_start = s0;

    // frame 1 runs on the defaults; frame 2 gets packets with a clamp at each end,
    // negative rates and a phase that wraps
    wait_until(frame_start(s0, 0) + 500);
    send_model(0, 2, {13'd300, 19'h40000}, 32'd8 << 19, 32'hffff_f000, 32'h0001_0000, cycle + 10);
    send_model(1, 2, {13'd7935, 19'h7ffff}, 32'd1 << 18, 32'd0, 32'hffff_fff0, cycle + 10);
    send_model(2, 2, {13'd4000, 19'd0}, -(32'd3 << 19), 32'h8000_0000, 32'h7fff_ffff, cycle + 10);
    for (int s = 3; s < STATIONS; s++) begin
      send_model(s, 2, {13'($urandom_range(320, 7935)), 19'($urandom)}, 32'($signed(16'($urandom))),
                 $urandom, $urandom, cycle + 10);
    end

    // deadline: a packet whose last beat is taken in the cycle before S(F-1) is
    // taken, one in the cycle of S(F-1) is late
    send_model(3, 5, 32'd2000 << 19, 0, 0, 0, frame_start(s0, 4) - 1);
    send_model(4, 6, 32'd3000 << 19, 0, 0, 0, frame_start(s0, 5));

    // a later packet replaces a pending one before the read at phase 64, not after it;
    // a target at or before the next frame is late
    send_model(5, 7, 32'd1000 << 19, 0, 32'd5, 32'd1, frame_start(s0, 5) + 10);
    send_model(6, 8, 32'd1200 << 19, 0, 32'd7, 32'd1, frame_start(s0, 6) + 20);
    send_model(5, 8, 32'd1100 << 19, 0, 32'd6, 32'd1, frame_start(s0, 6) + 63);
    send_model(7, 7, 32'd500 << 19, 0, 0, 0, frame_start(s0, 6) + 200);
    send_model(7, 6, 32'd500 << 19, 0, 0, 0, frame_start(s0, 6) + 300);
    send_model(6, 9, 32'd1300 << 19, 0, 32'd8, 32'd1, frame_start(s0, 7) + 64);

    // realignment before phase 64 drops the packet due next and clears every loaded flag
    send_model(0, 10, 32'd900 << 19, 0, 0, 0, frame_start(s0, 8) + 100);
    send_model(1, 11, 32'd901 << 19, 0, 0, 0, frame_start(s0, 8) + 110);
    wait_until(frame_start(s0, 9) + 40);
    mark_start = cycle + 2;
    wait_until(frame_start(mark_start, 3) + 300);

    // a target half the frame range ahead is late, one frame less is taken
    send_model_judged(6, 32'(ref_frame) + 32'h8000_0000, 1, frame_start(mark_start, 3) + 400);
    send_model_judged(7, 32'(ref_frame) + 32'h7fff_ffff, 0, frame_start(mark_start, 3) + 500);

    // every station loaded for the frame after next, then a mark at phase 64, 65 or 66
    // of the frame before it, around the read; the loaded flags are checked at phase 200
    first_cut = frame_start(mark_start, 3);
    for (int cut = 64; cut <= 66; cut++) begin
      for (int s = 0; s < STATIONS; s++) begin
        send_model(s, 32'(ref_frame + 2), {13'(1000 + 100 * s), 19'd0}, 0, 32'(s) << 28, 32'd1 << 16,
                   first_cut + 1000 + 10 * s);
      end
      mark_start = frame_start(first_cut, 1) + cut;
      wait_until(mark_start + 300);
      first_cut = mark_start;
    end

    // integer delays at the clamp bounds, and stepped across them a frame later
    send_model(0, 32'(ref_frame + 2), {13'd319, 19'h2_0000}, 0, 0, 0, cycle + 10);
    send_model(1, 32'(ref_frame + 2), {13'd320, 19'h5_0000}, -(32'd1 << 19), 0, 0, cycle + 10);
    send_model(2, 32'(ref_frame + 2), {13'd7935, 19'h7_ffff}, 32'd1 << 19, 0, 0, cycle + 10);
    send_model(3, 32'(ref_frame + 2), {13'd7936, 19'd0}, 0, 0, 0, cycle + 10);
    send_model(4, 32'(ref_frame + 2), 32'd0, 0, 0, 0, cycle + 10);
    send_model(5, 32'(ref_frame + 2), 32'hffff_ffff, 0, 0, 0, cycle + 10);
    send_model(6, 32'(ref_frame + 2), {13'd321, 19'd0}, 32'd1 << 19, 0, 0, cycle + 10);
    send_model(7, 32'(ref_frame + 2), {13'd7934, 19'd0}, -(32'd1 << 19), 0, 0, cycle + 10);
    wait_until(frame_start(mark_start, 2) + 300);

    if (ref_writes.size() != 0) begin
      $error("%0d writes missing", ref_writes.size());
      errors++;
    end
    if (dut_late != ref_late || dut_clamps != ref_clamps) begin
      $error("late %0d clamps %0d, expected %0d and %0d", dut_late, dut_clamps, ref_late, ref_clamps);
      errors++;
    end
    $display("writes %0d, late %0d, clamped %0d", writes_seen, dut_late, dut_clamps);
    if (errors == 0 && writes_seen == 24 * ref_reads && ref_reads == 20 && ref_late == 13 && ref_clamps >= 18) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
