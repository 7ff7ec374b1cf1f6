// Match test of a lane's candidate records and choice of the best one.
// Records arrive one per cycle, the candidates of a pixel in order and pixels
// in order. Each takes three stages: the six partial products of the normal
// dot product, the rows and the gate compressed to a sum and a carry word,
// then the sign of the whole and the running best. After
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

  // local copy of the gate, negated, with the sign corrections of the rows
  // Each signed row enters the compressors with its sign bit inverted, which adds
  // 2^(w-1) at its top. The gate row takes those amounts off again, so no row needs
  // sign extension. The configuration changes only while the lanes are empty, so a
  // copy one cycle late is always settled when a record arrives.
  localparam int TOTAL_W = PART_W + 9;
  localparam logic [TOTAL_W-1:0] SIGN_BIAS = TOTAL_W'(3 * (1 << (PART_W - 1)))
                                           + TOTAL_W'(3 * (1 << (PART_W + 7)));

  logic [TOTAL_W-1:0] gate_row;

  always_ff @(posedge clk) begin
    gate_row <= TOTAL_W'(-(TOTAL_W'(normal_gate) <<< 8)) - SIGN_BIAS;
  end

  // stage 2: dot - gate * 256 reduced to a sum and a carry word
  // dot = high * 256 + low over the three axes. Only the sign of the 27-bit total is
  // used, so the seven rows are compressed without a carry chain and stage 3 adds the two words.
  function automatic logic [1:0][TOTAL_W-1:0] compress(input logic [TOTAL_W-1:0] a,
                                                        input logic [TOTAL_W-1:0] b,
                                                        input logic [TOTAL_W-1:0] c);
    logic [1:0][TOTAL_W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic compare_valid;
  logic compare_live;
  tag_t compare_tag;
  fields_t compare_fields;
  pixel_fields_t compare_pixel;
  logic [TOTAL_W-1:0] compare_sum;
  logic [TOTAL_W-1:0] compare_carry;
  logic [6:0][TOTAL_W-1:0] row;
  logic [1:0][TOTAL_W-1:0] first_low;
  logic [1:0][TOTAL_W-1:0] first_high;
  logic [1:0][TOTAL_W-1:0] second;
  logic [1:0][TOTAL_W-1:0] third;
  logic [1:0][TOTAL_W-1:0] fourth;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row[i] = TOTAL_W'({!sum_low[i][PART_W-1], sum_low[i][PART_W-2:0]});
      row[i + 3] = TOTAL_W'({!sum_high[i][PART_W-1], sum_high[i][PART_W-2:0]}) << 8;
    end
    row[6] = gate_row;
  end

  // three rows to two, four levels
  assign first_low = compress(row[0], row[1], row[2]);
  assign first_high = compress(row[3], row[4], row[5]);
  assign second = compress(first_low[0], first_low[1], first_high[0]);
  assign third = compress(second[0], second[1], first_high[1]);
  assign fourth = compress(third[0], third[1], row[6]);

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
    compare_sum <= fourth[0];
    compare_carry <= fourth[1];
  end

  // stage 3: sign of the total and running best
  logic [TOTAL_W-1:0] margin;
  logic pass;
  logic best_valid;
  logic [1:0] best_cand;
  logic take;
  logic matched;

  assign margin = compare_sum + compare_carry;
  assign pass = compare_live && !margin[TOTAL_W-1];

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
