// Core-domain part of the register block: table commands, release status and event counters.
module atc_regs_core (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reg_clk_phase,

  // requests from the register clock domain
  input  logic         cmd_pulse,
  input  logic [2:0]   cmd_op,
  input  logic [1:0]   cmd_host,
  input  logic [8:0]   cmd_index,
  input  logic         irq_clear_pulse,
  input  logic [127:0] stage,

  // state read by the register clock domain
  output logic         cmd_busy,
  output logic         release_busy,
  output logic         release_done,
  output logic         cmd_error,
  output logic [127:0] read_data,
  output logic [63:0]  ecc_count,
  output logic [63:0]  wdis_count,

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
  input  logic         fw_release_busy,
  input  logic         fw_release_done,

  // slice status events, after the top stations
  input  logic [7:0]   st_ecc_error,
  input  logic [3:0]   st_wd_write
);

  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam logic [2:0] OP_READ_ENTRY = 3'd5;
  localparam logic [2:0] OP_READ_KEY = 3'd6;

  // A register clock pulse spans two core cycles. It is taken only in the
  // second, which ends on the register clock edge, so it acts exactly once.
  logic cmd_start;
  logic irq_clear;

  assign cmd_start = cmd_pulse & reg_clk_phase;
  assign irq_clear = irq_clear_pulse & reg_clk_phase;

  // COMMAND
  logic release_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      fw_op <= 3'd0;
      fw_host <= 2'd0;
      fw_index <= 9'd0;
      cmd_busy <= 1'b0;
      cmd_error <= 1'b0;
    end else if (cmd_start) begin
      fw_valid <= 1'b1;
      fw_op <= cmd_op;
      fw_host <= cmd_host;
      fw_index <= cmd_index;
      cmd_busy <= 1'b1;
      cmd_error <= 1'b0;
    end else begin
      if (fw_ready) begin
        fw_valid <= 1'b0;
      end
      if (fw_done) begin
        cmd_busy <= 1'b0;
        cmd_error <= fw_error;
      end
    end
  end

  logic data_clk;

  atc_clock_gate u_data_gate (
    .clk       (core_clk),
    .enable    (cmd_start | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // The table may use fw_data until fw_done, so it is held in the core
  // domain where firmware staging writes and a register reset cannot reach it.
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      fw_data <= 128'd0;
    end else begin
      fw_data <= stage;
    end
  end

  // READ DATA
  logic read_capture;
  logic read_clk;

  assign read_capture = fw_done & !fw_error & (fw_op == OP_READ_ENTRY | fw_op == OP_READ_KEY);

  atc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_capture | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= 128'd0;
    end else begin
      read_data <= fw_rdata;
    end
  end

  // RELEASE
  // A release is busy from its command until the table reports it complete or
  // refuses it, so no second release can start between fw_done and the
  // table's own busy flag.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (cmd_start & cmd_op == OP_RELEASE) begin
      release_pending <= 1'b1;
    end else if (fw_release_done | (fw_done & fw_error & fw_op == OP_RELEASE)) begin
      release_pending <= 1'b0;
    end
  end

  assign release_busy = release_pending | fw_release_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_done <= 1'b0;
    end else if (fw_release_done) begin
      release_done <= 1'b1;
    end else if (irq_clear) begin
      release_done <= 1'b0;
    end
  end

  // EVENT COUNTERS
  for (genvar slice = 0; slice < 4; slice++) begin : g_count
    atc_regs_counter u_ecc (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .increment ({1'b0, st_ecc_error[2 * slice]} + {1'b0, st_ecc_error[2 * slice + 1]}),
      .count     (ecc_count[16 * slice +: 16])
    );

    atc_regs_counter u_wdis (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .increment ({1'b0, st_wd_write[slice]}),
      .count     (wdis_count[16 * slice +: 16])
    );
  end

endmodule
