// Top level of Kimolos-ATC.
module atc_top (
  // CLOCK, RESET AND TEST
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           reg_rst_n,
  output logic           reg_clk_phase,
  input  logic           test_mode,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]    scan_in,  // bits 23:20 are read once the top's chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]    scan_out,

  // HEAD 0
  input  logic           h0_req_valid,
  output logic           h0_req_ready,
  input  logic [51:0]    h0_req_addr,
  input  logic [15:0]    h0_req_tag,
  input  logic [3:0]     h0_req_opcode,
  input  logic           h0_rwd_valid,
  output logic           h0_rwd_ready,
  input  logic [51:0]    h0_rwd_addr,
  input  logic [15:0]    h0_rwd_tag,
  input  logic [3:0]     h0_rwd_opcode,

  // HEAD 1
  input  logic           h1_req_valid,
  output logic           h1_req_ready,
  input  logic [51:0]    h1_req_addr,
  input  logic [15:0]    h1_req_tag,
  input  logic [3:0]     h1_req_opcode,
  input  logic           h1_rwd_valid,
  output logic           h1_rwd_ready,
  input  logic [51:0]    h1_rwd_addr,
  input  logic [15:0]    h1_rwd_tag,
  input  logic [3:0]     h1_rwd_opcode,

  // HEAD 2
  input  logic           h2_req_valid,
  output logic           h2_req_ready,
  input  logic [51:0]    h2_req_addr,
  input  logic [15:0]    h2_req_tag,
  input  logic [3:0]     h2_req_opcode,
  input  logic           h2_rwd_valid,
  output logic           h2_rwd_ready,
  input  logic [51:0]    h2_rwd_addr,
  input  logic [15:0]    h2_rwd_tag,
  input  logic [3:0]     h2_rwd_opcode,

  // HEAD 3
  input  logic           h3_req_valid,
  output logic           h3_req_ready,
  input  logic [51:0]    h3_req_addr,
  input  logic [15:0]    h3_req_tag,
  input  logic [3:0]     h3_req_opcode,
  input  logic           h3_rwd_valid,
  output logic           h3_rwd_ready,
  input  logic [51:0]    h3_rwd_addr,
  input  logic [15:0]    h3_rwd_tag,
  input  logic [3:0]     h3_rwd_opcode,

  // MEDIA 0
  output logic           m0_req_valid,
  output logic [45:0]    m0_req_addr,
  output logic [15:0]    m0_req_tag,
  output logic [3:0]     m0_req_opcode,
  output logic [1:0]     m0_req_status,
  output logic           m0_rwd_valid,
  output logic [45:0]    m0_rwd_addr,
  output logic [15:0]    m0_rwd_tag,
  output logic [3:0]     m0_rwd_opcode,
  output logic [1:0]     m0_rwd_status,

  // MEDIA 1
  output logic           m1_req_valid,
  output logic [45:0]    m1_req_addr,
  output logic [15:0]    m1_req_tag,
  output logic [3:0]     m1_req_opcode,
  output logic [1:0]     m1_req_status,
  output logic           m1_rwd_valid,
  output logic [45:0]    m1_rwd_addr,
  output logic [15:0]    m1_rwd_tag,
  output logic [3:0]     m1_rwd_opcode,
  output logic [1:0]     m1_rwd_status,

  // MEDIA 2
  output logic           m2_req_valid,
  output logic [45:0]    m2_req_addr,
  output logic [15:0]    m2_req_tag,
  output logic [3:0]     m2_req_opcode,
  output logic [1:0]     m2_req_status,
  output logic           m2_rwd_valid,
  output logic [45:0]    m2_rwd_addr,
  output logic [15:0]    m2_rwd_tag,
  output logic [3:0]     m2_rwd_opcode,
  output logic [1:0]     m2_rwd_status,

  // MEDIA 3
  output logic           m3_req_valid,
  output logic [45:0]    m3_req_addr,
  output logic [15:0]    m3_req_tag,
  output logic [3:0]     m3_req_opcode,
  output logic [1:0]     m3_req_status,
  output logic           m3_rwd_valid,
  output logic [45:0]    m3_rwd_addr,
  output logic [15:0]    m3_rwd_tag,
  output logic [3:0]     m3_rwd_opcode,
  output logic [1:0]     m3_rwd_status,

  // AXI4-LITE
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [15:0]    axil_awaddr,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  input  logic [31:0]    axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]     axil_wstrb,  // every write is a full word
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           axil_bvalid,
  input  logic           axil_bready,
  output logic [1:0]     axil_bresp,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  input  logic [15:0]    axil_araddr,
  output logic           axil_rvalid,
  input  logic           axil_rready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,
  output logic           irq
);

  // CLOCKS AND RESETS
  logic reg_clk;
  logic reg_reset;
  logic reg_ready_clear;
  logic core_pipe_rst_n;
  logic core_early_rst_n;

  atc_top_clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reg_clk          (reg_clk),
    .reg_clk_phase    (reg_clk_phase),
    .reg_reset        (reg_reset),
    .reg_ready_clear  (reg_ready_clear),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .core_early_rst_n (core_early_rst_n)
  );

  // HEAD PORTS
  logic [3:0]  head_req_valid;
  logic [3:0]  head_req_ready;
  logic [51:0] head_req_addr [4];
  logic [15:0] head_req_tag [4];
  logic [3:0]  head_req_opcode [4];
  logic [3:0]  head_rwd_valid;
  logic [3:0]  head_rwd_ready;
  logic [51:0] head_rwd_addr [4];
  logic [15:0] head_rwd_tag [4];
  logic [3:0]  head_rwd_opcode [4];

  assign head_req_valid[0] = h0_req_valid;
  assign head_req_addr[0] = h0_req_addr;
  assign head_req_tag[0] = h0_req_tag;
  assign head_req_opcode[0] = h0_req_opcode;
  assign h0_req_ready = head_req_ready[0];
  assign head_rwd_valid[0] = h0_rwd_valid;
  assign head_rwd_addr[0] = h0_rwd_addr;
  assign head_rwd_tag[0] = h0_rwd_tag;
  assign head_rwd_opcode[0] = h0_rwd_opcode;
  assign h0_rwd_ready = head_rwd_ready[0];

  assign head_req_valid[1] = h1_req_valid;
  assign head_req_addr[1] = h1_req_addr;
  assign head_req_tag[1] = h1_req_tag;
  assign head_req_opcode[1] = h1_req_opcode;
  assign h1_req_ready = head_req_ready[1];
  assign head_rwd_valid[1] = h1_rwd_valid;
  assign head_rwd_addr[1] = h1_rwd_addr;
  assign head_rwd_tag[1] = h1_rwd_tag;
  assign head_rwd_opcode[1] = h1_rwd_opcode;
  assign h1_rwd_ready = head_rwd_ready[1];

  assign head_req_valid[2] = h2_req_valid;
  assign head_req_addr[2] = h2_req_addr;
  assign head_req_tag[2] = h2_req_tag;
  assign head_req_opcode[2] = h2_req_opcode;
  assign h2_req_ready = head_req_ready[2];
  assign head_rwd_valid[2] = h2_rwd_valid;
  assign head_rwd_addr[2] = h2_rwd_addr;
  assign head_rwd_tag[2] = h2_rwd_tag;
  assign head_rwd_opcode[2] = h2_rwd_opcode;
  assign h2_rwd_ready = head_rwd_ready[2];

  assign head_req_valid[3] = h3_req_valid;
  assign head_req_addr[3] = h3_req_addr;
  assign head_req_tag[3] = h3_req_tag;
  assign head_req_opcode[3] = h3_req_opcode;
  assign h3_req_ready = head_req_ready[3];
  assign head_rwd_valid[3] = h3_rwd_valid;
  assign head_rwd_addr[3] = h3_rwd_addr;
  assign head_rwd_tag[3] = h3_rwd_tag;
  assign head_rwd_opcode[3] = h3_rwd_opcode;
  assign h3_rwd_ready = head_rwd_ready[3];
  // MEDIA PORTS
  logic [3:0]  media_req_valid;
  logic [45:0] media_req_addr [4];
  logic [15:0] media_req_tag [4];
  logic [3:0]  media_req_opcode [4];
  logic [1:0]  media_req_status [4];
  logic [3:0]  media_rwd_valid;
  logic [45:0] media_rwd_addr [4];
  logic [15:0] media_rwd_tag [4];
  logic [3:0]  media_rwd_opcode [4];
  logic [1:0]  media_rwd_status [4];

  assign m0_req_valid = media_req_valid[0];
  assign m0_req_addr = media_req_addr[0];
  assign m0_req_tag = media_req_tag[0];
  assign m0_req_opcode = media_req_opcode[0];
  assign m0_req_status = media_req_status[0];
  assign m0_rwd_valid = media_rwd_valid[0];
  assign m0_rwd_addr = media_rwd_addr[0];
  assign m0_rwd_tag = media_rwd_tag[0];
  assign m0_rwd_opcode = media_rwd_opcode[0];
  assign m0_rwd_status = media_rwd_status[0];

  assign m1_req_valid = media_req_valid[1];
  assign m1_req_addr = media_req_addr[1];
  assign m1_req_tag = media_req_tag[1];
  assign m1_req_opcode = media_req_opcode[1];
  assign m1_req_status = media_req_status[1];
  assign m1_rwd_valid = media_rwd_valid[1];
  assign m1_rwd_addr = media_rwd_addr[1];
  assign m1_rwd_tag = media_rwd_tag[1];
  assign m1_rwd_opcode = media_rwd_opcode[1];
  assign m1_rwd_status = media_rwd_status[1];

  assign m2_req_valid = media_req_valid[2];
  assign m2_req_addr = media_req_addr[2];
  assign m2_req_tag = media_req_tag[2];
  assign m2_req_opcode = media_req_opcode[2];
  assign m2_req_status = media_req_status[2];
  assign m2_rwd_valid = media_rwd_valid[2];
  assign m2_rwd_addr = media_rwd_addr[2];
  assign m2_rwd_tag = media_rwd_tag[2];
  assign m2_rwd_opcode = media_rwd_opcode[2];
  assign m2_rwd_status = media_rwd_status[2];

  assign m3_req_valid = media_req_valid[3];
  assign m3_req_addr = media_req_addr[3];
  assign m3_req_tag = media_req_tag[3];
  assign m3_req_opcode = media_req_opcode[3];
  assign m3_req_status = media_req_status[3];
  assign m3_rwd_valid = media_rwd_valid[3];
  assign m3_rwd_addr = media_rwd_addr[3];
  assign m3_rwd_tag = media_rwd_tag[3];
  assign m3_rwd_opcode = media_rwd_opcode[3];
  assign m3_rwd_status = media_rwd_status[3];
  // SLICE SIDE
  logic [3:0]   slice_req_valid;
  logic [3:0]   slice_req_ready;
  logic [51:0]  slice_req_addr [4];
  logic [15:0]  slice_req_tag [4];
  logic [3:0]   slice_req_opcode [4];
  logic [3:0]   slice_rwd_valid;
  logic [3:0]   slice_rwd_ready;
  logic [51:0]  slice_rwd_addr [4];
  logic [15:0]  slice_rwd_tag [4];
  logic [3:0]   slice_rwd_opcode [4];
  logic [3:0]   mc_req_valid;
  logic [45:0]  mc_req_addr [4];
  logic [15:0]  mc_req_tag [4];
  logic [3:0]   mc_req_opcode [4];
  logic [1:0]   mc_req_status [4];
  logic [3:0]   mc_rwd_valid;
  logic [45:0]  mc_rwd_addr [4];
  logic [15:0]  mc_rwd_tag [4];
  logic [3:0]   mc_rwd_opcode [4];
  logic [1:0]   mc_rwd_status [4];
  logic [3:0]   slice_up_valid;
  logic [30:0]  slice_up_key [4];
  logic [4:0]   slice_up_entry [4];
  logic [3:0]   slice_up_ack;
  logic [3:0]   slice_dn_valid;
  logic [3:0]   slice_dn_kind;
  logic [4:0]   slice_dn_entry [4];
  logic [127:0] slice_dn_data [4];
  logic [1:0]   slice_dn_status [4];
  logic [1:0]   slice_ecc_error [4];
  logic [3:0]   slice_wd_write;

  // TABLE SIDE
  logic [3:0]   table_up_valid;
  logic [30:0]  table_up_key [4];
  logic [4:0]   table_up_entry [4];
  logic [3:0]   table_up_ack;
  logic [3:0]   table_dn_valid;
  logic [3:0]   table_dn_kind;
  logic [4:0]   table_dn_entry [4];
  logic [127:0] table_dn_data [4];
  logic [1:0]   table_dn_status [4];
  logic [7:0]   regs_ecc_error;
  logic [3:0]   regs_wd_write;

  // EDGE AND WALK STATIONS
  for (genvar head = 0; head < 4; head++) begin : g_head
    atc_top_head_port u_req_input (
      .core_clk     (core_clk),
      .rst_n        (core_pipe_rst_n),
      .rst_early_n  (core_early_rst_n),
      .scan_en      (scan_en),
      .port_valid   (head_req_valid[head]),
      .port_ready   (head_req_ready[head]),
      .port_addr    (head_req_addr[head]),
      .port_tag     (head_req_tag[head]),
      .port_opcode  (head_req_opcode[head]),
      .slice_ready  (slice_req_ready[head]),
      .slice_valid  (slice_req_valid[head]),
      .slice_addr   (slice_req_addr[head]),
      .slice_tag    (slice_req_tag[head]),
      .slice_opcode (slice_req_opcode[head])
    );

    atc_top_head_port u_rwd_input (
      .core_clk     (core_clk),
      .rst_n        (core_pipe_rst_n),
      .rst_early_n  (core_early_rst_n),
      .scan_en      (scan_en),
      .port_valid   (head_rwd_valid[head]),
      .port_ready   (head_rwd_ready[head]),
      .port_addr    (head_rwd_addr[head]),
      .port_tag     (head_rwd_tag[head]),
      .port_opcode  (head_rwd_opcode[head]),
      .slice_ready  (slice_rwd_ready[head]),
      .slice_valid  (slice_rwd_valid[head]),
      .slice_addr   (slice_rwd_addr[head]),
      .slice_tag    (slice_rwd_tag[head]),
      .slice_opcode (slice_rwd_opcode[head])
    );

    atc_top_media_port u_req_output (
      .core_clk     (core_clk),
      .rst_n        (core_pipe_rst_n),
      .scan_en      (scan_en),
      .slice_valid  (mc_req_valid[head]),
      .slice_addr   (mc_req_addr[head]),
      .slice_tag    (mc_req_tag[head]),
      .slice_opcode (mc_req_opcode[head]),
      .slice_status (mc_req_status[head]),
      .port_valid   (media_req_valid[head]),
      .port_addr    (media_req_addr[head]),
      .port_tag     (media_req_tag[head]),
      .port_opcode  (media_req_opcode[head]),
      .port_status  (media_req_status[head])
    );

    atc_top_media_port u_rwd_output (
      .core_clk     (core_clk),
      .rst_n        (core_pipe_rst_n),
      .scan_en      (scan_en),
      .slice_valid  (mc_rwd_valid[head]),
      .slice_addr   (mc_rwd_addr[head]),
      .slice_tag    (mc_rwd_tag[head]),
      .slice_opcode (mc_rwd_opcode[head]),
      .slice_status (mc_rwd_status[head]),
      .port_valid   (media_rwd_valid[head]),
      .port_addr    (media_rwd_addr[head]),
      .port_tag     (media_rwd_tag[head]),
      .port_opcode  (media_rwd_opcode[head]),
      .port_status  (media_rwd_status[head])
    );

    atc_top_slice_station u_walk (
      .core_clk        (core_clk),
      .rst_n           (core_pipe_rst_n),
      .scan_en         (scan_en),
      .slice_up_valid  (slice_up_valid[head]),
      .slice_up_key    (slice_up_key[head]),
      .slice_up_entry  (slice_up_entry[head]),
      .slice_up_ack    (slice_up_ack[head]),
      .table_up_valid  (table_up_valid[head]),
      .table_up_key    (table_up_key[head]),
      .table_up_entry  (table_up_entry[head]),
      .table_up_ack    (table_up_ack[head]),
      .table_dn_valid  (table_dn_valid[head]),
      .table_dn_kind   (table_dn_kind[head]),
      .table_dn_entry  (table_dn_entry[head]),
      .table_dn_data   (table_dn_data[head]),
      .table_dn_status (table_dn_status[head]),
      .slice_dn_valid  (slice_dn_valid[head]),
      .slice_dn_kind   (slice_dn_kind[head]),
      .slice_dn_entry  (slice_dn_entry[head]),
      .slice_dn_data   (slice_dn_data[head]),
      .slice_dn_status (slice_dn_status[head]),
      .slice_ecc_error (slice_ecc_error[head]),
      .slice_wd_write  (slice_wd_write[head]),
      .regs_ecc_error  (regs_ecc_error[2 * head +: 2]),
      .regs_wd_write   (regs_wd_write[head])
    );
  end

  // SLICES
  atc_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (core_pipe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .hd_req_valid  (slice_req_valid[0]),
    .hd_req_ready  (slice_req_ready[0]),
    .hd_req_addr   (slice_req_addr[0]),
    .hd_req_tag    (slice_req_tag[0]),
    .hd_req_opcode (slice_req_opcode[0]),
    .hd_rwd_valid  (slice_rwd_valid[0]),
    .hd_rwd_ready  (slice_rwd_ready[0]),
    .hd_rwd_addr   (slice_rwd_addr[0]),
    .hd_rwd_tag    (slice_rwd_tag[0]),
    .hd_rwd_opcode (slice_rwd_opcode[0]),
    .mc_req_valid  (mc_req_valid[0]),
    .mc_req_addr   (mc_req_addr[0]),
    .mc_req_tag    (mc_req_tag[0]),
    .mc_req_opcode (mc_req_opcode[0]),
    .mc_req_status (mc_req_status[0]),
    .mc_rwd_valid  (mc_rwd_valid[0]),
    .mc_rwd_addr   (mc_rwd_addr[0]),
    .mc_rwd_tag    (mc_rwd_tag[0]),
    .mc_rwd_opcode (mc_rwd_opcode[0]),
    .mc_rwd_status (mc_rwd_status[0]),
    .up_valid      (slice_up_valid[0]),
    .up_key        (slice_up_key[0]),
    .up_entry      (slice_up_entry[0]),
    .up_ack        (slice_up_ack[0]),
    .dn_valid      (slice_dn_valid[0]),
    .dn_kind       (slice_dn_kind[0]),
    .dn_entry      (slice_dn_entry[0]),
    .dn_data       (slice_dn_data[0]),
    .dn_status     (slice_dn_status[0]),
    .st_ecc_error  (slice_ecc_error[0]),
    .st_wd_write   (slice_wd_write[0])
  );

  atc_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (core_pipe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .hd_req_valid  (slice_req_valid[1]),
    .hd_req_ready  (slice_req_ready[1]),
    .hd_req_addr   (slice_req_addr[1]),
    .hd_req_tag    (slice_req_tag[1]),
    .hd_req_opcode (slice_req_opcode[1]),
    .hd_rwd_valid  (slice_rwd_valid[1]),
    .hd_rwd_ready  (slice_rwd_ready[1]),
    .hd_rwd_addr   (slice_rwd_addr[1]),
    .hd_rwd_tag    (slice_rwd_tag[1]),
    .hd_rwd_opcode (slice_rwd_opcode[1]),
    .mc_req_valid  (mc_req_valid[1]),
    .mc_req_addr   (mc_req_addr[1]),
    .mc_req_tag    (mc_req_tag[1]),
    .mc_req_opcode (mc_req_opcode[1]),
    .mc_req_status (mc_req_status[1]),
    .mc_rwd_valid  (mc_rwd_valid[1]),
    .mc_rwd_addr   (mc_rwd_addr[1]),
    .mc_rwd_tag    (mc_rwd_tag[1]),
    .mc_rwd_opcode (mc_rwd_opcode[1]),
    .mc_rwd_status (mc_rwd_status[1]),
    .up_valid      (slice_up_valid[1]),
    .up_key        (slice_up_key[1]),
    .up_entry      (slice_up_entry[1]),
    .up_ack        (slice_up_ack[1]),
    .dn_valid      (slice_dn_valid[1]),
    .dn_kind       (slice_dn_kind[1]),
    .dn_entry      (slice_dn_entry[1]),
    .dn_data       (slice_dn_data[1]),
    .dn_status     (slice_dn_status[1]),
    .st_ecc_error  (slice_ecc_error[1]),
    .st_wd_write   (slice_wd_write[1])
  );

  atc_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (core_pipe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .hd_req_valid  (slice_req_valid[2]),
    .hd_req_ready  (slice_req_ready[2]),
    .hd_req_addr   (slice_req_addr[2]),
    .hd_req_tag    (slice_req_tag[2]),
    .hd_req_opcode (slice_req_opcode[2]),
    .hd_rwd_valid  (slice_rwd_valid[2]),
    .hd_rwd_ready  (slice_rwd_ready[2]),
    .hd_rwd_addr   (slice_rwd_addr[2]),
    .hd_rwd_tag    (slice_rwd_tag[2]),
    .hd_rwd_opcode (slice_rwd_opcode[2]),
    .mc_req_valid  (mc_req_valid[2]),
    .mc_req_addr   (mc_req_addr[2]),
    .mc_req_tag    (mc_req_tag[2]),
    .mc_req_opcode (mc_req_opcode[2]),
    .mc_req_status (mc_req_status[2]),
    .mc_rwd_valid  (mc_rwd_valid[2]),
    .mc_rwd_addr   (mc_rwd_addr[2]),
    .mc_rwd_tag    (mc_rwd_tag[2]),
    .mc_rwd_opcode (mc_rwd_opcode[2]),
    .mc_rwd_status (mc_rwd_status[2]),
    .up_valid      (slice_up_valid[2]),
    .up_key        (slice_up_key[2]),
    .up_entry      (slice_up_entry[2]),
    .up_ack        (slice_up_ack[2]),
    .dn_valid      (slice_dn_valid[2]),
    .dn_kind       (slice_dn_kind[2]),
    .dn_entry      (slice_dn_entry[2]),
    .dn_data       (slice_dn_data[2]),
    .dn_status     (slice_dn_status[2]),
    .st_ecc_error  (slice_ecc_error[2]),
    .st_wd_write   (slice_wd_write[2])
  );

  atc_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (core_pipe_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .hd_req_valid  (slice_req_valid[3]),
    .hd_req_ready  (slice_req_ready[3]),
    .hd_req_addr   (slice_req_addr[3]),
    .hd_req_tag    (slice_req_tag[3]),
    .hd_req_opcode (slice_req_opcode[3]),
    .hd_rwd_valid  (slice_rwd_valid[3]),
    .hd_rwd_ready  (slice_rwd_ready[3]),
    .hd_rwd_addr   (slice_rwd_addr[3]),
    .hd_rwd_tag    (slice_rwd_tag[3]),
    .hd_rwd_opcode (slice_rwd_opcode[3]),
    .mc_req_valid  (mc_req_valid[3]),
    .mc_req_addr   (mc_req_addr[3]),
    .mc_req_tag    (mc_req_tag[3]),
    .mc_req_opcode (mc_req_opcode[3]),
    .mc_req_status (mc_req_status[3]),
    .mc_rwd_valid  (mc_rwd_valid[3]),
    .mc_rwd_addr   (mc_rwd_addr[3]),
    .mc_rwd_tag    (mc_rwd_tag[3]),
    .mc_rwd_opcode (mc_rwd_opcode[3]),
    .mc_rwd_status (mc_rwd_status[3]),
    .up_valid      (slice_up_valid[3]),
    .up_key        (slice_up_key[3]),
    .up_entry      (slice_up_entry[3]),
    .up_ack        (slice_up_ack[3]),
    .dn_valid      (slice_dn_valid[3]),
    .dn_kind       (slice_dn_kind[3]),
    .dn_entry      (slice_dn_entry[3]),
    .dn_data       (slice_dn_data[3]),
    .dn_status     (slice_dn_status[3]),
    .st_ecc_error  (slice_ecc_error[3]),
    .st_wd_write   (slice_wd_write[3])
  );
  // TABLE
  logic         fw_valid;
  logic         fw_ready;
  logic [2:0]   fw_op;
  logic [1:0]   fw_host;
  logic [8:0]   fw_index;
  logic [127:0] fw_data;
  logic         fw_done;
  logic         fw_error;
  logic [127:0] fw_rdata;
  logic [3:0]   fw_hold;
  logic         fw_release_busy;
  logic         fw_release_done;

  atc_table u_table (
    .core_clk        (core_clk),
    .rst_n           (core_pipe_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .s0_up_valid   (table_up_valid[0]),
    .s0_up_key     (table_up_key[0]),
    .s0_up_entry   (table_up_entry[0]),
    .s0_up_ack     (table_up_ack[0]),
    .s0_dn_valid   (table_dn_valid[0]),
    .s0_dn_kind    (table_dn_kind[0]),
    .s0_dn_entry   (table_dn_entry[0]),
    .s0_dn_data    (table_dn_data[0]),
    .s0_dn_status  (table_dn_status[0]),
    .s1_up_valid   (table_up_valid[1]),
    .s1_up_key     (table_up_key[1]),
    .s1_up_entry   (table_up_entry[1]),
    .s1_up_ack     (table_up_ack[1]),
    .s1_dn_valid   (table_dn_valid[1]),
    .s1_dn_kind    (table_dn_kind[1]),
    .s1_dn_entry   (table_dn_entry[1]),
    .s1_dn_data    (table_dn_data[1]),
    .s1_dn_status  (table_dn_status[1]),
    .s2_up_valid   (table_up_valid[2]),
    .s2_up_key     (table_up_key[2]),
    .s2_up_entry   (table_up_entry[2]),
    .s2_up_ack     (table_up_ack[2]),
    .s2_dn_valid   (table_dn_valid[2]),
    .s2_dn_kind    (table_dn_kind[2]),
    .s2_dn_entry   (table_dn_entry[2]),
    .s2_dn_data    (table_dn_data[2]),
    .s2_dn_status  (table_dn_status[2]),
    .s3_up_valid   (table_up_valid[3]),
    .s3_up_key     (table_up_key[3]),
    .s3_up_entry   (table_up_entry[3]),
    .s3_up_ack     (table_up_ack[3]),
    .s3_dn_valid   (table_dn_valid[3]),
    .s3_dn_kind    (table_dn_kind[3]),
    .s3_dn_entry   (table_dn_entry[3]),
    .s3_dn_data    (table_dn_data[3]),
    .s3_dn_status  (table_dn_status[3]),
    .fw_valid        (fw_valid),
    .fw_ready        (fw_ready),
    .fw_op           (fw_op),
    .fw_host         (fw_host),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_done         (fw_done),
    .fw_error        (fw_error),
    .fw_rdata        (fw_rdata),
    .fw_hold         (fw_hold),
    .fw_release_busy (fw_release_busy),
    .fw_release_done (fw_release_done)
  );

  // REGISTER BLOCK
  atc_regs u_regs (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .reg_clk_phase   (reg_clk_phase),
    .reg_reset       (reg_reset),
    .reg_ready_clear (reg_ready_clear),
    .rst_n           (core_pipe_rst_n),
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
    .fw_valid        (fw_valid),
    .fw_ready        (fw_ready),
    .fw_op           (fw_op),
    .fw_host         (fw_host),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_done         (fw_done),
    .fw_error        (fw_error),
    .fw_rdata        (fw_rdata),
    .fw_hold         (fw_hold),
    .fw_release_busy (fw_release_busy),
    .fw_release_done (fw_release_done),
    .st_ecc_error    (regs_ecc_error),
    .st_wd_write     (regs_wd_write)
  );

  // TOP SCAN CHAINS
  // Chains 23:20 are stitched through the top's own flops after synthesis.
  assign scan_out[23:20] = 4'b0000;

endmodule
