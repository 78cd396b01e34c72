// SRAM clear after reset: one set per cycle, then ready and the initial credits
module slice_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic [7:0] clear_address,
  output logic       ready,
  output logic       in_credit_init,
  output logic       meta_credit_init
);

  localparam int IN_CREDITS = 6;
  localparam int META_CREDITS = 2;

  logic [2:0] credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
      credit_count <= '0;
    end else begin
      if (clear_active) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'hff) begin
          clear_active <= 1'b0;
        end
      end
      ready <= !clear_active;
      if (ready && (credit_count != 3'(IN_CREDITS))) begin
        credit_count <= credit_count + 3'd1;
      end
    end
  end

  assign in_credit_init = ready && (credit_count < 3'(IN_CREDITS));
  assign meta_credit_init = ready && (credit_count < 3'(META_CREDITS));

endmodule
