// Baboon-ADF top-level testbench
`timescale 1ns/1ps

module baboon_adf_tb;
  import adf_tb_pkg::*;

  localparam int CORE_RESET_QUIET = 6;
  localparam int REG_RESET_QUIET = 4;
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_RESET_MIN = 4;
  localparam int CLEAR_MIN_CYCLES = 1024;
  localparam int CONFLICT_FREE_LATENCY = 10;
  localparam int LATENCY_BOUND = 12;
  localparam int TRACE_LINES = 2048;
  localparam int TRACE_COMMANDS = 16;
  localparam int LAUNCH_LEAD = 12;

  // clocks
  real core_period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  logic core_clk;
  logic reg_clk;

  initial begin
    core_period_ns = 1.111;
    reg_period_ns = 5.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A trace's command write holds reg_clk low to place the edge that raises
  // xreq (register master).
  logic reg_launch_hold;

  initial begin
    reg_clk = 1'b0;
    reg_launch_hold = 1'b0;
    reg_phase_ns = 0.37;
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      if (!reg_clk)
        wait (!reg_launch_hold);
      reg_clk = ~reg_clk;
    end
  end

  // design under test
  logic core_rst_n;
  logic reg_rst_n;
  logic ing0_valid;
  logic ing1_valid;
  logic ing0_ready;
  logic ing1_ready;
  logic [63:0] ing0_hdr;
  logic [63:0] ing1_hdr;
  logic vrd0_valid;
  logic vrd1_valid;
  logic vrd0_ready;
  logic vrd1_ready;
  logic [15:0] vrd0_data;
  logic [15:0] vrd1_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  baboon_adf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ing0_valid(ing0_valid),
    .ing1_valid(ing1_valid),
    .ing0_ready(ing0_ready),
    .ing1_ready(ing1_ready),
    .ing0_hdr(ing0_hdr),
    .ing1_hdr(ing1_hdr),
    .vrd0_valid(vrd0_valid),
    .vrd1_valid(vrd1_valid),
    .vrd0_ready(vrd0_ready),
    .vrd1_ready(vrd1_ready),
    .vrd0_data(vrd0_data),
    .vrd1_data(vrd1_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // sizes from the specification; a plusarg follows a changed specification
  int window_depth;
  int rob_depth;

  // run state
  string test_name;
  longint cycle;
  longint reg_cycle;
  longint watchdog_cycles;
  int errors;
  logic [63:0] random_state;

  // deterministic generator, independent of the simulator's seed
  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[31:0] % 32'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s: %s", cycle, test_name, message);
    if (errors >= 12) begin
      $display("[%0d] too many errors, stopping", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // watchdog
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // resets, driven a quarter period after the rising edge
  int core_reset_request;
  int reg_reset_request;

  always @(posedge core_clk) begin
    #(core_period_ns / 4.0);
    if (core_reset_request > 0) begin
      core_rst_n = 1'b0;
      core_reset_request--;
    end else begin
      core_rst_n = 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    #(reg_period_ns / 4.0);
    if (reg_reset_request > 0) begin
      reg_rst_n = 1'b0;
      reg_reset_request--;
    end else begin
      reg_rst_n = 1'b1;
    end
  end

  // table model

  logic [3:0][63:0] table_ways [8][256];
  logic [127:0] table_rows [8][256];
  logic [3:0][63:0] previous_ways [8][256];
  logic [127:0] previous_rows [8][256];
  logic command_pending;
  longint command_commit_cycle;
  int expected_corrected;
  int expected_uncorrectable;

  typedef struct {
    logic [2:0] op;
    int slice;
    int set;
    int way;
    logic [63:0] word;
    logic [127:0] row;
    logic [23:0] job;
  } command_t;

  command_t pending_command;

  // jobs whose teardown was acknowledged, with the acknowledge cycle
  longint torn_down [logic [23:0]];

  function automatic void count_errors(logic corrected, logic uncorrectable);
    if (corrected && expected_corrected < 65535)
      expected_corrected++;
    if (uncorrectable && expected_uncorrectable < 65535)
      expected_uncorrectable++;
  endfunction

  function automatic void model_clear();
    for (int slice = 0; slice < 8; slice++) begin
      for (int set = 0; set < 256; set++) begin
        table_ways[slice][set] = '0;
        table_rows[slice][set] = '0;
        previous_ways[slice][set] = '0;
        previous_rows[slice][set] = '0;
      end
    end
    expected_corrected = 0;
    expected_uncorrectable = 0;
  endfunction

  // apply a command to the model
  function automatic void model_apply(command_t command);
    tb_lookup_t flags;
    case (command.op)
      TB_CMD_ENTRY:
        table_ways[command.slice][command.set][command.way] = tb_encode(command.word[56:0]);
      TB_CMD_RAW:
        table_ways[command.slice][command.set][command.way] = command.word;
      TB_CMD_ROW:
        table_rows[command.slice][command.set] = command.row;
      TB_CMD_TEARDOWN: begin
        for (int slice = 0; slice < 8; slice++) begin
          for (int set = 0; set < 256; set++) begin
            if (table_ways[slice][set] != '0) begin
              flags = tb_lookup(table_ways[slice][set], '0, '0, '0);
              count_errors(flags.corrected, flags.uncorrectable);
              table_ways[slice][set] = tb_walk(table_ways[slice][set], command.job);
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  // a command starts: keep the old tables, apply the new state
  function automatic void model_begin(command_t command);
    previous_ways = table_ways;
    previous_rows = table_rows;
    pending_command = command;
    command_pending = 1'b1;
    model_apply(command);
  endfunction

  function automatic void model_commit();
    command_pending = 1'b0;
    command_commit_cycle = cycle;
  endfunction

  function automatic tb_lookup_t model_lookup(logic [63:0] header, logic previous);
    int slice;
    int set;
    slice = tb_slice_of(header[63:40], header[39:36]);
    set = tb_set_of(header[63:40], header[39:36]);
    if (previous)
      return tb_lookup(previous_ways[slice][set], previous_rows[slice][header[35:28]], header[63:40],
                       header[39:36]);
    return tb_lookup(table_ways[slice][set], table_rows[slice][header[35:28]], header[63:40], header[39:36]);
  endfunction

  // ingress sources, DMA and scoreboard

  typedef struct {
    logic [63:0] header;
    int id;
    logic check;
    longint not_before;
  } offer_t;

  typedef struct {
    logic [63:0] header;
    int id;
    logic check;
    longint accept_cycle;
    logic [15:0] verdict_at_accept;
  } record_t;

  offer_t offers [2][$];
  record_t scoreboard [2][$];
  logic source_holding [2];
  offer_t source_current [2];
  logic source_generate [2];
  int source_valid_percent [2];
  logic source_latency_pattern;
  logic source_hot_slice_enable;
  int source_hot_slice;
  logic exclude_job_enable;
  logic [23:0] exclude_job;
  int dma_ready_percent [2];
  logic ing_valid_drive [2];
  logic [63:0] ing_header_drive [2];
  logic vrd_ready_drive [2];
  int next_id;

  assign ing0_valid = ing_valid_drive[0];
  assign ing1_valid = ing_valid_drive[1];
  assign ing0_hdr = ing_header_drive[0];
  assign ing1_hdr = ing_header_drive[1];
  assign vrd0_ready = vrd_ready_drive[0];
  assign vrd1_ready = vrd_ready_drive[1];

  // results by id
  logic [15:0] result_verdict [int];
  longint result_cycle [int];
  longint accept_cycle_of [int];

  // statistics
  longint accepted_count [2];
  longint transferred_count [2];
  int reason_count [4];
  int latency_max;
  int latency_min;
  longint latency_samples;
  logic latency_shown [2];
  logic verdict_waiting [2];
  logic [15:0] verdict_waiting_data [2];

  // key pool loaded into the tables
  logic [23:0] pool_job [$];
  logic [3:0] pool_vnet [$];
  int pool_of_slice [8][$];
  int pool_percent;
  int endpoint_count;
  logic [3:0] way_used [8][256];

  // core reset tracking
  int core_reset_count;
  logic core_quiet;
  longint core_release_cycle;
  longint clear_done_cycle;
  logic clear_done_seen;
  int core_resets_seen;
  logic accepted_at_first_ready [2];
  logic command_abandoned;

  // trace replay
  // Port lines come first, then up to TRACE_COMMANDS command records.
  logic [167:0] trace_lines [0:TRACE_LINES+TRACE_COMMANDS-1];
  logic trace_armed;
  logic trace_running;
  int trace_line;
  int trace_mismatches;
  longint trace_start_cycle;

  // random key hashing to one slice
  function automatic logic [27:0] key_of_slice(int slice);
    logic [23:0] job;
    logic [3:0] vnet;
    logic [2:0] low;
    job = 24'(random64());
    if (exclude_job_enable && job == exclude_job)
      job = job ^ 24'h000100;
    vnet = 4'(random64());
    low = 3'(slice) ^ job[9:7] ^ job[20:18];
    vnet[2:0] = low;
    return {job, vnet};
  endfunction

  function automatic logic [7:0] random_endpoint();
    if (endpoint_count > 0 && random_below(100) < 75)
      return 8'(random_below(endpoint_count));
    return 8'(random64());
  endfunction

  // next generated header of a port
  function automatic logic [63:0] generate_header(int port);
    logic [27:0] key;
    int slice;
    int index;
    if (source_latency_pattern)
      slice = 2 * int'(cycle % 4) + port;
    else if (source_hot_slice_enable && random_below(100) < 80)
      slice = source_hot_slice;
    else
      slice = -1;
    if (pool_job.size() != 0 && random_below(100) < pool_percent) begin
      if (slice < 0) begin
        index = random_below(pool_job.size());
        key = {pool_job[index], pool_vnet[index]};
      end else if (pool_of_slice[slice].size() != 0) begin
        index = pool_of_slice[slice][random_below(pool_of_slice[slice].size())];
        key = {pool_job[index], pool_vnet[index]};
      end else begin
        key = key_of_slice(slice);
      end
    end else if (slice < 0) begin
      key = 28'(random64());
      if (exclude_job_enable && key[27:4] == exclude_job)
        key[27:4] = key[27:4] ^ 24'h000100;
    end else begin
      key = key_of_slice(slice);
    end
    return {key, random_endpoint(), 28'(random64())};
  endfunction

  // verdict leaves a port
  // A header that overlaps a command may see the table before or after it, so the
  // verdict at accept, the current one and the one before the last command all pass.
  function automatic void verdict_transfer(int port, logic [15:0] data);
    record_t record;
    tb_lookup_t now;
    tb_lookup_t earlier;
    logic allowed;
    int slice;
    int set;
    if (scoreboard[port].size() == 0) begin
      fail($sformatf("port %0d: verdict %h without an accepted header", port, data));
      return;
    end
    record = scoreboard[port].pop_front();
    now = model_lookup(record.header, 1'b0);
    earlier = model_lookup(record.header, 1'b1);
    allowed = (data == now.verdict) || (data == record.verdict_at_accept)
              || ((command_pending || record.accept_cycle <= command_commit_cycle) && data == earlier.verdict);
    if (record.check && !allowed)
      fail($sformatf("port %0d: header %h accepted in cycle %0d: verdict %h (%s), expected %h (%s)", port,
                     record.header, record.accept_cycle, data, tb_reason_name(data), now.verdict,
                     tb_reason_name(now.verdict)));
    if (data[15] && torn_down.exists(record.header[63:40]) && torn_down[record.header[63:40]] < cycle)
      fail($sformatf("port %0d: admit of job %h after its teardown was acknowledged in cycle %0d", port,
                     record.header[63:40], torn_down[record.header[63:40]]));
    count_errors(now.corrected, now.uncorrectable);
    slice = tb_slice_of(record.header[63:40], record.header[39:36]);
    set = tb_set_of(record.header[63:40], record.header[39:36]);
    table_ways[slice][set] = tb_scrub(table_ways[slice][set]);
    result_verdict[record.id] = data;
    result_cycle[record.id] = cycle;
    reason_count[data[14:13]]++;
    transferred_count[port]++;
  endfunction

  // header accepted at a port
  function automatic void header_accept(int port, offer_t offer);
    record_t record;
    tb_lookup_t now;
    now = model_lookup(offer.header, 1'b0);
    record.header = offer.header;
    record.id = offer.id;
    record.check = offer.check;
    record.accept_cycle = cycle;
    record.verdict_at_accept = now.verdict;
    scoreboard[port].push_back(record);
    accept_cycle_of[offer.id] = cycle;
    accepted_count[port]++;
    if (cycle == clear_done_cycle)
      accepted_at_first_ready[port] = 1'b1;
  endfunction

  // the reset has acted: discard every header without a transferred verdict
  function automatic void core_reset_acted();
    int discarded;
    discarded = scoreboard[0].size() + scoreboard[1].size();
    note($sformatf("core reset acted, %0d headers without verdict discarded", discarded));
    for (int port = 0; port < 2; port++) begin
      scoreboard[port].delete();
      latency_shown[port] = 1'b0;
      verdict_waiting[port] = 1'b0;
    end
    model_clear();
    if (command_pending && !command_abandoned)
      model_apply(pending_command);
    else
      command_pending = 1'b0;
    core_quiet = 1'b1;
    clear_done_seen = 1'b0;
    core_resets_seen++;
  endfunction

  // cycle log for debugging a failure (+debug_from=N +debug_to=M)
  longint debug_from;
  longint debug_to;

  always @(negedge core_clk) begin
    if (cycle >= debug_from && cycle <= debug_to)
      $display("[%0d] rst %b ing %b%b/%b%b %h %h vrd %b%b/%b%b %h %h req %b ack %b rrst %b", cycle, core_rst_n,
               ing0_valid, ing0_ready, ing1_valid, ing1_ready, ing0_hdr, ing1_hdr, vrd0_valid, vrd0_ready, vrd1_valid,
               vrd1_ready, vrd0_data, vrd1_data, reg_req, reg_ack, reg_rst_n);
  end

  // one core cycle, at the falling edge
  // Every output is a flop, so outputs read here belong to this cycle, and inputs
  // driven here are sampled at the next rising edge.
  always @(negedge core_clk) begin : core_side
    logic [1:0] ready_now;
    logic [1:0] vrd_valid_now;
    logic [15:0] vrd_data_now [2];
    logic [167:0] line;
    int latency;
    ready_now = {ing1_ready, ing0_ready};
    vrd_valid_now = {vrd1_valid, vrd0_valid};
    vrd_data_now[0] = vrd0_data;
    vrd_data_now[1] = vrd1_data;

    // reset tracking
    if (!core_rst_n) begin
      core_reset_count++;
      if (core_reset_count == CORE_RESET_QUIET)
        core_reset_acted();
    end else begin
      if (core_reset_count != 0)
        core_release_cycle = cycle;
      core_reset_count = 0;
    end
    if (core_quiet) begin
      if (vrd_valid_now != 0)
        fail($sformatf("verdict valid %b during core reset or clear", vrd_valid_now));
      if (ready_now != 0) begin
        if (core_reset_count != 0) begin
          fail("ingress ready while core_rst_n is low");
        end else begin
          if (ready_now != 2'b11)
            fail($sformatf("ports not ready together after the clear: %b", ready_now));
          if (cycle - core_release_cycle < CLEAR_MIN_CYCLES)
            fail($sformatf("ready %0d cycles after reset, before the clear could finish",
                           cycle - core_release_cycle));
          core_quiet = 1'b0;
          clear_done_seen = 1'b1;
          clear_done_cycle = cycle;
          accepted_at_first_ready[0] = 1'b0;
          accepted_at_first_ready[1] = 1'b0;
          note($sformatf("clear done, ready %0d cycles after reset release", cycle - core_release_cycle));
        end
      end
    end

    // trace line of this cycle
    line = '0;
    if (trace_armed && !trace_running && ready_now[0]) begin
      trace_running = 1'b1;
      trace_line = 0;
      trace_start_cycle = cycle;
    end
    if (trace_running) begin
      line = trace_lines[trace_line];
      if (ready_now != {line[162], line[163]} || vrd_valid_now != {line[160], line[161]}
          || (vrd_valid_now[0] && vrd_data_now[0] != line[31:16])
          || (vrd_valid_now[1] && vrd_data_now[1] != line[15:0])) begin
        trace_mismatches++;
        if (trace_mismatches <= 8)
          fail($sformatf("trace line %0d: ready %b%b valid %b%b data %h %h, expected ready %b%b valid %b%b data %h %h",
                         trace_line, ready_now[0], ready_now[1], vrd_valid_now[0], vrd_valid_now[1],
                         vrd_data_now[0], vrd_data_now[1], line[163], line[162], line[161], line[160], line[31:16],
                         line[15:0]));
      end
    end

    // DMA side
    for (int port = 0; port < 2; port++) begin
      if (trace_running)
        vrd_ready_drive[port] = port == 0 ? line[165] : line[164];
      else
        vrd_ready_drive[port] = random_below(100) < dma_ready_percent[port];
      if (verdict_waiting[port] && core_reset_count == 0
          && (!vrd_valid_now[port] || vrd_data_now[port] != verdict_waiting_data[port]))
        fail($sformatf("port %0d: verdict %h withdrawn before its transfer", port, verdict_waiting_data[port]));
      verdict_waiting[port] = 1'b0;
      // Before the first reset has acted, the verdict ports carry whatever
      // state power-up left, and no header has been accepted yet.
      if (vrd_valid_now[port] && !core_quiet && core_resets_seen != 0) begin
        if (!latency_shown[port] && scoreboard[port].size() != 0) begin
          latency = int'(cycle - scoreboard[port][0].accept_cycle);
          latency_shown[port] = 1'b1;
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
        if (vrd_ready_drive[port]) begin
          verdict_transfer(port, vrd_data_now[port]);
          latency_shown[port] = 1'b0;
        end else begin
          verdict_waiting[port] = 1'b1;
          verdict_waiting_data[port] = vrd_data_now[port];
        end
      end
    end

    // ingress side
    for (int port = 0; port < 2; port++) begin
      if (trace_running) begin
        source_holding[port] = port == 0 ? line[167] : line[166];
        source_current[port].header = port == 0 ? line[159:96] : line[95:32];
        source_current[port].id = next_id;
        source_current[port].check = 1'b1;
        next_id++;
      end else if (!source_holding[port]) begin
        if (offers[port].size() != 0 && offers[port][0].not_before <= cycle) begin
          source_current[port] = offers[port].pop_front();
          source_holding[port] = 1'b1;
        end else if (source_generate[port] && random_below(100) < source_valid_percent[port]
                     && (!source_latency_pattern || ready_now[port])) begin
          source_current[port].header = generate_header(port);
          source_current[port].id = next_id;
          source_current[port].check = 1'b1;
          next_id++;
          source_holding[port] = 1'b1;
        end
      end
      ing_valid_drive[port] = source_holding[port];
      ing_header_drive[port] = source_holding[port] ? source_current[port].header : random64();
      if (source_holding[port] && ready_now[port]) begin
        if (core_reset_count >= CORE_RESET_QUIET)
          fail($sformatf("port %0d accepted a header during core reset", port));
        header_accept(port, source_current[port]);
        source_holding[port] = 1'b0;
      end
    end

    if (trace_running) begin
      trace_line++;
      if (trace_line == TRACE_LINES) begin
        trace_running = 1'b0;
        trace_armed = 1'b0;
        source_holding[0] = 1'b0;
        source_holding[1] = 1'b0;
      end
    end
  end

  // register port master

  logic [63:0] staged_entry;
  logic [23:0] staged_job;
  logic [127:0] staged_row;
  logic [31:0] staged_command;
  longint request_rise_cycle;
  longint ack_rise_cycle;
  longint ack_rise_reg_cycle;
  longint request_rise_reg_cycle;
  int reg_reset_count;
  int reg_timeout;
  logic reg_ack_seen;
  logic reg_request_seen;
  int reg_aborts;

  // register-domain checks at the falling edge
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_count++;
      if (reg_reset_count == 1) begin
        staged_entry = '0;
        staged_job = '0;
        staged_row = '0;
        staged_command = '0;
      end
      if (reg_reset_count >= REG_RESET_QUIET && reg_ack)
        fail("reg_ack high during register reset");
      if (reg_reset_count >= REG_RESET_QUIET && reg_rdata != 0)
        fail($sformatf("reg_rdata %h during register reset", reg_rdata));
    end else begin
      reg_reset_count = 0;
    end
    if (reg_ack && !reg_ack_seen && !reg_request_seen && reg_reset_count == 0)
      fail($sformatf("reg_ack rose without a request (last request rose in core cycle %0d)", request_rise_cycle));
    reg_ack_seen = reg_ack;
  end

  // request as the port samples it
  always @(posedge reg_clk)
    reg_request_seen <= reg_req;

  // register master: one process performs every access
  logic server_write;
  logic [7:0] server_address;
  logic [31:0] server_wdata;
  logic [31:0] server_rdata;
  logic server_ok;
  logic server_is_command;
  command_t server_command;
  longint server_launch_cycle;
  longint command_launch_cycle;
  int server_requests;
  int server_finished;
  logic reg_quick;
  realtime reg_free_time;

  initial begin : register_master
    int waited;
    int extra;
    server_requests = 0;
    server_finished = 0;
    forever begin
      wait (server_requests != server_finished);
      server_ok = 1'b0;
      server_rdata = '0;

      // a quick master starts in the same falling edge that ended the last access
      if (!reg_quick || $realtime != reg_free_time)
        @(negedge reg_clk);
      while (!reg_rst_n || reg_ack)
        @(negedge reg_clk);
      if (server_is_command && server_launch_cycle >= 0)
        while (cycle < server_launch_cycle - LAUNCH_LEAD)
          @(negedge reg_clk);
      if (server_is_command) begin
        model_begin(server_command);
        command_abandoned = 1'b0;
      end
      reg_req = 1'b1;
      reg_write = server_write;
      reg_addr = server_address;
      reg_wdata = server_wdata;
      request_rise_cycle = cycle;
      request_rise_reg_cycle = reg_cycle;
      waited = 0;

      // place xreq's rise three quarters into the launch cycle
      // The edge after the one that takes reg_req raises xreq. Rising away from
      // a core edge, xreq is seen by the core two cycles later without a
      // sampling race, so the command is decoded in launch cycle + 3.
      if (server_is_command && server_launch_cycle >= 0) begin
        @(posedge reg_clk);
        if (cycle > server_launch_cycle - LAUNCH_LEAD / 2) begin
          fail($sformatf("command write for launch cycle %0d taken by reg_clk only in cycle %0d", server_launch_cycle,
                         cycle));
        end else begin
          reg_launch_hold = 1'b1;
          wait (cycle == server_launch_cycle);
          #(0.75 * core_period_ns);
          reg_launch_hold = 1'b0;
        end
      end
      forever begin
        @(negedge reg_clk);
        if (!reg_rst_n || reg_ack)
          break;
        waited++;
        if (waited > reg_timeout)
          break;
      end
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_aborts++;
      end else if (!reg_ack) begin
        fail($sformatf("no reg_ack for address %h after %0d reg_clk cycles", server_address, waited));
        reg_req = 1'b0;
      end else begin
        server_rdata = reg_rdata;
        ack_rise_cycle = cycle;
        ack_rise_reg_cycle = reg_cycle;

        // keep the request a little: acknowledge and data hold
        extra = reg_quick ? 0 : random_below(3);
        for (int index = 0; index < extra && reg_rst_n; index++) begin
          @(negedge reg_clk);
          if (reg_rst_n && (!reg_ack || reg_rdata !== server_rdata))
            fail($sformatf("reg_ack or reg_rdata changed while reg_req was high (address %h)", server_address));
        end
        reg_req = 1'b0;
        reg_write = 1'(random64());
        reg_addr = 8'(random64());
        reg_wdata = 32'(random64());
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (!reg_ack || !reg_rst_n)
            break;
          waited++;
          if (waited > 2) begin
            fail("reg_ack still high two cycles after reg_req fell");
            break;
          end
        end
        server_ok = 1'b1;
      end
      if (server_is_command) begin
        if (server_ok) begin
          model_commit();
          staged_command = server_wdata;
          if (server_command.op == TB_CMD_TEARDOWN)
            torn_down[server_command.job] = cycle;
        end else begin
          command_abandoned = 1'b1;
        end
      end
      reg_free_time = $realtime;
      server_finished++;
    end
  end

  // one four-phase access; ok is 0 when a register reset cut it short
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic ok);
    wait (server_requests == server_finished);
    server_is_command = 1'b0;
    server_write = write;
    server_address = address;
    server_wdata = wdata;
    server_requests++;
    wait (server_requests == server_finished);
    rdata = server_rdata;
    ok = server_ok;
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic ok;
    reg_access(1'b1, address, data, unused, ok);
    if (!ok)
      fail($sformatf("write of %h cut short", address));
    case (address & 8'hFC)
      TB_REG_ENTRY_LO: staged_entry[31:0] = data;
      TB_REG_ENTRY_HI: staged_entry[63:32] = data;
      TB_REG_JOB: staged_job = data[23:0];
      TB_REG_ROW0: staged_row[31:0] = data;
      TB_REG_ROW1: staged_row[63:32] = data;
      TB_REG_ROW2: staged_row[95:64] = data;
      TB_REG_ROW3: staged_row[127:96] = data;
      default: ;
    endcase
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    logic ok;
    reg_access(1'b0, address, '0, data, ok);
    if (!ok)
      fail($sformatf("read of %h cut short", address));
  endtask

  // expected read-back of a staging register
  function automatic logic [31:0] staged_value(logic [7:0] address);
    case (address & 8'hFC)
      TB_REG_ENTRY_LO: return staged_entry[31:0];
      TB_REG_ENTRY_HI: return staged_entry[63:32];
      TB_REG_JOB: return {8'd0, staged_job};
      TB_REG_ROW0: return staged_row[31:0];
      TB_REG_ROW1: return staged_row[63:32];
      TB_REG_ROW2: return staged_row[95:64];
      TB_REG_ROW3: return staged_row[127:96];
      TB_REG_COMMAND: return staged_command;
      default: return '0;
    endcase
  endfunction

  // status read, with the constant fields checked
  task automatic read_status(output logic [31:0] status);
    logic [31:0] value;
    reg_read_word(TB_REG_STATUS, value);
    if (value[20:16] != 5'(window_depth) || value[31:21] != 0 || value[15:13] != 0 || value[7:3] != 0)
      fail($sformatf("STATUS %h: window depth field or reserved bits wrong (depth %0d specified)", value, window_depth));
    if (value[12:8] > 5'(window_depth) || value[2:1] == 2'd3)
      fail($sformatf("STATUS %h: occupancy or phase out of range", value));
    status = value;
  endtask

  // a command write, modelled from the rise of its request
  task automatic run_command(command_t command, output logic ok);
    wait (server_requests == server_finished);
    server_is_command = 1'b1;
    server_command = command;
    server_write = 1'b1;
    server_address = TB_REG_COMMAND;
    server_wdata = {8'd0, 8'(command.set), 6'd0, 2'(command.way), 1'b0, 3'(command.slice), 1'b0, command.op};
    server_launch_cycle = command_launch_cycle;
    server_requests++;
    wait (server_requests == server_finished);
    ok = server_ok;
  endtask

  task automatic write_entry(int slice, int set, int way, logic [63:0] word, logic raw);
    command_t command;
    logic ok;
    if (staged_entry[31:0] != word[31:0])
      reg_write_word(TB_REG_ENTRY_LO, word[31:0]);
    if (staged_entry[63:32] != word[63:32])
      reg_write_word(TB_REG_ENTRY_HI, word[63:32]);
    command.op = raw ? TB_CMD_RAW : TB_CMD_ENTRY;
    command.slice = slice;
    command.set = set;
    command.way = way;
    command.word = word;
    command.row = '0;
    command.job = '0;
    run_command(command, ok);
    if (!ok)
      fail("entry write cut short");
  endtask

  task automatic stage_row(logic [127:0] row);
    for (int index = 0; index < 4; index++)
      if (staged_row[32 * index +: 32] != row[32 * index +: 32])
        reg_write_word(TB_REG_ROW0 + 8'(4 * index), row[32 * index +: 32]);
  endtask

  task automatic write_row(int slice, int endpoint, logic [127:0] row);
    command_t command;
    logic ok;
    stage_row(row);
    command.op = TB_CMD_ROW;
    command.slice = slice;
    command.set = endpoint;
    command.way = 0;
    command.word = '0;
    command.row = row;
    command.job = '0;
    run_command(command, ok);
    if (!ok)
      fail("row write cut short");
  endtask

  task automatic teardown(logic [23:0] job, output logic ok);
    command_t command;
    if (staged_job != job)
      reg_write_word(TB_REG_JOB, {8'd0, job});
    command.op = TB_CMD_TEARDOWN;
    command.slice = 0;
    command.set = 0;
    command.way = 0;
    command.word = '0;
    command.row = '0;
    command.job = job;
    run_command(command, ok);
  endtask

  // sequences

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // both resets, then the clear
  task automatic reset_both(int core_cycles, int reg_cycles);
    @(posedge core_clk);
    core_reset_request = core_cycles;
    @(posedge reg_clk);
    reg_reset_request = reg_cycles;
    wait_clear_done();
  endtask

  task automatic wait_clear_done();
    longint start;
    start = cycle;
    core_wait(8);
    while (!clear_done_seen) begin
      core_wait(1);
      if (cycle - start > 4000) begin
        fail("the clear after reset did not finish");
        return;
      end
    end
  endtask

  // wait until every accepted header has its verdict
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (scoreboard[0].size() != 0 || scoreboard[1].size() != 0 || source_holding[0] || source_holding[1]
           || offers[0].size() != 0 || offers[1].size() != 0) begin
      core_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("verdicts missing after %0d cycles: %0d and %0d outstanding", limit, scoreboard[0].size(),
                       scoreboard[1].size()));
        for (int port = 0; port < 2; port++)
          if (scoreboard[port].size() != 0)
            note($sformatf("port %0d oldest outstanding: header %h accepted in cycle %0d", port,
                           scoreboard[port][0].header, scoreboard[port][0].accept_cycle));
        return;
      end
    end
  endtask

  task automatic traffic_off();
    source_generate[0] = 1'b0;
    source_generate[1] = 1'b0;
  endtask

  task automatic traffic_on(int percent0, int percent1);
    source_valid_percent[0] = percent0;
    source_valid_percent[1] = percent1;
    source_generate[0] = percent0 > 0;
    source_generate[1] = percent1 > 0;
  endtask

  // queue one directed header
  function automatic int offer_header(int port, logic [63:0] header, logic check, longint not_before);
    offer_t offer;
    offer.header = header;
    offer.id = next_id;
    offer.check = check;
    offer.not_before = not_before;
    next_id++;
    offers[port].push_back(offer);
    return offer.id;
  endfunction

  // one lookup through the ports, verdict returned
  task automatic lookup(int port, logic [23:0] job, logic [3:0] vnet, logic [7:0] endpoint, logic check,
                        output logic [15:0] verdict);
    int id;
    longint start;
    id = offer_header(port, {job, vnet, endpoint, 28'(random64())}, check, 0);
    start = cycle;
    while (!result_verdict.exists(id)) begin
      core_wait(1);
      if (cycle - start > 3000) begin
        fail($sformatf("no verdict for job %h on port %0d", job, port));
        verdict = 'x;
        return;
      end
    end
    verdict = result_verdict[id];
  endtask

  task automatic expect_lookup(int port, logic [23:0] job, logic [3:0] vnet, logic [7:0] endpoint,
                               logic [15:0] want, string what);
    logic [15:0] verdict;
    lookup(port, job, vnet, endpoint, 1'b0, verdict);
    if (verdict !== want)
      fail($sformatf("%s: job %h vnet %0d endpoint %0d gave %h (%s), expected %h (%s)", what, job, vnet, endpoint,
                     verdict, tb_reason_name(verdict), want, tb_reason_name(want)));
  endtask

  // load random keys, per slice, spread over the four ways
  task automatic load_pool(int per_slice);
    logic [23:0] job;
    logic [3:0] vnet;
    logic [27:0] key;
    int set;
    int way;
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < per_slice; index++) begin
        key = key_of_slice(slice);
        job = key[27:4];
        vnet = key[3:0];
        set = tb_set_of(job, vnet);
        way = (index + slice) % 4;
        if (way_used[slice][set][way])
          continue;
        write_entry(slice, set, way, tb_entry(job, vnet, 7'(random64()), 6'(random64())), 1'b0);
        way_used[slice][set][way] = 1'b1;
        pool_of_slice[slice].push_back(pool_job.size());
        pool_job.push_back(job);
        pool_vnet.push_back(vnet);
      end
    end
    note($sformatf("%0d pool entries written", pool_job.size()));
  endtask

  // random rows for the low endpoints, the same in every slice
  task automatic load_rows(int count);
    logic [127:0] row;
    for (int endpoint = 0; endpoint < count; endpoint++) begin
      row = {random64(), random64()};
      for (int slice = 0; slice < 8; slice++)
        write_row(slice, endpoint, row);
    end
    endpoint_count = count;
    note($sformatf("rows of %0d endpoints written", count));
  endtask

  // counters against the model
  task automatic check_counters(string what);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    reg_read_word(TB_REG_CORRECTED, corrected);
    reg_read_word(TB_REG_UNCORRECTABLE, uncorrectable);
    if (corrected != 32'(expected_corrected) || uncorrectable != 32'(expected_uncorrectable))
      fail($sformatf("%s: counters %0d corrected, %0d uncorrectable, expected %0d and %0d", what, corrected,
                     uncorrectable, expected_corrected, expected_uncorrectable));
    else
      note($sformatf("%s: counters %0d corrected, %0d uncorrectable", what, corrected, uncorrectable));
  endtask

  // another key of the same slice and set: two flipped key bits cancel in the hash
  function automatic logic [27:0] same_set_key(logic [27:0] key, int variant);
    case (variant)
      0: return key ^ 28'h0000801;
      1: return key ^ 28'h0008010;
      2: return key ^ 28'h0010020;
      default: return key ^ 28'h0020040;
    endcase
  endfunction

  `include "baboon_adf_tb_tests.svh"

  // run

  initial begin
    logic [63:0] seed;
    cycle = 0;
    reg_cycle = 0;
    errors = 0;
    watchdog_cycles = 400000;
    core_reset_request = 1000000;
    reg_reset_request = 1000000;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    staged_entry = '0;
    staged_job = '0;
    staged_row = '0;
    staged_command = '0;
    reg_reset_count = 0;
    reg_timeout = 8000;
    reg_quick = 1'b0;
    reg_free_time = -1.0;
    reg_ack_seen = 1'b0;
    reg_request_seen = 1'b0;
    reg_aborts = 0;
    request_rise_cycle = 0;
    ack_rise_cycle = 0;
    command_pending = 1'b0;
    command_abandoned = 1'b0;
    command_commit_cycle = 0;
    next_id = 0;
    pool_percent = 60;
    endpoint_count = 0;
    source_latency_pattern = 1'b0;
    source_hot_slice_enable = 1'b0;
    source_hot_slice = 0;
    exclude_job_enable = 1'b0;
    exclude_job = '0;
    latency_max = 0;
    latency_min = 1000000;
    latency_samples = 0;
    core_reset_count = 0;
    core_quiet = 1'b0;
    core_release_cycle = 0;
    clear_done_cycle = 0;
    clear_done_seen = 1'b0;
    core_resets_seen = 0;
    trace_armed = 1'b0;
    trace_running = 1'b0;
    trace_line = 0;
    trace_mismatches = 0;
    trace_start_cycle = 0;
    server_launch_cycle = -1;
    command_launch_cycle = -1;
    for (int port = 0; port < 2; port++) begin
      source_holding[port] = 1'b0;
      source_generate[port] = 1'b0;
      source_valid_percent[port] = 0;
      dma_ready_percent[port] = 100;
      ing_valid_drive[port] = 1'b0;
      ing_header_drive[port] = '0;
      vrd_ready_drive[port] = 1'b0;
      accepted_count[port] = 0;
      transferred_count[port] = 0;
      latency_shown[port] = 1'b0;
      verdict_waiting[port] = 1'b0;
      verdict_waiting_data[port] = '0;
      accepted_at_first_ready[port] = 1'b0;
    end
    for (int reason = 0; reason < 4; reason++)
      reason_count[reason] = 0;
    for (int slice = 0; slice < 8; slice++)
      for (int set = 0; set < 256; set++)
        way_used[slice][set] = '0;
    model_clear();

    window_depth = TB_WINDOW_DEPTH;
    rob_depth = TB_ROB_DEPTH;
    void'($value$plusargs("window_depth=%d", window_depth));
    void'($value$plusargs("rob_depth=%d", rob_depth));
    debug_from = -1;
    debug_to = -1;
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (seed * 64'd7_919);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("[0] %s: seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, core_period_ns,
             reg_period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "grant_seq": test_grant_seq();
      "resets": test_resets();
      "reset_cycles": test_reset_cycles();
      "reset_take": test_reset_take();
      "teardown": test_teardown();
      "regport": test_regport();
      "ecc": test_ecc();
      "maint": test_maint();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("accepted %0d and %0d, transferred %0d and %0d, dropped at reset %0d", accepted_count[0],
                   accepted_count[1], transferred_count[0], transferred_count[1],
                   accepted_count[0] + accepted_count[1] - transferred_count[0] - transferred_count[1]));
    note($sformatf("verdicts: %0d admitted, %0d no entry, %0d not permitted, %0d uncorrectable", reason_count[0],
                   reason_count[1], reason_count[2], reason_count[3]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
