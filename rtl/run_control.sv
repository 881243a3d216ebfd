// Integration control: the pending configuration, the start decision and the
// boundaries. A configuration packet waits in the pending slot until phase
// 1,088 of the frame before a possible boundary, when it is taken into the
// next slot and written to the partitions' CHAIN_CFG shadows. At the boundary
// the next slot becomes the current one and the ending integration's copy
// goes to the readout slot. Frame-start updates are made a cycle early, on
// frame_start_next, so the state describes the same port cycle as the counter.
module run_control
  import xf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  phase,
  input  logic         aligned,
  input  logic         frame_start_next,
  input  logic         config_valid,
  input  logic         config_run,
  input  logic [13:0]  config_length,
  input  logic [15:0]  config_number,
  input  logic [159:0] config_chains,
  input  logic [7:0]   loaded,
  output logic         realign_allowed,
  output logic         swap,
  output logic         cfg_wen,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic         late_event,
  output logic         fetch_cutoff,
  output logic         readout_start,
  output logic [159:0] readout_chains,
  output logic [13:0]  readout_length,
  output logic [15:0]  readout_number
);

  localparam logic [11:0] CONFIG_PHASE = 12'd1088;
  localparam logic [11:0] DECIDE_PHASE = 12'd3968;

  // pending slot
  logic         pend_valid_q;
  logic         pend_aged_q;
  logic         pend_run;
  logic [13:0]  pend_length;
  logic [15:0]  pend_number;
  logic [159:0] pend_chains;

  // next slot, written to the shadows
  logic         next_run;
  logic [13:0]  next_length;
  logic [159:0] next_chains;

  // current integration
  logic [13:0]  cur_length;
  logic [159:0] cur_chains;

  logic         running_q;
  logic         decided_q;
  logic [15:0]  number_q;
  logic [15:0]  number_next_q;
  logic [13:0]  frames_left_q;
  logic         last_frame_q;
  logic         writing_q;
  logic [2:0]   write_station_q;
  logic [12:0]  warm_count_q;
  logic         warm_q;
  logic         at_config_q;
  logic         at_decide_q;
  logic         in_tail_q;

  logic         decide_now;
  logic         active;
  logic         all_loaded_q;
  logic [15:0]  distance;
  logic         late;
  logic         accept;
  logic         pend_for_next;
  logic         take_next;
  logic         swap_pending;
  logic         boundary;
  logic         boundary_end;
  logic         pend_clk;
  logic         next_clk;
  logic         cur_clk;
  logic         readout_clk;

  // warm_q is high from R+8,194 on, so a decision at phase 3,968, which is
  // seen here two cycles after the port, has S(F) - R >= 8,320
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_count_q <= '0;
      warm_q <= 1'b0;
    end else if (!warm_q) begin
      warm_count_q <= warm_count_q + 13'd1;
      warm_q <= (warm_count_q == 13'h1ffe);
    end
  end

  // schedule points, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_config_q <= 1'b0;
      at_decide_q <= 1'b0;
      in_tail_q <= 1'b0;
    end else begin
      at_config_q <= aligned & ~frame_start_next & (phase == CONFIG_PHASE - 12'd1);
      at_decide_q <= aligned & ~frame_start_next & (phase == DECIDE_PHASE - 12'd1);
      in_tail_q <= aligned & ~frame_start_next & (phase >= DECIDE_PHASE - 12'd1);
    end
  end

  // start decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_loaded_q <= 1'b0;
    end else begin
      all_loaded_q <= &loaded;
    end
  end

  assign decide_now = at_decide_q & ~running_q & ~decided_q
                    & pend_valid_q & pend_run & pend_aged_q & warm_q & all_loaded_q;

  assign realign_allowed = ~running_q & ~decided_q & ~decide_now;

  // deadlines against the integration that runs or has been decided; a packet
  // in the cycle of the decision still counts as one for a stopped core
  assign active = running_q | decided_q;
  assign distance = config_number - number_q;
  assign late = active & ((distance == 16'd0) | distance[15] | ((distance == 16'd1) & running_q & last_frame_q));
  assign accept = config_valid & ~late;

  // The pending slot is read for the next boundary at phase 1,088. While
  // stopped it is copied every frame and kept, since any frame may turn out
  // to be the one before the start.
  assign pend_for_next = pend_valid_q & (pend_number == number_next_q);
  assign take_next = at_config_q & (running_q ? last_frame_q : (~decided_q & pend_valid_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_aged_q <= 1'b0;
      late_event <= 1'b0;
    end else begin
      if (accept) begin
        pend_valid_q <= 1'b1;
      end else if (decide_now || (take_next && running_q && pend_for_next)) begin
        pend_valid_q <= 1'b0;
      end
      if (accept) begin
        pend_aged_q <= frame_start_next;
      end else if (frame_start_next) begin
        pend_aged_q <= 1'b1;
      end
      late_event <= config_valid & late;
    end
  end

  clock_gate u_pend_gate (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_run <= config_run;
    pend_length <= config_length;
    pend_number <= config_number;
    pend_chains <= config_chains;
  end

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (take_next),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (running_q && !pend_for_next) begin
      next_run <= 1'b1;
      next_length <= cur_length;
      next_chains <= cur_chains;
    end else begin
      next_run <= pend_run;
      next_length <= pend_length;
      next_chains <= pend_chains;
    end
  end

  // CHAIN_CFG writes, one station a cycle from phase 1,089
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
      write_station_q <= '0;
    end else begin
      if (take_next) begin
        writing_q <= 1'b1;
        write_station_q <= '0;
      end else if (writing_q) begin
        write_station_q <= write_station_q + 3'd1;
        if (write_station_q == 3'(STATIONS - 1)) begin
          writing_q <= 1'b0;
        end
      end
    end
  end

  assign cfg_wen = writing_q;
  assign cfg_addr = {write_station_q, REG_CHAIN_CFG};
  assign cfg_wdata = {11'd0, next_run, next_chains[20*write_station_q +: 20]};

  // boundaries
  assign swap_pending = decided_q | (running_q & last_frame_q);
  assign boundary = frame_start_next & swap_pending;
  assign boundary_end = boundary & ~decided_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      decided_q <= 1'b0;
      number_q <= '0;
      number_next_q <= 16'd1;
      frames_left_q <= '0;
      last_frame_q <= 1'b0;
      swap <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      if (decide_now) begin
        decided_q <= 1'b1;
        number_q <= pend_number;
        number_next_q <= pend_number + 16'd1;
      end
      if (boundary) begin
        if (decided_q) begin
          running_q <= 1'b1;
          decided_q <= 1'b0;
          frames_left_q <= next_length;
          last_frame_q <= (next_length == 14'd0);
        end else if (next_run) begin
          number_q <= number_next_q;
          number_next_q <= number_next_q + 16'd1;
          frames_left_q <= next_length;
          last_frame_q <= (next_length == 14'd0);
        end else begin
          running_q <= 1'b0;
        end
      end else if (frame_start_next && running_q) begin
        frames_left_q <= frames_left_q - 14'd1;
        last_frame_q <= (frames_left_q == 14'd1);
      end
      swap <= boundary;
      readout_start <= boundary_end;
    end
  end

  clock_gate u_cur_gate (
    .clk     (clk),
    .en      (boundary & (decided_q | next_run)),
    .scan_en (scan_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_length <= next_length;
    cur_chains <= next_chains;
  end

  // the ending integration's configuration, for its readout headers
  clock_gate u_readout_gate (
    .clk     (clk),
    .en      (boundary_end),
    .scan_en (scan_en),
    .gclk    (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout_chains <= cur_chains;
    readout_length <= cur_length;
    readout_number <= number_q;
  end

  // no fetch starts in the 128 cycles before a swap
  assign fetch_cutoff = in_tail_q & (swap_pending | decide_now);

endmodule
