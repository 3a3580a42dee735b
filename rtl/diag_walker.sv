module diag_walker #(
  parameter int C = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              blk_avail,
  input  logic              blk_half,
  input  logic [21+3*C:0]   blk_desc,
  output logic              walk_start,
  output logic [21+3*C:0]   walk_desc,
  output logic              rd_release,
  input  logic              walk_allow,
  output logic [7:0]        rd_en,
  output logic [7:0]        rd_row,
  output logic [63:0]       rd_addr,
  output logic              rd_half,
  output logic              xb_any,
  output logic              xb_first,
  output logic              xb_last,
  output logic [2:0]        xb_rot,
  output logic [2:0]        xb_seg,
  output logic              xb_slot2,
  output logic [1:0]        xb_slot3,
  output logic [7:0]        xb_valid,
  output logic [7:0]        xb_has_left,
  output logic [7:0]        xb_has_top,
  output logic              busy
);

  // flag word: {valid[7:0], last, first, any}, info word: {has_top, has_left, slot3, slot2, seg, rot}
  localparam int FLAG_W = 11;
  localparam int INFO_W = 25;
  localparam int STAGES = 4;

  // block in progress
  logic       active;
  logic [6:0] diagonal;
  logic [1:0] diagonal_mod3;
  logic [2:0] segment;
  logic [2:0] segment_last;
  logic [2:0] next_segment_first;
  logic [2:0] next_segment_last;
  logic       diagonal_final;
  logic [6:0] width;
  logic [6:0] height;
  logic [2:0] height_segment_last;
  logic [7:0] row_offset;
  logic [6:0] final_previous;

  // width and height are multiples of four, so the low bits of these four are constants, which stand
  // in the assigns below and not in registers: width and height end in 00, row_offset (3 - width)
  // in 11 and final_previous (width + height - 3) in 01
  logic [4:0] width_groups;
  logic [4:0] height_groups;
  logic [5:0] row_offset_groups;
  logic [4:0] final_previous_groups;

  assign width = {width_groups, 2'b00};
  assign height = {height_groups, 2'b00};
  assign row_offset = {row_offset_groups, 2'b11};
  assign final_previous = {final_previous_groups, 2'b01};
  logic       half;

  // new block from the descriptor
  logic [3:0] width_code;
  logic [3:0] height_code;
  logic [6:0] start_width;
  logic [6:0] start_height;
  logic [7:0] start_dimension_sum;

  assign width_code = blk_desc[11:8];
  assign height_code = blk_desc[15:12];
  assign start_width = {5'(width_code) + 5'd1, 2'b00};
  assign start_height = {5'(height_code) + 5'd1, 2'b00};
  assign start_dimension_sum = {1'b0, start_width} + {1'b0, start_height};

  logic at_end;
  logic start;

  assign at_end = active & diagonal_final;
  assign start = blk_avail & walk_allow & (~active | at_end);
  assign walk_start = start;
  assign walk_desc = blk_desc;

  // segment bounds of diagonal + 2, loaded when the walk moves to diagonal + 1
  logic [7:0] ahead_row_first;
  logic [4:0] ahead_diagonal_segment;
  logic [2:0] ahead_segment_first;
  logic [2:0] ahead_segment_last;

  assign ahead_row_first = {1'b0, diagonal} + row_offset;
  assign ahead_diagonal_segment = 5'(({1'b0, diagonal} + 8'd2) >> 3);
  assign ahead_segment_first = ahead_row_first[7] ? 3'd0 : 3'(ahead_row_first >> 3);
  assign ahead_segment_last = (ahead_diagonal_segment > {2'b00, height_segment_last}) ? height_segment_last : ahead_diagonal_segment[2:0];

  logic segment_end;

  assign segment_end = segment == segment_last;

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (at_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      diagonal <= '0;
      diagonal_mod3 <= '0;
      segment <= '0;
      segment_last <= '0;
      next_segment_first <= '0;
      next_segment_last <= '0;
      diagonal_final <= 1'b0;
      width_groups <= start_width[6:2];
      height_groups <= start_height[6:2];
      height_segment_last <= height_code[3:1];
      row_offset_groups <= 6'((8'd3 - {1'b0, start_width}) >> 2);
      final_previous_groups <= 5'((start_dimension_sum - 8'd3) >> 2);
      half <= blk_half;
    end else if (active) begin
      if (!segment_end) begin
        segment <= segment + 3'd1;
      end else begin
        diagonal <= diagonal + 7'd1;
        diagonal_mod3 <= (diagonal_mod3 == 2'd2) ? 2'd0 : diagonal_mod3 + 2'd1;
        segment <= next_segment_first;
        segment_last <= next_segment_last;
        next_segment_first <= ahead_segment_first;
        next_segment_last <= ahead_segment_last;
        diagonal_final <= diagonal == final_previous;
      end
    end
  end

  // bank view: bank b serves lane (d - b) mod 8, row 8j + lane, column d - row
  logic [4:0] column_group_base;
  logic [7:0] bank_enable;
  logic [7:0] bank_row;
  logic [63:0] bank_addr;

  assign column_group_base = {1'b0, diagonal[6:3]} - {2'b00, segment};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] lane;
      logic [4:0] column_group;
      logic [6:0] column;
      logic [5:0] row;
      lane = diagonal[2:0] - 3'(bank);
      column_group = column_group_base - {4'b0000, 3'(bank) > diagonal[2:0]};
      column = {column_group[3:0], 3'(bank)};
      row = {segment, lane};
      bank_enable[bank] = active & ~column_group[4] & (column < width) & ({1'b0, row} < height);
      bank_row[bank] = lane[0];
      bank_addr[bank*8 +: 8] = {column_group[2:0], segment, lane[2:1]};
    end
  end

  // lane view for the crossbar
  logic [7:0] column_base;
  logic [7:0] lane_valid;
  logic [7:0] lane_has_left;
  logic [7:0] lane_has_top;

  assign column_base = {column_group_base, diagonal[2:0]};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] column;
      logic [5:0] row;
      column = column_base - 8'(lane);
      row = {segment, 3'(lane)};
      lane_valid[lane] = active & ~column[7] & (column[6:0] < width) & ({1'b0, row} < height);
      lane_has_left[lane] = ~column[7] & (column[6:0] != 7'd0);
      lane_has_top[lane] = row != 6'd0;
    end
  end

  // issue and control pipeline, stage 1 to stage 4
  logic [FLAG_W-1:0] flag_pipe [STAGES];
  logic [INFO_W-1:0] info_pipe [STAGES];
  logic [FLAG_W-1:0] issue_flags;
  logic [INFO_W-1:0] issue_info;

  assign issue_flags = {lane_valid, at_end, active & (diagonal == 7'd0), active};
  assign issue_info = {lane_has_top, lane_has_left, diagonal_mod3, diagonal[0], segment, diagonal[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        flag_pipe[stage] <= '0;
      end
    end else begin
      rd_en <= bank_enable;
      flag_pipe[0] <= issue_flags;
      for (int stage = 1; stage < STAGES; stage++) begin
        flag_pipe[stage] <= flag_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= bank_row;
    rd_addr <= bank_addr;
    rd_half <= half;
    info_pipe[0] <= issue_info;
    for (int stage = 1; stage < STAGES; stage++) begin
      info_pipe[stage] <= info_pipe[stage-1];
    end
  end

  // the last read of a block reaches the SRAM when its stage 2 register is loaded
  assign rd_release = flag_pipe[1][2];

  assign xb_any = flag_pipe[STAGES-1][0];
  assign xb_first = flag_pipe[STAGES-1][1];
  assign xb_last = flag_pipe[STAGES-1][2];
  assign xb_valid = flag_pipe[STAGES-1][10:3];
  assign xb_rot = info_pipe[STAGES-1][2:0];
  assign xb_seg = info_pipe[STAGES-1][5:3];
  assign xb_slot2 = info_pipe[STAGES-1][6];
  assign xb_slot3 = info_pipe[STAGES-1][8:7];
  assign xb_has_left = info_pipe[STAGES-1][16:9];
  assign xb_has_top = info_pipe[STAGES-1][24:17];

  always_comb begin
    busy = active;
    for (int stage = 0; stage < STAGES; stage++) begin
      busy = busy | flag_pipe[stage][0];
    end
  end

endmodule
