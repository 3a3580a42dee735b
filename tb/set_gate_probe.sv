module set_gate_probe (
  input logic gated_clk
);

  // the holding set gates are found by instance name, which the flat netlist of the mutant draw keeps
  int set_gate = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "g_set[" && path.substr(i + 7, i + 7) == "]") set_gate = path.substr(i + 6, i + 6).atoi();
    end
    if (set_gate >= 0) rate_est_tb.set_gate_check.gates++;
  end

  always @(posedge gated_clk) begin
    if (set_gate >= 0) rate_est_tb.set_gate_check.edges[set_gate]++;
  end

endmodule

// A block's counts are clocked into a holding set once, at its load, so after the power-up reset the two
// set gates pass exactly one edge for every map result. With no map result
// outstanding they pass none. Runs with a second reset are checked up to that reset, since a reset
// abandons blocks in flight.
module set_gate_check;

  int     gates = 0;
  int     edges [2] = '{0, 0};
  int     base_edges = 0;
  bit     counting = 0;
  bit     idle = 0;
  int     idle_edges = 0;
  longint checks = 0;
  int     reported = 0;

  function automatic int total();
    return edges[0] + edges[1];
  endfunction

  always @(negedge rate_est_tb.clk) begin
    if (rate_est_tb.edge_count == 2 && gates != 2) begin
      $display("BENCH FAIL: %0d probes found a holding set clock gate, expected 2", gates);
      $error("holding set gate probes");
    end
    if (!counting && rate_est_tb.reset_number == 1 && rate_est_tb.edge_count == rate_est_tb.reset_b + 5) begin
      counting = 1;
      base_edges = total();
    end
    if (rate_est_tb.reset_number > 1) counting = 0;
    if (counting && idle) begin
      if (total() != idle_edges) begin
        $display("BENCH FAIL: holding set clock gate open at edge %0d with every map result taken", rate_est_tb.edge_count - 1);
        $error("holding set gate open while idle");
      end
      if (total() - base_edges != rate_est_tb.map_results) begin
        $display("BENCH FAIL: holding set gates passed %0d edges for %0d map results, expected %0d",
                 total() - base_edges, rate_est_tb.map_results, rate_est_tb.map_results);
        $error("holding set gate edges per result");
      end
      if (rate_est_tb.map_results != reported) begin
        $display("holding set clock gates: %0d edges for %0d map results, closed in %0d idle cycles so far",
                 total() - base_edges, rate_est_tb.map_results, checks);
        reported = rate_est_tb.map_results;
      end
      checks++;
    end
    idle_edges = total();
    idle = counting && !rate_est_tb.reset_span(rate_est_tb.edge_count) && rate_est_tb.map_queue.size() == 0;
  end

endmodule

bind ICGx1_ASAP7_75t_L set_gate_probe u_set_gate_probe (.gated_clk (GCLK));
bind rate_est_tb set_gate_check set_gate_check ();
