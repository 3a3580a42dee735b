module rate_est #(
  parameter int CANDIDATES = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          map_valid,
  output logic                          map_ready,
  input  logic [24*CANDIDATES-1:0]      map_index,
  input  logic [23+3*CANDIDATES-1:0]    map_tag,

  output logic                          res_map_valid,
  input  logic                          res_map_ready,
  output logic [7:0]                    res_map_id,
  output logic [24*CANDIDATES-1:0]      res_map_cost,

  input  logic                          pal_valid,
  output logic                          pal_ready,
  input  logic [7:0]                    pal_id,
  input  logic [2:0]                    pal_cand,
  input  logic                          pal_plane,
  input  logic [2:0]                    pal_size,
  input  logic [79:0]                   pal_color_a,
  input  logic [79:0]                   pal_color_b,
  input  logic [159:0]                  pal_cache,
  input  logic [4:0]                    pal_cache_count,

  output logic                          res_color_valid,
  input  logic                          res_color_ready,
  output logic [7:0]                    res_color_id,
  output logic [2:0]                    res_color_cand,
  output logic [23:0]                   res_color_cost,

  input  logic                          bv_valid,
  output logic                          bv_ready,
  input  logic [7:0]                    bv_id,
  input  logic [3:0]                    bv_mask,
  input  logic [127:0]                  bv_vector,
  input  logic [63:0]                   bv_ref,

  output logic                          res_bv_valid,
  input  logic                          res_bv_ready,
  output logic [7:0]                    res_bv_id,
  output logic [95:0]                   res_bv_cost,
  output logic [3:0]                    res_bv_ref,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  localparam int C = CANDIDATES;
  localparam int PIX_W = 3 * C;
  localparam int WORD_W = 6 * C;
  localparam int TAG_W = 23 + 3 * C;
  localparam int DESC_W = 22 + 3 * C;
  localparam int MAP_W = TAG_W + 24 * C;
  localparam int PAL_W = 8 + 3 + 1 + 3 + 80 + 80 + 160 + 5;
  localparam int BV_W = 8 + 4 + 128 + 64;
  localparam int RES_MAP_W = 8 + 24 * C;
  localparam int RES_COLOR_W = 8 + 3 + 24;
  localparam int RES_BV_W = 8 + 96 + 4;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset entry and tree
  logic       rst_port;
  logic       port_hold;
  logic [5:0] rst_unit;
  logic       gate_force;

  reset_tree #(
    .NUNIT(6)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_port   (rst_port),
    .port_hold  (port_hold),
    .rst_unit   (rst_unit),
    .gate_force (gate_force)
  );

  // coarse clock gates
  logic clk_walk;
  logic clk_cost;
  logic clk_color;
  logic clk_vector;
  logic walk_enable;
  logic cost_enable;
  logic color_enable;
  logic vector_enable;

  clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  clock_gate u_gate_cost (
    .clk         (clk),
    .enable      (cost_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cost)
  );

  clock_gate u_gate_color (
    .clk         (clk),
    .enable      (color_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_color)
  );

  clock_gate u_gate_vector (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_vector)
  );

  // west port strip: inputs
  logic             map_in_valid;
  logic             map_in_ready;
  logic [MAP_W-1:0] map_in_data;

  skid_buffer #(
    .WIDTH (MAP_W)
  ) port_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (map_valid),
    .in_ready  (map_ready),
    .in_data   ({map_tag, map_index}),
    .out_valid (map_in_valid),
    .out_ready (map_in_ready),
    .out_data  (map_in_data)
  );

  logic             pal_in_valid;
  logic             pal_in_ready;
  logic [PAL_W-1:0] pal_in_data;

  skid_buffer #(
    .WIDTH (PAL_W)
  ) port_pal (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (pal_valid),
    .in_ready  (pal_ready),
    .in_data   ({pal_id, pal_cand, pal_plane, pal_size, pal_color_a, pal_color_b, pal_cache, pal_cache_count}),
    .out_valid (pal_in_valid),
    .out_ready (pal_in_ready),
    .out_data  (pal_in_data)
  );

  logic            bv_in_valid;
  logic            bv_in_ready;
  logic [BV_W-1:0] bv_in_data;

  skid_buffer #(
    .WIDTH (BV_W)
  ) port_bv (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (bv_valid),
    .in_ready  (bv_ready),
    .in_data   ({bv_id, bv_mask, bv_vector, bv_ref}),
    .out_valid (bv_in_valid),
    .out_ready (bv_in_ready),
    .out_data  (bv_in_data)
  );

  // west port strip: results
  logic                 map_out_valid;
  logic                 map_out_ready;
  logic [7:0]           map_out_id;
  logic [24*C-1:0]      map_out_cost;

  skid_buffer #(
    .WIDTH (RES_MAP_W)
  ) port_res_map (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (map_out_valid),
    .in_ready  (map_out_ready),
    .in_data   ({map_out_id, map_out_cost}),
    .out_valid (res_map_valid),
    .out_ready (res_map_ready),
    .out_data  ({res_map_id, res_map_cost})
  );

  logic        color_out_valid;
  logic        color_out_ready;
  logic [7:0]  color_out_id;
  logic [2:0]  color_out_cand;
  logic [23:0] color_out_cost;

  skid_buffer #(
    .WIDTH (RES_COLOR_W)
  ) port_res_color (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (color_out_valid),
    .in_ready  (color_out_ready),
    .in_data   ({color_out_id, color_out_cand, color_out_cost}),
    .out_valid (res_color_valid),
    .out_ready (res_color_ready),
    .out_data  ({res_color_id, res_color_cand, res_color_cost})
  );

  logic        bv_out_valid;
  logic        bv_out_ready;
  logic [7:0]  bv_out_id;
  logic [95:0] bv_out_cost;
  logic [3:0]  bv_out_ref;

  skid_buffer #(
    .WIDTH (RES_BV_W)
  ) port_res_bv (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst       (rst_port),
    .hold      (port_hold),
    .in_valid  (bv_out_valid),
    .in_ready  (bv_out_ready),
    .in_data   ({bv_out_id, bv_out_cost, bv_out_ref}),
    .out_valid (res_bv_valid),
    .out_ready (res_bv_ready),
    .out_data  ({res_bv_id, res_bv_cost, res_bv_ref})
  );

  // input writer
  logic [7:0]          wr_en;
  logic                wr_half;
  logic [7:0]          wr_addr;
  logic [4*WORD_W-1:0] wr_col_data;
  logic                blk_avail;
  logic                blk_half;
  logic [DESC_W-1:0]   blk_desc;
  logic                walk_start;
  logic [DESC_W-1:0]   walk_desc;
  logic                rd_release;
  logic                writer_busy;

  map_writer #(
    .C (C)
  ) u_writer (
    .clk         (clk),
    .rst         (rst_unit[0]),
    .in_valid    (map_in_valid),
    .in_ready    (map_in_ready),
    .in_index    (map_in_data[24*C-1:0]),
    .in_tag      (map_in_data[MAP_W-1:24*C]),
    .wr_en       (wr_en),
    .wr_half     (wr_half),
    .wr_addr     (wr_addr),
    .wr_col_data (wr_col_data),
    .blk_avail   (blk_avail),
    .blk_half    (blk_half),
    .blk_desc    (blk_desc),
    .walk_start  (walk_start),
    .rd_release  (rd_release),
    .busy        (writer_busy)
  );

  // diagonal walker
  logic [7:0]   rd_en;
  logic [7:0]   rd_row;
  logic [63:0]  rd_addr;
  logic         rd_half;
  logic         walk_allow;
  logic         xb_any;
  logic         xb_first;
  logic         xb_last;
  logic [2:0]   xb_rot;
  logic [2:0]   xb_seg;
  logic         xb_slot2;
  logic [1:0]   xb_slot3;
  logic [7:0]   xb_valid;
  logic [7:0]   xb_has_left;
  logic [7:0]   xb_has_top;
  logic         walker_busy;

  diag_walker #(
    .C (C)
  ) u_walker (
    .clk         (clk_walk),
    .rst         (rst_unit[1]),
    .blk_avail   (blk_avail),
    .blk_half    (blk_half),
    .blk_desc    (blk_desc),
    .walk_start  (walk_start),
    .walk_desc   (walk_desc),
    .rd_release  (rd_release),
    .walk_allow  (walk_allow),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_addr     (rd_addr),
    .rd_half     (rd_half),
    .xb_any      (xb_any),
    .xb_first    (xb_first),
    .xb_last     (xb_last),
    .xb_rot      (xb_rot),
    .xb_seg      (xb_seg),
    .xb_slot2    (xb_slot2),
    .xb_slot3    (xb_slot3),
    .xb_valid    (xb_valid),
    .xb_has_left (xb_has_left),
    .xb_has_top  (xb_has_top),
    .busy        (walker_busy)
  );

  // index banks
  logic [8*PIX_W-1:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    index_bank #(
      .C (C)
    ) u_bank (
      .clk         (clk),
      .rst         (rst_unit[0]),
      .test_enable (scan_en),
      .rd_en       (rd_en[bank]),
      .rd_half     (rd_half),
      .rd_row      (rd_row[bank]),
      .rd_addr     (rd_addr[bank*8 +: 8]),
      .wr_en       (wr_en[bank]),
      .wr_half     (wr_half),
      .wr_addr     (wr_addr),
      .wr_data     ({{(32-WORD_W){1'b0}}, wr_col_data[(bank%4)*WORD_W +: WORD_W]}),
      .rd_data     (bank_data[bank*PIX_W +: PIX_W])
    );
  end

  // crossbar and neighbor history
  logic               ln_any;
  logic               ln_first;
  logic               ln_last;
  logic [7:0]         ln_valid;
  logic [7:0]         ln_has_left;
  logic [7:0]         ln_has_top;
  logic [8*PIX_W-1:0] ln_pix;
  logic [8*PIX_W-1:0] ln_left;
  logic [8*PIX_W-1:0] ln_top;
  logic [8*PIX_W-1:0] ln_topleft;

  lane_crossbar #(
    .C (C)
  ) u_crossbar (
    .clk         (clk_walk),
    .rst         (rst_unit[1]),
    .bank_data   (bank_data),
    .xb_any      (xb_any),
    .xb_first    (xb_first),
    .xb_last     (xb_last),
    .xb_rot      (xb_rot),
    .xb_seg      (xb_seg),
    .xb_slot2    (xb_slot2),
    .xb_slot3    (xb_slot3),
    .xb_valid    (xb_valid),
    .xb_has_left (xb_has_left),
    .xb_has_top  (xb_has_top),
    .ln_any      (ln_any),
    .ln_first    (ln_first),
    .ln_last     (ln_last),
    .ln_valid    (ln_valid),
    .ln_has_left (ln_has_left),
    .ln_has_top  (ln_has_top),
    .ln_pix      (ln_pix),
    .ln_left     (ln_left),
    .ln_top      (ln_top),
    .ln_topleft  (ln_topleft)
  );

  // ranking lanes
  logic [7:0]         lane_hit;
  logic [8*PIX_W-1:0] lane_ctx;
  logic [8*PIX_W-1:0] lane_rank;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    rank_lane #(
      .C (C)
    ) u_lane (
      .clk         (clk_walk),
      .rst         (rst_unit[1]),
      .in_valid    (ln_valid[lane]),
      .in_has_left (ln_has_left[lane]),
      .in_has_top  (ln_has_top[lane]),
      .in_pix      (ln_pix[lane*PIX_W +: PIX_W]),
      .in_left     (ln_left[lane*PIX_W +: PIX_W]),
      .in_top      (ln_top[lane*PIX_W +: PIX_W]),
      .in_topleft  (ln_topleft[lane*PIX_W +: PIX_W]),
      .out_hit     (lane_hit[lane]),
      .out_ctx     (lane_ctx[lane*PIX_W +: PIX_W]),
      .out_rank    (lane_rank[lane*PIX_W +: PIX_W])
    );
  end

  // symbol counters
  logic              xfer;
  logic [C*480-1:0]  counts;
  logic [PIX_W-1:0]  first_index;
  logic              counter_busy;

  symbol_counter #(
    .C (C)
  ) u_counter (
    .clk          (clk_walk),
    .rst          (rst_unit[1]),
    .ln_any       (ln_any),
    .ln_first     (ln_first),
    .ln_last      (ln_last),
    .ln_first_pix (ln_pix[PIX_W-1:0]),
    .hit          (lane_hit),
    .ctx          (lane_ctx),
    .rank         (lane_rank),
    .xfer         (xfer),
    .counts       (counts),
    .first_index  (first_index),
    .busy         (counter_busy)
  );

  // cost unit and tables
  logic        tbl_req;
  logic        tbl_write;
  logic [6:0]  tbl_word;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        cost_busy;

  index_cost #(
    .C (C)
  ) u_cost (
    .clk         (clk_cost),
    .free_clk    (clk),
    .rst         (rst_unit[2]),
    .test_enable (scan_en),
    .walk_allow  (walk_allow),
    .walk_start  (walk_start),
    .walk_desc   (walk_desc),
    .xfer        (xfer),
    .counts      (counts),
    .first_index (first_index),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_word    (tbl_word),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .res_valid   (map_out_valid),
    .res_ready   (map_out_ready),
    .res_id      (map_out_id),
    .res_cost    (map_out_cost),
    .busy        (cost_busy)
  );

  // palette color cost
  logic color_busy;

  color_cost u_color (
    .clk            (clk_color),
    .rst            (rst_unit[3]),
    .in_valid       (pal_in_valid),
    .in_ready       (pal_in_ready),
    .in_id          (pal_in_data[PAL_W-1 -: 8]),
    .in_cand        (pal_in_data[PAL_W-9 -: 3]),
    .in_plane       (pal_in_data[PAL_W-12]),
    .in_size        (pal_in_data[PAL_W-13 -: 3]),
    .in_color_a     (pal_in_data[324 -: 80]),
    .in_color_b     (pal_in_data[244 -: 80]),
    .in_cache       (pal_in_data[164 -: 160]),
    .in_cache_count (pal_in_data[4:0]),
    .out_valid      (color_out_valid),
    .out_ready      (color_out_ready),
    .out_id         (color_out_id),
    .out_cand       (color_out_cand),
    .out_cost       (color_out_cost),
    .busy           (color_busy)
  );

  // block vector cost
  logic        vc_wr_en;
  logic [4:0]  vc_wr_index;
  logic [31:0] vc_wr_data;
  logic [4:0]  vc_rd_index;
  logic [31:0] vc_rd_data;
  logic        vector_busy;

  vector_cost u_vector (
    .clk         (clk_vector),
    .rst         (rst_unit[4]),
    .in_valid    (bv_in_valid),
    .in_ready    (bv_in_ready),
    .in_id       (bv_in_data[BV_W-1 -: 8]),
    .in_mask     (bv_in_data[BV_W-9 -: 4]),
    .in_vector   (bv_in_data[191:64]),
    .in_ref      (bv_in_data[63:0]),
    .out_valid   (bv_out_valid),
    .out_ready   (bv_out_ready),
    .out_id      (bv_out_id),
    .out_cost    (bv_out_cost),
    .out_ref     (bv_out_ref),
    .vc_wr_en    (vc_wr_en),
    .vc_wr_index (vc_wr_index),
    .vc_wr_data  (vc_wr_data),
    .vc_rd_index (vc_rd_index),
    .vc_rd_data  (vc_rd_data),
    .busy        (vector_busy)
  );

  // register port
  reg_block #(
    .C (C)
  ) u_regs (
    .clk         (clk),
    .rst         (rst_unit[5]),
    .hold        (port_hold),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_word    (tbl_word),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata),
    .vc_wr_en    (vc_wr_en),
    .vc_wr_index (vc_wr_index),
    .vc_wr_data  (vc_wr_data),
    .vc_rd_index (vc_rd_index),
    .vc_rd_data  (vc_rd_data),
    .status      ({vector_busy, color_busy, cost_busy, walker_busy | counter_busy, writer_busy})
  );

  // gate enables: a unit's clock runs while it has work, while work is offered, and during reset
  assign walk_enable = gate_force | blk_avail | walker_busy | counter_busy;
  assign cost_enable = gate_force | cost_busy | walk_start | xfer | tbl_req | map_out_valid;
  assign color_enable = gate_force | color_busy | pal_in_valid;
  assign vector_enable = gate_force | vector_busy | bv_in_valid | vc_wr_en;

endmodule
