module reg_block #(
  parameter int C = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [6:0]  tbl_word,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,
  output logic        vc_wr_en,
  output logic [4:0]  vc_wr_index,
  output logic [31:0] vc_wr_data,
  output logic [4:0]  vc_rd_index,
  input  logic [31:0] vc_rd_data,
  input  logic [4:0]  status
);

  localparam logic [31:0] ID_VALUE = 32'h5245_0100 + 32'(C);
  localparam int TABLE_WORDS = 92;
  localparam int VCOST_WORDS = 19;

  // entry registers
  logic        hold_delay;
  logic        request;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic [4:0]  status_sample;

  // requests sampled in the cycle after hold falls are dropped as well, so the first is taken four edges after reset ends
  always_ff @(posedge clk) begin
    hold_delay <= hold;
    if (hold | hold_delay) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // the fields are taken with the first sample of a request and held until its access ends, because a hub may
  // drop a request cut by reset while its table access is still waiting for the port
  logic table_wait;
  logic fields_open;

  assign fields_open = ~request & ~table_wait;

  always_ff @(posedge clk) begin
    if (fields_open) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
    status_sample <= status;
  end

  // decode
  logic is_id;
  logic is_status;
  logic is_table;
  logic is_vcost;
  logic table_access;

  assign is_id = addr == 12'h000;
  assign is_status = addr == 12'h001;
  assign is_table = (addr[11:8] == 4'h1) & (addr[7:1] < 7'(TABLE_WORDS));
  assign is_vcost = (addr[11:5] == 7'h10) & (addr[4:0] < 5'(VCOST_WORDS));
  assign table_access = is_table & (~write | addr[0]);

  // access control
  logic simple;
  logic wait_low;
  logic accept;
  logic simple_done;
  logic table_done;

  assign accept = request & ~hold & ~wait_low & ~simple & ~table_wait;
  assign simple_done = simple;
  assign table_done = table_wait & tbl_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      simple <= 1'b0;
      table_wait <= 1'b0;
      wait_low <= 1'b0;
      vc_wr_en <= 1'b0;
    end else begin
      simple <= accept & ~table_access;
      vc_wr_en <= accept & is_vcost & write;
      if (accept & table_access) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end
      if (simple_done | table_done) begin
        wait_low <= 1'b1;
      end else if (~request) begin
        wait_low <= 1'b0;
      end
    end
  end

  // table staging half
  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (accept & is_table & write & ~addr[0]) begin
      staging <= wdata;
    end
  end

  // read data
  logic [31:0] vcost_word;
  logic [31:0] simple_value;
  logic [31:0] table_value;

  // VCOST[18] holds bytes 72 to 75, and only 72 and 73 exist
  assign vcost_word = (addr[4:0] == 5'(VCOST_WORDS - 1)) ? {16'h0000, vc_rd_data[15:0]} : vc_rd_data;

  always_comb begin
    simple_value = '0;
    if (is_id) begin
      simple_value = ID_VALUE;
    end
    if (is_status) begin
      simple_value = {27'd0, status_sample};
    end
    if (is_vcost) begin
      simple_value = vcost_word;
    end
  end

  assign table_value = addr[0] ? tbl_rdata[63:32] : tbl_rdata[31:0];

  // acknowledge, with read data zero outside the acknowledge cycle
  always_ff @(posedge clk) begin
    if (hold) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= simple_done | table_done;
    end
  end

  always_ff @(posedge clk) begin
    if (~hold & simple_done & ~write) begin
      reg_rdata <= simple_value;
    end else if (~hold & table_done & ~write) begin
      reg_rdata <= table_value;
    end else begin
      reg_rdata <= '0;
    end
  end

  assign tbl_req = table_wait;
  assign tbl_write = write;
  assign tbl_word = addr[7:1];
  assign tbl_wdata = {wdata, staging};
  assign vc_wr_index = addr[4:0];
  assign vc_wr_data = wdata;
  assign vc_rd_index = addr[4:0];

endmodule
