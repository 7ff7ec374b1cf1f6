// Fusion of a picked record with its measurement, ten stages, one pixel per
// cycle. The normal path forms v = c*n + w*m, its squared length, the
// reciprocal square root from the table and the rounded, scaled product. The
// position and radius use z = 2^18 - w*q from the divider, taken in stage 8.
// With the old value p and the measured value pm, p + round(w*(pm - p)*q / 2^18)
// equals round((pm*2^18 + (p - pm)*z) / 2^18) exactly, so the old position is
// not needed after stage 8 and pm is read from the slot again in stage 10. The
// last stage is combinational and is written into the slot.
module sfu_lane_blend
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [SLOT_W-1:0] in_slot,
  input  logic [1:0] in_cand,
  input  logic [CONF_W-1:0] in_conf,
  input  logic [2:0][RNORM_W-1:0] in_normal,
  input  logic [2:0][POS_W-1:0] in_position,
  input  logic [RRAD_W-1:0] in_radius,
  input  logic [7:0] in_weight,
  input  logic [2:0][RNORM_W-1:0] in_measured,

  input  logic [SLOTS-1:0][2:0][POS_W-1:0] slot_position,
  input  logic [SLOTS-1:0][RRAD_W-1:0] slot_radius,

  input  logic [CANDS-1:0][18:0] complement,
  input  logic fresh_valid,
  input  logic [1:0] fresh_cand,
  input  logic [18:0] fresh_value,

  output logic out_valid,
  output logic [SLOT_W-1:0] out_slot,
  output logic [1:0] out_cand,
  output logic [CONF_W-1:0] out_conf,
  output logic [2:0][RNORM_W-1:0] out_normal,
  output logic [2:0][POS_W-1:0] out_position,
  output logic [RRAD_W-1:0] out_radius,

  output logic busy
);

  localparam int VECTOR_W = 20;
  localparam int LENGTH_W = 40;
  localparam int PRODUCT_W = 36;
  localparam int DELTA_W = POS_W + 1;
  localparam int SUM_W = 46;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0] cand;
    logic [CONF_W-1:0] conf;
    logic [2:0][RNORM_W-1:0] normal;
  } carry_t;

  typedef struct packed {
    logic [2:0][POS_W-1:0] position;
    logic [RRAD_W-1:0] radius;
  } old_t;

  // registers after stage k, read by stage k + 1
  logic [9:1] stage_valid;
  carry_t [9:1] carry;
  old_t [7:1] old;
  logic [6:2][2:0][VECTOR_W-1:0] vector;
  logic [8:5][4:0] exponent;
  logic [9:5] zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    carry[9:2] <= carry[8:1];
    old[7:2] <= old[6:1];
    vector[6:3] <= vector[5:2];
    exponent[8:6] <= exponent[7:5];
    zero[9:6] <= zero[8:5];
  end

  // stage 1: c*n and w*m
  logic [CONF_W:0] conf_sum;
  logic [2:0][18:0] conf_normal;
  logic [2:0][17:0] weight_normal;

  assign conf_sum = {1'b0, in_conf} + (CONF_W + 1)'(in_weight);

  always_ff @(posedge clk) begin
    carry[1].slot <= in_slot;
    carry[1].cand <= in_cand;
    carry[1].conf <= conf_sum[CONF_W] ? '1 : conf_sum[CONF_W-1:0];
    carry[1].normal <= in_normal;
    old[1] <= '{position: in_position, radius: in_radius};
    for (int i = 0; i < 3; i++) begin
      conf_normal[i] <= $signed({1'b0, in_conf}) * $signed(in_normal[i]);
      weight_normal[i] <= $signed({1'b0, in_weight}) * $signed(in_measured[i]);
    end
  end

  // stage 2: v
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      vector[2][i] <= VECTOR_W'($signed(conf_normal[i])) + VECTOR_W'($signed(weight_normal[i]));
    end
  end

  // stage 3: partial squares
  logic [2:0][18:0] square_high;
  logic [2:0][19:0] square_cross;
  logic [2:0][19:0] square_low;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      square_high[i] <= $signed(vector[2][i][19:10]) * $signed(vector[2][i][19:10]);
      square_cross[i] <= $signed(vector[2][i][19:10]) * $signed({1'b0, vector[2][i][9:0]});
      square_low[i] <= vector[2][i][9:0] * vector[2][i][9:0];
    end
  end

  // stage 4: squared length Q
  logic signed [LENGTH_W+1:0] length_sum;
  logic [LENGTH_W-1:0] length;

  always_comb begin
    length_sum = '0;
    for (int i = 0; i < 3; i++) begin
      length_sum = length_sum
                   + ((LENGTH_W + 2)'(square_high[i]) << 20)
                   + ((LENGTH_W + 2)'($signed(square_cross[i])) <<< 11)
                   + (LENGTH_W + 2)'(square_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    length <= length_sum[LENGTH_W-1:0];
  end

  // stage 5: e and the table index j
  logic [LENGTH_W/2-1:0] pair_set;
  logic [4:0] pair_top;
  logic [LENGTH_W+5:0] length_padded;
  logic [7:0] table_index;

  always_comb begin
    pair_top = '0;
    for (int p = 0; p < LENGTH_W / 2; p++) begin
      pair_set[p] = length[2*p+1] || length[2*p];
      if (pair_set[p]) begin
        pair_top = 5'(p);
      end
    end
  end

  // j takes Q bits 2e+1 down to 2e-6, with zeros below bit 0
  assign length_padded = {length, 6'b0};

  always_ff @(posedge clk) begin
    exponent[5] <= pair_top;
    zero[5] <= !(|pair_set);
    table_index <= length_padded[2*pair_top +: 8];
  end

  // stage 6: reciprocal square root
  logic [15:0] rsqrt;
  logic [15:0] scale;

  sfu_rsqrt_rom u_rsqrt_rom (
    .index (table_index),
    .value (rsqrt)
  );

  always_ff @(posedge clk) begin
    scale <= rsqrt;
  end

  // stage 7: partial products of v*R
  logic [2:0][17:0] scaled_high_high;
  logic [2:0][17:0] scaled_high_low;
  logic [2:0][17:0] scaled_low_high;
  logic [2:0][17:0] scaled_low_low;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      scaled_high_high[i] <= $signed(vector[6][i][19:10]) * $signed({1'b0, scale[15:8]});
      scaled_high_low[i] <= $signed(vector[6][i][19:10]) * $signed({1'b0, scale[7:0]});
      scaled_low_high[i] <= vector[6][i][9:0] * scale[15:8];
      scaled_low_low[i] <= vector[6][i][9:0] * scale[7:0];
    end
  end

  // stage 8: v*R, the position and radius differences, and z
  logic [2:0][PRODUCT_W-1:0] product;
  logic [18:0] blend_complement;
  logic [2:0][DELTA_W-1:0] delta;
  logic [RRAD_W:0] delta_radius;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      product[i] <= (PRODUCT_W'($signed(scaled_high_high[i])) <<< 18)
                    + (PRODUCT_W'($signed(scaled_high_low[i])) <<< 10)
                    + (PRODUCT_W'(scaled_low_high[i]) << 8)
                    + PRODUCT_W'(scaled_low_low[i]);
      delta[i] <= DELTA_W'($signed(old[7].position[i]))
                  - DELTA_W'($signed(slot_position[carry[7].slot][i]));
    end
    delta_radius <= {1'b0, old[7].radius} - {1'b0, slot_radius[carry[7].slot]};
    if (fresh_valid && fresh_cand == carry[7].cand) begin
      blend_complement <= fresh_value;
    end else begin
      blend_complement <= complement[carry[7].cand];
    end
  end

  // stage 9: normal shift, and partial products of (p - pm)*z
  logic [2:0][11:0] shifted;
  logic [2:0][20:0] delta_high_high;
  logic [2:0][21:0] delta_high_low;
  logic [2:0][21:0] delta_low_high;
  logic [2:0][22:0] delta_low_low;
  logic [17:0] radius_high;
  logic [18:0] radius_low;

  // saturating to 12 bits before rounding keeps the final clamp exact
  function automatic logic [11:0] shift_saturate(input logic [PRODUCT_W-1:0] value,
                                                 input logic [4:0] exponent_value);
    logic signed [PRODUCT_W-1:0] full;
    full = $signed(value) >>> (exponent_value + 5'd7);
    if (full > 2047) begin
      return 12'sd2047;
    end
    if (full < -2048) begin
      return -12'sd2048;
    end
    return full[11:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      shifted[i] <= shift_saturate(product[i], exponent[8]);
      delta_high_high[i] <= $signed(delta[i][24:13]) * $signed({1'b0, blend_complement[18:10]});
      delta_high_low[i] <= $signed(delta[i][24:13]) * $signed({1'b0, blend_complement[9:0]});
      delta_low_high[i] <= delta[i][12:0] * blend_complement[18:10];
      delta_low_low[i] <= delta[i][12:0] * blend_complement[9:0];
    end
    radius_high <= $signed(delta_radius) * $signed({1'b0, blend_complement[18:10]});
    radius_low <= $signed(delta_radius) * $signed({1'b0, blend_complement[9:0]});
  end

  // stage 10: round, clamp and sum
  logic signed [12:0] rounded [3];
  logic signed [SUM_W-1:0] position_sum [3];
  logic signed [SUM_W-1:0] radius_sum;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rounded[i] = (13'($signed(shifted[i])) + 13'sd1) >>> 1;
      if (zero[9]) begin
        out_normal[i] = carry[9].normal[i];
      end else if (rounded[i] > 511) begin
        out_normal[i] = 10'sd511;
      end else if (rounded[i] < -512) begin
        out_normal[i] = -10'sd512;
      end else begin
        out_normal[i] = rounded[i][9:0];
      end

      position_sum[i] = (SUM_W'($signed(slot_position[carry[9].slot][i])) <<< 18)
                        + (SUM_W'($signed(delta_high_high[i])) <<< 23)
                        + (SUM_W'($signed(delta_high_low[i])) <<< 13)
                        + (SUM_W'(delta_low_high[i]) << 10)
                        + SUM_W'(delta_low_low[i])
                        + SUM_W'(1 << 17);
      out_position[i] = position_sum[i][POS_W+17:18];
    end

    radius_sum = (SUM_W'(slot_radius[carry[9].slot]) << 18)
                 + (SUM_W'($signed(radius_high)) <<< 10)
                 + SUM_W'($signed(radius_low))
                 + SUM_W'(1 << 17);
    out_radius = radius_sum[RRAD_W+17:18];
  end

  assign out_valid = stage_valid[9];
  assign out_slot = carry[9].slot;
  assign out_cand = carry[9].cand;
  assign out_conf = carry[9].conf;

  assign busy = |stage_valid;

  // invariants
  assert property (@(posedge clk) disable iff (rst)
                   out_valid |-> !$isunknown({out_position, out_normal, out_radius, out_conf}))
    else $error("fused record has unknown bits");

endmodule
