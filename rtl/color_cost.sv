module color_cost (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_id,
  input  logic [2:0]   in_cand,
  input  logic         in_plane,
  input  logic [2:0]   in_size,
  input  logic [79:0]  in_color_a,
  input  logic [79:0]  in_color_b,
  input  logic [159:0] in_cache,
  input  logic [4:0]   in_cache_count,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_id,
  output logic [2:0]   out_cand,
  output logic [23:0]  out_cost,
  output logic         busy
);

  // cache flag steps done in stage 1, and in stages 1 and 2 together
  localparam int STEPS_1 = 4;
  localparam int STEPS_2 = 10;

  // entry j of the palette takes part when j < n, and size code 7 (n = 9) keeps all eight
  function automatic logic [7:0] palette_mask(input logic [2:0] size);
    logic [7:0] mask;
    for (int j = 0; j < 8; j++) begin
      mask[j] = (j <= int'(size) + 1);
    end
    return mask;
  endfunction

  // one cache entry marks the first unmarked palette entry it matches
  function automatic logic [7:0] mark(input logic [7:0] marked, input logic [7:0] match);
    logic [7:0] result;
    logic       taken;
    result = marked;
    taken = 1'b0;
    for (int j = 0; j < 8; j++) begin
      result[j] = marked[j] | (match[j] & ~marked[j] & ~taken);
      taken = taken | (match[j] & ~marked[j]);
    end
    return result;
  endfunction

  // all n entries marked, never true for n = 9
  function automatic logic complete(input logic [7:0] marked, input logic [2:0] size);
    return (size != 3'd7) & (&(marked | ~palette_mask(size)));
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(bits[i]);
    end
    return count;
  endfunction

  logic advance;

  assign advance = out_ready | ~out_valid;
  assign in_ready = advance;

  // stage 1: cache matches, first flag steps, V deltas
  logic [15:0]      cache_valid;
  logic [7:0]       palette_valid;
  logic [15:0][7:0] match;

  assign palette_valid = palette_mask(in_size);

  for (genvar i = 0; i < 16; i++) begin : g_match
    assign cache_valid[i] = in_cache_count > 5'(i);

    for (genvar j = 0; j < 8; j++) begin : g_entry
      assign match[i][j] = cache_valid[i] & palette_valid[j] & (in_cache[10*i +: 10] == in_color_a[10*j +: 10]);
    end
  end

  // V distances are taken modulo 1024, and d = min(x, 1024 - x) >= t exactly when t <= x <= 1024 - t
  logic [7:1] v_wide_64;
  logic [7:1] v_wide_128;
  logic [7:1] v_wide_256;
  logic [7:1] v_wide_512;
  logic [7:1] v_zero;

  for (genvar i = 1; i < 8; i++) begin : g_v_step
    logic [9:0] step;

    assign step = in_color_b[10*i +: 10] - in_color_b[10*(i-1) +: 10];
    assign v_wide_64[i] = palette_valid[i] & (step >= 10'd64) & (step <= 10'd960);
    assign v_wide_128[i] = palette_valid[i] & (step >= 10'd128) & (step <= 10'd896);
    assign v_wide_256[i] = palette_valid[i] & (step >= 10'd256) & (step <= 10'd768);
    assign v_wide_512[i] = palette_valid[i] & (step == 10'd512);
    assign v_zero[i] = palette_valid[i] & (step == 10'd0);
  end

  logic                   s1_valid;
  logic [7:0]             s1_id;
  logic [2:0]             s1_cand;
  logic                   s1_chroma;
  logic [2:0]             s1_size;
  logic [15:STEPS_1]      s1_cache_valid;
  logic [15:STEPS_1][7:0] s1_match;
  logic [7:0]             s1_marked;
  logic [4:0]             s1_flags;
  logic [79:0]            s1_color;
  logic [3:0]             s1_v_wide;
  logic [2:0]             s1_v_zeros;

  logic                     s2_valid;
  logic [7:0]               s2_id;
  logic [2:0]               s2_cand;
  logic                     s2_chroma;
  logic [2:0]               s2_size;
  logic [15:STEPS_2]        s2_cache_valid;
  logic [15:STEPS_2][7:0]   s2_match;
  logic [7:0]               s2_marked;
  logic [4:0]               s2_flags;
  logic [STEPS_2-1:STEPS_1] s2_flag;
  logic [79:0]              s2_color;
  logic [6:0]               s2_v_delta_bits;
  logic [6:0]               s2_v_raw_bits;

  // flag chain, step i runs in the stage that holds its matches
  logic [15:0][7:0] marked_before;
  logic [15:0][7:0] marked_after;
  logic [15:0]      flag;

  for (genvar i = 0; i < 16; i++) begin : g_step
    if (i < STEPS_1) begin : g_stage_1
      if (i == 0) begin : g_first
        assign marked_before[i] = '0;
      end else begin : g_next
        assign marked_before[i] = marked_after[i-1];
      end
      assign marked_after[i] = mark(marked_before[i], match[i]);
      assign flag[i] = cache_valid[i] & ~complete(marked_before[i], in_size);
    end else if (i < STEPS_2) begin : g_stage_2
      if (i == STEPS_1) begin : g_first
        assign marked_before[i] = s1_marked;
      end else begin : g_next
        assign marked_before[i] = marked_after[i-1];
      end
      assign marked_after[i] = mark(marked_before[i], s1_match[i]);
      assign flag[i] = s1_cache_valid[i] & ~complete(marked_before[i], s1_size);
    end else begin : g_stage_3
      if (i == STEPS_2) begin : g_first
        assign marked_before[i] = s2_marked;
      end else begin : g_next
        assign marked_before[i] = marked_after[i-1];
      end
      assign marked_after[i] = mark(marked_before[i], s2_match[i]);
      assign flag[i] = s2_cache_valid[i] & ~complete(marked_before[i], s2_size);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_id <= in_id;
      s1_cand <= in_cand;
      s1_chroma <= in_plane;
      s1_size <= in_size;
      s1_cache_valid <= cache_valid[15:STEPS_1];
      s1_match <= match[15:STEPS_1];
      s1_marked <= marked_after[STEPS_1-1];
      s1_flags <= count_ones(16'(flag[STEPS_1-1:0]));
      s1_color <= in_color_a;
      s1_v_wide <= {|v_wide_512, |v_wide_256, |v_wide_128, |v_wide_64};
      s1_v_zeros <= 3'(count_ones(16'(v_zero)));
    end
  end

  // stage 2: middle flag steps, V coding lengths
  logic [3:0] v_width;
  logic [6:0] v_delta_bits;
  logic [6:0] v_raw_bits;

  // bits per V delta including its sign bit are 7 + wide flags
  assign v_width = 4'd7 + 4'(s1_v_wide[0]) + 4'(s1_v_wide[1]) + 4'(s1_v_wide[2]) + 4'(s1_v_wide[3]);
  assign v_delta_bits = 7'd12 + 7'(v_width) * (7'(s1_size) + 7'd1) - 7'(s1_v_zeros);
  assign v_raw_bits = 7'd10 * (7'(s1_size) + 7'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_id <= s1_id;
      s2_cand <= s1_cand;
      s2_chroma <= s1_chroma;
      s2_size <= s1_size;
      s2_cache_valid <= s1_cache_valid[15:STEPS_2];
      s2_match <= s1_match[15:STEPS_2];
      s2_marked <= marked_after[STEPS_2-1];
      s2_flags <= s1_flags;
      s2_flag <= flag[STEPS_2-1:STEPS_1];
      s2_color <= s1_color;
      s2_v_delta_bits <= v_delta_bits;
      s2_v_raw_bits <= v_raw_bits;
    end
  end

  // stage 3: last flag steps, shorter V coding, range widths
  logic            s2_luma;
  logic [6:0]      v_bits;
  logic [7:0][2:0] room_short;
  logic [7:0][2:0] room_long;

  assign s2_luma = ~s2_chroma;
  assign v_bits = (s2_v_raw_bits < s2_v_delta_bits) ? s2_v_raw_bits : s2_v_delta_bits;

  // width of the range left above entry j is ceil_log2(1024 - m - v), at least t when v + m <= 1023 - 2^(t-1)
  for (genvar j = 0; j < 8; j++) begin : g_room
    logic [10:0] top;
    logic [10:1] reach;

    assign top = {1'b0, s2_color[10*j +: 10]} + 11'(s2_luma);

    for (genvar t = 1; t <= 10; t++) begin : g_width
      assign reach[t] = top <= 11'(1023 - (1 << (t - 1)));
    end

    assign room_short[j] = reach[7] ? 3'd7 : reach[6] ? 3'd6 : reach[5] ? 3'd5 : reach[4] ? 3'd4
                         : reach[3] ? 3'd3 : reach[2] ? 3'd2 : reach[1] ? 3'd1 : 3'd0;
    assign room_long[j] = reach[10:8];
  end

  logic              s3_valid;
  logic [7:0]        s3_id;
  logic              s3_unused;
  logic [2:0]        s3_cand;
  logic              s3_chroma;
  logic [7:0]        s3_unmarked;
  logic [15:STEPS_2] s3_flag;
  logic [79:0]       s3_color;
  logic [7:0]        s3_head;
  logic [7:0][2:0]   s3_room_short;
  logic [7:0][2:0]   s3_room_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  // the head holds the flags of stages 1 and 2 and the V bits with their choice bit
  always_ff @(posedge clk) begin
    if (advance) begin
      s3_id <= s2_id;
      s3_unused <= s2_size == 3'd7;
      s3_cand <= s2_cand;
      s3_chroma <= s2_chroma;
      s3_unmarked <= palette_mask(s2_size) & ~marked_after[15];
      s3_flag <= flag[15:STEPS_2];
      s3_color <= s2_color;
      s3_head <= 8'(s2_flags) + 8'(count_ones(16'(s2_flag))) + (s2_chroma ? 8'(v_bits) + 8'd1 : 8'd0);
      s3_room_short <= room_short;
      s3_room_long <= room_long;
    end
  end

  // stage 4: deltas between neighboring unmarked entries
  logic            luma;
  logic [7:0][9:0] previous;
  logic [7:0]      below;
  logic [7:0]      counted;
  logic [7:0]      wide_128;
  logic [7:0]      wide_256;
  logic [7:0]      wide_512;
  logic [7:0]      middle;
  logic [7:0][2:0] middle_short;
  logic [7:0][2:0] middle_long;
  logic [7:0]      kept_bits;
  logic [7:0]      base;
  logic [5:0]      short_sum;

  assign luma = ~s3_chroma;
  assign previous[0] = '0;

  for (genvar j = 0; j < 8; j++) begin : g_delta
    logic [10:0] delta;

    if (j == 0) begin : g_first
      assign below[j] = 1'b0;
    end else begin : g_next
      assign below[j] = |s3_unmarked[j-1:0];
    end

    if (j == 7) begin : g_last
      assign middle[j] = 1'b0;
    end else begin : g_inner
      assign middle[j] = s3_unmarked[j] & below[j] & (|s3_unmarked[7:j+1]);
    end

    if (j < 7) begin : g_previous
      assign previous[j+1] = s3_unmarked[j] ? s3_color[10*j +: 10] : previous[j];
    end

    assign counted[j] = s3_unmarked[j] & below[j];
    assign delta = {1'b0, s3_color[10*j +: 10]} - {1'b0, previous[j]};
    assign wide_128[j] = counted[j] & ($signed(delta) >= $signed(11'd128 + 11'(luma)));
    assign wide_256[j] = counted[j] & ($signed(delta) >= $signed(11'd256 + 11'(luma)));
    assign wide_512[j] = counted[j] & ($signed(delta) >= $signed(11'd512 + 11'(luma)));
    assign middle_short[j] = middle[j] ? s3_room_short[j] : 3'd0;
    assign middle_long[j] = middle[j] ? s3_room_long[j] : 3'd0;
  end

  // first color, then 2 bits and the 7 that b0 always takes
  assign kept_bits = (|counted) ? 8'd19 : (|s3_unmarked) ? 8'd10 : 8'd0;
  assign base = s3_head + 8'(count_ones(16'(s3_flag))) + kept_bits;

  // a delta costs min(b0, width) = min(7, width) + one bit for each of 8, 9 and 10 that b0 and the width both reach
  assign short_sum = 6'(middle_short[0]) + 6'(middle_short[1]) + 6'(middle_short[2]) + 6'(middle_short[3])
                   + 6'(middle_short[4]) + 6'(middle_short[5]) + 6'(middle_short[6]) + 6'(middle_short[7]);

  logic            s4_valid;
  logic [7:0]      s4_id;
  logic            s4_unused;
  logic [2:0]      s4_cand;
  logic [2:0]      s4_wide;
  logic [7:0]      s4_base;
  logic [5:0]      s4_short_sum;
  logic [2:0][2:0] s4_long_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_id <= s3_id;
      s4_unused <= s3_unused;
      s4_cand <= s3_cand;
      s4_wide <= {|wide_512, |wide_256, |wide_128};
      s4_base <= base;
      s4_short_sum <= short_sum;
      for (int t = 0; t < 3; t++) begin
        s4_long_count[t] <= 3'(count_ones(16'({middle_long[7][t], middle_long[6][t], middle_long[5][t], middle_long[4][t],
                                                  middle_long[3][t], middle_long[2][t], middle_long[1][t], middle_long[0][t]})));
      end
    end
  end

  // stage 5: first delta width and the widths above 7
  logic [7:0] bits;

  assign bits = s4_base + 8'(s4_short_sum)
              + (s4_wide[0] ? 8'(s4_long_count[0]) + 8'd1 : 8'd0)
              + (s4_wide[1] ? 8'(s4_long_count[1]) + 8'd1 : 8'd0)
              + (s4_wide[2] ? 8'(s4_long_count[2]) + 8'd1 : 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_id <= s4_id;
      out_cand <= s4_cand;
      // size code 7 marks an unused candidate slot, which gets the largest cost
      out_cost <= s4_unused ? 24'hffffff : {12'd0, bits, 4'd0};
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | out_valid;

endmodule
