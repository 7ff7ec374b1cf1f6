// Four-state reset test of the sfu netlist: no control output is unknown after reset
module tb_reset;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.680;
  localparam real TCK_PERIOD = 40.0;
  localparam int RST_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic meas_tvalid = 1'b0;
  logic meas_tready;
  logic [159:0] meas_tdata = '0;
  logic meas_tuser = 1'b0;
  logic meas_tlast = 1'b0;
  logic win_tvalid = 1'b0;
  logic win_tready;
  logic [511:0] win_tdata = '0;
  logic win_tlast = 1'b0;
  logic mm_req_valid = 1'b0;
  logic mm_req_ready;
  logic [1:0] mm_req_op = '0;
  logic [11:0] mm_req_index = '0;
  logic [127:0] mm_req_data = '0;
  logic mm_rsp_valid;
  logic mm_rsp_ready = 1'b1;
  logic [1:0] mm_rsp_status;
  logic [11:0] mm_rsp_index;
  logic [127:0] mm_rsp_data;
  logic evt_valid;
  logic evt_ready = 1'b1;
  logic [63:0] evt_data;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sfu dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Control outputs, checked on every edge once both resets have ended. The data buses behind
  // a valid (mm_rsp_status, mm_rsp_index and mm_rsp_data behind mm_rsp_valid, evt_data behind
  // evt_valid) are checked only while their valid is high.
  bit checking = 1'b0;
  int errors = 0;
  int checks = 0;

  `define CHECK_KNOWN(signal) \
    checks++; \
    if ($isunknown(signal)) begin \
      errors++; \
      if (errors <= 20) \
        $display("ERROR %0t: %s is %b", $realtime, `"signal`", signal); \
    end

  task automatic check_outputs();
    `CHECK_KNOWN(meas_tready)
    `CHECK_KNOWN(win_tready)
    `CHECK_KNOWN(mm_req_ready)
    `CHECK_KNOWN(mm_rsp_valid)
    `CHECK_KNOWN(evt_valid)
    `CHECK_KNOWN(tdo)
    `CHECK_KNOWN(tdo_en)
    if (mm_rsp_valid === 1'b1) begin
      `CHECK_KNOWN(mm_rsp_status)
      `CHECK_KNOWN(mm_rsp_index)
      `CHECK_KNOWN(mm_rsp_data)
    end
    if (evt_valid === 1'b1) begin
      `CHECK_KNOWN(evt_data)
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs();

  always @(negedge tck)
    if (checking)
      check_outputs();

  // watchdog
  initial begin
    #(1_000_000);
    $display("FAIL gates reset: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("outputs checked: meas_tready win_tready mm_req_ready mm_rsp_valid evt_valid tdo tdo_en");
    $display("checked while their valid is high: mm_rsp_status mm_rsp_index mm_rsp_data (mm_rsp_valid), evt_data (evt_valid)");

    // both resets from time zero, each at its minimum length
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
    $display("rst_n low for %0d clk cycles, trst_n for one tck period, both from time zero", RST_CYCLES);

    // TAP held in Test-Logic-Reset by tms, engine idle
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (meas_tready !== 1'b1 || win_tready !== 1'b1 || mm_req_ready !== 1'b1)
      $display("NOTE readies %b %b %b after %0d cycles", meas_tready, win_tready, mm_req_ready, RUN_CYCLES);
    checking = 1'b0;

    $display("%0d output checks, %0d unknown", checks, errors);
    $display("scan_out (not checked, defined in shift only) %b", scan_out);
    $display("final: meas_tready %b win_tready %b mm_req_ready %b mm_rsp_valid %b evt_valid %b tdo %b tdo_en %b",
             meas_tready, win_tready, mm_req_ready, mm_rsp_valid, evt_valid, tdo, tdo_en);
    if (errors == 0) begin
      $display("PASS gates reset");
      $finish;
    end else begin
      $display("FAIL gates reset: %0d unknown output values", errors);
      $fatal(1, "unknown outputs after reset");
    end
  end

endmodule
