// Wodonga-XF core: eight station partitions on a spine that holds the top's own units
module xf_core
  import xf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_frame,
  input  logic [63:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // spine to partitions
  logic         rst_port_n;
  logic         rst_station_n;
  logic         rst_core_n;
  logic [15:0]  smp_data;
  logic         frm_strobe;
  logic         frm_swap;
  logic [31:0]  bc_out;
  logic [31:0]  bc_in;
  logic         reg_wen;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [7:0]   rd_en;
  logic [7:0]   rd_addr;
  logic [511:0] rd_data;
  logic [7:0]   rd_valid;

  // frame counter
  logic         strobe;
  logic         frame_start_next;
  logic         realign;
  logic         realign_allowed;
  logic         aligned;
  logic [11:0]  phase;
  logic [31:0]  frame;
  logic [31:0]  frame_next;
  logic         mark_error;

  // parsed packets
  logic         model_valid;
  logic         config_valid;
  logic [14:0]  head_upper;
  logic [31:0]  head_lower;
  logic [59:0]  word1;
  logic [59:0]  word2;
  logic [39:0]  word3;
  logic [31:0]  word4;
  logic         malformed;

  // model, control and readout
  logic         cfg_wen;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   loaded;
  logic         model_late_event;
  logic [3:0]   model_drop_count;
  logic         clamp_event;
  logic         swap;
  logic         config_late_event;
  logic         fetch_cutoff;
  logic         readout_start;
  logic [159:0] readout_chains;
  logic [13:0]  readout_length;
  logic [15:0]  readout_number;
  logic [63:0]  merged_data;
  logic         merged_valid;

  bcast_hub u_hub (
    .clk           (clk),
    .rst_n         (rst_n),
    .bc_out        (bc_out),
    .strobe        (strobe),
    .swap          (swap),
    .bc_in         (bc_in),
    .frm_strobe    (frm_strobe),
    .frm_swap      (frm_swap),
    .rst_port_n    (rst_port_n),
    .rst_station_n (rst_station_n),
    .rst_core_n    (rst_core_n)
  );

  lane_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .lane_data        (lane_data),
    .lane_frame       (lane_frame),
    .realign_allowed  (realign_allowed),
    .smp_data         (smp_data),
    .strobe           (strobe),
    .frame_start_next (frame_start_next),
    .realign          (realign),
    .aligned          (aligned),
    .phase            (phase),
    .frame            (frame),
    .frame_next       (frame_next),
    .mark_error       (mark_error)
  );

  cmd_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_port_n    (rst_port_n),
    .rst_station_n (rst_station_n),
    .scan_en       (scan_en),
    .cmd_tdata     (cmd_tdata),
    .cmd_tvalid    (cmd_tvalid),
    .cmd_tlast     (cmd_tlast),
    .cmd_tready    (cmd_tready),
    .model_valid   (model_valid),
    .config_valid  (config_valid),
    .head_upper    (head_upper),
    .head_lower    (head_lower),
    .word1         (word1),
    .word2         (word2),
    .word3         (word3),
    .word4         (word4),
    .malformed     (malformed)
  );

  model_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_pin_n        (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .frame            (frame),
    .frame_next       (frame_next),
    .aligned          (aligned),
    .frame_start_next (frame_start_next),
    .realign          (realign),
    .model_valid      (model_valid),
    .model_station    (head_upper[10:8]),
    .model_target     (head_lower),
    .model_delay      (word1[31:0]),
    .model_delay_rate (word2[31:0]),
    .model_phase      (word3[31:0]),
    .model_phase_rate (word4),
    .cfg_wen          (cfg_wen),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .reg_wen          (reg_wen),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .loaded           (loaded),
    .late_event       (model_late_event),
    .drop_count       (model_drop_count),
    .clamp_event      (clamp_event)
  );

  run_control u_control (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .aligned          (aligned),
    .frame_start_next (frame_start_next),
    .config_valid     (config_valid),
    .config_run       (head_upper[14]),
    .config_length    (head_upper[13:0]),
    .config_number    (head_lower[15:0]),
    .config_chains    ({word3, word2, word1}),
    .loaded           (loaded),
    .realign_allowed  (realign_allowed),
    .swap             (swap),
    .cfg_wen          (cfg_wen),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .late_event       (config_late_event),
    .fetch_cutoff     (fetch_cutoff),
    .readout_start    (readout_start),
    .readout_chains   (readout_chains),
    .readout_length   (readout_length),
    .readout_number   (readout_number)
  );

  readout_merge u_readout (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .rd_data  (rd_data),
    .rd_valid (rd_valid),
    .data     (merged_data),
    .valid    (merged_valid)
  );

  packetizer u_packetizer (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .rst_pin_n         (rst_n),
    .rst_port_n        (rst_port_n),
    .rst_station_n     (rst_station_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .readout_start     (readout_start),
    .readout_chains    (readout_chains),
    .readout_length    (readout_length),
    .readout_number    (readout_number),
    .fetch_cutoff      (fetch_cutoff),
    .clamp_event       (clamp_event),
    .malformed_event   (malformed),
    .model_late_event  (model_late_event),
    .model_drop_count  (model_drop_count),
    .config_late_event (config_late_event),
    .mark_event        (mark_error),
    .rd_data           (merged_data),
    .rd_valid          (merged_valid),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tready        (res_tready)
  );

  // partitions: 0 to 3 above the spine from west to east, 4 to 7 below it
  xf_station u_station0 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd0),
    .smp_data   (smp_data[1:0]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[3:0]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[0]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[63:0]),
    .rd_valid   (rd_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  xf_station u_station1 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd1),
    .smp_data   (smp_data[3:2]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[7:4]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[1]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[127:64]),
    .rd_valid   (rd_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  xf_station u_station2 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd2),
    .smp_data   (smp_data[5:4]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[11:8]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[2]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[191:128]),
    .rd_valid   (rd_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  xf_station u_station3 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd3),
    .smp_data   (smp_data[7:6]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[15:12]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[3]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[255:192]),
    .rd_valid   (rd_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  xf_station u_station4 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd4),
    .smp_data   (smp_data[9:8]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[19:16]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[4]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[319:256]),
    .rd_valid   (rd_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  xf_station u_station5 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd5),
    .smp_data   (smp_data[11:10]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[23:20]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[5]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[383:320]),
    .rd_valid   (rd_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  xf_station u_station6 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd6),
    .smp_data   (smp_data[13:12]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[27:24]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[6]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[447:384]),
    .rd_valid   (rd_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  xf_station u_station7 (
    .clk        (clk),
    .rst_n      (rst_station_n),
    .station_id (3'd7),
    .smp_data   (smp_data[15:14]),
    .frm_strobe (frm_strobe),
    .frm_swap   (frm_swap),
    .bc_out     (bc_out[31:28]),
    .bc_in      (bc_in),
    .reg_wen    (reg_wen),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .rd_en      (rd_en[7]),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data[511:448]),
    .rd_valid   (rd_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // chains 32 to 35 are stitched through the top's own flops after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
