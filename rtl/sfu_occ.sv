// On-chip clock controller at the clock root.
// In shift the root passes test_clk, gated by test_mode and scan_en, which the tester
// changes only while test_clk is low. Otherwise a clock gate passes clk, always in
// functional and BIST operation, and in capture exactly two pulses once the fall of
// scan_en has been synchronized to clk. It then stays closed until scan_en rises again.
module sfu_occ (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk
);

  // shift branch
  logic shift_select;
  logic shift_clk;

  assign shift_select = test_mode & scan_en;

  AND2x2_ASAP7_75t_R u_shift_and (
    .A (test_clk),
    .B (shift_select),
    .Y (shift_clk)
  );

  // capture pulse counter on the raw clock, outside the scan chains
  logic capture_sync;
  logic [1:0] pulse_count;
  logic capture_enable;

  sfu_sync2 u_capture_sync (
    .clk (clk),
    .d   (!scan_en),
    .q   (capture_sync)
  );

  always_ff @(posedge clk) begin
    if (!capture_sync) begin
      pulse_count <= '0;
    end else if (pulse_count != 2'd2) begin
      pulse_count <= pulse_count + 1'b1;
    end
  end

  assign capture_enable = capture_sync && pulse_count != 2'd2;

  // functional branch
  logic clk_enable;
  logic func_clk;

  // The raw scan_en also closes the gate, so that no clk pulse reaches the root in
  // shift, even after power-up before the synchronizer has settled. It changes only
  // while the gate is already closed.
  assign clk_enable = !test_mode || (capture_enable && !scan_en);

  sfu_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (clk_enable),
    .test_enable (1'b0),
    .gated_clk   (func_clk)
  );

  // root
  OR2x2_ASAP7_75t_R u_root_or (
    .A (shift_clk),
    .B (func_clk),
    .Y (core_clk)
  );

endmodule
