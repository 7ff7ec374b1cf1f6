// Blend weight of every live candidate, computed while the candidates are
// still being tested. With s = conf + w the quotient q = floor(2^18 / s) comes
// from a restoring divider with two quotient bits per stage, which tries
// 3s, 2s and s side by side from stage 2 on. Each digit is
// folded into z = 2^18 - w*q by Horner's rule in the stage after it, so z is
// complete one stage after the last digit. z is kept per candidate number
// for the blend, which also sees the value being stored, because the last
// candidate of a pixel arrives just in time.
module sfu_lane_divide
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [1:0] in_cand,
  input  logic [CONF_W-1:0] in_conf,
  input  logic [7:0] in_weight,

  output logic [CANDS-1:0][18:0] out_complement,
  output logic out_fresh_valid,
  output logic [1:0] out_fresh_cand,
  output logic [18:0] out_fresh_value,

  output logic busy
);

  localparam int STAGES = 10;
  localparam int SUM_W = 10;
  localparam int ACC_W = 19;

  // one restoring step: shift in a zero dividend bit and subtract when it fits
  function automatic logic [SUM_W:0] restore_step(input logic [SUM_W-1:0] remainder,
                                                  input logic [SUM_W-1:0] divisor);
    logic [SUM_W:0] shifted;
    logic [SUM_W+1:0] difference;
    shifted = {remainder, 1'b0};
    difference = {1'b0, shifted} - {2'b00, divisor};
    if (difference[SUM_W+1]) begin
      return {1'b0, shifted[SUM_W-1:0]};
    end
    return {1'b1, difference[SUM_W-1:0]};
  endfunction

  // two quotient bits at once: 4r less 3d, 2d or d, whichever is the largest that fits
  // This gives the digit and remainder of two restoring steps, with the three
  // subtractions side by side instead of one after the other.
  function automatic logic [SUM_W+1:0] radix4_step(input logic [SUM_W-1:0] remainder,
                                                   input logic [SUM_W-1:0] divisor,
                                                   input logic [SUM_W+1:0] triple);
    logic [SUM_W+1:0] shifted;
    logic [SUM_W+2:0] minus_one;
    logic [SUM_W+2:0] minus_two;
    logic [SUM_W+2:0] minus_three;
    shifted = {remainder, 2'b00};
    minus_one = {1'b0, shifted} - {3'b000, divisor};
    minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple};
    if (!minus_three[SUM_W+2]) begin
      return {2'b11, minus_three[SUM_W-1:0]};
    end else if (!minus_two[SUM_W+2]) begin
      return {2'b10, minus_two[SUM_W-1:0]};
    end else if (!minus_one[SUM_W+2]) begin
      return {2'b01, minus_one[SUM_W-1:0]};
    end
    return {2'b00, shifted[SUM_W-1:0]};
  endfunction

  // z so far times 4, less the digit times w
  function automatic logic [ACC_W-1:0] horner_step(input logic [ACC_W-1:0] acc,
                                                   input logic [1:0] digit,
                                                   input logic [7:0] weight);
    return (acc << 2)
           - (digit[1] ? ACC_W'({weight, 1'b0}) : '0)
           - (digit[0] ? ACC_W'(weight) : '0);
  endfunction

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][1:0] stage_cand;
  logic [STAGES-1:0][7:0] stage_weight;
  logic [STAGES-2:0][SUM_W-1:0] stage_sum;
  logic [STAGES-2:0][SUM_W-1:0] stage_remainder;
  logic [STAGES-2:1][SUM_W+1:0] stage_triple;
  logic [STAGES-1:0][1:0] stage_digit;
  logic [STAGES-1:0][ACC_W-1:0] stage_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // stage 0: divisor and quotient bit 18
  logic [SUM_W-1:0] sum;

  assign sum = SUM_W'(in_conf) + SUM_W'(in_weight);

  always_ff @(posedge clk) begin
    stage_cand[0] <= in_cand;
    stage_weight[0] <= in_weight;
    stage_sum[0] <= sum;
    stage_digit[0] <= {1'b0, sum == SUM_W'(1)};
    stage_remainder[0] <= SUM_W'(sum != SUM_W'(1));
    stage_acc[0] <= '0;
  end

  // stages 1 to 9: quotient bits 17 down to 0, two a stage
  // Stage 1 starts from a remainder of 0 or 1, so its two restoring steps are short, and
  // it forms 3s for the radix-4 steps of the stages after it.
  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    logic [1:0] digit;
    logic [SUM_W-1:0] remainder;
    logic [ACC_W-1:0] acc;

    if (k == 1) begin : g_restoring
      logic [SUM_W:0] first_step;
      logic [SUM_W:0] second_step;

      assign first_step = restore_step(stage_remainder[k-1], stage_sum[k-1]);
      assign second_step = restore_step(first_step[SUM_W-1:0], stage_sum[k-1]);
      assign digit = {first_step[SUM_W], second_step[SUM_W]};
      assign remainder = second_step[SUM_W-1:0];

      always_ff @(posedge clk) begin
        stage_triple[k] <= {1'b0, stage_sum[k-1], 1'b0} + {2'b00, stage_sum[k-1]};
      end
    end else begin : g_radix4
      logic [SUM_W+1:0] step;

      assign step = radix4_step(stage_remainder[k-1], stage_sum[k-1], stage_triple[k-1]);
      assign digit = step[SUM_W+1:SUM_W];
      assign remainder = step[SUM_W-1:0];

      if (k < STAGES - 1) begin : g_triple
        always_ff @(posedge clk) begin
          stage_triple[k] <= stage_triple[k-1];
        end
      end
    end

    // quotient bit 18 is set only for s = 1, that is w = 1, so 1 - q18*w is !q18
    if (k == 1) begin : g_first
      assign acc = ACC_W'(!stage_digit[0][0]);
    end else begin : g_next
      assign acc = horner_step(stage_acc[k-1], stage_digit[k-1], stage_weight[k-1]);
    end

    always_ff @(posedge clk) begin
      stage_cand[k] <= stage_cand[k-1];
      stage_weight[k] <= stage_weight[k-1];
      stage_digit[k] <= digit;
      stage_acc[k] <= acc;
    end

    if (k < STAGES - 1) begin : g_divisor
      always_ff @(posedge clk) begin
        stage_sum[k] <= stage_sum[k-1];
        stage_remainder[k] <= remainder;
      end
    end
  end

  // last digit, into the register of the candidate
  assign out_fresh_valid = stage_valid[STAGES-1];
  assign out_fresh_cand = stage_cand[STAGES-1];
  assign out_fresh_value = horner_step(stage_acc[STAGES-1], stage_digit[STAGES-1],
                                       stage_weight[STAGES-1]);

  always_ff @(posedge clk) begin
    if (out_fresh_valid) begin
      out_complement[out_fresh_cand] <= out_fresh_value;
    end
  end

  assign busy = |stage_valid;

endmodule
