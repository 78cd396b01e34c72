// Reference model of the block and of the HBM metadata, driven by the events seen at the pins
package dct_model_pkg;
  import dct_bench_pkg::*;

  // Longest time that a message on the metadata link or a training write may take to reach a
  // decision inside a slice. Outcomes that depend on such an event inside this window are
  // accepted either way, as the ordering rules of the specification allow.
  localparam longint RACE_CYCLES = 16;

  typedef enum int {OUTCOME_NONE, OUTCOME_HIT, OUTCOME_MISS, OUTCOME_ERROR} outcome_t;
  typedef enum int {FILL_NONE, FILL_OPTIONAL, FILL_EXPECTED} fill_need_t;
  typedef enum int {SLOT_FREE, SLOT_READ, SLOT_FOUND_PENDING, SLOT_FOUND_WAIT, SLOT_NOT_FOUND, SLOT_FENCE,
                    SLOT_WRITE_BACK, SLOT_INSTALL} slot_state_t;

  // A found return is taken into the tag cache this many cycles after it is sent, or earlier
  // when the pins show the install, so that a return that the slice drops as stale is not
  // installed
  localparam longint FOUND_DELAY = 12;

  class request_record;
    int link;
    logic [29:0] id;
    page_t page;
    logic [4:0] line;
    logic [3:0] op;
    logic [15:0] pc;
    logic [6:0] fp;
    int slice;
    longint accepted;
    outcome_t outcome = OUTCOME_NONE;
    longint decided_at = 0;
    logic [23:0] frame = '0;
    bit response_seen = 1'b0;
    logic [1:0] response_status = '0;
    longint responded = 0;
    bit access_seen = 1'b0;
    bit demand_seen = 1'b0;
    fill_need_t fill_need = FILL_NONE;
    bit fill_seen = 1'b0;
    logic [31:0] fill_must = '0;
    logic [31:0] fill_may = '0;
    bit retired = 1'b0;
  endclass

  typedef struct {
    bit valid;
    page_t page;
    logic [3:0] hbm_way;
    logic [31:0] valid_lines;
    logic [31:0] dirty_lines;
    bit changed;
    int rank;
    int reserved_slot;
    longint line_valid_time [32];
    longint line_write_time [32];
    int line_write_link [32];
  } way_t;

  typedef struct {
    bit busy;
    page_t page;
    logic [31:0] pending;
    longint retired_at;
  } entry_t;

  typedef struct {
    slot_state_t state;
    page_t page;
    logic [6:0] fps [$];
    longint returned_at;
    logic [3:0] hbm_way;
    logic [31:0] found_valid;
    logic [31:0] found_dirty;
    bit victim_present;
    page_t victim_page;
    logic [6:0] victim_fp;
    logic [31:0] victim_valid;
    logic [31:0] victim_dirty;
    int way;
    longint read_sequence;
    longint read_at;
    bit sent_again;
    bit write_back_seen;
    bit applied;
    page_t applied_page;
    longint applied_sequence;
    int applied_way;
    way_t saved_way;
    int saved_ranks [WAYS];
  } slot_t;

  typedef struct {
    page_t page;
    logic [23:0] frame;
    logic [31:0] valid_lines;
    logic [31:0] dirty_lines;
    bit expect_write_back;
    bit write_back_seen;
    longint evicted_at;
  } evicted_t;

  typedef struct {
    page_t page;
    logic [3:0] hbm_way;
    logic [31:0] lines;
    int slice;
    int slot;
  } far_write_back_t;

  // HBM metadata of every frame that the bench uses
  class hbm_memory;
    typedef struct {
      bit present;
      logic [23:0] tag;
      logic [6:0] fp;
      logic [31:0] valid_lines;
      logic [31:0] dirty_lines;
      bit offered;
      longint found_at;
    } frame_t;

    frame_t frames [logic [23:0]];

    function automatic frame_t get(logic [23:0] frame);
      frame_t empty;
      if (frames.exists(frame)) begin
        return frames[frame];
      end
      empty = '{default: '0};
      empty.found_at = -100000;
      return empty;
    endfunction

    function automatic void preload(page_t page, logic [3:0] hbm_way, logic [6:0] fp,
                                    logic [31:0] valid_lines, logic [31:0] dirty_lines);
      frame_t entry;
      entry = get(page_frame(page, hbm_way));
      entry.present = 1'b1;
      entry.tag = page_tag(page);
      entry.fp = fp;
      entry.valid_lines = valid_lines;
      entry.dirty_lines = dirty_lines & valid_lines;
      frames[page_frame(page, hbm_way)] = entry;
    endfunction

    // HBM way holding a page, or -1
    function automatic int find(page_t page);
      frame_t entry;
      for (int way = 0; way < HBM_WAYS; way++) begin
        entry = get(page_frame(page, 4'(way)));
        if (entry.present && entry.tag == page_tag(page)) begin
          return way;
        end
      end
      return -1;
    endfunction

    // Victim for a page that is not found: a random frame that is not offered yet and did not
    // answer a recent found return, empty ones first when asked
    function automatic int choose_victim(page_t page, bit prefer_empty, longint now);
      int candidates [$];
      int empty [$];
      frame_t entry;
      for (int way = 0; way < HBM_WAYS; way++) begin
        entry = get(page_frame(page, 4'(way)));
        if (!entry.offered && (now - entry.found_at) > 4000) begin
          candidates.push_back(way);
          if (!entry.present) begin
            empty.push_back(way);
          end
        end
      end
      if (prefer_empty && empty.size() > 0) begin
        return empty[$urandom_range(empty.size() - 1)];
      end
      if (candidates.size() > 0) begin
        return candidates[$urandom_range(candidates.size() - 1)];
      end
      return -1;
    endfunction

    function automatic void clear_offers();
      foreach (frames[frame]) begin
        frames[frame].offered = 1'b0;
      end
    endfunction
  endclass

  class dct_model;
    hbm_memory hbm;

    // Tag cache, tracker, install slots and footprint table of every slice
    way_t tags [SLICES][SETS][WAYS];
    entry_t tracker [SLICES][TRACKER_ENTRIES];
    slot_t slots [SLICES][INSTALL_SLOTS];
    logic [63:0] footprint [SLICES][128];
    logic [63:0] footprint_before [SLICES][128];
    longint footprint_trained_at [SLICES][128];
    int found_queue [SLICES][$];
    longint hbm_sequence = 0;
    longint set_write_sequence [SLICES][SETS];

    bit predict = 1'b1;
    bit predict_before = 1'b1;
    longint predict_changed_at = -100000;

    request_record requests [logic [29:0]];
    int page_count [page_t];
    request_record line_queue [logic [39:0]][$];
    evicted_t evicted [$];
    far_write_back_t far_write_backs [$];
    bit fenced [logic [23:0]];

    // Cross-link order is checked only where the test keeps the links apart in time
    bit strict_cross_link = 1'b0;
    longint cross_link_gap = 40;

    // Counters since the last reset or CLEAR, as the registers should count them
    longint count_lookups;
    longint count_hits;
    longint count_misses;
    longint count_tag_misses;
    longint count_evictions;

    // Totals for the figures of a run
    longint total_responses = 0;
    longint total_tag_misses = 0;
    longint total_read_misses = 0;
    longint total_fills = 0;
    longint fetched_lines = 0;
    longint total_stale_reads = 0;
    longint total_undone = 0;
    longint total_registrations = 0;
    longint total_bitmap_write_backs = 0;
    longint total_far_write_backs = 0;
    longint total_fences = 0;

    int errors = 0;
    int error_limit = 60;
    longint now = 0;

    function new();
      hbm = new();
      predict = 1'b1;
      reset(0);
    endfunction

    function automatic void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("[%0d] BENCH ERROR %s", now, message);
      end
    endfunction

    function automatic void reset(longint time_now);
      now = time_now;
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int w = 0; w < WAYS; w++) begin
            tags[s][set][w] = '{default: '0};
            tags[s][set][w].rank = WAYS - 1 - w;
            tags[s][set][w].reserved_slot = -1;
          end
        end
        for (int e = 0; e < TRACKER_ENTRIES; e++) begin
          tracker[s][e] = '{default: '0};
          tracker[s][e].retired_at = -100000;
        end
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          slots[s][k].state = SLOT_FREE;
          slots[s][k].fps.delete();
          slots[s][k].applied = 1'b0;
          slots[s][k].read_sequence = 0;
        end
        for (int set = 0; set < SETS; set++) begin
          set_write_sequence[s][set] = -1;
        end
        for (int i = 0; i < 128; i++) begin
          footprint[s][i] = '0;
          footprint_before[s][i] = '0;
          footprint_trained_at[s][i] = -100000;
        end
        found_queue[s].delete();
      end
      predict = 1'b1;
      predict_before = 1'b1;
      predict_changed_at = -100000;
      requests.delete();
      page_count.delete();
      line_queue.delete();
      evicted.delete();
      far_write_backs.delete();
      fenced.delete();
      hbm.clear_offers();
      clear_counters();
    endfunction

    function automatic void clear_counters();
      count_lookups = 0;
      count_hits = 0;
      count_misses = 0;
      count_tag_misses = 0;
      count_evictions = 0;
    endfunction

    function automatic void set_predict(bit value);
      if (value != predict) begin
        predict_before = predict;
        predict = value;
        predict_changed_at = now;
      end
    endfunction

    // Tag cache lookup: way of a page in its slice, or -1
    function automatic int lookup(page_t page);
      int s = int'(page_slice(page));
      int set = int'(page_set(page));
      for (int w = 0; w < WAYS; w++) begin
        if (tags[s][set][w].valid && tags[s][set][w].page == page) begin
          return w;
        end
      end
      return -1;
    endfunction

    function automatic int entry_of(int s, page_t page);
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (tracker[s][e].busy && tracker[s][e].page == page) begin
          return e;
        end
      end
      return -1;
    endfunction

    function automatic logic [31:0] pending_of(int s, page_t page);
      int e = entry_of(s, page);
      return e >= 0 ? tracker[s][e].pending : 32'h0;
    endfunction

    function automatic bit way_held(int s, int set, int w);
      if (!tags[s][set][w].valid) begin
        return 1'b0;
      end
      return entry_of(s, tags[s][set][w].page) >= 0;
    endfunction

    function automatic int busy_entries(int s);
      int count = 0;
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        count += int'(tracker[s][e].busy);
      end
      return count;
    endfunction

    // Oldest way that no tracker entry holds and no install has reserved, or -1
    function automatic int oldest_free_way(int s, int set);
      int best = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (!way_held(s, set, w) && tags[s][set][w].reserved_slot == -1) begin
          if (best < 0 || tags[s][set][w].rank > tags[s][set][best].rank) begin
            best = w;
          end
        end
      end
      return best;
    endfunction

    function automatic void give_rank(int s, int set, int w);
      for (int j = 0; j < WAYS; j++) begin
        if (j != w && tags[s][set][j].rank < tags[s][set][w].rank) begin
          tags[s][set][j].rank++;
        end
      end
      tags[s][set][w].rank = 0;
    endfunction

    // Way leaves the tag cache: remember it for late decisions and its write-back
    function automatic void evict_way(int s, int set, int w, bit expect_write_back);
      evicted_t record;
      if (!tags[s][set][w].valid) begin
        return;
      end
      record.page = tags[s][set][w].page;
      record.frame = page_frame(tags[s][set][w].page, tags[s][set][w].hbm_way);
      record.valid_lines = tags[s][set][w].valid_lines;
      record.dirty_lines = tags[s][set][w].dirty_lines;
      record.expect_write_back = expect_write_back && tags[s][set][w].changed;
      record.write_back_seen = 1'b0;
      record.evicted_at = now;
      evicted.push_back(record);
      if (evicted.size() > 256) begin
        if (evicted[0].expect_write_back && !evicted[0].write_back_seen) begin
          fail($sformatf("metadata write-back of page %h never seen", evicted[0].page));
        end
        void'(evicted.pop_front());
      end
      tags[s][set][w].valid = 1'b0;
    endfunction

    function automatic void install(int s, int set, int w, page_t page, logic [3:0] hbm_way,
                                    logic [31:0] valid_lines, logic [31:0] dirty_lines);
      tags[s][set][w].valid = 1'b1;
      tags[s][set][w].page = page;
      tags[s][set][w].hbm_way = hbm_way;
      tags[s][set][w].valid_lines = valid_lines;
      tags[s][set][w].dirty_lines = dirty_lines;
      tags[s][set][w].changed = 1'b0;
      tags[s][set][w].reserved_slot = -1;
      for (int i = 0; i < 32; i++) begin
        tags[s][set][w].line_valid_time[i] = -100000;
        tags[s][set][w].line_write_time[i] = -100000;
        tags[s][set][w].line_write_link[i] = -1;
      end
      give_rank(s, set, w);
    endfunction

    // Found returns install in arrival order once their set has a free way
    function automatic void try_found_installs(int s);
      int remaining [$];
      int k;
      int set;
      int w;
      while (found_queue[s].size() > 0) begin
        k = found_queue[s].pop_front();
        set = int'(page_set(slots[s][k].page));
        w = oldest_free_way(s, set);
        if (w < 0) begin
          remaining.push_back(k);
        end else begin
          slots[s][k].applied = 1'b1;
          slots[s][k].applied_page = slots[s][k].page;
          slots[s][k].applied_sequence = slots[s][k].read_sequence;
          slots[s][k].applied_way = w;
          slots[s][k].saved_way = tags[s][set][w];
          for (int j = 0; j < WAYS; j++) begin
            slots[s][k].saved_ranks[j] = tags[s][set][j].rank;
          end
          evict_way(s, set, w, 1'b1);
          install(s, set, w, slots[s][k].page, slots[s][k].hbm_way, slots[s][k].found_valid,
                  slots[s][k].found_dirty & slots[s][k].found_valid);
          slots[s][k].state = SLOT_FREE;
        end
      end
      found_queue[s] = remaining;
    endfunction

    // A registration or bitmap write-back of the tag set was sent after the slot's read
    function automatic bit stale_possible(int s, int k);
      return set_write_sequence[s][int'(page_set(slots[s][k].page))] > slots[s][k].read_sequence;
    endfunction

    function automatic void apply_found(int s, int k);
      slots[s][k].state = SLOT_FOUND_WAIT;
      found_queue[s].push_back(k);
      try_found_installs(s);
    endfunction

    // The pins show an install in this tag set: take in its pending found returns
    function automatic void settle_set(int s, int set);
      int first;
      do begin
        first = -1;
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state == SLOT_FOUND_PENDING && int'(page_set(slots[s][k].page)) == set
              && (first < 0 || slots[s][k].returned_at < slots[s][first].returned_at)) begin
            first = k;
          end
        end
        if (first >= 0) begin
          apply_found(s, first);
        end
      end while (first >= 0);
    endfunction

    function automatic void settle_page(page_t page);
      if (lookup(page) < 0) begin
        settle_set(int'(page_slice(page)), int'(page_set(page)));
      end
    endfunction

    // Found returns that are old enough and cannot be stale
    function automatic void tick();
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state == SLOT_FOUND_PENDING && now >= slots[s][k].returned_at + FOUND_DELAY
              && !stale_possible(s, k)) begin
            apply_found(s, k);
          end
        end
      end
    endfunction

    // A found install that the slice dropped as stale after the model took it in
    function automatic void undo_found(int s, int k);
      int set = int'(page_set(slots[s][k].applied_page));
      int w = slots[s][k].applied_way;
      if (tags[s][set][w].valid && tags[s][set][w].page == slots[s][k].applied_page) begin
        tags[s][set][w] = slots[s][k].saved_way;
        for (int j = 0; j < WAYS; j++) begin
          tags[s][set][j].rank = slots[s][k].saved_ranks[j];
        end
        for (int i = evicted.size() - 1; i >= 0; i--) begin
          if (slots[s][k].saved_way.valid && evicted[i].page == slots[s][k].saved_way.page) begin
            evicted.delete(i);
            break;
          end
        end
      end
      slots[s][k].applied = 1'b0;
    endfunction

    // Request side
    function automatic void request_accepted(request_record record);
      if (requests.exists(record.id)) begin
        fail($sformatf("bench reused ID %h", record.id));
      end
      record.slice = int'(page_slice(record.page));
      record.fp = footprint_index(record.pc, record.line);
      requests[record.id] = record;
      if (page_count.exists(record.page)) begin
        page_count[record.page]++;
      end else begin
        page_count[record.page] = 1;
      end
      line_queue[{record.page, record.line}].push_back(record);
    endfunction

    function automatic int outstanding();
      return requests.size();
    endfunction

    function automatic logic [31:0] predicted_possible(int s, logic [6:0] fp, longint accepted);
      logic [31:0] lines = '0;
      bit recent = footprint_trained_at[s][fp] >= accepted - RACE_CYCLES;
      bit predict_recent = predict_changed_at >= accepted - RACE_CYCLES;
      if (predict || (predict_recent && predict_before)) begin
        lines = predicted_lines(footprint[s][fp]);
        if (recent) begin
          lines |= predicted_lines(footprint_before[s][fp]);
        end
      end
      return lines;
    endfunction

    function automatic logic [31:0] predicted_certain(int s, logic [6:0] fp, longint accepted);
      logic [31:0] lines = '0;
      bit recent = footprint_trained_at[s][fp] >= accepted - RACE_CYCLES;
      bit predict_recent = predict_changed_at >= accepted - RACE_CYCLES;
      if (predict && !(predict_recent && !predict_before)) begin
        lines = predicted_lines(footprint[s][fp]);
        if (recent) begin
          lines &= predicted_lines(footprint_before[s][fp]);
        end
      end
      return lines;
    endfunction

    function automatic logic [1:0] status_of(outcome_t outcome);
      case (outcome)
        OUTCOME_HIT: return STATUS_HIT;
        OUTCOME_MISS: return STATUS_MISS;
        default: return STATUS_ERROR;
      endcase
    endfunction

    // A decision is seen at the pins: check that the outcome is allowed and apply it
    function automatic void decide(request_record record, outcome_t outcome, string evidence);
      request_record queue [$];
      int s;
      int set;
      int w;
      int victim;
      bit reserved_op;
      bit race_valid;
      logic [31:0] base;
      logic [31:0] demand;

      if (record.outcome != OUTCOME_NONE) begin
        if (record.outcome != outcome) begin
          fail($sformatf("ID %h: %s says %s, already decided as %s", record.id, evidence,
                         outcome.name(), record.outcome.name()));
        end
        return;
      end
      record.outcome = outcome;
      record.decided_at = now;
      if (record.response_seen && record.response_status != status_of(outcome)) begin
        fail($sformatf("ID %h: response status %0d, but %s shows %s", record.id, record.response_status,
                       evidence, outcome.name()));
      end

      // Order on one line
      queue = line_queue[{record.page, record.line}];
      foreach (queue[i]) begin
        if (queue[i] == record) begin
          break;
        end
        if (queue[i].outcome == OUTCOME_NONE && queue[i].op <= 4'd1) begin
          if (queue[i].link == record.link) begin
            fail($sformatf("ID %h decided (%s) ahead of ID %h, earlier on link %0d to the same line",
                           record.id, evidence, queue[i].id, record.link));
          end else if (strict_cross_link && queue[i].accepted + cross_link_gap <= record.accepted) begin
            fail($sformatf("ID %h decided (%s) ahead of ID %h, which reached the same line %0d cycles earlier",
                           record.id, evidence, queue[i].id, record.accepted - queue[i].accepted));
          end
        end
      end

      reserved_op = record.op > 4'd1;
      if (reserved_op) begin
        if (outcome != OUTCOME_ERROR) begin
          fail($sformatf("ID %h: reserved opcode %0d got %s (%s)", record.id, record.op, outcome.name(), evidence));
        end
        return;
      end
      if (outcome == OUTCOME_ERROR) begin
        fail($sformatf("ID %h: error response for opcode %0d", record.id, record.op));
        return;
      end

      s = record.slice;
      set = int'(page_set(record.page));
      settle_page(record.page);
      w = lookup(record.page);
      if (w < 0) begin
        // Decided just before its page left the tag cache
        victim = -1;
        foreach (evicted[i]) begin
          if (evicted[i].page == record.page && record.accepted <= evicted[i].evicted_at + RACE_CYCLES
              && !fenced.exists(evicted[i].frame)) begin
            victim = i;
          end
        end
        if (victim < 0) begin
          fail($sformatf("ID %h: %s for page %h line %0d, which is not in the tag cache of slice %0d",
                         record.id, outcome.name(), record.page, record.line, s));
          return;
        end
        if (evicted[victim].write_back_seen) begin
          fail($sformatf("ID %h: decided on page %h after its metadata write-back", record.id, record.page));
        end
        record.frame = evicted[victim].frame;
        if (record.op == 4'd1) begin
          if (outcome != OUTCOME_HIT) begin
            fail($sformatf("ID %h: write got %s", record.id, outcome.name()));
          end
          if (!evicted[victim].dirty_lines[record.line] || !evicted[victim].valid_lines[record.line]) begin
            evicted[victim].expect_write_back = 1'b1;
          end
          evicted[victim].valid_lines[record.line] = 1'b1;
          evicted[victim].dirty_lines[record.line] = 1'b1;
        end else if (outcome == OUTCOME_HIT && !evicted[victim].valid_lines[record.line]) begin
          fail($sformatf("ID %h: read hit on line %0d of page %h, which was not valid", record.id,
                         record.line, record.page));
        end else if (outcome == OUTCOME_MISS) begin
          fail($sformatf("ID %h: read miss on page %h as it left the tag cache", record.id, record.page));
        end
        return;
      end

      record.frame = page_frame(record.page, tags[s][set][w].hbm_way);
      if (record.op == 4'd1) begin
        if (outcome != OUTCOME_HIT) begin
          fail($sformatf("ID %h: write to page %h line %0d got %s", record.id, record.page, record.line,
                         outcome.name()));
          return;
        end
        if (pending_of(s, record.page)[record.line]) begin
          fail($sformatf("ID %h: write to page %h line %0d decided (%s) while its fill was pending",
                         record.id, record.page, record.line, evidence));
        end
        if (!tags[s][set][w].valid_lines[record.line] || !tags[s][set][w].dirty_lines[record.line]) begin
          tags[s][set][w].changed = 1'b1;
        end
        if (!tags[s][set][w].valid_lines[record.line]) begin
          tags[s][set][w].line_write_time[record.line] = now;
          tags[s][set][w].line_write_link[record.line] = record.link;
        end
        tags[s][set][w].valid_lines[record.line] = 1'b1;
        tags[s][set][w].dirty_lines[record.line] = 1'b1;
        return;
      end

      // Read. A line made valid by a fill-done may still be seen as not valid for a while. One
      // made valid by a write is seen by every read that arrived after the write's access left,
      // and by every later read of the write's own link.
      race_valid = tags[s][set][w].line_valid_time[record.line] >= record.accepted - RACE_CYCLES
                   || (tags[s][set][w].line_write_time[record.line] >= record.accepted
                       && tags[s][set][w].line_write_link[record.line] != record.link);
      if (tags[s][set][w].valid_lines[record.line]) begin
        if (outcome == OUTCOME_MISS && !race_valid) begin
          fail($sformatf("ID %h: read miss on page %h line %0d, which was valid", record.id,
                         record.page, record.line));
        end
      end else if (outcome == OUTCOME_HIT) begin
        fail($sformatf("ID %h: read hit on page %h line %0d, which is not valid (%s)", record.id,
                       record.page, record.line, evidence));
      end
      if (outcome == OUTCOME_MISS) begin
        base = tags[s][set][w].valid_lines | pending_of(s, record.page);
        demand = 32'h1 << record.line;
        record.fill_must = (demand | predicted_certain(s, record.fp, record.accepted)) & ~base;
        record.fill_may = (demand | predicted_possible(s, record.fp, record.accepted)) & ~base;
        if (record.fill_must != 0) begin
          record.fill_need = FILL_EXPECTED;
        end else if (record.fill_may != 0) begin
          record.fill_need = FILL_OPTIONAL;
        end else begin
          record.fill_need = FILL_NONE;
        end
        total_read_misses++;
      end
    endfunction

    function automatic void retire_check(request_record record);
      request_record queue [$];
      bit complete;
      complete = record.response_seen && record.outcome != OUTCOME_NONE;
      if (record.outcome == OUTCOME_HIT) begin
        complete &= record.access_seen;
      end else if (record.outcome == OUTCOME_MISS) begin
        complete &= record.demand_seen && (record.fill_need == FILL_NONE || record.fill_seen);
      end
      if (!complete || record.retired) begin
        return;
      end
      record.retired = 1'b1;
      requests.delete(record.id);
      page_count[record.page]--;
      if (page_count[record.page] == 0) begin
        page_count.delete(record.page);
      end
      queue = line_queue[{record.page, record.line}];
      foreach (queue[i]) begin
        if (queue[i] == record) begin
          queue.delete(i);
          break;
        end
      end
      if (queue.size() == 0) begin
        line_queue.delete({record.page, record.line});
      end else begin
        line_queue[{record.page, record.line}] = queue;
      end
    endfunction

    function automatic bit page_busy(page_t page);
      return page_count.exists(page);
    endfunction

    // Pins: response link
    function automatic void response(int link, logic [47:0] flit);
      logic [29:0] id = flit[29:0];
      logic [1:0] status = flit[31:30];
      request_record record;
      outcome_t outcome;
      if (!requests.exists(id)) begin
        fail($sformatf("response on link %0d for unknown ID %h", link, id));
        return;
      end
      record = requests[id];
      if (record.response_seen) begin
        fail($sformatf("second response for ID %h", id));
        return;
      end
      if (record.link != link) begin
        fail($sformatf("response for ID %h on link %0d, request came on link %0d", id, link, record.link));
      end
      if (int'(flit[34:32]) != record.slice) begin
        fail($sformatf("response for ID %h names slice %0d, page %h belongs to slice %0d", id,
                       flit[34:32], record.page, record.slice));
      end
      if (flit[47:35] != 0) begin
        fail($sformatf("response for ID %h has nonzero unused bits %h", id, flit[47:35]));
      end
      record.response_seen = 1'b1;
      record.response_status = status;
      record.responded = now;
      case (status)
        STATUS_HIT: outcome = OUTCOME_HIT;
        STATUS_MISS: outcome = OUTCOME_MISS;
        STATUS_ERROR: outcome = OUTCOME_ERROR;
        default: begin
          fail($sformatf("response for ID %h with status 3", id));
          outcome = OUTCOME_ERROR;
        end
      endcase
      if (outcome == OUTCOME_ERROR || record.outcome != OUTCOME_NONE) begin
        decide(record, outcome, "response");
      end
      count_lookups++;
      total_responses++;
      if (outcome == OUTCOME_HIT) begin
        count_hits++;
      end
      if (outcome == OUTCOME_MISS) begin
        count_misses++;
      end
      retire_check(record);
    endfunction

    // Pins: HBM read or write access
    function automatic void hbm_access(int link, logic [2:0] kind, logic [23:0] frame, logic [4:0] line,
                                       logic [29:0] id);
      request_record record;
      hbm_memory::frame_t held;
      if (!requests.exists(id)) begin
        fail($sformatf("HBM access to frame %h for unknown ID %h", frame, id));
        return;
      end
      record = requests[id];
      if (record.access_seen) begin
        fail($sformatf("second HBM access for ID %h", id));
        return;
      end
      record.access_seen = 1'b1;
      hbm_sequence++;
      if ((record.slice >= 4) != (link == 1)) begin
        fail($sformatf("HBM access for ID %h of slice %0d on HBM link %0d", id, record.slice, link));
      end
      if ((kind == HBM_READ) != (record.op == 4'd0) || record.op > 4'd1) begin
        fail($sformatf("HBM access kind %0d for ID %h with opcode %0d", kind, id, record.op));
      end
      if (fenced.exists(frame)) begin
        fail($sformatf("HBM access for ID %h to frame %h after its fence", id, frame));
      end
      decide(record, OUTCOME_HIT, "HBM access");
      if (record.outcome == OUTCOME_HIT) begin
        if (frame !== record.frame || line !== record.line) begin
          fail($sformatf("HBM access for ID %h to frame %h line %0d, expected frame %h line %0d", id,
                         frame, line, record.frame, record.line));
        end
        held = hbm.get(frame);
        if (!held.present || held.tag != page_tag(record.page)) begin
          fail($sformatf("HBM access for ID %h to frame %h, which HBM does not hold for page %h", id,
                         frame, record.page));
        end
      end
      retire_check(record);
    endfunction

    // Pins: far demand read
    function automatic void far_demand(page_t page, logic [4:0] line, logic [29:0] id);
      request_record record;
      if (!requests.exists(id)) begin
        fail($sformatf("far demand read of page %h for unknown ID %h", page, id));
        return;
      end
      record = requests[id];
      if (record.demand_seen) begin
        fail($sformatf("second far demand read for ID %h", id));
        return;
      end
      record.demand_seen = 1'b1;
      if (page != record.page || line != record.line || record.op != 4'd0) begin
        fail($sformatf("far demand read for ID %h of page %h line %0d, request was page %h line %0d op %0d",
                       id, page, line, record.page, record.line, record.op));
      end
      decide(record, OUTCOME_MISS, "far demand read");
      retire_check(record);
    endfunction

    // Pins: far fill
    function automatic void far_fill(page_t page, logic [3:0] hbm_way, logic [3:0] entry, logic [2:0] slice,
                                     logic [31:0] lines);
      int s = int'(page_slice(page));
      int set = int'(page_set(page));
      int w;
      int e;
      logic [31:0] pending;
      logic [31:0] must;
      request_record chosen;
      request_record fallback;
      longint reference;

      settle_page(page);
      w = lookup(page);
      total_fills++;
      fetched_lines += popcount32(lines);
      if (int'(entry) >= TRACKER_ENTRIES) begin
        fail($sformatf("fill of page %h uses tracker entry %0d, beyond the %0d entries", page, entry,
                       TRACKER_ENTRIES));
        return;
      end
      if (int'(slice) != s) begin
        fail($sformatf("fill of page %h names slice %0d, page belongs to slice %0d", page, slice, s));
      end
      if (lines == 0) begin
        fail($sformatf("fill of page %h with no lines", page));
      end
      if (w < 0) begin
        fail($sformatf("fill of page %h, which is not in the tag cache", page));
        return;
      end
      if (tags[s][set][w].hbm_way != hbm_way) begin
        fail($sformatf("fill of page %h to HBM way %0d, page is in HBM way %0d", page, hbm_way,
                       tags[s][set][w].hbm_way));
      end
      foreach (far_write_backs[i]) begin
        if (page_frame(far_write_backs[i].page, far_write_backs[i].hbm_way) == page_frame(page, hbm_way)) begin
          fail($sformatf("fill of page %h into frame %h ahead of the write-back of page %h", page,
                         page_frame(page, hbm_way), far_write_backs[i].page));
        end
      end
      pending = pending_of(s, page);
      if ((lines & pending) != 0) begin
        fail($sformatf("fill of page %h fetches lines %h twice (pending %h)", page, lines & pending, pending));
      end
      if ((lines & tags[s][set][w].valid_lines) != 0) begin
        fail($sformatf("fill of page %h fetches valid lines %h", page, lines & tags[s][set][w].valid_lines));
      end

      // Read miss that the fill belongs to
      chosen = null;
      fallback = null;
      foreach (requests[id]) begin
        if (requests[id].page == page && requests[id].op == 4'd0 && !requests[id].fill_seen
            && (requests[id].outcome == OUTCOME_NONE
                || (requests[id].outcome == OUTCOME_MISS && requests[id].fill_need != FILL_NONE))) begin
          if (requests[id].outcome == OUTCOME_NONE) begin
            if (fallback == null || requests[id].accepted < fallback.accepted) begin
              fallback = requests[id];
            end
          end else begin
            must = requests[id].fill_must & ~pending & ~tags[s][set][w].valid_lines;
            if ((lines & ~requests[id].fill_may) == 0 && (must & ~lines) == 0) begin
              if (chosen == null || requests[id].decided_at < chosen.decided_at) begin
                chosen = requests[id];
              end
            end else if (fallback == null) begin
              fallback = requests[id];
            end
          end
        end
      end
      if (chosen == null && fallback != null && fallback.outcome == OUTCOME_NONE) begin
        decide(fallback, OUTCOME_MISS, "fill");
        chosen = fallback;
      end
      if (chosen == null) begin
        if (fallback != null) begin
          fail($sformatf("fill of page %h lines %h, read miss ID %h allows at least %h and at most %h",
                         page, lines, fallback.id, fallback.fill_must, fallback.fill_may));
          chosen = fallback;
        end else begin
          fail($sformatf("fill of page %h lines %h with no read miss to the page", page, lines));
        end
      end else begin
        must = chosen.fill_must & ~pending & ~tags[s][set][w].valid_lines;
        if ((lines & ~chosen.fill_may) != 0 || (must & ~lines) != 0) begin
          fail($sformatf("fill of page %h lines %h for ID %h, allowed at least %h and at most %h",
                         page, lines, chosen.id, must, chosen.fill_may));
        end
      end
      if (chosen != null) begin
        chosen.fill_seen = 1'b1;
      end

      // Tracker entry of the page
      e = entry_of(s, page);
      if (e >= 0) begin
        if (int'(entry) != e) begin
          fail($sformatf("fill of page %h uses tracker entry %0d, page already has entry %0d", page, entry, e));
        end
      end else if (tracker[s][entry].busy) begin
        fail($sformatf("fill of page %h uses tracker entry %0d, busy with page %h", page, entry,
                       tracker[s][entry].page));
      end else begin
        // A new entry is the lowest free one. An entry whose last fill-done was sent shortly
        // before the request arrived may still have been busy in the slice, and the fill may
        // then have merged into the page's own entry.
        reference = chosen != null ? chosen.accepted : now;
        for (int j = 0; j < int'(entry); j++) begin
          if (tracker[s][entry].page == page && tracker[s][entry].retired_at + RACE_CYCLES >= reference) begin
            break;
          end
          if (!tracker[s][j].busy && tracker[s][j].retired_at + RACE_CYCLES < reference) begin
            fail($sformatf("fill of page %h takes tracker entry %0d, but entry %0d was free", page, entry, j));
            break;
          end
        end
      end
      tracker[s][entry].busy = 1'b1;
      tracker[s][entry].page = page;
      tracker[s][entry].pending |= lines;
      if (chosen != null) begin
        retire_check(chosen);
      end
    endfunction

    // Pins: far write-back, only of a victim after its fence-done
    function automatic void far_write_back(page_t page, logic [3:0] hbm_way, logic [2:0] slice, logic [1:0] slot,
                                           logic [31:0] lines);
      foreach (far_write_backs[i]) begin
        if (far_write_backs[i].page == page) begin
          if (far_write_backs[i].hbm_way != hbm_way || far_write_backs[i].lines != lines
              || far_write_backs[i].slice != int'(slice) || far_write_backs[i].slot != int'(slot)) begin
            fail($sformatf("far write-back of page %h way %0d slice %0d slot %0d lines %h, expected way %0d slice %0d slot %0d lines %h",
                           page, hbm_way, slice, slot, lines, far_write_backs[i].hbm_way, far_write_backs[i].slice,
                           far_write_backs[i].slot, far_write_backs[i].lines));
          end
          slots[far_write_backs[i].slice][far_write_backs[i].slot].write_back_seen = 1'b1;
          total_far_write_backs++;
          far_write_backs.delete(i);
          return;
        end
      end
      fail($sformatf("far write-back of page %h lines %h that no fence-done allows", page, lines));
    endfunction

    // Pins: metadata read
    function automatic void meta_read(int link, logic [2:0] slice, logic [1:0] slot, page_t page);
      int s = int'(slice);
      bit requested = 1'b0;
      if (page_slice(page) != slice) begin
        fail($sformatf("metadata read of page %h from slice %0d, page belongs to slice %0d", page, slice,
                       page_slice(page)));
        return;
      end
      if ((s >= 4) != (link == 1)) begin
        fail($sformatf("metadata read of slice %0d on HBM link %0d", s, link));
      end
      count_tag_misses++;
      total_tag_misses++;
      hbm_sequence++;

      // A read sent again from its slot after the slice dropped a stale return
      if (slots[s][slot].page == page && slots[s][slot].state inside {SLOT_FOUND_PENDING, SLOT_FOUND_WAIT, SLOT_NOT_FOUND}) begin
        if (!stale_possible(s, int'(slot))) begin
          fail($sformatf("metadata read of page %h sent again from slot %0d of slice %0d, but its return was not stale",
                         page, slot, s));
        end
        foreach (found_queue[s][i]) begin
          if (found_queue[s][i] == int'(slot)) begin
            found_queue[s].delete(i);
            break;
          end
        end
        slots[s][slot].state = SLOT_READ;
        slots[s][slot].read_sequence = hbm_sequence;
        slots[s][slot].sent_again = 1'b1;
        total_stale_reads++;
        return;
      end
      if (slots[s][slot].state == SLOT_FREE && slots[s][slot].applied && slots[s][slot].applied_page == page
          && lookup(page) == slots[s][slot].applied_way
          && set_write_sequence[s][int'(page_set(page))] > slots[s][slot].applied_sequence) begin
        undo_found(s, int'(slot));
        total_stale_reads++;
        total_undone++;
        slots[s][slot].state = SLOT_READ;
        slots[s][slot].read_sequence = hbm_sequence;
        slots[s][slot].sent_again = 1'b1;
        return;
      end

      // A slot sent again for another page shows that its found return was installed
      if (slots[s][slot].state == SLOT_FOUND_PENDING) begin
        apply_found(s, int'(slot));
      end
      if (slots[s][slot].state != SLOT_FREE) begin
        fail($sformatf("metadata read of page %h in slot %0d of slice %0d, slot still busy with page %h",
                       page, slot, s, slots[s][slot].page));
      end
      for (int k = 0; k < INSTALL_SLOTS; k++) begin
        if (slots[s][k].state != SLOT_FREE && slots[s][k].page == page) begin
          fail($sformatf("second metadata read of page %h in slice %0d", page, s));
        end
      end
      if (lookup(page) >= 0) begin
        settle_set(s, int'(page_set(page)));
      end
      if (lookup(page) >= 0) begin
        fail($sformatf("metadata read of page %h, which is in the tag cache of slice %0d", page, s));
      end
      slots[s][slot].state = SLOT_READ;
      slots[s][slot].page = page;
      slots[s][slot].fps.delete();
      slots[s][slot].way = -1;
      slots[s][slot].read_sequence = hbm_sequence;
      slots[s][slot].read_at = now;
      slots[s][slot].sent_again = 1'b0;
      slots[s][slot].applied = 1'b0;
      slots[s][slot].write_back_seen = 1'b0;
      foreach (requests[id]) begin
        if (requests[id].page == page && requests[id].outcome == OUTCOME_NONE) begin
          requested = 1'b1;
          slots[s][slot].fps.push_back(requests[id].fp);
        end
      end
      if (!requested) begin
        fail($sformatf("metadata read of page %h with no request waiting for it", page));
      end
    endfunction

    // A bitmap write-back shows that a not-found install took the way of page E
    function automatic void claim_way(int s, int set, int w);
      int free_way = oldest_free_way(s, set);
      if (way_held(s, set, w) || tags[s][set][w].reserved_slot != -1) begin
        fail($sformatf("install evicts page %h, whose way is held or reserved", tags[s][set][w].page));
      end else if (free_way >= 0 && tags[s][set][free_way].rank > tags[s][set][w].rank) begin
        fail($sformatf("install evicts page %h, way %0d of page %h is older", tags[s][set][w].page, free_way,
                       tags[s][set][free_way].page));
      end
      evict_way(s, set, w, 1'b1);
      tags[s][set][w].reserved_slot = -2;
    endfunction

    // Step 1 and 2 of a not-found install, once the fence shows that they are done
    function automatic void choose_victim_way(int s, int k);
      int set = int'(page_set(slots[s][k].page));
      int w = -1;
      for (int j = 0; j < WAYS; j++) begin
        if (slots[s][k].victim_present && tags[s][set][j].valid && tags[s][set][j].page == slots[s][k].victim_page) begin
          w = j;
        end
      end
      if (w >= 0) begin
        if (way_held(s, set, w)) begin
          fail($sformatf("install of page %h took way of cached victim %h while its tracker entry was busy",
                         slots[s][k].page, slots[s][k].victim_page));
        end
        slots[s][k].victim_valid = tags[s][set][w].valid_lines;
        slots[s][k].victim_dirty = tags[s][set][w].dirty_lines;
        evict_way(s, set, w, 1'b0);
      end else begin
        for (int j = 0; j < WAYS; j++) begin
          if (tags[s][set][j].reserved_slot == -2 && (w < 0 || tags[s][set][j].rank > tags[s][set][w].rank)) begin
            w = j;
          end
        end
        if (w < 0) begin
          w = oldest_free_way(s, set);
          if (w < 0) begin
            fail($sformatf("install of page %h went ahead with every way of set %0d held", slots[s][k].page, set));
            return;
          end
          evict_way(s, set, w, 1'b1);
        end
      end
      tags[s][set][w].reserved_slot = k;
      slots[s][k].way = w;
    endfunction

    // Pins: fence
    function automatic void fence(int link, logic [2:0] slice, logic [1:0] slot);
      int s = int'(slice);
      if ((s >= 4) != (link == 1)) begin
        fail($sformatf("fence of slice %0d on HBM link %0d", s, link));
      end
      hbm_sequence++;
      if (slots[s][slot].state != SLOT_NOT_FOUND) begin
        fail($sformatf("fence for slot %0d of slice %0d in state %s", slot, s, slots[s][slot].state.name()));
        return;
      end
      for (int k = 0; k < INSTALL_SLOTS; k++) begin
        if (slots[s][k].state inside {SLOT_FENCE, SLOT_WRITE_BACK, SLOT_INSTALL}) begin
          fail($sformatf("fence for slot %0d of slice %0d while the not-found install of slot %0d is not done", slot,
                         s, k));
        end
      end

      // Step 1 waits for a return of the victim page itself that was outstanding when this
      // not-found return arrived, so a found one is installed by now
      if (slots[s][slot].victim_present) begin
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (k == int'(slot) || slots[s][k].page != slots[s][slot].victim_page) begin
            continue;
          end
          if (slots[s][k].state == SLOT_READ && !slots[s][k].sent_again
              && slots[s][k].read_at < slots[s][slot].returned_at) begin
            fail($sformatf("fence for page %h of slice %0d while the metadata read of its victim %h is unanswered",
                           slots[s][slot].page, s, slots[s][slot].victim_page));
          end else if (slots[s][k].state == SLOT_FOUND_PENDING && !stale_possible(s, k)) begin
            apply_found(s, k);
          end
        end
      end
      if (slots[s][slot].way < 0) begin
        choose_victim_way(s, int'(slot));
      end
      total_fences++;
      fenced[page_frame(slots[s][slot].page, slots[s][slot].hbm_way)] = 1'b1;
      if (slots[s][slot].victim_present) begin
        fenced[page_frame(slots[s][slot].victim_page, slots[s][slot].hbm_way)] = 1'b1;
      end
      slots[s][slot].state = SLOT_FENCE;
    endfunction

    // Pins: metadata write, a registration or a bitmap write-back
    function automatic void meta_write(int link, logic [127:0] flit);
      logic [23:0] frame = flit[123:100];
      logic [23:0] tag = flit[99:76];
      logic [6:0] fp = flit[75:69];
      logic [31:0] dirty = flit[63:32];
      logic [31:0] valid = flit[31:0];
      page_t page = frame_page(frame, tag);
      int s = int'(frame[14:12]);
      int set = int'(frame[11:4]);
      int w;
      int matched;
      bit fp_ok;
      hbm_memory::frame_t held;

      if ((s >= 4) != (link == 1)) begin
        fail($sformatf("metadata write of slice %0d on HBM link %0d", s, link));
      end
      if (flit[68:64] != 0) begin
        fail($sformatf("metadata write with nonzero unused bits [68:64]"));
      end
      if (frame[23:15] != tag[8:0]) begin
        fail($sformatf("metadata write of frame %h with tag %h outside its HBM set", frame, tag));
      end
      held = hbm.get(frame);
      hbm_sequence++;
      set_write_sequence[s][set] = hbm_sequence;

      if (flit[124]) begin
        // Registration of an install
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state inside {SLOT_FENCE, SLOT_WRITE_BACK, SLOT_INSTALL}
              && page_frame(slots[s][k].page, slots[s][k].hbm_way) == frame) begin
            if (slots[s][k].state != SLOT_INSTALL) begin
              fail($sformatf("registration of page %h in frame %h before the %s", page, frame,
                             slots[s][k].state == SLOT_FENCE ? "fence-done" : "write-back-done"));
              step_five(s, k);
            end
            if (slots[s][k].page != page) begin
              fail($sformatf("registration of frame %h for page %h, install was for page %h", frame, page,
                             slots[s][k].page));
            end
            fp_ok = 1'b0;
            foreach (slots[s][k].fps[i]) begin
              fp_ok |= slots[s][k].fps[i] == fp;
            end
            if (!fp_ok) begin
              fail($sformatf("registration of page %h with footprint index %0d, not one of its requests'", page, fp));
            end
            if (dirty != 0 || valid != 0) begin
              fail($sformatf("registration of page %h with bitmaps %h %h", page, dirty, valid));
            end
            fenced.delete(frame);
            if (slots[s][k].victim_present) begin
              fenced.delete(page_frame(slots[s][k].victim_page, slots[s][k].hbm_way));
            end
            slots[s][k].state = SLOT_FREE;
            count_evictions++;
            total_registrations++;
            held.present = 1'b1;
            held.tag = tag;
            held.fp = fp;
            held.valid_lines = 0;
            held.dirty_lines = 0;
            held.offered = 1'b0;
            hbm.frames[frame] = held;
            try_found_installs(s);
            return;
          end
        end
        fail($sformatf("registration of frame %h for page %h before its fence-done", frame, page));
        return;
      end

      // Bitmap write-back of a page that left the tag cache
      if (!held.present || held.tag != tag) begin
        fail($sformatf("metadata write-back of page %h to frame %h, which HBM holds for another page", page, frame));
      end
      w = lookup(page);
      if (w >= 0 && tags[s][set][w].hbm_way == frame[3:0]) begin
        settle_set(s, set);
        w = lookup(page);
      end
      if (w >= 0 && tags[s][set][w].hbm_way == frame[3:0]) begin
        // The eviction is not in the model yet: take it from the pins
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state == SLOT_NOT_FOUND && slots[s][k].way < 0 && page_set(slots[s][k].page) == set) begin
            claim_way(s, set, w);
            break;
          end
        end
      end
      // The oldest open eviction of the page whose bitmaps match, else the oldest
      matched = -1;
      foreach (evicted[i]) begin
        if (matched < 0 && evicted[i].page == page && evicted[i].expect_write_back && !evicted[i].write_back_seen
            && evicted[i].valid_lines == valid && evicted[i].dirty_lines == dirty) begin
          matched = i;
        end
      end
      foreach (evicted[i]) begin
        if (matched >= 0 && i != matched) begin
          continue;
        end
        if (evicted[i].page == page && evicted[i].expect_write_back && !evicted[i].write_back_seen) begin
          if (evicted[i].frame != frame || evicted[i].valid_lines != valid || evicted[i].dirty_lines != dirty) begin
            fail($sformatf("metadata write-back of page %h frame %h bitmaps %h %h, expected frame %h bitmaps %h %h",
                           page, frame, dirty, valid, evicted[i].frame, evicted[i].dirty_lines,
                           evicted[i].valid_lines));
          end
          evicted[i].write_back_seen = 1'b1;
          total_bitmap_write_backs++;
          held.valid_lines = valid;
          held.dirty_lines = dirty;
          hbm.frames[frame] = held;
          return;
        end
      end
      fail($sformatf("metadata write-back of page %h frame %h that no eviction explains", page, frame));
      held.valid_lines = valid;
      held.dirty_lines = dirty;
      hbm.frames[frame] = held;
    endfunction

    // Bench sends a message on the metadata return link
    function automatic void meta_sent(logic [127:0] flit);
      int s = int'(flit[124:122]);
      int k = int'(flit[121:120]);
      int e = int'(flit[121:118]);
      logic [31:0] lines = flit[31:0];
      int set;
      int w;
      case (flit[127:125])
        META_FOUND: begin
          slots[s][k].state = SLOT_FOUND_PENDING;
          slots[s][k].returned_at = now;
          slots[s][k].hbm_way = flit[119:116];
          slots[s][k].found_valid = flit[31:0];
          slots[s][k].found_dirty = flit[63:32];
        end
        META_NOT_FOUND: begin
          slots[s][k].state = SLOT_NOT_FOUND;
          slots[s][k].returned_at = now;
          slots[s][k].hbm_way = flit[119:116];
          slots[s][k].victim_present = flit[84];
          slots[s][k].victim_fp = flit[115:109];
          slots[s][k].victim_page = make_page(flit[108:85], page_set(slots[s][k].page), 3'(s));
          slots[s][k].victim_valid = flit[31:0];
          slots[s][k].victim_dirty = flit[63:32];
          slots[s][k].way = -1;
        end
        META_FILL_DONE: begin
          page_t page = tracker[s][e].page;
          tracker[s][e].pending &= ~lines;
          w = lookup(page);
          set = int'(page_set(page));
          if (w >= 0) begin
            tags[s][set][w].valid_lines |= lines;
            tags[s][set][w].changed = 1'b1;
            for (int i = 0; i < 32; i++) begin
              if (lines[i]) begin
                tags[s][set][w].line_valid_time[i] = now;
              end
            end
          end
          if (tracker[s][e].pending == 0) begin
            tracker[s][e].busy = 1'b0;
            tracker[s][e].retired_at = now;
            try_found_installs(s);
          end
        end
        META_FENCE_DONE: begin
          if (slots[s][k].state != SLOT_FENCE) begin
            fail($sformatf("bench sent a fence-done for slot %0d of slice %0d in state %s", k, s, slots[s][k].state.name()));
          end else if (slots[s][k].victim_present && (slots[s][k].victim_dirty & slots[s][k].victim_valid) != 0) begin
            far_write_back_t write_back;
            write_back.page = slots[s][k].victim_page;
            write_back.hbm_way = slots[s][k].hbm_way;
            write_back.lines = slots[s][k].victim_dirty & slots[s][k].victim_valid;
            write_back.slice = s;
            write_back.slot = k;
            far_write_backs.push_back(write_back);
            slots[s][k].state = SLOT_WRITE_BACK;
          end else begin
            step_five(s, k);
          end
        end
        META_WRITE_BACK_DONE: begin
          if (slots[s][k].state != SLOT_WRITE_BACK || !slots[s][k].write_back_seen) begin
            fail($sformatf("bench sent a write-back-done for slot %0d of slice %0d in state %s", k, s,
                           slots[s][k].state.name()));
          end else begin
            step_five(s, k);
          end
        end
        default: ;
      endcase
    endfunction

    // Step 5 of a not-found install: training and the install of P; the registration follows
    function automatic void step_five(int s, int k);
      logic [6:0] fp;
      if (slots[s][k].victim_present) begin
        fp = slots[s][k].victim_fp;
        footprint_before[s][fp] = footprint[s][fp];
        footprint[s][fp] = train_counters(footprint[s][fp], slots[s][k].victim_valid);
        footprint_trained_at[s][fp] = now;
      end
      if (slots[s][k].way >= 0) begin
        install(s, int'(page_set(slots[s][k].page)), slots[s][k].way, slots[s][k].page, slots[s][k].hbm_way,
                32'h0, 32'h0);
      end
      slots[s][k].state = SLOT_INSTALL;
    endfunction

    // Everything that was started has finished
    function automatic void drain_check(string where);
      request_record optional [$];
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state == SLOT_FOUND_PENDING) begin
            apply_found(s, k);
          end
        end
      end
      foreach (requests[id]) begin
        if (requests[id].fill_need == FILL_OPTIONAL && !requests[id].fill_seen && requests[id].response_seen
            && requests[id].demand_seen) begin
          optional.push_back(requests[id]);
        end
      end
      foreach (optional[i]) begin
        optional[i].fill_need = FILL_NONE;
        retire_check(optional[i]);
      end
      foreach (requests[id]) begin
        request_record record = requests[id];
        fail($sformatf("%s: ID %h (link %0d page %h line %0d op %0d) unfinished: outcome %s response %0d access %0d demand %0d fill %s/%0d",
                       where, id, record.link, record.page, record.line, record.op, record.outcome.name(),
                       record.response_seen, record.access_seen, record.demand_seen, record.fill_need.name(),
                       record.fill_seen));
      end
      foreach (evicted[i]) begin
        if (evicted[i].expect_write_back && !evicted[i].write_back_seen) begin
          fail($sformatf("%s: metadata write-back of page %h never seen", where, evicted[i].page));
        end
      end
      foreach (far_write_backs[i]) begin
        fail($sformatf("%s: far write-back of page %h lines %h never seen", where, far_write_backs[i].page,
                       far_write_backs[i].lines));
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < INSTALL_SLOTS; k++) begin
          if (slots[s][k].state != SLOT_FREE) begin
            fail($sformatf("%s: install slot %0d of slice %0d stuck in %s for page %h", where, k, s,
                           slots[s][k].state.name(), slots[s][k].page));
          end
        end
      end
    endfunction
  endclass

endpackage
