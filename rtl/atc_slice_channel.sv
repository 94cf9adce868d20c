// Lookup pipeline of one slice channel, from the head port to the media port.
module atc_slice_channel
  import atc_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  parameter bit WRITE_ACCESS = 1'b0    // RwD headers need the write right, Req headers the read right
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // HEAD PORT
  input  logic                               hd_valid,
  output logic                               hd_ready,
  input  logic [HOST_ADDR_W-1:0]             hd_addr,
  input  logic [TAG_W-1:0]                   hd_tag,
  input  logic [OPCODE_W-1:0]                hd_opcode,

  // MEDIA PORT
  output logic                               mc_valid,
  output logic [MEDIA_ADDR_W-1:0]            mc_addr,
  output logic [TAG_W-1:0]                   mc_tag,
  output logic [OPCODE_W-1:0]                mc_opcode,
  output logic [1:0]                         mc_status,
  output logic                               wd_write,        // with mc_valid: ok from a write-disabled extent

  // CACHE COPY
  input  logic                               block,           // the fill or scan owns the SRAM next cycle
  output logic                               sram_read,
  output logic [SET_W-1:0]                   sram_set,
  input  logic [255:0]                       read_a,
  input  logic [255:0]                       read_b,
  output logic [SET_W-1:0]                   match_set,
  input  logic [3:0]                         match_valid,
  output logic [3:0]                         error_ways,      // valid ways seen last cycle with a nonzero syndrome
  output logic [SET_W-1:0]                   error_set,

  // REPLAY
  input  logic                               replay_valid,
  input  logic [GRANULE_W-1:0]               replay_key,
  input  logic [OFFSET_W+TAG_W+OPCODE_W-1:0] replay_header,
  input  logic [1:0]                         replay_status,
  input  logic [4:0]                         replay_entry,
  input  logic [1:0]                         replay_slot,
  output logic                               replay_take,

  // MISS ENTRY KEYS
  input  logic [MISS_ENTRIES-1:0]            entry_valid,
  input  logic [MISS_ENTRIES*GRANULE_W-1:0]  entry_keys,
  input  logic [MISS_ENTRIES-1:0]            opened_own,      // entries opened last cycle by this channel
  input  logic [MISS_ENTRIES-1:0]            opened_other,
  input  logic [MISS_ENTRIES-1:0]            freed,           // entries closed last cycle
  input  logic [GRANULE_W-1:0]               other_decide_key,
  output logic [GRANULE_W-1:0]               decide_key,

  // DECISION
  output logic                               decide_valid,
  output logic                               decide_replay,
  output logic                               decide_hit,
  output logic [4:0]                         decide_entry,
  output logic [1:0]                         decide_slot,
  output logic                               decide_failed,   // the replay carries an unmapped or uncorrected status
  output logic [OFFSET_W+TAG_W+OPCODE_W-1:0] decide_header,
  output logic [MISS_ENTRIES-1:0]            decide_match,
  input  logic                               out_enable,
  input  logic                               bounce
);

  localparam int HEADER_W    = OFFSET_W + TAG_W + OPCODE_W;
  localparam int QUEUE_DEPTH = 8;

  // RETRY QUEUE
  // Every accepted header stays in the queue until it has left the decide stage.
  // A bounce rewinds the read pointer to the bounced header, so every later header of
  // the channel is looked up again behind it and the channel keeps acceptance order.
  logic [GRANULE_W-1:0] queue_key    [QUEUE_DEPTH];
  logic [HEADER_W-1:0]  queue_header [QUEUE_DEPTH];
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [3:0]           retire_pointer;
  logic                 ready_previous;

  logic                 queue_waiting;
  logic                 take_fresh;
  logic                 load_valid;
  logic                 retire;
  logic [3:0]           occupancy;
  logic [3:0]           write_pointer_next;
  logic [3:0]           read_pointer_next;

  // INPUT REGISTER
  logic                 input_valid;
  logic                 input_replay;
  logic [GRANULE_W-1:0] input_key;
  logic [HEADER_W-1:0]  input_header;
  logic [1:0]           input_status;
  logic [4:0]           input_entry;
  logic [1:0]           input_slot;

  // READ REGISTER
  logic                    read_valid;
  logic                    read_replay;
  logic [GRANULE_W-1:0]    read_key;
  logic [HEADER_W-1:0]     read_header;
  logic [1:0]              read_status;
  logic [4:0]              read_entry;
  logic [1:0]              read_slot;
  logic [MISS_ENTRIES-1:0] read_match;
  logic                    read_near_own;     // key equals the own decide key of the previous cycle
  logic                    read_near_other;

  // MATCH REGISTER
  logic                    decide_replay_q;
  logic [GRANULE_W-1:0]    decide_key_q;
  logic [HEADER_W-1:0]     decide_header_q;
  logic [1:0]              decide_status;
  logic [4:0]              decide_entry_q;
  logic [1:0]              decide_slot_q;
  logic [MISS_ENTRIES-1:0] decide_match_q;
  logic                    decide_near_own;
  logic                    decide_near_other;
  logic                    decide_hit_q;
  logic [MEDIA_BASE_W-1:0] decide_base;
  logic [MEDIA_BASE_W-1:0] decide_first;
  logic                    decide_read;
  logic                    decide_write;
  logic                    decide_wdis;
  logic                    decide_valid_q;

  // QUEUE CONTROL
  assign take_fresh         = !block && !replay_valid && (queue_waiting || hd_valid);
  assign replay_take        = !block && replay_valid;
  assign load_valid         = replay_take || (take_fresh && !bounce);
  assign retire             = decide_valid_q && !decide_replay_q && !bounce;
  assign write_pointer_next = write_pointer + 4'(hd_valid);
  assign occupancy          = write_pointer_next - retire_pointer;
  assign read_pointer_next  = bounce ? retire_pointer : read_pointer + 4'(take_fresh);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 4'd0;
      read_pointer   <= 4'd0;
      retire_pointer <= 4'd0;
      queue_waiting  <= 1'b0;
      hd_ready       <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      write_pointer  <= write_pointer_next;
      retire_pointer <= retire_pointer + 4'(retire);
      read_pointer   <= read_pointer_next;

      // kept as a register because it selects the whole input payload
      queue_waiting  <= read_pointer_next != write_pointer_next;

      // Ready is a permit for the header two cycles later, so the headers that the
      // last two permits may still bring are counted against the queue.
      hd_ready       <= 5'(occupancy) + 5'(hd_ready) + 5'(ready_previous) < 5'(QUEUE_DEPTH);
      ready_previous <= hd_ready;
    end
  end

  // QUEUE STORAGE
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic queue_clk;

    atc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((hd_valid && write_pointer[2:0] == 3'(slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    logic [GRANULE_W-1:0] stored_key;
    logic [HEADER_W-1:0]  stored_header;

    always_ff @(posedge queue_clk) begin
      stored_key    <= hd_addr[HOST_ADDR_W-1:OFFSET_W];
      stored_header <= {hd_opcode, hd_tag, hd_addr[OFFSET_W-1:0]};
    end

    assign queue_key[slot]    = stored_key;
    assign queue_header[slot] = stored_header;
  end

  // INPUT STAGE
  logic input_clk;

  atc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (replay_take || take_fresh || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    if (replay_valid) begin
      input_replay <= 1'b1;
      input_key    <= replay_key;
      input_header <= replay_header;
      input_status <= replay_status;
      input_entry  <= replay_entry;
      input_slot   <= replay_slot;
    end else if (queue_waiting) begin
      input_replay <= 1'b0;
      input_key    <= queue_key[read_pointer[2:0]];
      input_header <= queue_header[read_pointer[2:0]];
      input_status <= STATUS_OK;
      input_entry  <= 5'd0;
      input_slot   <= 2'd0;
    end else begin
      input_replay <= 1'b0;
      input_key    <= hd_addr[HOST_ADDR_W-1:OFFSET_W];
      input_header <= {hd_opcode, hd_tag, hd_addr[OFFSET_W-1:0]};
      input_status <= STATUS_OK;
      input_entry  <= 5'd0;
      input_slot   <= 2'd0;
    end
  end

  assign sram_read = input_valid;
  assign sram_set  = input_key[14:9];      // host address bits 35:30

  // ENTRY COMPARE
  // Keys are compared one stage ahead of the match register. Entries that the decide
  // stage opens or closes in between are patched in by comparing against its keys.
  logic [MISS_ENTRIES-1:0] input_match;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      input_match[entry] = entry_valid[entry] && entry_keys[entry*GRANULE_W +: GRANULE_W] == input_key;
    end
  end

  // READ STAGE
  logic read_clk;

  atc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (input_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid && !(bounce && !input_replay);
    end
  end

  always_ff @(posedge read_clk) begin
    read_replay     <= input_replay;
    read_key        <= input_key;
    read_header     <= input_header;
    read_status     <= input_status;
    read_entry      <= input_entry;
    read_slot       <= input_slot;
    read_match      <= input_match;
    read_near_own   <= input_key == decide_key_q;
    read_near_other <= input_key == other_decide_key;
  end

  assign match_set = read_key[14:9];

  // WAY FIELDS
  logic [ENTRY_W-1:0]      way          [4];
  logic [GRANULE_W-1:0]    way_first    [4];
  logic [GRANULE_W-1:0]    way_last     [4];
  logic [3:0]              way_in_range;
  logic [3:0]              way_bad;

  assign way[0] = read_a[127:0];
  assign way[1] = read_a[255:128];
  assign way[2] = read_b[127:0];
  assign way[3] = read_b[255:128];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      way_first[index]    = way[index][FIRST_LSB +: GRANULE_W];
      way_last[index]     = way[index][LAST_LSB +: GRANULE_W];
      way_in_range[index] = way_first[index] <= read_key && read_key <= way_last[index];
      way_bad[index]      = ecc_syndrome(way[index][ECC_DATA_W-1:0],
                                         way[index][CHECK_LSB +: ECC_CHECK_W]) != '0;
    end
  end

  // WAY SELECT
  // The select follows the range compare alone. The syndrome only gates the hit bit,
  // which keeps the SEC-DED tree off the path into the field multiplexer.
  logic [3:0]              way_candidate;
  logic [3:0]              way_select;
  logic [MEDIA_BASE_W-1:0] select_base;
  logic [MEDIA_BASE_W-1:0] select_first;
  logic                    select_read;
  logic                    select_write;
  logic                    select_wdis;
  logic                    read_hit;

  assign way_candidate = match_valid & way_in_range;
  assign way_select[0] = way_candidate[0];
  assign way_select[1] = way_candidate[1] && !way_candidate[0];
  assign way_select[2] = way_candidate[2] && way_candidate[1:0] == 2'b00;
  assign way_select[3] = way_candidate[3] && way_candidate[2:0] == 3'b000;

  always_comb begin
    select_base  = '0;
    select_first = '0;
    select_read  = 1'b0;
    select_write = 1'b0;
    select_wdis  = 1'b0;
    for (int index = 0; index < 4; index++) begin
      select_base  = select_base  | ({MEDIA_BASE_W{way_select[index]}} & way[index][BASE_LSB +: MEDIA_BASE_W]);
      select_first = select_first | ({MEDIA_BASE_W{way_select[index]}} & way_first[index][MEDIA_BASE_W-1:0]);
      select_read  = select_read  | (way_select[index] & way[index][READ_BIT]);
      select_write = select_write | (way_select[index] & way[index][WRITE_BIT]);
      select_wdis  = select_wdis  | (way_select[index] & way[index][WDIS_BIT]);
    end
  end

  assign read_hit = (way_select & ~way_bad) != 4'b0000;

  // SYNDROME ERRORS
  // The failing ways are registered before they clear the shared valid bits and move
  // the pointer, which keeps the syndrome tree off the set decode of the way state.
  // The way state masks them for every reader in the cycle they wait here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_ways <= 4'b0000;
    end else begin
      error_ways <= {4{read_valid}} & match_valid & way_bad;
    end
  end

  always_ff @(posedge clk) begin
    error_set <= match_set;
  end

  // MATCH REGISTER
  logic match_clk;

  atc_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (read_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= read_valid && !(bounce && !read_replay);
    end
  end

  always_ff @(posedge match_clk) begin
    decide_replay_q   <= read_replay;
    decide_key_q      <= read_key;
    decide_header_q   <= read_header;
    decide_status     <= read_status;
    decide_entry_q    <= read_entry;
    decide_slot_q     <= read_slot;
    decide_match_q    <= (read_match & ~freed)
                       | ({MISS_ENTRIES{read_near_own}} & opened_own)
                       | ({MISS_ENTRIES{read_near_other}} & opened_other);
    decide_near_own   <= read_key == decide_key_q;
    decide_near_other <= read_key == other_decide_key;
    decide_hit_q      <= read_hit;
    decide_base       <= select_base;
    decide_first      <= select_first;
    decide_read       <= select_read;
    decide_write      <= select_write;
    decide_wdis       <= select_wdis;
  end

  // DECIDE STAGE
  assign decide_valid    = decide_valid_q;
  assign decide_replay   = decide_replay_q;
  assign decide_hit      = decide_hit_q;
  assign decide_entry    = decide_entry_q;
  assign decide_slot     = decide_slot_q;
  assign decide_failed   = decide_status != STATUS_OK;
  assign decide_header   = decide_header_q;
  assign decide_key      = decide_key_q;
  assign decide_match    = (decide_match_q & ~freed)
                         | ({MISS_ENTRIES{decide_near_own}} & opened_own)
                         | ({MISS_ENTRIES{decide_near_other}} & opened_other);

  // OUTPUT STAGE
  logic [MEDIA_BASE_W-1:0] media_granule;
  logic                    rights_ok;
  logic [1:0]              out_status;
  logic                    out_valid;
  logic                    output_clk;

  assign media_granule = decide_base + decide_key_q[MEDIA_BASE_W-1:0] - decide_first;
  assign rights_ok     = WRITE_ACCESS ? decide_write : decide_read;
  assign out_valid     = decide_valid_q && out_enable;

  always_comb begin
    if (decide_replay_q && decide_status != STATUS_OK) begin
      out_status = decide_status;
    end else if (rights_ok) begin
      out_status = STATUS_OK;
    end else begin
      out_status = STATUS_VIOLATION;
    end
  end

  // The media outputs hold the last header while mc_valid is low, so the output
  // register loads only for a header that leaves.
  atc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (out_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_valid <= 1'b0;
      wd_write <= 1'b0;
    end else begin
      mc_valid <= out_valid;
      wd_write <= out_valid && WRITE_ACCESS && out_status == STATUS_OK && decide_wdis;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      mc_addr   <= '0;
      mc_tag    <= '0;
      mc_opcode <= '0;
      mc_status <= STATUS_OK;
    end else begin
      mc_tag    <= decide_header_q[OFFSET_W +: TAG_W];
      mc_opcode <= decide_header_q[OFFSET_W+TAG_W +: OPCODE_W];
      mc_status <= out_status;
      if (out_status == STATUS_OK) begin
        mc_addr <= {media_granule, decide_header_q[OFFSET_W-1:0]};
      end else begin
        mc_addr <= '0;
      end
    end
  end

endmodule
