// Depth gate: picks up to four candidate surfels from the 16 subpixels of a
// window, one pixel per cycle. The first stage only registers the input, the
// second finds keys, eligible subpixels and equal indices, the third drops
// duplicates, compares keys and counts the subpixels ahead in pairs, and the
// fourth adds up the ranks and selects into the output skid buffer. The whole
// pipeline stalls while the skid buffer is full.
module sfu_depth_gate
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [DEPTH_W-1:0] depth_gate,

  input  logic in_valid,
  output logic in_ready,
  input  meas_t in_meas,
  input  logic [31:0] in_seq,
  input  logic [WIN_W-1:0] in_window,

  output logic out_valid,
  input  logic out_ready,
  output pixel_t out_pixel,
  output logic busy
);

  localparam int PAIRS = SUBPIXELS * (SUBPIXELS - 1) / 2;
  localparam int GROUPS = SUBPIXELS / 2;

  // pair number of subpixels j < k
  function automatic int pair_of(input int j, input int k);
    return j * (2 * SUBPIXELS - j - 1) / 2 + (k - j - 1);
  endfunction

  // counts held as thermometer codes saturating at four: bit m means at least m + 1
  function automatic logic [3:0] thermo_merge(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] x;
    logic [4:0] y;
    logic [3:0] sum;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int m = 1; m <= 4; m++) begin
      sum[m-1] = 1'b0;
      for (int i = 0; i <= m; i++) begin
        sum[m-1] = sum[m-1] | (x[i] & y[m-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [1:0] thermo_count2(input logic [1:0] bits);
    return {bits[0] & bits[1], bits[0] | bits[1]};
  endfunction

  logic advance;

  // stage 1: input register, and the bounds of the measured depth plus or minus the gate
  // The bounds cost one add on the measurement, so stage 2 only compares. depth_gate is
  // used unregistered, because a configuration beat changes it only with the engine drained.
  logic s1_valid;
  meas_t s1_meas;
  logic [DEPTH_W:0] s1_low;
  logic [DEPTH_W:0] s1_high;
  logic [31:0] s1_seq;
  logic [SUBPIXELS-1:0][DEPTH_W-1:0] s1_depth;
  logic [SUBPIXELS-1:0] s1_sub_valid;
  logic [SUBPIXELS-1:0][INDEX_W-1:0] s1_index;

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      s1_meas <= in_meas;
      s1_seq <= in_seq;
      s1_low <= {1'b0, in_meas.depth} - {1'b0, depth_gate};
      s1_high <= {1'b0, in_meas.depth} + {1'b0, depth_gate};
      for (int k = 0; k < SUBPIXELS; k++) begin
        s1_depth[k] <= in_window[32 * k + 16 +: DEPTH_W];
        s1_sub_valid[k] <= in_window[32 * k + 12];
        s1_index[k] <= in_window[32 * k +: INDEX_W];
      end
    end
  end

  // stage 2: eligibility, keys, equal indices
  logic s2_valid;
  meas_t s2_meas;
  logic [31:0] s2_seq;
  logic [SUBPIXELS-1:0][INDEX_W-1:0] s2_index;
  logic [SUBPIXELS-1:0][DEPTH_W-1:0] s2_key;
  logic [SUBPIXELS-1:0] s2_eligible;
  logic [PAIRS-1:0] s2_same;

  logic [SUBPIXELS-1:0][DEPTH_W-1:0] key;
  logic [SUBPIXELS-1:0] eligible;
  logic [PAIRS-1:0] same;

  // A low bound below zero shows as its borrow bit, and every depth is above it.
  always_comb begin
    for (int k = 0; k < SUBPIXELS; k++) begin
      logic [DEPTH_W:0] above;
      logic [DEPTH_W-1:0] below;
      above = {1'b0, s1_depth[k]} - {1'b0, s1_meas.depth};
      below = s1_meas.depth - s1_depth[k];
      key[k] = above[DEPTH_W] ? below : above[DEPTH_W-1:0];
      eligible[k] = s1_sub_valid[k] &&
                    (s1_low[DEPTH_W] || s1_depth[k] >= s1_low[DEPTH_W-1:0]) &&
                    {1'b0, s1_depth[k]} <= s1_high;
    end
    for (int j = 0; j < SUBPIXELS; j++) begin
      for (int k = j + 1; k < SUBPIXELS; k++) begin
        same[pair_of(j, k)] = s1_index[j] == s1_index[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_meas <= s1_meas;
      s2_seq <= s1_seq;
      s2_index <= s1_index;
      s2_key <= key;
      s2_eligible <= eligible;
      s2_same <= same;
    end
  end

  // stage 3: duplicates dropped, key order, partial ranks
  logic s3_valid;
  meas_t s3_meas;
  logic [31:0] s3_seq;
  logic [SUBPIXELS-1:0][INDEX_W-1:0] s3_index;
  logic [SUBPIXELS-1:0] s3_keep;
  logic [SUBPIXELS-1:0][GROUPS-1:0][1:0] s3_ahead;

  logic [SUBPIXELS-1:0] keep;
  logic [SUBPIXELS-1:0][SUBPIXELS-1:0] ahead;
  logic [SUBPIXELS-1:0][GROUPS-1:0][1:0] ahead_count;

  always_comb begin
    for (int k = 0; k < SUBPIXELS; k++) begin
      keep[k] = s2_eligible[k];
      for (int j = 0; j < k; j++) begin
        if (s2_eligible[j] && s2_same[pair_of(j, k)]) begin
          keep[k] = 1'b0;
        end
      end
    end

    // ahead[k][j]: kept subpixel j comes before subpixel k
    for (int k = 0; k < SUBPIXELS; k++) begin
      for (int j = 0; j < SUBPIXELS; j++) begin
        if (j < k) begin
          ahead[k][j] = keep[j] && s2_key[j] <= s2_key[k];
        end else if (j > k) begin
          ahead[k][j] = keep[j] && s2_key[j] < s2_key[k];
        end else begin
          ahead[k][j] = 1'b0;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        ahead_count[k][g] = thermo_count2(ahead[k][2 * g +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_meas <= s2_meas;
      s3_seq <= s2_seq;
      s3_index <= s2_index;
      s3_keep <= keep;
      s3_ahead <= ahead_count;
    end
  end

  // stage 4: rank and candidate selection
  pixel_t pixel;

  always_comb begin
    logic [SUBPIXELS-1:0][3:0] rank;
    logic [CANDS-1:0][SUBPIXELS-1:0] pick;
    for (int k = 0; k < SUBPIXELS; k++) begin
      logic [GROUPS/2-1:0][3:0] quad;
      for (int g = 0; g < GROUPS / 2; g++) begin
        quad[g] = thermo_merge({2'b00, s3_ahead[k][2 * g]}, {2'b00, s3_ahead[k][2 * g + 1]});
      end
      rank[k] = thermo_merge(thermo_merge(quad[0], quad[1]), thermo_merge(quad[2], quad[3]));
      pick[0][k] = s3_keep[k] && !rank[k][0];
      for (int c = 1; c < CANDS; c++) begin
        pick[c][k] = s3_keep[k] && rank[k][c-1] && !rank[k][c];
      end
    end
    pixel.seq = s3_seq;
    pixel.meas = s3_meas;
    for (int c = 0; c < CANDS; c++) begin
      pixel.cand[c].valid = |pick[c];
      pixel.cand[c].index = '0;
      for (int k = 0; k < SUBPIXELS; k++) begin
        pixel.cand[c].index = pixel.cand[c].index | ({INDEX_W{pick[c][k]}} & s3_index[k]);
      end
    end
  end

  sfu_skid #(
    .WIDTH ($bits(pixel_t))
  ) u_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (s3_valid),
    .in_ready  (advance),
    .in_data   (pixel),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_pixel)
  );

  // stage valid bits, held with the data while the skid buffer is full
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  assign in_ready = advance;
  assign busy = s1_valid || s2_valid || s3_valid || out_valid || !advance;

endmodule
