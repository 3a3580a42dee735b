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

  // cost bytes of one nonzero component, offset holding z[13:3] of z = |v| - 1, in two partial sums:
  // sign, class and offset bits 0 to 3, then offset bits 4 to 9
  function automatic logic [21:0] component_cost(
    input logic [34:0][7:0] costs,
    input logic             negative,
    input logic [10:0]      offset
  );
    logic [9:0]      upper;
    logic [10:0]     class_select;
    logic [7:0]      sign_cost;
    logic [7:0]      class_cost;
    logic [7:0]      class_zero;
    logic [9:0][7:0] term;
    logic [10:0]     low;
    logic [10:0]     high;
    upper = offset[10:1];

    // class c is the bit length of z >> 4, and offset bit i is coded for every i below c
    class_select[0] = upper == 10'd0;
    for (int c = 1; c <= 10; c++) begin
      class_select[c] = upper[c-1] & ((upper >> c) == 10'd0);
    end
    class_cost = '0;
    for (int c = 0; c <= 10; c++) begin
      class_cost = class_cost | (class_select[c] ? costs[2 + c] : 8'd0);
    end
    sign_cost = negative ? costs[1] : costs[0];
    class_zero = ~class_select[0] ? 8'd0 : offset[0] ? costs[14] : costs[13];
    for (int i = 0; i < 10; i++) begin
      term[i] = ((upper >> i) == 10'd0) ? 8'd0 : offset[i] ? costs[16 + 2*i] : costs[15 + 2*i];
    end

    low = 11'(sign_cost) + 11'(class_cost) + 11'(class_zero) + 11'(term[0]) + 11'(term[1]) + 11'(term[2]) + 11'(term[3]);
    high = 11'(term[4]) + 11'(term[5]) + 11'(term[6]) + 11'(term[7]) + 11'(term[8]) + 11'(term[9]);
    return {high, low};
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

  logic advance;

  assign advance = out_ready | ~out_valid;
  assign in_ready = advance;

  // control and references
  logic       s1_valid;
  logic [7:0] s1_id;
  logic [3:0] s1_mask;
  logic [1:0] s1_ref_far;
  logic       s2_valid;
  logic [7:0] s2_id;
  logic [3:0] s2_mask;
  logic       s3_valid;
  logic [7:0] s3_id;
  logic [3:0] s3_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_id <= in_id;
      s1_mask <= in_mask;
      s1_ref_far[0] <= out_of_range(17'(signed'(in_ref[15:0]))) | out_of_range(17'(signed'(in_ref[31:16])));
      s1_ref_far[1] <= out_of_range(17'(signed'(in_ref[47:32]))) | out_of_range(17'(signed'(in_ref[63:48])));
      s2_id <= s1_id;
      s2_mask <= s1_mask;
      s3_id <= s2_id;
      s3_mask <= s2_mask;
      out_id <= s3_id;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | out_valid;

  // one pipeline per vector, component 0 is the row
  for (genvar v = 0; v < 4; v++) begin : g_vector

    // stage 1: differences to both references
    logic [1:0][16:0]      component;
    logic [1:0][1:0][16:0] difference;
    logic [1:0][1:0][16:0] s1_difference;
    logic                  s1_vector_far;

    for (genvar k = 0; k < 2; k++) begin : g_component
      assign component[k] = 17'(signed'(in_vector[32*v+16-16*k +: 16]));

      for (genvar r = 0; r < 2; r++) begin : g_reference
        assign difference[r][k] = component[k] - 17'(signed'(in_ref[32*r+16-16*k +: 16]));
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        s1_difference <= difference;
        s1_vector_far <= out_of_range(component[0]) | out_of_range(component[1]);
      end
    end

    // stage 2: nearer reference by SAD, reference 0 on a tie, and z = |v| - 1 of each component
    // |d| is taken as (d ^ sign) + sign, so both sums and their difference come out of one adder
    logic [1:0][1:0]       negative;
    logic [1:0][1:0][16:0] folded;
    logic signed [19:0]    distance_step;
    logic                  pick;
    logic [1:0][1:0][10:0] less_one;
    logic [1:0][16:0]      chosen;
    logic [1:0][10:0]      offset;
    logic                  s2_pick;
    logic                  s2_far;
    logic [1:0]            s2_negative;
    logic [1:0]            s2_nonzero;
    logic [1:0][10:0]      s2_offset;

    for (genvar r = 0; r < 2; r++) begin : g_distance
      for (genvar k = 0; k < 2; k++) begin : g_component
        assign negative[r][k] = s1_difference[r][k][16];
        assign folded[r][k] = s1_difference[r][k] ^ {17{negative[r][k]}};

        // z[13:3] is ~d for a negative d, else d - 1, whose upper bits borrow only when d[2:0] is 0
        assign less_one[r][k] = negative[r][k] ? ~s1_difference[r][k][13:3]
                              : s1_difference[r][k][13:3] - 11'(s1_difference[r][k][2:0] == 3'd0);
      end
    end

    assign distance_step = 20'(folded[1][0]) + 20'(folded[1][1]) + 20'(negative[1][0]) + 20'(negative[1][1])
                         - 20'(folded[0][0]) - 20'(folded[0][1]) - 20'(negative[0][0]) - 20'(negative[0][1]);
    assign pick = distance_step < 0;

    for (genvar k = 0; k < 2; k++) begin : g_chosen
      assign chosen[k] = pick ? s1_difference[1][k] : s1_difference[0][k];
      assign offset[k] = pick ? less_one[1][k] : less_one[0][k];
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        s2_pick <= pick;
        s2_far <= s1_vector_far | s1_ref_far[pick] | out_of_range(chosen[0]) | out_of_range(chosen[1]);
        s2_negative <= {chosen[1][16], chosen[0][16]};
        s2_nonzero <= {chosen[1] != 17'd0, chosen[0] != 17'd0};
        s2_offset <= offset;
      end
    end

    // stage 3: cost lookup, where a register write takes effect
    logic [7:0]       joint_cost;
    logic [1:0][21:0] part_cost;
    logic             s3_pick;
    logic             s3_far;
    logic [7:0]       s3_joint_cost;
    logic [1:0][21:0] s3_part_cost;

    assign joint_cost = cost_byte[{s2_nonzero[0], s2_nonzero[1]}];
    assign part_cost[0] = s2_nonzero[0] ? component_cost(cost_byte[ROW_BASE +: 35], s2_negative[0], s2_offset[0]) : '0;
    assign part_cost[1] = s2_nonzero[1] ? component_cost(cost_byte[COLUMN_BASE +: 35], s2_negative[1], s2_offset[1]) : '0;

    always_ff @(posedge clk) begin
      if (advance) begin
        s3_pick <= s2_pick;
        s3_far <= s2_far;
        s3_joint_cost <= joint_cost;
        s3_part_cost <= part_cost;
      end
    end

    // stage 4: total, out-of-range and absent vectors
    logic [23:0] total;
    logic [23:0] cost_q;
    logic        ref_q;

    always_comb begin
      if (!s3_mask[v]) begin
        total = '0;
      end else if (s3_far) begin
        total = '1;
      end else begin
        total = 24'(s3_joint_cost) + 24'(s3_part_cost[0][10:0]) + 24'(s3_part_cost[0][21:11])
              + 24'(s3_part_cost[1][10:0]) + 24'(s3_part_cost[1][21:11]);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        cost_q <= total;
        ref_q <= s3_mask[v] & s3_pick;
      end
    end

    assign out_cost[24*v +: 24] = cost_q;
    assign out_ref[v] = ref_q;
  end

endmodule
