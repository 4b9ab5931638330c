// Four-state reset check of the top
`timescale 1ps/1ps

module xreset_top_tb;

  localparam int CORE_HALF_LOW = 556;
  localparam int CORE_HALF_HIGH = 555;
  localparam int REG_HALF = 2500;
  localparam int CORE_DRIVE_DELAY = 250;
  localparam int REG_DRIVE_DELAY = 1000;
  localparam int SETTLE_CYCLES = 4;
  localparam int CLEAR_TIMEOUT = 6000;
  localparam int REG_TIMEOUT = 3000;
  localparam int DRAIN_TIMEOUT = 6000;
  localparam int ERROR_PRINTS = 20;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CORRECTED = 8'h08;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h0C;
  localparam logic [7:0] REG_ENTRY_LO = 8'h10;
  localparam logic [7:0] REG_ENTRY_HI = 8'h14;
  localparam logic [7:0] REG_JOB = 8'h18;
  localparam logic [7:0] REG_ROW0 = 8'h20;
  localparam logic [7:0] REG_COMMAND = 8'h40;
  localparam logic [7:0] REG_UNMAPPED = 8'h7C;

  localparam logic [23:0] JOB_ADMIT = 24'h00A5A5;
  localparam logic [3:0] VNET_ADMIT = 4'd3;
  localparam logic [23:0] JOB_DENY = 24'h0B0B0B;
  localparam logic [3:0] VNET_DENY = 4'd1;
  localparam logic [7:0] ENDPOINT = 8'h21;
  localparam logic [6:0] DOMAIN_ADMIT = 7'd5;
  localparam logic [6:0] DOMAIN_DENY = 7'd9;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic [1:0]  ing_valid;
  logic [1:0]  ing_ready;
  logic [63:0] ing0_hdr;
  logic [63:0] ing1_hdr;
  logic [1:0]  vrd_valid;
  logic [1:0]  vrd_ready;
  logic [15:0] vrd0_data;
  logic [15:0] vrd1_data;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  baboon_adf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ing0_valid (ing_valid[0]),
    .ing1_valid (ing_valid[1]),
    .ing0_ready (ing_ready[0]),
    .ing1_ready (ing_ready[1]),
    .ing0_hdr   (ing0_hdr),
    .ing1_hdr   (ing1_hdr),
    .vrd0_valid (vrd_valid[0]),
    .vrd1_valid (vrd_valid[1]),
    .vrd0_ready (vrd_ready[0]),
    .vrd1_ready (vrd_ready[1]),
    .vrd0_data  (vrd0_data),
    .vrd1_data  (vrd1_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // settings
  int core_reset_cycles;
  int reg_reset_cycles;
  int header_count;
  int seed;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 8;
    if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles))
      reg_reset_cycles = 4;
    if (!$value$plusargs("headers=%d", header_count))
      header_count = 150;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("xreset top: core reset %0d cycles, register reset %0d cycles, %0d headers a port, seed %0d",
             core_reset_cycles, reg_reset_cycles, header_count, seed);
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_HALF_LOW core_clk = 1'b1;
      #CORE_HALF_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #REG_HALF reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
    end
  end

  // error log
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("xreset top: ERROR at %0t ps: %s", $time, text);
  endtask

  // resets from time zero, released a quarter period after the last edge
  int core_edges;
  int reg_edges;
  logic core_released;
  logic reg_released;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge reg_clk)
    reg_edges++;

  initial begin
    core_rst_n = 1'b0;
    core_released = 1'b0;
    wait (core_edges == core_reset_cycles);
    #CORE_DRIVE_DELAY;
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("xreset top: core reset released after %0d core_clk edges", core_edges);
  end

  initial begin
    reg_rst_n = 1'b0;
    reg_released = 1'b0;
    wait (reg_edges == reg_reset_cycles);
    #REG_DRIVE_DELAY;
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("xreset top: register reset released after %0d reg_clk edges", reg_edges);
  end

  // check the core outputs in the middle of every cycle
  int core_checks;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_CYCLES) begin
      core_checks++;
      if ($isunknown(ing_ready))
        fail($sformatf("core cycle %0d: ing_ready = %b", core_edges, ing_ready));
      if ($isunknown(vrd_valid))
        fail($sformatf("core cycle %0d: vrd_valid = %b", core_edges, vrd_valid));
      if (vrd_valid[0] === 1'b1 && $isunknown(vrd0_data))
        fail($sformatf("core cycle %0d: vrd0_data = %h while valid", core_edges, vrd0_data));
      if (vrd_valid[1] === 1'b1 && $isunknown(vrd1_data))
        fail($sformatf("core cycle %0d: vrd1_data = %h while valid", core_edges, vrd1_data));
    end
  end

  // check the register outputs in the middle of every cycle
  int reg_checks;

  always @(negedge reg_clk) begin
    if (reg_edges >= SETTLE_CYCLES) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg cycle %0d: reg_ack = %b", reg_edges, reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg cycle %0d: reg_rdata = %h while acknowledged", reg_edges, reg_rdata));
    end
  end

  // hash of job and vnet to slice and set
  function automatic logic [10:0] hash(input logic [23:0] job, input logic [3:0] vnet);
    logic [27:0] key;
    key = {job, vnet};
    return key[10:0] ^ key[21:11] ^ {5'b0, key[27:22]};
  endfunction

  // one four-phase register access
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #REG_DRIVE_DELAY;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h within %0d reg_clk cycles", address, REG_TIMEOUT));
    #REG_DRIVE_DELAY;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request for address %h fell", address));
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
    $display("xreset top: read %h = %h", address, data);
  endtask

  // write one table entry through the command register
  task automatic write_entry(input logic [23:0] job, input logic [3:0] vnet, input logic [6:0] domain,
                             input logic [5:0] generation, input logic [1:0] way);
    logic [63:0] word;
    logic [10:0] place;
    word = {7'h0, 1'b1, job, vnet, domain, generation, 15'h0};
    place = hash(job, vnet);
    reg_write_word(REG_ENTRY_LO, word[31:0]);
    reg_write_word(REG_ENTRY_HI, word[63:32]);
    reg_write_word(REG_COMMAND, {8'h0, place[10:3], 6'h0, way, 1'b0, place[2:0], 1'b0, 3'd1});
    $display("xreset top: entry of job %h vnet %0d written to slice %0d set %0d", job, vnet, place[2:0], place[10:3]);
  endtask

  // write one bitmap row through the command register
  task automatic write_row(input logic [2:0] slice, input logic [7:0] endpoint, input logic [127:0] row);
    for (int k = 0; k < 4; k++)
      reg_write_word(REG_ROW0 + 8'(4 * k), row[32 * k +: 32]);
    reg_write_word(REG_COMMAND, {8'h0, endpoint, 6'h0, 2'b0, 1'b0, slice, 1'b0, 3'd3});
    $display("xreset top: row of endpoint %h written to slice %0d", endpoint, slice);
  endtask

  // traffic and handshake counts
  logic traffic_on;
  logic backpressure;
  int accepted[2];
  int verdicts[2];
  int admitted;
  int sent[2];

  function automatic logic [63:0] random_header();
    logic [23:0] job;
    logic [3:0] vnet;
    logic [7:0] endpoint;
    int pick;
    pick = $urandom_range(0, 3);
    job = pick == 0 ? JOB_ADMIT : pick == 1 ? JOB_DENY : 24'($urandom);
    vnet = pick == 0 ? VNET_ADMIT : pick == 1 ? VNET_DENY : 4'($urandom);
    endpoint = $urandom_range(0, 1) == 0 ? ENDPOINT : 8'($urandom);
    return {job, vnet, endpoint, 28'($urandom)};
  endfunction

  always @(posedge core_clk) begin
    logic [1:0] taken;
    for (int port = 0; port < 2; port++) begin
      taken[port] = ing_valid[port] === 1'b1 && ing_ready[port] === 1'b1;
      if (taken[port])
        accepted[port]++;
      if (vrd_valid[port] === 1'b1 && vrd_ready[port] === 1'b1) begin
        verdicts[port]++;
        if ((port == 0 ? vrd0_data[15] : vrd1_data[15]) === 1'b1)
          admitted++;
      end
    end
    #CORE_DRIVE_DELAY;
    for (int port = 0; port < 2; port++) begin
      if (taken[port] || ing_valid[port] !== 1'b1) begin
        if (traffic_on && sent[port] < header_count && $urandom_range(0, 3) != 0) begin
          ing_valid[port] = 1'b1;
          sent[port]++;
          if (port == 0)
            ing0_hdr = random_header();
          else
            ing1_hdr = random_header();
        end else begin
          ing_valid[port] = 1'b0;
        end
      end
      vrd_ready[port] = backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // stimulus
  logic [31:0] value;
  logic [10:0] admit_place;
  int waited;

  initial begin
    ing_valid = 2'b00;
    ing0_hdr = 64'h0;
    ing1_hdr = 64'h0;
    vrd_ready = 2'b11;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    traffic_on = 1'b0;
    backpressure = 1'b0;
    void'($urandom(seed));

    wait (core_released && reg_released);

    // read status while the clear runs
    $display("xreset top: clear after reset");
    reg_read_word(REG_STATUS, value);
    reg_read_word(REG_ID, value);
    if (value !== 32'hADF0_0001)
      fail($sformatf("ID reads %h", value));
    waited = 0;
    while (ing_ready !== 2'b11 && waited < CLEAR_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (ing_ready !== 2'b11) begin
      fail($sformatf("ingress not ready %0d core cycles after the reset", CLEAR_TIMEOUT));
    end else begin
      $display("xreset top: both ports ready at core cycle %0d", core_edges);
    end
    reg_read_word(REG_STATUS, value);

    // load the table and read back
    $display("xreset top: register accesses");
    write_entry(JOB_ADMIT, VNET_ADMIT, DOMAIN_ADMIT, 6'd9, 2'd1);
    write_entry(JOB_DENY, VNET_DENY, DOMAIN_DENY, 6'd3, 2'd2);
    admit_place = hash(JOB_ADMIT, VNET_ADMIT);
    write_row(admit_place[2:0], ENDPOINT, 128'(1) << DOMAIN_ADMIT);
    reg_read_word(REG_ENTRY_LO, value);
    reg_read_word(REG_COMMAND, value);
    reg_read_word(REG_CORRECTED, value);
    reg_read_word(REG_UNCORRECTABLE, value);
    reg_read_word(REG_UNMAPPED, value);

    // headers with back-pressure, then a teardown under traffic
    $display("xreset top: headers");
    traffic_on = 1'b1;
    backpressure = 1'b1;
    repeat (200)
      @(posedge core_clk);
    reg_read_word(REG_STATUS, value);
    $display("xreset top: teardown of job %h", JOB_ADMIT);
    reg_write_word(REG_JOB, {8'h0, JOB_ADMIT});
    reg_write_word(REG_COMMAND, 32'd4);
    reg_read_word(REG_STATUS, value);
    reg_read_word(REG_CORRECTED, value);

    // drain every verdict
    wait (sent[0] >= header_count && sent[1] >= header_count);
    backpressure = 1'b0;
    waited = 0;
    while ((verdicts[0] != accepted[0] || verdicts[1] != accepted[1] || ing_valid !== 2'b00)
           && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20)
      @(posedge core_clk);
    $display("xreset top: accepted %0d + %0d, verdicts %0d + %0d, admitted %0d",
             accepted[0], accepted[1], verdicts[0], verdicts[1], admitted);
    if (verdicts[0] != accepted[0] || verdicts[1] != accepted[1])
      fail("not every accepted header got its verdict");
    if (verdicts[0] == 0 || verdicts[1] == 0)
      fail("a port returned no verdict");

    $display("xreset top: %0d core and %0d register cycles checked, %0d errors", core_checks, reg_checks, errors);
    if (errors == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #50_000_000;
    $display("xreset top: ERROR watchdog at %0t ps", $time);
    $display("XRESET FAIL");
    $finish;
  end

endmodule
