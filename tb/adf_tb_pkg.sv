// Testbench reference functions
package adf_tb_pkg;

  localparam int TB_WINDOW_DEPTH = 18;
  localparam int TB_ROB_DEPTH = 34;
  localparam int TB_SLICES = 8;

  // slice op codes
  localparam logic [2:0] TB_OP_LOOKUP = 3'd0;
  localparam logic [2:0] TB_OP_WALK = 3'd1;
  localparam logic [2:0] TB_OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] TB_OP_WRITE_RAW = 3'd3;
  localparam logic [2:0] TB_OP_ROW_LOW = 3'd4;
  localparam logic [2:0] TB_OP_ROW_HIGH = 3'd5;
  localparam logic [2:0] TB_OP_CLEAR = 3'd6;
  localparam logic [2:0] TB_OP_RESERVED = 3'd7;

  // verdict reasons
  localparam logic [1:0] TB_ADMITTED = 2'd0;
  localparam logic [1:0] TB_NO_ENTRY = 2'd1;
  localparam logic [1:0] TB_NOT_PERMITTED = 2'd2;
  localparam logic [1:0] TB_UNCORRECTABLE = 2'd3;

  localparam logic [15:0] TB_VERDICT_NO_ENTRY = 16'h2000;
  localparam logic [15:0] TB_VERDICT_UNCORRECTABLE = 16'h6000;

  // register offsets
  localparam logic [7:0] TB_REG_ID = 8'h00;
  localparam logic [7:0] TB_REG_STATUS = 8'h04;
  localparam logic [7:0] TB_REG_CORRECTED = 8'h08;
  localparam logic [7:0] TB_REG_UNCORRECTABLE = 8'h0C;
  localparam logic [7:0] TB_REG_ENTRY_LO = 8'h10;
  localparam logic [7:0] TB_REG_ENTRY_HI = 8'h14;
  localparam logic [7:0] TB_REG_JOB = 8'h18;
  localparam logic [7:0] TB_REG_ROW0 = 8'h20;
  localparam logic [7:0] TB_REG_ROW1 = 8'h24;
  localparam logic [7:0] TB_REG_ROW2 = 8'h28;
  localparam logic [7:0] TB_REG_ROW3 = 8'h2C;
  localparam logic [7:0] TB_REG_COMMAND = 8'h40;

  localparam logic [31:0] TB_ID_VALUE = 32'hADF0_0001;

  // command op field
  localparam logic [2:0] TB_CMD_ENTRY = 3'd1;
  localparam logic [2:0] TB_CMD_RAW = 3'd2;
  localparam logic [2:0] TB_CMD_ROW = 3'd3;
  localparam logic [2:0] TB_CMD_TEARDOWN = 3'd4;

  // word decode result
  typedef struct packed {
    logic single;
    logic double;
    logic [63:0] corrected;
  } tb_decode_t;

  // lookup result
  typedef struct packed {
    logic [15:0] verdict;
    logic corrected;
    logic uncorrectable;
  } tb_lookup_t;

  // data bits covered by each check bit
  function automatic logic [56:0] tb_check_mask(int check_index);
    logic [56:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[check_index];
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [56:0] TB_MASK0 = tb_check_mask(0);
  localparam logic [56:0] TB_MASK1 = tb_check_mask(1);
  localparam logic [56:0] TB_MASK2 = tb_check_mask(2);
  localparam logic [56:0] TB_MASK3 = tb_check_mask(3);
  localparam logic [56:0] TB_MASK4 = tb_check_mask(4);
  localparam logic [56:0] TB_MASK5 = tb_check_mask(5);

  function automatic logic [5:0] tb_check_bits(logic [56:0] data);
    return {^(data & TB_MASK5), ^(data & TB_MASK4), ^(data & TB_MASK3), ^(data & TB_MASK2), ^(data & TB_MASK1),
            ^(data & TB_MASK0)};
  endfunction

  // encode the data bits of an entry word
  function automatic logic [63:0] tb_encode(logic [56:0] data);
    logic [5:0] check;
    check = tb_check_bits(data);
    return {(^data) ^ (^check), check, data};
  endfunction

  // decode one stored word
  function automatic tb_decode_t tb_decode(logic [63:0] word);
    /* verilator no_inline_task */
    tb_decode_t result;
    logic [5:0] syndrome;
    logic parity;
    logic [56:0] data;
    int level;
    syndrome = word[62:57] ^ tb_check_bits(word[56:0]);
    parity = ^word;
    data = word[56:0];
    result.single = 1'b0;
    result.double = 1'b0;
    result.corrected = word;
    if (parity) begin
      result.single = 1'b1;
      if (syndrome != 0 && (syndrome & (syndrome - 6'd1)) != 0) begin
        level = syndrome >= 32 ? 5 : (syndrome >= 16 ? 4 : (syndrome >= 8 ? 3 : (syndrome >= 4 ? 2 : 1)));
        data[int'(syndrome) - level - 2] = ~data[int'(syndrome) - level - 2];
      end
      result.corrected = tb_encode(data);
    end else if (syndrome != 0) begin
      result.double = 1'b1;
    end
    return result;
  endfunction

  // entry word with check bits
  function automatic logic [63:0] tb_entry(logic [23:0] job, logic [3:0] vnet, logic [6:0] domain,
                                           logic [5:0] generation);
    return tb_encode({1'b1, job, vnet, domain, generation, 15'd0});
  endfunction

  // slice and set of a key
  function automatic logic [10:0] tb_hash(logic [23:0] job, logic [3:0] vnet);
    logic [27:0] key;
    key = {job, vnet};
    return key[10:0] ^ key[21:11] ^ {5'd0, key[27:22]};
  endfunction

  function automatic int tb_slice_of(logic [23:0] job, logic [3:0] vnet);
    logic [10:0] hash;
    hash = tb_hash(job, vnet);
    return int'(hash[2:0]);
  endfunction

  function automatic int tb_set_of(logic [23:0] job, logic [3:0] vnet);
    logic [10:0] hash;
    hash = tb_hash(job, vnet);
    return int'(hash[10:3]);
  endfunction

  // verdict of one lookup against four ways and a bitmap row
  function automatic tb_lookup_t tb_lookup(logic [3:0][63:0] ways, logic [127:0] row, logic [23:0] job,
                                           logic [3:0] vnet);
    /* verilator no_inline_task */
    tb_lookup_t result;
    tb_decode_t decoded;
    logic found;
    logic [63:0] hit;
    result.verdict = TB_VERDICT_NO_ENTRY;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    found = 1'b0;
    hit = '0;
    for (int way = 0; way < 4; way++) begin
      decoded = tb_decode(ways[way]);
      result.corrected = result.corrected | decoded.single;
      result.uncorrectable = result.uncorrectable | decoded.double;
      if (!found && !decoded.double && decoded.corrected[56] && decoded.corrected[55:32] == job
          && decoded.corrected[31:28] == vnet) begin
        found = 1'b1;
        hit = decoded.corrected;
      end
    end
    if (result.uncorrectable)
      result.verdict = TB_VERDICT_UNCORRECTABLE;
    else if (found && !row[hit[27:21]])
      result.verdict = {1'b0, TB_NOT_PERMITTED, hit[27:21], hit[20:15]};
    else if (found)
      result.verdict = {1'b1, TB_ADMITTED, hit[27:21], hit[20:15]};
    return result;
  endfunction

  // set after a walk step of one job
  function automatic logic [3:0][63:0] tb_walk(logic [3:0][63:0] ways, logic [23:0] job);
    /* verilator no_inline_task */
    logic [3:0][63:0] result;
    tb_decode_t decoded;
    for (int way = 0; way < 4; way++) begin
      decoded = tb_decode(ways[way]);
      result[way] = ways[way];
      if (!decoded.double) begin
        result[way] = decoded.corrected;
        if (decoded.corrected[56] && decoded.corrected[55:32] == job)
          result[way] = tb_encode({1'b0, decoded.corrected[55:0]});
      end
    end
    return result;
  endfunction

  // set after a lookup's scrub
  function automatic logic [3:0][63:0] tb_scrub(logic [3:0][63:0] ways);
    /* verilator no_inline_task */
    logic [3:0][63:0] result;
    tb_decode_t decoded;
    for (int way = 0; way < 4; way++) begin
      decoded = tb_decode(ways[way]);
      result[way] = decoded.double ? ways[way] : decoded.corrected;
    end
    return result;
  endfunction

  // reason name for messages
  function automatic string tb_reason_name(logic [15:0] verdict);
    case (verdict[14:13])
      TB_ADMITTED: return "admitted";
      TB_NO_ENTRY: return "no entry";
      TB_NOT_PERMITTED: return "not permitted";
      default: return "uncorrectable";
    endcase
  endfunction

endpackage
