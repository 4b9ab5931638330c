// Issue window and grant loop

module adf_issue
  import adf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // waiting headers of both ports
  input  logic [1:0]            accept,
  output logic [2:0]            arrival,
  input  logic [1:0]            head_valid,
  input  candidate_t [1:0]      head,
  input  logic [1:0]            second_valid,
  input  candidate_t [1:0]      second,
  output logic [1:0]            take_head,
  output logic [1:0]            take_second,

  // teardown state of the next cycle
  input  logic [1:0]            td_phase_next,
  input  logic [23:0]           td_job_next,
  input  logic [1:0][7:0]       td_point_next,
  input  logic [1:0]            td_drained_next,

  // maintenance ops
  input  logic [SLICES-1:0]     mnt_valid,
  input  logic [SLICES-1:0]     mnt_reserved,
  output logic [SLICES-1:0]     mnt_take,

  // grant register
  output logic [SLICES-1:0]     grant_a_slice,
  output lookup_t               grant_a,
  output logic [SLICES-1:0]     grant_b_slice,
  output lookup_t               grant_b,
  output logic [SLICES-1:0]     maint_taken,

  output logic [4:0]            window_count
);

  localparam int W = WINDOW_DEPTH;
  localparam int PAIRS = W * (W - 1) / 2;

  // Age bit of the pair i < j, set while entry i is older
  function automatic int pair_index(int i, int j);
    return i * W - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Hold term of one header in the next cycle
  function automatic logic held(logic [23:0] entry_job,
                                logic entry_port,
                                logic [7:0] sequence_number,
                                logic [1:0] phase,
                                logic [23:0] job,
                                logic [7:0] point0,
                                logic [7:0] point1,
                                logic drained0,
                                logic drained1);
    logic [7:0] point;
    logic drained;
    logic after_point;
    point = entry_port ? point1 : point0;
    drained = entry_port ? drained1 : drained0;
    after_point = 8'(sequence_number - point) < 8'd128;
    return (phase != PHASE_IDLE)
         & (entry_job == job)
         & ((phase == PHASE_WALK) | drained | after_point);
  endfunction

  // window state
  logic [W-1:0]         valid;
  logic [W-1:0]         hold;
  logic [PAIRS-1:0]     age;
  lookup_t              entry_lookup [W];
  logic [SLICES-1:0]    entry_slice [W];
  logic [7:0]           entry_sequence [W];
  logic [23:0]          entry_job [W];
  logic [W-1:0]         entry_port;

  // slice state
  logic [SLICES-1:0]    busy;
  logic [1:0]           busy_count [SLICES];

  // refill
  logic [2:0]           arrival_count;
  logic                 head_order;
  logic                 second0_order;
  logic                 second1_order;
  logic                 older_from_port0;
  logic                 younger_is_second0;
  logic                 younger_is_head0;
  logic                 older_valid;
  logic                 younger_valid;
  logic                 room_one;
  logic                 room_two;
  logic                 write_older;
  logic                 write_younger;
  lookup_t              older;
  lookup_t              younger;
  logic [2:0]           older_code;
  logic [2:0]           younger_code;
  logic [7:0]           older_sequence;
  logic [7:0]           younger_sequence;
  logic [SLICES-1:0]    older_slice;
  logic [SLICES-1:0]    younger_slice;
  logic                 older_held;
  logic                 younger_held;
  logic                 all_below;
  logic                 all_above;
  logic [W-1:0]         lowest_free;
  logic [W-1:0]         highest_free;
  logic [W-1:0]         write_lowest;
  logic [W-1:0]         write_highest;
  logic [W-1:0]         write;

  // loop
  logic [SLICES-1:0]    blocked;
  logic [W-1:0]         eligible;
  logic [W-1:0]         older_than [W];
  logic [2:0]           entry_code [W];
  logic [W-1:0]         same_slice [W];
  logic [W-1:0]         has_older;
  logic [W-1:0]         mixed_older;
  logic [W-1:0]         blocked_b;
  logic [W-1:0]         grant_a_entry;
  logic [W-1:0]         grant_b_entry;
  logic [SLICES-1:0]    slice_a;
  logic [SLICES-1:0]    slice_b;
  logic [SLICES-1:0]    lookup_granted;
  logic [SLICES-1:0]    slice_start;
  lookup_t              payload_a;
  lookup_t              payload_b;
  logic [W-1:0]         hold_next;
  logic [1:0]           phase;
  logic [1:0][7:0]      point;
  logic [1:0]           drained;
  logic                 drain_starts;
  logic [1:0]           hold_phase;
  logic [4:0]           count_no_grant;
  logic [4:0]           count_one_grant;
  logic [4:0]           count_two_grants;
  logic [4:0]           count_next;

  // number the accept cycles
  // At most four headers wait outside the window, and the window takes them in
  // acceptance order, so their arrival numbers differ by three or less. A 3-bit
  // difference then orders any two of them, and port 0 wins a tie.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else begin
      arrival_count <= arrival_count + {2'b00, |accept};
    end
  end

  assign arrival = arrival_count;
  assign head_order = 3'(head[1].arrival - head[0].arrival) < 3'd4;
  assign second0_order = 3'(head[1].arrival - second[0].arrival) < 3'd4;
  assign second1_order = 3'(second[1].arrival - head[0].arrival) < 3'd4;

  // pick the two oldest waiting headers
  assign older_valid = |head_valid;
  assign older_from_port0 = head_valid[0] & (!head_valid[1] | head_order);
  assign younger_is_second0 = second_valid[0] & (!head_valid[1] | second0_order);
  assign younger_is_head0 = head_valid[0] & (!second_valid[1] | second1_order);
  assign younger_valid = older_from_port0 ? (second_valid[0] | head_valid[1]) : (head_valid[0] | second_valid[1]);

  assign older = older_from_port0 ? head[0].lookup : head[1].lookup;
  assign older_code = older_from_port0 ? head[0].slice : head[1].slice;
  assign older_sequence = older_from_port0 ? head[0].sequence_number : head[1].sequence_number;

  always_comb begin
    if (older_from_port0 & younger_is_second0) begin
      younger = second[0].lookup;
      younger_code = second[0].slice;
      younger_sequence = second[0].sequence_number;
    end else if (older_from_port0) begin
      younger = head[1].lookup;
      younger_code = head[1].slice;
      younger_sequence = head[1].sequence_number;
    end else if (younger_is_head0) begin
      younger = head[0].lookup;
      younger_code = head[0].slice;
      younger_sequence = head[0].sequence_number;
    end else begin
      younger = second[1].lookup;
      younger_code = second[1].slice;
      younger_sequence = second[1].sequence_number;
    end
  end

  // limit the writes to the free entries
  assign room_one = window_count <= 5'(W - 1);
  assign room_two = window_count <= 5'(W - 2);
  assign write_older = older_valid & room_one;
  assign write_younger = younger_valid & room_two & write_older;

  assign take_head[0] = (write_older & older_from_port0) | (write_younger & !older_from_port0 & younger_is_head0);
  assign take_second[0] = write_younger & older_from_port0 & younger_is_second0;
  assign take_head[1] = (write_older & !older_from_port0) | (write_younger & older_from_port0 & !younger_is_second0);
  assign take_second[1] = write_younger & !older_from_port0 & !younger_is_head0;

  // choose the entries
  // The older header goes to the lowest free entry and the younger one to the
  // highest, so of two entries written together the lower index is the older.
  always_comb begin
    all_below = 1'b1;
    all_above = 1'b1;
    for (int i = 0; i < W; i++) begin
      lowest_free[i] = !valid[i] & all_below;
      all_below = all_below & valid[i];
      highest_free[W - 1 - i] = !valid[W - 1 - i] & all_above;
      all_above = all_above & valid[W - 1 - i];
    end
  end

  assign write_lowest = {W{write_older}} & lowest_free;
  assign write_highest = {W{write_younger}} & highest_free;
  assign write = write_lowest | write_highest;

  // decode the slices of the incoming headers
  always_comb begin
    older_slice = '0;
    younger_slice = '0;
    older_slice[older_code] = 1'b1;
    younger_slice[younger_code] = 1'b1;
  end

  // store entry payloads
  // An entry is written from one header at a time, so an AND-OR selects it.
  for (genvar i = 0; i < W; i++) begin : g_entry
    logic              entry_clk;
    lookup_t           stored_lookup;
    logic [SLICES-1:0] stored_slice;
    logic [7:0]        stored_sequence;

    adf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_lookup <= ({LOOKUP_WIDTH{write_lowest[i]}} & older) | ({LOOKUP_WIDTH{write_highest[i]}} & younger);
      stored_slice <= ({SLICES{write_lowest[i]}} & older_slice) | ({SLICES{write_highest[i]}} & younger_slice);
      stored_sequence <= ({8{write_lowest[i]}} & older_sequence) | ({8{write_highest[i]}} & younger_sequence);
    end

    assign entry_lookup[i] = stored_lookup;
    assign entry_job[i] = stored_lookup.job;
    assign entry_port[i] = stored_lookup.port;
    assign entry_slice[i] = stored_slice;
    assign entry_sequence[i] = stored_sequence;
  end

  // update the age matrix
  // A written entry becomes younger than every other entry. Bits of free entries
  // go stale, which is harmless because the eligible mask removes them.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < W; i++) begin
      for (int j = 0; j < W; j++) begin
        if (j > i) begin
          age[pair_index(i, j)] <= write[j] | (!write[i] & age[pair_index(i, j)]);
        end
      end
    end
  end

  // encode the slices for the pair compare
  // A 3-bit compare per pair is about a third of the size of a one-hot compare.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      entry_code[i][0] = entry_slice[i][1] | entry_slice[i][3] | entry_slice[i][5] | entry_slice[i][7];
      entry_code[i][1] = entry_slice[i][2] | entry_slice[i][3] | entry_slice[i][6] | entry_slice[i][7];
      entry_code[i][2] = entry_slice[i][4] | entry_slice[i][5] | entry_slice[i][6] | entry_slice[i][7];
    end
  end

  // expand the pair relations
  always_comb begin
    for (int i = 0; i < W; i++) begin
      for (int j = 0; j < W; j++) begin
        if (j < i) begin
          older_than[i][j] = age[pair_index(j, i)];
        end else if (j > i) begin
          older_than[i][j] = !age[pair_index(i, j)];
        end else begin
          older_than[i][j] = 1'b0;
        end
        same_slice[i][j] = entry_code[i] == entry_code[j];
      end
    end
  end

  // find eligible entries
  assign blocked = busy | mnt_reserved;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      eligible[i] = valid[i] & !hold[i] & !(|(entry_slice[i] & blocked));
    end
  end

  // find grant A and grant B in parallel
  // mixed_older marks an entry that has an older eligible entry of another slice.
  // Grant B is the entry whose older eligible entries exist, are all unmarked and
  // all sit in another slice than its own. They then share grant A's slice.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      has_older[i] = |(eligible & older_than[i]);
      mixed_older[i] = |(eligible & older_than[i] & ~same_slice[i]);
    end
    for (int i = 0; i < W; i++) begin
      blocked_b[i] = |(eligible & older_than[i] & (mixed_older | same_slice[i]));
      grant_a_entry[i] = eligible[i] & !has_older[i];
      grant_b_entry[i] = eligible[i] & has_older[i] & !blocked_b[i];
    end
  end

  // collect the granted slices and payloads
  always_comb begin
    slice_a = '0;
    slice_b = '0;
    payload_a = '0;
    payload_b = '0;
    for (int i = 0; i < W; i++) begin
      slice_a |= {SLICES{grant_a_entry[i]}} & entry_slice[i];
      slice_b |= {SLICES{grant_b_entry[i]}} & entry_slice[i];
      payload_a |= {LOOKUP_WIDTH{grant_a_entry[i]}} & entry_lookup[i];
      payload_b |= {LOOKUP_WIDTH{grant_b_entry[i]}} & entry_lookup[i];
    end
  end

  // let idle slices take maintenance ops
  assign lookup_granted = slice_a | slice_b;
  assign mnt_take = mnt_valid & ~busy & ~lookup_granted;
  assign slice_start = lookup_granted | (mnt_valid & ~busy);

  // load the grant register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_a_slice <= '0;
      grant_b_slice <= '0;
      maint_taken <= '0;
    end else begin
      grant_a_slice <= slice_a;
      grant_b_slice <= slice_b;
      maint_taken <= mnt_take;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_a <= payload_a;
    grant_b <= payload_b;
  end

  // count down the slice slots
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        busy_count[s] <= '0;
        busy[s] <= 1'b0;
      end else begin
        busy[s] <= slice_start[s] | busy_count[s][1];
        if (slice_start[s]) begin
          busy_count[s] <= 2'd3;
        end else if (busy_count[s] != 2'd0) begin
          busy_count[s] <= busy_count[s] - 2'd1;
        end
      end
    end
  end

  // follow the teardown state
  // The hold bits use copies of the point and drained registers instead of their
  // next values, which depend on the ingress and verdict ports, and the result
  // is the same. When the drain starts, every header in the window was accepted
  // before the new point, and a port whose drained flag rises with it has no
  // header left, so the phase is taken as idle in that cycle. Later the point
  // stays put, and when a drained flag rises every header left on that port lies
  // within the reorder-buffer depth after the point, which the sequence compare
  // already holds.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      point <= '0;
      drained <= '0;
    end else begin
      phase <= td_phase_next;
      point <= td_point_next;
      drained <= td_drained_next;
    end
  end

  assign drain_starts = (td_phase_next == PHASE_DRAIN) & (phase != PHASE_DRAIN);
  assign hold_phase = drain_starts ? PHASE_IDLE : td_phase_next;

  // compute the hold bits of the next cycle
  // A header written now takes its hold bit from the incoming fields, so the bit
  // is right in the first cycle the entry can be granted.
  assign older_held = held(older.job, older.port, older_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
  assign younger_held = held(younger.job, younger.port, younger_sequence, hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);

  for (genvar i = 0; i < W; i++) begin : g_hold
    logic [23:0] stored_job;
    logic        stored_port;
    logic        stored_held;

    assign stored_job = entry_job[i];
    assign stored_port = entry_port[i];
    assign stored_held = held(stored_job, stored_port, entry_sequence[i], hold_phase, td_job_next, point[0], point[1], drained[0], drained[1]);
    assign hold_next[i] = write_lowest[i] ? older_held : (write_highest[i] ? younger_held : stored_held);
  end

  // count the occupancy
  // The counts for zero, one and two grants are formed ahead, because the
  // grants settle at the end of the loop.
  assign count_no_grant = window_count + 5'(write_older) + 5'(write_younger);
  assign count_one_grant = count_no_grant - 5'd1;
  assign count_two_grants = count_no_grant - 5'd2;

  always_comb begin
    if (|grant_b_entry) begin
      count_next = count_two_grants;
    end else if (|grant_a_entry) begin
      count_next = count_one_grant;
    end else begin
      count_next = count_no_grant;
    end
  end

  // update valid and hold bits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
      hold <= '0;
      window_count <= '0;
    end else begin
      valid <= write | (valid & ~grant_a_entry & ~grant_b_entry);
      hold <= hold_next;
      window_count <= count_next;
    end
  end

  // check the grants
  assert property (@(posedge core_clk) disable iff (!rst_n) (grant_a_entry & (grant_a_entry - 1'b1)) == '0);
  assert property (@(posedge core_clk) disable iff (!rst_n) (grant_b_entry & (grant_b_entry - 1'b1)) == '0);
  assert property (@(posedge core_clk) disable iff (!rst_n) (slice_a & slice_b) == '0);
  assert property (@(posedge core_clk) disable iff (!rst_n) (lookup_granted & blocked) == '0);

  for (genvar i = 0; i < W; i++) begin : g_order
    assert property (@(posedge core_clk) disable iff (!rst_n) !grant_b_entry[i] | (|(grant_a_entry & older_than[i])));
  end

endmodule
