`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 512;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic map_ready, res_map_valid, pal_ready, res_color_valid, bv_ready, res_bv_valid, reg_ack;
  logic [7:0] res_map_id, res_color_id, res_bv_id;
  logic [71:0] res_map_cost;
  logic [2:0] res_color_cand;
  logic [23:0] res_color_cost;
  logic [95:0] res_bv_cost;
  logic [3:0] res_bv_ref;
  logic [31:0] reg_rdata;

  rate_est dut (
    .clk(clk), .rst_n(rst_n),
    .map_valid(1'b0), .map_ready(map_ready), .map_index(72'd0), .map_tag(32'd0),
    .res_map_valid(res_map_valid), .res_map_ready(1'b0), .res_map_id(res_map_id), .res_map_cost(res_map_cost),
    .pal_valid(1'b0), .pal_ready(pal_ready), .pal_id(8'd0), .pal_cand(3'd0), .pal_plane(1'b0), .pal_size(3'd0),
    .pal_color_a(80'd0), .pal_color_b(80'd0), .pal_cache(160'd0), .pal_cache_count(5'd0),
    .res_color_valid(res_color_valid), .res_color_ready(1'b0), .res_color_id(res_color_id),
    .res_color_cand(res_color_cand), .res_color_cost(res_color_cost),
    .bv_valid(1'b0), .bv_ready(bv_ready), .bv_id(8'd0), .bv_mask(4'd0), .bv_vector(128'd0), .bv_ref(64'd0),
    .res_bv_valid(res_bv_valid), .res_bv_ready(1'b0), .res_bv_id(res_bv_id), .res_bv_cost(res_bv_cost),
    .res_bv_ref(res_bv_ref),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int errors;
  int checked;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      invert[chain] = length[chain] % 2;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // inputs change at the falling edge, outputs are sampled before the rising edge
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ invert[chain]);
            end
            errors++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s", chain, length[chain], invert[chain] ? "inverting" : "not inverting");
    end
    if (errors == 0 && checked == CHAINS * EXTRA) begin
      $display("SCAN SHIFT PASS: %0d bits checked", checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
