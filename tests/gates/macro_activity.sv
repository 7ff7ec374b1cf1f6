// Read and write counts of every macro model while BIST runs

package macro_activity_pkg;

  bit activity_on = 1'b0;
  int read_counts [string];
  int write_counts [string];

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // count of the one macro whose instance path contains part, or -1
  function automatic int count_of(input string part, input bit write);
    int found;
    int total;
    found = 0;
    total = -1;
    foreach (read_counts[path]) begin
      if (contains(path, part)) begin
        found++;
        total = write ? write_counts[path] : read_counts[path];
      end
    end
    return (found == 1) ? total : -1;
  endfunction

endpackage

module macro_activity (
  input logic read_clk,
  input logic read,
  input logic write_clk,
  input logic write
);
  import macro_activity_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    read_counts[path] = 0;
    write_counts[path] = 0;
  end

  always @(posedge read_clk)
    if (activity_on && read)
      read_counts[path] = read_counts[path] + 1;

  always @(posedge write_clk)
    if (activity_on && write)
      write_counts[path] = write_counts[path] + 1;

endmodule

bind fakeram_256x128 macro_activity u_activity (
  .read_clk (clk),
  .read     (ce_in && !we_in),
  .write_clk(clk),
  .write    (ce_in && we_in)
);

bind fakeram7_64x256 macro_activity u_activity (
  .read_clk (clk),
  .read     (ce_in && !we_in),
  .write_clk(clk),
  .write    (ce_in && we_in)
);

bind fakeregfile_64x64 macro_activity u_activity (
  .read_clk (rclk),
  .read     (ren_in),
  .write_clk(wclk),
  .write    (wen_in)
);
