// Map-manager port
// The port serves one request at a time and takes the next only after the response
// has been taken. A load asks the allocator for a free index and writes the record
// there, valid forced, through the bank arbiter. An evict waits until its index is
// not in flight, reads the record and writes a live one culled. The record register
// doubles as the response data, and the response index has a copy of its own beside the
// port, so the response leaves straight from registers. The request fields are loaded
// whenever the port is ready, so the request's valid reaches only the state.
module sfu_mm_port
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic [STAMP_W-1:0] frame_stamp,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [INDEX_W-1:0] req_index,
  input  logic [REC_W-1:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [1:0] rsp_status,
  output logic [INDEX_W-1:0] rsp_index,
  output logic [REC_W-1:0] rsp_data,
  output logic check_valid,
  output logic [INDEX_W-1:0] check_index,
  output logic check_entry,
  input  logic check_grant,
  output logic ins_valid,
  output logic ins_entry,
  output logic [INDEX_W-1:0] ins_index,
  output logic rel_valid,
  output logic rel_entry,
  output logic idx_req,
  input  logic idx_grant,
  input  logic idx_full,
  input  logic [INDEX_W-1:0] idx_index,
  output logic acc_valid,
  output logic acc_write,
  output logic [INDEX_W-1:0] acc_index,
  output logic [REC_W-1:0] acc_data,
  input  logic acc_grant,
  input  logic [REC_W-1:0] rd_data,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_INDEX,
    LOAD_WRITE,
    EVICT_CHECK,
    EVICT_READ,
    EVICT_RETURN,
    EVICT_WRITE
  } state_t;

  state_t state;
  logic engaged;
  logic [INDEX_W-1:0] index;
  logic [REC_W-1:0] record;
  logic [4:0] return_line;

  // request intake
  logic accept;

  // engaged equals state != IDLE || rsp_valid || rel_valid, kept as a register for the ready
  assign busy = engaged;
  assign req_ready = !engaged && !hold;
  assign accept = req_valid && req_ready;

  // one operation at a time, so one entry is enough
  assign check_valid = state == EVICT_CHECK;
  assign check_index = index;
  assign check_entry = 1'b0;
  assign rel_entry = 1'b0;

  assign idx_req = state == LOAD_INDEX;
  assign ins_valid = idx_req && idx_grant;
  assign ins_entry = 1'b0;
  assign ins_index = idx_index;

  assign acc_index = index;
  assign acc_data = state == EVICT_WRITE ? culled_record(frame_stamp) : record;

  assign rsp_data = record;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      engaged <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_status <= MM_OK;
      rel_valid <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      return_line <= '0;
    end else begin
      return_line <= {return_line[3:0], state == EVICT_READ && acc_grant};
      rel_valid <= 1'b0;
      if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
      if (accept) begin
        engaged <= 1'b1;
      end else if (rsp_valid && rsp_ready) begin
        engaged <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            case (req_op)
              MM_OP_LOAD: begin
                state <= LOAD_INDEX;
              end
              MM_OP_EVICT: begin
                state <= EVICT_CHECK;
              end
              default: begin
                rsp_valid <= 1'b1;
                rsp_status <= MM_BAD_OP;
              end
            endcase
          end
        end

        LOAD_INDEX: begin
          if (idx_grant) begin
            state <= LOAD_WRITE;
            acc_valid <= 1'b1;
            acc_write <= 1'b1;
          end else if (idx_full) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_status <= MM_FULL;
          end
        end

        LOAD_WRITE: begin
          if (acc_grant) begin
            state <= IDLE;
            acc_valid <= 1'b0;
            acc_write <= 1'b0;
            rel_valid <= 1'b1;
            rsp_valid <= 1'b1;
            rsp_status <= MM_OK;
          end
        end

        EVICT_CHECK: begin
          if (check_grant) begin
            state <= EVICT_READ;
            acc_valid <= 1'b1;
            acc_write <= 1'b0;
          end
        end

        EVICT_READ: begin
          if (acc_grant) begin
            state <= EVICT_RETURN;
            acc_valid <= 1'b0;
          end
        end

        EVICT_RETURN: begin
          if (return_line[4]) begin
            if (rd_data[REC_W-1]) begin
              state <= EVICT_WRITE;
              acc_valid <= 1'b1;
              acc_write <= 1'b1;
            end else begin
              state <= IDLE;
              rel_valid <= 1'b1;
              rsp_valid <= 1'b1;
              rsp_status <= MM_EMPTY;
            end
          end
        end

        EVICT_WRITE: begin
          if (acc_grant) begin
            state <= IDLE;
            acc_valid <= 1'b0;
            acc_write <= 1'b0;
            rel_valid <= 1'b1;
            rsp_valid <= 1'b1;
            rsp_status <= MM_OK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // index and record, later the response
  // A bad op and a full load answer with index and record zero.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      index <= req_op[1] ? '0 : req_index;
      rsp_index <= req_op[1] ? '0 : req_index;
      record <= req_op[1] ? '0 : req_data;
      if (req_op == MM_OP_LOAD) begin
        record[REC_W-1] <= 1'b1;
      end
    end else if (state == LOAD_INDEX && idx_grant) begin
      index <= idx_index;
      rsp_index <= idx_index;
    end else if (state == LOAD_INDEX && idx_full) begin
      index <= '0;
      rsp_index <= '0;
      record <= '0;
    end else if (state == EVICT_RETURN && return_line[4]) begin
      record <= rd_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst) $onehot0(return_line));
  assert property (@(posedge clk) disable iff (rst) engaged == (state != IDLE || rsp_valid || rel_valid));
  assert property (@(posedge clk) disable iff (rst) rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_status) && $stable(rsp_index) && $stable(rsp_data));

endmodule
