// Sweeper
// The sweeper visits indices 0 to 4,095 in turn, one at a time, while enabled. It
// checks each index against the in-flight set and skips it when refused, otherwise
// reads the record at the lowest bank priority. A live record of low confidence
// older than the cull window is written culled with a cull event, and a record culled
// two or more frame stamps ago is written free and then handed to the allocator.
module sfu_sweeper
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  cfg_t cfg,
  output logic check_valid,
  output logic [INDEX_W-1:0] check_index,
  output logic check_entry,
  input  logic check_grant,
  output logic rel_valid,
  output logic rel_entry,
  output logic acc_valid,
  output logic acc_write,
  output logic [INDEX_W-1:0] acc_index,
  output logic [REC_W-1:0] acc_data,
  input  logic acc_grant,
  input  logic [REC_W-1:0] rd_data,
  output logic free_valid,
  input  logic free_ready,
  output logic [INDEX_W-1:0] free_index,
  output logic evt_valid,
  input  logic evt_ready,
  output event_t evt_data,
  output logic busy
);

  typedef enum logic [2:0] {
    CHECK,
    READ,
    RETURN,
    DECIDE,
    WRITE,
    NOTIFY
  } state_t;

  state_t state;
  logic [INDEX_W-1:0] index;
  logic [4:0] return_line;
  logic record_valid;
  logic [CONF_W-1:0] record_conf;
  logic [STAMP_W-1:0] record_stamp;
  logic write_cull;
  logic [STAMP_W-1:0] write_stamp;

  // own clock, running while there is work or a reset
  logic sweep_clk;
  logic clock_enable;

  assign clock_enable = rst || enable || busy;

  sfu_clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // check
  // Consecutive indices use the two entries in turn, so the release of one index
  // and the check of the next never meet on one entry.
  assign check_valid = state == CHECK && enable;
  assign check_index = index;
  assign check_entry = index[0];

  // decision
  logic [STAMP_W-1:0] age;
  logic cull;
  logic free;

  assign age = cfg.frame_stamp - record_stamp;
  assign cull = record_valid && record_conf < cfg.cull_conf && age > cfg.cull_window;
  assign free = !record_valid && record_conf[0] && age >= STAMP_W'(2);

  // write data: a culled record or a free one
  always_comb begin
    acc_data = write_cull ? culled_record(write_stamp) : '0;
  end

  assign acc_index = index;

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      state <= CHECK;
      index <= '0;
      return_line <= '0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      rel_valid <= 1'b0;
      rel_entry <= 1'b0;
      free_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      rel_entry <= index[0];
      return_line <= {return_line[3:0], state == READ && acc_grant};
      rel_valid <= 1'b0;

      case (state)
        CHECK: begin
          if (check_valid) begin
            if (check_grant) begin
              state <= READ;
              acc_valid <= 1'b1;
              acc_write <= 1'b0;
            end else begin
              index <= index + 1'b1;
            end
          end
        end

        READ: begin
          if (acc_grant) begin
            state <= RETURN;
            acc_valid <= 1'b0;
          end
        end

        RETURN: begin
          if (return_line[4]) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          write_cull <= cull;
          write_stamp <= cfg.frame_stamp;
          if (cull || free) begin
            state <= WRITE;
            acc_valid <= 1'b1;
            acc_write <= 1'b1;
          end else begin
            state <= CHECK;
            rel_valid <= 1'b1;
            index <= index + 1'b1;
          end
        end

        WRITE: begin
          if (acc_grant) begin
            state <= NOTIFY;
            acc_valid <= 1'b0;
            acc_write <= 1'b0;
            rel_valid <= 1'b1;
            evt_valid <= write_cull;
            free_valid <= !write_cull;
          end
        end

        NOTIFY: begin
          if ((!evt_valid || evt_ready) && (!free_valid || free_ready)) begin
            state <= CHECK;
            evt_valid <= 1'b0;
            free_valid <= 1'b0;
            index <= index + 1'b1;
          end else begin
            evt_valid <= evt_valid && !evt_ready;
            free_valid <= free_valid && !free_ready;
          end
        end

        default: begin
          state <= CHECK;
        end
      endcase
    end
  end

  // record fields as they return on the shared bus
  record_t returned;

  assign returned = rd_data;

  always_ff @(posedge sweep_clk) begin
    if (return_line[4]) begin
      record_valid <= returned.valid;
      record_conf <= returned.conf;
      record_stamp <= returned.stamp;
    end
  end

  // free hand-off and cull event
  // The free record is at the macro at the end of the cycle after the grant, and the
  // bitmap bit clears at least four cycles after the allocator takes the index, so
  // the hand-off can start together with the release.
  assign free_index = index;

  always_comb begin
    evt_data = '0;
    evt_data.kind = EVT_CULL;
    evt_data.index = index;
    evt_data.stamp = write_stamp;
  end

  assign busy = state != CHECK || rel_valid;

  // one read in flight, and a write only after a read
  assert property (@(posedge sweep_clk) disable iff (rst) $onehot0(return_line));
  assert property (@(posedge sweep_clk) disable iff (rst) acc_valid && acc_write |-> state == WRITE);

endmodule
