// Kowhai-LSU testbench
module kowhai_lsu_tb;

  localparam int STORE_BUFFER_DEPTH = 24;
  localparam int L2_LATENCY = 32;

  typedef struct packed {
    logic [3:0]   valid;
    logic [3:0]   store;
    logic [127:0] addr;
    logic [63:0]  be;
    logic [511:0] wdata;
  } bundle_t;

  // Clocks and resets
  real          period_ns = 1.1765;
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         rst_n = 1;
  logic         ring_rst_n = 1;

  // Slots and loads
  logic [3:0]   slot_valid = '0;
  logic [3:0]   slot_store = '0;
  logic [127:0] slot_addr = '0;
  logic [63:0]  slot_be = '0;
  logic [511:0] slot_wdata = '0;
  logic [3:0]   load_valid;
  logic [511:0] load_data;
  logic         freeze;

  // AXI
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  // Ring and test
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  // Run state
  string        test_name = "workload";
  int           revision_b = 0;
  int unsigned  seed = 1;
  int unsigned  random_state = 1;
  int unsigned  junk_state = 32'h2545_F491;
  int           errors = 0;
  longint       cycle = 0;
  longint       cycle_limit = 60000;
  int           frozen_run = 0;
  int           memory_copied = 0;
  bundle_t      queue [$];
  bundle_t      build = '0;
  logic         presented = 0;
  longint       accepted = 0;

  always #(period_ns / 2.0) clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  kowhai_lsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_store     (slot_store),
    .slot_addr      (slot_addr),
    .slot_be        (slot_be),
    .slot_wdata     (slot_wdata),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .freeze         (freeze),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  lsu_tb_l2 u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  lsu_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  lsu_tb_reference u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_valid  (slot_valid),
    .slot_store  (slot_store),
    .slot_addr   (slot_addr),
    .slot_be     (slot_be),
    .slot_wdata  (slot_wdata),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .freeze      (freeze),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .scan_out    (scan_out)
  );

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Fill empty slots from a generator of their own, so that the stimulus does not depend on timing
  function automatic int unsigned junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [127:0] random_data();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR bench at cycle %0d%s: %s", cycle, u_ref.label, text);
  endfunction

  function automatic int total_errors();
    return errors + u_ref.errors + u_l2.errors + u_ring.errors;
  endfunction

  function automatic logic [31:0] line_address(input int tag, input int set);
    return {tag[17:0], set[7:0], 6'd0};
  endfunction

  // Present bundles and hold them while freeze is high
  always @(posedge clk) begin
    cycle++;
    if (rst_n && !freeze) begin
      accepted++;
      if (presented && queue.size() > 0)
        void'(queue.pop_front());
    end
    presented = (queue.size() > 0);
    for (int s = 0; s < 4; s++) begin
      if (presented && queue[0].valid[s]) begin
        slot_valid[s] <= 1'b1;
        slot_store[s] <= queue[0].store[s];
        slot_addr[32*s +: 32] <= queue[0].addr[32*s +: 32];
        slot_be[16*s +: 16] <= queue[0].be[16*s +: 16];
        slot_wdata[128*s +: 128] <= queue[0].wdata[128*s +: 128];
      end else begin
        slot_valid[s] <= 1'b0;
        slot_store[s] <= junk() % 2 == 1;
        slot_addr[32*s +: 32] <= junk();
        slot_be[16*s +: 16] <= 16'(junk());
        slot_wdata[128*s +: 128] <= {junk(), junk(), junk(), junk()};
      end
    end
  end

  // Give the reference the L2 contents when a core reset drops the cache
  always @(posedge clk) begin
    if (!rst_n && memory_copied == 0) begin
      u_ref.memory.delete();
      foreach (u_l2.memory[address])
        u_ref.memory[address] = u_l2.memory[address];
      memory_copied = 1;
    end
    if (rst_n)
      memory_copied = 0;
  end

  // Stop a run that hangs or fails badly
  always @(posedge clk) begin
    if (rst_n && freeze && u_ref.sweep_done != 0)
      frozen_run++;
    else
      frozen_run = 0;
    if (frozen_run > 6000) begin
      $display("BENCH FAIL watchdog: freeze high for 6000 cycles at cycle %0d", cycle);
      $finish;
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %s ran past %0d cycles", test_name, cycle_limit);
      $finish;
    end
    if (total_errors() > 60) begin
      $display("BENCH FAIL %0d errors, stopped early", total_errors());
      $finish;
    end
  end

  // Count the frozen stretches in which line reads are issued
  int           stretch_reads = 0;
  int           service_stretches = 0;

  always @(posedge clk) begin
    if (!rst_n || !freeze) begin
      if (stretch_reads != 0)
        service_stretches++;
      stretch_reads = 0;
    end else if (axi_arvalid && axi_arready) begin
      stretch_reads++;
    end
  end

  // Bundle building
  function automatic void bundle_new();
    build = '0;
  endfunction

  function automatic void bundle_load(input int s, input logic [31:0] address, input logic [15:0] enables);
    build.valid[s] = 1'b1;
    build.store[s] = 1'b0;
    build.addr[32*s +: 32] = address;
    build.be[16*s +: 16] = enables;
    build.wdata[128*s +: 128] = '0;
  endfunction

  function automatic void bundle_store(input int s, input logic [31:0] address, input logic [15:0] enables,
                                       input logic [127:0] data);
    build.valid[s] = 1'b1;
    build.store[s] = 1'b1;
    build.addr[32*s +: 32] = address;
    build.be[16*s +: 16] = enables;
    build.wdata[128*s +: 128] = data;
  endfunction

  function automatic void bundle_push();
    queue.push_back(build);
  endfunction

  function automatic void idle(input int count);
    bundle_new();
    repeat (count)
      bundle_push();
  endfunction

  // Waiting
  task automatic wait_queue(input int left = 0);
    longint start;
    start = cycle;
    while (queue.size() > left) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail("bundles not accepted");
        return;
      end
    end
  endtask

  task automatic settle(input int count = 12);
    idle(count);
    wait_queue();
  endtask

  task automatic quiesce();
    int quiet;
    longint start;
    settle(STORE_BUFFER_DEPTH + 8);
    quiet = 0;
    start = cycle;
    while (quiet < 40 && cycle - start < 20000) begin
      @(posedge clk);
      if (freeze || u_l2.outstanding_reads != 0 || u_l2.outstanding_writes != 0 || axi_awvalid || axi_wvalid || axi_arvalid)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 40)
      fail("block did not go idle");
    u_ref.check_idle();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Resets
  // Change a reset a quarter period after an edge. Verilator lets logic at an edge see a
  // value that a waiting process writes at that edge, which would hide the asynchronous path.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    queue.delete();
    presented = 0;

    // Check the port before the next edge: the reset acts on it at the assertion
    #(period_ns / 4.0);
    if (!freeze || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
      fail($sformatf("after the assertion of rst_n and before an edge of clk, freeze %0d, ARVALID %0d, AWVALID %0d, WVALID %0d, RREADY %0d, BREADY %0d",
                     freeze, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    @(posedge clk);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    longint start;
    start = cycle;
    @(posedge clk);
    @(posedge clk);
    while (u_ref.sweep_done == 0 && cycle - start < 1000)
      @(posedge clk);
    if (u_ref.sweep_done == 0)
      fail("tag sweep never ended");
  endtask

  // L2 settings
  task automatic l2_steady(input int latency);
    u_l2.latency = latency;
    u_l2.latency_jitter = 0;
    u_l2.beat_gap_pct = 0;
    u_l2.reorder = 0;
    u_l2.ar_stall_pct = 0;
    u_l2.aw_stall_pct = 0;
    u_l2.w_stall_pct = 0;
    u_l2.b_delay_min = 2;
    u_l2.b_delay_max = 2;
    u_l2.commit_on_response = 0;
    u_l2.respond_youngest = 0;
    u_l2.hold_line = -1;
    u_ref.l2_latency = latency;
  endtask

  task automatic checked_mode(input int on);
    u_ref.deterministic = on;
    u_ref.exact_timing = on;
  endtask

  // Bring lines into the cache, four sets a bundle
  task automatic warm(input int first_tag, input int tags, input int first_set, input int sets);
    for (int t = first_tag; t < first_tag + tags; t++)
      for (int g = 0; g < sets; g += 4) begin
        bundle_new();
        for (int s = 0; s < 4 && g + s < sets; s++)
          bundle_load(s, line_address(t, first_set + g + s) + 32'(16 * s), 16'hFFFF);
        bundle_push();
      end
    settle(4);
  endtask

  // Read back whole lines, one line a bundle
  task automatic read_back(input int first_tag, input int tags, input int first_set, input int sets);
    for (int t = first_tag; t < first_tag + tags; t++)
      for (int set = first_set; set < first_set + sets; set++) begin
        bundle_new();
        for (int s = 0; s < 4; s++)
          bundle_load(s, line_address(t, set) + 32'(16 * s), 16'hFFFF);
        bundle_push();
      end
    settle(8);
  endtask

  // Register access
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input logic error_expected);
    logic error;
    logic answered;
    u_ring.access(1'b0, address, 32'd0, value, error, answered);
    if (!answered)
      fail($sformatf("read of register %h not answered", address));
    else if (error != error_expected)
      fail($sformatf("read of register %h: error bit %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] result;
    logic error;
    logic answered;
    u_ring.access(1'b1, address, value, result, error, answered);
    if (!answered)
      fail($sformatf("write of register %h not answered", address));
    else if (error != error_expected)
      fail($sformatf("write of register %h: error bit %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(address, value, 1'b0);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // Workload bundles
  function automatic logic [31:0] hit_line();
    return line_address(below(4), below(31));
  endfunction

  function automatic logic [15:0] partial_enables();
    logic [15:0] enables;
    enables = 16'(next_random());
    if (enables == 16'hFFFF || enables == 16'h0000)
      enables = 16'h0FF0;
    return enables;
  endfunction

  function automatic void workload_bundle(input int phase, input logic [31:0] recent);
    bundle_new();
    case (phase)
      0: for (int s = 0; s < 4; s++)
           bundle_load(s, hit_line() + 32'(16 * s), 16'hFFFF);
      1: for (int s = 0; s < 4; s++)
           bundle_load(s, hit_line() + 32'(below(64)), (below(10) < 7) ? 16'hFFFF : 16'(next_random()));
      2: for (int s = 0; s < 4; s++)
           bundle_store(s, hit_line() + 32'(16 * s), partial_enables(), random_data());
      3: for (int s = 0; s < 4; s++)
           bundle_store(s, hit_line() + 32'(16 * s), 16'hFFFF, random_data());
      default: begin
        logic [31:0] shared;
        bundle_load(0, hit_line() + 32'(below(64)), 16'hFFFF);
        if (below(10) < 3)
          bundle_load(1, hit_line() + 32'(16 * (build.addr[5:4])), 16'hFFFF);
        else
          bundle_load(1, hit_line() + 32'(below(64)), 16'(next_random()));
        shared = hit_line() + 32'(16 * below(4));
        bundle_store(2, shared, (below(2) == 0) ? 16'hFFFF : partial_enables(), random_data());
        if (below(10) < 3)
          bundle_store(3, shared + 32'(below(8)), 16'(next_random()), random_data());
        else
          bundle_store(3, hit_line() + 32'(below(64)), 16'(next_random()), random_data());
      end
    endcase
    if (recent != 0 && below(2) == 0) begin
      int s;
      s = below(4);
      if (phase == 2 || phase == 3 || (phase > 3 && s >= 2))
        bundle_store(s, recent + 32'(16 * s), partial_enables(), random_data());
      else
        bundle_load(s, recent + 32'(16 * s), 16'hFFFF);
    end
  endfunction

  // A miss bundle of five to eight lines: windows that cross into the next line, and aligned
  // loads in banks 1 and 2 beside them
  function automatic void wide_miss(input int tag, input int base, input int lines);
    bundle_new();
    for (int s = 0; s < 4; s++)
      if (s < lines - 4)
        bundle_load(s, line_address(tag, 32 + (base + 2 * s) % 16) + 32'h38, 16'hFFFF);
      else
        bundle_load(s, line_address(tag, 49 + (base + s) % 14) + 32'(16 * (1 + s % 2)), 16'hFFFF);
    bundle_push();
  endfunction

  task automatic test_workload();
    string phase_name [5];
    int miss_tag;
    int miss_set;
    logic [31:0] recent;
    longint phase_start;
    longint drains_start;
    real percent;
    int miss_spacing;
    int latency;
    int wide;
    int wide_bundles;
    miss_spacing = STORE_BUFFER_DEPTH + 8;
    latency = STORE_BUFFER_DEPTH + 16;
    phase_name[0] = "aligned load hits";
    phase_name[1] = "unaligned load hits with conflicts";
    phase_name[2] = "partial store stream";
    phase_name[3] = "whole-granule store stream";
    phase_name[4] = "mixed loads and stores with conflicts and shared store passes";
    $display("workload: covers DR-3 (partial and whole-granule store streams), throughput against the cost model, L2 latency %0d", latency);

    // Miss bundles of up to eight lines need a latency of the depth plus two cycles a line
    if (latency < STORE_BUFFER_DEPTH + 16)
      fail($sformatf("L2 latency %0d is below %0d, where the cost model stops holding", latency, STORE_BUFFER_DEPTH + 16));
    l2_steady(latency);
    checked_mode(1);
    warm(0, 4, 0, 32);
    settle(STORE_BUFFER_DEPTH + 8);
    $display("workload: 128 lines installed at cycle %0d, measuring from here", cycle);
    u_ref.window_open = 1;
    miss_tag = 16;
    miss_set = 0;
    recent = 0;
    wide = 0;
    wide_bundles = 0;
    for (int phase = 0; phase < 5; phase++) begin
      phase_start = cycle;
      drains_start = u_ref.steps_with_drains;
      for (int i = 0; i < ((phase == 4) ? 400 : 300); i++) begin

        // Space the misses wider than the store buffer, so that a partial store stream
        // fills it and forces drains between the flushes of two miss services. Every other
        // miss bundle misses five to eight lines.
        if (i % miss_spacing == miss_spacing / 2) begin
          if (wide != 0) begin
            wide_miss(miss_tag, miss_set, 5 + below(4));
            wide_bundles++;
          end else begin
            bundle_new();
            for (int s = 0; s < 1 + below(4); s++)
              bundle_load(s, line_address(miss_tag, 32 + (miss_set + s) % 16) + 32'(16 * s),
                          (below(3) == 0) ? partial_enables() : 16'hFFFF);
            bundle_push();
          end
          wide = 1 - wide;
          recent = line_address(miss_tag, 32 + miss_set % 16);
          miss_tag++;
          miss_set += 5;
          workload_bundle(0, 0);
          bundle_push();
        end else begin
          workload_bundle(phase, recent);
          bundle_push();
        end
      end
      wait_queue(4);
      $display("workload: phase %0d (%s) done at cycle %0d, %0d cycles, %0d steps with forced drains",
               phase, phase_name[phase], cycle, cycle - phase_start, u_ref.steps_with_drains - drains_start);
    end
    settle(STORE_BUFFER_DEPTH + 8);
    u_ref.close_window();
    percent = 100.0 * real'(u_ref.model_cycles) / real'(u_ref.measured_cycles);
    $display("workload: %0d bundles presented, %0d lines fetched, %0d miss bundles of five to eight lines, model %0d cycles, measured %0d cycles",
             u_ref.window_presented, u_ref.window_reads, wide_bundles, u_ref.model_cycles, u_ref.measured_cycles);
    $display("FIGURE throughput_pct %0.2f", percent);
    $display("FIGURE cycles %0d", u_ref.measured_cycles);
    if (percent < 100.0)
      fail($sformatf("throughput %0.2f%% of the cost model, below 100", percent));
    if (u_ref.window_reads != u_ref.window_lines)
      fail($sformatf("%0d lines read from the L2, the tag model expects %0d", u_ref.window_reads, u_ref.window_lines));
    if (u_l2.latency_min != latency)
      fail($sformatf("L2 latency %0d, set to %0d", u_l2.latency_min, latency));
  endtask

  // Random traffic over a few sets
  function automatic logic [31:0] random_address();
    int tags [6];
    tags[0] = 0;
    tags[1] = 1;
    tags[2] = 2;
    tags[3] = 3;
    tags[4] = 32'h2AAAA;
    tags[5] = 32'h3FFFF;
    return line_address(tags[below(6)], below(4)) + 32'(below(64));
  endfunction

  function automatic logic [15:0] random_enables();
    int pick;
    int first;
    int length;
    pick = below(100);
    if (pick < 35)
      return 16'hFFFF;
    if (pick < 40)
      return 16'h0000;
    if (pick < 70)
      return 16'(next_random());
    first = below(16);
    length = 1 + below(16 - first);
    return 16'(((32'd1 << length) - 1) << first);
  endfunction

  function automatic logic [127:0] random_store_data();
    int pick;
    pick = below(10);
    if (pick == 0)
      return '0;
    if (pick == 1)
      return '1;
    return random_data();
  endfunction

  task automatic test_random();
    logic [31:0] address;
    logic [31:0] ones_address;
    int zeros_cases;
    $display("random: seed %0d, random bundles over four sets, L2 latency jitter, burst and write response reordering and ready stalls, covers DR-9", seed);
    u_l2.latency = 6;
    u_l2.latency_jitter = 40;
    u_l2.beat_gap_pct = 15;
    u_l2.reorder = 1;
    u_l2.ar_stall_pct = 25;
    u_l2.aw_stall_pct = 30;
    u_l2.w_stall_pct = 30;
    u_l2.b_delay_min = 1;
    u_l2.b_delay_max = 40;
    u_l2.commit_on_response = 1;
    checked_mode(0);
    zeros_cases = 0;
    for (int i = 0; i < 1000; i++) begin
      if (i % 150 == 75) begin
        ones_address = line_address(below(4), below(4)) + 32'(16 * below(4) + below(2) * below(16));
        bundle_new();
        bundle_store(below(4), ones_address, 16'hFFFF, '1);
        bundle_push();
      end else if (i % 150 == 80) begin
        bundle_new();
        bundle_store(below(4), ones_address, 16'hFFFF, '0);
        bundle_push();
        bundle_new();
        bundle_load(below(4), ones_address, 16'hFFFF);
        bundle_push();
        zeros_cases++;
      end else if (below(100) < 4) begin
        idle(1 + below(20));
      end else begin
        bundle_new();
        for (int s = 0; s < 4; s++) begin
          if (below(100) < 15)
            continue;
          address = (s > 0 && below(100) < 20) ? build.addr[32*(s-1) +: 32] + 32'(below(3)) : random_address();
          if (below(100) < 45)
            bundle_store(s, address, random_enables(), random_store_data());
          else
            bundle_load(s, address, random_enables());
        end
        bundle_push();
      end
      if (i % 300 == 299) begin
        wait_queue(8);
        $display("random: %0d bundles issued by cycle %0d, %0d line reads, %0d copybacks, %0d loads checked",
                 i + 1, cycle, u_ref.line_reads, u_ref.line_writes, u_ref.loads_checked);
      end
    end
    wait_queue();
    $display("random: DR-9, %0d granules stored as ones, then zeros, and read back", zeros_cases);
    read_back(0, 4, 0, 5);
    read_back(32'h2AAAA, 1, 0, 5);
    read_back(32'h3FFFF, 1, 0, 5);
    $display("random: footprint read back at cycle %0d, L2 latency %0d to %0d, %0d write responses out of order", cycle,
             u_l2.latency_min, u_l2.latency_max, u_l2.responses_reordered);
  endtask

  // Conflicts and in-bundle rules
  task automatic test_conflict();
    logic [31:0] granule;
    $display("conflict: passes within one bank, shared store passes, in-bundle rules, DR-8 pair (two passes in this revision)");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    warm(0, 2, 0, 16);
    settle(STORE_BUFFER_DEPTH + 8);
    u_ref.verbose = 1;

    // Loads sharing one bank
    for (int n = 2; n <= 4; n++) begin
      $display("conflict: %0d loads in bank 0, model %0d frozen cycles", n, n - 1);
      bundle_new();
      for (int s = 0; s < n; s++)
        bundle_load(s, line_address(s % 2, s + 1), 16'hFFFF);
      bundle_push();
      settle(6);
    end
    $display("conflict: two banks with two passes each, model 1 frozen cycle");
    bundle_new();
    bundle_load(0, line_address(0, 1) + 32'h10, 16'hFFFF);
    bundle_load(1, line_address(0, 2) + 32'h10, 16'hFFFF);
    bundle_load(2, line_address(0, 3) + 32'h20, 16'hFFFF);
    bundle_load(3, line_address(0, 4) + 32'h20, 16'hFFFF);
    bundle_push();
    settle(6);

    // Stores sharing one granule
    granule = line_address(1, 5) + 32'h30;
    $display("conflict: four stores to one granule share one pass, higher slot wins");
    bundle_new();
    bundle_store(0, granule, 16'hFFFF, random_data());
    bundle_store(1, granule, 16'h00FF, random_data());
    bundle_store(2, granule + 32'h4, 16'h0F0F, random_data());
    bundle_store(3, granule, 16'hF000, random_data());
    bundle_push();
    bundle_new();
    bundle_load(1, granule, 16'hFFFF);
    bundle_push();
    settle(6);
    $display("conflict: four stores to two granules of bank 0, model 1 frozen cycle");
    bundle_new();
    bundle_store(0, line_address(0, 6), 16'h00FF, random_data());
    bundle_store(1, line_address(1, 7), 16'hFF00, random_data());
    bundle_store(2, line_address(0, 6) + 32'h2, 16'h00FF, random_data());
    bundle_store(3, line_address(1, 7) + 32'h1, 16'h0FF0, random_data());
    bundle_push();
    settle(6);

    // Loads and stores of one granule in one bundle
    granule = line_address(0, 8) + 32'h10;
    $display("conflict: two loads and two stores of one granule, loads see memory before the bundle, model 2 frozen cycles");
    bundle_new();
    bundle_load(0, granule, 16'hFFFF);
    bundle_store(1, granule, 16'h00FF, random_data());
    bundle_load(2, granule + 32'h4, 16'h0FFF);
    bundle_store(3, granule, 16'h0FF0, random_data());
    bundle_push();
    bundle_new();
    bundle_load(3, granule, 16'hFFFF);
    bundle_push();
    settle(6);
    $display("conflict: store then load of one address in one bundle, and overlapping stores in slots 1 and 2");
    bundle_new();
    bundle_store(0, granule + 32'h3, 16'hFFFF, random_data());
    bundle_store(1, granule + 32'h20, 16'h7FFE, random_data());
    bundle_store(2, granule + 32'h22, 16'h1FF8, random_data());
    bundle_load(3, granule + 32'h3, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(0, granule + 32'h3, 16'hFFFF);
    bundle_load(1, granule + 32'h20, 16'hFFFF);
    bundle_push();
    settle(6);

    // Conflicted bundles back to back
    $display("conflict: twelve conflicted bundles back to back");
    for (int i = 0; i < 12; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        if (i % 3 == 2 && s >= 2)
          bundle_store(s, line_address(s % 2, 9 + s + i % 4) + 32'h10, partial_enables(), random_data());
        else
          bundle_load(s, line_address(s % 2, 9 + s + i % 4) + 32'h10, 16'hFFFF);
      bundle_push();
    end
    settle(STORE_BUFFER_DEPTH + 8);

    // Two loads of one cluster reading one granule
    $display("conflict: DR-8, slot 0 loads 0x108 and slot 1 loads 0x0f8, both read granule 0x100");
    bundle_new();
    bundle_load(0, 32'h0000_0108, 16'hFFFF);
    bundle_load(1, 32'h0000_00F8, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_store(2, 32'h0000_0104, 16'hFFFF, random_data());
    bundle_load(0, 32'h0000_0108, 16'hFFFF);
    bundle_load(1, 32'h0000_00F8, 16'hFFFF);
    bundle_push();
    settle(6);
    u_ref.verbose = 0;

    // Random conflicted bundles over the installed lines
    $display("conflict: 400 random bundles over 32 installed lines");
    for (int i = 0; i < 400; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++) begin
        logic [31:0] address;
        address = line_address(below(2), below(15)) + 32'(below(64));
        if (below(10) < 4)
          bundle_store(s, address, random_enables(), random_store_data());
        else
          bundle_load(s, address, random_enables());
      end
      bundle_push();
    end
    wait_queue();
    read_back(0, 2, 0, 16);
    $display("conflict: %0d steps checked against the pass model, %0d with frozen cycles", u_ref.steps_checked, u_ref.steps_with_passes);
  endtask

  // Windows across granules and lines
  task automatic test_unaligned();
    logic [31:0] base;
    $display("unaligned: windows across granules and lines, overlapping unaligned stores in one bundle (DR-2)");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    warm(0, 2, 0, 12);
    warm(32'h3FFFF, 1, 252, 4);
    settle(STORE_BUFFER_DEPTH + 8);

    // Every offset of a line
    $display("unaligned: loads at every offset of a line, whole, low part only and high part only");
    for (int offset = 0; offset < 64; offset++) begin
      bundle_new();
      bundle_load(0, line_address(0, 2) + 32'(offset), 16'hFFFF);
      bundle_load(1, line_address(1, 3) + 32'(offset), 16'(16'hFFFF >> offset[3:0]));
      bundle_load(2, line_address(0, 4) + 32'(offset), 16'(16'hFFFF << (16 - offset[3:0])));
      bundle_load(3, line_address(1, 5) + 32'(offset), 16'(next_random()));
      bundle_push();
    end
    $display("unaligned: stores at every offset of a line, read back");
    for (int offset = 0; offset < 64; offset++) begin
      bundle_new();
      bundle_store(offset % 4, line_address(0, 6) + 32'(offset), 16'(next_random()), random_data());
      bundle_push();
      bundle_new();
      bundle_load((offset + 1) % 4, line_address(0, 6) + 32'(offset), 16'hFFFF);
      bundle_push();
    end
    settle(6);

    // Overlapping unaligned stores
    base = line_address(1, 8);
    $display("unaligned: DR-2, slot 0 stores 16 bytes at +0x04 and slot 1 at +0x14, read back after the drains");
    bundle_new();
    bundle_store(0, base + 32'h04, 16'hFFFF, random_data());
    bundle_store(1, base + 32'h14, 16'hFFFF, random_data());
    bundle_push();
    bundle_new();
    bundle_load(2, base + 32'h10, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    read_back(1, 1, 8, 1);
    bundle_new();
    bundle_load(0, base + 32'h04, 16'hFFFF);
    bundle_load(1, base + 32'h14, 16'hFFFF);
    bundle_load(2, base + 32'h0C, 16'hFFFF);
    bundle_push();
    settle(6);
    $display("unaligned: four overlapping unaligned stores in one bundle, higher slot wins");
    for (int i = 0; i < 8; i++) begin
      base = line_address(i % 2, 9 + i % 3) + 32'(16 * below(4));
      bundle_new();
      for (int s = 0; s < 4; s++)
        bundle_store(s, base + 32'(1 + 4 * s + below(3)), 16'(next_random()) | 16'h0180, random_data());
      bundle_push();
      bundle_new();
      bundle_load(3, base, 16'hFFFF);
      bundle_load(2, base + 32'h8, 16'hFFFF);
      bundle_push();
    end
    settle(STORE_BUFFER_DEPTH + 8);
    read_back(0, 2, 9, 3);

    // Windows that wrap at the top of the address space
    $display("unaligned: windows at 0xfffffff8 and 0xffffffff wrap to address 0");
    bundle_new();
    bundle_store(0, 32'hFFFF_FFF8, 16'hFFFF, random_data());
    bundle_push();
    bundle_new();
    bundle_load(1, 32'hFFFF_FFFF, 16'hFFFF);
    bundle_load(2, 32'h0000_0000, 16'hFFFF);
    bundle_load(3, 32'hFFFF_FFF0, 16'hFFFF);
    bundle_push();
    settle(6);

    // Random unaligned windows
    $display("unaligned: 300 random unaligned bundles over installed lines");
    for (int i = 0; i < 300; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++) begin
        logic [31:0] address;
        address = line_address(below(2), below(11)) + 32'(below(64));
        if (below(2) == 0)
          bundle_store(s, address, random_enables(), random_store_data());
        else
          bundle_load(s, address, random_enables());
      end
      bundle_push();
    end
    wait_queue();
    read_back(0, 2, 0, 12);
    $display("unaligned: %0d steps checked against the pass model", u_ref.steps_checked);
  endtask

  // Misses, copybacks and the hazards around them
  task automatic fill_set_dirty(input int set, input int first_tag);
    for (int t = first_tag; t < first_tag + 4; t++) begin
      bundle_new();
      bundle_load(0, line_address(t, set), 16'hFFFF);
      bundle_push();
      bundle_new();
      bundle_store(1, line_address(t, set) + 32'(16 * (t % 4)) + 32'h3, 16'h0FF0, random_data());
      bundle_push();
    end
    settle(STORE_BUFFER_DEPTH + 8);
  endtask

  function automatic int victim_tag(input int set);
    int way;
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (!u_ref.valid_of[set][w])
        way = w;
    if (way < 0)
      way = u_ref.lru_victim(u_ref.lru_of[set]);
    return int'(u_ref.tag_of[set][way]);
  endfunction

  // Model findings, each on a cache emptied by a core reset
  longint mark_reads = 0;
  longint mark_writes = 0;

  task automatic fresh_cache();
    quiesce();
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    wait_sweep();
    l2_steady(L2_LATENCY);
    checked_mode(1);
  endtask

  function automatic void push_load(input int s, input logic [31:0] address);
    bundle_new();
    bundle_load(s, address, 16'hFFFF);
    bundle_push();
  endfunction

  function automatic void push_store(input int s, input logic [31:0] address, input logic [15:0] enables,
                                     input logic [127:0] data);
    bundle_new();
    bundle_store(s, address, enables, data);
    bundle_push();
  endfunction

  function automatic void push_line(input logic [31:0] line);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line + 32'(16 * s), 16'hFFFF);
    bundle_push();
  endfunction

  function automatic void traffic_mark();
    mark_reads = u_ref.line_reads;
    mark_writes = u_ref.line_writes;
  endfunction

  // Check the line reads and copybacks on AXI since the last mark
  function automatic void traffic_expect(input string what, input int reads, input int writes);
    if (u_ref.line_reads - mark_reads != reads || u_ref.line_writes - mark_writes != writes)
      fail($sformatf("%s: %0d line reads and %0d copybacks, expected %0d and %0d", what,
                     u_ref.line_reads - mark_reads, u_ref.line_writes - mark_writes, reads, writes));
    else
      $display("%s: %s, %0d line reads and %0d copybacks as expected", test_name, what, reads, writes);
    traffic_mark();
  endfunction

  function automatic void l2_expect_line(input string what, input logic [31:0] line, input int first, input int last);
    int wrong;
    wrong = 0;
    for (int i = first; i <= last; i++)
      if (u_l2.peek(line + 32'(i)) != u_ref.read_byte(line + 32'(i))) begin
        if (wrong == 0)
          fail($sformatf("%s: L2 byte %h is %h, expected %h", what, line + 32'(i), u_l2.peek(line + 32'(i)),
                         u_ref.read_byte(line + 32'(i))));
        wrong++;
      end
    if (wrong == 0)
      $display("%s: %s, L2 bytes %h to %h as expected", test_name, what, line + 32'(first), line + 32'(last));
  endfunction

  task automatic case_copyback_twice();
    longint start;
    $display("miss: copyback_twice, 10000 stored, evicted dirty, stored again while the L2 holds the first write response, evicted again");
    fresh_cache();
    u_l2.commit_on_response = 1;
    u_l2.hold_line = 32'h0001_0000 >> 6;
    u_l2.hold_cycles = 400;
    u_l2.hold_released = -1;
    traffic_mark();
    push_store(0, 32'h0001_0000, 16'h0001, 128'h11);
    push_load(0, 32'h0001_4000);
    push_load(0, 32'h0001_8000);
    push_load(0, 32'h0001_c000);
    push_load(0, 32'h0002_0000);
    push_store(0, 32'h0001_0000, 16'h0001, 128'h22);
    push_load(0, 32'h0002_4000);
    push_load(0, 32'h0002_8000);
    push_load(0, 32'h0002_c000);
    push_load(0, 32'h0003_0000);
    push_load(0, 32'h0001_0000);

    // Check that the write-allocate waited for the held response
    start = cycle;
    while (u_l2.hold_released < 0 && cycle - start < 3000)
      @(posedge clk);
    if (u_l2.hold_released < 0)
      fail("copyback_twice: the first copyback of 10000 never reached the L2");
    else if (u_ref.line_reads - mark_reads != 5)
      fail($sformatf("copyback_twice: %0d line reads before the held write response, expected 4 and 24000, which the probe finds behind the store", u_ref.line_reads - mark_reads));
    else
      $display("miss: copyback_twice, first write response held to cycle %0d with no line read after the store", u_l2.hold_released);
    quiesce();

    // Push set 0 out, whatever the victim order left in it
    for (int t = 0; t < 4; t++) begin
      push_load(0, line_address(32'hE0 + t, 0));
      idle(1);
    end
    quiesce();
    traffic_expect("copyback_twice", 13, 2);
    if (u_l2.peek(32'h0001_0000) != 8'h22)
      fail($sformatf("copyback_twice: L2 byte 10000 is %h after both copybacks, expected 22", u_l2.peek(32'h0001_0000)));
    l2_expect_line("copyback_twice", 32'h0001_0000, 0, 63);
  endtask

  task automatic case_two_misses_one_set();
    $display("miss: two_misses_one_set, loads of 8000 (bank 0) and c010 (bank 1) miss empty set 0 in one bundle");
    fresh_cache();
    traffic_mark();
    bundle_new();
    bundle_load(0, 32'h0000_8000, 16'hFFFF);
    bundle_load(1, 32'h0000_c010, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("two_misses_one_set, both lines fetched", 2, 0);
    bundle_new();
    bundle_load(2, 32'h0000_8020, 16'hFFFF);
    bundle_load(3, 32'h0000_c000, 16'hFFFF);
    bundle_push();
    push_load(0, 32'h0000_c010);
    push_load(1, 32'h0000_8000);
    push_line(32'h0000_8000);
    push_line(32'h0000_c000);
    quiesce();
    traffic_expect("two_misses_one_set, both lines reloaded in different ways", 0, 0);

    // A write-allocate and a fetch in one set
    bundle_new();
    bundle_store(0, 32'h0000_8040, 16'hFFFF, random_data());
    bundle_load(1, 32'h0000_c050, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("two_misses_one_set, a store allocates 8040 and a load fetches c040 in set 1", 1, 0);
    bundle_new();
    bundle_load(0, 32'h0000_8040, 16'hFFFF);
    bundle_load(1, 32'h0000_c050, 16'hFFFF);
    bundle_load(2, 32'h0000_c040, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("two_misses_one_set, both set 1 lines reloaded", 0, 0);

    // Two misses in a full set
    push_load(0, 32'h0001_0000);
    push_load(0, 32'h0001_4000);
    quiesce();
    traffic_expect("two_misses_one_set, set 0 filled", 2, 0);
    $display("miss: two_misses_one_set, the victims in full set 0 depend on the order within the bundle, line reads and copybacks counted only");
    checked_mode(0);
    bundle_new();
    bundle_load(0, 32'h0001_8000, 16'hFFFF);
    bundle_load(1, 32'h0001_c010, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("two_misses_one_set, 18000 and 1c000 replace two clean lines of full set 0", 2, 0);
    push_line(32'h0001_8000);
    push_line(32'h0001_c000);
    quiesce();
    traffic_expect("two_misses_one_set, both lines reloaded in different ways", 0, 0);
  endtask

  task automatic case_present_line_not_victim();
    $display("miss: present_line_not_victim, set 0 full with write-allocated 10000 in the pseudo-LRU way, one bundle refills it and misses 20010");
    fresh_cache();
    traffic_mark();
    push_store(0, 32'h0001_0000, 16'h0001, 128'h5a);
    push_load(0, 32'h0001_4000);
    push_load(0, 32'h0001_8000);
    push_load(0, 32'h0001_c000);
    quiesce();
    traffic_expect("present_line_not_victim, set 0 filled", 3, 0);
    $display("miss: present_line_not_victim, the way of 20000 depends on the order within the bundle, line reads and copybacks counted only");
    checked_mode(0);
    for (int i = 0; i < 2; i++) begin
      bundle_new();
      bundle_load(0, 32'h0001_0000, 16'hFFFF);
      bundle_load(1, 32'h0002_0010, 16'hFFFF);
      bundle_push();
    end
    quiesce();
    traffic_expect("present_line_not_victim, 10000 refilled in its way and 20000 in another, nothing copied back", 2, 0);
    push_line(32'h0001_0000);
    push_line(32'h0002_0000);
    quiesce();
    traffic_expect("present_line_not_victim, both lines reloaded", 0, 0);

    // Push set 0 out and check that the stored byte reached the L2
    push_load(0, 32'h0003_4000);
    push_load(0, 32'h0003_8000);
    push_load(0, 32'h0003_c000);
    push_load(0, 32'h0004_0000);
    quiesce();
    traffic_expect("present_line_not_victim, set 0 replaced, 10000 the only dirty line", 4, 1);
    if (u_l2.peek(32'h0001_0000) != 8'h5a)
      fail($sformatf("present_line_not_victim: L2 byte 10000 is %h, expected 5a", u_l2.peek(32'h0001_0000)));
    l2_expect_line("present_line_not_victim", 32'h0001_0000, 0, 63);
    push_line(32'h0001_0000);
    quiesce();
  endtask

  task automatic case_miss_then_younger_store();
    $display("miss: miss_then_younger_store, a load misses at E5 on write-allocated 6000 while the next bundle stores all of its granule in bank 0");
    fresh_cache();
    traffic_mark();
    push_store(0, 32'h0000_6000, 16'h000F, 128'hd3d2d1d0);
    push_load(0, 32'h0000_6000);
    bundle_new();
    bundle_store(0, 32'h0000_6000, 16'hFFFF, 128'hbfbebdbc_bbbab9b8_b7b6b5b4_b3b2b1b0);
    bundle_store(1, 32'h0000_7000, 16'hFFFF, 128'hcfcecdcc_cbcac9c8_c7c6c5c4_c3c2c1c0);
    bundle_push();
    bundle_new();
    bundle_load(0, 32'h0000_6000, 16'hFFFF);
    bundle_load(1, 32'h0000_7000, 16'hFFFF);
    bundle_push();
    quiesce();

    // The service of the load also probes the stores, and the load of 7000 behind them is probed
    // by the service that allocates 7000, so it fetches 7000 although the store wrote all its bytes
    traffic_expect("miss_then_younger_store", 2, 0);

    // The younger bundle's first pass in bank 0 loads the bytes that the refill brings
    $display("miss: miss_then_younger_store, the same with a load of the unfetched bytes of 6040 first in the younger bundle");
    push_store(0, 32'h0000_6040, 16'h000F, random_data());
    push_load(0, 32'h0000_6040);
    bundle_new();
    bundle_load(1, 32'h0000_6044, 16'h0FFF);
    bundle_store(0, 32'h0000_6040, 16'hFFFF, random_data());
    bundle_store(2, 32'h0000_7040, 16'hFFFF, random_data());
    bundle_push();
    bundle_new();
    bundle_load(0, 32'h0000_6040, 16'hFFFF);
    bundle_load(1, 32'h0000_7040, 16'hFFFF);
    bundle_load(2, 32'h0000_6044, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("miss_then_younger_store with a younger load", 2, 0);
  endtask

  task automatic case_store_after_eviction();
    byte unsigned original [16];
    $display("miss: store_after_eviction, 20010 (bank 1) misses in full set 0 and evicts dirty 10000 while a store to 10000 (bank 0) is in E4");
    fresh_cache();
    for (int i = 0; i < 16; i++)
      original[i] = u_l2.peek(32'h0001_0000 + 32'(i));
    traffic_mark();
    push_load(0, 32'h0001_0000);
    push_store(1, 32'h0001_0014, 16'h000F, random_data());
    push_load(0, 32'h0001_4000);
    push_load(0, 32'h0001_8000);
    push_load(0, 32'h0001_c000);
    quiesce();
    traffic_expect("store_after_eviction, set 0 filled", 4, 0);
    push_load(0, 32'h0002_0010);
    push_store(0, 32'h0001_0000, 16'hFFFF, 128'h9f9e9d9c_9b9a9998_97969594_93929190);
    bundle_new();
    bundle_load(0, 32'h0001_0000, 16'hFFFF);
    bundle_load(1, 32'h0002_0000, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("store_after_eviction, 10000 copied back, allocated again by the store, fetched by the probed load", 2, 1);

    // The store must not reach the L2 with the eviction
    for (int i = 0; i < 16; i++)
      if (u_l2.peek(32'h0001_0000 + 32'(i)) != original[i])
        fail($sformatf("store_after_eviction: L2 byte %h changed by the copyback, the store came after the eviction", 32'h0001_0000 + i));
    l2_expect_line("store_after_eviction, first copyback", 32'h0001_0010, 0, 47);

    // Push set 0 out and compare both lines in the L2
    $display("miss: store_after_eviction, the last bundle met two lines of set 0, line reads and copybacks counted only");
    checked_mode(0);
    push_load(0, 32'h0003_4000);
    push_load(0, 32'h0003_8000);
    push_load(0, 32'h0003_c000);
    push_load(0, 32'h0004_0000);
    quiesce();
    traffic_expect("store_after_eviction, set 0 replaced, 10000 the only dirty line", 4, 1);
    l2_expect_line("store_after_eviction, second copyback", 32'h0001_0000, 0, 63);
    l2_expect_line("store_after_eviction, the line that replaced 10000", 32'h0002_0000, 0, 63);
    push_line(32'h0001_0000);
    push_line(32'h0002_0000);
    quiesce();
    traffic_expect("store_after_eviction, both lines read back", 2, 0);
  endtask

  // Stores about one miss service, then one partial store a bundle to bank 0 until forced
  // drains. The frozen cycles of those steps show the occupancy that the service left.
  task automatic case_occupancy_after_service();
    string scenario_name [3];
    longint checked;
    longint drains;
    scenario_name[0] = "a store misses at E5 in bank 0 and is replayed, three stores behind";
    scenario_name[1] = "a load misses as a side pass in bank 0, two stores behind it";
    scenario_name[2] = "a load misses at E5 in bank 1, three stores in bank 0 behind";
    $display("miss: store-buffer occupancy after a miss service, seen in the forced drains that follow");
    fresh_cache();
    warm(0, 1, 60, 8);
    settle(STORE_BUFFER_DEPTH + 8);
    for (int scenario = 0; scenario < 3; scenario++) begin
      checked = u_ref.steps_checked;
      drains = u_ref.steps_with_drains;
      if (scenario != 1) begin
        bundle_new();
        if (scenario == 0)
          bundle_store(0, line_address(9, 70), 16'h00FF, random_data());
        else
          bundle_load(1, line_address(9, 72) + 32'h10, 16'hFFFF);
        bundle_push();
      end
      bundle_new();
      if (scenario == 1)
        bundle_load(3, line_address(9, 71), 16'hFFFF);
      else
        bundle_store(3, line_address(0, 63), 16'h0FF0, random_data());
      bundle_store(0, line_address(0, 60), 16'h00FF, random_data());
      bundle_store(1, line_address(0, 61), 16'h00FF, random_data());
      bundle_push();
      for (int i = 0; i < STORE_BUFFER_DEPTH + 4; i++) begin
        bundle_new();
        bundle_store(i % 4, line_address(0, 60 + i % 8), 16'h0FF0, random_data());
        bundle_push();
      end
      settle(STORE_BUFFER_DEPTH + 8);
      if (u_ref.steps_checked - checked < STORE_BUFFER_DEPTH || u_ref.steps_with_drains - drains < 2)
        fail($sformatf("occupancy after a miss service: %0d steps checked, %0d with forced drains", u_ref.steps_checked - checked,
                       u_ref.steps_with_drains - drains));
      else
        $display("miss: %s, %0d steps checked after the service, %0d with forced drains", scenario_name[scenario],
                 u_ref.steps_checked - checked, u_ref.steps_with_drains - drains);
    end
  endtask

  // Walk the pseudo-LRU state of every set through each touch order from every bank and
  // slot, then through installs alone. Each round ends with a miss in all four sets of a
  // group, so a wrong victim shows as a line read that the tag model does not expect.
  task automatic case_lru_every_set();
    int order [4][4];
    int set;
    int bank;
    int tag;
    order[0] = '{0, 1, 2, 3};
    order[1] = '{2, 3, 0, 1};
    order[2] = '{3, 2, 1, 0};
    order[3] = '{1, 0, 3, 2};
    $display("miss: lru_every_set, four touch orders from each bank and slot, then six installs alone, in all 256 sets");
    fresh_cache();
    l2_steady(8);
    traffic_mark();
    for (int group = 0; group < 64; group++) begin

      // Fill the four sets of the group
      for (int t = 0; t < 4; t++) begin
        bundle_new();
        for (int s = 0; s < 4; s++)
          bundle_load(s, line_address(32'h200 + t, 4 * group + s) + 32'(16 * s), 16'hFFFF);
        bundle_push();
      end
      wait_queue();
      @(posedge clk);

      // Touch the ways in one order, or none, then miss a new line in each set
      tag = 32'h204;
      for (int round = 0; round < 23; round++) begin
        for (int k = 0; k < 4 && (round < 16 || round == 22); k++) begin
          bundle_new();
          for (int s = 0; s < 4; s++) begin
            set = 4 * group + (s + round / 4) % 4;
            bank = (s + 2 * (round / 4)) % 4;
            bundle_load(s, line_address(int'(u_ref.tag_of[set][order[round % 4][k]]), set) + 32'(16 * bank), 16'hFFFF);
          end
          bundle_push();
        end
        if (round < 22) begin
          bundle_new();
          for (int s = 0; s < 4; s++)
            bundle_load(s, line_address(tag, 4 * group + s) + 32'(16 * ((s + round) % 4)), 16'hFFFF);
          bundle_push();
          tag++;
        end

        // Let the reference take the last bundle before its tags are read
        wait_queue();
        @(posedge clk);
      end
      if (group % 16 == 15)
        $display("miss: lru_every_set, sets 0 to %0d done at cycle %0d", 4 * group + 3, cycle);
    end

    // Read back every line, so that a row of one set written over another's shows
    for (set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        push_line(line_address(int'(u_ref.tag_of[set][way]), set));
    quiesce();
    $display("miss: lru_every_set, the 1024 lines in the cache read back at cycle %0d", cycle);
    traffic_expect("lru_every_set, every victim as the tag model chose it", 256 * 26, 0);
  endtask

  task automatic test_miss();
    logic [31:0] line;
    int victim;
    $display("miss: misses, dirty copybacks, write-allocate and partial refill (DR-4), misses back to back and to an evicted line (DR-1), protocol model findings");
    l2_steady(L2_LATENCY);
    checked_mode(1);

    // Clean and dirty victims
    $display("miss: fill set 10 with four dirty lines, then evict one and read it again");
    fill_set_dirty(10, 0);
    victim = victim_tag(10);
    bundle_new();
    bundle_load(2, line_address(4, 10) + 32'h20, 16'hFFFF);
    bundle_push();
    settle(40);
    bundle_new();
    bundle_load(0, line_address(victim, 10), 16'hFFFF);
    bundle_load(1, line_address(victim, 10) + 32'h10, 16'hFFFF);
    bundle_load(2, line_address(victim, 10) + 32'h20, 16'hFFFF);
    bundle_load(3, line_address(victim, 10) + 32'h30, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // Write-allocate, then a load of an unwritten byte
    line = line_address(5, 20);
    $display("miss: DR-4, store bytes 0-3 of %h without a fetch, then load bytes 8-15 with the entry still buffered", line);
    bundle_new();
    bundle_store(0, line, 16'h000F, random_data());
    bundle_push();
    bundle_new();
    bundle_load(1, line + 32'h8, 16'h00FF);
    bundle_push();
    bundle_new();
    bundle_load(2, line, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    line = line_address(5, 21);
    $display("miss: DR-4 with a busy bank, partial stores ahead and the refill in another bank first");
    for (int i = 0; i < 6; i++) begin
      bundle_new();
      bundle_store(0, line_address(i % 2, 10) + 32'h30, 16'h00F0, random_data());
      bundle_push();
    end
    bundle_new();
    bundle_store(0, line + 32'h30, 16'h0F0F, random_data());
    bundle_push();
    bundle_new();
    bundle_load(0, line + 32'h20, 16'h0001);
    bundle_load(1, line + 32'h30, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    line = line_address(5, 22);
    $display("miss: whole-granule store allocates %h, loads of its bytes hit, a load of another granule refills", line);
    bundle_new();
    bundle_store(3, line + 32'h10, 16'hFFFF, random_data());
    bundle_push();
    bundle_new();
    bundle_load(0, line + 32'h10, 16'hFFFF);
    bundle_load(1, line + 32'h14, 16'h0FFF);
    bundle_push();
    bundle_new();
    bundle_load(2, line + 32'h18, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // Misses to one line back to back
    line = line_address(6, 30);
    $display("miss: DR-1, bundles back to back miss line %h, one read expected", line);
    bundle_new();
    bundle_load(0, line, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(1, line + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_store(2, line + 32'h20, 16'h00FF, random_data());
    bundle_load(3, line, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(0, line + 32'h20, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    line = line_address(6, 31);
    bundle_new();
    bundle_load(2, line + 32'h20, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(2, line + 32'h20, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // A store to the line that the bundle ahead evicts
    fill_set_dirty(40, 8);
    victim = victim_tag(40);
    $display("miss: DR-1, a load misses in set 40 and evicts tag %0d, the next bundle stores to that line", victim);
    bundle_new();
    bundle_load(1, line_address(12, 40) + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_store(3, line_address(victim, 40) + 32'h34, 16'h0FFF, random_data());
    bundle_push();
    settle(40);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(victim, 40) + 32'(16 * s), 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // A miss to a line still in the copyback buffer
    fill_set_dirty(50, 16);
    victim = victim_tag(50);
    u_l2.b_delay_min = 80;
    u_l2.b_delay_max = 80;
    $display("miss: evict dirty tag %0d of set 50, then miss it at once; its read must follow the write response", victim);
    bundle_new();
    bundle_load(0, line_address(20, 50), 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(3, line_address(victim, 50) + 32'h30, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    quiesce();
    u_l2.b_delay_min = 2;
    u_l2.b_delay_max = 2;

    // Eight lines in one bundle
    $display("miss: four windows across line boundaries miss eight lines in one bundle");
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(7, 100 + 2 * s) + 32'h38, 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // Store and load misses in one bundle, and misses in conflicted banks
    $display("miss: a store miss and a load miss in one bundle, and two misses in one bank");
    bundle_new();
    bundle_store(0, line_address(8, 120) + 32'h5, 16'h00FF, random_data());
    bundle_load(1, line_address(8, 121) + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(0, line_address(8, 122), 16'hFFFF);
    bundle_load(1, line_address(8, 123), 16'hFFFF);
    bundle_load(2, line_address(8, 124) + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(3, line_address(8, 120), 16'hFFFF);
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);

    // Push every touched set through the L2 and read it back
    $display("miss: evict the touched sets and read them back from the L2");
    warm(32, 4, 10, 1);
    warm(32, 4, 20, 3);
    warm(32, 4, 30, 2);
    warm(32, 4, 40, 1);
    warm(32, 4, 50, 1);
    warm(32, 4, 120, 5);
    read_back(0, 4, 10, 1);
    read_back(5, 1, 20, 3);
    read_back(6, 1, 30, 2);
    read_back(8, 5, 40, 1);
    read_back(victim, 1, 50, 1);
    read_back(8, 1, 120, 5);
    $display("miss: %0d line reads and %0d copybacks, each against the tag model", u_ref.line_reads, u_ref.copybacks_checked);

    // Protocol model findings
    case_copyback_twice();
    case_two_misses_one_set();
    case_present_line_not_victim();
    case_miss_then_younger_store();
    case_store_after_eviction();
    case_occupancy_after_service();
    case_lru_every_set();
  endtask

  // Name a case in the progress output and in every error message
  function automatic void case_begin(input string name, input string what);
    u_ref.label = $sformatf(" in case %s", name);
    u_l2.label = u_ref.label;
    $display("%s: case %s, %s", test_name, name, what);
  endfunction

  function automatic void case_end(input string name);
    u_ref.label = "";
    u_l2.label = "";
    $display("%s: case %s done at cycle %0d, %0d errors so far", test_name, name, cycle, total_errors());
  endfunction

  // Push lines out of their sets with loads of four new tags, then compare them in the L2
  task automatic evict_and_compare(input string what, input int first_tag, input logic [31:0] lines [$]);
    for (int t = first_tag; t < first_tag + 4; t++)
      foreach (lines[i])
        push_load(i % 4, line_address(t, int'(lines[i][13:6])) + 32'(16 * (i % 4)));
    quiesce();
    foreach (lines[i])
      l2_expect_line(what, lines[i], 0, 63);
  endtask

  // Bundle P misses at E5 and bundle Q, directly behind it, has three passes in bank b: a load
  // of granule G, a store to G and a store to granule H. Bundle R, directly behind Q, reads both.
  // Kinds of P: 0 load, 1 store of bytes 4 to 7 (write-allocate), 2 store of the whole granule.
  task automatic replay_variant(input int index, input int kind, input int other_bank, input int own_line,
                                ref logic [31:0] lines [$]);
    string kind_name [3];
    int bank;
    int set;
    logic [31:0] load_granule;
    logic [31:0] store_granule;
    logic [31:0] missed_line;
    logic [31:0] missed;
    string where;
    string own;
    kind_name[0] = "load";
    kind_name[1] = "partial store";
    kind_name[2] = "whole-granule store";
    bank = index % 4;
    set = 64 + 4 * index;
    load_granule = line_address(1, set) + 32'(16 * bank);
    store_granule = line_address(2, set + 1) + 32'(16 * bank);
    missed_line = (own_line != 0) ? line_address(1, set) : line_address(3, set + 2);
    missed = missed_line + 32'(16 * ((bank + other_bank) % 4));
    where = "the same";
    if (other_bank != 0)
      where = "another";
    own = "";
    if (own_line != 0)
      own = " in P's missing line";
    $display("replay: variant %0d, P %s miss of %h in %s bank, G %h%s, H %h in bank %0d, slot order %0d", index,
             kind_name[kind], missed, where, load_granule, own, store_granule, bank, index % 2);
    lines.push_back(line_address(1, set));
    lines.push_back(line_address(2, set + 1));
    if (own_line == 0) begin
      lines.push_back(missed_line);
      push_load(0, load_granule);
    end
    push_load(1, store_granule);
    settle(STORE_BUFFER_DEPTH + 8);

    // Bundle P
    bundle_new();
    if (kind == 0)
      bundle_load(3, missed, 16'hFFFF);
    else
      bundle_store(3, missed, (kind == 1) ? 16'h00F0 : 16'hFFFF, random_data());
    bundle_push();

    // Bundle Q, its load first in bank b whatever the slot order
    bundle_new();
    if (index % 2 == 0) begin
      bundle_load(0, load_granule, 16'hFFFF);
      bundle_store(1, load_granule, 16'h0FF0, random_data());
      bundle_store(2, store_granule, 16'hFFFF, random_data());
    end else begin
      bundle_store(0, store_granule, 16'h3C3C, random_data());
      bundle_load(1, load_granule + 32'h2, 16'h3FFF);
      bundle_store(2, load_granule, 16'hFFFF, random_data());
      bundle_store(3, load_granule + 32'h8, 16'h00FF, random_data());
    end
    bundle_push();

    // Bundle R, then the same loads after the drains
    for (int k = 0; k < 2; k++) begin
      bundle_new();
      bundle_load(0, store_granule, 16'hFFFF);
      bundle_load(1, load_granule, 16'hFFFF);
      if (missed != load_granule)
        bundle_load(2, missed, 16'hFFFF);
      bundle_load(3, load_granule + 32'h6, 16'h03FF);
      bundle_push();
      if (k == 0)
        settle(STORE_BUFFER_DEPTH + 8);
    end
    settle(8);
  endtask

  task automatic case_replay_own_store();
    logic [31:0] touched [$];
    case_begin("replay_own_store", "a bundle with a load of G, a store to G and a store to H in one bank, directly behind a missed bundle");
    replay_variant(0, 0, 0, 0, touched);
    replay_variant(1, 0, 1, 0, touched);
    replay_variant(2, 1, 0, 0, touched);
    replay_variant(3, 1, 1, 0, touched);
    replay_variant(4, 0, 0, 1, touched);
    replay_variant(5, 0, 1, 1, touched);
    replay_variant(6, 1, 0, 1, touched);
    replay_variant(7, 1, 1, 1, touched);
    replay_variant(8, 2, 0, 1, touched);
    replay_variant(9, 2, 1, 0, touched);

    // Push every touched line to the L2, compare it and read it back
    evict_and_compare("replay_own_store, line after eviction", 8, touched);
    foreach (touched[i])
      push_line(touched[i]);
    settle(8);
    case_end("replay_own_store");
  endtask

  // Bundles with slot 0 loading in pass 0 of a bank with two to four passes, one after another.
  // Passes 2: loads in slots 0 and 1; 3: and a store in slot 2; 4: loads in slots 0 to 2 and a
  // store in slot 3, all in bank b. Slot 3 loads from bank b + 2 while it is free.
  // Miss kinds in bundle miss_at: 1 slot 3 misses in bank b + 2, 2 slot 1 misses in bank b,
  // 3 slot 0 misses in pass 0, 4 the store of bank b allocates.
  int side_sequences = 0;
  int side_missing_tag = 40;

  task automatic side_sequence(input int count, input int gap, input int first_bank, input int bank_step, input int passes,
                               input int miss_at, input int miss_kind);
    int bank;
    int row;
    logic [31:0] missing_line;
    logic [31:0] missing;
    string banks;
    string miss;
    banks = $sformatf("bank %0d", first_bank);
    if (bank_step != 0)
      banks = $sformatf("banks %0d and on", first_bank);
    miss = "no miss";
    if (miss_at >= 0)
      miss = $sformatf("miss kind %0d in bundle %0d", miss_kind, miss_at);
    $display("replay: sequence %0d, %0d bundles, %0d idle between, %0d passes in %s, %s",
             side_sequences, count, gap, passes, banks, miss);
    for (int i = 0; i < count; i++) begin
      bank = (first_bank + i * bank_step) % 4;
      row = side_sequences * 3 + i;
      missing_line = line_address(side_missing_tag, 216 + side_missing_tag % 32);
      missing = missing_line + 32'(16 * bank);
      bundle_new();
      bundle_load(0, line_address(1, 200 + row % 16) + 32'(16 * bank), 16'hFFFF);
      bundle_load(1, line_address(2, 200 + (row + 5) % 16) + 32'(16 * bank), partial_enables());
      if (passes == 3)
        bundle_store(2, line_address(1, 200 + (row + 1) % 16) + 32'(16 * bank), partial_enables(), random_data());
      if (passes == 4) begin
        bundle_load(2, line_address(2, 200 + (row + 9) % 16) + 32'(16 * bank), 16'hFFFF);
        bundle_store(3, line_address(1, 200 + (row + 1) % 16) + 32'(16 * bank), partial_enables(), random_data());
      end else begin
        bundle_load(3, line_address(1, 200 + (row + 7) % 16) + 32'(16 * ((bank + 2) % 4)), 16'hFFFF);
      end
      if (i == miss_at) begin
        case (miss_kind)
          1: bundle_load(3, missing_line + 32'(16 * ((bank + 2) % 4)), 16'hFFFF);
          2: bundle_load(1, missing, 16'hFFFF);
          3: bundle_load(0, missing, 16'hFFFF);
          default: bundle_store((passes == 4) ? 3 : 2, missing, 16'h0FF0, random_data());
        endcase
        side_missing_tag++;
      end
      bundle_push();
      if (i + 1 < count)
        idle(gap);
    end
    side_sequences++;
    settle(STORE_BUFFER_DEPTH + 8);
  endtask

  task automatic case_side_back_to_back();
    case_begin("side_back_to_back", "consecutive bundles whose slot 0 load is a side pass, each reading other data");

    // Give every granule of the data lines its own bytes
    for (int t = 1; t <= 2; t++)
      for (int set = 200; set < 216; set++) begin
        bundle_new();
        for (int s = 0; s < 4; s++)
          bundle_store(s, line_address(t, set) + 32'(16 * s), 16'hFFFF, random_data());
        bundle_push();
      end
    settle(STORE_BUFFER_DEPTH + 8);
    u_ref.verbose = 1;

    // No miss, with zero, one and two idle cycles between the bundles
    side_sequence(4, 0, 0, 0, 2, -1, 0);
    side_sequence(4, 0, 1, 1, 3, -1, 0);
    side_sequence(6, 0, 2, 3, 4, -1, 0);
    side_sequence(4, 1, 3, 0, 2, -1, 0);
    side_sequence(4, 2, 0, 1, 3, -1, 0);
    side_sequence(5, 0, 1, 0, 4, -1, 0);

    // A miss in the middle of a sequence with no idle cycle
    for (int kind = 1; kind <= 4; kind++) begin
      side_sequence(5, 0, kind % 4, 0, (kind <= 2) ? 2 : 3, 2, kind);
      side_sequence(5, 0, kind % 4, 1, (kind == 1) ? 3 : 4, 2, kind);
    end
    side_sequence(5, 1, 2, 0, 3, 2, 3);
    u_ref.verbose = 0;
    read_back(1, 2, 200, 16);
    case_end("side_back_to_back");
  endtask

  task automatic test_replay();
    $display("replay: the replay of a bundle behind a miss, and side results of bundles back to back");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    case_replay_own_store();
    case_side_back_to_back();
  endtask

  // A dirty line X is evicted while the L2 holds its write response. X then misses again, by a
  // store (write-allocate) or a load (fetch), is written, and is evicted again by the misses
  // of other lines of its set, stores or loads. Every write response of the L2 completes the
  // youngest write that is due and only then applies its bytes.
  task automatic copyback_order_variant(input int index, input int refetch, input int store_evictors);
    int set;
    logic [31:0] line;
    longint start;
    string again;
    string evictors;
    set = 160 + index;
    line = line_address(1, set);
    again = "a store to X allocates it";
    if (refetch != 0)
      again = "a load fetches X and a store writes it";
    evictors = (store_evictors != 0) ? "store" : "load";
    $display("copyback: variant %0d, X %h evicted with its write response held, then %s, then evicted by %s misses",
             index, line, again, evictors);
    u_l2.commit_on_response = 1;
    u_l2.respond_youngest = 1;
    u_l2.b_delay_min = 1;
    u_l2.b_delay_max = 60;
    u_l2.hold_line = int'(line >> 6);
    u_l2.hold_cycles = 500;
    u_l2.hold_released = -1;

    // Write X, then evict it with four misses of its set
    bundle_new();
    bundle_store(0, line + 32'h03, 16'hFFFF, random_data());
    bundle_store(1, line + 32'h30, 16'h0F0F, random_data());
    bundle_push();
    // An idle bundle behind each miss keeps the next one out of its service's probe
    for (int t = 2; t <= 5; t++) begin
      bundle_new();
      if (store_evictors != 0)
        bundle_store(t % 4, line_address(t, set) + 32'(16 * (t % 4)), 16'h00FF, random_data());
      else
        bundle_load(t % 4, line_address(t, set) + 32'(16 * (t % 4)), 16'hFFFF);
      bundle_push();
      idle(1);
    end

    // Miss X again while its first copyback waits for its response
    bundle_new();
    if (refetch != 0)
      bundle_load(2, line + 32'h20, 16'hFFFF);
    else
      bundle_store(2, line + 32'h05, 16'h0FF0, random_data());
    bundle_push();
    bundle_new();
    bundle_store(3, line + 32'h30, 16'hFFFE, random_data());
    bundle_push();
    idle(1);

    // Evict X again at once with four more misses of its set, then load all of it
    for (int t = 6; t <= 9; t++) begin
      bundle_new();
      if (store_evictors != 0)
        bundle_store(t % 4, line_address(t, set) + 32'(16 * (t % 4)) + 32'h1, 16'h7FFF, random_data());
      else
        bundle_load(t % 4, line_address(t, set) + 32'(16 * (t % 4)), 16'hFFFF);
      bundle_push();
      idle(1);
    end
    start = cycle;
    while (u_l2.hold_released < 0 && cycle - start < 3000)
      @(posedge clk);
    if (u_l2.hold_released < 0)
      fail("copyback_order: the first copyback of X never reached the L2");
    else if (frozen_run < u_l2.hold_cycles / 2)
      fail($sformatf("copyback_order: frozen for only %0d cycles when the held response of X came, its miss did not wait", frozen_run));
    else
      $display("copyback: variant %0d, frozen for %0d cycles when the held response of X came", index, frozen_run);
    quiesce();
    l2_expect_line("copyback_order, X after its second eviction", line, 0, 63);
    push_line(line);
    bundle_new();
    bundle_load(0, line + 32'h03, 16'hFFFF);
    bundle_load(1, line + 32'h29, 16'hFFFF);
    bundle_push();
    quiesce();
    $display("copyback: variant %0d, first response of X held to cycle %0d, %0d responses out of order so far", index,
             u_l2.hold_released, u_l2.responses_reordered);
  endtask

  task automatic case_copyback_order();
    case_begin("copyback_order", "a line missed again while its copyback waits, with write responses youngest first");
    copyback_order_variant(0, 0, 1);
    copyback_order_variant(1, 1, 1);
    copyback_order_variant(2, 0, 0);
    copyback_order_variant(3, 1, 0);
    if (u_l2.responses_reordered == 0)
      fail("copyback_order: no write response came back ahead of an older one");

    // Many dirty lines evicted at once, their responses in reverse order
    $display("copyback: dirty lines of eight sets evicted together, responses youngest first");
    for (int t = 1; t <= 4; t++)
      for (int set = 170; set < 178; set++)
        push_store(set % 4, line_address(t, set) + 32'(16 * (set % 4)), 16'h0FF0, random_data());
    for (int t = 5; t <= 8; t++)
      for (int set = 170; set < 178; set += 4) begin
        bundle_new();
        for (int s = 0; s < 4; s++)
          bundle_store(s, line_address(t, set + s) + 32'(16 * s), 16'h00FF, random_data());
        bundle_push();
      end
    quiesce();
    for (int t = 1; t <= 4; t++)
      for (int set = 170; set < 178; set++)
        l2_expect_line("copyback_order, line evicted among many", line_address(t, set), 0, 63);
    read_back(1, 4, 170, 8);
    $display("copyback: %0d write responses out of order in all", u_l2.responses_reordered);
    case_end("copyback_order");
  endtask

  task automatic test_copyback();
    $display("copyback: write responses out of order, and lines missed again while their copyback waits");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    case_copyback_order();
  endtask

  // Forced drains
  task automatic fill_bank(input int bank, input int count);
    for (int i = 0; i < count; i++) begin
      bundle_new();
      bundle_store(i % 4, line_address(i % 2, i % 8) + 32'(16 * bank), 16'h00FF, random_data());
      bundle_push();
    end
  endtask

  task automatic test_drain();
    int model;
    $display("drain: one to four stores to one bank at every occupancy from %0d to %0d (DR-7), a conflict at a full buffer (DR-5)",
             STORE_BUFFER_DEPTH - 4, STORE_BUFFER_DEPTH);
    l2_steady(L2_LATENCY);
    checked_mode(1);
    warm(0, 2, 0, 8);
    settle(STORE_BUFFER_DEPTH + 8);

    // Occupancy against stores of one bundle
    for (int occupancy = STORE_BUFFER_DEPTH - 4; occupancy <= STORE_BUFFER_DEPTH; occupancy++)
      for (int stores = 1; stores <= 4; stores++) begin
        model = occupancy + stores - STORE_BUFFER_DEPTH;
        if (model < 0)
          model = 0;
        fill_bank(0, occupancy);
        bundle_new();
        for (int s = 0; s < stores; s++)
          bundle_store(s, line_address(1, 4 + s) + 32'h3, 16'h0FF0, random_data());
        bundle_push();
        settle(STORE_BUFFER_DEPTH + 6);
        $display("drain: occupancy %0d, %0d stores to bank 0, model %0d forced drains, %0d steps checked",
                 occupancy, stores, model, u_ref.steps_checked);
      end

    // Conflicts at a full buffer
    u_ref.verbose = 1;
    for (int loads = 2; loads <= 4; loads++)
      for (int stores = 1; stores <= 4; stores += 3) begin
        fill_bank(0, STORE_BUFFER_DEPTH);
        bundle_new();
        for (int s = 0; s < loads; s++)
          bundle_load(s, line_address(s % 2, s), 16'hFFFF);
        bundle_push();
        bundle_new();
        for (int s = 0; s < stores; s++)
          bundle_store(s, line_address(0, 4 + s), 16'h0F00, random_data());
        bundle_push();
        settle(STORE_BUFFER_DEPTH + 6);
        $display("drain: DR-5, %0d loads in bank 0 at a full buffer with %0d stores behind, model %0d frozen cycles",
                 loads, stores, loads - 1 + stores);
      end

    // Whole-granule stores drain while they pass
    u_ref.verbose = 0;
    fill_bank(0, STORE_BUFFER_DEPTH);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_store(s, line_address(s % 2, s), 16'hFFFF, random_data());
    bundle_push();
    bundle_new();
    for (int s = 0; s < 3; s++)
      bundle_store(s, line_address(s % 2, s + 4), 16'h00FF, random_data());
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 6);
    $display("drain: four whole-granule stores at a full buffer, drains during their passes");
    for (int i = 0; i < 40; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        bundle_store(s, line_address(i % 2, (i + s) % 8) + 32'(16 * s), 16'hFFFF, random_data());
      bundle_push();
    end
    settle(STORE_BUFFER_DEPTH + 6);
    $display("drain: forty bundles of whole-granule stores in every bank, %0d steps with forced drains so far", u_ref.steps_with_drains);

    // Two banks at different occupancies
    fill_bank(0, STORE_BUFFER_DEPTH - 2);
    for (int i = 0; i < STORE_BUFFER_DEPTH; i++) begin
      bundle_new();
      bundle_store(i % 4, line_address(i % 2, i % 8) + 32'h10, 16'h0FF0, random_data());
      bundle_store((i + 1) % 4, line_address(i % 2, (i + 3) % 8) + 32'h20, 16'h0FF0, random_data());
      bundle_push();
    end
    bundle_new();
    bundle_store(0, line_address(0, 5), 16'h0001, random_data());
    bundle_store(1, line_address(1, 6) + 32'h10, 16'h0001, random_data());
    bundle_store(2, line_address(0, 7) + 32'h10, 16'h0001, random_data());
    bundle_store(3, line_address(1, 2) + 32'h20, 16'h0001, random_data());
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 6);
    $display("drain: banks 0, 1 and 2 at different occupancies with stores to each");
    read_back(0, 2, 0, 8);
    $display("drain: %0d steps checked, %0d with forced drains", u_ref.steps_checked, u_ref.steps_with_drains);
  endtask

  // Miss services of the eight-entry tracker
  localparam int SERVICE_LATENCY = STORE_BUFFER_DEPTH + 16;

  longint mark_events = 0;

  task automatic service_start(input string name, input string what);
    fresh_cache();
    l2_steady(SERVICE_LATENCY);
    u_ref.miss_timing = 1;
    u_ref.verbose = 1;
    case_begin(name, what);
    traffic_mark();
    u_l2.log_clear();
    mark_events = u_ref.events_checked;
    service_stretches = 0;
  endtask

  task automatic service_end(input string name);
    quiesce();
    u_ref.verbose = 0;
    case_end(name);
  endtask

  function automatic void events_mark();
    mark_events = u_ref.events_checked;
  endfunction

  // Check that the reference held this many miss events to the cost model
  function automatic void events_expect(input string what, input int count);
    if (u_ref.events_checked - mark_events != count)
      fail($sformatf("%s: %0d miss events held to the cost model, expected %0d", what, u_ref.events_checked - mark_events, count));
    else
      $display("%s: %s, %0d miss events held to the cost model, the last frozen %0d cycles against %0d (%s, %0d line reads)",
               test_name, what, count, u_ref.last_event_frozen, u_ref.last_event_model,
               (u_ref.last_event_reads != 0) ? $sformatf("F %0d", u_ref.last_event_overhead) : "write-allocate only",
               u_ref.last_event_reads);
    mark_events = u_ref.events_checked;
  endfunction

  // Check the logged line reads: the line of each ARID, in the tracker's entry order
  function automatic void arid_expect(input string what, input logic [31:0] lines [$]);
    int wrong;
    int seen;
    wrong = 0;
    foreach (lines[id]) begin
      seen = 0;
      foreach (u_l2.log_id[i])
        if (u_l2.log_id[i] == id && u_l2.log_line[i] == lines[id] >> 6)
          seen++;
      if (seen != 1) begin
        wrong++;
        fail($sformatf("%s: line %h read %0d times with ARID %0d, expected once", what, lines[id], seen, id));
      end
    end
    if (u_l2.log_line.size() < lines.size())
      fail($sformatf("%s: %0d line reads logged, expected %0d", what, u_l2.log_line.size(), lines.size()));
    else if (wrong == 0)
      $display("%s: %s, ARID 0 to %0d carry the lines in the tracker's entry order", test_name, what, lines.size() - 1);
  endfunction

  function automatic void stretches_expect(input string what, input int count, input int most);
    if (service_stretches != count)
      fail($sformatf("%s: line reads in %0d frozen stretches, expected %0d", what, service_stretches, count));
    if (u_l2.most_reads != most)
      fail($sformatf("%s: at most %0d reads outstanding, expected %0d", what, u_l2.most_reads, most));
    if (service_stretches == count && u_l2.most_reads == most)
      $display("%s: %s, line reads in %0d frozen stretch, %0d outstanding at once", test_name, what, count, most);
  endfunction

  // Four windows that cross a line boundary, slot s at set first_set + 2s: bank 3 serves the
  // low parts and bank 0 the high parts, four passes each
  function automatic void push_crossing(input int tag, input int first_set);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(tag, first_set + 2 * s) + 32'h38, 16'hFFFF);
    bundle_push();
  endfunction

  // Entry order of push_crossing's lines: the waiting passes of banks 0 and 3, then the
  // probe steps, bank 0 first at each step
  function automatic void crossing_order(input int tag, input int first_set, ref logic [31:0] lines [$]);
    for (int s = 0; s < 4; s++) begin
      lines.push_back(line_address(tag, first_set + 2 * s + 1));
      lines.push_back(line_address(tag, first_set + 2 * s));
    end
  endfunction

  task automatic case_eight_lines();
    logic [31:0] lines [$];
    service_start("eight_lines", "four windows across line boundaries miss eight lines of eight sets");
    push_crossing(7, 100);
    quiesce();
    traffic_expect("eight_lines, one read a line", 8, 0);
    crossing_order(7, 100, lines);
    arid_expect("eight_lines", lines);
    stretches_expect("eight_lines", 1, 8);
    events_expect("eight_lines", 1);
    foreach (lines[i])
      push_line(lines[i]);
    quiesce();
    traffic_expect("eight_lines, every line read back from the cache", 0, 0);
    service_end("eight_lines");
  endtask

  task automatic case_one_bank();
    logic [31:0] lines [$];
    service_start("one_bank", "four loads miss four lines in bank 1, then four stores allocate four lines in bank 2");
    bundle_new();
    for (int s = 0; s < 4; s++) begin
      bundle_load(s, line_address(9, 110 + s) + 32'h10, 16'hFFFF);
      lines.push_back(line_address(9, 110 + s));
    end
    bundle_push();
    quiesce();
    traffic_expect("one_bank, four loads", 4, 0);
    arid_expect("one_bank", lines);
    stretches_expect("one_bank", 1, 4);
    events_expect("one_bank, four loads", 1);

    // Write-allocate alone, then loads of the unwritten bytes
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_store(s, line_address(9, 114 + s) + 32'h20, 16'h0FF0, random_data());
    bundle_push();
    quiesce();
    traffic_expect("one_bank, four stores allocate without a read", 0, 0);
    events_expect("one_bank, four stores", 1);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(9, 114 + s) + 32'h20, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("one_bank, four loads refill the allocated lines", 4, 0);
    // The four allocated lines are present, unfetched and all in way 0, which the cost model's
    // conditions leave out, so this event's frozen cycles are not held to it
    events_expect("one_bank, four refills", 0);
    read_back(9, 1, 110, 8);
    service_end("one_bank");
  endtask

  // Eight dirty victims fill the copyback buffer, and the next bundle misses eight more lines
  // of the same sets, two of them the lines just evicted
  task automatic case_full_copyback();
    logic [31:0] lines [$];
    longint start;
    int again;
    service_start("full_copyback", "a full miss tracker against a full copyback buffer, two lines missed while their copybacks wait");

    // Copybacks wait for room here, where the cost model does not hold
    u_ref.miss_timing = 0;
    for (int t = 20; t < 24; t++)
      for (int half = 0; half < 2; half++) begin
        bundle_new();
        for (int s = 0; s < 4; s++)
          bundle_store(s, line_address(t, 180 + 4 * half + s) + 32'(16 * s), 16'h0FF0, random_data());
        bundle_push();
      end
    quiesce();
    traffic_expect("full_copyback, 32 dirty lines allocated in sets 180 to 187", 0, 0);
    service_stretches = 0;

    // Hold the write responses, the first of line 186 longest
    again = victim_tag(186);
    if (victim_tag(187) != again)
      fail("full_copyback: sets 186 and 187 have different victims");
    u_l2.b_delay_min = 150;
    u_l2.b_delay_max = 150;
    u_l2.hold_line = int'(line_address(again, 186) >> 6);
    u_l2.hold_cycles = 600;
    u_l2.hold_released = -1;
    u_l2.log_clear();
    push_crossing(24, 180);
    bundle_new();
    for (int s = 0; s < 3; s++)
      bundle_load(s, line_address(25, 180 + 2 * s) + 32'h38, 16'hFFFF);
    bundle_load(3, line_address(again, 186) + 32'h38, 16'hFFFF);
    bundle_push();
    start = cycle;
    while (u_l2.hold_released < 0 && cycle - start < 4000)
      @(posedge clk);
    if (u_l2.hold_released < 0)
      fail("full_copyback: the copyback of the line missed again never reached the L2");
    else if (frozen_run < u_l2.hold_cycles / 2)
      fail($sformatf("full_copyback: frozen for only %0d cycles when the held response came", frozen_run));
    else
      $display("%s: full_copyback, frozen for %0d cycles when the held write response came", test_name, frozen_run);
    quiesce();
    if (u_l2.most_writes != 8)
      fail($sformatf("full_copyback: at most %0d copybacks outstanding, expected 8", u_l2.most_writes));
    if (u_l2.most_reads != 8)
      fail($sformatf("full_copyback: at most %0d reads outstanding, expected 8", u_l2.most_reads));
    traffic_expect("full_copyback, 16 lines read and 16 dirty victims written", 16, 16);
    crossing_order(24, 180, lines);
    arid_expect("full_copyback, first bundle", lines);

    // Compare every dirty line in the L2, then read all of them back
    u_l2.b_delay_min = 2;
    u_l2.b_delay_max = 2;
    for (int t = 20; t < 24; t++)
      for (int set = 180; set < 188; set++)
        if (u_ref.find_way(int'(line_address(t, set) >> 6)) < 0)
          l2_expect_line("full_copyback, evicted line", line_address(t, set), 0, 63);
    read_back(20, 6, 180, 8);
    service_end("full_copyback");
  endtask

  // Store and load of one bundle missing different lines, in one bank and in two
  task automatic case_store_and_load();
    logic [31:0] lines [$];
    service_start("store_and_load", "a store and a younger load of one bundle miss different lines");
    $display("%s: the load is the side pass of bank 2 and the store its last pass, F 5", test_name);
    bundle_new();
    bundle_store(0, line_address(11, 60) + 32'h23, 16'h0FF0, random_data());
    bundle_load(1, line_address(12, 61) + 32'h20, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("store_and_load, one bank", 1, 0);
    events_expect("store_and_load, one bank", 1);

    $display("%s: store in bank 0 and load in bank 1 miss at E5, the next bundle idle, F 5", test_name);
    u_l2.log_clear();
    bundle_new();
    bundle_store(0, line_address(11, 62) + 32'h03, 16'h0FF0, random_data());
    bundle_load(1, line_address(12, 63) + 32'h10, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("store_and_load, two banks", 1, 0);
    events_expect("store_and_load, two banks", 1);
    lines.push_back(line_address(12, 63));
    arid_expect("store_and_load, two banks", lines);

    $display("%s: the same with the next bundle probed, a miss in bank 2 and a hit in bank 3, F 9", test_name);
    warm(13, 1, 65, 1);
    settle(STORE_BUFFER_DEPTH + 8);
    traffic_mark();
    events_mark();
    u_l2.log_clear();
    bundle_new();
    bundle_store(0, line_address(11, 64) + 32'h03, 16'h0FF0, random_data());
    bundle_load(1, line_address(12, 67) + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(2, line_address(14, 66) + 32'h20, 16'hFFFF);
    bundle_load(3, line_address(13, 65) + 32'h30, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("store_and_load, next bundle probed", 2, 0);
    events_expect("store_and_load, next bundle probed", 1);
    if (u_l2.log_line.size() != 2 || u_l2.log_id[0] != 0 || u_l2.log_line[0] != line_address(12, 67) >> 6
        || u_l2.log_id[1] != 2 || u_l2.log_line[1] != line_address(14, 66) >> 6)
      fail("store_and_load: expected the load's line with ARID 0, then the probed line with ARID 2 behind the allocated line");
    else
      $display("%s: store_and_load, the load's line read with ARID 0 and the probed line with ARID 2", test_name);

    // A store's report comes from a lower bank in the same probe step as the load of its line,
    // so both lines must be fetched in this service and not allocated. Three bundles pair
    // every lower bank with every higher one.
    for (int pairing = 0; pairing < 3; pairing++) begin
      string pairs;
      int which;
      logic [31:0] probed [2];
      pairs = (pairing == 0) ? "0 and 1, 2 and 3" : (pairing == 1) ? "0 and 2, 1 and 3" : "0 and 3, 1 and 2";
      $display("%s: stores and loads of two lines in banks %s, probed behind a miss at E5, F 9", test_name, pairs);
      traffic_mark();
      events_mark();
      u_l2.log_clear();
      service_stretches = 0;
      probed[0] = line_address(16, 69 + 3 * pairing);
      probed[1] = line_address(17, 70 + 3 * pairing);
      push_load(3, line_address(15, 68 + 3 * pairing) + 32'h30);
      bundle_new();
      for (int b = 0; b < 4; b++) begin
        which = (pairing == 0) ? b / 2 : (pairing == 1) ? b % 2 : int'(b == 1 || b == 2);
        if ((pairing == 0) ? (b % 2 == 0) : (b < 2))
          bundle_store(b, probed[which] + 32'(16 * b) + 32'h04, 16'h0FF0, random_data());
        else
          bundle_load(b, probed[which] + 32'(16 * b), 16'hFFFF);
      end
      bundle_push();
      quiesce();
      traffic_expect($sformatf("store_and_load, banks %s probed", pairs), 3, 0);
      events_expect($sformatf("store_and_load, banks %s probed", pairs), 1);
      lines.delete();
      lines.push_back(line_address(15, 68 + 3 * pairing));
      lines.push_back(probed[0]);
      lines.push_back(probed[1]);
      arid_expect($sformatf("store_and_load, banks %s probed", pairs), lines);
      stretches_expect($sformatf("store_and_load, banks %s probed", pairs), 1, 3);
      push_line(probed[0]);
      push_line(probed[1]);
    end
    read_back(11, 4, 60, 8);
    service_end("store_and_load");
  endtask

  // Behind a miss at E5, a bank with no waiting miss finishes side pass 0 in the first frozen cycle
  task automatic case_side_first_cycle();
    logic [31:0] lines [$];
    service_start("side_first_cycle", "a side pass that misses in the first frozen cycle joins the service");
    warm(15, 1, 70, 4);
    settle(STORE_BUFFER_DEPTH + 8);
    traffic_mark();
    events_mark();
    u_l2.log_clear();
    service_stretches = 0;
    $display("%s: bank 0 misses at E5, bank 1's side pass 0 misses in the first frozen cycle, F 5", test_name);
    push_load(0, line_address(16, 74));
    bundle_new();
    bundle_load(0, line_address(16, 75) + 32'h10, 16'hFFFF);
    bundle_load(1, line_address(15, 70) + 32'h10, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("side_first_cycle, bank 1 behind bank 0", 2, 0);
    events_expect("side_first_cycle, bank 1 behind bank 0", 1);
    lines.push_back(line_address(16, 74));
    lines.push_back(line_address(16, 75));
    arid_expect("side_first_cycle", lines);
    stretches_expect("side_first_cycle", 1, 2);

    $display("%s: bank 2 misses at E5, bank 0's side pass 0 misses in the first frozen cycle with a store behind it", test_name);
    u_l2.log_clear();
    service_stretches = 0;
    push_load(2, line_address(16, 76) + 32'h20);
    bundle_new();
    bundle_load(0, line_address(16, 77), 16'hFFFF);
    bundle_load(1, line_address(15, 71), 16'hFFFF);
    bundle_store(2, line_address(15, 72) + 32'h05, 16'h00FF, random_data());
    bundle_push();
    quiesce();
    traffic_expect("side_first_cycle, bank 0 behind bank 2", 2, 0);
    events_expect("side_first_cycle, bank 0 behind bank 2", 1);
    stretches_expect("side_first_cycle, bank 0 behind bank 2", 1, 2);
    read_back(15, 2, 70, 8);
    service_end("side_first_cycle");
  endtask

  // Five lines of one empty set in one service: four take the ways, and the fifth waits
  task automatic case_set_overflow();
    int reads;
    service_start("set_overflow", "five lines of set 90 in one service, one waits for the next");
    $display("%s: set_overflow, the fifth line's way depends on the order of the service, line reads counted only", test_name);
    checked_mode(0);
    push_load(0, line_address(30, 90));
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(31 + s, 90) + 32'(16 * s), 16'hFFFF);
    bundle_push();
    quiesce();
    reads = u_ref.line_reads - mark_reads;
    if (reads < 5 || reads > 6)
      fail($sformatf("set_overflow: %0d line reads, expected 5, or 6 with the dropped line read twice", reads));
    else
      $display("%s: set_overflow, %0d line reads for five lines, every load returned", test_name, reads);
    if (service_stretches < 1 || u_l2.most_reads > 5)
      fail($sformatf("set_overflow: %0d frozen stretches with reads, at most %0d outstanding", service_stretches, u_l2.most_reads));
    for (int t = 30; t < 35; t++)
      push_line(line_address(t, 90));
    quiesce();
    service_end("set_overflow");
  endtask

  // A miss at E5 ahead of the eight lines of push_crossing: the ninth line finds no entry
  task automatic case_tracker_full();
    logic [31:0] lines [$];
    int last;
    service_start("tracker_full", "a miss at E5 directly ahead of a bundle of eight missing lines");
    push_load(1, line_address(40, 150) + 32'h10);
    push_crossing(41, 120);
    quiesce();
    traffic_expect("tracker_full, nine lines", 9, 0);
    lines.push_back(line_address(40, 150));
    lines.push_back(line_address(41, 121));
    lines.push_back(line_address(41, 120));
    for (int s = 1; s < 4; s++) begin
      lines.push_back(line_address(41, 120 + 2 * s + 1));
      if (s < 3)
        lines.push_back(line_address(41, 120 + 2 * s));
    end
    arid_expect("tracker_full, first service", lines);
    last = u_l2.log_line.size() - 1;
    if (u_l2.most_reads != 8)
      fail($sformatf("tracker_full: at most %0d reads outstanding, expected 8", u_l2.most_reads));
    if (last != 8 || u_l2.log_line[last] != line_address(41, 126) >> 6 || u_l2.log_before[last] != 0)
      fail("tracker_full: the ninth line was not read alone after the first eight");
    else
      $display("%s: tracker_full, line %h read alone in a later service", test_name, line_address(41, 126));
    read_back(41, 1, 120, 8);
    service_end("tracker_full");
  endtask

  // Frozen cycles of single miss events against the cost model
  task automatic case_event_cost();
    service_start("event_cost", "frozen cycles of miss events with F 5, 9 and 13");
    warm(50, 1, 80, 4);
    settle(STORE_BUFFER_DEPTH + 8);
    events_mark();
    $display("%s: one load miss at E5, F 5", test_name);
    push_load(2, line_address(51, 84) + 32'h20);
    quiesce();
    events_expect("event_cost, one line", 1);
    $display("%s: four load misses at E5 in four banks, F 5", test_name);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(51, 85 + s) + 32'(16 * ((s + 1) % 4)), 16'hFFFF);
    bundle_push();
    quiesce();
    events_expect("event_cost, four lines", 1);
    $display("%s: a miss at E5 in bank 0 and three misses of the next bundle found by the probe, F 9", test_name);
    push_load(0, line_address(52, 84));
    bundle_new();
    for (int s = 1; s < 4; s++)
      bundle_load(s, line_address(52, 85 + s) + 32'(16 * s), 16'hFFFF);
    bundle_push();
    quiesce();
    events_expect("event_cost, probed lines", 1);
    $display("%s: a store misses at E5 in bank 0 and the probe finds a load miss of the next bundle in bank 1, F 13", test_name);
    push_store(0, line_address(54, 84) + 32'h04, 16'h00FF, random_data());
    push_load(1, line_address(54, 85) + 32'h10);
    quiesce();
    events_expect("event_cost, first read a probed line's", 1);
    $display("%s: side pass 0 of bank 1 misses and its pass 1 hits, F 5", test_name);
    bundle_new();
    bundle_load(0, line_address(53, 84) + 32'h10, 16'hFFFF);
    bundle_load(1, line_address(50, 81) + 32'h10, 16'hFFFF);
    bundle_push();
    quiesce();
    events_expect("event_cost, side pass", 1);
    read_back(51, 3, 84, 5);
    service_end("event_cost");
  endtask

  // A probed load on a write-allocated line is fetched even when its bytes were all written
  task automatic case_probe_allocated();
    service_start("probe_allocated", "loads of written bytes of write-allocated lines, probed behind a miss at E5");
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_store(s, line_address(60, 130 + s) + 32'h20, 16'hFFFF, random_data());
    bundle_push();
    quiesce();
    traffic_expect("probe_allocated, four granules of bank 2 allocated", 0, 0);
    events_mark();
    push_load(0, line_address(61, 134));
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(60, 130 + s) + 32'h20, 16'hFFFF);
    bundle_push();
    quiesce();
    traffic_expect("probe_allocated, the missed line and the three probed passes fetched", 4, 0);
    // Present, unfetched lines of one way again, outside the cost model's conditions
    events_expect("probe_allocated", 0);
    read_back(60, 1, 130, 4);
    service_end("probe_allocated");
  endtask

  task automatic test_service();
    $display("service: the eight-entry miss tracker, the probe of unfinished passes and the cost of a miss event, L2 latency %0d",
             SERVICE_LATENCY);
    case_eight_lines();
    case_one_bank();
    case_event_cost();
    case_store_and_load();
    case_side_first_cycle();
    case_probe_allocated();
    case_tracker_full();
    case_full_copyback();
    case_set_overflow();
  endtask

  // Rev B: forced drains two entries before full, and one load pass for two slots of a
  // cluster that read one granule. Without +rev=b the same bundles hold rev A to its own rules.
  function automatic void expect_frozen(input string what, input int rev_a, input int rev_b);
    $display("revb: %s, %0d frozen cycles expected in rev %s", what, (revision_b != 0) ? rev_b : rev_a,
             (revision_b != 0) ? "B" : "A");
  endfunction

  task automatic test_revb();
    longint checked;
    int limit;
    limit = (revision_b != 0) ? STORE_BUFFER_DEPTH - 2 : STORE_BUFFER_DEPTH;
    $display("revb: rev %s expectations, forced drains above %0d entries and load passes of one cluster (DR-7, DR-8)",
             (revision_b != 0) ? "B" : "A", limit);
    l2_steady(L2_LATENCY);
    checked_mode(1);
    warm(0, 2, 0, 8);
    settle(STORE_BUFFER_DEPTH + 8);
    u_ref.verbose = 1;
    checked = u_ref.steps_checked;

    // Two stores to one bank around the two thresholds
    for (int occupancy = STORE_BUFFER_DEPTH - 4; occupancy <= STORE_BUFFER_DEPTH; occupancy++) begin
      fill_bank(0, occupancy);
      bundle_new();
      bundle_store(0, line_address(1, 4) + 32'h3, 16'h0FF0, random_data());
      bundle_store(1, line_address(1, 5) + 32'h3, 16'h0FF0, random_data());
      bundle_push();
      settle(STORE_BUFFER_DEPTH + 6);
      $display("revb: %0d stores to bank 0 ahead of two in one bundle, drains forced above %0d entries", occupancy, limit);
    end

    // Two loads of cluster 0 in granule 0x100
    expect_frozen("slot 0 at 0x108 and slot 1 at 0x0f8 alone", 1, 0);
    bundle_new();
    bundle_load(0, 32'h0000_0108, 16'hFFFF);
    bundle_load(1, 32'h0000_00F8, 16'hFFFF);
    bundle_push();
    settle(6);
    expect_frozen("the same pair beside a store in bank 2 and a load in bank 1 of cluster 1", 1, 0);
    bundle_new();
    bundle_load(0, 32'h0000_0100, 16'hFFFF);
    bundle_load(1, 32'h0000_0104, 16'h0FFF);
    bundle_store(2, 32'h0000_01A4, 16'h0FF0, random_data());
    bundle_load(3, 32'h0000_0190, 16'hFFFF);
    bundle_push();
    settle(6);
    expect_frozen("both clusters read granule 0x100, one pass a cluster", 3, 1);
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, 32'h0000_0100 + 32'(4 * s), 16'hFFFF >> (4 * (s % 2)));
    bundle_push();
    settle(6);
    expect_frozen("a load and a store of cluster 0 in one granule", 1, 1);
    bundle_new();
    bundle_load(0, 32'h0000_0100, 16'hFFFF);
    bundle_store(1, 32'h0000_0104, 16'h00FF, random_data());
    bundle_push();
    bundle_new();
    bundle_load(2, 32'h0000_0100, 16'hFFFF);
    bundle_push();
    settle(6);
    expect_frozen("slot 2 at 0x188 and slot 3 at 0x198 share granule 0x190", 1, 0);
    bundle_new();
    bundle_load(2, 32'h0000_0188, 16'hFFFF);
    bundle_load(3, 32'h0000_0198, 16'h00FF);
    bundle_push();
    settle(6);

    // A shared pass beside a miss at E5 in another bank
    $display("revb: slots 0 and 1 share granule 0x100 while slot 2 misses in bank 2, loads checked");
    bundle_new();
    bundle_load(0, 32'h0000_0108, 16'hFFFF);
    bundle_load(1, 32'h0000_00F8, 16'hFFFF);
    bundle_load(2, line_address(9, 0) + 32'h20, 16'hFFFF);
    bundle_store(3, 32'h0000_0034, 16'h0FF0, random_data());
    bundle_push();
    settle(STORE_BUFFER_DEPTH + 8);
    u_ref.verbose = 0;
    read_back(0, 2, 0, 8);
    if (u_ref.steps_checked - checked < STORE_BUFFER_DEPTH)
      fail($sformatf("revb: only %0d steps checked against the pass model", u_ref.steps_checked - checked));
    $display("revb: %0d steps checked against the pass model", u_ref.steps_checked - checked);
  endtask

  // Core reset
  task automatic first_access_after_reset(input int tag, input int set, input int release_now = 1);
    longint loads_before;
    bundle_new();
    bundle_load(0, line_address(tag, set), 16'hFFFF);
    bundle_store(1, line_address(tag, set) + 32'h14, 16'h0FF0, random_data());
    bundle_load(2, line_address(tag, set) + 32'h10, 16'hFFFF);
    bundle_push();
    bundle_new();
    bundle_load(3, line_address(tag, set) + 32'h14, 16'hFFFF);
    bundle_push();
    loads_before = u_ref.loads_checked;
    if (release_now != 0)
      core_reset_release();
    wait_sweep();
    @(posedge clk);
    if (queue.size() > 1)
      fail("first bundle not accepted in the first unfrozen cycle after the sweep");
    settle(10);
    if (u_ref.loads_checked < loads_before + 3)
      fail("loads of the first bundle after the reset were not returned");
    $display("reset_core: DR-6, bundle accepted at the first unfrozen edge, %0d cycles of freeze after release, its loads checked",
             u_ref.sweep_length);
  endtask

  // Reset while a line read, a copyback address and its first beat wait for their ready
  task automatic reset_with_transfers_waiting();
    longint start;
    $display("reset_core: rst_n asserted while ARVALID, AWVALID and WVALID wait for the L2");
    l2_steady(L2_LATENCY);
    fill_set_dirty(150, 50);

    // Stall every address and data channel, then miss in the full set
    u_l2.ar_stall_pct = 100;
    u_l2.aw_stall_pct = 100;
    u_l2.w_stall_pct = 100;
    push_load(1, line_address(54, 150) + 32'h10);
    start = cycle;
    while (!(axi_arvalid && axi_awvalid && axi_wvalid) && cycle - start < 400)
      @(posedge clk);
    if (!(axi_arvalid && axi_awvalid && axi_wvalid))
      fail("no line read and copyback waiting at the AXI port to reset in");
    wait_cycles(3);
    $display("reset_core: ARVALID %0d, AWVALID %0d, WVALID %0d at cycle %0d, rst_n asserted",
             axi_arvalid, axi_awvalid, axi_wvalid, cycle);
    core_reset_assert();
    l2_steady(L2_LATENCY);
    wait_cycles(4);
    first_access_after_reset(55, 151);
    $display("reset_core: every AXI valid and ready output fell with rst_n, before the next edge");
    read_back(50, 6, 150, 2);
  endtask

  // Reset at each cycle of a miss service that copies back a dirty victim and refills its way
  task automatic reset_in_each_service_cycle();
    int set;
    $display("reset_core: rst_n asserted at each of 40 cycles after a bundle that misses, evicts a dirty line and refills");
    l2_steady(8);
    for (int offset = 0; offset < 40; offset++) begin
      set = 140 + offset % 8;
      for (int t = 0; t < 4; t++)
        push_store(t, line_address(40 + t, set) + 32'(16 * t), 16'h0FF0, random_data());
      settle(4);
      push_load(2, line_address(44, set) + 32'h20);
      wait_queue();
      wait_cycles(offset);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
      wait_sweep();
      read_back(40, 5, set, 1);
      if (offset % 10 == 9)
        $display("reset_core: resets up to cycle %0d of the service checked, %0d copybacks so far", offset, u_ref.line_writes);
    end
    l2_steady(L2_LATENCY);
  endtask

  // Pulse rst_n low across exactly one rising edge of clk, the shortest pulse that the
  // reset rules allow, in mid-traffic. The first bundle after it waits at the pins through
  // the sweep and must be taken at the first unfrozen edge. Set 0 is then loaded with tags
  // that other sets held before the pulse, which must all miss.
  task automatic reset_shortest_pulse();
    longint loads_before;
    $display("reset_core: rst_n low across one rising edge, the shortest pulse, in mid-traffic");
    warm(0, 4, 0, 16);
    for (int i = 0; i < 40; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        if (below(2) == 0)
          bundle_store(s, line_address(below(4), below(16)) + 32'(below(64)), random_enables(), random_data());
        else
          bundle_load(s, line_address(below(4), below(16)) + 32'(below(64)), random_enables());
      bundle_push();
    end
    wait_queue(20);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    queue.delete();
    presented = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("reset_core: rst_n low from cycle %0d for one rising edge", cycle - 1);

    // First access after the pulse, then loads of set 0
    traffic_mark();
    first_access_after_reset(1, 0, 0);
    for (int t = 0; t < 4; t++)
      push_line(line_address(t, 0));
    loads_before = u_ref.loads_checked;
    quiesce();
    if (u_ref.loads_checked < loads_before + 16)
      fail("loads of set 0 after the shortest pulse were not returned");
    traffic_expect("reset_core, the four lines of set 0 read from the L2 after the shortest pulse", 4, 0);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    longint reads_before;
    longint accepted_before;
    $display("reset_core: rst_n alone in mid-traffic, during a miss freeze and during a conflict freeze (DR-6)");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    u_ring.foreign_pct = 20;
    reg_write(8'h01, 32'hC0DE_0001, 1'b0);

    // Reset in the middle of traffic
    warm(0, 2, 0, 8);
    for (int i = 0; i < 120; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        if (below(2) == 0)
          bundle_store(s, line_address(below(2), below(7)) + 32'(below(64)), random_enables(), random_data());
        else
          bundle_load(s, line_address(below(2), below(7)) + 32'(below(64)), random_enables());
      bundle_push();
    end
    wait_queue(60);
    $display("reset_core: rst_n asserted in mid-traffic at cycle %0d", cycle);
    core_reset_assert();
    wait_cycles(30);
    first_access_after_reset(0, 3);
    read_back(0, 2, 0, 8);

    // Reset during a miss freeze
    u_l2.latency = 150;
    for (int i = 0; i < 4; i++) begin
      bundle_new();
      bundle_store(i, line_address(1, 9 + i) + 32'(16 * i), 16'hFFFF, random_data());
      bundle_push();
    end
    bundle_new();
    bundle_load(0, line_address(3, 20), 16'hFFFF);
    bundle_load(1, line_address(3, 21) + 32'h10, 16'hFFFF);
    bundle_push();
    for (int i = 0; i < 6; i++) begin
      bundle_new();
      bundle_store(i % 4, line_address(2, 9 + i % 4) + 32'(16 * (i % 4)), 16'h0FF0, random_data());
      bundle_load((i + 1) % 4, line_address(3, 20), 16'hFFFF);
      bundle_push();
    end
    reads_before = u_l2.reads_taken;
    while (u_l2.reads_taken == reads_before)
      @(posedge clk);
    wait_cycles(10);
    if (!freeze || u_l2.outstanding_reads == 0)
      fail("no miss freeze to reset in");
    $display("reset_core: rst_n asserted during a miss freeze at cycle %0d, line reads outstanding %0d", cycle, u_l2.outstanding_reads);
    core_reset_assert();
    wait_cycles(30);
    reg_read(8'h00, value, 1'b1);
    $display("reset_core: register read during the core reset answered with the error bit");
    u_ring.foreign_pct = 0;
    u_ring.wait_passed();
    wait_cycles(300);
    u_l2.latency = L2_LATENCY;
    fork
      first_access_after_reset(2, 9);
      begin
        repeat (8)
          @(posedge ring_clk);
        reg_expect(8'h03, 32'h0000_0005, 32'h0000_0005);
        $display("reset_core: STATUS during the tag sweep shows freeze and sweep");
      end
    join
    read_back(1, 3, 9, 4);
    read_back(3, 1, 20, 2);

    // Reset during a conflict freeze
    warm(0, 2, 0, 8);
    for (int i = 0; i < 6; i++) begin
      bundle_new();
      bundle_store(i % 4, line_address(0, i) + 32'(16 * (i % 4)), 16'h0FF0, random_data());
      bundle_push();
    end
    bundle_new();
    for (int s = 0; s < 4; s++)
      bundle_load(s, line_address(s % 2, s + 1) + 32'h20, 16'hFFFF);
    bundle_push();
    for (int i = 0; i < 4; i++) begin
      bundle_new();
      bundle_store(i, line_address(1, 6) + 32'(16 * i), 16'hFFFF, random_data());
      bundle_push();
    end
    accepted_before = accepted;
    while (accepted < accepted_before + 7)
      @(posedge clk);
    while (!freeze)
      @(posedge clk);
    $display("reset_core: rst_n asserted during a conflict freeze at cycle %0d", cycle);
    core_reset_assert();
    wait_cycles(20);
    first_access_after_reset(1, 6);
    reg_expect(8'h00, 32'h4B4C_0001, 32'hFFFF_FFFF);
    $display("reset_core: the ring reaches the registers after the reset");
    read_back(0, 2, 0, 8);
    reset_with_transfers_waiting();
    reset_in_each_service_cycle();
    reset_shortest_pulse();
  endtask

  // Ring reset
  task automatic ring_reset_pulse(input int hold);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    repeat (hold)
      @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge ring_clk);
  endtask

  task automatic ring_reset_case(input string what, input int delay, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] result;
    logic error;
    logic answered;
    logic [31:0] value;
    string outcome;
    fork
      u_ring.access(1'b1, 8'h01, new_value, result, error, answered);
      begin
        if (delay < 0) begin
          while (u_ring.response_started == 0)
            @(posedge ring_clk);
        end else begin
          repeat (delay)
            @(posedge ring_clk);
        end
        ring_reset_pulse(3);
      end
    join
    reg_read(8'h01, value, 1'b0);
    if (value != old_value && value != new_value)
      fail($sformatf("SCRATCH reads %h after a ring reset, expected %h or %h", value, old_value, new_value));
    outcome = answered ? "answered" : "abandoned";
    $display("reset_ring: ring reset %s, write %s, SCRATCH then read %h", what, outcome, value);
    reg_write(8'h01, new_value ^ 32'hFFFF_0000, 1'b0);
    reg_expect(8'h01, new_value ^ 32'hFFFF_0000, 32'hFFFF_FFFF);
  endtask

  // Check that the node drops frames cut by a ring reset or started before it takes input.
  // Each dropped frame carries a write header to SCRATCH where a node that lost its frame
  // alignment would look for one.
  task automatic ring_reset_dropped_frames();
    logic [31:0] scratch;
    int passed_before;
    int dropped_before;
    int cut_before;
    reg_read(8'h01, scratch, 1'b0);
    u_ring.wait_passed();
    passed_before = u_ring.frames_passed;
    dropped_before = u_ring.frames_dropped;
    cut_before = u_ring.frames_cut;

    // Cut a frame with a reset pulse between two edges, so that its last flit meets the third edge
    @(posedge ring_clk);
    #2.5;
    u_ring.send_foreign(48'h0312_9ABC_2101);
    u_ring.early_frames = 1;
    u_ring.send_foreign(48'h8F3C_5A5A_C3C3);
    u_ring.send_foreign(48'h0255_1357_2468);
    do begin
      @(posedge ring_clk);
      #2.5;
    end while (u_ring.send_index != 1 || u_ring.send_frame[0] != 48'h0312_9ABC_2101);
    ring_rst_n = 1'b0;
    #5.0;
    ring_rst_n = 1'b1;
    u_ring.wait_passed();
    $display("reset_ring: frame cut by a reset pulse between two edges, the frame sent behind it without a gap, then one after an idle cycle");

    // Start two frames back to back at the first edge after a reset
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    repeat (2)
      @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    u_ring.early_frames = 2;
    u_ring.send_foreign(48'h0412_2101_FACE);
    u_ring.send_foreign(48'h9E01_0BAD_BEEF);
    u_ring.send_foreign(48'h0566_7788_99AA);
    u_ring.wait_passed();
    u_ring.early_frames = 0;
    $display("reset_ring: two frames started at the first edge after a reset, then one after an idle cycle");

    // Check that only the frames after an idle cycle came back and that SCRATCH kept its value
    if (u_ring.frames_cut - cut_before != 1 || u_ring.frames_dropped - dropped_before != 3)
      fail($sformatf("%0d frames cut and %0d started early, expected 1 and 3", u_ring.frames_cut - cut_before,
                     u_ring.frames_dropped - dropped_before));
    if (u_ring.frames_passed - passed_before != 2)
      fail($sformatf("%0d frames passed on after the ring resets, expected 2", u_ring.frames_passed - passed_before));
    reg_expect(8'h01, scratch, 32'hFFFF_FFFF);
    $display("reset_ring: 4 frames dropped whole, 2 passed on, SCRATCH still %h", scratch);
  endtask

  task automatic test_reset_ring();
    $display("reset_ring: ring_rst_n alone during register accesses while the cache runs");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    warm(0, 2, 0, 8);
    for (int i = 0; i < 2500; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        if (below(3) == 0)
          bundle_store(s, line_address(below(2), below(7)) + 32'(below(64)), random_enables(), random_data());
        else
          bundle_load(s, line_address(below(2), below(7)) + 32'(below(64)), random_enables());
      bundle_push();
    end
    reg_write(8'h01, 32'h1111_1111, 1'b0);
    reg_expect(8'h01, 32'h1111_1111, 32'hFFFF_FFFF);
    ring_reset_case("in the middle of the request frame", 1, 32'h1111_1111, 32'h2222_2222);
    ring_reset_case("after the request frame", 5, 32'h2222_2222 ^ 32'hFFFF_0000, 32'h3333_3333);
    ring_reset_case("while the access crosses to the core clock", 8, 32'h3333_3333 ^ 32'hFFFF_0000, 32'h4444_4444);
    ring_reset_case("during the response frame", -1, 32'h4444_4444 ^ 32'hFFFF_0000, 32'h5555_5555);
    ring_reset_pulse(5);
    reg_expect(8'h00, 32'h4B4C_0001, 32'hFFFF_FFFF);
    if (u_ring.first_frame_edge != 3)
      fail($sformatf("first frame after the ring reset sent at edge %0d after the release, expected 3", u_ring.first_frame_edge));
    $display("reset_ring: idle ring reset, then a read sent at the third edge after the release and taken at the fourth");
    u_ring.foreign_pct = 30;
    ring_reset_pulse(2);
    reg_expect(8'h00, 32'h4B4C_0001, 32'hFFFF_FFFF);
    u_ring.foreign_pct = 0;
    u_ring.wait_passed();
    ring_reset_dropped_frames();
    if (queue.size() == 0)
      fail("core traffic ended before the ring resets, run more bundles");
    $display("reset_ring: %0d bundles still queued, the cache kept running through the ring resets", queue.size());
    wait_queue();
    read_back(0, 2, 0, 8);
  endtask

  // Core reset during a register access
  int          cut_error_answers = 0;
  int          cut_clean_answers = 0;
  int          cut_checked = 0;
  int          cut_mismatches = 0;

  // Wait for the ring_clk edge at which the node samples the last flit of a request.
  // Flits are looked at on the falling edge, where the master's drive has settled.
  task automatic wait_last_flit(input logic [15:0] header);
    int waited;
    waited = 0;
    do begin
      @(negedge ring_clk);
      waited++;
    end while (!(ring_in_valid && ring_in_data == header) && waited < 40);
    if (waited >= 40)
      fail($sformatf("request %h never sent", header));
    repeat (3)
      @(posedge ring_clk);
  endtask

  // Measure the time from the last request flit to the first answer flit
  task automatic measure_answer(input logic [7:0] address, input logic [31:0] data, output int quarters);
    logic [31:0] result;
    logic error;
    logic answered;
    realtime start;
    realtime span;
    fork
      u_ring.access(1'b1, address, data, result, error, answered);
      begin
        wait_last_flit({3'b001, 5'd1, address});
        start = $realtime;
        do
          @(negedge ring_clk);
        while (!(ring_out_valid && ring_out_data[15]) && $realtime - start < 1000.0);
        span = $realtime - 5.0 - start;
      end
    join
    quarters = int'(span / 2.5);
    if (!answered || error || quarters >= 400)
      fail($sformatf("write of register %h without a reset: answered %0d, error bit %0d, first flit after %0.1f ns",
                     address, answered, error, span));
  endtask

  // Pick the reset lengths for one step: one to four edges always, and four more that
  // rotate over 5 to 32 edges from step to step
  function automatic int cut_hold(input int step, input int index);
    if (index < 4)
      return index + 1;
    return 5 + (4 * step + index - 4) % 28;
  endfunction

  // Write one register with rst_n pulled low at each quarter ring cycle from the last request
  // flit to the answer. The reset itself puts the register back to its reset value, so an
  // error answer must leave that value.
  task automatic ring_core_reset_register(input string name, input logic [7:0] address, input logic [31:0] reset_value,
                                          input logic [31:0] mask, input logic [31:0] base);
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] readback;
    logic error;
    logic answered;
    logic read_error;
    logic read_answered;
    int quarters;
    int hold;
    int error_answers;
    int clean_answers;
    int mismatches;

    // Find the span
    measure_answer(address, base, quarters);
    error_answers = 0;
    clean_answers = 0;
    mismatches = 0;

    for (int step = 0; step <= quarters; step++)
      for (int index = 0; index < 8; index++) begin
        hold = cut_hold(step, index);
        value = base == 0 ? 32'd0 : base | {16'd0, 8'(hold), 8'(step)};

        // Write with a reset pulse placed after the last flit
        fork
          u_ring.access(1'b1, address, value, result, error, answered);
          begin
            wait_last_flit({3'b001, 5'd1, address});
            #(2.5 * step);
            rst_n = 1'b0;
            queue.delete();
            presented = 0;
            repeat (hold)
              @(posedge clk);
            #(period_ns / 4.0);
            rst_n = 1'b1;
          end
        join
        if (!answered)
          continue;
        if (result != value)
          fail($sformatf("%s write of %h cut by rst_n answered with data %h", name, value, result));
        if (!error) begin
          clean_answers++;
          continue;
        end
        error_answers++;

        // Read back after the core domain leaves reset
        repeat (2)
          @(posedge ring_clk);
        u_ring.access(1'b0, address, 32'd0, readback, read_error, read_answered);
        cut_checked++;
        if (read_answered && !read_error && (readback & mask) == (reset_value & mask))
          continue;
        mismatches++;
        if (mismatches <= 3)
          fail($sformatf("%s write of %h, rst_n low at %0.1f ns after the last flit for %0d clk edges of %0.4f ns: answered with the error bit, then read %h (error bit %0d), expected %h",
                         name, value, 2.5 * step, hold, period_ns, readback, read_error, reset_value));
      end

    cut_error_answers += error_answers;
    cut_clean_answers += clean_answers;
    cut_mismatches += mismatches;
    $display("ring_core_reset: clk %0.4f ns, %s, answer %0.1f ns after the last flit, %0d writes answered with the error bit and read back, %0d without, %0d read-backs wrong",
             period_ns, name, 2.5 * quarters, error_answers, clean_answers, mismatches);
  endtask

  task automatic test_ring_core_reset();
    real nominal;
    $display("ring_core_reset: SCRATCH and COUNT_CTRL writes cut by rst_n low for 1 to 32 clk edges");
    nominal = period_ns;

    // Sweep at the nominal clocks and at a slower clk
    for (int ratio = 0; ratio < 2; ratio++) begin
      period_ns = ratio == 0 ? nominal : 3.1;
      wait_cycles(4);
      ring_core_reset_register("SCRATCH", 8'h01, 32'h0000_0000, 32'hFFFF_FFFF, 32'hC0DE_0000);
      ring_core_reset_register("COUNT_CTRL", 8'h02, 32'h0000_0001, 32'h0000_0001, 32'h0000_0000);
    end
    period_ns = nominal;
    wait_cycles(4);

    if (cut_mismatches > 0)
      fail($sformatf("%0d error answers in all were followed by a wrong read-back", cut_mismatches));
    $display("ring_core_reset: %0d writes answered with the error bit, %0d without, %0d read back, %0d read-backs wrong",
             cut_error_answers, cut_clean_answers, cut_checked, cut_mismatches);
  endtask

  // Ring reset pulse between two ring_clk edges
  // Ring edges are counted from the one that samples the last flit of a COUNT_CTRL write,
  // which is edge 0. The core domain takes the write at the third or fourth clk edge after
  // ring edge 2.
  localparam real RING_PERIOD_NS = 10.0;

  logic        hit_flow = 0;
  logic [31:0] hit_address = '0;
  int          control_answers = 0;
  int          answer_flit = 0;
  realtime     clk_rise_last = 0;
  realtime     clk_rise_before = 0;

  // Keep load hits queued for every cycle while hit_flow is set
  always @(posedge clk) begin
    bundle_t hit;
    while (hit_flow && queue.size() < 4) begin
      hit = '0;
      hit.valid[0] = 1'b1;
      hit.addr[31:0] = hit_address;
      hit.be[15:0] = 16'hFFFF;
      queue.push_back(hit);
    end
  end

  // Count COUNT_CTRL write responses on the ring output, with or without the error bit
  always @(posedge ring_clk) begin
    if (!ring_out_valid) begin
      answer_flit = 0;
    end else begin
      if (answer_flit == 0 && (ring_out_data & 16'hBFFF) == 16'hA102)
        control_answers++;
      answer_flit = answer_flit == 2 ? 0 : answer_flit + 1;
    end
  end

  // Record the last two rising edges of clk
  always @(posedge clk) begin
    clk_rise_before = clk_rise_last;
    clk_rise_last = $realtime;
  end

  // Predict the rising edges of clk from the last two
  function automatic realtime clk_rise_after(input realtime at, input int count);
    real period;
    period = clk_rise_last - clk_rise_before;
    return clk_rise_last + period * ($floor((at - clk_rise_last) / period) + count);
  endfunction

  function automatic real clk_rise_distance(input realtime at);
    realtime next;
    realtime previous;
    next = clk_rise_after(at, 1);
    previous = next - (clk_rise_last - clk_rise_before);
    return (next - at < at - previous) ? next - at : at - previous;
  endfunction

  // Write COUNT_CTRL = 3 while a load hit is accepted every cycle, and pull ring_rst_n low for
  // width ns from offset ns after ring edge pulse_edge (no reset for a width of 0). Then read
  // BUNDLES, and return it with the number of bundles accepted after the third clk edge past
  // ring edge 2.
  task automatic pulse_case(input int pulse_edge, input real offset, input real width,
                            output longint value, output longint counted, output int answers);
    logic [31:0] result;
    logic [31:0] bundles;
    logic error;
    logic answered;
    realtime start;
    realtime edge0;
    realtime edge2;
    realtime fall;
    realtime rise;
    realtime take3;
    realtime take4;
    longint after3;
    longint after4;
    longint frozen;
    int answers_before;

    // Start the load hits
    hit_flow = 1;
    wait_cycles(8);
    frozen = u_ref.frozen_cycles;
    answers_before = control_answers;

    // Start in a ring cycle in which no clk edge meets ring edge 2 or an edge of the pulse.
    // At a slow clk the fourth clk edge can fall after ring edge 3, where the write may be
    // abandoned before it is taken, so the cycle must also put it before the pulse.
    do begin
      @(posedge ring_clk);
      start = $realtime;
      #2.5;
      edge0 = start + 4 * RING_PERIOD_NS;
      edge2 = edge0 + 2 * RING_PERIOD_NS;
      fall = edge2 + (pulse_edge - 2) * RING_PERIOD_NS + offset;
      rise = fall + width;
    end while (clk_rise_distance(edge2) < 0.01
               || (width > 0 && (clk_rise_distance(fall) < 0.01 || clk_rise_distance(rise) < 0.01
                                 || clk_rise_after(edge2, 4) > fall - 0.01)));

    // Send the write and cut it
    fork
      u_ring.access(1'b1, 8'h02, 32'h0000_0003, result, error, answered);
      begin
        wait_last_flit(16'h2102);
        if ($realtime > edge0 + 0.001 || $realtime < edge0 - 0.001)
          fail($sformatf("last flit of the COUNT_CTRL write sampled at %0.3f ns, expected %0.3f ns", $realtime, edge0));
        take3 = clk_rise_after(edge2, 3);
        take4 = clk_rise_after(edge2, 4);
        fork
          begin
            #(take3 + period_ns / 4.0 - $realtime);
            after3 = u_ref.bundles;
            #(take4 - take3);
            after4 = u_ref.bundles;
          end
          begin
            if (width > 0) begin
              #(fall - $realtime);
              ring_rst_n = 1'b0;
              #(width);
              ring_rst_n = 1'b1;
            end
          end
        join
      end
    join

    // Let the node take input again, stop the bundles and read the count
    if (width > 0)
      repeat (3)
        @(posedge ring_clk);
    hit_flow = 0;
    wait_queue();
    wait_cycles(4);
    reg_read(8'h10, bundles, 1'b0);
    value = longint'(bundles);
    counted = u_ref.bundles - after3;
    answers = control_answers - answers_before;
    if (after4 != after3 + 1 || u_ref.frozen_cycles != frozen)
      fail($sformatf("bundles not accepted in every cycle around the take edges, %0d frozen cycles", u_ref.frozen_cycles - frozen));
    if (width == 0 && (!answered || error))
      fail($sformatf("COUNT_CTRL write without a reset: answered %0d, error bit %0d", answered, error));
  endtask

  task automatic test_ring_reset_pulse();
    real nominal;
    real offset;
    real width;
    longint value;
    longint counted;
    longint delay;
    int answers;
    int wrong;
    int responses;
    int total_cases;
    int total_wrong;
    int total_responses;

    // Warm the line of the load hits
    $display("ring_reset_pulse: COUNT_CTRL = 3 written while a load hit is accepted every cycle, ring_rst_n pulsed between two ring_clk edges");
    l2_steady(L2_LATENCY);
    checked_mode(1);
    hit_address = line_address(3, 10);
    warm(3, 1, 10, 1);
    quiesce();
    nominal = period_ns;
    total_cases = 0;
    total_wrong = 0;
    total_responses = 0;

    // Run at the nominal clocks and at a slower clk
    for (int ratio = 0; ratio < 2; ratio++) begin
      period_ns = ratio == 0 ? nominal : 3.1;
      wait_cycles(4);

      // Measure the counting delay on a write that no reset cuts
      // The delay from an accepted bundle to its count is not fixed by the interface, so it is
      // measured here. This write is taken at the third or fourth edge as well, so a cut write
      // may read one above or one below it.
      pulse_case(0, 0.0, 0.0, value, counted, answers);
      delay = value - counted;
      if (answers != 1)
        fail($sformatf("%0d responses seen for a COUNT_CTRL write without a reset, expected 1", answers));
      $display("ring_reset_pulse: clk %0.4f ns, write without a reset answered, BUNDLES %0d, %0d more than the bundles accepted after the third clk edge",
               period_ns, value, delay);

      // Pulse after ring edge 3 and after ring edge 4, then over one ring_clk edge
      for (int group = 0; group < 3; group++) begin
        wrong = 0;
        responses = 0;
        for (int i = 0; i < (group < 2 ? 20 : 4); i++) begin
          if (group < 2) begin
            width = 0.3 + 0.3 * i;
            offset = 0.1 + 0.01 * ((7 * i) % 21);
          end else begin
            offset = 0.2;
            width = RING_PERIOD_NS - offset + ((i % 2 == 0) ? 0.5 : 3.0);
          end
          pulse_case(group < 2 ? 3 + group : 3 + i / 2, offset, width, value, counted, answers);
          responses += answers;
          total_cases++;
          if (value < counted + delay - 1 || value > counted + delay + 1) begin
            wrong++;
            if (wrong <= 3)
              $display("ring_reset_pulse: ring_rst_n low %0.2f ns from %0.2f ns after ring edge %0d, BUNDLES %0d, expected %0d to %0d",
                       width, offset, group < 2 ? 3 + group : 3 + i / 2, value, counted + delay - 1, counted + delay + 1);
          end
        end
        if (group < 2)
          $display("ring_reset_pulse: clk %0.4f ns, ring_rst_n low 0.3 to 6 ns from 0.1 to 0.3 ns after ring edge %0d, %0d cases, %0d BUNDLES wrong, %0d write responses",
                   period_ns, 3 + group, 20, wrong, responses);
        else
          $display("ring_reset_pulse: clk %0.4f ns, ring_rst_n low over one ring_clk edge from ring edge 3 or 4, %0d cases, %0d BUNDLES wrong, %0d write responses",
                   period_ns, 4, wrong, responses);
        total_wrong += wrong;
        total_responses += responses;
      end
    end
    period_ns = nominal;
    wait_cycles(4);

    // Check the result of all cases
    reg_expect(8'h02, 32'h0000_0001, 32'h0000_0001);
    if (total_wrong > 0)
      fail($sformatf("%0d cut COUNT_CTRL writes left BUNDLES outside the count of one clear", total_wrong));
    if (total_responses > 0)
      fail($sformatf("%0d responses seen for COUNT_CTRL writes cut by ring_rst_n", total_responses));
    $display("ring_reset_pulse: %0d cases, %0d BUNDLES wrong, %0d write responses", total_cases, total_wrong, total_responses);
  endtask

  // Ring reset at a slow clk
  // The core side of the handshake sets its acknowledge only at its first clk edge in the ring
  // reset, and the node can raise a request from the eighth ring_clk edge after the fall, so
  // clk must run at four ring_clk periods or faster until the first access after the reset.
  realtime     ring_rise_last = 0;
  int          ring_rises = 0;
  int          scratch_flit = 0;
  int          scratch_write_answers = 0;
  int          scratch_read_answers = 0;
  logic [31:0] scratch_now = '0;
  int          slow_shown = 0;

  // Record the rising edges of ring_clk
  always @(posedge ring_clk) begin
    ring_rise_last = $realtime;
    ring_rises++;
  end

  // Count SCRATCH responses on the ring output, with or without the error bit
  always @(posedge ring_clk) begin
    if (!ring_out_valid) begin
      scratch_flit = 0;
    end else begin
      if (scratch_flit == 0 && (ring_out_data & 16'hBFFF) == 16'hA101)
        scratch_write_answers++;
      if (scratch_flit == 0 && (ring_out_data & 16'hBFFF) == 16'h8101)
        scratch_read_answers++;
      scratch_flit = scratch_flit == 2 ? 0 : scratch_flit + 1;
    end
  end

  // Give the time since the last rising edge of ring_clk
  function automatic real ring_phase(input realtime at);
    real since;
    since = at - ring_rise_last;
    return since - RING_PERIOD_NS * $floor(since / RING_PERIOD_NS);
  endfunction

  // Pull ring_rst_n low for width ns, delay ns after a rising edge of clk and phase ns after a
  // rising edge of ring_clk
  task automatic slow_clk_pulse(input real phase, input real delay, input real width,
                                output real fall_phase, output real fall_delay, output int spanned);
    real period;
    real shift;
    int rises;

    // Stretch one high phase of clk to bring its next rising edge to the phase
    // A clk period that is a multiple of the ring_clk period keeps its phase otherwise. The
    // stretch ends at the falling edge of clk before the one rising edge that precedes the fall
    // of ring_rst_n, with no access pending, so clk runs at its set period over the whole span
    // from the fall to the first access after it. The clock generator reads period_ns as each
    // half period starts, so period_ns is changed in the middle of the half period before.
    period = period_ns;
    @(negedge clk);
    #(period / 4.0);
    shift = phase - delay - ring_phase(clk_rise_last + period) - period;
    shift = shift - RING_PERIOD_NS * $floor(shift / RING_PERIOD_NS);
    period_ns = period + 2.0 * shift;
    @(posedge clk);
    #(period / 4.0);
    period_ns = period;

    // Pulse ring_rst_n
    @(posedge clk);
    #(delay);
    fall_phase = ring_phase($realtime);
    fall_delay = $realtime - clk_rise_last;
    rises = ring_rises;
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
    spanned = ring_rises - rises;
  endtask

  // Access SCRATCH with its header sampled at the fourth ring_clk edge after a ring reset pulse.
  // A read first reads ID, so that a read answered without being done returns the ID value.
  task automatic slow_clk_case(input logic write, input real phase, input real delay, input real width,
                               input logic [31:0] value, output logic wrong, output real fall_phase,
                               output int spanned);
    logic [31:0] result;
    logic [31:0] readback;
    logic [31:0] id;
    logic [31:0] expected;
    logic [15:0] header;
    logic [5:0]  valid_seen;
    logic [15:0] data_seen [6];
    logic error;
    logic answered;
    logic read_error;
    logic read_answered;
    real fall_delay;
    int write_answers;
    int read_answers;
    string kind;
    string outcome;

    header = {2'b00, write, 5'd1, 8'h01};
    expected = write ? value : scratch_now;
    kind = write ? "write" : "read";

    // Leave ID as the last read data
    if (!write) begin
      u_ring.access(1'b0, 8'h00, 32'd0, id, error, answered);
      if (!answered || error || id != 32'h4B4C_0001)
        fail($sformatf("ring_slow_clk: read of ID without a reset: answered %0d, error bit %0d, data %h", answered, error, id));
    end

    // Let the acknowledge of the last access fall
    wait_cycles(4);
    if (freeze || u_ref.sweep_done == 0 || u_ring.own_outstanding)
      fail("ring_slow_clk: block frozen, in its tag sweep or with an access in flight before the ring reset");

    // Pulse the reset, then send the access and sample the node's input at ring edges 1 to 6
    // after the release. The input is steady between rising edges of ring_clk.
    slow_clk_pulse(phase, delay, width, fall_phase, fall_delay, spanned);
    write_answers = scratch_write_answers;
    read_answers = scratch_read_answers;
    fork
      u_ring.access(write, 8'h01, value, result, error, answered);
      begin
        valid_seen[0] = ring_in_valid;
        data_seen[0] = ring_in_data;
        for (int k = 1; k < 6; k++) begin
          @(posedge ring_clk);
          #(RING_PERIOD_NS / 2.0);
          valid_seen[k] = ring_in_valid;
          data_seen[k] = ring_in_data;
        end
      end
    join

    // Read SCRATCH back after a write
    read_answered = 1'b1;
    read_error = 1'b0;
    readback = expected;
    if (write) begin
      wait_cycles(4);
      u_ring.access(1'b0, 8'h01, 32'd0, readback, read_error, read_answered);
      if (read_answered && !read_error)
        scratch_now = readback;
    end

    // Wait out a second response
    repeat (8)
      @(posedge ring_clk);
    wait_cycles(4);

    // Check the stimulus
    if (fall_delay < 0.099 || fall_delay > 0.601 || fall_phase < phase - 0.01 || fall_phase > phase + 0.01)
      fail($sformatf("ring_slow_clk: ring_rst_n fell %0.3f ns after a clk edge and %0.3f ns after a ring_clk edge, expected %0.3f and %0.3f ns",
                     fall_delay, fall_phase, delay, phase));
    if (valid_seen != 6'b111000 || data_seen[3] != header || (write && {data_seen[4], data_seen[5]} != value))
      fail($sformatf("ring_slow_clk: ring_in_valid %b at ring edges 6 to 1 after the release, header %h, expected 111000 and %h",
                     valid_seen, data_seen[3], header));

    // Check the response and the register
    wrong = !answered || error || result != expected || !read_answered || read_error || readback != expected
            || scratch_write_answers - write_answers != int'(write) || scratch_read_answers - read_answers != 1;
    if (wrong && slow_shown < 4) begin
      slow_shown++;
      outcome = write ? $sformatf(", SCRATCH then read %h (error bit %0d)", readback, read_error) : "";
      $display("ring_slow_clk: clk %0.4f ns, %s of SCRATCH, ring_rst_n low %0.2f ns from %0.2f ns after a ring_clk edge and %0.2f ns after a clk edge: answered %0d, error bit %0d, data %h, expected %h, %0d write and %0d read responses%s",
               period_ns, kind, width, fall_phase, fall_delay, answered, error, result, expected,
               scratch_write_answers - write_answers, scratch_read_answers - read_answers, outcome);
    end
  endtask

  task automatic test_ring_slow_clk();
    real nominal;
    real forced;
    real periods [$];
    real phases [12];
    real widths [4];
    real delay;
    real fall_phase;
    real phase_low;
    real phase_high;
    logic [31:0] value;
    logic error;
    logic answered;
    logic wrong;
    int spanned;
    int spanned_low;
    int spanned_high;
    int cases;
    int writes_wrong;
    int reads_wrong;
    int total_cases;
    int total_wrong;

    $display("ring_slow_clk: SCRATCH written and read with the header at the fourth ring_clk edge after a ring_rst_n pulse, clk at most four ring_clk periods");
    nominal = period_ns;
    if ($value$plusargs("ring_slow_clk_ns=%f", forced))
      periods = '{forced};
    else
      periods = '{40.0, 33.3};

    // Fall at every ns of the ring_clk period and twice within 0.6 ns of a ring_clk edge
    for (int i = 0; i < 10; i++)
      phases[i] = 0.25 + i;
    phases[10] = 9.45;
    phases[11] = 9.6;
    widths = '{0.3, 3.0, 12.0, 25.0};
    total_cases = 0;
    total_wrong = 0;

    foreach (periods[p]) begin
      period_ns = periods[p];
      wait_cycles(4);
      u_ring.access(1'b0, 8'h01, 32'd0, scratch_now, error, answered);
      if (!answered || error)
        fail($sformatf("ring_slow_clk: read of SCRATCH without a reset: answered %0d, error bit %0d", answered, error));
      cases = 0;
      writes_wrong = 0;
      reads_wrong = 0;
      phase_low = RING_PERIOD_NS;
      phase_high = 0.0;
      spanned_low = 99;
      spanned_high = 0;

      // Write, then read, after the same pulse
      // The narrowest pulse falls 0.1 ns after a clk edge, which leaves the longest wait for the
      // first clk edge in the reset. The others spread over 0.1 to 0.6 ns.
      foreach (phases[i])
        foreach (widths[w]) begin
          delay = w == 0 ? 0.1 : 0.1 + 0.1 * ((i + w) % 6);
          value = {8'h5C, 8'(p), 8'(i), 8'(w)};
          slow_clk_case(1'b1, phases[i], delay, widths[w], value, wrong, fall_phase, spanned);
          writes_wrong += int'(wrong);
          phase_low = fall_phase < phase_low ? fall_phase : phase_low;
          phase_high = fall_phase > phase_high ? fall_phase : phase_high;
          spanned_low = spanned < spanned_low ? spanned : spanned_low;
          spanned_high = spanned > spanned_high ? spanned : spanned_high;
          slow_clk_case(1'b0, phases[i], delay, widths[w], 32'd0, wrong, fall_phase, spanned);
          reads_wrong += int'(wrong);
          cases += 2;
        end
      $display("ring_slow_clk: clk %0.4f ns, %0d cases, ring_rst_n low 0.3 to 25 ns over %0d to %0d ring_clk edges from %0.2f to %0.2f ns after a ring_clk edge, %0d writes wrong, %0d reads wrong",
               period_ns, cases, spanned_low, spanned_high, phase_low, phase_high, writes_wrong, reads_wrong);
      total_cases += cases;
      total_wrong += writes_wrong + reads_wrong;
    end
    period_ns = nominal;
    wait_cycles(4);

    if (total_wrong > 0)
      fail($sformatf("ring_slow_clk: %0d of %0d SCRATCH accesses after a ring reset at a slow clk answered wrongly or not done",
                     total_wrong, total_cases));
    $display("ring_slow_clk: %0d cases, %0d wrong", total_cases, total_wrong);
  endtask

  // Register ring
  longint counter_base [6];
  longint counter_value [6];

  function automatic longint counter_now(input int index);
    case (index)
      0: return u_ref.bundles;
      1: return u_ref.load_slots;
      2: return u_ref.store_slots;
      3: return u_ref.frozen_cycles;
      4: return u_ref.line_reads;
      default: return u_ref.line_writes;
    endcase
  endfunction

  // Start counting from the reference's present counts
  function automatic void counters_from_now();
    for (int k = 0; k < 6; k++)
      counter_base[k] = counter_now(k);
  endfunction

  // Add what the reference counted since counters_from_now
  function automatic void counters_add();
    for (int k = 0; k < 6; k++)
      counter_value[k] += counter_now(k) - counter_base[k];
  endfunction

  task automatic counters_expect();
    for (int k = 0; k < 6; k++)
      reg_expect(8'(8'h10 + k), 32'(counter_value[k]), 32'hFFFF_FFFF);
  endtask

  task automatic ring_traffic(input int tag);
    warm(tag, 1, 60, 8);
    for (int i = 0; i < 60; i++) begin
      bundle_new();
      for (int s = 0; s < 4; s++)
        if (below(2) == 0)
          bundle_store(s, line_address(tag, 60 + below(7)) + 32'(below(64)), random_enables(), random_data());
        else if (below(4) != 0)
          bundle_load(s, line_address(tag, 60 + below(7)) + 32'(below(64)), random_enables());
      bundle_push();
    end
    warm(tag + 4, 1, 60, 8);
    warm(tag + 8, 1, 60, 8);
    warm(tag + 12, 1, 60, 8);
    warm(tag + 16, 1, 60, 8);
    quiesce();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    longint reads_before;
    $display("ring: every register read and written, counters against the traffic, frames for other nodes passed on");
    l2_steady(L2_LATENCY);
    checked_mode(1);

    // Values after reset
    reg_expect(8'h00, 32'h4B4C_0001, 32'hFFFF_FFFF);
    reg_expect(8'h01, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_expect(8'h02, 32'h0000_0001, 32'h0000_0001);
    reg_expect(8'h03, 32'h0000_0000, 32'h0000_0007);
    for (int k = 0; k < 6; k++)
      counter_value[k] = 0;
    counters_expect();
    $display("ring: reset values read");

    // Writable and read-only registers
    u_ring.foreign_pct = 30;
    reg_write(8'h01, 32'hFFFF_FFFF, 1'b0);
    reg_expect(8'h01, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_write(8'h01, 32'h0000_0000, 1'b0);
    reg_expect(8'h01, 32'h0000_0000, 32'hFFFF_FFFF);
    reg_write(8'h01, 32'hA5A5_5A5A, 1'b0);
    reg_expect(8'h01, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    reg_write(8'h00, 32'h1234_5678, 1'b0);
    reg_write(8'h03, 32'hFFFF_FFFF, 1'b0);
    for (int k = 0; k < 6; k++)
      reg_write(8'(8'h10 + k), 32'hFFFF_FFFF, 1'b0);
    reg_expect(8'h00, 32'h4B4C_0001, 32'hFFFF_FFFF);
    reg_expect(8'h03, 32'h0000_0000, 32'h0000_0007);
    counters_expect();
    $display("ring: ID, STATUS and counters ignore writes, SCRATCH holds what was written");
    reg_read(8'h04, value, 1'b1);
    reg_read(8'h0F, value, 1'b1);
    reg_read(8'h16, value, 1'b1);
    reg_read(8'h80, value, 1'b1);
    reg_write(8'h09, 32'h1, 1'b1);
    reg_write(8'hEF, 32'h1, 1'b1);
    reg_expect(8'h01, 32'hA5A5_5A5A, 32'hFFFF_FFFF);
    $display("ring: unknown register addresses answered with the error bit");

    // Counters against the traffic
    reg_write(8'h02, 32'h0000_0003, 1'b0);
    counters_from_now();
    counters_expect();
    reg_expect(8'h02, 32'h0000_0001, 32'h0000_0001);
    ring_traffic(0);
    reg_write(8'h02, 32'h0000_0000, 1'b0);
    counters_add();
    counters_expect();
    $display("ring: counters match %0d bundles, %0d loads, %0d stores, %0d frozen cycles, %0d line reads, %0d copybacks",
             counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4], counter_value[5]);
    reg_expect(8'h02, 32'h0000_0000, 32'h0000_0001);
    ring_traffic(40);
    counters_expect();
    $display("ring: counters held while disabled");
    reg_write(8'h02, 32'h0000_0001, 1'b0);
    counters_from_now();
    ring_traffic(80);
    reg_write(8'h02, 32'h0000_0000, 1'b0);
    counters_add();
    counters_expect();
    $display("ring: counters went on from their held values after enabling");

    // STATUS during a miss
    u_l2.latency = 500;
    reads_before = u_l2.reads_taken;
    bundle_new();
    bundle_load(0, line_address(99, 77), 16'hFFFF);
    bundle_push();
    while (u_l2.reads_taken == reads_before)
      @(posedge clk);
    reg_expect(8'h03, 32'h0000_0003, 32'h0000_0007);
    $display("ring: STATUS shows freeze and miss service during a line read");
    wait_queue();
    quiesce();
    u_l2.latency = L2_LATENCY;
    reg_expect(8'h03, 32'h0000_0000, 32'h0000_0007);

    // Responses among heavy traffic for other nodes
    u_ring.foreign_pct = 90;
    for (int i = 0; i < 6; i++) begin
      reg_write(8'h01, next_random(), 1'b0);
      reg_read(8'h00, value, 1'b0);
    end
    u_ring.foreign_pct = 0;
    u_ring.wait_passed();
    $display("ring: %0d frames for other nodes passed on, %0d of them behind a response, %0d responses",
             u_ring.frames_passed, u_ring.frames_delayed, u_ring.responses);
  endtask

  // Reset both domains
  // Both resets fall before the next clock edge. A reset that is low from
  // time zero has no falling edge, so the reset synchronizers would keep
  // their start values until the first clock edge.
  task automatic reset_both();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    queue.delete();
    presented = 0;
    repeat (8)
      @(posedge clk);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    core_reset_release();
    wait_sweep();
    $asserton;
    $display("bench: reset done, tag sweep over at cycle %0d after %0d frozen cycles", cycle, u_ref.sweep_length);
  endtask

  task automatic run_test(input string name);
    test_name = name;
    case (name)
      "workload": test_workload();
      "random": test_random();
      "conflict": test_conflict();
      "unaligned": test_unaligned();
      "miss": test_miss();
      "replay": test_replay();
      "copyback": test_copyback();
      "drain": test_drain();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "ring_core_reset": test_ring_core_reset();
      "ring_reset_pulse": test_ring_reset_pulse();
      "ring_slow_clk": test_ring_slow_clk();
      "service": test_service();
      "revb": test_revb();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string tests [$];
    string run_name;
    int first;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1765;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("rev=b"))
      revision_b = 1;
    u_ref.revision_b = revision_b;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    u_l2.seed = random_state ^ 32'h5A5A_A5A5;
    u_ring.seed = random_state ^ 32'h3C3C_C3C3;
    $display("bench: test %s, seed %0d, clk period %0.4f ns, ring_clk period 10 ns", run_name, seed, period_ns);

    // Hold the design's assertions off until the first reset has acted
    // Netlist runs start every register at a random value, and a bank's
    // checks are disabled only by its own registered reset, which is itself
    // random until the top's reset reaches it.
    $assertoff;

    // Split a list of tests, which run one after another with both domains reset between them
    first = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(first, i - 1));
        first = i + 1;
      end
    cycle_limit = 0;
    foreach (tests[i])
      cycle_limit += (tests[i] == "random" || tests[i] == "miss") ? 120000 : tests[i] == "ring_core_reset" ? 150000 : 60000;

    foreach (tests[i]) begin
      if (i > 0)
        quiesce();
      reset_both();
      run_test(tests[i]);
    end

    quiesce();
    $display("bench: %s done at cycle %0d, %0d loads checked, %0d steps checked, %0d line reads, %0d copybacks",
             run_name, cycle, u_ref.loads_checked, u_ref.steps_checked, u_ref.line_reads, u_ref.line_writes);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  end

endmodule
