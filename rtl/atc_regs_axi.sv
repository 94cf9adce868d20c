// AXI4-Lite slave, staging and control registers on the register clock.
module atc_regs_axi (
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         ready_clear,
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

  // core domain state, read directly because the clocks are synchronous
  input  logic         core_in_reset,
  input  logic         cmd_busy,
  input  logic         release_busy,
  input  logic         release_done,
  input  logic         cmd_error,
  input  logic [3:0]   hold,
  input  logic [127:0] read_data,
  input  logic [63:0]  ecc_count,
  input  logic [63:0]  wdis_count,

  // requests to the core domain, one register clock cycle long
  output logic         cmd_pulse,
  output logic [2:0]   cmd_op,
  output logic [1:0]   cmd_host,
  output logic [8:0]   cmd_index,
  output logic         irq_clear_pulse,
  output logic [127:0] stage
);

  localparam logic [31:0] ID_VALUE = 32'h41544331;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [2:0]  OP_RELEASE = 3'd4;

  // ADDRESS DECODE
  function automatic logic is_listed(input logic [15:0] address);
    case (address)
      16'h000, 16'h004, 16'h008, 16'h00C,
      16'h010, 16'h014, 16'h018, 16'h01C, 16'h020,
      16'h030, 16'h034, 16'h038, 16'h03C,
      16'h040, 16'h044, 16'h048, 16'h04C,
      16'h050, 16'h054, 16'h058, 16'h05C: is_listed = 1'b1;
      default: is_listed = 1'b0;
    endcase
  endfunction

  function automatic logic is_core(input logic [15:0] address);
    case (address)
      16'h00C, 16'h020,
      16'h030, 16'h034, 16'h038, 16'h03C,
      16'h040, 16'h044, 16'h048, 16'h04C,
      16'h050, 16'h054, 16'h058, 16'h05C: is_core = 1'b1;
      default: is_core = 1'b0;
    endcase
  endfunction

  // WRITE CHANNELS
  logic        aw_full;
  logic [15:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        aw_take;
  logic        w_take;
  logic        write_do;
  logic        aw_full_next;
  logic        w_full_next;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_do = aw_full & w_full & !axil_bvalid;
  assign aw_full_next = aw_take | (aw_full & !write_do);
  assign w_full_next = w_take | (w_full & !write_do);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      aw_full <= 1'b0;
      aw_addr <= 16'd0;
      w_full <= 1'b0;
      w_data <= 32'd0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      if (aw_take) begin
        aw_addr <= axil_awaddr;
      end
      if (w_take) begin
        w_data <= axil_wdata;
      end
    end
  end

  // WRITE DECISION
  logic write_command;
  logic write_refused;
  logic write_ok;

  assign write_command = aw_addr == 16'h020;
  assign write_refused = !is_listed(aw_addr)
                       | (is_core(aw_addr) & core_in_reset)
                       | (write_command & (cmd_busy | cmd_pulse))
                       | (write_command & w_data[2:0] == OP_RELEASE & release_busy);
  assign write_ok = write_do & !write_refused;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (write_do) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // CORE REQUESTS
  // The command fields are taken from w_data, which cannot change before the
  // register clock edge that ends cmd_pulse.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      cmd_pulse <= 1'b0;
      irq_clear_pulse <= 1'b0;
    end else begin
      cmd_pulse <= write_ok & write_command;
      irq_clear_pulse <= write_ok & aw_addr == 16'h00C & w_data[0];
    end
  end

  assign cmd_op = w_data[2:0];
  assign cmd_host = w_data[5:4];
  assign cmd_index = w_data[24:16];

  // CONTROL
  logic irq_enable;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq_enable <= 1'b0;
    end else if (write_ok & aw_addr == 16'h004) begin
      irq_enable <= w_data[0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & release_done;
    end
  end

  // STAGING
  for (genvar word = 0; word < 4; word++) begin : g_stage
    logic stage_write;
    logic stage_clk;

    assign stage_write = write_ok & aw_addr == 16'h010 + 16'(4 * word);

    atc_clock_gate u_gate (
      .clk       (reg_clk),
      .enable    (stage_write | reg_reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [31:0] stage_word;

    always_ff @(posedge stage_clk) begin
      if (reg_reset) begin
        stage_word <= 32'd0;
      end else begin
        stage_word <= w_data;
      end
    end

    assign stage[32 * word +: 32] = stage_word;
  end

  // READ CHANNELS
  logic        ar_full;
  logic [15:0] ar_addr;
  logic        ar_take;
  logic        read_do;
  logic        ar_full_next;

  assign ar_take = axil_arvalid & axil_arready;
  assign read_do = ar_full & !axil_rvalid;
  assign ar_full_next = ar_take | (ar_full & !read_do);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      ar_full <= 1'b0;
      ar_addr <= 16'd0;
    end else begin
      ar_full <= ar_full_next;
      if (ar_take) begin
        ar_addr <= axil_araddr;
      end
    end
  end

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_refused;

  assign status_value = {23'd0,
                         core_in_reset,
                         core_in_reset ? 8'd0 : {hold, cmd_error, release_done, release_busy, cmd_busy | cmd_pulse}};

  always_comb begin
    case (ar_addr)
      16'h000: read_value = ID_VALUE;
      16'h004: read_value = {31'd0, irq_enable};
      16'h008: read_value = status_value;
      16'h00C: read_value = {31'd0, release_done};
      16'h010: read_value = stage[31:0];
      16'h014: read_value = stage[63:32];
      16'h018: read_value = stage[95:64];
      16'h01C: read_value = stage[127:96];
      16'h030: read_value = read_data[31:0];
      16'h034: read_value = read_data[63:32];
      16'h038: read_value = read_data[95:64];
      16'h03C: read_value = read_data[127:96];
      16'h040: read_value = {16'd0, ecc_count[15:0]};
      16'h044: read_value = {16'd0, ecc_count[31:16]};
      16'h048: read_value = {16'd0, ecc_count[47:32]};
      16'h04C: read_value = {16'd0, ecc_count[63:48]};
      16'h050: read_value = {16'd0, wdis_count[15:0]};
      16'h054: read_value = {16'd0, wdis_count[31:16]};
      16'h058: read_value = {16'd0, wdis_count[47:32]};
      16'h05C: read_value = {16'd0, wdis_count[63:48]};
      default: read_value = 32'd0;
    endcase
  end

  assign read_refused = !is_listed(ar_addr) | (is_core(ar_addr) & core_in_reset);

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else if (read_do) begin
      axil_rvalid <= 1'b1;
      axil_rdata <= read_refused ? 32'd0 : read_value;
      axil_rresp <= read_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  // READY OUTPUTS
  always_ff @(posedge reg_clk) begin
    if (ready_clear) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= !aw_full_next;
      axil_wready <= !w_full_next;
      axil_arready <= !ar_full_next;
    end
  end

endmodule
