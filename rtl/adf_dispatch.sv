// Slice requests and responses

module adf_dispatch
  import adf_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // grant register
  input  logic [SLICES-1:0]             grant_a_slice,
  input  lookup_t                       grant_a,
  input  logic [SLICES-1:0]             grant_b_slice,
  input  lookup_t                       grant_b,
  input  logic [SLICES-1:0]             maint_taken,

  // maintenance op fields, held through the cycle after the take
  input  logic [SLICES-1:0][2:0]        mnt_op,
  input  logic [SLICES-1:0][7:0]        mnt_set,
  input  logic [SLICES-1:0][1:0]        mnt_way,
  input  logic [SLICES-1:0][63:0]       mnt_data,

  // slice requests
  output logic [SLICES-1:0]             req_valid,
  output logic [SLICES-1:0][2:0]        req_op,
  output logic [SLICES-1:0][7:0]        req_set,
  output logic [SLICES-1:0][1:0]        req_way,
  output logic [SLICES-1:0][6:0]        req_tag,
  output logic [SLICES-1:0][63:0]       req_data,

  // slice responses
  input  logic [SLICES-1:0]             slice_rsp_valid,
  input  logic [SLICES-1:0]             slice_rsp_maint,
  input  logic [SLICES-1:0][6:0]        slice_rsp_tag,
  input  logic [SLICES-1:0][15:0]       slice_rsp_verdict,
  input  logic [SLICES-1:0]             slice_rsp_corrected,
  input  logic [SLICES-1:0]             slice_rsp_uncorrectable,

  // response registers
  output logic [SLICES-1:0]             rsp_valid,
  output logic [SLICES-1:0]             rsp_maint,
  output logic [SLICES-1:0]             rsp_corrected,
  output logic [SLICES-1:0]             rsp_uncorrectable,

  // lookup responses, two lanes
  output logic                          lookup_valid,
  output logic [1:0][6:0]               lookup_tag,
  output logic [1:0][15:0]              lookup_verdict
);

  logic [SLICES-1:0] returned;
  logic [6:0]        low_tag;
  logic [6:0]        high_tag;
  logic [15:0]       low_verdict;
  logic [15:0]       high_verdict;
  logic              lookup_clk;
  logic [7:0]        set_a;
  logic [7:0]        set_b;
  logic [63:0]       data_a;
  logic [63:0]       data_b;

  // hash the sets again
  assign set_a = 8'(adf_hash(grant_a.job, grant_a.vnet) >> 3);
  assign set_b = 8'(adf_hash(grant_b.job, grant_b.vnet) >> 3);
  assign data_a = {grant_a.job, grant_a.vnet, grant_a.endpoint, 28'd0};
  assign data_b = {grant_b.job, grant_b.vnet, grant_b.endpoint, 28'd0};

  // build each slice's request
  // A slice gets at most one of grant A, grant B and its maintenance op in a
  // cycle, so an AND-OR of the three selects the fields. An idle slice sees zeros.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      req_valid[s] = grant_a_slice[s] | grant_b_slice[s] | maint_taken[s];
      req_op[s] = maint_taken[s] ? mnt_op[s] : OP_LOOKUP;
      req_set[s] = ({8{grant_a_slice[s]}} & set_a) | ({8{grant_b_slice[s]}} & set_b) | ({8{maint_taken[s]}} & mnt_set[s]);
      req_way[s] = {2{maint_taken[s]}} & mnt_way[s];
      req_tag[s] = ({7{grant_a_slice[s]}} & {grant_a.port, grant_a.slot}) | ({7{grant_b_slice[s]}} & {grant_b.port, grant_b.slot});
      req_data[s] = ({64{grant_a_slice[s]}} & data_a) | ({64{grant_b_slice[s]}} & data_b) | ({64{maint_taken[s]}} & mnt_data[s]);
    end
  end

  // land the responses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      lookup_valid <= 1'b0;
    end else begin
      rsp_valid <= slice_rsp_valid;
      lookup_valid <= |returned;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_maint <= slice_rsp_maint;
    rsp_corrected <= slice_rsp_corrected;
    rsp_uncorrectable <= slice_rsp_uncorrectable;
  end

  // move lookup responses into two lanes
  // At most two lookups are granted in a cycle and every slot has the same
  // length, so at most two lookup responses return together. Lane 0 takes the
  // lowest responding slice and lane 1 the highest. With one response both lanes
  // carry it, and the reorder buffer writes the same slot twice.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      returned[s] = slice_rsp_valid[s] & !slice_rsp_maint[s];
    end
  end

  always_comb begin
    low_tag = '0;
    low_verdict = '0;
    high_tag = '0;
    high_verdict = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (returned[s]) begin
        low_tag = slice_rsp_tag[s];
        low_verdict = slice_rsp_verdict[s];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (returned[s]) begin
        high_tag = slice_rsp_tag[s];
        high_verdict = slice_rsp_verdict[s];
      end
    end
  end

  adf_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (|returned),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag[0] <= low_tag;
    lookup_tag[1] <= high_tag;
    lookup_verdict[0] <= low_verdict;
    lookup_verdict[1] <= high_verdict;
  end

endmodule
