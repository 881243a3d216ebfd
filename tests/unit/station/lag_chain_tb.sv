// Unit testbench of two concatenated lag chains with restarts, dumps, stops and
// boundaries at random times, so that a dump can close an interval of any
// length, odd ones included. The partition only ever dumps after 512 cycles.
// Every dump is checked tap by tap against sums kept from the input history.
`timescale 1ns/1ps
module lag_chain_tb;
  import xf_pkg::*;

  localparam int CYCLES = 60000;
  localparam int GROUP_LAGS = 2 * LAGS;
  localparam int WARMUP = 3 * LAGS;

  logic                  clk = 1'b0;
  logic                  run_enable = 1'b1;
  logic                  dump_enable = 1'b0;
  logic [4*STATIONS-1:0] streams = '0;
  logic [2:0]            source = '0;
  logic [3:0]            own_tap [2];
  logic                  boundary_next = 1'b0;
  logic                  restart_next = 1'b0;
  logic [3:0]            drain_tap = '0;
  logic [3:0]            link_tap;
  logic                  link_valid;
  logic [3:0]            last_tap;
  logic                  last_valid;
  logic [27:0]           drain_pair [2];
  logic [3:0]            ignored_tap = '0;
  logic [2:0]            ignored_source = '0;

  lag_chain u_first (
    .clk            (clk),
    .scan_en        (1'b0),
    .run_enable     (run_enable),
    .dump_enable    (dump_enable),
    .streams        (streams),
    .source         (source),
    .concat         (1'b0),
    .previous_tap   (ignored_tap),
    .previous_valid (1'b1),
    .boundary_next  (boundary_next),
    .restart_next   (restart_next),
    .own_tap        (own_tap[0]),
    .drain_tap      (drain_tap),
    .last_tap       (link_tap),
    .last_valid     (link_valid),
    .drain_pair     (drain_pair[0])
  );

  lag_chain u_second (
    .clk            (clk),
    .scan_en        (1'b0),
    .run_enable     (run_enable),
    .dump_enable    (dump_enable),
    .streams        (streams),
    .source         (ignored_source),
    .concat         (1'b1),
    .previous_tap   (link_tap),
    .previous_valid (link_valid),
    .boundary_next  (boundary_next),
    .restart_next   (restart_next),
    .own_tap        (own_tap[1]),
    .drain_tap      (drain_tap),
    .last_tap       (last_tap),
    .last_valid     (last_valid),
    .drain_pair     (drain_pair[1])
  );

  always #0.5 clk = ~clk;

  function automatic int level(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // History by run edge: what each register holds after run edge e
  logic [3:0] source_history [CYCLES];
  logic [3:0] own_history [2][CYCLES];
  bit         boundary_history [CYCLES];
  bit         restart_history [CYCLES];
  int         edges = 0;

  // Lag k's tap holds the source sample of k run edges before, and is valid
  // when no boundary came in the k edges since it was loaded.
  function automatic bit tap_valid(input int e, input int k);
    for (int j = e - k + 1; j <= e; j++) begin
      if (boundary_history[j]) return 1'b0;
    end
    return 1'b1;
  endfunction

  longint sum_re [GROUP_LAGS];
  longint sum_im [GROUP_LAGS];
  longint dump_re [GROUP_LAGS];
  longint dump_im [GROUP_LAGS];
  bit     sums_known = 1'b0;
  bit     dump_known = 1'b0;

  // the run edge e adds the products of what the registers held after edge e-1
  task automatic run_edge();
    int e;
    edges++;
    e = edges;
    for (int k = 0; k < GROUP_LAGS; k++) begin
      logic [3:0] a;
      logic [3:0] b;
      int re;
      int im;
      if (restart_history[e-1]) begin
        sum_re[k] = 0;
        sum_im[k] = 0;
      end
      a = own_history[k / LAGS][e-1];
      b = (e - 1 - k >= 0) ? source_history[e-1-k] : 4'd0;
      re = level(a[1:0]) * level(b[1:0]) + level(a[3:2]) * level(b[3:2]);
      im = level(a[3:2]) * level(b[1:0]) - level(a[1:0]) * level(b[3:2]);
      if (tap_valid(e - 1, k)) begin
        sum_re[k] += re / 2;
        sum_im[k] += im / 2;
      end
    end
    if (restart_history[e-1] && e > WARMUP) sums_known = 1'b1;
  endtask

  int  cycle = 0;
  int  errors = 0;
  int  dumps_checked = 0;
  int  odd_intervals = 0;
  int  stopped_cycles = 0;
  int  since_restart = 0;
  bit  dumped = 1'b0;
  bit  restart_due = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Inputs change at the falling edge. The model first takes the edge just
  // past, with the inputs set for it, then the dump it made is read back.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    own_tap[0] = '0;
    own_tap[1] = '0;

    repeat (CYCLES - 200) begin
      @(negedge clk);
      cycle++;

      if (dump_enable) begin
        dump_re = sum_re;
        dump_im = sum_im;
        dump_known = sums_known;
        dumped = 1'b1;
      end
      if (run_enable) begin
        run_edge();
        source_history[edges] = streams[4*source+:4];
        own_history[0][edges] = own_tap[0];
        own_history[1][edges] = own_tap[1];
        boundary_history[edges] = boundary_next;
        restart_history[edges] = restart_next;
      end else begin
        stopped_cycles++;
      end

      if (dumped && dump_known) begin
        for (int k = 0; k < GROUP_LAGS; k++) begin
          logic [13:0] want_re;
          logic [13:0] want_im;
          drain_tap = 4'(k % LAGS);
          #0.01;
          want_re = 14'(dump_re[k]);
          want_im = 14'(dump_im[k]);
          if (drain_pair[k / LAGS] !== {want_im, want_re}) begin
            fail($sformatf("lag %0d: got re %0d im %0d, expected re %0d im %0d", k,
                           $signed(drain_pair[k / LAGS][13:0]), $signed(drain_pair[k / LAGS][27:14]),
                           $signed(want_re), $signed(want_im)));
          end
        end
        dumps_checked++;
      end
      dumped = 1'b0;

      // next inputs
      streams = $urandom;
      ignored_tap = 4'($urandom);
      ignored_source = 3'($urandom);
      own_tap[0] = 4'($urandom);
      own_tap[1] = 4'($urandom);
      if ($urandom_range(0, 99) < 2) source = 3'($urandom);
      boundary_next = (cycle > WARMUP) && ($urandom_range(0, 99) < 2);
      if (run_enable) begin
        run_enable = (cycle < WARMUP) || ($urandom_range(0, 99) >= 4);
      end else begin
        run_enable = $urandom_range(0, 99) < 30;
      end
      // A restart is followed by its dump in the next cycle, as in the
      // partition; the dump closes the interval that the restart ends.
      dump_enable = restart_due;
      restart_due = 1'b0;
      restart_next = 1'b0;
      if (run_enable) since_restart++;
      if (cycle == WARMUP || (cycle > WARMUP && run_enable && $urandom_range(0, 99) < 5)) begin
        restart_next = run_enable;
        restart_due = run_enable;
        if (restart_next) begin
          if (since_restart % 2 == 1) odd_intervals++;
          since_restart = 0;
        end
      end
      // now and then a dump alone, which leaves the sums running
      if (!dump_enable && $urandom_range(0, 99) < 1) dump_enable = 1'b1;
    end

    $display("FIGURE dumps %0d odd %0d stopped %0d", dumps_checked, odd_intervals, stopped_cycles);
    if (dumps_checked < 500 || odd_intervals < 100 || stopped_cycles < 1000) begin
      fail("too few dumps, odd intervals or stopped cycles");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
