// Saturating 16-bit event counter.
module atc_regs_counter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, increment};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
