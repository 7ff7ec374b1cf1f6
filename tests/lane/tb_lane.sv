// Unit bench of one fusion lane against a reference of the fusion arithmetic
`timescale 1ns / 1ps

module tb_lane;
  import sfu_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // lane ports
  logic scan_en = 1'b0;
  logic signed [MNORM_W-1:0] normal_gate;
  logic [STAMP_W-1:0] frame_stamp;
  logic in_valid;
  logic in_ready;
  logic [SLOT_W-1:0] in_slot;
  pixel_t in_pixel;
  logic pick_valid;
  logic [SLOT_W-1:0] pick_slot;
  logic pick_keep_valid;
  logic [1:0] pick_keep_cand;
  logic rel_valid;
  logic [SLOT_W-1:0] rel_slot;
  logic rd_valid;
  logic [INDEX_W-1:0] rd_index;
  logic rd_grant;
  logic [REC_W-1:0] rd_data;
  logic wr_valid;
  logic [INDEX_W-1:0] wr_index;
  logic [REC_W-1:0] wr_data;
  logic wr_grant;
  logic app_valid;
  logic app_ready;
  append_t app_data;
  logic busy;

  sfu_lane #(.LANE_ID(0)) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .normal_gate     (normal_gate),
    .frame_stamp     (frame_stamp),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_slot         (in_slot),
    .in_pixel        (in_pixel),
    .pick_valid      (pick_valid),
    .pick_slot       (pick_slot),
    .pick_keep_valid (pick_keep_valid),
    .pick_keep_cand  (pick_keep_cand),
    .rel_valid       (rel_valid),
    .rel_slot        (rel_slot),
    .rd_valid        (rd_valid),
    .rd_index        (rd_index),
    .rd_grant        (rd_grant),
    .rd_data         (rd_data),
    .wr_valid        (wr_valid),
    .wr_index        (wr_index),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .app_valid       (app_valid),
    .app_ready       (app_ready),
    .app_data        (app_data),
    .busy            (busy)
  );

  // reference of the fusion arithmetic, written from the formulas
  function automatic longint signed_value(input logic [63:0] bits, input int width);
    longint value;
    value = longint'(bits) << (64 - width);
    return value >>> (64 - width);
  endfunction

  function automatic longint rsqrt_entry(input longint j);
    longint low;
    longint high;
    longint middle;
    low = 0;
    high = 1 << 17;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      if ((2 * middle - 1) * (2 * middle - 1) * (2 * j + 1) < (longint'(1) << 41)) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic longint measured_weight(input meas_t m);
    longint w;
    w = longint'(m.weight) >> 4;
    return w == 0 ? 1 : w;
  endfunction

  function automatic bit reference_pass(input record_t r, input meas_t m,
                                        input logic signed [15:0] gate);
    longint dot;
    dot = signed_value(r.nx, 10) * signed_value(m.nx, 16)
          + signed_value(r.ny, 10) * signed_value(m.ny, 16)
          + signed_value(r.nz, 10) * signed_value(m.nz, 16);
    return r.valid && dot >= longint'(gate) * 256;
  endfunction

  function automatic record_t reference_fused(input record_t r, input meas_t m,
                                              input logic [7:0] stamp);
    longint w;
    longint c;
    longint q;
    longint old_position [3];
    longint measured_position [3];
    longint old_normal [3];
    longint measured_normal [3];
    longint v [3];
    longint length;
    longint top;
    longint e;
    longint f;
    longint j;
    longint rsqrt;
    longint value;
    longint new_position [3];
    longint new_normal [3];
    longint new_radius;
    record_t out;

    w = measured_weight(m);
    c = longint'(r.conf);
    q = (longint'(1) << 18) / (c + w);

    old_position[0] = signed_value(r.px, 24);
    old_position[1] = signed_value(r.py, 24);
    old_position[2] = signed_value(r.pz, 24);
    measured_position[0] = signed_value(m.px, 24);
    measured_position[1] = signed_value(m.py, 24);
    measured_position[2] = signed_value(m.pz, 24);
    old_normal[0] = signed_value(r.nx, 10);
    old_normal[1] = signed_value(r.ny, 10);
    old_normal[2] = signed_value(r.nz, 10);
    measured_normal[0] = signed_value(m.nx, 16) >>> 6;
    measured_normal[1] = signed_value(m.ny, 16) >>> 6;
    measured_normal[2] = signed_value(m.nz, 16) >>> 6;

    for (int i = 0; i < 3; i++) begin
      new_position[i] = old_position[i]
                        + ((w * (measured_position[i] - old_position[i]) * q
                            + (longint'(1) << 17)) >>> 18);
    end
    new_radius = longint'(r.radius)
                 + ((w * ((longint'(m.radius) >> 4) - longint'(r.radius)) * q
                     + (longint'(1) << 17)) >>> 18);

    length = 0;
    for (int i = 0; i < 3; i++) begin
      v[i] = c * old_normal[i] + w * measured_normal[i];
      length += v[i] * v[i];
    end
    if (length == 0) begin
      new_normal = old_normal;
    end else begin
      top = 0;
      for (int b = 0; b < 63; b++) begin
        if (length[b]) begin
          top = b;
        end
      end
      e = top / 2;
      f = 2 * e >= 14 ? length >> (2 * e - 14) : length << (14 - 2 * e);
      j = f >> 8;
      rsqrt = rsqrt_entry(j);
      for (int i = 0; i < 3; i++) begin
        value = (v[i] * rsqrt + (longint'(1) << (e + 7))) >>> (e + 8);
        new_normal[i] = value > 511 ? 511 : value < -512 ? -512 : value;
      end
    end

    out = '0;
    out.valid = 1'b1;
    out.stamp = stamp;
    out.conf = CONF_W'(c + w > 511 ? 511 : c + w);
    out.radius = RRAD_W'(new_radius);
    out.nx = RNORM_W'(new_normal[0]);
    out.ny = RNORM_W'(new_normal[1]);
    out.nz = RNORM_W'(new_normal[2]);
    out.px = POS_W'(new_position[0]);
    out.py = POS_W'(new_position[1]);
    out.pz = POS_W'(new_position[2]);
    return out;
  endfunction

  function automatic record_t reference_appended(input meas_t m, input logic [7:0] stamp);
    record_t out;
    out = '0;
    out.valid = 1'b1;
    out.stamp = stamp;
    out.conf = CONF_W'(measured_weight(m));
    out.radius = RRAD_W'(m.radius >> 4);
    out.nx = RNORM_W'(signed_value(m.nx, 16) >>> 6);
    out.ny = RNORM_W'(signed_value(m.ny, 16) >>> 6);
    out.nz = RNORM_W'(signed_value(m.nz, 16) >>> 6);
    out.px = m.px;
    out.py = m.py;
    out.pz = m.pz;
    return out;
  endfunction

  // surfel banks
  record_t memory [1 << INDEX_W];

  function automatic logic [RNORM_W-1:0] random_record_normal();
    case ($urandom_range(0, 9))
      0: return '0;
      1: return RNORM_W'($urandom_range(0, 1023));
      default: return RNORM_W'(int'($urandom_range(0, 512)) - 256);
    endcase
  endfunction

  function automatic record_t random_record();
    record_t r;
    r = record_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    r.valid = $urandom_range(0, 9) != 0;
    r.nx = random_record_normal();
    r.ny = random_record_normal();
    r.nz = random_record_normal();
    case ($urandom_range(0, 9))
      0: r.conf = '0;
      1: r.conf = 9'd511;
      2: r.conf = CONF_W'($urandom_range(0, 15));
      default: r.conf = CONF_W'($urandom());
    endcase
    return r;
  endfunction

  // test configuration
  int read_grant_percent;
  int write_grant_percent;
  int append_ready_percent;
  int offer_percent;
  int candidate_mode;

  // bench state per slot
  typedef enum logic [2:0] {FREE, ADMITTED, PICKED, WRITTEN, RELEASED} slot_state_t;

  slot_state_t state [SLOTS];
  logic [CANDS-1:0] flight_valid [SLOTS];
  logic [INDEX_W-1:0] flight_index [SLOTS][CANDS];
  logic expect_matched [SLOTS];
  logic [1:0] expect_cand [SLOTS];
  record_t expect_record [SLOTS];
  logic [31:0] expect_seq [SLOTS];
  longint first_read [SLOTS];
  logic [CANDS-1:0] reads_seen [SLOTS];
  longint write_cycle [SLOTS];

  longint cycle;
  int errors;
  int admitted;
  int matched_count;
  int appended_count;
  int zero_length_count;
  int saturated_conf_count;
  int unit_divisor_count;
  int deferred_release_count;
  int dump_file;
  int loop_min;
  int loop_max;
  int loop_count;
  logic [31:0] next_seq;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit index_in_flight(input logic [INDEX_W-1:0] index);
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < CANDS; c++) begin
        if (flight_valid[s][c] && flight_index[s][c] == index) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // pixel generation, candidates disjoint from the in-flight set
  function automatic pixel_t random_pixel();
    pixel_t p;
    int count;
    logic [INDEX_W-1:0] index;
    logic [CANDS-1:0] mask;
    record_t aligned;
    bit unique_index;

    p = '0;
    p.seq = next_seq;
    p.meas = meas_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    if ($urandom_range(0, 9) == 0) begin
      p.meas.weight = WEIGHT_W'($urandom_range(0, 15));
    end

    case (candidate_mode)
      0: count = 4;
      default: count = $urandom_range(0, 9) < 6 ? 4 : $urandom_range(0, 3);
    endcase
    mask = CANDS'((1 << count) - 1);
    if (candidate_mode == 2 && $urandom_range(0, 3) == 0) begin
      mask = CANDS'($urandom());
    end

    for (int c = 0; c < CANDS; c++) begin
      do begin
        index = INDEX_W'($urandom());
        unique_index = !index_in_flight(index);
        for (int k = 0; k < c; k++) begin
          if (p.cand[k].index == index) begin
            unique_index = 1'b0;
          end
        end
      end while (!unique_index);
      p.cand[c].index = index;
      p.cand[c].valid = mask[c];
    end

    // steer the measurement towards one candidate so that matches are common
    if (mask != '0 && $urandom_range(0, 3) != 0) begin
      aligned = memory[p.cand[$urandom_range(0, 3)].index];
      p.meas.nx = MNORM_W'(signed_value(aligned.nx, 10) * 64 + int'($urandom_range(0, 255)) - 128);
      p.meas.ny = MNORM_W'(signed_value(aligned.ny, 10) * 64 + int'($urandom_range(0, 255)) - 128);
      p.meas.nz = MNORM_W'(signed_value(aligned.nz, 10) * 64 + int'($urandom_range(0, 255)) - 128);
      if ($urandom_range(0, 1) == 0) begin
        p.meas.px = aligned.px + POS_W'(int'($urandom_range(0, 8191)) - 4096);
        p.meas.py = aligned.py + POS_W'(int'($urandom_range(0, 8191)) - 4096);
        p.meas.pz = aligned.pz + POS_W'(int'($urandom_range(0, 8191)) - 4096);
      end
    end
    // degenerate records whose blended normal has zero length
    if (candidate_mode == 3 && $urandom_range(0, 2) == 0) begin
      for (int c = 0; c < CANDS; c++) begin
        if (!index_in_flight(p.cand[c].index)) begin
          memory[p.cand[c].index].valid = 1'b1;
          memory[p.cand[c].index].nx = '0;
          memory[p.cand[c].index].ny = '0;
          memory[p.cand[c].index].nz = '0;
        end
      end
      p.meas.nx = MNORM_W'(int'($urandom_range(0, 127)) - 64);
      p.meas.ny = MNORM_W'(int'($urandom_range(0, 127)) - 64);
      p.meas.nz = MNORM_W'(int'($urandom_range(0, 127)) - 64);
    end
    if ($urandom_range(0, 19) == 0) begin
      p.meas.nx = MNORM_W'(int'($urandom_range(0, 127)) - 64);
      p.meas.ny = MNORM_W'(int'($urandom_range(0, 127)) - 64);
      p.meas.nz = MNORM_W'(int'($urandom_range(0, 127)) - 64);
    end
    return p;
  endfunction

  // dispatch, bank and allocator models, driven on the falling edge
  logic want_offer;
  logic [255:0] noise;

  always @(negedge clk) begin
    noise = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom()};
    rd_grant <= rd_valid && int'($urandom_range(0, 99)) < read_grant_percent;
    wr_grant <= wr_valid && int'($urandom_range(0, 99)) < write_grant_percent;
    app_ready <= int'($urandom_range(0, 99)) < append_ready_percent;
    if (!rst && want_offer && in_ready && int'($urandom_range(0, 99)) < offer_percent) begin
      in_valid <= 1'b1;
      in_pixel <= random_pixel();
    end else begin
      in_valid <= 1'b0;
      in_pixel <= noise[$bits(pixel_t)-1:0];
    end
  end

  // read data in cycle g + 5, macro access at the end of g + 1
  logic [3:0] read_pipe_valid;
  logic [INDEX_W-1:0] read_pipe_index;
  record_t read_pipe_data [3];
  logic write_pending;
  logic [INDEX_W-1:0] write_pending_index;
  record_t write_pending_data;

  always @(posedge clk) begin
    read_pipe_valid <= {read_pipe_valid[2:0], rd_valid && rd_grant};
    read_pipe_index <= rd_index;
    read_pipe_data[0] <= memory[read_pipe_index];
    read_pipe_data[1] <= read_pipe_data[0];
    read_pipe_data[2] <= read_pipe_data[1];
    rd_data <= read_pipe_valid[3] ? read_pipe_data[2] : record_t'('x);
    if (write_pending) begin
      memory[write_pending_index] = write_pending_data;
    end
    write_pending <= wr_valid && wr_grant;
    write_pending_index <= wr_index;
    write_pending_data <= wr_data;
  end

  // checks against the reference
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // admission
      if (in_valid && in_ready) begin
        int s;
        record_t best;
        bit any;
        s = in_slot;
        if (state[s] != FREE) begin
          fail($sformatf("admission into busy slot %0d", s));
        end
        state[s] = ADMITTED;
        admitted++;
        next_seq++;
        any = 1'b0;
        expect_cand[s] = '0;
        expect_seq[s] = in_pixel.seq;
        reads_seen[s] = '0;
        first_read[s] = -1;
        write_cycle[s] = -1;
        for (int c = 0; c < CANDS; c++) begin
          flight_valid[s][c] = in_pixel.cand[c].valid;
          flight_index[s][c] = in_pixel.cand[c].index;
          if (in_pixel.cand[c].valid
              && reference_pass(memory[in_pixel.cand[c].index], in_pixel.meas, normal_gate)
              && (!any || memory[in_pixel.cand[c].index].conf > best.conf)) begin
            any = 1'b1;
            best = memory[in_pixel.cand[c].index];
            expect_cand[s] = 2'(c);
          end
        end
        expect_matched[s] = any;
        if (any) begin
          expect_record[s] = reference_fused(best, in_pixel.meas, frame_stamp);
          if (dump_file != 0) begin
            $fdisplay(dump_file, "%h %h %h %h", best, in_pixel.meas, frame_stamp, expect_record[s]);
          end
          if (best.conf + measured_weight(in_pixel.meas) > 511) begin
            saturated_conf_count++;
          end
          if (best.conf + measured_weight(in_pixel.meas) == 1) begin
            unit_divisor_count++;
          end
          if (signed_value(best.nx, 10) * best.conf + (signed_value(in_pixel.meas.nx, 16) >>> 6)
                * measured_weight(in_pixel.meas) == 0
              && signed_value(best.ny, 10) * best.conf + (signed_value(in_pixel.meas.ny, 16) >>> 6)
                * measured_weight(in_pixel.meas) == 0
              && signed_value(best.nz, 10) * best.conf + (signed_value(in_pixel.meas.nz, 16) >>> 6)
                * measured_weight(in_pixel.meas) == 0) begin
            zero_length_count++;
          end
        end else begin
          expect_record[s] = reference_appended(in_pixel.meas, frame_stamp);
        end
      end

      // reads
      if (rd_valid && rd_grant) begin
        bit found;
        found = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          for (int c = 0; c < CANDS; c++) begin
            if (state[s] == ADMITTED && flight_valid[s][c] && flight_index[s][c] == rd_index) begin
              found = 1'b1;
              if (reads_seen[s][c]) begin
                fail($sformatf("slot %0d candidate %0d read twice", s, c));
              end
              if ((reads_seen[s] >> c) != '0) begin
                fail($sformatf("slot %0d candidates read out of order", s));
              end
              reads_seen[s][c] = 1'b1;
              if (first_read[s] < 0) begin
                first_read[s] = cycle;
              end
            end
          end
        end
        if (!found) begin
          fail($sformatf("read of index %0d outside the in-flight set", rd_index));
        end
      end

      // picks
      if (pick_valid) begin
        int s;
        s = pick_slot;
        if (state[s] != ADMITTED) begin
          fail($sformatf("pick of slot %0d in state %s", s, state[s].name()));
        end
        if (reads_seen[s] != flight_valid[s]) begin
          fail($sformatf("pick of slot %0d before all its reads", s));
        end
        if (pick_keep_valid != expect_matched[s]) begin
          fail($sformatf("slot %0d matched %0b, expected %0b", s, pick_keep_valid,
                         expect_matched[s]));
        end else if (pick_keep_valid && pick_keep_cand != expect_cand[s]) begin
          fail($sformatf("slot %0d kept candidate %0d, expected %0d", s, pick_keep_cand,
                         expect_cand[s]));
        end
        state[s] = PICKED;
        for (int c = 0; c < CANDS; c++) begin
          if (!(pick_keep_valid && pick_keep_cand == 2'(c))) begin
            flight_valid[s][c] = 1'b0;
          end
        end
      end

      // writes
      if (wr_valid && wr_grant) begin
        bit found;
        found = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (state[s] == PICKED && expect_matched[s] && flight_index[s][expect_cand[s]] == wr_index
              && flight_valid[s][expect_cand[s]]) begin
            found = 1'b1;
            if (wr_data != expect_record[s]) begin
              fail($sformatf("slot %0d index %0d wrote %h, expected %h", s, wr_index, wr_data,
                             expect_record[s]));
            end
            state[s] = WRITTEN;
            write_cycle[s] = cycle;
            matched_count++;
            if (first_read[s] >= 0) begin
              int loop;
              loop = int'(cycle - first_read[s]);
              loop_count++;
              if (loop < loop_min) loop_min = loop;
              if (loop > loop_max) loop_max = loop;
            end
          end
        end
        if (!found) begin
          fail($sformatf("write of index %0d that no picked slot owns", wr_index));
        end
      end

      // appends
      if (app_valid && app_ready) begin
        bit found;
        found = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          if (state[s] == PICKED && !expect_matched[s] && expect_seq[s] == app_data.seq) begin
            found = 1'b1;
            if (app_data.rec != expect_record[s]) begin
              fail($sformatf("slot %0d appended %h, expected %h", s, app_data.rec,
                             expect_record[s]));
            end
            if (!(rel_valid && rel_slot == SLOT_W'(s))) begin
              fail($sformatf("slot %0d not released at its hand-off", s));
            end
            state[s] = WRITTEN;
            appended_count++;
          end
        end
        if (!found) begin
          fail($sformatf("append of sequence %0d that no picked slot owns", app_data.seq));
        end
      end

      // releases, the cycle after the write unless a hand-off takes the port
      if (rel_valid) begin
        int s;
        s = rel_slot;
        if (state[s] != WRITTEN) begin
          fail($sformatf("release of slot %0d in state %s", s, state[s].name()));
        end else if (expect_matched[s] && cycle <= write_cycle[s]) begin
          fail($sformatf("slot %0d released in the cycle of its write", s));
        end
        state[s] = FREE;
        flight_valid[s] = '0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == WRITTEN && expect_matched[s] && write_cycle[s] == cycle - 1) begin
          if (app_valid && app_ready) begin
            deferred_release_count++;
          end else begin
            fail($sformatf("slot %0d not released the cycle after its write", s));
          end
        end
      end
    end
  end

  // bench control
  task automatic reset_bench();
    for (int s = 0; s < SLOTS; s++) begin
      state[s] = FREE;
      flight_valid[s] = '0;
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    want_offer = 1'b0;
    waited = 0;
    while (busy && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    if (busy) begin
      fail("lane did not drain");
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] != FREE) begin
        fail($sformatf("slot %0d left in state %s", s, state[s].name()));
      end
    end
  endtask

  task automatic run_phase(input string name, input int pixels, input logic signed [15:0] gate,
                           input int read_percent, input int write_percent,
                           input int append_percent, input int offer, input int mode);
    int start;
    @(negedge clk);
    normal_gate = gate;
    frame_stamp = STAMP_W'($urandom());
    read_grant_percent = read_percent;
    write_grant_percent = write_percent;
    append_ready_percent = append_percent;
    offer_percent = offer;
    candidate_mode = mode;
    start = admitted;
    want_offer = 1'b1;
    while (admitted - start < pixels) begin
      @(posedge clk);
    end
    drain(20000);
    $display("phase %s pixels %0d gate %0d, matched %0d appended %0d so far", name, pixels, gate,
             matched_count, appended_count);
  endtask

  // lane clock edges, to see that the gate closes when the lane is idle
  int lane_clock_edges;

  always @(posedge dut.lane_clk) begin
    lane_clock_edges++;
  end

  initial begin
    int loop_direct;
    int throughput_start;
    int throughput_cycles;
    real rate;

    errors = 0;
    admitted = 0;
    matched_count = 0;
    appended_count = 0;
    zero_length_count = 0;
    saturated_conf_count = 0;
    unit_divisor_count = 0;
    deferred_release_count = 0;
    dump_file = 0;
    begin
      string dump_name;
      if ($value$plusargs("dump=%s", dump_name)) begin
        dump_file = $fopen(dump_name, "w");
      end
    end
    loop_min = 1 << 30;
    loop_max = 0;
    loop_count = 0;
    next_seq = 0;
    cycle = 0;
    want_offer = 1'b0;
    in_valid = 1'b0;
    normal_gate = CFG_RESET.normal_gate;
    frame_stamp = 8'd0;
    read_grant_percent = 100;
    write_grant_percent = 100;
    append_ready_percent = 100;
    offer_percent = 100;
    candidate_mode = 0;
    for (int i = 0; i < (1 << INDEX_W); i++) begin
      memory[i] = random_record();
    end
    reset_bench();

    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // read-modify-write loop without contention
    run_phase("loop", 200, -16'sd16384, 100, 100, 100, 3, 0);
    loop_direct = loop_min;
    $display("loop: macro read of candidate 0 to macro write, %0d cycles", loop_direct);
    if (loop_direct > 24) begin
      fail($sformatf("loop of %0d cycles exceeds 24", loop_direct));
    end

    // the gate closes once the lane is idle
    begin
      int edges;
      repeat (4) @(posedge clk);
      edges = lane_clock_edges;
      repeat (20) @(posedge clk);
      if (lane_clock_edges != edges) begin
        fail("lane clock runs while the lane is idle");
      end
    end

    // throughput with four candidates and no contention
    @(negedge clk);
    normal_gate = CFG_RESET.normal_gate;
    read_grant_percent = 100;
    write_grant_percent = 100;
    append_ready_percent = 100;
    offer_percent = 100;
    candidate_mode = 0;
    want_offer = 1'b1;
    repeat (100) @(posedge clk);
    throughput_start = admitted;
    throughput_cycles = 2000;
    repeat (throughput_cycles) @(posedge clk);
    rate = real'(admitted - throughput_start) / real'(throughput_cycles);
    $display("throughput: %0.3f pixels per cycle", rate);
    if (rate < 0.249) begin
      fail($sformatf("throughput %0.3f below one pixel in four cycles", rate));
    end
    drain(20000);

    // random traffic
    run_phase("cos45", 6000, CFG_RESET.normal_gate, 90, 90, 80, 60, 1);
    run_phase("contended", 6000, 16'sd8192, 30, 40, 30, 100, 2);
    run_phase("gate-zero", 6000, 16'sd0, 70, 50, 50, 80, 2);
    run_phase("gate-any", 6000, -16'sd32768, 100, 100, 100, 100, 1);
    run_phase("gate-high", 3000, 16'sd16000, 60, 60, 20, 100, 2);
    run_phase("degenerate", 3000, 16'sd0, 80, 70, 60, 100, 3);

    // engine reset in the middle of traffic
    @(negedge clk);
    normal_gate = 16'sd0;
    read_grant_percent = 50;
    write_grant_percent = 50;
    append_ready_percent = 50;
    offer_percent = 100;
    candidate_mode = 1;
    want_offer = 1'b1;
    repeat (300) @(posedge clk);
    @(negedge clk);
    want_offer = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    reset_bench();
    #0.2;
    if (busy || !in_ready || rd_valid || wr_valid || app_valid || pick_valid || rel_valid) begin
      fail($sformatf("lane not idle after reset: busy %0b ready %0b rd %0b wr %0b app %0b rel %0b",
                     busy, in_ready, rd_valid, wr_valid, app_valid, rel_valid));
    end
    run_phase("after-reset", 3000, CFG_RESET.normal_gate, 80, 80, 80, 100, 1);

    $display("matched %0d, appended %0d, zero-length normals %0d, saturated conf %0d, s = 1 %0d",
             matched_count, appended_count, zero_length_count, saturated_conf_count,
             unit_divisor_count);
    $display("loop over %0d writes: %0d to %0d cycles, %0d write releases deferred by a hand-off",
             loop_count, loop_min, loop_max, deferred_release_count);
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    if (zero_length_count == 0 || saturated_conf_count == 0 || unit_divisor_count == 0
        || deferred_release_count == 0) begin
      fail("a corner of the arithmetic was never reached");
    end
    if (errors == 0) begin
      $display("PASS tb_lane");
    end else begin
      $display("FAIL tb_lane, %0d errors", errors);
      $error("tb_lane failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #4000000;
    $display("FAIL tb_lane, timeout");
    $error("timeout");
    $finish;
  end

endmodule
