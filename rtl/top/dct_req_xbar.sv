// Request crossbar from the four link heads to the eight slices.
// Every cycle each slice grants up to two link heads that target it, in round-robin order
// over the links, while it has room in its input queue and a response credit for each link.
// The granted heads are registered onto four trunks along the spine, one per link, and lane
// multiplexers at each slice's pins pick the trunks named by the registered grants. Two grants
// of one cycle go out in link order, the lower link on lane 0, so lane 0 only ever carries
// links 0 to 2 and lane 1 links 1 to 3.
module dct_req_xbar (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][95:0] head_flit,
  input  logic [3:0][2:0]  head_slice,
  output logic [3:0]       grant,

  input  logic [7:0]       in_credit,
  input  logic [7:0][3:0]  response_taken,

  output logic [7:0]       lane0_valid,
  output logic [7:0][95:0] lane0_flit,
  output logic [7:0][1:0]  lane0_link,
  output logic [7:0]       lane1_valid,
  output logic [7:0][95:0] lane1_flit,
  output logic [7:0][1:0]  lane1_link
);

  logic [7:0][2:0]      queue_credits;
  logic [7:0][3:0][2:0] response_credits;
  logic [7:0][1:0]      pointer;

  logic [7:0][3:0]      request;
  logic [7:0]           first_found;
  logic [7:0]           second_found;
  logic [7:0][1:0]      first_link;
  logic [7:0][1:0]      second_link;
  logic [7:0]           first_grant;
  logic [7:0]           second_grant;
  logic [7:0][3:0]      slice_grant;

  logic [3:0][95:0]     trunk_inverted;
  logic [7:0][2:0]      lane0_select;
  logic [7:0][3:1]      lane1_select;
  logic [7:0][2:0]      lane0_next;
  logic [7:0][3:1]      lane1_next;

  // Requests per slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 4; l++) begin
        request[s][l] = head_valid[l] && (head_slice[l] == 3'(s)) && (response_credits[s][l] != 3'd0);
      end
    end
  end

  // Two picks per slice in round-robin order
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      first_found[s] = 1'b0;
      second_found[s] = 1'b0;
      first_link[s] = 2'd0;
      second_link[s] = 2'd0;
      for (int step = 0; step < 4; step++) begin
        if (request[s][pointer[s] + 2'(step)]) begin
          if (!first_found[s]) begin
            first_found[s] = 1'b1;
            first_link[s] = pointer[s] + 2'(step);
          end else if (!second_found[s]) begin
            second_found[s] = 1'b1;
            second_link[s] = pointer[s] + 2'(step);
          end
        end
      end
      first_grant[s] = first_found[s] && (queue_credits[s] != 3'd0);
      second_grant[s] = second_found[s] && (queue_credits[s] > 3'd1);
      for (int l = 0; l < 4; l++) begin
        slice_grant[s][l] = (first_grant[s] && (first_link[s] == 2'(l)))
                          || (second_grant[s] && (second_link[s] == 2'(l)));
      end
    end
  end

  // Grants back to the links
  always_comb begin
    grant = 4'd0;
    for (int s = 0; s < 8; s++) begin
      grant = grant | slice_grant[s];
    end
  end

  // Input queue and response credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n) begin
        queue_credits[s] <= 3'd0;
        pointer[s] <= 2'd0;
      end else begin
        queue_credits[s] <= queue_credits[s] + 3'(in_credit[s]) - 3'(first_grant[s]) - 3'(second_grant[s]);
        if (second_grant[s]) begin
          pointer[s] <= second_link[s] + 2'd1;
        end else if (first_grant[s]) begin
          pointer[s] <= first_link[s] + 2'd1;
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (!rst_n) begin
          response_credits[s][l] <= 3'd4;
        end else begin
          response_credits[s][l] <= response_credits[s][l] + 3'(response_taken[s][l]) - 3'(slice_grant[s][l]);
        end
      end
    end
  end

  // Trunk registers
  // A trunk loads its link head every cycle. Only a granted head is ever selected by a lane,
  // so the grant does not need to fan out to the 96 trunk flops.
  // The trunks hold the inverted flit. The kit's flip-flops have only an inverted output, and
  // every trunk bit feeds up to 16 lane multiplexers, so this saves an inverter at each of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_inverted <= '1;
    end else begin
      trunk_inverted <= ~head_flit;
    end
  end

  // Lane selects at the slice pins
  // A single grant of link 3 goes out on lane 1, and any other single grant on lane 0.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      lane0_next[s] = 3'd0;
      for (int l = 2; l >= 0; l--) begin
        if (slice_grant[s][l]) begin
          lane0_next[s] = 3'd1 << l;
        end
      end
      lane1_next[s] = slice_grant[s][3:1] & ~{1'b0, lane0_next[s][2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_select <= '0;
      lane1_select <= '0;
    end else begin
      lane0_select <= lane0_next;
      lane1_select <= lane1_next;
    end
  end

  // Lane multiplexers
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      lane0_valid[s] = |lane0_select[s];
      lane0_link[s] = {lane0_select[s][2], lane0_select[s][1]};
      lane1_valid[s] = |lane1_select[s];
      lane1_link[s] = {lane1_select[s][2] || lane1_select[s][3], lane1_select[s][1] || lane1_select[s][3]};
      lane0_flit[s] = (~trunk_inverted[0] & {96{lane0_select[s][0]}})
                    | (~trunk_inverted[1] & {96{lane0_select[s][1]}})
                    | (~trunk_inverted[2] & {96{lane0_select[s][2]}});
      lane1_flit[s] = (~trunk_inverted[1] & {96{lane1_select[s][1]}})
                    | (~trunk_inverted[2] & {96{lane1_select[s][2]}})
                    | (~trunk_inverted[3] & {96{lane1_select[s][3]}});
    end
  end

endmodule
