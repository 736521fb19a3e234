// Bank pass, drain and command control

module lsu_bank_control #(
    parameter int DEPTH = 16
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] frz_in,
    input  logic [2:0] miss_in,
    input  logic [2:0] cmd_op,
    input  logic       fill_valid,
    input  logic [2:0] req_nstore,
    input  logic [2:0] input_npass,
    input  logic [2:0] input_nstore,
    input  logic [2:0] bundle_npass,
    input  logic       current_valid,
    input  logic       current_store,
    input  logic       read_data_needed,
    input  logic       lookup_hit,
    input  logic       buffer_empty,
    input  logic       tag_idle,
    output logic       frz_out,
    output logic       miss_out,
    output logic       freeze,
    output logic       advance,
    output logic [1:0] bundle_index,
    output logic       select_first,
    output logic       select_missed,
    output logic       load_pass,
    output logic       finish,
    output logic       result_write,
    output logic       side,
    output logic       store_finish,
    output logic       buffer_write,
    output logic       drain,
    output logic       pass_read,
    output logic       victim,
    output logic       preread,
    output logic       tagwrite,
    output logic       sweep,
    output logic       fill
);

    import lsu_pkg::CMD_NOP;
    import lsu_pkg::CMD_FLUSH;
    import lsu_pkg::CMD_VICTIM;
    import lsu_pkg::CMD_PREREAD;
    import lsu_pkg::CMD_TAGWRITE;
    import lsu_pkg::CMD_SWEEP;
    import lsu_pkg::CMD_DONE;

    logic [2:0] op;
    logic       flush;
    logic       done;
    logic       done_wait;
    logic       done_start;
    logic       miss_active;

    logic [1:0] current;
    logic       unread;
    logic       redo;
    logic       missed_to_result;
    logic [4:0] pending;

    logic       bundle_active;
    logic [1:0] last_pass;
    logic       side_ready;
    logic       side_finish;
    logic       pass_miss;
    logic       read_missed;
    logic       read_bundle;
    logic       frozen_read;
    logic       frozen_busy;
    logic       frozen_drain;
    logic       first_read;
    logic       first_drain;
    logic       drain_ready;

    logic [1:0] current_next;
    logic       unread_next;
    logic [2:0] npass_next;
    logic       work_next;
    logic       step_next;
    logic [1:0] index_next;
    logic       miss_next;
    logic       freeze_next;
    logic [4:0] pending_next;
    logic [2:0] stores_waiting;
    logic       force_drain;

    // Freeze and miss service seen by this bank
    assign freeze      = frz_out | (|frz_in);
    assign advance     = !freeze;
    assign miss_active = miss_out | (|miss_in);

    // Decode commands; none act during reset
    assign op       = rst_n ? cmd_op : CMD_NOP;
    assign flush    = op == CMD_FLUSH;
    assign victim   = op == CMD_VICTIM;
    assign preread  = op == CMD_PREREAD;
    assign tagwrite = op == CMD_TAGWRITE;
    assign sweep    = op == CMD_SWEEP;
    assign done     = op == CMD_DONE;
    assign fill     = rst_n && fill_valid;

    // Start the re-reads of DONE once the queued tag writes are in; every bank sees the same commands, so all
    // banks start together
    assign done_start = (done || done_wait) && tag_idle;

    // Locate the current pass in the E4 bundle
    assign bundle_active = bundle_npass != 3'd0;
    assign last_pass     = 2'(bundle_npass - 3'd1);
    assign side_ready    = bundle_active && current != last_pass && !unread && !miss_out && !redo;

    // Finish the pass on the macro outputs
    assign side_finish  = freeze && side_ready;
    assign finish       = side_finish || redo || (advance && current_valid);
    assign result_write = advance || (redo && missed_to_result);
    assign side         = side_finish || (redo && !missed_to_result);
    assign store_finish = finish && current_valid && current_store;
    assign buffer_write = store_finish && lookup_hit;
    assign pass_miss    = finish && current_valid && !lookup_hit;

    // Choose the pass read of a frozen cycle
    assign read_missed = done_start && miss_out;
    assign read_bundle = (done_start && !miss_out && bundle_active) || (redo && bundle_active) || (side_ready && !miss_active);
    assign load_pass   = advance || read_missed || read_bundle || redo;

    // Select the pass from registered state: every bank holds frz_out through a miss service, so DONE's
    // re-reads take the missed or E4 pass while the E3 pass is taken only without frozen work
    assign select_missed = miss_out;
    assign select_first  = !frz_out;

    // Drain the head entry when the data macros are free
    assign frozen_read  = read_missed || read_bundle;
    assign frozen_busy  = (frozen_read && read_data_needed) || victim || preread || fill;
    assign drain_ready  = rst_n && !buffer_empty && (flush || (op == CMD_NOP && !miss_active));
    assign frozen_drain = drain_ready && !frozen_busy;
    assign first_read   = input_npass != 3'd0;
    assign first_drain  = drain_ready && !(first_read && read_data_needed);

    // Apply the freeze last, since it arrives late from the other partitions
    assign pass_read = rst_n && (advance ? first_read : frozen_read);
    assign drain     = advance ? first_drain : frozen_drain;

    // Count entries and store passes not yet in the buffer
    assign pending_next   = pending + (advance ? 5'(input_nstore) : 5'd0) - 5'(drain);
    assign stores_waiting = advance ? req_nstore : input_nstore;
    assign force_drain    = 6'(pending_next) + 6'(stores_waiting) > 6'(DEPTH);

    // Step through the E4 bundle
    always_comb begin
        current_next = current;
        unread_next  = unread;
        if (advance) begin
            current_next = 2'd0;
            unread_next  = 1'b0;
        end else if (side_finish) begin
            current_next = 2'(current + 2'd1);
            unread_next  = miss_active;
        end else if (read_bundle) begin
            unread_next  = 1'b0;
        end
    end

    // Hold the freeze until the last read, the miss service and the forced drains are done
    assign npass_next  = advance ? input_npass : bundle_npass;
    assign work_next   = npass_next != 3'd0 && (unread_next || current_next != 2'(npass_next - 3'd1));
    assign miss_next   = (miss_out && !done_start) || pass_miss;
    assign freeze_next = work_next || read_missed || miss_next || force_drain || (miss_active && !done_start);

    // Register the E4 pass index of the next read; a waiting miss reads its own pass, so it is left out here
    assign step_next  = work_next && !unread_next && !read_missed;
    assign index_next = step_next ? 2'(current_next + 2'd1) : current_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frz_out          <= 1'b0;
            miss_out         <= 1'b0;
            missed_to_result <= 1'b0;
            redo             <= 1'b0;
            current          <= '0;
            unread           <= 1'b0;
            bundle_index     <= '0;
            pending          <= '0;
            done_wait        <= 1'b0;
        end else begin
            frz_out      <= freeze_next;
            miss_out     <= miss_next;
            redo         <= read_missed;
            current      <= current_next;
            unread       <= unread_next;
            bundle_index <= index_next;
            pending      <= pending_next;
            done_wait    <= (done || done_wait) && !tag_idle;
            if (pass_miss)
                missed_to_result <= result_write;
        end
    end

endmodule
