// S1 and S2 of the slice pipeline. S1 picks one operation per cycle (slot and
// fill-done operations, then replays, then new requests) and addresses all nine
// SRAMs from its register; a cycle without an operation drains one write-buffer
// entry. An operation is taken only if the write buffer and the output queues
// have room for everything that S1 to S3 may still produce, so S3 never stalls.
// S2 merges the write buffer into the read data and compares the four tags.
module slice_lookup (
  input  logic                clk,
  input  logic                rst_n,

  // SRAM clear after reset
  input  logic                clear_active,
  input  logic [7:0]          clear_address,
  input  logic                ready,

  // S0 head
  input  logic                s0_valid,
  input  logic [95:6]         s0_flit,
  input  logic [1:0]          s0_link,
  output logic                s0_pop,

  // fill-done from the metadata input
  input  logic                fill_request,
  input  logic [3:0]          fill_entry,
  input  logic [31:0]         fill_lines,
  input  logic [7:0]          fill_set,
  output logic                fill_grant,

  // install slot operations
  input  logic                slot_request,
  input  logic [1:0]          slot_index,
  input  logic                slot_install,
  input  logic                slot_pick,
  input  logic                slot_complete,
  input  logic [34:0]         slot_page,
  input  logic [6:0]          slot_fp,
  output logic                slot_grant,

  // replay queue head
  input  logic                replay_request,
  input  logic [2:0]          replay_index,
  input  logic [1:0]          replay_link,
  input  logic [29:0]         replay_id,
  input  logic                replay_write,
  input  logic [34:0]         replay_page,
  input  logic [4:0]          replay_line,
  input  logic [6:0]          replay_fp,
  output logic                replay_grant,

  // room: entries taken and freed in each queue
  input  logic                wb_allocate,
  input  logic                wb_freed,
  input  logic                cmd_push,
  input  logic                cmd_sent,
  input  logic                far_push,
  input  logic                far_sent,
  input  logic                park_new,
  input  logic                replay_done,
  input  logic                slot_push,
  output logic                cmd_room,
  output logic                s3_cmd_claim,
  output logic                s3_far_claim,

  // write buffer drain
  input  logic                wb_drain_valid,
  input  logic [1:0]          wb_drain_index,
  input  logic [7:0]          wb_drain_set,
  output logic                s1_drain,
  output logic [1:0]          s1_drain_index,
  input  logic [7:0]          drain_mask,
  input  logic [3:0][31:0]    drain_tag_words,
  input  logic [3:0][63:0]    drain_map_words,

  // footprint read
  output logic                fp_read,
  output logic [6:0]          fp_read_index,

  // write buffer forwarding to S2
  output logic [7:0]          s1_set,
  output logic                s2_valid,
  output logic [7:0]          s2_set,
  output logic [23:0]         s2_tag,
  output logic [4:0]          s2_line,
  output logic                s2_request,
  output logic [1:0]          s2_slot_index,
  input  logic                s2_victim_present,
  input  logic [23:0]         s2_victim_tag,
  input  logic [7:0]          fwd_mask,
  input  logic [3:0][31:0]    fwd_tag_words,
  input  logic [3:0][63:0]    fwd_map_words,

  // S3 register
  output logic                s3_valid,
  output logic                s3_request,
  output logic                s3_fill,
  output logic                s3_install,
  output logic                s3_pick,
  output logic                s3_complete,
  output logic                s3_replay,
  output logic [2:0]          s3_replay_index,
  output logic [1:0]          s3_link,
  output logic [29:0]         s3_id,
  output logic                s3_write,
  output logic                s3_error,
  output logic [34:0]         s3_page,
  output logic [4:0]          s3_line,
  output logic [6:0]          s3_fp,
  output logic [3:0]          s3_entry,
  output logic [31:0]         s3_lines,
  output logic [1:0]          s3_slot,
  output logic [3:0][31:0]    s3_tag_words,
  output logic [3:0][63:0]    s3_map_words,
  output logic                s3_hit,
  output logic [1:0]          s3_hit_way,
  output logic [3:0]          s3_victim_ways,
  output logic                s2_same_page_s3,
  output logic                s2_same_set_s3,
  output logic                s3_same_page_prev,
  output logic                s3_same_line_prev
);

  // S0 decode
  logic [34:0] s0_page;
  logic [4:0]  s0_line;
  logic [15:0] s0_pc;
  logic [6:0]  s0_fp;
  logic [3:0]  s0_op;
  logic        s0_write;
  logic        s0_error;

  assign s0_page = s0_flit[45:11];
  assign s0_line = s0_flit[10:6];
  assign s0_op = s0_flit[49:46];
  assign s0_pc = s0_flit[65:50];
  assign s0_fp = s0_pc[6:0] ^ s0_pc[13:7] ^ {s0_pc[15:14], s0_line};
  assign s0_write = (s0_op == 4'd1);
  assign s0_error = (s0_op > 4'd1);

  // Pipeline registers
  logic        s1_valid;
  logic        s1_request;
  logic        s1_fill;
  logic        s1_install;
  logic        s1_pick;
  logic        s1_complete;
  logic        s1_replay;
  logic [2:0]  s1_replay_index;
  logic [1:0]  s1_link;
  logic [29:0] s1_id;
  logic        s1_write;
  logic        s1_error;
  logic [34:0] s1_page;
  logic [4:0]  s1_line;
  logic [6:0]  s1_fp;
  logic [3:0]  s1_entry;
  logic [31:0] s1_lines;
  logic [1:0]  s1_slot;
  logic [7:0]  s1_drain_set;
  logic        s1_wb_need;
  logic        s1_cmd_need;
  logic        s1_far_need;
  logic        s1_new;

  logic        s2_fill;
  logic        s2_install;
  logic        s2_pick;
  logic        s2_complete;
  logic        s2_replay;
  logic [2:0]  s2_replay_index;
  logic [1:0]  s2_link;
  logic [29:0] s2_id;
  logic        s2_write;
  logic        s2_error;
  logic [34:0] s2_page;
  logic [6:0]  s2_fp;
  logic [3:0]  s2_entry;
  logic [31:0] s2_lines;
  logic [1:0]  s2_slot;
  logic        s2_wb_need;
  logic        s2_cmd_need;
  logic        s2_far_need;
  logic        s2_new;

  logic        s3_wb_need;
  logic        s3_cmd_need;
  logic        s3_far_need;
  logic        s3_new;

  logic        s1_slot_op;
  logic        s2_slot_op;

  assign s1_slot_op = s1_install | s1_pick | s1_complete;
  assign s2_slot_op = s2_install | s2_pick | s2_complete;

  // Room. Each counter holds the free entries of its queue less those that the
  // operations in S1 to S3 may still take, so admission reads a register. An
  // operation takes its claim at issue and gives it back in S3 if it writes nothing.
  localparam logic [3:0] WB_DEPTH = 4'd4;
  localparam logic [3:0] CMD_DEPTH = 4'd6;
  localparam logic [3:0] FAR_DEPTH = 4'd6;
  localparam logic [3:0] REPLAY_DEPTH = 4'd8;

  logic [3:0]  wb_left;
  logic [3:0]  cmd_left;
  logic [3:0]  far_left;
  logic [3:0]  replay_left;
  logic        wb_room;
  logic        cmd_op_room;
  logic        far_room;
  logic        replay_room;
  logic        issue_wb;
  logic        issue_cmd;
  logic        issue_far;

  assign s3_cmd_claim = s3_cmd_need;
  assign s3_far_claim = s3_far_need;
  assign wb_room = (wb_left != 4'd0);
  assign cmd_room = (cmd_left != 4'd0);
  assign cmd_op_room = (cmd_left > 4'(slot_push));
  assign far_room = (far_left != 4'd0);
  assign replay_room = (replay_left != 4'd0);

  // The early terms are summed first. The late terms (a claim given back by S3 and
  // the issue of this cycle) then only select among the base and its neighbours.
  logic [3:0]  wb_base;
  logic [3:0]  cmd_base;
  logic [3:0]  far_base;
  logic [3:0]  replay_base;
  logic        wb_release;
  logic        cmd_release;
  logic        far_release;
  logic        replay_release;

  assign wb_base = wb_left + 4'(wb_freed);
  assign cmd_base = cmd_left - 4'(slot_push) + 4'(cmd_sent);
  assign far_base = far_left + 4'(far_sent);
  assign replay_base = replay_left + 4'(replay_done);
  assign wb_release = s3_wb_need && !wb_allocate;
  assign cmd_release = s3_cmd_need && !cmd_push;
  assign far_release = s3_far_need && !far_push;
  assign replay_release = s3_new && !park_new;

  function automatic logic [3:0] room_next(input logic [3:0] base, input logic give_back, input logic issue);
    case ({give_back, issue})
      2'b10: room_next = base + 4'd1;
      2'b01: room_next = base - 4'd1;
      default: room_next = base;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_left <= WB_DEPTH;
      cmd_left <= CMD_DEPTH;
      far_left <= FAR_DEPTH;
      replay_left <= REPLAY_DEPTH;
    end else begin
      wb_left <= room_next(wb_base, wb_release, issue_wb);
      cmd_left <= room_next(cmd_base, cmd_release, issue_cmd);
      far_left <= room_next(far_base, far_release, issue_far);
      replay_left <= room_next(replay_base, replay_release, s0_pop);
    end
  end

  // Candidate needs
  logic        fill_fits;
  logic        slot_fits;
  logic        replay_fits;
  logic        new_fits;
  logic        replay_wb_need;
  logic        replay_cmd_need;
  logic        replay_far_need;
  logic        new_wb_need;
  logic        new_cmd_need;
  logic        new_far_need;

  // A request with a reserved opcode is answered at once and never parks
  assign replay_wb_need = replay_write;
  assign replay_cmd_need = 1'b1;
  assign replay_far_need = ~replay_write;
  assign new_wb_need = s0_write;
  assign new_cmd_need = ~s0_error;
  assign new_far_need = ~s0_write & ~s0_error;

  assign fill_fits = wb_room;
  assign slot_fits = wb_room && cmd_op_room && (!slot_complete || far_room) && !s2_slot_op;
  // A replay waits for room in all three queues, which keeps the replay queue's choice off this path
  assign replay_fits = wb_room && cmd_op_room && far_room;
  assign new_fits = (!new_wb_need || wb_room) && (!new_cmd_need || cmd_op_room) && (!new_far_need || far_room) && replay_room;

  // Arbitration
  logic        issue_allowed;
  logic        take_drain;

  // One empty cycle follows every slot operation, so that nothing reads its set in S2 while it writes in S3.
  assign issue_allowed = ready && !clear_active && !s1_slot_op;
  assign fill_grant = issue_allowed && fill_request && fill_fits;
  assign slot_grant = issue_allowed && !fill_grant && slot_request && slot_fits;
  assign replay_grant = issue_allowed && !fill_grant && !slot_grant && replay_request && replay_fits;
  assign s0_pop = issue_allowed && !fill_grant && !slot_grant && !replay_grant && s0_valid && new_fits;
  assign issue_wb = fill_grant | slot_grant | (replay_grant & replay_wb_need) | (s0_pop & new_wb_need);
  assign issue_cmd = slot_grant | (replay_grant & replay_cmd_need) | (s0_pop & new_cmd_need);
  assign issue_far = (slot_grant & slot_complete) | (replay_grant & replay_far_need) | (s0_pop & new_far_need);
  assign take_drain = !clear_active && !fill_grant && !slot_grant && !replay_grant && !s0_pop && wb_drain_valid;

  // S1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_request <= 1'b0;
      s1_fill <= 1'b0;
      s1_install <= 1'b0;
      s1_pick <= 1'b0;
      s1_complete <= 1'b0;
      s1_replay <= 1'b0;
      s1_drain <= 1'b0;
      s1_wb_need <= 1'b0;
      s1_cmd_need <= 1'b0;
      s1_far_need <= 1'b0;
      s1_new <= 1'b0;
    end else begin
      s1_valid <= fill_grant | slot_grant | replay_grant | s0_pop;
      s1_request <= replay_grant | s0_pop;
      s1_fill <= fill_grant;
      s1_install <= slot_grant & slot_install;
      s1_pick <= slot_grant & slot_pick;
      s1_complete <= slot_grant & slot_complete;
      s1_replay <= replay_grant;
      s1_drain <= take_drain;
      s1_wb_need <= issue_wb;
      s1_cmd_need <= issue_cmd;
      s1_far_need <= issue_far;
      s1_new <= s0_pop;
    end
  end

  // Operation fields are only read while the operation is valid, so each takes a value
  // in every cycle and none needs an enable
  always_ff @(posedge clk) begin
    s1_replay_index <= replay_index;
    s1_slot <= slot_index;
    s1_entry <= fill_entry;
    s1_lines <= fill_lines;
    if (replay_grant) begin
      s1_link <= replay_link;
      s1_id <= replay_id;
      s1_write <= replay_write;
      s1_error <= 1'b0;
      s1_line <= replay_line;
    end else begin
      s1_link <= s0_link;
      s1_id <= s0_flit[95:66];
      s1_write <= s0_write;
      s1_error <= s0_error;
      s1_line <= s0_line;
    end
    if (replay_grant) begin
      s1_page <= replay_page;
      s1_fp <= replay_fp;
    end else if (slot_grant) begin
      s1_page <= slot_page;
      s1_fp <= slot_fp;
    end else if (fill_grant) begin
      s1_page <= {24'd0, fill_set, 3'd0};
      s1_fp <= s0_fp;
    end else begin
      s1_page <= s0_page;
      s1_fp <= s0_fp;
    end
    s1_drain_index <= wb_drain_index;
    s1_drain_set <= wb_drain_set;
  end

  // SRAM port
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [7:0]  sram_word_enable;
  logic [3:0][31:0] sram_tag_data;
  logic [3:0][63:0] sram_map_data;
  logic [3:0][31:0] tag_read;
  logic [3:0][63:0] map_read;

  assign sram_enable = clear_active | s1_valid | s1_drain;
  assign sram_write = clear_active | s1_drain;
  assign sram_address = clear_active ? clear_address : (s1_drain ? s1_drain_set : s1_page[10:3]);
  assign sram_word_enable = (clear_active | s1_valid) ? 8'hff : (s1_drain ? drain_mask : 8'h00);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_tag_data[w] = clear_active ? {30'd0, 2'(3 - w)} : drain_tag_words[w];
      sram_map_data[w] = clear_active ? 64'd0 : drain_map_words[w];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    slice_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (sram_enable & sram_word_enable[w]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_tag_data[w]),
      .read_data  (tag_read[w])
    );

    slice_map_ram u_map_ram (
      .clk        (clk),
      .enable     (sram_enable & sram_word_enable[4 + w]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_map_data[w]),
      .read_data  (map_read[w])
    );
  end

  assign s1_set = s1_page[10:3];
  assign fp_read = s1_valid & ~s1_fill;
  assign fp_read_index = s1_fp;

  // S2 register
  logic        s2_valid_q;
  logic        s2_request_q;
  logic [4:0]  s2_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_request_q <= 1'b0;
      s2_fill <= 1'b0;
      s2_install <= 1'b0;
      s2_pick <= 1'b0;
      s2_complete <= 1'b0;
      s2_replay <= 1'b0;
      s2_wb_need <= 1'b0;
      s2_cmd_need <= 1'b0;
      s2_far_need <= 1'b0;
      s2_new <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
      s2_request_q <= s1_request;
      s2_fill <= s1_fill;
      s2_install <= s1_install;
      s2_pick <= s1_pick;
      s2_complete <= s1_complete;
      s2_replay <= s1_replay;
      s2_wb_need <= s1_wb_need;
      s2_cmd_need <= s1_cmd_need;
      s2_far_need <= s1_far_need;
      s2_new <= s1_new;
    end
  end

  // Operation data follows its valid bit without an enable
  always_ff @(posedge clk) begin
    s2_replay_index <= s1_replay_index;
    s2_link <= s1_link;
    s2_id <= s1_id;
    s2_write <= s1_write;
    s2_error <= s1_error;
    s2_page <= s1_page;
    s2_line_q <= s1_line;
    s2_fp <= s1_fp;
    s2_entry <= s1_entry;
    s2_lines <= s1_lines;
    s2_slot <= s1_slot;
  end

  assign s2_valid = s2_valid_q;
  assign s2_request = s2_request_q;
  assign s2_set = s2_page[10:3];
  assign s2_tag = s2_page[34:11];
  assign s2_line = s2_line_q;
  assign s2_slot_index = s2_slot;

  // Write buffer forwarding
  logic [31:0] tag_merged [4];
  logic [63:0] map_merged [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_merged[w] = fwd_mask[w] ? fwd_tag_words[w] : tag_read[w];
      map_merged[w] = fwd_mask[4 + w] ? fwd_map_words[w] : map_read[w];
    end
  end

  // Tag compare
  logic [3:0]  way_hit;
  logic        hit;
  logic [1:0]  hit_way;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_merged[w][31] && (tag_merged[w][29:6] == s2_tag);
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
    hit = |way_hit;
  end

  // Victim compare of a pick, made here like the tag compare. Only slot operations change
  // a tag or valid bit, and none is in S3 while a pick is in S2, so the words in S3 would
  // give the same result.
  logic [3:0]  victim_hit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      victim_hit[w] = s2_victim_present && tag_merged[w][31] && (tag_merged[w][29:6] == s2_victim_tag);
    end
  end

  // Compares against the operation now in S3, which is the previous one when this one reaches S3
  logic        same_set_now;
  logic        same_page_now;
  logic        same_line_now;

  assign same_set_now = s3_valid && (s3_page[10:3] == s2_set);
  assign same_page_now = same_set_now && (s3_page[34:11] == s2_tag);
  assign same_line_now = same_page_now && s3_request && (s3_line == s2_line_q);
  assign s2_same_page_s3 = same_page_now;
  assign s2_same_set_s3 = same_set_now;

  // S3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_request <= 1'b0;
      s3_fill <= 1'b0;
      s3_install <= 1'b0;
      s3_pick <= 1'b0;
      s3_complete <= 1'b0;
      s3_replay <= 1'b0;
      s3_wb_need <= 1'b0;
      s3_cmd_need <= 1'b0;
      s3_far_need <= 1'b0;
      s3_new <= 1'b0;
      s3_same_page_prev <= 1'b0;
      s3_same_line_prev <= 1'b0;
    end else begin
      s3_valid <= s2_valid_q;
      s3_request <= s2_request_q;
      s3_fill <= s2_fill;
      s3_install <= s2_install;
      s3_pick <= s2_pick;
      s3_complete <= s2_complete;
      s3_replay <= s2_replay;
      s3_wb_need <= s2_wb_need;
      s3_cmd_need <= s2_cmd_need;
      s3_far_need <= s2_far_need;
      s3_new <= s2_new;
      s3_same_page_prev <= same_page_now;
      s3_same_line_prev <= same_line_now;
    end
  end

  always_ff @(posedge clk) begin
    s3_replay_index <= s2_replay_index;
    s3_link <= s2_link;
    s3_id <= s2_id;
    s3_write <= s2_write;
    s3_error <= s2_error;
    s3_page <= s2_page;
    s3_line <= s2_line_q;
    s3_fp <= s2_fp;
    s3_entry <= s2_entry;
    s3_lines <= s2_lines;
    s3_slot <= s2_slot;
    for (int w = 0; w < 4; w++) begin
      s3_tag_words[w] <= tag_merged[w];
      s3_map_words[w] <= map_merged[w];
    end
    s3_hit <= hit;
    s3_hit_way <= hit_way;
    s3_victim_ways <= victim_hit;
  end

endmodule
