// Miss unit

module lsu_miss_unit
    import lsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    // Misses and victims from the banks
    input  logic [3:0]    miss_valid,
    input  logic [103:0]  miss_line,
    input  logic [3:0]    miss_probe,
    input  logic [3:0]    miss_hit,
    input  logic [3:0]    miss_store,
    input  logic [3:0]    miss_present,
    input  logic [7:0]    miss_way,
    input  logic [15:0]   miss_ways,
    input  logic [3:0]    sb_empty,
    input  logic [511:0]  vic_data,
    input  logic [63:0]   vic_dirty,
    // Every bank holds the same tags, so bank 0's copy gives the victim's tag.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [79:0]   vic_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]    lru_valid,
    input  logic [31:0]   lru_set,
    input  logic [7:0]    lru_way,
    // Commands and fills to the banks
    output logic [2:0]    cmd_op,
    output logic [7:0]    cmd_set,
    output logic [1:0]    cmd_way,
    output logic [17:0]   cmd_tag,
    output logic          cmd_fetched,
    output logic          cmd_newline,
    output logic [3:0]    fill_valid,
    output logic [127:0]  fill_data,
    // Freeze flag, status and counter events
    output logic          flag,
    output logic          status_service,
    output logic          status_sweep,
    output logic          event_fill,
    output logic          event_copyback,
    // AXI read channels
    output logic          axi_arvalid,
    input  logic          axi_arready,
    output logic [3:0]    axi_arid,
    output logic [31:0]   axi_araddr,
    output logic [7:0]    axi_arlen,
    output logic [2:0]    axi_arsize,
    output logic [1:0]    axi_arburst,
    input  logic          axi_rvalid,
    output logic          axi_rready,
    // Read IDs are tracker entries 0 to 7, and responses are not acted on.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]    axi_rid,
    input  logic [1:0]    axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [127:0]  axi_rdata,
    input  logic          axi_rlast,
    // AXI write channels
    output logic          axi_awvalid,
    input  logic          axi_awready,
    output logic [3:0]    axi_awid,
    output logic [31:0]   axi_awaddr,
    output logic [7:0]    axi_awlen,
    output logic [2:0]    axi_awsize,
    output logic [1:0]    axi_awburst,
    output logic          axi_wvalid,
    input  logic          axi_wready,
    output logic [127:0]  axi_wdata,
    output logic [15:0]   axi_wstrb,
    output logic          axi_wlast,
    input  logic          axi_bvalid,
    output logic          axi_bready,
    // Write IDs are 8 plus the copyback entry, and responses are not acted on.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]    axi_bid,
    input  logic [1:0]    axi_bresp
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Service states
    localparam logic [1:0] STATE_IDLE    = 2'd0;
    localparam logic [1:0] STATE_CAPTURE = 2'd1;
    localparam logic [1:0] STATE_SERVE   = 2'd2;
    localparam logic [1:0] STATE_GUARD   = 2'd3;

    logic [1:0]        state;
    logic [2:0]        step;
    logic              probe_done;
    logic              sweeping;
    logic [7:0]        sweep_count;
    logic              port_ready;

    // Bank inputs
    logic [25:0]       bank_line [4];
    logic [3:0]        bank_ways [4];
    logic [1:0]        bank_way [4];
    logic [3:0]        bank_fetch;

    // Registered bank reports
    logic              report_take;
    logic [3:0]        report_valid;
    logic [25:0]       report_line [4];
    logic [3:0]        report_store;
    logic [3:0]        report_present;
    logic [1:0]        report_way [4];
    logic [3:0]        report_ways [4];
    logic [3:0]        report_hit;
    logic [3:0]        report_fetch;
    logic [7:0]        report_match [4];
    logic [3:0]        report_repeat;
    logic [3:0]        report_new;
    logic [3:0]        report_join;
    logic [3:0]        report_place;
    logic [3:0]        report_slot [4];
    logic [3:0]        placed_count;

    // Tracker
    logic [3:0]        entry_count;
    logic [7:0]        entry_valid;
    logic [25:0]       entry_line [8];
    logic [3:0]        entry_ways [8];
    logic [1:0]        entry_way [8];
    logic [7:0]        entry_present;
    logic [7:0]        entry_fetch;
    logic [7:0]        entry_keep;
    logic [7:0]        entry_victim;
    logic [7:0]        entry_drop;
    logic [7:0]        entry_checked;
    logic [7:0]        entry_chosen;
    logic [7:0]        entry_prepared;
    logic [7:0]        entry_write;
    logic [7:0]        entry_upgrade;
    logic [1:0]        entry_source [8];
    logic [7:0]        entry_finished;

    // Sequencing
    logic              detect;
    logic [3:0]        early_request;
    logic [1:0]        early_bank;
    logic              early_send;
    logic              all_empty;
    logic              flush_done;
    logic              flush_issue;
    logic [7:0]        scan_open;
    logic [2:0]        scan_entry;
    logic              scan_pass;
    logic              read_free;
    logic              read_load;
    logic [25:0]       check_line;
    logic [103:0]      check_lines;
    logic [3:0]        check_hits;
    logic              check_hit;
    logic [7:0]        choice_open;
    logic [2:0]        choice_entry;
    logic [7:0]        choice_set;
    logic              choice_pending;
    logic              choice_tree;
    logic              choice_read;
    logic              choice_write;
    logic              choice_phase;
    logic [2:0]        tree_state;
    logic [2:0]        tree_read;
    logic [3:0]        taken;
    logic [3:0]        open_ways;
    logic [1:0]        choice_way;
    logic              choice_victim;
    logic              choice_drop;
    logic [7:0]        prepare_open;
    logic [2:0]        prepare_entry;
    logic              prepare_ready;
    logic              prepare_victim;
    logic              prepare_drop;
    logic [1:0]        prepare_way;
    logic              prepare_complete;
    logic              victim_step;
    logic              victim_done;
    logic              victim_issue;
    logic              tag_issue;
    logic              tag_room;
    logic              drop_step;
    logic              copyback_wait;
    logic              entry_free;
    logic              direct_start;
    logic              buffer_preread;
    logic [2:0]        buffer_preread_entry;
    logic [7:0]        installed;
    logic [7:0]        received;
    logic              done_issue;
    logic [2:0]        command;
    logic [2:0]        command_entry;
    logic              field_load;
    logic [7:0]        command_set;
    logic [1:0]        command_way;
    logic              command_newline;
    logic [2:0]        read_entry;
    logic              sweep_command;

    // Copy of the banks' tag write queue
    logic [2:0]        queue_count;
    logic [1:0]        queue_head;
    logic [1:0]        queue_tail;
    logic [3:0]        queue_macro;
    logic              queue_row_read;
    logic              queue_busy;
    logic              queue_read;
    logic              queue_write;
    logic              queue_push;

    function automatic logic [1:0] lowest_bank(input logic [3:0] bits);
        lowest_bank = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (bits[i])
                lowest_bank = 2'(i);
        end
    endfunction

    function automatic logic [1:0] lowest_way(input logic [3:0] bits);
        lowest_way = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (bits[i])
                lowest_way = 2'(i);
        end
    endfunction

    function automatic logic [2:0] lowest_entry(input logic [7:0] bits);
        lowest_entry = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (bits[i])
                lowest_entry = 3'(i);
        end
    endfunction

    // Walk the tree around taken ways
    function automatic logic [1:0] tree_victim(input logic [2:0] tree, input logic [3:0] open);
        logic pair;
        logic upper;
        if (tree[0])
            pair = open[2] || open[3];
        else
            pair = !(open[0] || open[1]);
        upper = pair ? tree[2] : tree[1];
        if (!open[{pair, upper}])
            upper = !upper;
        tree_victim = {pair, upper};
    endfunction

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_line[b] = miss_line[b*26 +: 26];
            bank_ways[b] = miss_ways[b*4 +: 4];
            bank_way[b]  = miss_way[b*2 +: 2];
        end
    end

    assign all_empty = &sb_empty;

    // Sweep the tags after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweeping    <= 1'b1;
            sweep_count <= 8'd1;
        end else if (sweeping) begin
            sweep_count <= sweep_count + 8'd1;
            if (sweep_count == 8'd255)
                sweeping <= 1'b0;
        end
    end

    // Start a service in the first frozen cycle and read one line at once.
    // After DONE a bank holds its miss until its queued tag writes are done,
    // so the next service waits for every miss to drop.
    assign detect        = state == STATE_IDLE && !sweeping && miss_valid != 4'd0;
    assign bank_fetch    = ~miss_store | miss_present;
    assign early_request = miss_valid & bank_fetch;
    assign early_bank    = lowest_bank(early_request);
    assign early_send    = detect && early_request != 4'd0 && !check_hits[early_bank] && read_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            step  <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (detect)
                        state <= STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    state <= STATE_SERVE;
                    step  <= 3'd1;
                end
                STATE_SERVE: begin
                    if (step != 3'd7)
                        step <= step + 3'd1;
                    if (done_issue)
                        state <= STATE_GUARD;
                end
                STATE_GUARD: begin
                    if (miss_valid == 4'd0)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The waiting lines come in the second frozen cycle and the probe
    // results in cycles 4 to 7; the last of them is merged by cycle 9.
    assign probe_done  = state == STATE_SERVE && step == 3'd7;
    assign report_take = state == STATE_CAPTURE || (state == STATE_SERVE && step >= 3'd2 && step <= 3'd5);

    // Register the late bank reports
    always_ff @(posedge clk) begin
        if (!rst_n)
            report_valid <= 4'd0;
        else if (state == STATE_CAPTURE)
            report_valid <= miss_valid;
        else if (report_take)
            report_valid <= miss_probe;
        else
            report_valid <= 4'd0;
    end

    logic report_clock;

    lsu_clock_gate u_report_gate (
        .clk       (clk),
        .enable    (report_take),
        .test_mode (test_mode),
        .gclk      (report_clock)
    );

    always_ff @(posedge report_clock) begin
        for (int b = 0; b < 4; b++) begin
            report_line[b] <= bank_line[b];
            report_way[b]  <= bank_way[b];
            report_ways[b] <= bank_ways[b];
        end
        report_store   <= miss_store;
        report_present <= miss_present;
        report_hit     <= state == STATE_CAPTURE ? 4'd0 : miss_hit;
    end

    // Merge each report into an entry of the same line, a lower bank's
    // report of the same line, or a new entry
    assign report_fetch = ~report_hit & (~report_store | report_present);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            report_repeat[b] = 1'b0;
            report_join[b]   = report_fetch[b];
            for (int e = 0; e < 8; e++)
                report_match[b][e] = entry_valid[e] && entry_line[e] == report_line[b];
            for (int j = 0; j < 4; j++) begin
                if (j < b && report_valid[j] && report_line[j] == report_line[b])
                    report_repeat[b] = 1'b1;
                if (j > b && report_valid[j] && report_fetch[j] && report_line[j] == report_line[b])
                    report_join[b] = 1'b1;
            end
            report_new[b] = report_valid[b] && report_match[b] == 8'd0 && !report_repeat[b];
        end
    end

    // Place new entries after the last one, in bank order
    always_comb begin
        placed_count = 4'd0;
        for (int b = 0; b < 4; b++) begin
            report_slot[b]  = entry_count + placed_count;
            report_place[b] = report_new[b] && !report_slot[b][3];
            if (report_new[b])
                placed_count = placed_count + 4'd1;
        end
    end

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            entry_write[e]   = 1'b0;
            entry_source[e]  = 2'd0;
            entry_upgrade[e] = 1'b0;
            for (int b = 0; b < 4; b++) begin
                if (report_place[b] && report_slot[b][2:0] == 3'(e)) begin
                    entry_write[e]  = 1'b1;
                    entry_source[e] = 2'(b);
                end
                if (report_valid[b] && report_match[b][e] && report_fetch[b])
                    entry_upgrade[e] = 1'b1;
            end
        end
    end

    // Entry 0 takes the early read's line straight from the bank pins, and
    // a choice writes the way of its entry
    logic report_any;

    assign report_any = report_valid != 4'd0;

    assert property (@(posedge clk) disable iff (!rst_n) entry_write != 8'd0 |-> report_any);
    assert property (@(posedge clk) disable iff (!rst_n) choice_write |-> choice_pending);

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic        entry_clock;
        logic        early_load;
        logic        choice_load;
        logic        choice_open_here;
        logic [25:0] line;
        logic [3:0]  ways;
        logic [1:0]  way;

        assign early_load  = e == 0 && early_send;
        assign choice_load = choice_write && choice_entry == 3'(e);
        assign choice_open_here = choice_pending && choice_entry == 3'(e);

        // The gate opens on any registered report and on any pending
        // choice of this entry, supersets of the entry's write and of its
        // choice, since a placed report is a valid one. The exact write and
        // choice select the data behind the gate, where they have the whole
        // cycle rather than the gate's early clock.
        lsu_clock_gate u_gate (
            .clk       (clk),
            .enable    (report_any || early_load || choice_open_here),
            .test_mode (test_mode),
            .gclk      (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (choice_load) begin
                way <= choice_way;
            end else if (early_load) begin
                line <= bank_line[early_bank];
                ways <= bank_ways[early_bank];
                way  <= bank_way[early_bank];
            end else if (entry_write[e]) begin
                line <= report_line[entry_source[e]];
                ways <= report_ways[entry_source[e]];
                way  <= report_way[entry_source[e]];
            end
        end

        assign entry_line[e] = line;
        assign entry_ways[e] = ways;
        assign entry_way[e]  = way;
    end

    // Entry flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_count    <= 4'd0;
            entry_valid    <= 8'd0;
            entry_present  <= 8'd0;
            entry_fetch    <= 8'd0;
            entry_keep     <= 8'd0;
            entry_victim   <= 8'd0;
            entry_drop     <= 8'd0;
            entry_checked  <= 8'd0;
            entry_chosen   <= 8'd0;
            entry_prepared <= 8'd0;
        end else if (detect) begin
            entry_count    <= early_send ? 4'd1 : 4'd0;
            entry_valid    <= {7'd0, early_send};
            entry_present  <= {7'd0, miss_present[early_bank]};
            entry_fetch    <= {7'd0, early_send};
            entry_keep     <= 8'd0;
            entry_victim   <= 8'd0;
            entry_drop     <= 8'd0;
            entry_checked  <= {7'd0, early_send};
            entry_chosen   <= 8'd0;
            entry_prepared <= 8'd0;
        end else begin
            if (entry_count + placed_count > 4'd8)
                entry_count <= 4'd8;
            else
                entry_count <= entry_count + placed_count;
            for (int e = 0; e < 8; e++) begin
                if (entry_write[e]) begin
                    entry_valid[e]   <= 1'b1;
                    entry_present[e] <= report_present[entry_source[e]];
                    entry_fetch[e]   <= report_join[entry_source[e]];
                    entry_keep[e]    <= report_present[entry_source[e]] && !report_join[entry_source[e]];
                end
                if (entry_upgrade[e]) begin
                    entry_fetch[e] <= 1'b1;
                    entry_keep[e]  <= 1'b0;
                end
            end
            if (scan_pass)
                entry_checked[scan_entry] <= 1'b1;
            if (choice_write) begin
                entry_victim[choice_entry] <= choice_victim;
                entry_drop[choice_entry]   <= choice_drop;
                entry_chosen[choice_entry] <= 1'b1;
            end
            if (tag_issue || drop_step)
                entry_prepared[prepare_entry] <= 1'b1;
        end
    end

    // Flush the store buffers
    assign flush_issue = (detect || state == STATE_CAPTURE || (state == STATE_SERVE && !flush_done)) && !all_empty;

    always_ff @(posedge clk) begin
        if (!rst_n)
            flush_done <= 1'b0;
        else if (done_issue)
            flush_done <= 1'b0;
        else if ((state == STATE_CAPTURE || state == STATE_SERVE) && all_empty)
            flush_done <= 1'b1;
    end

    // Check and read the entries in order. A line that only allocates or
    // keeps may still become a fetch, so it is checked after the probe.
    assign scan_open  = entry_valid & ~entry_checked & (entry_fetch | {8{probe_done}});
    assign scan_entry = lowest_entry(scan_open);
    assign check_line = state == STATE_IDLE ? bank_line[early_bank] : entry_line[scan_entry];
    assign check_hit  = check_hits[0];

    // Check each bank's line in the first frozen cycle, then one entry's
    always_comb begin
        check_lines[25:0] = state == STATE_IDLE ? bank_line[0] : entry_line[scan_entry];
        for (int b = 1; b < 4; b++)
            check_lines[26*b +: 26] = bank_line[b];
    end

    assign read_free  = !axi_arvalid || axi_arready;
    assign scan_pass  = state == STATE_SERVE && scan_open != 8'd0 && !check_hit
                     && (read_free || !entry_fetch[scan_entry]);
    assign read_load  = early_send || (scan_pass && entry_fetch[scan_entry]);
    assign read_entry = state == STATE_IDLE ? 3'd0 : scan_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_arvalid <= 1'b0;
            event_fill  <= 1'b0;
        end else begin
            if (read_load)
                axi_arvalid <= 1'b1;
            else if (axi_arready)
                axi_arvalid <= 1'b0;
            event_fill <= axi_arvalid && axi_arready;
        end
    end

    logic read_clock;

    lsu_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .test_mode (test_mode),
        .gclk      (read_clock)
    );

    always_ff @(posedge read_clock) begin
        axi_araddr <= {check_line, 6'd0};
        axi_arid   <= {1'b0, read_entry};
    end

    assign axi_arlen   = 8'd3;
    assign axi_arsize  = 3'd4;
    assign axi_arburst = 2'd1;

    // Choose victims in entry order once the probe is done. A full set
    // reads the tree first and takes a second cycle.
    assign choice_open    = entry_valid & ~entry_chosen & ~entry_keep;
    assign choice_entry   = lowest_entry(choice_open);
    assign choice_set     = entry_line[choice_entry][7:0];
    assign choice_pending = probe_done && choice_open != 8'd0;
    assign choice_tree    = !entry_present[choice_entry] && open_ways == 4'd0;
    assign choice_read    = choice_pending && !choice_phase && choice_tree;
    assign choice_write   = choice_pending && (choice_phase || !choice_tree);

    always_ff @(posedge clk) begin
        if (!rst_n)
            choice_phase <= 1'b0;
        else
            choice_phase <= choice_read;
    end

    always_ff @(posedge clk) begin
        if (choice_read)
            tree_state <= tree_read;
    end

    // Keep the ways of present lines and of earlier choices. Entry 0 may
    // evict a kept line, so that every service installs its first line.
    always_comb begin
        taken = 4'd0;
        for (int i = 0; i < 8; i++) begin
            if (3'(i) != choice_entry && entry_valid[i] && !entry_drop[i] && entry_line[i][7:0] == choice_set
                && ((entry_present[i] && !(entry_keep[i] && choice_entry == 3'd0)) || entry_chosen[i]))
                taken = taken | 4'b0001 << entry_way[i];
        end
        open_ways   = ~entry_ways[choice_entry] & ~taken;
        choice_drop = 1'b0;
        if (entry_present[choice_entry]) begin
            choice_way    = entry_way[choice_entry];
            choice_victim = 1'b0;
        end else if (open_ways != 4'd0) begin
            choice_way    = lowest_way(open_ways);
            choice_victim = 1'b0;
        end else begin
            choice_way    = tree_victim(tree_state, ~taken);
            choice_victim = taken != 4'b1111;
            choice_drop   = taken == 4'b1111;
        end
    end

    // Pseudo-LRU
    assign sweep_command = cmd_op == CMD_SWEEP;

    lsu_plru u_plru (
        .clk           (clk),
        .hit_valid     (lru_valid),
        .hit_set       (lru_set),
        .hit_way       (lru_way),
        .install_valid (sweep_command || (choice_write && !choice_drop)),
        .install_clear (sweep_command),
        .install_set   (sweep_command ? cmd_set : choice_set),
        .install_way   (choice_way),
        .read_set      (choice_set),
        .read_state    (tree_read)
    );

    // Follow the banks' tag write queue from the commands they see, so that
    // a TAGWRITE never finds its four places full
    assign queue_push  = cmd_op == CMD_TAGWRITE;
    assign queue_busy  = sweep_command || (cmd_op == CMD_VICTIM && cmd_way[1] == queue_macro[queue_head]);
    assign queue_read  = queue_count == 3'd0 ? queue_push : (!queue_row_read && !queue_busy);
    assign queue_write = queue_row_read && !queue_busy;
    assign tag_room    = 4'(queue_count) + 4'(queue_push) <= 4'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count    <= 3'd0;
            queue_head     <= 2'd0;
            queue_tail     <= 2'd0;
            queue_macro    <= 4'd0;
            queue_row_read <= 1'b0;
        end else begin
            queue_count    <= queue_count + 3'(queue_push) - 3'(queue_write);
            queue_row_read <= queue_read;
            if (queue_push) begin
                queue_macro[queue_tail] <= cmd_way[1];
                queue_tail              <= queue_tail + 2'd1;
            end
            if (queue_write)
                queue_head <= queue_head + 2'd1;
        end
    end

    // Prepare the entries after the flush. The flag holds the core while a
    // victim waits for a copyback entry.
    assign prepare_open     = entry_valid & ~entry_prepared & ~entry_keep;
    assign prepare_entry    = lowest_entry(prepare_open);
    assign prepare_complete = probe_done && prepare_open == 8'd0;
    assign prepare_ready    = probe_done && (flush_done || all_empty) && !prepare_complete
                           && (entry_chosen[prepare_entry] || choice_write)
                           && (entry_fetch[prepare_entry] || entry_checked[prepare_entry]);
    assign prepare_victim   = entry_chosen[prepare_entry] ? entry_victim[prepare_entry] : choice_victim;
    assign prepare_drop     = entry_chosen[prepare_entry] ? entry_drop[prepare_entry] : choice_drop;
    assign prepare_way      = entry_chosen[prepare_entry] ? entry_way[prepare_entry] : choice_way;
    assign victim_step      = prepare_victim && !victim_done;
    assign copyback_wait    = prepare_ready && victim_step && !entry_free;
    assign victim_issue     = prepare_ready && victim_step && entry_free;
    assign tag_issue        = prepare_ready && !victim_step && !prepare_drop && tag_room;
    assign drop_step        = prepare_ready && prepare_drop;

    always_ff @(posedge clk) begin
        if (!rst_n)
            victim_done <= 1'b0;
        else if (victim_issue)
            victim_done <= 1'b1;
        else if (tag_issue)
            victim_done <= 1'b0;
    end

    // Finish the service once every read has come back
    assign entry_finished = installed | (entry_drop & received) | ~entry_fetch | ~entry_valid;
    assign done_issue     = prepare_complete && entry_finished == 8'hFF;

    // Command register
    always_comb begin
        command       = CMD_NOP;
        command_entry = prepare_entry;
        if (sweeping) begin
            command = CMD_SWEEP;
        end else if (flush_issue) begin
            command = CMD_FLUSH;
        end else if (victim_issue) begin
            command = CMD_VICTIM;
        end else if (tag_issue) begin
            command = CMD_TAGWRITE;
        end else if (buffer_preread) begin
            command       = CMD_PREREAD;
            command_entry = buffer_preread_entry;
        end else if (done_issue) begin
            command = CMD_DONE;
        end
    end

    always_comb begin
        if (sweeping) begin
            command_set     = sweep_count;
            command_way     = 2'd0;
            command_newline = 1'b0;
        end else begin
            command_set     = entry_line[command_entry][7:0];
            command_way     = (victim_issue || tag_issue) ? prepare_way : entry_way[command_entry];
            command_newline = !entry_present[command_entry];
        end
        // Let a burst that installs at once override last, as its ID comes late
        if (direct_start) begin
            command_set     = entry_line[axi_rid[2:0]][7:0];
            command_way     = entry_way[axi_rid[2:0]];
            command_newline = !entry_present[axi_rid[2:0]];
        end
    end

    assign field_load = sweeping || victim_issue || tag_issue || buffer_preread || direct_start;

    // The reset value sweeps set 0, so the sweep ends 256 cycles after reset.
    always_ff @(posedge clk) begin
        if (!rst_n)
            cmd_op <= CMD_SWEEP;
        else if (direct_start)
            cmd_op <= CMD_PREREAD;
        else
            cmd_op <= command;
    end

    logic field_clock;

    lsu_clock_gate u_field_gate (
        .clk       (clk),
        .enable    (field_load || !rst_n),
        .test_mode (test_mode),
        .gclk      (field_clock)
    );

    always_ff @(posedge field_clock) begin
        if (!rst_n) begin
            cmd_set     <= 8'd0;
            cmd_way     <= 2'd0;
            cmd_newline <= 1'b0;
        end else begin
            cmd_set     <= command_set;
            cmd_way     <= command_way;
            cmd_newline <= command_newline;
        end
    end

    // Follow the prepared entry's tag every cycle
    // The banks read the tag and fetched bit with TAGWRITE alone, which always
    // names the prepared entry, so these registers skip the command select
    // and its late enable, the top's longest path at global route.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_tag     <= 18'd0;
            cmd_fetched <= 1'b0;
        end else begin
            cmd_tag     <= entry_line[prepare_entry][25:8];
            cmd_fetched <= entry_fetch[prepare_entry];
        end
    end

    // Flag, ready and status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flag       <= 1'b1;
            port_ready <= 1'b0;
        end else begin
            flag       <= sweeping || copyback_wait;
            port_ready <= 1'b1;
        end
    end

    assign axi_rready     = port_ready;
    assign axi_bready     = port_ready;
    assign status_service = state == STATE_CAPTURE || state == STATE_SERVE;
    assign status_sweep   = sweep_command;

    // Refill buffer and installs
    lsu_miss_refill u_refill (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .port_ready           (port_ready),
        .axi_rvalid           (axi_rvalid),
        .axi_rid              (axi_rid[2:0]),
        .axi_rdata            (axi_rdata),
        .axi_rlast            (axi_rlast),
        .start                (detect),
        .install_enable       (prepare_complete),
        .entry_present        (entry_present),
        .entry_drop           (entry_drop),
        .entry_way            ({entry_way[7], entry_way[6], entry_way[5], entry_way[4],
                                entry_way[3], entry_way[2], entry_way[1], entry_way[0]}),
        .direct_start         (direct_start),
        .buffer_preread       (buffer_preread),
        .buffer_preread_entry (buffer_preread_entry),
        .installed            (installed),
        .received             (received),
        .fill_valid           (fill_valid),
        .fill_data            (fill_data)
    );

    // Copyback buffer and writes
    lsu_copyback u_copyback (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .port_ready     (port_ready),
        .allocate       (victim_issue),
        .allocate_set   (entry_line[prepare_entry][7:0]),
        .entry_free     (entry_free),
        .vic_data       (vic_data),
        .vic_dirty      (vic_dirty),
        .vic_tag        (vic_tag[17:0]),
        .check_lines    (check_lines),
        .check_hits     (check_hits),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awid       (axi_awid),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bid        (axi_bid[2:0]),
        .event_copyback (event_copyback)
    );

    assign axi_awlen   = 8'd3;
    assign axi_awsize  = 3'd4;
    assign axi_awburst = 2'd1;

endmodule
