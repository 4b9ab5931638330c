// Register port crossing checks

module adf_crossing_check (
  input logic         core_clk,
  input logic         xreq,
  input logic         first_stage,
  input logic         request_seen,
  input logic         armed,
  input logic         xsequence,
  input logic         xread,
  input logic [1:0]   xread_select,
  input logic [2:0]   xcommand,
  input logic [2:0]   xslice,
  input logic [1:0]   xway,
  input logic [7:0]   xset,
  input logic [63:0]  xentry,
  input logic [127:0] xrow,
  input logic [23:0]  xjob
);

  logic [235:0] bundle;
  logic         request_high;

  assign bundle = {xsequence, xread, xread_select, xcommand, xslice, xway, xset, xentry, xrow, xjob};

  // The bundle changes on reg_clk edges, so a change between two core edges is
  // judged by the request of the earlier edge, xreq included. A change after the
  // core has taken the request is allowed, because at a slow core_clk the next
  // access may load its operands while the core still sees the old request.
  assign request_high = xreq | first_stage | request_seen;

  assert property (@(posedge core_clk) armed && $past(request_high) |-> $stable(bundle))
    else $error("operands changed while the core still saw the request: op %0d slice %0d way %0d set %h entry %h job %h read %b select %0d, were op %0d slice %0d way %0d set %h entry %h job %h read %b select %0d",
                xcommand, xslice, xway, xset, xentry, xjob, xread, xread_select, $past(xcommand), $past(xslice),
                $past(xway), $past(xset), $past(xentry), $past(xjob), $past(xread), $past(xread_select));

endmodule

bind adf_maint adf_crossing_check u_crossing_check (.first_stage(u_request_sync.first_stage), .*);
