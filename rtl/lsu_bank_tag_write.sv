// Bank tag write queue

module lsu_bank_tag_write (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        tagwrite,
    input  logic        sweep,
    input  logic        victim,
    input  logic [7:0]  cmd_set,
    input  logic [1:0]  cmd_way,
    input  logic [17:0] cmd_tag,
    input  logic        cmd_fetched,
    input  logic [63:0] tag_read0,
    input  logic [63:0] tag_read1,
    output logic [1:0]  queue_ce,
    output logic [1:0]  queue_we,
    output logic [1:0]  queue_head,
    output logic [7:0]  queue_set,
    output logic [63:0] queue_row,
    output logic        idle
);

    logic       control_clock;
    logic [3:0] entry_clock;

    logic [2:0] count;
    logic [1:0] head;
    logic [1:0] tail;
    logic       row_read;

    logic [28:0] entry [4];
    logic [28:0] head_entry;
    logic [7:0]  head_set;
    logic [1:0]  head_way;
    logic        empty;
    logic        head_busy;
    logic [31:0] new_entry;
    logic [63:0] old_row;
    logic        do_read;
    logic        do_write;

    // Queue entries: set, way, tag and fetched bit
    for (genvar e = 0; e < 4; e++) begin : g_entry
        logic [28:0] stored;

        lsu_clock_gate u_entry_gate (
            .clk      (clk),
            .enable   ((tagwrite && tail == 2'(e)) | !rst_n),
            .test_mode(test_mode),
            .gclk     (entry_clock[e])
        );

        always_ff @(posedge entry_clock[e]) begin
            stored <= {cmd_set, cmd_way, cmd_fetched, cmd_tag};
        end

        assign entry[e] = stored;
    end

    assign head_entry = entry[head];
    assign head_set   = head_entry[28:21];
    assign head_way   = head_entry[20:19];
    assign new_entry  = {12'h0, 1'b1, head_entry[18:0]};

    // Read the head's row when its macro is free, then write it back with the new entry; an empty queue
    // reads the row of a new TAGWRITE in its own cycle, and no other command uses a macro then
    assign empty     = count == 3'd0;
    assign head_busy = sweep || (victim && cmd_way[1] == head_way[1]);
    assign do_read   = empty ? tagwrite : (!row_read && !head_busy);
    assign do_write  = row_read && !head_busy;

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            queue_head[m] = !empty && head_way[1] == 1'(m);
            queue_ce[m]   = (empty && tagwrite && cmd_way[1] == 1'(m)) || (queue_head[m] && !head_busy);
            queue_we[m]   = queue_head[m] && do_write;
        end
    end

    assign old_row   = head_way[1] ? tag_read1 : tag_read0;
    assign queue_row = head_way[0] ? {new_entry, old_row[31:0]} : {old_row[63:32], new_entry};
    assign queue_set = head_set;
    assign idle      = empty;

    // Queue control; a busy macro in the write cycle replaces the row on its outputs, so the read is repeated
    lsu_clock_gate u_control_gate (
        .clk      (clk),
        .enable   (tagwrite | (count != 3'd0) | !rst_n),
        .test_mode(test_mode),
        .gclk     (control_clock)
    );

    always_ff @(posedge control_clock) begin
        if (!rst_n) begin
            count    <= '0;
            head     <= '0;
            tail     <= '0;
            row_read <= 1'b0;
        end else begin
            count    <= count + 3'(tagwrite) - 3'(do_write);
            row_read <= do_read;
            if (tagwrite)
                tail <= tail + 2'd1;
            if (do_write)
                head <= head + 2'd1;
        end
    end

endmodule
