`timescale 1ns/1ps

// The slice's own default, for a build that does not set the size
`ifndef ATC_MISS_ENTRIES
`define ATC_MISS_ENTRIES 8
`endif

module atc_slice_tb;
  import atc_pkg::*;

  // SRAM PATHS FOR FAULT INJECTION
  // Substrings of the macro instance paths, as atc_fault_pkg matches them.
  localparam string REQ_COPY    = "u_req_";
  localparam string RWD_COPY    = "u_rwd_";
  localparam string REQ_MACRO_A = "u_req_a";
  localparam string REQ_MACRO_B = "u_req_b";
  localparam string RWD_MACRO_A = "u_rwd_a";
  localparam string RWD_MACRO_B = "u_rwd_b";

  localparam int MAX_CYCLES   = 400000;
  localparam int MISS_ENTRIES = `ATC_MISS_ENTRIES;
  localparam int REQ          = 0;
  localparam int RWD          = 1;

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  real  period_ns = 0.909;

  always begin
    #(period_ns / 2.0);
    core_clk = ~core_clk;
  end

  // DUT
  logic         hd_req_valid = 1'b0;
  logic         hd_req_ready;
  logic [51:0]  hd_req_addr = '0;
  logic [15:0]  hd_req_tag = '0;
  logic [3:0]   hd_req_opcode = '0;
  logic         hd_rwd_valid = 1'b0;
  logic         hd_rwd_ready;
  logic [51:0]  hd_rwd_addr = '0;
  logic [15:0]  hd_rwd_tag = '0;
  logic [3:0]   hd_rwd_opcode = '0;
  logic         mc_req_valid;
  logic [45:0]  mc_req_addr;
  logic [15:0]  mc_req_tag;
  logic [3:0]   mc_req_opcode;
  logic [1:0]   mc_req_status;
  logic         mc_rwd_valid;
  logic [45:0]  mc_rwd_addr;
  logic [15:0]  mc_rwd_tag;
  logic [3:0]   mc_rwd_opcode;
  logic [1:0]   mc_rwd_status;
  logic         up_valid;
  logic [30:0]  up_key;
  logic [4:0]   up_entry;
  logic         up_ack;
  logic         dn_valid = 1'b0;
  logic         dn_kind = 1'b0;
  logic [4:0]   dn_entry = '0;
  logic [127:0] dn_data = '0;
  logic [1:0]   dn_status = '0;
  logic [1:0]   st_ecc_error;
  logic         st_wd_write;
  logic [3:0]   scan_out;

  atc_slice dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .hd_req_valid  (hd_req_valid),
    .hd_req_ready  (hd_req_ready),
    .hd_req_addr   (hd_req_addr),
    .hd_req_tag    (hd_req_tag),
    .hd_req_opcode (hd_req_opcode),
    .hd_rwd_valid  (hd_rwd_valid),
    .hd_rwd_ready  (hd_rwd_ready),
    .hd_rwd_addr   (hd_rwd_addr),
    .hd_rwd_tag    (hd_rwd_tag),
    .hd_rwd_opcode (hd_rwd_opcode),
    .mc_req_valid  (mc_req_valid),
    .mc_req_addr   (mc_req_addr),
    .mc_req_tag    (mc_req_tag),
    .mc_req_opcode (mc_req_opcode),
    .mc_req_status (mc_req_status),
    .mc_rwd_valid  (mc_rwd_valid),
    .mc_rwd_addr   (mc_rwd_addr),
    .mc_rwd_tag    (mc_rwd_tag),
    .mc_rwd_opcode (mc_rwd_opcode),
    .mc_rwd_status (mc_rwd_status),
    .up_valid      (up_valid),
    .up_key        (up_key),
    .up_entry      (up_entry),
    .up_ack        (up_ack),
    .dn_valid      (dn_valid),
    .dn_kind       (dn_kind),
    .dn_entry      (dn_entry),
    .dn_data       (dn_data),
    .dn_status     (dn_status),
    .st_ecc_error  (st_ecc_error),
    .st_wd_write   (st_wd_write)
  );

  // ERRORS
  int errors = 0;
  longint cycle = 0;
  string test_name = "random";
  bit    verbose = 1'b0;

  // The first error ends the run.
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // SEC-DED
  int position_of [112];

  initial begin
    logic [111:0] sample;
    int position = 2;
    for (int i = 0; i < 112; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      position_of[i] = position;
    end
    sample = {$urandom, $urandom, $urandom, $urandom};
    if (check_bits(sample) != ecc_encode(sample)) begin
      $display("ERROR: bench SEC-DED encoder disagrees with atc_pkg");
      errors++;
    end
  end

  function automatic logic [7:0] check_bits(input logic [111:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 112; i++) begin
      if (data[i]) check[6:0] = check[6:0] ^ position_of[i][6:0];
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  // EXTENT LIST
  // Every edit bumps list_version. An extent is live from version added up to, not
  // including, version removed. Versions from oldest_live on may still be cached.
  typedef struct {
    logic [30:0] first;
    logic [30:0] last;
    logic [24:0] base;
    logic        read;
    logic        write;
    logic        wdis;
    logic [11:0] id;
    int          added;
    int          removed;
  } extent_t;

  extent_t     extents[$];
  int          list_version = 0;
  int          oldest_live = 0;
  logic [24:0] next_media = 25'h1C0_0000;
  logic [11:0] next_id = 12'h001;
  bit          bad_granule [logic [30:0]];

  function automatic int add_extent(input logic [30:0] first, input logic [30:0] last,
                                    input logic read, input logic write, input logic wdis);
    extent_t e;
    e.first = first;
    e.last = last;
    e.base = next_media;
    e.read = read;
    e.write = write;
    e.wdis = wdis;
    e.id = next_id;
    e.added = list_version;
    e.removed = 32'h7FFF_FFFF;
    next_media = next_media + 25'(last - first) + 25'd7;
    next_id = next_id + 12'd1;
    extents.push_back(e);
    return extents.size() - 1;
  endfunction

  function automatic int find_extent(input logic [30:0] granule, input int version);
    for (int i = 0; i < extents.size(); i++) begin
      if (extents[i].added <= version && version < extents[i].removed &&
          extents[i].first <= granule && granule <= extents[i].last) return i;
    end
    return -1;
  endfunction

  function automatic logic [127:0] pack_entry(input extent_t e);
    logic [111:0] data = '0;
    data[30:0]   = e.first;
    data[61:31]  = e.last;
    data[86:62]  = e.base;
    data[87]     = e.read;
    data[88]     = e.write;
    data[89]     = e.wdis;
    data[101:90] = e.id;
    data[102]    = 1'b1;
    return {8'h00, check_bits(data), data};
  endfunction

  // expected media header of one access under one list version
  function automatic void translate(input int channel, input logic [51:0] addr, input int version,
                                    output logic [1:0] status, output logic [45:0] media,
                                    output logic wdis);
    int index = find_extent(addr[51:21], version);
    logic [24:0] granule;
    media = '0;
    wdis = 1'b0;
    if (index < 0) begin
      status = bad_granule.exists(addr[51:21]) ? STATUS_UNCORRECTED : STATUS_UNMAPPED;
    end else if (channel == REQ ? !extents[index].read : !extents[index].write) begin
      status = STATUS_VIOLATION;
    end else begin
      status = STATUS_OK;
      granule = extents[index].base + 25'(addr[51:21] - extents[index].first);
      media = {granule, addr[20:0]};
      wdis = extents[index].wdis;
    end
  endfunction

  // REGION LAYOUT
  // Region r (host address bits 51:30) lands in set r[5:0]. Regions 48 to 63 carry high
  // address bits so that the full 31-bit compare is exercised.
  function automatic logic [21:0] region_number(input int r);
    if (r >= 48 && r < 64) return 22'h3A_5000 | 22'(r);
    return 22'(r);
  endfunction

  function automatic logic [30:0] granule_of(input int r, input int offset);
    return {region_number(r), 9'd0} + 31'(offset);
  endfunction

  function automatic logic [51:0] address_of(input logic [30:0] granule);
    return {granule, 21'($urandom)};
  endfunction

  int region_extents [int][$];

  task automatic build_layout(input int regions);
    for (int r = 0; r < regions; r++) begin
      region_extents[r] = {};
      if (r != 63) begin
        region_extents[r].push_back(add_extent(granule_of(r, 0), granule_of(r, 99),
                                               r % 8 != 3, r % 8 != 3, 1'b0));
      end
      region_extents[r].push_back(add_extent(granule_of(r, 100), granule_of(r, 199),
                                             1'b1, r % 8 != 1, 1'b0));
      bad_granule[granule_of(r, 215)] = 1'b1;
      region_extents[r].push_back(add_extent(granule_of(r, 230), granule_of(r, 380),
                                             r % 8 != 2, 1'b1, 1'b0));
      if (r == 62) begin
        region_extents[r].push_back(add_extent(granule_of(r, 381), granule_of(63, 99),
                                               1'b1, 1'b1, 1'b0));
      end else begin
        region_extents[r].push_back(add_extent(granule_of(r, 381), granule_of(r, 511),
                                               1'b1, 1'b1, r % 8 == 4));
      end
    end
  endtask

  function automatic logic [30:0] granule_in(input int index);
    return extents[index].first + 31'($urandom_range(0, 32'(extents[index].last - extents[index].first)));
  endfunction

  // HEAD DRIVERS
  typedef struct {
    logic [51:0] addr;
    logic [3:0]  opcode;
  } stimulus_t;

  typedef struct {
    logic [51:0] addr;
    logic [3:0]  opcode;
    longint      accepted;
    int          oldest;
    int          position;
  } header_t;

  stimulus_t source [2][$];
  int        offer_percent [2] = '{100, 100};
  bit        ready_prev1 [2];
  bit        ready_prev2 [2];
  logic [15:0] next_tag [2] = '{16'h0000, 16'h8000};
  header_t   in_flight [int];
  int        accepted_count [longint];
  int        left_count [longint];
  longint    accepted_total [2] = '{0, 0};
  longint    last_accept [2];

  function automatic longint order_key(input int channel, input logic [30:0] granule);
    return (longint'(channel) << 40) | longint'(granule);
  endfunction

  task automatic offer(input int channel, input logic [51:0] addr);
    stimulus_t s;
    s.addr = addr;
    s.opcode = 4'($urandom);
    source[channel].push_back(s);
  endtask

  task automatic drive_head(input int channel);
    bit permit = ready_prev2[channel];
    bit present = 1'b0;
    stimulus_t s;
    header_t h;
    logic [15:0] tag;

    ready_prev2[channel] = ready_prev1[channel];
    ready_prev1[channel] = (channel == REQ) ? hd_req_ready : hd_rwd_ready;

    if (rst_n && permit && source[channel].size() > 0 &&
        $urandom_range(1, 100) <= 32'(offer_percent[channel])) begin
      present = 1'b1;
      s = source[channel].pop_front();
      tag = next_tag[channel];
      while (in_flight.exists(channel * 65536 + int'(tag))) tag = tag + 16'd1;
      next_tag[channel] = tag + 16'd1;
      h.addr = s.addr;
      h.opcode = s.opcode;
      h.accepted = cycle;
      h.oldest = oldest_live;
      h.position = accepted_count[order_key(channel, s.addr[51:21])];
      accepted_count[order_key(channel, s.addr[51:21])] = h.position + 1;
      in_flight[channel * 65536 + int'(tag)] = h;
      accepted_total[channel]++;
      last_accept[channel] = cycle;
    end

    if (channel == REQ) begin
      hd_req_valid = present;
      hd_req_addr = present ? s.addr : 52'($urandom);
      hd_req_tag = present ? tag : 16'($urandom);
      hd_req_opcode = present ? s.opcode : 4'($urandom);
    end else begin
      hd_rwd_valid = present;
      hd_rwd_addr = present ? s.addr : 52'($urandom);
      hd_rwd_tag = present ? tag : 16'($urandom);
      hd_rwd_opcode = present ? s.opcode : 4'($urandom);
    end
  endtask

  // permit rule and reset rule at the head ports
  bit req_ready_q1, req_ready_q2, rwd_ready_q1, rwd_ready_q2, rst_q1;
  bit started = 1'b0;

  always @(posedge core_clk) begin
    if (hd_req_valid && !req_ready_q2) fail("Req header presented without a permit");
    if (hd_rwd_valid && !rwd_ready_q2) fail("RwD header presented without a permit");
    if (started && !rst_q1 && (hd_req_ready || hd_rwd_ready)) fail("ready high in reset");
    started <= 1'b1;
    req_ready_q2 <= req_ready_q1;
    req_ready_q1 <= hd_req_ready;
    rwd_ready_q2 <= rwd_ready_q1;
    rwd_ready_q1 <= hd_rwd_ready;
    rst_q1 <= rst_n;
  end

  // MEDIA MONITORS
  typedef struct {
    logic [24:0] first;
    logic [24:0] last;
    longint      acked;
  } release_t;

  release_t released [$];
  int       wd_expected = 0;
  int       wd_seen = 0;
  int       ecc_seen [2] = '{0, 0};
  int       latency_min = 1 << 30;
  int       latency_max = 0;
  int       latency_worst [2] = '{0, 0};
  longint   left_total [2] = '{0, 0};

  task automatic check_media(input int channel, input logic [45:0] addr, input logic [15:0] tag,
                             input logic [3:0] opcode, input logic [1:0] status);
    int key = channel * 65536 + int'(tag);
    header_t h;
    logic [1:0] want_status;
    logic [45:0] want_media;
    logic want_wdis;
    bit matched = 1'b0;
    bit wdis = 1'b0;
    int latency;
    string name = (channel == REQ) ? "Req" : "RwD";

    if (!in_flight.exists(key)) begin
      fail($sformatf("%s tag %h left but is not outstanding (lost or duplicated)", name, tag));
      return;
    end
    h = in_flight[key];
    in_flight.delete(key);
    left_total[channel]++;

    if (opcode !== h.opcode) fail($sformatf("%s tag %h opcode %h, sent %h", name, tag, opcode, h.opcode));

    if (h.position != left_count[order_key(channel, h.addr[51:21])]) begin
      fail($sformatf("%s tag %h to granule %h left out of order (number %0d, expected %0d)",
                     name, tag, h.addr[51:21], h.position, left_count[order_key(channel, h.addr[51:21])]));
    end
    left_count[order_key(channel, h.addr[51:21])]++;

    for (int version = h.oldest; version <= list_version && !matched; version++) begin
      translate(channel, h.addr, version, want_status, want_media, want_wdis);
      if (status === want_status && addr === want_media) begin
        matched = 1'b1;
        wdis = want_wdis;
      end
    end
    if (!matched) begin
      translate(channel, h.addr, list_version, want_status, want_media, want_wdis);
      fail($sformatf("%s tag %h host %h: status %0d media %h, expected status %0d media %h",
                     name, tag, h.addr, status, addr, want_status, want_media));
    end

    foreach (released[i]) begin
      if (released[i].acked < h.accepted && status == STATUS_OK &&
          addr[45:21] >= released[i].first && addr[45:21] <= released[i].last) begin
        fail($sformatf("%s tag %h accepted at %0d uses released media %h (released at %0d)",
                       name, tag, h.accepted, addr, released[i].acked));
      end
    end

    if (channel == RWD && status == STATUS_OK && wdis) wd_expected++;
    if (verbose) $display("%0d: %s tag %h host %h status %0d media %h", cycle, name, tag, h.addr, status, addr);

    latency = int'(cycle - h.accepted);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency > latency_worst[channel]) latency_worst[channel] = latency;
  endtask

  task automatic monitor_media();
    if (mc_req_valid) check_media(REQ, mc_req_addr, mc_req_tag, mc_req_opcode, mc_req_status);
    if (mc_rwd_valid) check_media(RWD, mc_rwd_addr, mc_rwd_tag, mc_rwd_opcode, mc_rwd_status);
    if (st_wd_write) wd_seen++;
    if (st_ecc_error[0]) ecc_seen[REQ]++;
    if (st_ecc_error[1]) ecc_seen[RWD]++;
    if (verbose && st_ecc_error != 2'b00) $display("%0d: st_ecc_error %b", cycle, st_ecc_error);
  endtask

  // HELD OUTPUTS
  // Between transfers the media and walk outputs keep the last values sent, and every
  // reset clears them. Checking starts at the first edge that samples rst_n low, so that
  // no output is judged before the reset has acted.
  bit          reset_sampled = 1'b0;
  bit          reset_sampled_last = 1'b0;
  bit          held_armed = 1'b0;
  logic [67:0] held_media [2] = '{68'd0, 68'd0};   // addr, tag, opcode, status
  logic [35:0] held_walk = 36'd0;                   // key, entry

  always @(posedge core_clk) reset_sampled <= !rst_n;

  always @(negedge core_clk) begin
    logic [67:0] media [2];
    logic [1:0]  media_valid;
    logic [35:0] walk;
    bit          events;

    media[REQ]  = {mc_req_addr, mc_req_tag, mc_req_opcode, mc_req_status};
    media[RWD]  = {mc_rwd_addr, mc_rwd_tag, mc_rwd_opcode, mc_rwd_status};
    media_valid = {mc_rwd_valid, mc_req_valid};
    walk        = {up_key, up_entry};
    events      = media_valid != 2'b00 || up_valid || up_ack || st_wd_write || st_ecc_error != 2'b00;

    if (reset_sampled) begin
      held_armed = 1'b1;
      held_media = '{68'd0, 68'd0};
      held_walk  = 36'd0;
    end

    if (held_armed) begin
      if ((reset_sampled || reset_sampled_last) && events) begin
        fail("a valid or event output is high during or right after a reset");
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (media_valid[channel]) begin
          held_media[channel] = media[channel];
        end else if (media[channel] !== held_media[channel]) begin
          fail($sformatf("%s media outputs %h with valid low, expected the last header or zero after a reset (%h)",
                         channel == REQ ? "Req" : "RwD", media[channel], held_media[channel]));
        end
      end
      if (up_valid) begin
        held_walk = walk;
      end else if (walk !== held_walk) begin
        fail($sformatf("up_key %h and up_entry %0d with up_valid low, expected %h and %0d",
                       up_key, up_entry, held_walk[35:5], held_walk[4:0]));
      end
    end

    reset_sampled_last = reset_sampled;
  end

  // TABLE MODEL
  typedef struct {
    logic [30:0] key;
    logic [4:0]  entry;
    longint      due;
    int          version;
  } walk_t;

  typedef enum {RELEASE_IDLE, RELEASE_DRAIN, RELEASE_WAIT_ACK} release_state_t;

  walk_t          walks [$];
  int             credits_used = 0;
  int             walk_latency_min = 4;
  int             walk_latency_max = 12;
  bit             table_hold = 1'b0;
  longint         last_due = 0;
  int             walk_count = 0;
  int             walks_of_key [logic [30:0]];
  int             fills_sent = 0;
  release_state_t release_state = RELEASE_IDLE;
  int             drain_count = 0;
  logic [24:0]    release_first;
  logic [24:0]    release_last;
  longint         release_sent_cycle;
  longint         last_fill_cycle;
  logic [30:0]    last_fill_key;

  task automatic table_receive();
    walk_t w;
    if (up_ack) begin
      if (release_state != RELEASE_WAIT_ACK) begin
        fail("up_ack without a release outstanding");
      end else begin
        release_t r;
        r.first = release_first;
        r.last = release_last;
        r.acked = cycle;
        released.push_back(r);
        if (verbose) $display("%0d: up_ack", cycle);
        oldest_live = list_version;
        release_state = RELEASE_IDLE;
      end
    end
    if (up_valid) begin
      if (credits_used >= 4) fail($sformatf("walk for %h exceeds four outstanding", up_key));
      foreach (walks[i]) begin
        if (walks[i].key == up_key) fail($sformatf("second walk for granule %h while one is outstanding", up_key));
        if (walks[i].entry == up_entry) fail($sformatf("walk reuses miss entry %0d while it waits", up_entry));
      end
      credits_used++;
      walk_count++;
      walks_of_key[up_key]++;
      w.key = up_key;
      w.entry = up_entry;
      w.version = list_version;
      w.due = cycle + longint'($urandom_range(walk_latency_min, walk_latency_max));
      if (w.due <= last_due) w.due = last_due + 1;
      last_due = w.due;
      walks.push_back(w);
    end
  endtask

  task automatic table_send();
    walk_t w;
    int index;
    bit fill_ok;
    dn_valid = 1'b0;
    dn_kind = DN_FILL;
    dn_entry = 5'($urandom);
    dn_data = {$urandom, $urandom, $urandom, $urandom};
    dn_status = 2'($urandom);

    fill_ok = walks.size() > 0 && walks[0].due <= cycle &&
              ((release_state == RELEASE_IDLE && !table_hold) ||
               (release_state == RELEASE_DRAIN && drain_count > 0));
    if (fill_ok) begin
      w = walks.pop_front();
      index = find_extent(w.key, w.version);
      dn_valid = 1'b1;
      dn_kind = DN_FILL;
      dn_entry = w.entry;
      if (index >= 0) begin
        dn_status = 2'd0;
        dn_data = pack_entry(extents[index]);
      end else begin
        extent_t bogus;
        dn_status = bad_granule.exists(w.key) ? STATUS_UNCORRECTED : STATUS_UNMAPPED;
        bogus.first = w.key;
        bogus.last = w.key;
        bogus.base = 25'h000_0BAD;
        bogus.read = 1'b1;
        bogus.write = 1'b1;
        bogus.wdis = 1'b0;
        bogus.id = 12'hFFF;
        dn_data = pack_entry(bogus);
      end
      if (verbose) $display("%0d: fill entry %0d key %h status %0d", cycle, w.entry, w.key, dn_status);
      credits_used--;
      fills_sent++;
      last_fill_cycle = cycle;
      last_fill_key = w.key;
      if (release_state == RELEASE_DRAIN) drain_count--;
    end else if (release_state == RELEASE_DRAIN && drain_count == 0) begin
      dn_valid = 1'b1;
      dn_kind = DN_RELEASE;
      dn_data = {$urandom, $urandom, $urandom[13:0], release_last, release_first};
      release_state = RELEASE_WAIT_ACK;
      release_sent_cycle = cycle;
      if (verbose) $display("%0d: release %h to %h", cycle, release_first, release_last);
    end
  endtask

  task automatic table_reset();
    walks = {};
    credits_used = 0;
    last_due = 0;
    release_state = RELEASE_IDLE;
    drain_count = 0;
  endtask

  // CYCLE LOOP
  event tick;
  int   reset_cycles = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (rst_n) begin
      monitor_media();
      table_receive();
      table_send();
      reset_cycles = 0;
    end else begin
      reset_cycles++;
      if (reset_cycles > 2 && (mc_req_valid || mc_rwd_valid || up_valid || up_ack || st_wd_write ||
                               st_ecc_error != 2'b00)) begin
        fail("output valid during reset");
      end
      dn_valid = 1'b0;
    end
    drive_head(REQ);
    drive_head(RWD);
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: cycle limit reached");
      finish_bench();
    end
    ->tick;
  end

  // TEST HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    for (int c = 0; c < 2; c++) source[c] = {};
    in_flight.delete();
    accepted_count.delete();
    left_count.delete();
    table_reset();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while ((source[REQ].size() > 0 || source[RWD].size() > 0 || in_flight.size() > 0 ||
            walks.size() > 0 || release_state != RELEASE_IDLE) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles (%0d Req and %0d RwD queued, %0d in flight, %0d walks)",
                     what, limit, source[REQ].size(), source[RWD].size(), in_flight.size(), walks.size()));
    end
    wait_cycles(4);
  endtask

  task automatic release_extent(input int index, input bit remap);
    int waited = 0;
    if (release_state != RELEASE_IDLE) fail("bench started a release while one is outstanding");
    list_version++;
    extents[index].removed = list_version;
    release_first = extents[index].base;
    release_last = extents[index].base + 25'(extents[index].last - extents[index].first);
    drain_count = walks.size();
    release_state = RELEASE_DRAIN;
    while (release_state != RELEASE_IDLE && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("release of extent %0d not acknowledged", index));
    if (remap) begin
      extent_t e = extents[index];
      list_version++;
      void'(add_extent(e.first, e.last, e.read, e.write, e.wdis));
    end
  endtask

  task automatic warm_regions(input int from, input int to);
    for (int r = from; r <= to; r++) begin
      for (int i = 0; i < region_extents[r].size(); i++) begin
        offer(REQ, address_of(extents[region_extents[r][i]].first));
        offer(RWD, address_of(extents[region_extents[r][i]].last));
      end
    end
    wait_idle(20000, "warm-up");
  endtask

  function automatic logic [51:0] warm_address(input int regions);
    int r = $urandom_range(0, regions - 1);
    int i = $urandom_range(0, region_extents[r].size() - 1);
    return address_of(granule_in(region_extents[r][i]));
  endfunction

  task automatic expect_no_ecc(input string what);
    if (ecc_seen[REQ] != 0 || ecc_seen[RWD] != 0) begin
      fail($sformatf("%s: st_ecc_error pulsed %0d/%0d times without injected errors", what, ecc_seen[REQ], ecc_seen[RWD]));
    end
  endtask

  function automatic logic [255:0] both_ways(input int bit_index);
    logic [255:0] mask = '0;
    mask[bit_index] = 1'b1;
    mask[bit_index + 128] = 1'b1;
    return mask;
  endfunction

  // TESTS
  task automatic test_latency();
    warm_regions(0, 7);
    latency_min = 1 << 30;
    latency_max = 0;
    for (int i = 0; i < 24; i++) begin
      if (i % 3 != 1) offer(REQ, warm_address(8));
      if (i % 3 != 0) offer(RWD, warm_address(8));
      wait_idle(200, "latency");
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_min != 4 || latency_max != 4) begin
      fail($sformatf("hit latency %0d to %0d cycles, must be exactly 4", latency_min, latency_max));
    end

    // one fill under a full Req stream
    // The fill holds the Req input for its read and write cycles, so the two headers that
    // queue behind it raise the latency of every later hit to 6 until the stream ends.
    begin
      int walks_before = walk_count;
      latency_worst = '{0, 0};
      for (int i = 0; i < 80; i++) offer(REQ, warm_address(8));
      offer(RWD, address_of(granule_in(region_extents[9][2])));
      wait_idle(2000, "fill under a Req stream");
      if (walk_count != walks_before + 1) fail($sformatf("fill under a Req stream: %0d walks, expected one",
                                                         walk_count - walks_before));
      if (latency_worst[REQ] != 6) begin
        fail($sformatf("Req hits around one fill took up to %0d cycles, expected 4 plus the fill's two",
                       latency_worst[REQ]));
      end
    end
  endtask

  task automatic measure_throughput(input int window, input string figure, output real rate);
    longint start_total = accepted_total[REQ] + accepted_total[RWD];
    wait_cycles(window);
    rate = real'(accepted_total[REQ] + accepted_total[RWD] - start_total) * 1000.0 / real'(window);
    $display("FIGURE %s %.1f", figure, rate);
  endtask

  task automatic test_workload();
    real rate;
    int walks_before;
    warm_regions(0, 63);
    for (int i = 0; i < 6000; i++) begin
      offer(REQ, warm_address(64));
      offer(RWD, warm_address(64));
    end
    wait_cycles(50);
    walks_before = walk_count;
    measure_throughput(4000, "lookups_per_kcycle", rate);
    if (rate < 1818.2) fail($sformatf("warm-cache throughput %.1f lookups per kcycle, below 1818.2", rate));
    if (walk_count != walks_before) fail($sformatf("%0d walks with a warm cache", walk_count - walks_before));
    wait_idle(20000, "workload");
    expect_no_ecc("workload");
  endtask

  task automatic test_random();
    walk_latency_min = 3;
    walk_latency_max = 30;
    for (int r = 0; r < 16; r++) begin
      region_extents[64 + r] = {};
      region_extents[64 + r].push_back(add_extent(granule_of(64 + r, 0), granule_of(64 + r, 255), 1'b1, 1'b1, 1'b0));
      region_extents[64 + r].push_back(add_extent(granule_of(64 + r, 300), granule_of(64 + r, 511), 1'b1, 1'b0, 1'b0));
    end
    for (int phase = 0; phase < 12; phase++) begin
      offer_percent[REQ] = $urandom_range(40, 100);
      offer_percent[RWD] = $urandom_range(40, 100);
      for (int i = 0; i < 1500; i++) begin
        int choice = $urandom_range(0, 99);
        int channel = $urandom_range(0, 1);
        int r = (choice < 70) ? $urandom_range(0, 15) : $urandom_range(64, 79);
        logic [30:0] granule;
        if (choice < 3) granule = granule_of($urandom_range(0, 15), 215);
        else if (choice < 8) granule = granule_of($urandom_range(0, 15), $urandom_range(200, 229));
        else granule = granule_in(region_extents[r][$urandom_range(0, region_extents[r].size() - 1)]);
        offer(channel, address_of(granule));
      end
      wait_cycles($urandom_range(300, 900));
      begin
        int r = $urandom_range(0, 15);
        int slot = $urandom_range(0, region_extents[r].size() - 1);
        int index = region_extents[r][slot];
        release_extent(index, 1'b1);
        region_extents[r][slot] = extents.size() - 1;
      end
    end
    wait_idle(60000, "random");
    expect_no_ecc("random");
    $display("random: %0d Req and %0d RwD headers, %0d walks, %0d releases", left_total[REQ], left_total[RWD],
             walk_count, released.size());
  endtask

  task automatic inject_and_access(input string copy, input int bit_index, input int channel,
                                   input int region, input string what);
    int flips = atc_fault_pkg::flips_done;
    int ecc_before = ecc_seen[channel];
    int ecc_other = ecc_seen[1 - channel];
    atc_fault_pkg::flip_instance = copy;
    atc_fault_pkg::flip_address = 32'(region_number(region) & 22'h3F);
    atc_fault_pkg::flip_mask = both_ways(bit_index);
    atc_fault_pkg::flip_armed = 1'b1;
    offer(channel, address_of(granule_in(region_extents[region][0])));
    wait_idle(2000, what);
    if (atc_fault_pkg::flips_done == flips) begin
      fail($sformatf("%s: no write to %s set %0d took the flip", what, copy, region));
      atc_fault_pkg::flip_armed = 1'b0;
    end
    if (ecc_seen[channel] == ecc_before) fail($sformatf("%s: st_ecc_error did not pulse", what));
    if (ecc_seen[1 - channel] != ecc_other) fail($sformatf("%s: st_ecc_error pulsed on the clean channel", what));
  endtask

  // Extents A0 to A3 fill ways 0 to 3 of the set through RwD. A4 then takes way 0 with a flip
  // armed on that write, which corrupts A1 in the Req copy unseen and leaves the pointer at
  // way 1. The fill of N takes way 1, and a Req header to A2 offered a few cycles after that
  // fill is sent reads the set while way 1 still holds the bad copy. N's way is clean once it
  // is written, so N is walked once.
  task automatic lookup_beside_fill(input int set, input int offset);
    int filled [5];
    int added;
    int flips = atc_fault_pkg::flips_done;
    int ecc_before [2];
    int sent;
    int waited = 0;
    logic [30:0] granule;
    string what = $sformatf("lookup beside a fill over a bad way, set %0d, offset %0d", set, offset);

    for (int i = 0; i < 5; i++) begin
      filled[i] = add_extent(granule_of(64 * (2 + i) + set, 0), granule_of(64 * (2 + i) + set, 99), 1'b1, 1'b1, 1'b0);
    end
    added = add_extent(granule_of(64 * 7 + set, 0), granule_of(64 * 7 + set, 99), 1'b1, 1'b1, 1'b0);
    for (int i = 0; i < 5; i++) begin
      if (i == 4) begin
        atc_fault_pkg::flip_instance = REQ_MACRO_A;
        atc_fault_pkg::flip_address = 32'(set);
        atc_fault_pkg::flip_mask = '0;
        atc_fault_pkg::flip_mask[128 + 105] = 1'b1;
        atc_fault_pkg::flip_armed = 1'b1;
      end
      offer(RWD, address_of(granule_in(filled[i])));
      wait_idle(1000, what);
    end
    if (atc_fault_pkg::flips_done == flips) fail($sformatf("%s: flip not applied", what));

    ecc_before = ecc_seen;
    granule = granule_in(added);
    sent = fills_sent;
    offer(RWD, address_of(granule));
    while (fills_sent == sent && waited < 100) begin
      @(tick);
      waited++;
    end
    if (fills_sent == sent) fail($sformatf("%s: no fill for N", what));
    wait_cycles(offset);
    offer(REQ, address_of(granule_in(filled[2])));
    wait_idle(1000, what);
    for (int i = 0; i < 4; i++) begin
      offer(RWD, address_of(granule));
      offer(REQ, address_of(granule_in(filled[3])));
    end
    wait_idle(1000, what);
    if (walks_of_key[granule] != 1) fail($sformatf("%s: N walked %0d times", what, walks_of_key[granule]));
    if (ecc_seen[REQ] == ecc_before[REQ]) fail($sformatf("%s: bad way not reported", what));
    if (ecc_seen[RWD] != ecc_before[RWD]) fail($sformatf("%s: error reported on the clean copy", what));
  endtask

  task automatic test_ecc();
    int field_bits [10] = '{3, 40, 80, 87, 88, 89, 95, 102, 107, 115};
    string field_names [10] = '{"first", "last", "base", "read", "write", "wdis", "id", "present", "reserved", "check"};
    int region = 0;

    // one flipped bit per field and channel
    for (int f = 0; f < 10; f++) begin
      for (int channel = 0; channel < 2; channel++) begin
        inject_and_access(channel == REQ ? REQ_COPY : RWD_COPY, field_bits[f], channel, region,
                          $sformatf("flip in %s, %s copy", field_names[f], channel == REQ ? "Req" : "RwD"));
        region++;
      end
    end

    // fill over a way corrupted in the other channel's copy
    for (int channel = 0; channel < 2; channel++) begin
      int flips = atc_fault_pkg::flips_done;
      int ecc_before = ecc_seen[channel];
      logic [51:0] addr = address_of(granule_in(region_extents[region][1]));
      atc_fault_pkg::flip_instance = channel == REQ ? REQ_COPY : RWD_COPY;
      atc_fault_pkg::flip_address = 32'(region_number(region) & 22'h3F);
      atc_fault_pkg::flip_mask = both_ways(70);
      atc_fault_pkg::flip_armed = 1'b1;
      offer(1 - channel, addr);
      wait_idle(2000, "fill over corrupted way, first fill");
      if (atc_fault_pkg::flips_done == flips) fail("fill over corrupted way: flip not applied");
      for (int i = 0; i < 4; i++) begin
        offer(channel, addr);
        offer(1 - channel, addr);
      end
      wait_idle(2000, "fill over corrupted way");
      if (ecc_seen[channel] == ecc_before) fail("fill over corrupted way: error not reported");
      region++;
    end

    // release with a flipped media base in one copy only
    for (int channel = 0; channel < 2; channel++) begin
      int flips = atc_fault_pkg::flips_done;
      int index = region_extents[region][2];
      logic [30:0] granule;

      // one granule only, because a second fill in the set would scrub the flipped way
      atc_fault_pkg::flip_instance = channel == REQ ? REQ_COPY : RWD_COPY;
      atc_fault_pkg::flip_address = 32'(region_number(region) & 22'h3F);
      atc_fault_pkg::flip_mask = both_ways(85);
      atc_fault_pkg::flip_armed = 1'b1;
      granule = granule_in(index);
      for (int i = 0; i < 3; i++) offer(1 - channel, address_of(granule));
      wait_idle(2000, "release over flipped copy, fill");
      if (atc_fault_pkg::flips_done == flips) fail("release over flipped copy: flip not applied");
      release_extent(index, 1'b0);
      for (int i = 0; i < 8; i++) begin
        offer(REQ, address_of(granule_in(index)));
        offer(RWD, address_of(granule_in(index)));
      end
      wait_idle(2000, "release over flipped copy");
      region++;
    end

    // a flipped last granule in way 1 stretches it over the extent in way 0
    // Both ways then match the key. Way 0 must be selected alone, and way 1 reported.
    for (int channel = 0; channel < 2; channel++) begin
      int flips = atc_fault_pkg::flips_done;
      int stretched = 24 + 4 * channel;
      int lower = region_extents[stretched][0];
      int upper = region_extents[stretched][1];
      int ecc_before;
      offer(channel, address_of(granule_in(upper)));
      wait_idle(2000, "stretched way, upper extent");
      atc_fault_pkg::flip_instance = channel == REQ ? REQ_MACRO_A : RWD_MACRO_A;
      atc_fault_pkg::flip_address = 32'(region_number(stretched) & 22'h3F);
      atc_fault_pkg::flip_mask = '0;
      atc_fault_pkg::flip_mask[128 + 38] = 1'b1;
      atc_fault_pkg::flip_armed = 1'b1;
      offer(1 - channel, address_of(granule_in(lower)));
      wait_idle(2000, "stretched way, lower extent");
      if (atc_fault_pkg::flips_done == flips) fail("stretched way: flip not applied");
      if (extents[lower].last[8:0] != 9'd99) fail("stretched way: layout moved");
      ecc_before = ecc_seen[channel];
      offer(channel, address_of(granule_in(upper)));
      wait_idle(2000, "stretched way");
      if (ecc_seen[channel] != ecc_before + 1) fail("stretched way: the failed way was not reported once");
    end

    for (int offset = 0; offset < 4; offset++) lookup_beside_fill(40 + offset, offset);
  endtask

  // A set whose copy of one channel has a stuck bit in one way, filled through the other
  // channel up to that way. The failure is found by a lookup or by a release scan, and the
  // refetch after it must land in another way, so no second failure may follow. Fills read
  // every way of the set, so none follows the stuck one. Reserved bit 105 is zero in every
  // entry, so a stuck one is a single error.
  task automatic stuck_way(input int set, input int channel, input int way, input bit by_scan);
    int offsets [4] = '{50, 150, 300, 450};
    string macro;
    int errors_before;
    bit failed = 1'b0;
    if (channel == REQ) macro = (way < 2) ? REQ_MACRO_A : REQ_MACRO_B;
    else macro = (way < 2) ? RWD_MACRO_A : RWD_MACRO_B;
    atc_fault_pkg::stuck_instance = macro;
    atc_fault_pkg::stuck_address = 32'(set);
    atc_fault_pkg::stuck_mask = '0;
    atc_fault_pkg::stuck_mask[128 * (way % 2) + 105] = 1'b1;
    atc_fault_pkg::stuck_value = '1;
    atc_fault_pkg::stuck_enable = 1'b1;

    for (int i = 0; i <= way; i++) begin
      offer(1 - channel, address_of(granule_of(set, offsets[i])));
      wait_idle(1000, "stuck bit, filling the set");
    end
    errors_before = ecc_seen[channel];

    // a release of an extent that was never cached
    if (by_scan) begin
      release_extent(add_extent(granule_of(100, 0), granule_of(100, 9), 1'b1, 1'b1, 1'b0), 1'b0);
      if (ecc_seen[channel] != errors_before) begin
        failed = 1'b1;
        errors_before = ecc_seen[channel] - 1;
      end
    end

    // after a scan, the first lookup that walks is the refetch
    for (int i = way; i >= 0; i--) begin
      int walks_before = walk_count;
      offer(channel, address_of(granule_of(set, offsets[i])));
      wait_idle(1000, "stuck bit, first lookups");
      if (ecc_seen[channel] != errors_before || (by_scan && walk_count != walks_before)) begin
        failed = 1'b1;
        for (int j = 0; j < 3; j++) offer(channel, address_of(granule_of(set, offsets[i])));
        wait_idle(1000, "stuck bit, refetched extent");
        break;
      end
    end

    if (!failed) fail($sformatf("stuck bit in %s set %0d way %0d: never seen", macro, set, way));
    if (ecc_seen[channel] != errors_before + 1) begin
      fail($sformatf("stuck bit in %s set %0d way %0d: %0d failures, the refetch reused the failed way",
                     macro, set, way, ecc_seen[channel] - errors_before));
    end
    atc_fault_pkg::stuck_enable = 1'b0;
  endtask

  task automatic test_stuck();
    int errors_before [2];
    int region = 9;
    int other = 9 + 64;

    // every way of every set, found by either lookup or by the release scan
    walk_latency_min = 2;
    walk_latency_max = 3;
    for (int mode = 0; mode < 3; mode++) begin
      for (int way = 0; way < 4; way++) begin
        for (int set = 0; set < 64; set++) stuck_way(set, (mode == 1) ? RWD : REQ, way, mode == 2);
        apply_reset(32);
        wait_cycles(4);
      end
    end
    walk_latency_min = 4;
    walk_latency_max = 10;

    // a Req lookup failure in way 0 while the pointer stands at way 2, in every set
    // Six fills through RwD leave the pointer at 2, and the cell sticks before the sixth,
    // which rewrites macro A. The refetch must not land in way 0 again.
    for (int set = 0; set < 64; set++) begin
      int errors_req = ecc_seen[REQ];
      int errors_rwd = ecc_seen[RWD];
      int filled [6];
      for (int i = 0; i < 6; i++) begin
        filled[i] = add_extent(granule_of(64 * (3 + i) + set, 0), granule_of(64 * (3 + i) + set, 99),
                               1'b1, 1'b1, 1'b0);
      end
      for (int i = 0; i < 5; i++) begin
        offer(RWD, address_of(granule_in(filled[i])));
        wait_idle(1000, "pointer, first five fills");
      end
      atc_fault_pkg::stuck_instance = REQ_MACRO_A;
      atc_fault_pkg::stuck_address = 32'(set);
      atc_fault_pkg::stuck_mask = '0;
      atc_fault_pkg::stuck_mask[105] = 1'b1;
      atc_fault_pkg::stuck_value = '1;
      atc_fault_pkg::stuck_enable = 1'b1;
      offer(RWD, address_of(granule_in(filled[5])));
      wait_idle(1000, "pointer, sixth fill");
      for (int i = 0; i < 3; i++) offer(REQ, address_of(granule_in(filled[4])));
      wait_idle(1000, "pointer, refetch");
      atc_fault_pkg::stuck_enable = 1'b0;
      if (ecc_seen[REQ] != errors_req + 1 || ecc_seen[RWD] != errors_rwd) begin
        fail($sformatf("failure below the pointer in set %0d: %0d Req and %0d RwD errors, expected one Req error",
                       set, ecc_seen[REQ] - errors_req, ecc_seen[RWD] - errors_rwd));
      end
    end
    apply_reset(32);
    wait_cycles(4);

    // the same with the roles of the channels swapped
    for (int set = 0; set < 64; set++) begin
      int errors_req = ecc_seen[REQ];
      int errors_rwd = ecc_seen[RWD];
      int filled [6];
      for (int i = 0; i < 6; i++) begin
        filled[i] = add_extent(granule_of(64 * (9 + i) + set, 0), granule_of(64 * (9 + i) + set, 99),
                               1'b1, 1'b1, 1'b0);
      end
      for (int i = 0; i < 5; i++) begin
        offer(REQ, address_of(granule_in(filled[i])));
        wait_idle(1000, "RwD pointer, first five fills");
      end
      atc_fault_pkg::stuck_instance = RWD_MACRO_A;
      atc_fault_pkg::stuck_address = 32'(set);
      atc_fault_pkg::stuck_mask = '0;
      atc_fault_pkg::stuck_mask[105] = 1'b1;
      atc_fault_pkg::stuck_value = '1;
      atc_fault_pkg::stuck_enable = 1'b1;
      offer(REQ, address_of(granule_in(filled[5])));
      wait_idle(1000, "RwD pointer, sixth fill");
      for (int i = 0; i < 3; i++) offer(RWD, address_of(granule_in(filled[4])));
      wait_idle(1000, "RwD pointer, refetch");
      atc_fault_pkg::stuck_enable = 1'b0;
      if (ecc_seen[RWD] != errors_rwd + 1 || ecc_seen[REQ] != errors_req) begin
        fail($sformatf("RwD failure below the pointer in set %0d: %0d Req and %0d RwD errors, expected one RwD error",
                       set, ecc_seen[REQ] - errors_req, ecc_seen[RWD] - errors_rwd));
      end
    end
    apply_reset(32);
    wait_cycles(4);

    // a thrashing set with the stuck way, traffic on both channels
    region_extents[other] = {};
    region_extents[other].push_back(add_extent(granule_of(other, 0), granule_of(other, 511), 1'b1, 1'b1, 1'b0));
    errors_before = ecc_seen;
    atc_fault_pkg::stuck_instance = REQ_MACRO_A;
    atc_fault_pkg::stuck_address = 32'(region_number(region) & 22'h3F);
    atc_fault_pkg::stuck_mask = '0;
    atc_fault_pkg::stuck_mask[105] = 1'b1;
    atc_fault_pkg::stuck_value = '1;
    atc_fault_pkg::stuck_enable = 1'b1;

    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < region_extents[region].size(); i++) begin
        offer(REQ, address_of(granule_in(region_extents[region][i])));
        offer(RWD, address_of(granule_in(region_extents[region][i])));
      end
      offer(REQ, address_of(granule_in(region_extents[other][0])));
      for (int i = 0; i < 6; i++) offer(REQ, address_of(granule_in(region_extents[region][round % 4])));
      wait_idle(3000, $sformatf("stuck bit, round %0d", round));
    end
    atc_fault_pkg::stuck_enable = 1'b0;
    $display("stuck: %0d Req errors reported, %0d walks", ecc_seen[REQ], walk_count);
    if (ecc_seen[REQ] == errors_before[REQ]) fail("stuck bit: never reported, the faulty way was not used");
    if (ecc_seen[RWD] != errors_before[RWD]) fail("stuck bit: error reported on the clean copy");
  endtask

  // Extent E spans regions 128 to 135 and is cached in way 0 of sets 0 to 6, then released,
  // which leaves its stale copies there. F takes over the part of region 135 that E covered
  // and is cached in way 0 of set 7. RwD headers to that part then stream through the scan of
  // an unrelated release, which reads sets 0 to 6 first. Each must leave through F.
  task automatic scan_with_stale_ways();
    int stale;
    int walks_before;
    stale = add_extent(granule_of(128, 300), granule_of(135, 99), 1'b1, 1'b1, 1'b0);
    for (int r = 128; r < 135; r++) offer(RWD, address_of(granule_of(r, 400)));
    wait_idle(2000, "stale ways, caching E");
    release_extent(stale, 1'b0);

    void'(add_extent(granule_of(135, 0), granule_of(135, 199), 1'b1, 1'b1, 1'b0));
    offer(RWD, address_of(granule_of(135, 150)));
    wait_idle(2000, "stale ways, caching F");

    walks_before = walk_count;
    for (int i = 0; i < 100; i++) offer(RWD, address_of(granule_of(135, i)));
    release_extent(add_extent(granule_of(100, 0), granule_of(100, 9), 1'b1, 1'b1, 1'b0), 1'b0);
    wait_idle(2000, "stale ways, RwD stream through a scan");
    if (walk_count != walks_before) begin
      fail($sformatf("RwD hits on a cached extent walked %0d times during a scan", walk_count - walks_before));
    end
  endtask

  task automatic test_release_full();
    int index;
    longint started;
    scan_with_stale_ways();
    warm_regions(0, 3);
    walk_latency_min = 6;
    walk_latency_max = 10;
    table_hold = 1'b1;
    for (int r = 10; r < 50; r++) begin
      offer(REQ, address_of(granule_in(region_extents[r][0])));
      offer(RWD, address_of(granule_in(region_extents[r][1])));
    end
    wait_cycles(300);
    if (credits_used != 4) fail($sformatf("release under load: %0d walks outstanding, expected four", credits_used));
    index = region_extents[1][1];
    started = cycle;
    release_extent(index, 1'b1);
    $display("release under load: acknowledged after %0d cycles", cycle - started);
    region_extents[1][1] = extents.size() - 1;
    table_hold = 1'b0;
    for (int i = 0; i < 16; i++) begin
      offer(i % 2, address_of(granule_in(region_extents[1][1])));
    end
    wait_idle(20000, "release under load");

    // fills of the released extent queued in the slice ahead of the release, in the
    // first sets that the scan reads
    for (int round = 0; round < 4; round++) begin
      logic [30:0] granule;
      index = add_extent(granule_of(64 + round, 0), granule_of(64 + round, 200), 1'b1, 1'b1, 1'b0);
      table_hold = 1'b1;
      for (int i = 0; i < 4; i++) begin
        granule = extents[index].first + 31'(8 * i + round);
        offer(i % 2, address_of(granule));
      end
      while (walks.size() < 4) @(tick);
      wait_cycles(walk_latency_max + 2);
      release_extent(index, 1'b1);
      table_hold = 1'b0;
      if (last_fill_key < extents[index].first || last_fill_key > extents[index].last ||
          last_fill_cycle + 1 != release_sent_cycle) begin
        fail("bench did not place the fill right ahead of the release");
      end
      for (int i = 0; i < 8; i++) offer(i % 2, address_of(granule));
      wait_idle(4000, "fill ahead of release");
    end
    expect_no_ecc("release under load");
  endtask

  // An entry at a given index with one header of the channel in a given slot and the other
  // channel's headers in the rest, then more headers of the channel that bounce on the full
  // entry. When the fill is written these hit while the old header is staged for replay or
  // in the pipeline, and they must still leave after it. Lower entries are held open by
  // unmapped granules, which are never cached.
  task automatic replay_in_flight(input int channel, input int entry, input int slot, input int scenario);
    int other = 1 - channel;
    logic [30:0] granule = granule_of(128 + scenario, 10);
    void'(add_extent(granule_of(128 + scenario, 0), granule_of(128 + scenario, 63), 1'b1, 1'b1, 1'b0));
    table_hold = 1'b1;
    for (int lower = 0; lower < entry; lower++) begin
      offer(other, address_of(granule_of(40 + lower, 205)));
      wait_cycles(6);
    end
    for (int i = 0; i < 4; i++) begin
      offer(i == slot ? channel : other, address_of(granule));
      wait_cycles(6);
    end
    for (int i = 0; i < 6; i++) offer(channel, address_of(granule));
    wait_cycles(20);
    table_hold = 1'b0;
    wait_idle(4000, $sformatf("replay in flight, entry %0d slot %0d", entry, slot));
  endtask

  // Entry E of granule G holds a Req header R0, a second header and an RwD header W, and the
  // fill of E carries a flip in the Req copy. R0 misses on its replay and clears the way, and E
  // walks again after the extent has left the list, so that walk answers unmapped. The found
  // fill of entry B, sent some cycles after E's fill, holds W in the replay stage until the
  // unmapped answer is back. In the recached variant the second header is an RwD header and
  // B's granule lies in the same extent and set, so B's fill writes the extent back and W hits
  // while the older RwD header is parked again. Otherwise the second header is a Req header,
  // and W misses and must not leave with the status it was staged with.
  task automatic replay_after_rewalk(input bit recache, input int delay, input int latency, input int round,
                                     output bit rewalked);
    int set = 9;
    int region = 64 * (4 + round) + set;
    int index = add_extent(granule_of(region, 0), granule_of(region, 99), 1'b1, 1'b1, 1'b0);
    int flips = atc_fault_pkg::flips_done;
    int waited = 0;
    logic [30:0] granule = granule_of(region, 10);
    logic [30:0] other = granule_of(region, 60);
    string what = $sformatf("replay after a rewalk, %s, delay %0d, latency %0d",
                            recache ? "recached" : "unmapped", delay, latency);

    if (!recache) begin
      void'(add_extent(granule_of(region + 1, 0), granule_of(region + 1, 99), 1'b1, 1'b1, 1'b0));
      other = granule_of(region + 1, 60);
    end
    apply_reset(32);
    wait_cycles(4);

    // park the headers while both walks wait
    table_hold = 1'b1;
    atc_fault_pkg::flip_instance = REQ_COPY;
    atc_fault_pkg::flip_address = 32'(set);
    atc_fault_pkg::flip_mask = both_ways(105);
    atc_fault_pkg::flip_armed = 1'b1;
    offer(REQ, address_of(granule));
    wait_cycles(6);
    offer(recache ? RWD : REQ, address_of(granule));
    wait_cycles(6);
    offer(RWD, address_of(granule));
    wait_cycles(6);
    offer(REQ, address_of(other));
    while (walks.size() < 2 && waited < 100) begin
      @(tick);
      waited++;
    end
    if (walks.size() != 2 || walks[0].key != granule) fail($sformatf("%s: walks not outstanding", what));

    // E's fill now, B's fill after the delay, the next walk after the latency
    list_version++;
    extents[index].removed = list_version;
    walks[0].due = cycle;
    walks[1].due = cycle + delay;
    last_due = walks[1].due;
    walk_latency_min = latency;
    walk_latency_max = latency;
    table_hold = 1'b0;
    wait_idle(2000, what);
    if (atc_fault_pkg::flips_done == flips) fail($sformatf("%s: flip not applied", what));
    rewalked = walks_of_key[granule] > 1;
  endtask

  task automatic test_order();
    walk_latency_min = 20;
    walk_latency_max = 30;
    warm_regions(0, 3);

    // same-granule writes on one channel, both channels streaming
    for (int round = 0; round < 4; round++) begin
      logic [30:0] granule = granule_in(region_extents[5 + round][round]);
      for (int i = 0; i < 12; i++) begin
        offer(RWD, address_of(granule));
        offer(REQ, warm_address(4));
      end
      for (int i = 0; i < 40; i++) begin
        offer(RWD, (i % 3 == 0) ? address_of(granule) : warm_address(4));
        offer(REQ, (i % 5 == 0) ? address_of(granule) : warm_address(4));
      end
      wait_idle(4000, "same-granule writes");
    end

    // simultaneous misses to one granule on both channels
    for (int round = 0; round < 4; round++) begin
      logic [30:0] granule = granule_in(region_extents[12 + round][round]);
      int walks_before = walks_of_key.exists(granule) ? walks_of_key[granule] : 0;
      longint accept_req;
      wait_cycles(4);
      offer(REQ, address_of(granule));
      offer(RWD, address_of(granule));
      @(tick);
      @(tick);
      @(tick);
      if (last_accept[REQ] != last_accept[RWD]) fail("bench could not present both misses in one cycle");
      for (int i = 0; i < 8; i++) begin
        offer(RWD, address_of(granule));
        offer(REQ, address_of(granule));
      end
      wait_idle(4000, "simultaneous misses");
      if (walks_of_key[granule] - walks_before != 1) begin
        fail($sformatf("simultaneous misses to %h started %0d walks", granule, walks_of_key[granule] - walks_before));
      end
    end

    // fresh hits behind a replay of their own channel
    walk_latency_min = 4;
    walk_latency_max = 12;
    for (int channel = 0; channel < 2; channel++) begin
      for (int entry = 0; entry < 8; entry++) begin
        for (int slot = 0; slot < 4; slot++) replay_in_flight(channel, entry, slot, 32 * channel + 4 * entry + slot);
      end
    end
    expect_no_ecc("order");

    // replays in flight while their entry walks again, over the timing of the other fill
    // An early fill of B can scrub the bad way before R0 reads it, so not every case walks again.
    for (int variant = 0; variant < 2; variant++) begin
      int rewalks = 0;
      for (int delay = 2; delay < 10; delay++) begin
        for (int latency = 0; latency < 4; latency++) begin
          bit rewalked;
          replay_after_rewalk(variant == 1, delay, latency, 32 * variant + 4 * (delay - 2) + latency, rewalked);
          rewalks += int'(rewalked);
        end
      end
      $display("replay after a rewalk, variant %0d: %0d of 32 cases walked again", variant, rewalks);
      if (rewalks == 0) fail("replay after a rewalk: R0 never made its entry walk again");
    end
  endtask

  task automatic test_storm();
    longint started;
    walk_latency_min = 10;
    walk_latency_max = 40;

    // every miss entry with all four slots parked while the walks are held, then the
    // same granules in random order while the fills and replays go on
    table_hold = 1'b1;
    begin
      logic [30:0] parked [$];
      for (int r = 0; r < 40; r++) begin
        parked.push_back(granule_in(region_extents[r][r % 4]));
        for (int i = 0; i < 2; i++) begin
          offer(REQ, address_of(parked[r]));
          offer(RWD, address_of(parked[r]));
        end
      end
      for (int i = 0; i < 2000; i++) begin
        offer(REQ, address_of(parked[$urandom_range(0, 39)]));
        if (i % 2 == 0) offer(RWD, address_of(parked[$urandom_range(0, 39)]));
      end
    end
    wait_cycles(400);
    table_hold = 1'b0;

    // release scans hold back Req replays while new Req headers go on
    for (int i = 0; i < 6; i++) begin
      wait_cycles($urandom_range(5, 60));
      release_extent(add_extent(granule_of(101, 20 * i), granule_of(101, 20 * i + 9), 1'b1, 1'b1, 1'b0), 1'b0);
    end
    wait_idle(20000, "parked storm");

    started = cycle;
    for (int i = 0; i < 600; i++) begin
      int r = $urandom_range(0, 63);
      offer(i % 2, address_of(granule_of(r, $urandom_range(0, 511))));
      offer(1 - i % 2, address_of(granule_of($urandom_range(0, 63), $urandom_range(0, 511))));
    end
    wait_idle(60000, "miss storm");
    $display("miss storm: 1200 headers delivered in %0d cycles with %0d walks", cycle - started, walk_count);

    // three sets with twelve hot extents each, both channels streaming to them, so that
    // fills, evictions and replays overlap new headers of every entry
    begin
      logic [30:0] hot [$];
      int offsets [4] = '{50, 150, 300, 450};
      for (int set = 20; set < 23; set++) begin
        for (int copy = 1; copy < 3; copy++) begin
          for (int i = 0; i < 4; i++) begin
            void'(add_extent(granule_of(64 * copy + set, offsets[i] - 40), granule_of(64 * copy + set, offsets[i] + 40),
                             1'b1, 1'b1, 1'b0));
          end
        end
        for (int copy = 0; copy < 3; copy++) begin
          for (int i = 0; i < 4; i++) hot.push_back(granule_of(64 * copy + set, offsets[i]));
        end
      end
      walk_latency_min = 20;
      walk_latency_max = 60;
      for (int i = 0; i < 4000; i++) begin
        offer(REQ, address_of(hot[$urandom_range(0, hot.size() - 1)]));
        offer(RWD, address_of(hot[$urandom_range(0, hot.size() - 1)]));
      end
      wait_idle(60000, "hot sets");
    end
    expect_no_ecc("miss storm");
  endtask

  task automatic test_reset();
    logic [51:0] held [$];
    longint released_cycle;
    int waited = 0;
    warm_regions(0, 1);
    walk_latency_min = 6;
    walk_latency_max = 12;
    table_hold = 1'b1;
    for (int r = 20; r < 40; r++) begin
      logic [51:0] addr = address_of(granule_in(region_extents[r][r % 4]));
      held.push_back(addr);
      offer(REQ, addr);
      offer(RWD, address_of(granule_in(region_extents[r][(r + 1) % 4])));
      offer(REQ, warm_address(2));
    end
    wait_cycles(60);
    if (credits_used == 0) fail("reset: no walk outstanding before the reset");
    apply_reset(32);
    table_hold = 1'b0;
    released_cycle = cycle;

    // the same granules as soon as the permit allows
    foreach (held[i]) begin
      offer(REQ, held[i]);
      offer(RWD, held[i]);
    end
    while (last_accept[REQ] <= released_cycle && waited < 40) begin
      @(tick);
      waited++;
    end
    $display("reset: first header accepted %0d cycles after reset", last_accept[REQ] - released_cycle);
    if (last_accept[REQ] - released_cycle > 8) fail("reset: ready not back within eight cycles");
    wait_idle(20000, "after reset");
    expect_no_ecc("reset");
  endtask

  task automatic test_wdis();
    int region = 4;
    int index = region_extents[region][3];
    int plain = region_extents[region][2];
    if (!extents[index].wdis) fail("layout: region 4 has no write-disabled extent");
    for (int i = 0; i < 10; i++) offer(RWD, address_of(granule_in(index)));
    for (int i = 0; i < 6; i++) offer(REQ, address_of(granule_in(index)));
    for (int i = 0; i < 6; i++) offer(RWD, address_of(granule_in(plain)));
    wait_idle(4000, "write-disabled extent");
    for (int i = 0; i < 10; i++) offer(RWD, address_of(granule_in(index)));
    wait_idle(4000, "write-disabled extent, warm");
    if (wd_expected != 20) fail($sformatf("write-disable: %0d writes left ok, expected 20", wd_expected));
  endtask

  task automatic test_busy();
    real rate;
    logic [30:0] granule = granule_in(region_extents[20][2]);
    longint fill_cycle;
    int waited = 0;
    walk_latency_min = 12;
    walk_latency_max = 12;
    for (int i = 0; i < 4000; i++) begin
      offer(REQ, address_of(granule));
      offer(RWD, address_of(granule));
    end
    while (fills_sent == 0 && waited < 400) begin
      @(tick);
      waited++;
    end
    fill_cycle = cycle;
    wait_cycles(100);
    measure_throughput(1000, "refill_lookups_per_kcycle", rate);
    if (rate < 1818.2) fail($sformatf("one busy granule after its fill: %.1f lookups per kcycle, below 1818.2", rate));
    source[REQ] = {};
    source[RWD] = {};
    wait_idle(20000, "busy granule");
    if (walk_count != 1) fail($sformatf("busy granule: %0d walks, expected one", walk_count));
  endtask

  task automatic test_merge();
    int region = 40;
    int left_part;
    int right_part;
    int merged;
    logic [24:0] base;

    // two neighbours with contiguous media, the right one cached first
    for (int i = 0; i < region_extents[region].size(); i++) extents[region_extents[region][i]].removed = 0;
    region_extents[region] = {};
    left_part = add_extent(granule_of(region, 0), granule_of(region, 9), 1'b1, 1'b1, 1'b0);
    base = extents[left_part].base;
    right_part = add_extent(granule_of(region, 10), granule_of(region, 29), 1'b1, 1'b1, 1'b0);
    extents[right_part].base = base + 25'd10;
    for (int i = 0; i < 4; i++) offer(i % 2, address_of(granule_of(region, 15)));
    wait_idle(2000, "merge, older way");

    // merged extent filled through the left part
    list_version++;
    extents[left_part].removed = list_version;
    extents[right_part].removed = list_version;
    merged = add_extent(granule_of(region, 0), granule_of(region, 29), 1'b1, 1'b1, 1'b0);
    extents[merged].base = base;
    offer(REQ, address_of(granule_of(region, 5)));
    wait_idle(2000, "merge, fill");
    for (int i = 0; i < 40; i++) begin
      offer(REQ, address_of(granule_of(region, $urandom_range(0, 29))));
      offer(RWD, address_of(granule_of(region, $urandom_range(10, 29))));
    end
    wait_idle(2000, "merge");
    expect_no_ecc("merge");
  endtask

  // MISS FAIRNESS
  // A header sent back for want of an entry is owed the next one, and then waits for
  // the walks of the other entries, four at a time. The bound is
  // 2 (entries / 4 + 2) (walk latency + 8) cycles, about 1.5 times the longest wait seen
  // at 8, 16 and 32 entries. A starved header waits for most of the stream.
  localparam int STARVE_CYCLES = 2000;

  int     starve_bound;
  bit     watching_waits = 1'b0;
  longint longest_wait [2] = '{0, 0};

  always @(posedge core_clk) begin
    if (watching_waits) begin
      foreach (in_flight[key]) begin
        int     channel;
        longint waited;
        channel = key / 65536;
        waited  = cycle - in_flight[key].accepted;
        if (waited > longest_wait[channel]) longest_wait[channel] = waited;
        if (waited > starve_bound) begin
          fail($sformatf("%s tag %h host %h accepted at %0d has waited %0d cycles, over %0d",
                         channel == REQ ? "Req" : "RwD", key % 65536, in_flight[key].addr,
                         in_flight[key].accepted, waited, starve_bound));
        end
      end
    end
  end

  // One channel misses on a new unmapped granule every cycle. The other walks an extent
  // of 20 regions five granules at a time, so it misses once in each region.
  task automatic starve_stream(input int hit_channel, input int round);
    int          miss_channel = 1 - hit_channel;
    logic [21:0] region = 22'h10_0000 + 22'(20 * round);
    int          index = add_extent({region, 9'd0}, {region + 22'd19, 9'h1FF}, 1'b1, 1'b1, 1'b0);
    logic [30:0] unmapped = {22'h20_0000 + 22'(8 * round), 9'd0};
    longint      taken [2];

    for (int position = 0; position < STARVE_CYCLES; position++) begin
      offer(miss_channel, address_of(unmapped + 31'(position)));
      offer(hit_channel, address_of(extents[index].first + 31'(5 * position)));
    end
    taken = accepted_total;
    longest_wait = '{0, 0};
    watching_waits = 1'b1;
    wait_cycles(STARVE_CYCLES);
    source[REQ] = {};
    source[RWD] = {};
    wait_idle(4000, "starve");
    watching_waits = 1'b0;
    if (verbose) begin
      $display("starve, walks of %0d cycles, hits on %s: Req took %0d, RwD %0d, longest waits %0d and %0d cycles",
               walk_latency_min, hit_channel == REQ ? "Req" : "RwD", accepted_total[REQ] - taken[REQ],
               accepted_total[RWD] - taken[RWD], longest_wait[REQ], longest_wait[RWD]);
    end
  endtask

  // The walk latency is fixed within a stream. A starved channel loses every freed entry
  // by the same few cycles, and random latencies would break that lock.
  task automatic test_starve();
    int round = 0;
    offer_percent = '{100, 100};
    for (int latency = 8; latency < 24; latency++) begin
      walk_latency_min = latency;
      walk_latency_max = latency;
      starve_bound = 2 * (MISS_ENTRIES / 4 + 2) * (latency + 8);
      for (int hit_channel = 0; hit_channel < 2; hit_channel++) begin
        starve_stream(hit_channel, round);
        round++;
      end
    end
  endtask

  // Four headers of one channel park on an entry, and a header of the other channel to
  // the same granule follows the entry's fill. Once the fill is written that header has
  // nothing of its own channel in the entry, so it is looked up, hits and takes four
  // cycles. One taken less than four cycles after the fill is sent may park or lose the
  // fill's cycles, and is not timed.
  task automatic hit_beside_replays(input int channel, input int delay, input int round, output bit timed);
    int          other = 1 - channel;
    logic [21:0] region = 22'h2A_0000 + 22'(round);
    logic [30:0] granule = {region, 9'd40};
    int          sent = fills_sent;
    int          waited = 0;

    void'(add_extent({region, 9'd0}, {region, 9'd99}, 1'b1, 1'b1, 1'b0));
    table_hold = 1'b1;
    for (int i = 0; i < 4; i++) offer(other, address_of(granule));
    wait_cycles(16);
    if (walks.size() != 1 || walks[0].key != granule) fail("hit beside replays: walk not outstanding");

    walks[0].due = cycle;
    table_hold = 1'b0;
    while (fills_sent == sent && waited < 20) begin
      @(tick);
      waited++;
    end
    wait_cycles(delay);
    latency_worst[channel] = 0;
    offer(channel, address_of(granule));
    wait_idle(1000, "hit beside replays");

    timed = last_accept[channel] >= last_fill_cycle + 4;
    if (timed && latency_worst[channel] != 4) begin
      fail($sformatf("%s hit taken %0d cycles after the fill, beside %s replays, took %0d cycles instead of 4",
                     channel == REQ ? "Req" : "RwD", last_accept[channel] - last_fill_cycle,
                     other == REQ ? "Req" : "RwD", latency_worst[channel]));
    end
  endtask

  task automatic test_replay_hit();
    int timed_count = 0;
    walk_latency_min = 4;
    walk_latency_max = 4;
    for (int channel = 0; channel < 2; channel++) begin
      for (int delay = 0; delay < 12; delay++) begin
        bit timed;
        hit_beside_replays(channel, delay, 16 * channel + delay, timed);
        timed_count += int'(timed);
      end
    end
    if (timed_count < 12) fail($sformatf("hit beside replays: only %0d of 24 hits came late enough to be timed", timed_count));
  endtask

  // RELEASE SCAN RANGES
  // Four extents of 100 granules take the four ways of a set that the reset emptied.
  // For each in turn, the media just below and just above it are released, and every
  // extent of the set still cached must hit without a walk. Then the extent itself is
  // released and must answer unmapped. The bases lie on a multiple of 1024 in one round
  // and 512 above one in the other.
  task automatic test_scan_range();
    for (int round = 0; round < 2; round++) begin
      int          set = 30 + round;
      int          cached [4];
      int          below [4];
      int          above [4];
      logic [24:0] block = {next_media[24:10] + 15'd1, 10'd0};

      for (int k = 0; k < 4; k++) begin
        logic [21:0] region = 22'h2C_0000 + 22'(64 * k + set);
        logic [21:0] spare = 22'h2D_0000 + 22'(8 * k + 4 * round);
        cached[k] = add_extent({region, 9'd0}, {region, 9'd99}, 1'b1, 1'b1, 1'b0);
        below[k] = add_extent({spare, 9'd0}, {spare, 9'd3}, 1'b1, 1'b1, 1'b0);
        above[k] = add_extent({spare + 22'd1, 9'd0}, {spare + 22'd1, 9'd3}, 1'b1, 1'b1, 1'b0);
        extents[cached[k]].base = block + 25'(1024 * k + 512 * round);
        extents[below[k]].base = extents[cached[k]].base - 25'd4;
        extents[above[k]].base = extents[cached[k]].base + 25'd100;
      end
      next_media = block + 25'd8192;

      for (int k = 0; k < 4; k++) begin
        offer(k % 2, address_of(granule_in(cached[k])));
        wait_idle(1000, "scan range, filling the set");
      end

      for (int k = 0; k < 4; k++) begin
        int walks_before;
        release_extent(below[k], 1'b0);
        release_extent(above[k], 1'b0);
        walks_before = walk_count;
        for (int other = k; other < 4; other++) begin
          offer(REQ, address_of(granule_in(cached[other])));
          offer(RWD, address_of(granule_in(cached[other])));
        end
        wait_idle(1000, "scan range, neighbours released");
        if (walk_count != walks_before) begin
          fail($sformatf("releases beside media %h to %h cleared a way they do not overlap (%0d walks)",
                         extents[cached[k]].base, extents[cached[k]].base + 25'd99, walk_count - walks_before));
        end

        release_extent(cached[k], 1'b0);
        walks_before = walk_count;
        offer(REQ, address_of(granule_in(cached[k])));
        offer(RWD, address_of(granule_in(cached[k])));
        wait_idle(1000, "scan range, extent released");
        if (walk_count == walks_before) fail("released extent answered without a walk");
      end
    end
    expect_no_ecc("scan range");
  endtask

  // TWO TESTS IN ONE RUN
  // The sign-off bench takes twelve runs at most, so a newer test follows an older one in
  // its run ("storm,starve"), after a reset of its own.
  task automatic run_test(input string name);
    case (name)
      "latency":      test_latency();
      "workload":     test_workload();
      "random":       test_random();
      "ecc":          test_ecc();
      "stuck":        test_stuck();
      "release_full": test_release_full();
      "order":        test_order();
      "storm":        test_storm();
      "reset":        test_reset();
      "wdis":         test_wdis();
      "busy":         test_busy();
      "merge":        test_merge();
      "starve":       test_starve();
      "replay_hit":   test_replay_hit();
      "scan_range":   test_scan_range();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    int seed = 1;
    int comma;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    build_layout(64);
    apply_reset(32);
    wait_cycles(4);

    comma = -1;
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") comma = i;
    end
    if (comma < 0) begin
      run_test(test_name);
    end else begin
      run_test(test_name.substr(0, comma - 1));
      wait_idle(20000, "end of first test");
      if (credits_used != 0) fail($sformatf("%0d walks still outstanding after the first test", credits_used));
      apply_reset(32);
      wait_cycles(4);
      run_test(test_name.substr(comma + 1, test_name.len() - 1));
    end

    wait_idle(20000, "end of test");
    if (credits_used != 0) fail($sformatf("%0d walks still outstanding at the end", credits_used));
    if (wd_seen != wd_expected) begin
      fail($sformatf("st_wd_write pulsed %0d times, %0d writes left ok from write-disabled extents", wd_seen, wd_expected));
    end
    $display("%s: %0d Req and %0d RwD headers checked, latency %0d to %0d cycles, %0d walks",
             test_name, left_total[REQ], left_total[RWD], latency_min, latency_max, walk_count);
    finish_bench();
  end

endmodule
