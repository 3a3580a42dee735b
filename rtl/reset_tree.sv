module reset_tree #(
  parameter int NUNIT = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_port,
  output logic             port_hold,
  output logic [NUNIT-1:0] rst_unit,
  output logic             gate_force
);

  logic rst_entry;
  logic rst_l1;

  always_ff @(posedge clk) begin
    rst_entry <= ~rst_n;
    rst_l1 <= rst_entry;
  end

  // one register per unit group, kept so that synthesis does not merge the copies
  for (genvar unit = 0; unit < NUNIT; unit++) begin : g_unit
    logic rst_copy;

    (* keep *) always_ff @(posedge clk) begin
      rst_copy <= rst_l1;
    end

    assign rst_unit[unit] = rst_copy;
  end

  assign rst_port = rst_entry;
  // rst_l1 bridges the gap between entry and unit copies after a single low sample
  assign port_hold = rst_entry | rst_l1 | rst_unit[0];
  assign gate_force = rst_l1 | rst_unit[0];

endmodule
