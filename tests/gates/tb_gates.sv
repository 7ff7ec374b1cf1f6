// Gate-level testbench of sfu: scan shift, capture pulses and memory BIST on the layout's netlist
`define DUT dut
`include "probes.svh"

module tb_gates;
  timeunit 1ns;
  timeprecision 1ps;

  import sfu_fault_pkg::*;
  import macro_activity_pkg::*;

  localparam real CLK_PERIOD = 0.680;
  localparam real TCK_PERIOD = 40.0;
  localparam real TEST_CLK_PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MACROS = 25;
  localparam int STATUS_W = 2 + MACROS * 9;
  localparam logic [31:0] IDCODE = 32'h15F01001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_SEL = 4'b1010;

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

  // results
  string run_name;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR [%s] %0t: %s", run_name, $realtime, text);
  endfunction

  task automatic finish_run();
    // The two-state simulator goes on after $finish to the end of the time step, so both ends are branches.
    if (errors == 0) begin
      $display("PASS gates %s", run_name);
      $finish;
    end else begin
      $display("FAIL gates %s: %0d errors", run_name, errors);
      $fatal(1, "gate-level run %s failed", run_name);
    end
  endtask

  // watchdog on simulated time
  longint watchdog_ns = 2_000_000;

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1ns);
    $display("FAIL gates %s: watchdog after %0d ns", run_name, watchdog_ns);
    $fatal(1, "watchdog");
  end

  // clocks, driven step by step so that each can be held
  task automatic clk_cycles(input longint count);
    repeat (count) begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      cycle++;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2.0);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // scan shift

  int chain_length [CHAINS];
  int chain_latches [CHAINS];
  int chain_inversions [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int latches;
    int inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains= table of the layout's chains");
      finish_run();
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    for (int c = 0; c < CHAINS; c++)
      chain_length[c] = -2;
    while ($fscanf(file, "%d %d %d %d", chain, length, latches, inversions) == 4) begin
      chain_length[chain] = length;
      chain_latches[chain] = latches;
      chain_inversions[chain] = inversions;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (chain_length[c] < 0)
        fail($sformatf("the layout gives no complete chain %0d", c));
  endtask

  // Zeros fill every chain, a single one marks the start of the 0011 flush, and zeros unload
  // it. A chain of length L with inversion parity P then shows out[t] = in[t - L] ^ P.
  function automatic bit shift_input(input int t, input int fill);
    if (t < fill)
      return 1'b0;
    if (t == fill)
      return 1'b1;
    if (t <= 2 * fill)
      return 1'(((t - fill - 1) % 4) >= 2);
    return 1'b0;
  endfunction

  task automatic test_shift();
    int longest;
    int fill;
    int total;
    bit seen [CHAINS][$];
    int failed_chains;

    read_chains();
    longest = 0;
    foreach (chain_length[c])
      longest = (chain_length[c] > longest) ? chain_length[c] : longest;
    fill = longest + 16;
    total = 3 * fill + 1;

    // shift mode: the tester changes scan_en and scan_in only while test_clk is low
    rst_n = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TEST_CLK_PERIOD);

    for (int t = 0; t < total; t++) begin
      scan_in = {CHAINS{shift_input(t, fill)}};
      #(TEST_CLK_PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++)
        seen[c].push_back(scan_out[c]);
      #(TEST_CLK_PERIOD / 4.0);
      test_clk = 1'b1;
      #(TEST_CLK_PERIOD / 2.0);
      test_clk = 1'b0;
    end

    $display("chain  layout  latches  inversions  measured  parity  flush_errors  result");
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int measured;
      bit parity;
      int flush_errors;
      bit ok;
      parity = seen[c][fill];
      measured = -1;
      for (int t = fill; t < total; t++) begin
        if (seen[c][t] != parity) begin
          measured = t - fill;
          break;
        end
      end
      flush_errors = 0;
      if (measured >= 0) begin
        for (int t = measured; t < total; t++)
          if (seen[c][t] != (shift_input(t - measured, fill) ^ parity))
            flush_errors++;
      end
      ok = measured == chain_length[c] && parity == 1'(chain_inversions[c] % 2) && flush_errors == 0;
      $display("%5d  %6d  %7d  %10d  %8d  %6s  %12d  %s", c, chain_length[c], chain_latches[c],
               chain_inversions[c], measured, parity ? "odd" : "even", flush_errors, ok ? "PASS" : "FAIL");
      if (!ok)
        failed_chains++;
    end
    if (failed_chains != 0)
      fail($sformatf("%0d of %0d chains failed the shift test", failed_chains, CHAINS));
  endtask

  // ---------------------------------------------------------------------------------------------
  // capture pulses

  int probe_edges = 0;
  int root_edges = 0;
  longint probe_cycles [$];

  always @(posedge `CAPTURE_PROBE) begin
    probe_edges++;
    probe_cycles.push_back(cycle);
  end

  always @(posedge dut.\u_occ.u_root_or .Y)
    root_edges++;

  task automatic capture_once(input int index);
    longint fall;
    probe_edges = 0;
    root_edges = 0;
    probe_cycles.delete();

    // a few shift cycles, with clk running and held off by the controller
    scan_en = 1'b1;
    fork
      clk_cycles(200);
      begin
        #(2.0);
        repeat (8) begin
          #(TEST_CLK_PERIOD / 2.0);
          test_clk = 1'b1;
          #(TEST_CLK_PERIOD / 2.0);
          test_clk = 1'b0;
        end
      end
    join
    if (probe_edges != 8 || root_edges != 8)
      fail($sformatf("capture %0d: %0d edges at the register and %0d at the root in 8 shift cycles, expected 8",
                     index, probe_edges, root_edges));
    probe_edges = 0;
    root_edges = 0;
    probe_cycles.delete();

    // scan_en falls while test_clk is low, then clk runs freely
    #(CLK_PERIOD * 0.3);
    scan_en = 1'b0;
    fall = cycle;
    clk_cycles(100);
    $display("capture %0d: %0d clk edges at the register (%s), %0d at the root, in 100 cycles after scan_en fell",
             index, probe_edges, cycles_text(probe_cycles, fall), root_edges);
    if (probe_edges != 2 || root_edges != 2)
      fail($sformatf("capture %0d: %0d clk edges at the register and %0d at the root, expected exactly 2", index,
                     probe_edges, root_edges));
    else if (probe_cycles[1] != probe_cycles[0] + 1)
      fail($sformatf("capture %0d: the two pulses are not on consecutive clk cycles", index));
  endtask

  function automatic string cycles_text(input longint cycles [$], input longint origin);
    string text;
    text = "cycles";
    foreach (cycles[i]) begin
      if (i == 8) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %0d", cycles[i] - origin)};
    end
    return text;
  endfunction

  task automatic test_capture();
    rst_n = 1'b1;
    trst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;

    // clk running in shift mode must not reach the registers
    clk_cycles(50);
    probe_edges = 0;
    root_edges = 0;
    clk_cycles(100);
    if (probe_edges != 0 || root_edges != 0)
      fail($sformatf("%0d clk edges at the register and %0d at the root in shift mode", probe_edges, root_edges));

    capture_once(1);
    capture_once(2);
  endtask

  // ---------------------------------------------------------------------------------------------
  // memory BIST through the TAP

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5)
      tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
  endtask

  task automatic tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    bit out;
    data_out = '0;
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
  endtask

  task automatic tap_write(input logic [3:0] code, input int length, input logic [255:0] value);
    logic [3:0] captured;
    logic [255:0] unused;
    tap_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
    tap_dr(length, value, unused);
  endtask

  function automatic bit readies_high();
    return meas_tready === 1'b1 && win_tready === 1'b1 && mm_req_ready === 1'b1;
  endfunction

  task automatic fault_from_plusargs();
    string target;
    int address;
    int bit_index;
    if ($value$plusargs("stuck_at_0=%s", target)) begin
      address = 0;
      bit_index = 0;
      void'($value$plusargs("stuck_address=%d", address));
      void'($value$plusargs("stuck_bit=%d", bit_index));
      inject(target, FAULT_STUCK_0, address, bit_index);
      $display("macro model %s: bit %0d of word %0d stuck at 0", target, bit_index, address);
    end
  endtask

  task automatic test_bist();
    logic [255:0] data;
    logic [255:0] status;
    logic [3:0] captured;
    longint start;
    longint seen_at;
    int first_poll;
    int poll_step;
    int polls;
    bit out;

    fault_from_plusargs();

    // both resets together at their minimum lengths, then the 256-cycle clear
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      clk_cycles(8);
      tap_clock(1, 0, out);
    join
    rst_n = 1'b1;
    trst_n = 1'b1;
    start = cycle;
    while (!readies_high() && cycle - start < 1000)
      clk_cycles(1);
    if (!readies_high())
      fail("readies still low 1,000 cycles after reset");
    $display("readies high %0d cycles after the reset", cycle - start);

    tap_reset_by_tms();
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, '0, data);
    if (data[31:0] != IDCODE)
      fail($sformatf("IDCODE read %h, expected %h", data[31:0], IDCODE));

    // Both backgrounds, then the select. The core clock is held while the TAP shifts, so the
    // count of clk cycles from the select to the capture that sees done is exact to one poll step.
    tap_write(IR_TEST_SEL, 2, 256'b11);
    tap_write(IR_BIST_CTRL, 1, 256'd1);
    start = cycle;
    activity_on = 1'b1;
    tap_ir(IR_BIST_STATUS, captured);
    first_poll = 5000;
    poll_step = 8;
    void'($value$plusargs("first_poll=%d", first_poll));
    clk_cycles(first_poll);
    status = '0;
    for (polls = 0; polls < 2000 && !status[STATUS_W-1]; polls++) begin
      if (polls > 0)
        clk_cycles(poll_step);
      seen_at = cycle;
      tap_dr(STATUS_W, '0, status);
    end
    activity_on = 1'b0;
    if (!status[STATUS_W-1]) begin
      fail($sformatf("BIST not done %0d cycles after the select", cycle - start));
    end else begin
      $display("BIST done seen %0d core cycles after the select (poll step %0d)", seen_at - start, poll_step);
      if (seen_at - start >= 20000)
        fail($sformatf("BIST took %0d cycles, limit 20,000", seen_at - start));
    end

    $display("macro  fail  first_fail_address  reads  writes");
    for (int m = 0; m < MACROS; m++) begin
      string path;
      int depth;
      int reads;
      int writes;
      path = macro_path(m);
      depth = (m < 16) ? 256 : 64;
      reads = count_of(path, 1'b0);
      writes = count_of(path, 1'b1);
      $display("%5d  %4d  %18d  %5d  %6d  %s", m, status[9*m+8], status[9*m+:8], reads, writes, path);
      if (status[9*m+8])
        fail($sformatf("macro %0d (%s) failed BIST, first failing address %0d", m, path, status[9*m+:8]));
      if (reads < 10 * depth || writes < 10 * depth)
        fail($sformatf("macro %0d (%s) saw %0d reads and %0d writes, a march of two backgrounds needs %0d each",
                       m, path, reads, writes, 10 * depth));
    end
    if (status[STATUS_W-2] !== 1'b1)
      fail("active flag low in the status while the select is set");

    // leave BIST: the engine clears and the readies rise after the 256-cycle clear
    tap_write(IR_BIST_CTRL, 1, 256'd0);
    start = cycle;
    while (!readies_high() && cycle - start < 2000)
      clk_cycles(1);
    $display("readies high %0d cycles after the select was cleared", cycle - start);
    if (cycle - start < 256 || cycle - start >= 450)
      fail($sformatf("readies rose %0d cycles after the BIST exit, expected after the 256-cycle clear",
                     cycle - start));
  endtask

  function automatic string macro_path(input int m);
    if (m < 16)
      return $sformatf("g_bank[%0d].u_bank.u_ram", m);
    if (m < 24)
      return $sformatf("u_winbuf.g_macro[%0d].u_wrap.u_ram", m - 16);
    return "u_bitmap.u_ram";
  endfunction

  // ---------------------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "none";
    case (run_name)
      "shift": test_shift();
      "capture": test_capture();
      "bist": test_bist();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
