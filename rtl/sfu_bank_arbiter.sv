// Bank arbiter: one access per surfel bank per cycle, granted in the
// request cycle. Each bank serves, in order, the map-manager port, lane
// reads, lane writes, the allocator's write and the sweeper. Reads go before
// writes because a lane's candidate reads set its pace and it cannot catch up
// a lost cycle, while a write waits in its slot at no cost to throughput. Lane writes and
// lane reads each rotate round robin per bank, starting after the lane last
// served. A sweeper read never shares a cycle with a map-manager read,
// because both return on the auxiliary bus.
module sfu_bank_arbiter
  import sfu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // lanes
  input  logic [LANES-1:0] lane_rd_valid,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_rd_index,
  output logic [LANES-1:0] lane_rd_grant,
  input  logic [LANES-1:0] lane_wr_valid,
  input  logic [LANES-1:0][INDEX_W-1:0] lane_wr_index,
  output logic [LANES-1:0] lane_wr_grant,

  // allocator
  input  logic al_wr_valid,
  input  logic [INDEX_W-1:0] al_wr_index,
  output logic al_wr_grant,

  // sweeper
  input  logic sw_valid,
  input  logic sw_write,
  input  logic [INDEX_W-1:0] sw_index,
  output logic sw_grant,

  // map-manager port
  input  logic mm_valid,
  input  logic mm_write,
  input  logic [INDEX_W-1:0] mm_index,
  output logic mm_grant,

  // banks
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][ROW_W-1:0] bank_row,
  output logic [BANKS-1:0][RD_BUSES-1:0] bank_dest,
  output logic [BANKS-1:0][WR_SOURCES-1:0] bank_src
);

  localparam int BANK_W = INDEX_W - ROW_W;

  // one-hot winner among lanes, lane first ahead of the others
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request, input logic [LANE_W-1:0] first);
    logic [LANES-1:0] rotated;
    logic [LANES-1:0] lowest;
    rotated = LANES'({request, request} >> first);
    lowest = rotated & (~rotated + 1'b1);
    return LANES'(({lowest, lowest} << first) >> LANES);
  endfunction

  function automatic logic [LANE_W-1:0] after(input logic [LANES-1:0] winner);
    logic [LANE_W-1:0] lane;
    lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (winner[l]) begin
        lane = LANE_W'((l + 1) % LANES);
      end
    end
    return lane;
  endfunction

  // banks and rows of the requests
  logic [BANK_W-1:0] mm_bank;
  logic [BANK_W-1:0] al_bank;
  logic [BANK_W-1:0] sw_bank;
  logic [LANES-1:0][BANK_W-1:0] wr_bank;
  logic [LANES-1:0][BANK_W-1:0] rd_bank;
  logic [ROW_W-1:0] mm_row;
  logic [ROW_W-1:0] al_row;
  logic [ROW_W-1:0] sw_row;
  logic [LANES-1:0][ROW_W-1:0] wr_row;
  logic [LANES-1:0][ROW_W-1:0] rd_row;

  assign {mm_row, mm_bank} = mm_index;
  assign {al_row, al_bank} = al_wr_index;
  assign {sw_row, sw_bank} = sw_index;

  for (genvar l = 0; l < LANES; l++) begin : g_split
    assign {wr_row[l], wr_bank[l]} = lane_wr_index[l];
    assign {rd_row[l], rd_bank[l]} = lane_rd_index[l];
  end

  // auxiliary bus rule
  logic sw_blocked;

  assign sw_blocked = !sw_write && mm_valid && !mm_write;

  // per-bank priority
  logic [LANE_W-1:0] wr_first [BANKS];
  logic [LANE_W-1:0] rd_first [BANKS];
  logic [BANKS-1:0] win_mm;
  logic [BANKS-1:0][LANES-1:0] win_wr;
  logic [BANKS-1:0] win_al;
  logic [BANKS-1:0][LANES-1:0] win_rd;
  logic [BANKS-1:0] win_sw;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic mm_here;
      logic al_here;
      logic sw_here;
      logic [LANES-1:0] wr_here;
      logic [LANES-1:0] rd_here;
      mm_here = mm_valid && mm_bank == BANK_W'(b);
      al_here = al_wr_valid && al_bank == BANK_W'(b);
      sw_here = sw_valid && !sw_blocked && sw_bank == BANK_W'(b);
      for (int l = 0; l < LANES; l++) begin
        wr_here[l] = lane_wr_valid[l] && wr_bank[l] == BANK_W'(b);
        rd_here[l] = lane_rd_valid[l] && rd_bank[l] == BANK_W'(b);
      end

      win_mm[b] = mm_here;
      win_rd[b] = mm_here ? '0 : round_robin(rd_here, rd_first[b]);
      win_wr[b] = (mm_here || |rd_here) ? '0 : round_robin(wr_here, wr_first[b]);
      win_al[b] = al_here && !mm_here && !(|rd_here) && !(|wr_here);
      win_sw[b] = sw_here && !mm_here && !(|wr_here) && !al_here && !(|rd_here);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        wr_first[b] <= '0;
        rd_first[b] <= '0;
      end else begin
        if (|win_wr[b]) begin
          wr_first[b] <= after(win_wr[b]);
        end
        if (|win_rd[b]) begin
          rd_first[b] <= after(win_rd[b]);
        end
      end
    end
  end

  // bank commands
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = win_mm[b] || |win_wr[b] || win_al[b] || |win_rd[b] || win_sw[b];
      bank_write[b] = (win_mm[b] && mm_write) || |win_wr[b] || win_al[b] || (win_sw[b] && sw_write);

      bank_row[b] = ({ROW_W{win_mm[b]}} & mm_row) | ({ROW_W{win_al[b]}} & al_row) | ({ROW_W{win_sw[b]}} & sw_row);
      for (int l = 0; l < LANES; l++) begin
        bank_row[b] = bank_row[b] | ({ROW_W{win_wr[b][l]}} & wr_row[l]) | ({ROW_W{win_rd[b][l]}} & rd_row[l]);
      end

      bank_dest[b] = '0;
      bank_dest[b][LANES-1:0] = win_rd[b];
      bank_dest[b][AUX_BUS] = (win_mm[b] && !mm_write) || (win_sw[b] && !sw_write);

      bank_src[b] = '0;
      bank_src[b][LANES-1:0] = win_wr[b];
      bank_src[b][WR_ALLOC] = win_al[b];
      bank_src[b][WR_SWEEP] = win_sw[b] && sw_write;
      bank_src[b][WR_MM] = win_mm[b] && mm_write;
    end
  end

  // grants
  always_comb begin
    lane_wr_grant = '0;
    lane_rd_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_wr_grant = lane_wr_grant | win_wr[b];
      lane_rd_grant = lane_rd_grant | win_rd[b];
    end
  end

  assign mm_grant = |win_mm;
  assign al_wr_grant = |win_al;
  assign sw_grant = |win_sw;

  // arbitration checks
  function automatic logic one_access_per_bank(input logic [BANKS-1:0] mm, input logic [BANKS-1:0][LANES-1:0] wr, input logic [BANKS-1:0] al, input logic [BANKS-1:0][LANES-1:0] rd, input logic [BANKS-1:0] sw);
    logic shared;
    shared = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      logic [2*LANES+2:0] winners;
      winners = {mm[b], wr[b], al[b], rd[b], sw[b]};
      shared = shared | ((winners & (winners - 1'b1)) != '0);
    end
    return !shared;
  endfunction

  a_one_access: assert property (@(posedge clk) disable iff (rst) one_access_per_bank(win_mm, win_wr, win_al, win_rd, win_sw))
    else $error("two accesses granted on one bank");

  a_aux_bus: assert property (@(posedge clk) disable iff (rst) !(sw_grant && !sw_write && mm_grant && !mm_write))
    else $error("sweeper and map-manager reads share the auxiliary bus");

  a_granted_requests: assert property (@(posedge clk) disable iff (rst) (lane_rd_grant & ~lane_rd_valid) == '0 && (lane_wr_grant & ~lane_wr_valid) == '0 && (!al_wr_grant || al_wr_valid) && (!sw_grant || sw_valid) && (!mm_grant || mm_valid))
    else $error("grant without a request");

endmodule
