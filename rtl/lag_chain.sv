// One lag chain: LAGS taps of a source stream multiplied against the delayed own
// stream. The first chain of a group loads its source from the broadcast and a
// concatenated chain takes the previous chain's last tap. A valid bit travels
// with each sample and is cleared at an integration boundary, so only samples of
// the running integration add products. The pre-accumulators restart at every
// dump point and are copied into dump registers on a clock that only ticks there.
module lag_chain
  import xf_pkg::*;
#(
  parameter int TAP_BITS = (LAGS > 1) ? $clog2(LAGS) : 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  run_enable,
  input  logic                  dump_enable,
  input  logic [4*STATIONS-1:0] streams,
  input  logic [2:0]            source,
  input  logic                  concat,
  input  logic [3:0]            previous_tap,
  input  logic                  previous_valid,
  input  logic                  boundary_next,
  input  logic                  restart_next,
  input  logic [3:0]            own_tap,
  input  logic [TAP_BITS-1:0]   drain_tap,
  output logic [3:0]            last_tap,
  output logic                  last_valid,
  output logic [27:0]           drain_pair
);

  logic run_clk;
  logic dump_clk;

  logic [3:0]         taps [LAGS];
  logic [3:0]         sample [LAGS];
  logic [LAGS-1:0]    valid;
  logic [3:0]         own;
  logic               restart;
  logic signed [13:0] accum_re [LAGS];
  logic signed [13:0] accum_im [LAGS];
  logic [13:0]        dump_re_n [LAGS];
  logic [13:0]        dump_im_n [LAGS];
  logic signed [4:0]  half_re [LAGS];
  logic signed [4:0]  half_im [LAGS];

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (run_enable),
    .scan_en (scan_en),
    .gclk    (run_clk)
  );

  clock_gate u_dump_gate (
    .clk     (clk),
    .en      (dump_enable),
    .scan_en (scan_en),
    .gclk    (dump_clk)
  );

  // sample code to level
  function automatic logic signed [5:0] level(input logic [1:0] code);
    logic signed [5:0] magnitude;
    magnitude = code[0] ? 6'sd3 : 6'sd1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // Odd taps hold the complement of their sample. The kit's flops only have
  // an inverted output, so the shift needs no inverters this way.
  always_ff @(posedge run_clk) begin
    if (concat) begin
      taps[0] <= previous_tap;
      valid[0] <= previous_valid && !boundary_next;
    end else begin
      taps[0] <= streams[4*source+:4];
      valid[0] <= 1'b1;
    end
    for (int i = 1; i < LAGS; i++) begin
      taps[i] <= ~taps[i-1];
      valid[i] <= valid[i-1] && !boundary_next;
    end
    own <= own_tap;
    restart <= restart_next;
  end

  always_comb begin
    for (int i = 0; i < LAGS; i++) begin
      sample[i] = (i % 2 == 1) ? ~taps[i] : taps[i];
    end
  end

  assign last_tap = sample[LAGS-1];
  assign last_valid = valid[LAGS-1];

  // Products own x conj(tap). Both terms of each part are odd, so every part
  // is even and we accumulate half of it, 14 bits for a 15-bit sum.
  always_comb begin
    for (int i = 0; i < LAGS; i++) begin
      logic signed [5:0] re;
      logic signed [5:0] im;
      re = level(own[1:0]) * level(sample[i][1:0]) + level(own[3:2]) * level(sample[i][3:2]);
      im = level(own[3:2]) * level(sample[i][1:0]) - level(own[1:0]) * level(sample[i][3:2]);
      half_re[i] = re[5:1];
      half_im[i] = im[5:1];
    end
  end

  // pre-accumulators
  always_ff @(posedge run_clk) begin
    for (int i = 0; i < LAGS; i++) begin
      accum_re[i] <= (restart ? 14'sd0 : accum_re[i]) + (valid[i] ? 14'(half_re[i]) : 14'sd0);
      accum_im[i] <= (restart ? 14'sd0 : accum_im[i]) + (valid[i] ? 14'(half_im[i]) : 14'sd0);
    end
  end

  // Dump registers hold the complement, which is the accumulator flop's own
  // output, again to save an inverter per bit.
  always_ff @(posedge dump_clk) begin
    for (int i = 0; i < LAGS; i++) begin
      dump_re_n[i] <= ~accum_re[i];
      dump_im_n[i] <= ~accum_im[i];
    end
  end

  // drain read, half sums
  always_comb begin
    drain_pair = ~{dump_im_n[0], dump_re_n[0]};
    for (int i = 1; i < LAGS; i++) begin
      if (drain_tap == TAP_BITS'(i)) begin
        drain_pair = ~{dump_im_n[i], dump_re_n[i]};
      end
    end
  end

endmodule
