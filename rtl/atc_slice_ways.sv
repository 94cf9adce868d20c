// Valid bits and replacement state of the 64 sets, shared by both cache copies.
module atc_slice_ways
  import atc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // READ PORTS
  input  logic [SET_W-1:0] req_set,
  output logic [3:0]       req_valid,
  input  logic [SET_W-1:0] rwd_set,
  output logic [3:0]       rwd_valid,
  input  logic [SET_W-1:0] engine_set,
  output logic [3:0]       engine_valid,
  output logic [1:0]       engine_victim,    // way that a fill of engine_set replaces

  // LOOKUP SYNDROME ERRORS
  input  logic [3:0]       req_error_ways,
  input  logic [3:0]       rwd_error_ways,

  // FILL WRITE AND RELEASE SCAN
  input  logic [SET_W-1:0] update_set,
  input  logic             update_written,   // a fill wrote update_victim
  input  logic [1:0]       update_victim,
  input  logic [3:0]       update_clear_ways,
  input  logic [3:0]       update_error_ways
);

  localparam int SETS = 64;

  logic [3:0] valid   [SETS];
  logic [1:0] pointer [SETS];   // oldest fill of the set, next in round-robin order

  // LOWEST FAILING WAY
  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    casez (ways)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // READ PORTS
  assign req_valid    = valid[req_set];
  assign rwd_valid    = valid[rwd_set];
  assign engine_valid = valid[engine_set];

  // VICTIM CHOICE
  // An invalid way is preferred, searched from the pointer over three ways only. The
  // way just below the pointer is never taken, and a syndrome failure moves the pointer
  // past the failed way, so that a stuck bit cannot fail the refetched extent again.
  logic [1:0] victim_pointer;
  logic [2:0] victim_rotated;

  always_comb begin
    victim_pointer = pointer[engine_set];
    victim_rotated = 3'((8'({~engine_valid, ~engine_valid}) >> victim_pointer));
    casez (victim_rotated)
      3'b??1:  engine_victim = victim_pointer;
      3'b?10:  engine_victim = victim_pointer + 2'd1;
      3'b100:  engine_victim = victim_pointer + 2'd2;
      default: engine_victim = victim_pointer;
    endcase
  end

  // UPDATE MASKS
  logic [3:0] set_clear [SETS];
  logic [3:0] set_fill  [SETS];

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_clear[set] = 4'b0000;
      set_fill[set]  = 4'b0000;
      if (req_set == SET_W'(set)) set_clear[set] = set_clear[set] | req_error_ways;
      if (rwd_set == SET_W'(set)) set_clear[set] = set_clear[set] | rwd_error_ways;
      if (update_set == SET_W'(set)) begin
        set_clear[set] = set_clear[set] | update_clear_ways;
        if (update_written) set_fill[set] = 4'b0001 << update_victim;
      end
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!rst_n) begin
        valid[set]   <= 4'b0000;
        pointer[set] <= 2'd0;
      end else begin
        valid[set] <= (valid[set] & ~set_clear[set]) | set_fill[set];

        // the fill first, then syndrome failures
        if (update_written && update_set == SET_W'(set)) begin
          pointer[set] <= update_victim + 2'd1;
        end else if (req_error_ways != 4'b0000 && req_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(req_error_ways) + 2'd1;
        end else if (rwd_error_ways != 4'b0000 && rwd_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(rwd_error_ways) + 2'd1;
        end else if (update_error_ways != 4'b0000 && update_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(update_error_ways) + 2'd1;
        end
      end
    end
  end

endmodule
