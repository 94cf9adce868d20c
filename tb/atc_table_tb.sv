`timescale 1ns/1ps

module atc_table_tb;
  import atc_pkg::*;

  // SRAM PATHS FOR FAULT INJECTION
  localparam string INDEX_PATH = "u_index";

  function automatic string bank_path(input int bank);
    return $sformatf("g_bank[%0d].u_sram", bank);
  endfunction

  localparam int MAX_CYCLES = 300000;
  localparam int HOSTS      = 4;

  localparam logic [2:0] OP_WRITE_ENTRY  = 3'd0;
  localparam logic [2:0] OP_WRITE_KEY    = 3'd1;
  localparam logic [2:0] OP_WRITE_LEVEL1 = 3'd2;
  localparam logic [2:0] OP_SET_HOLD     = 3'd3;
  localparam logic [2:0] OP_RELEASE      = 3'd4;
  localparam logic [2:0] OP_READ_ENTRY   = 3'd5;
  localparam logic [2:0] OP_READ_KEY     = 3'd6;
  localparam logic [2:0] OP_NONE         = 3'd7;

  localparam logic [31:0] UNUSED_KEY = 32'hFFFF_FFFF;   // 0x7FFFFFFF with its parity bit

  // CLOCK AND RESET
  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;
  real  period_ns = 0.909;

  always begin
    #(period_ns / 2.0);
    core_clk = ~core_clk;
  end

  // DUT
  logic         up_valid [HOSTS];
  logic [30:0]  up_key   [HOSTS];
  logic [4:0]   up_entry [HOSTS];
  logic         up_ack   [HOSTS];
  logic         dn_valid [HOSTS];
  logic         dn_kind  [HOSTS];
  logic [4:0]   dn_entry [HOSTS];
  logic [127:0] dn_data  [HOSTS];
  logic [1:0]   dn_status [HOSTS];

  logic         fw_valid = 1'b0;
  logic         fw_ready;
  logic [2:0]   fw_op = '0;
  logic [1:0]   fw_host = '0;
  logic [8:0]   fw_index = '0;
  logic [127:0] fw_data = '0;
  logic         fw_done;
  logic         fw_error;
  logic [127:0] fw_rdata;
  logic [3:0]   fw_hold;
  logic         fw_release_busy;
  logic         fw_release_done;
  logic [3:0]   scan_out;

  initial begin
    for (int s = 0; s < HOSTS; s++) begin
      up_valid[s] = 1'b0;
      up_key[s] = '0;
      up_entry[s] = '0;
      up_ack[s] = 1'b0;
    end
  end

  atc_table dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .s0_up_valid     (up_valid[0]),
    .s0_up_key       (up_key[0]),
    .s0_up_entry     (up_entry[0]),
    .s0_up_ack       (up_ack[0]),
    .s0_dn_valid     (dn_valid[0]),
    .s0_dn_kind      (dn_kind[0]),
    .s0_dn_entry     (dn_entry[0]),
    .s0_dn_data      (dn_data[0]),
    .s0_dn_status    (dn_status[0]),
    .s1_up_valid     (up_valid[1]),
    .s1_up_key       (up_key[1]),
    .s1_up_entry     (up_entry[1]),
    .s1_up_ack       (up_ack[1]),
    .s1_dn_valid     (dn_valid[1]),
    .s1_dn_kind      (dn_kind[1]),
    .s1_dn_entry     (dn_entry[1]),
    .s1_dn_data      (dn_data[1]),
    .s1_dn_status    (dn_status[1]),
    .s2_up_valid     (up_valid[2]),
    .s2_up_key       (up_key[2]),
    .s2_up_entry     (up_entry[2]),
    .s2_up_ack       (up_ack[2]),
    .s2_dn_valid     (dn_valid[2]),
    .s2_dn_kind      (dn_kind[2]),
    .s2_dn_entry     (dn_entry[2]),
    .s2_dn_data      (dn_data[2]),
    .s2_dn_status    (dn_status[2]),
    .s3_up_valid     (up_valid[3]),
    .s3_up_key       (up_key[3]),
    .s3_up_entry     (up_entry[3]),
    .s3_up_ack       (up_ack[3]),
    .s3_dn_valid     (dn_valid[3]),
    .s3_dn_kind      (dn_kind[3]),
    .s3_dn_entry     (dn_entry[3]),
    .s3_dn_data      (dn_data[3]),
    .s3_dn_status    (dn_status[3]),
    .fw_valid        (fw_valid),
    .fw_ready        (fw_ready),
    .fw_op           (fw_op),
    .fw_host         (fw_host),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_done         (fw_done),
    .fw_error        (fw_error),
    .fw_rdata        (fw_rdata),
    .fw_hold         (fw_hold),
    .fw_release_busy (fw_release_busy),
    .fw_release_done (fw_release_done)
  );

  // ERRORS
  int     errors = 0;
  longint cycle = 0;
  string  test_name = "walks";
  bit     verbose = 1'b0;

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

  function automatic logic [7:0] check_bits(input logic [111:0] data);
    logic [7:0] check = '0;
    for (int i = 0; i < 112; i++) begin
      if (data[i]) check[6:0] = check[6:0] ^ position_of[i][6:0];
    end
    check[7] = (^data) ^ (^check[6:0]);
    return check;
  endfunction

  function automatic logic [7:0] syndrome_of(input logic [127:0] word);
    logic [7:0] syndrome;
    logic [7:0] check = check_bits(word[111:0]);
    syndrome[6:0] = check[6:0] ^ word[118:112];
    syndrome[7] = (^word[111:0]) ^ (^word[119:112]);
    return syndrome;
  endfunction

  function automatic logic [111:0] corrected(input logic [127:0] word, input logic [7:0] syndrome);
    logic [111:0] data = word[111:0];
    for (int i = 0; i < 112; i++) begin
      if (syndrome[7] && syndrome[6:0] == position_of[i][6:0]) data[i] = ~data[i];
    end
    return data;
  endfunction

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

  // EXTENT LISTS
  typedef struct {
    logic [30:0] first;
    logic [30:0] last;
    logic [24:0] base;
    logic        read;
    logic        write;
    logic        wdis;
    logic [11:0] id;
  } extent_t;

  extent_t lists [HOSTS][$];
  int      list_sizes [HOSTS] = '{512, 470, 330, 260};

  // list starts that set the high key bits
  logic [30:0] list_starts [HOSTS] = '{31'h6ABC_0000, 31'h3100_0000, 31'h0100_0000, 31'h7FF8_0000};

  function automatic logic [111:0] entry_data(input extent_t e);
    logic [111:0] data = '0;
    data[30:0]   = e.first;
    data[61:31]  = e.last;
    data[86:62]  = e.base;
    data[87]     = e.read;
    data[88]     = e.write;
    data[89]     = e.wdis;
    data[101:90] = e.id;
    data[102]    = 1'b1;
    return data;
  endfunction

  task automatic build_lists();
    for (int h = 0; h < HOSTS; h++) begin
      logic [30:0] next = list_starts[h] + 31'($urandom_range(0, 4095));
      lists[h] = {};
      for (int i = 0; i < list_sizes[h]; i++) begin
        extent_t e;
        e.first = next;
        e.last = next + 31'($urandom_range(0, 39));
        e.base = 25'($urandom);
        e.read = $urandom_range(0, 7) != 0;
        e.write = $urandom_range(0, 5) != 0;
        e.wdis = $urandom_range(0, 9) == 0;
        e.id = 12'($urandom);
        lists[h].push_back(e);
        next = e.last + 31'd1 + 31'(($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 12));
      end
    end
  endtask

  // TABLE CONTENTS AS WRITTEN
  logic [127:0] stored_entry [HOSTS][512];
  logic [31:0]  stored_key   [HOSTS][64];
  logic [30:0]  level1_key   [HOSTS][8];
  bit           level1_valid [HOSTS][8];
  bit           hold_model   [HOSTS];

  // walk result by the table's rules from the contents above
  function automatic void expect_walk(input int host, input logic [30:0] key, output logic [1:0] status,
                                      output logic [111:0] data, output bit uncorrected_allowed);
    int level1 = -1;
    int slot = -1;
    bit parity_other = 1'b0;
    bit double_seen = 1'b0;
    int group;
    status = STATUS_UNMAPPED;
    data = '0;
    uncorrected_allowed = 1'b0;

    for (int l = 0; l < 8; l++) begin
      if (level1_valid[host][l] && level1_key[host][l] <= key) level1 = l;
    end
    if (level1 < 0) return;

    for (int j = 0; j < 8; j++) begin
      if (stored_key[host][8 * level1 + j][30:0] <= key) slot = j;
    end
    for (int j = 0; j < 8; j++) begin
      if (^stored_key[host][8 * level1 + j] && j != slot) parity_other = 1'b1;
    end
    uncorrected_allowed = parity_other;
    if (slot < 0) return;
    if (^stored_key[host][8 * level1 + slot]) begin
      status = STATUS_UNCORRECTED;
      return;
    end

    group = 8 * level1 + slot;
    for (int bank = 0; bank < 8; bank++) begin
      logic [127:0] word = stored_entry[host][8 * group + bank];
      logic [7:0] syndrome = syndrome_of(word);
      logic [111:0] fixed = corrected(word, syndrome);
      if (!syndrome[7] && syndrome[6:0] != 7'd0) begin
        double_seen = 1'b1;
      end else if (fixed[102] && fixed[30:0] <= key && key <= fixed[61:31]) begin
        status = STATUS_OK;
        data = fixed;
      end
    end
    if (status != STATUS_OK && double_seen) status = STATUS_UNCORRECTED;
  endfunction

  // FIRMWARE DRIVER
  bit           fw_taken = 1'b0;
  bit           fw_finished = 1'b0;
  bit           fw_outstanding = 1'b0;
  bit           fw_error_seen;
  logic [127:0] fw_rdata_seen;

  always @(posedge core_clk) begin
    if (rst_n && fw_valid && fw_ready) fw_taken <= 1'b1;
  end

  task automatic fw_command(input logic [2:0] op, input int host, input int index, input logic [127:0] data,
                            output bit error, output logic [127:0] rdata);
    int waited = 0;
    fw_taken = 1'b0;
    fw_finished = 1'b0;
    fw_outstanding = 1'b1;
    fw_valid = 1'b1;
    fw_op = op;
    fw_host = 2'(host);
    fw_index = 9'(index);
    fw_data = data;
    while (!fw_taken && waited < 2000) begin
      @(tick);
      waited++;
    end
    fw_valid = 1'b0;
    fw_op = 3'($urandom);
    fw_host = 2'($urandom);
    fw_index = 9'($urandom);
    fw_data = {$urandom, $urandom, $urandom, $urandom};
    while (!fw_finished && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (!fw_finished) fail($sformatf("command %0d host %0d index %0d: no fw_done", op, host, index));
    fw_outstanding = 1'b0;
    error = fw_error_seen;
    rdata = fw_rdata_seen;
  endtask

  task automatic write_entry(input int host, input int index, input logic [111:0] data,
                             input logic [127:0] flip);
    bit error;
    logic [127:0] rdata;
    fw_command(OP_WRITE_ENTRY, host, index, {16'h0, data}, error, rdata);
    if (error) fail($sformatf("entry write %0d/%0d refused", host, index));
    stored_entry[host][index] = {8'h00, check_bits(data), data} ^ flip;
  endtask

  task automatic write_key(input int host, input int group, input logic [30:0] key, input logic [31:0] flip);
    bit error;
    logic [127:0] rdata;
    fw_command(OP_WRITE_KEY, host, group, {97'h0, key}, error, rdata);
    if (error) fail($sformatf("key write %0d/%0d refused", host, group));
    stored_key[host][group] = {^key, key} ^ flip;
  endtask

  task automatic write_level1(input int host, input int slot, input logic [30:0] key, input bit valid);
    bit error;
    logic [127:0] rdata;
    fw_command(OP_WRITE_LEVEL1, host, slot, {96'h0, valid, key}, error, rdata);
    if (error) fail($sformatf("level-1 write %0d/%0d refused", host, slot));
    level1_key[host][slot] = key;
    level1_valid[host][slot] = valid;
  endtask

  task automatic set_hold(input int host, input bit value);
    bit error;
    logic [127:0] rdata;
    if (!value) hold_model[host] = 1'b0;
    fw_command(OP_SET_HOLD, host, 0, {127'h0, value}, error, rdata);
    if (error) fail($sformatf("hold %0d of host %0d refused", value, host));
    hold_model[host] = value;
    if (fw_hold[host] !== value) fail($sformatf("fw_hold[%0d] is %b after its command", host, fw_hold[host]));
  endtask

  // the fault package takes a flip on the next matching write
  task automatic arm_flip(input string path, input int address, input logic [255:0] mask);
    atc_fault_pkg::flip_instance = path;
    atc_fault_pkg::flip_address = 32'(address);
    atc_fault_pkg::flip_mask = mask;
    atc_fault_pkg::flip_armed = 1'b1;
  endtask

  task automatic expect_flip_taken(input string what, input int count_before);
    if (atc_fault_pkg::flips_done == count_before) begin
      fail($sformatf("%s: the flip was not applied", what));
      atc_fault_pkg::flip_armed = 1'b0;
    end
  endtask

  function automatic int rows_of(input int host);
    return (lists[host].size() + 7) / 8;
  endfunction

  function automatic int words_of(input int host);
    return (rows_of(host) + 7) / 8;
  endfunction

  task automatic write_host_entries(input int host);
    for (int i = 0; i < 8 * rows_of(host); i++) begin
      write_entry(host, i, (i < lists[host].size()) ? entry_data(lists[host][i]) : '0, '0);
    end
  endtask

  task automatic write_host_keys(input int host);
    for (int g = 0; g < 8 * words_of(host); g++) begin
      write_key(host, g, (g < rows_of(host)) ? lists[host][8 * g].first : UNUSED_KEY[30:0], '0);
    end
  endtask

  task automatic write_host_level1(input int host);
    for (int l = 0; l < words_of(host); l++) write_level1(host, l, lists[host][64 * l].first, 1'b1);
  endtask

  task automatic load_tables();
    for (int h = 0; h < HOSTS; h++) begin
      write_host_entries(h);
      write_host_keys(h);
      write_host_level1(h);
    end
  endtask

  // SLICE MODELS
  typedef struct {
    logic [30:0] key;
    longint      issued;
  } walk_t;

  walk_t       pending [HOSTS][int];
  logic [30:0] walk_source [HOSTS][$];
  bit          streaming [HOSTS];
  int          fills [HOSTS];
  int          found_count = 0;
  int          unmapped_count = 0;
  int          uncorrected_count = 0;
  longint      last_fill [HOSTS];
  int          ack_delay [HOSTS] = '{3, 30, 70, 1};
  longint      ack_due [HOSTS];
  longint      last_ack_cycle = 0;
  int          acks_sent = 0;

  bit          release_active = 1'b0;
  logic [49:0] release_interval;
  int          releases_seen [HOSTS];
  longint      first_release_message = -1;
  int          releases_done = 0;
  longint      release_done_cycle = 0;

  initial begin
    for (int s = 0; s < HOSTS; s++) begin
      streaming[s] = 1'b0;
      fills[s] = 0;
      ack_due[s] = -1;
      releases_seen[s] = 0;
      hold_model[s] = 1'b0;
    end
  end

  function automatic logic [30:0] random_key(input int host);
    int choice = $urandom_range(0, 99);
    int index = $urandom_range(0, lists[host].size() - 1);
    extent_t e = lists[host][index];
    if (choice < 55) return e.first + 31'($urandom_range(0, 32'(e.last - e.first)));
    if (choice < 65) return e.first;
    if (choice < 75) return e.last;
    if (choice < 88) return e.last + 31'd1;
    if (choice < 94) return lists[host][0].first - 31'($urandom_range(1, 3000));
    return lists[host][lists[host].size() - 1].last + 31'($urandom_range(1, 3000));
  endfunction

  task automatic check_fill(input int s);
    walk_t w;
    logic [1:0] want_status;
    logic [111:0] want_data;
    bit uncorrected_allowed;
    int entry = int'(dn_entry[s]);

    if (!pending[s].exists(entry)) begin
      fail($sformatf("slice %0d: fill for entry %0d that has no walk", s, entry));
      return;
    end
    w = pending[s][entry];
    pending[s].delete(entry);
    fills[s]++;
    last_fill[s] = cycle;

    if (hold_model[s]) fail($sformatf("slice %0d: fill for %h while its host is held", s, w.key));
    if (first_release_message >= 0) fail($sformatf("slice %0d: fill for %h during a release", s, w.key));

    expect_walk(s, w.key, want_status, want_data, uncorrected_allowed);
    if (dn_status[s] == STATUS_UNCORRECTED && uncorrected_allowed) begin
      uncorrected_count++;
      return;
    end
    if (dn_status[s] !== want_status) begin
      fail($sformatf("slice %0d: walk for %h gave status %0d, expected %0d", s, w.key, dn_status[s], want_status));
      return;
    end
    if (want_status == STATUS_OK) begin
      found_count++;
      if (dn_data[s] !== {8'h00, check_bits(want_data), want_data}) begin
        fail($sformatf("slice %0d: walk for %h returned %h, expected %h", s, w.key, dn_data[s],
                       {8'h00, check_bits(want_data), want_data}));
      end
    end else if (want_status == STATUS_UNMAPPED) begin
      unmapped_count++;
    end else begin
      uncorrected_count++;
    end
  endtask

  task automatic check_release_message(input int s);
    if (!release_active) begin
      fail($sformatf("slice %0d: release message without a release", s));
      return;
    end
    if (releases_seen[s] != 0) fail($sformatf("slice %0d: second release message", s));
    if (dn_data[s][49:0] !== release_interval) begin
      fail($sformatf("slice %0d: release interval %h, expected %h", s, dn_data[s][49:0], release_interval));
    end
    if (pending[s].size() != 0 && verbose) $display("%0d: slice %0d has %0d walks waiting at its release", cycle, s, pending[s].size());
    releases_seen[s]++;
    ack_due[s] = cycle + ack_delay[s];
    if (first_release_message < 0) first_release_message = cycle;
  endtask

  task automatic slice_models();
    for (int s = 0; s < HOSTS; s++) begin
      if (dn_valid[s] && dn_kind[s] == DN_FILL) check_fill(s);
      if (dn_valid[s] && dn_kind[s] == DN_RELEASE) check_release_message(s);
    end

    if (fw_release_done) begin
      if (!release_active) fail("fw_release_done without a release");
      for (int s = 0; s < HOSTS; s++) begin
        if (releases_seen[s] != 1 || ack_due[s] >= 0) fail($sformatf("release done before slice %0d acknowledged", s));
      end
      if (cycle <= last_ack_cycle) fail("release done in the cycle of the last acknowledgement");
      release_active = 1'b0;
      first_release_message = -1;
      releases_done++;
      release_done_cycle = cycle;
    end

    for (int s = 0; s < HOSTS; s++) begin
      up_ack[s] = ack_due[s] == cycle;
      if (up_ack[s]) begin
        ack_due[s] = -1;
        last_ack_cycle = cycle;
        acks_sent++;
      end

      up_valid[s] = 1'b0;
      up_key[s] = 31'($urandom);
      up_entry[s] = 5'($urandom);
      if (pending[s].size() < 4 && (walk_source[s].size() > 0 || streaming[s])) begin
        walk_t w;
        int entry;
        do entry = $urandom_range(0, 31); while (pending[s].exists(entry));
        w.key = (walk_source[s].size() > 0) ? walk_source[s].pop_front() : random_key(s);
        w.issued = cycle;
        pending[s][entry] = w;
        up_valid[s] = 1'b1;
        up_key[s] = w.key;
        up_entry[s] = 5'(entry);
      end
    end
  endtask

  task automatic slice_reset();
    for (int s = 0; s < HOSTS; s++) begin
      pending[s].delete();
      walk_source[s] = {};
      ack_due[s] = -1;
      releases_seen[s] = 0;
      hold_model[s] = 1'b0;
      up_valid[s] = 1'b0;
      up_ack[s] = 1'b0;
    end
    release_active = 1'b0;
    first_release_message = -1;
  endtask

  // CYCLE LOOP
  event tick;
  int   reset_cycles = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (rst_n) begin
      reset_cycles = 0;
      if (fw_done) begin
        if (!fw_outstanding) fail("fw_done without a command");
        fw_finished = 1'b1;
        fw_error_seen = fw_error;
        fw_rdata_seen = fw_rdata;
      end
      slice_models();
    end else begin
      reset_cycles++;
      if (reset_cycles > 2) begin
        if (fw_ready || fw_done || fw_release_done) fail("firmware port active in reset");
        for (int s = 0; s < HOSTS; s++) if (dn_valid[s]) fail($sformatf("dn_valid of slice %0d in reset", s));
      end
      for (int s = 0; s < HOSTS; s++) begin
        up_valid[s] = 1'b0;
        up_ack[s] = 1'b0;
      end
    end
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

  task automatic wait_walks_done(input int host, input int limit, input string what);
    int waited = 0;
    while ((pending[host].size() > 0 || walk_source[host].size() > 0) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: slice %0d still has %0d walks after %0d cycles", what, host,
                                        pending[host].size(), limit));
  endtask

  task automatic stop_and_drain(input string what);
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b0;
    for (int s = 0; s < HOSTS; s++) wait_walks_done(s, 4000, what);
  endtask

  task automatic walk_all(input int host, input logic [30:0] keys [$]);
    foreach (keys[i]) walk_source[host].push_back(keys[i]);
    wait_walks_done(host, 2000 + 20 * keys.size(), "directed walks");
  endtask

  task automatic start_release(input logic [49:0] interval, output bit error);
    logic [127:0] rdata;
    for (int s = 0; s < HOSTS; s++) releases_seen[s] = 0;
    release_interval = interval;
    release_active = 1'b1;
    fw_command(OP_RELEASE, 0, 0, {78'h0, interval}, error, rdata);
    if (error) release_active = 1'b0;
  endtask

  task automatic wait_release_done(input int limit);
    int waited = 0;
    while (release_active && waited < limit) begin
      @(tick);
      waited++;
    end
    if (release_active) fail($sformatf("release not complete after %0d cycles", limit));
    wait_cycles(2);
    if (fw_release_busy) fail("fw_release_busy still high after fw_release_done");
  endtask

  function automatic logic [30:0] granule_in(input int host, input int index);
    extent_t e = lists[host][index];
    return e.first + 31'($urandom_range(0, 32'(e.last - e.first)));
  endfunction

  // TESTS
  task automatic test_walks();
    logic [30:0] keys [$];
    load_tables();

    // every extent at both ends, and the holes around them
    for (int h = 0; h < HOSTS; h++) begin
      keys = {};
      foreach (lists[h][i]) begin
        keys.push_back(lists[h][i].first);
        keys.push_back(lists[h][i].last);
        keys.push_back(lists[h][i].last + 31'd1);
      end
      keys.push_back(lists[h][0].first - 31'd1);
      keys.push_back(31'd0);
      keys.push_back(31'h7FFF_FFFE);
      walk_all(h, keys);
    end

    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(3000);
    stop_and_drain("random walks");
    if (found_count == 0 || unmapped_count == 0) fail("walks: no mix of found and unmapped");
    if (uncorrected_count != 0) fail($sformatf("walks: %0d uncorrected without errors", uncorrected_count));
  endtask

  task automatic test_ecc();
    int flips;
    int single_index = 10;
    int double_index = 20;
    int parity_group = 9;
    logic [30:0] keys [$];
    bit error;
    logic [127:0] rdata;
    logic [255:0] mask;
    load_tables();

    // a single error at every data and check bit of every bank, corrected by the walks
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 8 * rows_of(0); index++) begin
        int bit_index = (round < 2) ? 64 * round + index / 8 : 112 + (index / 8) % 8;
        if (bit_index >= 112 && round < 2) continue;
        flips = atc_fault_pkg::flips_done;
        mask = '0;
        mask[bit_index] = 1'b1;
        arm_flip(bank_path(index % 8), index / 8, mask);
        write_entry(0, index, (index < lists[0].size()) ? entry_data(lists[0][index]) : '0, mask[127:0]);
        expect_flip_taken("single error sweep", flips);
      end
      keys = {};
      for (int i = 0; i < lists[0].size(); i++) keys.push_back(granule_in(0, i));
      walk_all(0, keys);
    end
    write_host_entries(0);

    // single error in host 1, double error in the same host's third row
    flips = atc_fault_pkg::flips_done;
    mask = '0;
    mask[40] = 1'b1;
    arm_flip(bank_path(single_index % 8), 64 * 1 + single_index / 8, mask);
    write_entry(1, single_index, entry_data(lists[1][single_index]), mask[127:0]);
    expect_flip_taken("single error", flips);

    // single errors in a check bit and in the overall parity bit
    for (int k = 0; k < 2; k++) begin
      int index = single_index + 1 + k;
      flips = atc_fault_pkg::flips_done;
      mask = '0;
      mask[(k == 0) ? 114 : 119] = 1'b1;
      arm_flip(bank_path(index % 8), 64 * 1 + index / 8, mask);
      write_entry(1, index, entry_data(lists[1][index]), mask[127:0]);
      expect_flip_taken("check bit error", flips);
    end

    flips = atc_fault_pkg::flips_done;
    mask = '0;
    mask[5] = 1'b1;
    mask[70] = 1'b1;
    arm_flip(bank_path(double_index % 8), 64 * 1 + double_index / 8, mask);
    write_entry(1, double_index, entry_data(lists[1][double_index]), mask[127:0]);
    expect_flip_taken("double error", flips);

    // wrong parity on one index key of host 0
    flips = atc_fault_pkg::flips_done;
    mask = '0;
    mask[32 * (parity_group % 8)] = 1'b1;
    arm_flip(INDEX_PATH, 8 * 0 + parity_group / 8, mask);
    write_key(0, parity_group, lists[0][8 * parity_group].first, 32'h1);
    expect_flip_taken("index key parity", flips);

    // read-back shows the stored word before correction
    fw_command(OP_READ_ENTRY, 1, single_index, '0, error, rdata);
    if (error || rdata !== stored_entry[1][single_index]) fail($sformatf("read of a corrected entry gave %h", rdata));

    keys = {};
    for (int i = 0; i < 6; i++) keys.push_back(granule_in(1, single_index));
    for (int i = 1; i < 3; i++) keys.push_back(granule_in(1, single_index + i));
    for (int i = 0; i < 6; i++) keys.push_back(granule_in(1, double_index));
    for (int i = 16; i < 24; i++) if (i != double_index) keys.push_back(granule_in(1, i));
    for (int i = 16; i < 24; i++) keys.push_back(lists[1][i].last + 31'd1);
    walk_all(1, keys);

    keys = {};
    for (int i = 8 * parity_group; i < 8 * parity_group + 8; i++) begin
      keys.push_back(lists[0][i].first + 31'd1);
      keys.push_back(lists[0][i].last);
    end
    walk_all(0, keys);
    if (uncorrected_count < 15) fail($sformatf("only %0d uncorrected walks", uncorrected_count));

    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(2000);
    stop_and_drain("walks with errors");
  endtask

  task automatic test_fairness();
    int start [HOSTS];
    int total = 0;
    real rate;
    int window = 2000;
    load_tables();
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(100);
    for (int s = 0; s < HOSTS; s++) start[s] = fills[s];
    wait_cycles(window);
    for (int s = 0; s < HOSTS; s++) total += fills[s] - start[s];
    rate = real'(total) * 1000.0 / real'(window);
    $display("FIGURE table_walks_per_kcycle %.1f", rate);
    for (int s = 0; s < HOSTS; s++) begin
      int share = fills[s] - start[s];
      $display("slice %0d: %0d walks", s, share);
      if (share * 100 < total * 23 || share * 100 > total * 27) fail($sformatf("slice %0d got %0d of %0d walks", s, share, total));
    end
    if (rate < 990.0) fail($sformatf("%.1f walks per kcycle with four busy slices, expected one a cycle", rate));
    stop_and_drain("fairness");
  endtask

  task automatic test_hold();
    int host = 1;
    int edited = 12;
    int fills_held;
    int others_before;
    logic [30:0] keys [$];
    extent_t e;
    load_tables();
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(200);

    // no fill of the held host once set-hold is done
    set_hold(host, 1'b1);
    fills_held = fills[host];
    others_before = fills[0] + fills[2] + fills[3];

    // an extent moved and its rights changed under hold
    streaming[host] = 1'b0;
    e = lists[host][edited];
    e.base = e.base + 25'h100;
    e.read = !e.read;
    e.write = 1'b1;
    lists[host][edited] = e;
    write_entry(host, edited, entry_data(e), '0);
    wait_cycles(150);
    if (fills[host] != fills_held) fail("fills of a held host");
    if (fills[0] + fills[2] + fills[3] - others_before < 100) fail("other hosts starved during a hold");
    if (pending[host].size() == 0) fail("hold: no walk of the held host waiting");

    for (int i = 0; i < 12; i++) walk_source[host].push_back(granule_in(host, edited));
    set_hold(host, 1'b0);
    wait_walks_done(host, 2000, "after hold");
    if (fills[host] < fills_held + 12) fail("held walks not answered after the hold");

    // hold on an idle host completes at once
    streaming[3] = 1'b0;
    wait_walks_done(3, 1000, "idle host");
    set_hold(3, 1'b1);
    set_hold(3, 1'b0);
    stop_and_drain("hold");
  endtask

  task automatic test_release();
    bit error;
    logic [127:0] rdata;
    logic [49:0] interval = {25'h155_5555, 25'h0AA_AAAA};
    load_tables();
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(200);

    start_release(interval, error);
    if (error) fail("release refused while idle");
    if (!fw_release_busy && release_active) fail("fw_release_busy low after the release command");

    // a second release while busy
    if (release_active) begin
      fw_command(OP_RELEASE, 2, 0, {78'h0, 50'h3}, error, rdata);
      if (!error) fail("second release accepted while busy");
    end else begin
      fail("release finished before a second one could be tried");
    end
    wait_release_done(4000);
    if (releases_done != 1) fail($sformatf("%0d releases completed", releases_done));

    // releases at varied points of the walk stream
    for (int round = 0; round < 24; round++) begin
      ack_delay = '{$urandom_range(1, 9), $urandom_range(1, 9), $urandom_range(1, 9), $urandom_range(1, 9)};
      wait_cycles($urandom_range(0, 7));
      start_release(interval + 50'(round + 2), error);
      if (error) fail("release refused after the last one completed");
      wait_release_done(4000);
    end

    // walks resume and a new release is taken
    ack_delay = '{3, 30, 70, 1};
    wait_cycles(200);
    for (int s = 0; s < HOSTS; s++) begin
      if (last_fill[s] <= release_done_cycle) fail($sformatf("slice %0d: no fill after the release", s));
    end
    ack_delay = '{1, 1, 1, 1};
    start_release(interval + 50'd1, error);
    if (error) fail("release refused after the last one completed");
    wait_release_done(4000);
    stop_and_drain("release");

    // one walk on a quiet table, from three cycles before the release command to two after
    // A walk granted while the command is decoded is past the queue, so its fill must come
    // before the release message. The slow acknowledgements keep the release open for
    // longer than a walk, so that a fill sent behind the message is seen.
    ack_delay = '{20, 21, 22, 23};
    for (int offset = -3; offset <= 2; offset++) begin
      int slice = (offset + 3) % HOSTS;
      logic [30:0] key = granule_in(slice, $urandom_range(0, lists[slice].size() - 1));
      if (offset <= 0) begin
        walk_source[slice].push_back(key);
        wait_cycles(1 - offset);
      end else begin
        fork
          begin
            wait_cycles(offset - 1);
            walk_source[slice].push_back(key);
          end
        join_none
      end
      start_release(interval + 50'(offset + 40), error);
      if (error) fail("release refused on a quiet table");
      wait_release_done(4000);
      wait_walks_done(slice, 1000, "walk beside a release");
    end
  endtask

  task automatic test_level1();
    logic [30:0] keys [$];
    int host = 0;

    // nothing is reachable before the level-1 keys
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(200);
    stop_and_drain("no tables");
    for (int h = 0; h < HOSTS; h++) begin
      write_host_entries(h);
      write_host_keys(h);
    end
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(300);
    stop_and_drain("no level-1 keys");
    if (found_count != 0) fail($sformatf("%0d walks found an extent without level-1 keys", found_count));

    for (int h = 0; h < HOSTS; h++) write_host_level1(h);
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(500);
    stop_and_drain("level-1 keys");
    if (found_count == 0) fail("no walk found an extent after the level-1 keys were written");

    // an invalid key is skipped
    write_level1(host, 1, lists[host][64].first, 1'b0);
    keys = {};
    for (int i = 64; i < 128; i += 3) keys.push_back(granule_in(host, i));
    walk_all(host, keys);
    write_level1(host, 1, lists[host][64].first, 1'b1);
    walk_all(host, keys);
  endtask

  task automatic test_reset();
    bit error;
    logic [127:0] rdata;
    int waited = 0;
    load_tables();
    ack_delay = '{3, 30, 400, 1};
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(100);
    set_hold(2, 1'b1);
    start_release({25'h000_0100, 25'h000_0010}, error);
    wait_cycles(60);
    if (!fw_release_busy || fw_hold[2] !== 1'b1) fail("reset: release or hold not in place before the reset");

    // core reset in mid-traffic
    rst_n = 1'b0;
    slice_reset();
    for (int h = 0; h < HOSTS; h++) for (int l = 0; l < 8; l++) level1_valid[h][l] = 1'b0;
    wait_cycles(32);
    rst_n = 1'b1;

    // a level-1 write in the first cycle after the reset
    write_level1(0, 0, lists[0][0].first, 1'b1);
    if (fw_hold !== 4'b0000) fail("hold bits survive the reset");
    if (fw_release_busy) fail("release still busy after the reset");
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(400);
    stop_and_drain("after reset");
    for (int h = 0; h < HOSTS; h++) write_host_level1(h);
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    wait_cycles(400);
    stop_and_drain("after reset, keys rewritten");
  endtask

  task automatic test_readback();
    bit error;
    logic [127:0] rdata;
    load_tables();
    for (int s = 0; s < HOSTS; s++) streaming[s] = 1'b1;
    for (int i = 0; i < 40; i++) begin
      int host = $urandom_range(0, HOSTS - 1);
      int index = $urandom_range(0, 8 * rows_of(host) - 1);
      int group = $urandom_range(0, 8 * words_of(host) - 1);
      fw_command(OP_READ_ENTRY, host, index, {$urandom, $urandom, $urandom, $urandom}, error, rdata);
      if (error || rdata !== stored_entry[host][index]) begin
        fail($sformatf("entry %0d/%0d read %h, stored %h", host, index, rdata, stored_entry[host][index]));
      end
      fw_command(OP_READ_KEY, host, group, '0, error, rdata);
      if (error || rdata[31:0] !== stored_key[host][group]) begin
        fail($sformatf("key %0d/%0d read %h, stored %h", host, group, rdata[31:0], stored_key[host][group]));
      end
    end
    fw_command(OP_NONE, 0, 0, '0, error, rdata);
    if (!error) fail("command 7 not refused");
    stop_and_drain("read-back");
  endtask

  // MAIN
  initial begin
    int seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    build_lists();
    for (int h = 0; h < HOSTS; h++) begin
      for (int l = 0; l < 8; l++) level1_valid[h][l] = 1'b0;
    end
    rst_n = 1'b0;
    wait_cycles(32);
    rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "walks":    test_walks();
      "ecc":      test_ecc();
      "fairness": test_fairness();
      "hold":     test_hold();
      "release":  test_release();
      "level1":   test_level1();
      "reset":    test_reset();
      "readback": test_readback();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    stop_and_drain("end of test");
    if (release_active) fail("a release is still open at the end");
    $display("%s: %0d found, %0d unmapped, %0d uncorrected walks; fills per slice %0d %0d %0d %0d",
             test_name, found_count, unmapped_count, uncorrected_count, fills[0], fills[1], fills[2], fills[3]);
    finish_bench();
  end

endmodule
