// Request link input: slice hash, pin register and 8-entry FIFO.
// A flit is hashed onto its slice at the pins, registered with its slice number and queued,
// and an empty FIFO passes the registered flit straight to the crossbar. Each flit that leaves
// returns one credit to the mesh, and the link's whole depth is returned once the slices are
// ready.
module dct_link_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_enable,
  input  logic        link_open,

  input  logic        req_valid,
  input  logic [95:0] req_flit,
  output logic        req_credit,

  output logic        head_valid,
  output logic [95:0] head_flit,
  output logic [2:0]  head_slice,
  input  logic        grant
);

  localparam int Depth = 8;

  logic        input_valid;
  logic [95:6] input_flit;
  logic [2:0]  input_slice;
  logic        unused_offset;
  logic [34:0] page;
  logic [2:0]  fold;
  logic [2:0]  arriving_slice;

  logic [Depth-1:0][92:0] entry;
  logic [Depth-1:0]       write_select;
  logic [Depth-1:0]       read_select;
  logic [Depth-1:0]       head_select;
  logic [92:0]            stored_head;
  logic [3:0]             count;
  logic                   empty;
  logic                   bypass;
  logic                   push;
  logic                   pop;

  logic [3:0] pending_credits;
  logic       credit_send;

  // Slice hash
  // The hash is taken at the pins and registered with the flit, to keep it off the one-cycle
  // path from the registered head through the arbiter back to the FIFO pointers and the credit.
  assign page = req_flit[45:11];
  assign fold = page[5:3] ^ page[8:6] ^ page[11:9] ^ page[14:12] ^ page[17:15] ^ page[20:18]
              ^ page[23:21] ^ page[26:24] ^ page[29:27] ^ page[32:30] ^ {1'b0, page[34:33]};
  assign arriving_slice = page[2:0] ^ fold;

  // Pin register
  // The line offset in address bits [5:0] is never used, so it is neither stored nor passed on.
  assign unused_offset = &{1'b0, req_flit[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_flit <= '0;
      input_slice <= '0;
    end else begin
      input_valid <= req_valid && link_open;
      if (req_valid) begin
        input_flit <= req_flit[95:6];
        input_slice <= arriving_slice;
      end
    end
  end

  // FIFO control
  // The pointers are one-hot, so an entry's write enable and its read select are single bits.
  assign empty = (count == 4'd0);
  assign bypass = empty && input_valid && grant;
  assign push = input_valid && !bypass;
  assign pop = grant && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= Depth'(1);
      read_select <= Depth'(1);
      count <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[Depth-2:0], write_select[Depth-1]};
      end
      if (pop) begin
        read_select <= {read_select[Depth-2:0], read_select[Depth-1]};
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // FIFO entries
  // The entry at the write pointer loads every arriving flit, and the pointer moves only on a
  // push, so a bypassed flit lands in a free entry that nobody reads. The grant then stays off
  // the clock-gate enables, which see their clock before the registers do. The mesh sends only
  // against credits, so the pin register and the FIFO never hold more than Depth flits and the
  // entry at the write pointer is always free when a flit arrives.
  // An entry also loads the pin register in every reset cycle, because reset opens its clock
  // gate, and the pin register is zero in reset. The entries are therefore clear from the second
  // reset edge on and need no reset gates of their own.

  for (genvar i = 0; i < Depth; i++) begin : gen_entry
    logic        entry_clk;
    logic [92:0] data;

    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_valid && write_select[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {input_slice, input_flit};
    end

    assign entry[i] = data;
  end

  // Head to the crossbar
  assign head_select = empty ? '0 : read_select;

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < Depth; i++) begin
      stored_head = stored_head | (entry[i] & {93{head_select[i]}});
    end
  end

  assign head_valid = !empty || input_valid;
  assign head_flit = {stored_head[89:0] | (input_flit & {90{empty}}), 6'd0};
  assign head_slice = stored_head[92:90] | (input_slice & {3{empty}});

  // Credit return
  // A credit freed in this cycle goes straight to the credit register, so the count of credits
  // still owed adds no cycle to the loop.
  assign credit_send = link_enable && ((pending_credits != 4'd0) || grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= 4'(Depth);
      req_credit <= 1'b0;
    end else begin
      pending_credits <= pending_credits + 4'(grant) - 4'(credit_send);
      req_credit <= credit_send;
    end
  end

  // simulation check: begin
`ifndef SYNTHESIS
  // Credit bound, checked in simulation only: the flow synthesizes with SYNTHESIS defined,
  // so that the netlist is the same as without the check. A simulation starts from random
  // register states, and rst_n is itself a register, so the check waits until this unit
  // has seen its first reset cycle.
  logic seen_reset = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) seen_reset <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (seen_reset && rst_n && input_valid) begin
      assert (count < 4'(Depth))
        else $error("dct_link_in: a flit arrived with all %0d entries held (credit overrun)", Depth);
    end
  end
`endif
  // simulation check: end

endmodule
