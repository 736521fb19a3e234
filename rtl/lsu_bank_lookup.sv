// Bank tag compare, way select and forwarding

module lsu_bank_lookup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         side,
    input  logic         result_write,
    input  logic         current_valid,
    input  logic [25:0]  current_line,
    input  logic [15:0]  current_lanes,
    input  logic         current_store,
    input  logic [127:0] current_data,
    input  logic [3:0]   current_loads,
    input  logic [127:0] forward_data,
    input  logic [15:0]  forward_mask,
    input  logic [63:0]  tag_read0,
    input  logic [63:0]  tag_read1,
    input  logic [511:0] data_read,
    input  logic [63:0]  dirty_read0,
    input  logic [63:0]  dirty_read1,
    output logic         lookup_hit,
    output logic         lookup_present,
    output logic [1:0]   lookup_way,
    output logic [3:0]   lookup_ways,
    output logic [127:0] merged_data,
    output logic [15:0]  merged_mask,
    output logic [127:0] res_data,
    output logic [3:0]   res_slots,
    output logic         res_side,
    output logic         res_hit,
    output logic [7:0]   res_set,
    output logic [1:0]   res_way
);

    import lsu_pkg::TAG_BITS;
    import lsu_pkg::TAG_FETCHED;
    import lsu_pkg::TAG_VALID;
    import lsu_pkg::ENTRY_BITS;
    import lsu_pkg::LINE_BITS;
    import lsu_pkg::SET_BITS;

    logic         result_clock;

    logic [ENTRY_BITS-1:0] entry [4];
    logic [3:0]   tag_match;
    logic [3:0]   way_readable;
    logic [63:0]  dirty_row;
    logic [127:0] way_data;
    logic [15:0]  store_lanes;
    logic [15:0]  early_select;
    logic [127:0] early_data;
    logic [15:0]  take_way;
    logic [127:0] side_rest;
    logic [127:0] side_way [4];

    logic [127:0] result_data;
    logic [3:0]   result_slots;
    logic         result_hit;
    logic [7:0]   result_set;
    logic [1:0]   result_way;

    // Compare the four ways
    assign entry[0] = tag_read0[31:0];
    assign entry[1] = tag_read0[63:32];
    assign entry[2] = tag_read1[31:0];
    assign entry[3] = tag_read1[63:32];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            lookup_ways[w] = entry[w][TAG_VALID];
            tag_match[w]   = entry[w][TAG_VALID] && entry[w][TAG_BITS-1:0] == current_line[LINE_BITS-1:SET_BITS];
        end
    end

    assign lookup_present = |tag_match;
    assign lookup_way     = {tag_match[3] | tag_match[2], tag_match[3] | tag_match[1]};

    // Select the hit way's data one-hot
    always_comb begin
        way_data = '0;
        for (int w = 0; w < 4; w++) begin
            way_data = way_data | ({128{tag_match[w]}} & data_read[128*w +: 128]);
        end
    end

    // Prepare the store and forwarded bytes while the macros are read
    assign store_lanes  = current_store ? current_lanes : 16'h0;
    assign early_select = store_lanes | forward_mask;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            early_data[8*j +: 8] = store_lanes[j] ? current_data[8*j +: 8] : forward_data[8*j +: 8];
        end
    end

    // Merge over the macro data
    always_comb begin
        for (int j = 0; j < 16; j++) begin
            merged_data[8*j +: 8] = early_select[j] ? early_data[8*j +: 8] : way_data[8*j +: 8];
        end
    end

    assign merged_mask = early_select;

    // Decide each way's load hit beside the compare; a load of a line not fetched needs every byte written
    assign dirty_row = current_line[SET_BITS-1] ? dirty_read1 : dirty_read0;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_readable[w] = current_store || entry[w][TAG_FETCHED]
                           || &(~current_lanes | dirty_row[16*w +: 16] | forward_mask);
        end
    end

    assign lookup_hit = current_valid && |(tag_match & way_readable);

    // E5 result register
    lsu_clock_gate u_result_gate (
        .clk      (clk),
        .enable   (result_write | !rst_n),
        .test_mode(test_mode),
        .gclk     (result_clock)
    );

    always_ff @(posedge result_clock) begin
        if (!rst_n) begin
            result_slots <= '0;
            result_hit   <= 1'b0;
            result_set   <= '0;
            result_way   <= '0;
        end else begin
            result_slots <= current_loads;
            result_hit   <= lookup_hit;
            result_set   <= current_line[SET_BITS-1:0];
            result_way   <= lookup_way;
        end
    end

    always_ff @(posedge result_clock) begin
        result_data <= merged_data;
    end

    // Show the side result or the E5 result register. The choice is registered, so each way's bytes are
    // gated while the tags are compared and the tag match is the last select before the pin.
    always_comb begin
        for (int j = 0; j < 16; j++) begin
            take_way[j]         = side && !early_select[j];
            side_rest[8*j +: 8] = side ? (early_select[j] ? early_data[8*j +: 8] : 8'h0) : result_data[8*j +: 8];
        end
    end

    always_comb begin
        res_data = side_rest;
        for (int w = 0; w < 4; w++) begin
            for (int j = 0; j < 16; j++) begin
                side_way[w][8*j +: 8] = take_way[j] ? data_read[128*w + 8*j +: 8] : 8'h0;
            end
            res_data = res_data | ({128{tag_match[w]}} & side_way[w]);
        end
    end

    assign res_slots = side ? current_loads : result_slots;
    assign res_side  = side;
    assign res_hit   = side ? lookup_hit : result_hit;
    assign res_set   = side ? current_line[SET_BITS-1:0] : result_set;
    assign res_way   = side ? lookup_way : result_way;

endmodule
