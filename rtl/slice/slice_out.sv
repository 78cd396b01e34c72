// Output stage (S4). Responses wait in one four-entry queue per link and leave
// from any queue whose link has an egress credit, round robin over the links; an
// empty queue passes the response of S3 straight to the output register. HBM
// commands and far commands have one queue each behind their own credit counter.
// A far entry holds a demand read with its fill, or else a write-back, and sends
// them as separate flits. A write-back keeps its slot number in the entry field.
module slice_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  // responses
  input  logic         s3_response_slot,
  input  logic [1:0]   s3_link,
  input  logic         rsp_push,
  input  logic [29:0]  rsp_id,
  input  logic [1:0]   rsp_status,
  input  logic [3:0]   rsp_credit,
  output logic         rsp_valid,
  output logic [47:0]  rsp_flit,
  output logic [1:0]   rsp_link,

  // HBM commands
  input  logic         cmd_claim,
  input  logic         cmd_push,
  input  logic         cmd_push_wide,
  input  logic [127:0] cmd_push_flit,
  input  logic         slot_push,
  input  logic [63:0]  slot_command,
  input  logic         cmd_credit,
  output logic         cmd_valid,
  output logic [127:0] cmd_flit,
  output logic         cmd_wide,
  output logic         cmd_sent,

  // far commands
  input  logic         far_claim,
  input  logic         far_push,
  input  logic         far_push_demand,
  input  logic         far_push_fill,
  input  logic [34:0]  far_push_page,
  input  logic [4:0]   far_push_line,
  input  logic [29:0]  far_push_id,
  input  logic [3:0]   far_push_hbm_way,
  input  logic [3:0]   far_push_entry,
  input  logic [31:0]  far_push_lines,
  input  logic         far_credit,
  output logic         far_valid,
  output logic [95:0]  far_flit,
  output logic         far_sent
);

  // Response credits and queue heads
  logic [4:0]  rsp_credits [4];
  logic [2:0]  rsp_count [4];
  logic [1:0]  rsp_head [4];
  logic [31:0] rsp_entry [4][4];
  logic [3:0]  rsp_candidate;
  logic [1:0]  rsp_pointer;
  logic [1:0]  rsp_choice;
  logic        rsp_from_queue;
  logic        rsp_bypass;
  logic        rsp_send;

  // The S3 operation counts as a candidate before its outcome is known, which keeps
  // the decision off the arbitration path. A park then leaves the output idle for a cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rsp_candidate[k] = (rsp_credits[k] != 5'd0) && ((rsp_count[k] != 3'd0) || (s3_response_slot && (s3_link == 2'(k))));
    end
    rsp_choice = rsp_pointer;
    for (int k = 3; k >= 0; k--) begin
      if (rsp_candidate[2'(rsp_pointer + 2'(k))]) begin
        rsp_choice = rsp_pointer + 2'(k);
      end
    end
    rsp_from_queue = rsp_candidate[rsp_choice] && (rsp_count[rsp_choice] != 3'd0);
    rsp_bypass = rsp_candidate[rsp_choice] && (rsp_count[rsp_choice] == 3'd0) && rsp_push;
    rsp_send = rsp_from_queue | rsp_bypass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pointer <= '0;
      rsp_valid <= 1'b0;
      rsp_flit <= '0;
      rsp_link <= '0;
    end else begin
      if (rsp_send) begin
        rsp_pointer <= rsp_choice + 2'd1;
      end
      rsp_valid <= rsp_send;
      rsp_link <= rsp_send ? rsp_choice : 2'd0;
      if (rsp_from_queue) begin
        rsp_flit <= {13'd0, slice_id, rsp_entry[rsp_choice][rsp_head[rsp_choice]]};
      end else if (rsp_bypass) begin
        rsp_flit <= {13'd0, slice_id, rsp_status, rsp_id};
      end else begin
        rsp_flit <= '0;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_link
    logic [4:0]  credits_q;
    logic [2:0]  count_q;
    logic [1:0]  head_q;
    logic        sent;
    logic        write;
    logic [1:0]  tail;
    logic [3:0]  entry_write;
    logic [3:0]  entry_clk;

    assign sent = rsp_send && (rsp_choice == 2'(k));
    assign write = rsp_push && (s3_link == 2'(k)) && !(rsp_bypass && (rsp_choice == 2'(k)));

    // An entry is loaded whenever S3 holds a request of this link, before its outcome
    // is known, and the count then takes it only if the response is queued. The top's
    // response credits keep a free entry at the tail for every request in S3.
    logic        load;

    assign load = s3_response_slot && (s3_link == 2'(k));
    assign tail = head_q + count_q[1:0];

    logic [2:0]  count_base;

    assign count_base = count_q - 3'(rsp_from_queue && sent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q <= '0;
        count_q <= '0;
        head_q <= '0;
      end else begin
        credits_q <= credits_q + 5'(rsp_credit[k]) - 5'(sent);
        count_q <= write ? (count_base + 3'd1) : count_base;
        head_q <= head_q + 2'(rsp_from_queue && sent);
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic [31:0] data_q;

      assign entry_write[e] = load && (tail == 2'(e));

      dct_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[e] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e])
      );

      // Entry data is read only after it is written
      always_ff @(posedge entry_clk[e]) begin
        data_q <= {rsp_status, rsp_id};
      end

      assign rsp_entry[k][e] = data_q;
    end

    assign rsp_credits[k] = credits_q;
    assign rsp_count[k] = count_q;
    assign rsp_head[k] = head_q;
  end

  // HBM command queue, written by S3 and then by a slot in one cycle
  localparam int CMD_DEPTH = 6;

  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  logic [4:0]   cmd_credits;
  logic [2:0]   cmd_head;
  logic [2:0]   cmd_count;
  logic [128:0] cmd_entry [CMD_DEPTH];
  logic         cmd_send;
  logic [2:0]   cmd_tail0;
  logic [2:0]   cmd_tail1;
  logic [CMD_DEPTH-1:0] cmd_load0;
  logic [CMD_DEPTH-1:0] cmd_load1;
  logic [CMD_DEPTH-1:0] cmd_clk;

  assign cmd_send = (cmd_count != 3'd0) && (cmd_credits != 5'd0);

  // The late S3 push only selects the new count
  logic [2:0]   cmd_count_base;

  assign cmd_count_base = cmd_count + 3'(slot_push) - 3'(cmd_send);
  assign cmd_tail0 = advance(cmd_head, cmd_count);
  assign cmd_tail1 = advance(cmd_head, cmd_count + 3'd1);
  assign cmd_sent = cmd_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_credits <= '0;
      cmd_head <= '0;
      cmd_count <= '0;
      cmd_valid <= 1'b0;
      cmd_flit <= '0;
      cmd_wide <= 1'b0;
    end else begin
      cmd_credits <= cmd_credits + 5'(cmd_credit) - 5'(cmd_send);
      cmd_head <= advance(cmd_head, 3'(cmd_send));
      cmd_count <= cmd_push ? (cmd_count_base + 3'd1) : cmd_count_base;
      cmd_valid <= cmd_send;
      cmd_flit <= cmd_send ? cmd_entry[cmd_head][127:0] : 128'd0;
      cmd_wide <= cmd_send && cmd_entry[cmd_head][128];
    end
  end

  for (genvar e = 0; e < CMD_DEPTH; e++) begin : g_cmd
    logic [128:0] data_q;

    // The tail is loaded whenever S3 may push or a slot pushes, and the entry after it
    // when both may. The late push only picks the data and the count, so the clock
    // gates see early enables. Room for both is reserved, so no valid entry is hit.
    assign cmd_load0[e] = (cmd_claim | slot_push) && (cmd_tail0 == 3'(e));
    assign cmd_load1[e] = cmd_claim && slot_push && (cmd_tail1 == 3'(e));

    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_load0[e] | cmd_load1[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (cmd_clk[e])
    );

    // Entry data is read only after it is written
    always_ff @(posedge cmd_clk[e]) begin
      data_q <= (cmd_load0[e] && cmd_push) ? {cmd_push_wide, cmd_push_flit} : {1'b0, 64'd0, slot_command};
    end

    assign cmd_entry[e] = data_q;
  end

  // Far command queue
  localparam int FAR_DEPTH = 6;
  localparam logic [2:0] FAR_DEMAND = 3'd1;
  localparam logic [2:0] FAR_FILL = 3'd2;
  localparam logic [2:0] FAR_WRITEBACK = 3'd3;

  logic [4:0]   far_credits;
  logic [2:0]   far_head;
  logic [2:0]   far_count;
  logic         far_demand_sent;
  logic [111:0] far_entry [FAR_DEPTH];
  logic [FAR_DEPTH-1:0] far_write;
  logic [FAR_DEPTH-1:0] far_clk;
  logic [2:0]   far_tail;

  // Head fields
  logic         head_demand;
  logic         head_fill;
  logic [34:0]  head_page;
  logic [4:0]   head_line;
  logic [29:0]  head_id;
  logic [3:0]   head_hbm_way;
  logic [3:0]   head_entry;
  logic [31:0]  head_lines;

  assign {head_demand, head_fill, head_page, head_line, head_id, head_hbm_way, head_entry, head_lines}
         = far_entry[far_head];

  logic         far_send;
  logic         far_send_demand;
  logic         far_pop;
  logic [95:0]  far_next_flit;

  assign far_send = (far_count != 3'd0) && (far_credits != 5'd0);
  assign far_send_demand = head_demand && !far_demand_sent;
  assign far_pop = far_send && !(far_send_demand && head_fill);
  assign far_tail = advance(far_head, far_count);
  assign far_sent = far_pop;

  logic [2:0]   far_count_base;

  assign far_count_base = far_count - 3'(far_pop);

  always_comb begin
    far_next_flit = '0;
    far_next_flit[92:58] = head_page;
    if (far_send_demand) begin
      far_next_flit[95:93] = FAR_DEMAND;
      far_next_flit[57:53] = head_line;
      far_next_flit[29:0] = head_id;
    end else if (head_fill) begin
      far_next_flit[95:93] = FAR_FILL;
      far_next_flit[57:54] = head_hbm_way;
      far_next_flit[53:50] = head_entry;
      far_next_flit[49:47] = slice_id;
      far_next_flit[31:0] = head_lines;
    end else begin
      far_next_flit[95:93] = FAR_WRITEBACK;
      far_next_flit[57:54] = head_hbm_way;
      far_next_flit[49:47] = slice_id;
      far_next_flit[46:45] = head_entry[1:0];
      far_next_flit[31:0] = head_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_credits <= '0;
      far_head <= '0;
      far_count <= '0;
      far_demand_sent <= 1'b0;
      far_valid <= 1'b0;
      far_flit <= '0;
    end else begin
      far_credits <= far_credits + 5'(far_credit) - 5'(far_send);
      far_head <= advance(far_head, 3'(far_pop));
      far_count <= far_push ? (far_count_base + 3'd1) : far_count_base;
      if (far_send) begin
        far_demand_sent <= !far_pop;
      end
      far_valid <= far_send;
      far_flit <= far_send ? far_next_flit : 96'd0;
    end
  end

  for (genvar e = 0; e < FAR_DEPTH; e++) begin : g_far
    logic [111:0] data_q;

    // Loaded whenever S3 may push, as for the HBM commands
    assign far_write[e] = far_claim && (far_tail == 3'(e));

    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (far_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (far_clk[e])
    );

    // Entry data is read only after it is written
    always_ff @(posedge far_clk[e]) begin
      data_q <= {far_push_demand, far_push_fill, far_push_page, far_push_line, far_push_id,
                 far_push_hbm_way, far_push_entry, far_push_lines};
    end

    assign far_entry[e] = data_q;
  end

endmodule
