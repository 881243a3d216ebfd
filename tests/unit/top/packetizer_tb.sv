// Unit testbench for the packetizer and the readout bus: packet order and headers, the cut-off before a swap,
// status counts and merging, reset in mid-packet
module packetizer_tb;
  import xf_pkg::*;

  localparam int WORDS = 1 + LAGS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_station_n;
  logic         rst_core_n;
  logic         rst_port_n;
  logic [31:0]  unused_bc;
  logic         unused_strobe;
  logic         unused_swap;
  logic [11:0]  phase = '0;
  logic         readout_start = 1'b0;
  logic [159:0] readout_chains = '0;
  logic [13:0]  readout_length = '0;
  logic [15:0]  readout_number = '0;
  logic         fetch_cutoff = 1'b0;
  logic         clamp_event = 1'b0;
  logic         malformed_event = 1'b0;
  logic         model_late_event = 1'b0;
  logic [3:0]   model_drop_count = '0;
  logic         config_late_event = 1'b0;
  logic         mark_event = 1'b0;
  logic [511:0] rd_data;
  logic [7:0]   rd_valid;
  logic [63:0]  merged_data;
  logic         merged_valid;
  logic [7:0]   rd_en;
  logic [7:0]   rd_addr;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;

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

  readout_merge u_merge (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .rd_data  (rd_data),
    .rd_valid (rd_valid),
    .data     (merged_data),
    .valid    (merged_valid)
  );

  packetizer dut (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rst_pin_n         (rst_n),
    .rst_port_n        (rst_port_n),
    .rst_station_n     (rst_station_n),
    .scan_en           (1'b0),
    .phase             (phase),
    .readout_start     (readout_start),
    .readout_chains    (readout_chains),
    .readout_length    (readout_length),
    .readout_number    (readout_number),
    .fetch_cutoff      (fetch_cutoff),
    .clamp_event       (clamp_event),
    .malformed_event   (malformed_event),
    .model_late_event  (model_late_event),
    .model_drop_count  (model_drop_count),
    .config_late_event (config_late_event),
    .mark_event        (mark_event),
    .rd_data           (merged_data),
    .rd_valid          (merged_valid),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tready        (res_tready)
  );

  typedef struct {
    logic [15:0]  number;
    logic [13:0]  length;
    logic [159:0] chains;
    int           start;
  } readout_t;

  real      period_ns = 0.941;
  logic     rst_n_q = 1'b1;
  int       high_run = 100;
  int       cycle = 0;
  int       errors = 0;
  int       frame_count = 0;
  int       boundary_every = 1;
  int       next_number = 1;
  logic     running = 1'b0;
  readout_t readouts [$];
  readout_t current;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(period_ns * 300000);
    $error("watchdog");
    $finish;
  end

  // frame counter and boundaries, as the top's phase describes them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_core_n) begin
      phase <= phase + 12'd1;
      if (phase == 12'(FRAME_CYCLES - 1)) begin
        frame_count <= frame_count + 1;
      end
    end else begin
      phase <= '0;
      frame_count <= 0;
    end
  end

  function automatic logic next_is_boundary();
    return running && (frame_count + 1) % boundary_every == 0;
  endfunction

  always @(negedge clk) begin
    fetch_cutoff <= rst_core_n && phase >= 12'd3967 && phase != 12'(FRAME_CYCLES - 1) && next_is_boundary();
    readout_start <= 1'b0;
    if (rst_core_n && phase == 12'(FRAME_CYCLES - 1) && next_is_boundary()) begin
      readout_t r;
      r.number = 16'(next_number++);
      r.length = 14'(boundary_every - 1);
      for (int i = 0; i < 5 * STATIONS; i++) r.chains[4*i +: 4] = 4'($urandom);
      r.start = cycle + 1;
      readouts.push_back(r);
      readout_start <= 1'b1;
      readout_chains <= r.chains;
      readout_length <= r.length;
      readout_number <= r.number;
    end
  end

  // partitions: a fetch waits for the final drain after a swap and for each drain, then
  // returns LAGS words with idle cycles; data name the readout, station and word
  int since_swap [STATIONS];
  logic pending [STATIONS];
  logic [7:0] word_address [STATIONS];
  int left [STATIONS];
  logic [15:0] bank_number [STATIONS];

  for (genvar s = 0; s < STATIONS; s++) begin : g_partition
    logic en_q;
    logic [7:0] addr_q;
    logic [63:0] data_q;
    logic valid_q;

    always @(posedge clk) begin
      en_q <= rd_en[s];
      addr_q <= rd_addr;
      valid_q <= 1'b0;
      data_q <= '0;
      if (!rst_station_n) begin
        pending[s] <= 1'b0;
        since_swap[s] <= 100000;
      end else begin
        since_swap[s] <= since_swap[s] + 1;
        if (readout_start) begin
          since_swap[s] <= -2;
          bank_number[s] <= readout_number;
        end
        if (en_q) begin
          if (pending[s]) begin
            $error("second fetch outstanding");
            errors++;
          end
          pending[s] <= 1'b1;
          word_address[s] <= addr_q;
          left[s] <= LAGS;
        end else if (pending[s] && since_swap[s] >= 200 && !((since_swap[s] % 512) < 200 && since_swap[s] >= 512)
                     && $urandom_range(0, 5) != 0) begin
          valid_q <= 1'b1;
          data_q <= {bank_number[s], 8'(s), word_address[s], 32'h5a5a_0000 | 32'(word_address[s])};
          word_address[s] <= word_address[s] + 8'd1;
          left[s] <= left[s] - 1;
          if (left[s] == 1) pending[s] <= 1'b0;
        end
      end
    end

    assign rd_data[64*s +: 64] = data_q;
    assign rd_valid[s] = valid_q;
  end

  // no fetch in the cut-off window: rd_en leaves its register a cycle after the decision
  logic fetch_cutoff_q = 1'b0;

  always @(posedge clk) begin
    fetch_cutoff_q <= fetch_cutoff;
    if (rst_core_n && rd_en != 0 && fetch_cutoff_q) begin
      $error("fetch started in the cut-off window at phase %0d", phase);
      errors++;
    end
  end

  // expected header of chain c of station s
  function automatic logic [63:0] chain_header(input readout_t r, input int s, input int c);
    logic [19:0] f;
    int start;
    int size;
    f = r.chains[20*s +: 20];
    start = c;
    while (start > 0 && f[4*start+3]) start--;
    size = 1;
    while (start + size < CHAINS && f[4*(start+size)+3]) size++;
    return {1'b1, RES_CHAIN, 3'(s), 3'(c), f[4*start +: 3], 3'(size), 8'((c - start) * LAGS - size * LAGS / 2),
            5'(LAGS), r.length, 5'd0, r.number};
  endfunction

  // the result stream: whole packets, in order, with the counts the bench put in
  typedef struct {
    int clamp;
    int malformed;
    int late;
    int marks;
  } counts_t;

  logic [63:0] packet [$];
  int       chain_index = 0;
  int       chain_packets = 0;
  int       dropped_total = 0;
  int       sent_total = 0;
  int       status_packets = 0;
  int       merged_statuses = 0;
  int       first_header [int];
  int       last_beat [int];
  counts_t  expected_counts [$];
  counts_t  merged;
  logic     tvalid_seen = 1'b0;
  logic     packet_open = 1'b0;
  logic [63:0] held_data;
  logic     awaiting_first_packet = 1'b0;
  int       first_number_after_reset = 0;

  function automatic int saturate(input int value);
    return value > 255 ? 255 : value;
  endfunction

  task automatic check_count(input string name, input logic [7:0] count, input int want, input logic [15:0] number);
    if (count != 8'(saturate(want))) begin
      $error("%s count %0d in the status of readout %0d, expected %0d", name, count, number, saturate(want));
      errors++;
    end
  endtask

  always @(posedge clk) begin
    // a beat once offered stays until taken
    if (high_run > 4 && tvalid_seen && !res_tvalid) begin
      $error("beat withdrawn at cycle %0d", cycle);
      errors++;
    end
    if (high_run > 4 && tvalid_seen && res_tvalid && res_tdata != held_data) begin
      $error("beat changed while offered at cycle %0d", cycle);
      errors++;
    end
    tvalid_seen <= res_tvalid && !res_tready;
    held_data <= res_tdata;
    if (res_tvalid && res_tready) begin
      // after reset, the first packet is the first chain packet of the next readout
      if (awaiting_first_packet && packet.size() == 0) begin
        awaiting_first_packet = 1'b0;
        if (res_tdata[63:54] != {1'b1, RES_CHAIN, 6'd0} || res_tdata[15:0] != 16'(first_number_after_reset)) begin
          $error("first packet after reset starts with %h, expected the first chain header of readout %0d", res_tdata,
                 first_number_after_reset);
          errors++;
        end
      end
      packet.push_back(res_tdata);
      if (res_tlast) begin
        readout_t r;
        r = readouts[0];
        if (packet[0][62:60] == RES_CHAIN) begin
          int s;
          int c;
          s = int'(packet[0][59:57]);
          c = int'(packet[0][56:54]);
          if (!first_header.exists(int'(r.number))) first_header[int'(r.number)] = cycle - r.start;
          if (5 * s + c < chain_index) begin
            $error("packet of station %0d chain %0d out of order", s, c);
            errors++;
          end
          chain_index = 5 * s + c + 1;
          chain_packets++;
          if (packet.size() != WORDS || packet[0] != chain_header(r, s, c)) begin
            $error("chain packet %h of %0d beats, expected header %h", packet[0], packet.size(), chain_header(r, s, c));
            errors++;
          end
          for (int i = 1; i < packet.size(); i++) begin
            if (packet[i] != {r.number, 8'(s), 8'(c * LAGS + i - 1), 32'h5a5a_0000 | 32'(c * LAGS + i - 1)}) begin
              $error("word %0d of station %0d chain %0d is %h", i, s, c, packet[i]);
              errors++;
            end
          end
        end else begin
          // a status packet closes one readout, or several whose status could not be sent
          counts_t want;
          int readouts_closed;
          status_packets++;
          want = '{default: 0};
          readouts_closed = 0;
          while (readouts.size() != 0 && readouts[0].number != packet[0][15:0]) begin
            void'(readouts.pop_front());
            readouts_closed++;
          end
          if (readouts.size() != 0) begin
            last_beat[int'(readouts[0].number)] = cycle - readouts[0].start;
            void'(readouts.pop_front());
            readouts_closed++;
          end
          for (int i = 0; i < readouts_closed && expected_counts.size() != 0; i++) begin
            counts_t part;
            part = expected_counts.pop_front();
            want.clamp += part.clamp;
            want.malformed += part.malformed;
            want.late += part.late;
            want.marks += part.marks;
          end
          if (readouts_closed > 1) merged_statuses++;
          dropped_total += int'(packet[0][47:40]);
          sent_total += chain_packets;
          if (packet.size() != 1 || packet[0][63:56] != {1'b1, RES_STATUS, 4'd0}
              || chain_packets + int'(packet[0][47:40]) != 40 * readouts_closed) begin
            $error("status %h after %0d chain packets, closing %0d readouts", packet[0], chain_packets, readouts_closed);
            errors++;
          end
          check_count("clamp", packet[0][55:48], want.clamp, packet[0][15:0]);
          check_count("malformed", packet[0][39:32], want.malformed, packet[0][15:0]);
          check_count("late", packet[0][31:24], want.late, packet[0][15:0]);
          check_count("mark", packet[0][23:16], want.marks, packet[0][15:0]);
          chain_packets = 0;
          chain_index = 0;
        end
        packet.delete();
      end
    end
  end

  // events between boundaries, counted into the next snapshot
  counts_t injected = '{default: 0};
  logic    random_events = 1'b1;

  always @(posedge clk) begin
    if (rst_core_n) begin
      if (clamp_event) injected.clamp++;
      if (malformed_event) injected.malformed++;
      injected.late += int'(model_late_event) + int'(model_drop_count) + int'(config_late_event);
      if (mark_event) injected.marks++;
      if (readout_start) begin
        expected_counts.push_back(injected);
        injected = '{default: 0};
      end
    end
  end

  always @(negedge clk) begin
    clamp_event <= 1'b0;
    malformed_event <= 1'b0;
    model_late_event <= 1'b0;
    model_drop_count <= '0;
    config_late_event <= 1'b0;
    mark_event <= 1'b0;
    if (rst_core_n && random_events && phase > 12'd100 && phase < 12'd3900) begin
      case ($urandom_range(0, 60))
        0: clamp_event <= 1'b1;
        1: malformed_event <= 1'b1;
        2: model_late_event <= 1'b1;
        3: model_drop_count <= 4'($urandom_range(1, 8));
        4: config_late_event <= 1'b1;
        5: mark_event <= 1'b1;
        default: ;
      endcase
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The reference is cleared only once the reset has reached the packetizer, since
  // the events up to then are cleared with it.
  task automatic clear_after_reset();
    wait (!rst_core_n);
    wait (rst_core_n);
    @(negedge clk);
    packet.delete();
    readouts.delete();
    expected_counts.delete();
    injected = '{default: 0};
    chain_index = 0;
    chain_packets = 0;
    first_number_after_reset = next_number;
    awaiting_first_packet = 1'b1;
  endtask

  task automatic wait_phase(input int frames, input int at_phase);
    int target;
    target = frame_count + frames;
    while (frame_count < target || phase != 12'(at_phase)) @(negedge clk);
  endtask

  initial begin
    wait_cycles(5);
    rst_n <= 1'b1;
    wait_cycles(10);

    // shortest integrations, no back-pressure: every packet, within the readout guarantees
    running = 1'b1;
    boundary_every = 1;
    wait_phase(5, 100);
    foreach (first_header[n]) begin
      if (first_header[n] > 400 || last_beat[n] > 3000) begin
        $error("readout %0d: first header at %0d, last beat at %0d", n, first_header[n], last_beat[n]);
        errors++;
      end
    end
    $display("first header after %0d cycles, status after %0d", first_header[2], last_beat[2]);

    // random back-pressure
    fork
      begin
        repeat (3 * FRAME_CYCLES) begin
          @(negedge clk);
          res_tready <= ($urandom_range(0, 3) != 0);
        end
      end
    join
    res_tready <= 1'b1;
    wait_phase(2, 100);

    // back-pressure longer than an integration: packets dropped whole, statuses merged
    wait_phase(0, 300);
    res_tready <= 1'b0;
    wait_phase(2, 500);
    res_tready <= 1'b1;
    wait_phase(2, 100);

    // back-pressure that ends so that the buffer empties in the first cycle of the cut-off window
    wait_phase(0, 300);
    res_tready <= 1'b0;
    wait_phase(0, 3950);
    res_tready <= 1'b1;
    wait_phase(2, 100);

    // saturation of the counts
    wait_phase(0, 500);
    repeat (300) begin
      @(negedge clk);
      force malformed_event = 1'b1;
    end
    release malformed_event;
    wait_phase(2, 100);

    // drop count and late event in one cycle, in a frame without other events
    random_events = 1'b0;
    wait_phase(0, 2000);
    force model_drop_count = 4'd3;
    force model_late_event = 1'b1;
    @(negedge clk);
    release model_drop_count;
    release model_late_event;
    if (injected.late != 4) begin
      $error("%0d late events injected, expected 4", injected.late);
      errors++;
    end
    wait_phase(1, 50);
    random_events = 1'b1;
    wait_phase(1, 100);

    // longer integrations, then a reset in mid-packet and a clean start after it
    boundary_every = 3;
    wait_phase(4, 100);
    wait (res_tvalid && res_tready && packet.size() == 3);
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    clear_after_reset();
    wait_phase(10, 100);

    // a status packet waiting behind a held chain packet past the cut-off, then a reset
    boundary_every = 1;
    wait_phase(1, 10);
    res_tready <= 1'b0;
    wait_phase(0, 4000);
    rst_n <= 1'b0;
    wait_cycles(8);
    rst_n <= 1'b1;
    res_tready <= 1'b1;
    clear_after_reset();
    wait_phase(1, 1000);
    if (awaiting_first_packet) begin
      $error("no packet after reset");
      errors++;
    end

    $display("chain packets %0d, dropped %0d, status packets %0d, merged %0d", sent_total, dropped_total,
             status_packets, merged_statuses);
    if (errors == 0 && dropped_total >= 40 && status_packets >= 12 && merged_statuses >= 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // res_tvalid low from the second cycle of reset until R+4

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    high_run = rst_n ? high_run + 1 : 0;
    if (((!rst_n && !rst_n_q) || (rst_n && high_run <= 4)) && res_tvalid) begin
      $error("res_tvalid high in reset at cycle %0d", cycle);
      errors++;
    end
  end
endmodule
