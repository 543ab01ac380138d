// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W macro
// ============================================================================

// Read data is registered on rclk and holds while ren_in is low. A read and a
// write of one address on the same edge return the old word, as the macro does.
// A stuck bit can be planted for BIST tests:
//   +sram_fault_inst=<instance path suffix> +sram_fault_addr=N +sram_fault_bit=N
//   +sram_fault_value=0|1
// The suffix is compared by words, so the RTL path also selects the macro in a
// flat netlist, whose instance name may join the levels with dots, slashes or
// underscores and may carry a prefix of the netlist writer.

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  typedef string word_list_t[$];

  logic [63:0] memory [0:127];

  // fault injection
  logic        fault_enable;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  string       fault_wanted;
  string       own_name;

  function automatic bit is_word_character(input byte character);
    return (character >= "a" && character <= "z") ||
           (character >= "A" && character <= "Z") ||
           (character >= "0" && character <= "9");
  endfunction

  // Every run of letters and digits is a word. Hierarchy separators,
  // underscores and escapes only divide words.
  function automatic word_list_t split_words(input string name);
    word_list_t words;
    string      word;
    word = "";
    for (int index = 0; index < name.len(); index++) begin
      if (is_word_character(name[index])) begin
        word = {word, name.substr(index, index)};
      end else if (word.len() > 0) begin
        words.push_back(word);
        word = "";
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic word_list_t split_levels(input string name);
    word_list_t levels;
    string      level;
    level = "";
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "." || name[index] == "/") begin
        levels.push_back(level);
        level = "";
      end else begin
        level = {level, name.substr(index, index)};
      end
    end
    levels.push_back(level);
    return levels;
  endfunction

  // The wanted levels are found from the right, each as consecutive words of
  // the own path, and the last one ends it. Words left over between levels
  // are a writer's prefix or a level that the suffix does not name.
  function automatic bit path_matches(input string own, input string wanted);
    word_list_t own_words;
    word_list_t levels;
    word_list_t level_words;
    int         limit;
    int         found;
    bit         same;
    own_words = split_words(own);
    levels    = split_levels(wanted);
    limit     = own_words.size();
    for (int level = levels.size() - 1; level >= 0; level--) begin
      level_words = split_words(levels[level]);
      if (level_words.size() == 0) begin
        return 1'b0;
      end
      found = -1;
      for (int start = limit - level_words.size(); start >= 0 && found < 0; start--) begin
        same = 1'b1;
        for (int word = 0; word < level_words.size(); word++) begin
          if (own_words[start + word] != level_words[word]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          found = start;
        end else if (level == levels.size() - 1) begin
          break;
        end
      end
      if (found < 0) begin
        return 1'b0;
      end
      limit = found;
    end
    return 1'b1;
  endfunction

  // The strings live at module scope, because Verilator names an unnamed
  // block's scope into %m and the instance path would never match.
  initial begin
    fault_enable  = 1'b0;
    fault_address = 0;
    fault_bit     = 0;
    fault_value   = 0;
    own_name      = $sformatf("%m");
    if ($value$plusargs("sram_fault_inst=%s", fault_wanted) && path_matches(own_name, fault_wanted)) begin
      fault_enable = 1'b1;
      void'($value$plusargs("sram_fault_addr=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      $display("sram fault: %s word %0d bit %0d stuck at %0d", own_name, fault_address, fault_bit, fault_value);
      if (fault_address < 0 || fault_address > 127 || fault_bit < 0 || fault_bit > 63 ||
          fault_value < 0 || fault_value > 1) begin
        $error("sram fault out of range: word %0d bit %0d value %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_enable && raddr_in == fault_address[6:0]) begin
        rdata_out[fault_bit] <= fault_value[0];
      end
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
