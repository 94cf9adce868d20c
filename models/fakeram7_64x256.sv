// Behavioural model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  // a write stores the whole word; the read port returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= atc_fault_pkg::apply($sformatf("%m"), addr_in, wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      // read data is only defined in the cycle after an enabled access
      rd_out <= 'x;
    end
  end

endmodule
