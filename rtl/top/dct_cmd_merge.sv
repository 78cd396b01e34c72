// Merge of the slices' commands onto the two HBM links and the far-memory link.
// Every slice writes its HBM commands into its own 4-entry buffer, which passes an arriving
// command straight through when it is taken at once. Each HBM link serves four slices in
// round-robin order and packs two 64-bit commands into one flit, or sends a metadata write
// alone, keeping each slice's commands in order. Far commands pass through a chain of four
// stages, one per slice column, from west to east. A stage weights its upstream input by the
// number of slices behind it, so every slice gets one eighth of the link.
// A buffer entry loads its write data in every reset cycle, because reset opens its clock gate,
// and that data comes from a register that is zero in reset (a slice output or a stage
// register). The entries are therefore clear from the second reset edge on and need no reset
// gates of their own. Reads use one-hot selects.
module dct_cmd_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              link_enable,
  input  logic              link_open,

  input  logic [7:0]        slice_cmd_valid,
  input  logic [7:0][127:0] slice_cmd_flit,
  input  logic [7:0]        slice_cmd_wide,
  output logic [7:0]        slice_cmd_credit,

  input  logic [7:0]        slice_far_valid,
  input  logic [7:0][95:0]  slice_far_flit,
  output logic [7:0]        slice_far_credit,

  output logic [1:0]        hbm_valid,
  output logic [1:0][127:0] hbm_flit,
  input  logic [1:0]        hbm_credit,

  output logic              far_valid,
  output logic [95:0]       far_flit,
  input  logic              far_credit
);

  localparam int CommandDepth = 4;

  localparam logic [1:0] Upstream = 2'd0;
  localparam logic [1:0] LocalA = 2'd1;
  localparam logic [1:0] LocalB = 2'd2;

  // Command buffers
  logic [7:0][2:0]   command_count;
  logic [7:0]        command_pop;
  logic [7:0][128:0] command_head;
  logic [7:0]        command_available;
  logic [7:0][2:0]   command_pending;
  logic [7:0]        command_credit_send;

  // No command uses bits [68:64] (a metadata write leaves them out, and a 64-bit command uses
  // [63:0] only), and no far command uses bits [44:32] or bit 95 (far kinds are 1 to 3), so the
  // buffers do not keep them. The slices tie these outputs, and a register that kept one would
  // have no constrained path.
  logic unused_fields;

  assign unused_fields = &{1'b0, slice_cmd_flit[0][68:64], slice_cmd_flit[1][68:64], slice_cmd_flit[2][68:64],
                           slice_cmd_flit[3][68:64], slice_cmd_flit[4][68:64], slice_cmd_flit[5][68:64],
                           slice_cmd_flit[6][68:64], slice_cmd_flit[7][68:64],
                           slice_far_flit[0][44:32], slice_far_flit[1][44:32], slice_far_flit[2][44:32],
                           slice_far_flit[3][44:32], slice_far_flit[4][44:32], slice_far_flit[5][44:32],
                           slice_far_flit[6][44:32], slice_far_flit[7][44:32],
                           slice_far_flit[0][95], slice_far_flit[1][95], slice_far_flit[2][95],
                           slice_far_flit[3][95], slice_far_flit[4][95], slice_far_flit[5][95],
                           slice_far_flit[6][95], slice_far_flit[7][95]};

  // The arriving command queues behind the stored ones and is taken in the cycle that it
  // arrives when the buffer is empty, and then not kept. The entry at the write pointer loads
  // every arriving command and the pointer moves only on a write, so the HBM packing stays off
  // the clock-gate enables. The slice sends only against the buffer's credits, so that entry
  // is always free when a command arrives.
  for (genvar s = 0; s < 8; s++) begin : gen_command
    logic [CommandDepth-1:0][128:0] entry;
    logic [128:0]                   incoming;
    logic [CommandDepth-1:0]        write_select;
    logic [CommandDepth-1:0]        read_select;
    logic [CommandDepth-1:0]        head_select;
    logic [128:0]                   stored_head;
    logic                           stored_pop;
    logic                           write;

    assign incoming = {slice_cmd_wide[s], slice_cmd_flit[s][127:69], 5'd0, slice_cmd_flit[s][63:0]};
    assign stored_pop = command_pop[s] && (command_count[s] != 3'd0);
    assign write = slice_cmd_valid[s] && !(command_pop[s] && (command_count[s] == 3'd0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= CommandDepth'(1);
        read_select <= CommandDepth'(1);
        command_count[s] <= 3'd0;
      end else begin
        if (write) begin
          write_select <= {write_select[CommandDepth-2:0], write_select[CommandDepth-1]};
        end
        if (stored_pop) begin
          read_select <= {read_select[CommandDepth-2:0], read_select[CommandDepth-1]};
        end
        command_count[s] <= command_count[s] + 3'(write) - 3'(stored_pop);
      end
    end

    for (genvar i = 0; i < CommandDepth; i++) begin : gen_entry
      logic         entry_clk;
      logic [128:0] data;

      dct_clock_gate u_gate (
        .clk         (clk),
        .enable      ((slice_cmd_valid[s] && write_select[i]) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= incoming;
      end

      assign entry[i] = data;
    end

    assign head_select = (command_count[s] != 3'd0) ? read_select : '0;

    always_comb begin
      stored_head = '0;
      for (int i = 0; i < CommandDepth; i++) begin
        stored_head = stored_head | (entry[i] & {129{head_select[i]}});
      end
    end

    assign command_available[s] = (command_count[s] != 3'd0) || slice_cmd_valid[s];
    assign command_head[s] = stored_head | (incoming & {129{command_count[s] == 3'd0}});

    // Credit return
    assign command_credit_send[s] = link_enable && ((command_pending[s] != 3'd0) || command_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_pending[s] <= 3'(CommandDepth);
        slice_cmd_credit[s] <= 1'b0;
      end else begin
        command_pending[s] <= command_pending[s] + 3'(command_pop[s]) - 3'(command_credit_send[s]);
        slice_cmd_credit[s] <= command_credit_send[s];
      end
    end
  end

  // HBM flit packing
  for (genvar h = 0; h < 2; h++) begin : gen_hbm
    logic [1:0]   pointer;
    logic [4:0]   credits;
    logic         first_found;
    logic         second_found;
    logic [1:0]   first;
    logic [1:0]   second;
    logic         first_wide;
    logic         pair_other;
    logic         send;
    logic [3:0]   first_select;
    logic [3:0]   wide_select;
    logic [3:0]   second_select;
    logic [127:0] flit;
    logic [3:0]   available;
    logic [3:0]   narrow;
    logic [3:0][128:0] head;

    for (genvar k = 0; k < 4; k++) begin : gen_view
      assign available[k] = command_available[4*h+k];
      assign head[k] = command_head[4*h+k];
      assign narrow[k] = !command_head[4*h+k][128];
    end

    // The first pick is the next slice in round-robin order with a command. A 64-bit command
    // pairs with the 64-bit head of a later slice in that order. A slice sends at most one
    // command per flit, so its commands leave in their order.
    always_comb begin
      first_found = 1'b0;
      second_found = 1'b0;
      first = 2'd0;
      second = 2'd0;
      for (int step = 0; step < 4; step++) begin
        if (available[pointer + 2'(step)]) begin
          if (!first_found) begin
            first_found = 1'b1;
            first = pointer + 2'(step);
          end else if (!second_found && narrow[pointer + 2'(step)]) begin
            second_found = 1'b1;
            second = pointer + 2'(step);
          end
        end
      end
      first_wide = !narrow[first];
      pair_other = !first_wide && second_found;
      send = first_found && (credits != 5'd0);
      first_select = first_found ? (4'd1 << first) : 4'd0;
      wide_select = first_wide ? first_select : 4'd0;
      second_select = pair_other ? (4'd1 << second) : 4'd0;

      flit = '0;
      for (int k = 0; k < 4; k++) begin
        flit[63:0] = flit[63:0] | (head[k][63:0] & {64{first_select[k]}});
        flit[127:64] = flit[127:64]
                     | (head[k][127:64] & {64{wide_select[k]}})
                     | (head[k][63:0] & {64{second_select[k]}});
      end

      for (int k = 0; k < 4; k++) begin
        command_pop[4*h+k] = send && (first_select[k] || second_select[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= 2'd0;
        credits <= 5'd0;
        hbm_valid[h] <= 1'b0;
        hbm_flit[h] <= '0;
      end else begin
        credits <= credits + 5'(hbm_credit[h] && link_open) - 5'(send);
        hbm_valid[h] <= send;
        hbm_flit[h] <= send ? flit : '0;
        if (send) begin
          pointer <= (pair_other ? second : first) + 2'd1;
        end
      end
    end
  end

  // Far-memory chain
  logic [7:0]       local_valid;
  logic [7:0][95:0] local_head;
  logic [7:0]       local_pop;
  logic [3:0]       stage_send;
  logic [3:0]       stage_room;
  logic [4:0]       far_credits;

  // One entry per slice is enough, because a slice's share of the far link is one eighth of a
  // flit per cycle and the slice keeps its own far queue.
  for (genvar s = 0; s < 8; s++) begin : gen_far_local
    logic        entry_clk;
    logic [95:0] data;
    logic        pending;
    logic        credit_send;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_valid[s] <= 1'b0;
      end else begin
        local_valid[s] <= (local_valid[s] && !local_pop[s]) || slice_far_valid[s];
      end
    end

    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_far_valid[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {1'b0, slice_far_flit[s][94:45], 13'd0, slice_far_flit[s][31:0]};
    end

    assign local_head[s] = data;

    // Credit return
    assign credit_send = link_enable && (pending || local_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b1;
        slice_far_credit[s] <= 1'b0;
      end else begin
        pending <= (pending || local_pop[s]) && !credit_send;
        slice_far_credit[s] <= credit_send;
      end
    end
  end

  // Stages 0 to 2 end in a 2-entry output queue, which the next stage reads and pops in the
  // same cycle. A stage writes its queue only while it holds at most one flit, so the pop never
  // has to reach back into the stage's own decision, and one flit per cycle still passes.
  // Stage 3 ends in the far link's output register.
  logic [3:0]       upstream_valid;
  logic [3:0][95:0] upstream_flit;
  logic [3:0]       upstream_taken;

  assign upstream_valid[0] = 1'b0;
  assign upstream_flit[0] = '0;

  for (genvar c = 0; c < 4; c++) begin : gen_far_stage
    localparam int Slots = 2 * c + 2;

    logic [2:0]  position;
    logic [1:0]  preferred;
    logic [1:0]  pick;
    logic [95:0] pick_flit;

    // Weighted round robin
    // Positions 0 to 2c-1 prefer the upstream input, then one each for the two local slices.
    always_comb begin
      if (position == 3'(Slots - 2)) begin
        preferred = LocalA;
      end else if (position == 3'(Slots - 1)) begin
        preferred = LocalB;
      end else begin
        preferred = Upstream;
      end

      case (preferred)
        Upstream: pick = upstream_valid[c] ? Upstream : (local_valid[2*c] ? LocalA : LocalB);
        LocalA:   pick = local_valid[2*c] ? LocalA : (local_valid[2*c+1] ? LocalB : Upstream);
        default:  pick = local_valid[2*c+1] ? LocalB : (upstream_valid[c] ? Upstream : LocalA);
      endcase
    end

    assign stage_send[c] = (upstream_valid[c] || local_valid[2*c] || local_valid[2*c+1]) && stage_room[c];
    assign upstream_taken[c] = stage_send[c] && (pick == Upstream);
    assign local_pop[2*c] = stage_send[c] && (pick == LocalA);
    assign local_pop[2*c+1] = stage_send[c] && (pick == LocalB);

    // The picked flit is zero when the stage sends nothing.
    assign pick_flit = (upstream_flit[c] & {96{upstream_taken[c]}})
                     | (local_head[2*c] & {96{local_pop[2*c]}})
                     | (local_head[2*c+1] & {96{local_pop[2*c+1]}});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position <= 3'd0;
      end else if (stage_send[c]) begin
        position <= (position == 3'(Slots - 1)) ? 3'd0 : position + 3'd1;
      end
    end

    if (c < 3) begin : gen_queue
      logic [1:0]       count;
      logic             write_pointer;
      logic             read_pointer;
      logic [1:0][95:0] entry;

      assign stage_room[c] = count != 2'd2;
      assign upstream_valid[c+1] = count != 2'd0;
      assign upstream_flit[c+1] = read_pointer ? entry[1] : entry[0];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= 2'd0;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          count <= count + 2'(stage_send[c]) - 2'(upstream_taken[c+1]);
          write_pointer <= write_pointer ^ stage_send[c];
          read_pointer <= read_pointer ^ upstream_taken[c+1];
        end
      end

      for (genvar i = 0; i < 2; i++) begin : gen_entry
        logic        entry_clk;
        logic [95:0] data;

        dct_clock_gate u_gate (
          .clk         (clk),
          .enable      ((stage_send[c] && (write_pointer == 1'(i))) || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          data <= pick_flit;
        end

        assign entry[i] = data;
      end
    end else begin : gen_output
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          far_valid <= 1'b0;
          far_flit <= '0;
        end else begin
          far_valid <= stage_send[c];
          far_flit <= pick_flit;
        end
      end
    end
  end

  // Far link
  assign stage_room[3] = far_credits != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_credits <= 5'd0;
    end else begin
      far_credits <= far_credits + 5'(far_credit && link_open) - 5'(stage_send[3]);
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

  for (genvar s = 0; s < 8; s++) begin : gen_bound
    always_ff @(posedge clk) begin
      if (seen_reset && rst_n && slice_cmd_valid[s]) begin
        assert (command_count[s] < 3'(CommandDepth))
          else $error("dct_cmd_merge: slice %0d sent a command with all %0d entries held (credit overrun)", s, CommandDepth);
      end
    end
  end
`endif
  // simulation check: end

endmodule
