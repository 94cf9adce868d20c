// Slice partition: the extent cache and miss handling of one head.
`ifndef ATC_MISS_ENTRIES
`define ATC_MISS_ENTRIES 8
`endif

module atc_slice
  import atc_pkg::*;
#(
  parameter int MISS_ENTRIES = `ATC_MISS_ENTRIES
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  // HEAD
  input  logic                    hd_req_valid,
  output logic                    hd_req_ready,
  input  logic [HOST_ADDR_W-1:0]  hd_req_addr,
  input  logic [TAG_W-1:0]        hd_req_tag,
  input  logic [OPCODE_W-1:0]     hd_req_opcode,
  input  logic                    hd_rwd_valid,
  output logic                    hd_rwd_ready,
  input  logic [HOST_ADDR_W-1:0]  hd_rwd_addr,
  input  logic [TAG_W-1:0]        hd_rwd_tag,
  input  logic [OPCODE_W-1:0]     hd_rwd_opcode,

  // MEDIA
  output logic                    mc_req_valid,
  output logic [MEDIA_ADDR_W-1:0] mc_req_addr,
  output logic [TAG_W-1:0]        mc_req_tag,
  output logic [OPCODE_W-1:0]     mc_req_opcode,
  output logic [1:0]              mc_req_status,
  output logic                    mc_rwd_valid,
  output logic [MEDIA_ADDR_W-1:0] mc_rwd_addr,
  output logic [TAG_W-1:0]        mc_rwd_tag,
  output logic [OPCODE_W-1:0]     mc_rwd_opcode,
  output logic [1:0]              mc_rwd_status,

  // WALK UP
  output logic                    up_valid,
  output logic [GRANULE_W-1:0]    up_key,
  output logic [4:0]              up_entry,
  output logic                    up_ack,

  // WALK DOWN
  input  logic                    dn_valid,
  input  logic                    dn_kind,
  input  logic [4:0]              dn_entry,
  input  logic [ENTRY_W-1:0]      dn_data,
  input  logic [1:0]              dn_status,

  // STATUS
  output logic [1:0]              st_ecc_error,
  output logic                    st_wd_write
);

  localparam int HEADER_W = OFFSET_W + TAG_W + OPCODE_W;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // CHANNEL SIGNALS (index 0 Req, 1 RwD)
  logic [1:0]                    block;
  logic [1:0]                    lookup_read;
  logic [1:0][SET_W-1:0]         lookup_set;
  logic [1:0][SET_W-1:0]         match_set;
  logic [1:0][3:0]               match_valid;
  logic [1:0][3:0]               lookup_error_ways;
  logic [1:0][SET_W-1:0]         lookup_error_set;
  logic [1:0][GRANULE_W-1:0]     decide_key;
  logic [1:0]                    decide_valid;
  logic [1:0]                    decide_replay;
  logic [1:0]                    decide_hit;
  logic [1:0][4:0]               decide_entry;
  logic [1:0][1:0]               decide_slot;
  logic [1:0]                    decide_failed;
  logic [1:0][HEADER_W-1:0]      decide_header;
  logic [1:0][MISS_ENTRIES-1:0]  decide_match;
  logic [1:0]                    out_enable;
  logic [1:0]                    bounce;
  logic [1:0]                    replay_take;
  logic [1:0]                    replay_valid;
  logic [GRANULE_W-1:0]          replay_key;
  logic [HEADER_W-1:0]           replay_header;
  logic [1:0]                    replay_status;
  logic [4:0]                    replay_entry;
  logic [1:0]                    replay_slot;
  logic [1:0]                    wd_write;

  // MISS ENTRY SIGNALS
  logic [MISS_ENTRIES-1:0]           entry_valid;
  logic [MISS_ENTRIES*GRANULE_W-1:0] entry_keys;
  logic [1:0][MISS_ENTRIES-1:0]      opened;
  logic [MISS_ENTRIES-1:0]           freed;
  logic                              fill_done;
  logic [4:0]                        fill_entry;
  logic [1:0]                        fill_status;
  logic [GRANULE_W-1:0]              fill_entry_key;

  // CACHE COPIES
  logic [255:0]     req_read_a;
  logic [255:0]     req_read_b;
  logic [255:0]     rwd_read_a;
  logic [255:0]     rwd_read_b;
  logic [255:0]     req_write_data;
  logic [255:0]     rwd_write_data;
  logic             sram_owned;
  logic             scan_busy;
  logic [SET_W-1:0] engine_sram_set;
  logic             read_all;
  logic             scan_read;
  logic             write_a;
  logic             write_b;
  logic             write_enable;
  logic [1:0]       engine_error;

  // WAY STATE SIGNALS
  logic [SET_W-1:0] engine_set;
  logic [3:0]       engine_valid;
  logic [1:0]       engine_victim;
  logic [SET_W-1:0] update_set;
  logic             update_written;
  logic [1:0]       update_victim;
  logic [3:0]       update_clear_ways;
  logic [3:0]       update_error_ways;

  // LOOKUP CHANNELS
  atc_slice_channel #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .WRITE_ACCESS (1'b0)
  ) u_req (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hd_valid         (hd_req_valid),
    .hd_ready         (hd_req_ready),
    .hd_addr          (hd_req_addr),
    .hd_tag           (hd_req_tag),
    .hd_opcode        (hd_req_opcode),
    .mc_valid         (mc_req_valid),
    .mc_addr          (mc_req_addr),
    .mc_tag           (mc_req_tag),
    .mc_opcode        (mc_req_opcode),
    .mc_status        (mc_req_status),
    .wd_write         (wd_write[0]),
    .block            (block[0]),
    .sram_read        (lookup_read[0]),
    .sram_set         (lookup_set[0]),
    .read_a           (req_read_a),
    .read_b           (req_read_b),
    .match_set        (match_set[0]),
    .match_valid      (match_valid[0]),
    .error_ways       (lookup_error_ways[0]),
    .error_set        (lookup_error_set[0]),
    .replay_valid     (replay_valid[0]),
    .replay_key       (replay_key),
    .replay_header    (replay_header),
    .replay_status    (replay_status),
    .replay_entry     (replay_entry),
    .replay_slot      (replay_slot),
    .replay_take      (replay_take[0]),
    .entry_valid      (entry_valid),
    .entry_keys       (entry_keys),
    .opened_own       (opened[0]),
    .opened_other     (opened[1]),
    .freed            (freed),
    .other_decide_key (decide_key[1]),
    .decide_key       (decide_key[0]),
    .decide_valid     (decide_valid[0]),
    .decide_replay    (decide_replay[0]),
    .decide_hit       (decide_hit[0]),
    .decide_entry     (decide_entry[0]),
    .decide_slot      (decide_slot[0]),
    .decide_failed    (decide_failed[0]),
    .decide_header    (decide_header[0]),
    .decide_match     (decide_match[0]),
    .out_enable       (out_enable[0]),
    .bounce           (bounce[0])
  );

  atc_slice_channel #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .WRITE_ACCESS (1'b1)
  ) u_rwd (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hd_valid         (hd_rwd_valid),
    .hd_ready         (hd_rwd_ready),
    .hd_addr          (hd_rwd_addr),
    .hd_tag           (hd_rwd_tag),
    .hd_opcode        (hd_rwd_opcode),
    .mc_valid         (mc_rwd_valid),
    .mc_addr          (mc_rwd_addr),
    .mc_tag           (mc_rwd_tag),
    .mc_opcode        (mc_rwd_opcode),
    .mc_status        (mc_rwd_status),
    .wd_write         (wd_write[1]),
    .block            (block[1]),
    .sram_read        (lookup_read[1]),
    .sram_set         (lookup_set[1]),
    .read_a           (rwd_read_a),
    .read_b           (rwd_read_b),
    .match_set        (match_set[1]),
    .match_valid      (match_valid[1]),
    .error_ways       (lookup_error_ways[1]),
    .error_set        (lookup_error_set[1]),
    .replay_valid     (replay_valid[1]),
    .replay_key       (replay_key),
    .replay_header    (replay_header),
    .replay_status    (replay_status),
    .replay_entry     (replay_entry),
    .replay_slot      (replay_slot),
    .replay_take      (replay_take[1]),
    .entry_valid      (entry_valid),
    .entry_keys       (entry_keys),
    .opened_own       (opened[1]),
    .opened_other     (opened[0]),
    .freed            (freed),
    .other_decide_key (decide_key[0]),
    .decide_key       (decide_key[1]),
    .decide_valid     (decide_valid[1]),
    .decide_replay    (decide_replay[1]),
    .decide_hit       (decide_hit[1]),
    .decide_entry     (decide_entry[1]),
    .decide_slot      (decide_slot[1]),
    .decide_failed    (decide_failed[1]),
    .decide_header    (decide_header[1]),
    .decide_match     (decide_match[1]),
    .out_enable       (out_enable[1]),
    .bounce           (bounce[1])
  );

  // MISS ENTRIES
  atc_slice_miss #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .decide_valid    (decide_valid),
    .decide_replay   (decide_replay),
    .decide_hit      (decide_hit),
    .decide_key      (decide_key),
    .decide_header   (decide_header),
    .decide_entry    (decide_entry),
    .decide_slot     (decide_slot),
    .decide_failed   (decide_failed),
    .decide_match    (decide_match),
    .out_enable      (out_enable),
    .bounce          (bounce),
    .entry_valid     (entry_valid),
    .entry_keys      (entry_keys),
    .opened          (opened),
    .freed           (freed),
    .block           (block),
    .req_scan        (scan_busy),
    .replay_take     (replay_take),
    .replay_valid    (replay_valid),
    .replay_key      (replay_key),
    .replay_header   (replay_header),
    .replay_status   (replay_status),
    .replay_entry    (replay_entry),
    .replay_slot     (replay_slot),
    .up_valid        (up_valid),
    .up_key          (up_key),
    .up_entry        (up_entry),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry),
    .fill_status     (fill_status),
    .fill_key        (fill_entry_key)
  );

  // FILLS AND RELEASES
  atc_slice_fill u_fill (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dn_valid        (dn_valid),
    .dn_kind         (dn_kind),
    .dn_entry        (dn_entry),
    .dn_data         (dn_data),
    .dn_status       (dn_status),
    .up_ack          (up_ack),
    .fill_done       (fill_done),
    .fill_entry      (fill_entry),
    .fill_status     (fill_status),
    .fill_entry_key  (fill_entry_key),
    .block_req       (block[0]),
    .block_rwd       (block[1]),
    .scan_busy       (scan_busy),
    .sram_owned      (sram_owned),
    .sram_set        (engine_sram_set),
    .read_all        (read_all),
    .scan_read       (scan_read),
    .write_a         (write_a),
    .write_b         (write_b),
    .write_enable    (write_enable),
    .req_write_data  (req_write_data),
    .rwd_write_data  (rwd_write_data),
    .req_read_a      (req_read_a),
    .req_read_b      (req_read_b),
    .rwd_read_a      (rwd_read_a),
    .rwd_read_b      (rwd_read_b),
    .error           (engine_error),
    .engine_set      (engine_set),
    .engine_valid    (engine_valid),
    .engine_victim   (engine_victim),
    .update_set        (update_set),
    .update_written    (update_written),
    .update_victim     (update_victim),
    .update_clear_ways (update_clear_ways),
    .update_error_ways (update_error_ways)
  );

  // WAY STATE
  atc_slice_ways u_ways (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .req_set         (match_set[0]),
    .req_valid       (match_valid[0]),
    .rwd_set         (match_set[1]),
    .rwd_valid       (match_valid[1]),
    .engine_set      (engine_set),
    .engine_valid    (engine_valid),
    .engine_victim   (engine_victim),
    .req_error_set   (lookup_error_set[0]),
    .req_error_ways  (lookup_error_ways[0]),
    .rwd_error_set   (lookup_error_set[1]),
    .rwd_error_ways  (lookup_error_ways[1]),
    .update_set        (update_set),
    .update_written    (update_written),
    .update_victim     (update_victim),
    .update_clear_ways (update_clear_ways),
    .update_error_ways (update_error_ways)
  );

  // SRAM MACROS
  // Macro A holds ways 0 and 1, macro B ways 2 and 3, the even way in the low half.
  logic [SET_W-1:0] req_address;
  logic [SET_W-1:0] rwd_address;

  // the release scan reads the Req copy alone, so RwD lookups keep their own set then
  assign req_address = sram_owned ? engine_sram_set : lookup_set[0];
  assign rwd_address = sram_owned && !scan_read ? engine_sram_set : lookup_set[1];

  atc_sram_64x256 u_req_a (
    .clk          (core_clk),
    .chip_enable  (lookup_read[0] || read_all || scan_read || write_a),
    .write_enable (write_a && write_enable),
    .address      (req_address),
    .write_data   (req_write_data),
    .read_data    (req_read_a)
  );

  atc_sram_64x256 u_req_b (
    .clk          (core_clk),
    .chip_enable  (lookup_read[0] || read_all || scan_read || write_b),
    .write_enable (write_b && write_enable),
    .address      (req_address),
    .write_data   (req_write_data),
    .read_data    (req_read_b)
  );

  atc_sram_64x256 u_rwd_a (
    .clk          (core_clk),
    .chip_enable  (lookup_read[1] || read_all || write_a),
    .write_enable (write_a && write_enable),
    .address      (rwd_address),
    .write_data   (rwd_write_data),
    .read_data    (rwd_read_a)
  );

  atc_sram_64x256 u_rwd_b (
    .clk          (core_clk),
    .chip_enable  (lookup_read[1] || read_all || write_b),
    .write_enable (write_b && write_enable),
    .address      (rwd_address),
    .write_data   (rwd_write_data),
    .read_data    (rwd_read_b)
  );

  // STATUS EVENTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_ecc_error <= 2'b00;
    end else begin
      st_ecc_error[0] <= lookup_error_ways[0] != 4'b0000 || engine_error[0];
      st_ecc_error[1] <= lookup_error_ways[1] != 4'b0000 || engine_error[1];
    end
  end

  // the channel registers it with the media header, and Req never raises it
  assign st_wd_write = wd_write[1] || wd_write[0];

endmodule
