// Directed testbench of one dct_slice at its own pins
`timescale 1ns / 1ps

module dct_slice_tb;

  real core_period_ns = 1.25;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic lane0_valid = 1'b0;
  logic [95:0] lane0_flit = '0;
  logic [1:0] lane0_link = '0;
  logic lane1_valid = 1'b0;
  logic [95:0] lane1_flit = '0;
  logic [1:0] lane1_link = '0;
  logic in_credit;
  logic rsp_valid;
  logic [47:0] rsp_flit;
  logic [1:0] rsp_link;
  logic [3:0] rsp_credit = '0;
  logic cmd_valid;
  logic [127:0] cmd_flit;
  logic cmd_wide;
  logic far_valid;
  logic [95:0] far_flit;
  logic meta_credit;
  logic ready;
  logic ev_lookup;
  logic ev_hit;
  logic ev_miss;
  logic ev_tag_miss;
  logic ev_eviction;
  logic [3:0] scan_out;

  localparam logic [2:0] SLICE = 3'd5;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  dct_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .slice_id    (SLICE),
    .predict     (1'b1),
    .lane0_valid (lane0_valid),
    .lane0_flit  (lane0_flit),
    .lane0_link  (lane0_link),
    .lane1_valid (lane1_valid),
    .lane1_flit  (lane1_flit),
    .lane1_link  (lane1_link),
    .in_credit   (in_credit),
    .rsp_valid   (rsp_valid),
    .rsp_flit    (rsp_flit),
    .rsp_link    (rsp_link),
    .rsp_credit  (rsp_credit),
    .cmd_valid   (cmd_valid),
    .cmd_flit    (cmd_flit),
    .cmd_wide    (cmd_wide),
    .cmd_credit  (1'b0),
    .far_valid   (far_valid),
    .far_flit    (far_flit),
    .far_credit  (1'b0),
    .meta_valid  (1'b0),
    .meta_flit   ('0),
    .meta_credit (meta_credit),
    .ready       (ready),
    .ev_lookup   (ev_lookup),
    .ev_hit      (ev_hit),
    .ev_miss     (ev_miss),
    .ev_tag_miss (ev_tag_miss),
    .ev_eviction (ev_eviction),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // Checks and the received responses
  int errors = 0;
  longint cycle = 0;
  int in_credits = 0;
  logic [29:0] received [4][$];

  function automatic void check(string name, bit condition, string detail = "");
    $display("[%0d] CHECK %s: %s %s", cycle, name, condition ? "PASS" : "FAIL", detail);
    if (!condition) begin
      errors++;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && in_credit === 1'b1) begin
      in_credits++;
    end
    if (core_rst_n && rsp_valid === 1'b1) begin
      received[rsp_link].push_back(rsp_flit[29:0]);
      if (rsp_flit[31:30] != STATUS_ERROR || rsp_flit[34:32] != SLICE || rsp_flit[47:35] != 13'd0) begin
        check($sformatf("response %h on link %0d", rsp_flit, rsp_link), 1'b0, "fields other than expected");
      end
    end
    if (cycle > 3000) begin
      check("watchdog", 1'b0, "run still going after 3000 cycles");
      finish_run();
    end
  end

  // Request stimulus
  task automatic send_reserved(input logic [1:0] link, input logic [29:0] id);
    wait (in_credits > 0);
    @(negedge core_clk);
    lane0_valid = 1'b1;
    lane0_link = link;
    lane0_flit = {id, 16'h0, 4'd2, 46'(id) << 6};
    in_credits--;
    @(negedge core_clk);
    lane0_valid = 1'b0;
    lane0_flit = '0;
  endtask

  task automatic pulse_rsp_credit(input int link);
    @(negedge core_clk);
    rsp_credit[link] = 1'b1;
    @(negedge core_clk);
    rsp_credit[link] = 1'b0;
  endtask

  // The slice holds four responses of one link when the top has taken that link's credits back
  // late. Link 2 gets no credit until four of its responses wait, while requests of link 0 pass
  // through S3, and the four must then leave in order and unchanged. The queue is held full
  // with its head at each of its four entries in turn: between two full rounds a single
  // response of link 2 is queued and released, which moves the head on by one.
  task automatic hold_link_2(input int count, input int round);
    logic [29:0] held [$];
    logic [29:0] passing [$];
    int start_2;
    int start_0;
    start_2 = received[2].size();
    start_0 = received[0].size();
    for (int k = 0; k < count; k++) begin
      held.push_back(30'h2A00_0000 | 30'(round << 20) | 30'(k * 30'h0001_1111));
      send_reserved(2'd2, held[k]);
    end
    repeat (20) @(posedge core_clk);
    for (int k = 0; k < 2; k++) begin
      passing.push_back(30'h1500_0000 | 30'(round << 20) | 30'(k * 30'h0002_2221));
      send_reserved(2'd0, passing[k]);
      pulse_rsp_credit(0);
    end
    repeat (20) @(posedge core_clk);
    check($sformatf("round %0d: link 2 sends nothing without a credit", round), received[2].size() == start_2);
    check($sformatf("round %0d: link 0 answered meanwhile", round), received[0].size() == start_0 + 2
          && received[0][start_0] == passing[0] && received[0][start_0 + 1] == passing[1]);
    for (int k = 0; k < count; k++) begin
      pulse_rsp_credit(2);
      repeat (8) @(posedge core_clk);
    end
    check($sformatf("round %0d: link 2 sends its %0d held responses", round, count),
          received[2].size() == start_2 + count, $sformatf("%0d responses", received[2].size() - start_2));
    for (int k = 0; k < count && start_2 + k < received[2].size(); k++) begin
      check($sformatf("round %0d: link 2 held response %0d", round, k), received[2][start_2 + k] == held[k],
            $sformatf("ID %h, sent %h", received[2][start_2 + k], held[k]));
    end
  endtask

  task automatic test_full_link_queue();
    for (int link = 0; link < 4; link++) begin
      if (link != 0 && link != 2) begin
        pulse_rsp_credit(link);
        pulse_rsp_credit(link);
      end
    end
    for (int round = 0; round < 4; round++) begin
      hold_link_2(4, 2 * round);
      if (round < 3) begin
        hold_link_2(1, 2 * round + 1);
      end
    end
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_link_queue";
    end
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (ready === 1'b1);
    repeat (20) @(posedge core_clk);
    case (test_name)
      "full_link_queue": test_full_link_queue();
      default: check($sformatf("unknown test %s", test_name), 1'b0);
    endcase
    finish_run();
  end

endmodule
