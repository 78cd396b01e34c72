// Gerygone-DCT top: eight tag slices and the links, crossbars and registers around them
module dct_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req0_valid,
  input  logic [95:0]  req0_flit,
  output logic         req0_credit,

  input  logic         req1_valid,
  input  logic [95:0]  req1_flit,
  output logic         req1_credit,

  input  logic         req2_valid,
  input  logic [95:0]  req2_flit,
  output logic         req2_credit,

  input  logic         req3_valid,
  input  logic [95:0]  req3_flit,
  output logic         req3_credit,

  output logic         rsp0_valid,
  output logic [47:0]  rsp0_flit,
  input  logic         rsp0_credit,

  output logic         rsp1_valid,
  output logic [47:0]  rsp1_flit,
  input  logic         rsp1_credit,

  output logic         rsp2_valid,
  output logic [47:0]  rsp2_flit,
  input  logic         rsp2_credit,

  output logic         rsp3_valid,
  output logic [47:0]  rsp3_flit,
  input  logic         rsp3_credit,

  output logic         hbm0_valid,
  output logic [127:0] hbm0_flit,
  input  logic         hbm0_credit,

  output logic         hbm1_valid,
  output logic [127:0] hbm1_flit,
  input  logic         hbm1_credit,

  input  logic         meta_valid,
  input  logic [127:0] meta_flit,
  output logic         meta_credit,

  output logic         far_valid,
  output logic [95:0]  far_flit,
  input  logic         far_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Resets and bring-up
  logic [3:0]       column_rst_n;
  logic             request_rst_n;
  logic             response_rst_n;
  logic             command_rst_n;
  logic             metadata_rst_n;
  logic             register_rst_n;
  logic             apb_sync_rst_n;
  logic [3:0]       mesh_port_enable;
  logic [1:0]       hbm_port_enable;
  logic             meta_port_enable;
  logic             far_port_enable;
  logic [7:0]       ready;
  logic             link_enable;
  logic             link_open;

  // Request path
  logic [3:0]       link_valid;
  logic [3:0][95:0] link_flit;
  logic [3:0]       link_credit;
  logic [3:0]       head_valid;
  logic [3:0][95:0] head_flit;
  logic [3:0][2:0]  head_slice;
  logic [3:0]       grant;

  // Slice pins
  logic [7:0]        lane0_valid;
  logic [7:0][95:0]  lane0_flit;
  logic [7:0][1:0]   lane0_link;
  logic [7:0]        lane1_valid;
  logic [7:0][95:0]  lane1_flit;
  logic [7:0][1:0]   lane1_link;
  logic [7:0]        in_credit;
  logic [7:0]        slice_rsp_valid;
  logic [7:0][47:0]  slice_rsp_flit;
  logic [7:0][1:0]   slice_rsp_link;
  logic [7:0][3:0]   slice_rsp_credit;
  logic [7:0][3:0]   response_taken;
  logic [7:0]        slice_cmd_valid;
  logic [7:0][127:0] slice_cmd_flit;
  logic [7:0]        slice_cmd_wide;
  logic [7:0]        slice_cmd_credit;
  logic [7:0]        slice_far_valid;
  logic [7:0][95:0]  slice_far_flit;
  logic [7:0]        slice_far_credit;
  logic [7:0]        slice_meta_valid;
  logic [127:0]      slice_meta_flit;
  logic [127:0]      slice_meta_bus;
  logic              unused_meta;
  logic [7:0]        slice_meta_credit;
  logic [7:0]        slice_ready;
  logic [7:0]        ev_lookup;
  logic [7:0]        ev_hit;
  logic [7:0]        ev_miss;
  logic [7:0]        ev_tag_miss;
  logic [7:0]        ev_eviction;
  logic [7:0][3:0]   slice_scan_out;
  logic              unused_scan;
  logic              predict;

  // Response and command links
  logic [3:0]        rsp_valid;
  logic [3:0][47:0]  rsp_flit;
  logic [1:0]        hbm_valid;
  logic [1:0][127:0] hbm_flit;
  logic              far_out_valid;
  logic              meta_out_credit;

  // Scan
  // Chain k enters slice k and runs through its four chains in turn. The stitch continues it
  // from the slice's last chain through the spine flops to scan_out[k], so the top's own part of
  // every chain, and scan_out, are left open here.
  assign scan_out = 8'd0;
  assign unused_scan = &{1'b0, slice_scan_out[0][3], slice_scan_out[1][3], slice_scan_out[2][3],
                         slice_scan_out[3][3], slice_scan_out[4][3], slice_scan_out[5][3],
                         slice_scan_out[6][3], slice_scan_out[7][3]};

  dct_reset u_reset (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_mode        (test_mode),
    .column_rst_n     (column_rst_n),
    .request_rst_n    (request_rst_n),
    .response_rst_n   (response_rst_n),
    .command_rst_n    (command_rst_n),
    .metadata_rst_n   (metadata_rst_n),
    .register_rst_n   (register_rst_n),
    .apb_sync_rst_n   (apb_sync_rst_n),
    .mesh_port_enable (mesh_port_enable),
    .hbm_port_enable  (hbm_port_enable),
    .meta_port_enable (meta_port_enable),
    .far_port_enable  (far_port_enable),
    .slice_ready      (slice_ready),
    .ready            (ready),
    .link_enable      (link_enable),
    .link_open        (link_open)
  );

  // Request links
  assign link_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign link_flit = {req3_flit, req2_flit, req1_flit, req0_flit};
  assign {req3_credit, req2_credit, req1_credit, req0_credit} = link_credit & mesh_port_enable;

  for (genvar n = 0; n < 4; n++) begin : gen_link
    dct_link_in u_link_in (
      .clk         (core_clk),
      .rst_n       (request_rst_n),
      .scan_en     (scan_en),
      .link_enable (link_enable),
      .link_open   (link_open),
      .req_valid   (link_valid[n]),
      .req_flit    (link_flit[n]),
      .req_credit  (link_credit[n]),
      .head_valid  (head_valid[n]),
      .head_flit   (head_flit[n]),
      .head_slice  (head_slice[n]),
      .grant       (grant[n])
    );
  end

  dct_req_xbar u_req_xbar (
    .clk            (core_clk),
    .rst_n          (request_rst_n),
    .head_valid     (head_valid),
    .head_flit      (head_flit),
    .head_slice     (head_slice),
    .grant          (grant),
    .in_credit      (in_credit),
    .response_taken (response_taken),
    .lane0_valid    (lane0_valid),
    .lane0_flit     (lane0_flit),
    .lane0_link     (lane0_link),
    .lane1_valid    (lane1_valid),
    .lane1_flit     (lane1_flit),
    .lane1_link     (lane1_link)
  );

  // Response links
  dct_rsp_xbar u_rsp_xbar (
    .clk            (core_clk),
    .rst_n          (response_rst_n),
    .scan_en        (scan_en),
    .link_enable    (link_enable),
    .link_open      (link_open),
    .slice_valid    (slice_rsp_valid),
    .slice_flit     (slice_rsp_flit),
    .slice_link     (slice_rsp_link),
    .slice_credit   (slice_rsp_credit),
    .response_taken (response_taken),
    .rsp_valid      (rsp_valid),
    .rsp_flit       (rsp_flit),
    .rsp_credit     ({rsp3_credit, rsp2_credit, rsp1_credit, rsp0_credit})
  );

  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid & mesh_port_enable;
  assign {rsp3_flit, rsp2_flit, rsp1_flit, rsp0_flit} = rsp_flit;

  // HBM and far-memory commands
  dct_cmd_merge u_cmd_merge (
    .clk              (core_clk),
    .rst_n            (command_rst_n),
    .scan_en          (scan_en),
    .link_enable      (link_enable),
    .link_open        (link_open),
    .slice_cmd_valid  (slice_cmd_valid),
    .slice_cmd_flit   (slice_cmd_flit),
    .slice_cmd_wide   (slice_cmd_wide),
    .slice_cmd_credit (slice_cmd_credit),
    .slice_far_valid  (slice_far_valid),
    .slice_far_flit   (slice_far_flit),
    .slice_far_credit (slice_far_credit),
    .hbm_valid        (hbm_valid),
    .hbm_flit         (hbm_flit),
    .hbm_credit       ({hbm1_credit, hbm0_credit}),
    .far_valid        (far_out_valid),
    .far_flit         (far_flit),
    .far_credit       (far_credit)
  );

  assign far_valid = far_out_valid && far_port_enable;
  assign {hbm1_valid, hbm0_valid} = hbm_valid & hbm_port_enable;
  assign {hbm1_flit, hbm0_flit} = hbm_flit;

  // Metadata return
  dct_meta_steer u_meta_steer (
    .clk               (core_clk),
    .rst_n             (metadata_rst_n),
    .scan_en           (scan_en),
    .link_enable       (link_enable),
    .link_open         (link_open),
    .meta_valid        (meta_valid),
    .meta_flit         (meta_flit),
    .meta_credit       (meta_out_credit),
    .slice_meta_valid  (slice_meta_valid),
    .slice_meta_flit   (slice_meta_flit),
    .slice_meta_credit (slice_meta_credit)
  );

  assign meta_credit = meta_out_credit && meta_port_enable;

  // No message uses metadata bits [83:64], and the steering FIFO holds them at zero. The slices
  // take the zero from here, as constants of the top, so that each slice pin gets a tie cell of
  // its own beside it. Taken from the steering block's output, one buffer in that block drove
  // each bit to all eight slices (1.4 ns of slew at the far pins, placement of t08).
  assign slice_meta_bus = {slice_meta_flit[127:84], 20'd0, slice_meta_flit[63:0]};
  assign unused_meta = &{1'b0, slice_meta_flit[83:64]};

  // Registers
  dct_apb_regs u_apb_regs (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_sync_rst_n),
    .core_arst_n (core_rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk    (core_clk),
    .core_rst_n  (register_rst_n),
    .slice_ready (ready),
    .ev_lookup   (ev_lookup),
    .ev_hit      (ev_hit),
    .ev_miss     (ev_miss),
    .ev_tag_miss (ev_tag_miss),
    .ev_eviction (ev_eviction),
    .predict     (predict)
  );

  // Slices
  // Column c holds slices 2c (lower row) and 2c+1 (upper row), from west to east.

  dct_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[0]),
    .slice_id    (3'd0),
    .predict     (predict),
    .lane0_valid (lane0_valid[0]),
    .lane0_flit  (lane0_flit[0]),
    .lane0_link  (lane0_link[0]),
    .lane1_valid (lane1_valid[0]),
    .lane1_flit  (lane1_flit[0]),
    .lane1_link  (lane1_link[0]),
    .in_credit   (in_credit[0]),
    .rsp_valid   (slice_rsp_valid[0]),
    .rsp_flit    (slice_rsp_flit[0]),
    .rsp_link    (slice_rsp_link[0]),
    .rsp_credit  (slice_rsp_credit[0]),
    .cmd_valid   (slice_cmd_valid[0]),
    .cmd_flit    (slice_cmd_flit[0]),
    .cmd_wide    (slice_cmd_wide[0]),
    .cmd_credit  (slice_cmd_credit[0]),
    .far_valid   (slice_far_valid[0]),
    .far_flit    (slice_far_flit[0]),
    .far_credit  (slice_far_credit[0]),
    .meta_valid  (slice_meta_valid[0]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[0]),
    .ready       (slice_ready[0]),
    .ev_lookup   (ev_lookup[0]),
    .ev_hit      (ev_hit[0]),
    .ev_miss     (ev_miss[0]),
    .ev_tag_miss (ev_tag_miss[0]),
    .ev_eviction (ev_eviction[0]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out    (slice_scan_out[0])
  );

  dct_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[0]),
    .slice_id    (3'd1),
    .predict     (predict),
    .lane0_valid (lane0_valid[1]),
    .lane0_flit  (lane0_flit[1]),
    .lane0_link  (lane0_link[1]),
    .lane1_valid (lane1_valid[1]),
    .lane1_flit  (lane1_flit[1]),
    .lane1_link  (lane1_link[1]),
    .in_credit   (in_credit[1]),
    .rsp_valid   (slice_rsp_valid[1]),
    .rsp_flit    (slice_rsp_flit[1]),
    .rsp_link    (slice_rsp_link[1]),
    .rsp_credit  (slice_rsp_credit[1]),
    .cmd_valid   (slice_cmd_valid[1]),
    .cmd_flit    (slice_cmd_flit[1]),
    .cmd_wide    (slice_cmd_wide[1]),
    .cmd_credit  (slice_cmd_credit[1]),
    .far_valid   (slice_far_valid[1]),
    .far_flit    (slice_far_flit[1]),
    .far_credit  (slice_far_credit[1]),
    .meta_valid  (slice_meta_valid[1]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[1]),
    .ready       (slice_ready[1]),
    .ev_lookup   (ev_lookup[1]),
    .ev_hit      (ev_hit[1]),
    .ev_miss     (ev_miss[1]),
    .ev_tag_miss (ev_tag_miss[1]),
    .ev_eviction (ev_eviction[1]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out    (slice_scan_out[1])
  );

  dct_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[1]),
    .slice_id    (3'd2),
    .predict     (predict),
    .lane0_valid (lane0_valid[2]),
    .lane0_flit  (lane0_flit[2]),
    .lane0_link  (lane0_link[2]),
    .lane1_valid (lane1_valid[2]),
    .lane1_flit  (lane1_flit[2]),
    .lane1_link  (lane1_link[2]),
    .in_credit   (in_credit[2]),
    .rsp_valid   (slice_rsp_valid[2]),
    .rsp_flit    (slice_rsp_flit[2]),
    .rsp_link    (slice_rsp_link[2]),
    .rsp_credit  (slice_rsp_credit[2]),
    .cmd_valid   (slice_cmd_valid[2]),
    .cmd_flit    (slice_cmd_flit[2]),
    .cmd_wide    (slice_cmd_wide[2]),
    .cmd_credit  (slice_cmd_credit[2]),
    .far_valid   (slice_far_valid[2]),
    .far_flit    (slice_far_flit[2]),
    .far_credit  (slice_far_credit[2]),
    .meta_valid  (slice_meta_valid[2]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[2]),
    .ready       (slice_ready[2]),
    .ev_lookup   (ev_lookup[2]),
    .ev_hit      (ev_hit[2]),
    .ev_miss     (ev_miss[2]),
    .ev_tag_miss (ev_tag_miss[2]),
    .ev_eviction (ev_eviction[2]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out    (slice_scan_out[2])
  );

  dct_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[1]),
    .slice_id    (3'd3),
    .predict     (predict),
    .lane0_valid (lane0_valid[3]),
    .lane0_flit  (lane0_flit[3]),
    .lane0_link  (lane0_link[3]),
    .lane1_valid (lane1_valid[3]),
    .lane1_flit  (lane1_flit[3]),
    .lane1_link  (lane1_link[3]),
    .in_credit   (in_credit[3]),
    .rsp_valid   (slice_rsp_valid[3]),
    .rsp_flit    (slice_rsp_flit[3]),
    .rsp_link    (slice_rsp_link[3]),
    .rsp_credit  (slice_rsp_credit[3]),
    .cmd_valid   (slice_cmd_valid[3]),
    .cmd_flit    (slice_cmd_flit[3]),
    .cmd_wide    (slice_cmd_wide[3]),
    .cmd_credit  (slice_cmd_credit[3]),
    .far_valid   (slice_far_valid[3]),
    .far_flit    (slice_far_flit[3]),
    .far_credit  (slice_far_credit[3]),
    .meta_valid  (slice_meta_valid[3]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[3]),
    .ready       (slice_ready[3]),
    .ev_lookup   (ev_lookup[3]),
    .ev_hit      (ev_hit[3]),
    .ev_miss     (ev_miss[3]),
    .ev_tag_miss (ev_tag_miss[3]),
    .ev_eviction (ev_eviction[3]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out    (slice_scan_out[3])
  );

  dct_slice u_slice4 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[2]),
    .slice_id    (3'd4),
    .predict     (predict),
    .lane0_valid (lane0_valid[4]),
    .lane0_flit  (lane0_flit[4]),
    .lane0_link  (lane0_link[4]),
    .lane1_valid (lane1_valid[4]),
    .lane1_flit  (lane1_flit[4]),
    .lane1_link  (lane1_link[4]),
    .in_credit   (in_credit[4]),
    .rsp_valid   (slice_rsp_valid[4]),
    .rsp_flit    (slice_rsp_flit[4]),
    .rsp_link    (slice_rsp_link[4]),
    .rsp_credit  (slice_rsp_credit[4]),
    .cmd_valid   (slice_cmd_valid[4]),
    .cmd_flit    (slice_cmd_flit[4]),
    .cmd_wide    (slice_cmd_wide[4]),
    .cmd_credit  (slice_cmd_credit[4]),
    .far_valid   (slice_far_valid[4]),
    .far_flit    (slice_far_flit[4]),
    .far_credit  (slice_far_credit[4]),
    .meta_valid  (slice_meta_valid[4]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[4]),
    .ready       (slice_ready[4]),
    .ev_lookup   (ev_lookup[4]),
    .ev_hit      (ev_hit[4]),
    .ev_miss     (ev_miss[4]),
    .ev_tag_miss (ev_tag_miss[4]),
    .ev_eviction (ev_eviction[4]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out    (slice_scan_out[4])
  );

  dct_slice u_slice5 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[2]),
    .slice_id    (3'd5),
    .predict     (predict),
    .lane0_valid (lane0_valid[5]),
    .lane0_flit  (lane0_flit[5]),
    .lane0_link  (lane0_link[5]),
    .lane1_valid (lane1_valid[5]),
    .lane1_flit  (lane1_flit[5]),
    .lane1_link  (lane1_link[5]),
    .in_credit   (in_credit[5]),
    .rsp_valid   (slice_rsp_valid[5]),
    .rsp_flit    (slice_rsp_flit[5]),
    .rsp_link    (slice_rsp_link[5]),
    .rsp_credit  (slice_rsp_credit[5]),
    .cmd_valid   (slice_cmd_valid[5]),
    .cmd_flit    (slice_cmd_flit[5]),
    .cmd_wide    (slice_cmd_wide[5]),
    .cmd_credit  (slice_cmd_credit[5]),
    .far_valid   (slice_far_valid[5]),
    .far_flit    (slice_far_flit[5]),
    .far_credit  (slice_far_credit[5]),
    .meta_valid  (slice_meta_valid[5]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[5]),
    .ready       (slice_ready[5]),
    .ev_lookup   (ev_lookup[5]),
    .ev_hit      (ev_hit[5]),
    .ev_miss     (ev_miss[5]),
    .ev_tag_miss (ev_tag_miss[5]),
    .ev_eviction (ev_eviction[5]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out    (slice_scan_out[5])
  );

  dct_slice u_slice6 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[3]),
    .slice_id    (3'd6),
    .predict     (predict),
    .lane0_valid (lane0_valid[6]),
    .lane0_flit  (lane0_flit[6]),
    .lane0_link  (lane0_link[6]),
    .lane1_valid (lane1_valid[6]),
    .lane1_flit  (lane1_flit[6]),
    .lane1_link  (lane1_link[6]),
    .in_credit   (in_credit[6]),
    .rsp_valid   (slice_rsp_valid[6]),
    .rsp_flit    (slice_rsp_flit[6]),
    .rsp_link    (slice_rsp_link[6]),
    .rsp_credit  (slice_rsp_credit[6]),
    .cmd_valid   (slice_cmd_valid[6]),
    .cmd_flit    (slice_cmd_flit[6]),
    .cmd_wide    (slice_cmd_wide[6]),
    .cmd_credit  (slice_cmd_credit[6]),
    .far_valid   (slice_far_valid[6]),
    .far_flit    (slice_far_flit[6]),
    .far_credit  (slice_far_credit[6]),
    .meta_valid  (slice_meta_valid[6]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[6]),
    .ready       (slice_ready[6]),
    .ev_lookup   (ev_lookup[6]),
    .ev_hit      (ev_hit[6]),
    .ev_miss     (ev_miss[6]),
    .ev_tag_miss (ev_tag_miss[6]),
    .ev_eviction (ev_eviction[6]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out    (slice_scan_out[6])
  );

  dct_slice u_slice7 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[3]),
    .slice_id    (3'd7),
    .predict     (predict),
    .lane0_valid (lane0_valid[7]),
    .lane0_flit  (lane0_flit[7]),
    .lane0_link  (lane0_link[7]),
    .lane1_valid (lane1_valid[7]),
    .lane1_flit  (lane1_flit[7]),
    .lane1_link  (lane1_link[7]),
    .in_credit   (in_credit[7]),
    .rsp_valid   (slice_rsp_valid[7]),
    .rsp_flit    (slice_rsp_flit[7]),
    .rsp_link    (slice_rsp_link[7]),
    .rsp_credit  (slice_rsp_credit[7]),
    .cmd_valid   (slice_cmd_valid[7]),
    .cmd_flit    (slice_cmd_flit[7]),
    .cmd_wide    (slice_cmd_wide[7]),
    .cmd_credit  (slice_cmd_credit[7]),
    .far_valid   (slice_far_valid[7]),
    .far_flit    (slice_far_flit[7]),
    .far_credit  (slice_far_credit[7]),
    .meta_valid  (slice_meta_valid[7]),
    .meta_flit   (slice_meta_bus),
    .meta_credit (slice_meta_credit[7]),
    .ready       (slice_ready[7]),
    .ev_lookup   (ev_lookup[7]),
    .ev_hit      (ev_hit[7]),
    .ev_miss     (ev_miss[7]),
    .ev_tag_miss (ev_tag_miss[7]),
    .ev_eviction (ev_eviction[7]),
    .scan_en     (scan_en),
    .scan_in     ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out    (slice_scan_out[7])
  );

endmodule
