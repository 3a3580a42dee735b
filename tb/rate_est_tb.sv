module rate_est_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int C = 3;
  localparam int TAG_W = 23 + 3 * C;
  localparam int MAP_W = TAG_W + 24 * C;
  localparam int MAP_EXP_W = 8 + 24 * C;
  localparam int PAL_W = 340;
  localparam int PAL_EXP_W = 35;
  localparam int BV_W = 204;
  localparam int BV_EXP_W = 108;
  localparam int REG_LINE_W = 44;

  localparam int MAP_DEPTH = 32768;
  localparam int BLOCK_DEPTH = 4096;
  localparam int STREAM_DEPTH = 8192;
  localparam int REG_DEPTH = 1024;

  localparam logic [31:0] ID_VALUE = 32'h5245_0100 + C;
  localparam int TABLE_WORDS = 92;
  localparam int VCOST_WORDS = 19;
  localparam int BLOCK_CYCLES_64 = 568;
  localparam int COSTING_CYCLES = 12;

  // result latencies with the units idle and every ready high, from the input transfer (map: last group plus walk)
  localparam int COLOR_LATENCY = 7;
  localparam int VECTOR_LATENCY = 7;
  localparam int MAP_LATENCY = 29;

  // register port, reg_ack high in the cycle after edge t plus these, t being the first sample of the request
  localparam int SIMPLE_WAIT = 2;
  localparam int TABLE_IDLE_WAIT = 4;
  localparam int TABLE_WAIT_LIMIT = 15;
  localparam int REG_TIMEOUT = 2000;

  localparam int STALL_LIMIT = 30000;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  // clock
  logic clk = 1'b0;
  real  period_ns = 0.889;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // design under test
  logic                 rst_n = 1'b0;
  logic                 map_valid = 1'b0;
  logic                 map_ready;
  logic [24*C-1:0]      map_index = '0;
  logic [TAG_W-1:0]     map_tag = '0;
  logic                 res_map_valid;
  logic                 res_map_ready = 1'b0;
  logic [7:0]           res_map_id;
  logic [24*C-1:0]      res_map_cost;
  logic                 pal_valid = 1'b0;
  logic                 pal_ready;
  logic [7:0]           pal_id = '0;
  logic [2:0]           pal_cand = '0;
  logic                 pal_plane = 1'b0;
  logic [2:0]           pal_size = '0;
  logic [79:0]          pal_color_a = '0;
  logic [79:0]          pal_color_b = '0;
  logic [159:0]         pal_cache = '0;
  logic [4:0]           pal_cache_count = '0;
  logic                 res_color_valid;
  logic                 res_color_ready = 1'b0;
  logic [7:0]           res_color_id;
  logic [2:0]           res_color_cand;
  logic [23:0]          res_color_cost;
  logic                 bv_valid = 1'b0;
  logic                 bv_ready;
  logic [7:0]           bv_id = '0;
  logic [3:0]           bv_mask = '0;
  logic [127:0]         bv_vector = '0;
  logic [63:0]          bv_ref = '0;
  logic                 res_bv_valid;
  logic                 res_bv_ready = 1'b0;
  logic [7:0]           res_bv_id;
  logic [95:0]          res_bv_cost;
  logic [3:0]           res_bv_ref;
  logic                 reg_req = 1'b0;
  logic                 reg_write = 1'b0;
  logic [11:0]          reg_addr = '0;
  logic [31:0]          reg_wdata = '0;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  rate_est dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_index       (map_index),
    .map_tag         (map_tag),
    .res_map_valid   (res_map_valid),
    .res_map_ready   (res_map_ready),
    .res_map_id      (res_map_id),
    .res_map_cost    (res_map_cost),
    .pal_valid       (pal_valid),
    .pal_ready       (pal_ready),
    .pal_id          (pal_id),
    .pal_cand        (pal_cand),
    .pal_plane       (pal_plane),
    .pal_size        (pal_size),
    .pal_color_a     (pal_color_a),
    .pal_color_b     (pal_color_b),
    .pal_cache       (pal_cache),
    .pal_cache_count (pal_cache_count),
    .res_color_valid (res_color_valid),
    .res_color_ready (res_color_ready),
    .res_color_id    (res_color_id),
    .res_color_cand  (res_color_cand),
    .res_color_cost  (res_color_cost),
    .bv_valid        (bv_valid),
    .bv_ready        (bv_ready),
    .bv_id           (bv_id),
    .bv_mask         (bv_mask),
    .bv_vector       (bv_vector),
    .bv_ref          (bv_ref),
    .res_bv_valid    (res_bv_valid),
    .res_bv_ready    (res_bv_ready),
    .res_bv_id       (res_bv_id),
    .res_bv_cost     (res_bv_cost),
    .res_bv_ref      (res_bv_ref),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // edge numbering: inside a posedge process edge_count is the number of the current edge
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // failure and end of run
  string test_name = "";

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d)", test_name, message, edge_count);
    $error("%s", message);
    $finish;
  endtask

  // case files
  logic [31:0]           case_count [8];
  logic [MAP_W-1:0]      map_mem [MAP_DEPTH];
  logic [MAP_EXP_W-1:0]  map_exp [BLOCK_DEPTH];
  logic [MAP_EXP_W-1:0]  map_exp2 [BLOCK_DEPTH];
  logic [PAL_W-1:0]      pal_mem [STREAM_DEPTH];
  logic [PAL_EXP_W-1:0]  pal_exp [STREAM_DEPTH];
  logic [BV_W-1:0]       bv_mem [STREAM_DEPTH];
  logic [BV_EXP_W-1:0]   bv_exp [STREAM_DEPTH];
  logic [BV_EXP_W-1:0]   bv_exp2 [STREAM_DEPTH];
  logic [REG_LINE_W-1:0] regs_mem [REG_DEPTH];
  logic [REG_LINE_W-1:0] regs2_mem [REG_DEPTH];

  int map_count = 0;
  int pal_count = 0;
  int bv_count = 0;
  int regs_count = 0;
  int regs2_count = 0;

  function automatic string case_path(input string suffix);
    return $sformatf("tests/cases/%s.%s.hex", test_name, suffix);
  endfunction

  task automatic load_file(input string suffix);
    int fd;
    fd = $fopen(case_path(suffix), "r");
    if (fd == 0) fail($sformatf("case file %s is missing", case_path(suffix)));
    $fclose(fd);
  endtask

  task automatic load_case();
    load_file("count");
    load_file("map");
    load_file("map_exp");
    load_file("map_exp2");
    load_file("pal");
    load_file("pal_exp");
    load_file("bv");
    load_file("bv_exp");
    load_file("bv_exp2");
    load_file("regs");
    load_file("regs2");
    for (int i = 0; i < 8; i++) case_count[i] = 'x;
    $readmemh(case_path("count"), case_count);
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(case_count[i])) fail($sformatf("%s holds fewer than eight lines", case_path("count")));
    end
    map_count = case_count[0];
    pal_count = case_count[2];
    bv_count = case_count[3];
    regs_count = case_count[4];
    regs2_count = case_count[5];
    if (map_count > MAP_DEPTH || case_count[1] > BLOCK_DEPTH || pal_count > STREAM_DEPTH
        || bv_count > STREAM_DEPTH || regs_count > REG_DEPTH || regs2_count > REG_DEPTH)
      fail("case is larger than the testbench memories");
    if (map_count > 0) $readmemh(case_path("map"), map_mem, 0, map_count - 1);
    if (case_count[1] > 0) $readmemh(case_path("map_exp"), map_exp, 0, case_count[1] - 1);
    if (case_count[1] > 0 && regs2_count > 0) $readmemh(case_path("map_exp2"), map_exp2, 0, case_count[1] - 1);
    if (pal_count > 0) begin
      $readmemh(case_path("pal"), pal_mem, 0, pal_count - 1);
      $readmemh(case_path("pal_exp"), pal_exp, 0, pal_count - 1);
    end
    if (bv_count > 0) begin
      $readmemh(case_path("bv"), bv_mem, 0, bv_count - 1);
      $readmemh(case_path("bv_exp"), bv_exp, 0, bv_count - 1);
      if (regs2_count > 0) $readmemh(case_path("bv_exp2"), bv_exp2, 0, bv_count - 1);
    end
    if (regs_count > 0) $readmemh(case_path("regs"), regs_mem, 0, regs_count - 1);
    if (regs2_count > 0) $readmemh(case_path("regs2"), regs2_mem, 0, regs2_count - 1);
  endtask

  // block geometry from a tag
  function automatic int block_width(input logic [TAG_W-1:0] tag);
    return (int'(tag[11:8]) + 1) * 4;
  endfunction

  function automatic int block_height(input logic [TAG_W-1:0] tag);
    return (int'(tag[15:12]) + 1) * 4;
  endfunction

  function automatic int block_groups(input logic [TAG_W-1:0] tag);
    return block_width(tag) / 4 * block_height(tag) / 2;
  endfunction

  function automatic int walk_cycles(input logic [TAG_W-1:0] tag);
    return block_height(tag) + (block_height(tag) + 7) / 8 * (block_width(tag) - 1);
  endfunction

  // blocks of the map stream
  int               line_block [MAP_DEPTH];
  int               line_walk [MAP_DEPTH];
  logic [TAG_W-1:0] block_tag [BLOCK_DEPTH];
  int               block_count = 0;
  int               total_walk = 0;

  task automatic index_blocks();
    int open;
    int groups;
    int total;
    int start;
    logic [TAG_W-1:0] tag;
    open = 0;
    groups = 0;
    total = 0;
    start = 0;
    block_count = 0;
    for (int i = 0; i < map_count; i++) begin
      tag = map_mem[i][MAP_W-1 -: TAG_W];
      line_block[i] = -1;
      line_walk[i] = 0;
      if (tag[TAG_W-1]) begin
        open = 1;
        start = i;
        groups = 1;
        total = block_groups(tag);
      end else if (open) begin
        groups++;
      end
      if (open) line_walk[i] = walk_cycles(map_mem[start][MAP_W-1 -: TAG_W]);
      if (open && groups == total) begin
        if (block_count >= BLOCK_DEPTH) fail("too many blocks for the testbench memories");
        line_block[start] = block_count;
        block_tag[block_count] = map_mem[start][MAP_W-1 -: TAG_W];
        total_walk += walk_cycles(block_tag[block_count]);
        block_count++;
        open = 0;
      end
    end
    if (block_count != case_count[1])
      fail($sformatf("map stream holds %0d complete blocks, count file says %0d", block_count, case_count[1]));
    for (int b = 0; b < block_count; b++) begin
      if (map_exp[b][MAP_EXP_W-1 -: 8] !== block_tag[b][7:0])
        fail($sformatf("map_exp line %0d has id %h, block has id %h", b, map_exp[b][MAP_EXP_W-1 -: 8], block_tag[b][7:0]));
    end
  endtask

  // reset bookkeeping: edge A samples rst_n low first, edge B samples it high first
  longint reset_a = 0;
  longint reset_b = NEVER;
  int     reset_number = 0;

  // the sequence drives its inputs at the falling edge, where edge_count numbers the next rising edge
  task automatic wait_edge(input longint target);
    @(negedge clk);
    while (edge_count < target) @(negedge clk);
  endtask

  // input transfers that complete at edge A are the last ones, and they are discarded
  function automatic bit dropped_edge(input longint e);
    return e == reset_a;
  endfunction

  function automatic string reset_text();
    if (reset_b == NEVER) return $sformatf("reset %0d (A %0d, B not yet)", reset_number, reset_a);
    return $sformatf("reset %0d (A %0d, B %0d)", reset_number, reset_a, reset_b);
  endfunction

  function automatic bit reset_span(input longint e);
    return e >= reset_a + 1 && e <= reset_b + 4;
  endfunction

  // reset window: input readies low from the cycle after edge A, results and reg_ack from the cycle after A+1
  always @(posedge clk) begin
    string taken;
    if (edge_count == reset_a + 1) begin
      taken = "";
      if (map_valid === 1'b1 && map_ready === 1'b1) taken = {taken, " map"};
      if (pal_valid === 1'b1 && pal_ready === 1'b1) taken = {taken, " pal"};
      if (bv_valid === 1'b1 && bv_ready === 1'b1) taken = {taken, " bv"};
      if (taken != "")
        fail($sformatf("input transfer completed at edge A+1 of %s:%s", reset_text(), taken));
    end
    if (edge_count >= reset_a + 1 && edge_count <= reset_b + 3) begin
      if (map_ready !== 1'b0 || pal_ready !== 1'b0 || bv_ready !== 1'b0)
        fail($sformatf("input ready not low inside %s: map %b pal %b bv %b",
                       reset_text(), map_ready, pal_ready, bv_ready));
    end
    if (edge_count >= reset_a + 2 && edge_count <= reset_b + 3) begin
      if (res_map_valid !== 1'b0 || res_color_valid !== 1'b0 || res_bv_valid !== 1'b0)
        fail($sformatf("result valid not low inside %s: map %b color %b bv %b",
                       reset_text(), res_map_valid, res_color_valid, res_bv_valid));
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack not low inside %s", reset_text()));
    end
    if (edge_count == reset_b + 4) begin
      if (map_ready !== 1'b1 || pal_ready !== 1'b1 || bv_ready !== 1'b1)
        fail($sformatf("input ready not high in the cycle after B+3 of reset %0d (B %0d): map %b pal %b bv %b",
                       reset_number, reset_b, map_ready, pal_ready, bv_ready));
      if (res_map_valid !== 1'b0 || res_color_valid !== 1'b0 || res_bv_valid !== 1'b0 || reg_ack !== 1'b0)
        fail($sformatf("output raised in the cycle after B+3 of reset %0d", reset_number));
    end
  end

  // register shadow
  logic [63:0] table_shadow [TABLE_WORDS];
  bit          table_known [TABLE_WORDS];
  logic [31:0] staging_shadow = '0;
  logic [31:0] vcost_shadow [VCOST_WORDS];
  bit          vcost_known [VCOST_WORDS];

  function automatic int table_word(input logic [11:0] address);
    if (address >= 12'h100 && address < 12'h100 + 2 * TABLE_WORDS) return (int'(address) - 'h100) / 2;
    return -1;
  endfunction

  function automatic int vcost_word(input logic [11:0] address);
    if (address >= 12'h200 && address < 12'h200 + VCOST_WORDS) return int'(address) - 'h200;
    return -1;
  endfunction

  function automatic logic [31:0] vcost_visible(input int index, input logic [31:0] value);
    if (index == VCOST_WORDS - 1) return {16'h0, value[15:0]};
    return value;
  endfunction

  // first samples of the first and last changing writes of a register set written during traffic
  bit     track_windows = 0;
  longint map_window_open = NEVER;
  longint map_window_close = NEVER;
  longint bv_window_open = NEVER;
  longint bv_window_close = NEVER;

  // register port monitor
  bit     reg_pending = 0;
  bit     reg_armed = 1;
  bit     reg_ack_last = 0;
  longint reg_sampled_at = 0;
  int     reg_ack_count = 0;

  always @(posedge clk) begin
    if (edge_count >= 2 && !(edge_count >= reset_a + 2 && edge_count <= reset_b + 3)) begin
      if (reg_ack === 1'b1) begin
        if (reg_ack_last) fail("reg_ack high for two cycles in a row");
        if (!reg_pending && edge_count != reset_a && edge_count != reset_a + 1) fail("reg_ack without a pending request");
        reg_pending = 0;
        reg_armed = 0;
        reg_ack_count++;
      end
      reg_ack_last = reg_ack === 1'b1;
      if (edge_count >= reset_b + 4 || reset_b == NEVER) begin
        if (reg_req && reg_armed && !reg_pending) begin
          reg_pending = 1;
          reg_sampled_at = edge_count;
        end
      end
      if (!reg_req) reg_armed = 1;
    end else begin
      reg_pending = 0;
      reg_armed = 1;
      reg_ack_last = 0;
    end
  end

  // register hub
  bit     port_idle = 0;
  int     table_wait_max = 0;
  int     table_accesses = 0;
  longint last_sample = 0;
  int     last_wait = 0;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int hold_after = 0);
    longint sample;
    int     wait_edges;
    int     word;
    bit     changes;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    sample = edge_count;
    do begin
      @(negedge clk);
      if (edge_count - sample > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of address %h within %0d cycles", write ? "write" : "read", address, REG_TIMEOUT));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    wait_edges = int'(edge_count - 1 - sample);
    last_sample = sample;
    last_wait = wait_edges;
    repeat (hold_after + 1) @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (write && rdata !== 32'h0) fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", rdata, address));

    // latency rules
    word = table_word(address);
    if (word >= 0 && (!write || address[0])) begin
      table_accesses++;
      if (wait_edges > table_wait_max) table_wait_max = wait_edges;
      if (wait_edges > TABLE_WAIT_LIMIT)
        fail($sformatf("table access to %h acknowledged after edge t+%0d, limit t+%0d", address, wait_edges, TABLE_WAIT_LIMIT));
      if (port_idle && wait_edges != TABLE_IDLE_WAIT)
        fail($sformatf("table access to %h with the port idle acknowledged after edge t+%0d, expected t+%0d",
                       address, wait_edges, TABLE_IDLE_WAIT));
    end else begin
      if (wait_edges != SIMPLE_WAIT)
        fail($sformatf("access to %h acknowledged after edge t+%0d, expected t+%0d", address, wait_edges, SIMPLE_WAIT));
    end

    // shadow and windows
    if (write && word >= 0) begin
      if (!address[0]) begin
        staging_shadow = data;
      end else begin
        changes = !table_known[word] || table_shadow[word] !== {data, staging_shadow};
        table_shadow[word] = {data, staging_shadow};
        table_known[word] = 1;
        if (track_windows && changes) begin
          if (map_window_open == NEVER) map_window_open = sample;
          map_window_close = sample;
        end
      end
    end
    if (write && vcost_word(address) >= 0) begin
      changes = !vcost_known[vcost_word(address)] || vcost_shadow[vcost_word(address)] !== data;
      vcost_shadow[vcost_word(address)] = data;
      vcost_known[vcost_word(address)] = 1;
      if (track_windows && changes) begin
        if (bv_window_open == NEVER) bv_window_open = sample;
        bv_window_close = sample;
      end
    end
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected) fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, value, expected));
  endtask

  task automatic write_set(input int set);
    int count;
    logic [REG_LINE_W-1:0] line;
    count = set == 1 ? regs_count : regs2_count;
    for (int i = 0; i < count; i++) begin
      line = set == 1 ? regs_mem[i] : regs2_mem[i];
      reg_write_word(line[43:32], line[31:0]);
    end
  endtask

  // stream settings
  bit map_on = 0;
  bit pal_on = 0;
  bit bv_on = 0;
  bit pal_repeat = 0;
  bit bv_repeat = 0;
  int map_gap = 0;
  int pal_gap = 0;
  int bv_gap = 0;
  bit map_skip_block = 0;
  int withdraw = 0;

  // result ready: 0 high, 1 random stalls, 2 held low
  int res_map_mode = 0;
  int res_color_mode = 0;
  int res_bv_mode = 0;
  int stall_percent = 30;

  always @(posedge clk) begin
    res_map_ready <= res_map_mode == 0 || (res_map_mode == 1 && $urandom_range(99) >= stall_percent);
    res_color_ready <= res_color_mode == 0 || (res_color_mode == 1 && $urandom_range(99) >= stall_percent);
    res_bv_ready <= res_bv_mode == 0 || (res_bv_mode == 1 && $urandom_range(99) >= stall_percent);
  end

  typedef struct {
    int     line;
    longint accepted;
  } entry_t;

  entry_t map_queue [$];
  entry_t pal_queue [$];
  entry_t bv_queue [$];

  // map sender and the block model of the writer
  int     map_ptr = 0;
  int     map_line = 0;
  int     map_sent = 0;
  int     map_idle = 0;
  bit     model_open = 0;
  int     model_groups = 0;
  int     model_total = 0;
  int     model_block = -1;
  longint last_accept [BLOCK_DEPTH];
  longint map_accept_at_b4 = -1;

  function automatic int next_first(input int from);
    for (int i = from; i < map_count; i++) begin
      if (map_mem[i][MAP_W-1]) return i;
    end
    return map_count;
  endfunction

  always @(posedge clk) begin
    bit accepted;
    logic [TAG_W-1:0] tag;
    entry_t entry;
    accepted = map_valid === 1'b1 && map_ready === 1'b1;
    if (accepted) begin
      map_sent++;
      map_idle = 0;
      if (edge_count == reset_b + 4) map_accept_at_b4 = map_line;
      tag = map_mem[map_line][MAP_W-1 -: TAG_W];
      if (!dropped_edge(edge_count)) begin
        if (tag[TAG_W-1]) begin
          model_open = 1;
          model_groups = 1;
          model_total = block_groups(tag);
          model_block = line_block[map_line];
        end else if (model_open) begin
          model_groups++;
        end
        if (model_open && model_groups == model_total) begin
          if (model_block < 0) fail($sformatf("map line %0d completes a block that the stream index lost", map_line));
          entry.line = model_block;
          entry.accepted = edge_count;
          last_accept[model_block] = edge_count;
          map_queue.push_back(entry);
          model_open = 0;
        end
      end
      map_ptr = map_line + 1;
    end else if (map_valid === 1'b1) begin
      map_idle++;
    end
    if (edge_count == reset_a) model_open = 0;

    if (map_skip_block && !accepted) begin
      map_ptr = next_first(map_valid === 1'b1 ? map_line + 1 : map_ptr);
      map_skip_block = 0;
      if (map_ptr < map_count) begin
        map_line = map_ptr;
        {map_tag, map_index} <= map_mem[map_ptr];
      end else begin
        map_valid <= 1'b0;
      end
    end else if (map_valid === 1'b1 && !accepted && $urandom_range(99) < withdraw) begin
      map_valid <= 1'b0;
    end else if (map_valid !== 1'b1 || accepted) begin
      if (map_on && map_ptr < map_count && $urandom_range(99) >= map_gap) begin
        map_valid <= 1'b1;
        map_line = map_ptr;
        {map_tag, map_index} <= map_mem[map_ptr];
      end else begin
        map_valid <= 1'b0;
      end
    end
  end

  // palette sender
  int     pal_ptr = 0;
  int     pal_line = 0;
  int     pal_sent = 0;
  int     pal_idle = 0;
  longint pal_accept_at_b4 = -1;

  always @(posedge clk) begin
    bit accepted;
    entry_t entry;
    accepted = pal_valid === 1'b1 && pal_ready === 1'b1;
    if (accepted) begin
      pal_sent++;
      pal_idle = 0;
      if (edge_count == reset_b + 4) pal_accept_at_b4 = pal_line;
      if (!dropped_edge(edge_count)) begin
        entry.line = pal_line;
        entry.accepted = edge_count;
        pal_queue.push_back(entry);
      end
      pal_ptr = pal_line + 1;
      if (pal_repeat && pal_ptr >= pal_count) pal_ptr = 0;
    end else if (pal_valid === 1'b1) begin
      pal_idle++;
    end
    if (pal_valid === 1'b1 && !accepted && $urandom_range(99) < withdraw) begin
      pal_valid <= 1'b0;
    end else if (pal_valid !== 1'b1 || accepted) begin
      if (pal_on && pal_ptr < pal_count && $urandom_range(99) >= pal_gap) begin
        pal_valid <= 1'b1;
        pal_line = pal_ptr;
        {pal_id, pal_cand, pal_plane, pal_size, pal_color_a, pal_color_b, pal_cache, pal_cache_count} <= pal_mem[pal_ptr];
      end else begin
        pal_valid <= 1'b0;
      end
    end
  end

  // vector sender
  int     bv_ptr = 0;
  int     bv_line = 0;
  int     bv_sent = 0;
  int     bv_idle = 0;
  longint bv_accept_at_b4 = -1;

  always @(posedge clk) begin
    bit accepted;
    entry_t entry;
    accepted = bv_valid === 1'b1 && bv_ready === 1'b1;
    if (accepted) begin
      bv_sent++;
      bv_idle = 0;
      if (edge_count == reset_b + 4) bv_accept_at_b4 = bv_line;
      if (!dropped_edge(edge_count)) begin
        entry.line = bv_line;
        entry.accepted = edge_count;
        bv_queue.push_back(entry);
      end
      bv_ptr = bv_line + 1;
      if (bv_repeat && bv_ptr >= bv_count) bv_ptr = 0;
    end else if (bv_valid === 1'b1) begin
      bv_idle++;
    end
    if (bv_valid === 1'b1 && !accepted && $urandom_range(99) < withdraw) begin
      bv_valid <= 1'b0;
    end else if (bv_valid !== 1'b1 || accepted) begin
      if (bv_on && bv_ptr < bv_count && $urandom_range(99) >= bv_gap) begin
        bv_valid <= 1'b1;
        bv_line = bv_ptr;
        {bv_id, bv_mask, bv_vector, bv_ref} <= bv_mem[bv_ptr];
      end else begin
        bv_valid <= 1'b0;
      end
    end
  end

  // result checkers
  int     map_results = 0;
  int     pal_results = 0;
  int     bv_results = 0;
  longint result_edge [BLOCK_DEPTH];
  longint last_progress = 0;

  function automatic string map_costs(input logic [MAP_EXP_W-1:0] value);
    string text;
    text = $sformatf("id %h costs", value[MAP_EXP_W-1 -: 8]);
    for (int k = 0; k < C; k++) text = {text, $sformatf(" %0d", value[24*k +: 24])};
    return text;
  endfunction

  function automatic string block_text(input int block);
    logic [TAG_W-1:0] tag;
    tag = block_tag[block];
    return $sformatf("block %0d (%0dx%0d, plane %0d, bsize %0d, mode %0d, sizes %h)", block,
                     block_width(tag), block_height(tag), tag[16], tag[19:17], tag[21:20], tag[TAG_W-2:22]);
  endfunction

  // results of a run that writes a register set during traffic are judged after the run
  typedef struct {
    int                  line;
    longint              accepted;
    longint              transferred;
    logic [BV_EXP_W-1:0] value;
  } record_t;

  record_t map_records [$];
  record_t bv_records [$];
  bit      exact_latency = 0;

  always @(posedge clk) begin
    entry_t entry;
    logic [MAP_EXP_W-1:0] got;
    if (edge_count >= 2 && res_map_valid === 1'b1 && res_map_ready === 1'b1) begin
      got = {res_map_id, res_map_cost};
      last_progress = edge_count;
      if (map_queue.size() == 0) fail($sformatf("unexpected res_map result %s", map_costs(got)));
      entry = map_queue.pop_front();
      map_results++;
      result_edge[entry.line] = edge_count;
      if (track_windows) begin
        map_records.push_back('{entry.line, entry.accepted, edge_count, BV_EXP_W'(got)});
      end else if (got !== map_exp[entry.line]) begin
        fail($sformatf("res_map mismatch for %s: got %s, expected %s",
                       block_text(entry.line), map_costs(got), map_costs(map_exp[entry.line])));
      end
    end
    if (edge_count == reset_a + 1) map_queue.delete();
  end

  always @(posedge clk) begin
    entry_t entry;
    logic [PAL_EXP_W-1:0] got;
    if (edge_count >= 2 && res_color_valid === 1'b1 && res_color_ready === 1'b1) begin
      got = {res_color_id, res_color_cand, res_color_cost};
      last_progress = edge_count;
      if (pal_queue.size() == 0)
        fail($sformatf("unexpected res_color result id %h cand %0d cost %0d", res_color_id, res_color_cand, res_color_cost));
      entry = pal_queue.pop_front();
      pal_results++;
      if (got !== pal_exp[entry.line])
        fail($sformatf("res_color mismatch for palette line %0d: got id %h cand %0d cost %0d, expected id %h cand %0d cost %0d",
                       entry.line, got[34:27], got[26:24], got[23:0],
                       pal_exp[entry.line][34:27], pal_exp[entry.line][26:24], pal_exp[entry.line][23:0]));
      if (exact_latency && edge_count != entry.accepted + COLOR_LATENCY)
        fail($sformatf("res_color for palette line %0d taken at edge %0d, %0d edges after its transfer, expected %0d",
                       entry.line, edge_count, edge_count - entry.accepted, COLOR_LATENCY));
    end
    if (edge_count == reset_a + 1) pal_queue.delete();
  end

  function automatic string bv_text(input logic [BV_EXP_W-1:0] value);
    return $sformatf("id %h costs %0d %0d %0d %0d refs %b", value[107:100], value[4 +: 24], value[28 +: 24],
                     value[52 +: 24], value[76 +: 24], value[3:0]);
  endfunction

  always @(posedge clk) begin
    entry_t entry;
    logic [BV_EXP_W-1:0] got;
    if (edge_count >= 2 && res_bv_valid === 1'b1 && res_bv_ready === 1'b1) begin
      got = {res_bv_id, res_bv_cost, res_bv_ref};
      last_progress = edge_count;
      if (bv_queue.size() == 0) fail($sformatf("unexpected res_bv result %s", bv_text(got)));
      entry = bv_queue.pop_front();
      bv_results++;
      if (track_windows) begin
        bv_records.push_back('{entry.line, entry.accepted, edge_count, got});
      end else if (got !== bv_exp[entry.line]) begin
        fail($sformatf("res_bv mismatch for vector line %0d: got %s, expected %s", entry.line, bv_text(got), bv_text(bv_exp[entry.line])));
      end
      if (exact_latency && edge_count != entry.accepted + VECTOR_LATENCY)
        fail($sformatf("res_bv for vector line %0d taken at edge %0d, %0d edges after its transfer, expected %0d",
                       entry.line, edge_count, edge_count - entry.accepted, VECTOR_LATENCY));
    end
    if (edge_count == reset_a + 1) bv_queue.delete();
  end

  // a write is seen from the transfers at or after its first sample t and by no result taken before t
  int either_map = 0;
  int either_old = 0;
  int either_new = 0;
  int either_bv = 0;

  task automatic check_records();
    record_t record;
    bit old_set;
    bit new_set;
    logic [MAP_EXP_W-1:0] got;
    foreach (map_records[i]) begin
      record = map_records[i];
      got = record.value[MAP_EXP_W-1:0];
      old_set = map_window_open == NEVER || record.transferred < map_window_open;
      new_set = map_window_close != NEVER && record.accepted >= map_window_close;
      if (old_set && got !== map_exp[record.line])
        fail($sformatf("res_map mismatch for %s, taken at edge %0d before the first table write: got %s, expected %s",
                       block_text(record.line), record.transferred, map_costs(got), map_costs(map_exp[record.line])));
      if (new_set && got !== map_exp2[record.line])
        fail($sformatf("res_map mismatch for %s, last group at edge %0d after the last table write: got %s, expected %s",
                       block_text(record.line), record.accepted, map_costs(got), map_costs(map_exp2[record.line])));
      if (!old_set && !new_set) begin
        if (got[MAP_EXP_W-1 -: 8] !== map_exp[record.line][MAP_EXP_W-1 -: 8])
          fail($sformatf("res_map id %h, expected %h for %s", got[MAP_EXP_W-1 -: 8], map_exp[record.line][MAP_EXP_W-1 -: 8], block_text(record.line)));
        either_map++;
        if (got === map_exp[record.line]) either_old++;
        if (got === map_exp2[record.line]) either_new++;
      end
    end

    // res_bv is never held off here, so a set transferred before t - 1 sees the old value
    foreach (bv_records[i]) begin
      record = bv_records[i];
      old_set = bv_window_open == NEVER || record.accepted < bv_window_open - 1;
      new_set = bv_window_close != NEVER && record.accepted >= bv_window_close - 1;
      if (old_set && record.value !== bv_exp[record.line])
        fail($sformatf("res_bv mismatch for vector line %0d, transferred at edge %0d before t - 1 of the first vector-cost write: got %s, expected %s",
                       record.line, record.accepted, bv_text(record.value), bv_text(bv_exp[record.line])));
      if (new_set && record.value !== bv_exp2[record.line])
        fail($sformatf("res_bv mismatch for vector line %0d, transferred at edge %0d at or after t - 1 of the last vector-cost write: got %s, expected %s",
                       record.line, record.accepted, bv_text(record.value), bv_text(bv_exp2[record.line])));
      if (!old_set && !new_set) begin
        if (record.value[107:100] !== bv_exp[record.line][107:100])
          fail($sformatf("res_bv id %h, expected %h for vector line %0d", record.value[107:100], bv_exp[record.line][107:100], record.line));
        either_bv++;
      end
    end
  endtask

  // a stalled result holds its value
  logic [MAP_EXP_W-1:0] held_map = '0;
  logic [PAL_EXP_W-1:0] held_color = '0;
  logic [BV_EXP_W-1:0]  held_bv = '0;
  bit held_map_valid = 0;
  bit held_color_valid = 0;
  bit held_bv_valid = 0;

  always @(posedge clk) begin
    if (edge_count >= 2 && !reset_span(edge_count)) begin
      if (held_map_valid && (res_map_valid !== 1'b1 || {res_map_id, res_map_cost} !== held_map))
        fail("res_map changed while valid was high and ready low");
      if (held_color_valid && (res_color_valid !== 1'b1 || {res_color_id, res_color_cand, res_color_cost} !== held_color))
        fail("res_color changed while valid was high and ready low");
      if (held_bv_valid && (res_bv_valid !== 1'b1 || {res_bv_id, res_bv_cost, res_bv_ref} !== held_bv))
        fail("res_bv changed while valid was high and ready low");
    end
    held_map_valid = res_map_valid === 1'b1 && res_map_ready === 1'b0;
    held_color_valid = res_color_valid === 1'b1 && res_color_ready === 1'b0;
    held_bv_valid = res_bv_valid === 1'b1 && res_bv_ready === 1'b0;
    held_map = {res_map_id, res_map_cost};
    held_color = {res_color_id, res_color_cand, res_color_cost};
    held_bv = {res_bv_id, res_bv_cost, res_bv_ref};
  end

  // with every result ready held high no result backs up, so palette and vector ready stay high
  bit strict_ready = 0;

  always @(posedge clk) begin
    if (strict_ready && edge_count > reset_b + 4 && res_color_mode == 0 && res_bv_mode == 0) begin
      if (pal_ready !== 1'b1) fail("pal_ready low although res_color_ready was always high");
      if (bv_ready !== 1'b1) fail("bv_ready low although res_bv_ready was always high");
    end
  end

`ifdef WALK_GATE_PROBE
  // walk clock gate
  // The gate cannot be seen at the ports, so a probe is bound to every clock gate cell and counts the
  // edges of the walk gate. Once every complete block has given its result, no block waits, is walked or
  // is counted, and outside a reset the gate must pass no edge.
  int     walk_gates = 0;
  int     walk_edges = 0;
  int     walk_edges_seen = 0;
  bit     walk_closed = 0;
  longint walk_closed_cycles = 0;

  bind ICGx1_ASAP7_75t_L gate_probe u_gate_probe (.gated_clk (GCLK));

  always @(negedge clk) begin
    if (edge_count == 2 && walk_gates != 1) fail($sformatf("%0d probes found the walk clock gate, expected 1", walk_gates));
    if (walk_closed) begin
      if (walk_edges != walk_edges_seen)
        fail($sformatf("walk clock gate open at edge %0d with every map result taken", edge_count - 1));
      walk_closed_cycles++;
    end
    walk_edges_seen = walk_edges;
    walk_closed = edge_count >= 2 && !reset_span(edge_count) && map_queue.size() == 0;
  end
`endif

  // watchdog
  longint watchdog_limit = 200000;

  always @(posedge clk) begin
    if (map_valid === 1'b1 && map_ready === 1'b1) last_progress = edge_count;
    if (pal_valid === 1'b1 && pal_ready === 1'b1) last_progress = edge_count;
    if (bv_valid === 1'b1 && bv_ready === 1'b1) last_progress = edge_count;
    if (reg_ack === 1'b1) last_progress = edge_count;
    if (edge_count > watchdog_limit) fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_limit));
    if (edge_count - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles (map %0d/%0d sent, results map %0d color %0d bv %0d)",
                     STALL_LIMIT, map_sent, map_count, map_results, pal_results, bv_results));
  end

  // run steps
  task automatic power_up();
    rst_n = 1'b0;
    reset_number = 1;
    reset_a = 0;
    reset_b = NEVER;
    wait_edge(8);
    rst_n = 1'b1;
    reset_b = edge_count;
    wait_edge(reset_b + 4);
  endtask

  task automatic start_streams();
    port_idle = 0;
    map_on = map_count > 0;
    pal_on = pal_count > 0;
    bv_on = bv_count > 0;
  endtask

  function automatic bit inputs_done();
    return (map_ptr >= map_count || !map_on) && map_valid !== 1'b1
        && (pal_ptr >= pal_count || !pal_on || pal_repeat) && pal_valid !== 1'b1
        && (bv_ptr >= bv_count || !bv_on || bv_repeat) && bv_valid !== 1'b1;
  endfunction

  task automatic drain();
    while (!inputs_done() || map_queue.size() > 0 || pal_queue.size() > 0 || bv_queue.size() > 0) @(posedge clk);
    res_map_mode = 0;
    res_color_mode = 0;
    res_bv_mode = 0;
    repeat (200) @(posedge clk);
    port_idle = 1;
  endtask

  task automatic check_totals();
    if (map_results != block_count)
      fail($sformatf("%0d map results for %0d complete blocks", map_results, block_count));
    if (!pal_repeat && pal_results != pal_count)
      fail($sformatf("%0d color results for %0d palette transfers", pal_results, pal_count));
    if (!bv_repeat && bv_results != bv_count)
      fail($sformatf("%0d vector results for %0d vector transfers", bv_results, bv_count));
  endtask

  task automatic check_idle_status();
    reg_read_check(12'h001, 32'h0, "STATUS when idle");
  endtask

  // register checks
  task automatic check_register_readback();
    for (int w = 0; w < TABLE_WORDS; w++) begin
      if (table_known[w]) begin
        reg_read_check(12'h100 + 2 * w, table_shadow[w][31:0], $sformatf("TABLE_LO[%0d]", w));
        reg_read_check(12'h100 + 2 * w + 1, table_shadow[w][63:32], $sformatf("TABLE_HI[%0d]", w));
      end
    end
    for (int i = 0; i < VCOST_WORDS; i++) begin
      if (vcost_known[i]) reg_read_check(12'h200 + i, vcost_visible(i, vcost_shadow[i]), $sformatf("VCOST[%0d]", i));
    end
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    logic [63:0] original;
    int word;
    reg_read_check(12'h000, ID_VALUE, "ID");
    check_idle_status();

    // read-only and unused addresses
    reg_write_word(12'h000, 32'hffff_ffff);
    reg_read_check(12'h000, ID_VALUE, "ID after a write");
    reg_write_word(12'h001, 32'hffff_ffff);
    check_idle_status();
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h002;
        1: address = 12'h0ff;
        2: address = 12'h1b8;
        3: address = 12'h1b9;
        4: address = 12'h1ff;
        5: address = 12'h213;
        6: address = 12'h2ff;
        default: address = 12'hfff;
      endcase
      reg_write_word(address, 32'hdead_beef ^ address);
      reg_read_check(address, 32'h0, $sformatf("unused address %h", address));
    end
    check_register_readback();

    // a low half is only staged
    word = 5;
    reg_write_word(12'h100 + 2 * word, ~table_shadow[word][31:0]);
    reg_read_check(12'h100 + 2 * word, table_shadow[word][31:0], "TABLE_LO after a staged write");

    // the staged half goes to the word named by the high half
    original = table_shadow[11];
    reg_write_word(12'h100 + 2 * 10, 32'h1357_9bdf);
    reg_write_word(12'h100 + 2 * 11 + 1, 32'h2468_ace0);
    reg_read_check(12'h100 + 2 * 11, 32'h1357_9bdf, "TABLE_LO[11] after a high write with word 10 staged");
    reg_read_check(12'h100 + 2 * 11 + 1, 32'h2468_ace0, "TABLE_HI[11]");
    reg_read_check(12'h100 + 2 * 10 + 1, table_shadow[10][63:32], "TABLE_HI[10]");

    // a hub that holds its request one cycle past the acknowledge, restoring word 11
    for (int i = 0; i < 3; i++) begin
      int acks;
      logic [11:0] address;
      logic [31:0] data;
      case (i)
        0: begin address = 12'h100 + 2 * 11; data = original[31:0]; end
        1: begin address = 12'h100 + 2 * 11 + 1; data = original[63:32]; end
        default: begin address = 12'h200; data = vcost_shadow[0]; end
      endcase
      acks = reg_ack_count;
      reg_access(1'b1, address, data, value, 1);
      repeat (20) @(posedge clk);
      if (reg_ack_count != acks + 1)
        fail($sformatf("request to %h held one cycle past reg_ack gave %0d acknowledges", address, reg_ack_count - acks));
    end
    check_register_readback();
  endtask

  // run bodies
  task automatic run_streams(input int gap, input int ready_mode);
    map_gap = gap;
    pal_gap = gap;
    bv_gap = gap;
    res_map_mode = ready_mode;
    res_color_mode = ready_mode;
    res_bv_mode = ready_mode;
    start_streams();
    drain();
    check_totals();
    check_idle_status();
  endtask

  task automatic run_workload();
    longint interval;
    longint worst;
    int measured;
    logic [31:0] status;
    strict_ready = 1;
    exact_latency = 1;
    pal_repeat = pal_count > 0;
    bv_repeat = bv_count > 0;
    start_streams();

    // in steady state the writer fills the next block while the walk runs and both pipelines carry transfers
    while (map_results < 3) @(posedge clk);
    reg_access(1'b0, 12'h001, 32'h0, status);
    if ((status & 32'hffff_ffe4) !== 32'h0 || (status & 32'h1b) !== 32'h1b)
      fail($sformatf("STATUS %h in the steady-state workload, expected bits 0, 1, 3 and 4 set", status));

    while (map_ptr < map_count || map_valid === 1'b1) @(posedge clk);
    pal_repeat = 0;
    bv_repeat = 0;
    pal_on = 0;
    bv_on = 0;
    drain();
    if (map_results != block_count) fail($sformatf("%0d map results for %0d blocks", map_results, block_count));
    worst = 0;
    measured = 0;
    for (int b = 3; b < block_count; b++) begin
      if (block_width(block_tag[b]) == 64 && block_height(block_tag[b]) == 64
          && block_width(block_tag[b-1]) == 64 && block_height(block_tag[b-1]) == 64) begin
        interval = result_edge[b] - result_edge[b-1];
        if (interval > worst) worst = interval;
        measured++;
      end
    end
    if (measured == 0) fail("workload has no consecutive 64x64 blocks in steady state");
    $display("FIGURE block_cycles %0d", worst);
    if (worst != BLOCK_CYCLES_64)
      fail($sformatf("steady-state 64x64 block interval %0d cycles, the specification gives %0d", worst, BLOCK_CYCLES_64));
    check_rate_rule();
    check_idle_status();
  endtask

  // with res_map_ready high and no table access, a walk starts at the later of the previous walk's end
  // and its own write's end, and a costing at most every twelve cycles
  task automatic check_rate_rule();
    longint predicted;
    longint walk_limited;
    for (int b = 0; b < block_count; b++) begin
      predicted = last_accept[b] + walk_cycles(block_tag[b]) + MAP_LATENCY;
      if (b > 0) begin
        walk_limited = result_edge[b-1] + walk_cycles(block_tag[b]);
        if (walk_limited > predicted) predicted = walk_limited;
        if (result_edge[b-1] + COSTING_CYCLES > predicted) predicted = result_edge[b-1] + COSTING_CYCLES;
      end
      if (result_edge[b] != predicted)
        fail($sformatf("%s taken at edge %0d, the rate rule gives %0d (last group at %0d, walk %0d cycles, previous result at %0d)",
                       block_text(b), result_edge[b], predicted, last_accept[b], walk_cycles(block_tag[b]),
                       b > 0 ? result_edge[b-1] : -1));
    end
    $display("rate rule holds for %0d blocks", block_count);
  endtask

  // back-pressure: each result ready is held low until its input has stalled for ten blocks or transfers
  int    stalled_holds [3] = '{0, 0, 0};
  bit    stall_flag [3] = '{0, 0, 0};
  bit    status_checked [3] = '{0, 0, 0};
  int    holds_running = 0;
  int    status_reads = 0;
  int    status_bit [3] = '{0, 3, 4};
  string channel_name [3] = '{"res_map", "res_color", "res_bv"};

  // a stalled map input means both halves hold blocks, a stalled palette or vector input a busy pipeline
  task automatic poll_status();
    logic [31:0] value;
    bit flagged [3];
    while (holds_running > 0) begin
      @(posedge clk);
      if (stall_flag[0] || stall_flag[1] || stall_flag[2]) begin
        flagged = stall_flag;
        reg_access(1'b0, 12'h001, 32'h0, value);
        for (int channel = 0; channel < 3; channel++) begin
          if (flagged[channel]) begin
            if (value[status_bit[channel]] !== 1'b1)
              fail($sformatf("STATUS %h while %s was held low with its input stalled, bit %0d clear",
                             value, channel_name[channel], status_bit[channel]));
            status_checked[channel] = 1;
            status_reads++;
          end
        end
      end
    end
  endtask

  task automatic hold_channel(input int channel);
    int held;
    int needed;
    int run_length;
    int outstanding;
    bit stalled;
    string ending;
    while (1) begin
      held = 0;
      stalled = 0;
      case (channel)
        0: res_map_mode = 2;
        1: res_color_mode = 2;
        default: res_bv_mode = 2;
      endcase
      while (1) begin
        @(posedge clk);
        held++;
        case (channel)
          0: begin
            needed = 10 * COSTING_CYCLES;
            if (map_ptr < map_count && 10 * line_walk[map_ptr] > needed) needed = 10 * line_walk[map_ptr];
            foreach (map_queue[i]) begin
              if (10 * walk_cycles(block_tag[map_queue[i].line]) > needed) needed = 10 * walk_cycles(block_tag[map_queue[i].line]);
            end
            stalled = map_idle >= needed && held >= needed;
            if (stalled || (map_ptr >= map_count && held >= 300)) break;
          end
          1: begin
            stalled = pal_idle >= 100 && held >= 100;
            if (stalled || (pal_ptr >= pal_count && held >= 300)) break;
          end
          default: begin
            stalled = bv_idle >= 100 && held >= 100;
            if (stalled || (bv_ptr >= bv_count && held >= 300)) break;
          end
        endcase
        if (held > 20000) fail($sformatf("input of result channel %0d never stalled while its result ready was low", channel));
      end
      outstanding = channel == 0 ? map_queue.size() : channel == 1 ? pal_queue.size() : bv_queue.size();

      // keep the hold until STATUS has been read with this input stalled
      if (stalled) begin
        status_checked[channel] = 0;
        stall_flag[channel] = 1;
        while (!status_checked[channel]) @(posedge clk);
        stall_flag[channel] = 0;
      end
      if (stalled) stalled_holds[channel]++;
      ending = "stalled";
      if (!stalled) ending = "finished";
      $display("%s ready held low for %0d cycles with %0d results outstanding, input %s",
               channel_name[channel], held, outstanding, ending);
      case (channel)
        0: res_map_mode = 1;
        1: res_color_mode = 1;
        default: res_bv_mode = 1;
      endcase
      run_length = channel == 0 ? $urandom_range(600, 150) : $urandom_range(80, 20);
      repeat (run_length) @(posedge clk);
      case (channel)
        0: if (map_ptr >= map_count && map_queue.size() == 0) break;
        1: if (pal_ptr >= pal_count && pal_queue.size() == 0) break;
        default: if (bv_ptr >= bv_count && bv_queue.size() == 0) break;
      endcase
    end
    case (channel)
      0: res_map_mode = 0;
      1: res_color_mode = 0;
      default: res_bv_mode = 0;
    endcase
  endtask

  task automatic run_backpressure();
    stall_percent = 50;
    res_map_mode = 2;
    res_color_mode = 2;
    res_bv_mode = 2;
    start_streams();
    holds_running = 3;
    fork
      begin
        hold_channel(0);
        holds_running--;
      end
      begin
        hold_channel(1);
        holds_running--;
      end
      begin
        hold_channel(2);
        holds_running--;
      end
      poll_status();
    join
    drain();
    for (int channel = 0; channel < 3; channel++) begin
      if (stalled_holds[channel] == 0) fail($sformatf("result channel %0d never stalled its input", channel));
    end
    $display("STATUS checked in %0d stalled holds", status_reads);
    check_totals();
    check_idle_status();
  endtask

  // mid-traffic resets: the first continues the interrupted block, the second starts a new block at B+4
  task automatic mid_reset(input int low_cycles, input bit skip_block);
    logic [31:0] value;
    longint ack_edge;

    // a vector-cost write is sampled at A-1, with the value the register already holds
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h200 + 3;
    reg_wdata = vcost_shadow[3];
    @(negedge clk);
    rst_n = 1'b0;
    reset_number++;
    reset_a = edge_count;
    reset_b = NEVER;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (skip_block) map_skip_block = 1;
    if (low_cycles == 1) begin
      rst_n = 1'b1;
      reset_b = edge_count;
    end

    // a read raised inside reset, or just after a short one, must wait for B+4
    if (low_cycles >= 3) begin
      wait_edge(reset_a + 3);
      reg_req = 1'b1;
      reg_addr = 12'h000;
      wait_edge(reset_a + low_cycles);
      rst_n = 1'b1;
      reset_b = edge_count;
    end else begin
      if (low_cycles > 1) begin
        wait_edge(reset_a + low_cycles);
        rst_n = 1'b1;
        reset_b = edge_count;
      end
      wait_edge(reset_a + 3);
      reg_req = 1'b1;
      reg_addr = 12'h000;
    end
    do begin
      @(negedge clk);
      if (edge_count > reset_b + 4 + REG_TIMEOUT) fail("no reg_ack for the read held from inside reset");
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    ack_edge = edge_count;
    reg_req = 1'b0;
    if (value !== ID_VALUE) fail($sformatf("ID read first sampled at B+4 gave %h", value));
    if (ack_edge - 1 != reset_b + 4 + SIMPLE_WAIT)
      fail($sformatf("read held from inside reset acknowledged after edge %0d, expected B+4+%0d = %0d",
                     ack_edge - 1, SIMPLE_WAIT, reset_b + 4 + SIMPLE_WAIT));
    if (map_on && map_accept_at_b4 < 0) fail("no map transfer at B+4");
    if (pal_on && pal_accept_at_b4 < 0) fail("no palette transfer at B+4");
    if (bv_on && bv_accept_at_b4 < 0) fail("no vector transfer at B+4");
    if (skip_block && map_on && !map_mem[map_accept_at_b4][MAP_W-1]) fail("the group sent at B+4 does not start a block");
    $display("reset %0d: A %0d, B %0d, transfers at B+4: map line %0d, palette line %0d, vector line %0d",
             reset_number, reset_a, reset_b, map_accept_at_b4, pal_accept_at_b4, bv_accept_at_b4);
    reg_write_word(12'h200 + 3, vcost_shadow[3]);
    map_accept_at_b4 = -1;
    pal_accept_at_b4 = -1;
    bv_accept_at_b4 = -1;
  endtask

  // resets taken with every input valid and ready in the cycle before edge A, and valid held after it
  task automatic held_resets();
    int low_cycles;
    longint limit;
    map_ptr = 0;
    pal_ptr = 0;
    bv_ptr = 0;
    pal_repeat = pal_count > 0;
    bv_repeat = bv_count > 0;
    res_color_mode = 0;
    start_streams();
    for (int r = 0; r < 4; r++) begin
      low_cycles = r == 1 ? 2 : (r == 3 ? 3 : 1);
      repeat (20 + 7 * r) @(negedge clk);
      limit = edge_count + 1000;
      while (map_valid !== 1'b1 || map_ready !== 1'b1 || pal_valid !== 1'b1 || pal_ready !== 1'b1
             || bv_valid !== 1'b1 || bv_ready !== 1'b1) begin
        @(negedge clk);
        if (edge_count > limit) fail("no cycle with every input valid and ready for a held reset");
      end
      rst_n = 1'b0;
      reset_number++;
      reset_a = edge_count;
      reset_b = NEVER;
      @(negedge clk);
      if (map_valid !== 1'b1 || pal_valid !== 1'b1 || bv_valid !== 1'b1)
        fail($sformatf("valid not held on every input after edge A of reset %0d: map %b pal %b bv %b",
                       reset_number, map_valid, pal_valid, bv_valid));
      if (low_cycles > 1) wait_edge(reset_a + low_cycles);
      rst_n = 1'b1;
      reset_b = edge_count;
      wait_edge(reset_b + 5);
      if (map_accept_at_b4 < 0 || pal_accept_at_b4 < 0 || bv_accept_at_b4 < 0)
        fail($sformatf("held valid not taken at B+4 of reset %0d: map line %0d, palette line %0d, vector line %0d",
                       reset_number, map_accept_at_b4, pal_accept_at_b4, bv_accept_at_b4));
      $display("reset %0d with valid held: A %0d, B %0d, transfers at B+4: map line %0d, palette line %0d, vector line %0d",
               reset_number, reset_a, reset_b, map_accept_at_b4, pal_accept_at_b4, bv_accept_at_b4);
      map_accept_at_b4 = -1;
      pal_accept_at_b4 = -1;
      bv_accept_at_b4 = -1;
    end
    pal_repeat = 0;
    bv_repeat = 0;
    drain();
  endtask

  task automatic run_reset();
    int target;
    res_map_mode = 0;
    res_color_mode = 1;
    res_bv_mode = 0;
    stall_percent = 20;
    pal_repeat = pal_count > 0;
    bv_repeat = bv_count > 0;
    start_streams();
    // a long reset, a two-sample reset and a single-sample reset
    for (int r = 0; r < 3; r++) begin
      // wait until the sender is inside a block that follows at least one finished block
      target = 0;
      while (target == 0) begin
        @(posedge clk);
        if (model_open && model_groups >= (model_total + 1) / 2 && map_results >= r + 1) target = 1;
        if (map_ptr >= map_count) fail("reset case ends before the sender is inside a block");
      end
      mid_reset(r == 0 ? 6 : (r == 1 ? 2 : 1), r == 1);
    end
    pal_repeat = 0;
    bv_repeat = 0;
    drain();
    if (map_results == 0) fail("no map result after the resets");
    $display("results: map %0d of %0d blocks, color %0d of %0d, vector %0d of %0d",
             map_results, block_count, pal_results, pal_count, bv_results, bv_count);
    held_resets();
    check_idle_status();
  endtask

  task automatic run_tables();
    int start_groups;
    int status_busy;
    logic [4:0] status_all;
    logic [4:0] status_any;
    logic [31:0] value;
    check_register_map();

    // vector sets spread over the whole map stream, so that some see each register set
    exact_latency = 1;
    map_gap = 0;
    pal_gap = 0;
    bv_gap = 95;
    start_streams();
    start_groups = map_count / 4;
    while (map_sent < start_groups) @(posedge clk);

    // set 2 under a continuous stream
    track_windows = 1;
    status_busy = 0;
    status_all = 5'h1f;
    status_any = 5'h0;
    for (int i = 0; i < regs2_count; i++) begin
      reg_write_word(regs2_mem[i][43:32], regs2_mem[i][31:0]);
      if (i % 32 == 0) begin
        reg_access(1'b0, 12'h001, 32'h0, value);
        if (value[31:5] !== 0) fail($sformatf("STATUS %h has bits above 4", value));
        if (value[4:0] != 0) status_busy++;
        status_all &= value[4:0];
        status_any |= value[4:0];
      end
    end
    if (map_ptr >= map_count) fail("map stream ended before register set 2 was written");
    if (status_busy == 0) fail("STATUS showed no busy unit during the stream");

    // the stream is limited by the cost unit, so a written block always waits and a costing always runs
    if (status_all[0] !== 1'b1 || status_all[2] !== 1'b1)
      fail($sformatf("STATUS bits 0 and 2 not set in every read during the 4x4 stream (set in every read: %b)", status_all));
    $display("STATUS during the 4x4 stream: bits %b in every read, %b in some", status_all, status_any);
    for (int w = 0; w < TABLE_WORDS; w += 13) begin
      if (table_known[w]) reg_read_check(12'h100 + 2 * w + 1, table_shadow[w][63:32], $sformatf("TABLE_HI[%0d] during the stream", w));
    end
    for (int i = 0; i < VCOST_WORDS; i += 5) begin
      if (vcost_known[i]) reg_read_check(12'h200 + i, vcost_visible(i, vcost_shadow[i]), $sformatf("VCOST[%0d] during the stream", i));
    end
    drain();
    check_totals();
    check_records();
    check_register_readback();
    check_idle_status();
    $display("table writes first sampled from edge %0d to %0d, blocks in between %0d (%0d as set 1, %0d as set 2)",
             map_window_open, map_window_close, either_map, either_old, either_new);
    $display("vector-cost writes first sampled from edge %0d to %0d, vector sets in between %0d",
             bv_window_open, bv_window_close, either_bv);
    if (map_window_open == NEVER || bv_window_open == NEVER) fail("register set 2 changed no table word or no vector cost");
    $display("table accesses %0d, longest acknowledge after edge t+%0d (limit t+%0d)",
             table_accesses, table_wait_max, TABLE_WAIT_LIMIT);
    run_table_cuts();
  endtask

  // table accesses cut by reset
  localparam int CUT_WRITE_WORD = 3;
  localparam int CUT_READ_WORD = 20;
  localparam int FOREIGN_WRITE_WORD = 52;
  localparam int FOREIGN_READ_WORD = 79;
  localparam logic [31:0] CUT_STAGED = 32'haff9_9438;
  localparam logic [31:0] CUT_DATA = 32'h3c5a_0f96;
  localparam logic [31:0] FOREIGN_DATA = 32'h4582_60de;

  // every other table word and every vector cost keeps its value, and the cut word is written again
  task automatic check_cut(input int cut_word, input string access);
    logic [31:0] low;
    logic [31:0] high;
    string rule;
    rule = "a cut read changes nothing";
    if (cut_word >= 0) rule = "only the written word may change";
    for (int w = 0; w < TABLE_WORDS; w++) begin
      reg_access(1'b0, 12'h100 + 2 * w, 32'h0, low);
      reg_access(1'b0, 12'h100 + 2 * w + 1, 32'h0, high);
      if (w != cut_word && table_known[w] && {high, low} !== table_shadow[w])
        fail($sformatf("table word %0d reads %h_%h after reset %0d cut the %s, expected %h_%h (%s)",
                       w, high, low, reset_number, access, table_shadow[w][63:32], table_shadow[w][31:0], rule));
    end
    for (int i = 0; i < VCOST_WORDS; i++) begin
      if (vcost_known[i])
        reg_read_check(12'h200 + i, vcost_visible(i, vcost_shadow[i]), $sformatf("VCOST[%0d] after reset %0d cut the %s", i, reset_number, access));
    end
    if (cut_word >= 0) begin
      reg_write_word(12'h100 + 2 * cut_word, table_shadow[cut_word][31:0]);
      reg_write_word(12'h100 + 2 * cut_word + 1, table_shadow[cut_word][63:32]);
      reg_read_check(12'h100 + 2 * cut_word, table_shadow[cut_word][31:0], $sformatf("TABLE_LO[%0d] written again", cut_word));
      reg_read_check(12'h100 + 2 * cut_word + 1, table_shadow[cut_word][63:32], $sformatf("TABLE_HI[%0d] written again", cut_word));
    end
  endtask

  // the request is held up to edge A, then the hub drops it and drives another word's address and data
  task automatic cut_access(input bit write, input longint first_sample, input int reset_offset);
    int word;
    int foreign;
    string access;
    word = write ? CUT_WRITE_WORD : CUT_READ_WORD;
    foreign = write ? FOREIGN_WRITE_WORD : FOREIGN_READ_WORD;
    access = "read";
    if (write) access = "write";
    access = $sformatf("%s of TABLE_HI[%0d] first sampled at edge %0d", access, word, first_sample);
    wait_edge(first_sample);
    if (edge_count != first_sample) fail($sformatf("testbench missed edge %0d for the cut %s", first_sample, access));
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = 12'h100 + 2 * word + 1;
    reg_wdata = write ? CUT_DATA : 32'h0;
    wait_edge(first_sample + reset_offset);
    rst_n = 1'b0;
    reset_number++;
    reset_a = edge_count;
    reset_b = NEVER;
    map_on = 0;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = 12'h100 + 2 * foreign + 1;
    reg_wdata = FOREIGN_DATA;
    rst_n = 1'b1;
    reset_b = edge_count;
    wait_edge(reset_b + 8);
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    port_idle = 1;
    $display("reset %0d cuts the %s at t+%0d (A %0d, B %0d), bus then names TABLE_HI[%0d]",
             reset_number, access, reset_offset, reset_a, reset_b, foreign);
    check_cut(write ? word : -1, access);
  endtask

  // under a 4x4 stream a table access is granted at step 11 of a costing, two edges before its acknowledge
  longint probe_grant = 0;
  int     probe_wait = 0;
  int     cut_gap = 0;
  int     cut_wait = 0;

  task automatic table_probe(input longint first_sample);
    wait_edge(first_sample - 1);
    if (edge_count != first_sample - 1) fail($sformatf("testbench missed edge %0d for a table probe", first_sample));
    reg_read_check(12'h100 + 2 * CUT_READ_WORD + 1, table_shadow[CUT_READ_WORD][63:32],
                   $sformatf("TABLE_HI[%0d] during the 4x4 stream", CUT_READ_WORD));
    probe_wait = last_wait;
    probe_grant = last_sample + last_wait - 2;
  endtask

  task automatic stream_cut(input bit write, input int before_grant);
    int warm;
    port_idle = 0;
    map_on = 1;
    warm = map_results + 4;
    while (map_results < warm) begin
      @(posedge clk);
      if (map_ptr >= map_count) fail("map stream ends before a cut table access");
    end
    reg_write_word(12'h100 + 2 * CUT_WRITE_WORD, CUT_STAGED);
    table_probe(edge_count + 2);
    if (probe_wait <= TABLE_IDLE_WAIT)
      fail($sformatf("table read during the 4x4 stream acknowledged after edge t+%0d, so the port was idle", probe_wait));

    // the gap after a grant that gives the longest wait is found once
    if (cut_gap == 0) begin
      for (int gap = 6; gap <= 6 + COSTING_CYCLES; gap++) begin
        table_probe(probe_grant + gap);
        if (probe_wait > cut_wait) begin
          cut_wait = probe_wait;
          cut_gap = gap;
        end
      end
      $display("table reads first sampled %0d edges after the last grant wait longest, to edge t+%0d", cut_gap, cut_wait);
    end
    for (int i = 0; i < 2; i++) begin
      table_probe(probe_grant + cut_gap);
      if (probe_wait != cut_wait)
        fail($sformatf("table read %0d edges after a grant acknowledged after edge t+%0d, earlier t+%0d", cut_gap, probe_wait, cut_wait));
    end
    cut_access(write, probe_grant + cut_gap, cut_wait - 2 - before_grant);
  endtask

  task automatic run_table_cuts();
    int warm;
    map_records.delete();
    bv_records.delete();

    // port idle, edge A at t+1
    reg_write_word(12'h100 + 2 * CUT_WRITE_WORD, CUT_STAGED);
    cut_access(1'b1, edge_count + 2, 1);
    cut_access(1'b0, edge_count + 2, 1);

    // behind a continuous 4x4 stream, edge A one and two edges before the grant
    map_ptr = 0;
    stream_cut(1'b1, 1);
    stream_cut(1'b0, 1);
    stream_cut(1'b1, 2);
    stream_cut(1'b0, 2);

    // the stream stops after the last group of a block, so that no block is left open
    start_streams();
    warm = map_results + 4;
    while (map_results < warm) @(posedge clk);
    @(negedge clk);
    while (map_valid !== 1'b1 || !(map_line + 1 >= map_count || map_mem[map_line + 1][MAP_W-1])) @(negedge clk);
    map_on = 0;
    drain();
    check_records();
    check_register_readback();
    check_idle_status();
  endtask

  // run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int w = 0; w < TABLE_WORDS; w++) table_known[w] = 0;
    for (int i = 0; i < VCOST_WORDS; i++) vcost_known[i] = 0;
    load_case();
    index_blocks();
    watchdog_limit = 50000 + 40 * longint'(total_walk + COSTING_CYCLES * block_count) + 20 * longint'(map_count + pal_count + bv_count)
                   + 100 * longint'(regs_count + regs2_count);
    $display("run %s: %0d map groups in %0d blocks (%0d walk cycles), %0d palettes, %0d vector sets, %0d + %0d register writes",
             test_name, map_count, block_count, total_walk, pal_count, bv_count, regs_count, regs2_count);

    power_up();
    port_idle = 1;
    write_set(1);

    case (test_name)
      "workload": run_workload();
      "mixed": begin
        exact_latency = 1;
        run_streams(0, 0);
        check_rate_rule();
      end
      "backpressure", "unused": run_backpressure();
      "reset": run_reset();
      "tables": run_tables();
      "random": begin
        stall_percent = 30;
        withdraw = 10;
        run_streams(25, 1);
      end
      "color", "vector": begin
        exact_latency = 1;
        run_streams(10, 0);
      end
      "shapes", "rows", "worst": begin
        strict_ready = 1;
        exact_latency = 1;
        run_streams(0, 0);
        check_rate_rule();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("results: map %0d, color %0d, vector %0d in %0d cycles", map_results, pal_results, bv_results, edge_count);
`ifdef WALK_GATE_PROBE
    $display("walk clock gate closed in all %0d cycles with no map result outstanding", walk_closed_cycles);
`endif
    $display("BENCH PASS");
    $finish;
  end

endmodule
