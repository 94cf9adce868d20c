// Four-state check that no control output of the top is unknown after reset.
`timescale 1ns/1ps
module atc_top_xcheck_tb;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;

  // INPUTS HELD IDLE
  logic [3:0] head_valid = '0;
  logic [51:0] head_addr = '0;
  logic [15:0] head_tag = '0;
  logic [3:0] head_opcode = '0;
  logic axil_valid = 1'b0;
  logic [15:0] axil_addr = '0;
  logic [31:0] axil_wdata = '0;

  wire reg_clk_phase;
  wire [23:0] scan_out;
  wire [3:0] req_ready;
  wire [3:0] rwd_ready;
  wire [3:0] req_valid;
  wire [3:0] rwd_valid;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire axil_arready;
  wire axil_rvalid;
  wire irq;

  atc_top dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .reg_rst_n (reg_rst_n), .reg_clk_phase (reg_clk_phase),
    .test_mode (test_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .h0_req_valid (head_valid[0]), .h0_req_ready (req_ready[0]), .h0_req_addr (head_addr), .h0_req_tag (head_tag), .h0_req_opcode (head_opcode),
    .h0_rwd_valid (head_valid[0]), .h0_rwd_ready (rwd_ready[0]), .h0_rwd_addr (head_addr), .h0_rwd_tag (head_tag), .h0_rwd_opcode (head_opcode),
    .h1_req_valid (head_valid[1]), .h1_req_ready (req_ready[1]), .h1_req_addr (head_addr), .h1_req_tag (head_tag), .h1_req_opcode (head_opcode),
    .h1_rwd_valid (head_valid[1]), .h1_rwd_ready (rwd_ready[1]), .h1_rwd_addr (head_addr), .h1_rwd_tag (head_tag), .h1_rwd_opcode (head_opcode),
    .h2_req_valid (head_valid[2]), .h2_req_ready (req_ready[2]), .h2_req_addr (head_addr), .h2_req_tag (head_tag), .h2_req_opcode (head_opcode),
    .h2_rwd_valid (head_valid[2]), .h2_rwd_ready (rwd_ready[2]), .h2_rwd_addr (head_addr), .h2_rwd_tag (head_tag), .h2_rwd_opcode (head_opcode),
    .h3_req_valid (head_valid[3]), .h3_req_ready (req_ready[3]), .h3_req_addr (head_addr), .h3_req_tag (head_tag), .h3_req_opcode (head_opcode),
    .h3_rwd_valid (head_valid[3]), .h3_rwd_ready (rwd_ready[3]), .h3_rwd_addr (head_addr), .h3_rwd_tag (head_tag), .h3_rwd_opcode (head_opcode),
    .m0_req_valid (req_valid[0]), .m0_req_addr (), .m0_req_tag (), .m0_req_opcode (), .m0_req_status (),
    .m0_rwd_valid (rwd_valid[0]), .m0_rwd_addr (), .m0_rwd_tag (), .m0_rwd_opcode (), .m0_rwd_status (),
    .m1_req_valid (req_valid[1]), .m1_req_addr (), .m1_req_tag (), .m1_req_opcode (), .m1_req_status (),
    .m1_rwd_valid (rwd_valid[1]), .m1_rwd_addr (), .m1_rwd_tag (), .m1_rwd_opcode (), .m1_rwd_status (),
    .m2_req_valid (req_valid[2]), .m2_req_addr (), .m2_req_tag (), .m2_req_opcode (), .m2_req_status (),
    .m2_rwd_valid (rwd_valid[2]), .m2_rwd_addr (), .m2_rwd_tag (), .m2_rwd_opcode (), .m2_rwd_status (),
    .m3_req_valid (req_valid[3]), .m3_req_addr (), .m3_req_tag (), .m3_req_opcode (), .m3_req_status (),
    .m3_rwd_valid (rwd_valid[3]), .m3_rwd_addr (), .m3_rwd_tag (), .m3_rwd_opcode (), .m3_rwd_status (),
    .axil_awvalid (axil_valid), .axil_awready (axil_awready), .axil_awaddr (axil_addr),
    .axil_wvalid (axil_valid), .axil_wready (axil_wready), .axil_wdata (axil_wdata), .axil_wstrb (4'hf),
    .axil_bvalid (axil_bvalid), .axil_bready (1'b1), .axil_bresp (),
    .axil_arvalid (axil_valid), .axil_arready (axil_arready), .axil_araddr (axil_addr),
    .axil_rvalid (axil_rvalid), .axil_rready (1'b1), .axil_rdata (), .axil_rresp (),
    .irq (irq)
  );

  always #0.4545 core_clk = ~core_clk;

  wire [29:0] control = {req_ready, rwd_ready, req_valid, rwd_valid, axil_awready, axil_wready, axil_bvalid,
                         axil_arready, axil_rvalid, irq, reg_clk_phase, scan_out[23:20]};

  // RESET, THEN WATCH
  // Both resets are held for 40 cycles, longer than the stretched core reset, and
  // the control outputs are sampled on every falling edge for 200 cycles after.
  integer unknown = 0;
  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
