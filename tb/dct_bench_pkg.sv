// Address mapping, flit formats and shared constants of the testbench
package dct_bench_pkg;

  localparam int SLICES = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int TRACKER_ENTRIES = 10;
  localparam int INSTALL_SLOTS = 4;
  localparam int HBM_WAYS = 16;
  localparam int REQ_DEPTH = 8;
  localparam int META_DEPTH = 4;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [2:0] HBM_EMPTY = 3'd0;
  localparam logic [2:0] HBM_READ = 3'd1;
  localparam logic [2:0] HBM_WRITE = 3'd2;
  localparam logic [2:0] HBM_META_READ = 3'd3;
  localparam logic [2:0] HBM_FENCE = 3'd4;
  localparam logic [2:0] HBM_META_WRITE = 3'd5;

  localparam logic [2:0] META_FOUND = 3'd1;
  localparam logic [2:0] META_NOT_FOUND = 3'd2;
  localparam logic [2:0] META_FILL_DONE = 3'd3;
  localparam logic [2:0] META_FENCE_DONE = 3'd4;
  localparam logic [2:0] META_WRITE_BACK_DONE = 3'd5;

  localparam logic [2:0] FAR_DEMAND = 3'd1;
  localparam logic [2:0] FAR_FILL = 3'd2;
  localparam logic [2:0] FAR_WRITE_BACK = 3'd3;

  typedef logic [34:0] page_t;

  // Address mapping
  function automatic logic [2:0] page_fold(page_t page);
    logic [2:0] fold;
    fold = page[5:3] ^ page[8:6] ^ page[11:9] ^ page[14:12] ^ page[17:15] ^ page[20:18]
         ^ page[23:21] ^ page[26:24] ^ page[29:27] ^ page[32:30] ^ {1'b0, page[34:33]};
    return fold;
  endfunction

  function automatic logic [2:0] page_slice(page_t page);
    return page[2:0] ^ page_fold(page);
  endfunction

  function automatic logic [7:0] page_set(page_t page);
    return page[10:3];
  endfunction

  function automatic logic [23:0] page_tag(page_t page);
    return page[34:11];
  endfunction

  function automatic logic [19:0] page_hbm_set(page_t page);
    return {page[19:11], page_slice(page), page[10:3]};
  endfunction

  function automatic logic [23:0] page_frame(page_t page, logic [3:0] hbm_way);
    return {page_hbm_set(page), hbm_way};
  endfunction

  // Rebuild a page from its tag, set and slice, as a slice does
  function automatic page_t make_page(logic [23:0] tag, logic [7:0] set, logic [2:0] slice);
    page_t page;
    page = {tag, set, 3'b000};
    page[2:0] = slice ^ page_fold(page);
    return page;
  endfunction

  // Page held by a frame whose HBM set and stored tag are known
  function automatic page_t frame_page(logic [23:0] frame, logic [23:0] tag);
    return make_page(tag, frame[11:4], frame[14:12]);
  endfunction

  function automatic logic [6:0] footprint_index(logic [15:0] pc, logic [4:0] line);
    return pc[6:0] ^ pc[13:7] ^ {pc[15:14], line};
  endfunction

  // Request flit
  function automatic logic [95:0] request_flit(page_t page, logic [4:0] line, logic [3:0] op,
                                              logic [15:0] pc, logic [29:0] id);
    logic [95:0] flit;
    flit = '0;
    flit[45:11] = page;
    flit[10:6] = line;
    flit[5:0] = 6'($urandom());
    flit[49:46] = op;
    flit[65:50] = pc;
    flit[95:66] = id;
    return flit;
  endfunction

  // Metadata return messages
  function automatic logic [127:0] meta_found(logic [2:0] slice, logic [1:0] slot, logic [3:0] hbm_way,
                                             logic [31:0] dirty, logic [31:0] valid);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = META_FOUND;
    flit[124:122] = slice;
    flit[121:120] = slot;
    flit[119:116] = hbm_way;
    flit[63:32] = dirty;
    flit[31:0] = valid;
    return flit;
  endfunction

  function automatic logic [127:0] meta_not_found(logic [2:0] slice, logic [1:0] slot, logic [3:0] hbm_way,
                                                 logic [6:0] fp, logic [23:0] tag, logic present,
                                                 logic [31:0] dirty, logic [31:0] valid);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = META_NOT_FOUND;
    flit[124:122] = slice;
    flit[121:120] = slot;
    flit[119:116] = hbm_way;
    flit[115:109] = fp;
    flit[108:85] = tag;
    flit[84] = present;
    flit[63:32] = dirty;
    flit[31:0] = valid;
    return flit;
  endfunction

  function automatic logic [127:0] meta_fill_done(logic [2:0] slice, logic [3:0] entry, logic [31:0] lines);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = META_FILL_DONE;
    flit[124:122] = slice;
    flit[121:118] = entry;
    flit[31:0] = lines;
    return flit;
  endfunction

  function automatic logic [127:0] meta_fence_done(logic [2:0] slice, logic [1:0] slot);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = META_FENCE_DONE;
    flit[124:122] = slice;
    flit[121:120] = slot;
    return flit;
  endfunction

  function automatic logic [127:0] meta_write_back_done(logic [2:0] slice, logic [1:0] slot);
    logic [127:0] flit;
    flit = '0;
    flit[127:125] = META_WRITE_BACK_DONE;
    flit[124:122] = slice;
    flit[121:120] = slot;
    return flit;
  endfunction

  function automatic int popcount32(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Lines whose two-bit counter is 2 or more
  function automatic logic [31:0] predicted_lines(logic [63:0] counters);
    logic [31:0] lines;
    for (int i = 0; i < 32; i++) begin
      lines[i] = counters[2 * i + 1];
    end
    return lines;
  endfunction

  function automatic logic [63:0] train_counters(logic [63:0] counters, logic [31:0] valid);
    logic [63:0] trained;
    logic [1:0] counter;
    for (int i = 0; i < 32; i++) begin
      counter = counters[2 * i +: 2];
      if (valid[i] && counter != 2'd3) begin
        counter = counter + 2'd1;
      end else if (!valid[i] && counter != 2'd0) begin
        counter = counter - 2'd1;
      end
      trained[2 * i +: 2] = counter;
    end
    return trained;
  endfunction

endpackage
