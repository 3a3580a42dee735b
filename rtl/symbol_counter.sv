module symbol_counter #(
  parameter int C = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               ln_any,
  input  logic               ln_first,
  input  logic               ln_last,
  input  logic [3*C-1:0]     ln_first_pix,
  input  logic [7:0]         hit,
  input  logic [24*C-1:0]    ctx,
  input  logic [24*C-1:0]    rank,
  output logic               xfer,
  output logic [C*480-1:0]   counts,
  output logic [3*C-1:0]     first_index,
  output logic               busy
);

  localparam int P = 3 * C;
  localparam int BINS = 40 * C;

  // lane controls arrive one cycle ahead of the lane results and two ahead of the increments
  logic         result_any;
  logic         result_first;
  logic         result_last;
  logic [P-1:0] result_first_pix;
  logic         increment_any;
  logic         increment_first;
  logic         increment_last;
  logic [P-1:0] increment_first_pix;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_any <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      increment_any <= 1'b0;
      increment_first <= 1'b0;
      increment_last <= 1'b0;
      xfer <= 1'b0;
    end else begin
      result_any <= ln_any;
      result_first <= ln_first;
      result_last <= ln_last;
      increment_any <= result_any;
      increment_first <= result_first;
      increment_last <= result_last;
      xfer <= increment_last;
    end
  end

  always_ff @(posedge clk) begin
    result_first_pix <= ln_first_pix;
    increment_first_pix <= result_first_pix;
    if (increment_first) begin
      first_index <= increment_first_pix;
    end
  end

  // hits of each bin, 0 to 8 a cycle, from a context decoder (with the hit) and a rank decoder per lane and map
  logic [4:0] context_hot [8][C];
  logic [7:0] rank_hot [8][C];
  logic [7:0] bin_match [BINS];
  logic [2:0] low_hits [BINS];
  logic [2:0] high_hits [BINS];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int k = 0; k < C; k++) begin
        for (int context_value = 0; context_value < 5; context_value++) begin
          context_hot[lane][k][context_value] = hit[lane] & (ctx[lane*P + 3*k +: 3] == 3'(context_value));
        end
        for (int rank_value = 0; rank_value < 8; rank_value++) begin
          rank_hot[lane][k][rank_value] = rank[lane*P + 3*k +: 3] == 3'(rank_value);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < C; k++) begin
      for (int context_value = 0; context_value < 5; context_value++) begin
        for (int rank_value = 0; rank_value < 8; rank_value++) begin
          for (int lane = 0; lane < 8; lane++) begin
            bin_match[(k*5 + context_value)*8 + rank_value][lane] = context_hot[lane][k][context_value] & rank_hot[lane][k][rank_value];
          end
        end
      end
    end
  end

  // lanes 0 to 3 and 4 to 7 are counted apart and registered, because decode, an eight-way
  // population count and the 12-bit add do not fit one cycle
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      low_hits[bin] = 3'(bin_match[bin][0]) + 3'(bin_match[bin][1]) + 3'(bin_match[bin][2]) + 3'(bin_match[bin][3]);
      high_hits[bin] = 3'(bin_match[bin][4]) + 3'(bin_match[bin][5]) + 3'(bin_match[bin][6]) + 3'(bin_match[bin][7]);
    end
  end

  logic [2:0] low_increment [BINS];
  logic [2:0] high_increment [BINS];
  logic [3:0] increment [BINS];

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      low_increment[bin] <= low_hits[bin];
      high_increment[bin] <= high_hits[bin];
    end
  end

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      increment[bin] = 4'(low_increment[bin]) + 4'(high_increment[bin]);
    end
  end

  // a block's first cycle loads instead of adding
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      if (increment_first) begin
        counts[bin*12 +: 12] <= 12'(increment[bin]);
      end else begin
        counts[bin*12 +: 12] <= counts[bin*12 +: 12] + 12'(increment[bin]);
      end
    end
  end

  assign busy = ln_any | result_any | increment_any | xfer;

endmodule
