// Request input queue (S0): six entries, two lane writes per cycle with lane 0
// first, one read. When the queue is empty the first valid lane passes straight
// to S1, and each entry read returns one credit.
module slice_in_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lane0_valid,
  input  logic [91:0] lane0_data,
  input  logic        lane1_valid,
  input  logic [91:0] lane1_data,

  output logic        head_valid,
  output logic [91:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 6;

  function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(pointer) + 4'(step);
    return (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : sum[2:0];
  endfunction

  logic [2:0]  head;
  logic [2:0]  count;
  logic [91:0] entry_data [DEPTH];

  // Head, from the queue or passed from a lane
  logic        stored;

  assign stored = (count != 3'd0);

  always_comb begin
    head_valid = stored | lane0_valid | lane1_valid;
    if (stored) begin
      head_data = entry_data[head];
    end else if (lane0_valid) begin
      head_data = lane0_data;
    end else begin
      head_data = lane1_data;
    end
  end

  // Writes. Every valid lane is written, at the tail, also when it passes
  // straight to S1; the read then takes that entry back in the same cycle. This
  // keeps the read off the write-enable path.
  logic [2:0]  tail0;
  logic [2:0]  tail1;
  logic        write0;
  logic        write1;

  assign write0 = lane0_valid;
  assign write1 = lane1_valid;
  assign tail0 = advance(head, count);
  assign tail1 = advance(head, count + 3'(lane0_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= advance(head, 3'(pop));
      count <= count + 3'(write0) + 3'(write1) - 3'(pop);
    end
  end

  // Entries
  logic [DEPTH-1:0] entry_write0;
  logic [DEPTH-1:0] entry_write1;
  logic [DEPTH-1:0] entry_clk;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write0[e] = write0 && (tail0 == 3'(e));
      entry_write1[e] = write1 && (tail1 == 3'(e));
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    dct_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write0[e] | entry_write1[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [91:0] data_q;

    // Entry data is read only after it is written
    always_ff @(posedge entry_clk[e]) begin
      data_q <= entry_write0[e] ? lane0_data : lane1_data;
    end

    assign entry_data[e] = data_q;
  end

endmodule
