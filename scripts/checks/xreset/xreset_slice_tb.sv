// Four-state reset check of the slice
`timescale 1ps/1ps

module xreset_slice_tb;

  localparam int HALF_LOW = 556;
  localparam int HALF_HIGH = 555;
  localparam int DRIVE_DELAY = 250;
  localparam int SETTLE_CYCLES = 4;
  localparam int ERROR_PRINTS = 20;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_WALK = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_RAW = 3'd3;
  localparam logic [2:0] OP_ROW_LOW = 3'd4;
  localparam logic [2:0] OP_ROW_HIGH = 3'd5;
  localparam logic [2:0] OP_CLEAR = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  localparam logic [23:0] JOB_ADMIT = 24'h00A5A5;
  localparam logic [3:0] VNET_ADMIT = 4'd3;
  localparam logic [23:0] JOB_DENY = 24'h0B0B0B;
  localparam logic [3:0] VNET_DENY = 4'd1;
  localparam logic [23:0] JOB_FLIP = 24'h0C0C0C;
  localparam logic [7:0] SET = 8'd99;
  localparam logic [7:0] SET_FLIP = 8'd17;
  localparam logic [7:0] ENDPOINT = 8'h21;
  localparam logic [6:0] DOMAIN_ADMIT = 7'd5;
  localparam logic [6:0] DOMAIN_DENY = 7'd9;

  logic        core_clk;
  logic        core_rst_n;
  logic        req_valid;
  logic [2:0]  req_op;
  logic [7:0]  req_set;
  logic [1:0]  req_way;
  logic [6:0]  req_tag;
  logic [63:0] req_data;
  logic        rsp_valid;
  logic        rsp_maint;
  logic [6:0]  rsp_tag;
  logic [15:0] rsp_verdict;
  logic        rsp_corrected;
  logic        rsp_uncorrectable;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  adf_slice dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_set           (req_set),
    .req_way           (req_way),
    .req_tag           (req_tag),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_maint         (rsp_maint),
    .rsp_tag           (rsp_tag),
    .rsp_verdict       (rsp_verdict),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int reset_cycles;
  int lookups;
  int seed;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("lookups=%d", lookups))
      lookups = 200;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("xreset slice: reset %0d cycles, %0d random lookups, seed %0d", reset_cycles, lookups, seed);
  end

  initial begin
    core_clk = 1'b0;
    forever begin
      #HALF_LOW core_clk = 1'b1;
      #HALF_HIGH core_clk = 1'b0;
    end
  end

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("xreset slice: ERROR at %0t ps: %s", $time, text);
  endtask

  // reset from time zero
  int edges;

  always @(posedge core_clk)
    edges++;

  // check the outputs in the middle of every cycle
  int checks;
  int responses;

  always @(negedge core_clk) begin
    if (edges >= SETTLE_CYCLES) begin
      checks++;
      if ($isunknown(rsp_valid))
        fail($sformatf("cycle %0d: rsp_valid = %b", edges, rsp_valid));
      if (rsp_valid === 1'b1) begin
        responses++;
        if ($isunknown({rsp_maint, rsp_tag, rsp_verdict, rsp_corrected, rsp_uncorrectable}))
          fail($sformatf("cycle %0d: response fields %b %h %h %b %b while valid", edges,
                         rsp_maint, rsp_tag, rsp_verdict, rsp_corrected, rsp_uncorrectable));
      end
    end
  end

  // SEC-DED encoding of the 57 data bits
  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [5:0] check;
    int position;
    int index;
    check = 6'h0;
    index = 0;
    for (position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int k = 0; k < 6; k++)
          if (position[k])
            check[k] ^= data[index];
        index++;
      end
    end
    return {^{data, check}, check, data};
  endfunction

  function automatic logic [63:0] entry(input logic [23:0] job, input logic [3:0] vnet,
                                        input logic [6:0] domain, input logic [5:0] generation);
    return {7'h0, 1'b1, job, vnet, domain, generation, 15'h0};
  endfunction

  // one op in a four-cycle slot
  task automatic issue(input logic [2:0] op, input logic [7:0] set, input logic [1:0] way,
                       input logic [63:0] data);
    @(posedge core_clk);
    #DRIVE_DELAY;
    req_valid = 1'b1;
    req_op = op;
    req_set = set;
    req_way = way;
    req_tag = 7'($urandom);
    req_data = data;
    @(posedge core_clk);
    #DRIVE_DELAY;
    req_valid = 1'b0;
    req_op = 3'($urandom);
    req_data = {$urandom, $urandom};
    repeat (2)
      @(posedge core_clk);
  endtask

  // lookup whose verdict is printed four cycles later
  task automatic lookup(input logic [23:0] job, input logic [3:0] vnet, input logic [7:0] endpoint,
                        input logic [7:0] set, input string expected);
    int waited;
    issue(OP_LOOKUP, set, 2'd0, {job, vnet, endpoint, 28'h0});
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (rsp_valid !== 1'b1 && waited < 4);
    if (rsp_valid !== 1'b1)
      fail("no response to a lookup");
    $display("xreset slice: lookup of job %h in set %0d: verdict %h corrected %b uncorrectable %b (expected %s)",
             job, set, rsp_verdict, rsp_corrected, rsp_uncorrectable, expected);
  endtask

  // stimulus
  logic [127:0] row;
  logic [63:0] word;

  initial begin
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_op = 3'd0;
    req_set = 8'd0;
    req_way = 2'd0;
    req_tag = 7'd0;
    req_data = 64'd0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    void'($urandom(seed));

    wait (edges == reset_cycles);
    #DRIVE_DELAY;
    core_rst_n = 1'b1;
    $display("xreset slice: reset released after %0d edges", edges);

    // clear every set
    for (int set = 0; set < 256; set++)
      issue(OP_CLEAR, 8'(set), 2'd0, 64'h0);
    $display("xreset slice: 256 sets cleared at cycle %0d", edges);

    // entries and one bitmap row
    issue(OP_WRITE_ENTRY, SET, 2'd1, entry(JOB_ADMIT, VNET_ADMIT, DOMAIN_ADMIT, 6'd9));
    issue(OP_WRITE_ENTRY, SET, 2'd2, entry(JOB_DENY, VNET_DENY, DOMAIN_DENY, 6'd3));
    row = 128'(1) << DOMAIN_ADMIT;
    issue(OP_ROW_LOW, ENDPOINT, 2'd0, row[63:0]);
    issue(OP_ROW_HIGH, ENDPOINT, 2'd0, row[127:64]);
    lookup(JOB_ADMIT, VNET_ADMIT, ENDPOINT, SET, "8149 admitted");
    lookup(JOB_DENY, VNET_DENY, ENDPOINT, SET, "4243 not permitted");
    lookup(24'h123456, 4'd7, ENDPOINT, SET, "2000 no entry");

    // single and double errors written raw
    word = entry(JOB_FLIP, VNET_ADMIT, DOMAIN_ADMIT, 6'd1);
    word = encode(word[56:0]);
    issue(OP_WRITE_RAW, SET_FLIP, 2'd0, word ^ (64'h1 << 40));
    lookup(JOB_FLIP, VNET_ADMIT, ENDPOINT, SET_FLIP, "8141 admitted after correction, corrected 1");
    issue(OP_WRITE_RAW, SET_FLIP, 2'd3, word ^ (64'h3 << 20));
    lookup(JOB_FLIP, VNET_ADMIT, ENDPOINT, SET_FLIP, "6000 uncorrectable");

    // walk and reserved op
    issue(OP_WALK, SET, 2'd0, {JOB_ADMIT, 40'h0});
    lookup(JOB_ADMIT, VNET_ADMIT, ENDPOINT, SET, "2000 no entry after the walk");
    issue(OP_RESERVED, SET, 2'd0, 64'h0);

    // random lookups over the cleared sets
    for (int k = 0; k < lookups; k++) begin
      if (k % 4 == 0)
        issue(OP_WALK, 8'($urandom), 2'd0, {24'($urandom), 40'h0});
      else
        issue(OP_LOOKUP, 8'($urandom), 2'd0, {$urandom, $urandom} & 64'hFFFF_FFFF_F000_0000);
    end
    repeat (8)
      @(posedge core_clk);

    $display("xreset slice: %0d cycles checked, %0d responses, %0d errors", checks, responses, errors);
    if (responses < 256 + lookups)
      fail($sformatf("only %0d responses", responses));
    if (errors == 0)
      $display("XRESET PASS");
    else
      $display("XRESET FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("xreset slice: ERROR watchdog at %0t ps", $time);
    $display("XRESET FAIL");
    $finish;
  end

endmodule
