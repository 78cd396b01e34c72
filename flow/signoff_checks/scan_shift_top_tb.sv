// Scan shift through the eight chains of a dct_top netlist and its slices
module scan_shift_top_tb #(
  parameter int LENGTH0 = 0,
  parameter int LENGTH1 = 0,
  parameter int LENGTH2 = 0,
  parameter int LENGTH3 = 0,
  parameter int LENGTH4 = 0,
  parameter int LENGTH5 = 0,
  parameter int LENGTH6 = 0,
  parameter int LENGTH7 = 0,
  parameter int PATTERN = 512
);

  localparam int LENGTH [8] = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7};

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  // Both clocks pulse together in shift, so the lockup latch after the apb_clk flops of
  // chain 0 holds their last bit through the core_clk edge.
  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Functional inputs stay idle and both resets are held, since shift ignores them
  /* verilator lint_off PINMISSING */
  dct_top dut (
    .core_clk(clock),
    .core_rst_n(1'b0),
    .apb_clk(clock),
    .apb_rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req0_valid(1'b0),
    .req0_flit(96'd0),
    .req1_valid(1'b0),
    .req1_flit(96'd0),
    .req2_valid(1'b0),
    .req2_flit(96'd0),
    .req3_valid(1'b0),
    .req3_flit(96'd0),
    .rsp0_credit(1'b0),
    .rsp1_credit(1'b0),
    .rsp2_credit(1'b0),
    .rsp3_credit(1'b0),
    .hbm0_credit(1'b0),
    .hbm1_credit(1'b0),
    .meta_valid(1'b0),
    .meta_flit(128'd0),
    .far_credit(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0)
  );
  /* verilator lint_on PINMISSING */

  // Pattern of each chain, one bit a cycle
  logic [7:0] sent [CYCLES];
  int unsigned state = 32'h1ace_b00c;
  int errors [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int compared [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int total_errors = 0;
  int total_compared = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[7:0];
    end
    for (int chain = 0; chain < 8; chain++) begin
      if (LENGTH[chain] <= 0) begin
        $display("scan_shift: FAIL chain %0d has no length", chain);
        $fatal(1);
      end
    end

    // scan_in changes at the falling edge, and scan_out is sampled just
    // before the next rising edge, LENGTH cycles after its bit went in.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      #5 clock = 1'b1;
      #4;
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[cycle - LENGTH[chain] + 1][chain]) begin
            if (errors[chain] < 5) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[cycle - LENGTH[chain] + 1][chain]);
            end
            errors[chain]++;
          end
        end
      end
      #1 clock = 1'b0;
    end

    for (int chain = 0; chain < 8; chain++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared, %0d errors", chain, LENGTH[chain],
               compared[chain], errors[chain]);
      total_errors += errors[chain];
      total_compared += compared[chain];
    end
    if (total_errors != 0 || total_compared != 8 * PATTERN) begin
      $display("scan_shift: FAIL");
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
