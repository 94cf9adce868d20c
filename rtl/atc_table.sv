// Table partition: extent lists of the four hosts, walk pipeline and release.
module atc_table
  import atc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  input  logic                 s0_up_valid,
  input  logic [GRANULE_W-1:0] s0_up_key,
  input  logic [4:0]           s0_up_entry,
  input  logic                 s0_up_ack,
  output logic                 s0_dn_valid,
  output logic                 s0_dn_kind,
  output logic [4:0]           s0_dn_entry,
  output logic [ENTRY_W-1:0]   s0_dn_data,
  output logic [1:0]           s0_dn_status,

  input  logic                 s1_up_valid,
  input  logic [GRANULE_W-1:0] s1_up_key,
  input  logic [4:0]           s1_up_entry,
  input  logic                 s1_up_ack,
  output logic                 s1_dn_valid,
  output logic                 s1_dn_kind,
  output logic [4:0]           s1_dn_entry,
  output logic [ENTRY_W-1:0]   s1_dn_data,
  output logic [1:0]           s1_dn_status,

  input  logic                 s2_up_valid,
  input  logic [GRANULE_W-1:0] s2_up_key,
  input  logic [4:0]           s2_up_entry,
  input  logic                 s2_up_ack,
  output logic                 s2_dn_valid,
  output logic                 s2_dn_kind,
  output logic [4:0]           s2_dn_entry,
  output logic [ENTRY_W-1:0]   s2_dn_data,
  output logic [1:0]           s2_dn_status,

  input  logic                 s3_up_valid,
  input  logic [GRANULE_W-1:0] s3_up_key,
  input  logic [4:0]           s3_up_entry,
  input  logic                 s3_up_ack,
  output logic                 s3_dn_valid,
  output logic                 s3_dn_kind,
  output logic [4:0]           s3_dn_entry,
  output logic [ENTRY_W-1:0]   s3_dn_data,
  output logic [1:0]           s3_dn_status,

  input  logic                 fw_valid,
  output logic                 fw_ready,
  input  logic [2:0]           fw_op,
  input  logic [1:0]           fw_host,
  input  logic [8:0]           fw_index,
  input  logic [ENTRY_W-1:0]   fw_data,
  output logic                 fw_done,
  output logic                 fw_error,
  output logic [ENTRY_W-1:0]   fw_rdata,
  output logic [3:0]           fw_hold,
  output logic                 fw_release_busy,
  output logic                 fw_release_done
);

  localparam int HOSTS = 4;
  localparam int BANKS = 8;
  localparam int LEVEL1_KEYS = 8;
  localparam int GROUP_KEYS = 8;
  localparam int STORED_W = ECC_DATA_W + ECC_CHECK_W;

  typedef struct packed {
    logic [1:0]           host;
    logic [GRANULE_W-1:0] key;
    logic [4:0]           entry;
  } walk_t;

  // SLICE PORTS
  logic [HOSTS-1:0]     up_valid;
  logic [GRANULE_W-1:0] up_key   [HOSTS];
  logic [4:0]           up_entry [HOSTS];
  logic [HOSTS-1:0]     up_ack;
  logic [HOSTS-1:0]     dn_valid;
  logic [HOSTS-1:0]     dn_kind;
  logic [4:0]           dn_entry  [HOSTS];
  logic [ENTRY_W-1:0]   dn_data   [HOSTS];
  logic [1:0]           dn_status [HOSTS];

  assign up_valid = {s3_up_valid, s2_up_valid, s1_up_valid, s0_up_valid};
  assign up_ack   = {s3_up_ack, s2_up_ack, s1_up_ack, s0_up_ack};

  assign up_key[0]   = s0_up_key;
  assign up_key[1]   = s1_up_key;
  assign up_key[2]   = s2_up_key;
  assign up_key[3]   = s3_up_key;
  assign up_entry[0] = s0_up_entry;
  assign up_entry[1] = s1_up_entry;
  assign up_entry[2] = s2_up_entry;
  assign up_entry[3] = s3_up_entry;

  assign s0_dn_valid  = dn_valid[0];
  assign s0_dn_kind   = dn_kind[0];
  assign s0_dn_entry  = dn_entry[0];
  assign s0_dn_data   = dn_data[0];
  assign s0_dn_status = dn_status[0];
  assign s1_dn_valid  = dn_valid[1];
  assign s1_dn_kind   = dn_kind[1];
  assign s1_dn_entry  = dn_entry[1];
  assign s1_dn_data   = dn_data[1];
  assign s1_dn_status = dn_status[1];
  assign s2_dn_valid  = dn_valid[2];
  assign s2_dn_kind   = dn_kind[2];
  assign s2_dn_entry  = dn_entry[2];
  assign s2_dn_data   = dn_data[2];
  assign s2_dn_status = dn_status[2];
  assign s3_dn_valid  = dn_valid[3];
  assign s3_dn_kind   = dn_kind[3];
  assign s3_dn_entry  = dn_entry[3];
  assign s3_dn_data   = dn_data[3];
  assign s3_dn_status = dn_status[3];

  // COMMAND UNIT
  logic [1:0]                command_host;
  logic [8:0]                command_index;
  logic [ENTRY_W-1:0]        command_data;
  logic [7:0]                command_check;
  logic                      command_index_access;
  logic                      command_index_write;
  logic                      command_bank_access;
  logic                      command_bank_write;
  logic                      level1_write;
  logic                      release_start;
  logic                      slot_request;
  logic                      slot_second;
  logic [31:0]               index_key_read;
  logic [ENTRY_W-1:0]        bank_word_read;
  logic [HOSTS-1:0]          host_busy;
  logic                      release_busy;
  logic                      release_send;
  logic [2*MEDIA_BASE_W-1:0] release_interval;
  logic                      pipeline_empty;

  logic                      index_token;
  logic                      index_second;
  logic                      group_token;
  logic                      bank_token;
  logic                      row_token;

  atc_table_command u_command (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fw_valid         (fw_valid),
    .fw_ready         (fw_ready),
    .fw_op            (fw_op),
    .fw_host          (fw_host),
    .fw_index         (fw_index),
    .fw_data          (fw_data),
    .fw_done          (fw_done),
    .fw_error         (fw_error),
    .fw_rdata         (fw_rdata),
    .fw_hold          (fw_hold),
    .command_host     (command_host),
    .command_index    (command_index),
    .command_data     (command_data),
    .command_check    (command_check),
    .index_access     (command_index_access),
    .index_write      (command_index_write),
    .bank_access      (command_bank_access),
    .bank_write       (command_bank_write),
    .level1_write     (level1_write),
    .release_start    (release_start),
    .slot_request     (slot_request),
    .slot_second      (slot_second),
    .index_slot_write (index_token && index_second),
    .group_slot       (group_token),
    .bank_slot        (bank_token),
    .row_slot         (row_token),
    .index_key_read   (index_key_read),
    .bank_word_read   (bank_word_read),
    .host_busy        (host_busy),
    .release_busy     (release_busy)
  );

  // RELEASE SEQUENCER
  atc_table_release u_release (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (release_start),
    .start_interval (command_data[2*MEDIA_BASE_W-1:0]),
    .pipeline_empty (pipeline_empty),
    .up_ack         (up_ack),
    .busy           (release_busy),
    .send           (release_send),
    .interval       (release_interval),
    .done           (fw_release_done)
  );

  assign fw_release_busy = release_busy;

  // WALK QUEUES
  logic [HOSTS-1:0]     queue_not_empty;
  logic [GRANULE_W-1:0] queue_key   [HOSTS];
  logic [4:0]           queue_entry [HOSTS];
  logic [HOSTS-1:0]     grant;

  for (genvar host = 0; host < HOSTS; host++) begin : g_queue
    atc_table_queue u_queue (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (up_valid[host]),
      .push_key   (up_key[host]),
      .push_entry (up_entry[host]),
      .pop        (grant[host]),
      .not_empty  (queue_not_empty[host]),
      .head_key   (queue_key[host]),
      .head_entry (queue_entry[host])
    );
  end

  // ARBITER
  // Command slots and a release in progress take precedence over every queue.
  logic [HOSTS-1:0] eligible;
  logic [1:0]       last_grant;
  logic [1:0]       grant_host;
  logic             grant_any;
  logic [1:0]       candidate;

  assign eligible = queue_not_empty & ~fw_hold & {HOSTS{!release_busy && !slot_request}};

  always_comb begin
    grant      = '0;
    grant_host = '0;
    grant_any  = 1'b0;
    candidate  = '0;
    for (int step = 1; step <= HOSTS; step++) begin
      candidate = last_grant + 2'(step);
      if (!grant_any && eligible[candidate]) begin
        grant[candidate] = 1'b1;
        grant_host       = candidate;
        grant_any        = 1'b1;
      end
    end
  end

  // LEVEL-1 KEYS
  logic [GRANULE_W-1:0] level1_key   [HOSTS][LEVEL1_KEYS];
  logic                 level1_valid [HOSTS][LEVEL1_KEYS];

  for (genvar host = 0; host < HOSTS; host++) begin : g_level1_host
    for (genvar slot = 0; slot < LEVEL1_KEYS; slot++) begin : g_level1_slot
      logic                 key_clk;
      logic                 valid_bit;
      logic [GRANULE_W-1:0] key;

      atc_clock_gate u_gate (
        .clk       (core_clk),
        .enable    ((level1_write && command_host == 2'(host) && command_index[2:0] == 3'(slot)) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      always_ff @(posedge key_clk) begin
        if (!rst_n) begin
          valid_bit <= 1'b0;
        end else begin
          valid_bit <= command_data[31];
        end
      end

      always_ff @(posedge key_clk) begin
        key <= command_data[GRANULE_W-1:0];
      end

      assign level1_valid[host][slot] = valid_bit;
      assign level1_key[host][slot]   = key;
    end
  end

  // PIPELINE CONTROL
  logic        pick_valid;
  logic        pick_token;
  logic        pick_second;
  logic        index_valid;
  logic        group_valid;
  logic        bank_valid;
  logic        row_valid;
  logic        raw_valid;
  logic        fixed_valid;
  logic        match_valid;
  logic        result_valid;
  walk_t       pick_walk;
  walk_t       index_walk;
  walk_t       group_walk;
  walk_t       bank_walk;
  walk_t       row_walk;
  walk_t       raw_walk;
  walk_t       fixed_walk;
  logic [1:0]  match_host;
  logic [1:0]  result_host;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_grant   <= '0;
      pick_valid   <= 1'b0;
      pick_token   <= 1'b0;
      pick_second  <= 1'b0;
      index_valid  <= 1'b0;
      index_token  <= 1'b0;
      index_second <= 1'b0;
      group_valid  <= 1'b0;
      group_token  <= 1'b0;
      bank_valid   <= 1'b0;
      bank_token   <= 1'b0;
      row_valid    <= 1'b0;
      row_token    <= 1'b0;
      raw_valid    <= 1'b0;
      fixed_valid  <= 1'b0;
      match_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (grant_any) begin
        last_grant <= grant_host;
      end
      pick_valid   <= grant_any;
      pick_token   <= slot_request;
      pick_second  <= slot_second;
      index_valid  <= pick_valid;
      index_token  <= pick_token;
      index_second <= pick_second;
      group_valid  <= index_valid;
      group_token  <= index_token;
      bank_valid   <= group_valid;
      bank_token   <= group_token;
      row_valid    <= bank_valid;
      row_token    <= bank_token;
      raw_valid    <= row_valid;
      fixed_valid  <= raw_valid;
      match_valid  <= fixed_valid;
      result_valid <= match_valid;
    end
  end

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      host_busy[host] = (pick_valid   && pick_walk.host  == 2'(host))
                     || (index_valid  && index_walk.host == 2'(host))
                     || (group_valid  && group_walk.host == 2'(host))
                     || (bank_valid   && bank_walk.host  == 2'(host))
                     || (row_valid    && row_walk.host   == 2'(host))
                     || (raw_valid    && raw_walk.host   == 2'(host))
                     || (fixed_valid  && fixed_walk.host == 2'(host))
                     || (match_valid  && match_host      == 2'(host))
                     || (result_valid && result_host     == 2'(host));
    end
  end

  assign pipeline_empty = !(pick_valid || index_valid || group_valid || bank_valid
                            || row_valid || raw_valid || fixed_valid || match_valid
                            || result_valid);

  // PICK STAGE
  logic             pick_clk;
  logic [HOSTS-1:0] pick_grant;          // one-hot copy of the host

  atc_clock_gate u_pick_gate (
    .clk       (core_clk),
    .enable    (grant_any || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_grant      <= grant;
    pick_walk.host  <= grant_host;
    pick_walk.key   <= queue_key[grant_host];
    pick_walk.entry <= queue_entry[grant_host];
  end

  // Level-1 compare. The host's keys are selected with the one-hot grant, and
  // the slot is encoded in the next stage, to keep this path short.
  logic [LEVEL1_KEYS-1:0] level1_match;

  always_comb begin
    for (int slot = 0; slot < LEVEL1_KEYS; slot++) begin
      logic [GRANULE_W-1:0] key;
      logic                 valid;
      key   = '0;
      valid = 1'b0;
      for (int host = 0; host < HOSTS; host++) begin
        key   = key | ({GRANULE_W{pick_grant[host]}} & level1_key[host][slot]);
        valid = valid | (pick_grant[host] && level1_valid[host][slot]);
      end
      level1_match[slot] = valid && key <= pick_walk.key;
    end
  end

  // INDEX STAGE
  logic                   index_clk;
  logic [LEVEL1_KEYS-1:0] index_level1_match;
  logic                   index_level1_hit;
  logic [2:0]             index_level1_slot;

  atc_clock_gate u_index_gate (
    .clk       (core_clk),
    .enable    (pick_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_walk         <= pick_walk;
    index_level1_match <= level1_match;
  end

  // Highest matching slot
  always_comb begin
    index_level1_hit  = 1'b0;
    index_level1_slot = '0;
    for (int slot = 0; slot < LEVEL1_KEYS; slot++) begin
      if (index_level1_match[slot]) begin
        index_level1_hit  = 1'b1;
        index_level1_slot = 3'(slot);
      end
    end
  end

  // Index SRAM
  logic         index_enable;
  logic         index_write_enable;
  logic [5:0]   index_address;
  logic [255:0] index_write_data;
  logic [255:0] index_read_data;

  assign index_enable       = (index_valid && index_level1_hit) || (index_token && command_index_access);
  assign index_write_enable = index_token && index_second && command_index_write;
  assign index_address      = index_token ? {1'b0, command_host, command_index[5:3]}
                                          : {1'b0, index_walk.host, index_level1_slot};

  // The write slot follows the read slot directly, so the word read for the
  // key update is on the SRAM output in the cycle of the write.
  always_comb begin
    index_write_data = index_read_data;
    for (int slot = 0; slot < GROUP_KEYS; slot++) begin
      if (command_index[2:0] == 3'(slot)) begin
        index_write_data[32*slot+:32] = {^command_data[GRANULE_W-1:0], command_data[GRANULE_W-1:0]};
      end
    end
  end

  atc_sram_64x256 u_index (
    .clk          (core_clk),
    .chip_enable  (index_enable),
    .write_enable (index_write_enable),
    .address      (index_address),
    .write_data   (index_write_data),
    .read_data    (index_read_data)
  );

  // GROUP STAGE
  logic       group_clk;
  logic       group_level1_hit;
  logic [2:0] group_level1_slot;

  atc_clock_gate u_group_gate (
    .clk       (core_clk),
    .enable    (index_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_walk        <= index_walk;
    group_level1_hit  <= index_level1_hit;
    group_level1_slot <= index_level1_slot;
  end

  // Group compare on the SRAM output
  logic [GROUP_KEYS-1:0] group_parity_error;
  logic                  group_found;
  logic [2:0]            group_slot;
  logic                  group_reading;
  logic [1:0]            group_status;

  always_comb begin
    group_found = 1'b0;
    group_slot  = '0;
    for (int slot = 0; slot < GROUP_KEYS; slot++) begin
      group_parity_error[slot] = ^index_read_data[32*slot+:32];
      if (index_read_data[32*slot+:GRANULE_W] <= group_walk.key) begin
        group_found = 1'b1;
        group_slot  = 3'(slot);
      end
    end
  end

  always_comb begin
    group_reading = 1'b0;
    group_status  = STATUS_UNMAPPED;
    if (!group_level1_hit) begin
      group_status = STATUS_UNMAPPED;
    end else if (group_parity_error != '0) begin
      group_status = STATUS_UNCORRECTED;
    end else if (!group_found) begin
      group_status = STATUS_UNMAPPED;
    end else begin
      group_reading = 1'b1;
    end
  end

  assign index_key_read = index_read_data[32*command_index[2:0]+:32];

  // BANK STAGE
  logic       bank_clk;
  logic [2:0] bank_level1_slot;
  logic [2:0] bank_group_slot;
  logic       bank_reading;
  logic [1:0] bank_status;

  atc_clock_gate u_bank_gate (
    .clk       (core_clk),
    .enable    (group_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_walk        <= group_walk;
    bank_level1_slot <= group_level1_slot;
    bank_group_slot  <= group_slot;
    bank_reading     <= group_reading;
    bank_status      <= group_status;
  end

  // Bank SRAMs
  logic [7:0]         bank_address;
  logic [ENTRY_W-1:0] bank_write_data;
  logic [ENTRY_W-1:0] bank_read_data [BANKS];

  assign bank_address    = bank_token ? {command_host, command_index[8:3]}
                                      : {bank_walk.host, bank_level1_slot, bank_group_slot};
  assign bank_write_data = {{(ENTRY_W - STORED_W){1'b0}},
                            command_check,
                            command_data[ECC_DATA_W-1:0]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic command_here;

    assign command_here = bank_token && command_bank_access && command_index[2:0] == 3'(bank);

    atc_sram_256x128 u_sram (
      .clk          (core_clk),
      .chip_enable  ((bank_valid && bank_reading) || command_here),
      .write_enable (command_here && command_bank_write),
      .address      (bank_address),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // ROW STAGE
  logic       row_clk;
  logic       row_reading;
  logic [1:0] row_status;

  atc_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (bank_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_walk    <= bank_walk;
    row_reading <= bank_reading;
    row_status  <= bank_status;
  end

  assign bank_word_read = bank_read_data[command_index[2:0]];

  // RAW STAGE
  // The row is registered straight off the banks, because correction and
  // range match do not fit in the cycle after the read.
  logic                raw_clk;
  logic                raw_reading;
  logic [1:0]          raw_status;
  logic [STORED_W-1:0] raw_stored [BANKS];

  atc_clock_gate u_raw_gate (
    .clk       (core_clk),
    .enable    (row_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_walk    <= row_walk;
    raw_reading <= row_reading;
    raw_status  <= row_status;
  end

  // CORRECTION
  logic [ECC_DATA_W-1:0]  corrected_data  [BANKS];
  logic [ECC_CHECK_W-1:0] corrected_check [BANKS];
  logic [BANKS-1:0]       corrected_double;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_correct
    logic                raw_bank_clk;
    logic [STORED_W-1:0] stored;

    atc_clock_gate u_raw_bank_gate (
      .clk       (core_clk),
      .enable    ((row_valid && row_reading) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (raw_bank_clk)
    );

    always_ff @(posedge raw_bank_clk) begin
      stored <= bank_read_data[bank][STORED_W-1:0];
    end

    assign raw_stored[bank] = stored;

    atc_table_correct u_correct (
      .stored       (raw_stored[bank]),
      .data         (corrected_data[bank]),
      .check        (corrected_check[bank]),
      .double_error (corrected_double[bank])
    );
  end

  // FIXED STAGE
  logic                   fixed_clk;
  logic                   fixed_reading;
  logic [1:0]             fixed_status;
  logic [ECC_DATA_W-1:0]  fixed_data   [BANKS];
  logic [ECC_CHECK_W-1:0] fixed_check  [BANKS];
  logic [BANKS-1:0]       fixed_double;

  atc_clock_gate u_fixed_gate (
    .clk       (core_clk),
    .enable    (raw_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (fixed_clk)
  );

  always_ff @(posedge fixed_clk) begin
    fixed_walk    <= raw_walk;
    fixed_reading <= raw_reading;
    fixed_status  <= raw_status;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fixed
    logic                   fixed_bank_clk;
    logic [ECC_DATA_W-1:0]  data;
    logic [ECC_CHECK_W-1:0] check;
    logic                   double_error;

    atc_clock_gate u_fixed_bank_gate (
      .clk       (core_clk),
      .enable    ((raw_valid && raw_reading) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (fixed_bank_clk)
    );

    always_ff @(posedge fixed_bank_clk) begin
      data         <= corrected_data[bank];
      check        <= corrected_check[bank];
      double_error <= corrected_double[bank];
    end

    assign fixed_data[bank]   = data;
    assign fixed_check[bank]  = check;
    assign fixed_double[bank] = double_error;
  end

  // Range compare of the corrected entries
  logic [BANKS-1:0] fixed_hit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fixed_hit[bank] = fixed_reading
                     && !fixed_double[bank]
                     && fixed_data[bank][PRESENT_BIT]
                     && fixed_data[bank][FIRST_LSB+:GRANULE_W] <= fixed_walk.key
                     && fixed_walk.key <= fixed_data[bank][LAST_LSB+:GRANULE_W];
    end
  end

  // MATCH STAGE
  // The corrected row is carried one more stage, because syndrome, correction,
  // range compare and select do not fit in two cycles.
  logic                match_clk;
  logic [4:0]          match_entry;
  logic                match_reading;
  logic [1:0]          match_status;
  logic [BANKS-1:0]    match_hit;
  logic                match_double;
  logic [STORED_W-1:0] match_stored [BANKS];

  atc_clock_gate u_match_gate (
    .clk       (core_clk),
    .enable    (fixed_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_host    <= fixed_walk.host;
    match_entry   <= fixed_walk.entry;
    match_reading <= fixed_reading;
    match_status  <= fixed_status;
    match_hit     <= fixed_hit;
    match_double  <= (fixed_double != '0);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_match
    logic                match_bank_clk;
    logic [STORED_W-1:0] stored;

    atc_clock_gate u_match_bank_gate (
      .clk       (core_clk),
      .enable    ((fixed_valid && fixed_reading) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (match_bank_clk)
    );

    always_ff @(posedge match_bank_clk) begin
      stored <= {fixed_check[bank], fixed_data[bank]};
    end

    assign match_stored[bank] = stored;
  end

  // Lowest hit bank wins
  logic [BANKS-1:0]    lowest_hit;
  logic [STORED_W-1:0] selected;
  logic [1:0]          walk_status;

  assign lowest_hit = match_hit & ~(match_hit - BANKS'(1));

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected = selected | ({STORED_W{lowest_hit[bank]}} & match_stored[bank]);
    end
  end

  always_comb begin
    if (!match_reading) begin
      walk_status = match_status;
    end else if (match_hit != '0) begin
      walk_status = STATUS_OK;
    end else if (match_double) begin
      walk_status = STATUS_UNCORRECTED;
    end else begin
      walk_status = STATUS_UNMAPPED;
    end
  end

  // RESULT STAGE
  // The selected entry is registered once here before it fans out to the four
  // down channels, which sit on opposite edges of the partition.
  logic                result_clk;
  logic [4:0]          result_entry;
  logic [1:0]          result_status;
  logic [STORED_W-1:0] result_stored;

  atc_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (match_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_host   <= match_host;
    result_entry  <= match_entry;
    result_status <= walk_status;
    result_stored <= selected;
  end

  // DOWN CHANNELS
  // A release is only sent with the pipeline empty, so it never meets a fill.
  logic               message_kind;
  logic [4:0]         message_entry;
  logic [ENTRY_W-1:0] message_data;
  logic [1:0]         message_status;

  assign message_kind   = release_send ? DN_RELEASE : DN_FILL;
  assign message_entry  = release_send ? '0 : result_entry;
  assign message_data   = release_send ? {{(ENTRY_W - 2 * MEDIA_BASE_W){1'b0}}, release_interval}
                                       : {{(ENTRY_W - STORED_W){1'b0}}, result_stored};
  assign message_status = release_send ? STATUS_OK : result_status;

  for (genvar host = 0; host < HOSTS; host++) begin : g_down
    logic               load;
    logic               down_clk;
    logic               kind;
    logic [4:0]         entry;
    logic [1:0]         status;
    logic [ENTRY_W-1:0] data;

    assign load = (result_valid && result_host == 2'(host)) || release_send;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        dn_valid[host] <= 1'b0;
      end else begin
        dn_valid[host] <= load;
      end
    end

    atc_clock_gate u_down_gate (
      .clk       (core_clk),
      .enable    (load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (down_clk)
    );

    always_ff @(posedge down_clk) begin
      if (!rst_n) begin
        kind   <= DN_FILL;
        entry  <= '0;
        status <= STATUS_OK;
      end else begin
        kind   <= message_kind;
        entry  <= message_entry;
        status <= message_status;
      end
    end

    always_ff @(posedge down_clk) begin
      data <= message_data;
    end

    assign dn_kind[host]   = kind;
    assign dn_entry[host]  = entry;
    assign dn_status[host] = status;
    assign dn_data[host]   = data;
  end

  // SCAN
  // Chains are stitched after synthesis, so the RTL ties the outputs low.
  logic unused;

  assign unused   = ^{test_mode, scan_in, command_data[ENTRY_W-1:ECC_DATA_W]};
  assign scan_out = '0;

endmodule
