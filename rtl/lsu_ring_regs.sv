// Ring configuration and counter registers

module lsu_ring_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_error,
    input  logic        event_bundle,
    input  logic [2:0]  event_loads,
    input  logic [2:0]  event_stores,
    input  logic        event_frozen,
    input  logic        event_fill,
    input  logic        event_copyback,
    input  logic        status_freeze,
    input  logic        status_service,
    input  logic        status_sweep
);

    localparam logic [31:0] BLOCK_ID = 32'h4B4C_0001;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_SCRATCH    = 8'h01;
    localparam logic [7:0] ADDR_COUNT_CTRL = 8'h02;
    localparam logic [7:0] ADDR_STATUS     = 8'h03;
    localparam logic [7:0] ADDR_BUNDLES    = 8'h10;
    localparam logic [7:0] ADDR_COPYBACKS  = 8'h15;

    localparam int COUNTERS = 6;

    logic                             req_seen;
    logic                             access;
    logic                             known;
    logic                             write_scratch;
    logic                             write_control;
    logic                             clear;
    logic                             count_enable;
    logic [31:0]                      scratch;
    logic [31:0]                      read_value;
    logic [COUNTERS-1:0][2:0]         events;
    logic [COUNTERS-1:0][2:0]         step;
    logic [COUNTERS-1:0][31:0]        count;

    // Synchronize the request
    // The handshake takes only the ring reset. A request held across a core
    // reset is then taken once, and answered with the error bit if the core
    // domain is in reset at that edge.
    lsu_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (ring_rst_n),
        .d     (reg_req),
        .q     (req_seen)
    );

    // Decode the access
    assign access = req_seen && !reg_ack;
    assign known  = reg_addr[7:2] == 6'd0
                 || (reg_addr >= ADDR_BUNDLES && reg_addr <= ADDR_COPYBACKS);

    assign write_scratch = access && reg_write && reg_addr == ADDR_SCRATCH;
    assign write_control = access && reg_write && reg_addr == ADDR_COUNT_CTRL;
    assign clear         = write_control && reg_wdata[1];

    // Acknowledge until the request falls
    // The acknowledge is set at the first clk edge in the ring reset. The node
    // cannot sample it for a request until five ring_clk periods after the
    // reset asserts, so with clk no slower than a quarter of ring_clk it
    // raises no request until this side has left the reset.
    always_ff @(posedge clk) begin
        if (!ring_rst_n)
            reg_ack <= 1'b1;
        else
            reg_ack <= req_seen;
    end

    // Write the configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scratch      <= 32'd0;
            count_enable <= 1'b1;
        end else begin
            if (write_scratch)
                scratch <= reg_wdata;
            if (write_control)
                count_enable <= reg_wdata[0];
        end
    end

    // Register the events
    // The event nets arrive late in the cycle from across the spine, so they
    // are registered before the 32-bit adders.
    assign events[0] = {2'd0, event_bundle};
    assign events[1] = event_loads;
    assign events[2] = event_stores;
    assign events[3] = {2'd0, event_frozen};
    assign events[4] = {2'd0, event_fill};
    assign events[5] = {2'd0, event_copyback};

    always_ff @(posedge clk) begin
        if (!rst_n)
            step <= '0;
        else
            step <= events;
    end

    // Count events
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= '0;
        end else if (count_enable) begin
            for (int i = 0; i < COUNTERS; i++)
                count[i] <= count[i] + {29'd0, step[i]};
        end
    end

    // Select the read data
    always_comb begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_ID:         read_value = BLOCK_ID;
            ADDR_SCRATCH:    read_value = scratch;
            ADDR_COUNT_CTRL: read_value = {31'd0, count_enable};
            ADDR_STATUS:     read_value = {29'd0, status_sweep, status_service, status_freeze};
            default:
                if (known)
                    read_value = count[reg_addr[2:0]];
        endcase
    end

    // Answer the access
    // The result changes only here, and the acknowledge stays high until the
    // request falls, so the ring node reads a steady value.
    always_ff @(posedge clk) begin
        if (access) begin
            reg_rdata <= rst_n ? read_value : 32'd0;
            reg_error <= !rst_n || !known;
        end
    end

endmodule
