// ==========================================================================
// pme_ref.sv   Reference model of the page moves
// ==========================================================================

package pme_ref_pkg;

  typedef logic [511:0] line_t;
  typedef logic [45:0]  line_address_t;
  typedef logic [39:0]  page_t;

  // Descriptor, bit 0 of source at bit 0
  typedef struct packed {
    logic [31:0] tag;
    logic [15:0] batch;
    logic [39:0] destination;
    logic [39:0] source;
  } descriptor_t;

  // Initial memory contents
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t initial_line(line_address_t address);
    line_t value;
    for (int word = 0; word < 8; word++)
      value[word*64 +: 64] = mix64({15'd0, address, 3'(word)});
    return value;
  endfunction

  function automatic logic [63:0] commit_record(descriptor_t move, logic [15:0] index);
    return {index, move.batch, move.tag};
  endfunction

  class pme_ref;

    line_t         memory [line_address_t];
    descriptor_t   moves [$];
    logic [15:0]   indices [$];
    line_t         copied [$];

    // Memory image
    function line_t read_line(line_address_t address);
      if (memory.exists(address))
        return memory[address];
      return initial_line(address);
    endfunction

    function void write_line(line_address_t address, line_t value);
      memory[address] = value;
    endfunction

    // One move, executed after every earlier one in ring order
    function int execute(descriptor_t move, logic [15:0] index);
      line_t page [64];
      int    number;
      number = moves.size();
      for (int line = 0; line < 64; line++)
        page[line] = read_line({move.source, 6'(line)});
      for (int line = 0; line < 64; line++) begin
        write_line({move.destination, 6'(line)}, page[line]);
        copied.push_back(page[line]);
      end
      moves.push_back(move);
      indices.push_back(index);
      return number;
    endfunction

    // Results
    function line_t expected_line(int number, int line);
      return copied[number*64 + line];
    endfunction

    function logic [63:0] record(int number);
      return commit_record(moves[number], indices[number]);
    endfunction

    function bit shares_page(int first, int second);
      descriptor_t a;
      descriptor_t b;
      a = moves[first];
      b = moves[second];
      return a.source == b.source || a.source == b.destination ||
             a.destination == b.source || a.destination == b.destination;
    endfunction

    // A later move commits after every earlier move that shares a page with it
    function bit must_precede(int earlier, int later);
      return earlier < later && shares_page(earlier, later);
    endfunction

  endclass

endpackage
