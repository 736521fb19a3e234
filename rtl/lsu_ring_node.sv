// Register ring node

module lsu_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic        reg_req,
    output logic        reg_write,
    output logic [7:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata,
    input  logic        reg_error
);

    localparam logic [4:0] NODE_ADDRESS = 5'd1;

    typedef enum logic [2:0] {
        IDLE,
        TAKE_HIGH,
        TAKE_LOW,
        HOLD,
        REQUEST,
        WAIT_GAP,
        SEND_HIGH,
        SEND_LOW
    } state_t;

    state_t      state;
    logic        framed;
    logic        ack_seen;
    logic        in_valid;
    logic [1:0]  in_index;
    logic [15:0] in_data;
    logic        frame_take;
    logic        header_take;
    logic        flit_pass;
    logic        header_arrives;
    logic        gap;
    logic        response_error;
    logic        delay_valid;
    logic [15:0] delay_data;
    logic        out_valid_next;
    logic [15:0] out_data_next;

    // Synchronize the acknowledge
    lsu_sync2 u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (reg_ack),
        .q     (ack_seen)
    );

    // Find frame starts after a reset
    // Flits that arrive before the first idle cycle after a ring reset are
    // dropped, since they belong to a frame whose header was lost in reset.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n)
            framed <= 1'b0;
        else if (!ring_in_valid)
            framed <= 1'b1;
    end

    // Register the ring input
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
            in_index <= 2'd0;
        end else begin
            in_valid <= ring_in_valid && framed;
            if (in_valid && in_index != 2'd2)
                in_index <= in_index + 2'd1;
            else
                in_index <= 2'd0;
        end
    end

    always_ff @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // Take or pass the frame
    assign header_take    = !in_data[15] && in_data[12:8] == NODE_ADDRESS;
    assign header_arrives = in_valid && in_index == 2'd0;

    always_ff @(posedge ring_clk) begin
        if (header_arrives)
            frame_take <= header_take;
    end

    assign flit_pass = in_valid && !(header_arrives ? header_take : frame_take);

    // Find a response gap
    // The third cycle of the response is not yet visible here. A frame that
    // starts in it goes through the delay register and leaves one cycle late.
    assign gap = !delay_valid && !flit_pass && !ring_in_valid;

    // Step the access
    // The core side answers every access, in core reset too, so the node
    // waits for the acknowledge alone. The core side sets the acknowledge at
    // its first clk edge in its own ring reset, which ends after this node's.
    // HOLD first reads the acknowledge as sampled at the sixth ring_clk edge
    // after the reset asserts or later, and clk may be at most four ring_clk
    // periods long, so HOLD raises the request only once that side is out of
    // reset.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state   <= IDLE;
            reg_req <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (header_arrives && header_take)
                        state <= TAKE_HIGH;
                TAKE_HIGH:
                    if (in_valid)
                        state <= TAKE_LOW;
                    else
                        state <= IDLE;
                TAKE_LOW:
                    if (in_valid)
                        state <= HOLD;
                    else
                        state <= IDLE;
                HOLD:
                    if (!ack_seen) begin
                        reg_req <= 1'b1;
                        state   <= REQUEST;
                    end
                REQUEST:
                    if (ack_seen) begin
                        reg_req <= 1'b0;
                        state   <= WAIT_GAP;
                    end
                WAIT_GAP:
                    if (gap)
                        state <= SEND_HIGH;
                SEND_HIGH:
                    state <= SEND_LOW;
                default:
                    state <= IDLE;
            endcase
        end
    end

    // Capture the request and the response
    // The access fields stay out of the ring reset, so a write that the core
    // side samples just after a ring reset still sees its own address and data.
    always_ff @(posedge ring_clk) begin
        if (state == IDLE && header_arrives && header_take) begin
            reg_write <= in_data[13];
            reg_addr  <= in_data[7:0];
        end

        if (state == TAKE_HIGH)
            reg_wdata[31:16] <= in_data;

        if (state == TAKE_LOW)
            reg_wdata[15:0] <= in_data;

        if (state == REQUEST && ack_seen) begin
            response_error <= reg_error;
            if (!reg_write)
                reg_wdata <= reg_rdata;
        end
    end

    // Delay a passed flit
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n)
            delay_valid <= 1'b0;
        else
            delay_valid <= (delay_valid || state == SEND_LOW) && flit_pass;
    end

    always_ff @(posedge ring_clk) begin
        delay_data <= in_data;
    end

    // Select the output flit
    always_comb begin
        out_valid_next = flit_pass;
        out_data_next  = in_data;
        if (delay_valid) begin
            out_valid_next = 1'b1;
            out_data_next  = delay_data;
        end else if (state == WAIT_GAP && gap) begin
            out_valid_next = 1'b1;
            out_data_next  = {1'b1, response_error, reg_write, NODE_ADDRESS, reg_addr};
        end else if (state == SEND_HIGH) begin
            out_valid_next = 1'b1;
            out_data_next  = reg_wdata[31:16];
        end else if (state == SEND_LOW) begin
            out_valid_next = 1'b1;
            out_data_next  = reg_wdata[15:0];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else begin
            ring_out_valid <= out_valid_next;
            ring_out_data  <= out_data_next;
        end
    end

endmodule
