// Free-index queue and occupancy bitmap pipeline
// The queue holds free indices whose bitmap bits are already set. A read-modify-write
// pipeline on the bitmap refills it and also clears the bits of indices freed by the
// sweeper. A refill reads the lowest word that still has a clear bit and takes the
// lowest clear bit of each 16-bit quarter, so one read yields up to four indices.
// Writes still on their way to the macro are forwarded to later operations on the
// same word, and the has-free bit of a word follows each write.
module sfu_alloc_refill
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear_active,
  input  logic [ROW_W-1:0] clear_row,
  input  logic pop,
  output logic queue_valid,
  output logic [INDEX_W-1:0] queue_head,
  output logic map_full,
  input  logic free_valid,
  output logic free_ready,
  input  logic [INDEX_W-1:0] free_index,
  output logic bm_rd_en,
  output logic [5:0] bm_rd_addr,
  input  logic [63:0] bm_rd_data,
  output logic bm_wr_en,
  output logic [5:0] bm_wr_addr,
  output logic [63:0] bm_wr_data,
  output logic busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);
  localparam int WORDS = 64;
  localparam int PARTS = 4;
  localparam int PART_SIZE = 16;
  localparam int PART_W = 4;

  logic flush;

  assign flush = rst || clear_active;

  // queue state
  logic [INDEX_W-1:0] queue [QUEUE_DEPTH];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W:0] queue_count;
  logic [PARTS-1:0] push_valid;
  logic [INDEX_W-1:0] push_index [PARTS];
  logic [2:0] push_count;

  // pipeline: issue, two cycles of read, stage 3 modifies and writes back
  logic [3:1] stage_valid;
  logic [3:1] stage_fetch;
  logic [5:0] stage_word [1:3];
  logic [5:0] stage_bit [1:3];
  logic [2:1] stage_late;

  // has-free bits, updated from each write a cycle after stage 3
  logic [WORDS-1:0] has_free;

  always_ff @(posedge clk) begin
    if (flush) begin
      has_free <= '1;
    end else if (stage_late[1]) begin
      has_free[bm_wr_addr] <= !(&bm_wr_data);
    end
  end

  // lowest word with a free bit
  // The scan is registered, so a refill can still go to a word that has just filled
  // up. It then takes nothing. The full decision below waits until the scan has
  // seen every bitmap write.
  logic [5:0] lowest_word;
  logic [5:0] scan_word;
  logic scan_hit;

  always_comb begin
    lowest_word = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (has_free[w]) begin
        lowest_word = 6'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_word <= lowest_word;
    if (flush) begin
      scan_hit <= 1'b1;
    end else begin
      scan_hit <= |has_free;
    end
  end

  // refill budget
  // A refill is issued while the queue has room for one index from it and from every
  // refill in the pipeline. Stage 3 takes no more indices than the queue can hold,
  // and a clear bit left behind is found again later.
  logic [1:0] fetches_in_flight;
  logic [QUEUE_W+1:0] queue_committed;
  logic [QUEUE_W:0] queue_room;
  logic fetch_room;

  always_comb begin
    push_count = '0;
    for (int p = 0; p < PARTS; p++) begin
      push_count = push_count + 3'(push_valid[p]);
    end
    fetches_in_flight = '0;
    for (int s = 1; s <= 3; s++) begin
      fetches_in_flight = fetches_in_flight + 2'(stage_valid[s] && stage_fetch[s]);
    end
  end

  assign queue_committed = (QUEUE_W+2)'(queue_count) + (QUEUE_W+2)'(push_count) + (QUEUE_W+2)'(fetches_in_flight);
  assign fetch_room = queue_committed < (QUEUE_W+2)'(QUEUE_DEPTH);
  assign queue_room = (QUEUE_W+1)'(QUEUE_DEPTH) - queue_count - (QUEUE_W+1)'(push_count);

  // issue, a sweeper free before a refill
  logic issue_clear;
  logic issue_fetch;

  assign free_ready = !flush;
  assign issue_clear = free_valid && !flush;
  assign issue_fetch = !flush && !free_valid && scan_hit && fetch_room;
  assign bm_rd_en = issue_clear || issue_fetch;
  assign bm_rd_addr = issue_clear ? free_index[INDEX_W-1:6] : scan_word;

  // forwarding, decided while the operation is in stage 2
  // Stage 3 in cycle X must see the writes requested in cycles X-3 to X. Those of
  // X-3 to X-1 are registers in cycle X-1 and are merged there. The write of X is
  // computed by stage 3 in cycle X-1 and is taken straight from the write register.
  logic [5:0] history_word [1:2];
  logic [63:0] history_data [1:2];
  logic [2:1] history_valid;
  logic forward_newest;
  logic forward_older;
  logic [63:0] forward_data;

  always_ff @(posedge clk) begin
    forward_newest <= stage_valid[3] && stage_word[3] == stage_word[2];
    forward_older <= 1'b1;
    if (bm_wr_en && bm_wr_addr == stage_word[2]) begin
      forward_data <= bm_wr_data;
    end else if (history_valid[1] && history_word[1] == stage_word[2]) begin
      forward_data <= history_data[1];
    end else if (history_valid[2] && history_word[2] == stage_word[2]) begin
      forward_data <= history_data[2];
    end else begin
      forward_older <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[1], bm_wr_en};
    end
    history_word[1] <= bm_wr_addr;
    history_data[1] <= bm_wr_data;
    history_word[2] <= history_word[1];
    history_data[2] <= history_data[1];
  end

  // stage 3 word
  logic [63:0] word;

  always_comb begin
    if (forward_newest) begin
      word = bm_wr_data;
    end else if (forward_older) begin
      word = forward_data;
    end else begin
      word = bm_rd_data;
    end
  end

  // lowest clear bit of each quarter
  logic [PARTS-1:0] part_hit;
  logic [PART_SIZE-1:0] part_lowest [PARTS];
  logic [PARTS-1:0] take;

  // A quarter is taken when the queue has room beyond the quarters taken below it, so a full
  // low quarter never blocks the ones above.
  always_comb begin
    logic [PART_SIZE-1:0] free;
    logic below;
    logic [QUEUE_W:0] taken_below;
    taken_below = '0;
    for (int p = 0; p < PARTS; p++) begin
      free = ~word[p*PART_SIZE +: PART_SIZE];
      below = 1'b0;
      part_hit[p] = |free;
      for (int b = 0; b < PART_SIZE; b++) begin
        part_lowest[p][b] = free[b] && !below;
        below = below || free[b];
      end
      take[p] = stage_valid[3] && stage_fetch[3] && part_hit[p] && queue_room > taken_below;
      taken_below = taken_below + (QUEUE_W+1)'(take[p]);
    end
  end

  // set the taken bits, or clear a freed one
  logic [63:0] new_word;

  always_comb begin
    new_word = word;
    if (stage_fetch[3]) begin
      for (int p = 0; p < PARTS; p++) begin
        if (take[p]) begin
          new_word[p*PART_SIZE +: PART_SIZE] = new_word[p*PART_SIZE +: PART_SIZE] | part_lowest[p];
        end
      end
    end else begin
      new_word[stage_bit[3]] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage_fetch[1] <= issue_fetch;
    stage_word[1] <= bm_rd_addr;
    stage_bit[1] <= free_index[5:0];
    for (int s = 2; s <= 3; s++) begin
      stage_fetch[s] <= stage_fetch[s-1];
      stage_word[s] <= stage_word[s-1];
      stage_bit[s] <= stage_bit[s-1];
    end

    if (flush) begin
      stage_valid <= '0;
      stage_late <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], bm_rd_en};
      stage_late <= {stage_late[1], stage_valid[3]};
    end
  end

  // bitmap write
  // The engine clear owns the write port and zeroes words 0 to 63.
  always_ff @(posedge clk) begin
    if (rst) begin
      bm_wr_en <= 1'b0;
    end else if (clear_active) begin
      bm_wr_en <= clear_row < ROW_W'(WORDS);
    end else begin
      bm_wr_en <= stage_valid[3];
    end

    if (clear_active) begin
      bm_wr_addr <= clear_row[5:0];
      bm_wr_data <= '0;
    end else begin
      bm_wr_addr <= stage_word[3];
      bm_wr_data <= new_word;
    end
  end

  // push register, then the queue in quarter order
  always_ff @(posedge clk) begin
    logic [PART_W-1:0] position;
    if (flush) begin
      push_valid <= '0;
    end else begin
      push_valid <= take;
    end
    for (int p = 0; p < PARTS; p++) begin
      position = '0;
      for (int b = 0; b < PART_SIZE; b++) begin
        if (part_lowest[p][b]) begin
          position = position | PART_W'(b);
        end
      end
      push_index[p] <= {stage_word[3], 2'(p), position};
    end
  end

  always_ff @(posedge clk) begin
    logic [QUEUE_W-1:0] slot;
    slot = queue_write;
    for (int p = 0; p < PARTS; p++) begin
      if (push_valid[p]) begin
        queue[slot] <= push_index[p];
      end
      slot = slot + QUEUE_W'(push_valid[p]);
    end

    if (flush) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + QUEUE_W'(pop);
      queue_write <= queue_write + QUEUE_W'(push_count);
      queue_count <= queue_count + (QUEUE_W+1)'(push_count) - (QUEUE_W+1)'(pop);
    end
  end

  assign queue_valid = queue_count != '0;
  assign queue_head = queue[queue_read];

  // full only when nothing can yield an index
  assign map_full = !queue_valid && push_valid == '0 && !scan_hit && stage_valid == '0 && stage_late == '0 && !free_valid;

  assign busy = stage_valid != '0 || stage_late != '0 || push_valid != '0 || bm_wr_en;

  // queue bounds
  assert property (@(posedge clk) disable iff (flush) pop |-> queue_valid);
  assert property (@(posedge clk) disable iff (flush) queue_count + (QUEUE_W+1)'(push_count) <= (QUEUE_W+1)'(QUEUE_DEPTH));

endmodule
