// Station front end (delay line, interpolator, NCO and rotator) against the plan's sample equations
module front_tb;
  import xf_pkg::*;

  // cycles from x[n] in smp_q to each checked register
  localparam int WINDOW_LATENCY = 3;
  localparam int Z_LATENCY = 4;
  localparam int LATENCY = 6;

  localparam int HISTORY = 16384;
  localparam int MIN_CHECKS = 20000;

  localparam int WEIGHTS [8][4] = '{
    '{ 0, 32,  0,  0},
    '{-1, 30,  4, -1},
    '{-2, 26,  9, -1},
    '{-2, 22, 14, -2},
    '{-2, 18, 18, -2},
    '{-2, 14, 22, -2},
    '{-1,  9, 26, -2},
    '{-1,  4, 30, -1}
  };

  typedef struct {
    int          start;
    int          delay;
    int          frac;
    logic [31:0] phase;
    logic [31:0] rate;
    bit          checked;
  } frame_t;

  logic clk;
  logic rst_n = 1'b0;
  logic [1:0] smp_q = '0;
  logic strobe_q = 1'b0;
  logic swap_q = 1'b0;
  logic [15:0] delay_shadow = 16'(DELAY_MIN);
  logic [31:0] phase_shadow = '0;
  logic [31:0] rate_shadow = '0;
  logic [3:0] bc_out;

  logic [7:0]        window;
  logic              window_strobe;
  logic              window_swap;
  logic signed [7:0] z;
  logic              z_sign;
  logic              z_strobe;
  logic              z_swap;
  logic [5:0]        phase_index;
  logic              corrected_strobe;
  logic              corrected_swap;

  // units as the partition connects them
  delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .smp           (smp_q),
    .strobe        (strobe_q),
    .swap          (swap_q),
    .delay_shadow  (delay_shadow[12:0]),
    .window        (window),
    .window_strobe (window_strobe),
    .window_swap   (window_swap)
  );

  frac_interp u_frac_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .window        (window),
    .window_strobe (window_strobe),
    .window_swap   (window_swap),
    .frac_shadow   (delay_shadow[15:13]),
    .z             (z),
    .z_sign        (z_sign),
    .z_strobe      (z_strobe),
    .z_swap        (z_swap)
  );

  phase_nco u_phase_nco (
    .clk          (clk),
    .scan_en      (1'b0),
    .strobe       (z_strobe),
    .phase_shadow (phase_shadow),
    .rate_shadow  (rate_shadow),
    .phase_index  (phase_index)
  );

  fringe_rotator u_fringe_rotator (
    .clk              (clk),
    .rst_n            (rst_n),
    .z                (z),
    .z_sign           (z_sign),
    .z_strobe         (z_strobe),
    .z_swap           (z_swap),
    .phase_index      (phase_index),
    .corrected        (bc_out),
    .corrected_strobe (corrected_strobe),
    .corrected_swap   (corrected_swap)
  );

  // second rotator for the exhaustive table sweep
  logic signed [7:0] sweep_z = '0;
  logic              sweep_sign = 1'b0;
  logic              sweep_strobe = 1'b0;
  logic [31:0]       sweep_phase = '0;
  logic [5:0]        sweep_index;
  logic [3:0]        sweep_out;
  logic              sweep_out_strobe;
  logic              sweep_out_swap;

  phase_nco u_sweep_nco (
    .clk          (clk),
    .scan_en      (1'b0),
    .strobe       (sweep_strobe),
    .phase_shadow (sweep_phase),
    .rate_shadow  (32'h0123_4567),
    .phase_index  (sweep_index)
  );

  fringe_rotator u_sweep_rotator (
    .clk              (clk),
    .rst_n            (rst_n),
    .z                (sweep_z),
    .z_sign           (sweep_sign),
    .z_strobe         (sweep_strobe),
    .z_swap           (1'b0),
    .phase_index      (sweep_index),
    .corrected        (sweep_out),
    .corrected_strobe (sweep_out_strobe),
    .corrected_swap   (sweep_out_swap)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // bench state
  string       test;
  int          cycle;
  int          reset_end;
  logic [1:0]  samples [HISTORY];
  bit          strobes [HISTORY];
  bit          swaps [HISTORY];
  frame_t      frames [$];
  int          cos_table [64];
  int          sin_table [64];

  int errors;
  int window_checks;
  int z_checks;
  int out_checks;
  int flag_checks;
  int sweep_checks;
  int z_zero;
  int re_zero;
  int im_zero;
  int re_large;
  int im_large;
  int jumps_up;
  int jumps_down;
  int largest_jump;
  int checked_frames;
  bit [7:0] fracs_seen;
  bit [3:0] quadrants_seen;

  function automatic int level(input logic [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic logic [1:0] code_of(input int v, input logic zero_sign);
    logic sign;
    sign = v < 0 || (v == 0 && zero_sign);
    return {sign, (v < 0 ? -v : v) >= 256};
  endfunction

  function automatic logic [1:0] sample_at(input int n);
    return samples[n % HISTORY];
  endfunction

  // latest frame that starts at or before n, or -1
  function automatic int frame_of(input int n);
    for (int i = frames.size() - 1; i >= 0; i--) begin
      if (frames[i].start <= n) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit checkable(input int n, input int f);
    return f >= 0
        && frames[f].checked
        && frames[f].start >= reset_end
        && n - frames[f].delay - 3 >= reset_end;
  endfunction

  function automatic int expected_z(input int n, input int f);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum += WEIGHTS[frames[f].frac][k] * level(sample_at(n - frames[f].delay - k));
    end
    return sum;
  endfunction

  function automatic logic [5:0] expected_index(input int n, input int f);
    logic [31:0] theta;
    theta = frames[f].phase + 32'(n - frames[f].start) * frames[f].rate;
    return 6'(theta >> 26);
  endfunction

  task automatic fail(input string what, input int n, input logic [31:0] seen, input logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s at n=%0d (cycle %0d): got %0h, expected %0h", what, n, cycle, seen, want);
    end
  endtask

  // outputs registered for the current cycle
  task automatic check_outputs();
    int now;
    int n;
    int f;
    now = cycle;
    if (!rst_n || now < reset_end) begin
      return;
    end

    // flags
    begin
      bit want_strobe;
      bit want_swap;
      n = now - WINDOW_LATENCY;
      want_strobe = n >= reset_end && strobes[n % HISTORY];
      want_swap = n >= reset_end && swaps[n % HISTORY];
      if (window_strobe !== want_strobe || window_swap !== want_swap) begin
        fail("window flags", n, 32'({window_strobe, window_swap}), 32'({want_strobe, want_swap}));
      end
      n = now - Z_LATENCY;
      want_strobe = n >= reset_end && strobes[n % HISTORY];
      want_swap = n >= reset_end && swaps[n % HISTORY];
      if (z_strobe !== want_strobe || z_swap !== want_swap) begin
        fail("z flags", n, 32'({z_strobe, z_swap}), 32'({want_strobe, want_swap}));
      end
      n = now - LATENCY;
      want_strobe = n >= reset_end && strobes[n % HISTORY];
      want_swap = n >= reset_end && swaps[n % HISTORY];
      if (corrected_strobe !== want_strobe || corrected_swap !== want_swap) begin
        fail("corrected flags", n, 32'({corrected_strobe, corrected_swap}), 32'({want_strobe, want_swap}));
      end
      flag_checks++;
    end

    // delay line taps
    n = now - WINDOW_LATENCY;
    f = frame_of(n);
    if (checkable(n, f)) begin
      logic [7:0] want;
      for (int k = 0; k < 4; k++) begin
        want[2*k +: 2] = sample_at(n - frames[f].delay - k);
      end
      if (window !== want) begin
        fail("window", n, 32'(window), 32'(want));
      end
      window_checks++;
    end

    // interpolator
    n = now - Z_LATENCY;
    f = frame_of(n);
    if (checkable(n, f)) begin
      logic [8:0] want;
      want = {sample_at(n - frames[f].delay - 1)[1], 8'(expected_z(n, f))};
      if ({z_sign, z} !== want) begin
        fail("z", n, 32'({z_sign, z}), 32'(want));
      end
      z_checks++;
    end

    // corrected sample
    n = now - LATENCY;
    f = frame_of(n);
    if (checkable(n, f)) begin
      int zv;
      int i;
      logic xs;
      logic [3:0] want;
      zv = expected_z(n, f);
      i = int'(expected_index(n, f));
      xs = sample_at(n - frames[f].delay - 1)[1];
      want = {code_of(-zv * sin_table[i], xs), code_of(zv * cos_table[i], xs)};
      if (bc_out !== want) begin
        fail("corrected", n, 32'(bc_out), 32'(want));
      end
      out_checks++;
      z_zero += zv == 0;
      re_zero += zv * cos_table[i] == 0;
      im_zero += zv * sin_table[i] == 0;
      re_large += want[0];
      im_large += want[2];
      quadrants_seen[i / 16] = 1'b1;
    end
  endtask

  // frame schedule and model values
  int next_strobe;
  int write_at;
  int frame_count;
  int regular_from;
  int reset_at;
  int reset_cycles;
  int total_cycles;
  int jump_list [$];

  // Commit points, in phases of the smp_q register: the integer delay is taken
  // from the shadow at phase 3,904 of the frame before, the fraction at phase 3,
  // the phase and rate at phase 4. A shadow value set in cycle c stands for a
  // bus write in phase c-1.
  localparam int DELAY_TAKE = 3904;
  localparam int FRAC_TAKE = 3;
  localparam int NCO_TAKE = 4;
  int line_phase;
  int staged_delay = DELAY_MIN;
  int frac_at;
  int nco_at;
  int delay_at;
  int commits_on_time [3];
  int commits_late [3];

  function automatic int random_delay();
    return DELAY_MIN + int'($urandom_range(DELAY_MAX - DELAY_MIN));
  endfunction

  // shadow values for the next frame, written early in the current one
  task automatic write_shadows();
    int delay;
    logic [2:0] frac;
    logic [31:0] phase;
    logic [31:0] rate;
    delay = random_delay();
    frac = 3'($urandom_range(7));
    phase = $urandom;
    rate = $urandom_range(3) == 0 ? $urandom : 32'(int'($urandom_range(2 ** 21)) - 2 ** 20);
    if (test == "jumps") begin
      int residue;
      int target;
      // After one pass over the list, each delay is moved so that the read
      // position at the frame end lies near a word edge, where word fetches
      // of the old window meet the takeover.
      delay = jump_list[frame_count % jump_list.size()];
      if (frame_count >= jump_list.size()) begin
        residue = (next_strobe + FRAME_CYCLES - reset_end - delay) % 32;
        target = frame_count % 8;
        delay += (residue - target + 32) % 32;
        if (delay > DELAY_MAX) begin
          delay -= 32;
        end
      end
      frac = 3'(frame_count);
      case (frame_count % 6)
        0: begin phase = 32'h0000_0000; rate = '0; end
        1: begin phase = 32'h4000_0000; rate = '0; end
        2: begin phase = 32'h8000_0000; rate = '0; end
        3: begin phase = 32'hc000_0000; rate = '0; end
        default: ;
      endcase
    end
    delay_shadow = {frac, 13'(delay)};
    phase_shadow = phase;
    rate_shadow = rate;
  endtask

  // Each field is written in the last cycle that still meets its commit point
  // or in the first that misses it, with a new value each time.
  task automatic write_near_commits();
    if (cycle == frac_at) begin
      delay_shadow[15:13] = delay_shadow[15:13] + 3'($urandom_range(1, 7));
      if (frac_at == frames[$].start + FRAC_TAKE) commits_on_time[0]++;
      else commits_late[0]++;
    end
    if (cycle == nco_at) begin
      phase_shadow = $urandom;
      rate_shadow = 32'(int'($urandom_range(2 ** 21)) - 2 ** 20);
      if (nco_at == frames[$].start + NCO_TAKE) commits_on_time[1]++;
      else commits_late[1]++;
    end
    if (cycle == delay_at) begin
      int delay;
      delay = random_delay();
      if (delay == int'(delay_shadow[12:0])) begin
        delay = delay == DELAY_MAX ? DELAY_MIN : delay + 1;
      end
      delay_shadow[12:0] = 13'(delay);
      if (delay_at == frames[$].start + DELAY_TAKE) commits_on_time[2]++;
      else commits_late[2]++;
    end
  endtask

  task automatic start_frame();
    frame_t fr;
    fr.start = cycle;
    fr.delay = staged_delay;
    fr.frac = int'(delay_shadow[15:13]);
    fr.phase = phase_shadow;
    fr.rate = rate_shadow;
    fr.checked = frames.size() > 0
              && frames[$].start >= reset_end
              && cycle - frames[$].start == FRAME_CYCLES;
    if (fr.checked) begin
      int jump;
      jump = fr.delay - frames[$].delay;
      checked_frames++;
      jumps_up += jump > 0;
      jumps_down += jump < 0;
      if ((jump < 0 ? -jump : jump) > largest_jump) begin
        largest_jump = jump < 0 ? -jump : jump;
      end
      fracs_seen[fr.frac] = 1'b1;
    end
    frames.push_back(fr);
    if (frames.size() > 8) begin
      void'(frames.pop_front());
    end
    frame_count++;
  endtask

  // exhaustive rotator sweep: every table index, every reachable z, both zero signs
  task automatic run_sweep();
    int pending_index [$];
    int pending_z [$];
    bit pending_sign [$];
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 64; i++) begin
      for (int zv = -120; zv <= 120; zv++) begin
        for (int s = 0; s < 2; s++) begin
          @(negedge clk);
          if (pending_index.size() == 2) begin
            int pi;
            int pz;
            logic [3:0] want;
            pi = pending_index.pop_front();
            pz = pending_z.pop_front();
            want = {code_of(-pz * sin_table[pi], pending_sign[0]), code_of(pz * cos_table[pi], pending_sign[0])};
            void'(pending_sign.pop_front());
            if (sweep_out !== want || sweep_out_strobe !== 1'b1 || sweep_out_swap !== 1'b0) begin
              fail("sweep", pi * 1000 + pz, 32'(sweep_out), 32'(want));
            end
            sweep_checks++;
          end
          sweep_z = 8'(zv);
          sweep_sign = s[0];
          sweep_strobe = 1'b1;
          sweep_phase = {6'(i), 26'($urandom)};
          pending_index.push_back(i);
          pending_z.push_back(zv);
          pending_sign.push_back(s[0]);
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int i = 0; i < 64; i++) begin
      cos_table[i] = int'($floor(7.0 * $cos(2.0 * 3.14159265358979 * i / 64.0) + 0.5));
      sin_table[i] = int'($floor(7.0 * $sin(2.0 * 3.14159265358979 * i / 64.0) + 0.5));
    end

    if (test == "sweep") begin
      run_sweep();
      if (errors == 0 && sweep_checks == 64 * 241 * 2 - 2) begin
        $display("sweep checks %0d", sweep_checks);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL errors %0d checks %0d", errors, sweep_checks);
      end
      $finish;
    end

    // schedule
    jump_list = '{7935, 320, 7935, 320, 321, 7934, 352, 351, 383, 384, 7903, 7904, 4000, 4031, 4032, 320};
    reset_end = 10;
    next_strobe = reset_end + 37 + int'($urandom_range(200));
    regular_from = 0;
    reset_at = -1;
    total_cycles = (test == "jumps" ? 64 : 30) * FRAME_CYCLES;
    if (test == "reset") begin
      // off-schedule marks while stopped, a mid-frame reset, then regular frames
      regular_from = 6;
      reset_at = 16 * FRAME_CYCLES + int'($urandom_range(FRAME_CYCLES));
      reset_cycles = 1 + int'($urandom_range(20));
      total_cycles = 34 * FRAME_CYCLES;
    end
    write_at = -1;

    for (cycle = 0; cycle < total_cycles; cycle++) begin
      // inputs change in mid-cycle, as if from registers, and outputs are read
      @(negedge clk);
      if (cycle == reset_at) begin
        rst_n = 1'b0;
      end
      if (cycle == reset_at + reset_cycles) begin
        rst_n = 1'b1;
        reset_end = cycle;
      end
      if (cycle == 10) begin
        rst_n = 1'b1;
      end
      check_outputs();

      samples[cycle % HISTORY] = 2'($urandom);
      smp_q = samples[cycle % HISTORY];

      strobes[cycle % HISTORY] = cycle == next_strobe;
      swaps[cycle % HISTORY] = cycle == next_strobe && $urandom_range(2) == 0;
      strobe_q = strobes[cycle % HISTORY];
      swap_q = swaps[cycle % HISTORY];

      if (cycle == next_strobe) begin
        start_frame();
        write_at = test == "commits" ? -1 : cycle + 70 + int'($urandom_range(1000));
        frac_at = cycle + FRAC_TAKE + int'($urandom_range(1));
        nco_at = cycle + NCO_TAKE + int'($urandom_range(1));
        delay_at = cycle + DELAY_TAKE + int'($urandom_range(1));
        if (frame_count < regular_from) begin
          case ($urandom_range(3))
            0: next_strobe = cycle + 1 + int'($urandom_range(3));
            1: next_strobe = cycle + 3800 + int'($urandom_range(400));
            default: next_strobe = cycle + 1 + int'($urandom_range(6000));
          endcase
        end else begin
          next_strobe = cycle + FRAME_CYCLES;
        end
      end

      if (cycle == write_at) begin
        write_shadows();
      end

      if (test == "commits") begin
        write_near_commits();
      end

      // what the frames take at their commit points
      for (int i = 0; i < frames.size(); i++) begin
        if (cycle == frames[i].start + FRAC_TAKE) begin
          frames[i].frac = int'(delay_shadow[15:13]);
        end
        if (cycle == frames[i].start + NCO_TAKE) begin
          frames[i].phase = phase_shadow;
          frames[i].rate = rate_shadow;
        end
      end
      if (!rst_n) begin
        line_phase = 0;
        staged_delay = DELAY_MIN;
      end else begin
        if (!strobe_q && line_phase == DELAY_TAKE) begin
          staged_delay = int'(delay_shadow[12:0]);
        end
        line_phase = strobe_q ? 1 : (line_phase + 1) % 4096;
      end
    end

    $display("test %s seed %0d", test, seed);
    $display("checks: window %0d, z %0d, corrected %0d, flag cycles %0d", window_checks, z_checks, out_checks, flag_checks);
    $display("frames checked %0d, delay jumps up %0d down %0d, largest %0d", checked_frames, jumps_up, jumps_down, largest_jump);
    $display("fractions seen %b, quadrants seen %b", fracs_seen, quadrants_seen);
    if (test == "commits") begin
      $display("writes at the commit point and one cycle after: fraction %0d and %0d, phase and rate %0d and %0d, integer delay %0d and %0d",
               commits_on_time[0], commits_late[0], commits_on_time[1], commits_late[1], commits_on_time[2], commits_late[2]);
      for (int i = 0; i < 3; i++) begin
        if (commits_on_time[i] < 5 || commits_late[i] < 5) begin
          errors++;
          $display("FAIL too few writes at a commit point");
        end
      end
    end
    $display("z zero %0d, v_re zero %0d, v_im zero %0d, |v_re| >= 256 %0d, |v_im| >= 256 %0d", z_zero, re_zero, im_zero, re_large, im_large);
    if (errors == 0 && out_checks >= MIN_CHECKS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
