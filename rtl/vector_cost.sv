module vector_cost (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_id,
  input  logic [3:0]   in_mask,
  input  logic [127:0] in_vector,
  input  logic [63:0]  in_ref,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_id,
  output logic [95:0]  out_cost,
  output logic [3:0]   out_ref,
  input  logic         vc_wr_en,
  input  logic [4:0]   vc_wr_index,
  input  logic [31:0]  vc_wr_data,
  input  logic [4:0]   vc_rd_index,
  output logic [31:0]  vc_rd_data,
  output logic         busy
);

  localparam int COST_BYTES = 74;
  localparam int ROW_BASE = 4;
  localparam int COLUMN_BASE = 39;

  // a component of magnitude 2^14 or more cannot be coded
  function automatic logic out_of_range(input logic [16:0] value);
    return ($signed(value) >= 17'sd16384) | ($signed(value) <= -17'sd16384);
  endfunction

  // offset bit i of z = |v| - 1 is coded when z >> (4 + i) is nonzero, which holds for every i below the class
  function automatic logic [9:0] coded_of(input logic [9:0] upper);
    logic [9:0] coded;
    for (int i = 0; i < 10; i++) begin
      coded[i] = (upper >> i) != 10'd0;
    end
    return coded;
  endfunction

  // carry-save step of three operands, returned as {carry, sum}. Sums of many operands are built from these
  // steps and one final two-operand adder, to keep carry chains out of the operand trees.
  function automatic logic [25:0] add3(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // cost of one nonzero component in carry-save form {carry, sum}. Bit i of high (low) is set for a coded
  // offset bit i of value 1 (0), and class_zero_bit is offset bit 0 for class 0.
  function automatic logic [25:0] component_cost(
    input logic [34:0][7:0] costs,
    input logic             negative,
    input logic [9:0]       high,
    input logic [9:0]       low,
    input logic             class_zero_bit
  );
    logic [9:0]        coded;
    logic [10:0]       class_select;
    logic [12:0][12:0] level_0;
    logic [7:0][12:0]  level_1;
    logic [5:0][12:0]  level_2;
    logic [3:0][12:0]  level_3;
    logic [2:0][12:0]  level_4;
    logic [12:0]       sum;
    logic [12:0]       carry;

    // the class is the number of coded offset bits
    coded = high | low;
    class_select[0] = ~coded[0];
    for (int c = 1; c < 10; c++) begin
      class_select[c] = coded[c-1] & ~coded[c];
    end
    class_select[10] = coded[9];

    // terms: sign, class, class 0 offset, offset bits
    level_0[0] = 13'(negative ? costs[1] : costs[0]);
    level_0[1] = '0;
    for (int c = 0; c <= 10; c++) begin
      level_0[1] = level_0[1] | (class_select[c] ? 13'(costs[2 + c]) : 13'd0);
    end
    level_0[2] = ~class_select[0] ? 13'd0 : class_zero_bit ? 13'(costs[14]) : 13'(costs[13]);
    for (int i = 0; i < 10; i++) begin
      level_0[3 + i] = (high[i] ? 13'(costs[16 + 2*i]) : 13'd0) | (low[i] ? 13'(costs[15 + 2*i]) : 13'd0);
    end

    // 13 to 2, with the class term, which settles last, entering at the second level
    {level_1[1], level_1[0]} = add3(level_0[0], level_0[2], level_0[3]);
    {level_1[3], level_1[2]} = add3(level_0[4], level_0[5], level_0[6]);
    {level_1[5], level_1[4]} = add3(level_0[7], level_0[8], level_0[9]);
    {level_1[7], level_1[6]} = add3(level_0[10], level_0[11], level_0[12]);
    {level_2[1], level_2[0]} = add3(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = add3(level_1[3], level_1[4], level_1[5]);
    {level_2[5], level_2[4]} = add3(level_1[6], level_1[7], level_0[1]);
    {level_3[1], level_3[0]} = add3(level_2[0], level_2[1], level_2[2]);
    {level_3[3], level_3[2]} = add3(level_2[3], level_2[4], level_2[5]);
    {level_4[1], level_4[0]} = add3(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    {carry, sum} = add3(level_4[0], level_4[1], level_4[2]);
    return {carry, sum};
  endfunction

  // cost registers, index i holds bytes 4i to 4i+3
  logic [75:0][7:0] cost_byte;
  logic [18:0][31:0] cost_word;

  for (genvar e = 0; e < COST_BYTES; e++) begin : g_cost_byte
    logic [7:0] stored;

    always_ff @(posedge clk) begin
      if (vc_wr_en && (vc_wr_index == 5'(e / 4))) begin
        stored <= vc_wr_data[8*(e%4) +: 8];
      end
    end

    assign cost_byte[e] = stored;
  end

  assign cost_byte[75:COST_BYTES] = '0;
  assign cost_word = cost_byte;
  assign vc_rd_data = (vc_rd_index < 5'd19) ? cost_word[vc_rd_index] : '0;

  // control
  logic         s0_valid;
  logic [7:0]   s0_id;
  logic [3:0]   s0_mask;
  logic [127:0] s0_vector;
  logic [63:0]  s0_ref;
  logic         s1_valid;
  logic [7:0] s1_id;
  logic [3:0] s1_mask;
  logic       s2_valid;
  logic [7:0] s2_id;
  logic [3:0] s2_mask;
  logic       s3_valid;
  logic [7:0] s3_id;
  logic [3:0] s3_mask;

  // each stage has its own copy of the output valid, which splits the stall enable by stage. Keep stops
  // synthesis from merging the copies.
  logic [4:0] held;
  logic [4:0] advance;

  for (genvar k = 0; k <= 4; k++) begin : g_advance
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        copy <= 1'b0;
      end else if (advance[k]) begin
        copy <= s3_valid;
      end
    end

    assign held[k] = copy;
    assign advance[k] = out_ready | ~held[k];
  end

  assign out_valid = held[4];
  assign in_ready = advance[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else if (advance[0]) begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (advance[1]) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (advance[2]) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (advance[3]) begin
      s3_valid <= s2_valid;
    end
  end

  // input register beside the unit, since the port register sits in the strip at the west edge
  always_ff @(posedge clk) begin
    if (advance[0]) begin
      s0_id <= in_id;
      s0_mask <= in_mask;
      s0_vector <= in_vector;
      s0_ref <= in_ref;
    end
    if (advance[1]) begin
      s1_id <= s0_id;
      s1_mask <= s0_mask;
    end
    if (advance[2]) begin
      s2_id <= s1_id;
      s2_mask <= s1_mask;
    end
    if (advance[3]) begin
      s3_id <= s2_id;
      s3_mask <= s2_mask;
    end
    if (advance[4]) begin
      out_id <= s3_id;
    end
  end

  assign busy = s0_valid | s1_valid | s2_valid | s3_valid | out_valid;

  // a vector, reference or difference component of magnitude 2^14 or more makes the pair out of range
  logic [1:0] ref_far;

  for (genvar r = 0; r < 2; r++) begin : g_ref_far
    assign ref_far[r] = out_of_range(17'(signed'(s0_ref[32*r +: 16]))) | out_of_range(17'(signed'(s0_ref[32*r+16 +: 16])));
  end

  // one pipeline per vector, component 0 is the row
  for (genvar v = 0; v < 4; v++) begin : g_vector

    // stage 1: differences to both references, their offset bits, and SAD1 - SAD0 in carry-save form
    // |d| is taken as (d ^ sign) + sign, so SAD1 - SAD0 = f10 + f11 + ~f00 + ~f01 + n10 + n11 + ~n00 + ~n01
    // in 19 bits, with f the folded differences and n their signs
    logic [1:0][16:0]      component;
    logic [1:0][1:0][16:0] difference;
    logic [1:0][1:0][18:0] folded;
    logic [1:0][1:0][10:0] less_one;
    logic [1:0][1:0]       sign;
    logic [1:0][1:0][9:0]  offset;
    logic [1:0][1:0][9:0]  coded;
    logic [18:0]           sign_bits;
    logic [18:0]           sum_1;
    logic [18:0]           carry_1;
    logic [18:0]           sum_2;
    logic [18:0]           carry_2;
    logic [1:0]            far;
    logic [1:0][1:0]       zero;
    logic [1:0][1:0]       s1_negative;
    logic [1:0][1:0][9:0]  s1_offset;
    logic [1:0][1:0][9:0]  s1_coded;
    logic [18:0]           s1_sum;
    logic [18:0]           s1_carry;
    logic [1:0]            s1_far;
    logic [1:0][1:0]       s1_zero;

    for (genvar k = 0; k < 2; k++) begin : g_component
      assign component[k] = 17'(signed'(s0_vector[32*v+16-16*k +: 16]));

      for (genvar r = 0; r < 2; r++) begin : g_reference
        assign difference[r][k] = component[k] - 17'(signed'(s0_ref[32*r+16-16*k +: 16]));
        assign zero[r][k] = s0_vector[32*v+16-16*k +: 16] == s0_ref[32*r+16-16*k +: 16];
        // reference 0 enters inverted, as its sum is subtracted
        assign folded[r][k] = 19'(difference[r][k] ^ {17{difference[r][k][16]}}) ^ {19{r == 0}};

        // z[13:3] is ~d for a negative d, else d - 1, whose upper bits borrow only when d[2:0] is 0
        assign less_one[r][k] = difference[r][k][16] ? ~difference[r][k][13:3]
                              : difference[r][k][13:3] - 11'(difference[r][k][2:0] == 3'd0);
        assign sign[r][k] = difference[r][k][16];
        assign offset[r][k] = less_one[r][k][9:0];
        assign coded[r][k] = coded_of(less_one[r][k][10:1]);
      end
    end

    assign sum_1 = folded[1][0] ^ folded[1][1] ^ folded[0][0];
    assign carry_1 = ((folded[1][0] & folded[1][1]) | (folded[1][0] & folded[0][0]) | (folded[1][1] & folded[0][0])) << 1;
    assign sum_2 = sum_1 ^ carry_1 ^ folded[0][1];
    assign carry_2 = ((sum_1 & carry_1) | (sum_1 & folded[0][1]) | (carry_1 & folded[0][1])) << 1;
    assign sign_bits = 19'(sign[1][0]) + 19'(sign[1][1]) + 19'(!sign[0][0]) + 19'(!sign[0][1]);

    for (genvar r = 0; r < 2; r++) begin : g_far
      assign far[r] = out_of_range(component[0]) | out_of_range(component[1]) | ref_far[r]
                    | out_of_range(difference[r][0]) | out_of_range(difference[r][1]);
    end

    always_ff @(posedge clk) begin
      if (advance[1]) begin
        s1_negative <= sign;
        s1_offset <= offset;
        s1_coded <= coded;
        s1_sum <= sum_2 ^ carry_2 ^ sign_bits;
        s1_carry <= ((sum_2 & carry_2) | (sum_2 & sign_bits) | (carry_2 & sign_bits)) << 1;
        s1_far <= far;
        s1_zero <= zero;
      end
    end

    // stage 2: nearer reference by SAD, reference 0 on a tie
    logic [1:0][1:0]       negative;
    logic                  pick;
    logic                  s2_pick;
    logic                  s2_far;
    logic [1:0]            s2_negative;
    logic [1:0]            s2_nonzero;
    logic [1:0][9:0]       coded_high;
    logic [1:0][9:0]       coded_low;
    logic [1:0]            class_zero_bit;
    logic [1:0][9:0]       s2_high;
    logic [1:0][9:0]       s2_low;
    logic [1:0]            s2_class_zero_bit;

    assign negative = s1_negative;

    // sign of SAD1 - SAD0, so that a tie keeps reference 0
    assign pick = (s1_sum + s1_carry) >= 19'h40000;

    // offset bits as the two selects of each bit cost
    for (genvar k = 0; k < 2; k++) begin : g_select
      assign coded_high[k] = pick ? s1_coded[1][k] & s1_offset[1][k] : s1_coded[0][k] & s1_offset[0][k];
      assign coded_low[k] = pick ? s1_coded[1][k] & ~s1_offset[1][k] : s1_coded[0][k] & ~s1_offset[0][k];
      assign class_zero_bit[k] = pick ? s1_offset[1][k][0] : s1_offset[0][k][0];
    end

    always_ff @(posedge clk) begin
      if (advance[2]) begin
        s2_pick <= pick;
        s2_far <= pick ? s1_far[1] : s1_far[0];
        s2_negative <= pick ? negative[1] : negative[0];
        s2_nonzero <= pick ? ~s1_zero[1] : ~s1_zero[0];
        s2_high <= coded_high;
        s2_low <= coded_low;
        s2_class_zero_bit <= class_zero_bit;
      end
    end

    // stage 3: cost lookup, where a register write takes effect
    logic [7:0]       joint_cost;
    logic [1:0][25:0] part_cost;
    logic             s3_pick;
    logic             s3_far;
    logic [7:0]       s3_joint_cost;
    logic [1:0][25:0] s3_part_cost;

    assign joint_cost = cost_byte[{s2_nonzero[0], s2_nonzero[1]}];
    assign part_cost[0] = s2_nonzero[0] ? component_cost(cost_byte[ROW_BASE +: 35], s2_negative[0], s2_high[0], s2_low[0], s2_class_zero_bit[0]) : '0;
    assign part_cost[1] = s2_nonzero[1] ? component_cost(cost_byte[COLUMN_BASE +: 35], s2_negative[1], s2_high[1], s2_low[1], s2_class_zero_bit[1]) : '0;

    always_ff @(posedge clk) begin
      if (advance[3]) begin
        s3_pick <= s2_pick;
        s3_far <= s2_far;
        s3_joint_cost <= joint_cost;
        s3_part_cost <= part_cost;
      end
    end

    // stage 4: total, out-of-range and absent vectors
    logic [12:0] sum_4;
    logic [12:0] carry_4;
    logic [12:0] sum_5;
    logic [12:0] carry_5;
    logic [12:0] sum_6;
    logic [12:0] carry_6;
    logic [12:0] vector_total;
    logic [23:0] total;
    logic [23:0] cost_q;
    logic        ref_q;

    always_comb begin
      {carry_4, sum_4} = add3(13'(s3_joint_cost), s3_part_cost[0][12:0], s3_part_cost[0][25:13]);
      {carry_5, sum_5} = add3(sum_4, carry_4, s3_part_cost[1][12:0]);
      {carry_6, sum_6} = add3(sum_5, carry_5, s3_part_cost[1][25:13]);
      vector_total = sum_6 + carry_6;
      if (!s3_mask[v]) begin
        total = '0;
      end else if (s3_far) begin
        total = '1;
      end else begin
        total = 24'(vector_total);
      end
    end

    always_ff @(posedge clk) begin
      if (advance[4]) begin
        cost_q <= total;
        ref_q <= s3_mask[v] & s3_pick;
      end
    end

    assign out_cost[24*v +: 24] = cost_q;
    assign out_ref[v] = ref_q;
  end

endmodule
