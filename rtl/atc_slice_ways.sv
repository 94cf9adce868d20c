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

  // LOOKUP SYNDROME ERRORS, ONE CYCLE AFTER THE LOOKUP
  input  logic [SET_W-1:0] req_error_set,
  input  logic [3:0]       req_error_ways,
  input  logic [SET_W-1:0] rwd_error_set,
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

  // PENDING LOOKUP ERRORS
  // A lookup error reaches the flops one cycle late. Every read port sees it already
  // in that cycle, so that no lookup counts the way twice and a fill that picks its
  // victim then still avoids the failed way.
  function automatic logic [3:0] pending_ways(input logic [SET_W-1:0] set);
    return ({4{req_error_set == set}} & req_error_ways) | ({4{rwd_error_set == set}} & rwd_error_ways);
  endfunction

  // Ways that the fill or the scan rewrites or clears in this cycle read as invalid.
  // A lookup that read the SRAM in the fill's decide cycle reaches this port in the
  // write cycle, and its late error would otherwise clear the new way.
  function automatic logic [3:0] updated_ways(input logic [SET_W-1:0] set);
    return {4{update_set == set}} & (update_clear_ways | ({4{update_written}} & (4'b0001 << update_victim)));
  endfunction

  // READ PORTS
  assign req_valid    = valid[req_set] & ~pending_ways(req_set) & ~updated_ways(req_set);
  assign rwd_valid    = valid[rwd_set] & ~pending_ways(rwd_set) & ~updated_ways(rwd_set);
  assign engine_valid = valid[engine_set] & ~pending_ways(engine_set);

  // VICTIM CHOICE
  // An invalid way is preferred, searched from the pointer over three ways only. The
  // way just below the pointer is never taken, and a syndrome failure moves the pointer
  // past the failed way, so that a stuck bit cannot fail the refetched extent again.
  logic [1:0] victim_pointer;
  logic [2:0] victim_rotated;
  logic [3:0] engine_req_errors;
  logic [3:0] engine_rwd_errors;

  assign engine_req_errors = {4{req_error_set == engine_set}} & req_error_ways;
  assign engine_rwd_errors = {4{rwd_error_set == engine_set}} & rwd_error_ways;

  always_comb begin
    if (engine_req_errors != 4'b0000) begin
      victim_pointer = lowest_way(engine_req_errors) + 2'd1;
    end else if (engine_rwd_errors != 4'b0000) begin
      victim_pointer = lowest_way(engine_rwd_errors) + 2'd1;
    end else begin
      victim_pointer = pointer[engine_set];
    end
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
      set_fill[set]  = 4'b0000;
      set_clear[set] = pending_ways(SET_W'(set));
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
        end else if (req_error_ways != 4'b0000 && req_error_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(req_error_ways) + 2'd1;
        end else if (rwd_error_ways != 4'b0000 && rwd_error_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(rwd_error_ways) + 2'd1;
        end else if (update_error_ways != 4'b0000 && update_set == SET_W'(set)) begin
          pointer[set] <= lowest_way(update_error_ways) + 2'd1;
        end
      end
    end
  end

endmodule
