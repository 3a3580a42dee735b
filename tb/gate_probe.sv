module gate_probe (
  input logic gated_clk
);

  // the walk gate is found by its instance name, which the flat netlist of the mutant draw keeps as an escaped name
  bit walk_gate = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 11 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_gate_walk") walk_gate = 1;
    end
    if (walk_gate) rate_est_tb.walk_gates++;
  end

  always @(posedge gated_clk) begin
    if (walk_gate) rate_est_tb.walk_edges++;
  end

endmodule
