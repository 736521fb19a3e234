// Kowhai-LSU top level

module kowhai_lsu (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [3:0]   slot_valid,
    input  logic [3:0]   slot_store,
    input  logic [127:0] slot_addr,
    input  logic [63:0]  slot_be,
    input  logic [511:0] slot_wdata,
    output logic [3:0]   load_valid,
    output logic [511:0] load_data,
    output logic         freeze,

    output logic         axi_arvalid,
    input  logic         axi_arready,
    output logic [3:0]   axi_arid,
    output logic [31:0]  axi_araddr,
    output logic [7:0]   axi_arlen,
    output logic [2:0]   axi_arsize,
    output logic [1:0]   axi_arburst,
    input  logic         axi_rvalid,
    output logic         axi_rready,
    input  logic [3:0]   axi_rid,
    input  logic [127:0] axi_rdata,
    input  logic [1:0]   axi_rresp,
    input  logic         axi_rlast,
    output logic         axi_awvalid,
    input  logic         axi_awready,
    output logic [3:0]   axi_awid,
    output logic [31:0]  axi_awaddr,
    output logic [7:0]   axi_awlen,
    output logic [2:0]   axi_awsize,
    output logic [1:0]   axi_awburst,
    output logic         axi_wvalid,
    input  logic         axi_wready,
    output logic [127:0] axi_wdata,
    output logic [15:0]  axi_wstrb,
    output logic         axi_wlast,
    input  logic         axi_bvalid,
    output logic         axi_bready,
    input  logic [3:0]   axi_bid,
    input  logic [1:0]   axi_bresp,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    // Chains 16 to 20 are connected at scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [20:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0]  scan_out
);

    logic         core_rst_n;
    logic         ring_rst_sync_n;
    logic         ring_rst_core_n;
    logic         advance;
    logic         read_address_valid;
    logic         read_ready;
    logic         write_address_valid;
    logic         write_valid;
    logic         response_ready;

    logic [15:0]  req_valid;
    logic [15:0]  req_hi;
    logic [31:0]  req_pass;
    logic [11:0]  req_npass;
    logic [11:0]  req_nstore;
    logic [15:0]  req_fwd;
    logic [3:0]   req_store;
    logic [15:0]  req_offset;
    logic [63:0]  req_mask;
    logic [511:0] req_data;
    logic [103:0] req_line_lo;
    logic [103:0] req_line_hi;
    logic [3:0]   req_load;
    logic [7:0]   req_bank;

    logic [511:0] res_data;
    logic [15:0]  res_slots;
    logic [3:0]   res_side;
    logic [3:0]   res_hit;
    logic [31:0]  res_set;
    logic [7:0]   res_way;
    logic [3:0]   frz_out;
    logic [3:0]   miss_out;
    logic [103:0] miss_line;
    logic [3:0]   miss_probe;
    logic [3:0]   miss_hit;
    logic [3:0]   miss_store;
    logic [3:0]   miss_present;
    logic [7:0]   miss_way;
    logic [15:0]  miss_ways;
    logic [3:0]   sb_empty;
    logic [511:0] vic_data;
    logic [63:0]  vic_dirty;
    logic [79:0]  vic_tag;
    logic [3:0]   lru_valid;

    logic [2:0]   cmd_op;
    logic [7:0]   cmd_set;
    logic [1:0]   cmd_way;
    logic [17:0]  cmd_tag;
    logic         cmd_fetched;
    logic         cmd_newline;
    logic [3:0]   fill_valid;
    logic [127:0] fill_data;
    logic         miss_flag;
    logic         status_service;
    logic         status_sweep;
    logic         event_fill;
    logic         event_copyback;

    logic         event_bundle;
    logic [2:0]   event_loads;
    logic [2:0]   event_stores;

    logic         reg_req;
    logic         reg_write;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_error;

    // Synchronize the resets
    lsu_reset_sync u_core_reset_sync (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .rst_n     (core_rst_n)
    );

    lsu_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .raw_rst_n (ring_rst_n),
        .rst_n     (ring_rst_sync_n)
    );

    // Reset the handshake's core side from the node's synchronized reset
    // It then stays in reset past the ring edge at which the node drops its
    // request, also for a ring_rst_n pulse that holds no ring_clk edge, so it
    // never takes a request left from before the reset.
    lsu_reset_sync u_ring_core_reset_sync (
        .clk       (clk),
        .raw_rst_n (ring_rst_sync_n),
        .rst_n     (ring_rst_core_n)
    );

    // Combine the registered freeze flags
    // The core reset joins the output so that no bundle is taken before the
    // miss unit's flag has been set by its synchronous reset.
    assign freeze  = |frz_out | miss_flag | !core_rst_n;
    assign advance = !freeze;

    // Decode and register the requests
    lsu_request_stage u_request (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .advance      (advance),
        .slot_valid   (slot_valid),
        .slot_store   (slot_store),
        .slot_addr    (slot_addr),
        .slot_be      (slot_be),
        .slot_wdata   (slot_wdata),
        .req_valid    (req_valid),
        .req_hi       (req_hi),
        .req_pass     (req_pass),
        .req_npass    (req_npass),
        .req_nstore   (req_nstore),
        .req_fwd      (req_fwd),
        .req_store    (req_store),
        .req_offset   (req_offset),
        .req_mask     (req_mask),
        .req_data     (req_data),
        .req_line_lo  (req_line_lo),
        .req_line_hi  (req_line_hi),
        .req_load     (req_load),
        .req_bank     (req_bank),
        .event_bundle (event_bundle),
        .event_loads  (event_loads),
        .event_stores (event_stores)
    );

    // Banks
    lsu_bank u_bank0 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0]),
        .req_valid    (req_valid[3:0]),
        .req_hi       (req_hi[3:0]),
        .req_pass     (req_pass[7:0]),
        .req_npass    (req_npass[2:0]),
        .req_nstore   (req_nstore[2:0]),
        .req_fwd      (req_fwd[3:0]),
        .req_store    (req_store),
        .req_offset   (req_offset),
        .req_mask     (req_mask),
        .req_data     (req_data),
        .req_line_lo  (req_line_lo),
        .req_line_hi  (req_line_hi),
        .res_data     (res_data[127:0]),
        .res_slots    (res_slots[3:0]),
        .res_side     (res_side[0]),
        .res_hit      (res_hit[0]),
        .res_set      (res_set[7:0]),
        .res_way      (res_way[1:0]),
        .frz_out      (frz_out[0]),
        .frz_in       ({miss_flag, frz_out[3], frz_out[2], frz_out[1]}),
        .miss_out     (miss_out[0]),
        .miss_in      ({miss_out[3], miss_out[2], miss_out[1]}),
        .miss_line    (miss_line[25:0]),
        .miss_line_probe (miss_probe[0]),
        .miss_line_hit   (miss_hit[0]),
        .miss_store   (miss_store[0]),
        .miss_present (miss_present[0]),
        .miss_way     (miss_way[1:0]),
        .miss_ways    (miss_ways[3:0]),
        .sb_empty     (sb_empty[0]),
        .cmd_op       (cmd_op),
        .cmd_set      (cmd_set),
        .cmd_way      (cmd_way),
        .cmd_tag      (cmd_tag),
        .cmd_fetched  (cmd_fetched),
        .cmd_newline  (cmd_newline),
        .fill_valid   (fill_valid[0]),
        .fill_data    (fill_data),
        .vic_data     (vic_data[127:0]),
        .vic_dirty    (vic_dirty[15:0]),
        .vic_tag      (vic_tag[19:0])
    );

    lsu_bank u_bank1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4]),
        .req_valid    (req_valid[7:4]),
        .req_hi       (req_hi[7:4]),
        .req_pass     (req_pass[15:8]),
        .req_npass    (req_npass[5:3]),
        .req_nstore   (req_nstore[5:3]),
        .req_fwd      (req_fwd[7:4]),
        .req_store    (req_store),
        .req_offset   (req_offset),
        .req_mask     (req_mask),
        .req_data     (req_data),
        .req_line_lo  (req_line_lo),
        .req_line_hi  (req_line_hi),
        .res_data     (res_data[255:128]),
        .res_slots    (res_slots[7:4]),
        .res_side     (res_side[1]),
        .res_hit      (res_hit[1]),
        .res_set      (res_set[15:8]),
        .res_way      (res_way[3:2]),
        .frz_out      (frz_out[1]),
        .frz_in       ({miss_flag, frz_out[3], frz_out[2], frz_out[0]}),
        .miss_out     (miss_out[1]),
        .miss_in      ({miss_out[3], miss_out[2], miss_out[0]}),
        .miss_line    (miss_line[51:26]),
        .miss_line_probe (miss_probe[1]),
        .miss_line_hit   (miss_hit[1]),
        .miss_store   (miss_store[1]),
        .miss_present (miss_present[1]),
        .miss_way     (miss_way[3:2]),
        .miss_ways    (miss_ways[7:4]),
        .sb_empty     (sb_empty[1]),
        .cmd_op       (cmd_op),
        .cmd_set      (cmd_set),
        .cmd_way      (cmd_way),
        .cmd_tag      (cmd_tag),
        .cmd_fetched  (cmd_fetched),
        .cmd_newline  (cmd_newline),
        .fill_valid   (fill_valid[1]),
        .fill_data    (fill_data),
        .vic_data     (vic_data[255:128]),
        .vic_dirty    (vic_dirty[31:16]),
        .vic_tag      (vic_tag[39:20])
    );

    lsu_bank u_bank2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8]),
        .req_valid    (req_valid[11:8]),
        .req_hi       (req_hi[11:8]),
        .req_pass     (req_pass[23:16]),
        .req_npass    (req_npass[8:6]),
        .req_nstore   (req_nstore[8:6]),
        .req_fwd      (req_fwd[11:8]),
        .req_store    (req_store),
        .req_offset   (req_offset),
        .req_mask     (req_mask),
        .req_data     (req_data),
        .req_line_lo  (req_line_lo),
        .req_line_hi  (req_line_hi),
        .res_data     (res_data[383:256]),
        .res_slots    (res_slots[11:8]),
        .res_side     (res_side[2]),
        .res_hit      (res_hit[2]),
        .res_set      (res_set[23:16]),
        .res_way      (res_way[5:4]),
        .frz_out      (frz_out[2]),
        .frz_in       ({miss_flag, frz_out[3], frz_out[1], frz_out[0]}),
        .miss_out     (miss_out[2]),
        .miss_in      ({miss_out[3], miss_out[1], miss_out[0]}),
        .miss_line    (miss_line[77:52]),
        .miss_line_probe (miss_probe[2]),
        .miss_line_hit   (miss_hit[2]),
        .miss_store   (miss_store[2]),
        .miss_present (miss_present[2]),
        .miss_way     (miss_way[5:4]),
        .miss_ways    (miss_ways[11:8]),
        .sb_empty     (sb_empty[2]),
        .cmd_op       (cmd_op),
        .cmd_set      (cmd_set),
        .cmd_way      (cmd_way),
        .cmd_tag      (cmd_tag),
        .cmd_fetched  (cmd_fetched),
        .cmd_newline  (cmd_newline),
        .fill_valid   (fill_valid[2]),
        .fill_data    (fill_data),
        .vic_data     (vic_data[383:256]),
        .vic_dirty    (vic_dirty[47:32]),
        .vic_tag      (vic_tag[59:40])
    );

    lsu_bank u_bank3 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12]),
        .req_valid    (req_valid[15:12]),
        .req_hi       (req_hi[15:12]),
        .req_pass     (req_pass[31:24]),
        .req_npass    (req_npass[11:9]),
        .req_nstore   (req_nstore[11:9]),
        .req_fwd      (req_fwd[15:12]),
        .req_store    (req_store),
        .req_offset   (req_offset),
        .req_mask     (req_mask),
        .req_data     (req_data),
        .req_line_lo  (req_line_lo),
        .req_line_hi  (req_line_hi),
        .res_data     (res_data[511:384]),
        .res_slots    (res_slots[15:12]),
        .res_side     (res_side[3]),
        .res_hit      (res_hit[3]),
        .res_set      (res_set[31:24]),
        .res_way      (res_way[7:6]),
        .frz_out      (frz_out[3]),
        .frz_in       ({miss_flag, frz_out[2], frz_out[1], frz_out[0]}),
        .miss_out     (miss_out[3]),
        .miss_in      ({miss_out[2], miss_out[1], miss_out[0]}),
        .miss_line    (miss_line[103:78]),
        .miss_line_probe (miss_probe[3]),
        .miss_line_hit   (miss_hit[3]),
        .miss_store   (miss_store[3]),
        .miss_present (miss_present[3]),
        .miss_way     (miss_way[7:6]),
        .miss_ways    (miss_ways[15:12]),
        .sb_empty     (sb_empty[3]),
        .cmd_op       (cmd_op),
        .cmd_set      (cmd_set),
        .cmd_way      (cmd_way),
        .cmd_tag      (cmd_tag),
        .cmd_fetched  (cmd_fetched),
        .cmd_newline  (cmd_newline),
        .fill_valid   (fill_valid[3]),
        .fill_data    (fill_data),
        .vic_data     (vic_data[511:384]),
        .vic_dirty    (vic_dirty[63:48]),
        .vic_tag      (vic_tag[79:60])
    );

    // Tie off the top-level scan chains until insertion
    assign scan_out[20:16] = '0;

    // Select, hold and align the load results
    lsu_return_stage u_return (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .advance    (advance),
        .req_valid  (req_valid),
        .req_load   (req_load),
        .req_offset (req_offset),
        .req_mask   (req_mask),
        .req_bank   (req_bank),
        .res_data   (res_data),
        .res_slots  (res_slots),
        .res_side   (res_side),
        .res_hit    (res_hit),
        .lru_valid  (lru_valid),
        .load_valid (load_valid),
        .load_data  (load_data)
    );

    // Serve misses and copybacks
    lsu_miss_unit u_miss (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .miss_valid     (miss_out),
        .miss_line      (miss_line),
        .miss_probe     (miss_probe),
        .miss_hit       (miss_hit),
        .miss_store     (miss_store),
        .miss_present   (miss_present),
        .miss_way       (miss_way),
        .miss_ways      (miss_ways),
        .sb_empty       (sb_empty),
        .vic_data       (vic_data),
        .vic_dirty      (vic_dirty),
        .vic_tag        (vic_tag),
        .lru_valid      (lru_valid),
        .lru_set        (res_set),
        .lru_way        (res_way),
        .cmd_op         (cmd_op),
        .cmd_set        (cmd_set),
        .cmd_way        (cmd_way),
        .cmd_tag        (cmd_tag),
        .cmd_fetched    (cmd_fetched),
        .cmd_newline    (cmd_newline),
        .fill_valid     (fill_valid),
        .fill_data      (fill_data),
        .flag           (miss_flag),
        .status_service (status_service),
        .status_sweep   (status_sweep),
        .event_fill     (event_fill),
        .event_copyback (event_copyback),
        .axi_arvalid    (read_address_valid),
        .axi_arready    (axi_arready),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_arsize     (axi_arsize),
        .axi_arburst    (axi_arburst),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (read_ready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .axi_awvalid    (write_address_valid),
        .axi_awready    (axi_awready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_awsize     (axi_awsize),
        .axi_awburst    (axi_awburst),
        .axi_wvalid     (write_valid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (response_ready),
        .axi_bid        (axi_bid),
        .axi_bresp      (axi_bresp)
    );

    // Drop the AXI handshakes with the core reset. The synchronizer asserts
    // at once, so no transfer is offered or taken between the fall of rst_n
    // and the first edge that resets the miss unit.
    assign axi_arvalid = read_address_valid & core_rst_n;
    assign axi_rready  = read_ready & core_rst_n;
    assign axi_awvalid = write_address_valid & core_rst_n;
    assign axi_wvalid  = write_valid & core_rst_n;
    assign axi_bready  = response_ready & core_rst_n;

    // Register ring
    lsu_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error)
    );

    lsu_ring_regs u_ring_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .ring_rst_n     (ring_rst_core_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .event_bundle   (event_bundle),
        .event_loads    (event_loads),
        .event_stores   (event_stores),
        .event_frozen   (freeze & !status_sweep),
        .event_fill     (event_fill),
        .event_copyback (event_copyback),
        .status_freeze  (freeze),
        .status_service (status_service),
        .status_sweep   (status_sweep)
    );

endmodule
