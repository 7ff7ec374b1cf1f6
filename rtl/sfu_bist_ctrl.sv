// Memory BIST controller.
// When the TAP selects BIST, the controller holds the engine until it has been quiet for
// two cycles, then broadcasts a March C- to all 25 collars, one operation per cycle for
// each enabled data background. Done, and BIST mode at the macros, stay until the select
// falls, and the exit ends with a one-cycle pulse.
module sfu_bist_ctrl
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // TAP side, on tck
  input  logic select_async,
  input  logic [1:0] backgrounds_async,

  // engine handshake
  input  logic engine_quiet,
  output logic hold,
  output logic active,
  output logic exit_pulse,

  // broadcast to the collars
  output logic bist_clk,
  output logic start,
  output logic cmd_en,
  output logic cmd_we,
  output logic [ROW_W-1:0] cmd_addr,
  output logic cmd_bit,
  output logic cmd_bg,
  output logic cmd_cmp,

  // results
  input  logic [MACROS-1:0] fail,
  input  logic [MACROS-1:0][ROW_W-1:0] fail_addr,
  output logic done,
  output logic [BIST_STATUS_W-1:0] status
);

  // The collars compare a read five cycles after its command, so done waits eight cycles
  // after the last one, and the gated clock runs six cycles past an exit or a reset to
  // drain the collars and return start and the exit pulse to zero.
  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 8;
  localparam int LINGER_CYCLES = 6;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    RUN,
    DRAIN,
    DONE
  } state_t;

  // select crossing
  logic select;

  sfu_sync2 u_select_sync (
    .clk (clk),
    .d   (select_async),
    .q   (select)
  );

  // gated clock
  state_t state;
  logic [2:0] linger;
  logic clock_enable;

  assign clock_enable = select || state != IDLE || start || exit_pulse || !rst_n || linger != '0;

  sfu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // march position
  logic [1:0] background_mask;
  logic background;
  logic [2:0] element;
  logic [ROW_W-1:0] address;
  logic phase;
  logic quiet_seen;
  logic [3:0] drain_count;

  // March C-: {up(w0)} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {up(r0)}
  logic two_ops;
  logic op_write;
  logic op_bit;
  logic descending;
  logic last_op;
  logic last_address;
  logic next_descending;

  assign two_ops = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign op_write = element == 3'd0 || (two_ops && phase);
  assign op_bit = (element == 3'd1 || element == 3'd3) ? phase : (element == 3'd2 || element == 3'd4) ? !phase : 1'b0;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_op = !two_ops || phase;
  assign last_address = descending ? address == '0 : address == '1;
  assign next_descending = element == 3'd2 || element == 3'd3;

  always_ff @(posedge bist_clk) begin
    start <= 1'b0;
    exit_pulse <= 1'b0;
    cmd_en <= 1'b0;
    if (linger != '0) begin
      linger <= linger - 1'b1;
    end

    if (!rst_n) begin
      state <= IDLE;
      hold <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      start <= 1'b1;
      linger <= 3'(LINGER_CYCLES);
    end else if (!select && state != IDLE) begin
      state <= IDLE;
      active <= 1'b0;
      done <= 1'b0;
      exit_pulse <= 1'b1;
      linger <= 3'(LINGER_CYCLES);
    end else begin
      // Hold falls one cycle after active, with the exit pulse, so that the engine reset
      // made from the pulse follows it without a gap.
      if (exit_pulse) begin
        hold <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (select) begin
            state <= HOLD;
            hold <= 1'b1;
            quiet_seen <= 1'b0;
            background_mask <= backgrounds_async == 2'b00 ? 2'b01 : backgrounds_async;
          end
        end

        HOLD: begin
          quiet_seen <= engine_quiet;
          if (engine_quiet && quiet_seen) begin
            state <= RUN;
            active <= 1'b1;
            start <= 1'b1;
            background <= !background_mask[0];
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end

        RUN: begin
          cmd_en <= 1'b1;
          cmd_we <= op_write;
          cmd_addr <= address;
          cmd_bit <= op_bit;
          cmd_bg <= background;
          cmd_cmp <= !op_write;
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= element + 1'b1;
              address <= next_descending ? '1 : '0;
            end else if (!background && background_mask[1]) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= DONE;
            done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // status word for the TAP
  assign status[BIST_STATUS_W-1] = done;
  assign status[BIST_STATUS_W-2] = active;

  for (genvar m = 0; m < MACROS; m++) begin : g_status
    assign status[m*(ROW_W+1) +: ROW_W+1] = {fail[m], fail_addr[m]};
  end

endmodule
