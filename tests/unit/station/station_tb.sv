// Unit testbench of the partition's correlator: drives bc_in as the hub would
// and checks every readout word against the lag sums of the plan
`timescale 1ns/1ps
module station_tb;
  import xf_pkg::*;

  localparam int MAX_CYCLES = 90000;
  localparam int WORDS = CHAINS * LAGS;
  localparam int FIRST_FRAME = 300;
  localparam int START_FRAME = 2;
  localparam int FETCH_TIMEOUT = 600;
  localparam int MAX_INTEGRATIONS = 16;
  localparam int RESET_PHASE = 100;
  localparam int RESET_CYCLES = 12;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  station_id;
  logic [1:0]  smp_data = '0;
  logic        frm_strobe = 1'b0;
  logic        frm_swap = 1'b0;
  logic [3:0]  bc_out;
  logic [31:0] bc_in = '0;
  logic        reg_wen = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        rd_en = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic [3:0]  scan_out;

  xf_station dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .station_id (station_id),
    .smp_data   (smp_data),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // clock
  real period_ns = 1.0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // streams as the hub delivers them, by sample index
  logic [3:0]  stream [STATIONS][MAX_CYCLES];
  logic [3:0]  common [MAX_CYCLES + 16];
  int          offset [STATIONS];
  logic [1:0]  smp_history [MAX_CYCLES];
  logic [3:0]  bc_history [MAX_CYCLES];

  // schedule
  int          front_latency = -1;
  int          first_frame;
  int          frames;
  bit          swap_frame [64];
  logic [31:0] config_at_frame [64];
  bit          config_write [64];
  int          readout_offset [64];
  int          commit_phase [64];
  logic [31:0] commit_config [64];
  int          swap_fetch_lead [64];
  int          swap_fetch_integration [64];
  bit          wrap_fetches [64];

  // integrations
  int          integration_count = 0;
  int          start_index [MAX_INTEGRATIONS];
  int          end_index [MAX_INTEGRATIONS];
  logic [31:0] integration_config [MAX_INTEGRATIONS];
  longint      expected_re [MAX_INTEGRATIONS][WORDS];
  longint      expected_im [MAX_INTEGRATIONS][WORDS];

  bit          failed = 1'b0;
  int          errors = 0;
  int          words_checked = 0;
  bit          fetching = 1'b0;
  string       test_name;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
    failed = 1'b1;
  endtask

  function automatic int level(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // groups of a CHAIN_CFG word
  function automatic bit chain_concat(input logic [31:0] cfg, input int c);
    return (c > 0) && cfg[4*c+3];
  endfunction

  function automatic int group_first(input logic [31:0] cfg, input int c);
    int first;
    first = c;
    while (first > 0 && chain_concat(cfg, first)) first--;
    return first;
  endfunction

  function automatic int group_chains(input logic [31:0] cfg, input int c);
    int first;
    int last;
    first = group_first(cfg, c);
    last = first;
    while (last + 1 < CHAINS && chain_concat(cfg, last + 1)) last++;
    return last - first + 1;
  endfunction

  // V[l] = sum over u = U0+k .. U1 of a[u-d] conj(b[u-k]), l = k - d
  task automatic expect_sums(input int number);
    logic [31:0] cfg;
    int own;
    cfg = integration_config[number];
    own = int'(station_id);
    for (int c = 0; c < CHAINS; c++) begin
      int first;
      int n;
      int d;
      int src;
      int j;
      first = group_first(cfg, c);
      n = group_chains(cfg, c);
      d = n * LAGS / 2;
      src = int'(cfg[4*first+:3]);
      j = c - first;
      for (int i = 0; i < LAGS; i++) begin
        int k;
        longint re;
        longint im;
        k = j * LAGS + i;
        re = 0;
        im = 0;
        for (int u = start_index[number] + k; u <= end_index[number]; u++) begin
          logic [3:0] a;
          logic [3:0] b;
          a = stream[own][u-d];
          b = stream[src][u-k];
          re += level(a[1:0]) * level(b[1:0]) + level(a[3:2]) * level(b[3:2]);
          im += level(a[3:2]) * level(b[1:0]) - level(a[1:0]) * level(b[3:2]);
        end
        expected_re[number][c*LAGS+i] = re;
        expected_im[number][c*LAGS+i] = im;
      end
    end
  endtask

  // Every stream is half a common signal shifted by its offset, so each group
  // shows a peak at lag offset[source] - offset[own]. That checks the bench's
  // sums against the sign convention of the plan.
  task automatic check_peaks(input int number);
    logic [31:0] cfg;
    cfg = integration_config[number];
    for (int c = 0; c < CHAINS; c++) begin
      if (group_first(cfg, c) == c) begin
        int n;
        int d;
        int src;
        int best;
        longint best_re;
        n = group_chains(cfg, c);
        d = n * LAGS / 2;
        src = int'(cfg[4*c+:3]);
        best = 0;
        best_re = expected_re[number][c*LAGS];
        for (int k = 1; k < n * LAGS; k++) begin
          if (expected_re[number][c*LAGS+k] > best_re) begin
            best = k;
            best_re = expected_re[number][c*LAGS+k];
          end
        end
        if (best - d != offset[src] - offset[station_id]) begin
          fail($sformatf("integration %0d chain %0d: peak at lag %0d, the signal is at lag %0d", number, c, best - d,
                         offset[src] - offset[station_id]));
        end
      end
    end
  endtask

  // readout port: known after reset, rd_data 0 between words
  always @(negedge clk) begin
    if (rst_n && $isunknown(rd_valid)) begin
      fail("rd_valid unknown");
    end
    if (rst_n && rd_valid !== 1'b1 && rd_data !== '0) begin
      fail("rd_data not 0 without rd_valid");
    end
    if (rst_n && rd_valid === 1'b1 && !fetching) begin
      fail("rd_valid without a fetch");
    end
  end

  // Activity of the accumulator bank, which the power figures rest on. The drain
  // select (chain and tap) moves at most once every two cycles (one word is read
  // and written in two), and the drain datapath's clock ticks only while a drain runs or in
  // the cycle that returns an SRAM read. Neither shows at the ports.
  // Sampled mid-cycle, so each value is the one that the next edge uses.
  logic [$bits({dut.u_acc_bank.drain_chain, dut.u_acc_bank.drain_tap})-1:0] last_drain_select;
  bit          drain_select_moved = 1'b0;
  bit [1:0]    sram_read_history = '0;
  bit          draining_now = 1'b0;
  bit          bank_running = 1'b0;

  always @(negedge clk) begin
    bank_running = rst_n && dut.rst_q;
    if (bank_running) begin
      bit moved;
      moved = ({dut.u_acc_bank.drain_chain, dut.u_acc_bank.drain_tap} != last_drain_select);
      if (moved && drain_select_moved) fail("drain select moved in two cycles in a row");
      drain_select_moved = moved;
    end else begin
      drain_select_moved = 1'b0;
    end
    last_drain_select = {dut.u_acc_bank.drain_chain, dut.u_acc_bank.drain_tap};
    sram_read_history = {sram_read_history[0], dut.u_acc_bank.u_sram.ce && !dut.u_acc_bank.u_sram.we};
    draining_now = dut.u_acc_bank.draining;
  end

  // a read at one edge returns its word at the next
  always @(posedge dut.u_acc_bank.data_clk) begin
    if (bank_running && !draining_now && !sram_read_history[1]) begin
      fail("drain datapath clocked with no drain and no read returning");
    end
  end

  // One fetch from address, checked against an integration's sums. A fetch runs
  // on from word 127 to word 0, and words from WORDS to 127 are never written,
  // so only the words below WORDS are compared.
  task automatic fetch(input int number, input logic [7:0] address, input string note, output int compared);
    int received;
    int waited;
    @(negedge clk);
    fetching = 1'b1;
    rd_en = 1'b1;
    rd_addr = address;
    @(negedge clk);
    rd_en = 1'b0;
    rd_addr = $urandom;
    received = 0;
    waited = 0;
    compared = 0;
    while (received < LAGS && waited < FETCH_TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (rd_valid) begin
        int w;
        w = (int'(address[6:0]) + received) % 128;
        if (w < WORDS) begin
          logic [63:0] want;
          want = {32'(expected_im[number][w]), 32'(expected_re[number][w])};
          if (rd_data !== want) begin
            fail($sformatf("integration %0d word %0d%s: got %h, expected %h", number, w, note, rd_data, want));
          end
          compared++;
        end
        received++;
      end
    end
    if (received < LAGS) begin
      fail($sformatf("integration %0d fetch from %0d%s: %0d words of %0d", number, address, note, received, LAGS));
    end
    @(negedge clk);
    fetching = 1'b0;
  endtask

  // one fetch per chain of an integration
  task automatic readout(input int number);
    for (int c = 0; c < CHAINS; c++) begin
      int compared;
      fetch(number, 8'(c * LAGS), "", compared);
      words_checked += compared;
    end
  endtask

  // a fetch that runs past word 127, and one with bit 7 of rd_addr set
  task automatic wrap_readout(input int number);
    int compared;
    fetch(number, 8'(128 - LAGS / 2), $sformatf(", fetched from rd_addr %0d", 128 - LAGS / 2), compared);
    fetch(number, 8'(128 + LAGS), $sformatf(", fetched from rd_addr %0d", 128 + LAGS), compared);
  endtask

  // Delay of bc_out against smp_data with the reset model (D = 320, fraction 0,
  // phase 0): the real code of c[n] is x[n-321], so the match gives the
  // front end's latency. bc_out must follow the smp_data register by 6 cycles,
  // so a latency other than 6 also shows a delay other than 320.
  task automatic calibrate();
    int found;
    found = -1;
    for (int lag = 322; lag < 322 + 100 && found < 0; lag++) begin
      bit match;
      match = 1'b1;
      for (int t = cycle - 300; t < cycle; t++) begin
        if (bc_history[t][1:0] !== smp_history[t-lag]) match = 1'b0;
      end
      if (match) found = lag;
    end
    if (found < 0) begin
      fail("bc_out does not follow smp_data with the reset model");
      front_latency = 3;
    end else begin
      front_latency = found - 322;
      $display("front end latency %0d cycles", front_latency);
      if (front_latency != 6) fail($sformatf("front end latency %0d cycles, not 6", front_latency));
    end
  endtask

  // inputs change at the falling edge
  always @(negedge clk) begin
    int t;
    int u;
    t = cycle;
    smp_data = 2'($urandom);
    smp_history[t] = smp_data;
    bc_history[t] = bc_out;
    frm_strobe = 1'b0;
    frm_swap = 1'b0;
    if (t >= first_frame && (t - first_frame) % FRAME_CYCLES == 0) begin
      int frame;
      frame = (t - first_frame) / FRAME_CYCLES;
      frm_strobe = 1'b1;
      frm_swap = swap_frame[frame];
    end
    // the hub's register holds index u at stage 1
    u = t - 2 - front_latency;
    if (front_latency >= 0 && u >= 0) begin
      for (int s = 0; s < STATIONS; s++) begin
        bc_in[4*s+:4] = stream[s][u];
      end
    end else begin
      bc_in = $urandom;
    end
  end

  // register bus
  task automatic write_register(input logic [2:0] station, input logic [4:0] index, input logic [31:0] data);
    @(negedge clk);
    reg_wen = 1'b1;
    reg_addr = {station, index};
    reg_wdata = data;
    @(negedge clk);
    reg_wen = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // Writes that no register of this partition takes, back to back: every index
  // from 4 to 31 of this station and every index of the others. The data is an
  // integer delay of 1,024 and a quarter turn of phase, so a write that lands
  // moves bc_out away from the reset model.
  task automatic stray_writes();
    for (int address = 0; address < 256; address++) begin
      logic [7:0] bus_address;
      bus_address = 8'(address);
      if (bus_address[7:5] != station_id || bus_address[4:0] > REG_RATE) begin
        @(negedge clk);
        reg_wen = 1'b1;
        reg_addr = bus_address;
        reg_wdata = 32'h4000_0400;
      end
    end
    @(negedge clk);
    reg_wen = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  // Chains with their concatenation bit set in the mask continue the group
  // of the chain before them. Sources are random, also where ignored.
  function automatic logic [31:0] make_config(input bit run, input logic [CHAINS-1:0] concat);
    logic [31:0] cfg;
    cfg = '0;
    cfg[20] = run;
    for (int c = 0; c < CHAINS; c++) begin
      cfg[4*c+:3] = 3'($urandom);
      cfg[4*c+3] = concat[c];
    end
    return cfg;
  endfunction

  // integration plan: groups, length in frames and readout start
  localparam int MAX_PLAN = 12;
  logic [CHAINS-1:0] plan_concat [MAX_PLAN];
  int                plan_length [MAX_PLAN];
  int                plan_readout [MAX_PLAN];
  int                plan_count = 0;
  int                stop_frames = 0;
  int                reset_frame = -1;
  logic [31:0]       after_reset_config;

  task automatic add_plan(input logic [CHAINS-1:0] concat, input int length, input int readout_start);
    plan_concat[plan_count] = concat;
    plan_length[plan_count] = length;
    plan_readout[plan_count] = readout_start;
    plan_count++;
  endtask

  task automatic build_plan();
    int drain_overlap;
    // readout inside the first regular drain of the next integration
    drain_overlap = DUMP_CYCLES + 10;
    if (test_name == "restart") begin
      add_plan(5'b00100, 2, 0);
      add_plan(5'b11110, 1, drain_overlap);
      stop_frames = 2;
    end else begin
      add_plan(5'b00000, 1, 0);
      add_plan(5'b11110, 1, 3);
      add_plan(5'b11010, 2, drain_overlap);
      add_plan(5'b10110, 1, 150);
      add_plan(5'b01110, 1, 0);
      add_plan(5'b11100, 1, drain_overlap);
      add_plan(5'b01010, 1, 1);
      add_plan(5'b11000, 1, 0);
    end
  endtask

  task automatic add_integration(input int frame, input int length, input logic [31:0] cfg);
    start_index[integration_count] = first_frame + frame * FRAME_CYCLES;
    end_index[integration_count] = first_frame + (frame + length) * FRAME_CYCLES - 1;
    integration_config[integration_count] = cfg;
    integration_count++;
  endtask

  // The front end settles over the first frame boundary, and the first
  // integration starts at START_FRAME.
  task automatic schedule();
    int frame;
    frame = START_FRAME;
    for (int i = 0; i < 64; i++) begin
      swap_frame[i] = 1'b0;
      config_write[i] = 1'b0;
      readout_offset[i] = -1;
      commit_phase[i] = -1;
      swap_fetch_lead[i] = 0;
      wrap_fetches[i] = 1'b0;
    end
    if (test_name == "commits") begin
      // integration 0
      config_write[START_FRAME-1] = 1'b1;
      config_at_frame[START_FRAME-1] = make_config(1'b1, 5'b00000);
      swap_frame[START_FRAME] = 1'b1;
      add_integration(START_FRAME, 1, config_at_frame[START_FRAME-1]);
      readout_offset[START_FRAME+1] = 0;

      // A stop written in phase 7 of the swap frame misses the commit, so
      // integration 1 runs, and it is committed at the next swap.
      config_write[START_FRAME] = 1'b1;
      config_at_frame[START_FRAME] = make_config(1'b1, 5'b01110);
      swap_frame[START_FRAME+1] = 1'b1;
      add_integration(START_FRAME + 1, 1, config_at_frame[START_FRAME]);
      commit_phase[START_FRAME+1] = 7;
      commit_config[START_FRAME+1] = make_config(1'b0, 5'b11110);
      swap_frame[START_FRAME+2] = 1'b1;
      readout_offset[START_FRAME+2] = 0;

      // stopped for a frame, then integration 2 from a start written in phase 6
      swap_frame[START_FRAME+3] = 1'b1;
      commit_phase[START_FRAME+3] = 6;
      commit_config[START_FRAME+3] = make_config(1'b1, 5'b10100);
      add_integration(START_FRAME + 3, 1, commit_config[START_FRAME+3]);
      config_write[START_FRAME+3] = 1'b1;
      config_at_frame[START_FRAME+3] = make_config(1'b0, 5'b00000);
      swap_frame[START_FRAME+4] = 1'b1;
      readout_offset[START_FRAME+4] = 0;

      // The start after the stop also swaps the banks, so a fetch in the first
      // drain of integration 2 reads integration 0, not integration 1.
      swap_fetch_lead[START_FRAME+3] = -(DUMP_CYCLES + 10);
      swap_fetch_integration[START_FRAME+3] = 0;
      frames = START_FRAME + 5;
      return;
    end
    if (test_name == "fetches") begin
      // one-frame integrations 0 to 2, then a stop
      for (int i = 0; i < 3; i++) begin
        config_write[START_FRAME+i-1] = 1'b1;
        config_at_frame[START_FRAME+i-1] = make_config(1'b1, 5'($urandom));
        swap_frame[START_FRAME+i] = 1'b1;
        add_integration(START_FRAME + i, 1, config_at_frame[START_FRAME+i-1]);
      end
      config_write[START_FRAME+2] = 1'b1;
      config_at_frame[START_FRAME+2] = make_config(1'b0, 5'b00000);
      swap_frame[START_FRAME+3] = 1'b1;
      readout_offset[START_FRAME+1] = 0;
      wrap_fetches[START_FRAME+1] = 1'b1;

      // The fetch with rd_en one cycle before frm_swap reads the integration
      // that ends there, so it waits for the final drain. One a cycle earlier
      // still reads the last completed integration.
      swap_fetch_lead[START_FRAME+2] = 1;
      swap_fetch_integration[START_FRAME+2] = 1;
      readout_offset[START_FRAME+2] = 400;
      swap_fetch_lead[START_FRAME+3] = 2;
      swap_fetch_integration[START_FRAME+3] = 1;
      readout_offset[START_FRAME+3] = 400;
      frames = START_FRAME + 4;
      return;
    end
    if (test_name == "reset") begin
      // Two integrations run into a reset during the final drain of the first,
      // with a fetch held for it. Only the integration after the reset is read.
      for (int f = START_FRAME - 1; f < START_FRAME + 4; f++) begin
        config_write[f] = 1'b1;
        swap_frame[f+1] = 1'b1;
      end
      config_at_frame[START_FRAME-1] = make_config(1'b1, 5'b00000);
      config_at_frame[START_FRAME] = make_config(1'b1, 5'b11110);
      config_write[START_FRAME+1] = 1'b0;
      reset_frame = START_FRAME + 1;
      after_reset_config = make_config(1'b1, 5'b01010);
      config_at_frame[START_FRAME+2] = make_config(1'b0, 5'b00000);
      start_index[0] = first_frame + (START_FRAME + 2) * FRAME_CYCLES;
      end_index[0] = start_index[0] + FRAME_CYCLES - 1;
      integration_config[0] = after_reset_config;
      integration_count = 1;
      readout_offset[START_FRAME+3] = 0;
      frames = START_FRAME + 4;
      return;
    end
    for (int i = 0; i < plan_count; i++) begin
      logic [31:0] cfg;
      cfg = make_config(1'b1, plan_concat[i]);
      config_write[frame-1] = 1'b1;
      config_at_frame[frame-1] = cfg;
      swap_frame[frame] = 1'b1;
      start_index[integration_count] = first_frame + frame * FRAME_CYCLES;
      end_index[integration_count] = first_frame + (frame + plan_length[i]) * FRAME_CYCLES - 1;
      integration_config[integration_count] = cfg;
      integration_count++;
      frame += plan_length[i];
      readout_offset[frame] = plan_readout[i];
      if (test_name == "restart" && i == 0) begin
        // stop after the first integration and start again later
        config_write[frame-1] = 1'b1;
        config_at_frame[frame-1] = make_config(1'b0, 5'b00000);
        swap_frame[frame] = 1'b1;
        frame += stop_frames;
      end
    end
    // stop
    config_write[frame-1] = 1'b1;
    config_at_frame[frame-1] = make_config(1'b0, 5'b00000);
    swap_frame[frame] = 1'b1;
    frames = frame + 1;
  endtask

  initial begin
    int seed;
    int station;
    int readouts;
    if (!$value$plusargs("test=%s", test_name)) test_name = "groups";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("station=%d", station)) begin
      station = (test_name == "restart") ? 0 : (test_name == "reset") ? 7 : 5;
    end
    void'($urandom(seed));
    station_id = 3'(station);

    // streams: half common signal, half noise
    for (int i = 0; i < MAX_CYCLES + 16; i++) common[i] = 4'($urandom);
    for (int s = 0; s < STATIONS; s++) offset[s] = $urandom_range(0, LAGS / 2 - 1);
    for (int s = 0; s < STATIONS; s++) begin
      for (int i = 0; i < MAX_CYCLES; i++) begin
        stream[s][i] = $urandom_range(0, 1) ? common[i+offset[s]] : 4'($urandom);
      end
    end

    first_frame = FIRST_FRAME;
    build_plan();
    schedule();
    if (first_frame + frames * FRAME_CYCLES + 2000 > MAX_CYCLES) begin
      fail("plan longer than the stream arrays");
    end

    for (int i = 0; i < integration_count; i++) begin
      expect_sums(i);
      check_peaks(i);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    stray_writes();
    if (cycle >= first_frame) fail("stray writes run into the first frame");

    // front end latency from the reset model, before the first integration
    fork
      begin
        wait (cycle == first_frame + (START_FRAME - 1) * FRAME_CYCLES + 2000);
        calibrate();
      end
    join_none

    // Fetches around a bank swap, after it where the lead is negative. rd_en
    // and frm_swap each pass one port register, so they are as far apart there
    // as at the ports.
    for (int frame = 0; frame < frames; frame++) begin
      if (swap_fetch_lead[frame] != 0) begin
        automatic int lead = swap_fetch_lead[frame];
        automatic int number = swap_fetch_integration[frame];
        automatic int chain = $urandom_range(0, CHAINS - 1);
        automatic int issue = first_frame + frame * FRAME_CYCLES - lead;
        automatic string note = (lead == 1) ? ", fetched one cycle before frm_swap" :
                                (lead > 0) ? $sformatf(", fetched %0d cycles before frm_swap", lead) :
                                             $sformatf(", fetched %0d cycles after frm_swap", -lead);
        fork
          begin
            int compared;
            wait (cycle == issue);
            fetch(number, 8'(chain * LAGS), note, compared);
          end
        join_none
      end
    end

    readouts = 0;
    for (int frame = 0; frame < frames; frame++) begin
      int frame_start;
      frame_start = first_frame + frame * FRAME_CYCLES;
      wait (cycle == frame_start);
      if (readout_offset[frame] >= 0) begin
        automatic int number = readouts;
        automatic int delay = readout_offset[frame];
        automatic bit wrap = wrap_fetches[frame];
        fork
          begin
            repeat (delay) @(negedge clk);
            readout(number);
            if (wrap) wrap_readout(number);
          end
        join_none
        readouts++;
      end
      // reg_wen beside the sample of that phase
      if (commit_phase[frame] >= 0) begin
        wait (cycle == frame_start + commit_phase[frame]);
        write_register(station_id, REG_CHAIN_CFG, commit_config[frame]);
      end
      if (frame == reset_frame) begin
        // a fetch held for the final drain, then a reset in the drain
        @(negedge clk);
        rd_en = 1'b1;
        rd_addr = 8'd0;
        @(negedge clk);
        rd_en = 1'b0;
        wait (cycle == frame_start + RESET_PHASE);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        // a write and a fetch in the first cycle out of reset
        rst_n = 1'b1;
        reg_wen = 1'b1;
        reg_addr = {station_id, REG_CHAIN_CFG};
        reg_wdata = after_reset_config;
        rd_en = 1'b1;
        rd_addr = 8'(LAGS);
        fetching = 1'b1;
        @(negedge clk);
        reg_wen = 1'b0;
        rd_en = 1'b0;
        fork
          begin
            int received;
            received = 0;
            repeat (FETCH_TIMEOUT) begin
              @(negedge clk);
              if (rd_valid) received++;
            end
            if (received != LAGS) fail($sformatf("fetch after reset: %0d words of %0d", received, LAGS));
            fetching = 1'b0;
          end
        join_none
      end
      if (config_write[frame]) begin
        wait (cycle == frame_start + 1100);
        // a write for another partition must not land here
        write_register(station_id + 3'd1, REG_CHAIN_CFG, 32'hffff_ffff);
        write_register(station_id, 5'd17, 32'hffff_ffff);
        write_register(station_id, REG_CHAIN_CFG, config_at_frame[frame]);
      end
    end
    wait (cycle == first_frame + frames * FRAME_CYCLES + 1500);
    if (fetching) fail("readout still running at the end");

    $display("FIGURE words %0d", words_checked);
    if (words_checked != integration_count * WORDS) begin
      fail($sformatf("%0d words checked, %0d expected", words_checked, integration_count * WORDS));
    end
    if (failed) begin
      $display("BENCH FAIL with %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (cycle == MAX_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
