// Surfel fusion engine: sizes, field layouts and codes
package sfu_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SLOTS = 8;
  localparam int CANDS = 4;
  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int INDEX_W = 12;
  localparam int ROW_W = 8;
  localparam int SLOT_W = 3;
  localparam int LANE_W = $clog2(LANES);
  localparam int TILE_PIXELS = 128;

  // in-flight set
  localparam int ALLOC_TAGS = 6;
  localparam int SWEEP_TAGS = 2;
  localparam int MM_TAGS = 2;
  localparam int LANE_TAGS = SLOTS * CANDS;
  localparam int TAGS = LANES * LANE_TAGS + ALLOC_TAGS + SWEEP_TAGS + MM_TAGS;

  // read return buses: one per lane and one shared by the sweeper and the map-manager port
  localparam int RD_BUSES = LANES + 1;
  localparam int AUX_BUS = LANES;

  // writers at the write crossbar: lanes, then allocator, sweeper, map-manager port
  localparam int WR_SOURCES = LANES + 3;
  localparam int WR_ALLOC = LANES;
  localparam int WR_SWEEP = LANES + 1;
  localparam int WR_MM = LANES + 2;

  // engine clear after reset and BIST exit
  localparam int CLEAR_CYCLES = 256;

  // memory BIST
  localparam int MACROS = 25;
  localparam int BIST_STATUS_W = 2 + MACROS * 9;

  // measurement beat
  localparam int MEAS_W = 160;
  localparam int POS_W = 24;
  localparam int MNORM_W = 16;
  localparam int DEPTH_W = 16;
  localparam int MRAD_W = 12;
  localparam int WEIGHT_W = 12;

  typedef struct packed {
    logic [WEIGHT_W-1:0] weight;
    logic [MRAD_W-1:0] radius;
    logic [DEPTH_W-1:0] depth;
    logic signed [MNORM_W-1:0] nz;
    logic signed [MNORM_W-1:0] ny;
    logic signed [MNORM_W-1:0] nx;
    logic signed [POS_W-1:0] pz;
    logic signed [POS_W-1:0] py;
    logic signed [POS_W-1:0] px;
  } meas_t;

  // configuration beat (meas_tuser high)
  typedef struct packed {
    logic [87:0] reserved_hi;
    logic [7:0] frame_stamp;
    logic [7:0] reserved_2;
    logic [7:0] cull_window;
    logic [6:0] reserved_1;
    logic [8:0] cull_conf;
    logic signed [15:0] normal_gate;
    logic [15:0] depth_gate;
  } cfg_beat_t;

  typedef struct packed {
    logic [7:0] frame_stamp;
    logic [7:0] cull_window;
    logic [8:0] cull_conf;
    logic signed [15:0] normal_gate;
    logic [15:0] depth_gate;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    frame_stamp: 8'd0,
    cull_window: 8'd255,
    cull_conf: 9'd0,
    normal_gate: 16'sd11585,
    depth_gate: 16'd256
  };

  // window subpixel
  localparam int WIN_W = 512;
  localparam int SUBPIXELS = 16;

  typedef struct packed {
    logic [DEPTH_W-1:0] depth;
    logic [2:0] spare;
    logic valid;
    logic [INDEX_W-1:0] index;
  } subpixel_t;

  // surfel record, one bank word
  localparam int REC_W = 128;
  localparam int RNORM_W = 10;
  localparam int RRAD_W = 8;
  localparam int CONF_W = 9;
  localparam int STAMP_W = 8;

  typedef struct packed {
    logic valid;
    logic [STAMP_W-1:0] stamp;
    logic [CONF_W-1:0] conf;
    logic [RRAD_W-1:0] radius;
    logic signed [RNORM_W-1:0] nz;
    logic signed [RNORM_W-1:0] ny;
    logic signed [RNORM_W-1:0] nx;
    logic signed [POS_W-1:0] pz;
    logic signed [POS_W-1:0] py;
    logic signed [POS_W-1:0] px;
  } record_t;

  // a culled record: valid low, confidence field 1, the stamp of its cull, all else zero
  function automatic record_t culled_record(input logic [STAMP_W-1:0] stamp);
    record_t r;
    r = '0;
    r.conf = 9'd1;
    r.stamp = stamp;
    return r;
  endfunction

  function automatic logic record_is_culled(input record_t r);
    return !r.valid && r.conf[0];
  endfunction

  // candidate after the depth gate
  typedef struct packed {
    logic valid;
    logic [INDEX_W-1:0] index;
  } cand_t;

  // pixel as handed from the depth gate to dispatch and the lanes
  typedef struct packed {
    logic [31:0] seq;
    meas_t meas;
    cand_t [CANDS-1:0] cand;
  } pixel_t;

  // appended surfel on its way to the allocator
  typedef struct packed {
    logic [31:0] seq;
    record_t rec;
  } append_t;

  // event word
  localparam int EVT_W = 64;
  localparam logic [3:0] EVT_APPEND = 4'd1;
  localparam logic [3:0] EVT_CULL = 4'd2;
  localparam logic [3:0] EVT_MAP_FULL = 4'd3;
  localparam logic [3:0] EVT_TILE_MISALIGNED = 4'd4;

  typedef struct packed {
    logic [3:0] kind;
    logic [INDEX_W-1:0] index;
    logic [STAMP_W-1:0] stamp;
    logic [7:0] reserved;
    logic [31:0] seq;
  } event_t;

  // map-manager port
  localparam logic [1:0] MM_OP_LOAD = 2'd0;
  localparam logic [1:0] MM_OP_EVICT = 2'd1;
  localparam logic [1:0] MM_OK = 2'd0;
  localparam logic [1:0] MM_FULL = 2'd1;
  localparam logic [1:0] MM_EMPTY = 2'd2;
  localparam logic [1:0] MM_BAD_OP = 2'd3;

  // TAP
  localparam int IR_W = 4;
  localparam logic [IR_W-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_W-1:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [IR_W-1:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [IR_W-1:0] IR_TEST_SEL = 4'b1010;
  localparam logic [IR_W-1:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h15F0_1001;

endpackage
