// Tag-miss handling. Four install slots each follow one metadata read from its
// reservation to the install, through the fence and the victim's far write-back
// when HBM offers a victim. Returns and done messages are absorbed by their slot
// at once, so the metadata input never waits behind an install; fill-dones wait
// there for S1.
// Parked requests stay in place in an eight-entry replay queue. An entry replays
// when something it may wait for has changed and no older entry of its line is
// left, so the requests to one line are decided in arrival order. A metadata
// message arrives here as {flit[127:125], flit[121:84], flit[63:0]}.
module slice_miss (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slice_id,

  // metadata input
  input  logic                meta_valid,
  input  logic [104:0]        meta_message,
  output logic                meta_pop,

  // fill-done to S1
  output logic                fill_request,
  output logic [3:0]          fill_entry,
  output logic [31:0]         fill_lines,
  input  logic                fill_grant,

  // slot operation to S1
  output logic                slot_request,
  output logic [1:0]          slot_index,
  output logic                slot_install,
  output logic                slot_pick,
  output logic                slot_complete,
  output logic [34:0]         slot_page,
  output logic [6:0]          slot_read_fp,
  input  logic                slot_grant,

  // replay to S1
  output logic                replay_request,
  output logic [2:0]          replay_index,
  output logic [1:0]          replay_link,
  output logic [29:0]         replay_id,
  output logic                replay_write,
  output logic [34:0]         replay_page,
  output logic [4:0]          replay_line,
  output logic [6:0]          replay_fp,
  input  logic                replay_grant,

  // metadata reads and fences
  input  logic                cmd_room,
  output logic                slot_push,
  output logic [63:0]         slot_command,
  output logic                tag_miss_sent,

  // S2 compares
  input  logic                s2_valid,
  input  logic                s2_request,
  input  logic [7:0]          s2_set,
  input  logic [23:0]         s2_tag,
  input  logic [4:0]          s2_line,
  input  logic [1:0]          s2_slot,

  // S3 operation
  input  logic                s3_valid,
  input  logic                s3_request,
  input  logic                s3_replay,
  input  logic [2:0]          s3_replay_index,
  input  logic                s3_fill,
  input  logic                s3_pick,
  input  logic [1:0]          s3_slot,
  input  logic [1:0]          s3_link,
  input  logic [29:0]         s3_id,
  input  logic                s3_write,
  input  logic [34:0]         s3_page,
  input  logic [4:0]          s3_line,
  input  logic [6:0]          s3_fp,
  input  logic                s3_same_page_prev,
  input  logic                s3_same_line_prev,

  // S3 results
  output logic                line_blocked,
  output logic                slot_match,
  output logic                victim_match,
  output logic                slot_free_any,
  output logic [3:0]          s3_slot_hbm_way,
  output logic [31:0]         s3_slot_valid_lines,
  output logic [31:0]         s3_slot_dirty_lines,
  output logic                s3_slot_victim_present,
  output logic [23:0]         s3_slot_victim_tag,
  output logic [1:0]          s3_slot_way,
  output logic [6:0]          s3_slot_fp,
  output logic                s3_victim_installing,
  output logic                s3_slot_writeback,
  output logic                s3_slot_stale,
  output logic                s2_slot_victim_present,
  output logic [23:0]         s2_slot_victim_tag,

  // S3 decisions
  input  logic                park,
  output logic                park_new,
  input  logic                replay_done,
  input  logic                reserve,
  input  logic                install_done,
  input  logic                pick_done,
  input  logic                slot_blocked,
  input  logic [1:0]          pick_way,
  input  logic                pick_cached,
  input  logic [31:0]         pick_valid_lines,
  input  logic [31:0]         pick_dirty_lines,
  input  logic                complete_done,
  input  logic                writeback_sent,
  input  logic                restart,
  input  logic                s3_slot_op,
  input  logic                meta_write,
  input  logic                retire
);

  localparam logic [3:0] FREE       = 4'd0;
  localparam logic [3:0] READ       = 4'd1;
  localparam logic [3:0] WAIT       = 4'd2;
  localparam logic [3:0] INSTALL    = 4'd3;
  localparam logic [3:0] PICK       = 4'd4;
  localparam logic [3:0] FENCE      = 4'd5;
  localparam logic [3:0] FENCE_WAIT = 4'd6;
  localparam logic [3:0] WRITEBACK  = 4'd7;
  localparam logic [3:0] WB_WAIT    = 4'd8;
  localparam logic [3:0] COMPLETE   = 4'd9;

  localparam logic [2:0] MSG_FOUND      = 3'd1;
  localparam logic [2:0] MSG_NOT_FOUND  = 3'd2;
  localparam logic [2:0] MSG_FILL_DONE  = 3'd3;
  localparam logic [2:0] MSG_FENCE_DONE = 3'd4;
  localparam logic [2:0] MSG_WB_DONE    = 3'd5;

  localparam logic [2:0] CMD_META_READ = 3'd3;
  localparam logic [2:0] CMD_FENCE     = 3'd4;

  // Something a parked request or a blocked slot may wait for has changed
  logic        wake_event;

  assign wake_event = (s3_valid && s3_fill) || retire || install_done || pick_done || complete_done || replay_done;

  // Metadata input
  logic [2:0]  meta_kind;
  logic [1:0]  meta_slot;
  logic        meta_found;
  logic        meta_not_found;
  logic        meta_fence_done;
  logic        meta_wb_done;

  assign meta_kind = meta_message[104:102];
  assign meta_slot = meta_message[101:100];
  assign meta_found = meta_valid && (meta_kind == MSG_FOUND);
  assign meta_not_found = meta_valid && (meta_kind == MSG_NOT_FOUND);
  assign meta_fence_done = meta_valid && (meta_kind == MSG_FENCE_DONE);
  assign meta_wb_done = meta_valid && (meta_kind == MSG_WB_DONE);
  assign fill_request = meta_valid && (meta_kind == MSG_FILL_DONE);
  assign fill_entry = meta_message[101:98];
  assign fill_lines = meta_message[31:0];
  assign meta_pop = meta_valid && (!fill_request || fill_grant);

  // Slot state
  logic [3:0]  state [4];
  logic [3:0]  blocked;
  logic [3:0]  stale;
  logic [3:0]  inflight;
  logic [34:0] page [4];
  logic [6:0]  fp [4];
  logic [3:0]  hbm_way [4];
  logic [31:0] valid_lines [4];
  logic [31:0] dirty_lines [4];
  logic        victim_present [4];
  logic [23:0] victim_tag [4];
  logic [6:0]  victim_fp [4];

  logic [3:0]  slot_busy;
  logic [3:0]  slot_has_victim;
  logic [3:0]  slot_holds_way;
  logic [3:0]  slot_wants_op;
  logic [3:0]  slot_wants_push;
  logic [3:0]  slot_evicting;

  // One not-found return at a time, from its pick to its install, and no found install meanwhile
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_busy[s] = (state[s] != FREE);
      slot_has_victim[s] = (state[s] >= PICK);
      slot_holds_way[s] = (state[s] >= FENCE);
      slot_evicting[s] = slot_holds_way[s] || (((state[s] == PICK) || (state[s] == INSTALL)) && inflight[s]);
    end
    for (int s = 0; s < 4; s++) begin
      slot_wants_op[s] = ((state[s] == WRITEBACK) || (state[s] == COMPLETE)
                          || (((state[s] == INSTALL) || (state[s] == PICK)) && !(|slot_evicting))) && !blocked[s] && !inflight[s];
      slot_wants_push[s] = (state[s] == READ) || (state[s] == FENCE);
    end
  end

  // Lowest free slot for a reservation
  logic [1:0]  free_slot;

  always_comb begin
    slot_free_any = ~&slot_busy;
    free_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // Slot operation request
  always_comb begin
    slot_request = |slot_wants_op;
    slot_index = '0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_wants_op[s]) begin
        slot_index = 2'(s);
      end
    end
    slot_install = (state[slot_index] == INSTALL);
    slot_pick = (state[slot_index] == PICK);
    slot_complete = (state[slot_index] == WRITEBACK) || (state[slot_index] == COMPLETE);
    slot_page = page[slot_index];
    slot_read_fp = victim_fp[slot_index];
  end

  // Metadata read or fence
  logic [1:0]  push_slot;
  logic        push_any;

  always_comb begin
    push_any = |slot_wants_push;
    push_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_wants_push[s]) begin
        push_slot = 2'(s);
      end
    end
    slot_push = push_any && cmd_room;
    slot_command = '0;
    slot_command[60:58] = slice_id;
    slot_command[57:56] = push_slot;
    if (state[push_slot] == READ) begin
      slot_command[63:61] = CMD_META_READ;
      slot_command[55:21] = page[push_slot];
    end else begin
      slot_command[63:61] = CMD_FENCE;
    end
  end

  assign tag_miss_sent = slot_push && (state[push_slot] == READ);

  // Slot updates
  logic [3:0]  slot_reserve;
  logic [3:0]  slot_pushed;
  logic [3:0]  slot_found;
  logic [3:0]  slot_not_found;
  logic [3:0]  slot_fenced;
  logic [3:0]  slot_written_back;
  logic [3:0]  slot_wb_sent;
  logic [3:0]  slot_stale_mark;
  logic [3:0]  slot_dropped;
  logic [3:0]  slot_restart;
  logic [3:0]  slot_done;
  logic [3:0]  slot_picked;
  logic [3:0]  slot_block;
  logic [3:0]  slot_granted;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_reserve[s] = reserve && (free_slot == 2'(s));
      slot_pushed[s] = slot_push && (push_slot == 2'(s));
      slot_stale_mark[s] = meta_write && ((state[s] == WAIT) || (state[s] == INSTALL) || (state[s] == PICK))
                         && (page[s][10:3] == s3_page[10:3]) && !(s3_slot_op && (s3_slot == 2'(s)));
      slot_dropped[s] = (meta_found || meta_not_found) && (meta_slot == 2'(s)) && (state[s] == WAIT) && (stale[s] || slot_stale_mark[s]);
      slot_found[s] = meta_found && (meta_slot == 2'(s)) && (state[s] == WAIT) && !stale[s] && !slot_stale_mark[s];
      slot_not_found[s] = meta_not_found && (meta_slot == 2'(s)) && (state[s] == WAIT) && !stale[s] && !slot_stale_mark[s];
      slot_fenced[s] = meta_fence_done && (meta_slot == 2'(s)) && (state[s] == FENCE_WAIT);
      slot_written_back[s] = meta_wb_done && (meta_slot == 2'(s)) && (state[s] == WB_WAIT);
      slot_wb_sent[s] = writeback_sent && (s3_slot == 2'(s));
      slot_done[s] = (install_done || complete_done) && (s3_slot == 2'(s));
      slot_restart[s] = restart && (s3_slot == 2'(s));
      slot_picked[s] = pick_done && (s3_slot == 2'(s));
      slot_block[s] = slot_blocked && (s3_slot == 2'(s));
      slot_granted[s] = slot_grant && (slot_index == 2'(s));
    end
  end

  // Early loads of the slot fields, which the exact conditions above only refine. The
  // page loads into the free slot whenever S3 holds a request, and the return fields at
  // any return to a slot in the wait state, so neither waits for the S3 decision.
  logic        s3_new_slot_request;
  logic [3:0]  slot_reserve_open;
  logic [3:0]  slot_return_open;

  assign s3_new_slot_request = s3_valid && s3_request;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_reserve_open[s] = s3_new_slot_request && !slot_busy[s] && (free_slot == 2'(s));
      slot_return_open[s] = (meta_found || meta_not_found) && (meta_slot == 2'(s)) && (state[s] == WAIT);
    end
  end

  // Picked way and bitmaps. One register serves all slots, because one not-found install
  // runs at a time and no pick is issued from its pick to its install. Every pick in S3
  // loads it, so its gate does not wait for the decision. A pick that finds no way leaves
  // its slot without a way and with its HBM bitmaps, and the next pick loads it again.
  logic        pick_clk;
  logic [1:0]  pick_way_q;
  logic [31:0] pick_valid_q;
  logic [31:0] pick_dirty_q;

  dct_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      ((s3_valid && s3_pick) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_way_q <= pick_way;
    pick_valid_q <= pick_valid_lines;
    pick_dirty_q <= pick_dirty_lines;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [3:0]  state_q;
    logic        cached_q;
    logic        blocked_q;
    logic        stale_q;
    logic        inflight_q;
    logic [34:0] page_q;
    logic [6:0]  fp_q;
    logic [3:0]  hbm_way_q;
    logic [31:0] valid_q;
    logic [31:0] dirty_q;
    logic        present_q;
    logic [23:0] victim_tag_q;
    logic [6:0]  victim_fp_q;

    // State bits are plain flip-flops, which take the late S3 decisions directly
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= FREE;
        cached_q <= 1'b0;
        blocked_q <= 1'b0;
        stale_q <= 1'b0;
        inflight_q <= 1'b0;
      end else begin
        if (slot_reserve[s]) begin
          state_q <= READ;
        end else if (slot_pushed[s]) begin
          state_q <= (state_q == READ) ? WAIT : FENCE_WAIT;
        end else if (slot_found[s]) begin
          state_q <= INSTALL;
        end else if (slot_not_found[s]) begin
          state_q <= PICK;
        end else if (slot_dropped[s] | slot_restart[s]) begin
          state_q <= READ;
        end else if (slot_fenced[s]) begin
          state_q <= (present_q && (dirty_lines[s] != 32'd0)) ? WRITEBACK : COMPLETE;
        end else if (slot_wb_sent[s]) begin
          state_q <= WB_WAIT;
        end else if (slot_written_back[s]) begin
          state_q <= COMPLETE;
        end else if (slot_picked[s]) begin
          state_q <= FENCE;
        end else if (slot_done[s]) begin
          state_q <= FREE;
        end

        if (slot_granted[s]) begin
          inflight_q <= 1'b1;
        end else if (slot_done[s] | slot_picked[s] | slot_block[s] | slot_wb_sent[s] | slot_restart[s]) begin
          inflight_q <= 1'b0;
        end

        // A metadata write to the set after this slot's read may have missed the return
        if (slot_dropped[s] | slot_restart[s] | slot_pushed[s]) begin
          stale_q <= 1'b0;
        end else if (slot_stale_mark[s]) begin
          stale_q <= 1'b1;
        end

        if (slot_restart[s]) begin
          blocked_q <= 1'b0;
        end else if (slot_block[s]) begin
          blocked_q <= 1'b1;
        end else if (wake_event) begin
          blocked_q <= 1'b0;
        end

        if (slot_picked[s] & pick_cached) begin
          cached_q <= 1'b1;
        end else if (slot_done[s]) begin
          cached_q <= 1'b0;
        end
      end
    end

    // Slot contents are read only in the states that follow their writes
    logic page_clk;
    logic return_clk;

    dct_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (slot_reserve_open[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    dct_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (slot_return_open[s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge page_clk) begin
      page_q <= s3_page;
      fp_q <= s3_fp;
    end

    // A dropped return loads these fields too. The slot then reads again, and its next
    // return loads them before any state that reads them.
    always_ff @(posedge return_clk) begin
      hbm_way_q <= meta_message[99:96];
      present_q <= (meta_kind == MSG_NOT_FOUND) && meta_message[64];
      victim_tag_q <= meta_message[88:65];
      victim_fp_q <= meta_message[95:89];
      valid_q <= meta_message[31:0];
      dirty_q <= meta_message[63:32];
    end

    assign state[s] = state_q;
    assign blocked[s] = blocked_q;
    assign stale[s] = stale_q;
    assign inflight[s] = inflight_q;
    assign page[s] = page_q;
    assign fp[s] = fp_q;
    assign hbm_way[s] = hbm_way_q;
    // A cached victim's own bitmaps replace the copy from HBM
    assign valid_lines[s] = cached_q ? pick_valid_q : valid_q;
    assign dirty_lines[s] = cached_q ? pick_dirty_q : dirty_q;
    assign victim_present[s] = present_q;
    assign victim_tag[s] = victim_tag_q;
    assign victim_fp[s] = victim_fp_q;
  end

  // Slot compares in S2
  logic [3:0]  page_match_q;
  logic [3:0]  victim_match_q;
  logic        reserve_prev;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_match_q <= '0;
      victim_match_q <= '0;
      reserve_prev <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        page_match_q[s] <= s2_valid && s2_request && slot_busy[s] && (page[s][34:3] == {s2_tag, s2_set});
        victim_match_q[s] <= s2_valid && s2_request && slot_has_victim[s] && victim_present[s]
                          && (page[s][10:3] == s2_set) && (victim_tag[s] == s2_tag);
      end
      reserve_prev <= reserve;
    end
  end

  // A slot freed since S2 no longer matches, and one reserved for this page in the previous cycle does
  assign slot_match = |(page_match_q & slot_busy) | (s3_same_page_prev && reserve_prev);
  assign victim_match = |(victim_match_q & slot_has_victim);

  // S3 slot operation. The slot's fields are taken in S2 and registered, since nothing
  // changes them between S2 and S3: they are written only at the reservation, at a return
  // in the wait state and at the slot's own pick, and a slot operation in S2 has neither
  // a slot operation in S3 nor its slot free or waiting.
  logic [3:0]  slot_hbm_way_q;
  logic [31:0] slot_valid_q;
  logic [31:0] slot_dirty_q;
  logic        slot_present_q;
  logic [23:0] slot_victim_tag_q;
  logic [6:0]  slot_fp_q;

  assign s2_slot_victim_present = victim_present[s2_slot];
  assign s2_slot_victim_tag = victim_tag[s2_slot];

  always_ff @(posedge clk) begin
    slot_hbm_way_q <= hbm_way[s2_slot];
    slot_valid_q <= valid_lines[s2_slot];
    slot_dirty_q <= dirty_lines[s2_slot];
    slot_present_q <= s2_slot_victim_present;
    slot_victim_tag_q <= s2_slot_victim_tag;
    slot_fp_q <= fp[s2_slot];
  end

  always_comb begin
    s3_slot_hbm_way = slot_hbm_way_q;
    s3_slot_valid_lines = slot_valid_q;
    s3_slot_dirty_lines = slot_dirty_q;
    s3_slot_victim_present = slot_present_q;
    s3_slot_victim_tag = slot_victim_tag_q;
    s3_slot_way = pick_way_q;
    s3_slot_fp = slot_fp_q;
    s3_slot_writeback = (state[s3_slot] == WRITEBACK);
    s3_slot_stale = stale[s3_slot];
    s3_victim_installing = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if ((state[s] == READ || state[s] == WAIT || state[s] == INSTALL) && (s3_slot != 2'(s))
          && (page[s][34:3] == {slot_victim_tag_q, s3_page[10:3]})) begin
        s3_victim_installing = 1'b1;
      end
    end
  end

  // Replay queue
  logic [7:0]  rq_valid;
  logic [7:0]  rq_inflight;
  logic [7:0]  rq_wake;
  logic [7:0]  rq_wait [8];
  logic [1:0]  rq_link [8];
  logic [29:0] rq_id [8];
  logic        rq_write [8];
  logic [34:0] rq_page [8];
  logic [4:0]  rq_line [8];
  logic [6:0]  rq_fp [8];

  // Line compares in S2
  logic [7:0]  line_match_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_match_q <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        line_match_q[q] <= s2_valid && s2_request && rq_valid[q] && (rq_page[q][34:3] == {s2_tag, s2_set}) && (rq_line[q] == s2_line);
      end
    end
  end

  // Park of the previous cycle, which the S2 compare could not see
  logic [2:0]  park_index;
  logic        park_new_prev;
  logic [2:0]  park_index_prev;
  logic [7:0]  park_prev_onehot;
  logic [7:0]  older_same_line;

  always_comb begin
    park_index = '0;
    for (int q = 7; q >= 0; q--) begin
      if (!rq_valid[q]) begin
        park_index = 3'(q);
      end
    end
  end

  assign park_new = park && !s3_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_new_prev <= 1'b0;
      park_index_prev <= '0;
    end else begin
      park_new_prev <= park_new;
      park_index_prev <= park_index;
    end
  end

  always_comb begin
    park_prev_onehot = '0;
    park_prev_onehot[park_index_prev] = park_new_prev && s3_same_line_prev;
    older_same_line = (line_match_q & rq_valid) | park_prev_onehot;
  end

  assign line_blocked = |older_same_line;

  // Replay choice
  logic [7:0]  rq_ready;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rq_ready[q] = rq_valid[q] && !rq_inflight[q] && rq_wake[q] && (rq_wait[q] == '0);
    end
    replay_request = |rq_ready;
    replay_index = '0;
    for (int q = 7; q >= 0; q--) begin
      if (rq_ready[q]) begin
        replay_index = 3'(q);
      end
    end
    replay_link = rq_link[replay_index];
    replay_id = rq_id[replay_index];
    replay_write = rq_write[replay_index];
    replay_page = rq_page[replay_index];
    replay_line = rq_line[replay_index];
    replay_fp = rq_fp[replay_index];
  end


  // Entry updates
  logic        s3_replay_op;
  logic [7:0]  rq_alloc;
  logic [7:0]  rq_repark;
  logic [7:0]  rq_remove;
  logic [7:0]  rq_granted;
  logic [7:0]  rq_load;
  logic        s3_new_request;
  logic [7:0]  removed_mask;

  assign s3_replay_op = s3_valid && s3_request && s3_replay;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rq_alloc[q] = park_new && (park_index == 3'(q));
      rq_repark[q] = s3_replay_op && park && (s3_replay_index == 3'(q));
      rq_remove[q] = replay_done && (s3_replay_index == 3'(q));
      rq_granted[q] = replay_grant && (replay_index == 3'(q));
    end
    removed_mask = rq_remove;
  end

  // The request fields of the free entry are loaded whenever S3 holds a new request,
  // before it is known to park, so their clock gate sees an early enable. Admission
  // keeps a free entry for every new request in S3. The entry's state is a handful
  // of plain flops that take the late decisions.
  assign s3_new_request = s3_valid && s3_request && !s3_replay;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rq_load[q] = s3_new_request && (park_index == 3'(q));
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_replay
    logic        valid_q;
    logic        inflight_q;
    logic        wake_q;
    logic [7:0]  wait_q;
    logic [1:0]  link_q;
    logic [29:0] id_q;
    logic        write_q;
    logic [34:0] page_q;
    logic [4:0]  line_q;
    logic [6:0]  fp_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        inflight_q <= 1'b0;
        wake_q <= 1'b0;
        wait_q <= '0;
      end else if (rq_alloc[q]) begin
        valid_q <= 1'b1;
        inflight_q <= 1'b0;
        wake_q <= 1'b0;
        wait_q <= older_same_line;
      end else begin
        if (rq_remove[q]) begin
          valid_q <= 1'b0;
        end
        if (rq_granted[q]) begin
          inflight_q <= 1'b1;
        end else if (rq_repark[q] | rq_remove[q]) begin
          inflight_q <= 1'b0;
        end
        if (wake_event) begin
          wake_q <= 1'b1;
        end else if (rq_granted[q]) begin
          wake_q <= 1'b0;
        end
        wait_q <= wait_q & ~removed_mask;
      end
    end

    logic data_clk;

    dct_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (rq_load[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    // Request fields are read only while the entry is valid
    always_ff @(posedge data_clk) begin
      link_q <= s3_link;
      id_q <= s3_id;
      write_q <= s3_write;
      page_q <= s3_page;
      line_q <= s3_line;
      fp_q <= s3_fp;
    end

    assign rq_valid[q] = valid_q;
    assign rq_inflight[q] = inflight_q;
    assign rq_wake[q] = wake_q;
    assign rq_wait[q] = wait_q;
    assign rq_link[q] = link_q;
    assign rq_id[q] = id_q;
    assign rq_write[q] = write_q;
    assign rq_page[q] = page_q;
    assign rq_line[q] = line_q;
    assign rq_fp[q] = fp_q;
  end

endmodule
