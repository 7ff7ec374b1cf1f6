// Crossbars alone, then the bank access path from grant to read data
module tb_xbar;
  import sfu_pkg::*;

  localparam int BANK_W = INDEX_W - ROW_W;

  logic clk = 1'b0;
  logic rst;

  always #0.34 clk = !clk;

  int errors = 0;
  int cycle_count = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, what);
  endtask

  function automatic logic [REC_W-1:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // write crossbar alone
  logic [BANKS-1:0][WR_SOURCES-1:0] unit_src;
  logic [WR_SOURCES-1:0][REC_W-1:0] unit_source_data;
  logic [BANKS-1:0][REC_W-1:0] unit_wdata;

  sfu_write_xbar u_unit_write (
    .bank_src    (unit_src),
    .source_data (unit_source_data),
    .bank_wdata  (unit_wdata)
  );

  task automatic check_write_xbar(input int trials);
    for (int n = 0; n < trials; n++) begin
      for (int s = 0; s < WR_SOURCES; s++) begin
        unit_source_data[s] = random_record();
      end
      for (int b = 0; b < BANKS; b++) begin
        // mostly one source or none, sometimes several
        unit_src[b] = '0;
        if ($urandom_range(3) != 0) begin
          unit_src[b][$urandom_range(WR_SOURCES - 1)] = 1'b1;
        end
        if ($urandom_range(7) == 0) begin
          unit_src[b] = WR_SOURCES'($urandom);
        end
      end
      #0.1;
      for (int b = 0; b < BANKS; b++) begin
        logic [REC_W-1:0] expected;
        expected = '0;
        for (int s = 0; s < WR_SOURCES; s++) begin
          if (unit_src[b][s]) begin
            expected = expected | unit_source_data[s];
          end
        end
        if (unit_wdata[b] !== expected) begin
          fail($sformatf("write crossbar bank %0d, sources %b", b, unit_src[b]));
        end
      end
    end
  endtask

  // read crossbar alone: two registers after the OR
  logic [BANKS-1:0][RD_BUSES-1:0][REC_W-1:0] unit_bus;
  logic [RD_BUSES-1:0][REC_W-1:0] unit_rd_data;

  sfu_read_xbar u_unit_read (
    .clk      (clk),
    .bank_bus (unit_bus),
    .rd_data  (unit_rd_data)
  );

  task automatic check_read_xbar(input int cycles);
    logic [RD_BUSES-1:0][REC_W-1:0] history [3];
    for (int n = 0; n < cycles; n++) begin
      logic [RD_BUSES-1:0][REC_W-1:0] combined;
      combined = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < RD_BUSES; k++) begin
          unit_bus[b][k] = $urandom_range(5) == 0 ? random_record() : '0;
          combined[k] = combined[k] | unit_bus[b][k];
        end
      end
      history[2] = history[1];
      history[1] = history[0];
      history[0] = combined;
      #0.1;
      if (n >= 2 && unit_rd_data !== history[2]) begin
        fail("read crossbar output is not the OR of two cycles before");
      end
      if (n >= 2 && history[1] != history[2] && unit_rd_data === history[1]) begin
        fail("read crossbar output one cycle early");
      end
      @(posedge clk);
      cycle_count++;
      @(negedge clk);
    end
  endtask

  // bank access path: arbiter, write crossbar, bank model, read crossbar
  logic [LANES-1:0] lane_rd_valid;
  logic [LANES-1:0][INDEX_W-1:0] lane_rd_index;
  logic [LANES-1:0] lane_rd_grant;
  logic [LANES-1:0] lane_wr_valid;
  logic [LANES-1:0][INDEX_W-1:0] lane_wr_index;
  logic [LANES-1:0][REC_W-1:0] lane_wr_data;
  logic [LANES-1:0] lane_wr_grant;
  logic al_wr_valid;
  logic [INDEX_W-1:0] al_wr_index;
  logic [REC_W-1:0] al_wr_data;
  logic al_wr_grant;
  logic sw_valid;
  logic sw_write;
  logic [INDEX_W-1:0] sw_index;
  logic [REC_W-1:0] sw_data;
  logic sw_grant;
  logic mm_valid;
  logic mm_write;
  logic [INDEX_W-1:0] mm_index;
  logic [REC_W-1:0] mm_data;
  logic mm_grant;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_W-1:0] bank_row;
  logic [BANKS-1:0][RD_BUSES-1:0] bank_dest;
  logic [BANKS-1:0][WR_SOURCES-1:0] bank_src;
  logic [BANKS-1:0][REC_W-1:0] bank_wdata;
  logic [WR_SOURCES-1:0][REC_W-1:0] source_data;
  logic [BANKS-1:0][RD_BUSES-1:0][REC_W-1:0] bank_bus;
  logic [RD_BUSES-1:0][REC_W-1:0] rd_data;

  sfu_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst           (rst),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_index (lane_rd_index),
    .lane_rd_grant (lane_rd_grant),
    .lane_wr_valid (lane_wr_valid),
    .lane_wr_index (lane_wr_index),
    .lane_wr_grant (lane_wr_grant),
    .al_wr_valid   (al_wr_valid),
    .al_wr_index   (al_wr_index),
    .al_wr_grant   (al_wr_grant),
    .sw_valid      (sw_valid),
    .sw_write      (sw_write),
    .sw_index      (sw_index),
    .sw_grant      (sw_grant),
    .mm_valid      (mm_valid),
    .mm_write      (mm_write),
    .mm_index      (mm_index),
    .mm_grant      (mm_grant),
    .bank_valid    (bank_valid),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_dest     (bank_dest),
    .bank_src      (bank_src)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_source
    assign source_data[l] = lane_wr_data[l];
  end
  assign source_data[WR_ALLOC] = al_wr_data;
  assign source_data[WR_SWEEP] = sw_data;
  assign source_data[WR_MM] = mm_data;

  sfu_write_xbar u_write (
    .bank_src    (bank_src),
    .source_data (source_data),
    .bank_wdata  (bank_wdata)
  );

  sfu_read_xbar u_read (
    .clk      (clk),
    .bank_bus (bank_bus),
    .rd_data  (rd_data)
  );

  // bank model with the wrapper's timing: input register at the end of g,
  // macro access at the end of g + 1, read register at the end of g + 2,
  // return bus gated in g + 3
  logic [REC_W-1:0] memory [BANKS][ROWS];
  logic [BANKS-1:0] in_valid;
  logic [BANKS-1:0] in_write;
  logic [BANKS-1:0][ROW_W-1:0] in_row;
  logic [BANKS-1:0][REC_W-1:0] in_wdata;
  logic [BANKS-1:0][RD_BUSES-1:0] in_dest;
  logic [BANKS-1:0][REC_W-1:0] macro_q;
  logic [BANKS-1:0][RD_BUSES-1:0] macro_dest;
  logic [BANKS-1:0][REC_W-1:0] read_q;
  logic [BANKS-1:0][RD_BUSES-1:0] read_dest;

  logic clear_memory = 1'b0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (clear_memory) begin
        for (int r = 0; r < ROWS; r++) begin
          memory[b][r] <= '0;
        end
      end
      in_valid[b] <= bank_valid[b];
      in_write[b] <= bank_write[b];
      in_row[b] <= bank_row[b];
      in_wdata[b] <= bank_wdata[b];
      in_dest[b] <= bank_valid[b] ? bank_dest[b] : '0;
      macro_dest[b] <= in_valid[b] && !in_write[b] ? in_dest[b] : '0;
      if (in_valid[b] && in_write[b]) begin
        memory[b][in_row[b]] <= in_wdata[b];
      end
      if (in_valid[b] && !in_write[b]) begin
        macro_q[b] <= memory[b][in_row[b]];
      end
      read_q[b] <= macro_q[b];
      read_dest[b] <= macro_dest[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < RD_BUSES; k++) begin
        bank_bus[b][k] = read_dest[b][k] ? read_q[b] : '0;
      end
    end
  end

  // expected read data, indexed by the cycle in which it must appear
  localparam int LATENCY = 5;
  logic [REC_W-1:0] shadow [BANKS][ROWS];
  logic [LATENCY:0][RD_BUSES-1:0] expect_valid;
  logic [LATENCY:0][RD_BUSES-1:0][REC_W-1:0] expect_data;
  int reads_checked = 0;
  int writes_done = 0;

  function automatic logic [INDEX_W-1:0] random_index();
    // two hot banks and few rows, so reads often follow writes
    if ($urandom_range(1) == 0) begin
      return {ROW_W'($urandom_range(3)), BANK_W'($urandom_range(1))};
    end
    return INDEX_W'($urandom);
  endfunction

  task automatic idle_requests();
    lane_rd_valid = '0;
    lane_wr_valid = '0;
    al_wr_valid = 1'b0;
    sw_valid = 1'b0;
    mm_valid = 1'b0;
  endtask

  task automatic record_write(input logic [INDEX_W-1:0] index, input logic [REC_W-1:0] data);
    shadow[index[BANK_W-1:0]][index[INDEX_W-1:BANK_W]] = data;
    writes_done++;
  endtask

  task automatic record_read(input int bus, input logic [INDEX_W-1:0] index);
    expect_valid[LATENCY][bus] = 1'b1;
    expect_data[LATENCY][bus] = shadow[index[BANK_W-1:0]][index[INDEX_W-1:BANK_W]];
  endtask

  task automatic check_access_path(input int cycles);
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        shadow[b][r] = '0;
      end
    end
    clear_memory = 1'b1;
    @(posedge clk);
    @(negedge clk);
    clear_memory = 1'b0;
    expect_valid = '0;
    idle_requests();
    for (int n = 0; n < cycles + LATENCY; n++) begin
      logic feeding;
      logic [LANES-1:0] rd_granted;
      logic [LANES-1:0] wr_granted;
      logic al_granted;
      logic sw_granted;
      logic mm_granted;
      feeding = n < cycles;

      // new requests where none is waiting
      for (int l = 0; l < LANES; l++) begin
        if (feeding && !lane_rd_valid[l] && $urandom_range(1) == 0) begin
          lane_rd_valid[l] = 1'b1;
          lane_rd_index[l] = random_index();
        end
        if (feeding && !lane_wr_valid[l] && $urandom_range(3) == 0) begin
          lane_wr_valid[l] = 1'b1;
          lane_wr_index[l] = random_index();
          lane_wr_data[l] = random_record();
        end
      end
      if (feeding && !al_wr_valid && $urandom_range(3) == 0) begin
        al_wr_valid = 1'b1;
        al_wr_index = random_index();
        al_wr_data = random_record();
      end
      if (feeding && !sw_valid && $urandom_range(3) == 0) begin
        sw_valid = 1'b1;
        sw_write = 1'($urandom_range(1));
        sw_index = random_index();
        sw_data = random_record();
      end
      if (feeding && !mm_valid && $urandom_range(5) == 0) begin
        mm_valid = 1'b1;
        mm_write = 1'($urandom_range(1));
        mm_index = random_index();
        mm_data = random_record();
      end
      #0.1;

      // grants in this cycle, in the order the banks will act on them
      expect_valid[LATENCY] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_wr_grant[l]) begin
          record_write(lane_wr_index[l], lane_wr_data[l]);
        end
      end
      if (al_wr_grant) begin
        record_write(al_wr_index, al_wr_data);
      end
      if (sw_grant && sw_write) begin
        record_write(sw_index, sw_data);
      end
      if (mm_grant && mm_write) begin
        record_write(mm_index, mm_data);
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_rd_grant[l]) begin
          record_read(l, lane_rd_index[l]);
        end
      end
      if (sw_grant && !sw_write) begin
        record_read(AUX_BUS, sw_index);
      end
      if (mm_grant && !mm_write) begin
        record_read(AUX_BUS, mm_index);
      end

      // data of the reads granted five cycles ago
      for (int k = 0; k < RD_BUSES; k++) begin
        if (expect_valid[0][k]) begin
          reads_checked++;
          if (rd_data[k] !== expect_data[0][k]) begin
            fail($sformatf("bus %0d: read data %h, expected %h", k, rd_data[k], expect_data[0][k]));
          end
        end else if (rd_data[k] !== '0) begin
          fail($sformatf("bus %0d carries data with no read", k));
        end
      end

      rd_granted = lane_rd_grant;
      wr_granted = lane_wr_grant;
      al_granted = al_wr_grant;
      sw_granted = sw_grant;
      mm_granted = mm_grant;
      @(posedge clk);
      cycle_count++;
      expect_valid = expect_valid >> RD_BUSES;
      expect_data = expect_data >> (RD_BUSES * REC_W);
      @(negedge clk);
      lane_rd_valid = lane_rd_valid & ~rd_granted;
      lane_wr_valid = lane_wr_valid & ~wr_granted;
      al_wr_valid = al_wr_valid && !al_granted;
      sw_valid = sw_valid && !sw_granted;
      mm_valid = mm_valid && !mm_granted;
    end
    idle_requests();
  endtask

  // a write and a read of one index: the read granted two cycles after the
  // write returns the new record in its own fifth cycle
  task automatic check_write_then_read();
    logic [REC_W-1:0] record;
    record = random_record();
    idle_requests();
    lane_wr_valid[1] = 1'b1;
    lane_wr_index[1] = 12'h2a7;
    lane_wr_data[1] = record;
    @(posedge clk);
    cycle_count++;
    @(negedge clk);
    lane_wr_valid[1] = 1'b0;
    @(posedge clk);
    cycle_count++;
    @(negedge clk);
    lane_rd_valid[3] = 1'b1;
    lane_rd_index[3] = 12'h2a7;
    #0.1;
    if (!lane_rd_grant[3]) begin
      fail("read after write not granted");
    end
    for (int d = 1; d <= LATENCY; d++) begin
      @(posedge clk);
      cycle_count++;
      @(negedge clk);
      lane_rd_valid[3] = 1'b0;
      if (d < LATENCY && rd_data[3] === record) begin
        fail($sformatf("read data after %0d cycles, before the fifth", d));
      end
    end
    if (rd_data[3] !== record) begin
      fail("read two cycles after the write did not return the new record");
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_requests();
    for (int b = 0; b < BANKS; b++) begin
      unit_bus[b] = '0;
    end
    rst = 1'b1;
    @(negedge clk);
    repeat (2) begin
      @(posedge clk);
      @(negedge clk);
    end
    rst = 1'b0;

    check_write_xbar(2000);
    check_read_xbar(2000);
    check_access_path(20000);
    check_write_then_read();
    $display("access path: %0d reads checked, %0d writes", reads_checked, writes_done);

    if (errors == 0) begin
      $display("BENCH PASS tb_xbar");
    end else begin
      $display("BENCH FAIL tb_xbar: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL tb_xbar: watchdog");
    $finish;
  end

endmodule
