// Property harness for a core whose delay line swap pipeline or interpolator swap
// flag has lost its reset. From any state, the core runs for a few cycles, then
// rst_n is held low for RESET_CYCLES. In the first cycle that each partition is
// out of reset, the unreset register must hold 0, as the reset would have left it.
// filled in by tests/formal/formal_clock.v
module formal_clock (
  output logic clk
);
endmodule

module lost_resets
  import xf_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter int REGISTER = 0
) (
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_frame,
  input  logic [63:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  input  logic        res_tready,
  input  logic [35:0] scan_in
);

  localparam int RESET_START = 4;

  // Latches and gated clocks are modelled, so clk is a signal that changes in
  // every step of the solver, two steps a cycle.
  logic clk;
  formal_clock u_clock (.clk(clk));

  xf_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (),
    .res_tdata  (),
    .res_tvalid (),
    .res_tlast  (),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  int unsigned cycle = 0;
  always_ff @(posedge clk) begin
    if (cycle < 1000) cycle <= cycle + 1;
  end

  // one reset of RESET_CYCLES, after a few running cycles from any state
  always_comb begin
    assume (rst_n == !(cycle >= RESET_START && cycle < RESET_START + RESET_CYCLES));
  end

  // the register under test in each partition, and its partition reset
  logic [7:0] partition_reset;
  logic [7:0] held;
  assign partition_reset = {!u_core.u_station7.rst_q, !u_core.u_station6.rst_q, !u_core.u_station5.rst_q,
                            !u_core.u_station4.rst_q, !u_core.u_station3.rst_q, !u_core.u_station2.rst_q,
                            !u_core.u_station1.rst_q, !u_core.u_station0.rst_q};
  if (REGISTER == 0) begin : g_swap_pipe
    assign held = {|u_core.u_station7.u_delay_line.swap_pipe, |u_core.u_station6.u_delay_line.swap_pipe,
                   |u_core.u_station5.u_delay_line.swap_pipe, |u_core.u_station4.u_delay_line.swap_pipe,
                   |u_core.u_station3.u_delay_line.swap_pipe, |u_core.u_station2.u_delay_line.swap_pipe,
                   |u_core.u_station1.u_delay_line.swap_pipe, |u_core.u_station0.u_delay_line.swap_pipe};
  end else begin : g_z_swap
    assign held = {u_core.u_station7.u_frac_interp.z_swap, u_core.u_station6.u_frac_interp.z_swap,
                   u_core.u_station5.u_frac_interp.z_swap, u_core.u_station4.u_frac_interp.z_swap,
                   u_core.u_station3.u_frac_interp.z_swap, u_core.u_station2.u_frac_interp.z_swap,
                   u_core.u_station1.u_frac_interp.z_swap, u_core.u_station0.u_frac_interp.z_swap};
  end

  logic [7:0] reset_before = '0;
  logic [7:0] released = '0;
  always_ff @(posedge clk) begin
    reset_before <= (cycle >= RESET_START) ? partition_reset : 8'd0;
    released <= released | (reset_before & ~partition_reset);
  end

  // first cycle out of reset
  always_comb begin
    for (int s = 0; s < STATIONS; s++) begin
      if (cycle > RESET_START && reset_before[s] && !partition_reset[s]) assert (!held[s]);
    end
  end

  // The check must have been reached, or the run proves nothing.
  always_comb begin
    if (cycle == RESET_START + RESET_CYCLES + 8) assert (released == 8'hff);
  end

endmodule
