module lane_crossbar #(
  parameter int C = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [24*C-1:0]   bank_data,
  input  logic              xb_any,
  input  logic              xb_first,
  input  logic              xb_last,
  input  logic [2:0]        xb_rot,
  input  logic [2:0]        xb_seg,
  input  logic              xb_slot2,
  input  logic [1:0]        xb_slot3,
  input  logic [7:0]        xb_valid,
  input  logic [7:0]        xb_has_left,
  input  logic [7:0]        xb_has_top,
  output logic              ln_any,
  output logic              ln_first,
  output logic              ln_last,
  output logic [7:0]        ln_valid,
  output logic [7:0]        ln_has_left,
  output logic [7:0]        ln_has_top,
  output logic [24*C-1:0]   ln_pix,
  output logic [24*C-1:0]   ln_left,
  output logic [24*C-1:0]   ln_top,
  output logic [24*C-1:0]   ln_topleft
);

  localparam int P = 3 * C;

  // rotation: lane i takes bank (rot - i) mod 8
  logic [P-1:0] lane_data [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] bank;
      bank = xb_rot - 3'(lane);
      lane_data[lane] = bank_data[bank*P +: P];
    end
  end

  // neighbor history by segment: lanes 0 to 6 keep diagonals d-1 and d-2 in slot d mod 2.
  // Lane 7 keeps three diagonals in slot d mod 3, because segment j+1 reads it after
  // segment j has already stored diagonal d.
  logic [P-1:0] history_pair [8][7][2];
  logic [P-1:0] history_last [8][3];

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 8; segment++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (xb_any && xb_seg == 3'(segment) && xb_slot2 == 1'(slot)) begin
          for (int lane = 0; lane < 7; lane++) begin
            history_pair[segment][lane][slot] <= lane_data[lane];
          end
        end
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (xb_any && xb_seg == 3'(segment) && xb_slot3 == 2'(slot)) begin
          history_last[segment][slot] <= lane_data[7];
        end
      end
    end
  end

  // history read
  logic [2:0] segment_above;
  logic       pair_back1;
  logic       pair_back2;
  logic [1:0] last_back1;
  logic [1:0] last_back2;

  assign segment_above = xb_seg - 3'd1;
  assign pair_back1 = ~xb_slot2;
  assign pair_back2 = xb_slot2;
  assign last_back1 = (xb_slot3 == 2'd0) ? 2'd2 : xb_slot3 - 2'd1;
  assign last_back2 = (xb_slot3 == 2'd2) ? 2'd0 : xb_slot3 + 2'd1;

  logic [P-1:0] pair_d1 [7];
  logic [P-1:0] pair_d2 [7];
  logic [P-1:0] last_d1;
  logic [P-1:0] above_d1;
  logic [P-1:0] above_d2;

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      pair_d1[lane] = history_pair[xb_seg][lane][pair_back1];
      pair_d2[lane] = history_pair[xb_seg][lane][pair_back2];
    end
    last_d1 = history_last[xb_seg][last_back1];
    above_d1 = history_last[segment_above][last_back1];
    above_d2 = history_last[segment_above][last_back2];
  end

  logic [P-1:0] left_next [8];
  logic [P-1:0] top_next [8];
  logic [P-1:0] topleft_next [8];

  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      left_next[lane] = pair_d1[lane];
      top_next[lane+1] = pair_d1[lane];
      topleft_next[lane+1] = pair_d2[lane];
    end
    left_next[7] = last_d1;
    top_next[0] = above_d1;
    topleft_next[0] = above_d2;
  end

  // stage 5 lane registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ln_any <= 1'b0;
      ln_first <= 1'b0;
      ln_last <= 1'b0;
      ln_valid <= '0;
    end else begin
      ln_any <= xb_any;
      ln_first <= xb_first;
      ln_last <= xb_last;
      ln_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    ln_has_left <= xb_has_left;
    ln_has_top <= xb_has_top;
    for (int lane = 0; lane < 8; lane++) begin
      ln_pix[lane*P +: P] <= lane_data[lane];
      ln_left[lane*P +: P] <= left_next[lane];
      ln_top[lane*P +: P] <= top_next[lane];
      ln_topleft[lane*P +: P] <= topleft_next[lane];
    end
  end

endmodule
