// Station lanes and frame marks at the west edge, and the frame counter.
// Samples pass three registers on their way to the partitions, and the frame
// strobe leaves its source register two cycles after the mark's port cycle,
// so both meet at the partitions' input registers after the hub stage. The
// counter runs freely once the first mark has aligned it; an off-schedule
// mark is counted, and moves the counter only when realignment is allowed.
module lane_ingress
  import xf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_frame,
  input  logic        realign_allowed,
  output logic [15:0] smp_data,
  output logic        strobe,
  output logic        frame_start_next,
  output logic        realign,
  output logic        aligned,
  output logic [11:0] phase,
  output logic [31:0] frame,
  output logic [31:0] frame_next,
  output logic        mark_error
);

  logic        open_q;
  logic [15:0] lane_q;
  logic [15:0] lane_delay_q;
  logic        mark_q;
  logic        last_phase_q;

  // port registers; marks count from the cycle cmd_tready first rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= lane_data;
    mark_q <= lane_frame & open_q & rst_n;
  end

  // lane delay and the per-station spine registers
  always_ff @(posedge clk) begin
    lane_delay_q <= lane_q;
    smp_data <= lane_delay_q;
  end

  // frame counter; the last phase is decoded a cycle ahead
  always_comb begin
    if (aligned) begin
      frame_start_next = last_phase_q | (mark_q & realign_allowed);
      realign = mark_q & ~last_phase_q & realign_allowed;
    end else begin
      frame_start_next = mark_q;
      realign = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      phase <= '0;
      frame <= '1;
      frame_next <= '0;
      last_phase_q <= 1'b0;
      strobe <= 1'b0;
      mark_error <= 1'b0;
    end else begin
      if (frame_start_next) begin
        aligned <= 1'b1;
        phase <= '0;
        frame <= frame_next;
        frame_next[15:0] <= frame_next[15:0] + 16'd1;
        frame_next[31:16] <= frame_next[31:16] + 16'(&frame_next[15:0]);
      end else if (aligned) begin
        phase <= phase + 12'd1;
      end
      last_phase_q <= aligned & ~frame_start_next & (phase == 12'(FRAME_CYCLES - 2));
      strobe <= frame_start_next;
      mark_error <= aligned & (mark_q ^ last_phase_q);
    end
  end

endmodule
