// Bank pass line

module lsu_bank_pass_line (
    input  logic [1:0]   index,
    input  logic [3:0]   slot_valid,
    input  logic [7:0]   slot_pass,
    input  logic [3:0]   slot_store,
    input  logic [63:0]  slot_lanes,
    input  logic [103:0] slot_line,
    output logic [25:0]  pass_line,
    output logic         pass_data_needed
);

    logic [3:0]  member;
    logic [15:0] lanes;
    logic        store;

    // Merge the line and lanes of the pass
    always_comb begin
        pass_line = '0;
        lanes     = '0;
        for (int s = 0; s < 4; s++) begin
            member[s] = slot_valid[s] && slot_pass[2*s +: 2] == index;
            pass_line = pass_line | (member[s] ? slot_line[26*s +: 26] : 26'h0);
            lanes     = lanes | (member[s] ? slot_lanes[16*s +: 16] : 16'h0);
        end
    end

    // Read only the tags for a store that covers the granule
    assign store            = |(member & slot_store);
    assign pass_data_needed = !(store && &lanes);

endmodule
