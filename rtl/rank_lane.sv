module rank_lane #(
  parameter int C = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_has_left,
  input  logic             in_has_top,
  input  logic [3*C-1:0]   in_pix,
  input  logic [3*C-1:0]   in_left,
  input  logic [3*C-1:0]   in_top,
  input  logic [3*C-1:0]   in_topleft,
  output logic             out_hit,
  output logic [3*C-1:0]   out_ctx,
  output logic [3*C-1:0]   out_rank
);

  logic             both;
  logic [3*C-1:0]   ctx_next;
  logic [3*C-1:0]   rank_next;

  assign both = in_has_left & in_has_top;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      logic [2:0] pix;
      logic [2:0] left;
      logic [2:0] top;
      logic [2:0] topleft;
      logic       left_top;
      logic       left_corner;
      logic       top_corner;
      logic       use_top;
      logic       use_corner;
      logic       pix_left;
      logic       pix_top;
      logic       pix_corner;
      logic       scored;
      logic [1:0] scored_rank;
      logic [1:0] greater;

      pix = in_pix[3*k +: 3];
      left = in_left[3*k +: 3];
      top = in_top[3*k +: 3];
      topleft = in_topleft[3*k +: 3];

      // distinct colors with a nonzero score
      left_top = left == top;
      left_corner = left == topleft;
      top_corner = top == topleft;
      use_top = in_has_top & ~(in_has_left & left_top);
      use_corner = both & ~left_corner & ~top_corner;

      // context from the score pattern
      if (!both) begin
        ctx_next[3*k +: 3] = 3'd0;
      end else if (left_top & left_corner) begin
        ctx_next[3*k +: 3] = 3'd4;
      end else if (left_top) begin
        ctx_next[3*k +: 3] = 3'd3;
      end else if (left_corner | top_corner) begin
        ctx_next[3*k +: 3] = 3'd2;
      end else begin
        ctx_next[3*k +: 3] = 3'd1;
      end

      // rank of an index that has a score
      pix_left = pix == left;
      pix_top = pix == top;
      pix_corner = pix == topleft;
      scored = (in_has_left & pix_left) | (in_has_top & pix_top) | (both & pix_corner);

      if (!both) begin
        scored_rank = 2'd0;
      end else if (left_top | left_corner) begin
        scored_rank = {1'b0, ~pix_left};
      end else if (top_corner) begin
        scored_rank = {1'b0, ~pix_top};
      end else if (pix_corner) begin
        scored_rank = 2'd2;
      end else if (pix_left) begin
        scored_rank = {1'b0, left > top};
      end else begin
        scored_rank = {1'b0, top > left};
      end

      // a zero-score index moves down by every scored color above it
      greater = 2'(in_has_left & (left > pix)) + 2'(use_top & (top > pix)) + 2'(use_corner & (topleft > pix));

      if (scored) begin
        rank_next[3*k +: 3] = {1'b0, scored_rank};
      end else begin
        rank_next[3*k +: 3] = pix + {1'b0, greater};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_hit <= 1'b0;
    end else begin
      out_hit <= in_valid & (in_has_left | in_has_top);
    end
  end

  always_ff @(posedge clk) begin
    out_ctx <= ctx_next;
    out_rank <= rank_next;
  end

endmodule
