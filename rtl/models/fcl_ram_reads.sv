// Read counts of the RAM models, kept by every instance and judged by the testbench.
package fcl_ram_reads;

  localparam int MACROS = 16;
  localparam int WORDS = 64;

  int    macros = 0;
  string macro_path [MACROS];     // for messages only
  int    macro_words [MACROS];
  int    word_reads [MACROS][WORDS];

  // A model takes its slot at time 0. A flat netlist escapes the instance
  // names, so the testbench walks the slots rather than looking up a path.
  function automatic int add_macro(string name, int words);
    if (macros < MACROS) begin
      macro_path[macros] = name;
      macro_words[macros] = words;
    end
    macros = macros + 1;
    return macros - 1;
  endfunction

  function automatic void add_read(int macro, logic [5:0] address);
    if (macro >= 0 && macro < MACROS && !$isunknown(address))
      word_reads[macro][address] = word_reads[macro][address] + 1;
  endfunction

  function automatic void clear_reads();
    for (int macro = 0; macro < MACROS; macro++)
      for (int word = 0; word < WORDS; word++)
        word_reads[macro][word] = 0;
  endfunction

endpackage
