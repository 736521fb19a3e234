// Request stage

module lsu_request_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         advance,
    input  logic [3:0]   slot_valid,
    input  logic [3:0]   slot_store,
    input  logic [127:0] slot_addr,
    input  logic [63:0]  slot_be,
    input  logic [511:0] slot_wdata,
    output logic [15:0]  req_valid,
    output logic [15:0]  req_hi,
    output logic [31:0]  req_pass,
    output logic [11:0]  req_npass,
    output logic [11:0]  req_nstore,
    output logic [15:0]  req_fwd,
    output logic [3:0]   req_store,
    output logic [15:0]  req_offset,
    output logic [63:0]  req_mask,
    output logic [511:0] req_data,
    output logic [103:0] req_line_lo,
    output logic [103:0] req_line_hi,
    output logic [3:0]   req_load,
    output logic [7:0]   req_bank,
    output logic         event_bundle,
    output logic [2:0]   event_loads,
    output logic [2:0]   event_stores
);

    logic                 stage_enable;
    logic                 stage_clk;

    logic                 e1_accepted;
    logic [3:0]           e1_valid;
    logic [3:0]           e1_store;
    logic [3:0][31:0]     e1_addr;
    logic [3:0][15:0]     e1_be;
    logic [3:0][127:0]    e1_wdata;

    logic [3:0][3:0]      offset;
    logic [3:0][1:0]      bank_lo;
    logic [3:0][1:0]      bank_hi;
    logic [3:0][25:0]     line_lo;
    logic [3:0][25:0]     line_hi;
    logic [3:0][27:0]     granule_next;
    logic [3:0][15:0]     window_lo;
    logic [3:0]           crossing;
    logic [3:0]           lo_use;
    logic [3:0]           hi_use;
    logic [3:0][9:0]      key_lo;
    logic [3:0][9:0]      key_hi;
    logic [3:0][127:0]    rotated_data;
    logic [3:0][15:0]     rotated_mask;

    logic [3:0][3:0]      lo_at;
    logic [3:0][3:0]      hi_at;
    logic [3:0][3:0]      bank_use;
    logic [3:0][3:0]      load_at;
    logic [3:0][3:0]      store_at;

    logic [3:0][3:0]      match_lo_lo;
    logic [3:0][3:0]      match_lo_hi;
    logic [3:0][3:0]      match_hi_lo;
    logic [3:0][3:0][3:0] shared;

    logic [3:0][3:0]      leader;
    logic [3:0][3:0][3:0] earlier;
    logic [3:0][3:0][1:0] pass;
    logic [3:0][2:0]      npass;
    logic [3:0][2:0]      nstore;

    logic [3:0][9:0]      ahead_key_lo;
    logic [3:0][9:0]      ahead_key_hi;
    logic [3:0]           forward_lo;
    logic [3:0]           forward_hi;
    logic [3:0][3:0]      forward;

    logic [3:0][3:0]      e2_valid;
    logic [3:0][3:0]      e2_hi;
    logic [3:0][3:0][1:0] e2_pass;
    logic [3:0][2:0]      e2_npass;
    logic [3:0][2:0]      e2_nstore;
    logic [3:0][3:0]      e2_forward;
    logic [3:0]           e2_store;
    logic [3:0]           e2_load;
    logic [3:0][3:0]      e2_offset;
    logic [3:0][15:0]     e2_mask;
    logic [3:0][127:0]    e2_data;
    logic [3:0][25:0]     e2_line_lo;
    logic [3:0][25:0]     e2_line_hi;
    logic [3:0][1:0]      e2_bank;
    logic [3:0]           e2_store_lo;
    logic [3:0]           e2_store_hi;

    // Rotate byte lanes up by an offset
    function automatic logic [127:0] rotate_data(logic [127:0] data, logic [3:0] lanes);
        logic [127:0] value;
        value = data;
        for (int k = 0; k < 4; k++) begin
            if (lanes[k]) begin
                value = (value << (8 << k)) | (value >> (128 - (8 << k)));
            end
        end
        rotate_data = value;
    endfunction

    // Rotate byte enables up by an offset
    function automatic logic [15:0] rotate_mask(logic [15:0] mask, logic [3:0] lanes);
        logic [15:0] value;
        value = mask;
        for (int k = 0; k < 4; k++) begin
            if (lanes[k]) begin
                value = (value << (1 << k)) | (value >> (16 - (1 << k)));
            end
        end
        rotate_mask = value;
    endfunction

    // Mark the window bytes that fall in the low granule
    function automatic logic [15:0] low_window(logic [3:0] start);
        logic [15:0] value;
        for (int i = 0; i < 16; i++) begin
            value[i] = 5'(i) + {1'b0, start} < 5'd16;
        end
        low_window = value;
    endfunction

    // Test whether a line follows another
    // The lines differ in bit 0, and in each higher bit exactly where the bit
    // below carries (one in the previous line, zero in this one).
    function automatic logic successor(logic [25:0] line, logic [25:0] previous);
        logic [25:0] differ;
        logic        carry;
        logic        value;
        differ = line ^ previous;
        value  = differ[0];
        for (int i = 1; i < 26; i++) begin
            carry = previous[i - 1] & !line[i - 1];
            value = value & (differ[i] == carry);
        end
        successor = value;
    endfunction

    // Mark the passes ordered before one slot's pass
    // Loads go first in slot order, then each granule at its lowest store.
    function automatic logic [3:0] earlier_passes(int slot, logic store, logic [3:0] loads, logic [3:0] leaders,
                                                logic [3:0] partners);
        logic [3:0] value;
        logic       grouped;
        grouped = 1'b0;
        for (int t = 0; t < 4; t++) begin
            if (store) begin
                value[t] = loads[t] | (leaders[t] & (t < slot) & !grouped & !partners[t]);
            end else begin
                value[t] = loads[t] & (t < slot);
            end
            grouped = grouped | partners[t];
        end
        earlier_passes = value;
    endfunction

    // Count set bits
    function automatic logic [2:0] count_ones(logic [3:0] bits);
        logic [2:0] value;
        value = 3'd0;
        for (int t = 0; t < 4; t++) begin
            value = value + {2'b00, bits[t]};
        end
        count_ones = value;
    endfunction

    // Find a store granule of the bundle ahead
    function automatic logic stored_ahead(logic [9:0] key, logic [3:0][9:0] keys_lo, logic [3:0][9:0] keys_hi,
                                          logic [3:0] stores_lo, logic [3:0] stores_hi);
        logic value;
        value = 1'b0;
        for (int t = 0; t < 4; t++) begin
            value = value | (stores_lo[t] & (key == keys_lo[t]));
            value = value | (stores_hi[t] & (key == keys_hi[t]));
        end
        stored_ahead = value;
    endfunction

    // Gate the E1 and E2 registers
    assign stage_enable = advance | !rst_n;

    lsu_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_enable),
        .test_mode (test_mode),
        .gclk      (stage_clk)
    );

    // Capture the slots from the pins
    always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
            e1_valid <= '0;
        end else begin
            e1_valid <= slot_valid;
        end
        e1_store <= slot_store;
        e1_addr  <= slot_addr;
        e1_be    <= slot_be;
        e1_wdata <= slot_wdata;
    end

    // Mark a bundle newly accepted into E1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e1_accepted <= 1'b0;
        end else begin
            e1_accepted <= advance;
        end
    end

    // Count the accepted slots
    assign event_bundle = e1_accepted & |e1_valid;
    assign event_loads  = count_ones({4{e1_accepted}} & e1_valid & ~e1_store);
    assign event_stores = count_ones({4{e1_accepted}} & e1_valid & e1_store);

    for (genvar s = 0; s < 4; s++) begin : g_slot

        // Split the window into its low and high granule
        assign offset[s]       = e1_addr[s][3:0];
        assign bank_lo[s]      = e1_addr[s][5:4];
        assign line_lo[s]      = e1_addr[s][31:6];
        assign crossing[s]     = e1_addr[s][5:4] == 2'd3;
        assign granule_next[s] = e1_addr[s][31:4] + 28'd1;
        assign bank_hi[s]      = granule_next[s][1:0];
        assign line_hi[s]      = granule_next[s][27:2];
        assign key_lo[s]       = e1_addr[s][13:4];
        assign key_hi[s]       = granule_next[s][9:0];
        assign window_lo[s]    = low_window(offset[s]);
        assign lo_use[s]       = e1_valid[s] & |(e1_be[s] & window_lo[s]);
        assign hi_use[s]       = e1_valid[s] & |(e1_be[s] & ~window_lo[s]);

        // Rotate store data and enables to granule lanes
        assign rotated_data[s] = rotate_data(e1_wdata[s], offset[s]);
        assign rotated_mask[s] = rotate_mask(e1_be[s], offset[s]);

        // Compare the lines of each lower slot
        // A window that crosses into the next line uses a successor test,
        // since the incremented line is too deep for the cycle.
        for (genvar t = 0; t < 4; t++) begin : g_lower
            if (t < s) begin : g_compare
                assign match_lo_lo[s][t] = line_lo[t] == line_lo[s];
                assign match_lo_hi[s][t] = crossing[s] ? successor(line_lo[t], line_lo[s]) : match_lo_lo[s][t];
                assign match_hi_lo[s][t] = crossing[t] ? successor(line_lo[s], line_lo[t]) : match_lo_lo[s][t];
            end else begin : g_none
                assign match_lo_lo[s][t] = 1'b0;
                assign match_lo_hi[s][t] = 1'b0;
                assign match_hi_lo[s][t] = 1'b0;
            end
        end

        // Compare with the stores one stage ahead
        assign ahead_key_lo[s] = {e2_line_lo[s][7:0], e2_bank[s]};
        assign ahead_key_hi[s] = {e2_line_hi[s][7:0], e2_bank[s] + 2'd1};
        assign forward_lo[s]   = stored_ahead(key_lo[s], ahead_key_lo, ahead_key_hi, e2_store_lo, e2_store_hi);
        assign forward_hi[s]   = stored_ahead(key_hi[s], ahead_key_lo, ahead_key_hi, e2_store_lo, e2_store_hi);

    end

    for (genvar b = 0; b < 4; b++) begin : g_bank

        for (genvar s = 0; s < 4; s++) begin : g_slot

            // Decode the slot's use of the bank
            assign lo_at[b][s]    = lo_use[s] & (bank_lo[s] == 2'(b));
            assign hi_at[b][s]    = hi_use[s] & (bank_hi[s] == 2'(b));
            assign bank_use[b][s] = lo_at[b][s] | hi_at[b][s];
            assign load_at[b][s]  = bank_use[b][s] & !e1_store[s];
            assign store_at[b][s] = bank_use[b][s] & e1_store[s];
            assign forward[b][s]  = (lo_at[b][s] & forward_lo[s]) | (hi_at[b][s] & forward_hi[s]);

            // Find lower stores to the same granule
            // A shared bank fixes the granule bits, so line compares are enough.
            for (genvar t = 0; t < 4; t++) begin : g_lower
                assign shared[b][s][t] = store_at[b][s] & store_at[b][t]
                                       & ((lo_at[b][t] & lo_at[b][s] & match_lo_lo[s][t])
                                        | (hi_at[b][t] & hi_at[b][s] & match_lo_lo[s][t])
                                        | (lo_at[b][t] & hi_at[b][s] & match_lo_hi[s][t])
                                        | (hi_at[b][t] & lo_at[b][s] & match_hi_lo[s][t]));
            end

            // Number the slot's pass
            assign leader[b][s]  = store_at[b][s] & !(|shared[b][s]);
            assign earlier[b][s] = earlier_passes(s, e1_store[s], load_at[b], leader[b], shared[b][s]);
            assign pass[b][s]    = 2'(count_ones(earlier[b][s]));

        end

        // Count the bank's passes
        assign npass[b]  = count_ones(load_at[b] | leader[b]);
        assign nstore[b] = count_ones(leader[b]);

    end

    // Register the requests
    always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
            e2_valid    <= '0;
            e2_npass    <= '0;
            e2_nstore   <= '0;
            e2_forward  <= '0;
            e2_store    <= '0;
            e2_load     <= '0;
            e2_store_lo <= '0;
            e2_store_hi <= '0;
        end else begin
            e2_valid    <= bank_use;
            e2_npass    <= npass;
            e2_nstore   <= nstore;
            e2_forward  <= forward;
            e2_store    <= e1_valid & e1_store;
            e2_load     <= e1_valid & ~e1_store;
            e2_store_lo <= lo_use & e1_store;
            e2_store_hi <= hi_use & e1_store;
        end
        e2_hi      <= hi_at;
        e2_pass    <= pass;
        e2_offset  <= offset;
        e2_mask    <= rotated_mask;
        e2_data    <= rotated_data;
        e2_line_lo <= line_lo;
        e2_line_hi <= line_hi;
        e2_bank    <= bank_lo;
    end

    assign req_valid   = e2_valid;
    assign req_hi      = e2_hi;
    assign req_pass    = e2_pass;
    assign req_npass   = e2_npass;
    assign req_nstore  = e2_nstore;
    assign req_fwd     = e2_forward;
    assign req_store   = e2_store;
    assign req_offset  = e2_offset;
    assign req_mask    = e2_mask;
    assign req_data    = e2_data;
    assign req_line_lo = e2_line_lo;
    assign req_line_hi = e2_line_hi;
    assign req_load    = e2_load;
    assign req_bank    = e2_bank;

endmodule
