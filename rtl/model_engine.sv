// Delay and phase model of the eight stations. Each station has one pending
// model packet and a model state, and at phase 64 of every frame the packets
// due for the next frame are copied into the state in a single cycle. The
// state then turns once around a 16-entry ring, a delay and a phase entry per
// station, past one shared adder that steps every entry not just loaded. Each
// entry is written to its partition as it passes, so the next frame's DELAY,
// PHASE and RATE are all on the register bus by phase 128.
module model_engine
  import xf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,
  input  logic [11:0] phase,
  input  logic [31:0] frame,
  input  logic [31:0] frame_next,
  input  logic        aligned,
  input  logic        frame_start_next,
  input  logic        realign,
  input  logic        model_valid,
  input  logic [2:0]  model_station,
  input  logic [31:0] model_target,
  input  logic [31:0] model_delay,
  input  logic [31:0] model_delay_rate,
  input  logic [31:0] model_phase,
  input  logic [31:0] model_phase_rate,
  input  logic        cfg_wen,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        reg_wen,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [7:0]  loaded,
  output logic        late_event,
  output logic [3:0]  drop_count,
  output logic        clamp_event
);

  localparam logic [11:0] READ_PHASE = 12'd64;
  localparam logic [31:0] DELAY_RESET = {13'(DELAY_MIN), 19'd0};

  // pending packets
  logic [7:0]  pend_valid;
  logic [31:0] pend_target [STATIONS];
  logic [31:0] pend_delay [STATIONS];
  logic [31:0] pend_drate [STATIONS];
  logic [31:0] pend_phase [STATIONS];
  logic [31:0] pend_prate [STATIONS];

  // model ring: entry 2s holds station s's delay and delay rate, 2s+1 its phase and phase rate
  logic [31:0] ring_value [2*STATIONS];
  logic [31:0] ring_rate [2*STATIONS];

  logic        run_q;
  logic [5:0]  step_q;
  logic [7:0]  take_q;
  logic        ring_ready_q;
  logic        read_done_q;
  logic        at_read_q;
  logic [7:0]  drop_mask_q;

  logic [31:0] distance;
  logic        accept;
  logic        late_head;
  logic [7:0]  due;
  logic        take_now;
  logic        drop_now;
  logic [3:0]  drops;
  logic [7:0]  pend_clk;
  logic [7:0]  ring_clk;
  logic        rotate;
  logic [3:0]  entry;
  logic [1:0]  sub;
  logic [31:0] increment;
  logic [16:0] sum_low_q;
  logic [15:0] sum_high_q;
  logic [31:0] tail_value;
  logic [31:0] tail_rate;
  logic [12:0] delay_integer;
  logic [12:0] delay_clamped;
  logic        delay_out_of_range;
  logic        eng_wen;
  logic [4:0]  eng_index;
  logic [31:0] eng_wdata;

  // deadline: the target must lie at least two frames after the frame of the last beat
  assign distance = model_target - frame;
  assign accept = model_valid & ~distance[31] & (distance >= 32'd2);
  assign late_head = model_valid & ~accept;

  // packets due for the next frame
  assign take_now = at_read_q;

  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      due[s] = pend_valid[s] & (pend_target[s] == frame_next);
    end
  end

  // A frame that started before its read leaves its due packets behind; they are late.
  assign drop_now = frame_start_next & ~read_done_q & ~take_now;

  always_comb begin
    drops = '0;
    for (int s = 0; s < STATIONS; s++) begin
      drops = drops + 4'(drop_mask_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= '0;
      read_done_q <= 1'b0;
      at_read_q <= 1'b0;
      drop_mask_q <= '0;
      late_event <= 1'b0;
      drop_count <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (accept && model_station == 3'(s)) begin
          pend_valid[s] <= 1'b1;
        end else if ((take_now || drop_now) && due[s]) begin
          pend_valid[s] <= 1'b0;
        end
      end
      if (frame_start_next) begin
        read_done_q <= 1'b0;
      end else if (take_now) begin
        read_done_q <= 1'b1;
      end
      at_read_q <= aligned & ~frame_start_next & (phase == READ_PHASE - 12'd1);
      drop_mask_q <= drop_now ? due : 8'd0;
      late_event <= late_head;
      drop_count <= drops;
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_pending
    logic [31:0] target;
    logic [31:0] delay;
    logic [31:0] delay_rate;
    logic [31:0] phase_start;
    logic [31:0] phase_rate;

    clock_gate u_pend_gate (
      .clk     (clk),
      .en      (accept && model_station == 3'(s)),
      .scan_en (scan_en),
      .gclk    (pend_clk[s])
    );

    always_ff @(posedge pend_clk[s]) begin
      target <= model_target;
      delay <= model_delay;
      delay_rate <= model_delay_rate;
      phase_start <= model_phase;
      phase_rate <= model_phase_rate;
    end

    assign pend_target[s] = target;
    assign pend_delay[s] = delay;
    assign pend_drate[s] = delay_rate;
    assign pend_phase[s] = phase_start;
    assign pend_prate[s] = phase_rate;
  end

  // loaded flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      for (int s = 0; s < STATIONS; s++) begin
        if (realign) begin
          loaded[s] <= 1'b0;
        end else if (take_now && due[s]) begin
          loaded[s] <= 1'b1;
        end
      end
    end
  end

  // step sequence: one ring entry every four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      step_q <= '0;
      take_q <= '0;
      ring_ready_q <= 1'b0;
    end else begin
      if (take_now) begin
        run_q <= 1'b1;
        step_q <= '0;
        take_q <= due;
      end else if (run_q) begin
        step_q <= step_q + 6'd1;
        if (step_q == 6'd63) begin
          run_q <= 1'b0;
          ring_ready_q <= 1'b1;
        end
      end
    end
  end

  assign sub = step_q[1:0];
  assign entry = step_q[5:2];
  assign rotate = run_q & (sub == 2'd2);

  // Shared adder at the ring's head, in two halves of a cycle each: the head
  // holds still from the cycle after one rotation to the next. Until the
  // first pass ends the ring holds no state.
  assign increment = entry[0] ? {ring_rate[0][31-12:0], 12'd0} : ring_rate[0];

  always_ff @(posedge clk) begin
    sum_low_q <= {1'b0, ring_value[0][15:0]} + {1'b0, increment[15:0]};
    sum_high_q <= ring_value[0][31:16] + increment[31:16] + 16'(sum_low_q[16]);
  end

  always_comb begin
    if (take_q[entry[3:1]]) begin
      tail_value = ring_value[0];
      tail_rate = ring_rate[0];
    end else if (!ring_ready_q) begin
      tail_value = entry[0] ? 32'd0 : DELAY_RESET;
      tail_rate = '0;
    end else begin
      tail_value = {sum_high_q, sum_low_q[15:0]};
      tail_rate = ring_rate[0];
    end
  end

  for (genvar s = 0; s < STATIONS; s++) begin : g_ring
    logic [31:0] delay;
    logic [31:0] delay_rate;
    logic [31:0] phase_value;
    logic [31:0] phase_rate;
    logic [31:0] shift_value;
    logic [31:0] shift_rate;

    clock_gate u_ring_gate (
      .clk     (clk),
      .en      (rotate | (take_now & due[s])),
      .scan_en (scan_en),
      .gclk    (ring_clk[s])
    );

    if (s == STATIONS - 1) begin : g_tail
      assign shift_value = tail_value;
      assign shift_rate = tail_rate;
    end else begin : g_link
      assign shift_value = ring_value[2*s+2];
      assign shift_rate = ring_rate[2*s+2];
    end

    always_ff @(posedge ring_clk[s]) begin
      if (take_now) begin
        delay <= pend_delay[s];
        delay_rate <= pend_drate[s];
        phase_value <= pend_phase[s];
        phase_rate <= pend_prate[s];
      end else begin
        delay <= phase_value;
        delay_rate <= phase_rate;
        phase_value <= shift_value;
        phase_rate <= shift_rate;
      end
    end

    assign ring_value[2*s] = delay;
    assign ring_rate[2*s] = delay_rate;
    assign ring_value[2*s+1] = phase_value;
    assign ring_rate[2*s+1] = phase_rate;
  end

  // register writes: RATE from the head before its rotation, DELAY or PHASE from the tail after it
  assign delay_integer = ring_value[2*STATIONS-1][31:19];
  assign delay_out_of_range = (delay_integer < 13'(DELAY_MIN)) | (delay_integer > 13'(DELAY_MAX));

  always_comb begin
    if (delay_integer < 13'(DELAY_MIN)) begin
      delay_clamped = 13'(DELAY_MIN);
    end else if (delay_integer > 13'(DELAY_MAX)) begin
      delay_clamped = 13'(DELAY_MAX);
    end else begin
      delay_clamped = delay_integer;
    end
  end

  assign eng_wen = run_q & ((sub == 2'd3) | ((sub == 2'd1) & entry[0]));

  always_comb begin
    if (sub == 2'd1) begin
      eng_index = REG_RATE;
      eng_wdata = tail_rate;
    end else if (entry[0]) begin
      eng_index = REG_PHASE;
      eng_wdata = ring_value[2*STATIONS-1];
    end else begin
      eng_index = REG_DELAY;
      eng_wdata = {16'd0, ring_value[2*STATIONS-1][18:16], delay_clamped};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= run_q & (sub == 2'd3) & ~entry[0] & delay_out_of_range;
    end
  end

  // register bus spine registers, shared with the configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_wen <= 1'b0;
    end else begin
      reg_wen <= eng_wen | cfg_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_wen) begin
      reg_addr <= {entry[3:1], eng_index};
      reg_wdata <= eng_wdata;
    end else begin
      reg_addr <= cfg_addr;
      reg_wdata <= cfg_wdata;
    end
  end

  // the read never lands inside a pass of the ring
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_pin_n !== 1'b1) !(take_now && run_q));

endmodule
