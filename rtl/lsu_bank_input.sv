// Bank input and bundle registers

module lsu_bank_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         advance,
    input  logic [3:0]   req_valid,
    input  logic [3:0]   req_hi,
    input  logic [7:0]   req_pass,
    input  logic [2:0]   req_npass,
    input  logic [2:0]   req_nstore,
    input  logic [3:0]   req_fwd,
    input  logic [3:0]   req_store,
    input  logic [15:0]  req_offset,
    input  logic [63:0]  req_mask,
    input  logic [511:0] req_data,
    input  logic [103:0] req_line_lo,
    input  logic [103:0] req_line_hi,
    input  logic [1:0]   bundle_index,
    output logic [2:0]   input_npass,
    output logic [2:0]   input_nstore,
    output logic         first_valid,
    output logic [25:0]  first_line,
    output logic [15:0]  first_lanes,
    output logic         first_store,
    output logic [127:0] first_data,
    output logic [3:0]   first_loads,
    output logic         first_forward,
    output logic         first_data_needed,
    output logic [2:0]   bundle_npass,
    output logic         bundle_valid,
    output logic [25:0]  bundle_line,
    output logic [15:0]  bundle_lanes,
    output logic         bundle_store,
    output logic [127:0] bundle_data,
    output logic [3:0]   bundle_loads,
    output logic         bundle_forward,
    output logic         bundle_data_needed
);

    logic         input_clock;
    logic         bundle_clock;

    logic [3:0]   input_valid;
    logic [3:0]   input_hi;
    logic [7:0]   input_pass;
    logic [3:0]   input_forward;
    logic [3:0]   input_store;
    logic [15:0]  input_offset;
    logic [63:0]  input_mask;
    logic [511:0] input_data;
    logic [103:0] input_line;
    logic [63:0]  input_lanes;

    logic [103:0] pass_line;
    logic [3:0]   pass_data_needed;

    logic [3:0]   held_valid;
    logic [7:0]   held_pass;
    logic [3:0]   held_forward;
    logic [3:0]   held_store;
    logic [63:0]  held_lanes;
    logic [511:0] held_data;
    logic [103:0] held_pass_line;
    logic [3:0]   held_data_needed;

    // E3 registers; the line of the part in this bank is picked on the way in
    lsu_clock_gate u_input_gate (
        .clk      (clk),
        .enable   (advance | !rst_n),
        .test_mode(test_mode),
        .gclk     (input_clock)
    );

    always_ff @(posedge input_clock) begin
        if (!rst_n) begin
            input_valid  <= '0;
            input_npass  <= '0;
            input_nstore <= '0;
        end else begin
            input_valid  <= req_valid;
            input_npass  <= req_npass;
            input_nstore <= req_nstore;
        end
    end

    always_ff @(posedge input_clock) begin
        input_hi      <= req_hi;
        input_pass    <= req_pass;
        input_forward <= req_fwd;
        input_store   <= req_store;
        input_offset  <= req_offset;
        input_mask    <= req_mask;
        input_data    <= req_data;
        for (int s = 0; s < 4; s++) begin
            input_line[26*s +: 26] <= req_hi[s] ? req_line_hi[26*s +: 26] : req_line_lo[26*s +: 26];
        end
    end

    // Keep the lanes of the part in this bank
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            for (int j = 0; j < 16; j++) begin
                input_lanes[16*s + j] = input_mask[16*s + j] & (input_hi[s] ^ (4'(j) >= input_offset[4*s +: 4]));
            end
        end
    end

    // Select pass 0 of the E3 bundle
    lsu_bank_pass_select u_first (
        .index       (2'd0),
        .slot_valid  (input_valid),
        .slot_pass   (input_pass),
        .slot_store  (input_store),
        .slot_forward(input_forward),
        .slot_lanes  (input_lanes),
        .slot_data   (input_data),
        .pass_valid  (first_valid),
        .pass_lanes  (first_lanes),
        .pass_store  (first_store),
        .pass_data   (first_data),
        .pass_loads  (first_loads),
        .pass_forward(first_forward)
    );

    // Find the line of every pass ahead of the freeze
    for (genvar p = 0; p < 4; p++) begin : g_pass
        lsu_bank_pass_line u_line (
            .index           (2'(p)),
            .slot_valid      (input_valid),
            .slot_pass       (input_pass),
            .slot_store      (input_store),
            .slot_lanes      (input_lanes),
            .slot_line       (input_line),
            .pass_line       (pass_line[26*p +: 26]),
            .pass_data_needed(pass_data_needed[p])
        );
    end

    assign first_line        = pass_line[25:0];
    assign first_data_needed = pass_data_needed[0];

    // E4 bundle registers
    lsu_clock_gate u_bundle_gate (
        .clk      (clk),
        .enable   (advance | !rst_n),
        .test_mode(test_mode),
        .gclk     (bundle_clock)
    );

    always_ff @(posedge bundle_clock) begin
        if (!rst_n) begin
            held_valid   <= '0;
            bundle_npass <= '0;
        end else begin
            held_valid   <= input_valid;
            bundle_npass <= input_npass;
        end
    end

    always_ff @(posedge bundle_clock) begin
        held_pass        <= input_pass;
        held_forward     <= input_forward;
        held_store       <= input_store;
        held_lanes       <= input_lanes;
        held_data        <= input_data;
        held_pass_line   <= pass_line;
        held_data_needed <= pass_data_needed;
    end

    // Select the E4 pass to read; its line comes from the pass registers
    assign bundle_line        = held_pass_line[26*bundle_index +: 26];
    assign bundle_data_needed = held_data_needed[bundle_index];

    lsu_bank_pass_select u_later (
        .index       (bundle_index),
        .slot_valid  (held_valid),
        .slot_pass   (held_pass),
        .slot_store  (held_store),
        .slot_forward(held_forward),
        .slot_lanes  (held_lanes),
        .slot_data   (held_data),
        .pass_valid  (bundle_valid),
        .pass_lanes  (bundle_lanes),
        .pass_store  (bundle_store),
        .pass_data   (bundle_data),
        .pass_loads  (bundle_loads),
        .pass_forward(bundle_forward)
    );

endmodule
