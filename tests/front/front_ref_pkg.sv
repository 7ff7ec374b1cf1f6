// Reference models for the front-end benches
package front_ref_pkg;
  import sfu_pkg::*;

  // candidates by repeated minimum search, written apart from the RTL's ranking
  function automatic pixel_t gate_ref(input meas_t meas, input logic [31:0] seq,
                                      input logic [WIN_W-1:0] window, input logic [DEPTH_W-1:0] gate);
    pixel_t pixel;
    int key [SUBPIXELS];
    bit keep [SUBPIXELS];
    bit taken [SUBPIXELS];
    logic [INDEX_W-1:0] index [SUBPIXELS];

    for (int k = 0; k < SUBPIXELS; k++) begin
      int depth;
      depth = int'(window[32 * k + 16 +: 16]);
      index[k] = window[32 * k +: 12];
      key[k] = depth > int'(meas.depth) ? depth - int'(meas.depth) : int'(meas.depth) - depth;
      keep[k] = window[32 * k + 12] && key[k] <= int'(gate);
      taken[k] = 0;
    end
    for (int k = SUBPIXELS - 1; k > 0; k--) begin
      for (int j = 0; j < k; j++) begin
        if (keep[j] && keep[k] && index[j] == index[k]) begin
          keep[k] = 0;
        end
      end
    end

    pixel.seq = seq;
    pixel.meas = meas;
    for (int c = 0; c < CANDS; c++) begin
      int best;
      best = -1;
      for (int k = 0; k < SUBPIXELS; k++) begin
        if (keep[k] && !taken[k] && (best < 0 || key[k] < key[best])) begin
          best = k;
        end
      end
      if (best >= 0) begin
        taken[best] = 1;
        pixel.cand[c].valid = 1'b1;
        pixel.cand[c].index = index[best];
      end else begin
        pixel.cand[c] = '0;
      end
    end
    return pixel;
  endfunction

  // traits of a window for coverage: duplicate, tie, more than four kept, none kept
  function automatic logic [3:0] window_traits(input meas_t meas, input logic [WIN_W-1:0] window,
                                               input logic [DEPTH_W-1:0] gate);
    int key [SUBPIXELS];
    bit eligible [SUBPIXELS];
    bit keep [SUBPIXELS];
    int kept;
    logic [3:0] traits;
    traits = '0;
    kept = 0;
    for (int k = 0; k < SUBPIXELS; k++) begin
      int depth;
      depth = int'(window[32 * k + 16 +: 16]);
      key[k] = depth > int'(meas.depth) ? depth - int'(meas.depth) : int'(meas.depth) - depth;
      eligible[k] = window[32 * k + 12] && key[k] <= int'(gate);
      keep[k] = eligible[k];
      for (int j = 0; j < k; j++) begin
        if (eligible[j] && window[32 * j +: 12] == window[32 * k +: 12]) begin
          keep[k] = 0;
          traits[0] = 1'b1;
        end
      end
    end
    for (int k = 0; k < SUBPIXELS; k++) begin
      kept += int'(keep[k]);
      for (int j = 0; j < k; j++) begin
        if (keep[j] && keep[k] && key[j] == key[k]) begin
          traits[1] = 1'b1;
        end
      end
    end
    traits[2] = kept > CANDS;
    traits[3] = kept == 0;
    return traits;
  endfunction

  // random window: repeated indices, equal depths and depths at the gate, in varying mixes
  function automatic logic [WIN_W-1:0] random_window(input logic [DEPTH_W-1:0] centre, input logic [DEPTH_W-1:0] gate);
    logic [WIN_W-1:0] window;
    logic [INDEX_W-1:0] pool [4];
    logic [DEPTH_W-1:0] depths [3];
    int repeat_percent;
    int valid_percent;
    int near_percent;
    repeat_percent = 20 * $urandom_range(0, 4);
    valid_percent = 10 + 30 * $urandom_range(0, 3);
    near_percent = 25 * $urandom_range(1, 4);
    for (int i = 0; i < 4; i++) begin
      pool[i] = INDEX_W'($urandom);
    end
    for (int i = 0; i < 3; i++) begin
      depths[i] = DEPTH_W'(int'(centre) + $urandom_range(0, 2 * int'(gate) + 2) - int'(gate) - 1);
    end
    for (int k = 0; k < SUBPIXELS; k++) begin
      logic [INDEX_W-1:0] index;
      logic [DEPTH_W-1:0] depth;
      if ($urandom_range(1, 100) <= repeat_percent) begin
        index = pool[$urandom_range(0, 3)];
      end else begin
        index = INDEX_W'($urandom);
      end
      if ($urandom_range(1, 100) > near_percent) begin
        depth = DEPTH_W'($urandom);
      end else begin
        case ($urandom_range(0, 4))
          0: depth = DEPTH_W'(int'(centre) + int'(gate));
          1: depth = DEPTH_W'(int'(centre) - int'(gate));
          2: depth = DEPTH_W'(int'(centre) + $urandom_range(0, 1) * (2 * int'(gate) + 2) - int'(gate) - 1);
          default: depth = depths[$urandom_range(0, 2)];
        endcase
      end
      window[32 * k +: 32] = {depth, 3'($urandom_range(0, 7)), 1'($urandom_range(1, 100) <= valid_percent), index};
    end
    return window;
  endfunction

endpackage
