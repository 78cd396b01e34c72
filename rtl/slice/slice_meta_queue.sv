// Metadata input queue: two entries behind the pin register, one credit per entry freed
module slice_meta_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [104:0] push_message,

  output logic         head_valid,
  output logic [104:0] head_message,
  input  logic         pop
);

  logic        head;
  logic [1:0]  count;
  logic [1:0]  entry_write;
  logic [1:0]  entry_clk;
  logic [104:0] entry_message [2];
  logic        tail;

  assign tail = head ^ count[0];
  assign head_valid = (count != 2'd0);
  assign head_message = entry_message[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= '0;
    end else begin
      head <= head ^ pop;
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign entry_write[0] = push && !tail;
  assign entry_write[1] = push && tail;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [104:0] message_q;

    // Entry data is read only after it is written
    always_ff @(posedge entry_clk[e]) begin
      message_q <= push_message;
    end

    assign entry_message[e] = message_q;
  end

endmodule
