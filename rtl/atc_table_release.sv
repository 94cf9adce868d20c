// Release sequencer of the table partition.
module atc_table_release
  import atc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [2*MEDIA_BASE_W-1:0] start_interval,
  input  logic                      pipeline_empty,
  input  logic [3:0]                up_ack,
  output logic                      busy,           // also stops new walks
  output logic                      send,           // broadcast to all slices this cycle
  output logic [2*MEDIA_BASE_W-1:0] interval,
  output logic                      done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    COLLECT
  } state_t;

  state_t     state;
  logic [3:0] acked;
  logic       complete;
  logic       interval_clk;

  assign send     = (state == DRAIN) && pipeline_empty;
  assign complete = (state == COLLECT) && ((acked | up_ack) == 4'hF);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy  <= 1'b0;
      done  <= 1'b0;
      acked <= '0;
    end else begin
      done <= complete;

      case (state)
        DRAIN: begin
          acked <= '0;
          if (send) begin
            state <= COLLECT;
          end
        end

        COLLECT: begin
          acked <= acked | up_ack;
          if (complete) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: begin
          if (start) begin
            state <= DRAIN;
            busy  <= 1'b1;
          end
        end
      endcase
    end
  end

  // INTERVAL
  atc_clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    interval <= start_interval;
  end

endmodule
