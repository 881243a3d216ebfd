// Register bus shadows of one partition and its active chain configuration.
// Both groups change only on a write, a commit or a reset, so each has a clock
// gate whose enable covers every load, the reset included.
module station_regs
  import xf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             station_id,
  input  logic                   reg_wen,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  input  logic                   commit,
  output logic [15:0]            delay_shadow,
  output logic [31:0]            phase_shadow,
  output logic [31:0]            rate_shadow,
  output logic                   run,
  output logic [CHAINS-1:0][2:0] chain_source,
  output logic [CHAINS-1:0]      chain_concat,
  output logic [CHAINS-1:0][2:0] group_size
);

  localparam int CFG_BITS = 4 * CHAINS + 1;
  localparam int RUN_BIT = 4 * CHAINS;
  localparam logic [15:0] DELAY_RESET = 16'(DELAY_MIN);

  logic [CFG_BITS-1:0]    cfg_shadow;
  logic [CHAINS-1:0]      shadow_concat;
  logic [CHAINS-1:0][2:0] shadow_size;
  logic                   selected;

  assign selected = reg_wen && (reg_addr[7:5] == station_id);

  // group clocks
  logic shadow_clk;
  logic active_clk;

  clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (!rst_n || selected),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  clock_gate u_active_gate (
    .clk     (clk),
    .en      (!rst_n || commit),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  // shadows, other indices are ignored
  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      cfg_shadow <= '0;
      delay_shadow <= DELAY_RESET;
      phase_shadow <= '0;
      rate_shadow <= '0;
    end else begin
      if (selected && reg_addr[4:0] == REG_CHAIN_CFG) begin
        cfg_shadow <= reg_wdata[CFG_BITS-1:0];
      end
      if (selected && reg_addr[4:0] == REG_DELAY) begin
        delay_shadow <= reg_wdata[15:0];
      end
      if (selected && reg_addr[4:0] == REG_PHASE) begin
        phase_shadow <= reg_wdata;
      end
      if (selected && reg_addr[4:0] == REG_RATE) begin
        rate_shadow <= reg_wdata;
      end
    end
  end

  // Size of the group that holds each chain. A group runs from the last chain
  // at or before it that starts one to the chain before the next start.
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      shadow_concat[c] = (c > 0) && cfg_shadow[4*c+3];
    end
    for (int c = 0; c < CHAINS; c++) begin
      int first;
      int last;
      first = 0;
      for (int j = 1; j <= c; j++) begin
        if (!shadow_concat[j]) begin
          first = j;
        end
      end
      last = CHAINS - 1;
      for (int j = CHAINS - 1; j > c; j--) begin
        if (!shadow_concat[j]) begin
          last = j - 1;
        end
      end
      shadow_size[c] = 3'(last - first + 1);
    end
  end

  // active copy, chain 0 always starts a group
  logic [CHAINS-1:1] active_concat;

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      active_concat <= '0;
      group_size <= {CHAINS{3'd1}};
      chain_source <= '0;
    end else if (commit) begin
      run <= cfg_shadow[RUN_BIT];
      active_concat <= shadow_concat[CHAINS-1:1];
      group_size <= shadow_size;
      for (int c = 0; c < CHAINS; c++) begin
        chain_source[c] <= cfg_shadow[4*c+:3];
      end
    end
  end

  assign chain_concat = {active_concat, 1'b0};

endmodule
