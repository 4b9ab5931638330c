// Lookup slice

module adf_slice
  import adf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [7:0]  req_set,
  input  logic [1:0]  req_way,
  input  logic [6:0]  req_tag,
  input  logic [63:0] req_data,
  output logic        rsp_valid,
  output logic        rsp_maint,
  output logic [6:0]  rsp_tag,
  output logic [15:0] rsp_verdict,
  output logic        rsp_corrected,
  output logic        rsp_uncorrectable,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // Bit 56 (valid) sits at code position 63, so clearing it flips every check
  // bit and the overall parity as well. Invalidation inverts bits 63:56.
  localparam logic [63:0] INVALIDATE_MASK = 64'hFF00_0000_0000_0000;

  // Chains are stitched in the layout flow
  assign scan_out = 2'b00;

  // Request register

  // The request register holds its op for the whole four-cycle slot, so the
  // later stages and the SRAM addresses read it directly.
  logic        request_clk;
  logic        request_valid;
  logic [2:0]  request_op;
  logic [7:0]  request_set;
  logic [1:0]  request_way;
  logic [6:0]  request_tag;
  logic [63:0] request_data;

  adf_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op <= req_op;
    request_set <= req_set;
    request_way <= req_way;
    request_tag <= req_tag;
    request_data <= req_data;
  end

  // Stage valid bits
  logic access_valid;
  logic decode_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
      access_valid <= request_valid;
      decode_valid <= access_valid;
    end
  end

  // Op classes
  logic op_lookup;
  logic op_walk;
  logic op_reads;

  assign op_lookup = request_op == OP_LOOKUP;
  assign op_walk = request_op == OP_WALK;
  assign op_reads = op_lookup | op_walk;

  // SRAM access

  // The way SRAMs are addressed by the set. The bitmap is addressed by the
  // header's endpoint for a lookup and by req_set for every other op.
  logic [3:0]       way_write;
  logic [3:0][63:0] way_write_data;
  logic [3:0][63:0] way_read_data;
  logic             row_write;
  logic [127:0]     row_write_data;
  logic [127:0]     row_read_data;
  logic             read_access;
  logic [7:0]       row_address;

  assign read_access = request_valid & op_reads;
  assign row_address = op_lookup ? request_data[35:28] : request_set;

  adf_sram_256x64 u_way0 (
    .clk          (core_clk),
    .chip_enable  (read_access | way_write[0]),
    .write_enable (way_write[0]),
    .address      (request_set),
    .write_data   (way_write_data[0]),
    .read_data    (way_read_data[0])
  );

  adf_sram_256x64 u_way1 (
    .clk          (core_clk),
    .chip_enable  (read_access | way_write[1]),
    .write_enable (way_write[1]),
    .address      (request_set),
    .write_data   (way_write_data[1]),
    .read_data    (way_read_data[1])
  );

  adf_sram_256x64 u_way2 (
    .clk          (core_clk),
    .chip_enable  (read_access | way_write[2]),
    .write_enable (way_write[2]),
    .address      (request_set),
    .write_data   (way_write_data[2]),
    .read_data    (way_read_data[2])
  );

  adf_sram_256x64 u_way3 (
    .clk          (core_clk),
    .chip_enable  (read_access | way_write[3]),
    .write_enable (way_write[3]),
    .address      (request_set),
    .write_data   (way_write_data[3]),
    .read_data    (way_read_data[3])
  );

  adf_sram_256x128 u_bitmap (
    .clk          (core_clk),
    .chip_enable  (read_access | row_write),
    .write_enable (row_write),
    .address      (row_address),
    .write_data   (row_write_data),
    .read_data    (row_read_data)
  );

  // Decode
  logic [3:0][63:0] corrected_word;
  logic [3:0]       single_error;
  logic [3:0]       double_error;

  adf_secded_dec u_decode0 (
    .codeword     (way_read_data[0]),
    .corrected    (corrected_word[0]),
    .single_error (single_error[0]),
    .double_error (double_error[0])
  );

  adf_secded_dec u_decode1 (
    .codeword     (way_read_data[1]),
    .corrected    (corrected_word[1]),
    .single_error (single_error[1]),
    .double_error (double_error[1])
  );

  adf_secded_dec u_decode2 (
    .codeword     (way_read_data[2]),
    .corrected    (corrected_word[2]),
    .single_error (single_error[2]),
    .double_error (double_error[2])
  );

  adf_secded_dec u_decode3 (
    .codeword     (way_read_data[3]),
    .corrected    (corrected_word[3]),
    .single_error (single_error[3]),
    .double_error (double_error[3])
  );

  // Decode register
  logic             decode_clk;
  logic [3:0][63:0] decode_word;
  logic [3:0]       decode_single;
  logic [3:0]       decode_double;
  logic [127:0]     decode_row;

  adf_clock_gate u_decode_gate (
    .clk         (core_clk),
    .enable      (access_valid & op_reads),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_word <= corrected_word;
    decode_single <= single_error;
    decode_double <= double_error;
    decode_row <= row_read_data;
  end

  // Match each way
  logic [23:0] header_job;
  logic [3:0]  header_vnet;
  logic [3:0]  job_match;
  logic [3:0]  hit;
  logic [3:0]  permitted;

  assign header_job = request_data[63:40];
  assign header_vnet = request_data[39:36];

  for (genvar way = 0; way < 4; way++) begin : g_match
    assign job_match[way] = decode_word[way][56] & (decode_word[way][55:32] == header_job);
    assign hit[way] = job_match[way] & (decode_word[way][31:28] == header_vnet);
    assign permitted[way] = decode_row[decode_word[way][27:21]];
  end

  // Pick the lowest hit way
  logic [3:0][6:0] way_domain;
  logic [3:0][5:0] way_generation;
  logic [1:0]      hit_way;
  logic [6:0]      hit_domain;
  logic [5:0]      hit_generation;

  for (genvar way = 0; way < 4; way++) begin : g_fields
    assign way_domain[way] = decode_word[way][27:21];
    assign way_generation[way] = decode_word[way][20:15];
  end

  always_comb begin
    if (hit[0]) begin
      hit_way = 2'd0;
    end else if (hit[1]) begin
      hit_way = 2'd1;
    end else if (hit[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  assign hit_domain = way_domain[hit_way];
  assign hit_generation = way_generation[hit_way];

  // Form the verdict
  logic [15:0] lookup_verdict;

  always_comb begin
    if (|decode_double) begin
      lookup_verdict = {1'b0, REASON_UNCORRECTABLE, 13'd0};
    end else if (hit == 4'd0) begin
      lookup_verdict = {1'b0, REASON_NO_ENTRY, 13'd0};
    end else if (!permitted[hit_way]) begin
      lookup_verdict = {1'b0, REASON_NOT_PERMITTED, hit_domain, hit_generation};
    end else begin
      lookup_verdict = {1'b1, REASON_ADMITTED, hit_domain, hit_generation};
    end
  end

  // Response register

  // Only the valid bit is reset. The other fields follow it and are zero
  // between responses.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= decode_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_maint <= decode_valid & !op_lookup;
    rsp_tag <= decode_valid ? request_tag : 7'd0;
    rsp_verdict <= (decode_valid & op_lookup) ? lookup_verdict : 16'd0;
    rsp_corrected <= decode_valid & op_reads & (|decode_single);
    rsp_uncorrectable <= decode_valid & op_reads & (|decode_double);
  end

  // Select the write-back of each way
  logic [63:0]      encoded_entry;
  logic [3:0]       way_select;
  logic [3:0]       next_way_write;
  logic [3:0][63:0] next_way_data;
  logic             next_row_write;

  adf_secded_enc u_encode (
    .data     (request_data[56:0]),
    .codeword (encoded_entry)
  );

  always_comb begin
    way_select = 4'd0;
    next_way_data = decode_word;
    case (request_op)
      OP_LOOKUP: begin
        way_select = decode_single;
      end
      OP_WALK: begin
        way_select = (decode_single | job_match) & ~decode_double;
        for (int way = 0; way < 4; way++) begin
          if (job_match[way]) begin
            next_way_data[way] = decode_word[way] ^ INVALIDATE_MASK;
          end
        end
      end
      OP_WRITE_ENTRY: begin
        way_select = 4'd1 << request_way;
        next_way_data = {4{encoded_entry}};
      end
      OP_WRITE_RAW: begin
        way_select = 4'd1 << request_way;
        next_way_data = {4{request_data}};
      end
      OP_CLEAR: begin
        way_select = 4'b1111;
        next_way_data = '0;
      end
      default: begin
        way_select = 4'd0;
      end
    endcase
  end

  assign next_way_write = way_select & {4{decode_valid}};
  assign next_row_write = decode_valid & (request_op == OP_ROW_HIGH | request_op == OP_CLEAR);

  // Write-back register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      way_write <= 4'd0;
      row_write <= 1'b0;
    end else begin
      way_write <= next_way_write;
      row_write <= next_row_write;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_writeback
    logic way_clk;

    adf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (next_way_write[way]),
      .test_enable (scan_en),
      .gated_clk   (way_clk)
    );

    always_ff @(posedge way_clk) begin
      way_write_data[way] <= next_way_data[way];
    end
  end

  // Row staging and row write data
  logic             staging_clk;
  logic [63:0]      row_staging;
  logic             row_clk;
  logic             staging_load;

  assign staging_load = request_valid & request_op == OP_ROW_LOW;

  adf_clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    row_staging <= request_data;
  end

  adf_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (next_row_write),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (request_op == OP_CLEAR) begin
      row_write_data <= 128'd0;
    end else begin
      row_write_data <= {request_data, row_staging};
    end
  end

  // Check the op spacing that the issue logic guarantees. The checks start at
  // the first reset: before it, the issue logic and the reset synchronizer
  // that drive these inputs hold whatever state power-up left. This register
  // feeds only the assertions, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(req_valid & (request_valid | access_valid | decode_valid)));

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(read_access & ((|way_write) | row_write)));

endmodule
