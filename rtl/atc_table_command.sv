// Firmware command unit of the table partition.
module atc_table_command
  import atc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // firmware side
  input  logic         fw_valid,
  output logic         fw_ready,
  input  logic [2:0]   fw_op,
  input  logic [1:0]   fw_host,
  input  logic [8:0]   fw_index,
  input  logic [127:0] fw_data,
  output logic         fw_done,
  output logic         fw_error,
  output logic [127:0] fw_rdata,
  output logic [3:0]   fw_hold,

  // command registers
  output logic [1:0]   command_host,
  output logic [8:0]   command_index,
  output logic [127:0] command_data,
  output logic [7:0]   command_check,    // check bits of an entry write
  output logic         index_access,     // read or write the index in the command slot
  output logic         index_write,
  output logic         bank_access,      // read or write one bank in the command slot
  output logic         bank_write,
  output logic         level1_write,
  output logic         release_start,

  // walk pipeline
  output logic         slot_request,
  output logic         slot_second,      // write slot of an index read-modify-write
  input  logic         index_slot_write,
  input  logic         group_slot,
  input  logic         bank_slot,
  input  logic         row_slot,
  input  logic [31:0]  index_key_read,
  input  logic [127:0] bank_word_read,
  input  logic [3:0]   host_busy,
  input  logic         release_busy
);

  localparam logic [2:0] OP_WRITE_ENTRY  = 3'd0;
  localparam logic [2:0] OP_WRITE_INDEX  = 3'd1;
  localparam logic [2:0] OP_WRITE_LEVEL1 = 3'd2;
  localparam logic [2:0] OP_SET_HOLD     = 3'd3;
  localparam logic [2:0] OP_RELEASE      = 3'd4;
  localparam logic [2:0] OP_READ_ENTRY   = 3'd5;
  localparam logic [2:0] OP_READ_INDEX   = 3'd6;
  localparam logic [2:0] OP_NONE         = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLOT_FIRST,
    SLOT_SECOND,
    WAIT_SLOT,
    WAIT_HOLD
  } state_t;

  state_t     state;
  logic [2:0] command_op;
  logic       accept;
  logic       slot_finished;
  logic       capture;
  logic       finish;
  logic       refuse;
  logic       command_clk;
  logic       check_clk;
  logic       rdata_clk;

  assign fw_ready = rst_n && (state == IDLE);
  assign accept   = fw_valid && fw_ready;

  // COMMAND REGISTERS
  atc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op    <= fw_op;
    command_host  <= fw_host;
    command_index <= fw_index;
    command_data  <= fw_data;
  end

  // The check bits of an entry write are registered in the decode cycle, so
  // that the encoder is not in the path to the eight banks.
  atc_clock_gate u_check_gate (
    .clk       (clk),
    .enable    ((state == DECODE) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    command_check <= ecc_encode(command_data[ECC_DATA_W-1:0]);
  end

  // DECODE
  assign index_access  = (command_op == OP_WRITE_INDEX) || (command_op == OP_READ_INDEX);
  assign index_write   = (command_op == OP_WRITE_INDEX);
  assign bank_access   = (command_op == OP_WRITE_ENTRY) || (command_op == OP_READ_ENTRY);
  assign bank_write    = (command_op == OP_WRITE_ENTRY);
  assign level1_write  = (state == DECODE) && (command_op == OP_WRITE_LEVEL1);
  assign release_start = (state == DECODE) && (command_op == OP_RELEASE) && !release_busy;

  assign slot_request = (state == SLOT_FIRST) || (state == SLOT_SECOND);
  assign slot_second  = (state == SLOT_SECOND);

  // Each slot op finishes at the stage where its SRAM access or read data is.
  always_comb begin
    case (command_op)
      OP_WRITE_ENTRY: slot_finished = bank_slot;
      OP_WRITE_INDEX: slot_finished = index_slot_write;
      OP_READ_ENTRY:  slot_finished = row_slot;
      default:        slot_finished = group_slot;
    endcase
  end

  assign capture = (state == WAIT_SLOT) && slot_finished && !bank_write && !index_write;

  always_comb begin
    finish = 1'b0;
    refuse = 1'b0;
    case (state)
      DECODE: begin
        case (command_op)
          OP_WRITE_LEVEL1: finish = 1'b1;
          OP_SET_HOLD:     finish = !command_data[0];
          OP_RELEASE: begin
            finish = 1'b1;
            refuse = release_busy;
          end
          OP_NONE: begin
            finish = 1'b1;
            refuse = 1'b1;
          end
          default: finish = 1'b0;
        endcase
      end
      WAIT_SLOT: finish = slot_finished;
      WAIT_HOLD: finish = !host_busy[command_host];
      default:   finish = 1'b0;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      fw_done  <= 1'b0;
      fw_error <= 1'b0;
      fw_hold  <= '0;
    end else begin
      fw_done  <= finish;
      fw_error <= refuse;

      case (state)
        DECODE: begin
          if (bank_access || index_access) begin
            state <= SLOT_FIRST;
          end else if (command_op == OP_SET_HOLD && command_data[0]) begin
            state <= WAIT_HOLD;
          end else begin
            state <= IDLE;
          end
          if (command_op == OP_SET_HOLD) begin
            fw_hold[command_host] <= command_data[0];
          end
        end

        SLOT_FIRST: begin
          if (index_write) begin
            state <= SLOT_SECOND;
          end else begin
            state <= WAIT_SLOT;
          end
        end

        SLOT_SECOND: begin
          state <= WAIT_SLOT;
        end

        WAIT_SLOT, WAIT_HOLD: begin
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          if (accept) begin
            state <= DECODE;
          end
        end
      endcase
    end
  end

  // READ DATA
  atc_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (capture || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    fw_rdata <= bank_access ? bank_word_read : {96'b0, index_key_read};
  end

endmodule
