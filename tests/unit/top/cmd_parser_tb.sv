// Unit testbench for cmd_parser: reset timing, every malformed case and a packet cut by reset
module cmd_parser_tb;
  import xf_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] cmd_tdata = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b0;
  logic        cmd_tready;
  logic        rst_station_n;
  logic        rst_core_n;
  logic        rst_port_n;
  logic        model_valid;
  logic        config_valid;
  logic [14:0] head_upper;
  logic [31:0] head_lower;
  logic [59:0] word1;
  logic [59:0] word2;
  logic [39:0] word3;
  logic [31:0] word4;
  logic        malformed;
  logic [31:0] unused_bc;
  logic        unused_strobe;
  logic        unused_swap;

  bcast_hub u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_out        (32'd0),
    .strobe        (1'b0),
    .swap          (1'b0),
    .bc_in         (unused_bc),
    .frm_strobe    (unused_strobe),
    .frm_swap      (unused_swap),
    .rst_port_n    (rst_port_n),
    .rst_station_n (rst_station_n),
    .rst_core_n    (rst_core_n)
  );

  cmd_parser dut (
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

  localparam int MODEL = 1;
  localparam int CONFIG = 2;
  localparam int BAD = 3;

  typedef struct {
    int          kind;
    int          cycle;
    logic [63:0] beats [5];
  } outcome_t;

  real      period_ns = 0.941;
  int       cycle = 0;
  int       errors = 0;
  int       high_run = 0;
  logic     rst_n_prev = 1'b0;
  outcome_t expected [$];
  int       seen [4] = '{default: 0};

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  initial begin
    #(period_ns * 20000);
    $error("watchdog");
    $finish;
  end

  // cmd_tready: low from the second cycle of reset, high from R+4
  always @(posedge clk) begin
    rst_n_prev <= rst_n;
    high_run = rst_n ? high_run + 1 : 0;
    if (!rst_n && !rst_n_prev && cmd_tready) begin
      $error("cmd_tready high in reset at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && high_run <= 4 && cmd_tready) begin
      $error("cmd_tready high at R+%0d", high_run - 1);
      errors++;
    end
    if (rst_n && high_run > 4 && !cmd_tready) begin
      $error("cmd_tready low at R+%0d", high_run - 1);
      errors++;
    end
  end

  // every output pulse against the expected outcomes, in order and to the cycle
  always @(posedge clk) begin
    if (model_valid || config_valid || malformed) begin
      if (expected.size() == 0) begin
        $error("unexpected %s at cycle %0d", model_valid ? "model packet" : config_valid ? "configuration packet"
               : "malformed count", cycle);
        errors++;
      end else begin
        outcome_t want;
        want = expected.pop_front();
        seen[want.kind]++;
        if (want.cycle != cycle) begin
          $error("outcome %0d at cycle %0d, expected at %0d", want.kind, cycle, want.cycle);
          errors++;
        end
        if (want.kind == MODEL && !(model_valid && !config_valid && !malformed
            && head_upper[10:8] == want.beats[0][50:48] && head_lower == want.beats[0][31:0]
            && word1[31:0] == want.beats[1][31:0] && word2[31:0] == want.beats[2][31:0]
            && word3[31:0] == want.beats[3][31:0] && word4 == want.beats[4][31:0])) begin
          $error("model packet wrong at cycle %0d", cycle);
          errors++;
        end
        if (want.kind == CONFIG && !(config_valid && !model_valid && !malformed
            && head_upper[14] == want.beats[0][55] && head_upper[13:0] == want.beats[0][53:40]
            && head_lower[15:0] == want.beats[0][15:0] && word1 == want.beats[1][59:0]
            && word2 == want.beats[2][59:0] && word3 == want.beats[3][39:0])) begin
          $error("configuration packet wrong at cycle %0d", cycle);
          errors++;
        end
        if (want.kind == BAD && !(malformed && !model_valid && !config_valid)) begin
          $error("malformed packet not reported alone at cycle %0d", cycle);
          errors++;
        end
      end
    end
  end

  function automatic logic [63:0] model_head(input int station, input logic [31:0] target);
    return {1'b1, CMD_MODEL, 4'(MODEL_BEATS), 5'd0, 3'(station), 16'hffff, target};
  endfunction

  function automatic logic [63:0] config_head(input logic run, input logic [13:0] length, input logic [15:0] number);
    return {1'b1, CMD_CONFIG, 4'(CONFIG_BEATS), run, 1'b1, length, 24'hffffff, number};
  endfunction

  function automatic logic [63:0] payload();
    return {1'b0, 31'($urandom), $urandom};
  endfunction

  // one beat, offered until taken, sometimes after idle cycles
  task automatic send(input logic [63:0] data, input logic last, output int taken);
    @(negedge clk);
    while ($urandom_range(0, 4) == 0) begin
      cmd_tvalid <= 1'b0;
      cmd_tdata <= {$urandom, $urandom};
      cmd_tlast <= 1'($urandom);
      @(negedge clk);
    end
    cmd_tdata <= data;
    cmd_tlast <= last;
    cmd_tvalid <= 1'b1;
    @(posedge clk);
    while (!cmd_tready) begin
      @(posedge clk);
    end
    taken = cycle;
    @(negedge clk);
    cmd_tvalid <= 1'b0;
    cmd_tlast <= 1'b0;
  endtask

  // a packet whose outcome shows two cycles after the beat at which the parser knows it
  task automatic send_packet(input logic [63:0] beats [$], input int last_at, input int kind, input int known_at);
    outcome_t outcome;
    int taken;
    outcome.kind = kind;
    outcome.beats = '{default: '0};
    for (int i = 0; i < beats.size(); i++) begin
      if (i < 5) begin
        outcome.beats[i] = beats[i];
      end
      if (i == known_at) begin
        outcome.cycle = cycle + 1;
      end
      send(beats[i], i == last_at, taken);
      if (i == known_at) begin
        outcome.cycle = taken + 2;
        if (kind != 0) begin
          expected.push_back(outcome);
        end
      end
    end
  endtask

  function automatic void model_packet(ref logic [63:0] beats [$]);
    beats = {model_head($urandom_range(0, 7), $urandom), payload(), payload(), payload(), payload()};
  endfunction

  function automatic void config_packet(ref logic [63:0] beats [$]);
    beats = {config_head(1'($urandom), 14'($urandom), 16'($urandom)), payload(), payload(), payload()};
  endfunction

  initial begin
    logic [63:0] beats [$];
    logic [63:0] discarded [$];
    logic [63:0] unknown_head;

    // a beat offered in reset is not taken
    cmd_tvalid <= 1'b1;
    cmd_tdata <= model_head(1, 32'd7);
    cmd_tlast <= 1'b1;
    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    cmd_tvalid <= 1'b0;
    cmd_tlast <= 1'b0;
    wait (cmd_tready);

    // well-formed packets, with and without gaps
    for (int i = 0; i < 8; i++) begin
      model_packet(beats);
      send_packet(beats, 4, MODEL, 4);
      config_packet(beats);
      send_packet(beats, 3, CONFIG, 3);
    end

    // unknown type, followed by a beat that looks like a header but is discarded
    config_packet(beats);
    beats[0][62:60] = 3'd6;
    send_packet(beats, 3, BAD, 0);
    unknown_head = {1'b1, 3'd0, 4'd4, 56'd0};
    beats = {unknown_head, config_head(1'b1, 14'd3, 16'd9), payload(), payload(), payload()};
    send_packet(beats, 4, BAD, 0);

    // length field that differs from the type's
    model_packet(beats);
    beats[0][59:56] = 4'd4;
    send_packet(beats, 4, BAD, 0);
    config_packet(beats);
    beats[0][59:56] = 4'd5;
    beats.push_back(payload());
    send_packet(beats, 4, BAD, 0);

    // header with cmd_tlast
    config_packet(beats);
    send_packet(beats[0:0], 0, BAD, 0);

    // early cmd_tlast
    model_packet(beats);
    send_packet(beats[0:2], 2, BAD, 2);
    config_packet(beats);
    send_packet(beats[0:1], 1, BAD, 1);

    // no cmd_tlast on the last beat; a later beat with bit 63 is still discarded
    model_packet(beats);
    beats.push_back({1'b1, 63'd0});
    beats.push_back(payload());
    send_packet(beats, 6, BAD, 4);
    config_packet(beats);
    send_packet(beats, 3, CONFIG, 3);

    // no cmd_tlast on the last beat, then a header without one: the discard runs on to the
    // cmd_tlast of the configuration packet behind it
    model_packet(beats);
    beats.push_back(model_head(3, 32'd9));
    config_packet(discarded);
    beats = {beats, discarded};
    send_packet(beats, 9, BAD, 4);
    config_packet(beats);
    send_packet(beats, 3, CONFIG, 3);

    // bit 63 in a payload beat, in the middle and on the last beat; a second one is discarded too
    model_packet(beats);
    beats[2][63] = 1'b1;
    beats[3] = model_head(2, 32'd5);
    send_packet(beats, 4, BAD, 2);
    config_packet(beats);
    beats[3][63] = 1'b1;
    send_packet(beats, 3, BAD, 3);
    model_packet(beats);
    send_packet(beats, 4, MODEL, 4);

    // bit 63 low at packet start: discarded without a count
    beats = {payload(), payload()};
    send_packet(beats, 1, 0, 0);
    model_packet(beats);
    send_packet(beats, 4, MODEL, 4);

    // reset in mid-packet: the rest of the packet is discarded after reset
    model_packet(beats);
    send_packet(beats[0:2], -1, 0, 0);
    repeat (2) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    wait (cmd_tready);
    send_packet(beats[3:4], 1, 0, 0);
    config_packet(beats);
    send_packet(beats, 3, CONFIG, 3);

    // reset for one cycle, with a packet straight after
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    wait (cmd_tready);
    model_packet(beats);
    send_packet(beats, 4, MODEL, 4);

    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d outcomes missing", expected.size());
      errors++;
    end
    $display("model %0d, configuration %0d, malformed %0d", seen[MODEL], seen[CONFIG], seen[BAD]);
    if (errors == 0 && seen[BAD] == 11 && seen[MODEL] == 11 && seen[CONFIG] == 11) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
