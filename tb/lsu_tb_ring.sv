// Register ring master and monitor
module lsu_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  // Settings written by the testbench
  int          foreign_pct = 0;
  int          early_frames = 0;
  int          response_timeout = 400;
  int unsigned seed = 32'h0bad_cafe;

  // Results read by the testbench
  int          errors = 0;
  int          frames_passed = 0;
  int          frames_delayed = 0;
  int          frames_since_gap = 0;
  int          gap_left = 0;
  longint      last_pass_end = 0;
  int          responses = 0;
  int          response_started = 0;
  int          frames_dropped = 0;
  int          frames_cut = 0;
  int          first_frame_edge = 0;
  longint      cycle = 0;

  // Frames waiting to be sent
  logic [47:0] send_frame [$];
  logic        send_own [$];
  int          send_index = 0;

  // Frames expected back unchanged
  logic [47:0] pass_frame [$];
  longint      pass_due [$];
  logic        pass_strict [$];

  // Own request to node 1
  logic        own_outstanding = 0;
  logic        own_done = 0;
  logic        own_abandoned = 0;
  logic        own_write = 0;
  logic [15:0] own_header = '0;
  logic [31:0] own_data = '0;
  logic        own_error = 0;
  logic [31:0] own_result = '0;

  // Output frame being assembled
  int          receive_count = 0;
  logic [47:0] receive_frame = '0;
  longint      receive_start = 0;

  // Input state of the node, followed from what the master drives
  int          assert_edges = 0;
  int          release_edges = 0;
  logic        node_taking = 0;
  logic        sending_dropped = 0;
  logic [15:0] dropped_flits [$];

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ring at ring cycle %0d: %s", cycle, text);
  endfunction

  // Make a frame that node 1 must pass on
  function automatic logic [47:0] foreign_frame();
    logic [15:0] header;
    int unsigned pick;
    pick = next_random();
    header = 16'(next_random());
    header[14] = 1'b0;
    if (pick[0]) begin
      header[15] = 1'b1;
      header[7:4] = 4'hF;
    end else begin
      header[15] = 1'b0;
      if (header[12:8] == 5'd1)
        header[12:8] = 5'd2;
    end
    return {header, 32'(next_random())};
  endfunction

  // Queue a frame for another node
  function automatic void send_foreign(input logic [47:0] frame);
    send_frame.push_back(frame);
    send_own.push_back(1'b0);
  endfunction

  function automatic void classify();
    longint expected;
    if (own_outstanding && {receive_frame[47], receive_frame[45:32]} == {1'b1, own_header[13:0]}) begin
      own_error = receive_frame[46];
      own_result = receive_frame[31:0];
      if (own_write && !own_error && own_result != own_data)
        fail($sformatf("write response carries %h, written %h", own_result, own_data));
      own_outstanding = 0;
      own_done = 1;
      responses++;
    end else if (pass_frame.size() > 0 && receive_frame == pass_frame[0]) begin
      // A frame may wait only behind a response or a frame that waited
      expected = (last_pass_end + 1 > pass_due[0]) ? last_pass_end + 1 : pass_due[0];
      if (pass_strict[0] && receive_start != expected)
        fail($sformatf("frame %h passed after %0d cycles, expected 2", receive_frame, receive_start - pass_due[0] + 2));
      if (receive_start < pass_due[0])
        fail($sformatf("frame %h passed early", receive_frame));
      if (receive_start != pass_due[0])
        frames_delayed++;
      last_pass_end = receive_start + 2;
      frames_passed++;
      void'(pass_frame.pop_front());
      void'(pass_due.pop_front());
      void'(pass_strict.pop_front());
    end else begin
      fail($sformatf("unexpected frame %h on the ring output", receive_frame));
    end
  endfunction

  // Lose the frames in the node and the access in flight at a ring reset. A frame that the
  // master is sending goes on when no edge sees the reset, as from a node outside the reset.
  always @(negedge ring_rst_n) begin
    assert_edges = 0;
    node_taking = 0;
    pass_frame.delete();
    pass_due.delete();
    pass_strict.delete();
    receive_count = 0;
    dropped_flits.delete();
    if (own_outstanding)
      own_abandoned = 1;
    own_outstanding = 0;
    for (int i = send_frame.size() - 1; i >= 0; i--)
      if (send_own[i] && !(i == 0 && send_index != 0)) begin
        send_frame.delete(i);
        send_own.delete(i);
      end
    if (send_index != 0) begin
      sending_dropped = 1;
      frames_cut++;
    end
  end

  always @(posedge ring_rst_n) begin
    release_edges = 0;
    node_taking = 0;
    first_frame_edge = 0;
  end

  always @(posedge ring_clk) begin
    cycle++;
    assert_edges++;
    if (!ring_rst_n) begin
      if (assert_edges > 1 && ring_out_valid)
        fail("ring output valid while ring_rst_n is asserted");
      send_frame.delete();
      send_own.delete();
      send_index = 0;
      sending_dropped = 0;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end else begin
      release_edges++;

      // Follow the node's input, sampled from the third edge after the release and taken
      // from the first idle cycle on
      if (!node_taking && release_edges >= 3 && !ring_in_valid)
        node_taking = 1;

      // Collect output flits into frames, skipping the flit shown as a reset began
      if (assert_edges == 1) begin
        receive_count = 0;
      end else if (release_edges <= 3) begin
        if (ring_out_valid)
          fail("ring output valid while the node is still in reset");
      end else if (ring_out_valid) begin
        foreach (dropped_flits[i])
          if (dropped_flits[i] == ring_out_data)
            fail($sformatf("flit %h of a frame that the node had to drop after a ring reset is on the output", ring_out_data));
        if (receive_count == 0) begin
          receive_start = cycle;
          if (own_outstanding && pass_frame.size() == 0)
            response_started = 1;
        end
        receive_frame = {receive_frame[31:0], ring_out_data};
        receive_count++;
        if (receive_count == 3) begin
          classify();
          receive_count = 0;
        end
      end else if (receive_count != 0) begin
        fail($sformatf("frame of %0d flits on the ring output", receive_count));
        receive_count = 0;
      end
      if (release_edges > 24 && !sending_dropped)
        dropped_flits.delete();

      // Report frames that never came back
      if (pass_due.size() > 0 && cycle > pass_due[0] + 24) begin
        fail($sformatf("frame %h was not passed on", pass_frame[0]));
        void'(pass_frame.pop_front());
        void'(pass_due.pop_front());
        void'(pass_strict.pop_front());
      end

      // Add traffic for other nodes, with a gap of four cycles after every third frame
      // while a response is owed, since the node answers only in a gap of three cycles
      if (gap_left > 0) begin
        gap_left--;
      end else if (foreign_pct > 0 && send_frame.size() == 0 && (next_random() % 100) < foreign_pct) begin
        send_foreign(foreign_frame());
        frames_since_gap++;
        if (own_outstanding && frames_since_gap >= 3) begin
          frames_since_gap = 0;
          gap_left = 6;
        end
      end

      // Send the next flit. A frame starts only once the node takes input, apart from the
      // early frames that a test asks for, which the node must drop.
      if (send_frame.size() > 0 && (send_index != 0 || node_taking || (early_frames > 0 && !send_own[0]))) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= send_frame[0][47 - 16 * send_index -: 16];
        if (first_frame_edge == 0)
          first_frame_edge = release_edges;
        if (send_index == 0 && !node_taking) begin
          early_frames--;
          frames_dropped++;
          sending_dropped = 1;
        end else if (send_index == 0 && !send_own[0]) begin
          pass_frame.push_back(send_frame[0]);
          pass_due.push_back(cycle + 3);
          pass_strict.push_back(!own_outstanding);
        end
        if (sending_dropped)
          dropped_flits.push_back(send_frame[0][47 - 16 * send_index -: 16]);
        send_index++;
        if (send_index == 3) begin
          send_index = 0;
          sending_dropped = 0;
          void'(send_frame.pop_front());
          void'(send_own.pop_front());
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'(next_random());
      end
    end
  end

  // Access one register of node 1
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic error, output logic answered);
    int waited;
    string kind;
    while (own_outstanding)
      @(posedge ring_clk);
    own_header = {1'b0, 1'b0, write, 5'd1, address};
    own_write = write;
    own_data = data;
    own_done = 0;
    own_abandoned = 0;
    own_outstanding = 1;
    response_started = 0;
    send_frame.push_back({own_header, write ? data : 32'(next_random())});
    send_own.push_back(1'b1);
    waited = 0;
    while (!own_done && !own_abandoned && waited < response_timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = own_done;
    error = own_error;
    result = own_result;
    if (!own_done && !own_abandoned) begin
      kind = write ? "write" : "read";
      fail($sformatf("no response to the %s of register %h", kind, address));
      own_outstanding = 0;
    end
  endtask

  // Wait until every sent frame has come back
  task automatic wait_passed();
    int waited;
    waited = 0;
    while ((send_frame.size() > 0 || pass_frame.size() > 0) && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
  endtask

endmodule
