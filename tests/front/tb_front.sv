// Intake, window buffer, depth gate and event port together, against a reference
module tb_front;
  import sfu_pkg::*;
  import front_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic hold;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // streams
  logic meas_valid = 1'b0;
  logic meas_ready;
  logic [MEAS_W-1:0] meas_data = '0;
  logic meas_user = 1'b0;
  logic meas_last = 1'b0;
  logic win_valid = 1'b0;
  logic win_ready;
  logic [WIN_W-1:0] win_data = '0;
  logic win_last = 1'b0;

  // intake, window buffer and depth gate
  logic engine_drained;
  cfg_t cfg;
  logic win_rd_req;
  logic win_rd_ready;
  logic [WIN_W-1:0] win_rd_data;
  logic win_rd_last;
  logic win_busy;
  logic ip_valid;
  logic ip_ready;
  meas_t ip_meas;
  logic [31:0] ip_seq;
  logic [WIN_W-1:0] ip_window;
  logic intake_busy;
  logic gp_valid;
  logic gp_ready = 1'b1;
  pixel_t gp_pixel;
  logic gate_busy;

  // events
  logic ev_intake_valid;
  logic ev_intake_ready;
  event_t ev_intake_data;
  logic ev_alloc_valid = 1'b0;
  logic ev_alloc_ready;
  event_t ev_alloc_data = '0;
  logic ev_sweep_valid = 1'b0;
  logic ev_sweep_ready;
  event_t ev_sweep_data = '0;
  logic evt_valid;
  logic evt_ready = 1'b1;
  logic [EVT_W-1:0] evt_data;
  logic evt_busy;

  // BIST is idle, the stand-in macros show word 0 on their fail outputs
  logic [7:0] bist_fail;
  logic [7:0][ROW_W-1:0] bist_fail_addr;

  sfu_winbuf u_winbuf (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hold           (hold),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_data       (win_data),
    .win_last       (win_last),
    .rd_req         (win_rd_req),
    .rd_ready       (win_rd_ready),
    .rd_data        (win_rd_data),
    .rd_last        (win_rd_last),
    .busy           (win_busy),
    .bist_clk       (clk),
    .bist_active    (1'b0),
    .bist_start     (1'b0),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      ('0),
    .bist_bit       (1'b0),
    .bist_bg        (1'b0),
    .bist_cmp       (1'b0),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  sfu_intake u_intake (
    .clk            (clk),
    .rst            (rst),
    .hold           (hold),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .meas_data      (meas_data),
    .meas_user      (meas_user),
    .meas_last      (meas_last),
    .engine_drained (engine_drained),
    .cfg            (cfg),
    .win_rd_req     (win_rd_req),
    .win_rd_ready   (win_rd_ready),
    .win_rd_data    (win_rd_data),
    .win_rd_last    (win_rd_last),
    .out_valid      (ip_valid),
    .out_ready      (ip_ready),
    .out_meas       (ip_meas),
    .out_seq        (ip_seq),
    .out_window     (ip_window),
    .evt_valid      (ev_intake_valid),
    .evt_ready      (ev_intake_ready),
    .evt_data       (ev_intake_data),
    .busy           (intake_busy)
  );

  sfu_depth_gate u_depth_gate (
    .clk        (clk),
    .rst        (rst),
    .depth_gate (cfg.depth_gate),
    .in_valid   (ip_valid),
    .in_ready   (ip_ready),
    .in_meas    (ip_meas),
    .in_seq     (ip_seq),
    .in_window  (ip_window),
    .out_valid  (gp_valid),
    .out_ready  (gp_ready),
    .out_pixel  (gp_pixel),
    .busy       (gate_busy)
  );

  sfu_event_port u_event_port (
    .clk          (clk),
    .rst          (rst),
    .alloc_valid  (ev_alloc_valid),
    .alloc_ready  (ev_alloc_ready),
    .alloc_data   (ev_alloc_data),
    .sweep_valid  (ev_sweep_valid),
    .sweep_ready  (ev_sweep_ready),
    .sweep_data   (ev_sweep_data),
    .intake_valid (ev_intake_valid),
    .intake_ready (ev_intake_ready),
    .intake_data  (ev_intake_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .busy         (evt_busy)
  );

  // scenario: streams, expected pixels and events
  localparam int MAX_BEATS = 8192;

  typedef struct {
    logic [MEAS_W-1:0] data;
    logic user;
    logic last;
  } meas_beat_t;

  meas_beat_t meas_beat [MAX_BEATS];
  logic [WIN_W-1:0] window [MAX_BEATS];
  logic window_last [MAX_BEATS];
  logic window_end [MAX_BEATS];
  pixel_t expected_pixel [MAX_BEATS];
  logic expected_event [MAX_BEATS];
  logic [7:0] expected_stamp [MAX_BEATS];
  int pixels_before_cfg [MAX_BEATS];
  cfg_t cfg_expected [MAX_BEATS];
  int meas_count;
  int pixel_count;
  int cfg_count;

  // source and sink behaviour
  int meas_percent = 100;
  int win_percent = 100;
  int sink_percent = 100;
  int evt_percent = 100;
  int other_event_percent = 0;
  int hold_percent = 0;
  int downstream_max = 0;
  int meas_start_after = 0;
  int win_start_after = 0;
  bit coupled = 1'b0;

  // progress
  int meas_sent;
  int pixels_sent;
  int windows_sent;
  int pixels_out;
  int events_seen;
  int cfg_applied;
  int cycle = 0;
  int first_out_cycle;
  int last_out_cycle;
  int gaps;
  int errors = 0;
  int total_pixels = 0;
  int total_events = 0;
  int total_cfg = 0;
  int hold_cycles = 0;
  int event_stalls = 0;
  int pair_conflicts = 0;
  int buffer_full = 0;
  int side_switch_waits = 0;
  int first_access_checks = 0;

  task automatic build_scenario(input int tiles, input int misalign_percent, input int cfg_percent,
                                input bit short_tiles);
    int n;
    cfg_t current;
    current = CFG_RESET;
    meas_count = 0;
    pixel_count = 0;
    cfg_count = 0;
    n = 0;

    // windows: tiles of 128, or shorter tiles ended by win_last
    for (int t = 0; t < tiles; t++) begin
      int length;
      length = short_tiles && $urandom_range(0, 1) ? $urandom_range(1, 127) : 128;
      for (int i = 0; i < length; i++) begin
        window_end[n + i] = (i == length - 1);
        window_last[n + i] = (i == length - 1) && (length < 128 || $urandom_range(0, 1));
      end
      n += length;
    end
    pixel_count = n;

    // measurements with their own tile ends, configuration beats between pixels
    for (int p = 0; p < pixel_count; p++) begin
      meas_t meas;
      logic last;
      if ($urandom_range(1, 1000) <= cfg_percent) begin
        cfg_beat_t beat;
        beat = cfg_beat_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
        case ($urandom_range(0, 3))
          0: beat.depth_gate = 16'($urandom_range(0, 50));
          1: beat.depth_gate = 16'($urandom);
          default: beat.depth_gate = 16'($urandom_range(100, 2000));
        endcase
        current.depth_gate = beat.depth_gate;
        current.normal_gate = beat.normal_gate;
        current.cull_conf = beat.cull_conf;
        current.cull_window = beat.cull_window;
        current.frame_stamp = beat.frame_stamp;
        meas_beat[meas_count].data = beat;
        meas_beat[meas_count].user = 1'b1;
        meas_beat[meas_count].last = 1'($urandom);
        pixels_before_cfg[cfg_count] = p;
        cfg_expected[cfg_count] = current;
        cfg_count++;
        meas_count++;
      end
      meas = meas_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
      last = window_end[p];
      if ($urandom_range(1, 1000) <= misalign_percent) begin
        last = !last;
      end
      meas_beat[meas_count].data = meas;
      meas_beat[meas_count].user = 1'b0;
      meas_beat[meas_count].last = last;
      meas_count++;
      window[p] = random_window(meas.depth, current.depth_gate);
      expected_pixel[p] = gate_ref(meas, 32'(p), window[p], current.depth_gate);
      expected_event[p] = last != window_end[p];
      expected_stamp[p] = current.frame_stamp;
    end
  endtask

  // reset and the clear after it, as at the top
  int clear_left = 0;
  int hold_left = 0;
  logic random_hold = 1'b0;

  assign hold = rst || clear_left > 0 || random_hold;

  // downstream of the depth gate holds pixels for a while
  int downstream_left = 0;

  assign engine_drained = !gate_busy && !gp_valid && downstream_left == 0;

  // checks, sampled before each edge
  int expected_intake_event;
  int last_event_accepted;
  bit cfg_check_next = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hold && (meas_ready || win_ready)) begin
      $error("ready while held");
      errors++;
    end
    if (!intake_busy && !win_busy && ((win_rd_req && win_rd_ready) || u_winbuf.write_fire)) begin
      $error("window macro access while intake and window buffer are idle");
      errors++;
    end
    if (hold) hold_cycles++;
    if (u_winbuf.write_ready && u_winbuf.conflict) pair_conflicts++;
    if (u_intake.slots_used == 3) buffer_full++;
    if (u_winbuf.port_valid && u_winbuf.side_done[u_winbuf.write_side]) side_switch_waits++;
    if (!rst) begin
      // pixels leaving the depth gate
      if (gp_valid && gp_ready) begin
        if (pixels_out >= pixel_count) begin
          $error("extra pixel seq %0d", gp_pixel.seq);
          errors++;
        end else if (gp_pixel !== expected_pixel[pixels_out]) begin
          $error("pixel %0d: got seq %0d %h, want %h", pixels_out, gp_pixel.seq, gp_pixel.cand,
                 expected_pixel[pixels_out].cand);
          errors++;
        end
        if (first_out_cycle < 0) first_out_cycle = cycle;
        last_out_cycle = cycle;
        pixels_out++;
        total_pixels++;
      end

      // a misaligned pixel leaves the intake only after its event
      if (ip_valid && ip_ready && expected_event[int'(ip_seq)] && last_event_accepted != int'(ip_seq)) begin
        $error("pixel %0d left before its event", ip_seq);
        errors++;
      end
      if (ev_intake_valid && !ev_intake_ready) event_stalls++;
      if (ev_intake_valid && ev_intake_ready) begin
        last_event_accepted = int'(ev_intake_data.seq);
      end

      // events leaving the port, only the intake's are checked here
      if (evt_valid && evt_ready) begin
        event_t e;
        e = evt_data;
        if (e.kind == EVT_TILE_MISALIGNED) begin
          while (expected_intake_event < pixel_count && !expected_event[expected_intake_event]) begin
            expected_intake_event++;
          end
          if (expected_intake_event >= pixel_count || int'(e.seq) != expected_intake_event ||
              e.stamp != expected_stamp[expected_intake_event] || e.index != '0 || e.reserved != '0) begin
            $error("misaligned event %h, expected pixel %0d", evt_data, expected_intake_event);
            errors++;
          end
          expected_intake_event++;
          events_seen++;
          total_events++;
        end
      end

      // configuration applied only with every earlier pixel gone and the engine drained
      if (cfg_check_next) begin
        if (cfg !== cfg_expected[cfg_applied - 1]) begin
          $error("configuration %0d is %h, expected %h", cfg_applied - 1, cfg, cfg_expected[cfg_applied - 1]);
          errors++;
        end
        cfg_check_next = 1'b0;
      end
      if (u_intake.cfg_apply) begin
        cfg_check_next = 1'b1;
        if (cfg_applied >= cfg_count) begin
          $error("extra configuration");
          errors++;
        end else if (!engine_drained || pixels_out != pixels_before_cfg[cfg_applied]) begin
          $error("configuration %0d applied after %0d pixels, drained %0b", cfg_applied, pixels_out, engine_drained);
          errors++;
        end
        cfg_applied++;
        total_cfg++;
      end
    end
  end

  // stimulus, driven just after each edge
  bit meas_fire;
  bit win_fire;
  bit gp_taken;
  bit alloc_fire;
  bit sweep_fire;
  int meas_gate_windows = 0;
  int sink_stall_percent = 0;
  int sink_stall_left = 0;
  int sink_stall_max = 20;
  int sink_stalls;

  always @(posedge clk) begin
    meas_fire = meas_valid && meas_ready;
    win_fire = win_valid && win_ready;
    gp_taken = gp_valid && gp_ready;
    alloc_fire = ev_alloc_valid && ev_alloc_ready;
    sweep_fire = ev_sweep_valid && ev_sweep_ready;
    #1;
    if (!rst) begin
      if (meas_fire) begin
        if (!meas_user) pixels_sent++;
        meas_sent++;
      end
      if (win_fire) windows_sent++;
    end

    // measurement source, a beat stays until taken
    if (meas_fire || !meas_valid) begin
      meas_valid = 1'b0;
      if (meas_sent < meas_count && cycle >= meas_start_after && windows_sent >= meas_gate_windows &&
          (!coupled || meas_beat[meas_sent].user || windows_sent >= pixels_sent)) begin
        if ($urandom_range(1, 100) > meas_percent) begin
          gaps++;
        end else begin
          meas_valid = 1'b1;
          meas_data = meas_beat[meas_sent].data;
          meas_user = meas_beat[meas_sent].user;
          meas_last = meas_beat[meas_sent].last;
        end
      end
    end

    // window source
    if (win_fire || !win_valid) begin
      win_valid = 1'b0;
      if (windows_sent < pixel_count && meas_sent >= win_start_after &&
          (!coupled || pixels_sent >= windows_sent)) begin
        if ($urandom_range(1, 100) > win_percent) begin
          gaps++;
        end else begin
          win_valid = 1'b1;
          win_data = window[windows_sent];
          win_last = window_last[windows_sent];
        end
      end
    end

    // sinks and the other event sources
    if (sink_stall_left > 0) begin
      sink_stall_left--;
    end else if ($urandom_range(1, 100) <= sink_stall_percent) begin
      sink_stall_left = $urandom_range(1, sink_stall_max);
    end
    if (sink_stall_left > 0 && pixels_out < pixel_count) sink_stalls++;
    gp_ready = ($urandom_range(1, 100) <= sink_percent) && sink_stall_left == 0;
    evt_ready = ($urandom_range(1, 100) <= evt_percent);
    if (!ev_alloc_valid || alloc_fire) begin
      ev_alloc_valid = ($urandom_range(1, 100) <= other_event_percent);
      ev_alloc_data = '0;
      ev_alloc_data.kind = EVT_APPEND;
    end
    if (!ev_sweep_valid || sweep_fire) begin
      ev_sweep_valid = ($urandom_range(1, 100) <= other_event_percent);
      ev_sweep_data = '0;
      ev_sweep_data.kind = EVT_CULL;
    end

    // downstream occupancy
    if (downstream_left > 0) downstream_left--;
    if (gp_taken) downstream_left = $urandom_range(0, downstream_max);

    // random hold
    if (hold_left > 0) begin
      hold_left--;
    end else if (!rst && clear_left == 0 && $urandom_range(1, 1000) <= hold_percent) begin
      hold_left = $urandom_range(1, 20);
    end
    random_hold = hold_left > 0;
    if (clear_left > 0) clear_left--;
  end

  // engine reset as at the top: one cycle, then a short clear with the ports closed
  task automatic engine_reset();
    @(posedge clk);
    #2;
    rst = 1'b1;
    meas_count = 0;
    pixel_count = 0;
    meas_valid = 1'b0;
    win_valid = 1'b0;
    @(posedge clk);
    #2;
    rst = 1'b0;
    clear_left = 12;
    meas_sent = 0;
    pixels_sent = 0;
    windows_sent = 0;
    pixels_out = 0;
    events_seen = 0;
    cfg_applied = 0;
    expected_intake_event = 0;
    last_event_accepted = -1;
    first_out_cycle = -1;
    gaps = 0;
    sink_stalls = 0;
  endtask

  task automatic wait_done(input string name, input int limit);
    int start;
    start = cycle;
    while ((pixels_out < pixel_count || meas_sent < meas_count) && cycle - start < limit) begin
      @(posedge clk);
    end
    other_event_percent = 0;
    evt_percent = 100;
    while (evt_busy && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (pixels_out != pixel_count || meas_sent != meas_count) begin
      $error("%s: %0d of %0d pixels out, %0d of %0d beats sent", name, pixels_out, pixel_count, meas_sent, meas_count);
      errors++;
    end
    while (expected_intake_event < pixel_count && !expected_event[expected_intake_event]) expected_intake_event++;
    if (expected_intake_event != pixel_count) begin
      $error("%s: misaligned events missing from pixel %0d", name, expected_intake_event);
      errors++;
    end
    if (cfg_applied != cfg_count) begin
      $error("%s: %0d of %0d configurations applied", name, cfg_applied, cfg_count);
      errors++;
    end
    if (intake_busy || win_busy || gate_busy) begin
      $error("%s: busy after the run", name);
      errors++;
    end
    $display("%s: %0d pixels, %0d misaligned, %0d configurations, cycle %0d", name, pixels_out, events_seen, cfg_applied, cycle);
  endtask

  // throughput of a run with the sink always ready
  task automatic check_rate(input string name, input int allowed_loss);
    int span;
    int loss;
    span = last_out_cycle - first_out_cycle + 1;
    loss = span - pixel_count;
    $display("%s: %0d pixels in %0d cycles (%.3f per cycle), %0d one-cycle source gaps, %0d output stall cycles, %0d cycles lost",
             name, pixel_count, span, real'(pixel_count) / real'(span), gaps, sink_stalls, loss);
    if (loss > allowed_loss) begin
      $error("%s: %0d cycles lost, at most %0d allowed", name, loss, allowed_loss);
      errors++;
    end
  endtask

  task automatic set_behaviour(input int meas_p, input int win_p, input int sink_p, input int evt_p,
                               input int other_p, input int hold_p, input int downstream);
    meas_percent = meas_p;
    win_percent = win_p;
    sink_percent = sink_p;
    evt_percent = evt_p;
    other_event_percent = other_p;
    hold_percent = hold_p;
    downstream_max = downstream;
  endtask

  initial begin
    hold_left = 0;
    engine_reset();

    // in step, independent sources at full rate
    build_scenario(16, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    wait_done("in step", 10000);
    check_rate("in step", 0);

    // in step with one-cycle gaps in either stream
    engine_reset();
    build_scenario(16, 0, 0, 0);
    set_behaviour(99, 99, 100, 100, 0, 0, 0);
    wait_done("in step with gaps", 10000);
    check_rate("in step with gaps", gaps);

    // coupled source: a pixel goes out on both streams before the next
    engine_reset();
    coupled = 1'b1;
    build_scenario(16, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    wait_done("coupled", 10000);
    check_rate("coupled", 0);
    coupled = 1'b0;

    // coupled source with the depth gate's output stalled now and then: a stall leaves a
    // backlog that fills the measurement FIFO, and the streams must still run at full rate
    engine_reset();
    coupled = 1'b1;
    build_scenario(16, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    sink_stall_percent = 2;
    wait_done("coupled with output stalls", 10000);
    check_rate("coupled with output stalls", sink_stalls + 8);

    // the same with single stalled cycles
    engine_reset();
    build_scenario(16, 0, 0, 0);
    sink_stall_max = 1;
    wait_done("coupled with one-cycle output stalls", 10000);
    check_rate("coupled with one-cycle output stalls", sink_stalls + 8);
    sink_stall_max = 20;
    sink_stall_percent = 0;
    coupled = 1'b0;

    // windows a tile ahead: measurements start after 160 windows
    engine_reset();
    build_scenario(16, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    meas_gate_windows = 160;
    wait_done("windows ahead", 10000);
    check_rate("windows ahead", 0);
    if (u_winbuf.side_count[0] != 0 || u_winbuf.side_count[1] != 0) begin
      $error("windows left in the buffer");
      errors++;
    end
    meas_gate_windows = 0;

    // measurements ahead: windows start after eight measurements
    engine_reset();
    build_scenario(16, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    win_start_after = 8;
    wait_done("measurements ahead", 10000);
    check_rate("measurements ahead", 0);
    win_start_after = 0;

    // window stream leads by more than a tile and then stalls on full sides
    engine_reset();
    build_scenario(6, 0, 0, 0);
    set_behaviour(100, 100, 100, 100, 0, 0, 0);
    meas_start_after = cycle + 400;
    repeat (350) @(posedge clk);
    if (windows_sent != 258 || win_ready) begin
      $error("window stream led by %0d windows, ready %0b", windows_sent, win_ready);
      errors++;
    end
    wait_done("windows two sides ahead", 10000);
    meas_start_after = 0;

    // macro order: side m[2], pair m[1], half m[0], seen in word 0 (tiles 4 and 5 wrote last),
    // and on the BIST outputs, where the stand-in shows word 0 and the real collar nothing yet
    for (int m = 0; m < 8; m++) begin
      logic [255:0] expected_word;
      logic [255:0] stored_word;
      expected_word = window[(4 + m / 4) * 128 + (m / 2) % 2][(m % 2) * 256 +: 256];
      for (int k = 0; k < 8; k++) begin
        expected_word[32 * k + 13 +: 3] = 3'b000;
      end
      case (m)
        0: stored_word = u_winbuf.g_macro[0].u_wrap.u_ram.mem[0];
        1: stored_word = u_winbuf.g_macro[1].u_wrap.u_ram.mem[0];
        2: stored_word = u_winbuf.g_macro[2].u_wrap.u_ram.mem[0];
        3: stored_word = u_winbuf.g_macro[3].u_wrap.u_ram.mem[0];
        4: stored_word = u_winbuf.g_macro[4].u_wrap.u_ram.mem[0];
        5: stored_word = u_winbuf.g_macro[5].u_wrap.u_ram.mem[0];
        6: stored_word = u_winbuf.g_macro[6].u_wrap.u_ram.mem[0];
        default: stored_word = u_winbuf.g_macro[7].u_wrap.u_ram.mem[0];
      endcase
      if (stored_word !== expected_word) begin
        $error("macro %0d word 0 is %h, expected %h", m, stored_word, expected_word);
        errors++;
      end
      if (!$test$plusargs("macro_models") && {bist_fail[m], bist_fail_addr[m]} !== expected_word[8:0]) begin
        $error("BIST outputs of macro %0d show %h", m, {bist_fail[m], bist_fail_addr[m]});
        errors++;
      end
    end

    // random traffic: gaps, stalls, holds, configuration beats, misaligned tiles, short tiles
    for (int run = 0; run < 12; run++) begin
      engine_reset();
      build_scenario(4 + run % 4, run % 3 == 0 ? 0 : 30, run % 2 == 0 ? 5 : 40, run % 2);
      set_behaviour($urandom_range(30, 100), $urandom_range(30, 100), $urandom_range(20, 100),
                    $urandom_range(10, 100), $urandom_range(0, 60), 5, $urandom_range(0, 40));
      wait_done($sformatf("random run %0d", run), 60000);
    end

    // engine reset in mid-traffic, then a fresh start
    for (int run = 0; run < 6; run++) begin
      engine_reset();
      build_scenario(4, 30, 20, 1);
      set_behaviour(80, 80, 70, 70, 20, 0, 10);
      repeat ($urandom_range(20, 600)) @(posedge clk);
      engine_reset();
      if (cfg != CFG_RESET || evt_valid) begin
        $error("configuration or events left after reset");
        errors++;
      end
      build_scenario(4, 30, 20, 1);

      // both ports take a beat in the first cycle after the clear
      set_behaviour(100, 100, 70, 70, 20, 0, 10);
      while (hold) @(posedge clk);
      if (!(meas_valid && meas_ready && win_valid && win_ready)) begin
        $error("no transfer in the first cycle after reset");
        errors++;
      end
      first_access_checks++;
      set_behaviour(80, 80, 70, 70, 20, 0, 10);
      wait_done($sformatf("after reset %0d", run), 60000);
    end

    $display("%0d pixels, %0d misaligned events, %0d configurations, %0d held cycles, %0d event stalls",
             total_pixels, total_events, total_cfg, hold_cycles, event_stalls);
    $display("%0d writes waiting for a read, %0d cycles with the output buffer full, %0d writes waiting for a side",
             pair_conflicts, buffer_full, side_switch_waits);
    if (total_pixels < 10000 || total_events < 100 || total_cfg < 50 || event_stalls < 20 ||
        pair_conflicts < 20 || buffer_full < 100 || side_switch_waits < 100 || first_access_checks != 6) begin
      $error("too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_front: %0d pixels checked", total_pixels);
    end else begin
      $display("FAIL tb_front: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
