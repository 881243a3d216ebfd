// The solver's step as a clock: one edge of clk in every step. Read with the
// Verilog front end, which takes the global clock attribute.
module formal_clock (
  output clk
);

  (* gclk *) wire step;
  reg phase = 1'b0;

  always @(posedge step) phase <= !phase;

  assign clk = phase;

endmodule
