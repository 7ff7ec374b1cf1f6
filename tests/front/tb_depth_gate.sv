// Depth gate against the reference selection on random windows
module tb_depth_gate;
  import sfu_pkg::*;
  import front_ref_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [DEPTH_W-1:0] depth_gate = 16'd256;
  logic in_valid = 1'b0;
  logic in_ready;
  meas_t in_meas;
  logic [31:0] in_seq = '0;
  logic [WIN_W-1:0] in_window;
  logic out_valid;
  logic out_ready = 1'b0;
  pixel_t out_pixel;
  logic busy;

  sfu_depth_gate dut (.*);

  always #5 clk = !clk;

  pixel_t expected [$];
  int checked = 0;
  int errors = 0;
  int trait_count [4] = '{0, 0, 0, 0};
  int cycle = 0;
  int first_in = -1;
  int first_out = -1;
  int last_out = -1;

  // scoreboard and stall rule
  bit stalled = 1'b0;
  pixel_t stalled_pixel;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (in_valid && in_ready) begin
        logic [3:0] traits;
        if (first_in < 0) first_in = cycle;
        expected.push_back(gate_ref(in_meas, in_seq, in_window, depth_gate));
        traits = window_traits(in_meas, in_window, depth_gate);
        for (int t = 0; t < 4; t++) trait_count[t] += int'(traits[t]);
      end
      if (stalled && !(out_valid && out_pixel == stalled_pixel)) begin
        $error("output changed while stalled");
        errors++;
      end
      stalled = out_valid && !out_ready;
      stalled_pixel = out_pixel;
      if (out_valid && out_ready) begin
        if (first_out < 0) first_out = cycle;
        last_out = cycle;
        if (expected.size() == 0) begin
          $error("unexpected pixel seq %0d", out_pixel.seq);
          errors++;
        end else begin
          pixel_t want;
          want = expected.pop_front();
          if (out_pixel !== want) begin
            $error("pixel seq %0d: got %h want %h", out_pixel.seq, out_pixel.cand, want.cand);
            errors++;
          end
          checked++;
        end
      end
    end
  end

  // source: a beat stays until it is taken
  task automatic new_input();
    logic [DEPTH_W-1:0] centre;
    case ($urandom_range(0, 5))
      0: centre = DEPTH_W'($urandom_range(0, 300));
      1: centre = DEPTH_W'(65535 - $urandom_range(0, 300));
      default: centre = DEPTH_W'($urandom);
    endcase
    in_meas = meas_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    in_meas.depth = centre;
    in_window = random_window(centre, depth_gate);
  endtask

  task automatic run_phase(input int count, input int in_percent, input int out_percent);
    int sent;
    sent = 0;
    new_input();
    while (sent < count) begin
      @(negedge clk);
      if (!in_valid) begin
        in_valid = ($urandom_range(1, 100) <= in_percent);
      end
      out_ready = ($urandom_range(1, 100) <= out_percent);
      @(posedge clk);
      if (in_valid && in_ready) begin
        sent++;
        #1;
        in_seq = in_seq + 1;
        new_input();
        in_valid = ($urandom_range(1, 100) <= in_percent) && sent < count;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    out_ready = 1'b1;
    while (busy) @(negedge clk);
  endtask

  // full rate: a pixel in and a pixel out every cycle, four cycles apart
  task automatic run_streaming(input int count);
    first_in = -1;
    first_out = -1;
    run_phase(count, 100, 100);
    if (first_out - first_in != 4 || last_out - first_out + 1 != count) begin
      $error("streaming: first output after %0d cycles, %0d pixels over %0d cycles", first_out - first_in, count, last_out - first_out + 1);
      errors++;
    end else begin
      $display("streaming: %0d pixels in %0d cycles, latency 4", count, last_out - first_out + 1);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    run_streaming(500);

    // the gate changes only with the pipeline empty, as after a configuration beat
    for (int phase = 0; phase < 12; phase++) begin
      case (phase % 4)
        0: depth_gate = 16'd256;
        1: depth_gate = DEPTH_W'($urandom_range(0, 40));
        2: depth_gate = DEPTH_W'($urandom);
        default: depth_gate = (phase == 3) ? 16'hffff : 16'd0;
      endcase
      run_phase(2000, $urandom_range(30, 100), $urandom_range(20, 100));
    end

    run_streaming(500);

    if (expected.size() != 0) begin
      $error("%0d pixels never left", expected.size());
      errors++;
    end
    $display("windows with a duplicate %0d, a tie %0d, more than four kept %0d, none kept %0d",
             trait_count[0], trait_count[1], trait_count[2], trait_count[3]);
    for (int t = 0; t < 4; t++) begin
      if (trait_count[t] < 500) begin
        $error("too few windows of trait %0d", t);
        errors++;
      end
    end
    if (checked < 20000) begin
      $error("only %0d pixels checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_depth_gate: %0d pixels checked", checked);
    end else begin
      $display("FAIL tb_depth_gate: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
