// Tapped delay of the partition's own corrected stream, one tap per chain
module own_delay
  import xf_pkg::*;
(
  input  logic                   clk,
  input  logic [4*STATIONS-1:0]  streams,
  input  logic [2:0]             station_id,
  input  logic [CHAINS-1:0][2:0] group_size,
  output logic [CHAINS-1:0][3:0] own_tap
);

  localparam int DEPTH = CHAINS * LAGS / 2;

  logic [3:0] line [DEPTH];
  logic [3:0] sample [DEPTH];

  // Odd registers hold the complement, so the shift needs no inverters on
  // the kit's flops, which only have an inverted output.
  always_ff @(posedge clk) begin
    line[0] <= streams[4*station_id+:4];
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= ~line[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      sample[i] = (i % 2 == 1) ? ~line[i] : line[i];
    end
  end

  // A group of n chains reads the own stream n*LAGS/2 samples deep. The
  // chain's own register adds the last sample of that depth.
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      own_tap[c] = sample[LAGS/2-1];
      for (int n = 2; n <= CHAINS; n++) begin
        if (group_size[c] == 3'(n)) begin
          own_tap[c] = sample[n*LAGS/2-1];
        end
      end
    end
  end

endmodule
