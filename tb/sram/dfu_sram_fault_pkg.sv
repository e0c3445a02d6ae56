// Fault injection settings shared by the SRAM models.
package dfu_sram_fault_pkg;

  // FAULT KINDS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLIP_ON_WRITE = 1;
  localparam int FAULT_READ_STUCK_0 = 2;
  localparam int FAULT_READ_STUCK_1 = 3;

  // The faulty macro's path in any of the forms below, for example the RTL's
  // "tb.u_dut.u_tagbank0.u_line.u_macro". A flip fault applies once and then sets fault_kind back
  // to FAULT_NONE.
  string fault_path;
  int    fault_kind;
  int    fault_bit;
  int    fault_addr;

  // MACRO KEYS
  // A macro is found by its block and the role of its wrapper, for example "part0.data_lo" or
  // "tagbank1.dir", because netlists rename the levels in between. %m prints the RTL's macro as
  // "u_part0.u_data_lo.u_macro", a final partition netlist's as "u_part0.u_data_lo/u_macro" and
  // the flattened netlist of sign-off's gate-level runs as "u_part0.u_u_data_lo.u_macro".
  function automatic string bare_name(string name);
    string bare;
    bare = name;
    while (bare.len() > 2 && bare.substr(0, 1) == "u_") bare = bare.substr(2, bare.len() - 1);
    return bare;
  endfunction

  function automatic bit block_name(string name);
    return (name.len() == 5 && name.substr(0, 3) == "part") || (name.len() == 8 && name.substr(0, 6) == "tagbank");
  endfunction

  // The wrapper is the level above the last one, which is the macro itself.
  function automatic string macro_key(string path);
    string level;
    string wrapper;
    string block;
    level = "";
    wrapper = "";
    block = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "." || path[index] == "/") begin
        if (block == "" && block_name(bare_name(level))) block = bare_name(level);
        wrapper = level;
        level = "";
      end else if (path[index] != "\\" && path[index] != " ") begin
        level = {level, path.substr(index, index)};
      end
    end
    if (block == "" || wrapper == "") return path;
    return {block, ".", bare_name(wrapper)};
  endfunction

  // The key of fault_path is worked out again only when the bench changes the path.
  string keyed_path = "";
  string fault_key = "";

  function automatic bit fault_at(string key, int kind);
    if (fault_kind != kind) return 1'b0;
    if (fault_path != keyed_path) begin
      keyed_path = fault_path;
      fault_key = macro_key(fault_path);
    end
    return fault_key == key;
  endfunction

endpackage
