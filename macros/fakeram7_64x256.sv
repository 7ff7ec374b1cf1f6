// Behavioural model of the 64x256 single-port SRAM macro, for simulation only
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  import sfu_fault_pkg::*;

  localparam int WIDTH = 256;
  localparam int DEPTH = 64;

  logic [WIDTH-1:0] mem [DEPTH];

  // fault match, refreshed when the settings change
  string path;
  int seen_generation = -1;
  bit faulty = 1'b0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic void refresh();
    if (seen_generation != generation) begin
      seen_generation = generation;
      faulty = selects(path);
    end
  endfunction

  function automatic logic [WIDTH-1:0] read_word(int word_address);
    word_t partner;
    int partner_address;
    refresh();
    if (!faulty) begin
      return mem[word_address];
    end
    partner = '0;
    partner_address = bridge_partner(word_address);
    if (partner_address >= 0 && partner_address < DEPTH) begin
      partner = word_t'(mem[partner_address]);
    end
    return WIDTH'(on_read(word_address, word_t'(mem[word_address]), partner));
  endfunction

  // Reads return the old word. Writes replace it (the kit's own model ORs them in).
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word(int'(addr_in));
      if (we_in) begin
        if (!faulty) begin
          mem[addr_in] <= wd_in;
        end else begin
          write_faulty(int'(addr_in), wd_in);
        end
      end
    end
  end

  task automatic write_faulty(int word_address, logic [WIDTH-1:0] data);
    word_t old_word;
    int victim;
    old_word = word_t'(mem[word_address]);
    mem[word_address] <= WIDTH'(on_write(word_address, old_word, word_t'(data)));
    victim = coupling_victim(word_address, old_word, word_t'(data));
    if (victim >= 0 && victim < DEPTH) begin
      mem[victim] <= WIDTH'(couple(word_t'(mem[victim])));
    end
  endtask

endmodule
