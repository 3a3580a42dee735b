module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             accept;
  logic             main_load;

  assign accept = in_valid & ready_q;

  // out_ready drives only load enables, which keeps the logic behind the port input shallow
  assign main_load = out_ready | ~main_valid;

  // handshake
  always_ff @(posedge clk) begin
    if (rst | hold) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid | accept;
      end
    end
  end

  // ready also samples the rst_n pin, one edge ahead of rst, so that no transfer completes after the first edge of reset
  always_ff @(posedge clk) begin
    if (~rst_n | rst | hold) begin
      ready_q <= 1'b0;
    end else if (main_load) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~(spare_valid | accept);
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
  end

  // the spare register follows the input while it is empty
  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
