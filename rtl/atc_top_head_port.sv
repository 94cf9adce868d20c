// Input register and ready register of one head channel.
module atc_top_head_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        rst_early_n,  // reset pipe stage before the last
  input  logic        scan_en,

  // head side
  input  logic        port_valid,
  output logic        port_ready,
  input  logic [51:0] port_addr,
  input  logic [15:0] port_tag,
  input  logic [3:0]  port_opcode,

  // slice side
  input  logic        slice_ready,
  output logic        slice_valid,
  output logic [51:0] slice_addr,
  output logic [15:0] slice_tag,
  output logic [3:0]  slice_opcode
);

  logic ready;

  // The ready register takes its reset one stage early, so it is low in
  // exactly the cycles in which the last reset stage holds the slice and the
  // input register in reset, and no header is taken that reset would drop.
  always_ff @(posedge core_clk) begin
    if (!rst_early_n) begin
      ready <= 1'b0;
    end else begin
      ready <= slice_ready;
    end
  end

  assign port_ready = ready;

  atc_top_station #(
    .WIDTH (72)
  ) u_input (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_valid & ready),
    .in_data   ({port_addr, port_tag, port_opcode}),
    .out_valid (slice_valid),
    .out_data  ({slice_addr, slice_tag, slice_opcode})
  );

endmodule
