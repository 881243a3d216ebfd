// Result packets. After each integration the packetizer fetches each chain's
// LAGS words, station 0 to 7 and chain 0 to 4, into a shift register that
// holds exactly one packet: the header goes in when the fetch is issued and
// the words follow it, so the header reaches the output end with the last
// word. The packet is shifted out on res_* before the next fetch starts, and
// the event counts for the status packet that closes a readout are kept here.
module packetizer
  import xf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         rst_port_n,
  input  logic         rst_station_n,
  input  logic         scan_en,
  input  logic [11:0]  phase,
  input  logic         readout_start,
  input  logic [159:0] readout_chains,
  input  logic [13:0]  readout_length,
  input  logic [15:0]  readout_number,
  input  logic         fetch_cutoff,
  input  logic         clamp_event,
  input  logic         malformed_event,
  input  logic         model_late_event,
  input  logic [3:0]   model_drop_count,
  input  logic         config_late_event,
  input  logic         mark_event,
  input  logic [63:0]  rd_data,
  input  logic         rd_valid,
  output logic [7:0]   rd_en,
  output logic [7:0]   rd_addr,
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready
);

  localparam int WORDS = 1 + LAGS;
  localparam int PACKETS = STATIONS * CHAINS;
  localparam logic [11:0] FETCH_PHASE = 12'd32;

  typedef struct packed {
    logic [7:0] clamp;
    logic [7:0] malformed;
    logic [7:0] late;
    logic [7:0] marks;
  } counts_t;

  // readout progress
  logic        active_q;
  logic        hold_q;
  logic [2:0]  station_q;
  logic [2:0]  chain_q;
  logic [5:0]  left_q;
  logic        fetch_q;
  logic [4:0]  words_q;
  logic [7:0]  dropped_q;

  // packet buffer, word WORDS-1 at the output
  logic [63:0] buffer [WORDS];
  logic [4:0]  beats_q;
  logic        valid_q;
  logic        last_q;

  // counts
  counts_t     live_q;
  counts_t     snap_q;
  logic        snap_valid_q;
  logic [15:0] snap_number_q;
  counts_t     stat_q;
  logic [7:0]  stat_overrun_q;
  logic [15:0] stat_number_q;
  logic        stat_valid_q;

  logic        open_q;
  logic        beat_taken;
  logic        issue;
  logic        word_in;
  logic        build_status;
  logic        readout_end;
  logic        cut;
  logic        shift;
  logic        buffer_clk;
  logic [19:0] station_chains_q;
  logic [2:0]  group_source;
  logic [2:0]  group_size;
  logic [2:0]  group_offset;
  logic [2:0]  group_source_q;
  logic [2:0]  group_size_q;
  logic [2:0]  group_offset_q;
  logic [7:0]  first_lag;
  logic [63:0] header;
  logic [63:0] header_q;
  logic [63:0] status;
  counts_t     events;

  function automatic logic [7:0] saturate(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[8] ? 8'hff : total[7:0];
  endfunction

  function automatic counts_t add_counts(input counts_t a, input counts_t b);
    add_counts.clamp = saturate(a.clamp, b.clamp);
    add_counts.malformed = saturate(a.malformed, b.malformed);
    add_counts.late = saturate(a.late, b.late);
    add_counts.marks = saturate(a.marks, b.marks);
  endfunction

  // handshakes; res_tvalid is low from the second cycle of a reset, however
  // short, until the packetizer's own reset has cleared valid_q
  always_ff @(posedge clk) begin
    open_q <= rst_port_n & rst_station_n;
  end

  assign res_tvalid = valid_q & open_q & rst_port_n;
  assign res_tlast = last_q;
  assign res_tdata = buffer[WORDS-1];
  assign beat_taken = res_tvalid & res_tready;

  assign issue = active_q & ~hold_q & ~fetch_q & (beats_q == 5'd0) & ~stat_valid_q & ~fetch_cutoff;
  assign word_in = fetch_q & rd_valid;
  assign build_status = stat_valid_q & ~fetch_q & (beats_q == 5'd0);
  assign readout_end = snap_valid_q & ~active_q & ~fetch_q;
  assign cut = active_q & fetch_cutoff;

  // Chain header from the readout copy of the configuration. The station's
  // chains, its group and the header are registered a cycle each, which is
  // safe because the station and chain move only at an issue.
  always_ff @(posedge clk) begin
    station_chains_q <= readout_chains[20*station_q +: 20];
    group_source_q <= group_source;
    group_size_q <= group_size;
    group_offset_q <= group_offset;
    header_q <= header;
  end

  always_comb begin
    logic [4:0] joined;
    int start;
    int size;
    for (int k = 0; k < CHAINS; k++) begin
      joined[k] = (k != 0) & station_chains_q[4*k+3];
    end
    start = 0;
    for (int k = 1; k < CHAINS; k++) begin
      if (k <= int'(chain_q) && !joined[k]) begin
        start = k;
      end
    end
    size = 1;
    for (int k = 1; k < CHAINS; k++) begin
      if (k > start && k == start + size && joined[k]) begin
        size = size + 1;
      end
    end
    group_source = station_chains_q[4*start +: 3];
    group_size = 3'(size);
    group_offset = 3'(int'(chain_q) - start);
  end

  assign first_lag = 8'(int'(group_offset_q) * LAGS - int'(group_size_q) * (LAGS / 2));

  assign header = {1'b1, RES_CHAIN, station_q, chain_q, group_source_q, group_size_q, first_lag,
                   5'(LAGS), readout_length, 5'd0, readout_number};

  assign status = {1'b1, RES_STATUS, 4'd0, stat_q.clamp, stat_overrun_q, stat_q.malformed,
                   stat_q.late, stat_q.marks, stat_number_q};

  // readout sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      hold_q <= 1'b0;
      station_q <= '0;
      chain_q <= '0;
      left_q <= '0;
      fetch_q <= 1'b0;
      words_q <= '0;
      dropped_q <= '0;
      rd_en <= '0;
    end else begin
      rd_en <= '0;
      if (readout_start) begin
        active_q <= 1'b1;
        hold_q <= 1'b1;
        station_q <= '0;
        chain_q <= '0;
        left_q <= 6'(PACKETS);
        dropped_q <= '0;
      end else if (cut) begin
        active_q <= 1'b0;
        left_q <= '0;
        dropped_q <= 8'(left_q);
      end else if (issue) begin
        rd_en[station_q] <= 1'b1;
        left_q <= left_q - 6'd1;
        if (left_q == 6'd1) begin
          active_q <= 1'b0;
        end
        if (chain_q == 3'(CHAINS - 1)) begin
          chain_q <= '0;
          station_q <= station_q + 3'd1;
        end else begin
          chain_q <= chain_q + 3'd1;
        end
      end
      if (hold_q && phase == FETCH_PHASE) begin
        hold_q <= 1'b0;
      end
      if (issue) begin
        fetch_q <= 1'b1;
        words_q <= 5'(LAGS);
      end else if (word_in) begin
        words_q <= words_q - 5'd1;
        if (words_q == 5'd1) begin
          fetch_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= 8'(int'(chain_q) * LAGS);
    end
  end

  // output handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      if (word_in && words_q == 5'd1) begin
        beats_q <= 5'(WORDS);
        valid_q <= 1'b1;
        last_q <= 1'b0;
      end else if (build_status) begin
        beats_q <= 5'd1;
        valid_q <= 1'b1;
        last_q <= 1'b1;
      end else if (beat_taken) begin
        beats_q <= beats_q - 5'd1;
        last_q <= (beats_q == 5'd2);
        if (beats_q == 5'd1) begin
          valid_q <= 1'b0;
        end
      end
    end
  end

  // packet buffer
  assign shift = issue | word_in | beat_taken;

  clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (shift | build_status),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer[0] <= issue ? header_q : rd_data;
    for (int i = 1; i < WORDS - 1; i++) begin
      buffer[i] <= buffer[i-1];
    end
    buffer[WORDS-1] <= build_status ? status : buffer[WORDS-2];
  end

  // event counts, snapshot at each integration's last boundary
  assign events.clamp = 8'(clamp_event);
  assign events.malformed = 8'(malformed_event);
  assign events.late = 8'(model_drop_count) + 8'(model_late_event) + 8'(config_late_event);
  assign events.marks = 8'(mark_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      snap_valid_q <= 1'b0;
      stat_valid_q <= 1'b0;
    end else begin
      if (readout_start) begin
        live_q <= events;
        snap_valid_q <= 1'b1;
      end else begin
        live_q <= add_counts(live_q, events);
        if (readout_end) begin
          snap_valid_q <= 1'b0;
        end
      end
      if (readout_end) begin
        stat_valid_q <= 1'b1;
      end else if (build_status) begin
        stat_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      snap_q <= live_q;
      snap_number_q <= readout_number;
    end
  end

  // A readout that ends before the previous status packet could be built
  // folds its counts into that one.
  always_ff @(posedge clk) begin
    if (readout_end) begin
      stat_number_q <= snap_number_q;
      if (stat_valid_q && !build_status) begin
        stat_q <= add_counts(stat_q, snap_q);
        stat_overrun_q <= saturate(stat_overrun_q, dropped_q);
      end else begin
        stat_q <= snap_q;
        stat_overrun_q <= dropped_q;
      end
    end
  end

  // A readout starts only when the previous one has stopped fetching. The
  // reset pin keeps the check quiet until the reset pipeline has acted, since
  // the gate simulation starts from random state.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1) readout_start |-> !active_q && !fetch_q && !snap_valid_q);

endmodule
