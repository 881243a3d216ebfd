// Spine registers shared by all eight partitions: broadcast, frame strobe, swap and reset
module bcast_hub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] bc_out,
  input  logic        strobe,
  input  logic        swap,
  output logic [31:0] bc_in,
  output logic        frm_strobe,
  output logic        frm_swap,
  output logic        rst_port_n,
  output logic        rst_station_n,
  output logic        rst_core_n
);

  // reset: port register, hub register, then one more register that
  // releases the top's own logic in the cycle the partitions' port
  // registers release theirs
  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_station_n <= rst_port_n;
    rst_core_n <= rst_station_n;
  end

  // broadcast, strobe and swap
  always_ff @(posedge clk) begin
    bc_in <= bc_out;
    frm_strobe <= strobe;
    frm_swap <= swap;
  end

endmodule
