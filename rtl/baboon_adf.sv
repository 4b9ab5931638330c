// Baboon-ADF top

module baboon_adf
  import adf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        ing0_valid,
  input  logic        ing1_valid,
  output logic        ing0_ready,
  output logic        ing1_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ing0_hdr,
  input  logic [63:0] ing1_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        vrd0_valid,
  output logic        vrd1_valid,
  input  logic        vrd0_ready,
  input  logic        vrd1_ready,
  output logic [15:0] vrd0_data,
  output logic [15:0] vrd1_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // resets
  logic                     core_synced_n;
  logic                     core_reset_n;
  logic                     reg_reset_n;

  // ingress
  logic [1:0]               accept;
  logic [5:0]               alloc_slot [2];
  logic [1:0]               rob_room_next;
  logic [1:0][7:0]          sequence_next;
  logic [2:0]               arrival;
  logic [1:0]               head_valid;
  candidate_t [1:0]         head;
  logic [1:0]               second_valid;
  candidate_t [1:0]         second;
  logic [1:0]               take_head;
  logic [1:0]               take_second;

  // issue and dispatch
  logic [SLICES-1:0]        grant_a_slice;
  lookup_t                  grant_a;
  logic [SLICES-1:0]        grant_b_slice;
  lookup_t                  grant_b;
  logic [SLICES-1:0]        maint_taken;
  logic [4:0]               window_count;
  logic [SLICES-1:0]        req_valid;
  logic [SLICES-1:0][2:0]   req_op;
  logic [SLICES-1:0][7:0]   req_set;
  logic [SLICES-1:0][1:0]   req_way;
  logic [SLICES-1:0][6:0]   req_tag;
  logic [SLICES-1:0][63:0]  req_data;
  logic [SLICES-1:0]        slice_rsp_valid;
  logic [SLICES-1:0]        slice_rsp_maint;
  logic [SLICES-1:0][6:0]   slice_rsp_tag;
  logic [SLICES-1:0][15:0]  slice_rsp_verdict;
  logic [SLICES-1:0]        slice_rsp_corrected;
  logic [SLICES-1:0]        slice_rsp_uncorrectable;
  logic [SLICES-1:0]        rsp_valid;
  logic [SLICES-1:0]        rsp_maint;
  logic [SLICES-1:0]        rsp_corrected;
  logic [SLICES-1:0]        rsp_uncorrectable;
  logic                     lookup_valid;
  logic [1:0][6:0]          lookup_tag;
  logic [1:0][15:0]         lookup_verdict;

  // maintenance
  logic [SLICES-1:0]        mnt_valid;
  logic [SLICES-1:0][2:0]   mnt_op;
  logic [SLICES-1:0][7:0]   mnt_set;
  logic [SLICES-1:0][1:0]   mnt_way;
  logic [SLICES-1:0][63:0]  mnt_data;
  logic [SLICES-1:0]        mnt_reserved;
  logic [SLICES-1:0]        mnt_take;
  logic [1:0]               td_phase_next;
  logic [23:0]              td_job_next;
  logic [1:0][7:0]          td_point_next;
  logic [1:0]               td_drained_next;
  logic [1:0]               transfer;
  logic [1:0][7:0]          transfer_count;
  logic                     clear_done;

  // register crossing
  logic                     xreq;
  logic                     xsequence;
  logic                     xread;
  logic [1:0]               xread_select;
  logic [2:0]               xcommand;
  logic [2:0]               xslice;
  logic [1:0]               xway;
  logic [7:0]               xset;
  logic [63:0]              xentry;
  logic [127:0]             xrow;
  logic [23:0]              xjob;
  logic                     xdone;
  logic                     xdone_sequence;
  logic [31:0]              xrdata;

  // synchronize the core reset and register it once more
  // The extra register drives every core reset in the top and the slices, so the
  // synchronizer output has a single load.
  adf_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_synced_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_synced_n;
  end

  // synchronize the register-port reset
  adf_sync #(
    .WIDTH (1)
  ) u_reg_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_reset_n)
  );

  // ingress ports
  adf_ingress #(
    .PORT (1'b0)
  ) u_ingress0 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ing_valid     (ing0_valid),
    .ing_ready     (ing0_ready),
    .ing_job       (ing0_hdr[63:40]),
    .ing_vnet      (ing0_hdr[39:36]),
    .ing_endpoint  (ing0_hdr[35:28]),
    .clear_done    (clear_done),
    .rob_slot      (alloc_slot[0]),
    .rob_room_next (rob_room_next[0]),
    .accept        (accept[0]),
    .arrival       (arrival),
    .sequence_next (sequence_next[0]),
    .head_valid    (head_valid[0]),
    .head          (head[0]),
    .second_valid  (second_valid[0]),
    .second        (second[0]),
    .take_head     (take_head[0]),
    .take_second   (take_second[0])
  );

  adf_ingress #(
    .PORT (1'b1)
  ) u_ingress1 (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .ing_valid     (ing1_valid),
    .ing_ready     (ing1_ready),
    .ing_job       (ing1_hdr[63:40]),
    .ing_vnet      (ing1_hdr[39:36]),
    .ing_endpoint  (ing1_hdr[35:28]),
    .clear_done    (clear_done),
    .rob_slot      (alloc_slot[1]),
    .rob_room_next (rob_room_next[1]),
    .accept        (accept[1]),
    .arrival       (arrival),
    .sequence_next (sequence_next[1]),
    .head_valid    (head_valid[1]),
    .head          (head[1]),
    .second_valid  (second_valid[1]),
    .second        (second[1]),
    .take_head     (take_head[1]),
    .take_second   (take_second[1])
  );

  // issue window
  adf_issue u_issue (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .arrival         (arrival),
    .head_valid      (head_valid),
    .head            (head),
    .second_valid    (second_valid),
    .second          (second),
    .take_head       (take_head),
    .take_second     (take_second),
    .td_phase_next   (td_phase_next),
    .td_job_next     (td_job_next),
    .td_point_next   (td_point_next),
    .td_drained_next (td_drained_next),
    .mnt_valid       (mnt_valid),
    .mnt_reserved    (mnt_reserved),
    .mnt_take        (mnt_take),
    .grant_a_slice   (grant_a_slice),
    .grant_a         (grant_a),
    .grant_b_slice   (grant_b_slice),
    .grant_b         (grant_b),
    .maint_taken     (maint_taken),
    .window_count    (window_count)
  );

  // slice requests and responses
  adf_dispatch u_dispatch (
    .core_clk                (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .grant_a_slice           (grant_a_slice),
    .grant_a                 (grant_a),
    .grant_b_slice           (grant_b_slice),
    .grant_b                 (grant_b),
    .maint_taken             (maint_taken),
    .mnt_op                  (mnt_op),
    .mnt_set                 (mnt_set),
    .mnt_way                 (mnt_way),
    .mnt_data                (mnt_data),
    .req_valid               (req_valid),
    .req_op                  (req_op),
    .req_set                 (req_set),
    .req_way                 (req_way),
    .req_tag                 (req_tag),
    .req_data                (req_data),
    .slice_rsp_valid         (slice_rsp_valid),
    .slice_rsp_maint         (slice_rsp_maint),
    .slice_rsp_tag           (slice_rsp_tag),
    .slice_rsp_verdict       (slice_rsp_verdict),
    .slice_rsp_corrected     (slice_rsp_corrected),
    .slice_rsp_uncorrectable (slice_rsp_uncorrectable),
    .rsp_valid               (rsp_valid),
    .rsp_maint               (rsp_maint),
    .rsp_corrected           (rsp_corrected),
    .rsp_uncorrectable       (rsp_uncorrectable),
    .lookup_valid            (lookup_valid),
    .lookup_tag              (lookup_tag),
    .lookup_verdict          (lookup_verdict)
  );

  // lookup slices
  adf_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[0]),
    .req_op            (req_op[0]),
    .req_set           (req_set[0]),
    .req_way           (req_way[0]),
    .req_tag           (req_tag[0]),
    .req_data          (req_data[0]),
    .rsp_valid         (slice_rsp_valid[0]),
    .rsp_maint         (slice_rsp_maint[0]),
    .rsp_tag           (slice_rsp_tag[0]),
    .rsp_verdict       (slice_rsp_verdict[0]),
    .rsp_corrected     (slice_rsp_corrected[0]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  adf_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[1]),
    .req_op            (req_op[1]),
    .req_set           (req_set[1]),
    .req_way           (req_way[1]),
    .req_tag           (req_tag[1]),
    .req_data          (req_data[1]),
    .rsp_valid         (slice_rsp_valid[1]),
    .rsp_maint         (slice_rsp_maint[1]),
    .rsp_tag           (slice_rsp_tag[1]),
    .rsp_verdict       (slice_rsp_verdict[1]),
    .rsp_corrected     (slice_rsp_corrected[1]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  adf_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[2]),
    .req_op            (req_op[2]),
    .req_set           (req_set[2]),
    .req_way           (req_way[2]),
    .req_tag           (req_tag[2]),
    .req_data          (req_data[2]),
    .rsp_valid         (slice_rsp_valid[2]),
    .rsp_maint         (slice_rsp_maint[2]),
    .rsp_tag           (slice_rsp_tag[2]),
    .rsp_verdict       (slice_rsp_verdict[2]),
    .rsp_corrected     (slice_rsp_corrected[2]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  adf_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[3]),
    .req_op            (req_op[3]),
    .req_set           (req_set[3]),
    .req_way           (req_way[3]),
    .req_tag           (req_tag[3]),
    .req_data          (req_data[3]),
    .rsp_valid         (slice_rsp_valid[3]),
    .rsp_maint         (slice_rsp_maint[3]),
    .rsp_tag           (slice_rsp_tag[3]),
    .rsp_verdict       (slice_rsp_verdict[3]),
    .rsp_corrected     (slice_rsp_corrected[3]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  adf_slice u_slice4 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[4]),
    .req_op            (req_op[4]),
    .req_set           (req_set[4]),
    .req_way           (req_way[4]),
    .req_tag           (req_tag[4]),
    .req_data          (req_data[4]),
    .rsp_valid         (slice_rsp_valid[4]),
    .rsp_maint         (slice_rsp_maint[4]),
    .rsp_tag           (slice_rsp_tag[4]),
    .rsp_verdict       (slice_rsp_verdict[4]),
    .rsp_corrected     (slice_rsp_corrected[4]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  adf_slice u_slice5 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[5]),
    .req_op            (req_op[5]),
    .req_set           (req_set[5]),
    .req_way           (req_way[5]),
    .req_tag           (req_tag[5]),
    .req_data          (req_data[5]),
    .rsp_valid         (slice_rsp_valid[5]),
    .rsp_maint         (slice_rsp_maint[5]),
    .rsp_tag           (slice_rsp_tag[5]),
    .rsp_verdict       (slice_rsp_verdict[5]),
    .rsp_corrected     (slice_rsp_corrected[5]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  adf_slice u_slice6 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[6]),
    .req_op            (req_op[6]),
    .req_set           (req_set[6]),
    .req_way           (req_way[6]),
    .req_tag           (req_tag[6]),
    .req_data          (req_data[6]),
    .rsp_valid         (slice_rsp_valid[6]),
    .rsp_maint         (slice_rsp_maint[6]),
    .rsp_tag           (slice_rsp_tag[6]),
    .rsp_verdict       (slice_rsp_verdict[6]),
    .rsp_corrected     (slice_rsp_corrected[6]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  adf_slice u_slice7 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .req_valid         (req_valid[7]),
    .req_op            (req_op[7]),
    .req_set           (req_set[7]),
    .req_way           (req_way[7]),
    .req_tag           (req_tag[7]),
    .req_data          (req_data[7]),
    .rsp_valid         (slice_rsp_valid[7]),
    .rsp_maint         (slice_rsp_maint[7]),
    .rsp_tag           (slice_rsp_tag[7]),
    .rsp_verdict       (slice_rsp_verdict[7]),
    .rsp_corrected     (slice_rsp_corrected[7]),
    .rsp_uncorrectable (slice_rsp_uncorrectable[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );
  // reorder buffers
  adf_rob #(
    .PORT (1'b0)
  ) u_rob0 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .accept         (accept[0]),
    .alloc_slot     (alloc_slot[0]),
    .room_next      (rob_room_next[0]),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_verdict (lookup_verdict),
    .vrd_valid      (vrd0_valid),
    .vrd_ready      (vrd0_ready),
    .vrd_data       (vrd0_data),
    .transfer       (transfer[0]),
    .transfer_count (transfer_count[0])
  );

  adf_rob #(
    .PORT (1'b1)
  ) u_rob1 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .accept         (accept[1]),
    .alloc_slot     (alloc_slot[1]),
    .room_next      (rob_room_next[1]),
    .lookup_valid   (lookup_valid),
    .lookup_tag     (lookup_tag),
    .lookup_verdict (lookup_verdict),
    .vrd_valid      (vrd1_valid),
    .vrd_ready      (vrd1_ready),
    .vrd_data       (vrd1_data),
    .transfer       (transfer[1]),
    .transfer_count (transfer_count[1])
  );

  // maintenance
  adf_maint u_maint (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .mnt_valid         (mnt_valid),
    .mnt_op            (mnt_op),
    .mnt_set           (mnt_set),
    .mnt_way           (mnt_way),
    .mnt_data          (mnt_data),
    .mnt_reserved      (mnt_reserved),
    .mnt_take          (mnt_take),
    .rsp_valid         (rsp_valid),
    .rsp_maint         (rsp_maint),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .td_phase_next     (td_phase_next),
    .td_job_next       (td_job_next),
    .td_point_next     (td_point_next),
    .td_drained_next   (td_drained_next),
    .acc_seq_next      (sequence_next),
    .xfer_count        (transfer_count),
    .xfer              (transfer),
    .window_count      (window_count),
    .clear_done        (clear_done),
    .xreq              (xreq),
    .xsequence         (xsequence),
    .xread             (xread),
    .xread_select      (xread_select),
    .xcommand          (xcommand),
    .xslice            (xslice),
    .xway              (xway),
    .xset              (xset),
    .xentry            (xentry),
    .xrow              (xrow),
    .xjob              (xjob),
    .xdone             (xdone),
    .xdone_sequence    (xdone_sequence),
    .xrdata            (xrdata)
  );

  // register port
  adf_regport u_regport (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .xreq         (xreq),
    .xsequence    (xsequence),
    .xread        (xread),
    .xread_select (xread_select),
    .xcommand     (xcommand),
    .xslice       (xslice),
    .xway         (xway),
    .xset         (xset),
    .xentry       (xentry),
    .xrow         (xrow),
    .xjob         (xjob),
    .xdone        (xdone),
    .xdone_sequence (xdone_sequence),
    .xrdata       (xrdata)
  );

  // top scan chains are stitched in the layout flow
  assign scan_out[19:16] = 4'd0;

endmodule
