// Miss entries of the slice: coalescing, walk requests and replay of parked headers.
module atc_slice_miss
  import atc_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // DECIDE STAGE (index 0 Req, 1 RwD)
  input  logic [1:0]                              decide_valid,
  input  logic [1:0]                              decide_replay,
  input  logic [1:0]                              decide_hit,
  input  logic [1:0][GRANULE_W-1:0]               decide_key,
  input  logic [1:0][OFFSET_W+TAG_W+OPCODE_W-1:0] decide_header,
  input  logic [1:0][4:0]                         decide_entry,
  input  logic [1:0][1:0]                         decide_slot,
  input  logic [1:0]                              decide_failed,  // the replay was staged after a failed walk
  input  logic [1:0][MISS_ENTRIES-1:0]            decide_match,
  output logic [1:0]                              out_enable,
  output logic [1:0]                              bounce,

  // ENTRY STATE FOR THE LOOKUPS
  output logic [MISS_ENTRIES-1:0]                 entry_valid,
  output logic [MISS_ENTRIES*GRANULE_W-1:0]       entry_keys,
  output logic [1:0][MISS_ENTRIES-1:0]            opened,
  output logic [MISS_ENTRIES-1:0]                 freed,

  // REPLAY
  input  logic [1:0]                              block,          // channel input registers that cannot load
  input  logic                                    req_scan,       // the release scan holds the Req copy
  input  logic [1:0]                              replay_take,
  output logic [1:0]                              replay_valid,
  output logic [GRANULE_W-1:0]                    replay_key,
  output logic [OFFSET_W+TAG_W+OPCODE_W-1:0]      replay_header,
  output logic [1:0]                              replay_status,
  output logic [4:0]                              replay_entry,
  output logic [1:0]                              replay_slot,

  // WALK REQUESTS
  output logic                                    up_valid,
  output logic [GRANULE_W-1:0]                    up_key,
  output logic [4:0]                              up_entry,

  // FILLS
  input  logic                                    fill_done,       // also returns the walk credit
  input  logic [4:0]                              fill_entry,
  input  logic [1:0]                              fill_status,
  output logic [GRANULE_W-1:0]                    fill_key         // key of fill_entry
);

  localparam int HEADER_W = OFFSET_W + TAG_W + OPCODE_W;
  localparam int SLOTS    = 4;
  localparam int CREDITS  = 4;

  // ENTRY STATES
  localparam logic [1:0] WAIT_WALK = 2'd0;
  localparam logic [1:0] WALKING   = 2'd1;
  localparam logic [1:0] REPLAYING = 2'd2;

  // SLOT STATES
  localparam logic [1:0] EMPTY  = 2'd0;
  localparam logic [1:0] PARKED = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] DONE   = 2'd3;

  // ENTRY STORAGE
  logic [GRANULE_W-1:0] key          [MISS_ENTRIES];
  logic [1:0]           state        [MISS_ENTRIES];
  logic [1:0]           status       [MISS_ENTRIES];
  logic [2:0]           used         [MISS_ENTRIES];   // slots taken since the entry opened
  logic [1:0]           slot_state   [MISS_ENTRIES][SLOTS];
  logic                 slot_late    [MISS_ENTRIES][SLOTS];  // parked after the entry's walk was issued
  logic                 slot_channel [MISS_ENTRIES][SLOTS];
  logic [HEADER_W-1:0]  slot_header  [MISS_ENTRIES][SLOTS];

  // LOWEST SET BIT
  // Prefix OR in log depth, so the search over all entries stays a balanced tree.
  function automatic logic [MISS_ENTRIES-1:0] lowest_entry(input logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < MISS_ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] above_entry(input logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < MISS_ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] entry_decode(input logic [4:0] index);
    logic [MISS_ENTRIES-1:0] one_hot;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      one_hot[entry] = index == 5'(entry);
    end
    return one_hot;
  endfunction

  function automatic logic [GRANULE_W-1:0] entry_key(input logic [MISS_ENTRIES*GRANULE_W-1:0] keys,
                                                     input logic [MISS_ENTRIES-1:0]           one_hot);
    logic [GRANULE_W-1:0] selected;
    selected = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      selected = selected | ({GRANULE_W{one_hot[entry]}} & keys[entry*GRANULE_W +: GRANULE_W]);
    end
    return selected;
  endfunction

  function automatic logic [1:0] status_of(input logic [MISS_ENTRIES-1:0] one_hot);
    logic [1:0] selected;
    selected = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      selected = selected | ({2{one_hot[entry]}} & status[entry]);
    end
    return selected;
  endfunction

  function automatic logic [4:0] entry_index(input logic [MISS_ENTRIES-1:0] one_hot);
    logic [4:0] index;
    index = 5'd0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      index = index | ({5{one_hot[entry]}} & 5'(entry));
    end
    return index;
  endfunction

  // ENTRY VIEWS
  logic [MISS_ENTRIES-1:0] replaying;
  logic [MISS_ENTRIES-1:0] room_one;               // at least one free slot
  logic [SLOTS-1:0]        held [2][MISS_ENTRIES];  // slots parked or replaying, per channel
  logic [MISS_ENTRIES-1:0] pending [2];             // parked or replaying headers of a channel
  logic [MISS_ENTRIES-1:0] replay_ready;
  logic [SLOTS-1:0]        replay_slots [MISS_ENTRIES];  // parked slots outside a Req scan
  logic [MISS_ENTRIES-1:0] walk_ready;
  logic [MISS_ENTRIES-1:0] decide_one_hot [2];
  logic [MISS_ENTRIES-1:0] fill_one_hot;

  assign decide_one_hot[0] = entry_decode(decide_entry[0]);
  assign decide_one_hot[1] = entry_decode(decide_entry[1]);
  assign fill_one_hot      = entry_decode(fill_entry);
  assign fill_key          = entry_key(entry_keys, fill_one_hot);

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      replaying[entry]  = entry_valid[entry] && state[entry] == REPLAYING;
      room_one[entry]   = used[entry] < 3'd4;
      walk_ready[entry] = entry_valid[entry] && state[entry] == WAIT_WALK;
      for (int channel = 0; channel < 2; channel++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          held[channel][entry][slot] = slot_channel[entry][slot] == 1'(channel)
                                     && (slot_state[entry][slot] == PARKED || slot_state[entry][slot] == ISSUED);
        end
        pending[channel][entry] = held[channel][entry] != '0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        replay_slots[entry][slot] = slot_state[entry][slot] == PARKED && (slot_channel[entry][slot] || !req_scan);
      end
      replay_ready[entry] = replaying[entry] && replay_slots[entry] != '0;
    end
  end

  // FREE ENTRY
  logic [MISS_ENTRIES-1:0] free_first;
  logic                    free_any;

  assign free_first = lowest_entry(~entry_valid);
  assign free_any   = free_first != '0;

  // DECISION
  // A header that matches an entry parks behind it while the entry waits for its fill,
  // while its own channel still has headers there, or when it misses. A header that
  // misses with no entry opens one. One header a cycle parks or opens, alternating
  // between the channels when both want to. The other one, or one that finds no room,
  // bounces. A fresh miss that parks on a replaying entry makes it walk again.
  //
  // A channel bounced for want of an entry or slot is owed the next one. Until it parks
  // or opens, the other channel may not open the last free entry, and it wins the turn.
  // When both are owed, the one owed first goes first. Without this, a channel whose
  // queue rewinds after a bounce can miss every freed entry while the other streams misses.
  //
  // A replay leaves only when no older header of its channel is left in the entry,
  // because an older replay that missed may be parked there for the next walk.
  // Otherwise it parks again without a walk. A failed replay leaves with the status
  // it was staged with, since the entry's own status changes if it walks again while
  // the replay is in flight. A failed replay of a header that parked after the entry's
  // walk was issued makes the entry walk again instead, because that walk may have read
  // the table before the header was accepted.
  logic [1:0] fresh;
  logic [1:0] replay;
  logic [1:0] match_any;
  logic [1:0] match_replaying;
  logic [1:0] match_pending;
  logic [1:0] match_room;
  logic [1:0] need_park;
  logic [1:0] need_open;
  logic [1:0] want;
  logic [1:0] room;
  logic [1:0] write;
  logic       writer;                              // channel that parks or opens
  logic       rwd_first;                           // RwD wins the next conflict
  logic [1:0] owed;                                // bounced for want of an entry or slot
  logic       owed_rwd_first;                      // RwD was owed first, when both are
  logic       turn_rwd;                            // RwD has the turn
  logic       free_two;                            // two entries or more are free
  logic [1:0] open_ok;
  logic [1:0] starved;
  logic [1:0] decide_late;
  logic [1:0] rewalk;                              // a fresh miss joins a replaying entry
  logic [1:0] replay_entry_ok;
  logic [1:0] replay_behind;                       // an older header of the channel is still in the entry
  logic [1:0] replay_out;
  logic [1:0] replay_revert;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      fresh[channel]           = decide_valid[channel] && !decide_replay[channel];
      replay[channel]          = decide_valid[channel] && decide_replay[channel];
      match_any[channel]       = decide_match[channel] != '0;
      match_replaying[channel] = (decide_match[channel] & replaying) != '0;
      match_pending[channel]   = (decide_match[channel] & pending[channel]) != '0;
      match_room[channel]      = (decide_match[channel] & room_one) != '0;
      need_park[channel]       = fresh[channel] && match_any[channel]
                               && (!match_replaying[channel] || match_pending[channel] || !decide_hit[channel]);
      need_open[channel]       = fresh[channel] && !match_any[channel] && !decide_hit[channel];
      want[channel]            = need_park[channel] || need_open[channel];
      open_ok[channel]         = free_any && (free_two || !owed[1 - channel]
                                              || (owed[channel] && turn_rwd == 1'(channel)));
      room[channel]            = need_park[channel] ? match_room[channel] : open_ok[channel];

      rewalk[channel]          = need_park[channel] && match_replaying[channel] && !match_pending[channel];

      replay_entry_ok[channel] = (decide_one_hot[channel] & replaying) != '0;
      replay_behind[channel]   = 1'b0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        for (int slot = 0; slot < SLOTS - 1; slot++) begin
          replay_behind[channel] = replay_behind[channel]
                                 | (decide_one_hot[channel][entry] && held[channel][entry][slot]
                                    && 2'(slot) < decide_slot[channel]);
        end
      end
      decide_late[channel]     = 1'b0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          decide_late[channel] = decide_late[channel]
                               | (decide_one_hot[channel][entry] && slot_late[entry][slot]
                                  && decide_slot[channel] == 2'(slot));
        end
      end
      replay_out[channel]      = replay[channel] && replay_entry_ok[channel] && !replay_behind[channel]
                               && ((decide_failed[channel] && !decide_late[channel]) || decide_hit[channel]);
      replay_revert[channel]   = replay[channel] && replay_entry_ok[channel] && !replay_behind[channel]
                               && (!decide_failed[channel] || decide_late[channel]) && !decide_hit[channel];
    end

    writer   = want[1] && (!want[0] || turn_rwd);
    write[0] = want[0] && !writer && room[0];
    write[1] = want[1] && writer && room[1];

    for (int channel = 0; channel < 2; channel++) begin
      bounce[channel]     = want[channel] && !write[channel];
      starved[channel]    = want[channel] && writer == 1'(channel) && !room[channel];
      out_enable[channel] = replay_out[channel]
                          || (fresh[channel] && !need_park[channel] && !need_open[channel]);
    end
  end

  // TURN
  assign free_two = (~entry_valid & ~free_first) != '0;
  assign turn_rwd = owed == 2'b11 ? owed_rwd_first : owed == 2'b00 ? rwd_first : owed[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rwd_first      <= 1'b0;
      owed           <= 2'b00;
      owed_rwd_first <= 1'b0;
    end else begin
      if (want == 2'b11) rwd_first <= !rwd_first;
      for (int channel = 0; channel < 2; channel++) begin
        if (starved[channel]) begin
          owed[channel] <= 1'b1;
        end else if (fresh[channel] && !bounce[channel]) begin
          owed[channel] <= 1'b0;
        end
      end
      if (owed != 2'b11) owed_rwd_first <= owed[1];
    end
  end

  // WRITE BUS
  logic                    write_any;
  logic                    write_open;
  logic [MISS_ENTRIES-1:0] write_match;
  logic [GRANULE_W-1:0]    write_key;
  logic [HEADER_W-1:0]     write_header;

  assign write_any    = write != 2'b00;
  assign write_open   = write_any && need_open[writer];
  assign write_match  = decide_match[writer];
  assign write_key    = decide_key[writer];
  assign write_header = decide_header[writer];

  // REPLAY SELECT
  // One parked header a cycle is staged for replay, from the lowest entry that has one.
  // Within the entry the lowest slot goes first, which keeps each channel's headers in
  // order. The stage register keeps the entry search out of the input register path.
  // Req headers are not staged during a release scan, so that RwD replays go on while
  // the scan holds the Req copy. A fill blocks the staged header for two cycles at most.
  logic [MISS_ENTRIES-1:0]  replay_pick;
  logic [SLOTS-1:0]         slot_pick [MISS_ENTRIES];
  logic                     pick_channel;
  logic [HEADER_W-1:0]      pick_header;
  logic [1:0]               pick_slot;
  logic                     stage_load;
  logic                     staged_valid;
  logic                     staged_channel;

  always_comb begin
    replay_pick  = lowest_entry(replay_ready);
    pick_header  = '0;
    pick_slot    = '0;
    pick_channel = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      slot_pick[entry][0] = replay_slots[entry][0];
      slot_pick[entry][1] = replay_slots[entry][1] && !replay_slots[entry][0];
      slot_pick[entry][2] = replay_slots[entry][2] && replay_slots[entry][1:0] == 2'b00;
      slot_pick[entry][3] = replay_slots[entry][3] && replay_slots[entry][2:0] == 3'b000;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick_header  = pick_header  | ({HEADER_W{replay_pick[entry] && slot_pick[entry][slot]}}
                                       & slot_header[entry][slot]);
        pick_slot    = pick_slot    | ({2{replay_pick[entry] && slot_pick[entry][slot]}} & 2'(slot));
        pick_channel = pick_channel | (replay_pick[entry] && slot_pick[entry][slot] && slot_channel[entry][slot]);
      end
    end
  end

  // REPLAY STAGE
  logic stage_clk;

  assign stage_load = replay_ready != '0 && (!staged_valid || replay_take != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (stage_load) begin
      staged_valid <= 1'b1;
    end else if (replay_take != 2'b00) begin
      staged_valid <= 1'b0;
    end
  end

  atc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_channel <= pick_channel;
    replay_key     <= entry_key(entry_keys, replay_pick);
    replay_header  <= pick_header;
    replay_status  <= status_of(replay_pick);
    replay_entry   <= entry_index(replay_pick);
    replay_slot    <= pick_slot;
  end

  assign replay_valid[0] = staged_valid && !staged_channel && !block[0];
  assign replay_valid[1] = staged_valid && staged_channel && !block[1];

  // WALK ISSUE
  // Round-robin from the entry after the last grant, so that no entry waits for ever.
  logic [2:0]              credits;
  logic [MISS_ENTRIES-1:0] walk_last;
  logic [MISS_ENTRIES-1:0] walk_upper;
  logic [MISS_ENTRIES-1:0] walk_grant;
  logic                    walk_issue;

  assign walk_upper = lowest_entry(walk_ready & above_entry(walk_last));
  assign walk_grant = walk_upper != '0 ? walk_upper : lowest_entry(walk_ready);
  assign walk_issue = walk_grant != '0 && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 3'(CREDITS);
      walk_last <= '0;
      up_valid  <= 1'b0;
      up_key    <= '0;
      up_entry  <= '0;
    end else begin
      credits  <= credits - 3'(walk_issue) + 3'(fill_done);
      up_valid <= walk_issue;
      if (walk_issue) begin
        walk_last <= walk_grant;
        up_entry  <= entry_index(walk_grant);
        up_key    <= entry_key(entry_keys, walk_grant);
      end
    end
  end

  // ENTRY UPDATE
  logic [MISS_ENTRIES-1:0] open_here;
  logic [MISS_ENTRIES-1:0] write_here;
  logic [MISS_ENTRIES-1:0] close;
  logic [MISS_ENTRIES-1:0] control_enable;
  logic [1:0]              state_next      [MISS_ENTRIES];
  logic [1:0]              slot_state_next [MISS_ENTRIES][SLOTS];
  logic                    slot_late_next  [MISS_ENTRIES][SLOTS];
  logic [SLOTS-1:0]        slot_write      [MISS_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      logic busy;

      open_here[entry]  = write_open && free_first[entry];
      write_here[entry] = open_here[entry] || (write_any && !write_open && write_match[entry]);

      // slots are taken in order and not reused before the entry closes
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_write[entry][slot] = write_here[entry] && used[entry] == 3'(slot);
      end

      // state
      state_next[entry] = state[entry];
      if (open_here[entry]) state_next[entry] = WAIT_WALK;
      if (walk_issue && walk_grant[entry]) state_next[entry] = WALKING;
      if (fill_done && fill_one_hot[entry]) state_next[entry] = REPLAYING;
      for (int channel = 0; channel < 2; channel++) begin
        if (replay_revert[channel] && decide_one_hot[channel][entry]) state_next[entry] = WAIT_WALK;
      end
      if (write_here[entry] && !write_open && rewalk[writer]) state_next[entry] = WAIT_WALK;

      // slots
      busy = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state_next[entry][slot] = slot_state[entry][slot];
        if (slot_write[entry][slot]) slot_state_next[entry][slot] = PARKED;
        if (stage_load && replay_pick[entry] && slot_pick[entry][slot]) begin
          slot_state_next[entry][slot] = ISSUED;
        end
        for (int channel = 0; channel < 2; channel++) begin
          if (replay[channel] && decide_one_hot[channel][entry] && decide_slot[channel] == 2'(slot)) begin
            slot_state_next[entry][slot] = replay_out[channel] ? DONE : PARKED;
          end
        end
        busy = busy || slot_state_next[entry][slot] == PARKED || slot_state_next[entry][slot] == ISSUED;
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_late_next[entry][slot] = slot_late[entry][slot];
        if (walk_issue && walk_grant[entry] && slot_state[entry][slot] == PARKED) begin
          slot_late_next[entry][slot] = 1'b0;
        end
        if (slot_write[entry][slot]) begin
          slot_late_next[entry][slot] = state[entry] != WAIT_WALK && state_next[entry] != WAIT_WALK;
        end
      end

      close[entry]          = entry_valid[entry] && state_next[entry] == REPLAYING && !busy;
      control_enable[entry] = write_here[entry] || close[entry]
                           || state_next[entry] != state[entry]
                           || (fill_done && fill_one_hot[entry])
                           || (stage_load && replay_pick[entry])
                           || (replay[0] && decide_one_hot[0][entry])
                           || (replay[1] && decide_one_hot[1][entry]);
    end
  end

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic control_clk;
    logic key_clk;

    atc_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (control_enable[entry] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    atc_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (open_here[entry] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    logic                 stored_valid;
    logic [1:0]           stored_state;
    logic [1:0]           stored_status;
    logic [2:0]           stored_used;
    logic [1:0]           stored_slot_state   [SLOTS];
    logic                 stored_slot_late    [SLOTS];
    logic                 stored_slot_channel [SLOTS];
    logic [GRANULE_W-1:0] stored_key;

    // control
    always_ff @(posedge control_clk) begin
      if (!rst_n || close[entry]) begin
        stored_valid  <= 1'b0;
        stored_state  <= WAIT_WALK;
        stored_status <= STATUS_OK;
        stored_used   <= 3'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          stored_slot_state[slot]   <= EMPTY;
          stored_slot_late[slot]    <= 1'b0;
          stored_slot_channel[slot] <= 1'b0;
        end
      end else begin
        stored_state <= state_next[entry];
        stored_used  <= stored_used + 3'(write_here[entry]);
        if (open_here[entry]) begin
          stored_valid  <= 1'b1;
          stored_status <= STATUS_OK;
        end
        if (fill_done && fill_one_hot[entry]) stored_status <= fill_status;
        for (int slot = 0; slot < SLOTS; slot++) begin
          stored_slot_state[slot] <= slot_state_next[entry][slot];
          stored_slot_late[slot]  <= slot_late_next[entry][slot];
          if (slot_write[entry][slot]) stored_slot_channel[slot] <= writer;
        end
      end
    end

    // key
    always_ff @(posedge key_clk) begin
      stored_key <= write_key;
    end

    // parked headers
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_header
      logic                header_clk;
      logic [HEADER_W-1:0] stored_header;

      atc_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (slot_write[entry][slot] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
      );

      always_ff @(posedge header_clk) begin
        stored_header <= write_header;
      end

      assign slot_header[entry][slot] = stored_header;
    end

    assign entry_valid[entry] = stored_valid;
    assign state[entry]       = stored_state;
    assign status[entry]      = stored_status;
    assign used[entry]        = stored_used;
    assign key[entry]         = stored_key;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign slot_state[entry][slot]   = stored_slot_state[slot];
      assign slot_late[entry][slot]    = stored_slot_late[slot];
      assign slot_channel[entry][slot] = stored_slot_channel[slot];
    end

    assign entry_keys[entry*GRANULE_W +: GRANULE_W] = key[entry];
  end

  // EVENTS FOR THE ENTRY COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= '0;
      freed  <= '0;
    end else begin
      opened[0] <= writer ? '0 : open_here;
      opened[1] <= writer ? open_here : '0;
      freed     <= close;
    end
  end

endmodule
