// Issue window checks

module adf_issue_check
  import adf_pkg::*;
(
  input logic                     core_clk,
  input logic                     rst_n,
  input logic [WINDOW_DEPTH-1:0]  write_lowest,
  input logic [WINDOW_DEPTH-1:0]  write_highest,
  input lookup_t                  older,
  input lookup_t                  younger,
  input logic [7:0]               older_sequence,
  input logic [7:0]               younger_sequence,
  input logic [WINDOW_DEPTH-1:0]  hold,
  input logic [1:0]               td_phase_next,
  input logic [23:0]              td_job_next,
  input logic [1:0][7:0]          td_point_next,
  input logic [1:0]               td_drained_next,
  input logic [1:0]               phase,
  input logic [1:0][7:0]          point,
  input logic [WINDOW_DEPTH-1:0]  grant_a_entry,
  input logic [WINDOW_DEPTH-1:0]  grant_b_entry,
  input logic [23:0]              entry_job [WINDOW_DEPTH],
  input logic [WINDOW_DEPTH-1:0]  entry_port,
  input logic [7:0]               entry_sequence [WINDOW_DEPTH]
);

  localparam int W = WINDOW_DEPTH;

  // Hold rule of the specification, for a header in the next cycle
  function automatic logic rule_hold(lookup_t header, logic [7:0] sequence_number, logic [1:0][7:0] points,
                                     logic [1:0] drained_flags);
    logic after_point;
    after_point = 8'(sequence_number - points[header.port]) < 8'd128;
    return td_phase_next != PHASE_IDLE && header.job == td_job_next
           && (td_phase_next == PHASE_WALK || drained_flags[header.port] || after_point);
  endfunction

  // expected hold bit of every entry written in this cycle
  logic [W-1:0] written;
  logic [W-1:0] expected;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < W; i++) begin
      written[i] <= rst_n && (write_lowest[i] || write_highest[i]);
      expected[i] <= write_lowest[i] ? rule_hold(older, older_sequence, td_point_next, td_drained_next)
                                     : rule_hold(younger, younger_sequence, td_point_next, td_drained_next);
    end
  end

  // A header of the teardown job that is granted in the drain must lie before
  // its port's point, or completion would not wait for its verdict.
  logic [W-1:0] granted;

  assign granted = grant_a_entry | grant_b_entry;

  for (genvar i = 0; i < W; i++) begin : g_entry
    assert property (@(posedge core_clk) disable iff (!rst_n) written[i] |-> hold[i] == expected[i])
      else $error("entry %0d: hold bit %b after its write, the hold rule gives %b", i, hold[i], expected[i]);

    assert property (@(posedge core_clk) disable iff (!rst_n)
                     granted[i] && phase == PHASE_DRAIN && entry_job[i] == td_job_next
                     |-> 8'(entry_sequence[i] - point[entry_port[i]]) >= 8'd128)
      else $error("entry %0d: header of the teardown job with sequence %0d granted in the drain, point %0d", i,
                  entry_sequence[i], point[entry_port[i]]);
  end

endmodule

bind adf_issue adf_issue_check u_issue_check (.*);
