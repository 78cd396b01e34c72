// Response crossbar from the eight slices to the four response links.
// Each slice's response is registered as it arrives. Each slice and link pair has a 2-entry
// egress queue, credited to the slice, which a registered response passes straight through when
// it is empty. Each link picks one queue head per cycle in
// round-robin order over the slices while it holds a mesh credit, and registers it at the pins.
// A taken response is reported to the request crossbar, which returns that pair's credit.
module dct_rsp_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             link_enable,
  input  logic             link_open,

  input  logic [7:0]       slice_valid,
  input  logic [7:0][47:0] slice_flit,
  input  logic [7:0][1:0]  slice_link,
  output logic [7:0][3:0]  slice_credit,
  output logic [7:0][3:0]  response_taken,

  output logic [3:0]       rsp_valid,
  output logic [3:0][47:0] rsp_flit,
  input  logic [3:0]       rsp_credit
);

  logic [7:0][3:0]       arrive;
  logic [7:0][3:0]       push;
  logic [7:0][3:0]       pop;
  logic [7:0][3:0]       taken;
  logic [7:0][3:0][1:0]  count;
  logic [7:0][3:0]       write_pointer;
  logic [7:0][3:0]       read_pointer;
  logic [7:0][3:0]       head_valid;
  logic [7:0][3:0][1:0][31:0] entry;
  logic                  unused_fields;

  logic [3:0][4:0]       mesh_credits;
  logic [3:0][2:0]       pointer;
  logic [3:0]            send;
  logic [3:0][2:0]       pick;
  logic [3:0][31:0]      pick_flit;

  logic [7:0][3:0][1:0]  pending_credits;
  logic [7:0][3:0]       credit_send;

  logic [7:0]            in_valid;
  logic [7:0][31:0]      in_flit;
  logic [7:0][1:0]       in_link;

  // Response registers
  // A slice in column 3 lies about 520 um from the egress at the west end, and that wire came on
  // top of the arbitration: after the clock tree the paths from u_slice6 and u_slice7 to the
  // egress registers and the slice credits missed setup by up to 147 ps at SS (runs tb06 and
  // tb07). Each slice's response is therefore registered on its way in, as Top design, section
  // Timing, provides, which adds one cycle to the hit latency and to each pair's credit loop.
  // The flit and link registers load in every cycle, so that no clock-gate enable waits for
  // that wire. The slice's response register is zero in reset, so they are clear from the
  // second reset edge on, as the entries behind them are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      in_flit[s] <= slice_flit[s][31:0];
      in_link[s] <= slice_link[s];
    end
  end

  // Egress queues
  // A response uses flit bits [34:0] only, and bits [34:32] name the slice, which the egress
  // knows from the queue. The queues keep bits [31:0], and the egress sends the rest itself.
  // The entry at the write pointer loads every response that arrives for its link, and the
  // pointer moves only on a push, so the link arbiter stays off the clock-gate enables. The
  // slice sends only against the queue's two credits, which it gets back only once a response
  // is taken, so the response register and the queue together hold at most two responses of a
  // pair, and an arriving response always finds that entry free, also when it passes straight
  // through.
  // An entry loads the response register in every reset cycle, because reset opens its clock
  // gate, and that register is clear from the second reset edge. The entries are therefore
  // clear from the third reset edge on and need no reset gates of their own.
  assign unused_fields = &{1'b0, slice_flit[0][47:32], slice_flit[1][47:32], slice_flit[2][47:32],
                           slice_flit[3][47:32], slice_flit[4][47:32], slice_flit[5][47:32],
                           slice_flit[6][47:32], slice_flit[7][47:32]};

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    for (genvar l = 0; l < 4; l++) begin : gen_link
      assign arrive[s][l] = in_valid[s] && (in_link[s] == 2'(l));
      assign push[s][l] = arrive[s][l] && !((count[s][l] == 2'd0) && taken[s][l]);
      assign pop[s][l] = taken[s][l] && (count[s][l] != 2'd0);
      assign head_valid[s][l] = (count[s][l] != 2'd0) || arrive[s][l];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[s][l] <= 2'd0;
          write_pointer[s][l] <= 1'b0;
          read_pointer[s][l] <= 1'b0;
        end else begin
          count[s][l] <= count[s][l] + 2'(push[s][l]) - 2'(pop[s][l]);
          write_pointer[s][l] <= write_pointer[s][l] ^ push[s][l];
          read_pointer[s][l] <= read_pointer[s][l] ^ pop[s][l];
        end
      end

      for (genvar i = 0; i < 2; i++) begin : gen_entry
        logic        entry_clk;
        logic [31:0] data;

        dct_clock_gate u_gate (
          .clk         (clk),
          .enable      ((arrive[s][l] && (write_pointer[s][l] == 1'(i))) || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          data <= in_flit[s];
        end

        assign entry[s][l][i] = data;
      end
    end
  end

  // Link arbiters
  // The picked head is one of 24 sources per link (each slice's registered response and its two
  // entries), selected by one-hot terms in a single AND-OR.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      send[l] = 1'b0;
      pick[l] = 3'd0;
      for (int step = 7; step >= 0; step--) begin
        if (head_valid[pointer[l] + 3'(step)][l]) begin
          send[l] = 1'b1;
          pick[l] = pointer[l] + 3'(step);
        end
      end
      send[l] = send[l] && (mesh_credits[l] != 5'd0);
      pick_flit[l] = '0;
      for (int s = 0; s < 8; s++) begin
        taken[s][l] = send[l] && (pick[l] == 3'(s));
        pick_flit[l] = pick_flit[l]
                     | (in_flit[s] & {32{taken[s][l] && (count[s][l] == 2'd0)}})
                     | (entry[s][l][0] & {32{taken[s][l] && (count[s][l] != 2'd0) && !read_pointer[s][l]}})
                     | (entry[s][l][1] & {32{taken[s][l] && (count[s][l] != 2'd0) && read_pointer[s][l]}});
      end
    end
  end

  // Egress registers and mesh credits
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        rsp_valid[l] <= 1'b0;
        rsp_flit[l] <= '0;
        mesh_credits[l] <= 5'd0;
        pointer[l] <= 3'd0;
      end else begin
        rsp_valid[l] <= send[l];
        rsp_flit[l] <= send[l] ? {13'd0, pick[l], pick_flit[l]} : '0;
        if (send[l]) begin
          pointer[l] <= pick[l] + 3'd1;
        end
        mesh_credits[l] <= mesh_credits[l] + 5'(rsp_credit[l] && link_open) - 5'(send[l]);
      end
    end
  end

  // Credits to the slices and the request crossbar
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 4; l++) begin
        credit_send[s][l] = link_enable && ((pending_credits[s][l] != 2'd0) || taken[s][l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (!rst_n) begin
          pending_credits[s][l] <= 2'd2;
          slice_credit[s][l] <= 1'b0;
          response_taken[s][l] <= 1'b0;
        end else begin
          pending_credits[s][l] <= pending_credits[s][l] + 2'(taken[s][l]) - 2'(credit_send[s][l]);
          slice_credit[s][l] <= credit_send[s][l];
          response_taken[s][l] <= taken[s][l];
        end
      end
    end
  end

  // simulation check: begin
`ifndef SYNTHESIS
  // Credit bound, checked in simulation only: the flow synthesizes with SYNTHESIS defined,
  // so that the netlist is the same as without the check. A simulation starts from random
  // register states, and rst_n is itself a register, so the check waits until this unit
  // has seen its first reset cycle.
  logic seen_reset = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) seen_reset <= 1'b1;
  end

  for (genvar s = 0; s < 8; s++) begin : gen_bound_slice
    for (genvar l = 0; l < 4; l++) begin : gen_bound_link
      always_ff @(posedge clk) begin
        if (seen_reset && rst_n && arrive[s][l]) begin
          assert (count[s][l] < 2'd2)
            else $error("dct_rsp_xbar: slice %0d sent a response for link %0d with both entries held (credit overrun)", s, l);
        end
      end
    end
  end
`endif
  // simulation check: end

endmodule
