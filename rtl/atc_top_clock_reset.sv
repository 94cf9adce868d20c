// Register clock divider, reset synchronizers and the core reset pipe.
module atc_top_clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // register clock
  output logic       reg_clk,
  output logic       reg_clk_phase,
  output logic       reg_reset,        // register reset, active high
  output logic       reg_ready_clear,  // holds the AXI4-Lite ready outputs low

  // core reset pipe
  output logic       core_pipe_rst_n,  // last stage, for every partition and the top
  output logic       core_early_rst_n  // stage before the last, for the head ready registers
);

  // SYNCHRONIZERS
  logic core_sync_n;
  logic reg_sync_n;

  atc_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  atc_reset_sync u_reg_sync (
    .clk         (core_clk),
    .rst_async_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_sync_n)
  );

  // REGISTER RESET PIPE
  logic reg_reset_mid;

  always_ff @(posedge core_clk) begin
    reg_reset_mid <= !reg_sync_n;
    reg_reset <= reg_reset_mid;
  end

  // Clear ready up to two cycles ahead of reg_reset. The first forced reg_clk
  // edge can come one core cycle after a normal one, and no transfer may be
  // taken at an edge that resets the slave.
  assign reg_ready_clear = !reg_sync_n | reg_reset_mid | reg_reset;

  // REGISTER CLOCK
  // Force the phase flop high in every cycle in which reg_reset is asserted,
  // so the gate stays open for the synchronous reset. It is preset from
  // reg_reset_mid so that both change at the same edge.
  logic phase;

  always_ff @(posedge core_clk) begin
    if (reg_reset_mid) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  atc_clock_gate u_reg_clk_gate (
    .clk       (core_clk),
    .enable    (phase),
    .scan_en   (scan_en),
    .gated_clk (reg_clk)
  );

  assign reg_clk_phase = phase;

  // CORE RESET STRETCH
  // 32 cycles outlast a walk round trip.
  logic [4:0] stretch_count;
  logic       core_stretch_n;

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      stretch_count <= 5'd0;
      core_stretch_n <= 1'b0;
    end else begin
      if (stretch_count != 5'd31) begin
        stretch_count <= stretch_count + 5'd1;
      end
      core_stretch_n <= stretch_count == 5'd31;
    end
  end

  // CORE RESET PIPE
  always_ff @(posedge core_clk) begin
    core_early_rst_n <= core_stretch_n;
    core_pipe_rst_n <= core_early_rst_n;
  end

endmodule
