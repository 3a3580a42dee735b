module index_cost #(
  parameter int C = 4
) (
  input  logic              clk,
  input  logic              free_clk,
  input  logic              rst,
  input  logic              test_enable,
  output logic              walk_allow,
  input  logic              walk_start,
  input  logic [21+3*C:0]   walk_desc,
  input  logic              xfer,
  input  logic [C*480-1:0]  counts,
  input  logic [3*C-1:0]    first_index,
  input  logic              tbl_req,
  input  logic              tbl_write,
  input  logic [6:0]        tbl_word,
  input  logic [63:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [63:0]       tbl_rdata,
  output logic              res_valid,
  input  logic              res_ready,
  output logic [7:0]        res_id,
  output logic [24*C-1:0]   res_cost,
  output logic              busy
);

  localparam int DESC_W = 22 + 3 * C;
  localparam int INFO_W = 14 + 3 * C;
  localparam int CAND_W = 480;
  localparam int CHUNK_W = 48;
  localparam int HOLD_CREDITS = 3;
  localparam int SETS = 2;
  localparam int QUEUE = 4;
  localparam int ROWS = 32;
  localparam logic [3:0] LAST_READ = 4'd9;
  localparam logic [3:0] SIZE_STEP = 4'd10;
  localparam logic [3:0] MODE_STEP = 4'd11;

  // bits of the uniform code of the first index for n = code + 2 colors
  function automatic logic [2:0] uniform_bits(input logic [2:0] code, input logic [2:0] index);
    logic [3:0] colors;
    logic [2:0] width;
    logic [4:0] short_codes;
    colors = 4'(code) + 4'd2;
    width = (colors >= 4'd8) ? 3'd4 : (colors >= 4'd4) ? 3'd3 : 3'd2;
    short_codes = (5'd1 << width) - 5'(colors);
    return (5'(index) < short_codes) ? width - 3'd1 : width;
  endfunction

  // rows left after one carry-save level
  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int left;
    count = 0;
    left = rows;
    while (left > 3) begin
      left = rows_after(left);
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = levels_for(ROWS);

  function automatic int rows_at(input int level);
    int left;
    left = ROWS;
    for (int step = 0; step < level; step++) begin
      left = rows_after(left);
    end
    return left;
  endfunction

  // credits
  logic [1:0] hold_credits;
  logic [2:0] result_credits;
  logic       set_release;
  logic       result_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_credits <= 2'(HOLD_CREDITS);
      result_credits <= 3'(QUEUE);
    end else begin
      hold_credits <= hold_credits - 2'(walk_start) + 2'(set_release);
      result_credits <= result_credits - 3'(walk_start) + 3'(result_pop);
    end
  end

  assign walk_allow = (hold_credits != 2'd0) & (result_credits != 3'd0);

  // descriptors of blocks being walked, at most one per hold credit
  logic [INFO_W-1:0] desc_fifo [HOLD_CREDITS];
  logic [1:0]        desc_write_ptr;
  logic [1:0]        desc_read_ptr;
  logic [INFO_W-1:0] walk_info;
  logic [INFO_W-1:0] xfer_info;

  // block info kept from the descriptor: {size codes, mode ctx, bsize ctx, plane, id}
  assign walk_info = {walk_desc[DESC_W-1:16], walk_desc[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_ptr <= '0;
      desc_read_ptr <= '0;
    end else begin
      if (walk_start) begin
        desc_write_ptr <= (desc_write_ptr == 2'(HOLD_CREDITS - 1)) ? 2'd0 : desc_write_ptr + 2'd1;
      end
      if (xfer) begin
        desc_read_ptr <= (desc_read_ptr == 2'(HOLD_CREDITS - 1)) ? 2'd0 : desc_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      desc_fifo[desc_write_ptr] <= walk_info;
    end
  end

  assign xfer_info = desc_fifo[desc_read_ptr];

  // holding sets
  // two sets serve the three hold credits. A set is released ten cycles after its costing starts, and the walk
  // and counter latencies keep every xfer at least one cycle behind the release of the set two blocks back.
  // packed, so that each set stays a register of its own clock rather than one memory
  logic [SETS-1:0][CAND_W*C-1:0] set_counts;
  logic [SETS-1:0][INFO_W-1:0]   set_info;
  logic [SETS-1:0][3*C-1:0]      set_uniform;
  logic [SETS-1:0]               set_full;
  logic                          fill_ptr;
  logic                          start_ptr;
  logic                          cost_set;
  logic [3*C-1:0]                xfer_uniform;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      xfer_uniform[3*k +: 3] = uniform_bits(xfer_info[14+3*k +: 3], first_index[3*k +: 3]);
    end
  end

  // each set is clocked only in the cycle that loads it, and the costing reads its chunks in place. Its gate
  // takes the ungated clock, since a gate behind the unit's gate put a second gate level into the tree, which
  // the tree builder balanced by delaying the ungated registers.
  logic [SETS-1:0] set_load;
  logic [SETS-1:0] set_clk;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    assign set_load[set] = xfer & (fill_ptr == 1'(set));

    clock_gate u_gate (
      .clk         (free_clk),
      .enable      (set_load[set]),
      .test_enable (test_enable),
      .gated_clk   (set_clk[set])
    );

    always_ff @(posedge set_clk[set]) begin
      set_counts[set] <= counts;
      set_info[set] <= xfer_info;
      set_uniform[set] <= xfer_uniform;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_full <= '0;
      fill_ptr <= 1'b0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (xfer & (fill_ptr == 1'(set))) begin
          set_full[set] <= 1'b1;
        end else if (set_release & (cost_set == 1'(set))) begin
          set_full[set] <= 1'b0;
        end
      end
      if (xfer) begin
        fill_ptr <= ~fill_ptr;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && xfer) begin
      assert (!set_full[fill_ptr]);
    end
  end
`endif

  // table port: a costing holds it for 12 cycles, and a waiting table access takes the cycle before the next costing
  logic              port_cost;
  logic [3:0]        port_step;
  logic              port_table;
  logic              table_ack;
  logic              port_free;
  logic              table_wait;
  logic              grant_table;
  logic              start_cost;
  logic [INFO_W-1:0] cost_info;
  logic [3*C-1:0]    cost_uniform;
  logic [7:0]        result_id;
  logic [C-1:0]      result_unused;

  assign port_free = ~port_cost | (port_step == MODE_STEP);
  assign table_wait = tbl_req & ~port_table & ~table_ack;
  assign grant_table = port_free & table_wait;
  assign start_cost = port_free & ~table_wait & set_full[start_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_cost <= 1'b0;
      port_step <= '0;
      port_table <= 1'b0;
      table_ack <= 1'b0;
      start_ptr <= 1'b0;
    end else begin
      port_table <= grant_table;
      table_ack <= port_table;
      if (start_cost) begin
        port_cost <= 1'b1;
        port_step <= '0;
        start_ptr <= ~start_ptr;
      end else if (port_free) begin
        port_cost <= 1'b0;
      end else begin
        port_step <= port_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_cost) begin
      cost_set <= start_ptr;
      cost_info <= set_info[start_ptr];
      cost_uniform <= set_uniform[start_ptr];
    end
    if (port_cost & (port_step == MODE_STEP)) begin
      result_id <= cost_info[7:0];
      for (int k = 0; k < C; k++) begin
        result_unused[k] <= &cost_info[14+3*k +: 3];
      end
    end
  end

  // tables, one copy per candidate
  logic            table_ce;
  logic            table_we;
  logic [C*64-1:0] table_rdata;
  logic            cost_plane;
  logic [2:0]      cost_bsize;

  assign table_ce = port_cost | port_table;
  assign table_we = port_table & tbl_write;
  assign cost_plane = cost_info[8];
  assign cost_bsize = cost_info[11:9];

  for (genvar k = 0; k < C; k++) begin : g_table
    logic [2:0] code;
    logic [6:0] context_word;
    logic [6:0] cost_word;

    assign code = cost_info[14+3*k +: 3];
    assign context_word = (cost_plane ? 7'd35 : 7'd0) + 7'(code) * 7'd5 + 7'(port_step[3:1]);

    always_comb begin
      if (port_step == SIZE_STEP) begin
        cost_word = 7'd70 + (cost_plane ? 7'd7 : 7'd0) + 7'(cost_bsize);
      end else if (port_step == MODE_STEP) begin
        cost_word = cost_plane ? 7'd91 : 7'd84 + 7'(cost_bsize);
      end else begin
        cost_word = context_word;
      end
    end

    sram_128x64 u_table (
      .clk   (clk),
      .ce    (table_ce),
      .we    (table_we),
      .addr  (port_table ? tbl_word : cost_word),
      .wdata (tbl_wdata),
      .rdata (table_rdata[k*64 +: 64])
    );
  end

  assign tbl_ack = table_ack;
  assign tbl_rdata = table_rdata[63:0];

  // stage 1: table word out of the SRAM, byte choice for the size and mode words
  logic           read_valid;
  logic [3:0]     read_step;
  logic [3*C-1:0] read_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_cost;
    end
  end

  always_ff @(posedge clk) begin
    read_step <= port_step;
    for (int k = 0; k < C; k++) begin
      read_byte[3*k +: 3] <= (port_step == MODE_STEP) ? {cost_info[13:12], 1'b1} : cost_info[14+3*k +: 3];
    end
  end

  assign set_release = read_valid & (read_step == LAST_READ);

  // stage 2: costs and counts of four bins, or one byte with a count of one for the size and mode words
  logic [CAND_W*C-1:0] cost_counts;

  assign cost_counts = set_counts[cost_set];

  logic            data_valid;
  logic            data_first;
  logic            data_last;
  logic [32*C-1:0] data_cost;
  logic [48*C-1:0] data_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= read_step == 4'd0;
    data_last <= read_step == MODE_STEP;
    for (int k = 0; k < C; k++) begin
      logic [63:0] word;
      logic [31:0] half;
      word = table_rdata[k*64 +: 64];
      half = read_step[0] ? word[63:32] : word[31:0];
      data_cost[32*k +: 32] <= {half[31:8], (read_step >= SIZE_STEP) ? word[8*read_byte[3*k +: 3] +: 8] : half[7:0]};
      data_count[48*k +: 48] <= (read_step >= SIZE_STEP) ? 48'd1 : cost_counts[k*CAND_W + CHUNK_W*read_step +: CHUNK_W];
    end
  end

  // stage 3: the 32 partial products of four bins reduced to three rows
  logic            dot_valid;
  logic            dot_first;
  logic            dot_last;
  logic [72*C-1:0] dot_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    dot_first <= data_first;
    dot_last <= data_last;
  end

  for (genvar k = 0; k < C; k++) begin : g_dot
    logic [23:0] rows [LEVELS+1][ROWS];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        assign rows[0][8*lane+bit_index] = data_cost[32*k+8*lane+bit_index] ? 24'(data_count[48*k+12*lane +: 12]) << bit_index : 24'd0;
      end
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN = rows_at(level);
      localparam int GROUPS = IN / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] c;
        assign a = rows[level][3*group];
        assign b = rows[level][3*group+1];
        assign c = rows[level][3*group+2];
        assign rows[level+1][2*group] = a ^ b ^ c;
        assign rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < IN; rest++) begin : g_rest
        assign rows[level+1][rest-GROUPS] = rows[level][rest];
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < 3; row++) begin
        dot_rows[72*k+24*row +: 24] <= rows[LEVELS][row];
      end
    end
  end

  // stage 4: carry-save accumulation, starting from 16 times the first index bits
  logic            acc_done;
  logic [24*C-1:0] acc_sum;
  logic [24*C-1:0] acc_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= dot_valid & dot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid) begin
      for (int k = 0; k < C; k++) begin
        logic [23:0] level_sum [3];
        logic [23:0] level_carry [3];
        logic [23:0] base_sum;
        logic [23:0] base_carry;
        logic [23:0] row;
        base_sum = dot_first ? {17'd0, cost_uniform[3*k +: 3], 4'd0} : acc_sum[24*k +: 24];
        base_carry = dot_first ? 24'd0 : acc_carry[24*k +: 24];
        for (int level = 0; level < 3; level++) begin
          row = dot_rows[72*k+24*level +: 24];
          level_sum[level] = base_sum ^ base_carry ^ row;
          level_carry[level] = ((base_sum & base_carry) | (base_sum & row) | (base_carry & row)) << 1;
          base_sum = level_sum[level];
          base_carry = level_carry[level];
        end
        acc_sum[24*k +: 24] <= base_sum;
        acc_carry[24*k +: 24] <= base_carry;
      end
    end
  end

  // carry-propagate add into the queue, carry select over three 8-bit blocks
  logic [24*C-1:0] sum;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      logic [23:0] sum_row;
      logic [23:0] carry_row;
      logic [8:0]  low;
      logic [8:0]  middle;
      logic [8:0]  middle_carry;
      logic [7:0]  high;
      logic [7:0]  high_carry;
      logic        middle_out;
      sum_row = acc_sum[24*k +: 24];
      carry_row = acc_carry[24*k +: 24];
      low = 9'(sum_row[7:0]) + 9'(carry_row[7:0]);
      middle = 9'(sum_row[15:8]) + 9'(carry_row[15:8]);
      middle_carry = 9'(sum_row[15:8]) + 9'(carry_row[15:8]) + 9'd1;
      high = sum_row[23:16] + carry_row[23:16];
      high_carry = sum_row[23:16] + carry_row[23:16] + 8'd1;
      middle_out = low[8] ? middle_carry[8] : middle[8];
      sum[24*k +: 24] = {middle_out ? high_carry : high, low[8] ? middle_carry[7:0] : middle[7:0], low[7:0]};
    end
  end

  // size code 7 marks an unused candidate slot, whose field is forced to the largest cost
  logic [24*C-1:0] unused_mask;

  for (genvar k = 0; k < C; k++) begin : g_unused
    assign unused_mask[24*k +: 24] = {24{result_unused[k]}};
  end

  // result queue, one entry reserved by every walk
  logic [7:0]      queue_id [QUEUE];
  logic [24*C-1:0] queue_cost [QUEUE];
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic [2:0]      queue_count;

  assign result_pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (acc_done) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (result_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(acc_done) - 3'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      queue_id[queue_tail] <= result_id;
      queue_cost[queue_tail] <= sum | unused_mask;
    end
  end

  assign res_valid = queue_count != 3'd0;
  assign res_id = queue_id[queue_head];
  assign res_cost = queue_cost[queue_head];

  assign busy = (|set_full) | port_cost | port_table | table_ack | read_valid | data_valid | dot_valid | acc_done | res_valid;

endmodule
