// Command stream parser. Every beat is taken into a port register, and the
// parser keeps the fields of one packet until its cmd_tlast. A well-formed
// packet is then offered for one cycle on model_valid or config_valid, two
// cycles after its last beat was on the port, which lines it up with the
// frame counter's view of that same port cycle. Malformed packets are
// dropped whole and reported on malformed.
module cmd_parser
  import xf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        rst_station_n,
  input  logic        scan_en,
  input  logic [63:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,
  output logic        model_valid,
  output logic        config_valid,
  output logic [14:0] head_upper,
  output logic [31:0] head_lower,
  output logic [59:0] word1,
  output logic [59:0] word2,
  output logic [39:0] word3,
  output logic [31:0] word4,
  output logic        malformed
);

  typedef enum logic [1:0] {
    WAIT_HEAD,
    BODY,
    SKIP
  } state_t;

  logic        open_q;
  logic        beat_q;
  logic        last_q;
  logic [63:0] data_q;
  state_t      state_q;
  logic [2:0]  count_q;
  logic        is_model_q;

  logic        head;
  logic        head_known;
  logic [2:0]  final_beat;
  logic        take_head;
  logic [4:1]  take_word;
  logic        head_clk;
  logic [4:1]  word_clk;

  // cmd_tready is low from the second cycle of a reset, however short, until
  // the cycle after the parser's own reset has released
  always_ff @(posedge clk) begin
    open_q <= rst_port_n & rst_station_n & rst_n;
  end

  assign cmd_tready = open_q & rst_port_n;

  // port registers
  always_ff @(posedge clk) begin
    beat_q <= cmd_tvalid & cmd_tready;
    last_q <= cmd_tlast;
    data_q <= cmd_tdata;
  end

  // header decode
  assign head = data_q[63];
  assign head_known = (data_q[62:60] == CMD_MODEL && data_q[59:56] == 4'(MODEL_BEATS))
                    | (data_q[62:60] == CMD_CONFIG && data_q[59:56] == 4'(CONFIG_BEATS));
  assign final_beat = is_model_q ? 3'(MODEL_BEATS - 1) : 3'(CONFIG_BEATS - 1);

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT_HEAD;
      count_q <= '0;
      is_model_q <= 1'b0;
      model_valid <= 1'b0;
      config_valid <= 1'b0;
      malformed <= 1'b0;
    end else begin
      model_valid <= 1'b0;
      config_valid <= 1'b0;
      malformed <= 1'b0;
      if (beat_q) begin
        case (state_q)
          WAIT_HEAD: begin
            if (head) begin
              if (!head_known || last_q) begin
                malformed <= 1'b1;
                state_q <= last_q ? WAIT_HEAD : SKIP;
              end else begin
                state_q <= BODY;
                count_q <= 3'd1;
                is_model_q <= (data_q[62:60] == CMD_MODEL);
              end
            end
          end
          BODY: begin
            if (head) begin
              malformed <= 1'b1;
              state_q <= last_q ? WAIT_HEAD : SKIP;
            end else if (last_q) begin
              state_q <= WAIT_HEAD;
              if (count_q == final_beat) begin
                model_valid <= is_model_q;
                config_valid <= ~is_model_q;
              end else begin
                malformed <= 1'b1;
              end
            end else if (count_q == final_beat) begin
              malformed <= 1'b1;
              state_q <= SKIP;
            end else begin
              count_q <= count_q + 3'd1;
            end
          end
          default: begin
            if (last_q) begin
              state_q <= WAIT_HEAD;
            end
          end
        endcase
      end
    end
  end

  // field registers, each on its own gated clock
  assign take_head = beat_q & head & (state_q == WAIT_HEAD);

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      take_word[k] = beat_q & ~head & (state_q == BODY) & (count_q == 3'(k));
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (take_head),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_upper <= {data_q[55], data_q[53:40]};
    head_lower <= data_q[31:0];
  end

  for (genvar k = 1; k <= 4; k++) begin : g_word_gate
    clock_gate u_word_gate (
      .clk     (clk),
      .en      (take_word[k]),
      .scan_en (scan_en),
      .gclk    (word_clk[k])
    );
  end

  always_ff @(posedge word_clk[1]) begin
    word1 <= data_q[59:0];
  end

  always_ff @(posedge word_clk[2]) begin
    word2 <= data_q[59:0];
  end

  always_ff @(posedge word_clk[3]) begin
    word3 <= data_q[39:0];
  end

  always_ff @(posedge word_clk[4]) begin
    word4 <= data_q[31:0];
  end

endmodule
