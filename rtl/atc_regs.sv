// Register block: AXI4-Lite slave on the register clock and its core-domain side.
module atc_regs (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         reg_clk_phase,
  input  logic         reg_reset,
  input  logic         reg_ready_clear,
  input  logic         rst_n,          // core reset, last stage
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq,

  // table command port
  output logic         fw_valid,
  input  logic         fw_ready,
  output logic [2:0]   fw_op,
  output logic [1:0]   fw_host,
  output logic [8:0]   fw_index,
  output logic [127:0] fw_data,
  input  logic         fw_done,
  input  logic         fw_error,
  input  logic [127:0] fw_rdata,
  input  logic [3:0]   fw_hold,
  input  logic         fw_release_busy,
  input  logic         fw_release_done,

  // slice status events
  input  logic [7:0]   st_ecc_error,
  input  logic [3:0]   st_wd_write
);

  logic         cmd_pulse;
  logic [2:0]   cmd_op;
  logic [1:0]   cmd_host;
  logic [8:0]   cmd_index;
  logic         irq_clear_pulse;
  logic [127:0] stage;
  logic         cmd_busy;
  logic         release_busy;
  logic         release_done;
  logic         cmd_error;
  logic [127:0] read_data;
  logic [63:0]  ecc_count;
  logic [63:0]  wdis_count;

  atc_regs_axi u_axi (
    .reg_clk         (reg_clk),
    .reg_reset       (reg_reset),
    .ready_clear     (reg_ready_clear),
    .scan_en         (scan_en),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .irq             (irq),
    .core_in_reset   (!rst_n),
    .cmd_busy        (cmd_busy),
    .release_busy    (release_busy),
    .release_done    (release_done),
    .cmd_error       (cmd_error),
    .hold            (fw_hold),
    .read_data       (read_data),
    .ecc_count       (ecc_count),
    .wdis_count      (wdis_count),
    .cmd_pulse       (cmd_pulse),
    .cmd_op          (cmd_op),
    .cmd_host        (cmd_host),
    .cmd_index       (cmd_index),
    .irq_clear_pulse (irq_clear_pulse),
    .stage           (stage)
  );

  atc_regs_core u_core (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_clk_phase   (reg_clk_phase),
    .cmd_pulse       (cmd_pulse),
    .cmd_op          (cmd_op),
    .cmd_host        (cmd_host),
    .cmd_index       (cmd_index),
    .irq_clear_pulse (irq_clear_pulse),
    .stage           (stage),
    .cmd_busy        (cmd_busy),
    .release_busy    (release_busy),
    .release_done    (release_done),
    .cmd_error       (cmd_error),
    .read_data       (read_data),
    .ecc_count       (ecc_count),
    .wdis_count      (wdis_count),
    .fw_valid        (fw_valid),
    .fw_ready        (fw_ready),
    .fw_op           (fw_op),
    .fw_host         (fw_host),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_done         (fw_done),
    .fw_error        (fw_error),
    .fw_rdata        (fw_rdata),
    .fw_release_busy (fw_release_busy),
    .fw_release_done (fw_release_done),
    .st_ecc_error    (st_ecc_error),
    .st_wd_write     (st_wd_write)
  );

endmodule
