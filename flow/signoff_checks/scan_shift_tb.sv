// Scan shift through the four chains of a dct_slice netlist
module scan_shift_tb #(
  parameter int LENGTH0 = 0,
  parameter int LENGTH1 = 0,
  parameter int LENGTH2 = 0,
  parameter int LENGTH3 = 0,
  parameter int PATTERN = 512
);

  localparam int LENGTH [4] = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
  localparam int LONGEST = (LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1) > (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3) ?
                           (LENGTH0 > LENGTH1 ? LENGTH0 : LENGTH1) : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3);
  localparam int CYCLES = LONGEST + PATTERN;

  logic core_clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  // Functional inputs stay idle and reset is held, since shift ignores them
  /* verilator lint_off PINMISSING */
  dct_slice dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .slice_id(3'd0),
    .predict(1'b0),
    .lane0_valid(1'b0),
    .lane0_flit(96'd0),
    .lane0_link(2'd0),
    .lane1_valid(1'b0),
    .lane1_flit(96'd0),
    .lane1_link(2'd0),
    .rsp_credit(4'd0),
    .cmd_credit(1'b0),
    .far_credit(1'b0),
    .meta_valid(1'b0),
    .meta_flit(128'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on PINMISSING */

  // Pattern of each chain, one bit a cycle
  logic [3:0] sent [CYCLES];
  int unsigned state = 32'h1ace_b00c;
  int errors [4] = '{0, 0, 0, 0};
  int compared [4] = '{0, 0, 0, 0};

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[3:0];
    end
    for (int chain = 0; chain < 4; chain++) begin
      if (LENGTH[chain] <= 0) begin
        $display("scan_shift: FAIL chain %0d has no length", chain);
        $fatal(1);
      end
    end

    // scan_in changes at the falling edge, and scan_out is sampled just
    // before the next rising edge, LENGTH cycles after its bit went in.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      #5 core_clk = 1'b1;
      #4;
      for (int chain = 0; chain < 4; chain++) begin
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
      #1 core_clk = 1'b0;
    end

    for (int chain = 0; chain < 4; chain++) begin
      $display("scan_shift: chain %0d length %0d, %0d bits compared, %0d errors", chain, LENGTH[chain],
               compared[chain], errors[chain]);
    end
    if (errors[0] + errors[1] + errors[2] + errors[3] != 0 || compared[0] + compared[1] + compared[2] + compared[3] != 4 * PATTERN) begin
      $display("scan_shift: FAIL");
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
