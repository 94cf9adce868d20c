// Down-channel engine of the slice: fills by read-modify-write and the release scan.
module atc_slice_fill
  import atc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // DOWN CHANNEL
  input  logic                              dn_valid,
  input  logic                              dn_kind,
  input  logic [4:0]                        dn_entry,
  input  logic [ENTRY_W-1:0]                dn_data,
  input  logic [1:0]                        dn_status,
  output logic                              up_ack,

  // MISS ENTRIES
  output logic                              fill_done,
  output logic [4:0]                        fill_entry,
  output logic [1:0]                        fill_status,
  input  logic [GRANULE_W-1:0]              fill_entry_key,

  // LOOKUP SLOTS
  output logic                              block_req,
  output logic                              block_rwd,
  output logic                              scan_busy,         // from the release start to up_ack

  // CACHE COPIES
  output logic                              sram_owned,        // the engine drives the SRAM address
  output logic [SET_W-1:0]                  sram_set,
  output logic                              read_all,          // fill read of all four macros
  output logic                              scan_read,         // release scan of the Req copy
  output logic                              write_a,           // fill write cycle of the macro
  output logic                              write_b,
  output logic                              write_enable,      // the fill writes its victim
  output logic [255:0]                      req_write_data,    // for the victim's macro
  output logic [255:0]                      rwd_write_data,
  input  logic [255:0]                      req_read_a,
  input  logic [255:0]                      req_read_b,
  input  logic [255:0]                      rwd_read_a,
  input  logic [255:0]                      rwd_read_b,
  output logic [1:0]                        error,             // a valid way failed its syndrome, per copy

  // WAY STATE
  output logic [SET_W-1:0]                  engine_set,
  input  logic [3:0]                        engine_valid,
  input  logic [1:0]                        engine_victim,
  output logic [SET_W-1:0]                  update_set,
  output logic                              update_written,
  output logic [1:0]                        update_victim,
  output logic [3:0]                        update_clear_ways,
  output logic [3:0]                        update_error_ways
);

  localparam int FILL_DEPTH = 4;      // one per walk credit
  localparam int STORED_W   = ECC_DATA_W + ECC_CHECK_W;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] READ   = 2'd1;
  localparam logic [1:0] DECIDE = 2'd2;
  localparam logic [1:0] WRITE  = 2'd3;

  // FILL QUEUE
  logic [4:0]          queue_entry  [FILL_DEPTH];
  logic [1:0]          queue_status [FILL_DEPTH];
  logic [STORED_W-1:0] queue_data   [FILL_DEPTH];
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic [2:0]          queue_count;
  logic                push;

  assign push        = dn_valid && dn_kind == DN_FILL;
  assign queue_count = queue_write - queue_read;

  for (genvar slot = 0; slot < FILL_DEPTH; slot++) begin : g_queue
    logic queue_clk;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && queue_write[1:0] == 2'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    logic [4:0]          stored_entry;
    logic [1:0]          stored_status;
    logic [STORED_W-1:0] stored_data;

    always_ff @(posedge queue_clk) begin
      stored_entry  <= dn_entry;
      stored_status <= dn_status;
      stored_data   <= dn_data[STORED_W-1:0];
    end

    assign queue_entry[slot]  = stored_entry;
    assign queue_status[slot] = stored_status;
    assign queue_data[slot]   = stored_data;
  end

  // RELEASE
  logic                    release_pending;
  logic [MEDIA_BASE_W-1:0] release_first;
  logic [MEDIA_BASE_W-1:0] release_last;
  logic [2:0]              fills_ahead;     // fills that arrived before the release
  logic                    scan_done;

  // FILL ENGINE
  logic [1:0]           phase;
  logic [GRANULE_W-1:0] fill_key;
  logic [1:0]           victim;
  logic                 head_eligible;
  logic                 head_ok;
  logic                 fill_start;
  logic                 scan_start;
  logic [STORED_W-1:0]  head_data;

  assign head_eligible = phase == IDLE && queue_count != 3'd0 && (!release_pending || fills_ahead != 3'd0);
  assign head_ok       = queue_status[queue_read[1:0]] == STATUS_OK;
  assign head_data     = queue_data[queue_read[1:0]];
  assign fill_start    = head_eligible && head_ok;
  assign fill_done     = (head_eligible && !head_ok) || phase == WRITE;
  assign fill_entry    = queue_entry[queue_read[1:0]];
  assign fill_status   = queue_status[queue_read[1:0]];
  assign scan_start    = phase == IDLE && release_pending && fills_ahead == 3'd0 && !scan_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write     <= 3'd0;
      queue_read      <= 3'd0;
      phase           <= IDLE;
      release_pending <= 1'b0;
      fills_ahead     <= 3'd0;
    end else begin
      queue_write <= queue_write + 3'(push);
      queue_read  <= queue_read + 3'(fill_done);

      case (phase)
        IDLE:    phase <= fill_start ? READ : IDLE;
        READ:    phase <= DECIDE;
        DECIDE:  phase <= WRITE;
        default: phase <= IDLE;
      endcase

      if (dn_valid && dn_kind == DN_RELEASE) begin
        release_pending <= 1'b1;
        fills_ahead     <= queue_count - 3'(fill_done);
      end else begin
        if (scan_done) release_pending <= 1'b0;
        if (fill_done && fills_ahead != 3'd0) fills_ahead <= fills_ahead - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dn_valid && dn_kind == DN_RELEASE) begin
      release_first <= dn_data[MEDIA_BASE_W-1:0];
      release_last  <= dn_data[2*MEDIA_BASE_W-1:MEDIA_BASE_W];
    end
    if (fill_start) fill_key <= fill_entry_key;
  end

  // SCAN SEQUENCE
  logic [SET_W-1:0] scan_counter;
  logic             scan_reading;
  logic             first_valid;
  logic             first_last;
  logic [SET_W-1:0] first_set;
  logic             second_valid;
  logic             second_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy    <= 1'b0;
      scan_reading <= 1'b0;
      scan_counter <= '0;
      first_valid  <= 1'b0;
      first_last   <= 1'b0;
      second_valid <= 1'b0;
      second_last  <= 1'b0;
      up_ack       <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_busy    <= 1'b1;
        scan_reading <= 1'b1;
        scan_counter <= '0;
      end else if (scan_reading) begin
        scan_counter <= scan_counter + SET_W'(1);
        if (scan_counter == SET_W'(63)) scan_reading <= 1'b0;
      end
      if (scan_done) scan_busy <= 1'b0;

      first_valid  <= scan_reading;
      first_last   <= scan_reading && scan_counter == SET_W'(63);
      second_valid <= first_valid;
      second_last  <= first_valid && first_last;
      up_ack       <= scan_done;
    end
  end

  logic [SET_W-1:0] second_set;

  always_ff @(posedge clk) begin
    first_set  <= scan_counter;
    second_set <= first_set;
  end

  assign scan_done = second_valid && second_last;

  // LOOKUP SLOTS AND ADDRESS
  // The fill takes the read and the write cycle on both copies, and lookups read the
  // SRAM in the decide cycle between them. The scan takes one Req cycle a set. A slot
  // is claimed one cycle ahead, when the input register loads.
  assign block_rwd  = fill_start || phase == DECIDE;
  assign block_req  = block_rwd || scan_start || (scan_reading && scan_counter != SET_W'(63));
  assign read_all   = phase == READ;
  assign scan_read  = scan_reading;
  assign sram_owned = phase == READ || phase == WRITE || scan_reading;
  assign sram_set   = scan_reading ? scan_counter : fill_key[14:9];
  assign engine_set = phase != IDLE ? fill_key[14:9] : first_set;

  // FILL DECISION
  logic [ENTRY_W-1:0]   req_way      [4];
  logic [ENTRY_W-1:0]   rwd_way      [4];
  logic [GRANULE_W-1:0] way_first    [4];
  logic [GRANULE_W-1:0] way_last     [4];
  logic [3:0]           req_bad;
  logic [3:0]           rwd_bad;
  logic [3:0]           covering;
  logic [3:0]           overlap;
  logic [3:0]           keep;
  logic                 covered;
  logic [GRANULE_W-1:0] new_first;
  logic [GRANULE_W-1:0] new_last;
  logic [ENTRY_W-1:0]   new_way;

  assign req_way[0] = req_read_a[127:0];
  assign req_way[1] = req_read_a[255:128];
  assign req_way[2] = req_read_b[127:0];
  assign req_way[3] = req_read_b[255:128];
  assign rwd_way[0] = rwd_read_a[127:0];
  assign rwd_way[1] = rwd_read_a[255:128];
  assign rwd_way[2] = rwd_read_b[127:0];
  assign rwd_way[3] = rwd_read_b[255:128];

  assign new_first = head_data[FIRST_LSB +: GRANULE_W];
  assign new_last  = head_data[LAST_LSB +: GRANULE_W];
  assign new_way   = {(ENTRY_W - STORED_W)'(0), head_data};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      way_first[index] = req_way[index][FIRST_LSB +: GRANULE_W];
      way_last[index]  = req_way[index][LAST_LSB +: GRANULE_W];
      req_bad[index]   = ecc_syndrome(req_way[index][ECC_DATA_W-1:0],
                                      req_way[index][CHECK_LSB +: ECC_CHECK_W]) != '0;
      rwd_bad[index]   = ecc_syndrome(rwd_way[index][ECC_DATA_W-1:0],
                                      rwd_way[index][CHECK_LSB +: ECC_CHECK_W]) != '0;
      covering[index]  = engine_valid[index] && !req_bad[index] && !rwd_bad[index]
                      && way_first[index] <= fill_key && fill_key <= way_last[index];
      overlap[index]   = way_first[index] <= new_last && new_first <= way_last[index];
    end
  end

  // A covering way with a clean syndrome in both copies is kept and nothing is written.
  // Otherwise the victim is written, and every other way that overlaps the new extent
  // or failed its syndrome in either copy is cleared.
  assign covered = covering != 4'b0000;

  always_comb begin
    if (!covered) begin
      keep = 4'b0001 << engine_victim;
    end else if (covering[0]) begin
      keep = 4'b0001;
    end else if (covering[1]) begin
      keep = 4'b0010;
    end else if (covering[2]) begin
      keep = 4'b0100;
    end else begin
      keep = 4'b1000;
    end
  end

  // DECISION REGISTER
  // Everything the write cycle needs is registered here, so that no write enable or
  // valid update depends on the syndrome trees of the same cycle. Lookups may read the
  // SRAM in the decide cycle, so the way that shares the victim's macro is kept here
  // too, without the unused bits 127:120.
  logic                fill_write;
  logic [3:0]          fill_clear_ways;
  logic [1:0]          fill_errors;
  logic [STORED_W-1:0] req_partner;
  logic [STORED_W-1:0] rwd_partner;
  logic                decide_clk;

  atc_clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (phase == DECIDE || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    victim          <= engine_victim;
    fill_write      <= !covered;
    fill_clear_ways <= ~keep & engine_valid & (overlap | req_bad | rwd_bad);
    fill_errors[0]  <= (engine_valid & req_bad) != 4'b0000;
    fill_errors[1]  <= (engine_valid & rwd_bad) != 4'b0000;
    req_partner     <= req_way[engine_victim ^ 2'd1][STORED_W-1:0];
    rwd_partner     <= rwd_way[engine_victim ^ 2'd1][STORED_W-1:0];
  end

  // FILL WRITE
  logic [ENTRY_W-1:0] req_kept;
  logic [ENTRY_W-1:0] rwd_kept;

  assign write_a      = phase == WRITE && !victim[1];
  assign write_b      = phase == WRITE && victim[1];
  assign write_enable = fill_write;
  assign req_kept     = {(ENTRY_W - STORED_W)'(0), req_partner};
  assign rwd_kept     = {(ENTRY_W - STORED_W)'(0), rwd_partner};

  assign req_write_data = victim[0] ? {new_way, req_kept} : {req_kept, new_way};
  assign rwd_write_data = victim[0] ? {new_way, rwd_kept} : {rwd_kept, new_way};

  // RELEASE SCAN
  // The media range of a way is [base, base + last - first]. The end of the range is
  // registered before the compare to keep the subtract and add out of the SRAM cycle.
  logic [MEDIA_BASE_W-1:0] scan_base       [4];
  logic [MEDIA_BASE_W-1:0] scan_end_next   [4];
  logic [MEDIA_BASE_W-1:0] scan_end        [4];
  logic [3:0]              scan_below_next;       // base <= release_last
  logic [3:0]              scan_below;
  logic [3:0]              scan_bad;
  logic [3:0]              scan_error_next;
  logic [3:0]              scan_error;
  logic [3:0]              scan_overlap;
  logic                    scan_clk;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      scan_base[index]       = req_way[index][BASE_LSB +: MEDIA_BASE_W];
      scan_end_next[index]   = scan_base[index] + way_last[index][MEDIA_BASE_W-1:0]
                             - way_first[index][MEDIA_BASE_W-1:0];
      scan_below_next[index] = scan_base[index] <= release_last;
      scan_overlap[index]    = scan_below[index] && scan_end[index] >= release_first;
    end
  end

  assign scan_error_next = {4{first_valid}} & engine_valid & req_bad;

  atc_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (first_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    for (int index = 0; index < 4; index++) begin
      scan_end[index] <= scan_end_next[index];
    end
    scan_below <= scan_below_next;
    scan_bad   <= req_bad;
    scan_error <= scan_error_next;
  end

  // WAY STATE UPDATE
  // The fill writes in its WRITE phase and the scan clears in its second stage. A scan
  // never runs while a fill is in progress, so the two share one update port. Syndrome
  // failures that the fill sees do not move the pointer, which the fill itself sets.
  assign update_set        = phase == WRITE ? fill_key[14:9] : second_set;
  assign update_written    = phase == WRITE && fill_write;
  assign update_victim     = victim;
  assign update_clear_ways = phase == WRITE ? fill_clear_ways : {4{second_valid}} & (scan_overlap | scan_bad);
  assign update_error_ways = {4{second_valid}} & scan_error;

  // SYNDROME EVENTS
  assign error[0] = (phase == WRITE && fill_errors[0]) || update_error_ways != 4'b0000;
  assign error[1] = phase == WRITE && fill_errors[1];

endmodule
