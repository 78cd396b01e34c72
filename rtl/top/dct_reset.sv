// Reset distribution and link bring-up.
// Each clock domain has its own reset synchronizer. The core reset then passes through one
// register per slice column and one per top unit, so the synchronous resets that spread over
// the block all start from a local flop. The slices' ready flags are registered here, and the
// links are enabled once all eight slices have cleared their SRAMs.
module dct_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       test_mode,

  output logic [3:0] column_rst_n,
  output logic       request_rst_n,
  output logic       response_rst_n,
  output logic       command_rst_n,
  output logic       metadata_rst_n,
  output logic       register_rst_n,
  output logic       apb_sync_rst_n,
  output logic       port_enable,

  input  logic [7:0] slice_ready,
  output logic [7:0] ready,
  output logic       link_enable,
  output logic       link_open
);

  logic core_sync_rst_n;

  // Synchronizers
  dct_reset_sync u_core_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n     (core_sync_rst_n)
  );

  dct_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .arst_n    (apb_rst_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n     (apb_sync_rst_n)
  );

  // The synchronizer clears at once when core_rst_n falls, while the reset registers act only
  // two edges later. Its output gates every valid and credit output, so the ports go idle in
  // the cycle that the reset starts.
  assign port_enable = core_sync_rst_n;

  // Reset registers
  always_ff @(posedge core_clk) begin
    column_rst_n <= {4{core_sync_rst_n}};
    request_rst_n <= core_sync_rst_n;
    response_rst_n <= core_sync_rst_n;
    command_rst_n <= core_sync_rst_n;
    metadata_rst_n <= core_sync_rst_n;
    register_rst_n <= core_sync_rst_n;
  end

  // Bring-up
  // Credit returns start with link_enable. The first credit leaves one cycle later, in the
  // cycle that link_open rises, and from then on flits and credit pulses are accepted.
  always_ff @(posedge core_clk) begin
    if (!register_rst_n) begin
      ready <= 8'd0;
      link_enable <= 1'b0;
      link_open <= 1'b0;
    end else begin
      ready <= slice_ready;
      link_enable <= &ready;
      link_open <= link_enable;
    end
  end

endmodule
