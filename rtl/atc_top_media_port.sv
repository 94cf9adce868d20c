// Two stations and the output register between a slice channel and its media port.
module atc_top_media_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slice side
  input  logic        slice_valid,
  input  logic [45:0] slice_addr,
  input  logic [15:0] slice_tag,
  input  logic [3:0]  slice_opcode,
  input  logic [1:0]  slice_status,

  // media side
  output logic        port_valid,
  output logic [45:0] port_addr,
  output logic [15:0] port_tag,
  output logic [3:0]  port_opcode,
  output logic [1:0]  port_status
);

  logic [2:0]  stage_valid;
  logic [67:0] stage_data [3];

  atc_top_station #(
    .WIDTH (68)
  ) u_station0 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_valid),
    .in_data   ({slice_addr, slice_tag, slice_opcode, slice_status}),
    .out_valid (stage_valid[0]),
    .out_data  (stage_data[0])
  );

  atc_top_station #(
    .WIDTH (68)
  ) u_station1 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[0]),
    .in_data   (stage_data[0]),
    .out_valid (stage_valid[1]),
    .out_data  (stage_data[1])
  );

  atc_top_station #(
    .WIDTH (68)
  ) u_output (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[1]),
    .in_data   (stage_data[1]),
    .out_valid (stage_valid[2]),
    .out_data  (stage_data[2])
  );

  assign port_valid = stage_valid[2];
  assign {port_addr, port_tag, port_opcode, port_status} = stage_data[2];

endmodule
