// Behavioural model of the 64x64 register file macro (one read, one write port), for simulation only
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import sfu_fault_pkg::*;

  localparam int WIDTH = 64;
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

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(int'(raddr_in));
    end
  end

  // Write port, masked per bit. The store is non-blocking, so a read of the same
  // word on the same edge (rclk tied to wclk) returns the old word.
  always @(posedge wclk) begin
    if (wen_in) begin
      refresh();
      if (!faulty) begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        write_faulty(int'(waddr_in), (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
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
