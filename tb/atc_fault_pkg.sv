// Bit-error controls that the SRAM models read.
package atc_fault_pkg;

  // one-shot flip of the next write that matches
  bit           flip_armed;
  string        flip_instance;
  int unsigned  flip_address;
  logic [255:0] flip_mask;

  // stuck cells, applied to every write that matches
  bit           stuck_enable;
  string        stuck_instance;
  int unsigned  stuck_address;
  logic [255:0] stuck_mask;
  logic [255:0] stuck_value;

  int unsigned  flips_done;

  function automatic bit path_has(string path, string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] apply(string path, int unsigned address, logic [255:0] data);
    logic [255:0] result;
    result = data;
    if (flip_armed && address == flip_address && path_has(path, flip_instance)) begin
      result = result ^ flip_mask;
      flip_armed = 1'b0;
      flips_done++;
    end
    if (stuck_enable && address == stuck_address && path_has(path, stuck_instance)) begin
      result = (result & ~stuck_mask) | (stuck_value & stuck_mask);
    end
    return result;
  endfunction

endpackage
