// Bank arbiter against a model of the priorities and round-robin pointers
module tb_arbiter;
  import sfu_pkg::*;

  localparam int BANK_W = INDEX_W - ROW_W;

  logic clk = 1'b0;
  logic rst;

  logic [LANES-1:0] lane_rd_valid;
  logic [LANES-1:0][INDEX_W-1:0] lane_rd_index;
  logic [LANES-1:0] lane_rd_grant;
  logic [LANES-1:0] lane_wr_valid;
  logic [LANES-1:0][INDEX_W-1:0] lane_wr_index;
  logic [LANES-1:0] lane_wr_grant;
  logic al_wr_valid;
  logic [INDEX_W-1:0] al_wr_index;
  logic al_wr_grant;
  logic sw_valid;
  logic sw_write;
  logic [INDEX_W-1:0] sw_index;
  logic sw_grant;
  logic mm_valid;
  logic mm_write;
  logic [INDEX_W-1:0] mm_index;
  logic mm_grant;
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_W-1:0] bank_row;
  logic [BANKS-1:0][RD_BUSES-1:0] bank_dest;
  logic [BANKS-1:0][WR_SOURCES-1:0] bank_src;

  sfu_bank_arbiter dut (.*);

  always #0.34 clk = !clk;

  int errors = 0;
  int cycle_count = 0;

  // model
  int wr_first [BANKS];
  int rd_first [BANKS];

  logic [LANES-1:0] expect_rd_grant;
  logic [LANES-1:0] expect_wr_grant;
  logic expect_al_grant;
  logic expect_sw_grant;
  logic expect_mm_grant;
  logic [BANKS-1:0] expect_valid;
  logic [BANKS-1:0] expect_write;
  logic [BANKS-1:0][ROW_W-1:0] expect_row;
  logic [BANKS-1:0][RD_BUSES-1:0] expect_dest;
  logic [BANKS-1:0][WR_SOURCES-1:0] expect_src;

  function automatic int bank_of(input logic [INDEX_W-1:0] index);
    return int'(index[BANK_W-1:0]);
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [INDEX_W-1:0] index);
    return index[INDEX_W-1:BANK_W];
  endfunction

  task automatic model_decide();
    expect_rd_grant = '0;
    expect_wr_grant = '0;
    expect_al_grant = 1'b0;
    expect_sw_grant = 1'b0;
    expect_mm_grant = 1'b0;
    expect_valid = '0;
    expect_write = '0;
    expect_row = '0;
    expect_dest = '0;
    expect_src = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic taken;
      taken = 1'b0;
      if (mm_valid && bank_of(mm_index) == b) begin
        taken = 1'b1;
        expect_mm_grant = 1'b1;
        expect_write[b] = mm_write;
        expect_row[b] = row_of(mm_index);
        expect_dest[b][AUX_BUS] = !mm_write;
        expect_src[b][WR_MM] = mm_write;
      end
      for (int k = 0; k < LANES && !taken; k++) begin
        int l;
        l = (rd_first[b] + k) % LANES;
        if (lane_rd_valid[l] && bank_of(lane_rd_index[l]) == b) begin
          taken = 1'b1;
          expect_rd_grant[l] = 1'b1;
          expect_row[b] = row_of(lane_rd_index[l]);
          expect_dest[b][l] = 1'b1;
        end
      end
      for (int k = 0; k < LANES && !taken; k++) begin
        int l;
        l = (wr_first[b] + k) % LANES;
        if (lane_wr_valid[l] && bank_of(lane_wr_index[l]) == b) begin
          taken = 1'b1;
          expect_wr_grant[l] = 1'b1;
          expect_write[b] = 1'b1;
          expect_row[b] = row_of(lane_wr_index[l]);
          expect_src[b][l] = 1'b1;
        end
      end
      if (!taken && al_wr_valid && bank_of(al_wr_index) == b) begin
        taken = 1'b1;
        expect_al_grant = 1'b1;
        expect_write[b] = 1'b1;
        expect_row[b] = row_of(al_wr_index);
        expect_src[b][WR_ALLOC] = 1'b1;
      end
      if (!taken && sw_valid && bank_of(sw_index) == b && (sw_write || !(mm_valid && !mm_write))) begin
        taken = 1'b1;
        expect_sw_grant = 1'b1;
        expect_write[b] = sw_write;
        expect_row[b] = row_of(sw_index);
        expect_dest[b][AUX_BUS] = !sw_write;
        expect_src[b][WR_SWEEP] = sw_write;
      end
      expect_valid[b] = taken;
    end
  endtask

  task automatic model_update();
    for (int l = 0; l < LANES; l++) begin
      if (expect_wr_grant[l]) begin
        wr_first[bank_of(lane_wr_index[l])] = (l + 1) % LANES;
      end
      if (expect_rd_grant[l]) begin
        rd_first[bank_of(lane_rd_index[l])] = (l + 1) % LANES;
      end
    end
  endtask

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_count, what);
  endtask

  task automatic step();
    #0.1;
    model_decide();
    if (!rst) begin
      if (lane_rd_grant !== expect_rd_grant) fail($sformatf("lane_rd_grant %b, expected %b", lane_rd_grant, expect_rd_grant));
      if (lane_wr_grant !== expect_wr_grant) fail($sformatf("lane_wr_grant %b, expected %b", lane_wr_grant, expect_wr_grant));
      if (al_wr_grant !== expect_al_grant) fail($sformatf("al_wr_grant %b, expected %b", al_wr_grant, expect_al_grant));
      if (sw_grant !== expect_sw_grant) fail($sformatf("sw_grant %b, expected %b", sw_grant, expect_sw_grant));
      if (mm_grant !== expect_mm_grant) fail($sformatf("mm_grant %b, expected %b", mm_grant, expect_mm_grant));
      if (bank_valid !== expect_valid) fail($sformatf("bank_valid %h, expected %h", bank_valid, expect_valid));
      for (int b = 0; b < BANKS; b++) begin
        if (expect_valid[b]) begin
          if (bank_write[b] !== expect_write[b]) fail($sformatf("bank %0d write %b, expected %b", b, bank_write[b], expect_write[b]));
          if (bank_row[b] !== expect_row[b]) fail($sformatf("bank %0d row %0d, expected %0d", b, bank_row[b], expect_row[b]));
        end
        if (bank_dest[b] !== expect_dest[b]) fail($sformatf("bank %0d dest %b, expected %b", b, bank_dest[b], expect_dest[b]));
        if (bank_src[b] !== expect_src[b]) fail($sformatf("bank %0d src %b, expected %b", b, bank_src[b], expect_src[b]));
      end
    end
    @(posedge clk);
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        wr_first[b] = 0;
        rd_first[b] = 0;
      end
    end else begin
      model_update();
    end
    cycle_count++;
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    lane_rd_valid = '0;
    lane_rd_index = '0;
    lane_wr_valid = '0;
    lane_wr_index = '0;
    al_wr_valid = 1'b0;
    al_wr_index = '0;
    sw_valid = 1'b0;
    sw_write = 1'b0;
    sw_index = '0;
    mm_valid = 1'b0;
    mm_write = 1'b0;
    mm_index = '0;
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic logic [INDEX_W-1:0] at(input int bank, input int row);
    return {ROW_W'(row), BANK_W'(bank)};
  endfunction

  // every requester on bank 3, then each removed in turn
  task automatic case_priority();
    idle_inputs();
    mm_valid = 1'b1;
    mm_write = 1'b0;
    mm_index = at(3, 1);
    lane_wr_valid = '1;
    lane_rd_valid = '1;
    for (int l = 0; l < LANES; l++) begin
      lane_wr_index[l] = at(3, 10 + l);
      lane_rd_index[l] = at(3, 20 + l);
    end
    al_wr_valid = 1'b1;
    al_wr_index = at(3, 30);
    sw_valid = 1'b1;
    sw_write = 1'b1;
    sw_index = at(3, 40);
    #0.1;
    expect_true(mm_grant && bank_dest[3][AUX_BUS] && bank_row[3] == 8'd1 && !bank_write[3], "map-manager read not first");
    step();
    mm_valid = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      #0.1;
      expect_true(lane_rd_grant == 4'(1 << l) && bank_dest[3] == 5'(1 << l), $sformatf("lane %0d read not next", l));
      step();
      lane_rd_valid[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      #0.1;
      expect_true(lane_wr_grant == 4'(1 << l) && bank_src[3] == 7'(1 << l), $sformatf("lane %0d write not after the reads", l));
      step();
      lane_wr_valid[l] = 1'b0;
    end
    #0.1;
    expect_true(al_wr_grant && bank_src[3][WR_ALLOC], "allocator write not after the lane writes");
    step();
    al_wr_valid = 1'b0;
    #0.1;
    expect_true(sw_grant && bank_src[3][WR_SWEEP] && bank_row[3] == 8'd40, "sweeper write not last");
    step();
    idle_inputs();
  endtask

  task automatic case_aux_bus();
    idle_inputs();

    // a map-manager read on bank 1 holds off a sweeper read on bank 2
    mm_valid = 1'b1;
    mm_index = at(1, 5);
    sw_valid = 1'b1;
    sw_index = at(2, 6);
    #0.1;
    expect_true(mm_grant && !sw_grant && !bank_valid[2], "sweeper read shared the auxiliary bus");
    step();

    // a map-manager write leaves the bus free
    mm_write = 1'b1;
    #0.1;
    expect_true(mm_grant && sw_grant && bank_dest[2][AUX_BUS], "sweeper read not granted beside a map-manager write");
    step();

    // a sweeper write needs no bus
    mm_write = 1'b0;
    sw_write = 1'b1;
    #0.1;
    expect_true(mm_grant && sw_grant && bank_src[2][WR_SWEEP], "sweeper write not granted beside a map-manager read");
    step();
    idle_inputs();
  endtask

  task automatic case_same_lane_same_bank();
    idle_inputs();
    lane_rd_valid[2] = 1'b1;
    lane_rd_index[2] = at(7, 1);
    lane_wr_valid[2] = 1'b1;
    lane_wr_index[2] = at(7, 2);
    #0.1;
    expect_true(lane_rd_grant == 4'b0100 && lane_wr_grant == '0 && bank_row[7] == 8'd1, "lane read did not beat its own write");
    step();
    lane_rd_valid[2] = 1'b0;
    #0.1;
    expect_true(lane_wr_grant == 4'b0100, "lane write not granted after its read");
    step();
    idle_inputs();
  endtask

  // every lane keeps one request on bank 5: grants must rotate evenly
  task automatic case_fairness(input logic write);
    int count [LANES];
    string kind;
    kind = write ? "writes" : "reads";
    for (int l = 0; l < LANES; l++) begin
      count[l] = 0;
    end
    idle_inputs();
    for (int n = 0; n < 100 * LANES; n++) begin
      for (int l = 0; l < LANES; l++) begin
        if (write) begin
          lane_wr_valid[l] = 1'b1;
          lane_wr_index[l] = at(5, $urandom_range(255));
        end else begin
          lane_rd_valid[l] = 1'b1;
          lane_rd_index[l] = at(5, $urandom_range(255));
        end
      end
      #0.1;
      for (int l = 0; l < LANES; l++) begin
        if (write) begin
          count[l] += int'(lane_wr_grant[l]);
        end else begin
          count[l] += int'(lane_rd_grant[l]);
        end
      end
      step();
    end
    for (int l = 0; l < LANES; l++) begin
      expect_true(count[l] == 100, $sformatf("lane %0d got %0d of %0d %s", l, count[l], 100 * LANES, kind));
    end
    $display("fairness of %s: %0d %0d %0d %0d of %0d", kind, count[0], count[1], count[2], count[3], 100 * LANES);
    idle_inputs();
  endtask

  // requests stay until granted, as the requesters hold them
  int grants_total = 0;
  int wait_longest = 0;
  int waited [LANES + LANES + 3];

  function automatic logic [INDEX_W-1:0] random_index(input int hot);
    // a few hot banks make conflicts common
    if ($urandom_range(1) == 0) begin
      return at($urandom_range(hot - 1), $urandom_range(255));
    end
    return INDEX_W'($urandom);
  endfunction

  task automatic run_random(input int cycles);
    idle_inputs();
    for (int r = 0; r < LANES + LANES + 3; r++) begin
      waited[r] = 0;
    end
    for (int n = 0; n < cycles; n++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!lane_rd_valid[l] && $urandom_range(2) == 0) begin
          lane_rd_valid[l] = 1'b1;
          lane_rd_index[l] = random_index(4);
        end
        if (!lane_wr_valid[l] && $urandom_range(5) == 0) begin
          lane_wr_valid[l] = 1'b1;
          lane_wr_index[l] = random_index(4);
        end
      end
      if (!al_wr_valid && $urandom_range(5) == 0) begin
        al_wr_valid = 1'b1;
        al_wr_index = random_index(4);
      end
      if (!sw_valid && $urandom_range(3) == 0) begin
        sw_valid = 1'b1;
        sw_write = 1'($urandom_range(1));
        sw_index = random_index(4);
      end
      if (!mm_valid && $urandom_range(7) == 0) begin
        mm_valid = 1'b1;
        mm_write = 1'($urandom_range(1));
        mm_index = random_index(4);
      end
      #0.1;
      for (int l = 0; l < LANES; l++) begin
        waited[l] = lane_rd_grant[l] || !lane_rd_valid[l] ? 0 : waited[l] + 1;
        waited[LANES + l] = lane_wr_grant[l] || !lane_wr_valid[l] ? 0 : waited[LANES + l] + 1;
      end
      for (int r = 0; r < LANES + LANES; r++) begin
        if (waited[r] > wait_longest) begin
          wait_longest = waited[r];
        end
      end
      grants_total += $countones({lane_rd_grant, lane_wr_grant, al_wr_grant, sw_grant, mm_grant});
      step();
      lane_rd_valid = lane_rd_valid & ~expect_rd_grant;
      lane_wr_valid = lane_wr_valid & ~expect_wr_grant;
      al_wr_valid = al_wr_valid && !expect_al_grant;
      sw_valid = sw_valid && !expect_sw_grant;
      mm_valid = mm_valid && !expect_mm_grant;
    end
    idle_inputs();
    $display("random: %0d cycles, %0d grants, longest lane wait %0d cycles", cycles, grants_total, wait_longest);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_inputs();
    rst = 1'b1;
    @(negedge clk);
    repeat (2) step();
    rst = 1'b0;

    case_priority();
    case_aux_bus();
    case_same_lane_same_bank();
    case_fairness(1'b0);
    case_fairness(1'b1);
    $display("directed cases done, %0d errors", errors);
    run_random(20000);

    if (errors == 0) begin
      $display("BENCH PASS tb_arbiter");
    end else begin
      $display("BENCH FAIL tb_arbiter: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL tb_arbiter: watchdog");
    $finish;
  end

endmodule
