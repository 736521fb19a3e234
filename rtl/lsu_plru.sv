// Tree pseudo-LRU state

module lsu_plru (
    input  logic        clk,
    input  logic [3:0]  hit_valid,
    input  logic [31:0] hit_set,
    input  logic [7:0]  hit_way,
    input  logic        install_valid,
    input  logic        install_clear,
    input  logic [7:0]  install_set,
    input  logic [1:0]  install_way,
    input  logic [7:0]  read_set,
    output logic [2:0]  read_state
);

    // Bit 0 picks pair {2,3} when set, bit 1 way 1 of {0,1}, bit 2 way 3 of
    // {2,3}. There is no reset, since the sweep after reset clears every set.
    logic [2:0] state [256];

    logic [3:0]            hit_valid_q;
    logic [31:0]           hit_set_q;
    logic [7:0]            hit_way_q;
    logic [3:0]            source_valid;
    logic [7:0]            source_set [4];
    logic [2:0]            source_touch [4];
    logic [2:0]            source_value [4];
    logic [2:0]            source_write [4];
    logic [15:0]           high_hot [4];
    logic [15:0]           low_one [12];
    logic [15:0]           low_zero [12];

    // Register the late hits
    always_ff @(posedge clk) begin
        hit_valid_q <= hit_valid;
        hit_set_q   <= hit_set;
        hit_way_q   <= hit_way;
    end

    // Register the installs
    // The victim choice behind an install leaves little of the cycle for
    // the tree's 768 registers, so an install is written a cycle late and
    // a read of its set in between sees it through the bypass below.
    logic       install_valid_q;
    logic       install_clear_q;
    logic [7:0] install_set_q;
    logic [2:0] install_touch;
    logic [2:0] install_value;

    always_ff @(posedge clk) begin
        install_valid_q <= install_valid;
        install_clear_q <= install_clear;
        install_set_q   <= install_set;
        install_touch   <= install_clear ? 3'b111 : {install_way[1], ~install_way[1], 1'b1};
        install_value   <= install_clear ? 3'b000 : {~install_way[0], ~install_way[0], ~install_way[1]};
    end

    // A victim's install meets no hit in its cycle or the next, so the late
    // write keeps the order of the tree's updates
    assert property (@(posedge clk) install_valid && !install_clear |-> hit_valid_q == 4'd0);
    assert property (@(posedge clk) install_valid_q && !install_clear_q |-> hit_valid_q == 4'd0);

    // Take installs and the sweep on bank 0's port. They only come while
    // the banks are stopped, so no hit is lost in practice. Each port
    // points its tree bits away from the way it names.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            source_valid[s] = hit_valid_q[s];
            source_set[s]   = hit_set_q[s*8 +: 8];
            source_touch[s] = {hit_way_q[s*2+1], ~hit_way_q[s*2+1], 1'b1};
            source_value[s] = {~hit_way_q[s*2], ~hit_way_q[s*2], ~hit_way_q[s*2+1]};
        end
        if (install_valid_q) begin
            source_valid[0] = 1'b1;
            source_set[0]   = install_set_q;
            source_touch[0] = install_touch;
            source_value[0] = install_value;
        end
    end

    // Apply the ports in bank order
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            source_write[s] = source_valid[s] ? source_touch[s] : 3'b000;
            for (int t = 0; t < 4; t++) begin
                if (t > s && source_valid[t] && source_set[t] == source_set[s])
                    source_write[s] = source_write[s] & ~source_touch[t];
            end
        end
    end

    // Decode the sets in halves
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            high_hot[s] = 16'd1 << source_set[s][7:4];
            for (int i = 0; i < 3; i++) begin
                low_one[s*3+i]  = (source_write[s][i] && source_value[s][i]) ? 16'd1 << source_set[s][3:0] : 16'd0;
                low_zero[s*3+i] = (source_write[s][i] && !source_value[s][i]) ? 16'd1 << source_set[s][3:0] : 16'd0;
            end
        end
    end

    // Set and clear the bits of each set
    for (genvar k = 0; k < 256; k++) begin : g_set
        logic [2:0] set_bits;
        logic [2:0] clear_bits;

        always_comb begin
            set_bits   = 3'b000;
            clear_bits = 3'b000;
            for (int i = 0; i < 3; i++) begin
                for (int s = 0; s < 4; s++) begin
                    set_bits[i]   = set_bits[i] | (high_hot[s][k/16] & low_one[s*3+i][k%16]);
                    clear_bits[i] = clear_bits[i] | (high_hot[s][k/16] & low_zero[s*3+i][k%16]);
                end
            end
        end

        always_ff @(posedge clk) begin
            state[k] <= (state[k] & ~clear_bits) | set_bits;
        end
    end

    // Read through the install that is still to be written
    logic [2:0] stored_state;

    assign stored_state = state[read_set];
    assign read_state   = install_valid_q && install_set_q == read_set
                        ? (stored_state & ~install_touch) | (install_value & install_touch)
                        : stored_state;

endmodule
