// Credit-bound cases for the three top units that load the entry at the write pointer on
// every arrival: dct_link_in, dct_rsp_xbar and dct_cmd_merge. The consumer of each unit is
// held off (no grant, no mesh or HBM credit), so every flit that a sender sends stays in the
// unit. The sender counts the credits that the unit returns and sends:
//   +sends=credits     as many flits as it holds credits: no assertion may fire;
//   +sends=overrun     one flit more than its credits: the unit's assertion must fire.
// Registers start from random values (+verilator+rand+reset+2), and before the first reset
// the inputs are driven valid for +prereset cycles with rst_n high, so a check that is not
// held off until the unit's first reset would fire there.
// +unit=link_in|rsp_xbar|cmd_merge picks the unit. The run ends with CASE DONE.
module credit_bound_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5 clk = ~clk;

  string unit;
  string sends;
  int prereset;
  int credits;
  int sent;
  int limit;
  bit sender_on;
  bit pre;

  // dct_link_in
  logic        li_valid;
  logic [95:0] li_flit;
  logic        li_credit;
  logic        li_head_valid;
  logic [95:0] li_head_flit;
  logic [2:0]  li_head_slice;
  // dct_rsp_xbar
  logic [7:0]       rx_valid;
  logic [7:0][47:0] rx_flit;
  logic [7:0][1:0]  rx_link;
  logic [7:0][3:0]  rx_credit;
  logic [7:0][3:0]  rx_taken;
  logic [3:0]       rx_rsp_valid;
  logic [3:0][47:0] rx_rsp_flit;
  // dct_cmd_merge
  logic [7:0]        cm_valid;
  logic [7:0][127:0] cm_flit;
  logic [7:0]        cm_credit;
  logic [7:0]        cm_far_credit;
  logic [1:0]        cm_hbm_valid;
  logic [1:0][127:0] cm_hbm_flit;
  logic              cm_far_valid;
  logic [95:0]       cm_far_flit;

  logic send;
  assign send = pre || (sender_on && sent < limit && (sends == "overrun" || credits > 0));

  dct_link_in u_link_in (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .link_enable(1'b1), .link_open(1'b1),
    .req_valid(li_valid), .req_flit(li_flit), .req_credit(li_credit),
    .head_valid(li_head_valid), .head_flit(li_head_flit), .head_slice(li_head_slice),
    .grant(1'b0));

  dct_rsp_xbar u_rsp_xbar (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .link_enable(1'b1), .link_open(1'b1),
    .slice_valid(rx_valid), .slice_flit(rx_flit), .slice_link(rx_link),
    .slice_credit(rx_credit), .response_taken(rx_taken),
    .rsp_valid(rx_rsp_valid), .rsp_flit(rx_rsp_flit), .rsp_credit(4'd0));

  dct_cmd_merge u_cmd_merge (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .link_enable(1'b1), .link_open(1'b1),
    .slice_cmd_valid(cm_valid), .slice_cmd_flit(cm_flit), .slice_cmd_wide(8'd0),
    .slice_cmd_credit(cm_credit),
    .slice_far_valid(8'd0), .slice_far_flit('0), .slice_far_credit(cm_far_credit),
    .hbm_valid(cm_hbm_valid), .hbm_flit(cm_hbm_flit), .hbm_credit(2'd0),
    .far_valid(cm_far_valid), .far_flit(cm_far_flit), .far_credit(1'b0));

  // One sender per unit: link 0's request pins, slice 0's responses for link 0, slice 0's
  // HBM commands. Only the unit under test sees valid inputs.
  always_comb begin
    li_valid = (unit == "link_in") && send;
    li_flit = {32'h0, 32'(sent), 32'h40};
    rx_valid = '0;
    rx_valid[0] = (unit == "rsp_xbar") && send;
    rx_flit = '0;
    rx_flit[0] = 48'(sent);
    rx_link = '0;
    cm_valid = '0;
    cm_valid[0] = (unit == "cmd_merge") && send;
    cm_flit = '0;
    cm_flit[0] = 128'(sent);
  end

  logic credit_in;
  assign credit_in = (unit == "link_in") ? li_credit
                   : (unit == "rsp_xbar") ? rx_credit[0][0]
                   : cm_credit[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 0;
      sent <= 0;
    end else if (sender_on) begin
      credits <= credits + int'(credit_in) - int'(send && !pre);
      sent <= sent + int'(send && !pre);
    end
  end

  initial begin
    if (!$value$plusargs("unit=%s", unit)) $fatal(1, "no +unit");
    if (!$value$plusargs("sends=%s", sends)) $fatal(1, "no +sends");
    if (!$value$plusargs("prereset=%d", prereset)) prereset = 20;
    if (unit != "link_in" && unit != "rsp_xbar" && unit != "cmd_merge") $fatal(1, "unknown unit %s", unit);
    if (sends != "credits" && sends != "overrun") $fatal(1, "unknown sends %s", sends);
    sender_on = 1'b0;
    limit = 0;
    // Random state with rst_n high and valid inputs
    pre = 1'b1;
    repeat (prereset) @(negedge clk);
    pre = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    // Collect the unit's opening credits before sending
    sender_on = 1'b1;
    repeat (40) @(negedge clk);
    $display("credits returned: %0d", credits);
    if (credits == 0) $fatal(1, "the unit returned no credit");
    limit = (sends == "overrun") ? credits + 1 : credits;
    repeat (40) @(negedge clk);
    $display("flits sent: %0d", sent);
    if (sent != limit) $fatal(1, "sent %0d flits, meant %0d", sent, limit);
    $display("CASE DONE");
    $finish;
  end
endmodule
