// Maintenance engine

module adf_maint
  import adf_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  output logic [SLICES-1:0]                    mnt_valid,
  output logic [SLICES-1:0][2:0]               mnt_op,
  output logic [SLICES-1:0][7:0]               mnt_set,
  output logic [SLICES-1:0][1:0]               mnt_way,
  output logic [SLICES-1:0][63:0]              mnt_data,
  output logic [SLICES-1:0]                    mnt_reserved,
  input  logic [SLICES-1:0]                    mnt_take,
  input  logic [SLICES-1:0]                    rsp_valid,
  input  logic [SLICES-1:0]                    rsp_maint,
  input  logic [SLICES-1:0]                    rsp_corrected,
  input  logic [SLICES-1:0]                    rsp_uncorrectable,
  output logic [1:0]                           td_phase_next,
  output logic [23:0]                          td_job_next,
  output logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] td_point_next,
  output logic [PORTS-1:0]                     td_drained_next,
  input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] acc_seq_next,
  input  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] xfer_count,
  input  logic [PORTS-1:0]                     xfer,
  input  logic [4:0]                           window_count,
  output logic                                 clear_done,
  input  logic                                 xreq,
  input  logic                                 xsequence,
  input  logic                                 xread,
  input  logic [1:0]                           xread_select,
  input  logic [2:0]                           xcommand,
  input  logic [2:0]                           xslice,
  input  logic [1:0]                           xway,
  input  logic [7:0]                           xset,
  input  logic [63:0]                          xentry,
  input  logic [127:0]                         xrow,
  input  logic [23:0]                          xjob,
  output logic                                 xdone,
  output logic                                 xdone_sequence,
  output logic [31:0]                          xrdata
);

  // Synchronize the request
  logic request_seen;

  adf_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (xreq),
    .data_out (request_seen)
  );

  // Take a request

  // The x* operands come from reg_clk flops that hold while xreq is high, so
  // they are read only in a cycle in which the synchronized request is high.
  logic armed;
  logic engine_busy;
  logic command_complete;
  logic take_read;
  logic take_command;
  logic done_owed;

  assign take_read = request_seen & armed & xread;
  assign take_command = request_seen & armed & !xread & clear_done & !engine_busy;

  // Raise done only for a request that stayed high throughout
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b1;
      xdone <= 1'b0;
      done_owed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      xdone <= 1'b0;
      done_owed <= 1'b0;
    end else if (take_read) begin
      armed <= 1'b0;
      xdone <= 1'b1;
    end else if (take_command) begin
      armed <= 1'b0;
      done_owed <= 1'b1;
    end else if (done_owed & command_complete) begin
      xdone <= 1'b1;
      done_owed <= 1'b0;
    end
  end

  // Return the request's sequence bit and read data with the done.
  // Neither is reset, so a core reset cannot change them while the reg_clk
  // side may still be sampling them.
  logic [31:0] status_word;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [1:0]  phase;

  always_ff @(posedge core_clk) begin
    if (take_read | take_command) begin
      xdone_sequence <= xsequence;
    end
  end

  always_comb begin
    case (xread_select)
      2'd0: begin
        status_word = {11'd0, 5'(WINDOW_DEPTH), 3'd0, window_count, 5'd0, phase, !clear_done};
      end
      2'd1: begin
        status_word = {16'd0, corrected_count};
      end
      default: begin
        status_word = {16'd0, uncorrectable_count};
      end
    endcase
  end

  logic read_clk;

  adf_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xrdata <= status_word;
  end

  // Capture the command
  logic         command_clk;
  logic [2:0]   command_op;
  logic [2:0]   command_slice;
  logic [1:0]   command_way;
  logic [7:0]   command_set;
  logic [63:0]  command_entry;
  logic [127:0] command_row;
  logic [23:0]  command_job;

  adf_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (take_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= xcommand;
    command_slice <= xslice;
    command_way <= xway;
    command_set <= xset;
    command_entry <= xentry;
    command_row <= xrow;
    command_job <= xjob;
  end

  // Decode the command in the cycle after the take
  logic command_start;
  logic walk_start;
  logic single_start;
  logic ops_finished;
  logic [1:0] drained;

  assign walk_start = command_start & command_op == COMMAND_TEARDOWN;
  assign single_start = command_start & command_op != COMMAND_TEARDOWN;

  always_comb begin
    if (command_op == COMMAND_TEARDOWN) begin
      command_complete = engine_busy & !command_start & phase == PHASE_DRAIN & (&drained);
    end else begin
      command_complete = engine_busy & !command_start & ops_finished;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_start <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      command_start <= take_command;
      if (take_command) begin
        engine_busy <= 1'b1;
      end else if (command_complete) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // Slice ops

  // Every slice is offered the same op and operand; mnt_valid and the set
  // are per slice. A taken op keeps its fields through the next cycle, and
  // the slice's next op is offered from the cycle after that.
  logic                         clear_start;
  logic [2:0]                   slice_op;
  logic [SLICES-1:0]            taken;
  logic [SLICES-1:0][1:0]       outstanding;
  logic [SLICES-1:0][7:0]       slice_set;
  logic [SLICES-1:0]            returned;
  logic [SLICES-1:0]            slice_idle;
  logic                         bulk_op;
  logic [2:0]                   single_op;
  logic [2:0]                   slice_op_next;
  logic [63:0]                  operand;
  logic [63:0]                  operand_next;
  logic [1:0]                   operand_way;

  assign returned = rsp_valid & rsp_maint;
  assign bulk_op = slice_op == OP_CLEAR | slice_op == OP_WALK;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_idle
    assign slice_idle[slice] = !mnt_valid[slice] & !taken[slice] & outstanding[slice] == {1'b0, returned[slice]};
  end

  assign ops_finished = &slice_idle;

  always_comb begin
    case (command_op)
      COMMAND_ENTRY_WRITE: begin
        single_op = OP_WRITE_ENTRY;
      end
      COMMAND_RAW_WRITE: begin
        single_op = OP_WRITE_RAW;
      end
      COMMAND_ROW_WRITE: begin
        single_op = OP_ROW_LOW;
      end
      default: begin
        single_op = OP_RESERVED;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_start <= 1'b1;
      slice_op <= OP_CLEAR;
      mnt_valid <= '0;
      taken <= '0;
      outstanding <= '0;
      slice_set <= '0;
    end else begin
      clear_start <= 1'b0;
      taken <= mnt_take & mnt_valid;

      slice_op <= slice_op_next;

      for (int slice = 0; slice < SLICES; slice++) begin
        outstanding[slice] <= outstanding[slice] + {1'b0, mnt_take[slice] & mnt_valid[slice]} - {1'b0, returned[slice]};

        if (mnt_take[slice]) begin
          mnt_valid[slice] <= 1'b0;
        end

        if (clear_start | walk_start) begin
          mnt_valid[slice] <= 1'b1;
          slice_set[slice] <= 8'd0;
        end else if (single_start & command_slice == 3'(slice)) begin
          mnt_valid[slice] <= 1'b1;
          slice_set[slice] <= command_set;
        end else if (taken[slice] & bulk_op & slice_set[slice] != 8'd255) begin
          mnt_valid[slice] <= 1'b1;
          slice_set[slice] <= slice_set[slice] + 8'd1;
        end else if (taken[slice] & slice_op == OP_ROW_LOW) begin
          mnt_valid[slice] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (walk_start) begin
      slice_op_next = OP_WALK;
    end else if (single_start) begin
      slice_op_next = single_op;
    end else if ((|taken) & slice_op == OP_ROW_LOW) begin
      slice_op_next = OP_ROW_HIGH;
    end else begin
      slice_op_next = slice_op;
    end
  end

  // Register the operand with the op. The slices sit up to 300 um away, and a
  // decode between the op register and their request pins cost 250 ps. The
  // command fields settle the cycle before the op starts, so the registered
  // operand matches the op in every cycle that a slice can take it.
  always_comb begin
    case (slice_op_next)
      OP_WALK: begin
        operand_next = {command_job, 40'd0};
      end
      OP_WRITE_ENTRY, OP_WRITE_RAW: begin
        operand_next = command_entry;
      end
      OP_ROW_LOW: begin
        operand_next = command_row[63:0];
      end
      OP_ROW_HIGH: begin
        operand_next = command_row[127:64];
      end
      default: begin
        operand_next = 64'd0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      operand <= 64'd0;
      operand_way <= 2'd0;
    end else begin
      operand <= operand_next;
      operand_way <= (slice_op_next == OP_WRITE_ENTRY | slice_op_next == OP_WRITE_RAW) ? command_way : 2'd0;
    end
  end
  assign mnt_op = {SLICES{slice_op}};
  assign mnt_data = {SLICES{operand}};
  assign mnt_way = {SLICES{operand_way}};
  assign mnt_set = slice_set;

  // Clear after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_done <= 1'b0;
    end else if (slice_op == OP_CLEAR & !clear_start & ops_finished) begin
      clear_done <= 1'b1;
    end
  end

  // Reserve a slice for an op that has waited 16 cycles
  // The count is 0 in the op's first pending cycle and saturates at 16; a
  // cycle not taken with the count at 16 reserves the slice from the next.
  logic [SLICES-1:0][4:0] wait_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_count <= '0;
      mnt_reserved <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (mnt_valid[slice] & !mnt_take[slice]) begin
          if (wait_count[slice] != 5'd16) begin
            wait_count[slice] <= wait_count[slice] + 5'd1;
          end
          mnt_reserved[slice] <= mnt_reserved[slice] | wait_count[slice] == 5'd16;
        end else begin
          wait_count[slice] <= 5'd0;
          mnt_reserved[slice] <= 1'b0;
        end
      end
    end
  end

  // Teardown state
  logic [23:0]                          job;
  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] point;

  always_comb begin
    td_phase_next = phase;
    td_job_next = job;
    td_point_next = point;
    if (walk_start) begin
      td_phase_next = PHASE_WALK;
      td_job_next = command_job;
    end else if (phase == PHASE_WALK & ops_finished) begin
      td_phase_next = PHASE_DRAIN;
      td_point_next = acc_seq_next;
    end else if (phase == PHASE_DRAIN & (&drained)) begin
      td_phase_next = PHASE_IDLE;
    end
  end

  // A port is drained once every header before its point has transferred,
  // counting the transfer of this cycle
  logic [PORTS-1:0][SEQUENCE_WIDTH-1:0] transferred;


  // The transfer strobe comes late from vrdN_ready, so both outcomes are compared
  // first and the strobe selects between them. The select is written as gates,
  // because synthesis folds a multiplexer of two compares back into an adder.
  logic [PORTS-1:0] point_now;
  logic [PORTS-1:0] point_after;
  logic [PORTS-1:0] point_reached;

  for (genvar port = 0; port < PORTS; port++) begin : g_drained
    assign transferred[port] = xfer_count[port] + SEQUENCE_WIDTH'(1);
    assign point_now[port] = xfer_count[port] == td_point_next[port];
    assign point_after[port] = transferred[port] == td_point_next[port];
    assign point_reached[port] = (xfer[port] & point_after[port]) | (!xfer[port] & point_now[port]);
    assign td_drained_next[port] = td_phase_next == PHASE_DRAIN & (drained[port] | point_reached[port]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      job <= 24'd0;
      point <= '0;
      drained <= '0;
    end else begin
      phase <= td_phase_next;
      job <= td_job_next;
      point <= td_point_next;
      drained <= td_drained_next;
    end
  end

  // Count error responses
  logic [3:0]  corrected_responses;
  logic [3:0]  uncorrectable_responses;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  // Register the responses of each cycle before they are added, so that the
  // sum of eight flags and the 16-bit add take a cycle each. The counts then
  // follow the responses one cycle later than the rest of the state.
  logic [3:0] corrected_now;
  logic [3:0] uncorrectable_now;

  always_comb begin
    corrected_now = 4'd0;
    uncorrectable_now = 4'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      corrected_now = corrected_now + {3'd0, rsp_valid[slice] & rsp_corrected[slice]};
      uncorrectable_now = uncorrectable_now + {3'd0, rsp_valid[slice] & rsp_uncorrectable[slice]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_responses <= 4'd0;
      uncorrectable_responses <= 4'd0;
    end else begin
      corrected_responses <= corrected_now;
      uncorrectable_responses <= uncorrectable_now;
    end
  end

  assign corrected_sum = {1'b0, corrected_count} + {13'd0, corrected_responses};
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + {13'd0, uncorrectable_responses};

  // Saturate at 0xFFFF
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
    end
  end

endmodule
