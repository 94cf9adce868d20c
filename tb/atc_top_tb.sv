module atc_top_tb;

  // BENCH LIMITS
  localparam int CHANNELS      = 8;      // 2 * head + channel, channel 0 Req and 1 RwD
  localparam int STREAM_DEPTH  = 2048;
  localparam int SCRIPT_DEPTH  = 4096;
  localparam int SLOTS         = 4096;   // tags in flight a channel, indexed by tag[11:0]
  localparam int AXI_TIMEOUT   = 400;
  localparam int BUSY_TIMEOUT  = 20000;
  localparam longint NEVER     = 64'h7FFF_FFFF_FFFF_FFFF;

  localparam logic [15:0] REG_ID         = 16'h000;
  localparam logic [15:0] REG_CONTROL    = 16'h004;
  localparam logic [15:0] REG_STATUS     = 16'h008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] REG_STAGE0     = 16'h010;
  localparam logic [15:0] REG_COMMAND    = 16'h020;
  localparam logic [15:0] REG_RDATA0     = 16'h030;
  localparam logic [15:0] REG_ECC_COUNT0 = 16'h040;
  localparam logic [15:0] REG_WDIS_COUNT0 = 16'h050;
  localparam logic [31:0] ID_VALUE       = 32'h4154_4331;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // record kinds, as model/atc_model.py writes them
  localparam logic [3:0] KIND_END      = 4'd0;
  localparam logic [3:0] KIND_COMMAND  = 4'd1;
  localparam logic [3:0] KIND_WRITE    = 4'd2;
  localparam logic [3:0] KIND_READ     = 4'd3;
  localparam logic [3:0] KIND_READBACK = 4'd4;
  localparam logic [3:0] KIND_RELEASE  = 4'd5;
  localparam logic [3:0] KIND_EVENT    = 4'd6;
  localparam logic [3:0] KIND_WAIT     = 4'd7;
  localparam logic [3:0] KIND_FLIP     = 4'd8;

  // CLOCK AND CYCLE COUNT
  real    period_ns;
  logic   core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  // DUT PORTS
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        reg_clk_phase;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Random scan inputs in every run. With scan_en low no function may depend on them,
  // which the functional SDC's false path from scan_in rests on.
  always @(negedge core_clk) scan_in <= $urandom;

  logic [CHANNELS-1:0]       head_valid;
  logic [CHANNELS-1:0]       head_ready;
  logic [CHANNELS-1:0][51:0] head_addr;
  logic [CHANNELS-1:0][15:0] head_tag;
  logic [CHANNELS-1:0][3:0]  head_opcode;

  logic [CHANNELS-1:0]       media_valid;
  logic [CHANNELS-1:0][45:0] media_addr;
  logic [CHANNELS-1:0][15:0] media_tag;
  logic [CHANNELS-1:0][3:0]  media_opcode;
  logic [CHANNELS-1:0][1:0]  media_status;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [15:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [15:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;

  atc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .reg_clk_phase  (reg_clk_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .h0_req_valid   (head_valid[0]),
    .h0_req_ready   (head_ready[0]),
    .h0_req_addr    (head_addr[0]),
    .h0_req_tag     (head_tag[0]),
    .h0_req_opcode  (head_opcode[0]),
    .h0_rwd_valid   (head_valid[1]),
    .h0_rwd_ready   (head_ready[1]),
    .h0_rwd_addr    (head_addr[1]),
    .h0_rwd_tag     (head_tag[1]),
    .h0_rwd_opcode  (head_opcode[1]),
    .h1_req_valid   (head_valid[2]),
    .h1_req_ready   (head_ready[2]),
    .h1_req_addr    (head_addr[2]),
    .h1_req_tag     (head_tag[2]),
    .h1_req_opcode  (head_opcode[2]),
    .h1_rwd_valid   (head_valid[3]),
    .h1_rwd_ready   (head_ready[3]),
    .h1_rwd_addr    (head_addr[3]),
    .h1_rwd_tag     (head_tag[3]),
    .h1_rwd_opcode  (head_opcode[3]),
    .h2_req_valid   (head_valid[4]),
    .h2_req_ready   (head_ready[4]),
    .h2_req_addr    (head_addr[4]),
    .h2_req_tag     (head_tag[4]),
    .h2_req_opcode  (head_opcode[4]),
    .h2_rwd_valid   (head_valid[5]),
    .h2_rwd_ready   (head_ready[5]),
    .h2_rwd_addr    (head_addr[5]),
    .h2_rwd_tag     (head_tag[5]),
    .h2_rwd_opcode  (head_opcode[5]),
    .h3_req_valid   (head_valid[6]),
    .h3_req_ready   (head_ready[6]),
    .h3_req_addr    (head_addr[6]),
    .h3_req_tag     (head_tag[6]),
    .h3_req_opcode  (head_opcode[6]),
    .h3_rwd_valid   (head_valid[7]),
    .h3_rwd_ready   (head_ready[7]),
    .h3_rwd_addr    (head_addr[7]),
    .h3_rwd_tag     (head_tag[7]),
    .h3_rwd_opcode  (head_opcode[7]),
    .m0_req_valid   (media_valid[0]),
    .m0_req_addr    (media_addr[0]),
    .m0_req_tag     (media_tag[0]),
    .m0_req_opcode  (media_opcode[0]),
    .m0_req_status  (media_status[0]),
    .m0_rwd_valid   (media_valid[1]),
    .m0_rwd_addr    (media_addr[1]),
    .m0_rwd_tag     (media_tag[1]),
    .m0_rwd_opcode  (media_opcode[1]),
    .m0_rwd_status  (media_status[1]),
    .m1_req_valid   (media_valid[2]),
    .m1_req_addr    (media_addr[2]),
    .m1_req_tag     (media_tag[2]),
    .m1_req_opcode  (media_opcode[2]),
    .m1_req_status  (media_status[2]),
    .m1_rwd_valid   (media_valid[3]),
    .m1_rwd_addr    (media_addr[3]),
    .m1_rwd_tag     (media_tag[3]),
    .m1_rwd_opcode  (media_opcode[3]),
    .m1_rwd_status  (media_status[3]),
    .m2_req_valid   (media_valid[4]),
    .m2_req_addr    (media_addr[4]),
    .m2_req_tag     (media_tag[4]),
    .m2_req_opcode  (media_opcode[4]),
    .m2_req_status  (media_status[4]),
    .m2_rwd_valid   (media_valid[5]),
    .m2_rwd_addr    (media_addr[5]),
    .m2_rwd_tag     (media_tag[5]),
    .m2_rwd_opcode  (media_opcode[5]),
    .m2_rwd_status  (media_status[5]),
    .m3_req_valid   (media_valid[6]),
    .m3_req_addr    (media_addr[6]),
    .m3_req_tag     (media_tag[6]),
    .m3_req_opcode  (media_opcode[6]),
    .m3_req_status  (media_status[6]),
    .m3_rwd_valid   (media_valid[7]),
    .m3_rwd_addr    (media_addr[7]),
    .m3_rwd_tag     (media_tag[7]),
    .m3_rwd_opcode  (media_opcode[7]),
    .m3_rwd_status  (media_status[7]),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .irq            (irq)
  );

  // VERDICT
  int    errors = 0;
  string test_name;
  string case_dir;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // The first error ends the run, which keeps a failing mutant run short.
  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // STREAMS
  logic [191:0] stream_mem [CHANNELS * STREAM_DEPTH];
  int           stream_length [CHANNELS];

  function automatic string channel_name(int channel);
    return $sformatf("h%0d%s", channel / 2, channel % 2 ? "rwd" : "req");
  endfunction

  task automatic load_stream(string phase);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      string file;
      int    base;
      file = $sformatf("%s/%s_%s.hex", case_dir, phase, channel_name(channel));
      base = channel * STREAM_DEPTH;
      stream_mem[base] = '1;
      $readmemh(file, stream_mem, base);
      if (stream_mem[base] == '1) begin
        fail($sformatf("stream %s did not load", file));
        finish_bench();
      end
      stream_length[channel] = 0;
      while (stream_length[channel] < STREAM_DEPTH && stream_mem[base + stream_length[channel]][191:188] != KIND_END) begin
        stream_length[channel]++;
      end
    end
  endtask

  // HEAD DRIVERS
  bit     drive_on [CHANNELS];
  bit     drive_loop [CHANNELS];
  bit     retract_request;
  int     drive_sent [CHANNELS];
  int     drive_limit [CHANNELS];
  int     gap_permille [CHANNELS];
  logic [15:0] next_tag [CHANNELS];
  longint accept_log [CHANNELS][STREAM_DEPTH];
  longint accepted_total [CHANNELS];

  // PENDING HEADERS
  bit           pending_valid [CHANNELS][SLOTS];
  bit           pending_vanish [CHANNELS][SLOTS];
  logic [15:0]  pending_tag [CHANNELS][SLOTS];
  logic [191:0] pending_record [CHANNELS][SLOTS];
  longint       pending_accept [CHANNELS][SLOTS];
  int unsigned  pending_order [CHANNELS][SLOTS];
  int           outstanding [CHANNELS];
  int unsigned  granule_accepted [CHANNELS][logic [30:0]];
  int unsigned  granule_delivered [CHANNELS][logic [30:0]];
  longint       event_time [256];
  int           last_latency [CHANNELS];
  longint       delivered_total [CHANNELS];
  longint       media_seen [CHANNELS];

  task automatic start_phase(string phase, int gap, bit loop = 1'b0, int limit = -1);
    load_stream(phase);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drive_sent[channel]   = 0;
      drive_loop[channel]   = loop;
      drive_limit[channel]  = limit >= 0 ? limit : stream_length[channel];
      gap_permille[channel] = gap;
      drive_on[channel]     = stream_length[channel] > 0;
    end
  endtask

  task automatic stop_drivers();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drive_limit[channel] = drive_sent[channel] + (head_valid[channel] ? 1 : 0);
    end
  endtask

  function automatic bit all_sent();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (drive_on[channel] && drive_sent[channel] < drive_limit[channel]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int total_outstanding();
    int count = 0;
    for (int channel = 0; channel < CHANNELS; channel++) count += outstanding[channel];
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int timeout = BUSY_TIMEOUT);
    longint start = cycle;
    while (!all_sent()) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail("headers still waiting to be accepted after the time-out");
        for (int channel = 0; channel < CHANNELS; channel++) begin
          $display("  %s sent %0d of %0d, ready %b", channel_name(channel), drive_sent[channel], drive_limit[channel],
                   head_ready[channel]);
        end
        finish_bench();
      end
    end
  endtask

  task automatic drain(int timeout = BUSY_TIMEOUT);
    longint start = cycle;
    wait_sent(timeout);
    while (total_outstanding() != 0) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail("headers never left the design");
        for (int channel = 0; channel < CHANNELS; channel++) begin
          $display("  %s outstanding %0d", channel_name(channel), outstanding[channel]);
        end
        finish_bench();
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) drive_on[channel] = 1'b0;
    wait_cycles(4);
  endtask

  function automatic void accept(int channel);
    logic [191:0] record;
    logic [11:0]  slot;
    logic [30:0]  granule;
    int           position;
    position = drive_loop[channel] ? drive_sent[channel] % stream_length[channel] : drive_sent[channel];
    record   = stream_mem[channel * STREAM_DEPTH + position];
    slot     = head_tag[channel][11:0];
    granule  = record[51:21];
    if (head_addr[channel] != record[51:0] || head_tag[channel] != next_tag[channel]) begin
      fail($sformatf("%s driver lost its place", channel_name(channel)));
    end
    if (pending_valid[channel][slot]) begin
      fail($sformatf("%s has tag %h in flight twice", channel_name(channel), head_tag[channel]));
    end
    pending_valid[channel][slot]  = 1'b1;
    pending_vanish[channel][slot] = 1'b0;
    pending_tag[channel][slot]    = head_tag[channel];
    pending_record[channel][slot] = record;
    pending_accept[channel][slot] = cycle;
    if (!granule_accepted[channel].exists(granule)) granule_accepted[channel][granule] = 0;
    pending_order[channel][slot]  = granule_accepted[channel][granule];
    granule_accepted[channel][granule] += 1;
    if (drive_sent[channel] < STREAM_DEPTH) accept_log[channel][drive_sent[channel]] = cycle;
    outstanding[channel]++;
    accepted_total[channel]++;
    drive_sent[channel]++;
    next_tag[channel] = next_tag[channel] + 16'd1;
  endfunction

  // MEDIA MONITORS
  function automatic string status_text(logic [1:0] status, logic [45:0] address);
    return $sformatf("status %0d address %h", status, address);
  endfunction

  function automatic void deliver(int channel);
    logic [11:0]  slot;
    logic [191:0] record;
    logic [30:0]  granule;
    logic [7:0]   opened;
    logic [7:0]   closed;
    bit           new_match;
    bit           old_match;
    bit           only_old;
    bit           only_new;
    longint       accepted;
    slot = media_tag[channel][11:0];
    media_seen[channel]++;
    if (!pending_valid[channel][slot] || pending_tag[channel][slot] != media_tag[channel]) begin
      fail($sformatf("%s left with tag %h, which is not in flight (lost or duplicated)", channel_name(channel),
                     media_tag[channel]));
      return;
    end
    record   = pending_record[channel][slot];
    accepted = pending_accept[channel][slot];
    granule  = record[51:21];
    opened   = record[167:160];
    closed   = record[175:168];
    new_match = media_status[channel] == record[57:56] && media_addr[channel] == record[103:58];
    old_match = media_status[channel] == record[105:104] && media_addr[channel] == record[151:106];
    only_old  = opened != 0 && cycle < event_time[opened];
    only_new  = closed != 0 && accepted > event_time[closed];
    if (media_opcode[channel] != record[55:52]) begin
      fail($sformatf("%s tag %h opcode %h, expected %h", channel_name(channel), media_tag[channel],
                     media_opcode[channel], record[55:52]));
    end
    if (only_old ? !old_match : only_new ? !new_match : !(old_match || new_match)) begin
      fail($sformatf("%s tag %h host address %h accepted at %0d: got %s, expected %s%s", channel_name(channel),
                     media_tag[channel], record[51:0], accepted, status_text(media_status[channel], media_addr[channel]),
                     status_text(only_old ? record[105:104] : record[57:56], only_old ? record[151:106] : record[103:58]),
                     only_old || only_new || record[57:56] == record[105:104] && record[103:58] == record[151:106] ? "" :
                     $sformatf(" or %s", status_text(record[105:104], record[151:106]))));
    end
    if (!pending_vanish[channel][slot]) begin
      if (!granule_delivered[channel].exists(granule)) granule_delivered[channel][granule] = 0;
      if (granule_delivered[channel][granule] != pending_order[channel][slot]) begin
        fail($sformatf("%s tag %h left out of order for granule %h (%0d of the granule, %0d delivered before)",
                       channel_name(channel), media_tag[channel], granule, pending_order[channel][slot],
                       granule_delivered[channel][granule]));
      end
      granule_delivered[channel][granule] += 1;
    end
    last_latency[channel] = int'(cycle - accepted);
    pending_valid[channel][slot] = 1'b0;
    outstanding[channel]--;
    delivered_total[channel]++;
  endfunction

  // vanished headers are those in flight when a core reset took hold
  task automatic mark_vanish();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pending_valid[channel][slot]) pending_vanish[channel][slot] = 1'b1;
      end
    end
  endtask

  task automatic forget_vanished();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pending_valid[channel][slot] && pending_vanish[channel][slot]) begin
          pending_valid[channel][slot] = 1'b0;
          outstanding[channel]--;
        end
      end
      granule_accepted[channel].delete();
      granule_delivered[channel].delete();
    end
  endtask

  // PER-CYCLE CHECKS AND DRIVERS
  bit     checking = 1'b0;
  bit     core_reset_window = 1'b0;
  bit     reg_reset_window = 1'b0;
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    cycle++;

    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_bench();
    end

    if (checking && $isunknown({head_ready, media_valid, axil_awready, axil_wready, axil_bvalid, axil_arready,
                                axil_rvalid, irq, reg_clk_phase})) begin
      fail("a control output is unknown");
    end
    if (core_reset_window && head_ready != '0) begin
      fail($sformatf("head ready %b high during a core reset", head_ready));
    end
    if (reg_reset_window && (axil_awready || axil_wready || axil_arready)) begin
      fail("an AXI4-Lite ready is high during a register reset");
    end

    // outputs are judged only once the power-on reset has acted
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (checking && media_valid[channel] === 1'b1) deliver(channel);
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (head_valid[channel] && head_ready[channel]) begin
        accept(channel);
        head_valid[channel] <= 1'b0;
      end
      if (retract_request) begin
        head_valid[channel] <= 1'b0;
        drive_on[channel] = 1'b0;
      end else if (drive_on[channel] && drive_sent[channel] < drive_limit[channel]
                   && (!head_valid[channel] || head_ready[channel])
                   && (gap_permille[channel] == 0 || $urandom_range(999) >= gap_permille[channel])) begin
        int           position;
        logic [191:0] record;
        position = drive_loop[channel] ? drive_sent[channel] % stream_length[channel] : drive_sent[channel];
        record   = stream_mem[channel * STREAM_DEPTH + position];
        head_valid[channel]  <= 1'b1;
        head_addr[channel]   <= record[51:0];
        head_opcode[channel] <= record[55:52];
        head_tag[channel]    <= next_tag[channel];
      end
    end
    retract_request = 1'b0;
  end

  // AXI4-LITE MASTER
  // The master acts only at the end of a core cycle in which reg_clk_phase is high.
  bit          axi_busy = 1'b0;
  logic [31:0] stage_shadow [4];
  bit          stage_known [4];
  bit          irq_enabled = 1'b0;

  task automatic phase_edge();
    do @(posedge core_clk); while (reg_clk_phase !== 1'b1);
  endtask

  task automatic serve_write(logic [15:0] address, logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    int waited;
    phase_edge();
    axil_awvalid <= 1'b1;
    axil_awaddr  <= address;
    axil_wvalid  <= 1'b1;
    axil_wdata   <= data;
    axil_wstrb   <= 4'hF;
    axil_bready  <= 1'b1;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    forever begin
      phase_edge();
      if (axil_bvalid && axil_bready && address_done && data_done) begin
        resp = axil_bresp;
        break;
      end
      if (axil_awvalid && axil_awready) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to %h never completed", address));
        finish_bench();
      end
    end
    axil_bready <= 1'b0;
    if (resp == RESP_OKAY && address >= REG_STAGE0 && address < REG_STAGE0 + 16) begin
      stage_shadow[(address - REG_STAGE0) / 4] = data;
      stage_known[(address - REG_STAGE0) / 4]  = 1'b1;
    end
    if (resp == RESP_OKAY && address == REG_CONTROL) irq_enabled = data[0];
  endtask

  task automatic serve_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    phase_edge();
    axil_arvalid <= 1'b1;
    axil_araddr  <= address;
    axil_rready  <= 1'b1;
    waited = 0;
    forever begin
      phase_edge();
      if (axil_rvalid && axil_rready && !axil_arvalid) begin
        data = axil_rdata;
        resp = axil_rresp;
        break;
      end
      if (axil_arvalid && axil_arready) axil_arvalid <= 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of %h never completed", address));
        finish_bench();
      end
    end
    axil_rready <= 1'b0;
  endtask

  // One process owns the AXI4-Lite port, so that Verilator expands its tasks once.
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  logic [1:0]  reply_resp;
  int          request_count = 0;
  int          reply_count = 0;

  initial begin : axi_server
    forever begin
      wait (request_count != reply_count);
      if (request_write) begin
        serve_write(request_address, request_data, reply_resp);
      end else begin
        serve_read(request_address, reply_data, reply_resp);
      end
      reply_count++;
    end
  end

  task automatic axi_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] resp);
    while (axi_busy) @(posedge core_clk);
    axi_busy        = 1'b1;
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_count++;
    wait (reply_count == request_count);
    read_data = reply_data;
    resp      = reply_resp;
    axi_busy  = 1'b0;
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    axi_access(1'b1, address, data, unused, resp);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_access(1'b0, address, 32'd0, data, resp);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== expected) fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, resp, expected));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    if (resp !== expected_resp) fail($sformatf("read of %h answered %0d, expected %0d", address, resp, expected_resp));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h answered %0d", address, resp));
  endtask

  // FIRMWARE COMMANDS
  task automatic stage(logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      if (!stage_known[word] || stage_shadow[word] != data[32 * word +: 32]) begin
        write_expect(REG_STAGE0 + 16'(4 * word), data[32 * word +: 32], RESP_OKAY);
      end
    end
  endtask

  task automatic wait_command(output logic error);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      read_value(REG_STATUS, status);
      if (cycle - start > BUSY_TIMEOUT) begin
        fail("cmd_busy never cleared");
        finish_bench();
      end
    end while (status[0]);
    error = status[3];
  endtask

  function automatic logic [31:0] command_word(logic [2:0] op, logic [1:0] host, logic [8:0] index);
    return {7'd0, index, 10'd0, host, 1'b0, op};
  endfunction

  task automatic table_command(logic [2:0] op, logic [1:0] host, logic [8:0] index, logic [127:0] data,
                               logic expected_error);
    logic error;
    stage(data);
    write_expect(REG_COMMAND, command_word(op, host, index), RESP_OKAY);
    wait_command(error);
    if (error !== expected_error) begin
      fail($sformatf("command op %0d host %0d index %0d: cmd_error %b, expected %b", op, host, index, error,
                     expected_error));
    end
  endtask

  task automatic wait_release(int event_number);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      read_value(REG_STATUS, status);
      if (cycle - start > BUSY_TIMEOUT) begin
        fail("a release never completed");
        finish_bench();
      end
    end while (status[1]);
    event_time[event_number] = cycle;
    read_expect(REG_IRQ_STATUS, 32'h1, 32'h1, RESP_OKAY);
    if (irq !== irq_enabled) fail($sformatf("irq is %b after a release with irq_enable %b", irq, irq_enabled));
    write_expect(REG_IRQ_STATUS, 32'h1, RESP_OKAY);
    read_expect(REG_IRQ_STATUS, 32'h0, 32'h1, RESP_OKAY);
    if (irq !== 1'b0) fail("irq stays high once IRQ_STATUS is cleared");
  endtask

  task automatic release_interval(logic [49:0] interval, int event_number);
    table_command(3'd4, 2'd0, 9'd0, {78'd0, interval}, 1'b0);
    wait_release(event_number);
  endtask

  // FAULT INJECTION
  function automatic string slice_macro(int head, int channel, string macro);
    return $sformatf("u_slice%0d.u_%s_%s", head, channel ? "rwd" : "req", macro);
  endfunction

  function automatic void arm_flip(string instance_name, int address, logic [255:0] mask);
    atc_fault_pkg::flip_instance = instance_name;
    atc_fault_pkg::flip_address  = address;
    atc_fault_pkg::flip_mask     = mask;
    atc_fault_pkg::flip_armed    = 1'b1;
  endfunction

  // SCRIPTS
  logic [191:0] script_mem [SCRIPT_DEPTH];

  string script_request;
  int    script_requests = 0;
  int    script_replies = 0;

  initial begin : script_server
    forever begin
      wait (script_requests != script_replies);
      serve_script(script_request);
      script_replies++;
    end
  end

  task automatic run_script(string name);
    script_request = name;
    script_requests++;
    wait (script_replies == script_requests);
  endtask

  task automatic serve_script(string name);
    string file;
    int    position;
    file = $sformatf("%s/%s.hex", case_dir, name);
    script_mem[0] = '1;
    $readmemh(file, script_mem);
    if (script_mem[0] == '1) begin
      fail($sformatf("script %s did not load", file));
      finish_bench();
    end
    position = 0;
    while (script_mem[position][191:188] != KIND_END) begin
      logic [191:0] record;
      logic [127:0] data;
      logic [15:0]  address;
      logic [1:0]   host;
      logic [2:0]   op;
      logic [1:0]   resp;
      logic [7:0]   event_number;
      record       = script_mem[position];
      data         = record[127:0];
      address      = record[143:128];
      host         = record[145:144];
      op           = record[150:148];
      resp         = record[153:152];
      event_number = record[167:160];
      case (record[191:188])
        KIND_COMMAND: table_command(op, host, address[8:0], data, record[154]);
        KIND_WRITE:   write_expect(address, data[31:0], resp);
        KIND_READ:    read_expect(address, data[31:0], data[63:32], resp);
        KIND_READBACK: begin
          logic error;
          logic [31:0] word;
          write_expect(REG_COMMAND, command_word(op, host, address[8:0]), RESP_OKAY);
          wait_command(error);
          if (error) fail($sformatf("read command op %0d refused", op));
          for (int part = 0; part < (op == 3'd6 ? 1 : 4); part++) begin
            read_value(REG_RDATA0 + 16'(4 * part), word);
            if (word !== data[32 * part +: 32]) begin
              fail($sformatf("read command op %0d host %0d index %0d: RDATA%0d %h, expected %h", op, host,
                             address[8:0], part, word, data[32 * part +: 32]));
            end
          end
        end
        KIND_RELEASE: release_interval(data[49:0], event_number);
        KIND_EVENT:   event_time[event_number] = cycle;
        KIND_WAIT:    wait_cycles(int'(data[31:0]));
        KIND_FLIP: begin
          logic [255:0] mask;
          mask = record[155] ? {data, 128'd0} : {128'd0, data};
          arm_flip(event_number == 8 ? "u_table.u_index" : $sformatf("u_table.g_bank[%0d].u_sram", event_number),
                   address, mask);
        end
        default: begin
          fail($sformatf("script %s has an unknown record at %0d", file, position));
          finish_bench();
        end
      endcase
      position++;
    end
  endtask

  // RESETS
  task automatic wait_heads_ready(int timeout);
    longint start = cycle;
    while (head_ready != '1) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("head ready %b never rose after reset", head_ready));
        finish_bench();
      end
    end
  endtask

  task automatic power_on_reset();
    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    head_valid   = '0;
    head_addr    = '0;
    head_tag     = '0;
    head_opcode  = '0;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b0;
    for (int number = 0; number < 256; number++) event_time[number] = NEVER;
    retract_request = 1'b0;
    for (int word = 0; word < 4; word++) stage_known[word] = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drive_on[channel]        = 1'b0;
      drive_loop[channel]      = 1'b0;
      drive_sent[channel]      = 0;
      drive_limit[channel]     = 0;
      gap_permille[channel]    = 0;
      next_tag[channel]        = 16'(channel * 16'h1000);
      outstanding[channel]     = 0;
      accepted_total[channel]  = 0;
      delivered_total[channel] = 0;
      media_seen[channel]      = 0;
      last_latency[channel]    = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pending_valid[channel][slot]  = 1'b0;
        pending_vanish[channel][slot] = 1'b0;
      end
    end
    wait_cycles(12);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    wait_heads_ready(200);
    checking = 1'b1;
  endtask

  // Headers in flight when a core reset takes hold may vanish; later ones must not reuse their tags.
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    retract_request = 1'b1;
    mark_vanish_later();
    while (head_ready != '0) @(posedge core_clk);
  endtask

  // Ready follows the slices until the reset reaches the ports four cycles after the edge
  // that samples it, and back-pressure can hold every ready low before then. A header taken
  // in those cycles can still be dropped, so the marking waits for the reset to arrive.
  task automatic mark_vanish_later();
    fork
      begin
        wait_cycles(6);
        mark_vanish();
      end
    join_none
  endtask

  task automatic core_reset_end(output int low_cycles);
    longint start = cycle;
    core_reset_window = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_window = 1'b0;
    while (head_ready != '1) begin
      @(posedge core_clk);
      if (cycle - start > 400) begin
        fail("head ready never rose after a core reset");
        finish_bench();
      end
    end
    low_cycles = int'(cycle - start);
    forget_vanished();
    check_first_accept();
  endtask

  // every driver presents a header during the reset, so each must be taken as ready rises
  task automatic check_first_accept();
    longint ready_cycle = cycle;
    wait_cycles(2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (drive_on[channel] && (drive_sent[channel] == 0 || accept_log[channel][0] > ready_cycle + 1)) begin
        fail($sformatf("%s did not take a header in the first cycle after the core reset", channel_name(channel)));
      end
    end
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(negedge core_clk);
    $display("register reset at cycle %0d for %0d cycles", cycle, cycles);
    reg_rst_n = 1'b0;
    wait_cycles(5);
    reg_reset_window = 1'b1;
    wait_cycles(cycles > 5 ? cycles - 5 : 0);
    @(negedge core_clk);
    reg_rst_n = 1'b1;
    reg_reset_window = 1'b0;
    for (int word = 0; word < 4; word++) stage_known[word] = 1'b0;
    irq_enabled = 1'b0;
  endtask

  // HELPERS
  function automatic int set_of(logic [191:0] record);
    return int'(record[35:30]);
  endfunction

  task automatic send_one(int channel, int position);
    drive_loop[channel]   = 1'b0;
    drive_sent[channel]   = position;
    drive_limit[channel]  = position + 1;
    gap_permille[channel] = 0;
    drive_on[channel]     = 1'b1;
    drain();
  endtask

  // one header on one channel of every head, all at the same stream position
  task automatic send_all(int channel, int position);
    for (int head = 0; head < 4; head++) begin
      drive_loop[2 * head + channel]   = 1'b0;
      drive_sent[2 * head + channel]   = position;
      drive_limit[2 * head + channel]  = position + 1;
      gap_permille[2 * head + channel] = 0;
      drive_on[2 * head + channel]     = 1'b1;
    end
    drain();
  endtask

  task automatic read_counter(logic [15:0] base, int head, output int value);
    logic [31:0] data;
    read_value(base + 16'(4 * head), data);
    value = int'(data[15:0]);
  endtask

  // DIRECTED
  task automatic test_directed();
    int worst = 0;
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("edge", 300);
    drain();
    run_script("counters");

    // isolated hits, each after a first access to the same address
    load_stream("latency");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int position = 0; position + 1 < stream_length[channel]; position += 2) begin
        send_one(channel, position);
        send_one(channel, position + 1);
        if (last_latency[channel] > worst) worst = last_latency[channel];
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 8) fail($sformatf("hit latency %0d cycles, over 8", worst));

    run_script("release");
    start_phase("released", 0);
    drain();
  endtask

  // RANDOM
  task automatic test_random();
    bit done = 1'b0;
    watchdog_cycles = 120000;
    run_script("program");
    start_phase("traffic", 0);
    for (int channel = 0; channel < CHANNELS; channel++) gap_permille[channel] = $urandom_range(600);
    fork
      begin
        wait_sent();
        done = 1'b1;
      end
      begin
        while (!done) begin
          logic [31:0] data;
          read_expect(REG_ID, ID_VALUE, '1, RESP_OKAY);
          read_value(REG_STATUS, data);
          read_expect(REG_ECC_COUNT0 + 16'(4 * $urandom_range(3)), 0, 32'hFFFF, RESP_OKAY);
          for (int channel = 0; channel < CHANNELS; channel++) gap_permille[channel] = $urandom_range(600);
          wait_cycles($urandom_range(200));
        end
      end
    join
    drain();
    run_script("counters");
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint counts_start [CHANNELS];
    real    lowest = 1.0e9;
    watchdog_cycles = 60000;
    run_script("program");
    start_phase("warm", 0);
    drain();
    start_phase("load", 0, 1'b1, 1 << 30);
    wait_cycles(200);
    window_start = cycle;
    for (int channel = 0; channel < CHANNELS; channel++) counts_start[channel] = accepted_total[channel];
    wait_cycles(8000);
    window_end = cycle;
    for (int head = 0; head < 4; head++) begin
      real rate;
      rate = 1000.0 * real'(accepted_total[2 * head] - counts_start[2 * head]
                            + accepted_total[2 * head + 1] - counts_start[2 * head + 1]) / real'(window_end - window_start);
      $display("workload head %0d: %0.1f headers per kcycle", head, rate);
      if (rate < lowest) lowest = rate;
    end
    stop_drivers();
    drain();
    $display("FIGURE lookups_per_kcycle %0.1f", lowest);
    if (lowest < 1818.2) fail($sformatf("lookups per kcycle %0.1f, below 1818.2", lowest));
  endtask

  // RELEASES
  task automatic test_release();
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("warm", 100);
    drain();

    // releases under load
    start_phase("load", 50);
    wait_cycles(300);
    run_script("edit");
    drain();

    // a release while another is busy is refused and completes nothing
    begin
      logic [31:0] status;
      logic [1:0]  resp;
      logic        error;
      table_command(3'd4, 2'd0, 9'd0, {78'd0, 25'h1FD_0040, 25'h1FD_0000}, 1'b0);
      read_value(REG_STATUS, status);
      if (!status[1]) begin
        fail("the first release finished before a second could be written");
      end else begin
        axi_write(REG_COMMAND, command_word(3'd4, 2'd0, 9'd0), resp);
        error = 1'b0;
        if (resp == RESP_OKAY) wait_command(error);
        if (resp != RESP_SLVERR && !error) fail("a release while another was busy was taken");
      end
      wait_release(30);
      wait_cycles(300);
      read_expect(REG_IRQ_STATUS, 32'h0, 32'h1, RESP_OKAY);
    end

    // merged extent over a cached one
    start_phase("merge_warm", 0);
    drain();
    run_script("merge");
    start_phase("merge_check", 0);
    drain();

    // every credit and entry in use when the release is written
    run_script("hold_all");
    start_phase("held", 0);
    wait_cycles(400);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("held walks: %s took %0d of %0d headers, %0d in flight, ready %b", channel_name(channel),
               drive_sent[channel], drive_limit[channel], outstanding[channel], head_ready[channel]);
    end
    run_script("release_held");
    drain();
  endtask

  // ERROR INJECTION
  task automatic test_ecc();
    int field_bits [9] = '{3, 40, 64, 87, 88, 89, 95, 103, 112};
    int field_step [9] = '{7, 5, 4, 0, 0, 0, 1, 2, 2};
    int position [CHANNELS];
    int stuck_start [2];
    int stuck_end [2];
    watchdog_cycles = 150000;
    run_script("program");

    // one flipped bit in each field of a way, on each channel of each slice
    load_stream("cold");
    for (int channel = 0; channel < CHANNELS; channel++) position[channel] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int field = 0; field < 9; field++) begin
        int           head;
        int           bit_number;
        int           count_before;
        int           count_after;
        int unsigned  flips;
        logic [191:0] record;
        head       = channel / 2;
        bit_number = field_bits[field] + head * field_step[field];
        record     = stream_mem[channel * STREAM_DEPTH + position[channel]];
        read_counter(REG_ECC_COUNT0, head, count_before);
        flips = atc_fault_pkg::flips_done;
        arm_flip(slice_macro(head, channel % 2, ""), set_of(record),
                 (256'd1 << bit_number) | (256'd1 << (128 + bit_number)));
        send_one(channel, position[channel]);
        position[channel]++;
        if (atc_fault_pkg::flips_done != flips + 1) begin
          fail($sformatf("flip of bit %0d on %s was never written", bit_number, channel_name(channel)));
        end
        read_counter(REG_ECC_COUNT0, head, count_after);
        if (count_after != count_before + 1) begin
          fail($sformatf("ECC_COUNT%0d went from %0d to %0d after one flipped bit %0d on %s", head, count_before,
                         count_after, bit_number, channel_name(channel)));
        end
      end
    end
    atc_fault_pkg::flip_armed = 1'b0;

    // table entries and keys
    run_script("entry_faults");
    start_phase("entry_check", 0);
    drain();
    run_script("key_fault");
    start_phase("key_check", 0);
    drain();
    run_script("key_repair");
    start_phase("key_repaired", 0);
    drain();

    // one copy corrupted before its extent is released
    load_stream("prime");
    for (int head = 0; head < 4; head++) begin
      int unsigned flips;
      flips = atc_fault_pkg::flips_done;
      arm_flip(slice_macro(head, 0, ""), set_of(stream_mem[(2 * head + 1) * STREAM_DEPTH]),
               (256'd1 << 82) | (256'd1 << 210));
      send_one(2 * head + 1, 0);
      arm_flip(slice_macro(head, 1, ""), set_of(stream_mem[2 * head * STREAM_DEPTH]), (256'd1 << 82) | (256'd1 << 210));
      send_one(2 * head, 0);
      if (atc_fault_pkg::flips_done != flips + 2) fail("a media base flip before the release was never written");
    end
    atc_fault_pkg::flip_armed = 1'b0;
    run_script("release");
    start_phase("released", 0);
    drain();

    // a stuck reserved bit in each way of one copy in turn
    load_stream("stuck");
    read_counter(REG_ECC_COUNT0, 2, stuck_start[0]);
    read_counter(REG_ECC_COUNT0, 3, stuck_start[1]);
    for (int head = 2; head < 4; head++) begin
      for (int way = 0; way < 4; way++) begin
        int channel;
        channel = 2 * head + (head == 3 ? 1 : 0);
        atc_fault_pkg::stuck_instance = slice_macro(head, channel % 2, way < 2 ? "a" : "b");
        atc_fault_pkg::stuck_address  = set_of(stream_mem[channel * STREAM_DEPTH + way]);
        atc_fault_pkg::stuck_mask     = 256'd1 << (105 + 128 * (way % 2));
        atc_fault_pkg::stuck_value    = '1;
        atc_fault_pkg::stuck_enable   = 1'b1;
        send_one(channel, way);
        atc_fault_pkg::stuck_enable = 1'b0;
      end
    end
    read_counter(REG_ECC_COUNT0, 2, stuck_end[0]);
    read_counter(REG_ECC_COUNT0, 3, stuck_end[1]);
    $display("stuck bits: ECC_COUNT2 rose by %0d, ECC_COUNT3 by %0d", stuck_end[0] - stuck_start[0],
             stuck_end[1] - stuck_start[1]);
    if (stuck_end[0] == stuck_start[0] || stuck_end[1] == stuck_start[1]) fail("no stuck bit was ever seen by a lookup");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int low_cycles;
    watchdog_cycles = 120000;
    run_script("program");
    start_phase("before", 100);
    wait_cycles(500);

    // a long core reset, with accesses during it
    core_reset_begin();
    start_phase("after", 0);
    run_script("during");
    wait_cycles(20);
    core_reset_end(low_cycles);
    run_script("rebuild");
    drain();
    start_phase("mapped", 100);
    wait_cycles(300);

    // the shortest pulse, then a table write in the first cycle after it
    run_script("stage");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("core reset pulse at cycle %0d", cycle);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    retract_request = 1'b1;
    mark_vanish_later();
    while (head_ready != '0) @(posedge core_clk);
    start_phase("pulse", 0);
    begin
      longint start = cycle;
      while (head_ready != '1) @(posedge core_clk);
      low_cycles = int'(cycle - start);
    end
    forget_vanished();
    check_first_accept();
    $display("core reset over at cycle %0d", cycle);
    event_time[20] = cycle;
    write_expect(REG_COMMAND, command_word(3'd2, 2'd0, 9'd0), RESP_OKAY);
    begin
      logic error;
      wait_command(error);
      if (error) fail("level-1 write after the short reset was refused");
    end
    event_time[21] = cycle;
    $display("core reset pulse of one cycle held head ready low for %0d cycles", low_cycles);
    if (low_cycles < 32) fail($sformatf("core reset stretched to %0d cycles, under 32", low_cycles));
    run_script("rest");
    drain();
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    longint accepted_before;
    longint delivered_before;
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("traffic", 100);
    wait_cycles(200);

    // a release handed to the table, then a register reset
    run_script("remove");
    run_script("handover");
    accepted_before  = 0;
    delivered_before = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      accepted_before  += accepted_total[channel];
      delivered_before += delivered_total[channel];
    end
    reg_reset_pulse(12);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      accepted_before  -= accepted_total[channel];
      delivered_before -= delivered_total[channel];
    end
    if (accepted_before == 0 || delivered_before == 0) fail("translation stopped during the register reset");
    run_script("after_reset");
    wait_release(1);
    drain();
    start_phase("released", 0);
    drain();

    // the walk-hold outlives a register reset in the middle of an edit
    run_script("edit_first");
    reg_reset_pulse(6);
    run_script("edit_check");
    delivered_before = delivered_total[4] + delivered_total[5];
    start_phase("held", 0);
    wait_cycles(300);
    if (delivered_total[4] + delivered_total[5] != delivered_before) begin
      fail("a header of the held host left before the hold was cleared");
    end
    run_script("edit_second");
    drain();

    // a release right after a register reset while an older one is still busy
    begin
      logic [1:0]  resp;
      logic        error;
      logic [31:0] status;
      int          completions;
      bit          refused;
      longint      start;
      run_script("busy");
      reg_reset_pulse(1);
      axi_write(REG_COMMAND, command_word(3'd4, 2'd0, 9'd0), resp);
      refused = resp == RESP_SLVERR;
      if (!refused) begin
        wait_command(error);
        refused = error;
      end
      $display("second release answered %0d, cmd_error %b", resp, refused && resp != RESP_SLVERR);
      completions = 0;
      start = cycle;
      forever begin
        read_value(REG_IRQ_STATUS, status);
        if (status[0]) begin
          completions++;
          write_expect(REG_IRQ_STATUS, 32'h1, RESP_OKAY);
        end
        read_value(REG_STATUS, status);
        if (!status[1] && cycle - start > 600) break;
        if (cycle - start > BUSY_TIMEOUT) begin
          fail("release_busy never cleared after the second release");
          break;
        end
      end
      $display("second release %s, %0d completions", refused ? "refused" : "accepted", completions);
      if (completions != (refused ? 1 : 2)) begin
        fail($sformatf("%0d release completions for a release %s", completions, refused ? "refused" : "accepted"));
      end
    end
  endtask

  // ORDERING
  task automatic test_order();
    watchdog_cycles = 100000;
    run_script("program");
    start_phase("burst", 0);
    drain();

    // both channels miss on one granule in one cycle
    start_phase("pair", 0);
    wait_cycles(4);
    for (int head = 0; head < 4; head++) begin
      if (accept_log[2 * head][0] != accept_log[2 * head + 1][0]) begin
        fail($sformatf("head %0d did not take its first Req and RwD headers in one cycle", head));
      end
    end
    drain();

    // throughput back after a fill with both channels on one granule
    start_phase("stream", 0);
    drain();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real rate;
      int  last;
      last = stream_length[channel] - 1;
      rate = 1000.0 * real'(last - 100) / real'(accept_log[channel][last] - accept_log[channel][100]);
      $display("one-granule stream %s: %0.1f headers per kcycle after the fill", channel_name(channel), rate);
      if (rate < 909.1) fail($sformatf("%s stays below full throughput after the fill", channel_name(channel)));
    end
  endtask

  // MISS STORM
  task automatic test_storm();
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("storm", 0);
    wait_cycles(500);
    run_script("release");
    drain(60000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (delivered_total[channel] != stream_length[channel]) begin
        fail($sformatf("%s delivered %0d of %0d", channel_name(channel), delivered_total[channel],
                       stream_length[channel]));
      end
    end
  endtask

  // CACHE SWEEP
  task automatic test_sweep();
    int counts_start [4];
    int counts_end [4];
    int position [2];
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("fill", 0);
    drain();

    // the Req copy of way w in set 60 + w gets a media base error, so that only its syndrome can clear it
    load_stream("corrupt");
    for (int head = 0; head < 4; head++) begin
      int channel;
      int step;
      channel = 2 * head + 1;
      step    = 0;
      for (int way = 0; way < 4; way++) begin
        for (int number = 0; number <= way; number++) begin
          int unsigned flips;
          flips = atc_fault_pkg::flips_done;
          if (number == way) begin
            arm_flip(slice_macro(head, 0, way < 2 ? "a" : "b"), set_of(stream_mem[channel * STREAM_DEPTH + step]),
                     256'd1 << (128 * (way % 2) + 82));
          end
          send_one(channel, step);
          if (number == way && atc_fault_pkg::flips_done != flips + 1) begin
            fail($sformatf("media base flip in way %0d of slice %0d was never written", way, head));
          end
          step++;
        end
      end
    end
    atc_fault_pkg::flip_armed = 1'b0;

    // every list unmapped and its media released, so no way may hit afterwards
    run_script("remove");
    start_phase("swept", 0);
    drain();

    run_script("rebuild");
    start_phase("refill", 0);
    drain();
    run_script("remove_again");
    start_phase("swept", 0);
    drain();

    // a stuck cell in way 2 of the RwD copy, one set at a time on every slice
    run_script("rebuild");
    load_stream("stuck");
    for (int head = 0; head < 4; head++) read_counter(REG_ECC_COUNT0, head, counts_start[head]);
    for (int cache_set = 0; cache_set < 64; cache_set++) begin
      atc_fault_pkg::stuck_instance = "u_rwd_b";
      atc_fault_pkg::stuck_address  = cache_set;
      atc_fault_pkg::stuck_mask     = 256'd1 << 105;
      atc_fault_pkg::stuck_value    = '1;
      atc_fault_pkg::stuck_enable   = 1'b1;
      for (int number = 0; number < 3; number++) begin
        if (set_of(stream_mem[STREAM_DEPTH + 3 * cache_set + number]) != cache_set) begin
          fail($sformatf("stuck stream header %0d is not in set %0d", 3 * cache_set + number, cache_set));
        end
        send_all(1, 3 * cache_set + number);
      end
      atc_fault_pkg::stuck_enable = 1'b0;
    end
    for (int head = 0; head < 4; head++) begin
      read_counter(REG_ECC_COUNT0, head, counts_end[head]);
      $display("stuck cells: ECC_COUNT%0d rose by %0d", head, counts_end[head] - counts_start[head]);
      if (counts_end[head] == counts_start[head]) fail($sformatf("no stuck cell was ever seen by slice %0d", head));
    end

    // A double error in check bit k and check bit 7 gives syndrome 1 << k, and check bit 7
    // alone gives 0x80. The fill that follows must see the failed way and count it once.
    // The flip is aimed at way w because fills into a set emptied by a core reset take ways
    // 0 to 3 in turn. Another victim order makes the flip or the count check fail.
    begin
      int low_cycles;
      core_reset_begin();
      wait_cycles(20);
      core_reset_end(low_cycles);
    end
    run_script("rebuild");
    load_stream("syndrome");
    for (int channel = 0; channel < 2; channel++) position[channel] = 0;
    for (int cache_set = 0; cache_set < 64; cache_set++) begin
      int           way;
      int           syndrome_bit;
      int           copy;
      int           channel;
      logic [127:0] half;
      way          = cache_set % 4;
      syndrome_bit = (cache_set / 4) % 8;
      copy         = cache_set / 32;
      channel      = 1 - copy;
      half         = (128'd1 << 119) | (syndrome_bit < 7 ? 128'd1 << (112 + syndrome_bit) : 128'd0);
      for (int number = 0; number < way + 2; number++) begin
        if (number == way) begin
          for (int head = 0; head < 4; head++) begin
            int unsigned flips;
            flips = atc_fault_pkg::flips_done;
            arm_flip(slice_macro(head, copy, way < 2 ? "a" : "b"), cache_set, 256'(half) << (128 * (way % 2)));
            send_one(2 * head + channel, position[channel]);
            if (atc_fault_pkg::flips_done != flips + 1) begin
              fail($sformatf("check bit flip in set %0d of slice %0d was never written", cache_set, head));
            end
          end
        end else begin
          send_all(channel, position[channel]);
        end
        position[channel]++;
      end
      for (int head = 0; head < 4; head++) begin
        int count;
        read_counter(REG_ECC_COUNT0, head, count);
        if (count != cache_set + 1) begin
          fail($sformatf("ECC_COUNT%0d is %0d after syndrome %h in way %0d of the %s copy of set %0d, expected %0d",
                         head, count, syndrome_bit < 7 ? 1 << syndrome_bit : 8'h80, way, copy ? "RwD" : "Req",
                         cache_set, cache_set + 1));
        end
      end
    end

    // every slot of every miss entry taken by one channel, then by the other
    for (int channel = 0; channel < 2; channel++) begin
      int low_cycles;
      core_reset_begin();
      wait_cycles(20);
      core_reset_end(low_cycles);
      run_script("rebuild");
      start_phase(channel ? "park_rwd" : "park_req", 0);
      drain();
      start_phase(channel ? "crowd_rwd" : "crowd_req", 0);
      drain();
    end
  endtask

  // TABLE CORRECTION
  task automatic test_correct();
    watchdog_cycles = 150000;
    run_script("program");
    start_phase("walk", 0);
    drain();
    run_script("counters");
  endtask

  // DIRECT HEADERS AND LISTS
  function automatic logic [191:0] header_record(logic [51:0] address, logic [1:0] status, logic [45:0] media,
                                                 logic [1:0] other_status, logic [45:0] other_media);
    logic [191:0] record = '0;
    record[51:0]    = address;
    record[57:56]   = status;
    record[103:58]  = media;
    record[105:104] = other_status;
    record[151:106] = other_media;
    record[191:188] = 4'd1;
    return record;
  endfunction

  function automatic logic [191:0] exact_record(logic [51:0] address, logic [1:0] status, logic [45:0] media);
    return header_record(address, status, media, status, media);
  endfunction

  function automatic logic [127:0] extent_data(logic [30:0] first, logic [30:0] last, logic [24:0] base);
    logic [127:0] data = '0;
    data[30:0]  = first;
    data[61:31] = last;
    data[86:62] = base;
    data[87]    = 1'b1;
    data[88]    = 1'b1;
    data[102]   = 1'b1;
    return data;
  endfunction

  // one header on one channel, left to leave in its own time
  task automatic offer(int channel, logic [191:0] record);
    stream_mem[channel * STREAM_DEPTH] = record;
    stream_length[channel] = 1;
    drive_loop[channel]    = 1'b0;
    drive_sent[channel]    = 0;
    drive_limit[channel]   = 1;
    gap_permille[channel]  = 0;
    drive_on[channel]      = 1'b1;
  endtask

  // group 0 of a host: entries 0 to 7, then its index word, unused entries and keys empty
  task automatic program_group(logic [1:0] host, logic [127:0] entries [8]);
    for (int index = 0; index < 8; index++) table_command(3'd0, host, 9'(index), entries[index], 1'b0);
    for (int group = 0; group < 8; group++) begin
      table_command(3'd1, host, 9'(group), group == 0 ? {97'd0, entries[0][30:0]} : {97'd0, 31'h7FFF_FFFF}, 1'b0);
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      read_value(REG_STATUS, status);
      if (cycle - start > BUSY_TIMEOUT) begin
        fail($sformatf("STATUS never showed %s", what));
        finish_bench();
      end
    end while ((status & mask) != expected);
  endtask

  // STALE WALK ANSWERS
  // Headers R0 and W0 share an entry whose walk answers unmapped. A release scan then keeps
  // W0 parked while firmware maps the granule under walk-hold, and a third header W1 to the
  // granule is taken before the scan ends. W1 must wait for a walk of its own and leave ok.
  task automatic stale_after_scan(int channel, int delay, int number, inout int reached);
    logic [30:0]  granule;
    logic [51:0]  address;
    logic [45:0]  media;
    logic [127:0] entry;
    longint       taken;
    longint       release_written;
    bit           overlap;
    granule = 31'h1035 + 31'(number * 'h200);
    address = {granule, 21'h3};
    media   = {25'h1234, 21'h3};
    entry   = extent_data(granule, granule, 25'h1234);

    // The release, the hold and the entry share staging words 1 to 3, so that only STAGE0 is
    // written inside the scan. Its first value gives the hold its set bit and the release a first
    // media granule (0x20001) above every base in use, and STAGE1 puts the last one above that.
    stage({entry[127:32], 32'h0002_0001});

    offer(0, header_record(address, 2'd2, 46'd0, 2'd0, media));
    offer(1, header_record(address, 2'd2, 46'd0, 2'd0, media));
    wait_sent();
    taken = accept_log[0][0];
    if (accept_log[1][0] != taken) fail("R0 and W0 were not taken in one cycle");
    wait_cycles(delay);

    // release, hold, entry
    release_written = cycle;
    write_expect(REG_COMMAND, command_word(3'd4, 2'd0, 9'd0), RESP_OKAY);
    wait_status(32'h1, 32'h0, "the release taken");
    write_expect(REG_COMMAND, command_word(3'd3, 2'd0, 9'd0), RESP_OKAY);
    wait_status(32'h11, 32'h10, "the walk-hold of host 0");
    write_expect(REG_STAGE0, entry[31:0], RESP_OKAY);
    write_expect(REG_COMMAND, command_word(3'd0, 2'd0, 9'd1), RESP_OKAY);
    wait_status(32'h1, 32'h0, "the entry written");

    offer(channel, exact_record(address, 2'd0, media));
    wait_sent();
    overlap = outstanding[0] + outstanding[1] > 1;
    if (overlap) reached++;
    $display("stale scan %s delay %0d: R0 and W0 taken at %0d, release at %0d, W1 taken at %0d, %0d of them in flight",
             channel_name(channel), delay, taken, release_written, accept_log[channel][0],
             outstanding[0] + outstanding[1] - 1);

    wait_cycles(100);
    table_command(3'd3, 2'd0, 9'd0, 128'd0, 1'b0);
    wait_release(100);
    drain();
  endtask

  // Header H0 walks while slot 0 of host 3's level-1 keys is invalid. The slot is then made
  // valid, and H1 to the same granule, taken after the write completed, must leave ok.
  task automatic stale_level1(int channel, int delay, inout int reached);
    logic [51:0] address;
    logic [45:0] media;
    longint      taken;
    bit          overlap;
    address = {31'h131E, 21'h2};
    media   = {25'h531E, 21'h2};
    stage({96'd0, 32'h8000_1000});

    offer(channel, header_record(address, 2'd2, 46'd0, 2'd0, media));
    wait_sent();
    taken = accept_log[channel][0];
    wait_cycles(delay);
    write_expect(REG_COMMAND, command_word(3'd2, 2'd3, 9'd0), RESP_OKAY);
    wait_status(32'h1, 32'h0, "the level-1 key written");

    offer(channel, exact_record(address, 2'd0, media));
    wait_sent();
    overlap = outstanding[channel] > 1;
    if (overlap) reached++;
    $display("stale level-1 %s delay %0d: H0 taken at %0d, H1 at %0d, %0d of H0 in flight", channel_name(channel),
             delay, taken, accept_log[channel][0], outstanding[channel] - 1);
    drain();

    // slot 0 invalid again and the extent out of the cache
    table_command(3'd2, 2'd3, 9'd0, {96'd0, 32'h0000_1000}, 1'b0);
    release_interval({25'h533F, 25'h5300}, 101);
  endtask

  task automatic test_stale();
    logic [127:0] entries [8];
    int           reached;
    int           number;
    watchdog_cycles = cycle + 120000;

    // host 0 maps [0x100, 0x1FF] alone, so granule 0x1035 and its neighbors are unmapped
    for (int index = 0; index < 8; index++) entries[index] = '0;
    entries[0] = extent_data(31'h100, 31'h1FF, 25'h100);
    program_group(2'd0, entries);
    table_command(3'd2, 2'd0, 9'd0, {96'd0, 32'h8000_0100}, 1'b0);

    // host 3 holds [0x1300, 0x133F] as extent 3, with level-1 slot 0 left invalid
    for (int index = 0; index < 4; index++) begin
      entries[index] = extent_data(31'h1000 + 31'(index * 'h100), 31'h103F + 31'(index * 'h100),
                                   25'h5000 + 25'(index * 'h100));
    end
    program_group(2'd3, entries);

    // a walk answer reused across a release scan, one new granule per run
    reached = 0;
    number  = 0;
    for (int channel = 1; channel >= 0; channel--) begin
      for (int delay = 0; delay < 10; delay++) begin
        stale_after_scan(channel, delay, number, reached);
        number++;
      end
    end
    if (reached == 0) fail("R0 and W0 had always left before W1 was taken, so no run reached the release scan case");

    // a walk answer reused across a level-1 write
    reached = 0;
    for (int channel = 6; channel < 8; channel++) begin
      for (int delay = 0; delay < 12; delay++) stale_level1(channel, delay, reached);
    end
    if (reached == 0) fail("H0 had always left before H1 was taken, so no run reached the level-1 case");
  endtask

  // MISS FAIRNESS
  // Streams with both channels missing alike, or with found fills, wait at most 260 cycles.
  // The bound is about twice that, enough for a sent-back header to see a few entries close,
  // while a starved header waits for the whole stream.
  localparam int STARVE_BOUND  = 500;
  localparam int STARVE_CYCLES = 5000;

  bit watching_waits = 1'b0;
  int longest_wait [2];

  always @(posedge core_clk) begin
    if (watching_waits) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (pending_valid[channel][slot]) begin
            int waited;
            waited = int'(cycle - pending_accept[channel][slot]);
            if (waited > longest_wait[channel]) longest_wait[channel] = waited;
            if (waited > STARVE_BOUND) begin
              fail($sformatf("%s tag %h host address %h accepted at %0d has waited %0d cycles, over %0d",
                             channel_name(channel), pending_tag[channel][slot], pending_record[channel][slot][51:0],
                             pending_accept[channel][slot], waited, STARVE_BOUND));
            end
          end
        end
      end
    end
  end

  // Head 0 only. One channel misses on a new unmapped granule every cycle, and the other
  // walks a cached extent five granules at a time, so it misses once in each 1 GB region.
  task automatic starve_stream(int hit_channel, logic [30:0] first, logic [24:0] base);
    int     miss_channel;
    longint taken [2];
    miss_channel = 1 - hit_channel;
    for (int position = 0; position < STREAM_DEPTH; position++) begin
      logic [30:0] granule;
      logic [20:0] offset;
      offset  = 21'(position * 'h40);
      granule = 31'h1000 + 31'(position);
      stream_mem[miss_channel * STREAM_DEPTH + position] = exact_record({granule, offset}, 2'd2, 46'd0);
      granule = first + 31'(5 * position);
      stream_mem[hit_channel * STREAM_DEPTH + position] =
        exact_record({granule, offset}, 2'd0, {base + 25'(granule - first), offset});
    end
    for (int channel = 0; channel < 2; channel++) begin
      stream_length[channel] = STREAM_DEPTH;
      drive_loop[channel]    = 1'b1;
      drive_sent[channel]    = 0;
      drive_limit[channel]   = 1 << 30;
      gap_permille[channel]  = 0;
      longest_wait[channel]  = 0;
      taken[channel]         = accepted_total[channel];
      drive_on[channel]      = 1'b1;
    end
    watching_waits = 1'b1;
    wait_cycles(STARVE_CYCLES);
    stop_drivers();
    drain();
    watching_waits = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      $display("starve, hits on %s: %s took %0d headers, longest wait %0d cycles", channel_name(hit_channel),
               channel_name(channel), accepted_total[channel] - taken[channel], longest_wait[channel]);
    end
  endtask

  task automatic test_starve();
    logic [127:0] entries [8];
    watchdog_cycles = cycle + 60000;

    // two read-write extents of 20 regions each, in sets 0 to 19 and 20 to 39
    for (int index = 0; index < 8; index++) entries[index] = '0;
    entries[0] = extent_data(31'h4_0000, 31'h4_27FF, 25'h1_0000);
    entries[1] = extent_data(31'h4_2800, 31'h4_4FFF, 25'h2_0000);
    program_group(2'd0, entries);
    table_command(3'd2, 2'd0, 9'd0, {96'd0, 32'h8004_0000}, 1'b0);

    starve_stream(1, 31'h4_0000, 25'h1_0000);
    starve_stream(0, 31'h4_2800, 25'h2_0000);
  endtask

  // TWO TESTS IN ONE RUN
  // The sign-off bench takes twelve runs at most, so the miss-entry fault tests follow the
  // order and storm tests in their runs, after a power-on reset of their own. The first
  // test reads the case files under its own name.
  task automatic test_pair(string first);
    case_dir = {case_dir.substr(0, case_dir.len() - test_name.len() - 1), first};
    case (first)
      "order": test_order();
      "storm": test_storm();
      default: fail($sformatf("unknown test %s", first));
    endcase
    drain();
    power_on_reset();
    case (first)
      "order": test_stale();
      "storm": test_starve();
    endcase
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case_dir = $sformatf("tests/cases/top_%s", test_name);
    power_on_reset();
    case (test_name)
      "directed":   test_directed();
      "random":     test_random();
      "workload":   test_workload();
      "release":    test_release();
      "ecc":        test_ecc();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "order":      test_order();
      "storm":      test_storm();
      "sweep":      test_sweep();
      "correct":    test_correct();
      "stale":      test_stale();
      "starve":     test_starve();
      "order,stale":  test_pair("order");
      "storm,starve": test_pair("storm");
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles, headers accepted %0d", test_name, cycle,
             accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3] + accepted_total[4] +
             accepted_total[5] + accepted_total[6] + accepted_total[7]);
    finish_bench();
  end

endmodule
