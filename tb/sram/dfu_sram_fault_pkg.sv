// Fault injection settings shared by the SRAM models.
package dfu_sram_fault_pkg;

  // FAULT KINDS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_FLIP_ON_WRITE = 1;
  localparam int FAULT_READ_STUCK_0 = 2;
  localparam int FAULT_READ_STUCK_1 = 3;

  // Instance path as printed by %m, for example "tb.u_dut.u_tagbank0.u_line.u_macro".
  // A flip fault applies once and then sets fault_kind back to FAULT_NONE.
  string fault_path;
  int    fault_kind;
  int    fault_bit;
  int    fault_addr;

  // INSTANCE PATHS
  // A final netlist is flat below the partition, so %m prints its macro as an escaped name such as
  // "\u_data_lo/u_macro ". The models compare paths in the dotted form of the RTL.
  function automatic string dotted_path(string path);
    string dotted;
    dotted = "";
    foreach (path[index]) begin
      if (path[index] == "/") dotted = {dotted, "."};
      else if (path[index] != "\\" && path[index] != " ") dotted = {dotted, path.substr(index, index)};
    end
    return dotted;
  endfunction

endpackage
