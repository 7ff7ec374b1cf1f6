// Match test of a lane's candidate records and choice of the best one.
// Records arrive one per cycle, the candidates of a pixel in order and pixels
// in order. Each takes three stages: the six partial products of the normal
// dot product, their sums by weight with the gate taken off the upper sum, then
// the sign of the whole against the gate and the running best. After
// the last candidate of a pixel the pick is registered, and the best record
// is held for the blend during the pick cycle.
module sfu_lane_test
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic signed [MNORM_W-1:0] normal_gate,

  input  logic in_valid,
  input  logic in_null,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [1:0] in_cand,
  input  logic in_first,
  input  logic in_last,
  input  record_t in_record,
  input  logic [2:0][MNORM_W-1:0] in_normal,
  input  logic [7:0] in_weight,

  output logic pick_valid,
  output logic [SLOT_W-1:0] pick_slot,
  output logic pick_matched,
  output logic [1:0] pick_cand,
  output logic [7:0] pick_weight,
  output logic [2:0][RNORM_W-1:0] pick_measured,

  output logic [CONF_W-1:0] best_conf,
  output logic [2:0][RNORM_W-1:0] best_normal,
  output logic [2:0][POS_W-1:0] best_position,
  output logic [RRAD_W-1:0] best_radius,

  output logic busy
);

  localparam int PART_W = RNORM_W + 8;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0] cand;
    logic first;
    logic last;
  } tag_t;

  // the measurement travels along for the blend: w and m = nm >>> 6
  typedef struct packed {
    logic [7:0] weight;
    logic [2:0][RNORM_W-1:0] measured;
  } pixel_fields_t;

  typedef struct packed {
    logic [CONF_W-1:0] conf;
    logic [2:0][RNORM_W-1:0] normal;
    logic [2:0][POS_W-1:0] position;
    logic [RRAD_W-1:0] radius;
  } fields_t;

  fields_t in_fields;

  assign in_fields.conf = in_record.conf;
  assign in_fields.normal = {in_record.nz, in_record.ny, in_record.nx};
  assign in_fields.position = {in_record.pz, in_record.py, in_record.px};
  assign in_fields.radius = in_record.radius;

  // stage 1: partial products
  logic sum_valid;
  logic sum_live;
  tag_t sum_tag;
  fields_t sum_fields;
  logic [2:0][PART_W-1:0] sum_low;
  logic [2:0][PART_W-1:0] sum_high;
  pixel_fields_t sum_pixel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_live <= !in_null && in_record.valid;
    sum_tag <= '{slot: in_slot, cand: in_cand, first: in_first, last: in_last};
    sum_fields <= in_fields;
    sum_pixel.weight <= in_weight;
    for (int i = 0; i < 3; i++) begin
      sum_pixel.measured[i] <= in_normal[i][MNORM_W-1:6];
    end
    for (int i = 0; i < 3; i++) begin
      sum_low[i] <= $signed(in_fields.normal[i]) * $signed({1'b0, in_normal[i][7:0]});
      sum_high[i] <= $signed(in_fields.normal[i]) * $signed(in_normal[i][15:8]);
    end
  end

  // local copy of the gate
  // The configuration changes only while the lanes are empty, so a copy one cycle late is
  // always settled when a record arrives.
  logic signed [MNORM_W-1:0] gate;

  always_ff @(posedge clk) begin
    gate <= normal_gate;
  end

  // stage 2: sums of the low and high partial products, less the gate
  // dot - gate * 256 = (high_sum - gate) * 256 + low_sum, so the high sum takes the gate.
  localparam int LOW_W = PART_W + 2;
  localparam int HIGH_W = PART_W + 3;

  logic compare_valid;
  logic compare_live;
  tag_t compare_tag;
  fields_t compare_fields;
  pixel_fields_t compare_pixel;
  logic signed [LOW_W-1:0] compare_low;
  logic signed [HIGH_W-1:0] compare_high;
  logic signed [LOW_W-1:0] low_sum;
  logic signed [HIGH_W-1:0] high_sum;

  always_comb begin
    low_sum = '0;
    high_sum = -HIGH_W'(gate);
    for (int i = 0; i < 3; i++) begin
      low_sum = low_sum + LOW_W'($signed(sum_low[i]));
      high_sum = high_sum + HIGH_W'($signed(sum_high[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_live <= sum_live;
    compare_tag <= sum_tag;
    compare_fields <= sum_fields;
    compare_pixel <= sum_pixel;
    compare_low <= low_sum;
    compare_high <= high_sum;
  end

  // stage 3: gate and running best
  // The low eight bits of the low sum meet zeros only, so they carry nothing into the sign.
  logic signed [HIGH_W:0] margin;
  logic pass;
  logic best_valid;
  logic [1:0] best_cand;
  logic take;
  logic matched;

  assign margin = (HIGH_W + 1)'(compare_high) + (HIGH_W + 1)'(compare_low >>> 8);
  assign pass = compare_live && !margin[HIGH_W];

  // strictly greater, so a tie keeps the lower candidate
  assign take = pass && (compare_tag.first || !best_valid || compare_fields.conf > best_conf);
  assign matched = compare_tag.first ? pass : best_valid || pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      if (compare_valid) begin
        best_valid <= matched;
      end
      pick_valid <= compare_valid && compare_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && take) begin
      best_cand <= compare_tag.cand;
      best_conf <= compare_fields.conf;
      best_normal <= compare_fields.normal;
      best_position <= compare_fields.position;
      best_radius <= compare_fields.radius;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_tag.last) begin
      pick_slot <= compare_tag.slot;
      pick_matched <= matched;
      pick_cand <= take ? compare_tag.cand : best_cand;
      pick_weight <= compare_pixel.weight;
      pick_measured <= compare_pixel.measured;
    end
  end

  assign busy = sum_valid || compare_valid || pick_valid;

  // invariants
  assert property (@(posedge clk) disable iff (rst)
                   pick_valid |-> $past(compare_valid && compare_tag.last))
    else $error("pick without a last test");
  assert property (@(posedge clk) disable iff (rst)
                   pick_valid && pick_matched |-> best_cand == pick_cand)
    else $error("held record is not the picked candidate");

endmodule
