// State shared by the netlist testbench, the partition rail model and the SRAM models
package netlist_pkg;

  // VDD_PRC, on while pwr_good is 1
  logic rail_on = 1'b0;

  // Set once every reset has acted
  bit checking = 0;

  // Power sequence
  int unsigned sequence_errors = 0;
  int unsigned rail_off_periods = 0;
  string       part_path [$];
  int          part_resets [$];
  int          part_reloads [$];
  int          part_off_reloads [$];
  bit          part_off_since_reset [$];
  logic [1:0]  part_bank_loaded [$];
  bit          part_armed [$];

  function automatic void sequence_error(string text);
    sequence_errors++;
    if (sequence_errors <= 20)
      $display("[%0t] sequence error: %s", $time, text);
  endfunction

  function automatic int add_partition(string path);
    part_path.push_back(path);
    part_resets.push_back(0);
    part_reloads.push_back(0);
    part_off_reloads.push_back(0);
    part_off_since_reset.push_back(0);
    part_bank_loaded.push_back(2'b00);
    part_armed.push_back(0);
    return part_path.size() - 1;
  endfunction

  // SRAM models
  string      sram_path [$];
  logic [255:0] sram_read_zeros [$];
  logic [255:0] sram_read_ones [$];
  int         fault_claims = 0;

  function automatic int add_sram(string path);
    sram_path.push_back(path);
    sram_read_zeros.push_back('0);
    sram_read_ones.push_back('0);
    return sram_path.size() - 1;
  endfunction

  // A pattern is a list of words separated by '*' that must all appear in the path, in order
  function automatic bit path_matches(string path, string pattern);
    int from;
    int start;
    from = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        string word;
        bit found;
        word = pattern.substr(start, i - 1);
        found = word.len() == 0;
        for (int k = from; k + word.len() <= path.len() && !found; k++)
          if (path.substr(k, k + word.len() - 1) == word) begin
            found = 1;
            from = k + word.len();
          end
        if (!found)
          return 0;
        start = i + 1;
      end
    end
    return 1;
  endfunction

endpackage
