// FIFO and skid buffer against a queue, with random push, pop and stalls
module tb_fifo;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  int errors = 0;

  // FIFO of three and of eight entries
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0][15:0] push_data;
  logic [1:0][15:0] head_data;
  logic [1:0] empty;
  logic [1:0] full;

  sfu_fifo #(.WIDTH(16), .DEPTH(3)) u_fifo3 (
    .clk (clk), .rst (rst), .push (push[0]), .push_data (push_data[0]), .pop (pop[0]),
    .head_data (head_data[0]), .empty (empty[0]), .full (full[0])
  );

  sfu_fifo #(.WIDTH(16), .DEPTH(8)) u_fifo8 (
    .clk (clk), .rst (rst), .push (push[1]), .push_data (push_data[1]), .pop (pop[1]),
    .head_data (head_data[1]), .empty (empty[1]), .full (full[1])
  );

  // skid buffer
  logic skid_in_valid = 1'b0;
  logic skid_in_ready;
  logic [15:0] skid_in_data = '0;
  logic skid_out_valid;
  logic skid_out_ready = 1'b0;
  logic [15:0] skid_out_data;

  sfu_skid #(.WIDTH(16)) u_skid (
    .clk (clk), .rst (rst), .in_valid (skid_in_valid), .in_ready (skid_in_ready), .in_data (skid_in_data),
    .out_valid (skid_out_valid), .out_ready (skid_out_ready), .out_data (skid_out_data)
  );

  // one model per FIFO, an array of queues is avoided for Verilator's sake
  logic [15:0] model [2][16];
  int model_head [2] = '{0, 0};
  int model_size [2] = '{0, 0};
  logic [15:0] skid_model [$];
  int fifo_moves [2] = '{0, 0};
  int skid_moves = 0;
  int skid_full_seen = 0;
  bit skid_stalled = 1'b0;
  logic [15:0] skid_stalled_data;
  int depth [2] = '{3, 8};

  // checks before each edge
  always @(posedge clk) begin
    if (!rst) begin
      for (int f = 0; f < 2; f++) begin
        int size;
        size = model_size[f];
        if (empty[f] != (size == 0) || full[f] != (size == depth[f])) begin
          $error("fifo %0d flags empty %0b full %0b with %0d entries", depth[f], empty[f], full[f], size);
          errors++;
        end
        if ((f == 0 ? int'(u_fifo3.count) : int'(u_fifo8.count)) != size) begin
          $error("fifo %0d count wrong", depth[f]);
          errors++;
        end
        if (pop[f]) begin
          if (head_data[f] !== model[f][model_head[f]]) begin
            $error("fifo %0d head %h want %h", depth[f], head_data[f], model[f][model_head[f]]);
            errors++;
          end
          model_head[f] = (model_head[f] + 1) % 16;
          model_size[f]--;
          fifo_moves[f]++;
        end
        if (push[f]) begin
          model[f][(model_head[f] + model_size[f]) % 16] = push_data[f];
          model_size[f]++;
        end
      end

      if (skid_stalled && !(skid_out_valid && skid_out_data == skid_stalled_data)) begin
        $error("skid output changed while stalled");
        errors++;
      end
      skid_stalled = skid_out_valid && !skid_out_ready;
      skid_stalled_data = skid_out_data;
      if (!skid_in_ready) skid_full_seen++;
      if (skid_in_valid && skid_in_ready) begin
        skid_model.push_back(skid_in_data);
      end
      if (skid_out_valid && skid_out_ready) begin
        if (skid_model.size() == 0 || skid_out_data !== skid_model[0]) begin
          $error("skid output %h unexpected", skid_out_data);
          errors++;
        end else begin
          void'(skid_model.pop_front());
        end
        skid_moves++;
      end
      if (skid_model.size() > 2) begin
        $error("skid buffer took a third beat");
        errors++;
      end
    end
  end

  // stimulus after each edge
  int phase_rate = 50;

  always @(negedge clk) begin
    for (int f = 0; f < 2; f++) begin
      pop[f] = !empty[f] && ($urandom_range(1, 100) <= phase_rate);
      push[f] = !full[f] && ($urandom_range(1, 100) <= 100 - phase_rate / 2);
      push_data[f] = 16'($urandom);
    end
    skid_out_ready = ($urandom_range(1, 100) <= phase_rate);
  end

  always @(posedge clk) begin
    if (!rst && skid_in_valid && skid_in_ready) begin
      #1;
      skid_in_data = 16'($urandom);
      skid_in_valid = ($urandom_range(1, 100) <= 80);
    end else if (!rst && !skid_in_valid) begin
      #1;
      skid_in_valid = ($urandom_range(1, 100) <= 80);
    end
  end

  initial begin
    push = '0;
    pop = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int phase = 0; phase < 8; phase++) begin
      phase_rate = 10 + 12 * phase;
      repeat (2000) @(posedge clk);
    end
    if (fifo_moves[0] < 5000 || fifo_moves[1] < 5000 || skid_moves < 5000 || skid_full_seen < 100) begin
      $error("too little traffic: %0d %0d %0d %0d", fifo_moves[0], fifo_moves[1], skid_moves, skid_full_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_fifo: %0d, %0d and %0d beats checked", fifo_moves[0], fifo_moves[1], skid_moves);
    end else begin
      $display("FAIL tb_fifo: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
