// Fusion of a picked record with its measurement. The lane picks at most one
// record every four cycles, so every unit here is shared by the three
// components, one component a cycle, and each result is written into the slot
// as soon as it is ready. The normal forms v = c*n + w*m, accumulates its
// squared length, looks up the reciprocal square root and scales v, which
// ends twelve cycles after the pick. The position and radius use
// z = 2^18 - w*q from the divider: with the old value p and the measured value
// pm, p + round(w*(pm - p)*q / 2^18) equals pm + round((p - pm)*z / 2^18)
// exactly, so the measured value is read from the slot before it is
// overwritten. The old record waits in a ring of three contexts. The last
// position component is written in the cycle of the last normal component,
// so the lane takes both from here for a write that leaves at once.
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

  output logic [CONF_W-1:0] conf_value,

  output logic position_valid,
  output logic [SLOT_W-1:0] position_slot,
  output logic [1:0] position_axis,
  output logic [POS_W-1:0] position_value,

  output logic radius_valid,
  output logic [SLOT_W-1:0] radius_slot,
  output logic [RRAD_W-1:0] radius_value,

  output logic normal_valid,
  output logic [SLOT_W-1:0] normal_slot,
  output logic [1:0] normal_axis,
  output logic [RNORM_W-1:0] normal_value,

  output logic out_valid,
  output logic [SLOT_W-1:0] out_slot,
  output logic [1:0] out_cand,

  output logic busy
);

  localparam int VECTOR_W = 20;
  localparam int LENGTH_W = 40;
  localparam int PRODUCT_W = 36;
  localparam int DELTA_W = POS_W + 1;
  localparam int SUM_W = 46;
  localparam int DELAY = 6;

  // one component on its way through a unit
  typedef struct packed {
    logic valid;
    logic [1:0] axis;
    logic [1:0] tag;
  } step_t;


  // confidence, written at the pick
  logic [CONF_W:0] conf_sum;

  assign conf_sum = {1'b0, in_conf} + (CONF_W + 1)'(in_weight);
  assign conf_value = conf_sum[CONF_W] ? '1 : conf_sum[CONF_W-1:0];

  // context ring
  logic [2:0][SLOT_W-1:0] context_slot;
  logic [2:0][1:0] context_cand;
  logic [2:0][2:0][RNORM_W-1:0] context_normal;
  logic [2:0][2:0][POS_W-1:0] context_position;
  logic [2:0][RRAD_W-1:0] context_radius;
  logic [1:0] write_tag;

  // tags count 0, 1, 2
  function automatic logic [2:0] ring_select(input logic [1:0] tag);
    return {tag[1], tag[0], !tag[1] && !tag[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tag <= '0;
    end else if (in_valid) begin
      write_tag <= write_tag == 2'd2 ? 2'd0 : write_tag + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (in_valid && ring_select(write_tag)[k]) begin
        context_slot[k] <= in_slot;
        context_cand[k] <= in_cand;
        context_normal[k] <= in_normal;
        context_position[k] <= in_position;
        context_radius[k] <= in_radius;
      end
    end
  end

  // feed: x at the pick, y and z in the next two cycles
  logic [2:1] follow;
  logic [1:0] follow_tag;
  logic [CONF_W-1:0] front_conf;
  logic [7:0] front_weight;
  logic [2:1][RNORM_W-1:0] front_normal;
  logic [2:1][RNORM_W-1:0] front_measured;
  step_t feed;
  logic [CONF_W-1:0] feed_conf;
  logic [7:0] feed_weight;
  logic [RNORM_W-1:0] feed_normal;
  logic [RNORM_W-1:0] feed_measured;

  logic following;

  always_ff @(posedge clk) begin
    if (rst) begin
      follow <= '0;
      following <= 1'b0;
    end else begin
      follow <= {follow[1], in_valid};
      following <= in_valid || follow[1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      follow_tag <= write_tag;
      front_conf <= in_conf;
      front_weight <= in_weight;
      front_normal <= in_normal[2:1];
      front_measured <= in_measured[2:1];
    end else begin
      front_normal[1] <= front_normal[2];
      front_measured[1] <= front_measured[2];
    end
  end

  // Picks are four cycles apart, so the feed selects on its own register, following
  // (any bit of follow), and the pick's valid reaches only the valid bit.
  assign feed.valid = in_valid || following;
  assign feed.axis = follow[1] ? 2'd1 : follow[2] ? 2'd2 : 2'd0;
  assign feed.tag = following ? follow_tag : write_tag;
  assign feed_conf = following ? front_conf : in_conf;
  assign feed_weight = following ? front_weight : in_weight;
  assign feed_normal = following ? front_normal[1] : in_normal[0];
  assign feed_measured = following ? front_measured[1] : in_measured[0];

  // c*n and w*m, each as two partial products summed with v
  step_t product_step;
  logic [15:0] conf_normal_low;
  logic [14:0] conf_normal_high;
  logic [14:0] weight_normal_low;
  logic [14:0] weight_normal_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_step.valid <= 1'b0;
    end else begin
      product_step.valid <= feed.valid;
    end
  end

  always_ff @(posedge clk) begin
    product_step.axis <= feed.axis;
    product_step.tag <= feed.tag;
    conf_normal_low <= $signed({1'b0, feed_conf[4:0]}) * $signed(feed_normal);
    conf_normal_high <= $signed({1'b0, feed_conf[CONF_W-1:5]}) * $signed(feed_normal);
    weight_normal_low <= $signed({1'b0, feed_weight[3:0]}) * $signed(feed_measured);
    weight_normal_high <= $signed({1'b0, feed_weight[7:4]}) * $signed(feed_measured);
  end

  // v, and its delay line to the scaling
  step_t [DELAY:0] vector_step;
  logic [DELAY:0][VECTOR_W-1:0] vector;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= DELAY; k++) begin
        vector_step[k].valid <= 1'b0;
      end
    end else begin
      vector_step[0].valid <= product_step.valid;
      for (int k = 1; k <= DELAY; k++) begin
        vector_step[k].valid <= vector_step[k-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    vector_step[0].axis <= product_step.axis;
    vector_step[0].tag <= product_step.tag;
    vector[0] <= (VECTOR_W'($signed(conf_normal_high)) <<< 5) + VECTOR_W'($signed(conf_normal_low))
                 + (VECTOR_W'($signed(weight_normal_high)) <<< 4) + VECTOR_W'($signed(weight_normal_low));
    for (int k = 1; k <= DELAY; k++) begin
      vector_step[k].axis <= vector_step[k-1].axis;
      vector_step[k].tag <= vector_step[k-1].tag;
      vector[k] <= vector[k-1];
    end
  end

  // partial squares
  logic square_valid;
  logic [1:0] square_axis;
  logic [18:0] square_high;
  logic [19:0] square_cross;
  logic [19:0] square_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= vector_step[0].valid;
    end
  end

  always_ff @(posedge clk) begin
    square_axis <= vector_step[0].axis;
    square_high <= $signed(vector[0][19:10]) * $signed(vector[0][19:10]);
    square_cross <= $signed(vector[0][19:10]) * $signed({1'b0, vector[0][9:0]});
    square_low <= vector[0][9:0] * vector[0][9:0];
  end

  // squared length Q, summed over the three components
  logic [LENGTH_W-1:0] length_sum;
  logic [LENGTH_W-1:0] length;
  logic length_ready;

  assign length_sum = (square_axis == 2'd0 ? '0 : length)
                      + (LENGTH_W'(square_high) << 20)
                      + (LENGTH_W'($signed(square_cross)) <<< 11)
                      + LENGTH_W'(square_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      length_ready <= 1'b0;
    end else begin
      length_ready <= square_valid && square_axis == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      length <= length_sum;
    end
  end

  // e and the table index j
  logic [LENGTH_W/2-1:0] pair_set;
  logic [4:0] pair_top;
  logic [LENGTH_W+5:0] length_padded;
  logic [7:0] table_index;
  logic [4:0] exponent;
  logic zero;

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
    if (length_ready) begin
      exponent <= pair_top;
      zero <= !(|pair_set);
      table_index <= length_padded[2*pair_top +: 8];
    end
  end

  // reciprocal square root
  logic [15:0] rsqrt;
  logic [15:0] scale;

  sfu_rsqrt_rom u_rsqrt_rom (
    .index (table_index),
    .value (rsqrt)
  );

  always_ff @(posedge clk) begin
    scale <= rsqrt;
  end

  // partial products of v*R
  step_t scaled_step;
  logic [4:0] scaled_exponent;
  logic scaled_zero;
  logic [17:0] scaled_high_high;
  logic [17:0] scaled_high_low;
  logic [17:0] scaled_low_high;
  logic [17:0] scaled_low_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_step.valid <= 1'b0;
    end else begin
      scaled_step.valid <= vector_step[DELAY].valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_step.axis <= vector_step[DELAY].axis;
    scaled_step.tag <= vector_step[DELAY].tag;
    scaled_exponent <= exponent;
    scaled_zero <= zero;
    scaled_high_high <= $signed(vector[DELAY][19:10]) * $signed({1'b0, scale[15:8]});
    scaled_high_low <= $signed(vector[DELAY][19:10]) * $signed({1'b0, scale[7:0]});
    scaled_low_high <= vector[DELAY][9:0] * scale[15:8];
    scaled_low_low <= vector[DELAY][9:0] * scale[7:0];
  end

  // v*R with the rounding bit 2^(e+7)
  step_t product_out_step;
  logic [4:0] product_exponent;
  logic product_zero;
  logic [PRODUCT_W-1:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_out_step.valid <= 1'b0;
    end else begin
      product_out_step.valid <= scaled_step.valid;
    end
  end

  always_ff @(posedge clk) begin
    product_out_step.axis <= scaled_step.axis;
    product_out_step.tag <= scaled_step.tag;
    product_exponent <= scaled_exponent;
    product_zero <= scaled_zero;
    product <= (PRODUCT_W'($signed(scaled_high_high)) <<< 18)
               + (PRODUCT_W'($signed(scaled_high_low)) <<< 10)
               + (PRODUCT_W'(scaled_low_high) << 8)
               + PRODUCT_W'(scaled_low_low)
               + (PRODUCT_W'(1) << (scaled_exponent + 5'd7));
  end

  // shift and clamp, or the old normal when Q is zero
  logic signed [PRODUCT_W-1:0] normal_shifted;
  logic [2:0] normal_select;
  logic [2:0][RNORM_W-1:0] normal_old;

  assign normal_select = ring_select(product_out_step.tag);

  always_comb begin
    normal_old = '0;
    out_slot = '0;
    out_cand = '0;
    for (int k = 0; k < 3; k++) begin
      if (normal_select[k]) begin
        normal_old = normal_old | context_normal[k];
        out_slot = out_slot | context_slot[k];
        out_cand = out_cand | context_cand[k];
      end
    end
  end
  assign normal_shifted = $signed(product) >>> (product_exponent + 5'd8);

  always_comb begin
    if (product_zero) begin
      case (product_out_step.axis)
        2'd1: normal_value = normal_old[1];
        2'd2: normal_value = normal_old[2];
        default: normal_value = normal_old[0];
      endcase
    end else if (normal_shifted > 511) begin
      normal_value = 10'sd511;
    end else if (normal_shifted < -512) begin
      normal_value = -10'sd512;
    end else begin
      normal_value = normal_shifted[RNORM_W-1:0];
    end
  end

  assign normal_valid = product_out_step.valid;
  assign normal_slot = out_slot;
  assign normal_axis = product_out_step.axis;

  assign out_valid = product_out_step.valid && product_out_step.axis == 2'd2;

  // position and radius: read, p - pm, partial products of (p - pm)*z, their sum, and
  // pm plus the rounded sum into the slot, in the same cycles as the scaling's
  // The old and measured values are read two cycles ahead of p - pm, so that neither
  // the slot read nor the multiply shares a cycle with an add. z of the picked candidate
  // is taken with p - pm, the cycle its divider result arrives for the last candidate.
  // The slot holds the measured value until the fused one is written, two cycles later
  // than it is read here.
  step_t read_step;
  logic [2:0] read_select;
  logic [SLOT_W-1:0] read_slot;
  logic [1:0] read_cand;
  logic [2:0][POS_W-1:0] read_old;
  logic [RRAD_W-1:0] read_radius_old;
  logic [POS_W-1:0] read_measured;
  logic [1:0] old_cand;
  logic [POS_W-1:0] old_position;
  logic [RRAD_W-1:0] old_radius;
  logic [POS_W-1:0] old_measured;
  logic [RRAD_W-1:0] old_radius_measured;

  assign read_select = ring_select(vector_step[DELAY-2].tag);

  always_comb begin
    read_slot = '0;
    read_cand = '0;
    read_old = '0;
    read_radius_old = '0;
    for (int k = 0; k < 3; k++) begin
      if (read_select[k]) begin
        read_slot = read_slot | context_slot[k];
        read_cand = read_cand | context_cand[k];
        read_old = read_old | context_position[k];
        read_radius_old = read_radius_old | context_radius[k];
      end
    end
  end

  // measured value of this axis
  always_comb begin
    case (vector_step[DELAY-2].axis)
      2'd1: read_measured = slot_position[read_slot][1];
      2'd2: read_measured = slot_position[read_slot][2];
      default: read_measured = slot_position[read_slot][0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_step.valid <= 1'b0;
    end else begin
      read_step.valid <= vector_step[DELAY-2].valid;
    end
  end

  always_ff @(posedge clk) begin
    read_step.axis <= vector_step[DELAY-2].axis;
    read_step.tag <= vector_step[DELAY-2].tag;
    old_cand <= read_cand;
    old_measured <= read_measured;
    case (vector_step[DELAY-2].axis)
      2'd1: old_position <= read_old[1];
      2'd2: old_position <= read_old[2];
      default: old_position <= read_old[0];
    endcase
    old_radius <= read_radius_old;
    old_radius_measured <= slot_radius[read_slot];
  end

  // p - pm, and z at the first axis
  step_t delta_step;
  logic [18:0] blend_complement;
  logic [DELTA_W-1:0] delta;
  logic [POS_W-1:0] delta_measured;
  logic [RRAD_W:0] delta_radius;
  logic [RRAD_W-1:0] delta_radius_measured;

  always_ff @(posedge clk) begin
    if (rst) begin
      delta_step.valid <= 1'b0;
    end else begin
      delta_step.valid <= read_step.valid;
    end
  end

  always_ff @(posedge clk) begin
    delta_step.axis <= read_step.axis;
    delta_step.tag <= read_step.tag;
    delta_measured <= old_measured;
    delta <= DELTA_W'($signed(old_position)) - DELTA_W'($signed(old_measured));
    delta_radius_measured <= old_radius_measured;
    delta_radius <= {1'b0, old_radius} - {1'b0, old_radius_measured};
    if (read_step.valid && read_step.axis == 2'd0) begin
      if (fresh_valid && fresh_cand == old_cand) begin
        blend_complement <= fresh_value;
      end else begin
        blend_complement <= complement[old_cand];
      end
    end
  end

  // partial products of (p - pm)*z
  step_t part_step;
  logic [POS_W-1:0] part_measured;
  logic [20:0] delta_high_high;
  logic [21:0] delta_high_low;
  logic [21:0] delta_low_high;
  logic [22:0] delta_low_low;
  logic [RRAD_W-1:0] radius_measured;
  logic [17:0] radius_high;
  logic [18:0] radius_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_step.valid <= 1'b0;
    end else begin
      part_step.valid <= delta_step.valid;
    end
  end

  always_ff @(posedge clk) begin
    part_step.axis <= delta_step.axis;
    part_step.tag <= delta_step.tag;
    part_measured <= delta_measured;
    delta_high_high <= $signed(delta[24:13]) * $signed({1'b0, blend_complement[18:10]});
    delta_high_low <= $signed(delta[24:13]) * $signed({1'b0, blend_complement[9:0]});
    delta_low_high <= delta[12:0] * blend_complement[18:10];
    delta_low_low <= delta[12:0] * blend_complement[9:0];
    if (delta_step.axis == 2'd0) begin
      radius_measured <= delta_radius_measured;
      radius_high <= $signed(delta_radius) * $signed({1'b0, blend_complement[18:10]});
      radius_low <= $signed(delta_radius) * $signed({1'b0, blend_complement[9:0]});
    end
  end

  // sum of the partial products with the rounding bit 2^17, bits 18 and up kept
  step_t round_step;
  logic [POS_W-1:0] round_measured;
  logic [RRAD_W-1:0] round_radius_measured;
  logic signed [SUM_W-1:0] position_product;
  logic signed [SUM_W-1:0] radius_product;
  logic [POS_W-1:0] position_rounded;
  logic [RRAD_W-1:0] radius_rounded;

  assign position_product = (SUM_W'($signed(delta_high_high)) <<< 23)
                            + (SUM_W'($signed(delta_high_low)) <<< 13)
                            + (SUM_W'(delta_low_high) << 10)
                            + SUM_W'(delta_low_low)
                            + SUM_W'(1 << 17);
  assign radius_product = (SUM_W'($signed(radius_high)) <<< 10)
                          + SUM_W'($signed(radius_low))
                          + SUM_W'(1 << 17);

  always_ff @(posedge clk) begin
    if (rst) begin
      round_step.valid <= 1'b0;
    end else begin
      round_step.valid <= part_step.valid;
    end
  end

  always_ff @(posedge clk) begin
    round_step.axis <= part_step.axis;
    round_step.tag <= part_step.tag;
    round_measured <= part_measured;
    position_rounded <= POS_W'(position_product >>> 18);
    if (part_step.axis == 2'd0) begin
      round_radius_measured <= radius_measured;
      radius_rounded <= RRAD_W'(radius_product >>> 18);
    end
  end

  // pm plus the rounded sum, into the slot
  logic [2:0] round_select;
  logic [SLOT_W-1:0] round_slot;

  assign round_select = ring_select(round_step.tag);

  always_comb begin
    round_slot = '0;
    for (int k = 0; k < 3; k++) begin
      if (round_select[k]) begin
        round_slot = round_slot | context_slot[k];
      end
    end
  end

  assign position_valid = round_step.valid;
  assign position_slot = round_slot;
  assign position_axis = round_step.axis;
  assign position_value = round_measured + position_rounded;

  assign radius_valid = round_step.valid && round_step.axis == 2'd0;
  assign radius_slot = round_slot;
  assign radius_value = round_radius_measured + radius_rounded;

  logic [DELAY:0] vector_valid;

  always_comb begin
    for (int k = 0; k <= DELAY; k++) begin
      vector_valid[k] = vector_step[k].valid;
    end
  end

  assign busy = feed.valid || product_step.valid || |vector_valid || square_valid
                || length_ready || scaled_step.valid || product_out_step.valid
                || read_step.valid || delta_step.valid || part_step.valid || round_step.valid;

  // invariants
  logic [3:1] recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent <= '0;
    end else begin
      recent <= {recent[2:1], in_valid};
    end
  end

  assert property (@(posedge clk) disable iff (rst)
                   in_valid |-> !(|recent))
    else $error("picks less than four cycles apart");
  assert property (@(posedge clk) disable iff (rst)
                   following == |follow)
    else $error("feed select out of step");
  assert property (@(posedge clk) disable iff (rst)
                   normal_valid |-> !$isunknown({normal_value, normal_slot}))
    else $error("fused normal has unknown bits");
  assert property (@(posedge clk) disable iff (rst)
                   position_valid |-> !$isunknown({position_value, position_slot}))
    else $error("fused position has unknown bits");

endmodule
