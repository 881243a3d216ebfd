// Fringe phase accumulator: loads the frame's phase with its first sample and adds the rate once a sample
module phase_nco (
  input  logic        clk,
  input  logic        strobe,
  input  logic [31:0] phase_shadow,
  input  logic [31:0] rate_shadow,
  output logic [5:0]  phase_index
);

  logic [31:0] phase;
  logic [31:0] rate;

  always_ff @(posedge clk) begin
    if (strobe) begin
      phase <= phase_shadow;
      rate <= rate_shadow;
    end else begin
      phase <= phase + rate;
    end
  end

  assign phase_index = phase[31:26];

endmodule
