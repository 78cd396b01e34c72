// Metadata return link: pin register, 4-entry FIFO and steering to the slices.
// The FIFO head goes to the slice named in flit bits [124:122] once that slice has room in its
// 2-entry metadata input, over one flit bus shared by all slices. Each flit that leaves the FIFO
// returns one credit to the link partner.
module dct_meta_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_enable,
  input  logic         link_open,

  input  logic         meta_valid,
  input  logic [127:0] meta_flit,
  output logic         meta_credit,

  output logic [7:0]   slice_meta_valid,
  output logic [127:0] slice_meta_flit,
  input  logic [7:0]   slice_meta_credit
);

  localparam int Depth = 4;

  logic         input_valid;
  logic [127:0] input_flit;
  logic         unused_fields;

  logic [Depth-1:0][127:0] entry;
  logic [Depth-1:0]        write_select;
  logic [Depth-1:0]        read_select;
  logic [2:0]              count;
  logic [127:0]            head;
  logic [2:0]              target;
  logic                    send;

  logic [7:0][1:0] slice_credits;
  logic [2:0]      pending_credits;
  logic            credit_send;

  // Pin register
  // No message uses bits [83:64], so they are not kept.
  assign unused_fields = &{1'b0, meta_flit[83:64]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_flit <= '0;
    end else begin
      input_valid <= meta_valid && link_open;
      if (meta_valid) begin
        input_flit <= {meta_flit[127:84], 20'd0, meta_flit[63:0]};
      end
    end
  end

  // FIFO
  // An entry loads the pin register in every reset cycle, because reset opens its clock gate,
  // and the pin register is zero in reset. The entries are therefore clear from the second reset
  // edge on and need no reset gates of their own.

  for (genvar i = 0; i < Depth; i++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;

    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_valid && write_select[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= input_flit;
    end

    assign entry[i] = data;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < Depth; i++) begin
      head = head | (entry[i] & {128{read_select[i]}});
    end
  end

  assign target = head[124:122];
  assign send = (count != 3'd0) && (slice_credits[target] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= Depth'(1);
      read_select <= Depth'(1);
      count <= 3'd0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[Depth-2:0], write_select[Depth-1]};
      end
      if (send) begin
        read_select <= {read_select[Depth-2:0], read_select[Depth-1]};
      end
      count <= count + 3'(input_valid) - 3'(send);
    end
  end

  // Slice outputs and their credits
  // The FIFO entries are registers and the slices register their metadata input at the pins,
  // so the head drives the shared bus to the slices directly.
  assign slice_meta_flit = head;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_meta_valid[s] = send && (target == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        slice_credits[s] <= 2'd0;
      end else begin
        slice_credits[s] <= slice_credits[s] + 2'(slice_meta_credit[s]) - 2'(send && (target == 3'(s)));
      end
    end
  end

  // Credit return
  assign credit_send = link_enable && ((pending_credits != 3'd0) || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= 3'(Depth);
      meta_credit <= 1'b0;
    end else begin
      pending_credits <= pending_credits + 3'(send) - 3'(credit_send);
      meta_credit <= credit_send;
    end
  end

endmodule
