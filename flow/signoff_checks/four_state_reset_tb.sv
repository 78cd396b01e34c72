// Four-state reset of dct_top: no control output unknown after the minimum reset lengths
`timescale 1ps / 1ps

module four_state_reset_tb;

  localparam int CORE_PERIOD = 1250;
  localparam int APB_PERIOD = 10000;
  // Checks start once both minimum lengths have passed (8 core_clk and 4 apb_clk edges,
  // the first apb_clk edge at 8.1 ns), and the resets rise after 48 and 6 edges.
  localparam int CHECK_START = 40200;
  localparam int RELEASE = 60300;
  localparam int RUN_CYCLES = 400;
  localparam int READ_CYCLE = 320;
  localparam int CONTROLS = 14;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;

  wire [7:0] scan_out;
  wire [3:0] req_credit;
  wire [3:0] rsp_valid;
  wire [47:0] rsp_flit [4];
  wire [1:0] hbm_valid;
  wire [127:0] hbm_flit [2];
  wire meta_credit;
  wire far_valid;
  wire [95:0] far_flit;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Clocks, apb_clk on an unrelated phase
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #3100;
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  // Every input other than the resets and the one APB read stays 0
  dct_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .req0_valid(1'b0),
    .req0_flit(96'd0),
    .req0_credit(req_credit[0]),
    .req1_valid(1'b0),
    .req1_flit(96'd0),
    .req1_credit(req_credit[1]),
    .req2_valid(1'b0),
    .req2_flit(96'd0),
    .req2_credit(req_credit[2]),
    .req3_valid(1'b0),
    .req3_flit(96'd0),
    .req3_credit(req_credit[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_flit(rsp_flit[0]),
    .rsp0_credit(1'b0),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_flit(rsp_flit[1]),
    .rsp1_credit(1'b0),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_flit(rsp_flit[2]),
    .rsp2_credit(1'b0),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_flit(rsp_flit[3]),
    .rsp3_credit(1'b0),
    .hbm0_valid(hbm_valid[0]),
    .hbm0_flit(hbm_flit[0]),
    .hbm0_credit(1'b0),
    .hbm1_valid(hbm_valid[1]),
    .hbm1_flit(hbm_flit[1]),
    .hbm1_credit(1'b0),
    .meta_valid(1'b0),
    .meta_flit(128'd0),
    .meta_credit(meta_credit),
    .far_valid(far_valid),
    .far_flit(far_flit),
    .far_credit(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Control outputs, in the order of the names below
  wire [CONTROLS-1:0] controls = {apb_pslverr, apb_pready, far_valid, meta_credit, hbm_valid, rsp_valid, req_credit};
  string names [CONTROLS] = '{"req0_credit", "req1_credit", "req2_credit", "req3_credit",
                              "rsp0_valid", "rsp1_valid", "rsp2_valid", "rsp3_valid",
                              "hbm0_valid", "hbm1_valid", "meta_credit", "far_valid",
                              "apb_pready", "apb_pslverr"};

  // Checked at every falling core_clk edge from the end of both minimum lengths on
  bit checking = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  int credits [5] = '{0, 0, 0, 0, 0};
  int errors = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("four_state_reset: %s is %b at %0t ps", names[index], controls[index], $time);
          end
          unknown[index]++;
        end
      end
      for (int link = 0; link < 4; link++) begin
        if (req_credit[link] === 1'b1) begin
          credits[link]++;
        end
      end
      if (meta_credit === 1'b1) begin
        credits[4]++;
      end
    end
  end

  // Reset, the clear and one register read
  bit read_done = 1'b0;
  logic read_error;
  logic [31:0] read_data;

  initial begin
    #CHECK_START checking = 1'b1;
    #(RELEASE - CHECK_START);
    core_rst_n = 1'b1;
    #1700 apb_rst_n = 1'b1;
    $display("four_state_reset: resets released at %0t ps", $time);

    repeat (READ_CYCLE) @(posedge core_clk);
    @(posedge apb_clk) #1000;
    apb_psel = 1'b1;
    apb_paddr = 12'h008;
    @(posedge apb_clk) #1000;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 64 && !read_done; cycle++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_done = 1'b1;
        read_error = apb_pslverr;
        read_data = apb_prdata;
      end
      #1000;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (RUN_CYCLES - READ_CYCLE) @(posedge core_clk);
    checking = 1'b0;

    // Verdict
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("four_state_reset: %s unknown in %0d of %0d samples", names[index], unknown[index], samples);
        errors++;
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (credits[link] != 8) begin
        $display("four_state_reset: req%0d_credit pulsed %0d times, expected 8", link, credits[link]);
        errors++;
      end
    end
    if (credits[4] != 4) begin
      $display("four_state_reset: meta_credit pulsed %0d times, expected 4", credits[4]);
      errors++;
    end
    if (!read_done) begin
      $display("four_state_reset: STATUS read got no apb_pready");
      errors++;
    end else begin
      $display("four_state_reset: STATUS read 0x%h, pslverr %b", read_data, read_error);
      if ($isunknown(read_error) || $isunknown(read_data)) begin
        errors++;
      end
    end
    $display("four_state_reset: %0d controls checked in %0d samples, credits %0d %0d %0d %0d and %0d", CONTROLS,
             samples, credits[0], credits[1], credits[2], credits[3], credits[4]);
    if (errors != 0 || samples < RUN_CYCLES) begin
      $display("four_state_reset: FAIL");
    end else begin
      $display("four_state_reset: PASS");
    end
    $finish;
  end

endmodule
