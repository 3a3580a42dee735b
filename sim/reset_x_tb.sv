module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int C = 3;
  localparam int TAG_W = 23 + 3 * C;
  localparam int RESET_EDGES = 6;
  localparam int AFTER_RELEASE = 200;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // idle inputs, reset low from the first edge
  logic              rst_n = 1'b0;
  logic              map_ready;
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
    .map_valid       (1'b0),
    .map_ready       (map_ready),
    .map_index       ({24 * C{1'b0}}),
    .map_tag         ({TAG_W{1'b0}}),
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

  wire [6:0] control = {map_ready, res_map_valid, pal_ready, res_color_valid, bv_ready, res_bv_valid, reg_ack};

  // edge A is edge 0; outputs are judged from the cycle after edge A+1 on
  integer edges = 0;
  integer checked = 0;
  integer unknown = 0;

  always @(posedge clk) edges <= edges + 1;

  always @(negedge clk) begin
    if (edges >= 2) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("ERROR after edge %0d: map_ready %b res_map_valid %b pal_ready %b res_color_valid %b bv_ready %b res_bv_valid %b reg_ack %b",
                   edges - 1, map_ready, res_map_valid, pal_ready, res_color_valid, bv_ready, res_bv_valid, reg_ack);
      end
    end
  end

  initial begin
    while (edges < RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    while (edges < RESET_EDGES + AFTER_RELEASE) @(negedge clk);
    @(negedge clk);
    if (unknown == 0) begin
      $display("RESET X PASS: %0d cycles checked, reset released at edge %0d", checked, RESET_EDGES);
    end else begin
      $display("RESET X FAIL: a control output was X or Z in %0d of %0d cycles", unknown, checked);
    end
    $finish;
  end

endmodule
