// Fringe phase accumulator against the plan's phase equation, checked in every cycle:
// theta(n) = phase + (n - start) * rate, index = theta[31:26], both values taken
// from the shadow registers at the frame strobe. Phases start near the 64 index
// steps with slow rates of both signs, so that an error of a few units in the
// accumulated phase moves a step by a cycle or more and shows in the index.
module nco_tb;

  localparam int FRAMES = 768;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic strobe = 1'b0;
  logic [31:0] phase_shadow = '0;
  logic [31:0] rate_shadow = '0;
  logic [5:0] phase_index;

  phase_nco u_dut (
    .clk          (clk),
    .scan_en      (scan_en),
    .strobe       (strobe),
    .phase_shadow (phase_shadow),
    .rate_shadow  (rate_shadow),
    .phase_index  (phase_index)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int steps_seen = 0;
  int frames_done = 0;
  bit up_seen = 1'b0;
  bit down_seen = 1'b0;
  bit scan_seen = 1'b0;

  // the frame being checked
  logic [31:0] start_phase;
  logic [31:0] start_rate;
  int          age;
  bit          loaded = 1'b0;
  logic [5:0]  last_index;

  task automatic fail(input string what, input logic [31:0] seen, input logic [31:0] want);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %s in frame %0d at age %0d: got %0h, expected %0h", what, frames_done, age, seen, want);
    end
  endtask

  // one frame: shadows written in mid-cycle, strobe for one cycle, then length cycles
  task automatic frame(input logic [31:0] phase, input logic [31:0] rate, input int length, input bit scan_mid);
    logic [31:0] theta;
    @(negedge clk);
    phase_shadow = phase;
    rate_shadow = rate;
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
    start_phase = phase;
    start_rate = rate;
    loaded = 1'b1;
    last_index = phase[31:26];
    // the next frame's shadows arrive early; they must not reach the running frame
    phase_shadow = $urandom;
    rate_shadow = $urandom;
    for (age = 0; age < length; age++) begin
      theta = start_phase + 32'(age) * start_rate;
      if (phase_index !== theta[31:26]) begin
        fail("phase_index", 32'(phase_index), 32'(theta[31:26]));
      end
      if (theta[31:26] != last_index) begin
        steps_seen++;
        if (theta[31:26] == last_index + 6'd1) up_seen = 1'b1;
        if (theta[31:26] == last_index - 6'd1) down_seen = 1'b1;
      end
      last_index = theta[31:26];
      checks++;
      // scan enable held high for a few cycles opens the rate's clock gate;
      // the rate must hold, since the strobe is low
      if (scan_mid && age == length / 2) begin
        scan_en = 1'b1;
        scan_seen = 1'b1;
      end
      if (scan_mid && age == length / 2 + 3) begin
        scan_en = 1'b0;
      end
      @(negedge clk);
    end
    frames_done++;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int f = 0; f < FRAMES; f++) begin
      logic [31:0] step;
      logic [31:0] rate;
      logic [31:0] phase;
      int          offset;
      int          length;
      step = 32'(f % 64) << 26;
      case ((f / 64) % 6)
        // slow rising phase that crosses the step mid-frame
        0: begin rate = 32'(1 + $urandom_range(15)); offset = -int'($urandom_range(6000)); end
        // slow falling phase
        1: begin rate = -32'(1 + $urandom_range(15)); offset = int'($urandom_range(6000)); end
        // faster rates that cross the step early
        2: begin rate = 32'(16 + $urandom_range(4000)); offset = -int'($urandom_range(200000)); end
        3: begin rate = -32'(16 + $urandom_range(4000)); offset = int'($urandom_range(200000)); end
        // zero rate one unit either side of the step
        4: begin rate = '0; offset = ($urandom_range(1) == 0) ? 0 : -1; end
        // any rate and phase
        default: begin rate = $urandom; offset = int'($urandom); end
      endcase
      phase = step + 32'(offset);
      // regular frames, and short ones from strobes a few cycles apart
      length = (f % 8 == 7) ? 1 + int'($urandom_range(5)) : 4095;
      frame(phase, rate, length, f % 16 == 3);
    end

    $display("seed %0d: frames %0d, cycles checked %0d, index steps %0d (up %0d, down %0d), scan %0d",
             seed, frames_done, checks, steps_seen, up_seen, down_seen, scan_seen);
    if (errors == 0 && frames_done == FRAMES && steps_seen > 500 && up_seen && down_seen && scan_seen) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish;
  end

endmodule
