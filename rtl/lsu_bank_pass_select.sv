// Bank pass select

module lsu_bank_pass_select (
    input  logic [1:0]   index,
    input  logic [3:0]   slot_valid,
    input  logic [7:0]   slot_pass,
    input  logic [3:0]   slot_store,
    input  logic [3:0]   slot_forward,
    input  logic [63:0]  slot_lanes,
    input  logic [511:0] slot_data,
    output logic         pass_valid,
    output logic [15:0]  pass_lanes,
    output logic         pass_store,
    output logic [127:0] pass_data,
    output logic [3:0]   pass_loads,
    output logic         pass_forward
);

    logic [3:0]  member;
    logic [15:0] lanes [4];
    logic [15:0] take [4];

    // Find the slots of the pass
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            member[s] = slot_valid[s] && slot_pass[2*s +: 2] == index;
            lanes[s]  = member[s] ? slot_lanes[16*s +: 16] : 16'h0;
        end
    end

    // Give each byte to the highest slot that writes it
    always_comb begin
        take[3] = lanes[3];
        take[2] = lanes[2] & ~lanes[3];
        take[1] = lanes[1] & ~lanes[2] & ~lanes[3];
        take[0] = lanes[0] & ~lanes[1] & ~lanes[2] & ~lanes[3];
    end

    // Merge the pass fields
    always_comb begin
        pass_lanes = '0;
        pass_data  = '0;
        for (int s = 0; s < 4; s++) begin
            pass_lanes = pass_lanes | lanes[s];
            for (int j = 0; j < 16; j++) begin
                pass_data[8*j +: 8] = pass_data[8*j +: 8] | (take[s][j] ? slot_data[128*s + 8*j +: 8] : 8'h0);
            end
        end
    end

    assign pass_valid   = |member;
    assign pass_store   = |(member & slot_store);
    assign pass_loads   = member & ~slot_store;
    assign pass_forward = |(member & slot_forward);

endmodule
