// Top-level testbench of the surfel fusion engine
module sfu_tb;
  import sfu_pkg::*;
  import sfu_ref_pkg::*;
  import sfu_fault_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic clk;
  logic rst_n;
  logic meas_tvalid;
  logic meas_tready;
  logic [MEAS_W-1:0] meas_tdata;
  logic meas_tuser;
  logic meas_tlast;
  logic win_tvalid;
  logic win_tready;
  logic [WIN_W-1:0] win_tdata;
  logic win_tlast;
  logic mm_req_valid;
  logic mm_req_ready;
  logic [1:0] mm_req_op;
  logic [INDEX_W-1:0] mm_req_index;
  logic [REC_W-1:0] mm_req_data;
  logic mm_rsp_valid;
  logic mm_rsp_ready;
  logic [1:0] mm_rsp_status;
  logic [INDEX_W-1:0] mm_rsp_index;
  logic [REC_W-1:0] mm_rsp_data;
  logic evt_valid;
  logic evt_ready;
  logic [EVT_W-1:0] evt_data;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;

  // TAP inputs change just after the falling edge of tck. The run's class sets them through this
  // block, because the simulator does not always re-evaluate logic behind a signal that a class
  // task writes while no other clock runs.
  logic tms_drive;
  logic tdi_drive;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  always @(negedge tck) begin
    #1;
    tms = tms_drive;
    tdi = tdi_drive;
  end
  logic tdo;
  logic tdo_en;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The resets and test-mode pins are set through an event for the same reason. In the netlist,
  // gates behind rst_n and test_mode that only a class write had changed kept their old outputs
  // until one of their other inputs moved.
  logic rst_n_drive;
  logic trst_n_drive;
  logic test_mode_drive;
  logic scan_en_drive;
  event pins_set;

  initial begin
    rst_n_drive = 1'b0;
    trst_n_drive = 1'b0;
    test_mode_drive = 1'b0;
    scan_en_drive = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(pins_set) begin
    rst_n = rst_n_drive;
    trst_n = trst_n_drive;
    test_mode = test_mode_drive;
    scan_en = scan_en_drive;
  end

  sfu dut (.*);

  // run control
  string test_name;
  real clk_period;
  real tck_period;
  real test_clk_period;
  bit clk_running;
  bit tck_running;
  bit test_clk_running;
  longint cycle;
  longint cycle_limit;
  int errors;
  map_model model;

  string case_name;
  int case_errors;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d, %0t: %s", test_name, cycle, $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic case_begin(input string name, input string what);
    case_name = name;
    case_errors = errors;
    $display("CASE %s: %s", name, what);
  endtask

  task automatic case_end();
    $display("CASE %s %s", case_name, (errors == case_errors) ? "pass" : "FAIL");
  endtask

  // clocks
  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  endtask

  task automatic run_tck();
    forever begin
      wait (tck_running);
      #(tck_period / 2.0);
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
    end
  endtask

  task automatic run_test_clk();
    forever begin
      wait (test_clk_running);
      #(test_clk_period / 2.0);
      test_clk = 1'b1;
      #(test_clk_period / 2.0);
      test_clk = 1'b0;
    end
  endtask

  // The reset synchronizer and the port registers have no asynchronous clear, so the outputs keep
  // their power-up state until the first reset has acted. The monitors judge them only from the
  // edge after rst_n has been sampled low for its minimum length and then high. Scan shift loads
  // every register with chain data, so test mode disarms them until the next such reset.
  localparam int RESET_MIN_CYCLES = 4;
  int reset_low_edges;
  bit outputs_defined;

  always @(posedge clk) begin : reset_watch
    if (test_mode) begin
      reset_low_edges <= 0;
      outputs_defined <= 1'b0;
    end else if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
    end else begin
      if (reset_low_edges >= RESET_MIN_CYCLES)
        outputs_defined <= 1'b1;
      reset_low_edges <= 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit > 0 && cycle == cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $display("NOTE state: %0d pixels sent, %0d taken (last at cycle %0d), %0d windows taken, %0d beats queued",
               model.next_seq(), meas_pixels_accepted, last_pixel_cycle, win_accepted, meas_q.size());
      $display("NOTE state: readies %b%b%b, evt_valid %b, %0d events, %0d responses, %0d requests queued, %0d open",
               meas_tready, win_tready, mm_req_ready, evt_valid, events_seen, mm_responses, mm_q.size(),
               mm_out.size());
      $finish;
    end
  end

  always @(posedge clk) begin
    if (model != null) begin
      while (model.errors.size() > 0)
        fail(model.errors.pop_front());
    end
  end

  // ---------------------------------------------------------------------------------------------
  // streams

  typedef struct {
    logic [MEAS_W-1:0] data;
    bit user;
    bit last;
    int seq;
  } meas_item_t;

  typedef struct {
    logic [WIN_W-1:0] data;
    bit last;
    int seq;
  } win_item_t;

  meas_item_t meas_q [$];
  win_item_t win_q [$];
  meas_item_t meas_cur;
  win_item_t win_cur;
  bit meas_busy;
  bit win_busy;
  bit stream_coupled;
  bit meas_hold;
  bit win_hold;
  int meas_gap_pct;
  int win_gap_pct;
  bit stream_flush;
  longint meas_pixels_accepted;
  longint win_accepted;
  longint last_pixel_cycle;
  longint win_take_cycle;
  longint win_lead_max;
  longint meas_lead_max;
  int evict_after_seq [int];
  int evict_delay_of_seq [int];

  typedef struct {
    longint due;
    int index;
  } timed_evict_t;

  timed_evict_t timed_evicts [$];

  always @(posedge clk) begin : stream_driver
    bit meas_fire;
    bit win_fire;
    longint lead;
    meas_fire = meas_tvalid && meas_tready;
    win_fire = win_tvalid && win_tready;
    if (meas_fire) begin
      meas_busy = 0;
      if (!meas_cur.user) begin
        meas_pixels_accepted++;
        last_pixel_cycle = cycle;
        if (evict_after_seq.exists(meas_cur.seq))
          timed_evicts.push_back('{due: cycle + evict_delay_of_seq[meas_cur.seq], index: evict_after_seq[meas_cur.seq]});
      end
    end
    if (win_fire) begin
      win_busy = 0;
      win_accepted++;
      win_take_cycle = cycle;
    end
    lead = win_accepted - meas_pixels_accepted;
    if (lead > win_lead_max)
      win_lead_max = lead;
    if (-lead > meas_lead_max)
      meas_lead_max = -lead;

    if (stream_flush) begin
      meas_busy = 0;
      win_busy = 0;
      meas_q.delete();
      win_q.delete();
    end else if (stream_coupled) begin
      if (!meas_busy && !win_busy && !meas_hold && meas_q.size() > 0) begin
        meas_cur = meas_q.pop_front();
        meas_busy = 1;
        if (!meas_cur.user) begin
          if (win_q.size() == 0) begin
            fail("bench: coupled source has no window for its pixel");
          end else begin
            win_cur = win_q.pop_front();
            win_busy = 1;
          end
        end
      end
    end else begin
      if (!meas_busy && !meas_hold && meas_q.size() > 0 && $urandom_range(99) >= meas_gap_pct) begin
        meas_cur = meas_q.pop_front();
        meas_busy = 1;
      end
      if (!win_busy && !win_hold && win_q.size() > 0 && $urandom_range(99) >= win_gap_pct) begin
        win_cur = win_q.pop_front();
        win_busy = 1;
      end
    end
    meas_tvalid <= meas_busy;
    meas_tdata <= meas_cur.data;
    meas_tuser <= meas_cur.user;
    meas_tlast <= meas_cur.last;
    win_tvalid <= win_busy;
    win_tdata <= win_cur.data;
    win_tlast <= win_cur.last;
  end

  // ---------------------------------------------------------------------------------------------
  // events

  int evt_ready_pct;
  bit evt_block;
  bit evt_check_hold;
  bit evt_was_stalled;
  logic [EVT_W-1:0] evt_held;
  longint events_seen;
  int cull_log [$];
  int cull_stamp_log [$];
  longint cull_cycle_log [$];
  int append_log [$];
  bit grow_pool;
  int conf_pool [$];
  int pool_limit;

  function automatic void handle_event(input logic [EVT_W-1:0] word);
    event_t e;
    e = event_t'(word);
    events_seen++;
    if (e.reserved != 0)
      fail($sformatf("event %h has reserved bits set", word));
    case (e.kind)
      EVT_APPEND: begin
        model.on_append(int'(e.seq), int'(e.index), e.stamp);
        append_log.push_back(int'(e.index));
        if (grow_pool && conf_pool.size() < pool_limit)
          conf_pool.push_back(int'(e.index));
      end
      EVT_MAP_FULL: begin
        if (e.index != 0)
          fail($sformatf("map-full event %h carries an index", word));
        model.on_map_full(int'(e.seq), e.stamp);
      end
      EVT_CULL: begin
        model.on_cull(int'(e.index), e.stamp);
        cull_log.push_back(int'(e.index));
        cull_stamp_log.push_back(int'(e.stamp));
        cull_cycle_log.push_back(cycle);
      end
      EVT_TILE_MISALIGNED: begin
        if (e.index != 0)
          fail($sformatf("tile-misaligned event %h carries an index", word));
        model.on_misaligned(int'(e.seq), e.stamp);
      end
      default: fail($sformatf("event %h has unknown kind %0d", word, e.kind));
    endcase
  endfunction

  always @(posedge clk) begin : event_monitor
    if (outputs_defined) begin
      if (evt_check_hold && evt_was_stalled && (!evt_valid || evt_data != evt_held))
        fail($sformatf("event withdrawn or changed before it was taken (%h, then valid %0d data %h)", evt_held,
                       evt_valid, evt_data));
      evt_was_stalled = evt_valid && !evt_ready;
      evt_held = evt_data;
      if (evt_valid && evt_ready)
        handle_event(evt_data);
    end
    evt_ready <= !evt_block && ($urandom_range(99) < evt_ready_pct);
  end

  // ---------------------------------------------------------------------------------------------
  // map-manager port

  typedef struct {
    logic [1:0] op;
    int index;
    record_t data;
  } mm_req_t;

  mm_req_t mm_q [$];
  mm_req_t mm_out [$];
  mm_req_t mm_cur;
  bit mm_busy;
  bit mm_flush;
  int mm_rsp_ready_pct;
  bit mm_check_hold;
  bit mm_was_stalled;
  logic [REC_W+INDEX_W+1:0] mm_held;
  longint mm_responses;
  longint mm_take_cycle;
  int loaded_log [$];
  logic [1:0] mm_last_status;

  function automatic void handle_mm_response(input mm_req_t req, input logic [1:0] status, input int index,
                                             input record_t data);
    mm_responses++;
    mm_last_status = status;
    case (req.op)
      MM_OP_LOAD: begin
        if (status == MM_OK)
          loaded_log.push_back(index);
        model.on_load(status, index, data, req.data);
      end
      MM_OP_EVICT: begin
        if (index != req.index)
          fail($sformatf("evict of %0d answered with index %0d", req.index, index));
        model.on_evict(req.index, status, data);
      end
      default: begin
        if (status != MM_BAD_OP)
          fail($sformatf("op %0d answered status %0d, expected BAD_OP", req.op, status));
      end
    endcase
  endfunction

  always @(posedge clk) begin : mm_driver
    if (outputs_defined) begin
      if (mm_check_hold && mm_was_stalled && (!mm_rsp_valid || {mm_rsp_status, mm_rsp_index, mm_rsp_data} != mm_held))
        fail("map-manager response withdrawn or changed before it was taken");
      mm_was_stalled = mm_rsp_valid && !mm_rsp_ready;
      mm_held = {mm_rsp_status, mm_rsp_index, mm_rsp_data};
    end

    if (mm_req_valid && mm_req_ready) begin
      mm_out.push_back(mm_cur);
      mm_busy = 0;
      mm_take_cycle = cycle;
    end
    if (outputs_defined && mm_rsp_valid && mm_rsp_ready) begin
      if (mm_out.size() == 0)
        fail("map-manager response without a request");
      else
        handle_mm_response(mm_out.pop_front(), mm_rsp_status, int'(mm_rsp_index), record_t'(mm_rsp_data));
    end
    while (timed_evicts.size() > 0 && timed_evicts[0].due <= cycle) begin
      mm_q.push_back('{op: MM_OP_EVICT, index: timed_evicts[0].index, data: '0});
      void'(timed_evicts.pop_front());
    end
    if (mm_flush) begin
      mm_busy = 0;
      mm_q.delete();
      mm_out.delete();
      timed_evicts.delete();
    end else if (!mm_busy && mm_q.size() > 0) begin
      mm_cur = mm_q.pop_front();
      mm_busy = 1;
    end
    mm_req_valid <= mm_busy;
    mm_req_op <= mm_cur.op;
    mm_req_index <= INDEX_W'(mm_cur.index);
    mm_req_data <= REC_W'(mm_cur.data);
    mm_rsp_ready <= ($urandom_range(99) < mm_rsp_ready_pct);
  end

  // ---------------------------------------------------------------------------------------------
  // TAP

  typedef enum int {
    TLR,
    RTI,
    SEL_DR,
    CAP_DR,
    SH_DR,
    EX1_DR,
    PAUSE_DR,
    EX2_DR,
    UPD_DR,
    SEL_IR,
    CAP_IR,
    SH_IR,
    EX1_IR,
    PAUSE_IR,
    EX2_IR,
    UPD_IR
  } tap_state_e;

  function automatic tap_state_e tap_next(input tap_state_e s, input bit m);
    case (s)
      TLR: return m ? TLR : RTI;
      RTI: return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EX1_DR : SH_DR;
      SH_DR: return m ? EX1_DR : SH_DR;
      EX1_DR: return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EX2_DR : PAUSE_DR;
      EX2_DR: return m ? UPD_DR : SH_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR : CAP_IR;
      CAP_IR: return m ? EX1_IR : SH_IR;
      SH_IR: return m ? EX1_IR : SH_IR;
      EX1_IR: return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EX2_IR : PAUSE_IR;
      EX2_IR: return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  tap_state_e tap_state;
  bit tap_check_en;
  longint tdo_en_checks;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_check_en) begin
        tdo_en_checks++;
        if (tdo_en !== ((tap_state == SH_DR) || (tap_state == SH_IR)))
          fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end


  // ---------------------------------------------------------------------------------------------
  // procedures of the runs

  class bench_control;

    // pins behind pins_set
    function void set_rst_n(input bit value);
      rst_n_drive = value;
      ->pins_set;
    endfunction

    function void set_trst_n(input bit value);
      trst_n_drive = value;
      ->pins_set;
    endfunction

    function void set_test_mode(input bit value);
      test_mode_drive = value;
      ->pins_set;
    endfunction

    function void set_scan_en(input bit value);
      scan_en_drive = value;
      ->pins_set;
    endfunction

    // generator state, both streams
    int tile_length;
    int tile_position;
    int window_run;
    bit flip_next_meas_last;

    function void push_pixel(input meas_t meas, input logic [WIN_W-1:0] window, output bit matched);
      bit nominal_last;
      bit meas_last;
      bit window_end;
      bit misaligned;
      int seq;
      cands_t cands;
      nominal_last = (tile_position >= tile_length - 1);
      meas_last = nominal_last ^ flip_next_meas_last;
      flip_next_meas_last = 0;
      window_end = nominal_last || (window_run == TILE_PIXELS - 1);
      window_run = window_end ? 0 : window_run + 1;
      tile_position = nominal_last ? 0 : tile_position + 1;
      misaligned = (meas_last != window_end);
      seq = model.next_seq();
      model.pixel(meas, window, misaligned, cands, matched);
      meas_q.push_back('{data: MEAS_W'(meas), user: 1'b0, last: meas_last, seq: seq});
      win_q.push_back('{data: window, last: nominal_last, seq: seq});
    endfunction

    function void push_cfg(input cfg_t c);
      model.apply_cfg(c);
      meas_q.push_back('{data: beat_from_cfg(c), user: 1'b1, last: 1'($urandom_range(1)), seq: -1});
    endfunction

    task flush_streams();
      stream_flush = 1;
      repeat (2) @(posedge clk);
      stream_flush = 0;
      tile_position = 0;
      window_run = 0;
      flip_next_meas_last = 0;
      evict_after_seq.delete();
      evict_delay_of_seq.delete();
    endtask

    function void mm_load(input record_t data);
      model.loads_outstanding++;
      mm_q.push_back('{op: MM_OP_LOAD, index: $urandom_range(4095), data: data});
    endfunction

    function void mm_evict(input int index);
      mm_q.push_back('{op: MM_OP_EVICT, index: index, data: record_t'({$urandom, $urandom, $urandom, $urandom})});
    endfunction

    function bit mm_idle();
      return mm_q.size() == 0 && !mm_busy && mm_out.size() == 0 && timed_evicts.size() == 0;
    endfunction

    task mm_wait_idle(input string where);
      longint start;
      start = cycle;
      while (!mm_idle()) begin
        @(posedge clk);
        if (cycle - start > 60000) begin
          fail($sformatf("%s: map-manager requests still open after %0d cycles", where, cycle - start));
          return;
        end
      end
    endtask

    task flush_mm();
      mm_flush = 1;
      repeat (2) @(posedge clk);
      mm_flush = 0;
    endtask

    task tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge tck);
      tms_drive = tms_value;
      tdi_drive = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    endtask

    task tap_reset_by_tms();
      bit unused;
      repeat (5)
        tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
    endtask

    // With tap_pause set, clk stops while only the TAP shifts, to save simulation time. Nothing
    // crosses between the clocks then: the select crosses after Update-DR, with clk running again.
    bit tap_pause;

    task tap_ir(input logic [IR_W-1:0] code, output logic [IR_W-1:0] captured);
      bit out;
      bit running;
      running = clk_running;
      if (tap_pause)
        clk_running = 0;
      tap_clock(1, 0, out);
      tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      tap_clock(0, 0, out);
      for (int i = 0; i < IR_W; i++) begin
        tap_clock(i == IR_W - 1, code[i], out);
        captured[i] = out;
      end
      tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      clk_running = running;
    endtask

    // from Run-Test/Idle; returns at the falling edge of tck in Update-DR, where the register is written
    task tap_dr_to_update(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
      bit out;
      bit running;
      running = clk_running;
      data_out = '0;
      if (tap_pause)
        clk_running = 0;
      tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      tap_clock(0, 0, out);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, data_in[i], out);
        data_out[i] = out;
      end
      clk_running = running;
      tap_clock(1, 0, out);
      @(negedge tck);
      tms_drive = 0;
    endtask

    task tap_dr(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
      tap_dr_to_update(length, data_in, data_out);
      @(posedge tck);
    endtask

    task tap_write(input logic [IR_W-1:0] code, input int length, input logic [255:0] value);
      logic [IR_W-1:0] captured;
      logic [255:0] unused;
      tap_ir(code, captured);
      if (captured != 4'b0001)
        fail($sformatf("IR captured %b, expected 0001", captured));
      tap_dr(length, value, unused);
    endtask

    // ---------------------------------------------------------------------------------------------
    // stimulus helpers

    function logic [31:0] subpixel(input int index, input bit valid, input int depth);
      subpixel_t s;
      s.index = INDEX_W'(index);
      s.valid = valid;
      s.spare = 3'($urandom_range(7));
      s.depth = DEPTH_W'(depth < 0 ? 0 : (depth > 65535 ? 65535 : depth));
      return 32'(s);
    endfunction

    function logic [WIN_W-1:0] empty_window();
      logic [WIN_W-1:0] w;
      for (int k = 0; k < SUBPIXELS; k++)
        w[32*k+:32] = subpixel($urandom_range(4095), 1'b0, $urandom_range(65535));
      return w;
    endfunction

    // valid subpixels, but every one outside the depth gate
    function logic [WIN_W-1:0] far_window(input int depth);
      logic [WIN_W-1:0] w;
      for (int k = 0; k < SUBPIXELS; k++) begin
        if ($urandom_range(1))
          w[32*k+:32] = subpixel($urandom_range(4095), 1'b1, depth + 1200 + $urandom_range(3000));
        else
          w[32*k+:32] = subpixel($urandom_range(4095), 1'b0, depth);
      end
      return w;
    endfunction

    function logic [WIN_W-1:0] single_window(input int index, input int depth);
      logic [WIN_W-1:0] w;
      int k;
      w = empty_window();
      k = $urandom_range(SUBPIXELS - 1);
      w[32*k+:32] = subpixel(index, 1'b1, depth + $urandom_range(20) - 10);
      return w;
    endfunction

    function int spread(input int amount);
      return $urandom_range(2 * amount) - amount;
    endfunction

    function meas_t make_meas(input longint x, input longint y, input longint z, input int nx, input int ny,
                                        input int nz, input int depth, input int weight);
      meas_t m;
      m.px = 24'(x);
      m.py = 24'(y);
      m.pz = 24'(z);
      m.nx = 16'(nx);
      m.ny = 16'(ny);
      m.nz = 16'(nz);
      m.depth = 16'(depth);
      m.radius = 12'($urandom_range(4095));
      m.weight = 12'(weight);
      return m;
    endfunction

    // a measurement facing +z, near a record, that passes the reset normal gate against a record facing +z
    function meas_t meas_near(input record_t r, input int depth, input int weight);
      return make_meas(sext24(r.px) + spread(4096), sext24(r.py) + spread(4096), sext24(r.pz) + spread(4096),
                       spread(1500), spread(1500), 16000, depth, weight);
    endfunction

    function record_t make_record(input bit valid, input int stamp, input int conf, input int radius,
                                            input int nx, input int ny, input int nz, input longint x, input longint y,
                                            input longint z);
      record_t r;
      r.valid = valid;
      r.stamp = 8'(stamp);
      r.conf = 9'(conf);
      r.radius = 8'(radius);
      r.nx = 10'(nx);
      r.ny = 10'(ny);
      r.nz = 10'(nz);
      r.px = 24'(x);
      r.py = 24'(y);
      r.pz = 24'(z);
      return r;
    endfunction

    function record_t random_load();
      return make_record($urandom_range(1), $urandom_range(255), $urandom_range(1, 200), $urandom_range(255), spread(40),
                         spread(40), 240, spread(1 << 20), spread(1 << 20), spread(1 << 20));
    endfunction

    function int random_free_index();
      int index;
      for (int tries = 0; tries < 10000; tries++) begin
        index = $urandom_range(4095);
        if (model.state[index] == FREE && !model.named[index])
          return index;
      end
      return 0;
    endfunction

    function meas_t meas_anywhere(input int depth, input int weight);
      return make_meas(spread(1 << 20), spread(1 << 20), spread(1 << 20), spread(1500), spread(1500), 16000, depth,
                       weight);
    endfunction

    function void push_unmatched(input int weight);
      int depth;
      bit matched;
      depth = $urandom_range(2000, 50000);
      if ($urandom_range(1))
        push_pixel(meas_anywhere(depth, weight), empty_window(), matched);
      else
        push_pixel(meas_anywhere(depth, weight), far_window(depth), matched);
      if (matched)
        fail("bench: an unmatched pixel matched");
    endfunction

    // record facing +z with confidence 16: the workload pool is made of these
    function void push_fill();
      bit matched;
      push_pixel(make_meas(spread(1 << 20), spread(1 << 20), spread(1 << 20), 0, 0, 16384, 1000, 256), empty_window(),
                 matched);
    endfunction

    function void push_single(input int index, input int weight);
      int depth;
      bit matched;
      depth = $urandom_range(2000, 50000);
      push_pixel(meas_near(model.rec[index], depth, weight), single_window(index, depth), matched);
    endfunction

    // conflict-free workload: pixel p reads candidate k from bank 4(p mod 4) + k, so the four lanes' reads in
    // one cycle and the write of candidate 0 some twenty cycles later land in different banks
    int pool [16][$];
    int pool_rows;
    int workload_cands;
    longint workload_misses;

    function void push_workload();
      push_workload_sharing($urandom_range(128, 2047), -1, 0);
    endfunction

    // a workload pixel whose candidate at a position is replaced by another record, when shared >= 0
    function void push_workload_sharing(input int weight, input int shared, input int position);
      int seq;
      int group;
      int row;
      int depth;
      int index [4];
      logic [WIN_W-1:0] w;
      bit matched;
      seq = model.next_seq();
      group = seq % 4;
      row = (seq / 4) % pool_rows;
      for (int k = 0; k < 4; k++)
        index[k] = pool[4*group+k][row];
      if (shared >= 0)
        index[position] = shared;
      depth = $urandom_range(2000, 60000);
      for (int k = 0; k < 4; k++)
        w[32*k+:32] = subpixel(index[k], k < workload_cands, depth + ((k % 2 == 1) ? -(3 * k + 1) : (3 * k + 1)));
      for (int k = 4; k < 12; k++)
        w[32*k+:32] = subpixel(index[k%4], (k % 4) < workload_cands, depth + $urandom_range(40) - 20);
      for (int k = 12; k < 16; k++)
        w[32*k+:32] = subpixel($urandom_range(4095), 1'($urandom_range(1)), depth + 300 + $urandom_range(2000));
      push_pixel(meas_near(model.rec[index[0]], depth, weight), w, matched);
      if (!matched)
        workload_misses++;
    endfunction

    // Pool records in random banks, so the lanes' reads meet on banks and a lane falls behind, with
    // one pixel in four naming a single record. A shuffled pass over the pool keeps every record out
    // of the pixels in flight.
    int deck [$];

    function void push_bunched();
      int count;
      int depth;
      int index [4];
      logic [WIN_W-1:0] w;
      bit matched;
      if (deck.size() < 4) begin
        deck.delete();
        for (int b = 0; b < 16; b++)
          foreach (pool[b][r])
            deck.push_back(pool[b][r]);
        deck.shuffle();
      end
      count = ($urandom_range(3) == 0) ? 1 : 4;
      for (int k = 0; k < 4; k++)
        index[k] = deck.pop_front();
      depth = $urandom_range(2000, 60000);
      w = empty_window();
      for (int k = 0; k < count; k++)
        w[32*k+:32] = subpixel(index[k], 1'b1, depth + ((k % 2 == 1) ? -(3 * k + 1) : (3 * k + 1)));
      push_pixel(meas_near(model.rec[index[0]], depth, $urandom_range(128, 2047)), w, matched);
      if (!matched)
        workload_misses++;
    endfunction

    // random windows over a small set of surfels
    function void push_conflict();
      int depth;
      int anchor;
      logic [WIN_W-1:0] w;
      meas_t m;
      bit matched;
      depth = $urandom_range(2000, 60000);
      for (int k = 0; k < SUBPIXELS; k++) begin
        if ($urandom_range(99) < 55)
          w[32*k+:32] = subpixel(conf_pool[$urandom_range(conf_pool.size() - 1)], 1'b1, depth + spread(400));
        else
          w[32*k+:32] = subpixel($urandom_range(4095), 1'b0, depth + spread(400));
      end
      anchor = conf_pool[$urandom_range(conf_pool.size() - 1)];
      m = meas_near(model.rec[anchor], depth, $urandom_range(4095));
      case ($urandom_range(9))
        0: m.nz = -16'sd16000;
        1: begin
          m.nx = 16'(spread(16000));
          m.ny = 16'(spread(16000));
          m.nz = 16'(spread(16000));
        end
        default: ;
      endcase
      push_pixel(m, w, matched);
    endfunction

    // Every subpixel lies within four of the depth gate's edge, above or below the measured depth,
    // and names its own pool record: all outside the gate, or a mix of both sides of the edge.
    function void push_gate_edge(input int gate, input bit all_outside);
      int depth;
      int index;
      int offset;
      logic [WIN_W-1:0] w;
      bit matched;
      depth = $urandom_range(gate + 8, 65535 - gate - 8);
      for (int k = 0; k < SUBPIXELS; k++) begin
        if (all_outside || $urandom_range(1))
          offset = gate + $urandom_range(1, 4);
        else
          offset = gate - $urandom_range(0, (gate < 3) ? gate : 3);
        index = pool[k][$urandom_range(pool_rows - 1)];
        w[32*k+:32] = subpixel(index, 1'b1, $urandom_range(1) ? depth + offset : depth - offset);
      end
      push_pixel(meas_near(model.rec[index], depth, $urandom_range(64, 1024)), w, matched);
    endfunction

    // four of the first appended records inside the depth gate, none facing the measurement
    function void push_reversed(input int appended);
      int depth;
      int index [$];
      logic [WIN_W-1:0] w;
      meas_t m;
      bit matched;
      depth = $urandom_range(2000, 50000);
      while (index.size() < 4) begin
        int pick;
        pick = append_log[$urandom_range(appended - 1)];
        if (!(pick inside {index}))
          index.push_back(pick);
      end
      w = empty_window();
      foreach (index[k])
        w[32*(4*k+$urandom_range(3))+:32] = subpixel(index[k], 1'b1, depth + spread(100));
      m = meas_near(model.rec[index[0]], depth, $urandom_range(4095));
      m.nz = -16'sd16000;
      push_pixel(m, w, matched);
      if (matched)
        fail("bench: a reversed pixel matched");
    endfunction

    function void push_marker();
      bit matched;
      push_pixel(meas_anywhere(1000, 256), empty_window(), matched);
    endfunction

    // a pixel whose window has no valid subpixel, so it is always appended
    function void push_blank();
      bit matched;
      push_pixel(meas_anywhere($urandom_range(2000, 50000), $urandom_range(4095)), empty_window(), matched);
      if (matched)
        fail("bench: a pixel with an empty window matched");
    endfunction

    typedef enum int {
      GEN_UNMATCHED,
      GEN_BLANK,
      GEN_WORKLOAD,
      GEN_CONFLICT,
      GEN_MIXED
    } gen_e;

    function void push_one(input gen_e kind);
      case (kind)
        GEN_UNMATCHED: push_unmatched($urandom_range(4095));
        GEN_BLANK: push_blank();
        GEN_WORKLOAD: push_workload();
        GEN_CONFLICT: push_conflict();
        default: begin
          if ($urandom_range(1))
            push_workload();
          else
            push_unmatched($urandom_range(4095));
        end
      endcase
    endfunction

    bit pump_stop;
    bit pumping;

    task pump(input int pixels, input gen_e kind, input int queue_limit);
      int made;
      made = 0;
      pumping = 1;
      while (made < pixels && !pump_stop) begin
        if (meas_q.size() < queue_limit) begin
          push_one(kind);
          made++;
        end else begin
          @(posedge clk);
        end
      end
      pumping = 0;
    endtask

    // traffic in the background until pump_stop
    task pump_start(input gen_e kind, input int queue_limit);
      pump_stop = 0;
      pumping = 1;
      fork
        pump(1000000, kind, queue_limit);
      join_none
    endtask

    task pump_halt();
      pump_stop = 1;
      @(posedge clk);
      @(posedge clk);
      pump_stop = 0;
    endtask

    task wait_streams_empty(input string where);
      longint start;
      start = cycle;
      while (meas_q.size() > 0 || win_q.size() > 0 || meas_busy || win_busy) begin
        @(posedge clk);
        if (cycle - start > 40000) begin
          fail($sformatf("%s: the streams did not drain (%0d beats waiting)", where, meas_q.size()));
          return;
        end
      end
    endtask

    // Drain the engine: a marker pixel with no candidate is appended after every earlier pixel was
    // dispatched, and the read-modify-write loops behind it end within a few tens of cycles.
    task drain(input string where);
      int marker;
      longint start;
      meas_hold = 0;
      win_hold = 0;
      evt_block = 0;
      evt_ready_pct = 100;
      marker = model.next_seq();
      push_marker();
      start = cycle;
      while (!(model.px[marker].got_append || model.px[marker].got_full)) begin
        @(posedge clk);
        if (cycle - start > 40000) begin
          fail($sformatf("%s: marker pixel %0d never left the engine", where, marker));
          break;
        end
      end
      start = cycle;
      while (model.pending_events() > 0 && cycle - start < 2000)
        @(posedge clk);
      repeat (100) @(posedge clk);
      mm_wait_idle(where);
      model.settle();
      model.settle_cfg();
    endtask

    // evict every touched record (or a sample) and compare with the reference
    task read_back(input string where, input int limit);
      int list [$];
      for (int i = 0; i < 4096; i++)
        if (model.touched[i] && !model.hot[i])
          list.push_back(i);
      list.shuffle();
      if (limit > 0 && list.size() > limit)
        list = list[0:limit-1];
      foreach (list[i])
        mm_evict(list[i]);
      mm_wait_idle(where);
      $display("NOTE %s: %0d records read back", where, list.size());
    endtask

    // ---------------------------------------------------------------------------------------------
    // resets

    function bit readies_low();
      return !meas_tready && !win_tready && !mm_req_ready;
    endfunction

    function bit readies_high();
      return meas_tready && win_tready && mm_req_ready;
    endfunction

    task wait_readies(input string where, input int limit);
      int n;
      n = 0;
      while (!readies_high()) begin
        @(posedge clk);
        n++;
        if (n > limit) begin
          fail($sformatf("%s: readies not high after %0d cycles", where, limit));
          return;
        end
      end
    endtask

    // the engine was reset: the reference starts over, the sources restart at a tile
    longint accepted_base;

    task engine_restart();
      flush_streams();
      flush_mm();
      accepted_base = meas_pixels_accepted;
      win_base = win_accepted;
      model.clear();
      conf_pool.delete();
      append_log.delete();
      cull_log.delete();
      cull_stamp_log.delete();
      cull_cycle_log.delete();
      loaded_log.delete();
    endtask

    task power_up();
      set_rst_n(0);
      set_trst_n(0);
      repeat (8) @(posedge clk);
      #(clk_period * 0.3);
      set_trst_n(1);
      set_rst_n(1);
      engine_restart();
      wait_readies("power-up", 600);
      evt_ready_pct = 100;
      mm_rsp_ready_pct = 100;
    endtask

    // Assert rst_n at a random phase for the given number of clk periods, then count edges from the
    // release: edge 3 is the first behind the synchronizer, and the readies must first be high after edge
    // 259, which is edge 257 counted from the first edge behind the synchronizer, so a transfer offered
    // early is taken exactly at edge 260.
    task core_reset(input int length, input bit first_access, input string where);
      int edge_count;
      bit meas_taken;
      bit win_taken;
      bit mm_taken;
      evt_block = 1;
      evt_check_hold = 0;
      mm_check_hold = 0;
      #(clk_period * ($urandom_range(5, 95) / 100.0));
      set_rst_n(0);
      fork
        begin
          repeat (3) @(posedge clk);
          engine_restart();
        end
      join_none
      #(clk_period * length);
      set_rst_n(1);
      for (edge_count = 1; edge_count <= 300; edge_count++) begin
        @(posedge clk);
        if (edge_count == 200 && first_access) begin
          push_marker();
          mm_load(random_load());
          evt_block = 0;
        end
        if (edge_count <= 259 && !readies_low()) begin
          fail($sformatf("%s: readies %b%b%b at edge %0d after the reset release, expected low until edge 260", where,
                         meas_tready, win_tready, mm_req_ready, edge_count));
          break;
        end
        if (edge_count == 260) begin
          if (!readies_high())
            fail($sformatf("%s: readies %b%b%b at edge 260 after the reset release, expected high", where, meas_tready,
                           win_tready, mm_req_ready));
          meas_taken = meas_tvalid && meas_tready;
          win_taken = win_tvalid && win_tready;
          mm_taken = mm_req_valid && mm_req_ready;
          if (first_access && !(meas_taken && win_taken && mm_taken))
            fail($sformatf("%s: first access not taken at edge 260 (meas %0d, window %0d, map manager %0d)", where,
                           meas_taken, win_taken, mm_taken));
          break;
        end
        if (edge_count + length >= 3 && (evt_valid || mm_rsp_valid))
          fail($sformatf("%s: evt_valid %0d mm_rsp_valid %0d at edge %0d in reset or clear", where, evt_valid,
                         mm_rsp_valid, edge_count));
      end
      evt_block = 0;
      evt_check_hold = 1;
      mm_check_hold = 1;
    endtask

    // short traffic after a reset: appends, fusions into them, a load and an evict, all checked
    task traffic_check(input string where);
      int fresh [$];
      int start;
      int loads;
      longint begin_cycle;
      begin_cycle = cycle;
      start = append_log.size();
      loads = loaded_log.size();
      repeat (8) push_unmatched(256);
      mm_load(make_record(1, 0, 40, 20, 0, 0, 256, 1000, 2000, 3000));
      drain({where, ", appends"});
      for (int i = start; i < append_log.size(); i++)
        fresh.push_back(append_log[i]);
      if (fresh.size() < 8)
        fail($sformatf("%s: only %0d appends after the reset", where, fresh.size()));
      foreach (fresh[i])
        push_single(fresh[i], 512);
      mm_evict(random_free_index());
      drain({where, ", fusions"});
      for (int i = loads; i < loaded_log.size(); i++)
        fresh.push_back(loaded_log[i]);
      foreach (fresh[i])
        mm_evict(fresh[i]);
      mm_wait_idle(where);
      $display("NOTE %s: traffic checked in %0d cycles", where, cycle - begin_cycle);
    endtask

    // ---------------------------------------------------------------------------------------------
    // workload pool

    task fill_pool(input int rows, input string where);
      int made;
      int least;
      made = 0;
      do begin
        repeat (16 * rows) push_fill();
        made += 16 * rows;
        drain(where);
        for (int b = 0; b < 16; b++)
          pool[b].delete();
        for (int i = 0; i < 4096; i++)
          if (model.state[i] == LIVE && model.rec[i].conf == 16 && model.rec[i].nz == 10'sd256 && model.rec[i].nx == 0 &&
              model.rec[i].ny == 0)
            pool[i%16].push_back(i);
        least = 4096;
        for (int b = 0; b < 16; b++)
          if (pool[b].size() < least)
            least = pool[b].size();
      end while (least < rows && made < 2048);
      pool_rows = (least < rows) ? least : rows;
      if (pool_rows < 2)
        fail($sformatf("%s: appends left a bank with %0d records", where, least));
      for (int b = 0; b < 16; b++)
        while (pool[b].size() > pool_rows)
          void'(pool[b].pop_back());
    endtask

    // ---------------------------------------------------------------------------------------------
    // runs

    task test_workload();
      int rate;
      longint start_cycle;
      longint start_pixels;
      longint start_ns;
      power_up();
      fill_pool(16, "workload fill");
      workload_misses = 0;
      fork
        pump(4200, GEN_WORKLOAD, 8);
        begin
          repeat (500) @(posedge clk);
          start_cycle = cycle;
          start_pixels = meas_pixels_accepted;
          start_ns = longint'($realtime);
          repeat (3000) @(posedge clk);
          rate = int'((meas_pixels_accepted - start_pixels) * 1000 / (cycle - start_cycle));
          $display("FIGURE window_start_ns %0d", start_ns);
          $display("FIGURE window_end_ns %0d", longint'($realtime));
        end
      join
      $display("FIGURE pixels_per_kcycle %0d", rate);
      $display("FIGURE lanes %0d", LANES);
      if (workload_misses != 0)
        fail($sformatf("bench: %0d workload pixels were not matched", workload_misses));
      if (rate * 4 < 980 * LANES)
        fail($sformatf("conflict-free workload ran at %0d pixels per 1000 cycles, below 98%% of LANES/4", rate));
      drain("workload");

      // A pixel naming one record, behind a pixel of four, waits for the blend with its read at the
      // head of the lane's request buffer. A lane that is behind has the next pixel's reads queued
      // behind it by then.
      case_begin("lane-bunching", "lanes behind on contended banks, single reads held back: every pool record read back");
      workload_misses = 0;
      for (int i = 0; i < 800; i++) begin
        while (meas_q.size() >= 8)
          @(posedge clk);
        push_bunched();
      end
      drain("lane bunching");
      if (workload_misses != 0)
        fail($sformatf("bench: %0d bunched pixels were not matched", workload_misses));

      for (int r = 0; r < pool_rows; r++)
        for (int g = 0; g < 4; g++)
          if (r % 2 == 0 || g == 0)
            mm_evict(pool[4*g][r]);
      mm_evict(pool[1][0]);
      mm_evict(pool[6][1]);
      mm_evict(pool[11][2]);
      mm_evict(pool[15][3]);
      for (int b = 0; b < 16; b++)
        for (int r = 0; r < pool_rows; r++)
          if (!(b % 4 == 0 && (r % 2 == 0 || b == 0)))
            mm_evict(pool[b][r]);
      mm_wait_idle("workload read-back");
      case_end();
    endtask

    task test_unmatched();
      int first_append;
      int rate;
      longint start_cycle;
      longint start_pixels;
      power_up();
      model.check_append_order = 1;
      model.check_full_strict = 1;
      case_begin("review-3", "all-unmatched traffic at full rate, append events unique, previously free, in order");
      fork
        pump(2200, GEN_UNMATCHED, 8);
        begin
          repeat (300) @(posedge clk);
          start_cycle = cycle;
          start_pixels = meas_pixels_accepted;
          repeat (1600) @(posedge clk);
          rate = int'((meas_pixels_accepted - start_pixels) * 1000 / (cycle - start_cycle));
        end
      join
      $display("unmatched pixels_per_kcycle %0d", rate);
      if (rate * 4 < 980 * LANES)
        fail($sformatf("all-unmatched traffic ran at %0d pixels per 1000 cycles, below 98%% of LANES/4", rate));
      drain("unmatched");
      if (model.appends != 2201)
        fail($sformatf("%0d appends for 2201 unmatched pixels", model.appends));
      case_end();
      read_back("unmatched", 64);

      // Each pixel names four of the records appended above, inside the depth gate, with its normal
      // reversed: four reads, then an append. The appends are written among the lane reads.
      case_begin("appends-beside-reads", "unmatched pixels that read four candidates: each append read back");
      model.check_append_order = 0;
      first_append = append_log.size();
      for (int i = 0; i < 600; i++) begin
        while (meas_q.size() >= 8)
          @(posedge clk);
        push_reversed(first_append);
      end
      drain("appends beside reads");
      for (int i = first_append; i < append_log.size(); i++)
        mm_evict(append_log[i]);
      mm_wait_idle("appends beside reads");
      case_end();
    endtask

    task test_conflicts();
      cfg_t c;
      int shared [$];
      int first_load;
      int edge_gates [2] = '{11585, -3000};
      power_up();
      evt_ready_pct = 85;
      mm_rsp_ready_pct = 70;
      repeat (20) push_unmatched(256);
      repeat (6) mm_load(make_record(0, 0, 30, 10, 0, 0, 256, spread(1 << 16), spread(1 << 16), spread(1 << 16)));
      drain("conflicts fill");
      foreach (append_log[i])
        conf_pool.push_back(append_log[i]);
      foreach (loaded_log[i])
        conf_pool.push_back(loaded_log[i]);
      pool_limit = 40;
      grow_pool = 1;
      meas_gap_pct = 10;
      win_gap_pct = 10;
      c = CFG_RESET;
      for (int block = 0; block < 4; block++) begin
        pump(150, GEN_CONFLICT, 6);
        c.depth_gate = 16'($urandom_range(60, 1500));
        c.normal_gate = 16'($urandom_range(6000, 15000));
        c.frame_stamp = c.frame_stamp + 8'd1;
        push_cfg(c);
      end
      pump(100, GEN_CONFLICT, 6);
      grow_pool = 0;
      meas_gap_pct = 0;
      win_gap_pct = 0;
      drain("conflicts");
      $display("NOTE conflicts: %0d pixels, %0d appended, pool of %0d", model.next_seq(), model.appends,
               conf_pool.size());

      // With the events held, ten unmatched pixels fill the event FIFO and the allocator's output,
      // and the ones after them wait in the lowest slots of both lanes, so the next pixels take deeper
      // and deeper slots. In each round a pixel picks a shared record, and the pixel two behind it
      // names that record too and must wait for its write.
      case_begin("conflicts-deep", "two pixels, one surfel, at any candidate position and any lane slot");
      c = CFG_RESET;
      c.frame_stamp = 8'd5;
      push_cfg(c);
      mm_rsp_ready_pct = 100;
      fill_pool(8, "deep conflicts fill");
      first_load = loaded_log.size();
      for (int i = 0; i < 8; i++)
        mm_load(make_record(1, 5, 200, 30, 0, 0, 256, spread(1 << 18), spread(1 << 18), spread(1 << 18)));
      mm_wait_idle("shared records");
      for (int i = first_load; i < loaded_log.size(); i++)
        shared.push_back(loaded_log[i]);
      workload_misses = 0;
      for (int held = 0; held < 7; held++) begin
        evt_block = 1;
        repeat (10)
          push_unmatched(256);
        wait_streams_empty("deep conflicts");
        repeat (100) @(posedge clk);
        repeat (2 * held)
          push_unmatched(256);
        for (int round = 0; round < 35; round++) begin
          push_workload_sharing(16, shared[round % 8], (round / 2) % 4);
          push_workload_sharing(16, -1, 0);
          push_workload_sharing(16, shared[round % 8], (round / 8) % 4);
          while (meas_q.size() > 6 && cycle - last_pixel_cycle < 300)
            @(posedge clk);
        end
        wait_streams_empty("deep conflicts");
        repeat (60) @(posedge clk);
        drain("deep conflicts");
      end
      if (workload_misses != 0)
        fail($sformatf("bench: %0d deep-conflict pixels were not matched", workload_misses));
      case_end();

      case_begin("zero-normal", "a blended normal of zero length leaves the record's normal unchanged");
      c.normal_gate = -16'sd2;
      push_cfg(c);
      first_load = loaded_log.size();
      mm_load(make_record(1, 5, 7, 30, 0, 0, 0, 4096, -8192, 12288));
      mm_load(make_record(1, 5, 2, 30, 1, -1, 0, 4096, -8192, 12288));
      mm_wait_idle("zero-normal records");
      for (int i = first_load; i < loaded_log.size(); i++) begin
        int depth;
        bit matched;
        meas_t m;
        depth = $urandom_range(2000, 50000);
        m = make_meas(4096 + spread(4000), -8192 + spread(4000), 12288 + spread(4000), 0, 0, 0, depth, 16);
        if (i == first_load) begin
          m.nx = 16'($urandom_range(63));
          m.ny = 16'($urandom_range(63));
          m.nz = 16'($urandom_range(63));
        end else begin
          m.nx = -16'sd128;
          m.ny = 16'sd128;
        end
        push_pixel(m, single_window(loaded_log[i], depth), matched);
        if (!matched)
          fail("bench: a zero-normal pixel did not match");
      end
      c.normal_gate = 16'sd11585;
      push_cfg(c);
      drain("zero normal");
      case_end();

      // Against a record facing (1, 0, 256) the measured normal (offset, 0, gate) gives a dot product of
      // exactly gate * 256 + offset, so the offsets -2 and -1 must miss and 0 and 1 must match. Four
      // pixels of each offset reach both lanes.
      case_begin("normal-gate-edge", "dot products one and two below the normal gate refused, on and above it taken");
      foreach (edge_gates[g]) begin
        c.normal_gate = 16'(edge_gates[g]);
        push_cfg(c);
        first_load = loaded_log.size();
        for (int i = 0; i < 16; i++)
          mm_load(make_record(1, 5, 40, 30, 1, 0, 256, spread(1 << 18), spread(1 << 18), spread(1 << 18)));
        mm_wait_idle("gate-edge records");
        for (int i = first_load; i < loaded_log.size(); i++) begin
          int offset;
          int depth;
          bit matched;
          record_t r;
          meas_t m;
          offset = (i - first_load) / 4 - 2;
          r = model.rec[loaded_log[i]];
          depth = $urandom_range(2000, 50000);
          m = make_meas(sext24(r.px) + spread(4096), sext24(r.py) + spread(4096), sext24(r.pz) + spread(4096),
                        offset, 0, edge_gates[g], depth, 256);
          push_pixel(m, single_window(loaded_log[i], depth), matched);
          if (matched != (offset >= 0))
            fail($sformatf("bench: gate-edge pixel with offset %0d matched %0d", offset, matched));
        end
      end
      c.normal_gate = 16'sd11585;
      push_cfg(c);
      drain("normal gate edge");
      case_end();

      mm_rsp_ready_pct = 100;
      read_back("conflicts", 0);
    endtask

    task test_streams();
      cfg_t c;
      int gate_values [4] = '{256, 5, 1000, 20000};
      int rate;
      longint start_cycle;
      longint start_pixels;
      power_up();
      fill_pool(8, "streams fill");

      // Two candidates a pixel keep the lanes off the critical path, so the rate in step measures the
      // window buffer.
      case_begin("review-5", "streams in step, windows a tile ahead, measurements ahead");
      stream_coupled = 1;
      workload_cands = 2;
      fork
        pump(900, GEN_WORKLOAD, 8);
        begin
          repeat (150) @(posedge clk);
          start_cycle = cycle;
          start_pixels = meas_pixels_accepted;
          repeat (600) @(posedge clk);
          rate = int'((meas_pixels_accepted - start_pixels) * 1000 / (cycle - start_cycle));
        end
      join
      drain("streams in step");
      stream_coupled = 0;
      workload_cands = 4;
      $display("in_step pixels_per_kcycle %0d", rate);
      if (rate * 4 < 950 * LANES)
        fail($sformatf("streams in step ran at %0d pixels per 1000 cycles", rate));

      // windows a full tile ahead
      win_lead_max = 0;
      meas_hold = 1;
      fork
        pump(420, GEN_WORKLOAD, 260);
        begin
          longint start;
          start = cycle;
          while (win_accepted - meas_pixels_accepted < TILE_PIXELS + 8 && cycle - start < 2000)
            @(posedge clk);
          repeat (50) @(posedge clk);
          meas_hold = 0;
        end
      join
      drain("windows ahead");
      $display("NOTE windows led by up to %0d", win_lead_max);
      if (win_lead_max < TILE_PIXELS)
        fail($sformatf("the window stream could lead by only %0d windows", win_lead_max));

      // measurements ahead
      meas_lead_max = 0;
      pumping = 1;
      fork
        pump(300, GEN_WORKLOAD, 8);
        begin
          while (pumping || meas_q.size() > 0 || meas_busy) begin
            win_hold = 1;
            repeat ($urandom_range(5, 40)) @(posedge clk);
            win_hold = 0;
            repeat ($urandom_range(5, 40)) @(posedge clk);
          end
        end
      join
      drain("measurements ahead");
      $display("NOTE measurements led by up to %0d", meas_lead_max);
      if (meas_lead_max < 4)
        fail($sformatf("measurements could lead their windows by only %0d", meas_lead_max));
      case_end();

      case_begin("streams-config", "configuration beats in mid-stream apply to later pixels only");
      c = CFG_RESET;
      meas_gap_pct = 20;
      win_gap_pct = 20;
      for (int round = 0; round < 6; round++) begin
        int index;
        record_t r;
        meas_t m;
        int depth;
        bit matched;
        bit matched_after;
        logic [WIN_W-1:0] w;
        index = pool[$urandom_range(15)][$urandom_range(pool_rows - 1)];
        pump(30, GEN_WORKLOAD, 8);
        r = model.rec[index];
        depth = $urandom_range(3000, 50000);
        m = meas_near(r, depth, 300);
        m.nx = 16'sd6000;
        m.nz = 16'sd15000;
        w = single_window(index, depth);
        push_pixel(m, w, matched);
        c.normal_gate = (round % 2 == 0) ? 16'sd16300 : 16'sd11585;
        c.depth_gate = (round % 4 == 1) ? 16'd4 : 16'd256;
        c.frame_stamp = c.frame_stamp + 8'd1;
        push_cfg(c);
        push_pixel(m, w, matched_after);
        if (round == 0 && !(matched && !matched_after))
          fail("bench: configuration round 0 does not change the outcome");
        c = CFG_RESET;
        c.frame_stamp = 8'(round + 1);
        push_cfg(c);
      end
      meas_gap_pct = 0;
      win_gap_pct = 0;
      drain("configuration beats");
      case_end();

      case_begin("depth-gate-edges", "subpixels one to four outside the depth gate and up to three inside, both sides");
      c = CFG_RESET;
      c.frame_stamp = 8'd7;
      foreach (gate_values[g]) begin
        c.depth_gate = 16'(gate_values[g]);
        push_cfg(c);
        for (int i = 0; i < 24; i++) begin
          while (meas_q.size() >= 8)
            @(posedge clk);
          push_gate_edge(gate_values[g], i % 2 == 0);
        end
      end
      c.depth_gate = 16'd256;
      push_cfg(c);
      drain("depth gate edges");
      case_end();

      case_begin("streams-tiles", "tile misalignment events with the right seq, traffic continues");
      pump(30, GEN_WORKLOAD, 8);
      flip_next_meas_last = 1;
      pump(200, GEN_WORKLOAD, 8);
      while (tile_position != TILE_PIXELS - 1)
        push_workload();
      flip_next_meas_last = 1;
      pump(100, GEN_WORKLOAD, 8);
      while (tile_position != 0)
        push_workload();
      tile_length = 64;
      meas_hold = 1;
      fork
        pump(200, GEN_WORKLOAD, 200);
        begin
          longint start;
          start = cycle;
          while (win_accepted - meas_pixels_accepted < 80 && cycle - start < 2000)
            @(posedge clk);
          meas_hold = 0;
        end
      join
      drain("tile misalignment");
      tile_length = TILE_PIXELS;
      if (model.misaligned_events != 2)
        fail($sformatf("%0d tile-misaligned events, expected 2", model.misaligned_events));
      case_end();
      read_back("streams", 100);
    endtask

    // hot chain: pixels that name one index alone while an evict of that index is on its way
    task push_hot_chain(input int index, input int length, input int gap, input int evict_member,
                                  input int delay);
      model.open_group(index);
      for (int i = 0; i < length; i++) begin
        if (i == evict_member) begin
          evict_after_seq[model.next_seq()] = index;
          evict_delay_of_seq[model.next_seq()] = delay;
        end
        push_single(index, $urandom_range(16, 1000));
        repeat (gap) push_workload();
      end
    endtask

    task test_mapmgr();
      int loads [$];
      int cold [$];
      int hot [$];
      int review_index;
      power_up();
      fill_pool(8, "map-manager fill");
      for (int i = 0; i < 40; i++)
        mm_load(random_load());
      mm_wait_idle("map-manager loads");
      foreach (loaded_log[i])
        loads.push_back(loaded_log[i]);
      for (int i = 0; i < 16; i++)
        cold.push_back(loads[i]);
      for (int i = 16; i < 28; i++)
        hot.push_back(loads[i]);
      review_index = loads[30];

      case_begin("mapmgr-mid-traffic", "loads, evicts (OK, EMPTY, of updated indices) and BAD_OP during traffic");
      mm_rsp_ready_pct = 80;
      fork
        begin
          for (int h = 0; h < hot.size(); h++) begin
            pump(60, GEN_WORKLOAD, 8);
            push_hot_chain(hot[h], 3, 3, $urandom_range(2), $urandom_range(0, 40));
          end
          pump(100, GEN_WORKLOAD, 8);
        end
        begin
          for (int i = 0; i < 40; i++) begin
            repeat ($urandom_range(10, 60)) @(posedge clk);
            case (i % 5)
              0: mm_evict(cold[i/5]);
              1: mm_load(random_load());
              2: mm_evict(cold[8+i/5]);
              3: mm_q.push_back('{op: 2'($urandom_range(2, 3)), index: $urandom_range(4095), data: '0});
              default: mm_evict(cold[i/5]);
            endcase
          end
        end
      join
      drain("map-manager traffic");
      mm_wait_idle("map-manager traffic");
      model.settle();
      case_end();

      case_begin("review-a", "pixel stalled on X, evict of X waiting, the lane's entry leaves: the evict enters first");
      pump(20, GEN_WORKLOAD, 8);
      wait_streams_empty("review-a");
      repeat (60) @(posedge clk);
      model.open_group(review_index);
      evict_after_seq[model.next_seq()] = review_index;
      evict_delay_of_seq[model.next_seq()] = 20;
      push_single(review_index, 400);
      push_single(review_index, 400);
      drain("review-a");
      mm_wait_idle("review-a");
      model.settle();
      if (model.last_cut[review_index] != 1)
        fail($sformatf("review-a: the evict of %0d fell after %0d pixel writes, expected after the first",
                       review_index, model.last_cut[review_index]));
      mm_evict(review_index);
      mm_wait_idle("review-a");
      case_end();
      mm_rsp_ready_pct = 100;
      read_back("map manager", 0);
    endtask

    // The sweeper's position is followed from the cull events of beacon records (confidence 1, one in
    // sixteen), so that evicts and racing pixels can be placed just ahead of it instead of waiting for
    // whole sweeps of 4,096 indices.
    int sweep_direction;
    real sweep_rate;

    function int forward(input int from, input int to);
      return (sweep_direction >= 0) ? ((to - from) & 4095) : ((from - to) & 4095);
    endfunction

    // indices between the predicted sweeper position and an index
    function int sweep_distance(input int index);
      int walked;
      walked = int'(real'(cycle - cull_cycle_log[cull_cycle_log.size() - 1]) * sweep_rate);
      return forward(cull_log[cull_log.size() - 1], index) - walked;
    endfunction

    task wait_culls(input int count, input string where);
      longint start;
      start = cycle;
      while (cull_log.size() < count && cycle - start < 30000)
        @(posedge clk);
      if (cull_log.size() < count)
        fail($sformatf("%s: %0d cull events, expected at least %0d", where, cull_log.size(), count));
    endtask

    // wait for a cull of the given stamp past the farthest of the indices
    task wait_sweep_past(input int indices [$], input int stamp, input string where);
      int base;
      int far;
      int seen;
      longint start;
      bit passed;
      base = cull_log[cull_log.size() - 1];
      far = 0;
      foreach (indices[i]) begin
        if (forward(base, indices[i]) >= 2048)
          fail($sformatf("%s: bench: the sweeper passed index %0d too early", where, indices[i]));
        else if (forward(base, indices[i]) > far)
          far = forward(base, indices[i]);
      end
      seen = cull_log.size();
      start = cycle;
      passed = 0;
      while (!passed && cycle - start < 30000) begin
        @(posedge clk);
        while (seen < cull_log.size()) begin
          if (cull_stamp_log[seen] == stamp && forward(base, cull_log[seen]) > far &&
              forward(base, cull_log[seen]) < 2048)
            passed = 1;
          seen++;
        end
      end
      if (!passed)
        fail($sformatf("%s: no cull at stamp %0d beyond %0d indices ahead within 30000 cycles", where, stamp, far));
    endtask

    // live records of confidence 8 between two distances ahead of the sweeper, at least a gap apart
    function void pick_ahead(input int near, input int far, input int gap, input int count, ref int picked [$]);
      int position;
      int last;
      position = cull_log[cull_log.size() - 1] +
                 sweep_direction * int'(real'(cycle - cull_cycle_log[cull_cycle_log.size() - 1]) * sweep_rate);
      last = -1000;
      for (int d = near; d < far && picked.size() < count; d++) begin
        int index;
        index = (position + sweep_direction * d) & 4095;
        if (d - last >= gap && model.state[index] == LIVE && model.rec[index].conf == 8 && !model.named[index]) begin
          picked.push_back(index);
          last = d;
        end
      end
    endfunction

    task test_mapfull();
      cfg_t c;
      int beacons [$];
      int refreshed [$];
      int racers [$];
      int group_c [$];
      int group_f [$];
      int appended [$];
      int culled_first;
      cfg_t cull_off;
      int race_target = -1;
      int culled_in_bank [16];
      int seen_culls;
      int next_index;
      longint event_cycle;
      int appends_before;
      int fulls_before;
      int first_append;
      longint start;
      power_up();
      model.check_full_strict = 1;

      case_begin("review-1", "a first frame of 4,246 unmatched pixels: 4,096 appends, 150 map-full events, traffic goes on");
      for (int i = 0; i < 4246; i++) begin
        while (meas_q.size() >= 8)
          @(posedge clk);
        push_unmatched((i % 16 == 5) ? $urandom_range(15) : 128);
      end
      drain("map full");
      if (model.appends != 4096 || model.fulls != 151)
        fail($sformatf("%0d appends and %0d map-full events, expected 4096 and 151", model.appends, model.fulls));
      mm_load(random_load());
      mm_wait_idle("load into a full map");
      if (mm_last_status != MM_FULL)
        fail($sformatf("load into a full map answered %0d, expected FULL", mm_last_status));
      for (int i = 0; i < 60; i++)
        if (model.rec[(i * 97) % 4096].conf == 8)
          push_single((i * 97) % 4096, 256);
      drain("after map full");
      case_end();
      for (int i = 0; i < 4096; i++)
        if (model.state[i] == LIVE && model.rec[i].conf == 1)
          beacons.push_back(i);
      $display("NOTE %0d beacon records of confidence 1", beacons.size());

      // frame 1: every other beacon refreshed, so it stays inside the cull window of frame 2
      c = CFG_RESET;
      c.frame_stamp = 8'd1;
      push_cfg(c);
      foreach (beacons[i])
        if (i % 2 == 1) begin
          refreshed.push_back(beacons[i]);
          push_single(beacons[i], 0);
        end
      drain("frame 1");

      // frame 2: stamp-0 beacons are due; pixels race the sweeper for some of them
      case_begin("review-4", "sweeper visits and lane updates of the same surfels: cull first or fuse first, never both");
      c.frame_stamp = 8'd2;
      c.cull_window = 8'd1;
      c.cull_conf = 9'd3;
      push_cfg(c);
      push_unmatched(256);
      wait_culls(3, "frame 2");
      sweep_direction = (forward(cull_log[0], cull_log[1]) < 2048) ? 1 : -1;
      sweep_rate = real'(forward(cull_log[0], cull_log[2])) / real'(cull_cycle_log[2] - cull_cycle_log[0]);
      $display("NOTE sweeper walks %s, %0.3f indices a cycle", (sweep_direction > 0) ? "up" : "down", sweep_rate);
      foreach (beacons[i])
        if (i % 2 == 0 && model.state[beacons[i]] == LIVE && sweep_distance(beacons[i]) > 4 &&
            sweep_distance(beacons[i]) < 400 && racers.size() < 4)
          racers.push_back(beacons[i]);
      racers.sort() with (sweep_distance(item));
      foreach (racers[i]) begin
        int trigger;
        trigger = 3 - 2 * i;
        start = cycle;
        while (sweep_distance(racers[i]) > trigger && model.state[racers[i]] == LIVE && cycle - start < 20000)
          @(posedge clk);
        push_single(racers[i], 0);
      end
      drain("racers");
      culled_first = 0;
      foreach (racers[i])
        if (model.state[racers[i]] != LIVE)
          culled_first++;
      $display("NOTE %0d of %0d racing pixels found their surfel culled", culled_first, racers.size());
      if (racers.size() == 0)
        fail("bench: no beacon ahead of the sweeper to race");
      case_end();

      // a culled index stays culled while the stamp moves on by one
      case_begin("review-c", "a culled index is not freed or reused before two frame stamps have passed");
      pick_ahead(120, 260, 20, 6, group_c);
      foreach (group_c[i])
        mm_evict(group_c[i]);
      mm_wait_idle("evicts ahead of the sweeper");
      c.frame_stamp = 8'd3;
      push_cfg(c);
      push_unmatched(256);
      drain("frame 3");
      wait_sweep_past(group_c, 3, "frame 3");
      foreach (group_c[i])
        mm_evict(group_c[i]);
      mm_wait_idle("frame 3 probes");
      foreach (group_c[i])
        if (model.state[group_c[i]] != CULLED)
          fail($sformatf("index %0d freed one frame stamp after its cull", group_c[i]));
      push_single(group_c[0], 256);
      repeat (8) push_unmatched(256);
      drain("frame 3 traffic");
      mm_load(random_load());
      mm_wait_idle("frame 3 load");
      if (mm_last_status != MM_FULL)
        fail($sformatf("load one frame after the culls answered %0d, expected FULL", mm_last_status));
      if (group_c.size() < 4)
        fail($sformatf("bench: only %0d records evicted ahead of the sweeper", group_c.size()));
      case_end();

      // scattered frees two frame stamps after the cull, then a burst of appends
      case_begin("review-d", "scattered free indices: no map-full event while any index is free");
      pick_ahead(300, 800, 40, 12, group_f);
      foreach (group_f[i])
        mm_evict(group_f[i]);
      mm_wait_idle("evicts to be freed");
      c.frame_stamp = 8'd4;
      push_cfg(c);
      push_unmatched(256);
      drain("frame 4");
      c.frame_stamp = 8'd5;
      push_cfg(c);
      push_unmatched(256);
      drain("frame 5");
      wait_sweep_past(group_f, 5, "frame 5");
      repeat (20) @(posedge clk);
      foreach (group_f[i])
        mm_evict(group_f[i]);
      mm_wait_idle("frame 5 probes");
      foreach (group_f[i])
        if (model.state[group_f[i]] != FREE)
          fail($sformatf("index %0d culled at stamp 3 not freed when the sweeper passed at stamp 5", group_f[i]));
      appends_before = model.appends;
      fulls_before = model.fulls;
      first_append = append_log.size();
      repeat (group_f.size() + 20)
        push_unmatched(256);
      drain("free burst");
      if (model.appends - appends_before != group_f.size() || model.fulls - fulls_before != 21)
        fail($sformatf("burst after the frees: %0d appends and %0d map-full events, expected %0d and 21",
                       model.appends - appends_before, model.fulls - fulls_before, group_f.size()));
      case_end();

      case_begin("review-2", "culled, frame change, freed and appended again: each index handed out once");
      for (int i = first_append; i < append_log.size(); i++)
        appended.push_back(append_log[i]);
      foreach (group_f[i])
        if (model.state[group_f[i]] != LIVE)
          fail($sformatf("freed index %0d not reused by the burst", group_f[i]));
      foreach (appended[i])
        if (!(appended[i] inside {group_f}))
          fail($sformatf("burst appended at %0d, which was not freed", appended[i]));
      case_end();
      read_back("map full", 80);

      // A cull is decided on the configuration of one cycle and written when its bank is free. After
      // each cull event a configuration beat that culls nothing is applied in the cycle of the next
      // record's decision, and the beat after it restores culling, while an evict of a record culled
      // earlier takes the bank in the cycle of the write. The next record must still end culled with
      // its event. With nothing else in flight the next decision comes five cycles after the event
      // reaches the port, a beat offered in a cycle applies two cycles later and an evict reads its
      // bank four cycles later.
      case_begin("cull-config-race", "culls decided in the cycle before a configuration change, written a cycle late");
      c.cull_conf = 9'd9;
      c.cull_window = 8'd0;
      cull_off = c;
      cull_off.cull_conf = 9'd0;
      for (int i = 0; i < 4096 && race_target < 0; i++)
        if (model.state[i] == LIVE && !model.named[i])
          race_target = i;
      if (race_target < 0)
        fail("bench: no live record left for the cull race");
      mm_evict(race_target);
      mm_wait_idle("race target");
      for (int b = 0; b < 16; b++)
        culled_in_bank[b] = race_target;
      push_cfg(c);
      culled_first = cull_log.size();
      seen_culls = culled_first;
      event_cycle = -100;
      start = cycle;
      while (cycle - start < 600) begin
        if (cull_log.size() > seen_culls) begin
          seen_culls = cull_log.size();
          next_index = cull_log[seen_culls - 1];
          culled_in_bank[next_index % 16] = next_index;
          next_index = (next_index + sweep_direction) & 4095;
          event_cycle = cycle;
        end
        if (cycle == event_cycle + 2 && !mm_busy && mm_q.size() == 0)
          mm_evict(culled_in_bank[next_index % 16]);
        if (cycle == event_cycle + 3) begin
          push_cfg(cull_off);
          push_cfg(c);
        end
        @(posedge clk);
      end
      push_cfg(cull_off);
      drain("cull race");
      $display("NOTE %0d culls during the race", cull_log.size() - culled_first);
      if (cull_log.size() - culled_first < 20)
        fail($sformatf("bench: only %0d culls during the race", cull_log.size() - culled_first));

      // every index that the sweeper passed
      if (cull_log.size() > culled_first)
        for (int d = -16; d <= forward(cull_log[culled_first], cull_log[cull_log.size() - 1]) + 16; d++)
          mm_evict((cull_log[culled_first] + sweep_direction * d) & 4095);
      mm_wait_idle("cull race read-back");
      case_end();
    endtask

    // accepted pixels whose append or map-full event has not been seen
    function int events_owed();
      int owed;
      owed = 0;
      for (int seq = 0; seq < int'(meas_pixels_accepted - accepted_base); seq++)
        if (model.px[seq].expect_append && !model.px[seq].got_append && !model.px[seq].got_full)
          owed++;
      return owed;
    endfunction

    task test_backpressure();
      // Room for pixels that owe an event: the event FIFO of eight, eight slots in each lane, and
      // sixteen places from the port to the lanes (skid buffer, measurement FIFO, depth gate,
      // dispatch) and in the allocator. All-unmatched traffic fills exactly this many.
      localparam int OWED_LIMIT = 8 + 8 * LANES + 16;
      longint accepted;
      int owed;
      power_up();
      fill_pool(4, "backpressure fill");
      case_begin("review-backpressure", "event backpressure: no event lost or repeated, traffic stalls and resumes");
      evt_ready_pct = 30;
      pump(400, GEN_MIXED, 8);
      evt_ready_pct = 100;
      for (int stretch = 0; stretch < 2; stretch++) begin
        fork
          pump(300, GEN_MIXED, 8);
          begin
            repeat (60) @(posedge clk);
            evt_block = 1;
            repeat (500) @(posedge clk);
            accepted = meas_pixels_accepted;

            // A matched pixel needs no event and may still take a free lane slot, so intake slows
            // down rather than stops, until every slot holds an unmatched pixel. What is bounded is
            // the number of pixels taken that still owe an event.
            owed = events_owed();
            $display("NOTE backpressure: %0d pixels owe an event after a 500-cycle event block, last taken %0d cycles before its end",
                     owed, cycle - last_pixel_cycle);
            if (owed > OWED_LIMIT)
              fail($sformatf("%0d pixels taken still owe an event at the end of a 500-cycle event block, the engine has room for %0d",
                             owed, OWED_LIMIT));
            if (!pumping || (meas_q.size() == 0 && !meas_busy))
              fail("bench: the pixel source ran dry during the event block, so the stall was not tested");
            evt_block = 0;
            repeat (60) @(posedge clk);
            if (meas_pixels_accepted == accepted)
              fail("traffic did not resume after the events were taken again");
          end
        join
      end
      evt_ready_pct = 4;
      pump(200, GEN_MIXED, 8);
      drain("backpressure");
      case_end();

      // Pixels eight cycles apart find every lane ready, so dispatch alternates between the lanes,
      // and the allocator, also alternating, takes the waiting appends back in pixel order.
      case_begin("lanes-round-robin", "events held, spaced unmatched pixels wait in both lanes: appends in pixel order");
      model.check_append_order = 1;
      evt_block = 1;
      for (int i = 0; i < 24; i++) begin
        longint start;
        push_unmatched($urandom_range(4095));
        start = cycle;
        while ((meas_q.size() > 0 || meas_busy) && cycle - start < 200)
          @(posedge clk);
        repeat (8) @(posedge clk);
      end
      repeat (100) @(posedge clk);
      drain("lanes round robin");
      model.check_append_order = 0;
      case_end();
      read_back("backpressure", 60);
    endtask


    // TAP-to-core transfer: rst_n in the k-th clk cycle after the Update-DR that sets the select
    task transfer_trial(input int k);
      logic [255:0] unused;
      logic [IR_W-1:0] captured;
      string where;
      where = $sformatf("reset %0d cycles after the select update", k);
      tap_dr_to_update(1, 256'd1, unused);
      repeat (k) @(posedge clk);
      #(clk_period * 0.4);
      set_rst_n(0);
      #(clk_period * 4);
      set_rst_n(1);
      engine_restart();
      repeat (400) begin
        @(posedge clk);
        if (!readies_low()) begin
          fail($sformatf("%s: readies rose while the select was still set", where));
          break;
        end
      end
      tap_dr(1, 256'd0, unused);
      wait_readies(where, 700);
      traffic_check(where);
    endtask

    task read_idcode(input string where);
      logic [255:0] out;
      logic [IR_W-1:0] captured;
      tap_ir(IR_IDCODE, captured);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("%s: IDCODE read %h", where, out[31:0]));
    endtask

    task test_resets();
      logic [255:0] out;
      logic [IR_W-1:0] captured;
      bit unused;
      tck_running = 1;
      tap_check_en = 1;
      tap_pause = 1;

      case_begin("reset-min-together", "rst_n for 4 clk cycles and trst_n for one tck period together, from power-up");
      set_rst_n(0);
      set_trst_n(0);
      #(clk_period * 4);
      set_rst_n(1);
      #(tck_period - clk_period * 4);
      set_trst_n(1);
      engine_restart();
      wait_readies("power-up", 600);
      tap_clock(0, 0, unused);
      read_idcode("after the first reset");
      traffic_check("after the first reset");
      case_end();

      case_begin("reset-core-alone", "rst_n alone in mid-traffic, access in the first cycle the readies are high");
      fill_pool(4, "resets fill");
      tap_ir(IR_TEST_SEL, captured);
      tap_dr(2, 256'b01, out);
      pump_start(GEN_MIXED, 8);
      repeat (150) @(posedge clk);
      pump_halt();
      core_reset(11, 1, "rst_n in traffic");
      drain("after rst_n");
      if (model.px.size() < 2 || !model.px[0].got_append)
        fail("the pixel taken in the first cycle after the reset was not appended as pixel 0");
      traffic_check("after rst_n");
      tap_dr(2, 256'b11, out);
      if (out[1:0] != 2'b01)
        fail($sformatf("TEST_SEL read %b after a core reset, the TAP should keep 01", out[1:0]));
      case_end();

      case_begin("reset-tap-alone", "trst_n alone in mid-traffic: the engine goes on, the TAP answers at once");
      fill_pool(4, "trst_n fill");
      tap_ir(IR_BYPASS, captured);
      pump_start(GEN_MIXED, 8);
      repeat (200) @(posedge clk);
      #(tck_period * 0.37);
      set_trst_n(0);
      #(tck_period);
      set_trst_n(1);
      tap_clock(0, 0, unused);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h right after trst_n", out[31:0]));
      repeat (200) @(posedge clk);
      pump_halt();
      drain("after trst_n");
      read_back("after trst_n", 100);
      case_end();

      case_begin("reset-min-random", "minimum-length resets alone and together at random times, traffic checked after each");
      for (int trial = 0; trial < 4; trial++) begin
        fill_pool(2, "random resets fill");
        pump_start(GEN_MIXED, 8);
        repeat ($urandom_range(20, 250)) @(posedge clk);
        case (trial % 3)
          0: begin
            pump_halt();
            core_reset(4, 0, "minimum rst_n");
          end
          1: begin
            #(tck_period * $urandom_range(0, 99) / 100.0);
            set_trst_n(0);
            #(tck_period);
            set_trst_n(1);
            repeat (100) @(posedge clk);
            pump_halt();
          end
          default: begin
            pump_halt();
            fork
              core_reset(4, 0, "minimum rst_n with trst_n");
              begin
                #(clk_period * $urandom_range(0, 3));
                set_trst_n(0);
                #(tck_period);
                set_trst_n(1);
              end
            join
          end
        endcase
        if (trial % 3 == 1) begin
          drain("trst_n trial");
          read_back("trst_n trial", 40);
        end else begin
          traffic_check("minimum reset");
        end
        tap_clock(0, 0, unused);
        read_idcode($sformatf("reset trial %0d", trial));
      end
      case_end();

      case_begin("reset-transfer", "rst_n in each of the first cycles of the select's crossing from tck to clk");
      tap_ir(IR_BIST_CTRL, captured);
      for (int k = 0; k < 7; k++)
        transfer_trial(k);
      case_end();
    endtask

    task test_tap();
      logic [255:0] out;
      logic [255:0] pattern;
      logic [IR_W-1:0] captured;
      bit unused;
      power_up();
      clk_running = 0;
      tck_running = 1;
      tap_check_en = 1;

      case_begin("tap-idcode", "IDCODE after trst_n and after Test-Logic-Reset through TMS");
      set_trst_n(0);
      #(tck_period * 1.3);
      set_trst_n(1);
      tap_clock(0, 0, unused);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h after trst_n, expected %h", out[31:0], IDCODE));
      tap_ir(IR_BYPASS, captured);
      tap_reset_by_tms();
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h after Test-Logic-Reset, expected %h", out[31:0], IDCODE));
      case_end();

      case_begin("tap-bypass", "IR captures 0001, BYPASS and every unlisted code give a one-bit delay");
      for (int code = 0; code < 16; code++) begin
        if (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_BIST_STATUS || code == IR_TEST_SEL)
          continue;
        tap_ir(4'(code), captured);
        if (captured != 4'b0001)
          fail($sformatf("IR captured %b, expected 0001", captured));
        pattern = {$urandom, $urandom};
        tap_dr(40, pattern, out);
        if (out[0] != 1'b0 || out[39:1] != pattern[38:0])
          fail($sformatf("code %b: %h shifted out for %h, expected a one-bit bypass", code[3:0], out[39:0],
                         pattern[39:0]));
      end
      case_end();

      case_begin("tap-registers", "BIST_CTRL and TEST_SEL reset values and read-back, Pause-DR, trst_n in a scan");
      tap_ir(IR_TEST_SEL, captured);
      tap_dr(2, 256'b01, out);
      if (out[1:0] != 2'b11)
        fail($sformatf("TEST_SEL read %b after reset, expected 11", out[1:0]));
      tap_dr(2, 256'b10, out);
      if (out[1:0] != 2'b01)
        fail($sformatf("TEST_SEL read %b, expected 01", out[1:0]));
      tap_ir(IR_BIST_CTRL, captured);
      tap_dr(1, 256'b0, out);
      if (out[0] != 1'b0)
        fail("BIST_CTRL read 1 after reset");

      // IDCODE through Pause-DR: tdo_en must fall in the pause and the shift must go on after it
      tap_ir(IR_IDCODE, captured);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      out = '0;
      for (int i = 0; i < 12; i++) begin
        tap_clock(i == 11, 0, out[i]);
      end
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      for (int i = 12; i < 32; i++)
        tap_clock(i == 31, 0, out[i]);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h through Pause-DR", out[31:0]));

      // trst_n in the middle of an IR scan
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 1, unused);
      tap_clock(0, 1, unused);
      @(negedge tck);
      #(tck_period * 0.1);
      set_trst_n(0);
      #(tck_period);
      set_trst_n(1);
      tap_clock(0, 0, unused);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h after trst_n in an IR scan", out[31:0]));
      case_end();

      case_begin("tap-states", "IR scans through Pause-IR and Exit2-IR, Capture and Update straight to Exit1 and Select");
      tap_ir(IR_IDCODE, captured);

      // BYPASS in two halves, from Capture-IR straight to Exit1-IR and a pause
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      captured = '0;
      tap_clock(0, 1, captured[0]);
      tap_clock(1, 1, captured[1]);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 1, captured[2]);
      tap_clock(1, 1, captured[3]);
      if (captured != 4'b0001)
        fail($sformatf("IR captured %b through Pause-IR, expected 0001", captured));

      // Update-IR to Select-DR, an empty DR scan, Update-DR to Select-DR, then the bypass bit
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      pattern = {$urandom, $urandom};
      out = '0;
      for (int i = 0; i < 40; i++)
        tap_clock(i == 39, pattern[i], out[i]);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      if (out[0] != 1'b0 || out[39:1] != pattern[38:0])
        fail($sformatf("%h shifted out for %h after a paused IR scan of BYPASS", out[39:0], pattern[39:0]));

      // IDCODE, Exit2-IR straight to Update-IR
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      for (int i = 0; i < IR_W; i++)
        tap_clock(i == IR_W - 1, IR_IDCODE[i], unused);
      tap_clock(0, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_dr(32, '0, out);
      if (out[31:0] != IDCODE)
        fail($sformatf("IDCODE %h after an IR scan ended from Exit2-IR", out[31:0]));
      case_end();

      if (tdo_en_checks < 200)
        fail("bench: tdo_en was hardly checked");
      clk_running = 1;
      repeat (10) @(posedge clk);
    endtask

    // ---------------------------------------------------------------------------------------------
    // BIST

    function string status_text(input logic [255:0] status);
      string s;
      s = $sformatf("done %0d active %0d fails", status[226], status[225]);
      for (int m = 0; m < MACROS; m++)
        if (status[9*m+8])
          s = {s, $sformatf(" %0d@%0d", m, status[9*m+:8])};
      return s;
    endfunction

    // select BIST, read the status until done, and give the cycles from the update of the select to the
    // status capture that first saw done
    task bist_run(input logic [1:0] backgrounds, input int first_poll, output logic [255:0] status,
                  output longint cycles);
      logic [255:0] unused;
      logic [IR_W-1:0] captured;
      longint start;
      longint capture_cycle;
      bit out;
      bit running;
      running = clk_running;
      tap_write(IR_TEST_SEL, 2, 256'(backgrounds));
      tap_ir(IR_BIST_CTRL, captured);
      tap_dr_to_update(1, 256'd1, unused);
      start = cycle;
      tap_ir(IR_BIST_STATUS, captured);
      while (cycle - start < first_poll)
        tap_clock(0, 0, out);
      status = '0;
      capture_cycle = cycle;
      for (int poll = 0; poll < 100 && !status[226]; poll++) begin
        repeat (2)
          tap_clock(0, 0, out);
        if (tap_pause)
          clk_running = 0;
        tap_clock(1, 0, out);
        tap_clock(0, 0, out);
        tap_clock(0, 0, out);
        capture_cycle = cycle;
        for (int i = 0; i < BIST_STATUS_W; i++) begin
          tap_clock(i == BIST_STATUS_W - 1, 0, out);
          status[i] = out;
        end
        tap_clock(1, 0, out);
        tap_clock(0, 0, out);
        clk_running = running;
      end
      cycles = capture_cycle - start;
      if (!status[226])
        fail($sformatf("BIST not done %0d cycles after the select", cycles));
    endtask

    // clear the select; the engine resets and clears, and the readies rise after the 256-cycle clear
    task bist_exit(input string where);
      logic [255:0] unused;
      logic [IR_W-1:0] captured;
      longint start;
      tap_ir(IR_BIST_CTRL, captured);
      tap_dr_to_update(1, 256'd0, unused);
      start = cycle;
      flush_streams();
      flush_mm();
      while (readies_low() && cycle - start < 2000)
        @(posedge clk);
      if (cycle - start < 256 || cycle - start >= 450)
        fail($sformatf("%s: readies rose %0d cycles after the select was cleared, expected after the 256-cycle clear",
                       where, cycle - start));
      accepted_base = meas_pixels_accepted;
      win_base = win_accepted;
      model.clear();
      conf_pool.delete();
      append_log.delete();
      loaded_log.delete();
    endtask


    task test_bist();
      logic [255:0] status;
      longint cycles;
      longint start;
      int earlier [$];
      int cold [$];
      int fresh [$];
      int sample [$];
      bit unused;
      power_up();
      tck_running = 1;
      tap_check_en = 1;
      tap_pause = 1;
      tap_clock(0, 0, unused);
      fill_pool(8, "bist fill");
      for (int i = 0; i < 24; i++)
        mm_load(random_load());
      mm_wait_idle("bist loads");
      foreach (loaded_log[i])
        cold.push_back(loaded_log[i]);
      for (int i = 0; i < 4096; i++)
        if (model.state[i] == LIVE)
          earlier.push_back(i);

      case_begin("review-7", "BIST selected during traffic waits for quiet, runs in under 20,000 cycles, passes");
      meas_hold = 1;
      pump_start(GEN_WORKLOAD, 220);
      start = cycle;
      while (win_accepted - meas_pixels_accepted < 100 && cycle - start < 3000)
        @(posedge clk);
      meas_hold = 0;
      repeat (200) @(posedge clk);
      fork
        begin
          for (int i = 0; i < cold.size(); i++) begin
            repeat ($urandom_range(20, 200)) @(posedge clk);
            mm_evict(cold[i]);
          end
        end
        bist_run(2'b11, 5100, status, cycles);
      join
      pump_halt();
      $display("FIGURE bist_cycles %0d", cycles);
      $display("NOTE status: %s", status_text(status));
      if (cycles >= 20000)
        fail($sformatf("BIST took %0d cycles", cycles));
      for (int m = 0; m < MACROS; m++)
        if (status[9*m+8])
          fail($sformatf("macro %0d failed BIST at address %0d without a fault", m, status[9*m+:8]));
      if (!readies_low())
        fail("readies high during BIST");
      if (mm_out.size() != 0)
        fail($sformatf("%0d map-manager requests taken before BIST are unanswered", mm_out.size()));
      $display("NOTE %0d pixels taken before the BIST hold, %0d beats left waiting", meas_pixels_accepted - accepted_base,
               meas_q.size());
      model.truncate(int'(meas_pixels_accepted - accepted_base));
      model.settle();
      case_end();

      case_begin("review-e", "after BIST exit the map is clear, buffered windows are gone, the free queue restarts");
      bist_exit("BIST exit");
      sample = earlier;
      sample.shuffle();
      sample = sample[0:39];
      foreach (sample[i])
        mm_evict(sample[i]);
      mm_wait_idle("map after BIST");
      repeat (4) mm_load(random_load());
      mm_wait_idle("loads after BIST");
      foreach (loaded_log[i])
        fresh.push_back(loaded_log[i]);
      for (int i = 0; i < 64; i++) begin
        if (i % 2 == 0)
          push_single(fresh[(i / 2) % 4], 300);
        else
          push_unmatched(300);
      end
      pump(200, GEN_UNMATCHED, 8);
      drain("after BIST");
      if (model.misaligned_events != 0)
        fail("tile-misaligned events after the BIST exit");
      read_back("after BIST", 0);
      case_end();

      case_begin("review-7-trst", "trst_n in the middle of a BIST run, then traffic on a cleared map");
      fill_pool(4, "bist trst fill");
      earlier.delete();
      for (int i = 0; i < 4096; i++)
        if (model.state[i] == LIVE)
          earlier.push_back(i);
      tap_write(IR_TEST_SEL, 2, 256'b11);
      tap_write(IR_BIST_CTRL, 1, 256'd1);
      repeat (2500) @(posedge clk);
      if (!readies_low())
        fail("readies high during BIST");
      #(tck_period * 0.3);
      set_trst_n(0);
      start = cycle;
      fork
        begin
          #(tck_period);
          set_trst_n(1);
        end
        begin
          flush_streams();
          flush_mm();
        end
      join
      while (readies_low() && cycle - start < 2000)
        @(posedge clk);
      if (cycle - start < 256 || cycle - start >= 450)
        fail($sformatf("readies rose %0d cycles after trst_n in BIST, expected after the 256-cycle clear",
                       cycle - start));
      accepted_base = meas_pixels_accepted;
      model.clear();
      append_log.delete();
      foreach (earlier[i])
        mm_evict(earlier[i]);
      mm_wait_idle("map after trst_n in BIST");
      tap_clock(0, 0, unused);
      read_idcode("after trst_n in BIST");
      traffic_check("after trst_n in BIST");
      case_end();
    endtask

    // ---------------------------------------------------------------------------------------------
    // BIST entry with pixels inside

    // Edges are counted from the write of the select. A beat released between two edges is
    // presented from the next edge on, so it is taken one edge later, and a position of 1 is the
    // last edge at which the readies are high.
    longint select_cycle;
    longint fall_cycle;
    int fall_offset;
    longint win_base;
    int trial_first;

    // tck restarts a quarter of a clk period after a clk edge. A tck edge on a clk edge would
    // leave the select's crossing to the simulator's order of events.
    task tck_stop();
      tck_running = 0;
      #(tck_period * 1.5);
    endtask

    task tck_start();
      bit unused;
      @(posedge clk);
      #(clk_period * 0.25);
      tck_running = 1;
      tap_clock(0, 0, unused);
    endtask

    // returns at the falling edge of tck in Update-DR, where the TAP writes the select
    task select_write(input bit value);
      logic [IR_W-1:0] captured;
      logic [255:0] unused;
      tap_ir(IR_BIST_CTRL, captured);
      tap_dr_to_update(1, 256'(value), unused);
      select_cycle = cycle;
    endtask

    task watch_fall(input string where);
      fall_cycle = -1;
      while (fall_cycle < 0) begin
        @(posedge clk);
        if (readies_low()) begin
          fall_cycle = cycle;
        end else if (cycle - select_cycle > 40) begin
          fail($sformatf("%s: readies still high %0d cycles after the select", where, cycle - select_cycle));
          fall_cycle = cycle;
        end
      end
      if (fall_offset < 0)
        fall_offset = int'(fall_cycle - select_cycle);
    endtask

    task wait_release(input int position, input string where);
      int edges;
      edges = fall_offset - position - 1;
      if (edges < 0) begin
        fail($sformatf("bench: %s: the readies fall too soon after the select to place a beat there", where));
        edges = 0;
      end
      repeat (edges) @(posedge clk);
      if (edges > 0)
        #(clk_period * 0.2);
    endtask

    function void check_position(input string what, input longint taken, input int position, input string where);
      if (taken < select_cycle || fall_cycle - taken != position)
        fail($sformatf("bench: %s: the %s was taken %0d edges before the readies fell", where, what,
                       fall_cycle - taken));
    endfunction

    function int pairs_taken();
      longint measured;
      longint windows;
      measured = meas_pixels_accepted - accepted_base;
      windows = win_accepted - win_base;
      return int'((measured < windows) ? measured : windows);
    endfunction

    function int appended_count(input int pairs);
      int count;
      count = 0;
      for (int seq = trial_first; seq < pairs && seq < model.px.size(); seq++)
        if (model.px[seq].got_append)
          count++;
      return count;
    endfunction

    task idle_until(input longint due);
      bit out;
      while (cycle < due)
        tap_clock(0, 0, out);
    endtask

    // one capture of BIST_STATUS from Run-Test/Idle, back to Run-Test/Idle
    task status_scan(output logic [255:0] status, output longint capture_cycle);
      bit out;
      bit running;
      running = clk_running;
      if (tap_pause)
        clk_running = 0;
      tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      tap_clock(0, 0, out);
      capture_cycle = cycle;
      status = '0;
      for (int i = 0; i < BIST_STATUS_W; i++) begin
        tap_clock(i == BIST_STATUS_W - 1, 0, out);
        status[i] = out;
      end
      tap_clock(1, 0, out);
      tap_clock(0, 0, out);
      clk_running = running;
    endtask

    // After the readies have fallen. Pixels whose beat and window were both taken must be appended,
    // and requests taken must be answered, by the first capture that shows BIST active or done.
    // BIST must then pass, and its exit reset the engine.
    task entry_finish(input string where);
      logic [255:0] status;
      logic [255:0] result;
      logic [IR_W-1:0] captured;
      longint capture_cycle;
      longint due;
      int pairs;
      bit judged;
      pairs = pairs_taken();
      model.truncate(pairs);
      tap_ir(IR_BIST_STATUS, captured);
      result = '0;
      judged = 0;
      due = select_cycle + 400;
      // Each scan is copied, and only the copy is read. The simulator has read a scan's output as
      // zero after such a loop, once a function had taken it inside the loop.
      while (!result[226] && cycle - select_cycle < 20000) begin
        idle_until(due);
        status_scan(status, capture_cycle);
        result = status;
        if (!judged && (result[225] || result[226])) begin
          judged = 1;
          if (appended_count(pairs) != pairs - trial_first)
            fail($sformatf("%s: %0d of %0d pixels taken before the hold appended when BIST was active", where,
                           appended_count(pairs), pairs - trial_first));
          if (mm_out.size() != 0)
            fail($sformatf("%s: %0d map-manager requests unanswered when BIST was active", where, mm_out.size()));
        end
        due = (due < select_cycle + 2600) ? select_cycle + 2600 : capture_cycle + 300;
      end
      $display("NOTE %s: %0d pixels paired before the hold, %0d appended, status %0d cycles after the select: %s",
               where, pairs - trial_first, appended_count(pairs), capture_cycle - select_cycle, status_text(result));
      if (!result[226])
        fail($sformatf("%s: BIST not done %0d cycles after the select", where, cycle - select_cycle));
      for (int m = 0; m < MACROS; m++)
        if (result[9*m+8])
          fail($sformatf("%s: macro %0d failed BIST at address %0d without a fault", where, m, result[9*m+:8]));
      if (!readies_low())
        fail($sformatf("%s: readies high during BIST", where));
      bist_exit(where);
      meas_hold = 0;
      win_hold = 0;
      evt_block = 0;
    endtask

    task wait_taken(input bit measurement, input string where);
      longint start;
      start = cycle;
      while ((measurement ? meas_pixels_accepted - accepted_base : win_accepted - win_base) == 0) begin
        @(posedge clk);
        if (cycle - start > 200) begin
          fail($sformatf("%s: the %s was not taken", where, measurement ? "measurement beat" : "window"));
          return;
        end
      end
    endtask

    // one beat without its partner
    task unpaired_trial(input bit measurement);
      string where;
      where = measurement ? "measurement beat without its window" : "window without its measurement beat";
      trial_first = model.next_seq();
      meas_hold = !measurement;
      win_hold = measurement;
      push_blank();
      wait_taken(measurement, where);
      repeat (20) @(posedge clk);
      select_write(1);
      watch_fall(where);
      entry_finish(where);
    endtask

    // measurement beat first, its window at the given position
    task late_window_trial(input int position);
      string where;
      where = $sformatf("window taken %0d edges before the readies fell", position);
      trial_first = model.next_seq();
      win_hold = 1;
      push_blank();
      wait_taken(1, where);
      repeat (20) @(posedge clk);
      win_take_cycle = -1;
      select_write(1);
      fork
        watch_fall(where);
        begin
          wait_release(position, where);
          win_hold = 0;
        end
      join
      check_position("window", win_take_cycle, position, where);
      entry_finish(where);
    endtask

    // beat, window and a map-manager load, all at the given position
    task last_edge_trial(input int position);
      string where;
      where = $sformatf("pixel and load taken %0d edges before the readies fell", position);
      trial_first = model.next_seq();
      meas_hold = 1;
      win_hold = 1;
      push_blank();
      repeat (2) @(posedge clk);
      win_take_cycle = -1;
      mm_take_cycle = -1;
      select_write(1);
      fork
        watch_fall(where);
        begin
          wait_release(position, where);
          meas_hold = 0;
          win_hold = 0;
          mm_load(random_load());
        end
      join
      check_position("measurement beat", last_pixel_cycle, position, where);
      check_position("window", win_take_cycle, position, where);
      check_position("map-manager load", mm_take_cycle, position, where);
      entry_finish(where);
    endtask

    task release_events(input int delay);
      repeat (delay) @(posedge clk);
      evt_block = 0;
      evt_ready_pct = 100;
    endtask

    task test_bist_entry();
      // room for pixels that owe an event
      localparam int OWED_LIMIT = 8 + 8 * LANES + 16;
      cfg_t c;
      longint last_taken;
      int still;
      tck_stop();
      power_up();
      tap_check_en = 1;
      tap_pause = 1;
      tck_start();
      tap_write(IR_TEST_SEL, 2, 256'b01);

      case_begin("bist-entry-unpaired", "a beat taken without its partner: BIST starts and passes, the streams restart at a tile");
      unpaired_trial(1);
      unpaired_trial(0);
      traffic_check("after unpaired beats");
      case_end();

      case_begin("bist-entry-late-window", "beat taken, its window at the last edges before the hold: appended before BIST");
      tile_length = 1;
      for (int position = 3; position >= 1; position--)
        late_window_trial(position);
      case_end();

      case_begin("bist-entry-last-edge", "beat, window and load taken together at the last edges: appended and answered");
      for (int position = 2; position >= 1; position--)
        last_edge_trial(position);
      tile_length = TILE_PIXELS;
      case_end();

      // The configuration beat waits at the head of the FIFO for the first 30 appends, with the six
      // pixels behind it, when the hold rises.
      case_begin("bist-entry-config", "events held, 30 pixels, a new frame stamp, 6 pixels: all 36 appended before BIST");
      trial_first = model.next_seq();
      evt_block = 1;
      repeat (30) push_blank();
      c = CFG_RESET;
      c.frame_stamp = 8'd7;
      push_cfg(c);
      repeat (6) push_blank();
      wait_streams_empty("configuration behind appends");
      repeat (100) @(posedge clk);
      select_write(1);
      fork
        watch_fall("configuration behind appends");
        release_events(20);
      join
      entry_finish("configuration behind appends");
      case_end();

      case_begin("bist-entry-full", "events held until the intake stops: every pixel taken appended before BIST");
      trial_first = model.next_seq();
      evt_block = 1;
      repeat (60) push_blank();
      last_taken = meas_pixels_accepted;
      still = 0;
      while (still < 200 && meas_pixels_accepted - accepted_base < 60) begin
        @(posedge clk);
        still = (meas_pixels_accepted == last_taken) ? still + 1 : 0;
        last_taken = meas_pixels_accepted;
      end
      $display("NOTE intake stopped after %0d pixels with the events held", meas_pixels_accepted - accepted_base);
      if (meas_pixels_accepted - accepted_base > OWED_LIMIT)
        fail($sformatf("%0d pixels taken with the events held, the engine has room for %0d",
                       meas_pixels_accepted - accepted_base, OWED_LIMIT));
      select_write(1);
      fork
        watch_fall("intake full");
        release_events(20);
      join
      entry_finish("intake full");
      case_end();

      case_begin("bist-entry-traffic", "BIST selected four times in appends at full rate: every pixel taken appended");
      for (int round = 0; round < 4; round++) begin
        string where;
        where = $sformatf("select %0d in traffic", round);
        trial_first = model.next_seq();
        pump_start(GEN_BLANK, 8);
        repeat ($urandom_range(150, 400)) @(posedge clk);
        select_write(1);
        watch_fall(where);
        pump_halt();
        entry_finish(where);
      end
      traffic_check("after BIST in traffic");
      case_end();
    endtask

    // ---------------------------------------------------------------------------------------------
    // BIST fault detection

    // macro number in the status and the instance path of its model
    function string macro_path(input int m);
      if (m < 16)
        return $sformatf("g_bank[%0d].u_bank.u_ram", m);
      if (m < 24)
        return $sformatf("u_winbuf.g_macro[%0d].u_wrap.u_ram", m - 16);
      return "u_bitmap.u_ram";
    endfunction

    function int macro_depth(input int m);
      return (m < 16) ? 256 : 64;
    endfunction

    function int macro_width(input int m);
      return (m < 16) ? 128 : ((m < 24) ? 256 : 64);
    endfunction

    // March C- with the selected backgrounds on a model of one macro that holds the injected fault; gives the
    // address of the first failing read, or -1
    function int march_first_fail(input int depth, input int width, input logic [1:0] backgrounds);
      word_t mem [256];
      word_t pattern;
      word_t seen;
      word_t mask;
      word_t old_word;
      int victim;
      int element_order [6];
      int address;
      mask = '0;
      for (int b = 0; b < width; b++)
        mask[b] = 1'b1;
      for (int a = 0; a < 256; a++)
        mem[a] = '0;
      for (int bg = 0; bg < 2; bg++) begin
        if (!backgrounds[bg])
          continue;
        for (int element = 0; element < 6; element++) begin
          for (int step = 0; step < 256; step++) begin
            address = (element == 3 || element == 4) ? 255 - step : step;
            if (address >= depth)
              continue;
            for (int op = 0; op < 2; op++) begin
              bit is_read;
              bit value;
              if (element == 0 && op == 1)
                break;
              if (element == 5 && op == 1)
                break;
              case (element)
                0: begin is_read = 0; value = 0; end
                1: begin is_read = (op == 0); value = (op == 1); end
                2: begin is_read = (op == 0); value = (op == 0); end
                3: begin is_read = (op == 0); value = (op == 1); end
                4: begin is_read = (op == 0); value = (op == 0); end
                default: begin is_read = 1; value = 0; end
              endcase
              for (int b = 0; b < MAX_WIDTH; b++)
                pattern[b] = (bg == 1) ? (value ^ b[0]) : value;
              pattern = pattern & mask;
              if (is_read) begin
                int partner;
                partner = bridge_partner(address);
                seen = on_read(address, mem[address], (partner >= 0 && partner < depth) ? mem[partner] : '0) & mask;
                if (seen != pattern)
                  return address;
              end else begin
                old_word = mem[address];
                mem[address] = on_write(address, old_word, pattern) & mask;
                victim = coupling_victim(address, old_word, pattern);
                if (victim >= 0 && victim < depth)
                  mem[victim] = couple(mem[victim]) & mask;
              end
            end
          end
        end
      end
      return -1;
    endfunction

    // A fault that the selected backgrounds cannot find must leave every fail flag clear.
    task fault_trial(input int m, input fault_kind_t kind, input int address, input int bit_index,
                               input logic [1:0] backgrounds, input bit detectable, input string name);
      logic [255:0] status;
      longint cycles;
      int expected;
      inject(macro_path(m), kind, address, bit_index);
      expected = march_first_fail(macro_depth(m), macro_width(m), backgrounds);
      bist_run(backgrounds, 2550, status, cycles);
      remove();
      $display("NOTE %s in macro %0d (%s) at %0d bit %0d: %s", name, m, macro_path(m), address, bit_index,
               status_text(status));
      if ((expected >= 0) != detectable)
        fail($sformatf("bench: the march model %s %s", (expected >= 0) ? "detects" : "misses", name));
      for (int n = 0; n < MACROS; n++) begin
        if (n == m && detectable) begin
          if (!status[9*n+8])
            fail($sformatf("%s in macro %0d not detected", name, m));
          else if (status[9*n+:8] != 8'(expected))
            fail($sformatf("%s in macro %0d: first failing address %0d, expected %0d", name, m, status[9*n+:8],
                           expected));
        end else if (status[9*n+8]) begin
          fail($sformatf("%s in macro %0d: macro %0d flagged at address %0d", name, m, n, status[9*n+:8]));
        end
      end
      bist_exit(name);
    endtask

    task test_faults();
      bit unused;
      power_up();
      tck_running = 1;
      tap_check_en = 1;
      tap_pause = 1;
      tap_clock(0, 0, unused);
      case_begin("bist-faults", "each fault class in one macro: fail flag of exactly that macro, first failing address");
      fault_trial(3, FAULT_STUCK_0, 77, 40, 2'b01, 1, "stuck-at-0");
      fault_trial(18, FAULT_STUCK_1, 20, 200, 2'b01, 1, "stuck-at-1");
      fault_trial(24, FAULT_TRANSITION_UP, 33, 5, 2'b01, 1, "transition up");
      fault_trial(12, FAULT_TRANSITION_DOWN, 200, 127, 2'b01, 1, "transition down");
      set_coupling(1, 1'b1, 1'b0);
      fault_trial(7, FAULT_COUPLING_INVERT, 100, 9, 2'b01, 1, "coupling, invert on rise");
      fault_trial(0, FAULT_WORD_AND, 254, 0, 2'b01, 1, "wired-AND bridge between words");
      fault_trial(23, FAULT_WORD_OR, 62, 255, 2'b01, 1, "wired-OR bridge between words");
      fault_trial(15, FAULT_BIT_AND, 128, 62, 2'b10, 1, "wired-AND bridge between bits");
      fault_trial(24, FAULT_BIT_OR, 0, 10, 2'b10, 1, "wired-OR bridge between bits");
      case_end();

      case_begin("bist-solid-only", "TEST_SEL 01 runs the solid background alone, which cannot find a bridge between bits");
      fault_trial(5, FAULT_BIT_AND, 130, 64, 2'b01, 0, "wired-AND bridge between bits, solid background alone");
      case_end();

      // In the last descending element the falling write to word 40 sets word 41, which that element
      // has already passed, so only the final up(r0) finds it, in a run of reads on consecutive cycles.
      case_begin("bist-last-element", "a coupling fault that only the final read element finds, in the bitmap");
      set_coupling(1, 1'b0, 1'b1);
      fault_trial(24, FAULT_COUPLING_FORCE, 40, 17, 2'b01, 1, "coupling, fall forces 1");
      case_end();
      traffic_check("after the fault runs");
    endtask

    // ---------------------------------------------------------------------------------------------
    // BIST status through a core reset

    bit scan_captured;

    // done 0, or done 1 with the run's results: the faulty macro flagged at its first failing address
    function void check_capture(input logic [255:0] word, input int macro, input int address, input string where);
      bit wrong;
      if (!word[226])
        return;
      wrong = 0;
      for (int m = 0; m < MACROS; m++)
        if (word[9*m+8] != (m == macro) || (m == macro && word[9*m+:8] != 8'(address)))
          wrong = 1;
      if (wrong)
        fail($sformatf("%s: BIST_STATUS read %s (macro %0d address %0d), expected done 0 or macro %0d failing at %0d",
                       where, status_text(word), macro, word[9*macro+:8], macro, address));
    endfunction

    task poll_until_done(input longint started, input int macro, input int address, input string where);
      logic [255:0] status;
      longint capture_cycle;
      longint due;
      bit done;

      // done is kept in a flag, because the simulator read the scan as zero after the loop once
      // check_capture had taken it
      done = 0;
      due = started + 2500;
      while (!done && cycle - started < 20000) begin
        idle_until(due);
        status_scan(status, capture_cycle);
        check_capture(status, macro, address, where);
        done = status[226];
        due = capture_cycle + 300;
      end
      if (!done)
        fail($sformatf("%s: BIST not done %0d cycles after it was started", where, cycle - started));
    endtask

    // The synchronized reset reaches the BIST controller on the second clk edge after rst_n falls,
    // and it is placed the given time before the capture (after it, when negative). From Run-Test/Idle
    // the capture edge is the fifth rising edge of tck, 4.5 periods after the first falling one.
    task reset_capture(input real offset, input int macro, input int address);
      logic [255:0] status;
      real capture_time;
      real arrival;
      string where;
      bit out;
      scan_captured = 0;
      fork
        begin
          tap_clock(0, 0, out);
          tap_clock(0, 0, out);
          tap_clock(1, 0, out);
          tap_clock(0, 0, out);
          tap_clock(0, 0, out);
          capture_time = $realtime;
          scan_captured = 1;
          status = '0;
          for (int i = 0; i < BIST_STATUS_W; i++) begin
            tap_clock(i == BIST_STATUS_W - 1, 0, out);
            status[i] = out;
          end
          tap_clock(1, 0, out);
          tap_clock(0, 0, out);
        end
        begin
          @(negedge tck);
          #(tck_period * 4.5 - offset - clk_period * 3);
          @(posedge clk);
          #(clk_period * 0.15);
          set_rst_n(0);
          repeat (2) @(posedge clk);
          arrival = $realtime;
          wait (scan_captured);
          clk_running = 0;
        end
      join
      clk_running = 1;
      where = $sformatf("capture %0.2f ns after the reset reached the BIST controller", capture_time - arrival);
      $display("NOTE %s: %s", where, status_text(status));
      check_capture(status, macro, address, where);
      repeat (4) @(posedge clk);
      set_rst_n(1);
      engine_restart();
    endtask

    task test_bist_reset();
      real offsets [9] = '{-35.0, -1.0, 0.3, 5.0, 35.0, 45.0, 75.0, 85.0, 125.0};
      int expected;
      logic [IR_W-1:0] captured;
      tck_stop();
      power_up();
      tap_check_en = 1;
      tap_pause = 1;
      tck_start();

      case_begin("bist-status-reset", "rst_n while BIST_STATUS is polled after a failing run: done 0 or the run's results");
      inject(macro_path(0), FAULT_STUCK_0, 77, 40);
      expected = march_first_fail(macro_depth(0), macro_width(0), 2'b01);
      tap_write(IR_TEST_SEL, 2, 256'b01);
      select_write(1);
      tap_ir(IR_BIST_STATUS, captured);
      poll_until_done(select_cycle, 0, expected, "first run");
      foreach (offsets[i]) begin
        reset_capture(offsets[i], 0, expected);
        poll_until_done(cycle, 0, expected, $sformatf("run after reset %0d", i));
      end
      remove();
      bist_exit("status after resets");
      traffic_check("after the resets in BIST");
      case_end();
    endtask

    // ---------------------------------------------------------------------------------------------
    // clock controller

    // one capture: scan_en high with test_clk still, then low; the controller gives two clk pulses
    task capture_sequence();
      @(negedge clk);
      set_scan_en(1);
      repeat (4) @(posedge clk);
      @(negedge clk);
      set_scan_en(0);
      repeat (16) @(posedge clk);
    endtask

    task test_capture();
      bit rose;
      bit changed;
      changed = 0;
      rose = 0;
      power_up();
      case_begin("review-6", "capture gives exactly two pulses with test_clk held still: readies after 129 sequences");
      @(negedge clk);
      set_rst_n(0);
      set_test_mode(1);
      set_scan_en(1);
      repeat (3) capture_sequence();
      @(negedge clk);
      set_scan_en(1);
      repeat (2) @(posedge clk);
      set_rst_n(1);
      for (int s = 1; s <= 129; s++) begin
        capture_sequence();
        if (s == 60) begin
          @(negedge clk);
          set_scan_en(1);
          repeat (150) begin
            @(posedge clk);
            if (!readies_low())
              changed = 1;
          end
        end
        if (s < 129 && !readies_low()) begin
          fail($sformatf("readies high after %0d capture sequences (%0d pulses)", s, 2 * s));
          break;
        end
        if (s == 129 && !readies_high())
          fail("readies still low after 129 capture sequences (258 pulses)");
      end
      case_end();
      $display("CASE review-b %s", (errors == case_errors) ? "pass" : "FAIL");

      case_begin("shift-clock", "shift with test_clk toggling advances the core, with test_clk still it does not");
      if (changed)
        fail("readies moved during shift with test_clk held still");
      @(negedge clk);
      set_rst_n(0);
      repeat (3) capture_sequence();
      @(negedge clk);
      set_scan_en(1);
      repeat (2) @(posedge clk);
      set_rst_n(1);
      repeat (100) capture_sequence();
      if (!readies_low())
        fail("readies high after 100 capture sequences");
      @(negedge clk);
      set_scan_en(1);
      repeat (4) @(posedge clk);
      rose = 0;
      test_clk_running = 1;
      repeat (80) begin
        @(negedge test_clk);
        if (meas_tready)
          rose = 1;
      end
      test_clk_running = 0;
      if (!rose)
        fail("readies did not rise during 80 shift cycles of test_clk");
      case_end();

      @(negedge clk);
      set_scan_en(0);
      set_rst_n(0);
      repeat (4) @(posedge clk);
      set_test_mode(0);
      repeat (4) @(posedge clk);
      set_rst_n(1);
      engine_restart();
      wait_readies("functional mode after capture", 600);
      traffic_check("after test mode");
    endtask

    // ---------------------------------------------------------------------------------------------
    // start of a run

    task init_all();
      clk = 1'b0;
      tck = 1'b0;
      test_clk = 1'b0;
      set_rst_n(1'b0);
      set_trst_n(1'b0);
      tms_drive = 1'b1;
      tdi_drive = 1'b0;
      set_test_mode(1'b0);
      set_scan_en(1'b0);

      clk_running = 1;
      tck_running = 0;
      test_clk_running = 0;
      tck_period = 40.0;
      test_clk_period = 10.0;
      cycle_limit = 0;
      errors = 0;
      case_errors = 0;

      meas_q.delete();
      win_q.delete();
      meas_cur = '{data: '0, user: 1'b0, last: 1'b0, seq: -1};
      win_cur = '{data: '0, last: 1'b0, seq: -1};
      meas_busy = 0;
      win_busy = 0;
      stream_coupled = 0;
      meas_hold = 0;
      win_hold = 0;
      meas_gap_pct = 0;
      win_gap_pct = 0;
      stream_flush = 0;
      meas_pixels_accepted = 0;
      win_accepted = 0;
      last_pixel_cycle = 0;
      win_take_cycle = -1;
      win_lead_max = 0;
      meas_lead_max = 0;
      evict_after_seq.delete();
      evict_delay_of_seq.delete();
      timed_evicts.delete();
      tile_length = TILE_PIXELS;
      tile_position = 0;
      window_run = 0;
      flip_next_meas_last = 0;

      evt_ready_pct = 100;
      evt_block = 0;
      evt_check_hold = 1;
      evt_was_stalled = 0;
      evt_held = '0;
      events_seen = 0;
      grow_pool = 0;
      pool_limit = 0;
      conf_pool.delete();
      cull_log.delete();
      append_log.delete();

      mm_q.delete();
      mm_out.delete();
      mm_cur = '{op: '0, index: 0, data: '0};
      mm_busy = 0;
      mm_flush = 0;
      mm_rsp_ready_pct = 100;
      mm_check_hold = 1;
      mm_was_stalled = 0;
      mm_held = '0;
      mm_responses = 0;
      mm_take_cycle = -1;
      loaded_log.delete();
      mm_last_status = '0;

      tap_check_en = 0;
      tdo_en_checks = 0;
      pool_rows = 0;
      workload_cands = 4;
      workload_misses = 0;
      tap_pause = 0;
      pump_stop = 0;
      pumping = 0;
      accepted_base = 0;
      win_base = 0;
      trial_first = 0;
      select_cycle = 0;
      fall_cycle = -1;
      fall_offset = -1;
      sweep_direction = 1;
      sweep_rate = 0.1;
      for (int b = 0; b < 16; b++)
        pool[b].delete();
      remove();
      model = new();
    endtask

  endclass

  bench_control control;

  initial begin
    int seed;
    meas_tvalid = 1'b0;
    meas_tdata = '0;
    meas_tuser = 1'b0;
    meas_tlast = 1'b0;
    win_tvalid = 1'b0;
    win_tdata = '0;
    win_tlast = 1'b0;
    mm_req_valid = 1'b0;
    mm_req_op = '0;
    mm_req_index = '0;
    mm_req_data = '0;
    mm_rsp_ready = 1'b0;
    evt_ready = 1'b0;
    cycle = 0;
    reset_low_edges = 0;
    outputs_defined = 1'b0;
    tap_state = TLR;
    control = new();
    control.init_all();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.68;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("NOTE run %s, clk period %0.3f ns, LANES %0d", test_name, clk_period, LANES);
    fork
      run_clk();
      run_tck();
      run_test_clk();
      begin
        #(4.0e6);
        fail("watchdog: 4 ms of simulated time");
        $finish;
      end
    join_none

    case (test_name)
      "workload": begin
        cycle_limit = 18000;
        control.test_workload();
      end
      "unmatched": begin
        cycle_limit = 20000;
        control.test_unmatched();
      end
      "conflicts": begin
        cycle_limit = 30000;
        control.test_conflicts();
      end
      "streams": begin
        cycle_limit = 15000;
        control.test_streams();
      end
      "mapmgr": begin
        cycle_limit = 10000;
        control.test_mapmgr();
      end
      "mapfull": begin
        cycle_limit = 40000;
        control.test_mapfull();
      end
      "backpressure": begin
        cycle_limit = 10000;
        control.test_backpressure();
      end
      "resets": begin
        cycle_limit = 40000;
        control.test_resets();
      end
      "tap": begin
        cycle_limit = 2000;
        control.test_tap();
      end
      "bist": begin
        cycle_limit = 100000;
        control.test_bist();
        control.test_bist_entry();
      end
      "faults": begin
        cycle_limit = 100000;
        control.test_faults();
        control.test_bist_reset();
      end
      "capture": begin
        cycle_limit = 10000;
        control.test_capture();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
    if (!outputs_defined)
      fail($sformatf("rst_n was never low for %0d cycles, so no event or response was judged", RESET_MIN_CYCLES));
    $display("NOTE %s: %0d cycles, %0d pixels, %0d events, %0d map-manager responses", test_name, cycle,
             meas_pixels_accepted, events_seen, mm_responses);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
