// Footprint table around its register file. S1 reads the word at the operation's
// index, S3 sees it registered, predicts the lines whose counter is 2 or more,
// and trains the word at an eviction by writing the whole word back.
module slice_footprint (
  input  logic        clk,

  input  logic        clear_active,
  input  logic [7:0]  clear_address,

  input  logic        s1_read,
  input  logic [6:0]  s1_index,

  input  logic [6:0]  s3_index,
  output logic [31:0] s3_predicted,
  input  logic        train,
  input  logic [31:0] train_lines
);

  logic [63:0] read_data;
  logic [63:0] s3_word;

  // Read data is captured every cycle and used only for a valid operation
  always_ff @(posedge clk) begin
    s3_word <= read_data;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      s3_predicted[i] = s3_word[2 * i + 1];
    end
  end

  // Training saturates at 3 and 0
  logic [63:0] trained_word;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0] counter;
      counter = s3_word[2 * i +: 2];
      if (train_lines[i]) begin
        trained_word[2 * i +: 2] = (counter == 2'd3) ? counter : counter + 2'd1;
      end else begin
        trained_word[2 * i +: 2] = (counter == 2'd0) ? counter : counter - 2'd1;
      end
    end
  end

  // The clear writes the 128 words during the first half of the tag clear
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_enable = (clear_active && !clear_address[7]) || train;
  assign write_address = clear_active ? clear_address[6:0] : s3_index;
  assign write_data = clear_active ? 64'd0 : trained_word;

  slice_footprint_ram u_ram (
    .clk           (clk),
    .read_enable   (s1_read),
    .read_address  (s1_index),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

endmodule
