// Fringe phase accumulator: loads the frame's phase with its first sample and adds the rate once a sample
module phase_nco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic [31:0] phase_shadow,
  input  logic [31:0] rate_shadow,
  output logic [5:0]  phase_index
);

  logic [31:0] phase;
  logic [31:0] rate;

  logic        rate_clk;

  // the rate loads once a frame
  clock_gate u_rate_gate (
    .clk     (clk),
    .en      (strobe),
    .scan_en (scan_en),
    .gclk    (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (strobe) begin
      rate <= rate_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      phase <= phase_shadow;
    end else begin
      phase <= phase + rate;
    end
  end

  assign phase_index = phase[31:26];

endmodule
