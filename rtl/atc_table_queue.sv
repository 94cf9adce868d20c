// Four-entry walk queue of one slice.
module atc_table_queue
  import atc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [GRANULE_W-1:0] push_key,
  input  logic [4:0]           push_entry,
  input  logic                 pop,
  output logic                 not_empty,
  output logic [GRANULE_W-1:0] head_key,
  output logic [4:0]           head_entry
);

  localparam int DEPTH = 4;

  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic                 accept;
  logic [GRANULE_W-1:0] slot_key   [DEPTH];
  logic [4:0]           slot_entry [DEPTH];

  // POINTERS
  // A push into a full queue is dropped. The slice holds at most four walk
  // credits, so this only happens when the slice breaks the credit protocol.
  assign accept = push && (count != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(accept) - 3'(pop);
    end
  end

  assign not_empty = (count != '0);

  // STORAGE
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                 slot_clk;
    logic [GRANULE_W-1:0] key;
    logic [4:0]           entry;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((accept && write_pointer == 2'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key   <= push_key;
      entry <= push_entry;
    end

    assign slot_key[slot]   = key;
    assign slot_entry[slot] = entry;
  end

  assign head_key   = slot_key[read_pointer];
  assign head_entry = slot_entry[read_pointer];

endmodule
