// Lookup slice testbench
`timescale 1ns/1ps

module adf_slice_tb;
  import adf_tb_pkg::*;

  // clock
  real period_ns;
  logic core_clk;
  logic core_rst_n;

  initial begin
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("slice bench: core_clk period %0.3f ns", period_ns);
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // request and response
  logic req_valid;
  logic [2:0] req_op;
  logic [7:0] req_set;
  logic [1:0] req_way;
  logic [6:0] req_tag;
  logic [63:0] req_data;
  logic rsp_valid;
  logic rsp_maint;
  logic [6:0] rsp_tag;
  logic [15:0] rsp_verdict;
  logic rsp_corrected;
  logic rsp_uncorrectable;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  adf_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_set(req_set),
    .req_way(req_way),
    .req_tag(req_tag),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_maint(rsp_maint),
    .rsp_tag(rsp_tag),
    .rsp_verdict(rsp_verdict),
    .rsp_corrected(rsp_corrected),
    .rsp_uncorrectable(rsp_uncorrectable),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shadow of the tables
  logic [3:0][63:0] shadow_ways [256];
  logic [127:0] shadow_rows [256];
  logic [63:0] shadow_staging;

  // expected responses, oldest first
  typedef struct {
    longint due;
    logic [2:0] op;
    logic maint;
    logic [6:0] tag;
    logic [15:0] verdict;
    logic corrected;
    logic uncorrectable;
  } expect_t;

  expect_t expected [$];
  longint cycle;
  int errors;
  int responses;
  logic checking;
  int op_count [8];
  int reason_count [4];
  int corrected_seen;
  int uncorrectable_seen;
  logic [63:0] random_state;
  string test_name;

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

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("slice bench: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // count cycles and check responses
  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(negedge core_clk) begin
    if (checking) begin
      if (expected.size() != 0 && expected[0].due < cycle) begin
        fail($sformatf("no response for op %0d due in cycle %0d", expected[0].op, expected[0].due));
        void'(expected.pop_front());
      end
      if (rsp_valid) begin
        if (expected.size() == 0 || expected[0].due != cycle) begin
          fail("response without a request four cycles earlier");
        end else begin
          check_response(expected.pop_front());
        end
      end
    end
  end

  task automatic check_response(expect_t want);
    responses++;
    if (rsp_maint !== want.maint)
      fail($sformatf("op %0d: rsp_maint %0b, expected %0b", want.op, rsp_maint, want.maint));
    if (want.op == TB_OP_LOOKUP && rsp_tag !== want.tag)
      fail($sformatf("lookup: rsp_tag %h, expected %h", rsp_tag, want.tag));
    if (rsp_verdict !== want.verdict)
      fail($sformatf("op %0d: rsp_verdict %h, expected %h", want.op, rsp_verdict, want.verdict));
    if (rsp_corrected !== want.corrected)
      fail($sformatf("op %0d: rsp_corrected %0b, expected %0b", want.op, rsp_corrected, want.corrected));
    if (rsp_uncorrectable !== want.uncorrectable)
      fail($sformatf("op %0d: rsp_uncorrectable %0b, expected %0b", want.op, rsp_uncorrectable,
                     want.uncorrectable));
  endtask

  // issue one op and wait out its four-cycle slot
  task automatic slice_op(logic [2:0] op, logic [7:0] set, logic [1:0] way, logic [6:0] tag, logic [63:0] data);
    expect_t want;
    tb_lookup_t result;
    logic [63:0] header;
    want.due = cycle + 4;
    want.op = op;
    want.maint = (op != TB_OP_LOOKUP);
    want.tag = tag;
    want.verdict = '0;
    want.corrected = 1'b0;
    want.uncorrectable = 1'b0;
    header = data;
    case (op)
      TB_OP_LOOKUP: begin
        result = tb_lookup(shadow_ways[set], shadow_rows[header[35:28]], header[63:40], header[39:36]);
        want.verdict = result.verdict;
        want.corrected = result.corrected;
        want.uncorrectable = result.uncorrectable;
        shadow_ways[set] = tb_scrub(shadow_ways[set]);
        reason_count[result.verdict[14:13]]++;
      end
      TB_OP_WALK: begin
        result = tb_lookup(shadow_ways[set], '0, '0, '0);
        want.corrected = result.corrected;
        want.uncorrectable = result.uncorrectable;
        shadow_ways[set] = tb_walk(shadow_ways[set], data[63:40]);
      end
      TB_OP_WRITE_ENTRY:
        shadow_ways[set][way] = tb_encode(data[56:0]);
      TB_OP_WRITE_RAW:
        shadow_ways[set][way] = data;
      TB_OP_ROW_LOW:
        shadow_staging = data;
      TB_OP_ROW_HIGH:
        shadow_rows[set] = {data, shadow_staging};
      TB_OP_CLEAR: begin
        shadow_ways[set] = '0;
        shadow_rows[set] = '0;
      end
      default: ;
    endcase
    corrected_seen += int'(want.corrected);
    uncorrectable_seen += int'(want.uncorrectable);
    op_count[op]++;
    expected.push_back(want);
    req_valid = 1'b1;
    req_op = op;
    req_set = set;
    req_way = way;
    req_tag = tag;
    req_data = data;
    @(negedge core_clk);
    req_valid = 1'b0;
    req_op = 3'(random64());
    req_set = 8'(random64());
    req_way = 2'(random64());
    req_tag = 7'(random64());
    req_data = random64();
    repeat (3) @(negedge core_clk);
  endtask

  // common op forms
  task automatic lookup(logic [23:0] job, logic [3:0] vnet, logic [7:0] endpoint, logic [7:0] set);
    slice_op(TB_OP_LOOKUP, set, 2'(random64()), 7'(random64()), {job, vnet, endpoint, 28'd0});
  endtask

  task automatic write_entry(logic [7:0] set, logic [1:0] way, logic [63:0] word);
    slice_op(TB_OP_WRITE_ENTRY, set, way, 7'(random64()), word);
  endtask

  task automatic write_raw(logic [7:0] set, logic [1:0] way, logic [63:0] word);
    slice_op(TB_OP_WRITE_RAW, set, way, 7'(random64()), word);
  endtask

  task automatic write_row(logic [7:0] endpoint, logic [127:0] row);
    slice_op(TB_OP_ROW_LOW, 8'(random64()), 2'(random64()), 7'(random64()), row[63:0]);
    slice_op(TB_OP_ROW_HIGH, endpoint, 2'(random64()), 7'(random64()), row[127:64]);
  endtask

  task automatic walk(logic [7:0] set, logic [23:0] job);
    slice_op(TB_OP_WALK, set, 2'(random64()), 7'(random64()), {job, 40'd0});
  endtask

  task automatic clear_set(logic [7:0] set);
    slice_op(TB_OP_CLEAR, set, 2'(random64()), 7'(random64()), random64());
  endtask

  // drain the last responses
  task automatic settle();
    repeat (6) @(negedge core_clk);
    if (expected.size() != 0)
      fail($sformatf("%0d responses missing", expected.size()));
  endtask

  // random entry of a given key
  function automatic logic [63:0] random_entry(logic [23:0] job, logic [3:0] vnet);
    return tb_entry(job, vnet, 7'(random64()), 6'(random64()));
  endfunction

  // reset and clear every set
  task automatic reset_and_clear();
    checking = 1'b0;
    req_valid = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    expected.delete();
    checking = 1'b1;
    $display("slice bench: cycle %0d reset done, clearing 256 sets", cycle);
    for (int set = 0; set < 256; set++)
      clear_set(8'(set));
    settle();
  endtask

  // verdict of each reason, rows, several hits, tags
  task automatic test_ops();
    logic [23:0] job;
    logic [3:0] vnet;
    logic [63:0] word;
    logic [127:0] row;
    logic [7:0] set;
    logic [7:0] endpoint;

    $display("slice bench: cycle %0d lookups after the clear", cycle);
    for (int index = 0; index < 32; index++)
      lookup(24'(random64()), 4'(random64()), 8'(random64()), 8'(random64()));

    $display("slice bench: cycle %0d admitted, not permitted and no entry", cycle);
    for (int index = 0; index < 48; index++) begin
      set = 8'(random64());
      endpoint = 8'(random64());
      job = 24'(random64());
      vnet = 4'(random64());
      word = random_entry(job, vnet);
      write_entry(set, 2'(index), word);
      row = {random64(), random64()};
      row[word[27:21]] = index[0];
      write_row(endpoint, row);
      lookup(job, vnet, endpoint, set);
      lookup(job, vnet ^ 4'd1, endpoint, set);
      lookup(job ^ 24'h800000, vnet, endpoint, set);
      lookup(job, vnet, endpoint, set ^ 8'd1);
    end

    $display("slice bench: cycle %0d the lowest way of several hits wins", cycle);
    set = 8'd77;
    job = 24'h5A5A5A;
    vnet = 4'd9;
    write_row(8'd3, '1);
    for (int first = 0; first < 4; first++) begin
      for (int way = 0; way < 4; way++)
        write_entry(set, 2'(way), way >= first ? random_entry(job, vnet) : random_entry(job ^ 24'(way + 1), vnet));
      lookup(job, vnet, 8'd3, set);
    end

    $display("slice bench: cycle %0d invalid entries, low data bits and check bits from the encoder", cycle);
    write_entry(set, 2'd0, tb_encode({1'b0, job, vnet, 7'd5, 6'd6, 15'd0}));
    for (int way = 1; way < 4; way++)
      write_entry(set, 2'(way), '0);
    lookup(job, vnet, 8'd3, set);
    write_raw(set, 2'd2, tb_encode({1'b1, job, vnet, 7'd12, 6'd33, 15'h5A5A}));
    lookup(job, vnet, 8'd3, set);
    word = random_entry(job, vnet);
    write_entry(set, 2'd1, {~word[63:57], word[56:0]});
    lookup(job, vnet, 8'd3, set);

    $display("slice bench: cycle %0d bitmap rows, each half and each bit range", cycle);
    for (int domain = 0; domain < 128; domain += 9) begin
      write_entry(8'd200, 2'd3, tb_entry(24'h123456, 4'd2, 7'(domain), 6'(domain)));
      row = '0;
      row[domain] = 1'b1;
      write_row(8'(domain), row);
      lookup(24'h123456, 4'd2, 8'(domain), 8'd200);
      write_row(8'(domain), ~row);
      lookup(24'h123456, 4'd2, 8'(domain), 8'd200);
    end

    $display("slice bench: cycle %0d clear of one set and row", cycle);
    write_entry(8'd9, 2'd0, tb_entry(24'h0000AA, 4'd1, 7'd1, 6'd1));
    write_row(8'd9, '1);
    write_entry(8'd10, 2'd0, tb_entry(24'h0000AA, 4'd1, 7'd1, 6'd1));
    clear_set(8'd9);
    lookup(24'h0000AA, 4'd1, 8'd9, 8'd9);
    lookup(24'h0000AA, 4'd1, 8'd9, 8'd10);

    $display("slice bench: cycle %0d reserved op", cycle);
    for (int index = 0; index < 4; index++)
      slice_op(TB_OP_RESERVED, 8'(random64()), 2'(random64()), 7'(random64()), random64());
    lookup(24'h0000AA, 4'd1, 8'd9, 8'd10);

    $display("slice bench: cycle %0d R8: overwrite with fewer bits set", cycle);
    word = tb_encode({1'b1, 24'hFFFFFF, 4'hF, 7'h7F, 6'h3F, 15'h7FFF});
    write_raw(8'd40, 2'd1, word);
    write_row(8'd40, '1);
    lookup(24'hFFFFFF, 4'hF, 8'd40, 8'd40);
    write_entry(8'd40, 2'd1, tb_entry(24'h000001, 4'h0, 7'd2, 6'd1));
    write_row(8'd40, 128'h4);
    lookup(24'h000001, 4'h0, 8'd40, 8'd40);
    lookup(24'hFFFFFF, 4'hF, 8'd40, 8'd40);
    write_row(8'd40, 128'h0);
    lookup(24'h000001, 4'h0, 8'd40, 8'd40);
    settle();
  endtask

  // single and double errors on every way and bit
  task automatic test_ecc();
    logic [63:0] words [4];
    logic [63:0] word;
    logic [23:0] job;
    int first_bit;
    int second_bit;
    logic [7:0] set;

    set = 8'd123;
    job = 24'hC0FFEE;
    write_row(8'd17, '1);
    for (int way = 0; way < 4; way++) begin
      $display("slice bench: cycle %0d single errors in way %0d", cycle, way);
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        for (int other = 0; other < 4; other++) begin
          words[other] = tb_entry(job ^ 24'(other), 4'(bit_index), 7'(random64()), 6'(random64()));
          if (other != way)
            write_entry(set, 2'(other), words[other]);
        end
        word = words[way];
        word[bit_index] = ~word[bit_index];
        write_raw(set, 2'(way), word);
        lookup(job ^ 24'(random_below(4)), 4'(bit_index), 8'd17, set);
        lookup(job ^ 24'(way), 4'(bit_index), 8'd17, set);
      end
    end

    for (int way = 0; way < 4; way++) begin
      $display("slice bench: cycle %0d double errors in way %0d", cycle, way);
      for (int trial = 0; trial < 24; trial++) begin
        word = tb_entry(job, 4'(trial), 7'(random64()), 6'(random64()));
        first_bit = trial < 8 ? 63 : (trial < 16 ? 57 + random_below(6) : random_below(64));
        second_bit = random_below(64);
        if (second_bit == first_bit)
          second_bit = (first_bit + 1) % 64;
        word[first_bit] = ~word[first_bit];
        word[second_bit] = ~word[second_bit];
        write_raw(set, 2'(way), word);
        lookup(job, 4'(trial), 8'd17, set);
        lookup(job ^ 24'd1, 4'(trial), 8'd17, set);
      end
      write_entry(set, 2'(way), '0);
    end

    $display("slice bench: cycle %0d single and double errors in one set", cycle);
    for (int trial = 0; trial < 32; trial++) begin
      for (int way = 0; way < 4; way++) begin
        word = tb_entry(job ^ 24'(way), 4'(trial), 7'(random64()), 6'(random64()));
        case (random_below(3))
          0: ;
          1: word[random_below(64)] ^= 1'b1;
          default: word = word ^ (64'd3 << random_below(63));
        endcase
        write_raw(set, 2'(way), word);
      end
      lookup(job ^ 24'(random_below(4)), 4'(trial), 8'd17, set);
      if (trial % 2 == 1)
        walk(set, job ^ 24'(random_below(4)));
      lookup(job ^ 24'(random_below(4)), 4'(trial), 8'd17, set);
    end
    settle();
    if (corrected_seen < 256 || uncorrectable_seen < 192)
      fail($sformatf("too few error responses: %0d corrected, %0d uncorrectable", corrected_seen,
                     uncorrectable_seen));
  endtask

  // walk steps invalidate only the job's ways
  task automatic test_walk();
    logic [23:0] job;
    logic [23:0] jobs [4];
    logic [7:0] set;
    logic [63:0] word;

    write_row(8'd0, '1);
    for (int trial = 0; trial < 64; trial++) begin
      set = 8'(random64());
      job = 24'(random64());
      for (int way = 0; way < 4; way++) begin
        jobs[way] = random_below(2) == 0 ? job : 24'(random64());
        word = tb_entry(jobs[way], 4'(way), 7'(random64()), 6'(random64()));
        if (random_below(4) == 0)
          word[random_below(64)] ^= 1'b1;
        write_raw(set, 2'(way), word);
      end
      walk(set, job);
      for (int way = 0; way < 4; way++)
        lookup(jobs[way], 4'(way), 8'd0, set);
      walk(set, job);
    end
    settle();
  endtask

  // random ops on a few sets
  task automatic test_random(int count);
    logic [23:0] jobs [8];
    logic [63:0] word;
    logic [2:0] op;
    int choice;
    int key;

    for (int index = 0; index < 8; index++)
      jobs[index] = 24'(random64());
    for (int index = 0; index < count; index++) begin
      if (index % 500 == 0)
        $display("slice bench: cycle %0d random op %0d of %0d", cycle, index, count);
      key = random_below(8);
      choice = random_below(100);
      if (choice < 40) begin
        lookup(jobs[key], 4'(key), 8'(random_below(4)), 8'(random_below(4)));
      end else if (choice < 60) begin
        word = tb_entry(jobs[key], 4'(key), 7'(random64()), 6'(random64()));
        case (random_below(6))
          0: word[random_below(64)] ^= 1'b1;
          1: word = word ^ (64'd3 << random_below(63));
          2: word = random64();
          default: ;
        endcase
        slice_op(random_below(2) == 0 ? TB_OP_WRITE_ENTRY : TB_OP_WRITE_RAW, 8'(random_below(4)),
                 2'(random64()), 7'(random64()), word);
      end else if (choice < 72) begin
        slice_op(TB_OP_ROW_LOW, 8'(random64()), 2'(random64()), 7'(random64()), random64());
      end else if (choice < 84) begin
        slice_op(TB_OP_ROW_HIGH, 8'(random_below(4)), 2'(random64()), 7'(random64()), random64());
      end else if (choice < 92) begin
        walk(8'(random_below(4)), jobs[key]);
      end else if (choice < 96) begin
        clear_set(8'(random_below(4)));
      end else begin
        op = 3'(random64());
        slice_op(op, 8'(random_below(4)), 2'(random64()), 7'(random64()), random64());
      end
    end
    settle();
  endtask

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("slice bench: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // test sequence
  initial begin
    logic [63:0] seed;
    cycle = 0;
    errors = 0;
    responses = 0;
    checking = 1'b0;
    corrected_seen = 0;
    uncorrectable_seen = 0;
    for (int index = 0; index < 8; index++)
      op_count[index] = 0;
    for (int index = 0; index < 4; index++)
      reason_count[index] = 0;
    for (int set = 0; set < 256; set++) begin
      shadow_ways[set] = '0;
      shadow_rows[set] = '0;
    end
    shadow_staging = '0;
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'd1_000_003);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ops";
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_op = '0;
    req_set = '0;
    req_way = '0;
    req_tag = '0;
    req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("slice bench: test %s, seed %0d", test_name, seed);
    repeat (2) @(negedge core_clk);
    reset_and_clear();

    case (test_name)
      "ops": test_ops();
      "ecc": test_ecc();
      "walk": test_walk();
      "random": test_random(3000);
      "all": begin
        test_ops();
        test_walk();
        test_ecc();
        test_random(2000);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("slice bench: %0d responses checked, ops %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d", responses, op_count[0],
             op_count[1], op_count[2], op_count[3], op_count[4], op_count[5], op_count[6], op_count[7]);
    $display("slice bench: verdicts admitted %0d, no entry %0d, not permitted %0d, uncorrectable %0d",
             reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
    if (test_name == "ops" && (reason_count[0] == 0 || reason_count[1] == 0 || reason_count[2] == 0))
      fail("the ops test missed a verdict reason");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
