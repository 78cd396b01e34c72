// Fill tracker. Each entry follows one page with fills in flight and holds the
// tag-cache way of that page, so an install never replaces it. Page compares are
// made in S2 against the entries as they stand, corrected for the allocation and
// retirement that S3 makes in the same cycle, and registered, which leaves only the
// pending bitmap select, mask and merge in the S3 loop.
module slice_tracker #(
  parameter int ENTRIES = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // set lookup for a fill-done about to enter S1
  input  logic [3:0]          lookup_entry,
  output logic [7:0]          lookup_set,

  // S2 page compare
  input  logic                s2_valid,
  input  logic [7:0]          s2_set,
  input  logic [23:0]         s2_tag,

  // compares of the operation in S2 against the one in S3, for the correction
  input  logic                s2_same_page_s3,
  input  logic                s2_same_set_s3,

  // S3 results
  output logic                s3_match_any,
  output logic [3:0]          s3_match_index,
  output logic [31:0]         s3_pending,
  output logic [3:0]          s3_held_ways,
  output logic                s3_free_any,
  output logic [3:0]          s3_free_index,
  input  logic [3:0]          s3_fill_entry,
  output logic [1:0]          s3_fill_way,

  // S3 updates, and an early claim for a read request in S3 that may allocate or merge
  input  logic                read_claim,
  input  logic                alloc_valid,
  input  logic [7:0]          alloc_set,
  input  logic [23:0]         alloc_tag,
  input  logic [1:0]          alloc_way,
  input  logic [31:0]         alloc_lines,
  input  logic                merge_valid,
  input  logic [31:0]         merge_lines,
  input  logic                fill_valid,
  input  logic [31:0]         fill_lines,

  output logic                retire
);

  logic [ENTRIES-1:0]  busy;
  logic [7:0]          entry_set [ENTRIES];
  logic [23:0]         entry_tag [ENTRIES];
  logic [1:0]          entry_way [ENTRIES];
  logic [31:0]         entry_pending [ENTRIES];
  logic [31:0]         s3_fill_pending;

  // S2 compares with the correction for the S3 operation of the same cycle. A retirement
  // removes its entry, and an allocation for the same page or set adds its own, so the
  // correction follows the decision instead of waiting ahead of the next one.
  logic [ENTRIES-1:0]  s2_set_match;
  logic [ENTRIES-1:0]  s2_page_match;
  logic [ENTRIES-1:0]  entry_alloc;
  logic [ENTRIES-1:0]  entry_retire;
  logic [ENTRIES-1:0]  set_match;
  logic [ENTRIES-1:0]  page_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      s2_set_match[e] = s2_valid && busy[e] && (entry_set[e] == s2_set);
      s2_page_match[e] = s2_set_match[e] && (entry_tag[e] == s2_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_match <= '0;
      page_match <= '0;
    end else begin
      set_match <= (s2_set_match & ~entry_retire) | (s2_same_set_s3 ? entry_alloc : '0);
      page_match <= (s2_page_match & ~entry_retire) | (s2_same_page_s3 ? entry_alloc : '0);
    end
  end

  always_comb begin
    s3_match_any = |page_match;
    s3_match_index = '0;
    s3_pending = '0;
    s3_held_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (page_match[e]) begin
        s3_match_index = 4'(e);
      end
      s3_pending = s3_pending | (page_match[e] ? entry_pending[e] : '0);
      if (set_match[e]) begin
        s3_held_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  // Lowest free entry
  logic [ENTRIES-1:0]  free_onehot;

  always_comb begin
    s3_free_any = ~&busy;
    s3_free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        s3_free_index = 4'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_onehot[e] = !busy[e] && (s3_free_index == 4'(e));
    end
  end

  // Entry reads by index
  assign lookup_set = entry_set[lookup_entry];
  assign s3_fill_way = entry_way[s3_fill_entry];
  assign s3_fill_pending = entry_pending[s3_fill_entry];

  // Entry updates
  logic [ENTRIES-1:0]  entry_merge;
  logic [ENTRIES-1:0]  entry_fill;
  logic [ENTRIES-1:0]  entry_open;
  logic [ENTRIES-1:0]  page_open;
  logic [ENTRIES-1:0]  entry_clk;
  logic [ENTRIES-1:0]  page_clk;

  // The gates open for the free entry and the matching one whenever S3 holds a read
  // request, before its outcome is known. The busy and pending bits then keep their
  // value unless the entry is written, and the page fields load only into a free entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_alloc[e] = alloc_valid && (s3_free_index == 4'(e));
      entry_merge[e] = merge_valid && page_match[e];
      entry_fill[e] = fill_valid && busy[e] && (s3_fill_entry == 4'(e));
      page_open[e] = read_claim && free_onehot[e];
      entry_open[e] = page_open[e] | (read_claim && page_match[e]) | entry_fill[e];
    end
  end

  assign retire = fill_valid && busy[s3_fill_entry] && ((s3_fill_pending & ~fill_lines) == '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic        busy_q;
    logic [31:0] pending_q;
    logic [7:0]  set_q;
    logic [23:0] tag_q;
    logic [1:0]  way_q;
    logic [31:0] fill_clear;
    logic [31:0] merge_set;

    // The fill and merge masks are 0 without a write, so the update needs no late hold
    // select. A busy entry always has a pending line, so only a fill can retire it.
    assign fill_clear = entry_fill[e] ? fill_lines : '0;
    assign merge_set = entry_merge[e] ? merge_lines : '0;
    assign entry_retire[e] = entry_fill[e] && ((pending_q & ~fill_lines) == '0);

    always_ff @(posedge entry_clk[e]) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
        pending_q <= '0;
      end else if (entry_alloc[e]) begin
        busy_q <= 1'b1;
        pending_q <= alloc_lines;
      end else begin
        busy_q <= busy_q & ~entry_retire[e];
        pending_q <= (pending_q & ~fill_clear) | merge_set;
      end
    end

    dct_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (page_open[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (page_clk[e])
    );

    // Page and way are read only while the entry is busy
    always_ff @(posedge page_clk[e]) begin
      set_q <= alloc_set;
      tag_q <= alloc_tag;
      way_q <= alloc_way;
    end

    assign busy[e] = busy_q;
    assign entry_pending[e] = pending_q;
    assign entry_set[e] = set_q;
    assign entry_tag[e] = tag_q;
    assign entry_way[e] = way_q;
  end

endmodule
