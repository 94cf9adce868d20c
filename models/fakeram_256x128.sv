// Behavioural model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // a write stores the whole word; the read port returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= 128'(atc_fault_pkg::apply($sformatf("%m"), addr_in, {128'b0, wd_in}));
      end
      rd_out <= mem[addr_in];
    end else begin
      // read data is only defined in the cycle after an enabled access
      rd_out <= 'x;
    end
  end

endmodule
