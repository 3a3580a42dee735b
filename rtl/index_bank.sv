module index_bank #(
  parameter int C = 4
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,
  input  logic           rd_en,
  input  logic           rd_half,
  input  logic           rd_row,
  input  logic [7:0]     rd_addr,
  input  logic           wr_en,
  input  logic           wr_half,
  input  logic [7:0]     wr_addr,
  input  logic [31:0]    wr_data,
  output logic [3*C-1:0] rd_data
);

  localparam int P = 3 * C;

  // stage 2: one register set beside each SRAM
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr [2];
  logic [31:0] wdata [2];
  logic [31:0] rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        ce[half] <= (rd_en & (rd_half == 1'(half))) | (wr_en & (wr_half == 1'(half)));
        we[half] <= wr_en & (wr_half == 1'(half));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      addr[half] <= (rd_en & (rd_half == 1'(half))) ? rd_addr : wr_addr;
      wdata[half] <= wr_data;
    end
  end

  sram_256x32 u_sram_half0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[0]),
    .we          (we[0]),
    .addr        (addr[0]),
    .wdata       (wdata[0]),
    .rdata       (rdata[0])
  );

  sram_256x32 u_sram_half1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[1]),
    .we          (we[1]),
    .addr        (addr[1]),
    .wdata       (wdata[1]),
    .rdata       (rdata[1])
  );

  // read tracking through stages 2 and 3
  logic [1:0] read;
  logic [1:0] read_half;
  logic [1:0] read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= '0;
    end else begin
      read <= {read[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    read_half <= {read_half[0], rd_half};
    read_row <= {read_row[0], rd_row};
  end

  // stage 4: pixel of the SRAM that was read
  logic [2*P-1:0] word;

  assign word = read_half[1] ? rdata[1][2*P-1:0] : rdata[0][2*P-1:0];

  always_ff @(posedge clk) begin
    if (read[1]) begin
      rd_data <= read_row[1] ? word[2*P-1:P] : word[P-1:0];
    end
  end

  // a single-port SRAM must never see a read and a write in one cycle
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && rd_en && wr_en) begin
      assert (rd_half != wr_half);
    end
  end
`endif

endmodule
