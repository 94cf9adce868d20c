// Stations on one slice's walk channels and status events.
module atc_top_slice_station (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // walk requests and release acknowledgements, slice to table
  input  logic         slice_up_valid,
  input  logic [30:0]  slice_up_key,
  input  logic [4:0]   slice_up_entry,
  input  logic         slice_up_ack,
  output logic         table_up_valid,
  output logic [30:0]  table_up_key,
  output logic [4:0]   table_up_entry,
  output logic         table_up_ack,

  // fills and releases, table to slice
  input  logic         table_dn_valid,
  input  logic         table_dn_kind,
  input  logic [4:0]   table_dn_entry,
  input  logic [127:0] table_dn_data,
  input  logic [1:0]   table_dn_status,
  output logic         slice_dn_valid,
  output logic         slice_dn_kind,
  output logic [4:0]   slice_dn_entry,
  output logic [127:0] slice_dn_data,
  output logic [1:0]   slice_dn_status,

  // status events, slice to register block
  input  logic [1:0]   slice_ecc_error,
  input  logic         slice_wd_write,
  output logic [1:0]   regs_ecc_error,
  output logic         regs_wd_write
);

  // UP
  atc_top_station #(
    .WIDTH (36)
  ) u_up (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_up_valid),
    .in_data   ({slice_up_key, slice_up_entry}),
    .out_valid (table_up_valid),
    .out_data  ({table_up_key, table_up_entry})
  );

  // DOWN
  atc_top_station #(
    .WIDTH (136)
  ) u_down (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (table_dn_valid),
    .in_data   ({table_dn_kind, table_dn_entry, table_dn_data, table_dn_status}),
    .out_valid (slice_dn_valid),
    .out_data  ({slice_dn_kind, slice_dn_entry, slice_dn_data, slice_dn_status})
  );

  // ACKNOWLEDGE AND STATUS PULSES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_up_ack <= 1'b0;
      regs_ecc_error <= 2'b00;
      regs_wd_write <= 1'b0;
    end else begin
      table_up_ack <= slice_up_ack;
      regs_ecc_error <= slice_ecc_error;
      regs_wd_write <= slice_wd_write;
    end
  end

endmodule
