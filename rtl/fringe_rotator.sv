// Fringe rotation and requantization to the 2-bit complex code.
// Each interpolated sample is multiplied by exp(-j theta), with cosine and
// sine taken from one quarter-wave table of round(7 cos), and each part is cut
// to a sign and a magnitude bit. The output register drives bc_out directly.
module fringe_rotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [7:0] z,
  input  logic              z_sign,
  input  logic              z_strobe,
  input  logic              z_swap,
  input  logic [5:0]        phase_index,
  output logic [3:0]        corrected,
  output logic              corrected_strobe,
  output logic              corrected_swap
);

  // round(7 cos(2 pi step / 64)) for steps 0 to 16
  function automatic logic [2:0] quarter_wave(input logic [4:0] step);
    case (step)
      5'd0, 5'd1, 5'd2, 5'd3: quarter_wave = 3'd7;
      5'd4, 5'd5, 5'd6: quarter_wave = 3'd6;
      5'd7, 5'd8: quarter_wave = 3'd5;
      5'd9, 5'd10: quarter_wave = 3'd4;
      5'd11, 5'd12: quarter_wave = 3'd3;
      5'd13: quarter_wave = 3'd2;
      5'd14, 5'd15: quarter_wave = 3'd1;
      default: quarter_wave = 3'd0;
    endcase
  endfunction

  // {negative, magnitude} of round(7 cos(2 pi index / 64))
  function automatic logic [3:0] cosine(input logic [5:0] index);
    logic [4:0] offset;
    offset = {1'b0, index[3:0]};
    case (index[5:4])
      2'd0: cosine = {1'b0, quarter_wave(offset)};
      2'd1: cosine = {1'b1, quarter_wave(5'd16 - offset)};
      2'd2: cosine = {1'b1, quarter_wave(offset)};
      default: cosine = {1'b0, quarter_wave(5'd16 - offset)};
    endcase
  endfunction

  // code of v = sample x weight, negated when invert is set
  function automatic logic [1:0] requantize(
    input logic signed [7:0] sample,
    input logic [3:0]        weight,
    input logic              invert,
    input logic              zero_sign
  );
    logic [7:0]  magnitude;
    logic [10:0] product;
    logic        zero;
    magnitude = sample[7] ? 8'(-sample) : 8'(sample);
    product = 11'(magnitude) * 11'(weight[2:0]);
    zero = sample == '0 || weight[2:0] == '0;
    requantize[1] = zero ? zero_sign : sample[7] ^ weight[3] ^ invert;
    requantize[0] = product >= 11'd256;
  endfunction

  logic signed [7:0] sample;
  logic              sample_sign;
  logic              sample_strobe;
  logic              sample_swap;
  logic [3:0]        cos_weight;
  logic [3:0]        sin_weight;

  // align with the phase accumulator
  always_ff @(posedge clk) begin
    sample <= z;
    sample_sign <= z_sign;
  end

  assign cos_weight = cosine(phase_index);
  assign sin_weight = cosine(phase_index - 6'd16);

  // output register
  always_ff @(posedge clk) begin
    corrected <= {requantize(sample, sin_weight, 1'b1, sample_sign),
                  requantize(sample, cos_weight, 1'b0, sample_sign)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_swap <= 1'b0;
      corrected_strobe <= 1'b0;
      corrected_swap <= 1'b0;
    end else begin
      sample_strobe <= z_strobe;
      sample_swap <= z_swap;
      corrected_strobe <= sample_strobe;
      corrected_swap <= sample_swap;
    end
  end

endmodule
