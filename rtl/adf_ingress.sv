// Ingress port

module adf_ingress
  import adf_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ing_valid,
  output logic             ing_ready,
  input  logic [23:0]      ing_job,
  input  logic [3:0]       ing_vnet,
  input  logic [7:0]       ing_endpoint,
  input  logic             clear_done,
  input  logic [5:0]       rob_slot,
  input  logic             rob_room_next,
  output logic             accept,
  input  logic [2:0]       arrival,
  output logic [7:0]       sequence_next,
  output logic             head_valid,
  output candidate_t       head,
  output logic             second_valid,
  output candidate_t       second,
  input  logic             take_head,
  input  logic             take_second
);

  logic             port_valid;
  logic [23:0]      port_job;
  logic [3:0]       port_vnet;
  logic [7:0]       port_endpoint;
  logic [5:0]       port_slot;
  logic [7:0]       port_sequence;
  logic [2:0]       port_arrival;
  logic [7:0]       sequence_count;
  logic [2:0]       port_slice;
  candidate_t       port_candidate;
  candidate_t       landing_first;
  candidate_t       landing_second;
  logic [1:0]       landing_count;
  logic [1:0]       landing_count_next;
  logic [1:0]       waiting;
  logic [1:0]       taken;
  logic             landing_first_load;
  logic             landing_second_load;
  logic             port_clk;
  logic             landing_first_clk;
  logic             landing_second_clk;

  // number the accepted headers
  // The count and its successor are both flops, so the late accept strobe only
  // selects between two flops. An increment by the strobe would put ing_valid
  // into an adder's carry chain, which feeds the drain point.
  logic [7:0] sequence_following;

  assign accept = ing_valid & ing_ready;
  assign sequence_next = ({8{accept}} & sequence_following) | ({8{!accept}} & sequence_count);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sequence_count <= '0;
      sequence_following <= 8'd1;
      port_valid <= 1'b0;
    end else begin
      if (accept) begin
        sequence_count <= sequence_following;
        sequence_following <= sequence_following + 8'd1;
      end
      port_valid <= accept;
    end
  end

  // capture the port register
  // The payload loads whenever the parser drives valid, so the gate enable does
  // not wait for ready. Only port_valid tells whether the header was accepted.
  adf_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_job <= ing_job;
    port_vnet <= ing_vnet;
    port_endpoint <= ing_endpoint;
    port_slot <= rob_slot;
    port_sequence <= sequence_count;
    port_arrival <= arrival;
  end

  // hash the port register
  assign port_slice = 3'(adf_hash(port_job, port_vnet));

  always_comb begin
    port_candidate.lookup.job = port_job;
    port_candidate.lookup.vnet = port_vnet;
    port_candidate.lookup.endpoint = port_endpoint;
    port_candidate.lookup.port = PORT;
    port_candidate.lookup.slot = port_slot;
    port_candidate.slice = port_slice;
    port_candidate.sequence_number = port_sequence;
    port_candidate.arrival = port_arrival;
  end

  // offer the two oldest waiting headers
  // The ready rule keeps landing plus port register at two or fewer, so a full
  // landing queue never coincides with a valid port register.
  assign head_valid = (landing_count != 2'd0) | port_valid;
  assign head = (landing_count != 2'd0) ? landing_first : port_candidate;
  assign second_valid = (landing_count == 2'd2) | ((landing_count == 2'd1) & port_valid);
  assign second = (landing_count == 2'd2) ? landing_second : port_candidate;

  // land what the window does not take
  assign waiting = landing_count + {1'b0, port_valid};
  assign taken = {1'b0, take_head} + {1'b0, take_second};
  assign landing_count_next = waiting - taken;
  assign landing_first_load = ((landing_count == 2'd0) & port_valid & !take_head)
                            | ((landing_count == 2'd1) & port_valid & take_head & !take_second)
                            | ((landing_count == 2'd2) & take_head & !take_second);
  assign landing_second_load = (landing_count == 2'd1) & port_valid & !take_head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      landing_count <= '0;
    end else begin
      landing_count <= landing_count_next;
    end
  end

  adf_clock_gate u_landing_first_gate (
    .clk         (core_clk),
    .enable      (landing_first_load),
    .test_enable (scan_en),
    .gated_clk   (landing_first_clk)
  );

  adf_clock_gate u_landing_second_gate (
    .clk         (core_clk),
    .enable      (landing_second_load),
    .test_enable (scan_en),
    .gated_clk   (landing_second_clk)
  );

  always_ff @(posedge landing_first_clk) begin
    landing_first <= (landing_count == 2'd2) ? landing_second : port_candidate;
  end

  always_ff @(posedge landing_second_clk) begin
    landing_second <= port_candidate;
  end

  // compute ready for the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= clear_done & (landing_count_next + {1'b0, accept} <= 2'd1) & rob_room_next;
    end
  end

endmodule
