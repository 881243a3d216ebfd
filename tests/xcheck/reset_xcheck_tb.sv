// Four-state reset check: the core starts from unknown state and no control may stay unknown after reset
module reset_xcheck_tb;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_COMMANDS = 2000;

  // Reset takes the port register, the hub's two stages and the unit's own
  // register to act, and one more cycle reaches the registers behind those.
  localparam int SETTLE_CYCLES = 6;

  // cmd_tready and res_tvalid are low from the second cycle of rst_n low
  localparam int PORT_SETTLE_CYCLES = 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] lane_data;
  logic        lane_frame;
  logic [63:0] cmd_tdata;
  logic        cmd_tvalid;
  logic        cmd_tlast;
  logic        cmd_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  xf_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (1'b0),
    .scan_in    (36'd0),
    .scan_out   (scan_out)
  );

  // case files, as the top-level testbench reads them
  string       case_dir;
  logic [31:0] info [0:3];
  logic [19:0] stimulus [0:MAX_CYCLES-1];
  logic [99:0] commands [0:MAX_COMMANDS-1];
  int          cycles;
  int          command_count;
  int          next_command;
  bit          presenting;

  int low_run;
  int high_run;
  int errors;
  int result_beats;
  int checked_cycles;

  // Spine-to-partition controls, read at the ports of every partition copy.
  // The ports carry the same names in the RTL and in the synthesized netlists,
  // where the spine's own nets are renamed and buffered apart for each copy.
  typedef struct packed {
    logic       rst_n;
    logic       frm_strobe;
    logic       frm_swap;
    logic       reg_wen;
    logic [7:0] reg_addr;
    logic       rd_en;
    logic [7:0] rd_addr;
    logic       rd_valid;
  } partition_ports_t;

  partition_ports_t partition [8];

`define PARTITION_PORTS(index) \
  assign partition[index] = {dut.u_station``index.rst_n, dut.u_station``index.frm_strobe, \
                             dut.u_station``index.frm_swap, dut.u_station``index.reg_wen, \
                             dut.u_station``index.reg_addr, dut.u_station``index.rd_en, \
                             dut.u_station``index.rd_addr, dut.u_station``index.rd_valid};

  `PARTITION_PORTS(0)
  `PARTITION_PORTS(1)
  `PARTITION_PORTS(2)
  `PARTITION_PORTS(3)
  `PARTITION_PORTS(4)
  `PARTITION_PORTS(5)
  `PARTITION_PORTS(6)
  `PARTITION_PORTS(7)

`undef PARTITION_PORTS

  function automatic bit partition_unknown(output string name);
    foreach (partition[index]) begin
      if ($isunknown(partition[index].rst_n)) begin
        name = $sformatf("rst_n of u_station%0d", index);
        return 1'b1;
      end
      if ($isunknown(partition[index].frm_strobe)) begin
        name = $sformatf("frm_strobe of u_station%0d", index);
        return 1'b1;
      end
      if ($isunknown(partition[index].frm_swap)) begin
        name = $sformatf("frm_swap of u_station%0d", index);
        return 1'b1;
      end
      if ($isunknown(partition[index].reg_wen)) begin
        name = $sformatf("reg_wen of u_station%0d", index);
        return 1'b1;
      end
      if (partition[index].reg_wen && $isunknown(partition[index].reg_addr)) begin
        name = $sformatf("reg_addr with reg_wen of u_station%0d", index);
        return 1'b1;
      end
      if ($isunknown(partition[index].rd_en)) begin
        name = $sformatf("rd_en of u_station%0d", index);
        return 1'b1;
      end
      if (partition[index].rd_en && $isunknown(partition[index].rd_addr)) begin
        name = $sformatf("rd_addr with rd_en of u_station%0d", index);
        return 1'b1;
      end
      if ($isunknown(partition[index].rd_valid)) begin
        name = $sformatf("rd_valid of u_station%0d", index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report(input int cycle, input string what);
    errors++;
    if (errors <= 10) begin
      $error("cycle %0d (%0d cycles of rst_n %s): %s is unknown", cycle, rst_n ? high_run : low_run,
             rst_n ? "high" : "low", what);
    end
  endtask

  task automatic check(input int cycle);
    string name;

    if (rst_n) begin
      high_run++;
      low_run = 0;
    end else begin
      low_run++;
      high_run = 0;
    end

    // ports of the core
    if (rst_n || low_run >= PORT_SETTLE_CYCLES) begin
      if ($isunknown(cmd_tready)) begin
        report(cycle, "cmd_tready");
      end
      if ($isunknown(res_tvalid)) begin
        report(cycle, "res_tvalid");
      end
    end
    if (rst_n || low_run >= SETTLE_CYCLES) begin
      checked_cycles++;
      if ($isunknown(res_tlast)) begin
        report(cycle, "res_tlast");
      end
      if (res_tvalid && $isunknown(res_tdata)) begin
        report(cycle, $sformatf("res_tdata of a valid beat (%h)", res_tdata));
      end
      if (partition_unknown(name)) begin
        report(cycle, name);
      end
    end

    if (cmd_tvalid && cmd_tready) begin
      presenting = 1'b0;
      next_command++;
    end
    if (res_tvalid && res_tready) begin
      result_beats++;
    end
  endtask

  task automatic apply(input int cycle);
    logic [18:0] word;

    word = stimulus[cycle][18:0];
    rst_n = word[18];
    lane_frame = word[17];
    res_tready = word[16];
    lane_data = word[15:0];

    // no beat in the first cycle of a reset, where cmd_tready is not yet defined
    if (!presenting && !(!rst_n && low_run == 0) && next_command < command_count
        && longint'(commands[next_command][99:68]) <= longint'(cycle)) begin
      presenting = 1'b1;
      cmd_tdata = commands[next_command][63:0];
      cmd_tlast = commands[next_command][64];
    end
    if (!presenting) begin
      cmd_tdata = '1;
      cmd_tlast = 1'b1;
    end
    cmd_tvalid = presenting;
  endtask

  initial begin
    string test_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "earliest";
    end
    case_dir = {"tests/cases/", test_name, "/"};
    foreach (info[i]) info[i] = '0;
    $readmemh({case_dir, "info.hex"}, info);
    $readmemh({case_dir, "stim.hex"}, stimulus);
    $readmemh({case_dir, "cmd.hex"}, commands);
    cycles = int'(info[0]);
    command_count = int'(info[1]);
    if (cycles == 0 || cycles > MAX_CYCLES || command_count > MAX_COMMANDS) begin
      $error("%s: unreadable case (%0d cycles, %0d command beats)", case_dir, cycles, command_count);
      $display("XCHECK FAIL");
      $finish;
    end

    next_command = 0;
    presenting = 1'b0;
    low_run = 0;
    high_run = 0;
    errors = 0;
    result_beats = 0;
    checked_cycles = 0;

    // Inputs change half a cycle before the edge that samples them, and the
    // outputs are read at that edge before it updates them.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      apply(cycle);
      #0.5;
      clk = 1'b1;
      check(cycle);
      #0.5;
      clk = 1'b0;
    end

    $display("%s: %0d cycles, %0d checked after reset acted, %0d result beats, %0d unknown controls",
             test_name, cycles, checked_cycles, result_beats, errors);
    if (errors == 0 && result_beats > 0) begin
      $display("XCHECK PASS");
    end else begin
      if (result_beats == 0) begin
        $error("no result beat in %0d cycles", cycles);
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
