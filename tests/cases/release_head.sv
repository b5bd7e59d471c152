module release_head (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  input  wire         ret_valid,
  input  wire [4:0]   ret_slot,
  input  wire [511:0] ret_data,
  input  wire         req_credit,
  input  wire         cfg_valid,
  input  wire [3:0]   cfg_addr,
  input  wire [31:0]  cfg_data,
  input  wire         sa_valid,
  input  wire [19:0]  sa_tag0,
  input  wire [19:0]  sa_tag1,
  input  wire         sa_two,
  input  wire [4:0]   sa_seq,
  input  wire [4:0]   sa_acked,
  input  wire         rd_valid,
  input  wire         rd_advance
);
  wire        pop;
  wire [5:0]  ring_head;
  wire [5:0]  ring_tail;
  wire [4:0]  pop_slot;
  wire [31:0] released;
  wire [1:0]  state;
  wire        aborting;
  wire [2:0]  window;
  wire        launch;
  wire [3:0]  queue_count;
  wire [3:0]  space;
  wire [8:0]  read_select;
  wire [8:0]  write_select;
  wire [44:0] entry_slot;
  wire        rotated_valid;
  wire [4:0]  rotated_slot;
  wire        build_valid;
  wire [4:0]  build_slot;
  wire [4:0]  assemble_slot;
  wire        second;
  wire        has_previous;             // of the assembly generator
  wire        assembly_live;

  se_channel_exposed dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(),
    .ret_valid(ret_valid), .ret_slot(ret_slot), .ret_data(ret_data),
    .hd_data(), .hd_credit(), .hd_revoke(),
    .req_valid(), .req_line(), .req_slot(), .req_credit(req_credit),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .sa_valid(sa_valid), .sa_tag0(sa_tag0), .sa_tag1(sa_tag1), .sa_two(sa_two),
    .sa_seq(sa_seq), .sa_acked(sa_acked),
    .rd_valid(rd_valid), .rd_advance(rd_advance),
    .\u_chctl.pop (pop), .\u_chctl.ring_head (ring_head), .\u_chctl.ring_tail (ring_tail),
    .\u_chctl.pop_slot (pop_slot), .\u_chctl.released (released),
    .\u_chctl.state (state), .\u_chctl.aborting (aborting), .\u_chctl.window (window),
    .\u_chctl.launch (launch), .\u_chctl.queue_count (queue_count), .\u_chctl.space (space),
    .\u_chctl.read_select (read_select), .\u_chctl.write_select (write_select),
    .\u_chctl.entry_slot (entry_slot),
    .\u_chctl.rotated_valid (rotated_valid), .\u_chctl.rotated_slot (rotated_slot),
    .\u_chctl.build_valid (build_valid), .\u_chctl.build_slot (build_slot),
    .\u_chctl.assemble_slot (assemble_slot), .\u_chctl.second (second),
    .\u_chctl.u_assembly.has_previous (has_previous), .\u_chctl.u_assembly.live (assembly_live)
  );

  // CLOCK
  reg last_clk = 1'b0;
  reg last_rst_n = 1'b0;
  always @($global_clock) begin
    last_clk <= clk;
    last_rst_n <= rst_n;
  end
  always @* begin
    assume (clk != last_clk);
    if (!(last_clk && !clk))
      assume (rst_n == last_rst_n);
  end

  // RESET AND SCAN
  // The partition starts in reset. Every other input is free, which covers more than the
  // spine can send. scan_en must be low in functional operation (Capuchin-SE interface, Scan).
  reg [1:0] age = 2'd0;
  always @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;
  always @*
    if (age != 2'd3)
      assume (!rst_n);
`ifndef NO_SCAN_RULE
  always @*
    assume (!scan_en);
`endif

  // SLOT CHAIN
  // The head, the queue entries from the read pointer on, the rotator stage and the build
  // stage hold slots in commit order, each at most two slots past the one before.
  localparam [1:0] CLOSED = 2'd0;
  localparam [1:0] RUNNING = 2'd1;
  localparam [1:0] DRAIN = 2'd2;
  localparam [1:0] WAIT = 2'd3;

  wire [4:0] head_slot = ring_head[4:0];

  reg [3:0]  read_index;
  reg [89:0] entry_order;
  reg [4:0]  entry;
  reg        chain_holds;
  reg [4:0]  chain_last;
  integer k;
  always @* begin
    read_index = 4'd0;
    for (k = 0; k < 9; k = k + 1)
      if (read_select[k])
        read_index = k;
    entry_order = {entry_slot, entry_slot} >> (5 * read_index);
    entry = 5'd0;
    chain_holds = 1'b1;
    chain_last = head_slot;
    for (k = 0; k < 9; k = k + 1)
      if (k < queue_count) begin
        entry = entry_order[5 * k +: 5];
        chain_holds = chain_holds && entry - chain_last <= 5'd2;
        chain_last = entry;
      end
    if (rotated_valid) begin
      chain_holds = chain_holds && rotated_slot - chain_last <= 5'd2;
      chain_last = rotated_slot;
    end
    if (build_valid) begin
      chain_holds = chain_holds && build_slot - chain_last <= 5'd2;
      chain_last = build_slot;
    end
  end

  wire [17:0] select_twice = {read_select, read_select} << queue_count;
  wire        chain_empty = queue_count == 4'd0 && !rotated_valid && !build_valid;
  wire [4:0]  ahead = assemble_slot - chain_last;

  // MUTATED TERMS
  // The survivors change the wrapping term of slot 14 and slot 24 of the release. They
  // differ from the design only when one pop moves the head by 16 or more slots (slot 14)
  // or by 25 or more (slot 24, bit 2 of the popped slot forced).
  wire [4:0] distance = pop_slot - head_slot;
  wire       wraps = pop_slot < head_slot;

  wire slot14_mutant = wraps ? pop & (5'd14 >= head_slot)
                             : pop & (5'd14 >= head_slot) & (5'd14 < pop_slot);
  wire slot24_mutant = wraps ? pop & ((5'd24 >= head_slot) | (5'd24 < (pop_slot | 5'd4)))
                             : pop & (5'd24 >= head_slot) & (5'd24 < pop_slot);

  always @*
    if (age == 2'd3) begin
`ifndef CONTROL
      // queue
      assert (read_select == 9'd1 << read_index);
      assert (queue_count <= 4'd9);
      assert (write_select == select_twice[17:9]);
      assert ({1'b0, space} + {1'b0, queue_count} + rotated_valid + build_valid == 5'd9);

      // revoke window and drain
      assert (window <= 3'd5);
      assert (window == 3'd0 || state != RUNNING);
      assert (!(window != 3'd0 && window != 3'd5 && (build_valid || rotated_valid)));
      assert (!(window == 3'd5 && build_valid));
      assert (!launch || (window == 3'd0 && (state == CLOSED || state == WAIT)));
      assert (!aborting || state == DRAIN);
      assert (!(state == DRAIN && window == 3'd0) || chain_empty);
      assert (!(state == CLOSED || state == WAIT) || (chain_empty && ring_head == ring_tail));

      // slot chain and assembler
      // The next commit is at the assembler's slot or the one before, so the assembler stays
      // one or two slots past the last commit. After a start or restart it is at the head,
      // and the generator's first operand then needs a new line.
      assert (chain_holds);
      if (state == RUNNING) begin
        assert (ahead <= 5'd2);
        assert (ahead != 5'd2 || second);
        assert (ahead != 5'd0 || !has_previous || !assembly_live);
      end

      // survivors
      assert (released[14] == slot14_mutant);
      assert (released[24] == slot24_mutant);
`endif

      // head distance
`ifdef ONE_SLOT
      assert (!pop || distance <= 5'd1);
`else
      assert (!pop || distance <= 5'd2);
`endif
    end
endmodule
