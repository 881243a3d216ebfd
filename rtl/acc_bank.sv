// Accumulator SRAM of the partition, two banks of 128 words.
// After every dump we drain the dump registers word by word: read the word,
// register it, add the dump pair and write the sum back, with reads and writes
// on alternate cycles. The first dump of an integration writes without reading.
// Readout fetches use the port when no drain does, and a fetch that arrives
// around a bank swap waits until the ending integration's final drain is written.
module acc_bank
  import xf_pkg::*;
#(
  parameter int TAP_BITS = (LAGS > 1) ? $clog2(LAGS) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   dump,
  input  logic                   swap,
  input  logic                   swap_early,
  input  logic                   run_next,
  input  logic [CHAINS-1:0][27:0] pairs,
  output logic [TAP_BITS-1:0]    drain_tap,
  input  logic                   fetch,
  input  logic [7:0]             fetch_addr,
  output logic [63:0]            word,
  output logic                   word_valid
);

  localparam int WORDS = CHAINS * LAGS;
  localparam logic [7:0] LAST_STEP = 8'(2 * WORDS + 1);
  localparam logic [4:0] FETCH_WORDS = 5'(LAGS);

  // drain sequence
  logic                draining;
  logic [7:0]          step;
  logic [2:0]          drain_chain;
  logic                drain_bank;
  logic                drain_first;
  logic                drain_final;
  logic                fill_bank;
  logic                first_dump;
  logic                drain_read;
  logic                drain_write;
  logic [6:0]          drain_word;

  // readout
  logic                hold;
  logic                fetch_pending;
  logic                fetch_active;
  logic                fetch_go;
  logic                fetch_bank;
  logic [6:0]          fetch_word;
  logic [4:0]          fetch_left;

  // SRAM port, registered
  logic                ram_ce;
  logic                ram_we;
  logic [7:0]          ram_addr;
  logic                ram_fetch;
  logic [63:0]         ram_rdata;
  logic                read_return;
  logic                fetch_return;

  // drain datapath on a gated clock
  logic                data_clk;
  logic [27:0]         chain_pair;
  logic [27:0]         pair;
  logic [63:0]         read_word;
  logic [63:0]         sum;
  logic [63:0]         base;

  logic [1:0]          unfinished;

  // The port operation is chosen a cycle ahead. Word w is read after step 2w
  // and written after step 2w+3, once its read and its dump pair are added.
  assign drain_read = draining && !step[0] && (step[7:1] < 7'(WORDS)) && !drain_first;
  assign drain_write = draining && step[0] && (step >= 8'd3);
  assign drain_word = step[7:1] - 7'(step[0]);

  // bank state and drain control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      step <= '0;
      drain_chain <= '0;
      drain_tap <= '0;
      drain_bank <= 1'b0;
      drain_first <= 1'b0;
      drain_final <= 1'b0;
      fill_bank <= 1'b0;
      first_dump <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (dump) begin
        draining <= 1'b1;
        step <= '0;
        drain_chain <= '0;
        drain_tap <= '0;
        drain_bank <= fill_bank;
        drain_first <= first_dump;
        drain_final <= swap;
      end else if (draining) begin
        step <= step + 8'd1;
        if (step == LAST_STEP) begin
          draining <= 1'b0;
        end
        if (!step[0] && step != 8'd0) begin
          if (drain_tap == TAP_BITS'(LAGS - 1)) begin
            drain_tap <= '0;
            drain_chain <= drain_chain + 3'd1;
          end else begin
            drain_tap <= drain_tap + 1'b1;
          end
        end
      end

      if (swap) begin
        fill_bank <= !fill_bank;
        first_dump <= 1'b1;
      end else if (dump) begin
        first_dump <= 1'b0;
      end

      // hold fetches from the port swap to the final drain write
      if (swap_early) begin
        hold <= 1'b1;
      end else if (swap && !dump) begin
        hold <= 1'b0;
      end else if (draining && drain_final && step == LAST_STEP) begin
        hold <= 1'b0;
      end
    end
  end

  // fetch state
  assign fetch_go = !draining && (fetch_active || (fetch_pending && !hold && !swap_early));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_active <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_word <= '0;
      fetch_left <= '0;
    end else if (fetch) begin
      fetch_pending <= 1'b1;
      fetch_active <= 1'b0;
      fetch_word <= fetch_addr[6:0];
      fetch_left <= FETCH_WORDS;
    end else if (fetch_go) begin
      if (!fetch_active) begin
        fetch_bank <= !fill_bank;
      end
      fetch_pending <= 1'b0;
      fetch_active <= (fetch_left != 5'd1);
      fetch_word <= fetch_word + 7'd1;
      fetch_left <= fetch_left - 5'd1;
    end
  end

  // port operation of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_fetch <= 1'b0;
      read_return <= 1'b0;
      fetch_return <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      ram_ce <= drain_read || drain_write || fetch_go;
      ram_we <= drain_write;
      ram_fetch <= fetch_go;
      read_return <= ram_ce && !ram_we;
      fetch_return <= ram_fetch;
      word_valid <= fetch_return;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read || drain_write) begin
      ram_addr <= {drain_bank, drain_word};
    end else if (fetch_active) begin
      ram_addr <= {fetch_bank, fetch_word};
    end else begin
      ram_addr <= {!fill_bank, fetch_word};
    end
  end

  sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (sum),
    .rdata   (ram_rdata)
  );

  // drain datapath, the chains deliver half sums
  clock_gate u_data_gate (
    .clk     (clk),
    .en      (draining || read_return),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  assign base = drain_first ? 64'd0 : read_word;

  always_comb begin
    chain_pair = pairs[0];
    for (int c = 1; c < CHAINS; c++) begin
      if (drain_chain == 3'(c)) begin
        chain_pair = pairs[c];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    pair <= chain_pair;
    read_word <= ram_rdata;
    sum[31:0] <= base[31:0] + {31'(signed'(pair[13:0])), 1'b0};
    sum[63:32] <= base[63:32] + {31'(signed'(pair[27:14])), 1'b0};
  end

  assign word = read_word;

  // no fetch reads a bank before the final drain of its integration is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unfinished <= '0;
    end else begin
      if (swap && run_next) begin
        unfinished[!fill_bank] <= 1'b1;
      end
      if (draining && drain_final && step == LAST_STEP) begin
        unfinished[drain_bank] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ram_ce && !ram_we && ram_fetch |-> !unfinished[ram_addr[7]]);

endmodule
