// Register port, reg_clk side

module adf_regport
  import adf_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  output logic         xreq,
  output logic         xsequence,
  output logic         xread,
  output logic [1:0]   xread_select,
  output logic [2:0]   xcommand,
  output logic [2:0]   xslice,
  output logic [1:0]   xway,
  output logic [7:0]   xset,
  output logic [63:0]  xentry,
  output logic [127:0] xrow,
  output logic [23:0]  xjob,
  input  logic         xdone,
  input  logic         xdone_sequence,
  input  logic [31:0]  xrdata
);

  localparam logic [31:0] ID_VALUE = 32'hADF0_0001;

  // Word offsets
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_CORRECTED = 6'h02;
  localparam logic [5:0] WORD_UNCORRECTABLE = 6'h03;
  localparam logic [5:0] WORD_ENTRY_LO = 6'h04;
  localparam logic [5:0] WORD_ENTRY_HI = 6'h05;
  localparam logic [5:0] WORD_JOB = 6'h06;
  localparam logic [5:0] WORD_ROW0 = 6'h08;
  localparam logic [5:0] WORD_ROW1 = 6'h09;
  localparam logic [5:0] WORD_ROW2 = 6'h0A;
  localparam logic [5:0] WORD_ROW3 = 6'h0B;
  localparam logic [5:0] WORD_COMMAND = 6'h10;

  // Synchronize the core's done
  // reg_rst_n arrives synchronized by the top.
  logic reset_n;
  logic done_seen;

  assign reset_n = reg_rst_n;

  // Clear the operands after the reset
  // xreq, the state and reg_ack clear at every edge of the reset. The operands,
  // xread, xread_select and xsequence hold through it and clear at the first
  // edge after it, which also takes no access. The core may take a request up
  // to three core cycles after xreq falls, and the reset's minimum length puts
  // that take before the clear, so no operand changes while the core can still
  // see xreq high.
  logic reset_seen;
  logic port_reset;
  logic operand_clear;

  always_ff @(posedge reg_clk) begin
    reset_seen <= !reset_n;
  end

  assign port_reset = !reset_n | reset_seen;
  assign operand_clear = reset_n & reset_seen;

  adf_sync u_done_sync (
    .clk      (reg_clk),
    .data_in  (xdone),
    .data_out (done_seen)
  );

  // Decode the access
  logic [5:0] word;
  logic       command_valid;
  logic       core_read;
  logic       core_write;

  assign word = reg_addr[7:2];
  assign command_valid = reg_wdata[2:0] == COMMAND_ENTRY_WRITE | reg_wdata[2:0] == COMMAND_RAW_WRITE | reg_wdata[2:0] == COMMAND_ROW_WRITE | reg_wdata[2:0] == COMMAND_TEARDOWN;
  assign core_read = !reg_write & (word == WORD_STATUS | word == WORD_CORRECTED | word == WORD_UNCORRECTABLE);
  assign core_write = reg_write & word == WORD_COMMAND & command_valid;

  // Access state
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_WAIT,
    STATE_ACK
  } state_t;

  state_t state;

  // Staging registers, one clock gate each
  logic [7:0][31:0] staging;
  logic [7:0]       staging_hit;
  logic [31:0]      staging_value;

  function automatic logic [5:0] staging_word(int index);
    case (index)
      0: begin
        return WORD_ENTRY_LO;
      end
      1: begin
        return WORD_ENTRY_HI;
      end
      2: begin
        return WORD_JOB;
      end
      3: begin
        return WORD_ROW0;
      end
      4: begin
        return WORD_ROW1;
      end
      5: begin
        return WORD_ROW2;
      end
      6: begin
        return WORD_ROW3;
      end
      default: begin
        return WORD_COMMAND;
      end
    endcase
  endfunction

  // Keep JOB bits 31:24 at zero
  assign staging_value = word == WORD_JOB ? {8'd0, reg_wdata[23:0]} : reg_wdata;

  for (genvar index = 0; index < 8; index++) begin : g_staging
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign staging_hit[index] = word == staging_word(index);
    assign load = !port_reset & state == STATE_IDLE & reg_req & reg_write & staging_hit[index];

    // Open the gate at the clear after the reset
    adf_clock_gate u_gate (
      .clk         (reg_clk),
      .enable      (load | operand_clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (operand_clear) begin
        value <= 32'd0;
      end else begin
        value <= staging_value;
      end
    end

    assign staging[index] = value;
  end

  // Bundled operands
  assign xentry = {staging[1], staging[0]};
  assign xjob = staging[2][23:0];
  assign xrow = {staging[6], staging[5], staging[4], staging[3]};
  assign xcommand = staging[7][2:0];
  assign xslice = staging[7][6:4];
  assign xway = staging[7][9:8];
  assign xset = staging[7][23:16];

  // Answer local reads
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (word == WORD_ID) begin
      local_rdata = ID_VALUE;
    end
    for (int index = 0; index < 8; index++) begin
      if (staging_hit[index]) begin
        local_rdata = staging[index];
      end
    end
  end

  // Handshake

  // A core access loads its operands one cycle before xreq rises, so the
  // bundle is settled for a full reg_clk cycle plus the core synchronizer.
  // A new xreq waits for the done of the previous one to fall, and a done
  // counts only when it returns this request's sequence bit.
  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      state <= STATE_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      xreq <= 1'b0;
      if (operand_clear) begin
        xsequence <= 1'b0;
        xread <= 1'b0;
        xread_select <= 2'd0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            if (core_read | core_write) begin
              xread <= core_read;
              xread_select <= word[1:0] - 2'd1;
              state <= STATE_LAUNCH;
            end else begin
              reg_rdata <= reg_write ? 32'd0 : local_rdata;
              reg_ack <= 1'b1;
              state <= STATE_ACK;
            end
          end
        end
        STATE_LAUNCH: begin
          if (!done_seen) begin
            xreq <= 1'b1;
            xsequence <= !xsequence;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (done_seen & xdone_sequence == xsequence) begin
            reg_rdata <= xread ? xrdata : 32'd0;
            reg_ack <= 1'b1;
            xreq <= 1'b0;
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
