// Baboon-ADF testbench runs

  // quiet end of a run
  task automatic finish_run();
    logic [31:0] status;
    traffic_off();
    source_latency_pattern = 1'b0;
    source_hot_slice_enable = 1'b0;
    dma_ready_percent[0] = 100;
    dma_ready_percent[1] = 100;
    drain(4000);
    core_wait(20);
    read_status(status);
    if (status[12:0] != 0)
      fail($sformatf("STATUS %h at the end: window, phase or clear not idle", status));
  endtask

  // sustained uniform traffic
  task automatic test_workload();
    longint start;
    longint moved;
    real rate;
    reset_both(16, 8);
    load_pool(4);
    load_rows(2);
    pool_percent = 60;
    note("both ports valid every cycle, DMA always ready");
    traffic_on(100, 100);
    core_wait(500);
    start = cycle;
    moved = transferred_count[0] + transferred_count[1];
    for (int block = 1; block <= 4; block++) begin
      core_wait(1500);
      note($sformatf("%0d verdicts in %0d cycles", transferred_count[0] + transferred_count[1] - moved,
                     cycle - start));
    end
    rate = real'(transferred_count[0] + transferred_count[1] - moved) / real'(cycle - start);
    $display("FIGURE verdict_rate %0.4f", rate);
    finish_run();
    if (reason_count[0] < 100 || reason_count[1] < 100 || reason_count[2] < 100)
      fail("the workload missed a verdict reason");
    check_counters("after the workload");
  endtask

  // conflict-free traffic: each cycle's two headers go to two slices that are free
  task automatic test_latency();
    reset_both(16, 8);
    load_pool(2);
    load_rows(2);
    pool_percent = 50;
    source_latency_pattern = 1'b1;
    latency_max = 0;
    latency_min = 1000000;
    latency_samples = 0;
    note("conflict-free traffic with random gaps");
    traffic_on(80, 80);
    for (int block = 0; block < 3; block++) begin
      core_wait(1000);
      note($sformatf("%0d verdicts, latency %0d to %0d", latency_samples, latency_min, latency_max));
    end
    traffic_off();
    drain(200);
    source_latency_pattern = 1'b0;
    if (latency_samples < 3000)
      fail($sformatf("only %0d verdicts measured", latency_samples));
    if (latency_max > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles over the bound of %0d", latency_max, LATENCY_BOUND));
    if (latency_min != CONFLICT_FREE_LATENCY || latency_max != CONFLICT_FREE_LATENCY)
      fail($sformatf("conflict-free latency %0d to %0d cycles, specified %0d", latency_min, latency_max,
                     CONFLICT_FREE_LATENCY));
    $display("FIGURE latency_cycles %0d", latency_max);
    finish_run();
  endtask

  // write a trace's register commands, each decoded in its line
  // A record holds the decode line, the command's op, slice, set or endpoint,
  // way and operand (entry word, row or job).
  task automatic trace_commands(string name);
    logic [167:0] record;
    int slice;
    int set;
    int way;
    logic ok;
    wait (trace_running || !trace_armed);
    if (!trace_running)
      return;
    for (int index = TRACE_LINES; index < TRACE_LINES + TRACE_COMMANDS; index++) begin
      record = trace_lines[index];
      if (record === '1)
        break;
      slice = int'(record[146:144]);
      set = int'(record[143:136]);
      way = int'(record[129:128]);
      command_launch_cycle = trace_start_cycle + longint'(record[167:152]) - 3;
      note($sformatf("trace %s: command op %0d for line %0d", name, record[150:148], record[167:152]));
      case (record[150:148])
        TB_CMD_ENTRY: write_entry(slice, set, way, record[63:0], 1'b0);
        TB_CMD_RAW: write_entry(slice, set, way, record[63:0], 1'b1);
        TB_CMD_ROW: write_row(slice, set, record[127:0]);
        TB_CMD_TEARDOWN: begin
          teardown(record[23:0], ok);
          if (!ok)
            fail($sformatf("trace %s: teardown not acknowledged", name));
        end
        default: fail($sformatf("trace %s: record %0d has no command", name, index - TRACE_LINES));
      endcase
      command_launch_cycle = -1;
    end
  endtask

  // replay the model's port traces
  task automatic test_grant_seq();
    string list;
    string folder;
    string names [$];
    string name;
    string path;
    int handle;
    longint start;
    if (!$value$plusargs("traces=%s", list))
      list = "uniform,bursts,hot_slice,backpressure,window_full,rob_full,teardown,table_writes";
    if (!$value$plusargs("trace_dir=%s", folder))
      folder = "tests/cases";
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (name.len() != 0)
          names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[index])};
      end
    end
    for (int index = 0; index < names.size(); index++) begin
      path = {folder, "/trace_", names[index], ".mem"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("trace file %s not found", path));
        continue;
      end
      $fclose(handle);
      for (int line = 0; line < TRACE_LINES + TRACE_COMMANDS; line++)
        trace_lines[line] = '1;
      $readmemh(path, trace_lines);
      if (trace_lines[TRACE_LINES-1] == '1) begin
        fail($sformatf("trace file %s has fewer than 2048 lines", path));
        continue;
      end

      // standard reset, then the trace from the first ready cycle
      @(posedge core_clk);
      core_reset_request = 16;
      @(posedge reg_clk);
      reg_reset_request = 8;
      while (!core_quiet)
        core_wait(1);
      trace_mismatches = 0;
      trace_armed = 1'b1;
      start = cycle;
      fork
        trace_commands(names[index]);
        while (trace_armed) begin
          core_wait(1);
          if (cycle - start > 6000) begin
            fail($sformatf("trace %s did not start", names[index]));
            trace_armed = 1'b0;
          end
        end
      join
      drain(2000);
      note($sformatf("trace %s: 2048 cycles, %0d mismatching cycles", names[index], trace_mismatches));
    end
    if (names.size() == 0)
      fail("no trace named");
    finish_run();
  endtask

  // each reset alone and together, in traffic and at minimum length
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    logic [27:0] key;
    logic ok;
    logic [63:0] word;
    longint reset_cycle;

    // both at minimum length from the power-up state, with headers offered
    core_reset_request = CORE_RESET_MIN;
    reg_reset_request = REG_RESET_MIN;
    traffic_on(100, 100);
    dma_ready_percent[0] = 70;
    dma_ready_percent[1] = 70;
    note("both resets at minimum length from power-up, headers offered");
    wait_clear_done();
    core_wait(2);
    if (!accepted_at_first_ready[0] || !accepted_at_first_ready[1])
      fail("a header offered through the clear was not accepted in the first ready cycle");
    traffic_off();
    drain(2000);
    load_pool(2);
    load_rows(1);

    // core reset alone in traffic
    reg_write_word(TB_REG_ENTRY_LO, 32'h1234_5678);
    reg_write_word(TB_REG_ROW2, 32'h9ABC_DEF0);
    traffic_on(100, 100);
    core_wait(700);
    note("core reset alone at minimum length in traffic");
    @(posedge core_clk);
    core_reset_request = CORE_RESET_MIN;
    @(posedge core_rst_n);
    reg_read_word(TB_REG_STATUS, status);
    if (status[0] != 1'b1 || status[20:16] != 5'(window_depth))
      fail($sformatf("STATUS %h in the first cycle after the core reset, expected the clear running", status));
    reg_read_word(TB_REG_ENTRY_LO, value);
    if (value != 32'h1234_5678)
      fail($sformatf("ENTRY_LO %h after a core reset alone", value));
    reg_read_word(TB_REG_ROW2, value);
    if (value != 32'h9ABC_DEF0)
      fail($sformatf("ROW2 %h after a core reset alone", value));
    key = key_of_slice(3);
    word = tb_entry(key[27:4], key[3:0], 7'd3, 6'd9);
    write_entry(3, tb_set_of(key[27:4], key[3:0]), 3, word, 1'b0);
    if (!clear_done_seen || ack_rise_cycle < clear_done_cycle)
      fail("a command written in the first cycle after the core reset was acknowledged before the clear finished");
    if (!accepted_at_first_ready[0] || !accepted_at_first_ready[1])
      fail("no header accepted in the first ready cycle after the core reset");
    traffic_off();
    drain(2000);
    check_counters("after the core reset");
    write_row(3, 0, '1);
    expect_lookup(0, key[27:4], key[3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd3, 6'd9},
                  "entry written in the first cycle after the core reset");

    // register reset alone in traffic and during a row write
    pool_job.delete();
    pool_vnet.delete();
    for (int slice = 0; slice < 8; slice++)
      pool_of_slice[slice].delete();
    for (int slice = 0; slice < 8; slice++)
      for (int set = 0; set < 256; set++)
        way_used[slice][set] = '0;
    load_pool(2);
    load_rows(1);
    traffic_on(100, 100);
    for (int trial = 0; trial < 4; trial++) begin
      note($sformatf("register reset alone during a row write, %0d reg_clk cycles in", trial * 3));
      stage_row({random64(), random64()});
      fork
        begin
          command_t command;
          command.op = TB_CMD_ROW;
          command.slice = 0;
          command.set = 1;
          command.way = 0;
          command.word = '0;
          command.row = staged_row;
          command.job = '0;
          run_command(command, ok);
        end
        begin
          @(posedge reg_req);
          repeat (trial * 3) @(posedge reg_clk);
          reg_reset_request = REG_RESET_MIN;
        end
      join
      @(posedge reg_rst_n);
      reg_read_word(TB_REG_ID, value);
      if (value != TB_ID_VALUE)
        fail($sformatf("ID %h in the first cycle after the register reset", value));
      for (int address = 8'h10; address <= 8'h40; address += 4) begin
        if (address == 8'h1C || (address >= 8'h30 && address < 8'h40))
          continue;
        reg_read_word(8'(address), value);
        if (value != 0)
          fail($sformatf("staging register %h reads %h after a register reset", address, value));
      end

      // settle the row to a known value
      write_row(0, 1, '1);
    end
    traffic_off();
    drain(2000);

    // both resets at minimum length together, in traffic and during a command
    note("both resets together at minimum length in traffic, during an entry write");
    traffic_on(100, 100);
    key = key_of_slice(5);
    word = tb_entry(key[27:4], key[3:0], 7'd1, 6'd1);
    reg_write_word(TB_REG_ENTRY_LO, word[31:0]);
    reg_write_word(TB_REG_ENTRY_HI, word[63:32]);
    fork
      begin
        command_t command;
        command.op = TB_CMD_ENTRY;
        command.slice = 5;
        command.set = tb_set_of(key[27:4], key[3:0]);
        command.way = 0;
        command.word = word;
        command.row = '0;
        command.job = '0;
        run_command(command, ok);
      end
      begin
        @(posedge reg_req);
        repeat (3) @(posedge reg_clk);
        @(posedge core_clk);
        core_reset_request = CORE_RESET_MIN;
        reg_reset_request = REG_RESET_MIN;
      end
    join
    wait_clear_done();
    for (int address = 8'h10; address <= 8'h2C; address += 4) begin
      if (address == 8'h1C)
        continue;
      reg_read_word(8'(address), value);
      if (value != 0)
        fail($sformatf("staging register %h reads %h after both resets", address, value));
    end
    traffic_off();
    drain(2000);
    check_counters("after both resets");
    write_row(5, 0, '1);
    expect_lookup(1, key[27:4], key[3:0], 8'd0, TB_VERDICT_NO_ENTRY, "entry write cut by both resets");

    // core reset alone while a command waits for its acknowledge
    note("core reset alone during a row write");
    traffic_on(60, 60);
    stage_row(128'h0000_0000_0000_0000_0000_0000_0000_0002);
    fork
      write_row(5, 0, 128'h2);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        @(posedge core_clk);
        reset_cycle = cycle;
        core_reset_request = CORE_RESET_MIN;
      end
    join
    if (ack_rise_cycle < clear_done_cycle || !clear_done_seen)
      fail("row write interrupted by a core reset was acknowledged before the clear");
    traffic_off();
    drain(2000);
    write_entry(5, tb_set_of(key[27:4], key[3:0]), 0, tb_entry(key[27:4], key[3:0], 7'd1, 6'd1), 1'b0);
    expect_lookup(0, key[27:4], key[3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd1, 6'd1},
                  "row write performed again after the core reset");
    if (core_resets_seen != 4)
      fail($sformatf("%0d core resets seen, expected 4", core_resets_seen));
    finish_run();
  endtask

  // resets in each cycle of a register access
  task automatic test_reset_cycles();
    logic [27:0] key_p;
    logic [27:0] key_a;
    logic [27:0] key_b;
    logic [63:0] entry_p;
    logic [63:0] entry_a;
    logic [63:0] entry_b;
    logic [15:0] verdict_p;
    logic [15:0] verdict_a;
    logic [15:0] admit_p;
    logic [15:0] admit_a;
    logic [31:0] value;
    logic [31:0] status;
    logic [127:0] row;
    logic ok;
    int slice;
    int set;
    int duration;
    longint reset_cycle;
    longint row_ack_cycle;
    longint start;
    logic [23:0] job_k;
    logic [23:0] job_l;
    logic [15:0] verdict;
    int present;
    int absent;
    int either;

    reset_both(16, 8);
    key_p = key_of_slice(2);
    key_a = same_set_key(key_p, 0);
    key_b = same_set_key(key_p, 1);
    slice = 2;
    set = tb_set_of(key_p[27:4], key_p[3:0]);
    if (tb_set_of(key_a[27:4], key_a[3:0]) != set || tb_slice_of(key_b[27:4], key_b[3:0]) != slice)
      fail("same-set keys do not share the set");
    entry_p = tb_entry(key_p[27:4], key_p[3:0], 7'd21, 6'd1);
    entry_a = tb_entry(key_a[27:4], key_a[3:0], 7'd12, 6'd2);
    entry_b = tb_entry(key_b[27:4], key_b[3:0], 7'd13, 6'd3);
    admit_p = {1'b1, TB_ADMITTED, 7'd21, 6'd1};
    admit_a = {1'b1, TB_ADMITTED, 7'd12, 6'd2};
    write_row(slice, 0, '1);

    // length of an undisturbed command
    start = reg_cycle;
    write_entry(slice, set, 0, entry_p, 1'b0);
    duration = int'(ack_rise_reg_cycle - request_rise_reg_cycle) + 3;
    note($sformatf("an entry write takes %0d reg_clk cycles to its acknowledge", duration - 3));

    // register reset in each cycle of an entry write, then a new command
    for (int offset = 0; offset <= duration; offset++) begin
      write_entry(slice, set, 0, entry_p, 1'b0);
      write_entry(slice, set, 1, '0, 1'b0);
      reg_write_word(TB_REG_ENTRY_LO, entry_a[31:0]);
      reg_write_word(TB_REG_ENTRY_HI, entry_a[63:32]);
      fork
        begin
          command_t command;
          command.op = TB_CMD_ENTRY;
          command.slice = slice;
          command.set = set;
          command.way = 0;
          command.word = entry_a;
          command.row = '0;
          command.job = '0;
          run_command(command, ok);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          reg_reset_request = REG_RESET_MIN;
        end
      join
      @(posedge reg_rst_n);
      write_entry(slice, set, 1, entry_b, 1'b0);
      expect_lookup(0, key_b[27:4], key_b[3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd13, 6'd3},
                    $sformatf("command after a register reset %0d cycles into the previous one", offset));
      lookup(1, key_p[27:4], key_p[3:0], 8'd0, 1'b0, verdict_p);
      lookup(0, key_a[27:4], key_a[3:0], 8'd0, 1'b0, verdict_a);
      if (!((verdict_p == admit_p && verdict_a == TB_VERDICT_NO_ENTRY)
            || (verdict_p == TB_VERDICT_NO_ENTRY && verdict_a == admit_a)))
        fail($sformatf("way 0 after a register reset %0d cycles into its write: verdicts %h and %h", offset,
                       verdict_p, verdict_a));
      table_ways[slice][set][0] = verdict_a == admit_a ? entry_a : entry_p;
      command_pending = 1'b0;
    end
    note($sformatf("register reset swept over %0d cycles of an entry write", duration + 1));

    // register reset in each cycle of a crossing read, then other reads
    for (int offset = 0; offset <= 8; offset++) begin
      fork
        reg_access(1'b0, TB_REG_UNCORRECTABLE, '0, value, ok);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge reg_clk);
          reg_reset_request = REG_RESET_MIN;
        end
      join
      @(posedge reg_rst_n);
      read_status(status);
      reg_read_word(TB_REG_ID, value);
      if (value != TB_ID_VALUE)
        fail($sformatf("ID %h after a register reset during a read", value));
    end

    // register reset during a teardown's walk, then another teardown
    note("register reset during a teardown, then a second teardown");
    job_k = 24'h00A0B0;
    job_l = 24'h00C0D0;
    for (int vnet = 0; vnet < 8; vnet++) begin
      write_entry(tb_slice_of(job_k, 4'(vnet)), tb_set_of(job_k, 4'(vnet)), 3,
                  tb_entry(job_k, 4'(vnet), 7'(vnet), 6'd5), 1'b0);
      write_entry(tb_slice_of(job_l, 4'(vnet)), tb_set_of(job_l, 4'(vnet)), 2,
                  tb_entry(job_l, 4'(vnet), 7'(vnet), 6'd6), 1'b0);
      write_row(vnet, 0, '1);
    end
    start = cycle;
    fork
      teardown(job_k, ok);
      begin
        @(posedge reg_req);
        repeat (40) @(posedge reg_clk);
        reg_reset_request = REG_RESET_MIN;
      end
    join
    if (ok)
      fail("teardown acknowledged across a register reset");
    @(posedge reg_rst_n);
    read_status(status);
    if (status[2:1] != 2'd1)
      fail($sformatf("STATUS %h during the abandoned teardown's walk", status));
    teardown(job_l, ok);
    if (!ok)
      fail("second teardown not acknowledged");
    if (ack_rise_cycle - start < 2 * 256 * 4)
      fail($sformatf("second teardown acknowledged %0d cycles after the first began, before two walks",
                     ack_rise_cycle - start));
    torn_down[job_k] = cycle;
    for (int vnet = 0; vnet < 8; vnet++) begin
      expect_lookup(vnet % 2, job_k, 4'(vnet), 8'd0, TB_VERDICT_NO_ENTRY, "job of the abandoned teardown");
      expect_lookup(vnet % 2, job_l, 4'(vnet), 8'd0, TB_VERDICT_NO_ENTRY, "job of the second teardown");
    end

    // core reset in each cycle of a row write
    row = {random64(), random64()};
    row[7'd21] = 1'b1;
    row[7'd22] = 1'b0;
    stage_row(row);
    start = cycle;
    write_row(slice, 0, row);
    duration = int'(ack_rise_cycle - request_rise_cycle) + 1;
    note($sformatf("a row write takes %0d core cycles to its acknowledge", duration - 1));
    present = 0;
    absent = 0;
    either = 0;
    for (int offset = 0; offset <= duration; offset++) begin
      fork
        begin
          command_t command;
          command.op = TB_CMD_ROW;
          command.slice = slice;
          command.set = 0;
          command.way = 0;
          command.word = '0;
          command.row = row;
          command.job = '0;
          run_command(command, ok);
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge core_clk);
          reset_cycle = cycle;
          core_reset_request = CORE_RESET_MIN;
        end
      join
      if (!ok)
        fail("row write lost its acknowledge across a core reset");
      row_ack_cycle = ack_rise_cycle;
      wait_clear_done();
      write_entry(slice, set, 0, entry_p, 1'b0);
      lookup(offset % 2, key_p[27:4], key_p[3:0], 8'd0, 1'b0, verdict_p);
      if (verdict_p == admit_p) begin
        present++;
        if (row_ack_cycle < reset_cycle)
          fail($sformatf("row present after a reset that followed its acknowledge (offset %0d)", offset));
      end else if (verdict_p == {1'b0, TB_NOT_PERMITTED, 7'd21, 6'd1}) begin
        absent++;
        if (clear_done_cycle > reset_cycle && row_ack_cycle > clear_done_cycle)
          fail($sformatf("row acknowledged after the clear but lost (core reset %0d cycles in)", offset));
      end else begin
        fail($sformatf("row write, core reset %0d cycles in: verdict %h", offset, verdict_p));
      end
      if (row_ack_cycle >= reset_cycle && row_ack_cycle <= clear_done_cycle)
        either++;
      if (row_ack_cycle < reset_cycle && offset < duration - 1)
        fail($sformatf("row write acknowledged before a core reset only %0d cycles into it", offset));
      table_rows[slice][0] = verdict_p == admit_p ? row : '0;
      command_pending = 1'b0;
    end
    note($sformatf("core reset swept over %0d cycles of a row write: row kept %0d, cleared %0d, %0d acknowledged in the reset",
                   duration + 1, present, absent, either));

    // core reset in each cycle of a status read
    for (int offset = 0; offset <= 30; offset++) begin
      fork
        reg_access(1'b0, TB_REG_STATUS, '0, value, ok);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge core_clk);
          core_reset_request = CORE_RESET_MIN;
        end
      join
      if (!ok || value[20:16] != 5'(window_depth) || value[15:1] != 0)
        fail($sformatf("STATUS read %h with a core reset %0d cycles in", value, offset));
    end
    wait_clear_done();
    finish_run();
  endtask

  // R3 order: H1 of job waits behind a busy slice, H2 of job admitted into the ROB behind it
  task automatic teardown_order(int port, logic back_pressure, logic [23:0] job, int busy_slice);
    int free_slice;
    int first_id;
    int second_id;
    logic [3:0] first_vnet;
    logic [3:0] second_vnet;
    logic [27:0] key;
    logic ok;
    longint start;
    free_slice = (busy_slice + 3) % 8;
    for (int vnet = 0; vnet < 8; vnet++) begin
      if (tb_slice_of(job, 4'(vnet)) == busy_slice)
        first_vnet = 4'(vnet);
      if (tb_slice_of(job, 4'(vnet)) == free_slice)
        second_vnet = 4'(vnet);
    end
    if (back_pressure)
      note($sformatf("R3 order on port %0d with DMA back-pressure, job %h", port, job));
    else
      note($sformatf("R3 order on port %0d, job %h", port, job));
    exclude_job_enable = 1'b1;
    exclude_job = job;
    traffic_on(port == 0 ? 0 : 30, port == 0 ? 30 : 0);
    dma_ready_percent[port] = back_pressure ? 35 : 100;
    for (int index = 0; index < 20; index++) begin
      key = key_of_slice(busy_slice);
      void'(offer_header(port, {key, 8'(random64()), 28'(random64())}, 1'b1, 0));
    end
    first_id = offer_header(port, {job, first_vnet, 8'd0, 28'(random64())}, 1'b1, 0);
    second_id = offer_header(port, {job, second_vnet, 8'd0, 28'(random64())}, 1'b1, 0);
    start = cycle;
    while (!accept_cycle_of.exists(second_id) && cycle - start < 500)
      core_wait(1);
    teardown(job, ok);
    if (!ok)
      fail("teardown not acknowledged");
    drain(3000);
    if (!result_verdict.exists(first_id) || !result_verdict.exists(second_id)) begin
      fail("R3 headers lost");
    end else begin
      if (result_verdict[first_id] != TB_VERDICT_NO_ENTRY)
        fail($sformatf("R3: header held behind the busy slice gave %h, the walk did not reach it first",
                       result_verdict[first_id]));
      if (!result_verdict[second_id][15])
        fail($sformatf("R3: second header gave %h, not an admit waiting behind the first",
                       result_verdict[second_id]));
      if (result_cycle[second_id] > ack_rise_cycle)
        fail("R3: admit left after the acknowledge");
    end
    traffic_off();
    dma_ready_percent[port] = 100;
    exclude_job_enable = 1'b0;
  endtask

  // wait for a directed header's acceptance or verdict
  task automatic wait_accept(int id, string what);
    longint start;
    start = cycle;
    while (!accept_cycle_of.exists(id)) begin
      core_wait(1);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: header not accepted", what));
        return;
      end
    end
  endtask

  task automatic wait_verdict(int id, int limit, string what);
    longint start;
    start = cycle;
    while (!result_verdict.exists(id)) begin
      core_wait(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no verdict after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // new job whose sets lie late in the walk, with an entry on virtual network 7
  task automatic management_job(output logic [23:0] job);
    int slice;
    int set;
    int way;
    do
      job = 24'(random64());
    while (tb_set_of(job, 4'd0) < 200);
    slice = tb_slice_of(job, 4'd7);
    set = tb_set_of(job, 4'd7);
    way = 0;
    while (way_used[slice][set][way])
      way = (way + 1) % 4;
    write_entry(slice, set, way, tb_entry(job, 4'd7, 7'(random64()), 6'(random64())), 1'b0);
    way_used[slice][set][way] = 1'b1;
  endtask

  // case 3 at the decode cycle: the job's headers enter the window in every
  // cycle around the decode, and the one written in the decode cycle itself
  // must be held from its first cycle there
  // Port 0 keeps the even slices busy with lookups in every free cycle, so
  // their first walk steps wait until the slices are reserved, 18 cycles after
  // the decode, so the first lookup that a reservation delays was accepted 16
  // cycles after the decode. Port 1 sends the job's headers to the odd slices, which are
  // free in the cycle after each one's window write.
  task automatic teardown_decode_cycle();
    logic [23:0] job;
    int vnet_of_slice [8];
    int probe_ids [$];
    int job_ids [$];
    longint start;
    longint request_cycle;
    longint decode_cycle;
    longint accepted;
    int slice;
    int set;
    int way;
    int written_before;
    int written_in;
    logic [27:0] key;
    logic ok;

    // a job whose odd slices are reached by networks other than 7
    do
      job = 24'(random64());
    while (tb_set_of(job, 4'd0) < 200 || tb_slice_of(job, 4'd7) % 2 != 0);
    for (int vnet = 0; vnet < 8; vnet++) begin
      slice = tb_slice_of(job, 4'(vnet));
      vnet_of_slice[slice] = vnet;
      if (slice % 2 == 0)
        continue;
      set = tb_set_of(job, 4'(vnet));
      way = 0;
      while (way_used[slice][set][way])
        way = (way + 1) % 4;
      write_entry(slice, set, way, tb_entry(job, 4'(vnet), 7'(random64()), 6'(random64())), 1'b0);
      way_used[slice][set][way] = 1'b1;
    end
    note($sformatf("case 3: job %h written into the window in every cycle around the decode", job));
    exclude_job_enable = 1'b1;
    exclude_job = job;

    // schedule one header per port and cycle, each to a free slice
    start = cycle + 20;
    for (int index = 0; index < 160; index++) begin
      key = key_of_slice(2 * ((int'(start) + index) % 4));
      probe_ids.push_back(offer_header(0, {key, 8'd1, 28'(random64())}, 1'b1, start + longint'(index)));
      job_ids.push_back(offer_header(1, {job, 4'(vnet_of_slice[2 * ((int'(start) + index) % 4) + 1]), 8'd0,
                                         28'(random64())}, 1'b1, start + longint'(index)));
    end
    fork
      teardown(job, ok);
      begin
        @(posedge reg_req);
        request_cycle = cycle;
        core_wait(34);
        offers[1].delete();
      end
    join
    if (!ok)
      fail("case 3: teardown not acknowledged");
    drain(3000);

    // find the decode cycle from the first delayed lookup
    decode_cycle = -1;
    foreach (probe_ids[index]) begin
      if (!accept_cycle_of.exists(probe_ids[index]) || accept_cycle_of[probe_ids[index]] < request_cycle)
        continue;
      if (result_cycle[probe_ids[index]] - accept_cycle_of[probe_ids[index]] != CONFLICT_FREE_LATENCY) begin
        decode_cycle = accept_cycle_of[probe_ids[index]] - 16;
        break;
      end
    end
    if (decode_cycle < request_cycle || decode_cycle > request_cycle + 32) begin
      fail($sformatf("case 3: decode cycle %0d not found after the request in cycle %0d", decode_cycle, request_cycle));
    end else begin
      written_before = 0;
      written_in = 0;
      foreach (job_ids[index]) begin
        if (!accept_cycle_of.exists(job_ids[index]))
          continue;
        accepted = accept_cycle_of[job_ids[index]];
        if (accepted == decode_cycle - 2 || accepted == decode_cycle - 1) begin
          if (accepted == decode_cycle - 2)
            written_before++;
          else
            written_in++;
          note($sformatf("case 3: header accepted %0d cycles before the decode gave %h", decode_cycle - accepted,
                         result_verdict[job_ids[index]]));
        end
        if (accepted <= decode_cycle - 2 && !result_verdict[job_ids[index]][15])
          fail($sformatf("case 3: header written %0d cycles before the decode gave %h, not admitted",
                         decode_cycle - accepted - 1, result_verdict[job_ids[index]]));
        if (accepted >= decode_cycle - 1 && result_verdict[job_ids[index]] != TB_VERDICT_NO_ENTRY)
          fail($sformatf("case 3: header written %0d cycles after the decode gave %h, not held",
                         accepted + 1 - decode_cycle, result_verdict[job_ids[index]]));
      end
      note($sformatf("case 3: request in cycle %0d, decode in cycle %0d", request_cycle, decode_cycle));
      if (written_before != 1 || written_in != 1)
        fail("case 3: no header of the job written in the decode cycle and the one before");
    end
    exclude_job_enable = 1'b0;
  endtask

  // case 7: headers of the job on virtual network 7, one on each port early in
  // the walk and one on the given port in the drain
  // The other port's DMA stalls to keep the drain open. A held header of the
  // job on another network marks the drain: it is released in the first drain
  // cycle and its verdict leaves eight cycles after that.
  task automatic teardown_management(int port);
    logic [23:0] job;
    int other;
    int marker_id;
    int walk_ids [2];
    int drain_id;
    longint latency;
    logic [27:0] key;
    logic ok;

    other = 1 - port;
    management_job(job);
    note($sformatf("case 7: job %h on virtual network 7 in the walk, and in the drain on port %0d", job, port));
    exclude_job_enable = 1'b1;
    exclude_job = job;
    dma_ready_percent[other] = 0;
    for (int index = 0; index < 4; index++) begin
      key = key_of_slice(random_below(8));
      void'(offer_header(other, {key, 8'd1, 28'(random64())}, 1'b1, 0));
    end
    core_wait(30);
    fork
      teardown(job, ok);
      begin
        @(posedge reg_req);
        core_wait(60);
        for (int index = 0; index < 2; index++)
          walk_ids[index] = offer_header(index, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0);
        marker_id = offer_header(port, {job, 4'd0, 8'd0, 28'(random64())}, 1'b1, 0);
        wait_verdict(marker_id, 4000, "case 7: drain marker");
        drain_id = offer_header(port, {job, 4'd7, 8'd0, 28'(random64())}, 1'b1, 0);
        wait_accept(drain_id, "case 7");
        core_wait(100);
        dma_ready_percent[other] = 100;
      end
    join
    if (!ok)
      fail("case 7: teardown not acknowledged");
    drain(2000);

    note($sformatf("case 7: walk headers left %0d and %0d cycles after accept, drain header %0d cycles after accept and %0d before the acknowledge",
                   result_cycle[walk_ids[0]] - accept_cycle_of[walk_ids[0]],
                   result_cycle[walk_ids[1]] - accept_cycle_of[walk_ids[1]],
                   result_cycle[drain_id] - accept_cycle_of[drain_id], ack_rise_cycle - result_cycle[drain_id]));

    // check that both were held
    for (int index = 0; index < 2; index++) begin
      latency = result_cycle[walk_ids[index]] - accept_cycle_of[walk_ids[index]];
      if (result_verdict[walk_ids[index]] != TB_VERDICT_NO_ENTRY || (index == port && latency < 500))
        fail($sformatf("case 7: header on port %0d accepted in the walk gave %h after %0d cycles, not held", index,
                       result_verdict[walk_ids[index]], latency));
    end
    if (result_verdict[drain_id] != TB_VERDICT_NO_ENTRY || result_cycle[drain_id] + 30 < ack_rise_cycle)
      fail($sformatf("case 7: header accepted in the drain gave %h in cycle %0d, acknowledge in cycle %0d, not held",
                     result_verdict[drain_id], result_cycle[drain_id], ack_rise_cycle));
    exclude_job_enable = 1'b0;
  endtask

  task automatic test_teardown();
    logic [23:0] jobs [8];
    int busy_slices [8];
    int slice;
    int way;
    logic [23:0] job;
    logic ok;
    logic done;
    int ids [$];
    int held_ids [$];
    longint start;
    longint request_cycle;
    logic [27:0] key;
    int set;

    reset_both(16, 8);
    for (int index = 0; index < 8; index++) begin
      do
        job = 24'(random64());
      while (tb_set_of(job, 4'd0) < 200);
      jobs[index] = job;
      busy_slices[index] = random_below(8);

      // write only the entries that each case looks up
      for (int vnet = 0; vnet < 8; vnet++) begin
        slice = tb_slice_of(job, 4'(vnet));
        if (index < 4 ? slice != busy_slices[index] && slice != (busy_slices[index] + 3) % 8
                      : (index == 4 || index == 7) && vnet >= 2)
          continue;
        set = tb_set_of(job, 4'(vnet));
        way = vnet % 4;
        while (way_used[slice][set][way])
          way = (way + 1) % 4;
        write_entry(slice, set, way, tb_entry(job, 4'(vnet), 7'(random64()), 6'(random64())), 1'b0);
        way_used[slice][set][way] = 1'b1;
      end
    end
    load_pool(2);
    load_rows(2);
    for (int slice = 0; slice < 8; slice++)
      write_row(slice, 0, '1);

    teardown_order(0, 1'b0, jobs[0], busy_slices[0]);
    teardown_order(1, 1'b0, jobs[1], busy_slices[1]);
    teardown_order(0, 1'b1, jobs[2], busy_slices[2]);
    teardown_order(1, 1'b1, jobs[3], busy_slices[3]);

    // second-review case 1: admit of the job waits in the output register
    note("case 1: admit in the output register while DMA stalls");
    exclude_job_enable = 1'b1;
    exclude_job = jobs[4];
    dma_ready_percent[0] = 0;
    traffic_on(0, 40);
    ids.delete();
    ids.push_back(offer_header(0, {jobs[4], 4'd0, 8'd0, 28'(random64())}, 1'b1, 0));
    ids.push_back(offer_header(0, {jobs[4], 4'd1, 8'd0, 28'(random64())}, 1'b1, 0));
    core_wait(40);
    done = 1'b0;
    fork
      begin
        teardown(jobs[4], ok);
        done = 1'b1;
      end
      begin
        core_wait(2500);
        if (done)
          fail("case 1: teardown acknowledged while an admit of the job waited for DMA");
        dma_ready_percent[0] = 100;
      end
    join
    if (!ok)
      fail("case 1: teardown not acknowledged");
    drain(2000);
    if (result_verdict[ids[0]] != {1'b1, result_verdict[ids[0]][14:0]} || result_cycle[ids[0]] > ack_rise_cycle)
      fail($sformatf("case 1: first header gave %h in cycle %0d, acknowledge in cycle %0d", result_verdict[ids[0]],
                     result_cycle[ids[0]], ack_rise_cycle));
    traffic_off();

    // second-review case 2: window full of the job's headers, older headers in the landing queues
    note("case 2: drain with the window full of held headers");
    exclude_job = jobs[5];
    traffic_on(30, 30);
    done = 1'b0;
    held_ids.delete();
    fork
      begin
        teardown(jobs[5], ok);
        done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_cycle = cycle;
        core_wait(60);
        for (int index = 0; index < 40; index++) begin
          held_ids.push_back(offer_header(index % 2, {jobs[5], 4'(index % 8), 8'd0, 28'(random64())}, 1'b1, 0));
          if (index % 4 == 3) begin
            key = key_of_slice(random_below(8));
            void'(offer_header(index % 2, {key, 8'd1, 28'(random64())}, 1'b1, 0));
          end
        end
        while (!done) begin
          core_wait(20);
          if (offers[0].size() < 4 && !done)
            held_ids.push_back(offer_header(0, {jobs[5], 4'(random_below(8)), 8'd0, 28'(random64())}, 1'b1, 0));
          if (offers[1].size() < 4 && !done)
            held_ids.push_back(offer_header(1, {jobs[5], 4'(random_below(8)), 8'd0, 28'(random64())}, 1'b1, 0));
        end
      end
    join
    if (!ok)
      fail("case 2: teardown not acknowledged");
    traffic_off();
    drain(3000);
    foreach (held_ids[index])
      if (result_verdict[held_ids[index]] != TB_VERDICT_NO_ENTRY)
        fail($sformatf("case 2: header of the job accepted during the teardown gave %h",
                       result_verdict[held_ids[index]]));
    traffic_off();

    // second-review case 3: headers of the job into free slices around the decode
    note("case 3: headers of the job into free slices while the teardown starts");
    exclude_job = jobs[6];
    ids.delete();
    start = cycle + 40;
    for (int index = 0; index < 200; index++) begin
      for (int port = 0; port < 2; port++) begin
        for (int vnet = 0; vnet < 8; vnet++) begin
          if (tb_slice_of(jobs[6], 4'(vnet)) == 2 * (index % 4) + port) begin
            ids.push_back(offer_header(port, {jobs[6], 4'(vnet), 8'd0, 28'(random64())}, 1'b1,
                                       start + longint'(index)));
          end
        end
      end
    end
    core_wait(100);
    fork
      teardown(jobs[6], ok);
      begin
        @(posedge reg_req);
        request_cycle = cycle;
      end
    join
    if (!ok)
      fail("case 3: teardown not acknowledged");
    drain(3000);
    begin
      int admitted_before;
      int held_after;
      admitted_before = 0;
      held_after = 0;
      foreach (ids[index]) begin
        if (accept_cycle_of[ids[index]] < request_cycle && result_verdict[ids[index]][15])
          admitted_before++;
        if (accept_cycle_of[ids[index]] >= request_cycle + 40) begin
          held_after++;
          if (result_verdict[ids[index]] != TB_VERDICT_NO_ENTRY)
            fail($sformatf("case 3: header accepted %0d cycles after the command's request gave %h",
                           accept_cycle_of[ids[index]] - request_cycle, result_verdict[ids[index]]));
        end
      end
      if (admitted_before < 20 || held_after < 10)
        fail($sformatf("case 3: stimulus missed its window (%0d admitted before, %0d held after)", admitted_before,
                       held_after));
    end
    teardown_decode_cycle();

    // second-review case 6: port 1 stalled, port 0 drains and wraps its ROB
    note("case 6: port 0 drains and wraps while port 1 stalls");
    exclude_job = jobs[7];
    dma_ready_percent[1] = 0;
    for (int index = 0; index < 6; index++) begin
      key = key_of_slice(random_below(8));
      void'(offer_header(1, {key, 8'd1, 28'(random64())}, 1'b1, 0));
    end
    traffic_on(30, 0);
    core_wait(50);
    done = 1'b0;
    held_ids.delete();
    fork
      begin
        teardown(jobs[7], ok);
        done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_cycle = cycle;
        core_wait(1300);
        source_valid_percent[0] = 100;
        core_wait(600);
        for (int index = 0; index < 8; index++)
          held_ids.push_back(offer_header(0, {jobs[7], 4'(index), 8'd0, 28'(random64())}, 1'b1, 0));
        core_wait(400);
        if (done)
          fail("case 6: teardown acknowledged while port 1 still held verdicts before its point");
        foreach (held_ids[index])
          if (result_verdict.exists(held_ids[index]))
            fail("case 6: header of the job on the drained port left before completion");
        dma_ready_percent[1] = 100;
      end
    join
    if (!ok)
      fail("case 6: teardown not acknowledged");
    traffic_off();
    drain(3000);
    foreach (held_ids[index])
      if (result_verdict[held_ids[index]] != TB_VERDICT_NO_ENTRY || result_cycle[held_ids[index]] + 30 < ack_rise_cycle)
        fail($sformatf("case 6: held header gave %h in cycle %0d, acknowledge in cycle %0d",
                       result_verdict[held_ids[index]], result_cycle[held_ids[index]], ack_rise_cycle));
    exclude_job_enable = 1'b0;

    teardown_management(0);
    teardown_management(1);
    finish_run();
  endtask

  // register map, staging, unmapped addresses, status during a command
  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written [8];
    logic [7:0] staging [8];
    logic [15:0] verdict;
    logic [27:0] key;
    logic ok;
    longint start;
    logic [23:0] job;
    logic [7:0] first;
    logic [7:0] second;
    int set;

    // status during the clear after reset
    @(posedge core_clk);
    core_reset_request = 16;
    reg_reset_request = 8;
    while (!core_quiet)
      core_wait(1);
    @(posedge reg_rst_n);
    read_status(status);
    if (status[0] != 1'b1)
      fail($sformatf("STATUS %h during the clear, expected [0] = 1", status));
    start = cycle;
    while (status[0]) begin
      read_status(status);
      if (cycle - start > 3000) begin
        fail("STATUS [0] stays 1");
        break;
      end
    end
    core_wait(4);
    if (!clear_done_seen)
      fail("STATUS shows the clear done before the ports are ready");

    // identification and read-only registers
    reg_read_word(TB_REG_ID, value);
    if (value != TB_ID_VALUE)
      fail($sformatf("ID reads %h", value));
    reg_write_word(TB_REG_ID, 32'h0);
    reg_write_word(TB_REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(TB_REG_CORRECTED, 32'hFFFF_FFFF);
    reg_read_word(TB_REG_ID, value);
    if (value != TB_ID_VALUE)
      fail($sformatf("ID reads %h after a write", value));
    check_counters("counters after writes to them");

    // staging registers read back
    staging[0] = TB_REG_ENTRY_LO;
    staging[1] = TB_REG_ENTRY_HI;
    staging[2] = TB_REG_JOB;
    staging[3] = TB_REG_ROW0;
    staging[4] = TB_REG_ROW1;
    staging[5] = TB_REG_ROW2;
    staging[6] = TB_REG_ROW3;
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 7; index++) begin
        written[index] = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'h0 : 32'(random64()));
        reg_write_word(staging[index] | 8'(random_below(4)), written[index]);
      end
      for (int index = 0; index < 7; index++) begin
        reg_read_word(staging[index] | 8'(random_below(4)), value);
        if (index == 2 ? value != {8'd0, written[index][23:0]} : value != written[index])
          fail($sformatf("register %h reads %h after %h was written", staging[index], value, written[index]));
      end
    end

    // command codes without effect, and the command read-back
    for (int op = 0; op < 8; op++) begin
      if (op >= 1 && op <= 4)
        continue;
      value = {8'(random64()), 8'(random64()), 6'(random64()), 2'(random64()), 1'b0, 3'(random64()), 1'b0, 3'(op)};
      start = reg_cycle;
      reg_write_word(TB_REG_COMMAND, value);
      if (ack_rise_reg_cycle - request_rise_reg_cycle > 12)
        fail($sformatf("command op %0d without effect took %0d reg_clk cycles", op,
                       ack_rise_reg_cycle - request_rise_reg_cycle));
      staged_command = value;
      reg_read_word(TB_REG_COMMAND, status);
      if (status != value)
        fail($sformatf("COMMAND reads %h after %h was written", status, value));
    end
    read_status(status);
    if (status[12:0] != 0)
      fail($sformatf("STATUS %h after commands without effect", status));

    // unmapped addresses
    for (int address = 0; address < 256; address += 4) begin
      if (address <= 8'h18 || (address >= 8'h20 && address <= 8'h2C) || address == 8'h40)
        continue;
      reg_write_word(8'(address) | 8'(random_below(4)), 32'(random64()));
      reg_read_word(8'(address), value);
      if (value != 0)
        fail($sformatf("unmapped address %h reads %h", address, value));
    end
    for (int index = 0; index < 7; index++) begin
      reg_read_word(staging[index], value);
      if (value != staged_value(staging[index]))
        fail($sformatf("register %h reads %h after writes to unmapped addresses", staging[index], value));
    end
    reg_read_word(TB_REG_COMMAND, value);
    if (value != staged_command)
      fail($sformatf("COMMAND reads %h after writes to unmapped addresses", value));

    // occupancy with a hot slice
    load_pool(2);
    load_rows(2);
    source_hot_slice_enable = 1'b1;
    source_hot_slice = 4;
    traffic_on(100, 100);
    core_wait(300);
    read_status(status);
    note($sformatf("STATUS %h with a hot slice", status));
    if (status[12:8] < 5'd16)
      fail($sformatf("window occupancy %0d with a hot slice", status[12:8]));
    traffic_off();
    source_hot_slice_enable = 1'b0;
    drain(3000);
    core_wait(10);
    read_status(status);
    if (status[12:8] != 0)
      fail($sformatf("window occupancy %0d when idle", status[12:8]));

    // status reads while an abandoned teardown runs
    note("status reads during a teardown whose access a register reset abandoned");
    job = pool_job[0];
    fork
      teardown(job, ok);
      begin
        @(posedge reg_req);
        repeat (6) @(posedge reg_clk);
        reg_reset_request = REG_RESET_MIN;
      end
    join
    @(posedge reg_rst_n);
    start = cycle;
    read_status(status);
    if (status[2:1] != 2'd1)
      fail($sformatf("STATUS %h just after the teardown started", status));
    while (status[2:1] != 0) begin
      read_status(status);
      if (status[2:1] == 2'd2 && cycle - start < 900)
        fail($sformatf("drain phase %0d cycles after the walk began", cycle - start));
      if (cycle - start > 5000) begin
        fail("teardown never completes");
        break;
      end
    end
    command_pending = 1'b0;
    torn_down[job] = cycle;
    note($sformatf("abandoned teardown completed about %0d cycles after the reset", cycle - start));
    key = {pool_job[1], pool_vnet[1]};
    set = tb_set_of(key[27:4], key[3:0]);
    write_entry(tb_slice_of(key[27:4], key[3:0]), set, 3, tb_entry(key[27:4], key[3:0], 7'd0, 6'd0), 1'b0);
    write_row(tb_slice_of(key[27:4], key[3:0]), 0, 128'h1);
    expect_lookup(0, pool_job[0], pool_vnet[0], 8'd0, TB_VERDICT_NO_ENTRY, "job of the abandoned teardown");

    // core reset in every cycle of a status read, next read at once
    note("status reads cut by a core reset, each followed at once by another read");
    for (int order = 0; order < 2; order++) begin
      for (int offset = 0; offset < 32; offset++) begin
        first = order == 0 ? TB_REG_STATUS : TB_REG_CORRECTED;
        second = order == 0 ? TB_REG_CORRECTED : TB_REG_STATUS;
        @(negedge reg_clk);
        fork
          fast_read(first, value);
          begin
            core_wait(offset);
            core_reset_request = CORE_RESET_MIN;
          end
        join
        fast_read(second, status);
        check_read(first, value, $sformatf("read cut by a core reset %0d cycles in", offset));
        check_read(second, status, $sformatf("read right after one cut %0d cycles in", offset));
        while (!core_rst_n || core_reset_request != 0)
          core_wait(1);
      end
    end
    wait_clear_done();
    finish_run();
  endtask

  // read with the shortest turnaround of the handshake
  // Sampling at the falling edge, reg_req falls half a cycle after reg_ack is
  // seen and the next access may start half a cycle after reg_ack falls.
  task automatic fast_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'(random64());
    reg_req = 1'b1;
    request_rise_cycle = cycle;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    if (!reg_ack)
      fail($sformatf("no reg_ack for a read of %h", address));
    data = reg_rdata;
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    while (reg_ack && waited < 3) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail("reg_ack still high two cycles after reg_req fell");
  endtask

  // read data that can only belong to the register read
  function automatic void check_read(logic [7:0] address, logic [31:0] value, string what);
    if (address == TB_REG_STATUS) begin
      if (value[20:16] != 5'(window_depth) || value[31:21] != 0 || value[15:13] != 0 || value[7:3] != 0)
        fail($sformatf("%s: STATUS reads %h", what, value));
    end else if (value != 0) begin
      fail($sformatf("%s: register %h reads %h, expected 0 with no error seen", what, address, value));
    end
  endfunction

  // corrected count against the model
  task automatic check_corrected(string what);
    logic [31:0] corrected;
    reg_read_word(TB_REG_CORRECTED, corrected);
    if (corrected != 32'(expected_corrected))
      fail($sformatf("%s: %0d corrected, expected %0d", what, corrected, expected_corrected));
  endtask

  // look up one key per slice, all in one set, and wait for the verdicts
  // The key's vnet bits [2:0] pick the slice alone, so the eight keys share the set.
  task automatic lookup_every_slice(logic [27:0] key, int home);
    logic [27:0] slice_key;
    int id;
    for (int slice = 0; slice < 8; slice++) begin
      slice_key = key;
      slice_key[2:0] = key[2:0] ^ 3'(slice ^ home);
      id = offer_header(slice % 2, {slice_key, 8'd0, 28'(random64())}, 1'b1, 0);
    end
    drain(1000);
  endtask

  // one single error at a bit position in all 32 ways of one set
  // Each lookup decodes the four ways of its slice, so eight lookups reach every
  // decoder, and the second round finds any word that the scrub left wrong.
  task automatic single_error_sweep(int position);
    logic [27:0] key;
    logic [63:0] word;
    int home;
    int set;

    home = position % 8;
    key = key_of_slice(home);
    set = tb_set_of(key[27:4], key[3:0]);
    word = tb_entry(key[27:4], key[3:0], 7'(random64()), 6'(random64()));
    word[position] = ~word[position];
    if (position % 16 == 0)
      note($sformatf("single error sweep at bit %0d, set %0d", position, set));

    // write the word to every way
    for (int slice = 0; slice < 8; slice++)
      for (int way = 0; way < 4; way++)
        write_entry(slice, set, way, word, 1'b1);

    // correct, then check the scrub
    lookup_every_slice(key, home);
    check_corrected($sformatf("bit %0d, first lookups", position));
    lookup_every_slice(key, home);
    check_corrected($sformatf("bit %0d, lookups after the scrub", position));
  endtask

  // single and double errors, scrubbing, counters
  task automatic test_ecc();
    logic [27:0] keys [4];
    logic [27:0] other_keys [4];
    logic [27:0] set_keys [8][4];
    logic [63:0] set_good [8][4];
    int variant;
    int position;
    logic [6:0] domain;
    logic [5:0] generation;
    logic [63:0] word;
    logic [63:0] good;
    logic [15:0] verdict;
    int slice;
    int set;
    int bits [4];
    int first_bit;
    int second_bit;
    logic ok;
    logic [27:0] key;
    logic [23:0] walk_job;

    reset_both(16, 8);
    for (int index = 0; index < 8; index++)
      write_row(index, 0, '1);
    for (int way = 0; way < 4; way++)
      keys[way] = key_of_slice(way * 2 + 1);

    // distinct keys in the four ways of a set, one single error in each; the
    // four words share ENTRY_LO, so most writes need only ENTRY_HI and the command
    position = 15 + random_below(42);
    note($sformatf("single error at bit %0d in every way of every slice", position));
    for (int slice_index = 0; slice_index < 8; slice_index++) begin
      set_keys[slice_index][0] = key_of_slice(slice_index);
      for (int way = 1; way < 4; way++)
        set_keys[slice_index][way] = same_set_key(set_keys[slice_index][0], way);
      set = tb_set_of(set_keys[slice_index][0][27:4], set_keys[slice_index][0][3:0]);
      domain = 7'(random64());
      generation = 6'(random64());
      for (int way = 0; way < 4; way++) begin
        good = tb_entry(set_keys[slice_index][way][27:4], set_keys[slice_index][way][3:0], domain, generation);
        set_good[slice_index][way] = good;
        good[position] = ~good[position];
        write_entry(slice_index, set, way, good, 1'b1);
      end
    end
    for (int slice_index = 0; slice_index < 8; slice_index++)
      for (int way = 0; way < 4; way++)
        expect_lookup((slice_index + way) % 2, set_keys[slice_index][way][27:4], set_keys[slice_index][way][3:0],
                      8'd0, {1'b1, TB_ADMITTED, set_good[slice_index][way][27:21], set_good[slice_index][way][20:15]},
                      "lookup of a set with a single error in every way");
    check_counters("after one corrected lookup per set");

    // every bit position in every way of every slice
    reg_quick = 1'b1;
    for (position = 0; position < 64; position++)
      single_error_sweep(position);
    reg_quick = 1'b0;
    check_counters("after the single error sweep");

    // single errors in low data bits, check bits and the overall parity bit
    for (int way = 0; way < 4; way++) begin
      slice = way * 2 + 1;
      set = tb_set_of(keys[way][27:4], keys[way][3:0]);
      bits[0] = random_below(15);
      bits[1] = 57 + random_below(6);
      bits[2] = 63;
      variant = 0;
      for (int other = 0; other < 4; other++)
        if (other != way) begin
          variant++;
          other_keys[other] = same_set_key(keys[way], variant);
        end
      for (int other = 0; other < 4; other++)
        if (other != way)
          write_entry(slice, set, other, tb_entry(other_keys[other][27:4], other_keys[other][3:0], 7'(other), 6'd1),
                      1'b0);
      for (int trial = 0; trial < 3; trial++) begin
        good = tb_entry(keys[way][27:4], keys[way][3:0], 7'(random64()), 6'(random64()));
        word = good;
        word[bits[trial]] = ~word[bits[trial]];
        write_entry(slice, set, way, word, 1'b1);
        note($sformatf("single error at bit %0d of way %0d", bits[trial], way));
        expect_lookup(trial % 2, keys[way][27:4], keys[way][3:0], 8'd0, {1'b1, TB_ADMITTED, good[27:21], good[20:15]},
                      "lookup of a word with a single error");
        check_counters("after one corrected lookup");
        expect_lookup(1 - trial % 2, keys[way][27:4], keys[way][3:0], 8'd0,
                      {1'b1, TB_ADMITTED, good[27:21], good[20:15]}, "second lookup after the scrub");
        expect_lookup(0, other_keys[(way + 1) % 4][27:4], other_keys[(way + 1) % 4][3:0], 8'd0,
                      {1'b1, TB_ADMITTED, 7'((way + 1) % 4), 6'd1}, "lookup of another way after the scrub");
      end
      check_counters("after the scrubs");
    end

    // double errors are never scrubbed
    for (int way = 0; way < 4; way++) begin
      slice = way * 2 + 1;
      set = tb_set_of(keys[way][27:4], keys[way][3:0]);
      for (int trial = 0; trial < 3; trial++) begin
        good = tb_entry(keys[way][27:4], keys[way][3:0], 7'(random64()), 6'(random64()));
        first_bit = trial == 0 ? 63 : (trial == 1 ? 57 + random_below(6) : random_below(57));
        second_bit = random_below(64);
        if (second_bit == first_bit)
          second_bit = (first_bit + 5) % 64;
        word = good;
        word[first_bit] = ~word[first_bit];
        word[second_bit] = ~word[second_bit];
        write_entry(slice, set, way, word, 1'b1);
        note($sformatf("double error at bits %0d and %0d of way %0d", first_bit, second_bit, way));
        for (int index = 0; index < 3; index++)
          expect_lookup(index % 2, keys[way][27:4], keys[way][3:0], 8'd0, TB_VERDICT_UNCORRECTABLE,
                        "lookup of a word with a double error");
        key = same_set_key(keys[way], 2);
        expect_lookup(1, key[27:4], key[3:0], 8'd0, TB_VERDICT_UNCORRECTABLE,
                      "lookup of another key in a set with a double error");
        check_counters("after uncorrectable lookups");
      end
      write_entry(slice, set, way, tb_entry(keys[way][27:4], keys[way][3:0], 7'd9, 6'd9), 1'b0);
      expect_lookup(0, keys[way][27:4], keys[way][3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd9, 6'd9}, "rewritten entry");
    end

    // low data bits set in a good word are not an error
    word = tb_encode({1'b1, keys[1][27:4], keys[1][3:0], 7'd44, 6'd45, 15'h5A5A});
    write_entry(3, tb_set_of(keys[1][27:4], keys[1][3:0]), 1, word, 1'b1);
    expect_lookup(0, keys[1][27:4], keys[1][3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd44, 6'd45}, "low data bits set");
    check_counters("after a word with low data bits set");

    // the walk corrects, counts and invalidates
    note("teardown walk over single and double errors");
    walk_job = 24'h3C3C3C;
    for (int index = 0; index < 6; index++) begin
      key = key_of_slice(index);
      if (index < 3)
        key[27:4] = walk_job ^ 24'(index << 12);
      set = tb_set_of(key[27:4], key[3:0]);
      word = tb_entry(index == 0 ? walk_job : key[27:4], key[3:0], 7'd1, 6'd1);
      if (index % 2 == 0)
        word[random_below(64)] ^= 1'b1;
      else
        word = word ^ (64'd3 << random_below(63));
      write_entry(index, set, 2, word, 1'b1);
    end
    teardown(walk_job, ok);
    if (!ok)
      fail("teardown not acknowledged");
    check_counters("after the walk");
    for (int slice_index = 0; slice_index < 8; slice_index++)
      for (int set_index = 0; set_index < 256; set_index++)
        for (int way = 0; way < 4; way++)
          if (tb_decode(table_ways[slice_index][set_index][way]).single)
            fail("model: single error left after the walk");
    traffic_on(100, 100);
    pool_job.delete();
    pool_vnet.delete();
    core_wait(1000);
    traffic_off();
    drain(2000);
    check_counters("after traffic over the walked table");
    finish_run();
  endtask

  // table writes against lookups, command during the clear, R8
  task automatic test_maint();
    logic [27:0] key_a;
    logic [27:0] key_b;
    logic [63:0] old_a;
    logic [63:0] new_a;
    logic [63:0] word;
    logic [31:0] status;
    logic [15:0] verdict;
    int slice;
    int set;
    int ids [$];
    int ports [$];
    logic seen_new_a;
    logic seen_new_b;
    longint request_a;
    longint request_b;
    longint start;
    int duration;

    // command during the clear after reset
    @(posedge core_clk);
    core_reset_request = 16;
    reg_reset_request = 8;
    while (!core_quiet)
      core_wait(1);
    @(posedge core_rst_n);
    read_status(status);
    if (status[0] != 1'b1)
      fail($sformatf("STATUS %h during the clear", status));
    key_a = key_of_slice(6);
    key_b = same_set_key(key_a, 2);
    slice = 6;
    set = tb_set_of(key_a[27:4], key_a[3:0]);
    old_a = tb_entry(key_a[27:4], key_a[3:0], 7'd100, 6'd10);
    note("entry write during the clear after reset");
    write_entry(slice, set, 0, old_a, 1'b0);
    if (!clear_done_seen || ack_rise_cycle < clear_done_cycle)
      fail("entry write acknowledged before the clear finished");
    write_row(slice, 0, '1);
    expect_lookup(0, key_a[27:4], key_a[3:0], 8'd0, {1'b1, TB_ADMITTED, 7'd100, 6'd10},
                  "entry written during the clear");

    // table writes against a stream of lookups of the same set
    note("table writes against lookups of the same set");
    new_a = tb_entry(key_a[27:4], key_a[3:0], 7'd101, 6'd11);
    for (int index = 0; index < 300; index++) begin
      for (int port = 0; port < 2; port++) begin
        ids.push_back(offer_header(port, {(index + port) % 2 == 0 ? key_a : key_b, 8'd0, 28'(random64())}, 1'b1,
                                   0));
        ports.push_back(port);
      end
    end
    core_wait(200);
    request_a = cycle;
    write_entry(slice, set, 0, new_a, 1'b0);
    core_wait(100);
    request_b = cycle;
    write_entry(slice, set, 1, tb_entry(key_b[27:4], key_b[3:0], 7'd102, 6'd12), 1'b0);
    drain(4000);

    // once a lookup sees the new word, every later one does
    seen_new_a = 1'b0;
    seen_new_b = 1'b0;
    begin
      int order [$];
      longint keys_sorted [$];
      logic [63:0] header;
      foreach (ids[index])
        keys_sorted.push_back(accept_cycle_of[ids[index]] * 4 + ports[index] * 2);
      for (int pass = 0; pass < ids.size(); pass++) begin
        int best;
        best = -1;
        foreach (ids[index])
          if (keys_sorted[index] >= 0 && (best < 0 || keys_sorted[index] < keys_sorted[best]))
            best = index;
        order.push_back(best);
        keys_sorted[best] = -1;
      end
      foreach (order[position]) begin
        verdict = result_verdict[ids[order[position]]];
        if (verdict == {1'b1, TB_ADMITTED, 7'd101, 6'd11})
          seen_new_a = 1'b1;
        else if (verdict == {1'b1, TB_ADMITTED, 7'd100, 6'd10} && seen_new_a)
          fail("a lookup saw the old entry after an older lookup saw the new one");
        if (verdict == {1'b1, TB_ADMITTED, 7'd102, 6'd12})
          seen_new_b = 1'b1;
        else if (verdict == TB_VERDICT_NO_ENTRY && seen_new_b)
          fail("a lookup missed the new entry after an older lookup saw it");
        if (result_cycle[ids[order[position]]] < request_a && verdict == {1'b1, TB_ADMITTED, 7'd101, 6'd11})
          fail("a verdict before the command's request saw the new entry");
      end
      if (!seen_new_a || !seen_new_b)
        fail("the stream of lookups ended before the writes");
    end

    // a command against a hot slice: its slot must come within the reservation time
    note("row write while both ports load its slice");
    source_hot_slice_enable = 1'b1;
    source_hot_slice = slice;
    pool_percent = 0;
    traffic_on(100, 100);
    core_wait(200);
    write_row(slice, 1, {random64(), random64()});
    duration = int'(ack_rise_cycle - request_rise_cycle);
    note($sformatf("row write under a hot slice acknowledged after %0d core cycles", duration));
    if (duration > 120)
      fail($sformatf("row write waited %0d cycles under a hot slice", duration));
    traffic_off();
    source_hot_slice_enable = 1'b0;
    drain(3000);

    // R8: overwrite with a word that has fewer bits set
    note("R8: overwrite an entry and a row with fewer bits set");
    word = tb_encode({1'b1, 24'hFFFFFF, 4'hF, 7'h7F, 6'h3F, 15'h7FFF});
    key_a = {24'hFFFFFF, 4'hF};
    slice = tb_slice_of(24'hFFFFFF, 4'hF);
    set = tb_set_of(24'hFFFFFF, 4'hF);
    write_row(slice, 8'hFF, '1);
    write_entry(slice, set, 3, word, 1'b1);
    expect_lookup(0, 24'hFFFFFF, 4'hF, 8'hFF, {1'b1, TB_ADMITTED, 7'h7F, 6'h3F}, "entry with every bit set");
    key_b = key_of_slice(slice);
    write_entry(slice, set, 3, tb_entry(24'hFFFFFF, 4'hF, 7'd2, 6'd1), 1'b0);
    write_row(slice, 8'hFF, 128'h4);
    expect_lookup(1, 24'hFFFFFF, 4'hF, 8'hFF, {1'b1, TB_ADMITTED, 7'd2, 6'd1}, "entry rewritten with fewer bits");
    write_row(slice, 8'hFF, 128'h0);
    expect_lookup(0, 24'hFFFFFF, 4'hF, 8'hFF, {1'b0, TB_NOT_PERMITTED, 7'd2, 6'd1}, "row rewritten with no bits");
    write_entry(slice, set, 3, '0, 1'b1);
    expect_lookup(1, 24'hFFFFFF, 4'hF, 8'hFF, TB_VERDICT_NO_ENTRY, "entry rewritten as zero");
    check_counters("after the rewrites");
    finish_run();
  endtask

  // DMA back-pressure on one port while the other runs
  task automatic test_backpressure();
    longint start;
    longint moved;
    real rate;
    reset_both(16, 8);
    load_pool(2);
    load_rows(2);
    for (int port = 0; port < 2; port++) begin
      note($sformatf("port %0d DMA stalled, port %0d running", port, 1 - port));
      dma_ready_percent[port] = 0;
      dma_ready_percent[1 - port] = 100;
      traffic_on(100, 100);
      core_wait(300);
      start = cycle;
      moved = transferred_count[1 - port];
      core_wait(1000);
      rate = real'(transferred_count[1 - port] - moved) / real'(cycle - start);
      note($sformatf("port %0d: %0.3f verdicts per cycle while port %0d stalls", 1 - port, rate, port));
      if (rate < 0.9)
        fail($sformatf("port %0d slowed to %0.3f by back-pressure on port %0d", 1 - port, rate, port));
      if (scoreboard[port].size() > rob_depth)
        fail($sformatf("port %0d accepted %0d headers with no verdict taken", port, scoreboard[port].size()));
      dma_ready_percent[port] = 100;
      core_wait(200);
    end
    note("random back-pressure on both ports");
    dma_ready_percent[0] = 40;
    dma_ready_percent[1] = 70;
    core_wait(1000);
    dma_ready_percent[0] = 90;
    dma_ready_percent[1] = 15;
    core_wait(1000);
    finish_run();
  endtask

  // register reset alone as the core takes a command
  // The reset's first edge in adf_regport, at which xreq falls, is the third
  // reg_clk edge after reg_rst_n falls (two synchronizer flops). The core's
  // two-flop synchronizer still shows the request high at the first core_clk
  // edge after that, so a command taken there was sent as written, and its
  // entry must appear. A take further from the reset may or may not happen.
  int take_trials;
  int take_close;
  int take_written;
  realtime core_edge_time;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  function automatic logic [27:0] key_of_set(int slice, int set);
    logic [23:0] job;
    job = 24'h0ABC00;
    forever begin
      for (int vnet = 0; vnet < 16; vnet++)
        if (tb_slice_of(job, 4'(vnet)) == slice && tb_set_of(job, 4'(vnet)) == set)
          return {job, 4'(vnet)};
      job++;
    end
  endfunction

  task automatic reset_take_result(logic [27:0] key, logic [63:0] entry, logic ok, realtime take_time,
                                   realtime acting_time, string what);
    logic [15:0] verdict;
    logic [15:0] written_verdict;
    realtime distance;
    written_verdict = {1'b0, TB_NOT_PERMITTED, entry[27:21], entry[20:15]};
    distance = take_time - acting_time;
    @(posedge reg_rst_n);
    wait_clear_done();
    lookup(take_trials % 2, key[27:4], key[3:0], 8'd0, 1'b0, verdict);
    take_trials++;
    note($sformatf("%s: take edge %0.3f ns after the reset's first edge, %s", what, distance,
                   verdict == written_verdict ? "entry written" : "no entry"));
    if (verdict != written_verdict && verdict != TB_VERDICT_NO_ENTRY)
      fail($sformatf("%s: verdict %h (%s), neither the entry written nor none", what, verdict,
                     tb_reason_name(verdict)));
    if (distance > 0.0 && distance < core_period_ns)
      take_close++;
    if (distance < core_period_ns && verdict != written_verdict)
      fail($sformatf("%s: the core took the command at an edge %0.3f ns after xreq fell, but the entry is not written (%h)",
                     what, distance, verdict));
    if (ok && verdict != written_verdict)
      fail($sformatf("%s: command acknowledged, but the entry is not written", what));
    if (verdict == written_verdict)
      take_written++;
    table_ways[3][8'h55][2] = verdict == written_verdict ? entry : '0;
    command_pending = 1'b0;
  endtask

  task automatic test_reset_take();
    logic [27:0] key;
    logic [63:0] entry;
    command_t command;
    logic ok;
    int reset_length;
    realtime core_edge_ns;
    realtime take_time;
    realtime acting_time;

    // the register reset's minimum at this core_clk period
    reset_length = REG_RESET_MIN;
    while (real'(reset_length) * reg_period_ns < 2.0 * reg_period_ns + 4.0 * core_period_ns)
      reset_length++;
    note($sformatf("register reset of %0d reg_clk cycles", reset_length));
    key = key_of_set(3, 8'h55);
    entry = tb_entry(key[27:4], key[3:0], 7'd21, 6'd5);
    command.op = TB_CMD_ENTRY;
    command.slice = 3;
    command.set = 8'h55;
    command.way = 2;
    command.word = entry;
    command.row = '0;
    command.job = '0;
    take_trials = 0;
    take_close = 0;
    take_written = 0;

    // core_clk period as simulated, after rounding to the time precision
    @(posedge core_clk);
    take_time = $realtime;
    @(posedge core_clk);
    core_edge_ns = $realtime - take_time;

    // command waiting for the clear
    // The core takes it at the core_clk edge at which the ports become ready,
    // 1,032 edges after the edge before core_rst_n rises. Each trial releases the
    // core one core_clk cycle later against reg_clk, which moves that edge
    // against the reset's first edge by a ninth of a reg_clk cycle at 900 MHz.
    for (int trial = 0; trial < 9; trial++) begin
      @(posedge reg_clk);
      repeat (trial) @(posedge core_clk);
      core_reset_request = CORE_RESET_MIN;
      reg_reset_request = reset_length;
      @(posedge core_rst_n);
      take_time = core_edge_time + 1032.0 * core_edge_ns;
      wait (reg_rst_n === 1'b1);
      reg_write_word(TB_REG_ENTRY_LO, entry[31:0]);
      reg_write_word(TB_REG_ENTRY_HI, entry[63:32]);
      fork
        run_command(command, ok);
        begin
          do
            @(posedge reg_clk);
          while ($realtime + 4.0 * reg_period_ns < take_time);
          reg_reset_request = reset_length;
          @(negedge reg_rst_n);
          acting_time = $realtime - reg_period_ns / 4.0 + 3.0 * reg_period_ns;
        end
      join
      reset_take_result(key, entry, ok, take_time, acting_time, $sformatf("after the clear, trial %0d", trial));
    end

    // command with no clear in the way, reset 45 ns after its request
    // xreq rises at the second reg_clk edge after reg_req, and the core takes
    // the command at the third core_clk edge after that. Each trial starts the
    // request one reg_clk cycle later against core_clk.
    for (int trial = 0; trial < 4; trial++) begin
      write_entry(3, 8'h55, 2, '0, 1'b0);
      reg_write_word(TB_REG_ENTRY_LO, entry[31:0]);
      reg_write_word(TB_REG_ENTRY_HI, entry[63:32]);
      @(posedge core_clk);
      repeat (trial) @(posedge reg_clk);
      fork
        run_command(command, ok);
        begin
          @(posedge reg_req);
          repeat (2) @(posedge reg_clk);
          repeat (3) @(posedge core_clk);
          take_time = $realtime;
        end
        begin
          @(posedge reg_req);
          #45.0;
          reg_reset_request = reset_length;
          @(negedge reg_rst_n);
          acting_time = $realtime - reg_period_ns / 4.0 + 3.0 * reg_period_ns;
        end
      join
      reset_take_result(key, entry, ok, take_time, acting_time, $sformatf("45 ns after the request, trial %0d", trial));
    end

    // a new command after the last reset
    write_entry(3, 8'h55, 1, entry, 1'b0);
    expect_lookup(0, key[27:4], key[3:0], 8'd0, {1'b0, TB_NOT_PERMITTED, 7'd21, 6'd5},
                  "entry written after the register resets");
    note($sformatf("%0d trials, %0d with the take edge within one core_clk cycle after the reset's first edge, %0d written",
                   take_trials, take_close, take_written));
    if (take_close == 0)
      fail("no trial put the take edge within one core_clk cycle after the reset's first edge");
    finish_run();
  endtask
