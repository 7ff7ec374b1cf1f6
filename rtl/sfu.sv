// Surfel fusion engine top level
module sfu
  import sfu_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // measurement stream
  input  logic meas_tvalid,
  output logic meas_tready,
  input  logic [MEAS_W-1:0] meas_tdata,
  input  logic meas_tuser,
  input  logic meas_tlast,

  // window stream
  input  logic win_tvalid,
  output logic win_tready,
  input  logic [WIN_W-1:0] win_tdata,
  input  logic win_tlast,

  // map manager
  input  logic mm_req_valid,
  output logic mm_req_ready,
  input  logic [1:0] mm_req_op,
  input  logic [INDEX_W-1:0] mm_req_index,
  input  logic [REC_W-1:0] mm_req_data,
  output logic mm_rsp_valid,
  input  logic mm_rsp_ready,
  output logic [1:0] mm_rsp_status,
  output logic [INDEX_W-1:0] mm_rsp_index,
  output logic [REC_W-1:0] mm_rsp_data,

  // events
  output logic evt_valid,
  input  logic evt_ready,
  output logic [EVT_W-1:0] evt_data,

  // TAP
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // scan
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clock root and core reset
  logic core_clk;
  logic rst_sync_n;

  sfu_occ u_occ (
    .clk       (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .core_clk  (core_clk)
  );

  sfu_rst_sync u_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // TAP and memory BIST
  logic bist_select_tck;
  logic [1:0] bist_backgrounds_tck;
  logic bist_done;
  logic [BIST_STATUS_W-1:0] bist_status;
  logic bist_hold;
  logic bist_active;
  logic bist_exit;
  logic bist_clk;
  logic bist_start;
  logic bist_en;
  logic bist_we;
  logic [ROW_W-1:0] bist_addr;
  logic bist_bit;
  logic bist_bg;
  logic bist_cmp;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0][ROW_W-1:0] bist_fail_addr;
  logic engine_quiet;

  sfu_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .core_rst_n       (rst_sync_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .tdo_en           (tdo_en),
    .bist_select      (bist_select_tck),
    .bist_backgrounds (bist_backgrounds_tck),
    .bist_done        (bist_done),
    .bist_status      (bist_status)
  );

  sfu_bist_ctrl u_bist_ctrl (
    .clk              (core_clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .select_async     (bist_select_tck),
    .backgrounds_async(bist_backgrounds_tck),
    .engine_quiet     (engine_quiet),
    .hold             (bist_hold),
    .active           (bist_active),
    .exit_pulse       (bist_exit),
    .bist_clk         (bist_clk),
    .start            (bist_start),
    .cmd_en           (bist_en),
    .cmd_we           (bist_we),
    .cmd_addr         (bist_addr),
    .cmd_bit          (bist_bit),
    .cmd_bg           (bist_bg),
    .cmd_cmp          (bist_cmp),
    .fail             (bist_fail),
    .fail_addr        (bist_fail_addr),
    .done             (bist_done),
    .status           (bist_status)
  );

  // engine reset: core reset, or the exit from BIST
  // Every unit takes its own copy of the reset register, loaded from the synchronizer like
  // the original, so that no single net has to reach every control register of the core.
  logic eng_rst_next;
  logic eng_rst;
  logic rst_winbuf;
  logic rst_intake;
  logic rst_gate;
  logic rst_dispatch;
  logic [LANES-1:0] rst_lane;
  logic rst_arbiter;
  logic rst_alloc;
  logic rst_sweeper;
  logic rst_mm;
  logic rst_events;
  logic clear_active;
  logic [ROW_W-1:0] clear_row;

  assign eng_rst_next = !rst_sync_n || bist_exit;

  always_ff @(posedge core_clk) begin
    eng_rst <= eng_rst_next;
    rst_winbuf <= eng_rst_next;
    rst_intake <= eng_rst_next;
    rst_gate <= eng_rst_next;
    rst_dispatch <= eng_rst_next;
    rst_lane <= {LANES{eng_rst_next}};
    rst_arbiter <= eng_rst_next;
    rst_alloc <= eng_rst_next;
    rst_sweeper <= eng_rst_next;
    rst_mm <= eng_rst_next;
    rst_events <= eng_rst_next;
  end

  sfu_clear u_clear (
    .clk          (core_clk),
    .rst          (eng_rst),
    .clear_active (clear_active),
    .clear_row    (clear_row)
  );

  // ports close during reset, the clear and BIST
  // The hold is registered, one copy per port, from the next values of the reset and the
  // clear, so the readies leave from registers and rise on the same edge as before. Only the
  // BIST hold is taken one cycle late, because the select arrives from the TAP at no fixed
  // cycle anyway; what a port takes in that cycle keeps the engine busy until it is done.
  // The hold closes the ports alone, so every pixel taken before it can still complete.
  logic clear_next;
  logic hold_next;
  logic winbuf_hold;
  logic intake_hold;
  logic mm_hold;

  assign clear_next = eng_rst || (clear_active && clear_row != ROW_W'(CLEAR_CYCLES - 1));
  assign hold_next = eng_rst_next || clear_next || bist_hold || bist_active;

  always_ff @(posedge core_clk) begin
    winbuf_hold <= hold_next;
    intake_hold <= hold_next;
    mm_hold <= hold_next;
  end

  // configuration
  cfg_t cfg;

  // intake and window buffer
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
  logic engine_drained;

  logic ev_intake_valid;
  logic ev_intake_ready;
  event_t ev_intake_data;

  sfu_winbuf u_winbuf (
    .clk       (core_clk),
    .rst       (rst_winbuf),
    .scan_en   (scan_en),
    .hold      (winbuf_hold),
    .win_valid (win_tvalid),
    .win_ready (win_tready),
    .win_data  (win_tdata),
    .win_last  (win_tlast),
    .rd_req    (win_rd_req),
    .rd_ready  (win_rd_ready),
    .rd_data   (win_rd_data),
    .rd_last   (win_rd_last),
    .busy      (win_busy),
    .bist_clk  (bist_clk),
    .bist_active (bist_active),
    .bist_start(bist_start),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_bg   (bist_bg),
    .bist_cmp  (bist_cmp),
    .bist_fail (bist_fail[23:16]),
    .bist_fail_addr (bist_fail_addr[23:16])
  );

  sfu_intake u_intake (
    .clk            (core_clk),
    .rst            (rst_intake),
    .hold           (intake_hold),
    .meas_valid     (meas_tvalid),
    .meas_ready     (meas_tready),
    .meas_data      (meas_tdata),
    .meas_user      (meas_tuser),
    .meas_last      (meas_tlast),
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

  // depth gate
  logic gp_valid;
  logic gp_ready;
  pixel_t gp_pixel;
  logic gate_busy;

  sfu_depth_gate u_depth_gate (
    .clk        (core_clk),
    .rst        (rst_gate),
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

  // dispatch and the in-flight set
  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0] lane_in_ready;
  logic [LANES-1:0][SLOT_W-1:0] lane_in_slot;
  pixel_t lane_in_pixel;
  logic dispatch_busy;

  logic [LANES-1:0] lane_pick_valid;
  logic [LANES-1:0][SLOT_W-1:0] lane_pick_slot;
  logic [LANES-1:0] lane_pick_keep_valid;
  logic [LANES-1:0][1:0] lane_pick_keep_cand;
  logic [LANES-1:0] lane_rel_valid;
  logic [LANES-1:0][SLOT_W-1:0] lane_rel_slot;

  logic sw_check_valid;
  logic [INDEX_W-1:0] sw_check_index;
  logic sw_check_entry;
  logic sw_check_grant;
  logic sw_rel_valid;
  logic sw_rel_entry;

  logic mm_check_valid;
  logic [INDEX_W-1:0] mm_check_index;
  logic mm_check_entry;
  logic mm_check_grant;
  logic mm_ins_valid;
  logic mm_ins_entry;
  logic [INDEX_W-1:0] mm_ins_index;
  logic mm_rel_valid;
  logic mm_rel_entry;

  logic al_ins_valid;
  logic [2:0] al_ins_entry;
  logic [INDEX_W-1:0] al_ins_index;
  logic al_rel_valid;
  logic [2:0] al_rel_entry;

  logic inflight_empty;

  // map-manager check, registered on its way to the in-flight set
  // The evict's index then starts from a register beside the set instead of the port. The
  // port keeps asking until it is granted, and the copy drops out in the cycle after a
  // grant, so one check is granted once and the evict only takes a cycle longer.
  logic mm_check_asked;
  logic [INDEX_W-1:0] mm_check_asked_index;
  logic mm_check_held;

  always_ff @(posedge core_clk) begin
    if (rst_mm) begin
      mm_check_held <= 1'b0;
    end else begin
      mm_check_held <= mm_check_valid && !mm_check_grant;
    end
    mm_check_asked_index <= mm_check_index;
  end

  assign mm_check_asked = mm_check_held;

  assert property (@(posedge core_clk) disable iff (rst_mm) mm_check_held |-> mm_check_valid && $stable(mm_check_index))
    else $error("map-manager check withdrawn before its grant");

  sfu_dispatch u_dispatch (
    .clk            (core_clk),
    .rst            (rst_dispatch),
    .in_valid       (gp_valid),
    .in_ready       (gp_ready),
    .in_pixel       (gp_pixel),
    .lane_valid     (lane_in_valid),
    .lane_ready     (lane_in_ready),
    .lane_slot      (lane_in_slot),
    .lane_pixel     (lane_in_pixel),
    .pick_valid     (lane_pick_valid),
    .pick_slot      (lane_pick_slot),
    .pick_keep_valid(lane_pick_keep_valid),
    .pick_keep_cand (lane_pick_keep_cand),
    .rel_valid      (lane_rel_valid),
    .rel_slot       (lane_rel_slot),
    .sw_check_valid (sw_check_valid),
    .sw_check_index (sw_check_index),
    .sw_check_entry (sw_check_entry),
    .sw_check_grant (sw_check_grant),
    .sw_rel_valid   (sw_rel_valid),
    .sw_rel_entry   (sw_rel_entry),
    .mm_check_valid (mm_check_asked),
    .mm_check_index (mm_check_asked_index),
    .mm_check_entry (mm_check_entry),
    .mm_check_grant (mm_check_grant),
    .mm_ins_valid   (mm_ins_valid),
    .mm_ins_entry   (mm_ins_entry),
    .mm_ins_index   (mm_ins_index),
    .mm_rel_valid   (mm_rel_valid),
    .mm_rel_entry   (mm_rel_entry),
    .al_ins_valid   (al_ins_valid),
    .al_ins_entry   (al_ins_entry),
    .al_ins_index   (al_ins_index),
    .al_rel_valid   (al_rel_valid),
    .al_rel_entry   (al_rel_entry),
    .inflight_empty (inflight_empty),
    .busy           (dispatch_busy)
  );

  // bank requesters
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

  logic sw_acc_valid;
  logic sw_acc_write;
  logic [INDEX_W-1:0] sw_acc_index;
  logic [REC_W-1:0] sw_acc_data;
  logic sw_acc_grant;

  logic mm_acc_valid;
  logic mm_acc_write;
  logic [INDEX_W-1:0] mm_acc_index;
  logic [REC_W-1:0] mm_acc_data;
  logic mm_acc_grant;

  logic [RD_BUSES-1:0][REC_W-1:0] rd_data;

  // lanes
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] app_valid;
  logic [LANES-1:0] app_ready;
  append_t [LANES-1:0] app_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sfu_lane #(.LANE_ID(l)) u_lane (
      .clk            (core_clk),
      .rst            (rst_lane[l]),
      .scan_en        (scan_en),
      .normal_gate    (cfg.normal_gate),
      .frame_stamp    (cfg.frame_stamp),
      .in_valid       (lane_in_valid[l]),
      .in_ready       (lane_in_ready[l]),
      .in_slot        (lane_in_slot[l]),
      .in_pixel       (lane_in_pixel),
      .pick_valid     (lane_pick_valid[l]),
      .pick_slot      (lane_pick_slot[l]),
      .pick_keep_valid(lane_pick_keep_valid[l]),
      .pick_keep_cand (lane_pick_keep_cand[l]),
      .rel_valid      (lane_rel_valid[l]),
      .rel_slot       (lane_rel_slot[l]),
      .rd_valid       (lane_rd_valid[l]),
      .rd_index       (lane_rd_index[l]),
      .rd_grant       (lane_rd_grant[l]),
      .rd_data        (rd_data[l]),
      .wr_valid       (lane_wr_valid[l]),
      .wr_index       (lane_wr_index[l]),
      .wr_data        (lane_wr_data[l]),
      .wr_grant       (lane_wr_grant[l]),
      .app_valid      (app_valid[l]),
      .app_ready      (app_ready[l]),
      .app_data       (app_data[l]),
      .busy           (lane_busy[l])
    );
  end

  // bank arbiter and crossbars
  logic [BANKS-1:0] bank_acc_valid;
  logic [BANKS-1:0] bank_acc_write;
  logic [BANKS-1:0][ROW_W-1:0] bank_acc_row;
  logic [BANKS-1:0][REC_W-1:0] bank_acc_wdata;
  logic [BANKS-1:0][RD_BUSES-1:0] bank_acc_dest;
  logic [BANKS-1:0][WR_SOURCES-1:0] bank_acc_src;
  logic [BANKS-1:0][RD_BUSES-1:0][REC_W-1:0] bank_rd_bus;
  logic [WR_SOURCES-1:0][REC_W-1:0] wr_source_data;

  sfu_bank_arbiter u_bank_arbiter (
    .clk         (core_clk),
    .rst         (rst_arbiter),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_index (lane_rd_index),
    .lane_rd_grant (lane_rd_grant),
    .lane_wr_valid (lane_wr_valid),
    .lane_wr_index (lane_wr_index),
    .lane_wr_grant (lane_wr_grant),
    .al_wr_valid   (al_wr_valid),
    .al_wr_index   (al_wr_index),
    .al_wr_grant   (al_wr_grant),
    .sw_valid      (sw_acc_valid),
    .sw_write      (sw_acc_write),
    .sw_index      (sw_acc_index),
    .sw_grant      (sw_acc_grant),
    .mm_valid      (mm_acc_valid),
    .mm_write      (mm_acc_write),
    .mm_index      (mm_acc_index),
    .mm_grant      (mm_acc_grant),
    .bank_valid    (bank_acc_valid),
    .bank_write    (bank_acc_write),
    .bank_row      (bank_acc_row),
    .bank_dest     (bank_acc_dest),
    .bank_src      (bank_acc_src)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_wr_source
    assign wr_source_data[l] = lane_wr_data[l];
  end
  assign wr_source_data[WR_ALLOC] = al_wr_data;
  assign wr_source_data[WR_SWEEP] = sw_acc_data;
  assign wr_source_data[WR_MM] = mm_acc_data;

  sfu_write_xbar u_write_xbar (
    .bank_src    (bank_acc_src),
    .source_data (wr_source_data),
    .bank_wdata  (bank_acc_wdata)
  );

  sfu_read_xbar u_read_xbar (
    .clk      (core_clk),
    .bank_bus (bank_rd_bus),
    .rd_data  (rd_data)
  );

  // surfel banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sfu_bank_wrap u_bank (
      .clk          (core_clk),
      .acc_valid    (bank_acc_valid[b]),
      .acc_write    (bank_acc_write[b]),
      .acc_row      (bank_acc_row[b]),
      .acc_wdata    (bank_acc_wdata[b]),
      .acc_dest     (bank_acc_dest[b]),
      .rd_bus       (bank_rd_bus[b]),
      .clear_active (clear_active),
      .clear_row    (clear_row),
      .bist_clk     (bist_clk),
      .bist_active  (bist_active),
      .bist_start   (bist_start),
      .bist_en      (bist_en),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_bit     (bist_bit),
      .bist_bg      (bist_bg),
      .bist_cmp     (bist_cmp),
      .bist_fail    (bist_fail[b]),
      .bist_fail_addr (bist_fail_addr[b])
    );
  end

  // occupancy bitmap
  logic bm_rd_en;
  logic [5:0] bm_rd_addr;
  logic [63:0] bm_rd_data;
  logic bm_wr_en;
  logic [5:0] bm_wr_addr;
  logic [63:0] bm_wr_data;

  sfu_bitmap_wrap u_bitmap (
    .clk          (core_clk),
    .rd_en        (bm_rd_en),
    .rd_addr      (bm_rd_addr),
    .rd_data      (bm_rd_data),
    .wr_en        (bm_wr_en),
    .wr_addr      (bm_wr_addr),
    .wr_data      (bm_wr_data),
    .bist_clk     (bist_clk),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_bit     (bist_bit),
    .bist_bg      (bist_bg),
    .bist_cmp     (bist_cmp),
    .bist_fail    (bist_fail[24]),
    .bist_fail_addr (bist_fail_addr[24])
  );

  // allocator, sweeper and map-manager port
  logic idx_req;
  logic idx_grant;
  logic idx_full;
  logic [INDEX_W-1:0] idx_index;
  logic free_valid;
  logic free_ready;
  logic [INDEX_W-1:0] free_index;
  logic alloc_busy;
  logic sweep_busy;
  logic mm_busy;

  logic ev_alloc_valid;
  logic ev_alloc_ready;
  event_t ev_alloc_data;
  logic ev_sweep_valid;
  logic ev_sweep_ready;
  event_t ev_sweep_data;

  sfu_allocator u_allocator (
    .clk          (core_clk),
    .rst          (rst_alloc),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .frame_stamp  (cfg.frame_stamp),
    .app_valid    (app_valid),
    .app_ready    (app_ready),
    .app_data     (app_data),
    .idx_req      (idx_req),
    .idx_grant    (idx_grant),
    .idx_full     (idx_full),
    .idx_index    (idx_index),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_index   (free_index),
    .wr_valid     (al_wr_valid),
    .wr_index     (al_wr_index),
    .wr_data      (al_wr_data),
    .wr_grant     (al_wr_grant),
    .ins_valid    (al_ins_valid),
    .ins_entry    (al_ins_entry),
    .ins_index    (al_ins_index),
    .rel_valid    (al_rel_valid),
    .rel_entry    (al_rel_entry),
    .evt_valid    (ev_alloc_valid),
    .evt_ready    (ev_alloc_ready),
    .evt_data     (ev_alloc_data),
    .bm_rd_en     (bm_rd_en),
    .bm_rd_addr   (bm_rd_addr),
    .bm_rd_data   (bm_rd_data),
    .bm_wr_en     (bm_wr_en),
    .bm_wr_addr   (bm_wr_addr),
    .bm_wr_data   (bm_wr_data),
    .busy         (alloc_busy)
  );

  sfu_sweeper u_sweeper (
    .clk          (core_clk),
    .rst          (rst_sweeper),
    .scan_en      (scan_en),
    .enable       (!(clear_active || bist_hold || bist_active)),
    .cfg          (cfg),
    .check_valid  (sw_check_valid),
    .check_index  (sw_check_index),
    .check_entry  (sw_check_entry),
    .check_grant  (sw_check_grant),
    .rel_valid    (sw_rel_valid),
    .rel_entry    (sw_rel_entry),
    .acc_valid    (sw_acc_valid),
    .acc_write    (sw_acc_write),
    .acc_index    (sw_acc_index),
    .acc_data     (sw_acc_data),
    .acc_grant    (sw_acc_grant),
    .rd_data      (rd_data[AUX_BUS]),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_index   (free_index),
    .evt_valid    (ev_sweep_valid),
    .evt_ready    (ev_sweep_ready),
    .evt_data     (ev_sweep_data),
    .busy         (sweep_busy)
  );

  sfu_mm_port u_mm_port (
    .clk          (core_clk),
    .rst          (rst_mm),
    .hold         (mm_hold),
    .frame_stamp  (cfg.frame_stamp),
    .req_valid    (mm_req_valid),
    .req_ready    (mm_req_ready),
    .req_op       (mm_req_op),
    .req_index    (mm_req_index),
    .req_data     (mm_req_data),
    .rsp_valid    (mm_rsp_valid),
    .rsp_ready    (mm_rsp_ready),
    .rsp_status   (mm_rsp_status),
    .rsp_index    (mm_rsp_index),
    .rsp_data     (mm_rsp_data),
    .check_valid  (mm_check_valid),
    .check_index  (mm_check_index),
    .check_entry  (mm_check_entry),
    .check_grant  (mm_check_grant),
    .ins_valid    (mm_ins_valid),
    .ins_entry    (mm_ins_entry),
    .ins_index    (mm_ins_index),
    .rel_valid    (mm_rel_valid),
    .rel_entry    (mm_rel_entry),
    .idx_req      (idx_req),
    .idx_grant    (idx_grant),
    .idx_full     (idx_full),
    .idx_index    (idx_index),
    .acc_valid    (mm_acc_valid),
    .acc_write    (mm_acc_write),
    .acc_index    (mm_acc_index),
    .acc_data     (mm_acc_data),
    .acc_grant    (mm_acc_grant),
    .rd_data      (rd_data[AUX_BUS]),
    .busy         (mm_busy)
  );

  // events
  logic evt_busy;

  sfu_event_port u_event_port (
    .clk          (core_clk),
    .rst          (rst_events),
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

  // idle conditions
  assign engine_drained = !gate_busy && !dispatch_busy && !(|lane_busy) && !alloc_busy;
  assign engine_quiet = !eng_rst && !clear_active && engine_drained && !intake_busy && !win_busy && !sweep_busy && !mm_busy && !evt_busy && inflight_empty;

endmodule
