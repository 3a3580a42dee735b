module bank_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int C = 3;
  localparam int PIX_W = 3 * C;
  localparam int TAG_W = 23 + 3 * C;
  localparam int BLOCKS = 3;
  localparam int GROUPS = 512;

  int limit = 5;

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  // design under test, with only the map stream active
  logic              rst_n = 1'b0;
  logic              map_valid = 1'b0;
  logic              map_ready;
  logic [24*C-1:0]   map_index = '0;
  logic [TAG_W-1:0]  map_tag = '0;
  logic              res_map_valid;
  logic [7:0]        res_map_id;
  logic [24*C-1:0]   res_map_cost;
  logic              pal_ready;
  logic              res_color_valid;
  logic [7:0]        res_color_id;
  logic [2:0]        res_color_cand;
  logic [23:0]       res_color_cost;
  logic              bv_ready;
  logic              res_bv_valid;
  logic [7:0]        res_bv_id;
  logic [95:0]       res_bv_cost;
  logic [3:0]        res_bv_ref;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [7:0]        scan_out;

  rate_est dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_index       (map_index),
    .map_tag         (map_tag),
    .res_map_valid   (res_map_valid),
    .res_map_ready   (1'b1),
    .res_map_id      (res_map_id),
    .res_map_cost    (res_map_cost),
    .pal_valid       (1'b0),
    .pal_ready       (pal_ready),
    .pal_id          (8'h0),
    .pal_cand        (3'h0),
    .pal_plane       (1'b0),
    .pal_size        (3'h0),
    .pal_color_a     (80'h0),
    .pal_color_b     (80'h0),
    .pal_cache       (160'h0),
    .pal_cache_count (5'h0),
    .res_color_valid (res_color_valid),
    .res_color_ready (1'b1),
    .res_color_id    (res_color_id),
    .res_color_cand  (res_color_cand),
    .res_color_cost  (res_color_cost),
    .bv_valid        (1'b0),
    .bv_ready        (bv_ready),
    .bv_id           (8'h0),
    .bv_mask         (4'h0),
    .bv_vector       (128'h0),
    .bv_ref          (64'h0),
    .res_bv_valid    (res_bv_valid),
    .res_bv_ready    (1'b1),
    .res_bv_id       (res_bv_id),
    .res_bv_cost     (res_bv_cost),
    .res_bv_ref      (res_bv_ref),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (12'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_in         (8'h0),
    .scan_out        (scan_out)
  );

  // stage 1 and stage 5 registers
  logic [7:0]      walker_enable;
  logic            walker_half;
  logic [2:0]      walker_lane;
  logic [2:0]      walker_segment;
  logic [23:0]     walker_column_group;
  logic [7:0]      lane_valid;
  logic [24*C-1:0] lane_pixel;

  // NETLIST reads the flops of a final netlist through the assigns that run_bank_latency.sh writes.
  // The netlist keeps one flop for an address bit that is equal in every bank, so the row of every
  // issue is derived from bank 0's lane and segment (bank b serves lane (d - b) mod 8).
`ifdef NETLIST
  localparam string VIEW = "netlist";
  `include "bank_latency_probes.svh"
`else
  localparam string VIEW = "RTL";
  assign walker_enable = dut.u_walker.rd_en;
  assign walker_half = dut.u_walker.rd_half;
  assign walker_lane = {dut.u_walker.rd_addr[1:0], dut.u_walker.rd_row[0]};
  assign walker_segment = dut.u_walker.rd_addr[4:2];
  for (genvar bank = 0; bank < 8; bank++) begin : g_column_group
    assign walker_column_group[bank*3 +: 3] = dut.u_walker.rd_addr[bank*8+5 +: 3];
  end
  assign lane_valid = dut.u_crossbar.ln_valid;
  assign lane_pixel = dut.u_crossbar.ln_pix;
`endif

  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // pixel (r, c) of a 64x64 block carries r * 64 + c, spread over the C maps, so a lane value names its pixel
  function automatic logic [24*C-1:0] group_index(input int group);
    logic [24*C-1:0] index;
    int row;
    int column;
    logic [PIX_W-1:0] value;
    index = '0;
    for (int j = 0; j < 4; j++) begin
      for (int r = 0; r < 2; r++) begin
        row = 2 * (group / 16) + r;
        column = 4 * (group % 16) + j;
        value = PIX_W'(row * 64 + column);
        index[(j * 2 + r) * PIX_W +: PIX_W] = value;
      end
    end
    return index;
  endfunction

  function automatic logic [TAG_W-1:0] group_tag(input int block, input int group);
    logic [TAG_W-1:0] tag;
    tag = '0;
    tag[7:0] = 8'(block);
    tag[11:8] = 4'hf;
    tag[15:12] = 4'hf;
    tag[TAG_W-1] = group == 0;
    return tag;
  endfunction

  // map sender
  int sent = 0;
  bit sending = 0;

  always @(posedge clk) begin
    if (map_valid && map_ready) sent++;
    if (sending && sent < BLOCKS * GROUPS) begin
      map_valid <= 1'b1;
      map_tag <= group_tag(sent / GROUPS, sent % GROUPS);
      map_index <= group_index(sent % GROUPS);
    end else begin
      map_valid <= 1'b0;
    end
  end

  // issues and lane loads, seen after the rising edge that loaded them
  longint issue_edge [1 << PIX_W];
  int     issue_bank [1 << PIX_W];
  int     issue_half [1 << PIX_W];
  bit     issue_open [1 << PIX_W];
  logic [PIX_W-1:0] lane_last [8];
  bit     lane_last_valid [8];
  int     latency_low [8][2];
  int     latency_high [8][2];
  int     samples [8][2];
  int     issues = 0;
  int     errors = 0;
  int     results = 0;

  initial begin
    for (int value = 0; value < (1 << PIX_W); value++) issue_open[value] = 0;
    for (int lane = 0; lane < 8; lane++) lane_last_valid[lane] = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        latency_low[bank][half] = 1 << 30;
        latency_high[bank][half] = 0;
        samples[bank][half] = 0;
      end
    end
  end

  always @(negedge clk) begin
    longint loaded;
    int row;
    int column;
    int value;
    int latency;
    loaded = edge_count - 1;
    if (rst_n) begin

      // lane registers, checked before this edge's issues are recorded
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_valid[lane]) begin
          value = int'(lane_pixel[lane * PIX_W +: PIX_W]);
          if (issue_open[value]) begin
            latency = int'(loaded - issue_edge[value]) + 1;
            if (latency < latency_low[issue_bank[value]][issue_half[value]]) latency_low[issue_bank[value]][issue_half[value]] = latency;
            if (latency > latency_high[issue_bank[value]][issue_half[value]]) latency_high[issue_bank[value]][issue_half[value]] = latency;
            samples[issue_bank[value]][issue_half[value]]++;
            issue_open[value] = 0;
          end else if (!(lane_last_valid[lane] && lane_last[lane] == PIX_W'(value))) begin
            $display("ERROR edge %0d: lane %0d loaded pixel (%0d, %0d), which was not issued", loaded, lane, value / 64, value % 64);
            errors++;
          end
          lane_last[lane] = PIX_W'(value);
        end
        lane_last_valid[lane] = lane_valid[lane];
      end

      // walker address registers
      for (int bank = 0; bank < 8; bank++) begin
        if (walker_enable[bank]) begin
          column = int'(walker_column_group[bank * 3 +: 3]) * 8 + bank;
          row = int'(walker_segment) * 8 + int'(walker_lane - 3'(bank));
          value = row * 64 + column;
          if (issue_open[value]) begin
            $display("ERROR edge %0d: pixel (%0d, %0d) issued again before it reached a lane", loaded, row, column);
            errors++;
          end
          issue_open[value] = 1;
          issue_edge[value] = loaded;
          issue_bank[value] = bank;
          issue_half[value] = int'(walker_half);
          issues++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && res_map_valid) results++;
  end

  initial begin
    int reference;
    bit ok;
    void'($value$plusargs("limit=%d", limit));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    sending = 1;
    while (results < BLOCKS && edge_count < 20000) @(negedge clk);
    repeat (20) @(negedge clk);

    ok = errors == 0;
    if (results < BLOCKS) begin
      $display("ERROR only %0d of %0d blocks gave a result", results, BLOCKS);
      ok = 0;
    end
    if (issues != BLOCKS * 4096) begin
      $display("ERROR %0d reads issued, %0d expected", issues, BLOCKS * 4096);
      ok = 0;
    end
    reference = latency_low[0][0];
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        $display("bank %0d half %0d: %0d to %0d edges over %0d reads", bank, half,
                 latency_low[bank][half], latency_high[bank][half], samples[bank][half]);
        if (samples[bank][half] == 0 || latency_low[bank][half] != reference || latency_high[bank][half] != reference) begin
          $display("ERROR bank %0d half %0d differs from bank 0 half 0 (%0d edges) or was never read", bank, half, reference);
          ok = 0;
        end
      end
    end
    for (int value = 0; value < (1 << PIX_W); value++) begin
      if (issue_open[value]) begin
        $display("ERROR pixel (%0d, %0d) never reached a lane", value / 64, value % 64);
        ok = 0;
      end
    end
    if (reference > limit) begin
      $display("ERROR %0d edges exceed the limit of %0d", reference, limit);
      ok = 0;
    end
    if (ok) begin
      $display("BANK LATENCY PASS on the %s: %0d edges for every bank and half, limit %0d", VIEW, reference, limit);
      $finish;
    end else begin
      $display("BANK LATENCY FAIL on the %s: latencies differ, exceed the limit of %0d edges, or reads were lost", VIEW, limit);
      $fatal(1, "bank latency check failed");
    end
  end

endmodule
