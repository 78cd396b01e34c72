// SRAM write buffer. Each entry holds the words written to one set (four tag and
// four map words with a mask), so writes to a held set merge. S2 reads a held set
// from here instead of the SRAMs. One entry drains, all its words in one SRAM
// cycle, whenever S1 has no operation.
module slice_write_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // S3 write, with an early claim of the words it may write
  input  logic                write_claim,
  input  logic [7:0]          write_claim_mask,
  input  logic                write_valid,
  input  logic [7:0]          write_set,
  input  logic [7:0]          write_mask,
  input  logic [3:0][31:0]    write_tag_words,
  input  logic [3:0][63:0]    write_map_words,

  // forwarding to S2, selected at the end of S1
  input  logic [7:0]          s1_set,
  input  logic [7:0]          s2_set,
  output logic [7:0]          fwd_mask,
  output logic [3:0][31:0]    fwd_tag_words,
  output logic [3:0][63:0]    fwd_map_words,

  // forwarding to S3, for the write that S3 made while the operation was in S2
  output logic [7:0]          s3_fwd_mask,
  output logic [3:0][31:0]    s3_fwd_tag_words,
  output logic [3:0][63:0]    s3_fwd_map_words,

  // drain
  output logic                drain_valid,
  output logic [1:0]          drain_index,
  output logic [7:0]          drain_set,
  input  logic                s1_drain,
  input  logic [1:0]          s1_drain_index,
  output logic [7:0]          drain_mask,
  output logic [3:0][31:0]    drain_tag_words,
  output logic [3:0][63:0]    drain_map_words,

  output logic                allocate,
  output logic                freed
);

  logic [3:0]               valid;
  logic [7:0]               entry_set [4];
  logic [7:0]               entry_mask [4];
  logic [3:0][31:0]         entry_tag_words [4];
  logic [3:0][63:0]         entry_map_words [4];

  // Merge or allocate
  logic [3:0]  set_hit;
  logic        write_merge;
  logic [1:0]  free_index;
  logic [3:0]  entry_target;
  logic [3:0]  entry_alloc;
  logic [3:0]  entry_merge;
  logic [3:0]  entry_drained;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      set_hit[e] = valid[e] && (entry_set[e] == write_set);
    end
    write_merge = |set_hit;
    free_index = '0;
    for (int e = 3; e >= 0; e--) begin
      if (!valid[e]) begin
        free_index = 2'(e);
      end
    end
    for (int e = 0; e < 4; e++) begin
      entry_target[e] = set_hit[e] || (!write_merge && !valid[e] && (free_index == 2'(e)));
      entry_merge[e] = write_valid && set_hit[e];
      entry_alloc[e] = write_valid && !write_merge && !valid[e] && (free_index == 2'(e));
      entry_drained[e] = s1_drain && (s1_drain_index == 2'(e));
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             valid_q;
    logic [7:0]       set_q;
    logic [7:0]       mask_q;
    logic [3:0][31:0] tag_q;
    logic [3:0][63:0] map_q;

    // A merge in the cycle of the entry's drain keeps the entry, which then drains again.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= entry_alloc[e] | entry_merge[e] | (valid_q & ~entry_drained[e]);
      end
    end

    // The gates open for the entry that holds the set, or else the free one, whenever S3
    // may write, so their enables do not wait for the decision. A word that opens without
    // a write takes S3's copy of itself, which is the entry's own word wherever the
    // entry's mask has it. Set, mask and words are read only while the entry is valid.
    logic       header_clk;
    logic [7:0] word_clk;

    dct_clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((write_claim & entry_target[e]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      set_q <= write_set;
      mask_q <= entry_alloc[e] ? write_mask : (mask_q | write_mask);
    end

    for (genvar w = 0; w < 8; w++) begin : g_word
      dct_clock_gate u_word_gate (
        .clk         (clk),
        .enable      ((write_claim & write_claim_mask[w] & entry_target[e]) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [31:0] tag_word_q;
      logic [63:0] map_word_q;

      always_ff @(posedge word_clk[w]) begin
        tag_word_q <= write_tag_words[w];
      end

      always_ff @(posedge word_clk[4 + w]) begin
        map_word_q <= write_map_words[w];
      end

      assign tag_q[w] = tag_word_q;
      assign map_q[w] = map_word_q;
    end

    assign valid[e] = valid_q;
    assign entry_set[e] = set_q;
    assign entry_mask[e] = mask_q;
    assign entry_tag_words[e] = tag_q;
    assign entry_map_words[e] = map_q;
  end

  // Forwarding to S2. The entry and word select is registered at the end of S1, from the
  // entries as they will stand after the S3 write of that cycle, as for S3 below. The wide
  // word select then starts from a register and not from the set compare.
  logic [3:0]  s1_match;
  logic [3:0]  s2_select [8];
  logic        s1_same_set;

  assign s1_same_set = (write_set == s1_set);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      s1_match[e] = valid[e] && (entry_set[e] == s1_set) && !(entry_drained[e] && !entry_merge[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 4; e++) begin
        if (!rst_n) begin
          s2_select[w][e] <= 1'b0;
        end else begin
          s2_select[w][e] <= (s1_match[e] && (entry_mask[e][w] || (entry_merge[e] && write_mask[w])))
                          || (entry_alloc[e] && s1_same_set && write_mask[w]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      fwd_mask[w] = |s2_select[w];
    end
    fwd_tag_words = '0;
    fwd_map_words = '0;
    for (int e = 0; e < 4; e++) begin
      for (int w = 0; w < 4; w++) begin
        fwd_tag_words[w] = fwd_tag_words[w] | (s2_select[w][e] ? entry_tag_words[e][w] : 32'd0);
        fwd_map_words[w] = fwd_map_words[w] | (s2_select[4 + w][e] ? entry_map_words[e][w] : 64'd0);
      end
    end
  end

  // Forwarding to S3. At the end of S2 we register, for each entry and word, whether the
  // entry will hold that word of the set when the operation is in S3: an entry of the set
  // that is not freed, with its mask and the S3 write of this cycle merged in, or the entry
  // that this write allocates. S3 then sees every word written to the set, and its word
  // select starts from a register instead of waiting for the entry compare.
  logic [3:0]  s2_match;
  logic [3:0]  s3_select [8];
  logic        s2_same_set;

  assign s2_same_set = (write_set == s2_set);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      s2_match[e] = valid[e] && (entry_set[e] == s2_set) && !(entry_drained[e] && !entry_merge[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 4; e++) begin
        if (!rst_n) begin
          s3_select[w][e] <= 1'b0;
        end else begin
          s3_select[w][e] <= (s2_match[e] && (entry_mask[e][w] || (entry_merge[e] && write_mask[w])))
                          || (entry_alloc[e] && s2_same_set && write_mask[w]);
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s3_fwd_mask[w] = |s3_select[w];
    end
    s3_fwd_tag_words = '0;
    s3_fwd_map_words = '0;
    for (int e = 0; e < 4; e++) begin
      for (int w = 0; w < 4; w++) begin
        s3_fwd_tag_words[w] = s3_fwd_tag_words[w] | (s3_select[w][e] ? entry_tag_words[e][w] : 32'd0);
        s3_fwd_map_words[w] = s3_fwd_map_words[w] | (s3_select[4 + w][e] ? entry_map_words[e][w] : 64'd0);
      end
    end
  end

  // Drain choice, never the entry that drains in this cycle
  logic [3:0]  drain_candidates;

  always_comb begin
    drain_candidates = valid & ~entry_drained;
    drain_valid = |drain_candidates;
    drain_index = '0;
    for (int e = 3; e >= 0; e--) begin
      if (drain_candidates[e]) begin
        drain_index = 2'(e);
      end
    end
  end

  assign drain_set = entry_set[drain_index];
  assign drain_mask = entry_mask[s1_drain_index];
  assign drain_tag_words = entry_tag_words[s1_drain_index];
  assign drain_map_words = entry_map_words[s1_drain_index];

  assign allocate = write_valid && !write_merge;
  assign freed = s1_drain && !entry_merge[s1_drain_index];

endmodule
