// Tag slice: 256 sets of 4 ways of page entries, a fill tracker, install slots
// and a replay queue around a five-stage pipeline (S0 input queue, S1 SRAM
// access, S2 compare, S3 decision, S4 output queues). Every input is registered
// at the pin and every output comes from a register.
module dct_slice #(
  parameter int TRACKER_ENTRIES = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         predict,

  input  logic         lane0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  lane0_flit,
  input  logic [1:0]   lane0_link,
  input  logic         lane1_valid,
  input  logic [95:0]  lane1_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   lane1_link,
  output logic         in_credit,

  output logic         rsp_valid,
  output logic [47:0]  rsp_flit,
  output logic [1:0]   rsp_link,
  input  logic [3:0]   rsp_credit,

  output logic         cmd_valid,
  output logic [127:0] cmd_flit,
  output logic         cmd_wide,
  input  logic         cmd_credit,

  output logic         far_valid,
  output logic [95:0]  far_flit,
  input  logic         far_credit,

  input  logic         meta_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] meta_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         meta_credit,

  output logic         ready,
  output logic         ev_lookup,
  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_tag_miss,
  output logic         ev_eviction,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;

  // The reset is registered at the pin like every other input, which gives its
  // fan-out a whole cycle. The register itself needs no reset.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // The flow stitches the scan chains
  assign scan_out = 4'd0;

  // Clear after reset
  logic       clear_active;
  logic [7:0] clear_address;
  logic       in_credit_init;
  logic       meta_credit_init;

  slice_clear u_clear (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_active     (clear_active),
    .clear_address    (clear_address),
    .ready            (ready),
    .in_credit_init   (in_credit_init),
    .meta_credit_init (meta_credit_init)
  );

  // Pin registers
  logic         lane0_valid_q;
  logic         lane1_valid_q;
  logic [91:0]  lane0_data_q;
  logic [91:0]  lane1_data_q;
  logic         meta_valid_q;
  logic [104:0] meta_message_q;
  logic [3:0]   rsp_credit_q;
  logic         cmd_credit_q;
  logic         far_credit_q;
  logic [2:0]   slice_id_q;
  logic         predict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid_q <= 1'b0;
      lane1_valid_q <= 1'b0;
      meta_valid_q <= 1'b0;
      rsp_credit_q <= '0;
      cmd_credit_q <= 1'b0;
      far_credit_q <= 1'b0;
    end else begin
      lane0_valid_q <= lane0_valid && ready;
      lane1_valid_q <= lane1_valid && ready;
      meta_valid_q <= meta_valid && ready;
      rsp_credit_q <= rsp_credit;
      cmd_credit_q <= cmd_credit;
      far_credit_q <= far_credit;
    end
  end

  // Address bits [5:0] of a request and the steering bits of a metadata message are not used
  always_ff @(posedge clk) begin
    lane0_data_q <= {lane0_flit[95:6], lane0_link};
    lane1_data_q <= {lane1_flit[95:6], lane1_link};
    meta_message_q <= {meta_flit[127:125], meta_flit[121:84], meta_flit[63:0]};
    slice_id_q <= slice_id;
    predict_q <= predict;
  end

  // S0
  logic        s0_valid;
  logic [91:0] s0_data;
  logic        s0_pop;

  slice_in_queue u_in_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lane0_valid (lane0_valid_q),
    .lane0_data  (lane0_data_q),
    .lane1_valid (lane1_valid_q),
    .lane1_data  (lane1_data_q),
    .head_valid  (s0_valid),
    .head_data   (s0_data),
    .pop         (s0_pop)
  );

  // Metadata input
  logic         meta_head_valid;
  logic [104:0] meta_head_message;
  logic         meta_pop;

  slice_meta_queue u_meta_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (meta_valid_q),
    .push_message (meta_message_q),
    .head_valid   (meta_head_valid),
    .head_message (meta_head_message),
    .pop          (meta_pop)
  );

  // Pipeline signals
  logic        fill_request;
  logic [3:0]  fill_entry;
  logic [31:0] fill_lines;
  logic [7:0]  fill_set;
  logic        fill_grant;
  logic        slot_request;
  logic [1:0]  slot_index;
  logic        slot_install;
  logic        slot_pick;
  logic        slot_complete;
  logic [34:0] slot_page;
  logic [6:0]  slot_read_fp;
  logic        slot_grant;
  logic        replay_request;
  logic [2:0]  replay_index;
  logic [1:0]  replay_link;
  logic [29:0] replay_id;
  logic        replay_write;
  logic [34:0] replay_page;
  logic [4:0]  replay_line;
  logic [6:0]  replay_fp;
  logic        replay_grant;
  logic        wb_allocate;
  logic        wb_freed;
  logic        cmd_sent;
  logic        far_sent;
  logic        park_new;
  logic        cmd_room;
  logic        s3_cmd_claim;
  logic        s3_far_claim;
  logic        slot_push;
  logic [63:0] slot_command;
  logic        tag_miss_sent;

  logic        wb_drain_valid;
  logic [1:0]  wb_drain_index;
  logic [7:0]  wb_drain_set;
  logic        s1_drain;
  logic [1:0]  s1_drain_index;
  logic [7:0]  drain_mask;
  logic [3:0][31:0] drain_tag_words;
  logic [3:0][63:0] drain_map_words;

  logic        fp_read;
  logic [6:0]  fp_read_index;
  logic        train;
  logic [31:0] train_lines;

  logic [7:0]  s1_set;
  logic        s2_valid;
  logic [7:0]  s2_set;
  logic [23:0] s2_tag;
  logic [4:0]  s2_line;
  logic        s2_request;
  logic [1:0]  s2_slot;
  logic        s2_victim_present;
  logic [23:0] s2_victim_tag;
  logic [3:0]  s3_victim_ways;
  logic [7:0]  fwd_mask;
  logic [3:0][31:0] fwd_tag_words;
  logic [3:0][63:0] fwd_map_words;
  logic [7:0]  s3_fwd_mask;
  logic [3:0][31:0] s3_fwd_tag_words;
  logic [3:0][63:0] s3_fwd_map_words;

  logic        wb_claim;
  logic [7:0]  wb_claim_mask;
  logic        wb_write;
  logic [7:0]  wb_mask;
  logic [3:0][31:0] wb_tag_words;
  logic [3:0][63:0] wb_map_words;

  logic        s3_valid;
  logic        s3_request;
  logic        s3_fill;
  logic        s3_install;
  logic        s3_pick;
  logic        s3_complete;
  logic        s3_replay;
  logic [2:0]  s3_replay_index;
  logic [1:0]  s3_link;
  logic [29:0] s3_id;
  logic        s3_write;
  logic        s3_error;
  logic [34:0] s3_page;
  logic [4:0]  s3_line;
  logic [6:0]  s3_fp;
  logic [3:0]  s3_entry;
  logic [31:0] s3_lines;
  logic [1:0]  s3_slot;
  logic [3:0][31:0] s3_tag_words;
  logic [3:0][63:0] s3_map_words;
  logic        s3_hit;
  logic [1:0]  s3_hit_way;
  logic        s2_same_page_s3;
  logic        s2_same_set_s3;
  logic        s3_same_page_prev;
  logic        s3_same_line_prev;
  logic [31:0] s3_predicted;

  logic        tracker_match_any;
  logic [3:0]  tracker_match_index;
  logic [31:0] tracker_pending;
  logic [3:0]  tracker_held_ways;
  logic        tracker_free_any;
  logic [3:0]  tracker_free_index;
  logic [1:0]  tracker_fill_way;
  logic        tracker_alloc;
  logic [1:0]  tracker_alloc_way;
  logic [31:0] tracker_alloc_lines;
  logic        tracker_merge;
  logic [31:0] tracker_merge_lines;
  logic        tracker_fill;
  logic        retire;

  logic        line_blocked;
  logic        slot_match;
  logic        victim_match;
  logic        slot_free_any;
  logic [3:0]  s3_slot_hbm_way;
  logic [31:0] s3_slot_valid_lines;
  logic [31:0] s3_slot_dirty_lines;
  logic        s3_slot_victim_present;
  logic [23:0] s3_slot_victim_tag;
  logic [1:0]  s3_slot_way;
  logic [6:0]  s3_slot_fp;
  logic        s3_victim_installing;
  logic        s3_slot_writeback;
  logic        writeback_sent;
  logic        restart;
  logic        s3_slot_stale;
  logic        meta_write;
  logic        park;
  logic        replay_done;
  logic        reserve;
  logic        install_done;
  logic        pick_done;
  logic        slot_blocked;
  logic [1:0]  pick_way;
  logic        pick_cached;
  logic [31:0] pick_valid_lines;
  logic [31:0] pick_dirty_lines;
  logic        complete_done;

  logic         rsp_push;
  logic [1:0]   rsp_status;
  logic         cmd_push;
  logic         cmd_push_wide;
  logic [127:0] cmd_push_flit;
  logic         far_push;
  logic         far_demand;
  logic         far_fill;
  logic [34:0]  far_page;
  logic [3:0]   far_hbm_way;
  logic [3:0]   far_entry;
  logic [31:0]  far_lines;

  // S1 and S2
  slice_lookup u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_active       (clear_active),
    .clear_address      (clear_address),
    .ready              (ready),
    .s0_valid           (s0_valid),
    .s0_flit            (s0_data[91:2]),
    .s0_link            (s0_data[1:0]),
    .s0_pop             (s0_pop),
    .fill_request       (fill_request),
    .fill_entry         (fill_entry),
    .fill_lines         (fill_lines),
    .fill_set           (fill_set),
    .fill_grant         (fill_grant),
    .slot_request       (slot_request),
    .slot_index         (slot_index),
    .slot_install       (slot_install),
    .slot_pick          (slot_pick),
    .slot_complete      (slot_complete),
    .slot_page          (slot_page),
    .slot_fp            (slot_read_fp),
    .slot_grant         (slot_grant),
    .replay_request     (replay_request),
    .replay_index       (replay_index),
    .replay_link        (replay_link),
    .replay_id          (replay_id),
    .replay_write       (replay_write),
    .replay_page        (replay_page),
    .replay_line        (replay_line),
    .replay_fp          (replay_fp),
    .replay_grant       (replay_grant),
    .wb_allocate        (wb_allocate),
    .wb_freed           (wb_freed),
    .cmd_push           (cmd_push),
    .cmd_sent           (cmd_sent),
    .far_push           (far_push),
    .far_sent           (far_sent),
    .park_new           (park_new),
    .replay_done        (replay_done),
    .slot_push          (slot_push),
    .cmd_room           (cmd_room),
    .s3_cmd_claim       (s3_cmd_claim),
    .s3_far_claim       (s3_far_claim),
    .wb_drain_valid     (wb_drain_valid),
    .wb_drain_index     (wb_drain_index),
    .wb_drain_set       (wb_drain_set),
    .s1_drain           (s1_drain),
    .s1_drain_index     (s1_drain_index),
    .drain_mask         (drain_mask),
    .drain_tag_words    (drain_tag_words),
    .drain_map_words    (drain_map_words),
    .fp_read            (fp_read),
    .fp_read_index      (fp_read_index),
    .s1_set             (s1_set),
    .s2_valid           (s2_valid),
    .s2_set             (s2_set),
    .s2_tag             (s2_tag),
    .s2_line            (s2_line),
    .s2_request         (s2_request),
    .s2_slot_index      (s2_slot),
    .s2_victim_present  (s2_victim_present),
    .s2_victim_tag      (s2_victim_tag),
    .fwd_mask           (fwd_mask),
    .fwd_tag_words      (fwd_tag_words),
    .fwd_map_words      (fwd_map_words),
    .s3_valid           (s3_valid),
    .s3_request         (s3_request),
    .s3_fill            (s3_fill),
    .s3_install         (s3_install),
    .s3_pick            (s3_pick),
    .s3_complete        (s3_complete),
    .s3_replay          (s3_replay),
    .s3_replay_index    (s3_replay_index),
    .s3_link            (s3_link),
    .s3_id              (s3_id),
    .s3_write           (s3_write),
    .s3_error           (s3_error),
    .s3_page            (s3_page),
    .s3_line            (s3_line),
    .s3_fp              (s3_fp),
    .s3_entry           (s3_entry),
    .s3_lines           (s3_lines),
    .s3_slot            (s3_slot),
    .s3_tag_words       (s3_tag_words),
    .s3_map_words       (s3_map_words),
    .s3_hit             (s3_hit),
    .s3_hit_way         (s3_hit_way),
    .s3_victim_ways     (s3_victim_ways),
    .s2_same_page_s3    (s2_same_page_s3),
    .s2_same_set_s3     (s2_same_set_s3),
    .s3_same_page_prev  (s3_same_page_prev),
    .s3_same_line_prev  (s3_same_line_prev)
  );

  slice_write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_claim      (wb_claim),
    .write_claim_mask (wb_claim_mask),
    .write_valid     (wb_write),
    .write_set       (s3_page[10:3]),
    .write_mask      (wb_mask),
    .write_tag_words (wb_tag_words),
    .write_map_words (wb_map_words),
    .s1_set          (s1_set),
    .s2_set          (s2_set),
    .fwd_mask        (fwd_mask),
    .fwd_tag_words   (fwd_tag_words),
    .fwd_map_words   (fwd_map_words),
    .s3_fwd_mask      (s3_fwd_mask),
    .s3_fwd_tag_words (s3_fwd_tag_words),
    .s3_fwd_map_words (s3_fwd_map_words),
    .drain_valid     (wb_drain_valid),
    .drain_index     (wb_drain_index),
    .drain_set       (wb_drain_set),
    .s1_drain        (s1_drain),
    .s1_drain_index  (s1_drain_index),
    .drain_mask      (drain_mask),
    .drain_tag_words (drain_tag_words),
    .drain_map_words (drain_map_words),
    .allocate        (wb_allocate),
    .freed           (wb_freed)
  );

  slice_footprint u_footprint (
    .clk           (clk),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .s1_read       (fp_read),
    .s1_index      (fp_read_index),
    .s3_index      (s3_fp),
    .s3_predicted  (s3_predicted),
    .train         (train),
    .train_lines   (train_lines)
  );

  // Tracker

  slice_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lookup_entry      (fill_entry),
    .lookup_set        (fill_set),
    .s2_valid          (s2_valid),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .s2_same_page_s3   (s2_same_page_s3),
    .s2_same_set_s3    (s2_same_set_s3),
    .s3_match_any      (tracker_match_any),
    .s3_match_index    (tracker_match_index),
    .s3_pending        (tracker_pending),
    .s3_held_ways      (tracker_held_ways),
    .s3_free_any       (tracker_free_any),
    .s3_free_index     (tracker_free_index),
    .s3_fill_entry     (s3_entry),
    .s3_fill_way       (tracker_fill_way),
    .read_claim        (s3_valid && s3_request && !s3_write && !s3_error),
    .alloc_valid       (tracker_alloc),
    .alloc_set         (s3_page[10:3]),
    .alloc_tag         (s3_page[34:11]),
    .alloc_way         (tracker_alloc_way),
    .alloc_lines       (tracker_alloc_lines),
    .merge_valid       (tracker_merge),
    .merge_lines       (tracker_merge_lines),
    .fill_valid        (tracker_fill),
    .fill_lines        (s3_lines),
    .retire            (retire)
  );

  // Install slots and replay queue

  slice_miss u_miss (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .slice_id               (slice_id_q),
    .meta_valid             (meta_head_valid),
    .meta_message           (meta_head_message),
    .meta_pop               (meta_pop),
    .fill_request           (fill_request),
    .fill_entry             (fill_entry),
    .fill_lines             (fill_lines),
    .fill_grant             (fill_grant),
    .slot_request           (slot_request),
    .slot_index             (slot_index),
    .slot_install           (slot_install),
    .slot_pick              (slot_pick),
    .slot_complete          (slot_complete),
    .slot_page              (slot_page),
    .slot_read_fp           (slot_read_fp),
    .slot_grant             (slot_grant),
    .replay_request         (replay_request),
    .replay_index           (replay_index),
    .replay_link            (replay_link),
    .replay_id              (replay_id),
    .replay_write           (replay_write),
    .replay_page            (replay_page),
    .replay_line            (replay_line),
    .replay_fp              (replay_fp),
    .replay_grant           (replay_grant),
    .cmd_room               (cmd_room),
    .slot_push              (slot_push),
    .slot_command           (slot_command),
    .tag_miss_sent          (tag_miss_sent),
    .s2_valid               (s2_valid),
    .s2_request             (s2_request),
    .s2_set                 (s2_set),
    .s2_tag                 (s2_tag),
    .s2_line                (s2_line),
    .s2_slot                (s2_slot),
    .s3_valid               (s3_valid),
    .s3_request             (s3_request),
    .s3_replay              (s3_replay),
    .s3_replay_index        (s3_replay_index),
    .s3_fill                (s3_fill),
    .s3_pick                (s3_pick),
    .s3_slot                (s3_slot),
    .s3_link                (s3_link),
    .s3_id                  (s3_id),
    .s3_write               (s3_write),
    .s3_page                (s3_page),
    .s3_line                (s3_line),
    .s3_fp                  (s3_fp),
    .s3_same_page_prev      (s3_same_page_prev),
    .s3_same_line_prev      (s3_same_line_prev),
    .line_blocked           (line_blocked),
    .slot_match             (slot_match),
    .victim_match           (victim_match),
    .slot_free_any          (slot_free_any),
    .s3_slot_hbm_way        (s3_slot_hbm_way),
    .s3_slot_valid_lines    (s3_slot_valid_lines),
    .s3_slot_dirty_lines    (s3_slot_dirty_lines),
    .s3_slot_victim_present (s3_slot_victim_present),
    .s3_slot_victim_tag     (s3_slot_victim_tag),
    .s3_slot_way            (s3_slot_way),
    .s3_slot_fp             (s3_slot_fp),
    .s3_victim_installing   (s3_victim_installing),
    .s3_slot_writeback      (s3_slot_writeback),
    .s3_slot_stale          (s3_slot_stale),
    .s2_slot_victim_present (s2_victim_present),
    .s2_slot_victim_tag     (s2_victim_tag),
    .park                   (park),
    .park_new               (park_new),
    .replay_done            (replay_done),
    .reserve                (reserve),
    .install_done           (install_done),
    .pick_done              (pick_done),
    .slot_blocked           (slot_blocked),
    .pick_way               (pick_way),
    .pick_cached            (pick_cached),
    .pick_valid_lines       (pick_valid_lines),
    .pick_dirty_lines       (pick_dirty_lines),
    .complete_done          (complete_done),
    .writeback_sent         (writeback_sent),
    .restart                (restart),
    .s3_slot_op             (s3_valid && (s3_install || s3_pick || s3_complete)),
    .meta_write             (meta_write),
    .retire                 (retire)
  );

  // S3

  slice_decide u_decide (
    .slice_id            (slice_id_q),
    .predict             (predict_q),
    .s3_valid            (s3_valid),
    .s3_request          (s3_request),
    .s3_fill             (s3_fill),
    .s3_install          (s3_install),
    .s3_pick             (s3_pick),
    .s3_complete         (s3_complete),
    .s3_replay           (s3_replay),
    .s3_id               (s3_id),
    .s3_write            (s3_write),
    .s3_error            (s3_error),
    .s3_page             (s3_page),
    .s3_line             (s3_line),
    .s3_lines            (s3_lines),
    .s3_slot             (s3_slot),
    .s3_tag_words        (s3_tag_words),
    .s3_map_words        (s3_map_words),
    .s3_fwd_mask         (s3_fwd_mask),
    .s3_fwd_tag_words    (s3_fwd_tag_words),
    .s3_fwd_map_words    (s3_fwd_map_words),
    .s3_hit              (s3_hit),
    .s3_hit_way          (s3_hit_way),
    .s3_victim_ways      (s3_victim_ways),
    .s3_predicted        (s3_predicted),
    .tracker_match_any   (tracker_match_any),
    .tracker_match_index (tracker_match_index),
    .tracker_pending     (tracker_pending),
    .tracker_held_ways   (tracker_held_ways),
    .tracker_free_any    (tracker_free_any),
    .tracker_free_index  (tracker_free_index),
    .tracker_fill_way    (tracker_fill_way),
    .tracker_alloc       (tracker_alloc),
    .tracker_alloc_way   (tracker_alloc_way),
    .tracker_alloc_lines (tracker_alloc_lines),
    .tracker_merge       (tracker_merge),
    .tracker_merge_lines (tracker_merge_lines),
    .tracker_fill        (tracker_fill),
    .line_blocked        (line_blocked),
    .slot_match          (slot_match),
    .victim_match        (victim_match),
    .slot_free_any       (slot_free_any),
    .slot_hbm_way        (s3_slot_hbm_way),
    .slot_valid_lines    (s3_slot_valid_lines),
    .slot_dirty_lines    (s3_slot_dirty_lines),
    .slot_victim_present (s3_slot_victim_present),
    .slot_victim_tag     (s3_slot_victim_tag),
    .slot_way            (s3_slot_way),
    .slot_fp             (s3_slot_fp),
    .victim_installing   (s3_victim_installing),
    .slot_writeback      (s3_slot_writeback),
    .slot_stale          (s3_slot_stale),
    .park                (park),
    .replay_done         (replay_done),
    .reserve             (reserve),
    .install_done        (install_done),
    .pick_done           (pick_done),
    .slot_blocked        (slot_blocked),
    .pick_way            (pick_way),
    .pick_cached         (pick_cached),
    .pick_valid_lines    (pick_valid_lines),
    .pick_dirty_lines    (pick_dirty_lines),
    .complete_done       (complete_done),
    .writeback_sent      (writeback_sent),
    .restart             (restart),
    .meta_write          (meta_write),
    .wb_claim            (wb_claim),
    .wb_claim_mask       (wb_claim_mask),
    .wb_write            (wb_write),
    .wb_mask             (wb_mask),
    .wb_tag_words        (wb_tag_words),
    .wb_map_words        (wb_map_words),
    .train               (train),
    .train_lines         (train_lines),
    .rsp_push            (rsp_push),
    .rsp_status          (rsp_status),
    .cmd_push            (cmd_push),
    .cmd_wide            (cmd_push_wide),
    .cmd_flit            (cmd_push_flit),
    .far_push            (far_push),
    .far_demand          (far_demand),
    .far_fill            (far_fill),
    .far_page            (far_page),
    .far_hbm_way         (far_hbm_way),
    .far_entry           (far_entry),
    .far_lines           (far_lines)
  );

  // S4
  slice_out u_out (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slice_id           (slice_id_q),
    .s3_response_slot   (s3_valid && s3_request),
    .s3_link            (s3_link),
    .rsp_push           (rsp_push),
    .rsp_id             (s3_id),
    .rsp_status         (rsp_status),
    .rsp_credit         (rsp_credit_q),
    .rsp_valid          (rsp_valid),
    .rsp_flit           (rsp_flit),
    .rsp_link           (rsp_link),
    .cmd_claim          (s3_cmd_claim),
    .cmd_push           (cmd_push),
    .cmd_push_wide      (cmd_push_wide),
    .cmd_push_flit      (cmd_push_flit),
    .slot_push          (slot_push),
    .slot_command       (slot_command),
    .cmd_credit         (cmd_credit_q),
    .cmd_valid          (cmd_valid),
    .cmd_flit           (cmd_flit),
    .cmd_wide           (cmd_wide),
    .cmd_sent           (cmd_sent),
    .far_claim          (s3_far_claim),
    .far_push           (far_push),
    .far_push_demand    (far_demand),
    .far_push_fill      (far_fill),
    .far_push_page      (far_page),
    .far_push_line      (s3_line),
    .far_push_id        (s3_id),
    .far_push_hbm_way   (far_hbm_way),
    .far_push_entry     (far_entry),
    .far_push_lines     (far_lines),
    .far_credit         (far_credit_q),
    .far_valid          (far_valid),
    .far_flit           (far_flit),
    .far_sent           (far_sent)
  );

  // Credit and event outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
      meta_credit <= 1'b0;
      ev_lookup <= 1'b0;
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_tag_miss <= 1'b0;
      ev_eviction <= 1'b0;
    end else begin
      in_credit <= s0_pop | in_credit_init;
      meta_credit <= meta_pop | meta_credit_init;
      ev_lookup <= rsp_push;
      ev_hit <= rsp_push && (rsp_status == 2'd0);
      ev_miss <= rsp_push && (rsp_status == 2'd1);
      ev_tag_miss <= tag_miss_sent;
      ev_eviction <= complete_done;
    end
  end

endmodule
