// Readout bus along the spine, merged and registered once per column from west to east
module readout_merge
  import xf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_valid,
  output logic [63:0]  data,
  output logic         valid
);

  localparam int COLUMNS = STATIONS / 2;

  // column k holds station k above the spine and station k+4 below it
  logic [63:0] column_data [COLUMNS];
  logic        column_valid [COLUMNS];

  // partitions drive 0 while not valid, so the merge is an OR
  always_ff @(posedge clk) begin
    column_data[0] <= rd_data[0 +: 64] | rd_data[64*COLUMNS +: 64];
    for (int k = 1; k < COLUMNS; k++) begin
      column_data[k] <= column_data[k-1] | rd_data[64*k +: 64] | rd_data[64*(k+COLUMNS) +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COLUMNS; k++) begin
        column_valid[k] <= 1'b0;
      end
    end else begin
      column_valid[0] <= rd_valid[0] | rd_valid[COLUMNS];
      for (int k = 1; k < COLUMNS; k++) begin
        column_valid[k] <= column_valid[k-1] | rd_valid[k] | rd_valid[k+COLUMNS];
      end
    end
  end

  assign data = column_data[COLUMNS-1];
  assign valid = column_valid[COLUMNS-1];

endmodule
