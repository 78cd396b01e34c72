// Self-checking testbench of dct_top
`timescale 1ns / 1ps

module dct_top_tb;
  import dct_bench_pkg::*;
  import dct_model_pkg::*;

  // Clocks and resets
  real core_period_ns = 1.25;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Links
  logic req_valid [4];
  logic [95:0] req_flit [4];
  logic req_credit [4];
  logic rsp_valid [4];
  logic [47:0] rsp_flit [4];
  logic rsp_credit [4];
  logic hbm_valid [2];
  logic [127:0] hbm_flit [2];
  logic hbm_credit [2];
  logic meta_valid;
  logic [127:0] meta_flit;
  logic meta_credit;
  logic far_valid;
  logic [95:0] far_flit;
  logic far_credit;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  dct_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (req_valid[0]),
    .req0_flit   (req_flit[0]),
    .req0_credit (req_credit[0]),
    .req1_valid  (req_valid[1]),
    .req1_flit   (req_flit[1]),
    .req1_credit (req_credit[1]),
    .req2_valid  (req_valid[2]),
    .req2_flit   (req_flit[2]),
    .req2_credit (req_credit[2]),
    .req3_valid  (req_valid[3]),
    .req3_flit   (req_flit[3]),
    .req3_credit (req_credit[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_flit   (rsp_flit[0]),
    .rsp0_credit (rsp_credit[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_flit   (rsp_flit[1]),
    .rsp1_credit (rsp_credit[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_flit   (rsp_flit[2]),
    .rsp2_credit (rsp_credit[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_flit   (rsp_flit[3]),
    .rsp3_credit (rsp_credit[3]),
    .hbm0_valid  (hbm_valid[0]),
    .hbm0_flit   (hbm_flit[0]),
    .hbm0_credit (hbm_credit[0]),
    .hbm1_valid  (hbm_valid[1]),
    .hbm1_flit   (hbm_flit[1]),
    .hbm1_credit (hbm_credit[1]),
    .meta_valid  (meta_valid),
    .meta_flit   (meta_flit),
    .meta_credit (meta_credit),
    .far_valid   (far_valid),
    .far_flit    (far_flit),
    .far_credit  (far_credit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dct_model model;
  string test_name;
  int seed = 0;
  longint cycle = 0;
  longint watchdog_cycles = 20000;

  initial begin
    for (int n = 0; n < 4; n++) begin
      req_valid[n] = 1'b0;
      req_flit[n] = '0;
      rsp_credit[n] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      hbm_credit[n] = 1'b0;
    end
    meta_valid = 1'b0;
    meta_flit = '0;
    far_credit = 1'b0;
  end

  // Clock generators; apb_clk starts off the core_clk grid because the clocks are asynchronous
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.37;
    forever begin
      #5.0 apb_clk = ~apb_clk;
    end
  end

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void check(string name, bit condition, string detail = "");
    $display("[%0d] CHECK %s: %s %s", cycle, name, condition ? "PASS" : "FAIL", detail);
    if (!condition) begin
      fail($sformatf("check %s failed %s", name, detail));
    end
  endfunction

  // ------------------------------------------------------------------
  // Partner configuration, set by the tests

  typedef struct {
    page_t page;
    logic [4:0] line;
    logic [3:0] op;
    logic [15:0] pc;
    logic [29:0] id;
    longint not_before;
  } request_t;

  request_t request_queue [4][$];
  bit random_traffic [4] = '{default: 1'b0};
  int read_percent = 70;
  int fresh_per_mille = 6;
  int reserved_per_mille = 0;
  int offer_percent = 100;
  page_t working_set [$];
  logic [27:0] next_id = '0;

  int rsp_depth [4] = '{8, 8, 8, 8};
  int rsp_stall_percent [4] = '{0, 0, 0, 0};
  bit rsp_hold [4] = '{default: 1'b0};
  int hbm_depth [2] = '{16, 16};
  int hbm_stall_percent [2] = '{0, 0};
  bit hbm_hold [2] = '{default: 1'b0};
  int hbm_latency = 24;
  bit prefer_empty_victim = 1'b1;
  localparam logic [6:0] TRAINED_FP [4] = '{7'h11, 7'h2C, 7'h47, 7'h6A};
  localparam logic [31:0] TRAINED_LINES [4] = '{32'h00FF_00FF, 32'h0F0F_0F0F, 32'hFFFF_0000, 32'h3333_3333};
  int trained_pc_percent = 0;
  bit set_lock = 1'b0;
  localparam int R2_SLICES [2] = '{0, 5};
  int victim_page_percent = 0;
  int far_depth = 8;
  int far_stall_percent = 0;
  bit far_hold = 1'b0;
  int fill_latency_min = 30;
  int fill_latency_max = 80;
  bit fill_hold = 1'b0;
  int meta_gap = 24;
  bit reset_noise = 1'b0;
  bit trace = 1'b0;

  int forced_victim [page_t];
  page_t late_return_page = '0;
  int late_return_cycles = 0;
  bit far_share_on = 1'b0;
  int far_share_slices [$];

  // Partner state
  int req_credits [4] = '{default: 0};
  int meta_credits = 0;
  int rsp_owed [4] = '{default: 0};
  int rsp_to_return [4] = '{default: 0};
  int hbm_owed [2] = '{default: 0};
  int hbm_to_return [2] = '{default: 0};
  int far_owed = 0;
  int far_to_return = 0;
  bit credits_seen = 1'b0;
  bit returns_started = 1'b0;
  longint reset_asserted_at = 0;
  longint reset_released_at = 0;
  longint first_credit_at = 0;
  bit in_reset = 1'b0;

  typedef struct {
    longint ready;
    logic [127:0] flit;
  } message_t;

  typedef struct {
    longint arrived;
    int kind;
    logic [63:0] command;
  } hbm_command_t;

  message_t meta_queue [$];
  message_t held_fill_done [$];
  hbm_command_t hbm_queue [SLICES][$];
  longint last_fill_done [logic [10:0]];
  longint last_return [logic [10:0]];
  int offered_frame [page_t];

  // Figures
  longint window_start = 0;
  longint window_end = 1;
  bit window_open = 1'b0;
  longint window_responses = 0;
  longint window_tag_misses = 0;
  longint window_read_misses = 0;
  longint link_responses [4] = '{default: 0};
  longint window_no_credit [4] = '{default: 0};
  longint window_no_page [4] = '{default: 0};
  int max_hit_latency = 0;
  bit measure_latency = 1'b0;
  logic [1:0] status_of_id [logic [29:0]];
  longint response_cycle [logic [29:0]];
  longint fills_seen = 0;
  longint fill_dones_sent = 0;
  longint fill_lines_seen = 0;

  // ------------------------------------------------------------------
  // Request generation

  // An odd multiplier keeps IDs unique while every bit of the field toggles
  function automatic logic [29:0] new_id(int link);
    next_id++;
    return {2'(link), 28'(next_id * 28'h9E3_779B)};
  endfunction

  function automatic void send(int link, page_t page, logic [4:0] line, logic [3:0] op, logic [15:0] pc,
                               longint not_before = 0, output logic [29:0] id);
    request_t request;
    request.page = page;
    request.line = line;
    request.op = op;
    request.pc = pc;
    request.id = new_id(link);
    request.not_before = not_before;
    id = request.id;
    request_queue[link].push_back(request);
  endfunction

  function automatic void send_request(int link, page_t page, logic [4:0] line, logic [3:0] op, logic [15:0] pc);
    logic [29:0] id;
    send(link, page, line, op, pc, 0, id);
  endfunction

  function automatic page_t random_page(int slice);
    return make_page(24'($urandom()), 8'($urandom()), 3'(slice));
  endfunction

  function automatic bit set_busy(page_t page);
    foreach (model.requests[id]) begin
      if (model.requests[id].slice == int'(page_slice(page)) && page_set(model.requests[id].page) == page_set(page)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit random_request(int link, output request_t request);
    page_t page;
    int pick;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (working_set.size() == 0 || $urandom_range(999) < fresh_per_mille) begin
        page = random_page($urandom_range(SLICES - 1));
      end else begin
        page = working_set[$urandom_range(working_set.size() - 1)];
      end
      if (!model.page_busy(page) && !(set_lock && set_busy(page))) begin
        request.page = page;
        request.line = 5'($urandom());
        request.op = $urandom_range(99) < read_percent ? 4'd0 : 4'd1;
        if ($urandom_range(999) < reserved_per_mille) begin
          request.op = 4'($urandom_range(15, 2));
        end
        request.pc = 16'($urandom());
        if ($urandom_range(99) < trained_pc_percent) begin
          request.pc = {9'h0, TRAINED_FP[$urandom_range(3)] ^ {2'b00, request.line}};
        end
        request.id = new_id(link);
        request.not_before = 0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Partner reset: the SoC resets the link partners with the core

  function automatic void partners_reset();
    for (int n = 0; n < 4; n++) begin
      req_credits[n] = 0;
      rsp_owed[n] = 0;
      rsp_to_return[n] = 0;
      request_queue[n].delete();
    end
    for (int n = 0; n < 2; n++) begin
      hbm_owed[n] = 0;
      hbm_to_return[n] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      hbm_queue[s].delete();
    end
    meta_credits = 0;
    far_owed = 0;
    far_to_return = 0;
    meta_queue.delete();
    held_fill_done.delete();
    offered_frame.delete();
    credits_seen = 1'b0;
    returns_started = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Output checks

  bit idle_flit_reported [7] = '{default: 1'b0};

  function automatic void idle_flit(int port, string name, bit valid, logic [127:0] flit);
    if (!valid && flit !== '0 && !idle_flit_reported[port]) begin
      idle_flit_reported[port] = 1'b1;
      fail($sformatf("%s flit is %h while idle, not 0 (reported once)", name, flit));
    end
  endfunction

  // Valid outputs stay 0 in reset and until the first credit, and credit outputs stay 0 in reset
  function automatic void check_outputs();
    bit quiet_valid;
    bit quiet_credit;
    if (in_reset && cycle - reset_asserted_at <= 4) begin
      return;
    end
    quiet_credit = in_reset;
    quiet_valid = in_reset || !credits_seen;
    for (int n = 0; n < 4; n++) begin
      if ($isunknown(req_credit[n]) || $isunknown(rsp_valid[n])) begin
        fail($sformatf("link %0d request credit or response valid is X", n));
      end
      idle_flit(n, $sformatf("response link %0d", n), rsp_valid[n], 128'(rsp_flit[n]));
      if (quiet_credit && req_credit[n]) begin
        fail($sformatf("request link %0d credit during reset", n));
      end
      if (quiet_valid && rsp_valid[n]) begin
        fail($sformatf("response link %0d valid during reset or before the first credit", n));
      end
    end
    for (int n = 0; n < 2; n++) begin
      if ($isunknown(hbm_valid[n])) begin
        fail($sformatf("HBM link %0d valid is X", n));
      end
      idle_flit(4 + n, $sformatf("HBM link %0d", n), hbm_valid[n], hbm_flit[n]);
      if (quiet_valid && hbm_valid[n]) begin
        fail($sformatf("HBM link %0d valid during reset or before the first credit", n));
      end
    end
    if ($isunknown(meta_credit) || $isunknown(far_valid)) begin
      fail("metadata credit or far valid is X");
    end
    idle_flit(6, "far link", far_valid, 128'(far_flit));
    if (quiet_credit && meta_credit) begin
      fail("metadata credit during reset");
    end
    if (quiet_valid && far_valid) begin
      fail("far valid during reset or before the first credit");
    end
  endfunction

  // ------------------------------------------------------------------
  // Credits from the block

  function automatic void take_block_credits();
    bit any = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (req_credit[n] === 1'b1) begin
        req_credits[n]++;
        any = 1'b1;
        if (req_credits[n] > REQ_DEPTH) begin
          fail($sformatf("request link %0d credits above its depth of %0d", n, REQ_DEPTH));
        end
      end
    end
    if (meta_credit === 1'b1) begin
      meta_credits++;
      any = 1'b1;
      if (meta_credits > META_DEPTH) begin
        fail($sformatf("metadata credits above the depth of %0d", META_DEPTH));
      end
    end
    if (any && !credits_seen) begin
      credits_seen = 1'b1;
      first_credit_at = cycle;
      if (cycle - reset_released_at < 256) begin
        fail($sformatf("first credit %0d cycles after reset, before the SRAM clear can be done",
                       cycle - reset_released_at));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Response receivers

  function automatic void watch_responses();
    logic [29:0] id;
    int latency;
    for (int n = 0; n < 4; n++) begin
      if (rsp_valid[n] === 1'b1) begin
        if (rsp_owed[n] == 0) begin
          fail($sformatf("response on link %0d without a credit", n));
        end else begin
          rsp_owed[n]--;
        end
        rsp_to_return[n]++;
        id = rsp_flit[n][29:0];
        if (model.requests.exists(id)) begin
          latency = int'(cycle - 1 - model.requests[id].accepted);
          if (measure_latency && rsp_flit[n][31:30] == STATUS_HIT && latency > max_hit_latency) begin
            max_hit_latency = latency;
          end
        end
        if (trace) begin
          $display("[%0d] trace rsp%0d %h", cycle, n, rsp_flit[n]);
        end
        status_of_id[id] = rsp_flit[n][31:30];
        response_cycle[id] = cycle;
        model.response(n, rsp_flit[n]);
        link_responses[n]++;
        if (window_open) begin
          window_responses++;
          if (rsp_flit[n][31:30] == STATUS_MISS) begin
            window_read_misses++;
          end
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // HBM side

  function automatic void hbm_command(int link, logic [63:0] command, bit second);
    logic [2:0] kind = command[63:61];
    int slice;
    hbm_command_t entry;
    case (kind)
      HBM_READ, HBM_WRITE: begin
        if (command[31:30] != 0) begin
          fail($sformatf("HBM access with nonzero unused bits %h", command));
        end
        slice = int'(command[51:49]);
        model.hbm_access(link, kind, command[60:37], command[36:32], command[29:0]);
      end
      HBM_META_READ: begin
        if (command[20:0] != 0) begin
          fail($sformatf("metadata read with nonzero unused bits %h", command));
        end
        slice = int'(command[60:58]);
        model.meta_read(link, command[60:58], command[57:56], command[55:21]);
        if (window_open) begin
          window_tag_misses++;
        end
      end
      HBM_FENCE: begin
        if (command[55:0] != 0) begin
          fail($sformatf("fence with nonzero unused bits %h", command));
        end
        slice = int'(command[60:58]);
        model.fence(link, command[60:58], command[57:56]);
      end
      default: begin
        fail($sformatf("HBM command slot %0d with kind %0d", second, kind));
        return;
      end
    endcase
    entry.arrived = cycle;
    entry.kind = int'(kind);
    entry.command = command;
    hbm_queue[slice].push_back(entry);
  endfunction

  function automatic void watch_hbm();
    logic [127:0] flit;
    hbm_command_t entry;
    page_t page;
    for (int n = 0; n < 2; n++) begin
      if (hbm_valid[n] === 1'b1) begin
        flit = hbm_flit[n];
        if (hbm_owed[n] == 0) begin
          fail($sformatf("HBM link %0d flit without a credit", n));
        end else begin
          hbm_owed[n]--;
        end
        hbm_to_return[n]++;
        if (trace) begin
          $display("[%0d] trace hbm%0d %h", cycle, n, flit);
        end
        if (flit[127:125] == HBM_META_WRITE) begin
          model.meta_write(n, flit);
          page = frame_page(flit[123:100], flit[99:76]);
          if (flit[124]) begin
            offered_frame.delete(page);
          end
          entry.arrived = cycle;
          entry.kind = int'(HBM_META_WRITE);
          entry.command = '0;
          hbm_queue[flit[114:112]].push_back(entry);
        end else if (flit[63:61] == HBM_EMPTY) begin
          fail($sformatf("HBM link %0d flit with an empty slot 0: %h", n, flit));
        end else begin
          hbm_command(n, flit[63:0], 1'b0);
          if (flit[127:125] != HBM_EMPTY) begin
            hbm_command(n, flit[127:64], 1'b1);
          end else if (flit[127:64] != 0) begin
            fail($sformatf("HBM link %0d empty slot 1 with nonzero bits %h", n, flit[127:64]));
          end
        end
      end
    end
  endfunction

  // Executes each slice's commands in link order after the HBM latency
  function automatic void hbm_execute();
    hbm_command_t entry;
    message_t message;
    page_t page;
    int way;
    hbm_memory::frame_t victim;
    logic [2:0] slice;
    logic [1:0] slot;
    for (int s = 0; s < SLICES; s++) begin
      while (hbm_queue[s].size() > 0 && hbm_queue[s][0].arrived + hbm_latency <= cycle) begin
        entry = hbm_queue[s].pop_front();
        slice = entry.command[60:58];
        slot = entry.command[57:56];
        message.ready = cycle;
        if (entry.kind == int'(HBM_META_READ)) begin
          page = entry.command[55:21];
          way = model.hbm.find(page);
          if (way >= 0) begin
            victim = model.hbm.get(page_frame(page, 4'(way)));
            model.hbm.frames[page_frame(page, 4'(way))].found_at = cycle;
            message.flit = meta_found(slice, slot, 4'(way), victim.dirty_lines, victim.valid_lines);
          end else begin
            // A read sent again after a stale return gets the frame that it was offered
            if (offered_frame.exists(page)) begin
              way = offered_frame[page];
            end else if (forced_victim.exists(page)) begin
              way = forced_victim[page];
            end else begin
              way = model.hbm.choose_victim(page, prefer_empty_victim, cycle);
            end
            if (way < 0) begin
              way = $urandom_range(HBM_WAYS - 1);
            end
            victim = model.hbm.get(page_frame(page, 4'(way)));

            // An empty frame is sometimes given an older page of the same HBM set, so that the
            // victim needs a far write-back and trains the footprint table
            if (!victim.present && !offered_frame.exists(page) && $urandom_range(99) < victim_page_percent) begin
              page_t older;
              older = make_page({15'($urandom()), page_tag(page)[8:0]}, page_set(page), page_slice(page));
              if (model.lookup(older) < 0 && model.hbm.find(older) < 0 && older != page) begin
                int pick = $urandom_range(3);
                model.hbm.preload(older, 4'(way), TRAINED_FP[pick], TRAINED_LINES[pick] | ($urandom() & $urandom()),
                                  $urandom());
                victim = model.hbm.get(page_frame(page, 4'(way)));
              end
            end
            model.hbm.frames[page_frame(page, 4'(way))] = victim;
            model.hbm.frames[page_frame(page, 4'(way))].offered = 1'b1;
            offered_frame[page] = way;
            message.flit = meta_not_found(slice, slot, 4'(way), victim.fp, victim.tag, victim.present,
                                          victim.dirty_lines, victim.valid_lines);
          end
          if (late_return_cycles > 0 && page == late_return_page) begin
            message.ready = cycle + late_return_cycles;
          end
          meta_queue.push_back(message);
        end else if (entry.kind == int'(HBM_FENCE)) begin
          message.flit = meta_fence_done(slice, slot);
          meta_queue.push_back(message);
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Far side

  function automatic void watch_far();
    message_t message;
    if (far_valid === 1'b1) begin
      if (far_owed == 0) begin
        fail("far flit without a credit");
      end else begin
        far_owed--;
      end
      far_to_return++;
      if (trace) begin
        $display("[%0d] trace far %h", cycle, far_flit);
      end
      if (far_share_on) begin
        far_share_slices.push_back(far_flit[95:93] == FAR_DEMAND ? int'(page_slice(far_flit[92:58])) : int'(far_flit[49:47]));
      end
      case (far_flit[95:93])
        FAR_DEMAND: begin
          if (far_flit[52:30] != 0) begin
            fail($sformatf("far demand read with nonzero unused bits %h", far_flit));
          end
          model.far_demand(far_flit[92:58], far_flit[57:53], far_flit[29:0]);
        end
        FAR_FILL: begin
          if (far_flit[46:32] != 0) begin
            fail($sformatf("fill with nonzero unused bits %h", far_flit));
          end
          model.far_fill(far_flit[92:58], far_flit[57:54], far_flit[53:50], far_flit[49:47], far_flit[31:0]);
          fills_seen++;
          fill_lines_seen += popcount32(far_flit[31:0]);
          message.ready = cycle + $urandom_range(fill_latency_max, fill_latency_min);
          message.flit = meta_fill_done(far_flit[49:47], far_flit[53:50], far_flit[31:0]);
          if (fill_hold) begin
            held_fill_done.push_back(message);
          end else begin
            meta_queue.push_back(message);
          end
        end
        FAR_WRITE_BACK: begin
          if (far_flit[53:50] != 0 || far_flit[44:32] != 0) begin
            fail($sformatf("far write-back with nonzero unused bits %h", far_flit));
          end
          model.far_write_back(far_flit[92:58], far_flit[57:54], far_flit[49:47], far_flit[46:45], far_flit[31:0]);
          message.ready = cycle + $urandom_range(40, 10);
          message.flit = meta_write_back_done(far_flit[49:47], far_flit[46:45]);
          meta_queue.push_back(message);
        end
        default: fail($sformatf("far command of kind %0d", far_flit[95:93]));
      endcase
    end
  endfunction

  // ------------------------------------------------------------------
  // Metadata return sender

  // Returns and fill-dones of one tag set are kept apart by meta_gap cycles, so that the model
  // knows which ways the tracker holds when an install picks its way
  function automatic bit gap_allows(logic [127:0] flit);
    logic [10:0] key;
    page_t page;
    if (meta_gap == 0) begin
      return 1'b1;
    end
    if (flit[127:125] == META_FILL_DONE) begin
      page = model.tracker[flit[124:122]][flit[121:118]].page;
      key = {flit[124:122], page_set(page)};
      return !last_return.exists(key) || cycle - last_return[key] > meta_gap;
    end
    if (flit[127:125] == META_FOUND || flit[127:125] == META_NOT_FOUND) begin
      page = model.slots[flit[124:122]][flit[121:120]].page;
      key = {flit[124:122], page_set(page)};
      return !last_fill_done.exists(key) || cycle - last_fill_done[key] > meta_gap;
    end
    return 1'b1;
  endfunction

  // Fields that a message leaves out carry random bits, which the block must ignore
  function automatic logic [127:0] with_noise(logic [127:0] flit);
    logic [127:0] noise = {$urandom(), $urandom(), $urandom(), $urandom()};
    case (flit[127:125])
      META_FOUND: flit[115:64] = noise[115:64];
      META_NOT_FOUND: flit[83:64] = noise[83:64];
      META_FILL_DONE: flit[117:32] = noise[117:32];
      META_FENCE_DONE, META_WRITE_BACK_DONE: flit[119:0] = noise[119:0];
      default: ;
    endcase
    return flit;
  endfunction

  function automatic void send_meta();
    logic [127:0] flit;
    page_t page;
    meta_valid <= 1'b0;
    meta_flit <= {$urandom(), $urandom(), $urandom(), $urandom()};
    if (meta_credits == 0) begin
      return;
    end
    foreach (meta_queue[i]) begin
      if (meta_queue[i].ready <= cycle && gap_allows(meta_queue[i].flit)) begin
        flit = meta_queue[i].flit;
        meta_queue.delete(i);
        meta_valid <= 1'b1;
        meta_flit <= with_noise(flit);
        meta_credits--;
        if (flit[127:125] == META_FILL_DONE) begin
          fill_dones_sent++;
          page = model.tracker[flit[124:122]][flit[121:118]].page;
          last_fill_done[{flit[124:122], page_set(page)}] = cycle;
          if ((flit[31:0] & ~model.tracker[flit[124:122]][flit[121:118]].pending) != 0) begin
            fail($sformatf("bench fill-done for lines that are not pending: %h", flit));
          end
        end else if (flit[127:125] == META_FOUND || flit[127:125] == META_NOT_FOUND) begin
          page = model.slots[flit[124:122]][flit[121:120]].page;
          last_return[{flit[124:122], page_set(page)}] = cycle;
        end
        if (trace) begin
          $display("[%0d] trace meta %h", cycle, flit);
        end
        model.meta_sent(flit);
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Request senders

  function automatic void send_requests();
    request_t request;
    request_record record;
    bit have;
    for (int n = 0; n < 4; n++) begin
      req_valid[n] <= 1'b0;
      req_flit[n] <= {$urandom(), $urandom(), $urandom()};
      if (req_credits[n] == 0) begin
        if (window_open) begin
          window_no_credit[n]++;
        end
        continue;
      end
      have = 1'b0;
      if (request_queue[n].size() > 0) begin
        if (request_queue[n][0].not_before <= cycle) begin
          request = request_queue[n].pop_front();
          have = 1'b1;
        end
      end else if (random_traffic[n]) begin
        have = random_request(n, request);
        if (!have && window_open) begin
          window_no_page[n]++;
        end
      end
      if (!have) begin
        continue;
      end
      req_valid[n] <= 1'b1;
      req_flit[n] <= request_flit(request.page, request.line, request.op, request.pc, request.id);
      req_credits[n]--;
      if (trace) begin
        $display("[%0d] trace req%0d page %h line %0d op %0d pc %h id %h", cycle, n, request.page, request.line,
                 request.op, request.pc, request.id);
      end
      record = new();
      record.link = n;
      record.id = request.id;
      record.page = request.page;
      record.line = request.line;
      record.op = request.op;
      record.pc = request.pc;
      record.accepted = cycle;
      model.request_accepted(record);
    end
  endfunction

  // ------------------------------------------------------------------
  // Credit returns of the receivers

  function automatic void return_credits();
    for (int n = 0; n < 4; n++) begin
      rsp_credit[n] <= 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      hbm_credit[n] <= 1'b0;
    end
    far_credit <= 1'b0;
    if (!credits_seen) begin
      return;
    end
    if (!returns_started) begin
      returns_started = 1'b1;
      for (int n = 0; n < 4; n++) begin
        rsp_to_return[n] = rsp_depth[n];
      end
      for (int n = 0; n < 2; n++) begin
        hbm_to_return[n] = hbm_depth[n];
      end
      far_to_return = far_depth;
      return;
    end
    for (int n = 0; n < 4; n++) begin
      if (rsp_to_return[n] > 0 && !rsp_hold[n] && $urandom_range(99) >= rsp_stall_percent[n]) begin
        rsp_credit[n] <= 1'b1;
        rsp_to_return[n]--;
        rsp_owed[n]++;
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (hbm_to_return[n] > 0 && !hbm_hold[n] && $urandom_range(99) >= hbm_stall_percent[n]) begin
        hbm_credit[n] <= 1'b1;
        hbm_to_return[n]--;
        hbm_owed[n]++;
      end
    end
    if (far_to_return > 0 && !far_hold && $urandom_range(99) >= far_stall_percent) begin
      far_credit <= 1'b1;
      far_to_return--;
      far_owed++;
    end
  endfunction

  // Random flits and credit pulses on every input, which the block ignores in reset and until
  // its first credit
  function automatic void drive_noise(bit on);
    for (int n = 0; n < 4; n++) begin
      req_valid[n] <= on && $urandom_range(1);
      req_flit[n] <= {$urandom(), $urandom(), $urandom()};
      rsp_credit[n] <= on && $urandom_range(1);
    end
    hbm_credit[0] <= on && $urandom_range(1);
    hbm_credit[1] <= on && $urandom_range(1);
    far_credit <= on && $urandom_range(1);
    meta_valid <= on && $urandom_range(1);
    meta_flit <= {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ------------------------------------------------------------------
  // One core_clk cycle of every partner

  always @(posedge core_clk) begin
    cycle++;
    model.now = cycle;
    if (!in_reset && core_rst_n !== 1'b1) begin
      in_reset = 1'b1;
      reset_asserted_at = cycle;
    end
    if (in_reset) begin
      check_outputs();
      partners_reset();
      model.reset(cycle);
      drive_noise(reset_noise);
      if (core_rst_n === 1'b1) begin
        in_reset = 1'b0;
        reset_released_at = cycle;
      end
    end else if (reset_noise && !credits_seen && cycle - reset_released_at < 200) begin
      check_outputs();
      take_block_credits();
      drive_noise(1'b1);
    end else begin
      model.tick();
      check_outputs();
      take_block_credits();
      watch_responses();
      watch_hbm();
      watch_far();
      hbm_execute();
      send_meta();
      send_requests();
      return_credits();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // APB master

  longint apb_cycle = 0;
  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_rst_n === 1'b1 && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail("APB pready or pslverr is X");
    end
  end

  // Test-side signals change a quarter period after an edge and are sampled on the falling
  // edge, because Verilator runs nonblocking assignments in initial blocks as blocking ones
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output realtime started,
                            output realtime ended);
    int waited;
    bit ready;
    @(posedge apb_clk);
    #2.5;
    started = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_clk);
    #2.5;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge apb_clk);
      ready = apb_pready === 1'b1 && apb_rst_n === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      ended = $realtime;
      #2.5;
      waited++;
    end while (!ready && waited < 400 && apb_rst_n === 1'b1);
    if (!ready) begin
      error = 1'b1;
      if (apb_rst_n === 1'b1) begin
        fail($sformatf("APB access to %h got no pready in 400 cycles", address));
      end
    end else if ($isunknown(read_data) && !write) begin
      fail($sformatf("APB read of %h returned X", address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    realtime started;
    realtime ended;
    apb_access(1'b0, address, 32'h0, data, error, started, ended);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    realtime started;
    realtime ended;
    apb_access(1'b1, address, data, unused, error, started, ended);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    check(name, !error && data == expected, $sformatf("read %h err %0d, expected %h", data, error, expected));
  endtask

  // CONTROL writes reach the core in the access, so the model follows at its end
  task automatic write_control(input logic [31:0] value);
    bit error;
    apb_write(12'h004, value, error);
    if (error) begin
      fail("CONTROL write ended with an error");
    end
    model.set_predict(value[0]);
  endtask

  // ------------------------------------------------------------------
  // Common sequences

  task automatic core_reset(input int length);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    @(posedge apb_clk);
    #2.5;
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #2.5;
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint started = cycle;
    while (!(credits_seen && req_credits[0] == REQ_DEPTH && req_credits[1] == REQ_DEPTH
             && req_credits[2] == REQ_DEPTH && req_credits[3] == REQ_DEPTH && meta_credits == META_DEPTH)) begin
      @(posedge core_clk);
      if (cycle - started > 2000) begin
        fail("credits not all returned 2000 cycles after reset");
        finish_run();
      end
    end
    if (cycle - first_credit_at > 40) begin
      fail($sformatf("credits took %0d cycles after the first one", cycle - first_credit_at));
    end
    repeat (2) @(posedge core_clk);
  endtask

  function automatic bit queues_empty();
    for (int n = 0; n < 4; n++) begin
      if (request_queue[n].size() > 0 || random_traffic[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Waits until every request that was sent is finished
  task automatic wait_idle(input int limit, input string where);
    longint started = cycle;
    while (!(queues_empty() && model.outstanding() == 0 && meta_queue.size() == 0)) begin
      @(posedge core_clk);
      if (cycle - started > limit) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d requests outstanding", where, limit,
                       model.outstanding()));
        model.drain_check(where);
        finish_run();
      end
    end
    repeat (hbm_latency + 40) @(posedge core_clk);
    model.drain_check(where);
  endtask

  task automatic wait_done(input logic [29:0] id, input int limit);
    longint started = cycle;
    while (!response_cycle.exists(id)) begin
      @(posedge core_clk);
      if (cycle - started > limit) begin
        fail($sformatf("no response for ID %h in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic release_fill_dones();
    foreach (held_fill_done[i]) begin
      held_fill_done[i].ready = cycle;
      meta_queue.push_back(held_fill_done[i]);
    end
    held_fill_done.delete();
  endtask

  task automatic wait_fills(input longint count, input int limit);
    longint started = cycle;
    while (fills_seen < count) begin
      @(posedge core_clk);
      if (cycle - started > limit) begin
        fail($sformatf("%0d fills seen, %0d expected within %0d cycles", fills_seen, count, limit));
        return;
      end
    end
  endtask

  // Held fill-dones of one page only, or of some of its lines; the others stay held
  task automatic release_fill_dones_of(input page_t page, input logic [31:0] lines = '1);
    message_t kept [$];
    foreach (held_fill_done[i]) begin
      if (model.tracker[held_fill_done[i].flit[124:122]][held_fill_done[i].flit[121:118]].page == page
          && (held_fill_done[i].flit[31:0] & lines) != 0) begin
        held_fill_done[i].ready = cycle;
        meta_queue.push_back(held_fill_done[i]);
      end else begin
        kept.push_back(held_fill_done[i]);
      end
    end
    held_fill_done = kept;
  endtask

  function automatic logic [15:0] pc_for(logic [6:0] fp, logic [4:0] line);
    return {9'h0, fp ^ {2'b00, line}};
  endfunction

  // An HBM way of the page's set whose frame holds no page, so that a preload never takes the
  // frame of a page that the slice may still cache
  function automatic logic [3:0] empty_hbm_way(page_t page);
    logic [3:0] way;
    for (int attempt = 0; attempt < 64; attempt++) begin
      way = 4'($urandom_range(HBM_WAYS - 1));
      if (!model.hbm.get(page_frame(page, way)).present) begin
        break;
      end
    end
    return way;
  endfunction

  // A page that HBM holds, for directed tests
  function automatic page_t hbm_page(int slice, logic [7:0] set, logic [31:0] valid_lines, logic [31:0] dirty_lines);
    page_t page;
    do begin
      page = make_page(24'($urandom()), set, 3'(slice));
    end while (model.hbm.find(page) >= 0);
    model.hbm.preload(page, empty_hbm_way(page), 7'($urandom()), valid_lines, dirty_lines);
    return page;
  endfunction

  // Installs pages through tag misses and waits until all are done
  task automatic install_pages(input page_t pages [$], input int link);
    foreach (pages[i]) begin
      send_request(link, pages[i], 5'd31, 4'd1, 16'h0);
    end
    wait_idle(4000, "install");
  endtask

  task automatic read_counters(input string where);
    logic [31:0] data;
    bit error;
    apb_read(12'h010, data, error);
    check({where, " LOOKUPS"}, !error && data == 32'(model.count_lookups),
          $sformatf("%0d, model %0d", data, model.count_lookups));
    apb_read(12'h014, data, error);
    check({where, " HITS"}, !error && data == 32'(model.count_hits),
          $sformatf("%0d, model %0d", data, model.count_hits));
    apb_read(12'h018, data, error);
    check({where, " MISSES"}, !error && data == 32'(model.count_misses),
          $sformatf("%0d, model %0d", data, model.count_misses));
    apb_read(12'h01C, data, error);
    check({where, " TAG_MISSES"}, !error && data == 32'(model.count_tag_misses),
          $sformatf("%0d, model %0d", data, model.count_tag_misses));
    apb_read(12'h020, data, error);
    check({where, " EVICTIONS"}, !error && data == 32'(model.count_evictions),
          $sformatf("%0d, model %0d", data, model.count_evictions));
  endtask

  task automatic finish_run();
    $display("checked: %0d responses, %0d metadata reads (%0d sent again after a stale return, %0d of them taken back), %0d fences, %0d registrations, %0d bitmap write-backs, %0d far write-backs, %0d fills of %0d lines",
             model.total_responses, model.total_tag_misses, model.total_stale_reads, model.total_undone,
             model.total_fences, model.total_registrations, model.total_bitmap_write_backs,
             model.total_far_write_backs, model.total_fills, model.fetched_lines);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Footprint training through two not-found installs whose victims have the given valid
  // lines, which lifts those counters of index fp to 2 in the slice
  task automatic train_footprint(input int slice, input logic [6:0] fp, input logic [31:0] lines);
    page_t page;
    page_t victim;
    int way;
    for (int k = 0; k < 2; k++) begin
      do begin
        page = random_page(slice);
      end while (model.hbm.find(page) >= 0 || model.lookup(page) >= 0);
      way = $urandom_range(HBM_WAYS - 1);
      victim = make_page({page_tag(page)[23:9] + 15'd1 + 15'(k), page_tag(page)[8:0]}, page_set(page), 3'(slice));
      model.hbm.preload(victim, 4'(way), fp, lines, 32'h0);
      forced_victim[page] = way;
      send_request(k, page, 5'd0, 4'd1, 16'h0);
      wait_idle(3000, "training");
    end
  endtask

  // The same training in every slice at once
  task automatic train_footprint_all(input logic [6:0] fp, input logic [31:0] lines);
    page_t page;
    page_t victim;
    int way;
    for (int k = 0; k < 2; k++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        do begin
          page = random_page(slice);
        end while (model.hbm.find(page) >= 0 || model.lookup(page) >= 0);
        way = $urandom_range(HBM_WAYS - 1);
        victim = make_page({page_tag(page)[23:9] + 15'd1 + 15'(k), page_tag(page)[8:0]}, page_set(page), 3'(slice));
        model.hbm.preload(victim, 4'(way), fp, lines, 32'h0);
        forced_victim[page] = way;
        send_request(slice % 4, page, 5'd0, 4'd1, 16'h0);
      end
      wait_idle(3000, "training");
    end
  endtask

  function automatic void build_working_set(int count, int slice, logic [31:0] invalid_odds, int per_set);
    int per_set_count [logic [10:0]];
    page_t page;
    logic [31:0] valid_lines;
    logic [10:0] key;
    working_set.delete();
    while (working_set.size() < count) begin
      page = random_page(slice < 0 ? $urandom_range(SLICES - 1) : slice);
      key = {page_slice(page), page_set(page)};
      if (per_set_count.exists(key) && per_set_count[key] >= per_set) begin
        continue;
      end
      if (model.hbm.find(page) >= 0) begin
        continue;
      end
      per_set_count[key] = per_set_count.exists(key) ? per_set_count[key] + 1 : 1;
      valid_lines = '1;
      for (int i = 0; i < 32; i++) begin
        if (invalid_odds != 0 && $urandom_range(invalid_odds - 1) == 0) begin
          valid_lines[i] = 1'b0;
        end
      end
      model.hbm.preload(page, empty_hbm_way(page), 7'($urandom()), valid_lines, 32'($urandom()));
      working_set.push_back(page);
    end
  endfunction

  // One request to every page of the working set, spread over the links
  task automatic warm_up(input int limit);
    foreach (working_set[i]) begin
      send_request(i % 4, working_set[i], 5'($urandom()), 4'd0, 16'($urandom()));
    end
    wait_idle(limit, "warm-up");
  endtask

  function automatic void set_random_traffic(bit on);
    for (int n = 0; n < 4; n++) begin
      random_traffic[n] = on;
    end
  endfunction

  task automatic measure(input int cycles);
    window_responses = 0;
    window_tag_misses = 0;
    window_read_misses = 0;
    for (int n = 0; n < 4; n++) begin
      link_responses[n] = 0;
      window_no_credit[n] = 0;
      window_no_page[n] = 0;
    end
    window_start = cycle;
    window_open = 1'b1;
    repeat (cycles) @(posedge core_clk);
    window_open = 1'b0;
    window_end = cycle;
    for (int n = 0; n < 4; n++) begin
      $display("link %0d in the window: %0d responses, %0d cycles without a request credit, %0d without a free page",
               n, link_responses[n], window_no_credit[n], window_no_page[n]);
    end
  endtask

  function automatic longint per_kcycle(longint count);
    return count * 1000 / (window_end - window_start);
  endfunction

  task automatic stop_traffic(input int limit, input string where);
    set_random_traffic(1'b0);
    wait_idle(limit, where);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: 70% reads, 30% writes over 512 pages that HBM holds with about one line
  // in 24 not valid, and 0.5% of requests to new pages that HBM does not hold
  task automatic test_workload();
    int stalled;
    watchdog_cycles = 20000;
    build_working_set(512, -1, 24, 2);
    warm_up(3000);
    read_percent = 70;
    fresh_per_mille = 5;
    prefer_empty_victim = 1'b0;
    victim_page_percent = 50;
    trained_pc_percent = 10;
    set_random_traffic(1'b1);
    repeat (200) @(posedge core_clk);
    measure(10000);
    $display("FIGURE lookups_per_kcycle %0d", per_kcycle(window_responses));
    $display("FIGURE tag_miss_pct_x100 %0d", window_tag_misses * 10000 / window_responses);
    $display("FIGURE sector_miss_pct_x100 %0d", window_read_misses * 10000 / window_responses);
    $display("workload: %0d responses in %0d cycles, %0d metadata reads, %0d read misses", window_responses,
             window_end - window_start, window_tag_misses, window_read_misses);
    check("workload holds at least 3.5 lookups per cycle", per_kcycle(window_responses) >= 3500,
          $sformatf("%0d per kcycle", per_kcycle(window_responses)));
    check("workload tag-miss rate under 2%", window_tag_misses * 10000 / window_responses < 200);
    check("workload sector-miss rate under 5%", window_read_misses * 10000 / window_responses < 500);

    // Backpressure on every outgoing link
    for (int n = 0; n < 4; n++) begin
      rsp_stall_percent[n] = 40;
    end
    hbm_stall_percent = '{30, 30};
    far_stall_percent = 30;
    reserved_per_mille = 10;
    stalled = int'(model.total_responses);
    repeat (1200) @(posedge core_clk);
    check("workload progress under credit stalls", model.total_responses - stalled > 1200);
    stop_traffic(4000, "workload drain");
    for (int n = 0; n < 4; n++) begin
      rsp_stall_percent[n] = 0;
    end
    hbm_stall_percent = '{0, 0};
    far_stall_percent = 0;
    reserved_per_mille = 0;

    // Six pages in each of three tag sets of every slice, half of the requests writes: installs
    // evict changed pages, so their bitmap write-backs show the bitmaps that the slice keeps.
    // Every line is valid, so that no tracker entry holds a way while an install picks one, and
    // one request per tag set is in flight, so that no return goes stale.
    working_set.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 6; i++) begin
          working_set.push_back(hbm_page(slice, 8'(8'hC0 + 8'(k)), 32'hFFFF_FFFF, $urandom()));
        end
      end
    end
    read_percent = 50;
    fresh_per_mille = 0;
    set_lock = 1'b1;
    set_random_traffic(1'b1);
    repeat (1000) @(posedge core_clk);
    stop_traffic(4000, "eviction phase");
    set_lock = 1'b0;
    check("workload eviction phase writes bitmaps back", model.total_bitmap_write_backs > 20,
          $sformatf("%0d bitmap write-backs", model.total_bitmap_write_backs));
    read_counters("workload");
  endtask

  // ------------------------------------------------------------------
  // Uncontended hits, one at a time, from every link into every slice
  task automatic test_latency();
    page_t pages [$];
    logic [29:0] id;
    watchdog_cycles = 6000;
    for (int s = 0; s < SLICES; s++) begin
      pages.push_back(hbm_page(s, 8'($urandom()), '1, 32'h0));
    end
    install_pages(pages, 0);
    measure_latency = 1'b1;
    for (int n = 0; n < 4; n++) begin
      foreach (pages[i]) begin
        send(n, pages[i], 5'($urandom()), 4'd0, 16'($urandom()), 0, id);
        wait_done(id, 200);
        check($sformatf("latency link %0d slice %0d hit", n, i), status_of_id[id] == STATUS_HIT);
        repeat (30) @(posedge core_clk);
      end
    end
    measure_latency = 1'b0;
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    check("uncontended hit latency at most 10 cycles", max_hit_latency <= 10, $sformatf("%0d cycles", max_hit_latency));
    wait_idle(1000, "latency");
  endtask

  // ------------------------------------------------------------------
  // Tracker match and merge in consecutive slots of slice 0
  task automatic test_r1_tracker();
    localparam logic [6:0] PREDICT_FP = 7'h15;
    localparam logic [31:0] PREDICT_LINES = 32'h0000_0F0F;
    page_t p;
    page_t q;
    page_t pages [$];
    logic [29:0] id;
    logic [29:0] ids [$];
    logic [29:0] racing;
    longint fills_before;
    longint start;
    watchdog_cycles = 20000;
    meta_gap = 0;
    train_footprint(0, PREDICT_FP, PREDICT_LINES);

    // P, Q, P on one link in consecutive cycles, and P, Q, P from three links at once
    for (int round = 0; round < 2; round++) begin
      p = hbm_page(0, 8'($urandom()), 32'h8000_0000, 32'h0);
      q = hbm_page(0, 8'($urandom()), 32'h8000_0000, 32'h0);
      pages = '{p, q};
      install_pages(pages, 0);
      fill_hold = 1'b1;
      fills_before = fills_seen;
      start = cycle + 4;
      if (round == 0) begin
        send(0, p, 5'd0, 4'd0, pc_for(PREDICT_FP, 5'd0), start, id);
        send(0, q, 5'd1, 4'd0, pc_for(PREDICT_FP, 5'd1), start, id);
        send(0, p, 5'd9, 4'd0, pc_for(PREDICT_FP, 5'd9), start, id);
      end else begin
        send(0, p, 5'd0, 4'd0, pc_for(PREDICT_FP, 5'd0), start, id);
        send(1, q, 5'd1, 4'd0, pc_for(PREDICT_FP, 5'd1), start, id);
        send(2, p, 5'd9, 4'd0, pc_for(PREDICT_FP, 5'd9), start, id);
        send(3, p, 5'd20, 4'd0, pc_for(PREDICT_FP, 5'd20), start, id);
      end
      repeat (100) @(posedge core_clk);
      check($sformatf("r1 P Q P round %0d: one fill per page", round),
            fills_seen - fills_before == 2 + round, $sformatf("%0d fills", fills_seen - fills_before));
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(2000, "r1 P Q P");
    end

    // P, idle, P
    p = hbm_page(0, 8'($urandom()), 32'h8000_0000, 32'h0);
    pages = '{p};
    install_pages(pages, 0);
    fill_hold = 1'b1;
    fills_before = fills_seen;
    start = cycle + 4;
    send(0, p, 5'd2, 4'd0, pc_for(PREDICT_FP, 5'd2), start, id);
    send(0, p, 5'd16, 4'd0, 16'h0, start + 2, id);
    send(0, p, 5'd8, 4'd0, pc_for(PREDICT_FP, 5'd8), start + 4, id);
    repeat (100) @(posedge core_clk);
    check("r1 P idle P: lines fetched once", fills_seen - fills_before == 2,
          $sformatf("%0d fills", fills_seen - fills_before));
    fill_hold = 1'b0;
    release_fill_dones();
    wait_idle(2000, "r1 P idle P");

    // Two misses of one page in consecutive cycles with every entry free, in every slice: the
    // second merges into the entry that the first took, entry 0
    for (int slice = 0; slice < SLICES; slice++) begin
      p = hbm_page(slice, 8'($urandom()), 32'h0, 32'h0);
      pages = '{p};
      install_pages(pages, slice % 4);
      fill_hold = 1'b1;
      fills_before = fills_seen;
      start = cycle + 4;
      send(slice % 4, p, 5'd1, 4'd0, 16'h0, start, id);
      send(slice % 4, p, 5'd2, 4'd0, 16'h0, start + 1, id);
      wait_fills(fills_before + 2, 1000);
      check($sformatf("r1 slice %0d: two misses of one page in entry 0", slice), model.entry_of(slice, p) == 0);
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(1000, "r1 miss then miss");
    end

    // A hit and then two misses of one page in consecutive cycles, in every slice and with a
    // different number of busy entries: the first miss has no entry to merge with and takes the
    // lowest free one, into which the second merges
    for (int slice = 0; slice < SLICES; slice++) begin
      pages.delete();
      for (int e = 0; e < (slice + 3) % TRACKER_ENTRIES; e++) begin
        pages.push_back(hbm_page(slice, 8'($urandom()), 32'h0, 32'h0));
      end
      p = hbm_page(slice, 8'($urandom()), 32'h0000_0001, 32'h0);
      pages.push_back(p);
      install_pages(pages, slice % 4);
      fill_hold = 1'b1;
      fills_before = fills_seen;
      for (int e = 0; e < pages.size() - 1; e++) begin
        send(e % 4, pages[e], 5'd4, 4'd0, 16'h0, 0, id);
      end
      repeat (60) @(posedge core_clk);
      start = cycle + 4;
      send(slice % 4, p, 5'd0, 4'd0, 16'h0, start, id);
      send(slice % 4, p, 5'd1, 4'd0, 16'h0, start + 1, id);
      send(slice % 4, p, 5'd2, 4'd0, 16'h0, start + 2, racing);
      wait_fills(fills_before + pages.size() + 1, 1000);
      check($sformatf("r1 slice %0d: hit, then two misses of one page in one entry", slice),
            status_of_id[id] == STATUS_MISS && status_of_id[racing] == STATUS_MISS
            && model.entry_of(slice, p) == pages.size() - 1);
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(1000, "r1 hit then miss");
    end

    // Every tracker entry of each slice pending on lines 5 and 6 of its page, in two fills. A
    // fill-done of one entry must leave the lines of the others pending, so reads of them miss
    // with no new fill.
    for (int slice = 0; slice < SLICES; slice++) begin
      pages.delete();
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        pages.push_back(hbm_page(slice, 8'($urandom()), 32'h0, 32'h0));
      end
      install_pages(pages, slice % 4);
      fill_hold = 1'b1;
      fills_before = fills_seen;
      foreach (pages[e]) begin
        send(e % 4, pages[e], 5'd5, 4'd0, 16'h0, 0, id);
        send(e % 4, pages[e], 5'd6, 4'd0, 16'h0, 0, id);
      end
      wait_fills(fills_before + 2 * TRACKER_ENTRIES, 1000);
      release_fill_dones_of(pages[0], 32'h0000_0020);
      repeat (30) @(posedge core_clk);
      release_fill_dones_of(pages[1], 32'h0000_0040);
      repeat (30) @(posedge core_clk);
      fills_before = fills_seen;
      ids.delete();
      send(0, pages[0], 5'd6, 4'd0, 16'h0, 0, id);
      ids.push_back(id);
      for (int e = 1; e < TRACKER_ENTRIES; e++) begin
        send(e % 4, pages[e], 5'd5, 4'd0, 16'h0, 0, id);
        ids.push_back(id);
      end
      foreach (ids[i]) begin
        wait_done(ids[i], 1000);
      end
      repeat (100) @(posedge core_clk);
      check($sformatf("r1 slice %0d: fill-dones leave the other entries' lines pending", slice),
            fills_seen == fills_before, $sformatf("%0d fills", fills_seen - fills_before));
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(1000, "r1 partial fill-dones");
    end

    // A fill-done at the pins d cycles before a miss to its page: the predicted lines that the
    // fill-done reports are valid or pending for the miss, never fetched again
    for (int d = -3; d <= 4; d++) begin
      p = hbm_page(0, 8'($urandom()), 32'h8000_0000, 32'h0);
      pages = '{p};
      install_pages(pages, 0);
      fill_hold = 1'b1;
      send(0, p, 5'd0, 4'd0, pc_for(PREDICT_FP, 5'd0), 0, id);
      wait_done(id, 300);
      repeat (20) @(posedge core_clk);
      fill_hold = 1'b0;
      start = cycle + 6;
      foreach (held_fill_done[i]) begin
        held_fill_done[i].ready = start;
        meta_queue.push_back(held_fill_done[i]);
      end
      held_fill_done.delete();
      send(1, p, 5'd5, 4'd0, pc_for(PREDICT_FP, 5'd5), start + d, id);
      send(2, p, 5'd1, 4'd0, 16'h0, start + d, racing);
      fills_before = fills_seen;
      wait_idle(1000, $sformatf("r1 fill-done race %0d", d));
      check($sformatf("r1 fill-done %0d cycles ahead of a miss: one fill of the new line only", d),
            fills_seen == fills_before + 1);
      $display("r1 fill-done %0d cycles ahead: read of a line in the fill-done got %s", d,
               status_of_id[racing] == STATUS_HIT ? "a hit" : "a miss");
    end
  endtask

  // ------------------------------------------------------------------
  // Every way of one set held by tracker entries and more tag misses than install slots
  task automatic test_r2_install();
    logic [7:0] set;
    page_t held [$];
    page_t page;
    longint reads_before;
    longint evictions_before;
    watchdog_cycles = 9000;
    meta_gap = 0;
    foreach (R2_SLICES[r]) begin
      set = 8'h5A + 8'(r);
      held.delete();
      for (int w = 0; w < WAYS; w++) begin
        held.push_back(hbm_page(R2_SLICES[r], set, 32'h0, 32'h0));
      end
      foreach (held[i]) begin
        send_request(0, held[i], 5'd31, 4'd1, 16'h0);
        wait_idle(1000, "r2 install");
      end
      fill_hold = 1'b1;
      foreach (held[i]) begin
        send_request(1, held[i], 5'd3, 4'd0, 16'h0);
      end
      repeat (60) @(posedge core_clk);
      check($sformatf("r2 slice %0d: four fills held", R2_SLICES[r]), held_fill_done.size() == WAYS,
            $sformatf("%0d", held_fill_done.size()));

      reads_before = model.count_tag_misses;
      evictions_before = model.count_evictions;
      for (int k = 0; k < 6; k++) begin
        do begin
          page = make_page({16'($urandom()), 8'($urandom())}, set, 3'(R2_SLICES[r]));
        end while (model.hbm.find(page) >= 0);
        send_request(k % 4, page, 5'(k), 4'd1, 16'h0);
      end
      repeat (hbm_latency + 120) @(posedge core_clk);
      check($sformatf("r2 slice %0d: metadata reads limited by the install slots", R2_SLICES[r]),
            model.count_tag_misses - reads_before == INSTALL_SLOTS,
            $sformatf("%0d reads", model.count_tag_misses - reads_before));
      check($sformatf("r2 slice %0d: no install with every way held", R2_SLICES[r]),
            model.count_evictions == evictions_before);

      // Fill-dones behind the waiting returns must get through
      fill_hold = 1'b0;
      release_fill_dones();
      repeat (40) @(posedge core_clk);
      check($sformatf("r2 slice %0d: fill-dones pass the waiting installs", R2_SLICES[r]), meta_queue.size() == 0,
            $sformatf("%0d messages still queued", meta_queue.size()));
      wait_idle(6000, "r2 progress");
      check($sformatf("r2 slice %0d: every tag miss installed", R2_SLICES[r]),
            model.count_evictions - evictions_before == 6, $sformatf("%0d", model.count_evictions - evictions_before));
    end
  endtask

  // ------------------------------------------------------------------
  // Victim frame of a cached dirty page, with the fence behind withheld HBM credits, in a slice
  // of each HBM link
  task automatic test_r3_victim();
    page_t v;
    page_t p;
    page_t other;
    page_t pages [$];
    logic [29:0] id;
    logic [29:0] late_read;
    logic [29:0] early;
    longint reads_before;
    longint start;
    int slice;
    int link;
    watchdog_cycles = 9000;
    hbm_depth = '{2, 2};
    core_reset(8);
    wait_ready();

    for (int round = 0; round < 2; round++) begin
      slice = round == 0 ? 0 : 6;
      link = slice / 4;
      v = hbm_page(slice, 8'h33, 32'hFFFF_FFFF, 32'h0);
      other = hbm_page(slice == 0 ? 1 : 5, 8'h12, 32'hFFFF_FFFF, 32'h0);
      pages = '{v, other};
      install_pages(pages, 0);
      send(0, v, 5'd7, 4'd1, 16'h0, 0, id);
      wait_idle(500, "r3 write hit");
      check($sformatf("r3 slice %0d: write to V is a hit", slice), status_of_id[id] == STATUS_HIT);

      // P shares V's HBM set; HBM offers V's frame
      p = make_page({page_tag(v)[23:9] + 15'd1, page_tag(v)[8:0]}, page_set(v), 3'(slice));
      forced_victim[p] = model.hbm.find(v);
      hbm_latency = 80;
      reads_before = model.count_tag_misses;

      // Two found pages of other sets take install slots 0 and 1, so that P's not-found return
      // is handled from slot 2
      start = cycle + 4;
      send(2, hbm_page(slice, 8'h40, 32'hFFFF_FFFF, 32'h0), 5'd1, 4'd0, 16'h0, start, early);
      send(3, hbm_page(slice, 8'h41, 32'hFFFF_FFFF, 32'h0), 5'd1, 4'd0, 16'h0, start, early);
      send(1, p, 5'd3, 4'd0, 16'h0, start + 6, id);
      while (model.count_tag_misses < reads_before + 3) begin
        @(posedge core_clk);
      end
      hbm_hold[link] = 1'b1;
      for (int i = 1; i <= 6; i++) begin
        send_request(0, other, 5'(i), 4'd0, 16'h0);
      end
      repeat (20) @(posedge core_clk);
      send(2, v, 5'd7, 4'd0, 16'h0, 0, late_read);
      send_request(3, v, 5'd9, 4'd1, 16'h0);

      // The return comes about 80 cycles after the metadata read; a read of V after it waits
      // for step 5, behind the fence that the withheld credits hold back
      repeat (100) @(posedge core_clk);
      reads_before = model.count_tag_misses;
      send(1, v, 5'd2, 4'd0, 16'h0, 0, id);
      repeat (40) @(posedge core_clk);
      check($sformatf("r3 slice %0d: read of V after the return is parked", slice), !response_cycle.exists(id));
      hbm_hold[link] = 1'b0;
      wait_idle(2000, "r3 install");
      check($sformatf("r3 slice %0d: read of V before the install is a hit", slice),
            status_of_id[late_read] == STATUS_HIT);
      check($sformatf("r3 slice %0d: read of V after the return is a tag miss", slice),
            model.count_tag_misses == reads_before + 1);
      check($sformatf("r3 slice %0d: read of V after the return misses", slice), status_of_id[id] == STATUS_MISS);
      hbm_latency = 24;
    end
    check("r3 far write-backs of both victims seen", model.total_far_write_backs == 2,
          $sformatf("%0d", model.total_far_write_backs));

    // The not-found return of P offers the frame of page V while V's own metadata read is still
    // out. The install of P must wait for V's found return, install V and then take V's way,
    // with V's dirty lines written back. The model fails a fence sent before V's return. The
    // order of the tag misses puts V's read in each install slot in turn, behind fillers.
    for (int round = 0; round < 2 * INSTALL_SLOTS; round++) begin
      longint write_backs_before;
      logic [29:0] sent;
      int v_slot = round % INSTALL_SLOTS;
      page_t order [$];
      slice = round < INSTALL_SLOTS ? 0 : 4;
      v = hbm_page(slice, 8'h66 + 8'(round), 32'h0000_FFFF, 32'h0000_00FF);
      do begin
        p = make_page({15'($urandom()), page_tag(v)[8:0]}, page_set(v), 3'(slice));
      end while (model.hbm.find(p) >= 0 || p == v);
      forced_victim[p] = model.hbm.find(v);
      order.delete();
      for (int k = 0; k < v_slot - 1; k++) begin
        order.push_back(hbm_page(slice, 8'h70 + 8'(k), 32'h0000_FFFF, 32'h0));
      end
      if (v_slot == 0) begin
        order.push_back(v);
        order.push_back(p);
      end else begin
        order.push_back(p);
        order.push_back(v);
      end
      late_return_page = v;
      late_return_cycles = 60;
      write_backs_before = model.total_far_write_backs;
      start = cycle + 4;
      foreach (order[i]) begin
        send(i, order[i], 5'd2, 4'd0, 16'h0, start + 2 * i, sent);
        if (order[i] == p) begin
          id = sent;
        end
      end
      wait_idle(2000, "r3 victim with its own return outstanding");
      late_return_cycles = 0;
      check($sformatf("r3 slice %0d: P installed over its victim V after V's own return from slot %0d", slice, v_slot),
            status_of_id[id] == STATUS_MISS && model.lookup(p) >= 0);
      check($sformatf("r3 slice %0d: V's dirty lines written back once", slice),
            model.total_far_write_backs == write_backs_before + 1);
    end
    hbm_depth = '{16, 16};
  endtask

  // ------------------------------------------------------------------
  // Requests parked behind a write to a pending line
  task automatic test_r4_parked();
    page_t p;
    page_t pages [$];
    logic [29:0] ids [$];
    logic [29:0] id;
    bit parked;
    bit all_hit;
    watchdog_cycles = 26000;
    model.strict_cross_link = 1'b1;
    for (int round = 0; round < SLICES; round++) begin
      p = hbm_page(round, 8'($urandom()), 32'h0, 32'h0);
      pages = '{p};
      install_pages(pages, 0);
      fill_hold = 1'b1;
      send(0, p, 5'd5, 4'd0, 16'h0, 0, id);
      wait_done(id, 300);
      ids.delete();
      send(round % 4, p, 5'd5, 4'd1, 16'h0, 0, id);
      ids.push_back(id);
      send(round % 4, p, 5'd5, 4'd0, 16'h0, 0, id);
      ids.push_back(id);
      repeat (50) @(posedge core_clk);
      send((round + 1) % 4, p, 5'd5, 4'd0, 16'h0, 0, id);
      ids.push_back(id);
      repeat (50) @(posedge core_clk);
      send((round + 2) % 4, p, 5'd5, 4'd1, 16'h0, 0, id);
      ids.push_back(id);
      repeat (50) @(posedge core_clk);
      send((round + 3) % 4, p, 5'd5, 4'd0, 16'h0, 0, id);
      ids.push_back(id);
      send((round + 3) % 4, p, 5'd6, 4'd0, 16'h0, 0, id);
      repeat (100) @(posedge core_clk);
      parked = 1'b1;
      foreach (ids[i]) begin
        parked &= !response_cycle.exists(ids[i]);
      end
      check($sformatf("r4 round %0d: write to a pending line and requests behind it are parked", round), parked);
      check($sformatf("r4 round %0d: other line not held up", round), response_cycle.exists(id));
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(1000, "r4 replay");
      all_hit = 1'b1;
      foreach (ids[i]) begin
        all_hit &= status_of_id.exists(ids[i]) && status_of_id[ids[i]] == STATUS_HIT;
      end
      check($sformatf("r4 round %0d: replays after the fill are hits", round), all_hit);
    end
    model.strict_cross_link = 1'b0;

    // Back-to-back requests to one pending line in every slice at once, from one link and from
    // another link in the same cycle
    pages.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      pages.push_back(hbm_page(slice, 8'($urandom()), 32'h0, 32'h0));
    end
    install_pages(pages, 1);

    // One slice at a time, so that every burst reaches its slice back to back with full credits
    foreach (pages[i]) begin
      logic [3:0] burst [6] = '{4'd0, 4'd1, 4'd0, 4'd1, 4'd0, 4'd0};
      longint start = cycle + 4;
      foreach (burst[j]) begin
        send(0, pages[i], 5'd12, burst[j], 16'h0, start + j, id);
      end
      send(1, pages[i], 5'd12, 4'd0, 16'h0, start + 1, id);
      send(2, pages[i], 5'd12, 4'd1, 16'h0, start + 1, id);
      send(3, pages[i], 5'd13, 4'd1, 16'h0, start + 2, id);
      send(3, pages[i], 5'd13, 4'd0, 16'h0, start + 3, id);
      wait_idle(2000, "r4 bursts");
    end
    $display("[%0d] CHECK r4 back-to-back bursts to one line in every slice: done", cycle);

    // A write and a read of one line from two links in the same cycle: either order
    for (int round = 0; round < 8; round++) begin
      p = hbm_page(round, 8'($urandom()), 32'h0, 32'h0);
      pages = '{p};
      install_pages(pages, 0);
      send(round % 4, p, 5'd9, 4'd1, 16'h0, cycle + 4, id);
      send((round + 1) % 4, p, 5'd9, 4'd0, 16'h0, cycle + 4, id);
      send((round + 2) % 4, p, 5'd9, 4'd0, 16'h0, cycle + 4, id);
      wait_idle(1000, "r4 same-cycle collision");
      $display("r4 same-cycle write and reads of one line: the first read got %s",
               status_of_id[id] == STATUS_HIT ? "a hit" : "a miss");
    end

    // Back to back from one link in every slice: a read right behind a write to a line that was
    // not valid hits, and a write right behind another to the same page keeps the first's line
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [29:0] reads [$];
      longint start;
      p = hbm_page(slice, 8'($urandom()), 32'h0, 32'h0);
      pages = '{p};
      install_pages(pages, 0);
      reads.delete();
      start = cycle + 4;
      send(1, p, 5'd3, 4'd1, 16'h0, start, id);
      send(1, p, 5'd3, 4'd0, 16'h0, start + 1, id);
      reads.push_back(id);
      send(1, p, 5'd4, 4'd1, 16'h0, start + 2, id);
      send(1, p, 5'd5, 4'd1, 16'h0, start + 3, id);
      send(1, p, 5'd4, 4'd0, 16'h0, start + 40, id);
      reads.push_back(id);
      send(1, p, 5'd5, 4'd0, 16'h0, start + 40, id);
      reads.push_back(id);
      wait_idle(1000, "r4 back-to-back writes");
      all_hit = 1'b1;
      foreach (reads[i]) begin
        all_hit &= status_of_id[reads[i]] == STATUS_HIT;
      end
      check($sformatf("r4 slice %0d: reads right behind writes and after back-to-back writes hit", slice), all_hit);
    end

    // Writes to clean lines of four tag sets, followed by two read hits, fill the write buffer.
    // After one to five idle cycles, which drain some of it, a write to a new line of the last
    // set and one or two read hits follow, so that in one of the trials the write reaches the
    // buffer in the cycle that the last set's entry drains. Every written line must stay valid.
    // The requests come from four links, because a link may have only four requests in a slice.
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [7:0] base = 8'($urandom());
      logic [29:0] reads [$];
      int trial = 0;
      pages.delete();
      for (int i = 0; i < 4; i++) begin
        pages.push_back(hbm_page(slice, base + 8'(i), 32'h0, 32'h0));
      end
      install_pages(pages, 0);
      for (int gap = 1; gap <= 5; gap++) begin
        for (int after = 1; after <= 2; after++) begin
          longint start = cycle + 4;
          for (int i = 0; i < 4; i++) begin
            send(2, pages[i], 5'(trial), 4'd1, 16'h0, start + i, id);
          end
          send(3, pages[0], 5'd31, 4'd0, 16'h0, start + 4, id);
          send(3, pages[1], 5'd31, 4'd0, 16'h0, start + 5, id);
          send(0, pages[3], 5'(16 + trial), 4'd1, 16'h0, start + 6 + gap, id);
          for (int k = 0; k < after; k++) begin
            send(1, pages[2], 5'd31, 4'd0, 16'h0, start + 7 + gap + k, id);
          end
          repeat (30) @(posedge core_clk);
          trial++;
        end
      end
      wait_idle(1000, "r4 write buffer drain");
      reads.delete();
      for (int j = 0; j < trial; j++) begin
        foreach (pages[i]) begin
          send(3, pages[i], 5'(j), 4'd0, 16'h0, 0, id);
          reads.push_back(id);
        end
        send(3, pages[3], 5'(16 + j), 4'd0, 16'h0, 0, id);
        reads.push_back(id);
      end
      wait_idle(1000, "r4 write buffer reads");
      all_hit = 1'b1;
      foreach (reads[i]) begin
        all_hit &= status_of_id[reads[i]] == STATUS_HIT;
      end
      check($sformatf("r4 slice %0d: writes merged as their entry drains are kept", slice), all_hit);
    end
  endtask

  // ------------------------------------------------------------------
  // Read hits from four links into slice 0
  task automatic test_r5_one_slice();
    longint rate;
    page_t parked_page;
    page_t waking_page;
    page_t pages [$];
    logic [29:0] id;
    bit used_set [logic [7:0]];
    watchdog_cycles = 80000;
    build_working_set(128, 0, 0, 1);
    warm_up(3000);
    read_percent = 100;
    fresh_per_mille = 0;
    set_random_traffic(1'b1);
    repeat (100) @(posedge core_clk);
    measure(2000);
    rate = per_kcycle(window_responses);
    $display("r5: %0d lookups per 1000 cycles into slice 0", rate);
    check("r5 slice 0 does one lookup per cycle", rate >= 950, $sformatf("%0d per kcycle", rate));
    stop_traffic(2000, "r5 drain");

    for (int slice = 0; slice < SLICES; slice++) begin
      // Three writes parked on three pending lines, woken once by another page's fill-done,
      // must not take lookup cycles from the read hits of the other pages
      build_working_set(64, slice, 0, 1);
      warm_up(3000);
      parked_page = hbm_page(slice, 8'($urandom()), 32'h0, 32'h0);
      waking_page = hbm_page(slice, 8'($urandom()), 32'h0, 32'h0);
      pages = '{parked_page, waking_page};
      install_pages(pages, 0);
      fill_hold = 1'b1;
      for (int i = 1; i <= 3; i++) begin
        send(0, parked_page, 5'(i), 4'd0, 16'h0, 0, id);
      end
      send(1, waking_page, 5'd0, 4'd0, 16'h0, 0, id);
      wait_done(id, 300);
      repeat (20) @(posedge core_clk);
      for (int i = 1; i <= 3; i++) begin
        send(i, parked_page, 5'(i), 4'd1, 16'h0, 0, id);
      end
      repeat (40) @(posedge core_clk);
      release_fill_dones_of(waking_page);
      repeat (40) @(posedge core_clk);
      read_percent = 100;
      set_random_traffic(1'b1);
      repeat (100) @(posedge core_clk);
      measure(1000);
      rate = per_kcycle(window_responses);
      check($sformatf("r5 slice %0d does one lookup per cycle with three writes parked", slice), rate >= 950,
            $sformatf("%0d per kcycle", rate));
      set_random_traffic(1'b0);
      fill_hold = 1'b0;
      release_fill_dones();
      wait_idle(2000, "r5 parked drain");

      // Reads and writes to four pages in each of 16 tag sets, a quarter of their lines not
      // valid, at four requests per cycle: the write buffer stays full and merges writes to the
      // sets that it holds. The pages are installed by writes, one per set at a time, so that
      // no fill holds a way and no return goes stale while an install picks its way.
      working_set.delete();
      used_set.delete();
      while (used_set.size() < 16) begin
        used_set[8'($urandom())] = 1'b1;
      end
      for (int w = 0; w < WAYS; w++) begin
        int link = 0;
        foreach (used_set[key]) begin
          working_set.push_back(hbm_page(slice, key, $urandom() | $urandom(), $urandom()));
          send_request(link, working_set[working_set.size() - 1], 5'd31, 4'd1, 16'h0);
          link = (link + 1) % 4;
        end
        wait_idle(3000, "r5 write buffer install");
      end
      read_percent = 50;
      set_random_traffic(1'b1);
      measure(3000);
      $display("r5 slice %0d: %0d lookups per 1000 cycles of reads and writes", slice, per_kcycle(window_responses));
      stop_traffic(3000, "r5 write buffer");

      // Four new pages in each of the sets evict the 64 pages, and their bitmap write-backs
      // show every write that the slice kept
      for (int w = 0; w < WAYS; w++) begin
        int link = 0;
        foreach (used_set[key]) begin
          send_request(link, hbm_page(slice, key, '1, 32'h0), 5'd0, 4'd0, 16'h0);
          link = (link + 1) % 4;
        end
        wait_idle(3000, "r5 eviction");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // One response link without credits, each link in turn
  task automatic test_r6_rsp_credit();
    longint rate;
    watchdog_cycles = 10000;
    build_working_set(256, -1, 0, 1);
    warm_up(3000);
    read_percent = 70;
    fresh_per_mille = 0;
    set_random_traffic(1'b1);
    for (int held = 0; held < 4; held++) begin
      rsp_hold[held] = 1'b1;
      repeat (150) @(posedge core_clk);
      measure(600);
      for (int n = 0; n < 4; n++) begin
        rate = per_kcycle(link_responses[n]);
        if (n == held) begin
          check($sformatf("r6 held link %0d sends nothing", n), link_responses[n] == 0,
                $sformatf("%0d responses", link_responses[n]));
        end else begin
          check($sformatf("r6 link %0d keeps its rate while link %0d is held", n, held), rate >= 850,
                $sformatf("%0d per kcycle", rate));
        end
      end
      rsp_hold[held] = 1'b0;
    end
    stop_traffic(2000, "r6 drain");

    // Far link without credits while every slice queues read misses, then released at about one
    // credit in three cycles: while all eight slices wait, each gets one far flit in eight. At the
    // full rate a slice's own credit loop spaces its flits too, which would hide an unequal order.
    begin
      page_t pages [$];
      int share [SLICES];
      int fewest;
      int most;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 2; k++) begin
          pages.push_back(hbm_page(slice, 8'($urandom()), 32'h0, 32'h0));
        end
      end
      install_pages(pages, 0);
      far_hold = 1'b1;
      for (int line = 0; line < 5; line++) begin
        foreach (pages[i]) begin
          send_request((i + line) % 4, pages[i], 5'(line), 4'd0, 16'h0);
        end
      end
      repeat (400) @(posedge core_clk);
      far_share_slices.delete();
      far_share_on = 1'b1;
      far_stall_percent = 67;
      far_hold = 1'b0;
      repeat (300) @(posedge core_clk);
      far_share_on = 1'b0;
      far_stall_percent = 0;
      share = '{default: 0};
      for (int i = 0; i < 48 && i < far_share_slices.size(); i++) begin
        share[far_share_slices[i]]++;
      end
      fewest = share[0];
      most = share[0];
      foreach (share[s]) begin
        fewest = share[s] < fewest ? share[s] : fewest;
        most = share[s] > most ? share[s] : most;
      end
      check("r6 far flits shared equally while every slice waits", far_share_slices.size() >= 48 && fewest >= 5 && most <= 7,
            $sformatf("first 48 of %0d flits by slice: %0d %0d %0d %0d %0d %0d %0d %0d", far_share_slices.size(),
                      share[0], share[1], share[2], share[3], share[4], share[5], share[6], share[7]));
      wait_idle(3000, "r6 far shares");
    end

    // Far queue full. With the far link held, read misses of slice 0 fill its far queue one at a
    // time, and after every miss that is still answered a request with a reserved opcode must be
    // answered too, because it sends nothing to the far side.
    begin
      page_t pages [$];
      logic [29:0] id;
      int answered;
      bit blocked;
      pages.push_back(hbm_page(0, 8'($urandom()), 32'h0, 32'h0));
      install_pages(pages, 1);
      far_hold = 1'b1;
      answered = 0;
      blocked = 1'b0;
      for (int line = 0; line < 31 && !blocked; line++) begin
        send(1, pages[0], 5'(line), 4'd0, 16'h0, 0, id);
        repeat (60) @(posedge core_clk);
        if (!response_cycle.exists(id)) begin
          blocked = 1'b1;
        end else begin
          answered++;
          send(1, pages[0], 5'd31, 4'(2 + line % 14), 16'h0, 0, id);
          repeat (60) @(posedge core_clk);
          check($sformatf("r6 slice 0: reserved opcode answered after %0d misses with the far link held", answered),
                response_cycle.exists(id) && status_of_id[id] == STATUS_ERROR);
        end
      end
      check("r6 slice 0: read misses stop once the far queue is full", blocked && answered >= 6,
            $sformatf("%0d misses answered", answered));
      far_hold = 1'b0;
      wait_idle(3000, "r6 far queue full");
    end
  endtask

  // ------------------------------------------------------------------
  // ------------------------------------------------------------------
  // Long fills: the trackers and replay queues of every slice fill while requests keep coming
  task automatic test_r8_replay();
    page_t pages [$];
    int most_busy [SLICES];
    int full_slices;
    int most_parked = 0;
    int parked;
    int stalled_windows = 0;
    longint responses_before;
    longint fill_dones_before;
    longint fill_dones_window = 0;
    longint responses_window = 0;
    watchdog_cycles = 10000;
    build_working_set(64, -1, 0, 1);
    pages = working_set;
    for (int slice = 0; slice < SLICES; slice++) begin
      build_working_set(slice == 0 ? 32 : 24, slice, 1, 1);
      foreach (working_set[i]) begin
        pages.push_back(working_set[i]);
      end
      most_busy[slice] = 0;
    end
    working_set = pages;
    foreach (pages[i]) begin
      send_request(i % 4, pages[i], 5'd0, 4'd1, 16'h0);
    end
    wait_idle(3000, "r8 install");
    fill_latency_min = 1200;
    fill_latency_max = 1400;
    read_percent = 85;
    fresh_per_mille = 0;

    // One read miss to each of ten pages of every slice first, so that every tracker fills
    // whatever share of the random traffic a slice gets while slice 0 backs up
    for (int slice = 0; slice < SLICES; slice++) begin
      int sent = 0;
      foreach (pages[i]) begin
        if (sent < TRACKER_ENTRIES && int'(page_slice(pages[i])) == slice) begin
          send_request(sent % 4, pages[i], 5'd1, 4'd0, 16'h0);
          sent++;
        end
      end
    end
    set_random_traffic(1'b1);
    responses_before = model.total_responses;
    fill_dones_before = fill_dones_sent;
    for (int t = 1; t <= 3000; t++) begin
      @(posedge core_clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        most_busy[slice] = model.busy_entries(slice) > most_busy[slice] ? model.busy_entries(slice) : most_busy[slice];
      end
      parked = 0;
      foreach (model.requests[id]) begin
        parked += int'(model.requests[id].slice == 0 && model.requests[id].outcome == OUTCOME_NONE
                       && !model.requests[id].response_seen);
      end
      most_parked = parked > most_parked ? parked : most_parked;

      // Fill-dones in one window must bring responses by the end of the next
      if (t % 250 == 0) begin
        $display("[%0d] r8: %0d responses and %0d fill-dones in the last 250 cycles, %0d tracker entries busy, %0d parked in slice 0",
                 cycle, model.total_responses - responses_before, fill_dones_sent - fill_dones_before,
                 model.busy_entries(0), parked);
        if (fill_dones_window > 0 && responses_window == 0 && model.total_responses == responses_before) begin
          stalled_windows++;
        end
        fill_dones_window = fill_dones_sent - fill_dones_before;
        responses_window = model.total_responses - responses_before;
        responses_before = model.total_responses;
        fill_dones_before = fill_dones_sent;
      end
    end
    full_slices = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      full_slices += int'(most_busy[slice] == TRACKER_ENTRIES);
    end
    check("r8 tracker of every slice full", full_slices == SLICES,
          $sformatf("most entries busy by slice: %0d %0d %0d %0d %0d %0d %0d %0d", most_busy[0], most_busy[1],
                    most_busy[2], most_busy[3], most_busy[4], most_busy[5], most_busy[6], most_busy[7]));
    check("r8 more requests parked in slice 0 than tracker entries", most_parked > TRACKER_ENTRIES,
          $sformatf("%0d at most", most_parked));
    check("r8 responses follow the fill-dones", stalled_windows == 0,
          $sformatf("%0d windows without a response", stalled_windows));
    set_random_traffic(1'b0);
    fill_latency_min = 30;
    fill_latency_max = 80;
    wait_idle(4000, "r8 drain");
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-traffic
  task automatic test_reset_core();
    page_t pending_page;
    page_t cached_page;
    int pending_line;
    int e;
    logic [29:0] id;
    longint reads_before;
    watchdog_cycles = 12000;
    reset_noise = 1'b1;
    rsp_depth = '{1, 31, 4, 8};
    hbm_depth = '{31, 3};
    far_depth = 2;
    build_working_set(128, -1, 4, 1);
    for (int round = 0; round < 3; round++) begin
      warm_up(3000);
      fill_latency_min = 300;
      fill_latency_max = 500;
      read_percent = 70;
      fresh_per_mille = 10;
      victim_page_percent = 40;
      set_random_traffic(1'b1);
      repeat ($urandom_range(600, 200)) @(posedge core_clk);

      // A page of slice 0 with a pending line, if any
      pending_line = -1;
      for (e = 0; e < TRACKER_ENTRIES; e++) begin
        if (model.tracker[0][e].busy) begin
          pending_page = model.tracker[0][e].page;
          for (int i = 0; i < 32; i++) begin
            if (model.tracker[0][e].pending[i]) begin
              pending_line = i;
            end
          end
          break;
        end
      end
      cached_page = working_set[0];
      set_random_traffic(1'b0);
      core_reset(8);
      fill_latency_min = 30;
      fill_latency_max = 80;
      wait_ready();

      // First access after the reset
      reads_before = model.count_tag_misses;
      send(0, cached_page, 5'd1, 4'd0, 16'h0, 0, id);
      wait_idle(1000, "reset first access");
      check($sformatf("reset round %0d: first access is a tag miss", round), model.count_tag_misses == reads_before + 1);
      if (pending_line >= 0) begin
        send(1, pending_page, 5'(pending_line), 4'd0, 16'h0, 0, id);
        wait_idle(1000, "reset pending page");
        check($sformatf("reset round %0d: sector miss to a page pending before reset fetches its line", round),
              status_of_id[id] == STATUS_MISS);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // APB against core reset, APB reset alone and both
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    realtime started;
    realtime ended;
    realtime asserted;
    realtime released;
    bit expect_error;
    bit allow_either;
    bit write;
    logic [31:0] control;
    int length;
    watchdog_cycles = 14000;
    reset_noise = 1'b1;

    // Accesses started in each APB cycle around the start and the end of a core reset
    for (int k = 0; k < 12; k++) begin
      write = k % 2;
      length = k < 6 ? 8 : 48;
      control = 32'h1;
      fork
        begin
          repeat (k < 6 ? k : k - 6) @(posedge apb_clk);
          apb_access(write, write ? 12'h004 : 12'h000, 32'h0, data, error, started, ended);
        end
        begin
          repeat (3) @(posedge apb_clk);
          #(($urandom_range(9)) * 1.0);
          asserted = $realtime;
          core_rst_n = 1'b0;
          repeat (length) @(posedge core_clk);
          #(core_period_ns / 4.0);
          core_rst_n = 1'b1;
          released = $realtime;
        end
      join
      // An access that ends after the reset starts and begins before it ends must fail; one that
      // begins shortly after the release may still see the core in reset
      expect_error = ended >= asserted && started <= released;
      allow_either = started > asserted && ended > released && started <= released + 60.0;
      if (!allow_either) begin
        check($sformatf("reset_apb access %0d (%s, %0.1f..%0.1f ns, reset %0.1f..%0.1f ns)", k,
                        write ? "write" : "read", started, ended, asserted, released),
              error == expect_error, $sformatf("pslverr %0d", error));
      end
      if (error && !write && data != 0) begin
        fail($sformatf("APB read with pslverr returned %h", data));
      end
      if (!error && !write && data != 32'h4443_5401) begin
        fail($sformatf("ID read %h", data));
      end
      if (!error && write && ended > released) begin
        control = 32'h0;
      end
      wait_ready();
      expect_read(12'h004, control, $sformatf("reset_apb access %0d: CONTROL after core reset", k));
      write_control(32'h1);
    end

    // CONTROL after a core reset alone, and STATUS while the slices clear their SRAMs
    write_control(32'h0);
    expect_read(12'h004, 32'h0, "CONTROL written 0");
    core_reset(8);
    repeat (100) @(posedge core_clk);
    expect_read(12'h008, 32'h0, "STATUS while the SRAMs clear");
    wait_ready();
    expect_read(12'h008, 32'h0000_FF01, "STATUS once the credits are back");
    expect_read(12'h004, 32'h1, "CONTROL reset value after a core reset alone");

    // APB reset alone in mid-traffic
    build_working_set(128, -1, 8, 1);
    warm_up(3000);
    write_control(32'h0);
    set_random_traffic(1'b1);
    repeat (300) @(posedge core_clk);
    apb_reset(4);
    repeat (300) @(posedge core_clk);
    stop_traffic(3000, "APB reset traffic");
    read_counters("after APB reset alone");
    expect_read(12'h004, 32'h0, "CONTROL kept over an APB reset alone");
    write_control(32'h1);

    // Both resets together, each at its minimum length, in three orders
    for (int order = 0; order < 3; order++) begin
      fork
        begin
          if (order == 1) begin
            repeat (2) @(posedge apb_clk);
          end
          core_reset(8);
        end
        begin
          if (order == 2) begin
            repeat (2) @(posedge core_clk);
          end
          apb_reset(4);
        end
      join
      wait_ready();
      expect_read(12'h000, 32'h4443_5401, $sformatf("ID after both resets, order %0d", order));
      expect_read(12'h004, 32'h1, $sformatf("CONTROL after both resets, order %0d", order));
      send_request(0, working_set[0], 5'd2, 4'd0, 16'h0);
      send_request(3, working_set[1], 5'd3, 4'd1, 16'h0);
      wait_idle(1000, "after both resets");
    end

    // An APB reset in each cycle of a transfer
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          apb_access(1'b1, 12'h004, 32'h0, data, error, started, ended);
        end
        begin
          repeat (k) @(posedge apb_clk);
          apb_reset(4);
        end
      join
      repeat (2) @(posedge apb_clk);
      apb_read(12'h004, data, error);
      check($sformatf("APB reset in cycle %0d of a CONTROL write leaves CONTROL 0 or 1", k),
            !error && (data == 32'h0 || data == 32'h1), $sformatf("%h err %0d", data, error));
      write_control(32'h1);
      expect_read(12'h004, 32'h1, $sformatf("CONTROL works after APB reset in cycle %0d", k));
    end
  endtask

  // ------------------------------------------------------------------
  // Registers
  task automatic test_regs();
    localparam logic [6:0] PREDICT_FP = 7'h2B;
    localparam logic [31:0] PREDICT_LINES = 32'h00F0_00F0;
    logic [31:0] data;
    bit error;
    page_t p;
    page_t pages [$];
    logic [29:0] id;
    longint lines_before;
    longint fills_before;
    logic [11:0] unmapped [$];
    watchdog_cycles = 14000;

    expect_read(12'h000, 32'h4443_5401, "ID reset value");
    expect_read(12'h003, 32'h4443_5401, "ID with paddr[1:0] set");
    expect_read(12'h004, 32'h0000_0001, "CONTROL reset value");
    expect_read(12'h008, 32'h0000_FF01, "STATUS all slices ready");
    for (logic [11:0] a = 12'h010; a <= 12'h020; a += 12'h004) begin
      expect_read(a, 32'h0, $sformatf("counter %h reset value", a));
    end
    apb_write(12'h000, 32'h0, error);
    check("ID write ignored without error", !error);
    expect_read(12'h000, 32'h4443_5401, "ID after a write");
    apb_write(12'h008, 32'h0, error);
    expect_read(12'h008, 32'h0000_FF01, "STATUS after a write");
    apb_write(12'h010, 32'h55, error);
    expect_read(12'h010, 32'h0, "LOOKUPS after a write");
    write_control(32'hFFFF_FFFE);
    expect_read(12'h004, 32'h0, "CONTROL written 0");
    write_control(32'hFFFF_FFFF);
    expect_read(12'h004, 32'h1, "CONTROL written 1, other bits read 0");
    unmapped = '{12'h00C, 12'h024, 12'h03C, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      check($sformatf("unmapped read %h", unmapped[i]), error && data == 0, $sformatf("%h err %0d", data, error));
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      check($sformatf("unmapped write %h", unmapped[i]), error);
    end

    // Counters after traffic with reserved opcodes and new pages
    build_working_set(128, -1, 6, 1);
    warm_up(3000);
    reserved_per_mille = 30;
    fresh_per_mille = 20;
    prefer_empty_victim = 1'b0;
    victim_page_percent = 50;
    set_random_traffic(1'b1);
    repeat (1200) @(posedge core_clk);
    stop_traffic(3000, "regs traffic");
    read_counters("after traffic");
    apb_write(12'h040, 32'h0, error);
    check("CLEAR written 0", !error);
    read_counters("after CLEAR 0");
    apb_write(12'h040, 32'h1, error);
    check("CLEAR written 1", !error);
    model.clear_counters();
    read_counters("after CLEAR");
    reserved_per_mille = 0;
    fresh_per_mille = 0;

    // PREDICT on and off, in every slice
    train_footprint_all(PREDICT_FP, PREDICT_LINES);
    for (int on = 1; on >= 0; on--) begin
      write_control(32'(on));
      pages.delete();
      for (int slice = 0; slice < SLICES; slice++) begin
        pages.push_back(hbm_page(slice, 8'($urandom()), 32'h8000_0000, 32'h0));
      end
      install_pages(pages, 0);
      foreach (pages[slice]) begin
        lines_before = fill_lines_seen;
        fills_before = fills_seen;
        send(slice % 4, pages[slice], 5'd1, 4'd0, pc_for(PREDICT_FP, 5'd1), 0, id);
        wait_idle(1000, "regs predict");
        check($sformatf("PREDICT %0d fetch set in slice %0d", on, slice), fills_seen == fills_before + 1
              && fill_lines_seen - lines_before == (on ? 1 + popcount32(PREDICT_LINES) : 1),
              $sformatf("%0d lines", fill_lines_seen - lines_before));
      end
    end
    write_control(32'h1);
    read_counters("at the end");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "r1_tracker": test_r1_tracker();
      "r2_install": test_r2_install();
      "r3_victim": test_r3_victim();
      "r4_parked": test_r4_parked();
      "r5_one_slice": test_r5_one_slice();
      "r6_rsp_credit": test_r6_rsp_credit();
      "r8_replay": test_r8_replay();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_idle(4000, "end of run");
    check("every request and metadata credit back at the end",
          req_credits[0] == REQ_DEPTH && req_credits[1] == REQ_DEPTH && req_credits[2] == REQ_DEPTH
          && req_credits[3] == REQ_DEPTH && meta_credits == META_DEPTH,
          $sformatf("request %0d %0d %0d %0d, metadata %0d", req_credits[0], req_credits[1], req_credits[2],
                    req_credits[3], meta_credits));
    $display("FIGURE cycles %0d", cycle);
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #(core_period_ns / 4.0);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    run_test(test_name);
    finish_run();
  end

endmodule
