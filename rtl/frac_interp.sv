// Four-tap fractional-delay interpolator; the fraction index is taken with the first sample of each frame
module frac_interp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        window,
  input  logic              window_strobe,
  input  logic              window_swap,
  input  logic [2:0]        frac_shadow,
  output logic signed [7:0] z,
  output logic              z_sign,
  output logic              z_strobe,
  output logic              z_swap
);

  // cubic Lagrange weights for a delay of 1 + f/8, scaled by 32
  localparam logic signed [6:0] WEIGHTS [8][4] = '{
    '{ 7'sd0,  7'sd32,  7'sd0,   7'sd0},
    '{-7'sd1,  7'sd30,  7'sd4,  -7'sd1},
    '{-7'sd2,  7'sd26,  7'sd9,  -7'sd1},
    '{-7'sd2,  7'sd22,  7'sd14, -7'sd2},
    '{-7'sd2,  7'sd18,  7'sd18, -7'sd2},
    '{-7'sd2,  7'sd14,  7'sd22, -7'sd2},
    '{-7'sd1,  7'sd9,   7'sd26, -7'sd2},
    '{-7'sd1,  7'sd4,   7'sd30, -7'sd1}
  };

  function automatic logic signed [2:0] level(input logic [1:0] code);
    case (code)
      2'b00: level = 3'sd1;
      2'b01: level = 3'sd3;
      2'b10: level = -3'sd1;
      default: level = -3'sd3;
    endcase
  endfunction

  logic [2:0]        frac_active;
  logic [2:0]        frac;
  logic signed [9:0] sum;

  // fraction commit
  always_ff @(posedge clk) begin
    if (window_strobe) begin
      frac_active <= frac_shadow;
    end
  end

  assign frac = window_strobe ? frac_shadow : frac_active;

  // filter
  always_comb begin
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      sum = sum + WEIGHTS[frac][k] * level(window[2*k +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    z <= sum[7:0];
    z_sign <= window[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_strobe <= 1'b0;
      z_swap <= 1'b0;
    end else begin
      z_strobe <= window_strobe;
      z_swap <= window_swap;
    end
  end

endmodule
