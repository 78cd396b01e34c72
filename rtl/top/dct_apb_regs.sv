// APB3 slave with its registers in the core domain.
// The APB side holds the address and write data and raises a request, the core side carries out
// the access once the synchronized request is high, holds the read data and error and raises
// the acknowledge, and both sides return to low before the next access (four-phase handshake).
// A flag set at once by a core reset ends every access with an error while the core domain is
// in reset, including one that was already waiting.
module dct_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_arst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [7:0]  slice_ready,
  input  logic [7:0]  ev_lookup,
  input  logic [7:0]  ev_hit,
  input  logic [7:0]  ev_miss,
  input  logic [7:0]  ev_tag_miss,
  input  logic [7:0]  ev_eviction,
  output logic        predict
);

  localparam logic [31:0] Identifier = 32'h4443_5401;

  localparam logic [9:0] IdOffset        = 10'h000;
  localparam logic [9:0] ControlOffset   = 10'h001;
  localparam logic [9:0] StatusOffset    = 10'h002;
  localparam logic [9:0] LookupsOffset   = 10'h004;
  localparam logic [9:0] HitsOffset      = 10'h005;
  localparam logic [9:0] MissesOffset    = 10'h006;
  localparam logic [9:0] TagMissesOffset = 10'h007;
  localparam logic [9:0] EvictionsOffset = 10'h008;
  localparam logic [9:0] ClearOffset     = 10'h010;

  // APB side
  logic        request;
  logic        busy;
  logic        acknowledge_seen;
  logic        core_up;
  logic [9:0]  held_offset;
  logic        held_write;
  logic        held_data;
  logic        unused_inputs;

  // Core side
  logic        core_ready;
  logic        request_seen;
  logic        request_low_seen;
  logic        acknowledge;
  logic        accept;
  logic [31:0] response_data;
  logic        response_error;
  logic [31:0] read_value;
  logic        offset_valid;
  logic        clear;

  logic [4:0][7:0]  event_pulses;
  logic [4:0][3:0]  event_sum;
  logic [4:0][31:0] counter;

  // Handshake synchronizers
  dct_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dct_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // The core-ready flag is cleared asynchronously by the raw core reset, so an access cannot
  // complete without error in the cycles before the core's own reset registers have acted.
  dct_reset_sync u_core_up_sync (
    .clk       (apb_clk),
    .arst_n    (core_arst_n),
    .d         (core_ready),
    .test_mode (test_mode),
    .rst_n     (core_up)
  );

  // APB slave
  // An access starts in its setup phase and its pready is registered, so pready can only rise
  // in the access phase and penable is not needed.
  assign unused_inputs = &{1'b0, apb_penable, apb_paddr[1:0], apb_pwdata[31:1]};

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      held_offset <= '0;
      held_write <= 1'b0;
      held_data <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (busy) begin
        if (!core_up) begin
          request <= 1'b0;
          busy <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_seen) begin
          request <= 1'b0;
          busy <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_data;
        end
      end else if (apb_psel && !apb_pready) begin
        if (!core_up) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!acknowledge_seen) begin
          request <= 1'b1;
          busy <= 1'b1;
          held_offset <= apb_paddr[11:2];
          held_write <= apb_pwrite;
          held_data <= apb_pwdata[0];
        end
      end
    end
  end

  // Core side of the handshake
  // A request that was high when the core left reset belongs to an access that already ended
  // with an error, so the core waits for the request to be low once before it accepts one.
  assign accept = request_seen && request_low_seen && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      request_low_seen <= 1'b0;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!request_seen) begin
        request_low_seen <= 1'b1;
        acknowledge <= 1'b0;
      end else if (accept) begin
        acknowledge <= 1'b1;
        response_error <= !offset_valid;
        response_data <= held_write ? 32'd0 : read_value;
      end
    end
  end

  // Register read
  always_comb begin
    offset_valid = 1'b1;
    read_value = 32'd0;
    case (held_offset)
      IdOffset:        read_value = Identifier;
      ControlOffset:   read_value = {31'd0, predict};
      StatusOffset:    read_value = {16'd0, slice_ready, 7'd0, &slice_ready};
      LookupsOffset:   read_value = counter[0];
      HitsOffset:      read_value = counter[1];
      MissesOffset:    read_value = counter[2];
      TagMissesOffset: read_value = counter[3];
      EvictionsOffset: read_value = counter[4];
      ClearOffset:     read_value = 32'd0;
      default:         offset_valid = 1'b0;
    endcase
  end

  // Register write
  assign clear = accept && held_write && (held_offset == ClearOffset) && held_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      predict <= 1'b1;
    end else if (accept && held_write && (held_offset == ControlOffset)) begin
      predict <= held_data;
    end
  end

  // Event counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_pulses <= '0;
    end else begin
      event_pulses <= {ev_eviction, ev_tag_miss, ev_miss, ev_hit, ev_lookup};
    end
  end

  always_comb begin
    for (int e = 0; e < 5; e++) begin
      event_sum[e] = 4'd0;
      for (int s = 0; s < 8; s++) begin
        event_sum[e] = event_sum[e] + 4'(event_pulses[e][s]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 5; e++) begin
      if (!core_rst_n || clear) begin
        counter[e] <= 32'd0;
      end else begin
        counter[e] <= counter[e] + 32'(event_sum[e]);
      end
    end
  end

endmodule
