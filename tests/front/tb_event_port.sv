// Event port: priority, one event a cycle, backpressure, reset
module tb_event_port;
  import sfu_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [2:0] source_valid = '0;
  logic [2:0] source_ready;
  event_t [2:0] source_data;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic [EVT_W-1:0] evt_data;
  logic busy;

  sfu_event_port dut (
    .clk          (clk),
    .rst          (rst),
    .alloc_valid  (source_valid[0]),
    .alloc_ready  (source_ready[0]),
    .alloc_data   (source_data[0]),
    .sweep_valid  (source_valid[1]),
    .sweep_ready  (source_ready[1]),
    .sweep_data   (source_data[1]),
    .intake_valid (source_valid[2]),
    .intake_ready (source_ready[2]),
    .intake_data  (source_data[2]),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .busy         (busy)
  );

  int errors = 0;
  int sent [3] = '{0, 0, 0};
  int received [3] = '{0, 0, 0};
  int waits [3] = '{0, 0, 0};
  int held = 0;
  // records by source, an array of queues is avoided for Verilator's sake
  event_t pending [3][16384];
  int pending_head [3] = '{0, 0, 0};
  int pending_tail [3] = '{0, 0, 0};
  int source_rate = 50;
  int sink_rate = 50;

  // an event names its source in the kind field and counts in seq
  function automatic event_t make_event(input int source, input int number);
    event_t e;
    e = '0;
    e.kind = 4'(source + 1);
    e.index = INDEX_W'($urandom);
    e.stamp = 8'($urandom);
    e.seq = 32'(number);
    return e;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      if (evt_valid) begin
        $error("event valid during reset");
        errors++;
      end
    end else begin
      int taken;
      taken = 0;
      for (int s = 0; s < 3; s++) begin
        if (source_valid[s] && source_ready[s]) begin
          taken++;
          pending[s][pending_tail[s]] = source_data[s];
          pending_tail[s]++;
          for (int higher = 0; higher < s; higher++) begin
            if (source_valid[higher]) begin
              $error("source %0d taken over source %0d", s, higher);
              errors++;
            end
          end
        end else if (source_valid[s]) begin
          waits[s]++;
        end
      end
      if (taken > 1) begin
        $error("%0d events taken in one cycle", taken);
        errors++;
      end
      if (evt_valid && evt_ready) begin
        event_t out_event;
        int origin;
        out_event = evt_data;
        origin = int'(out_event.kind) - 1;
        if (origin < 0 || origin > 2) begin
          $error("event %h from no source", evt_data);
          errors++;
        end else if (pending_head[origin] == pending_tail[origin] || out_event != pending[origin][pending_head[origin]]) begin
          $error("event %h out of order", evt_data);
          errors++;
        end else begin
          received[origin]++;
          pending_head[origin]++;
        end
      end
      if (held == 8 && source_ready != '0) begin
        $error("FIFO holds %0d events with readies %b", held, source_ready);
        errors++;
      end
      held = held + taken - int'(evt_valid && evt_ready);
      if (held > 8) begin
        $error("FIFO holds %0d events", held);
        errors++;
      end
    end
  end

  // sources keep an event until it is taken
  always @(negedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!source_valid[s] && $urandom_range(1, 100) <= source_rate) begin
        source_valid[s] = 1'b1;
        source_data[s] = make_event(s, sent[s]);
      end
    end
    evt_ready = ($urandom_range(1, 100) <= sink_rate);
  end

  always @(posedge clk) begin
    logic [2:0] taken;
    taken = source_valid & source_ready;
    #1;
    for (int s = 0; s < 3; s++) begin
      if (taken[s]) begin
        source_valid[s] = 1'b0;
        sent[s]++;
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int phase = 0; phase < 10; phase++) begin
      source_rate = 10 + 10 * phase;
      sink_rate = 100 - 9 * phase;
      repeat (1000) @(posedge clk);
    end

    // drain, then fill with the sink stopped
    source_rate = 0;
    sink_rate = 100;
    repeat (40) @(posedge clk);
    for (int s = 0; s < 3; s++) begin
      if (received[s] != sent[s]) begin
        $error("source %0d: %0d sent, %0d received", s, sent[s], received[s]);
        errors++;
      end
    end
    sink_rate = 0;
    source_rate = 100;
    repeat (30) @(posedge clk);
    if (held != 8 || source_ready != '0) begin
      $error("full FIFO: %0d held, readies %b", held, source_ready);
      errors++;
    end

    // reset with a full FIFO empties it and the next event gets through
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    held = 0;
    for (int s = 0; s < 3; s++) begin
      pending_head[s] = 0;
      pending_tail[s] = 0;
      received[s] = sent[s] + int'(source_valid[s] && source_ready[s]);
    end
    if (busy || evt_valid) begin
      $error("events left after reset");
      errors++;
    end
    sink_rate = 100;
    source_rate = 0;
    repeat (40) @(posedge clk);

    $display("waits: allocator %0d, sweeper %0d, intake %0d; events %0d %0d %0d",
             waits[0], waits[1], waits[2], sent[0], sent[1], sent[2]);
    if (sent[2] < 500 || waits[2] < 500 || waits[0] < 100) begin
      $error("too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_event_port: %0d events checked", received[0] + received[1] + received[2]);
    end else begin
      $display("FAIL tb_event_port: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
