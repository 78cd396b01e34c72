// Reset synchronizer: asynchronous assertion, deassertion after two edges of clk.
// The input d is 1 for a plain reset, or a level from another domain that must also be high.
// In test mode the asynchronous reset input passes straight through, so scan controls it.
module dct_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign rst_n = test_mode ? arst_n : second_stage;

endmodule
