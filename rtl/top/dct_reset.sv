// Reset distribution and link bring-up.
// Each clock domain has its own reset synchronizer. The core reset then passes through one
// register per slice column and one per top unit, so the synchronous resets that spread over
// the block all start from a local flop. Every output pin group has its own copy of the core
// synchronizer, which holds its valid and credit outputs low from the moment core_rst_n falls.
// The slices' ready flags are registered here, and the links are enabled once all eight slices
// have cleared their SRAMs.
module dct_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       test_mode,

  (* keep *) output logic [3:0] column_rst_n,
  (* keep *) output logic       request_rst_n,
  (* keep *) output logic       response_rst_n,
  (* keep *) output logic       command_rst_n,
  (* keep *) output logic       metadata_rst_n,
  (* keep *) output logic       register_rst_n,
  output logic       apb_sync_rst_n,

  output logic [3:0] mesh_port_enable,
  output logic [1:0] hbm_port_enable,
  output logic       meta_port_enable,
  output logic       far_port_enable,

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

  // Port enables
  // These copies clear at once when core_rst_n falls, while the reset registers act only two
  // edges later, so the ports go idle in the cycle that the reset starts. Each copy is placed
  // at its own pins, because one net from here to every edge did not fit in the period. A copy
  // may leave reset one cycle apart from the others, which no pin shows, since every valid and
  // credit output stays low until the links open about 260 cycles later.
  for (genvar n = 0; n < 4; n++) begin : gen_mesh_sync
    dct_reset_sync u_sync (
      .clk       (core_clk),
      .arst_n    (core_rst_n),
      .d         (1'b1),
      .test_mode (test_mode),
      .rst_n     (mesh_port_enable[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : gen_hbm_sync
    dct_reset_sync u_sync (
      .clk       (core_clk),
      .arst_n    (core_rst_n),
      .d         (1'b1),
      .test_mode (test_mode),
      .rst_n     (hbm_port_enable[n])
    );
  end

  dct_reset_sync u_meta_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n     (meta_port_enable)
  );

  dct_reset_sync u_far_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .d         (1'b1),
    .test_mode (test_mode),
    .rst_n     (far_port_enable)
  );

  // Reset registers
  // All of them sample the same input, and synthesis merged them into one flop that drove every
  // column and unit across the spine (tb04). Their outputs are marked keep, for synthesis to
  // keep the registers behind them, and each column has a process of its own, because a
  // multi-bit register with equal inputs is also trimmed to one bit.
  for (genvar k = 0; k < 4; k++) begin : gen_column
    always_ff @(posedge core_clk) begin
      column_rst_n[k] <= core_sync_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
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
