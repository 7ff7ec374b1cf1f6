// Memory fault injection, set by the testbench and applied by the macro models
package sfu_fault_pkg;

  localparam int MAX_WIDTH = 256;

  typedef logic [MAX_WIDTH-1:0] word_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_TRANSITION_UP,
    FAULT_TRANSITION_DOWN,
    FAULT_COUPLING_INVERT,
    FAULT_COUPLING_FORCE,
    FAULT_WORD_AND,
    FAULT_WORD_OR,
    FAULT_BIT_AND,
    FAULT_BIT_OR
  } fault_kind_t;

  // The cell at (address, bit_index) is the faulty one, except for the coupling
  // kinds, where it is the aggressor and the victim is the same bit of word
  // address + victim_offset. A word bridge joins words address and address + 1,
  // a bit bridge joins bits bit_index and bit_index + 1 of word address.
  string target = "";
  fault_kind_t kind = FAULT_NONE;
  int address = 0;
  int bit_index = 0;

  // coupling trigger and effect
  int victim_offset = 1;
  bit trigger_rise = 1'b1;
  bit force_value = 1'b0;

  // models re-read the settings only when this changes
  int generation = 0;

  function automatic void inject(string instance_part, fault_kind_t fault_kind, int fault_address, int fault_bit);
    target = instance_part;
    kind = fault_kind;
    address = fault_address;
    bit_index = fault_bit;
    generation++;
  endfunction

  function automatic void set_coupling(int offset, bit rise, bit value);
    victim_offset = offset;
    trigger_rise = rise;
    force_value = value;
    generation++;
  endfunction

  function automatic void remove();
    target = "";
    kind = FAULT_NONE;
    generation++;
  endfunction

  // true when the target string is part of the instance path
  function automatic bit selects(string path);
    int target_length;
    target_length = target.len();
    if (target_length == 0 || kind == FAULT_NONE) begin
      return 1'b0;
    end
    for (int start = 0; start + target_length <= path.len(); start++) begin
      if (path.substr(start, start + target_length - 1) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // partner word of a word bridge, or -1
  function automatic int bridge_partner(int word_address);
    if (kind != FAULT_WORD_AND && kind != FAULT_WORD_OR) begin
      return -1;
    end
    if (word_address == address) begin
      return address + 1;
    end
    if (word_address == address + 1) begin
      return address;
    end
    return -1;
  endfunction

  // value seen at the read port
  function automatic word_t on_read(int word_address, word_t stored, word_t partner);
    word_t seen;
    logic joined;
    seen = stored;
    case (kind)
      FAULT_STUCK_0: begin
        if (word_address == address) begin
          seen[bit_index] = 1'b0;
        end
      end
      FAULT_STUCK_1: begin
        if (word_address == address) begin
          seen[bit_index] = 1'b1;
        end
      end
      FAULT_WORD_AND: begin
        if (bridge_partner(word_address) >= 0) begin
          seen[bit_index] = stored[bit_index] & partner[bit_index];
        end
      end
      FAULT_WORD_OR: begin
        if (bridge_partner(word_address) >= 0) begin
          seen[bit_index] = stored[bit_index] | partner[bit_index];
        end
      end
      FAULT_BIT_AND: begin
        if (word_address == address) begin
          joined = stored[bit_index] & stored[bit_index+1];
          seen[bit_index] = joined;
          seen[bit_index+1] = joined;
        end
      end
      FAULT_BIT_OR: begin
        if (word_address == address) begin
          joined = stored[bit_index] | stored[bit_index+1];
          seen[bit_index] = joined;
          seen[bit_index+1] = joined;
        end
      end
      default: begin
      end
    endcase
    return seen;
  endfunction

  // value that a write leaves in the addressed word
  function automatic word_t on_write(int word_address, word_t old_word, word_t new_word);
    word_t stored;
    stored = new_word;
    if (word_address != address) begin
      return stored;
    end
    case (kind)
      FAULT_STUCK_0: begin
        stored[bit_index] = 1'b0;
      end
      FAULT_STUCK_1: begin
        stored[bit_index] = 1'b1;
      end
      FAULT_TRANSITION_UP: begin
        if (!old_word[bit_index]) begin
          stored[bit_index] = 1'b0;
        end
      end
      FAULT_TRANSITION_DOWN: begin
        if (old_word[bit_index]) begin
          stored[bit_index] = 1'b1;
        end
      end
      default: begin
      end
    endcase
    return stored;
  endfunction

  // victim word disturbed by this write, or -1
  function automatic int coupling_victim(int word_address, word_t old_word, word_t new_word);
    if (kind != FAULT_COUPLING_INVERT && kind != FAULT_COUPLING_FORCE) begin
      return -1;
    end
    if (word_address != address) begin
      return -1;
    end
    if (old_word[bit_index] == new_word[bit_index] || new_word[bit_index] != trigger_rise) begin
      return -1;
    end
    return address + victim_offset;
  endfunction

  // victim word after the disturbance
  function automatic word_t couple(word_t victim_word);
    word_t disturbed;
    disturbed = victim_word;
    if (kind == FAULT_COUPLING_INVERT) begin
      disturbed[bit_index] = !victim_word[bit_index];
    end else begin
      disturbed[bit_index] = force_value;
    end
    return disturbed;
  endfunction

endpackage
