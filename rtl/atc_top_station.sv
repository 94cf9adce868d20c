// One pipeline station of the top: a valid bit and a payload gated by it.
module atc_top_station #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  atc_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (in_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // payload holds while in_valid is low
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
