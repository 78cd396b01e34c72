// S3 of the slice pipeline. It decides the outcome of the operation in S3 from
// the words read in S2 and the corrected tracker, slot and replay compares, and
// issues every update of that operation in the same cycle: tracker merge,
// allocation or fill, write-buffer write, park, slot step, footprint training,
// response and commands. Nothing here can stall, because S1 reserved the room.
module slice_decide (
  input  logic [2:0]          slice_id,
  input  logic                predict,

  // S3 register
  input  logic                s3_valid,
  input  logic                s3_request,
  input  logic                s3_fill,
  input  logic                s3_install,
  input  logic                s3_pick,
  input  logic                s3_complete,
  input  logic                s3_replay,
  input  logic [29:0]         s3_id,
  input  logic                s3_write,
  input  logic                s3_error,
  input  logic [34:0]         s3_page,
  input  logic [4:0]          s3_line,
  input  logic [31:0]         s3_lines,
  input  logic [1:0]          s3_slot,
  input  logic [3:0][31:0]    s3_tag_words,
  input  logic [3:0][63:0]    s3_map_words,
  input  logic [7:0]          s3_fwd_mask,
  input  logic [3:0][31:0]    s3_fwd_tag_words,
  input  logic [3:0][63:0]    s3_fwd_map_words,
  input  logic                s3_hit,
  input  logic [1:0]          s3_hit_way,
  input  logic [3:0]          s3_victim_ways,
  input  logic [31:0]         s3_predicted,

  // tracker
  input  logic                tracker_match_any,
  input  logic [3:0]          tracker_match_index,
  input  logic [31:0]         tracker_pending,
  input  logic [3:0]          tracker_held_ways,
  input  logic                tracker_free_any,
  input  logic [3:0]          tracker_free_index,
  input  logic [1:0]          tracker_fill_way,
  output logic                tracker_alloc,
  output logic [1:0]          tracker_alloc_way,
  output logic [31:0]         tracker_alloc_lines,
  output logic                tracker_merge,
  output logic [31:0]         tracker_merge_lines,
  output logic                tracker_fill,

  // install slots and replay queue
  input  logic                line_blocked,
  input  logic                slot_match,
  input  logic                victim_match,
  input  logic                slot_free_any,
  input  logic [3:0]          slot_hbm_way,
  input  logic [31:0]         slot_valid_lines,
  input  logic [31:0]         slot_dirty_lines,
  input  logic                slot_victim_present,
  input  logic [23:0]         slot_victim_tag,
  input  logic [1:0]          slot_way,
  input  logic [6:0]          slot_fp,
  input  logic                victim_installing,
  input  logic                slot_writeback,
  input  logic                slot_stale,
  output logic                park,
  output logic                replay_done,
  output logic                reserve,
  output logic                install_done,
  output logic                pick_done,
  output logic                slot_blocked,
  output logic [1:0]          pick_way,
  output logic                pick_cached,
  output logic [31:0]         pick_valid_lines,
  output logic [31:0]         pick_dirty_lines,
  output logic                complete_done,
  output logic                writeback_sent,
  output logic                restart,
  output logic                meta_write,

  // write buffer
  output logic                wb_claim,
  output logic [7:0]          wb_claim_mask,
  output logic                wb_write,
  output logic [7:0]          wb_mask,
  output logic [3:0][31:0]    wb_tag_words,
  output logic [3:0][63:0]    wb_map_words,

  // footprint training
  output logic                train,
  output logic [31:0]         train_lines,

  // response
  output logic                rsp_push,
  output logic [1:0]          rsp_status,

  // HBM command
  output logic                cmd_push,
  output logic                cmd_wide,
  output logic [127:0]        cmd_flit,

  // far command pair
  output logic                far_push,
  output logic                far_demand,
  output logic                far_fill,
  output logic [34:0]         far_page,
  output logic [3:0]          far_hbm_way,
  output logic [3:0]          far_entry,
  output logic [31:0]         far_lines
);

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [2:0] CMD_READ = 3'd1;
  localparam logic [2:0] CMD_WRITE = 3'd2;
  localparam logic [2:0] CMD_META_WRITE = 3'd5;

  // Low page bits that the slice hash consumed
  function automatic logic [2:0] page_low(input logic [23:0] tag, input logic [7:0] set, input logic [2:0] slice);
    logic [34:0] page;
    logic [2:0]  fold;
    page = {tag, set, 3'd0};
    fold = {1'b0, page[34:33]};
    for (int i = 0; i < 10; i++) begin
      fold = fold ^ page[3 * i + 3 +: 3];
    end
    return slice ^ fold;
  endfunction

  logic [7:0]  set;
  logic [23:0] tag;
  logic [31:0] demand;

  assign set = s3_page[10:3];
  assign tag = s3_page[34:11];
  assign demand = 32'd1 << s3_line;

  // Words as unpacked arrays, so that a way can be selected and then sliced. The write
  // buffer's words for the set replace those of S2, which missed the last S3 write.
  logic [31:0] tag_word [4];
  logic [63:0] map_word [4];
  logic [31:0] wb_tag [4];
  logic [63:0] wb_map [4];

  for (genvar g = 0; g < 4; g++) begin : g_word
    assign tag_word[g] = s3_fwd_mask[g] ? s3_fwd_tag_words[g] : s3_tag_words[g];
    assign map_word[g] = s3_fwd_mask[4 + g] ? s3_fwd_map_words[g] : s3_map_words[g];
    assign wb_tag_words[g] = wb_tag[g];
    assign wb_map_words[g] = wb_map[g];
  end

  // Hit way of a request
  logic [3:0]  hit_hbm_way;
  logic [63:0] hit_map_word;
  logic [31:0] valid_lines;
  logic [31:0] dirty_lines;
  logic        line_valid;
  logic        line_dirty;
  logic        line_pending;
  logic [23:0] frame;

  assign hit_hbm_way = tag_word[s3_hit_way][5:2];
  assign hit_map_word = map_word[s3_hit_way];
  assign valid_lines = hit_map_word[31:0];
  assign dirty_lines = hit_map_word[63:32];
  assign line_valid = valid_lines[s3_line];
  assign line_dirty = dirty_lines[s3_line];
  assign line_pending = tracker_pending[s3_line];
  assign frame = {tag[8:0], slice_id, set, hit_hbm_way};

  logic [31:0] fetch;

  assign fetch = (demand | (predict ? s3_predicted : 32'd0)) & ~valid_lines & ~tracker_pending;

  // Request outcome
  logic        request;
  logic        req_park;
  logic        req_hit;
  logic        req_miss;
  logic        req_dirty_write;
  logic        req_fill_write;
  logic        req_merge;
  logic        req_alloc;

  always_comb begin
    request = s3_valid && s3_request && !s3_error;
    req_park = 1'b0;
    req_hit = 1'b0;
    req_miss = 1'b0;
    req_dirty_write = 1'b0;
    req_fill_write = 1'b0;
    req_merge = 1'b0;
    req_alloc = 1'b0;
    reserve = 1'b0;
    if (request) begin
      if ((line_blocked && !s3_replay) || victim_match) begin
        req_park = 1'b1;
      end else if (!s3_hit) begin
        req_park = 1'b1;
        reserve = !slot_match && slot_free_any;
      end else if (s3_write) begin
        if (line_valid) begin
          req_hit = 1'b1;
          req_dirty_write = !line_dirty;
        end else if (!line_pending) begin
          req_hit = 1'b1;
          req_fill_write = 1'b1;
        end else begin
          req_park = 1'b1;
        end
      end else if (line_valid) begin
        req_hit = 1'b1;
      end else if (fetch == 32'd0) begin
        req_miss = 1'b1;
      end else if (tracker_match_any) begin
        req_miss = 1'b1;
        req_merge = 1'b1;
      end else if (tracker_free_any) begin
        req_miss = 1'b1;
        req_alloc = 1'b1;
      end else begin
        req_park = 1'b1;
      end
    end
  end

  assign park = req_park;
  assign replay_done = s3_valid && s3_request && s3_replay && !req_park;

  // Slot operations: way choice
  logic [3:0]  free_ways;
  logic [1:0]  oldest_way;
  logic        oldest_any;
  logic [3:0]  victim_ways;
  logic        victim_cached;
  logic [1:0]  victim_way;
  logic [1:0]  chosen_way;
  logic        chosen_any;

  // The ranks are a permutation of 0 to 3, so the oldest free way is the free way that
  // no other free way outranks. The rank compares come straight from the S3 register.
  logic [3:0]  oldest_ways;
  logic [3:0]  older [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int v = 0; v < 4; v++) begin
        older[w][v] = (tag_word[v][1:0] > tag_word[w][1:0]);
      end
    end
  end

  always_comb begin
    free_ways = ~tracker_held_ways;
    oldest_any = |free_ways;
    oldest_way = '0;
    for (int w = 0; w < 4; w++) begin
      oldest_ways[w] = free_ways[w] && ((older[w] & free_ways) == 4'd0);
      if (oldest_ways[w]) begin
        oldest_way = 2'(w);
      end
    end
    victim_way = '0;
    for (int w = 0; w < 4; w++) begin
      victim_ways[w] = s3_victim_ways[w];
      if (victim_ways[w]) begin
        victim_way = 2'(w);
      end
    end
    victim_cached = |victim_ways;
    // A victim whose own found return is still being installed by another slot waits for that install.
    if (s3_pick && slot_victim_present && victim_installing) begin
      chosen_way = oldest_way;
      chosen_any = 1'b0;
    end else if (s3_pick && victim_cached) begin
      chosen_way = victim_way;
      chosen_any = !tracker_held_ways[victim_way];
    end else begin
      chosen_way = oldest_way;
      chosen_any = oldest_any;
    end
  end

  logic        slot_op;
  logic        install_way_ok;
  logic [29:2] evicted_tag_word;
  logic        evicted_valid;
  logic        evicted_changed;
  logic [63:0] evicted_map_word;
  logic        evicted_writeback;

  // A return that a later metadata write to this set may have outdated is dropped and read again
  assign restart = s3_valid && (s3_install || s3_pick) && slot_stale;
  assign slot_op = s3_valid && (s3_install || s3_pick) && !slot_stale;
  assign install_way_ok = slot_op && chosen_any;
  assign install_done = slot_op && s3_install && chosen_any;
  assign pick_done = slot_op && s3_pick && chosen_any;
  assign slot_blocked = slot_op && !chosen_any;
  assign complete_done = s3_valid && s3_complete && !slot_writeback;
  assign writeback_sent = s3_valid && s3_complete && slot_writeback;
  assign pick_way = chosen_way;
  assign pick_cached = victim_cached;
  assign pick_valid_lines = map_word[chosen_way][31:0];
  assign pick_dirty_lines = map_word[chosen_way][63:32];
  assign evicted_tag_word = tag_word[chosen_way][29:2];
  assign evicted_valid = tag_word[chosen_way][31];
  assign evicted_changed = tag_word[chosen_way][30];
  assign evicted_map_word = map_word[chosen_way];
  assign evicted_writeback = install_way_ok && !(s3_pick && victim_cached) && evicted_valid && evicted_changed;

  // Rank update of an install into way install_way
  logic [1:0]       install_way;
  logic [31:0]      installed_tags [4];

  assign install_way = s3_complete ? slot_way : chosen_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      installed_tags[w] = tag_word[w];
      if (tag_word[w][1:0] < tag_word[install_way][1:0]) begin
        installed_tags[w][1:0] = tag_word[w][1:0] + 2'd1;
      end
    end
    installed_tags[install_way] = {1'b1, 1'b0, tag, slot_hbm_way, 2'd0};
  end

  // Words that the operation in S3 may write, from its type alone, for the write buffer's clock gates
  always_comb begin
    wb_claim = s3_valid && (s3_fill || s3_install || s3_pick || s3_complete || (s3_request && s3_write));
    wb_claim_mask = 8'hff;
    if (s3_fill) begin
      wb_claim_mask = '0;
      wb_claim_mask[{1'b0, tracker_fill_way}] = 1'b1;
      wb_claim_mask[{1'b1, tracker_fill_way}] = 1'b1;
    end else if (s3_request) begin
      wb_claim_mask = '0;
      wb_claim_mask[{1'b0, s3_hit_way}] = 1'b1;
      wb_claim_mask[{1'b1, s3_hit_way}] = 1'b1;
    end
  end

  // Write-buffer write
  always_comb begin
    wb_write = 1'b0;
    wb_mask = '0;
    for (int w = 0; w < 4; w++) begin
      wb_tag[w] = tag_word[w];
      wb_map[w] = map_word[w];
    end
    if (req_dirty_write || req_fill_write) begin
      wb_write = 1'b1;
      wb_mask[{1'b0, s3_hit_way}] = 1'b1;
      wb_mask[{1'b1, s3_hit_way}] = 1'b1;
      wb_tag[s3_hit_way][30] = 1'b1;
      wb_map[s3_hit_way][{1'b1, s3_line}] = 1'b1;
      wb_map[s3_hit_way][{1'b0, s3_line}] = 1'b1;
    end
    if (s3_valid && s3_fill) begin
      wb_write = 1'b1;
      wb_mask[{1'b0, tracker_fill_way}] = 1'b1;
      wb_mask[{1'b1, tracker_fill_way}] = 1'b1;
      wb_tag[tracker_fill_way][30] = 1'b1;
      wb_map[tracker_fill_way][31:0] = map_word[tracker_fill_way][31:0] | s3_lines;
    end
    if (install_done || complete_done) begin
      wb_write = 1'b1;
      wb_mask = 8'h0f;
      wb_mask[{1'b1, install_way}] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        wb_tag[w] = installed_tags[w];
      end
      wb_map[install_way] = s3_complete ? 64'd0 : {slot_dirty_lines, slot_valid_lines};
    end
    if (pick_done) begin
      wb_write = 1'b1;
      wb_mask[{1'b0, chosen_way}] = 1'b1;
      wb_tag[chosen_way][31] = 1'b0;
    end
  end

  // Tracker updates
  assign tracker_alloc = req_alloc;
  assign tracker_alloc_way = s3_hit_way;
  assign tracker_alloc_lines = fetch;
  assign tracker_merge = req_merge;
  assign tracker_merge_lines = fetch;
  assign tracker_fill = s3_valid && s3_fill;

  // Footprint training
  assign train = complete_done && slot_victim_present;
  assign train_lines = slot_valid_lines;

  // Response
  assign rsp_push = s3_valid && s3_request && (s3_error || !req_park);
  assign rsp_status = s3_error ? STATUS_ERROR : (req_miss ? STATUS_MISS : STATUS_HIT);

  // HBM command: an access, or a metadata write of an evicted or registered entry. The
  // queue reads the flit only when the command is pushed, so the flit follows the type of
  // the operation and only cmd_push waits for the decision.
  logic [34:0] victim_page;

  assign victim_page = {slot_victim_tag, set, page_low(slot_victim_tag, set, slice_id)};
  assign cmd_push = req_hit || evicted_writeback || complete_done;
  assign cmd_wide = !s3_request;

  always_comb begin
    cmd_flit = '0;
    if (s3_request) begin
      cmd_flit[63:61] = s3_write ? CMD_WRITE : CMD_READ;
      cmd_flit[60:37] = frame;
      cmd_flit[36:32] = s3_line;
      cmd_flit[29:0] = s3_id;
    end else if (s3_complete) begin
      cmd_flit[127:125] = CMD_META_WRITE;
      cmd_flit[124] = 1'b1;
      cmd_flit[123:100] = {tag[8:0], slice_id, set, slot_hbm_way};
      cmd_flit[99:76] = tag;
      cmd_flit[75:69] = slot_fp;
    end else begin
      cmd_flit[127:125] = CMD_META_WRITE;
      cmd_flit[124] = 1'b0;
      cmd_flit[123:100] = {evicted_tag_word[14:6], slice_id, set, evicted_tag_word[5:2]};
      cmd_flit[99:76] = evicted_tag_word[29:6];
      cmd_flit[63:0] = evicted_map_word;
    end
  end

  assign meta_write = cmd_push && cmd_wide;

  // Far commands: demand read with an optional fill, or the victim's write-back. As for
  // the HBM command, the fields follow the type of the operation. A read miss with lines
  // to fetch merges into the matching entry or else allocates the free one.
  assign far_push = req_miss || writeback_sent;

  always_comb begin
    far_demand = 1'b1;
    far_fill = (fetch != 32'd0);
    far_page = s3_page;
    far_hbm_way = hit_hbm_way;
    far_entry = tracker_match_any ? tracker_match_index : tracker_free_index;
    far_lines = fetch;
    if (s3_complete) begin
      far_demand = 1'b0;
      far_fill = 1'b0;
      far_page = victim_page;
      far_hbm_way = slot_hbm_way;
      far_entry = {2'd0, s3_slot};
      far_lines = slot_dirty_lines;
    end
  end

endmodule
