// Station partition: delay line, interpolator and rotator for the station's own
// stream, and five lag chains with their accumulator bank. The chains take every
// stream, the own one included, from the broadcast input register, so all of
// them line up on the same cycle in every partition. Frame and swap flags leave
// the rotator with the first corrected sample of a frame and are delayed to the
// chain input registers, where they set dumps, masking and the bank swap.
module xf_station
  import xf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            station_id,
  input  logic [1:0]            smp_data,
  input  logic                  frm_strobe,
  input  logic                  frm_swap,
  output logic [3:0]            bc_out,
  input  logic [4*STATIONS-1:0] bc_in,
  input  logic                  reg_wen,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic                  rd_en,
  input  logic [7:0]            rd_addr,
  output logic [63:0]           rd_data,
  output logic                  rd_valid,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int TAP_BITS = (LAGS > 1) ? $clog2(LAGS) : 1;
  localparam int COUNT_BITS = $clog2(DUMP_CYCLES);

  // input registers
  logic                  rst_q;
  logic [2:0]            station_id_q;
  logic [1:0]            smp_q;
  logic                  strobe_q;
  logic                  swap_q;
  logic [4*STATIONS-1:0] bc_in_q;
  logic                  reg_wen_q;
  logic [7:0]            reg_addr_q;
  logic [31:0]           reg_wdata_q;
  logic                  rd_en_q;
  logic [7:0]            rd_addr_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    station_id_q <= station_id;
    smp_q <= smp_data;
    strobe_q <= frm_strobe;
    swap_q <= frm_swap;
    bc_in_q <= bc_in;
    reg_wen_q <= reg_wen;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
    rd_en_q <= rd_en;
    rd_addr_q <= rd_addr;
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

  // shadow and active registers
  logic [15:0]            delay_shadow;
  logic [31:0]            phase_shadow;
  logic [31:0]            rate_shadow;
  logic                   run_2;
  logic [CHAINS-1:0][2:0] chain_source;
  logic [CHAINS-1:0]      chain_concat;
  logic [CHAINS-1:0][2:0] group_size;
  logic                   swap_1;

  station_regs u_station_regs (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .station_id   (station_id_q),
    .reg_wen      (reg_wen_q),
    .reg_addr     (reg_addr_q),
    .reg_wdata    (reg_wdata_q),
    .commit       (swap_1),
    .delay_shadow (delay_shadow),
    .phase_shadow (phase_shadow),
    .rate_shadow  (rate_shadow),
    .run          (run_2),
    .chain_source (chain_source),
    .chain_concat (chain_concat),
    .group_size   (group_size)
  );

  // front end
  logic [7:0]        window;
  logic              window_strobe;
  logic              window_swap;
  logic signed [7:0] z;
  logic              z_sign;
  logic              z_strobe;
  logic              z_swap;
  logic [5:0]        phase_index;
  logic              corrected_strobe;
  logic              corrected_swap;

  delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .smp           (smp_q),
    .strobe        (strobe_q),
    .swap          (swap_q),
    .delay_shadow  (delay_shadow[12:0]),
    .window        (window),
    .window_strobe (window_strobe),
    .window_swap   (window_swap)
  );

  frac_interp u_frac_interp (
    .clk           (clk),
    .rst_n         (rst_q),
    .window        (window),
    .window_strobe (window_strobe),
    .window_swap   (window_swap),
    .frac_shadow   (delay_shadow[15:13]),
    .z             (z),
    .z_sign        (z_sign),
    .z_strobe      (z_strobe),
    .z_swap        (z_swap)
  );

  phase_nco u_phase_nco (
    .clk          (clk),
    .scan_en      (scan_en),
    .strobe       (z_strobe),
    .phase_shadow (phase_shadow),
    .rate_shadow  (rate_shadow),
    .phase_index  (phase_index)
  );

  fringe_rotator u_fringe_rotator (
    .clk              (clk),
    .rst_n            (rst_q),
    .z                (z),
    .z_sign           (z_sign),
    .z_strobe         (z_strobe),
    .z_swap           (z_swap),
    .phase_index      (phase_index),
    .corrected        (bc_out),
    .corrected_strobe (corrected_strobe),
    .corrected_swap   (corrected_swap)
  );

  // Flags follow the corrected sample from bc_out (stage 0) to the chain input
  // registers (stage 3). The chain configuration is committed on the stage-1
  // swap, so it is in effect while bc_in_q holds the first sample of the
  // integration and the source select loads that sample.
  logic strobe_1;
  logic strobe_2;
  logic swap_2;
  logic swap_3;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      strobe_1 <= 1'b0;
      strobe_2 <= 1'b0;
      swap_1 <= 1'b0;
      swap_2 <= 1'b0;
      swap_3 <= 1'b0;
    end else begin
      strobe_1 <= corrected_strobe;
      strobe_2 <= strobe_1;
      swap_1 <= corrected_swap;
      swap_2 <= swap_1;
      swap_3 <= swap_2;
    end
  end

  // dump points every DUMP_CYCLES from the frame start
  logic [COUNT_BITS-1:0] interval_count;
  logic                  dump_point_2;
  logic                  dump_point_3;
  logic                  run_3;
  logic                  run_4;
  logic                  dump;

  assign dump_point_2 = strobe_2 || (interval_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      interval_count <= '0;
      dump_point_3 <= 1'b0;
      run_3 <= 1'b0;
      run_4 <= 1'b0;
    end else begin
      interval_count <= strobe_2 ? COUNT_BITS'(1) : interval_count + 1'b1;
      dump_point_3 <= dump_point_2;
      run_3 <= run_2;
      run_4 <= run_3;
    end
  end

  // The dump at index u closes the interval that ends at u-1, so it takes the
  // run bit of that index.
  assign dump = dump_point_3 && run_4;

  // own stream
  logic [CHAINS-1:0][3:0] own_tap;

  own_delay u_own_delay (
    .clk        (clk),
    .streams    (bc_in_q),
    .station_id (station_id_q),
    .group_size (group_size),
    .own_tap    (own_tap)
  );

  // lag chains, each fed by the last tap of the one before
  logic [CHAINS:0][3:0]    link_tap;
  logic [CHAINS:0]         link_valid;
  logic [CHAINS-1:0][27:0] drain_pair;
  logic [TAP_BITS-1:0]     drain_tap;
  logic                    chain_enable;

  // Chains clock from the load of an integration's first sample to the add of
  // its last product.
  assign chain_enable = run_2 || run_3;
  assign link_tap[0] = '0;
  assign link_valid[0] = 1'b0;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    lag_chain u_lag_chain (
      .clk            (clk),
      .scan_en        (scan_en),
      .run_enable     (chain_enable),
      .dump_enable    (dump),
      .streams        (bc_in_q),
      .source         (chain_source[c]),
      .concat         (chain_concat[c]),
      .previous_tap   (link_tap[c]),
      .previous_valid (link_valid[c]),
      .boundary_next  (swap_2),
      .restart_next   (dump_point_2),
      .own_tap        (own_tap[c]),
      .drain_tap      (drain_tap),
      .last_tap       (link_tap[c+1]),
      .last_valid     (link_valid[c+1]),
      .drain_pair     (drain_pair[c])
    );
  end

  // accumulator bank
  logic [63:0] word;
  logic        word_valid;

  acc_bank u_acc_bank (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .dump       (dump),
    .swap       (swap_3),
    .swap_early (swap_q),
    .run_next   (run_3),
    .pairs      (drain_pair),
    .drain_tap  (drain_tap),
    .fetch      (rd_en_q),
    .fetch_addr (rd_addr_q),
    .word       (word),
    .word_valid (word_valid)
  );

  // readout port registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= word_valid;
      rd_data <= word_valid ? word : '0;
    end
  end

endmodule
