module map_writer #(
  parameter int C = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [24*C-1:0]   in_index,
  input  logic [22+3*C:0]   in_tag,
  output logic [7:0]        wr_en,
  output logic              wr_half,
  output logic [7:0]        wr_addr,
  output logic [24*C-1:0]   wr_col_data,
  output logic              blk_avail,
  output logic              blk_half,
  output logic [21+3*C:0]   blk_desc,
  input  logic              walk_start,
  input  logic              rd_release,
  output logic              busy
);

  localparam int DESC_W = 22 + 3 * C;
  localparam int FIRST_BIT = 22 + 3 * C;

  // half states: full is written and waiting for the walker, taken is being walked
  logic [1:0]        full;
  logic [1:0]        taken;
  logic              fill_half;
  logic              walk_half;
  logic              release_half;
  logic [DESC_W-1:0] desc [2];

  // open block
  logic       open;
  logic [3:0] width_code;
  logic [3:0] height_code;
  logic [3:0] column_group;
  logic [4:0] row_pair;

  logic accept;
  logic first;
  logic write;
  logic last;

  assign in_ready = ~full[fill_half] & ~taken[fill_half];
  assign accept = in_valid & in_ready;
  assign first = in_tag[FIRST_BIT];
  assign write = accept & (first | open);
  assign last = accept & ~first & open & (column_group == width_code) & (row_pair == {height_code, 1'b1});

  // group position in raster order of groups
  logic [3:0] group_column;
  logic [4:0] group_row;

  assign group_column = first ? 4'd0 : column_group;
  assign group_row = first ? 5'd0 : row_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (accept) begin
      open <= first | (open & ~last);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      if (group_column == (first ? in_tag[11:8] : width_code)) begin
        column_group <= '0;
        row_pair <= group_row + 5'd1;
      end else begin
        column_group <= group_column + 4'd1;
        row_pair <= group_row;
      end
    end
    if (accept & first) begin
      width_code <= in_tag[11:8];
      height_code <= in_tag[15:12];
    end
  end

  // half bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      taken <= '0;
      fill_half <= 1'b0;
      walk_half <= 1'b0;
      release_half <= 1'b0;
    end else begin
      if (last) begin
        full[fill_half] <= 1'b1;
        fill_half <= ~fill_half;
      end
      if (walk_start) begin
        full[walk_half] <= 1'b0;
        taken[walk_half] <= 1'b1;
        walk_half <= ~walk_half;
      end
      if (rd_release) begin
        taken[release_half] <= 1'b0;
        release_half <= ~release_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept & first) begin
      desc[fill_half] <= in_tag[DESC_W-1:0];
    end
  end

  assign blk_avail = full[walk_half];
  assign blk_half = walk_half;
  assign blk_desc = desc[walk_half];
  assign busy = open | (|full) | (|taken);

  // write register: column 4k + j goes to bank 4 (k mod 2) + j at address 32 (k div 2) + m
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= '0;
    end else begin
      wr_en <= write ? (group_column[0] ? 8'hf0 : 8'h0f) : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    wr_half <= fill_half;
    wr_addr <= {group_column[3:1], group_row};
    wr_col_data <= in_index;
  end

endmodule
