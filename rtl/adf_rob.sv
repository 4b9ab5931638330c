// Reorder buffer

module adf_rob
  import adf_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // allocation at accept
  input  logic                  accept,
  output logic [5:0]            alloc_slot,
  output logic                  room_next,

  // lookup responses, two lanes
  input  logic                  lookup_valid,
  input  logic [1:0][6:0]       lookup_tag,
  input  logic [1:0][15:0]      lookup_verdict,

  // verdict port
  output logic                  vrd_valid,
  input  logic                  vrd_ready,
  output logic [15:0]           vrd_data,
  output logic                  transfer,
  output logic [7:0]            transfer_count
);

  localparam int D = ROB_DEPTH;

  logic [1:0][D-1:0]    lane_slot;
  logic [1:0][7:0]      lane_high;
  logic [1:0][7:0]      lane_low;
  logic [1:0]           lane_mine;
  logic [D-1:0]         write_lane0;
  logic [D-1:0]         write_lane1;
  logic [D-1:0]         present;
  logic [15:0]          slot_verdict [D];
  logic [D-1:0]         head;
  logic [15:0]          head_verdict;
  logic                 retire;
  logic [D-1:0]         retire_slot;

  // decode the slot of each lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_mine[lane] = lookup_valid & (lookup_tag[lane][6] == PORT);
    assign lane_high[lane] = 8'd1 << lookup_tag[lane][5:3];
    assign lane_low[lane] = 8'd1 << lookup_tag[lane][2:0];

    for (genvar k = 0; k < D; k++) begin : g_slot_decode
      assign lane_slot[lane][k] = lane_high[lane][k / 8] & lane_low[lane][k % 8];
    end
  end

  always_comb begin
    for (int k = 0; k < D; k++) begin
      write_lane0[k] = lane_mine[0] & lane_slot[0][k];
      write_lane1[k] = lane_mine[1] & lane_slot[1][k];
    end
  end

  // write the verdicts into their slots
  // When both lanes name one slot they carry the same response, so the lanes
  // are combined with an OR instead of a multiplexer.
  for (genvar k = 0; k < D; k++) begin : g_slot
    logic        slot_clk;
    logic [15:0] stored_verdict;

    adf_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_lane0[k] | write_lane1[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_verdict <= ({16{write_lane0[k]}} & lookup_verdict[0]) | ({16{write_lane1[k]}} & lookup_verdict[1]);
    end

    assign slot_verdict[k] = stored_verdict;
  end

  // retire the head into the output register
  // The head pointer is one-hot, so the slot read is a single AND-OR level
  // rather than a multiplexer tree.
  always_comb begin
    head_verdict = '0;
    for (int k = 0; k < D; k++) begin
      head_verdict |= {16{head[k]}} & slot_verdict[k];
    end
  end

  assign transfer = vrd_valid & vrd_ready;
  assign retire = |(present & head) & (!vrd_valid | vrd_ready);
  assign retire_slot = {D{retire}} & head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      present <= '0;
      head <= D'(1);
      vrd_valid <= 1'b0;
      vrd_data <= '0;
    end else begin
      present <= write_lane0 | write_lane1 | (present & ~retire_slot);
      if (retire) begin
        head <= {head[D-2:0], head[D-1]};
        vrd_data <= head_verdict;
      end
      vrd_valid <= retire | (vrd_valid & !vrd_ready);
    end
  end

  // count slots in use, the output register included
  // The count is a thermometer code, bit k set when more than k slots are used,
  // so a step is a shift and the late accept and transfer strobes only select
  // between shifted copies. A binary count let synthesis turn the strobes into
  // an adder's carry.
  logic [D-1:0] filled;
  logic [D-1:0] filled_next;
  logic         count_up;
  logic         count_down;
  logic         count_same;

  assign count_up = accept & !transfer;
  assign count_down = transfer & !accept;
  assign count_same = !(count_up | count_down);
  assign filled_next = ({D{count_up}} & {filled[D-2:0], 1'b1}) | ({D{count_down}} & {1'b0, filled[D-1:1]}) | ({D{count_same}} & filled);

  // The room flag for the ready flop is decoded from the count and the two
  // strobes: room for one more after this cycle's accept and transfer.
  assign room_next = !filled[D-2] | (!filled[D-1] & (transfer | !accept)) | (transfer & !accept);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filled <= '0;
      alloc_slot <= '0;
      transfer_count <= '0;
    end else begin
      filled <= filled_next;
      if (accept) begin
        alloc_slot <= (alloc_slot == 6'(D - 1)) ? 6'd0 : alloc_slot + 6'd1;
      end
      if (transfer) begin
        transfer_count <= transfer_count + 8'd1;
      end
    end
  end

endmodule
