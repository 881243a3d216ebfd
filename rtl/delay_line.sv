// Integer delay of the station stream through one 256x64 SRAM.
// Samples are packed 32 to a word and written the cycle after the word fills.
// The taps come from an active window (the word at the read position, the word
// after it and the last three samples of the word before), which fetches the
// next word each time the read position enters a new one. At phase 3,904 the
// same words for the next frame's delay are fetched into a staged window, which
// replaces the active one on the first sample of the next frame. Both windows
// load only a few times a frame, so each sits on a clock gate of its own.
module delay_line
  import xf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  smp,
  input  logic        strobe,
  input  logic        swap,
  input  logic [12:0] delay_shadow,
  output logic [7:0]  window,
  output logic        window_strobe,
  output logic        window_swap
);

  // The read position trails the write count by the delay and two cycles,
  // which is the time from the strobe to the window takeover.
  localparam logic [12:0] READ_LAG = 13'd2;
  localparam logic [11:0] FETCH_PHASE = 12'd3904;

  // The staged fetch starts one word before the read position of the next
  // frame start, which lies 192 samples after the fetch phase.
  localparam logic [12:0] FETCH_LEAD = 13'(FRAME_CYCLES - int'(FETCH_PHASE) - 32);

  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_ACTIVE_NEXT,
    DEST_STAGED_TAIL,
    DEST_STAGED_WORD,
    DEST_STAGED_NEXT
  } dest_t;

  logic [11:0] frame_phase;
  logic        fetch_start;
  logic [2:0]  strobe_pipe;
  logic [2:0]  swap_pipe;
  logic        takeover;

  logic [12:0] write_count;
  logic [63:0] pack;
  logic        write_due;

  logic [12:0] delay_next;
  logic [12:0] delay_active;
  logic [12:0] read_pos;
  logic        advance;

  logic        active_fetch;
  logic        active_issue;
  logic [1:0]  fetch_count;
  logic [7:0]  fetch_word;
  logic        staged_issue;
  dest_t       staged_dest;

  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  dest_t       port_dest;
  dest_t       read_dest;
  logic [63:0] read_data;

  logic        staged_load;
  logic        active_load;
  logic        staged_clk;
  logic        active_clk;

  logic [5:0]  active_tail;
  logic [63:0] active_word;
  logic [63:0] active_next;
  logic [5:0]  staged_tail;
  logic [63:0] staged_word;
  logic [63:0] staged_next;
  logic [69:0] span;
  logic [7:0]  taps;

  // frame phase and strobe pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= '0;
      strobe_pipe <= '0;
      swap_pipe <= '0;
    end else begin
      frame_phase <= strobe ? 12'd1 : frame_phase + 12'd1;
      strobe_pipe <= {strobe_pipe[1:0], strobe};
      swap_pipe <= {swap_pipe[1:0], swap};
    end
  end

  assign fetch_start = !strobe && frame_phase == FETCH_PHASE;
  assign takeover = strobe_pipe[0];
  assign window_strobe = strobe_pipe[2];
  assign window_swap = swap_pipe[2];

  // write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    pack <= {smp, pack[63:2]};
  end

  assign write_due = write_count[4:0] == 5'd31;

  // delays and read position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_next <= 13'(DELAY_MIN);
      delay_active <= 13'(DELAY_MIN);
    end else begin
      if (fetch_start) begin
        delay_next <= delay_shadow;
      end
      if (takeover) begin
        delay_active <= delay_next;
      end
    end
  end

  assign read_pos = write_count - delay_active - READ_LAG;
  assign advance = read_pos[4:0] == 5'd31;

  // read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_fetch <= 1'b0;
      fetch_count <= '0;
    end else begin
      if (takeover) begin
        active_fetch <= 1'b0;
      end else if (advance) begin
        active_fetch <= 1'b1;
      end else if (active_issue) begin
        active_fetch <= 1'b0;
      end

      if (fetch_start) begin
        fetch_count <= 2'd3;
      end else if (staged_issue) begin
        fetch_count <= fetch_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_word <= 8'((write_count + FETCH_LEAD - delay_shadow) >> 5);
    end else if (staged_issue) begin
      fetch_word <= fetch_word + 8'd1;
    end
  end

  // port arbitration: write, then active fetch, then staged fetch
  assign active_issue = active_fetch && !write_due && !takeover;
  assign staged_issue = fetch_count != '0 && !write_due && !active_fetch;

  always_comb begin
    case (fetch_count)
      2'd3: staged_dest = DEST_STAGED_TAIL;
      2'd2: staged_dest = DEST_STAGED_WORD;
      default: staged_dest = DEST_STAGED_NEXT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_dest <= DEST_NONE;
      read_dest <= DEST_NONE;
    end else begin
      port_ce <= write_due || active_issue || staged_issue;
      if (active_issue) begin
        port_dest <= DEST_ACTIVE_NEXT;
      end else if (staged_issue) begin
        port_dest <= staged_dest;
      end else begin
        port_dest <= DEST_NONE;
      end

      // A fetch for the old window that is still in flight is dropped at the
      // takeover, because the staged window already holds its replacement.
      if (takeover && port_dest == DEST_ACTIVE_NEXT) begin
        read_dest <= DEST_NONE;
      end else begin
        read_dest <= port_dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_we <= write_due;
    if (write_due) begin
      port_addr <= write_count[12:5];
    end else if (active_issue) begin
      port_addr <= read_pos[12:5] + 8'd1;
    end else begin
      port_addr <= fetch_word;
    end
  end

  sram_256x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (pack),
    .rdata   (read_data)
  );

  // window clocks
  assign staged_load = read_dest inside {DEST_STAGED_TAIL, DEST_STAGED_WORD, DEST_STAGED_NEXT};
  assign active_load = takeover || advance || read_dest == DEST_ACTIVE_NEXT;

  clock_gate u_staged_gate (
    .clk     (clk),
    .en      (staged_load),
    .scan_en (scan_en),
    .gclk    (staged_clk)
  );

  clock_gate u_active_gate (
    .clk     (clk),
    .en      (active_load),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  // staged window
  always_ff @(posedge staged_clk) begin
    if (read_dest == DEST_STAGED_TAIL) begin
      staged_tail <= read_data[63:58];
    end
    if (read_dest == DEST_STAGED_WORD) begin
      staged_word <= read_data;
    end
    if (read_dest == DEST_STAGED_NEXT) begin
      staged_next <= read_data;
    end
  end

  // active window
  always_ff @(posedge active_clk) begin
    if (takeover) begin
      active_tail <= staged_tail;
      active_word <= staged_word;
    end else if (advance) begin
      active_tail <= active_word[63:58];
      active_word <= active_next;
    end

    if (takeover) begin
      active_next <= staged_next;
    end else if (read_dest == DEST_ACTIVE_NEXT) begin
      active_next <= read_data;
    end
  end

  // taps x[r-3] to x[r], reversed into the window order
  assign span = {active_word, active_tail};
  assign taps = span[2 * read_pos[4:0] +: 8];

  always_ff @(posedge clk) begin
    window <= {taps[1:0], taps[3:2], taps[5:4], taps[7:6]};
  end

  // port checks
  a_port_single : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({write_due, active_issue, staged_issue}))
    else $error("delay line port asked for two accesses in one cycle");

  a_active_fetch_served : assert property (@(posedge clk) disable iff (!rst_n)
    advance && !takeover |-> !active_fetch)
    else $error("delay line word not fetched before the read position reached it");

  a_staged_fetch_done : assert property (@(posedge clk) disable iff (!rst_n)
    strobe && frame_phase == '0 |-> fetch_count == '0 && port_dest inside {DEST_NONE, DEST_ACTIVE_NEXT})
    else $error("delay line staged fetch still running at a frame boundary");

endmodule
