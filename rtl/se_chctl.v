// Stream control with the descriptor, the slot ring, the assembler and the operand queue.
`default_nettype none

module se_chctl #(
    parameter FIFO_LINES = 32,
    parameter SLOT_BITS = 5
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  test_enable,

    input  wire                  cfg_valid,
    input  wire [3:0]            cfg_addr,
    input  wire [31:0]           cfg_data,

    input  wire                  store_hit,
    input  wire [4:0]            store_seq,
    input  wire [4:0]            store_acked,

    input  wire                  read_valid,
    input  wire                  read_advance,

    input  wire                  return_valid,
    input  wire [SLOT_BITS-1:0]  return_slot,

    output wire                  fetch_enable,
    output wire                  fetch_clear,
    output wire                  fetch_valid,
    output wire                  fetch_new0,
    output wire                  fetch_two,
    output wire [27:0]           fetch_line0,
    output wire [27:0]           fetch_line1,
    input  wire                  fetch_step,
    input  wire                  reserve,
    output wire [SLOT_BITS-1:0]  tail_slot,
    output wire                  ring_full,
    output wire [FIFO_LINES-1:0] live,

    output wire                  line_read_enable,
    output wire [SLOT_BITS-1:0]  line_read_slot,
    input  wire [511:0]          line_read_data,

    output reg  [511:0]          hd_data,
    output reg                   hd_credit,
    output reg                   hd_revoke
);

    localparam [1:0] CLOSED = 2'd0;
    localparam [1:0] RUNNING = 2'd1;
    localparam [1:0] DRAIN = 2'd2;
    localparam [1:0] WAIT = 2'd3;

    localparam       DEPTH = 9;                   // operand queue entries, one per cycle of the credit loop
    // The core samples op_revoke one edge after it is driven, so a read on an old credit can
    // still load rd_ four edges after hd_revoke. The queue is kept until that read has popped.
    localparam [2:0] WINDOW = 3'd5;               // cycles from the revoke register to the queue flush

    // DESCRIPTOR REGISTERS
    wire [255:0] descriptor;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : cfg_word
            wire       word_clk;
            reg [31:0] value;

            se_clock_gate u_gate (
                .clk         (clk),
                .enable      (cfg_valid & (cfg_addr == word)),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                value <= cfg_data;

            assign descriptor[32*word+31:32*word] = value;
        end
    endgenerate

    wire [127:0] head = descriptor[127:0];
    wire [127:0] tail = descriptor[255:128];

    // COMMANDS
    wire command = cfg_valid & (cfg_addr == 4'd8);

    reg abort_request;
    reg open_request;

    always @(posedge clk) begin
        if (reset) begin
            abort_request <= 1'b0;
            open_request <= 1'b0;
        end else begin
            abort_request <= command & cfg_data[1];
            open_request <= command & cfg_data[0];
        end
    end

    // A store hit and an abort share the revoke register, so both in one cycle give one pulse.
    wire stop = abort_request | store_hit;

    always @(posedge clk) begin
        if (reset)
            hd_revoke <= 1'b0;
        else
            hd_revoke <= stop;
    end

    // STREAM STATE
    reg [1:0] state;
    reg       aborting;                 // the drain ends in CLOSED
    reg       open_pending;             // an open arrived while the stream was busy
    reg [2:0] window;                   // reads still served after a revoke
    reg [4:0] seq_stage4;
    reg [4:0] seq_stage5;
    reg [4:0] wait_seq;                 // store whose acknowledgement the replay waits for
    reg       acked;

    wire any_pending;

    wire running = state == RUNNING;
    wire go = running & ~stop;
    wire flush = window == 3'd1;
    wire drained = (state == DRAIN) & (window == 3'd0) & ~any_pending & ~stop;
    wire replay_hit = store_hit & ~abort_request & ~aborting & (state != CLOSED);

    // A store is acknowledged once the acknowledge count has passed its push number.
    wire [4:0] ack_distance = store_acked - wait_seq;
    wire       acked_now = (ack_distance != 5'd0) & (ack_distance <= 5'd16);

    // A hit from the compare pipeline can still arrive after every slot was freed. The stream
    // starts only after that hit's flush, which keeps the revoke ahead of every credit of the new
    // run even though the refill path alone is longer than the window.
    wire settled = (window == 3'd0) & ~stop;
    wire opening = (state == CLOSED) & (open_request | open_pending);
    wire resuming = (state == WAIT) & (acked | acked_now);

    // The start and restart are registered because they load all three generators, and a hit
    // or abort in the cycle after the decision cancels them.
    reg  launch;

    wire start_stream = launch & ~stop & (state == CLOSED);
    wire restart = launch & ~stop & (state == WAIT);

    always @(posedge clk) begin
        if (reset)
            launch <= 1'b0;
        else
            launch <= settled & (opening | resuming) & ~launch;
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= CLOSED;
            aborting <= 1'b0;
            open_pending <= 1'b0;
        end else if (abort_request) begin
            state <= DRAIN;
            aborting <= 1'b1;
            open_pending <= 1'b0;
        end else begin
            if (open_request)
                open_pending <= 1'b1;
            if (replay_hit & running)
                state <= DRAIN;
            if (start_stream) begin
                state <= RUNNING;
                open_pending <= 1'b0;
            end
            if (drained) begin
                state <= aborting ? CLOSED : WAIT;
                aborting <= 1'b0;
            end
            if (restart)
                state <= RUNNING;
        end
    end

    always @(posedge clk) begin
        if (reset)
            window <= 3'd0;
        else if (stop)
            window <= WINDOW;
        else if (window != 3'd0)
            window <= window - 3'd1;
    end

    always @(posedge clk) begin
        seq_stage4 <= store_seq;
        seq_stage5 <= seq_stage4;
    end

    // Acknowledgement is kept once seen, because later acknowledgements can carry the count
    // past the 16-store window during a long drain.
    always @(posedge clk) begin
        if (reset) begin
            wait_seq <= 5'd0;
            acked <= 1'b0;
        end else if (replay_hit) begin
            wait_seq <= seq_stage5;
            acked <= 1'b0;
        end else begin
            acked <= acked | acked_now;
        end
    end

    // ADDRESS GENERATORS
    wire [255:0] serve_state;
    wire         assembly_valid;
    wire         assembly_new0;
    wire         assembly_two;
    wire [33:0]  assembly_addr;
    wire [6:0]   assembly_bytes;
    wire         assembly_step;
    wire         pop;

    assign fetch_enable = go;
    assign fetch_clear = start_stream | restart;

    se_agen u_fetch (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (start_stream),
        .load        (restart),
        .step        (fetch_step),
        .head        (head),
        .tail        (tail),
        .state_in    (serve_state),
        .state_out   (),
        .valid       (fetch_valid),
        .addr        (),
        .bytes       (),
        .line0       (fetch_line0),
        .line1       (fetch_line1),
        .two         (fetch_two),
        .new0        (fetch_new0),
        .last        ()
    );

    se_agen u_assembly (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (start_stream),
        .load        (restart),
        .step        (assembly_step),
        .head        (head),
        .tail        (tail),
        .state_in    (serve_state),
        .state_out   (),
        .valid       (assembly_valid),
        .addr        (assembly_addr),
        .bytes       (assembly_bytes),
        .line0       (),
        .line1       (),
        .two         (assembly_two),
        .new0        (assembly_new0),
        .last        ()
    );

    // The serve generator reloads itself on a restart only to clear its last line.
    se_agen u_serve (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (start_stream),
        .load        (restart),
        .step        (pop),
        .head        (head),
        .tail        (tail),
        .state_in    (serve_state),
        .state_out   (serve_state),
        .valid       (),
        .addr        (),
        .bytes       (),
        .line0       (),
        .line1       (),
        .two         (),
        .new0        (),
        .last        ()
    );

    // SLOT RING
    reg  [SLOT_BITS:0]    ring_tail;       // next slot to reserve, with a wrap bit
    reg  [SLOT_BITS:0]    ring_head;       // last line of the last consumed operand
    reg  [FIFO_LINES-1:0] live_slots;
    reg  [FIFO_LINES-1:0] pending;
    reg  [FIFO_LINES-1:0] released;
    reg  [FIFO_LINES-1:0] reserved;
    reg  [FIFO_LINES-1:0] returned;

    wire [FIFO_LINES-1:0] filled = live_slots & ~pending;
    wire [SLOT_BITS-1:0]  head_slot = ring_head[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0]  pop_slot;
    wire                  pop_wraps = pop_slot < head_slot;

    assign tail_slot = ring_tail[SLOT_BITS-1:0];
    assign ring_full = (ring_tail ^ ring_head) == {1'b1, {SLOT_BITS{1'b0}}};
    assign any_pending = |pending;
    assign live = live_slots;

    // A pop frees the slots from the old head up to the new one, which stays live.
    integer slot;
    always @* begin
        for (slot = 0; slot < FIFO_LINES; slot = slot + 1) begin
            if (pop_wraps)
                released[slot] = pop & ((slot[SLOT_BITS-1:0] >= head_slot) | (slot[SLOT_BITS-1:0] < pop_slot));
            else
                released[slot] = pop & (slot[SLOT_BITS-1:0] >= head_slot) & (slot[SLOT_BITS-1:0] < pop_slot);
            reserved[slot] = reserve & (tail_slot == slot[SLOT_BITS-1:0]);
            returned[slot] = return_valid & (return_slot == slot[SLOT_BITS-1:0]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ring_tail <= {(SLOT_BITS+1){1'b0}};
            ring_head <= {(SLOT_BITS+1){1'b0}};
            live_slots <= {FIFO_LINES{1'b0}};
            pending <= {FIFO_LINES{1'b0}};
        end else begin
            if (reserve)
                ring_tail <= ring_tail + 1'b1;
            if (drained)
                ring_head <= ring_tail;
            else if (pop)
                ring_head <= {ring_head[SLOT_BITS] ^ pop_wraps, pop_slot};
            if (drained)
                live_slots <= {FIFO_LINES{1'b0}};
            else
                live_slots <= (live_slots & ~released) | reserved;
            pending <= (pending & ~returned) | reserved;
        end
    end

    // ASSEMBLER
    // Each operand reads its new lines in slot order, one per cycle, and keeps the last line
    // for an operand that starts in it.
    reg [SLOT_BITS-1:0] assemble_slot;    // next slot to read
    reg                 slot_ready;       // that slot is filled
    reg                 second;           // first line of a two-line operand is read
    reg [3:0]           space;            // queue entries not yet promised

    wire needs_line = assembly_new0 | assembly_two;
    wire first_of_two = assembly_new0 & assembly_two & ~second;
    wire assemble_go = go & assembly_valid & (space != 4'd0);
    wire line_read = assemble_go & needs_line & slot_ready;
    wire commit = assemble_go & (~needs_line | (slot_ready & ~first_of_two));

    // The filled bit of the slot to read is looked up one cycle early for both possible pointers,
    // which keeps the slot select out of the read decision. Only a return can fill either slot,
    // because releases stay behind the assembler and a reserved slot is pending.
    wire [FIFO_LINES-1:0] arriving = filled | returned;
    wire [SLOT_BITS-1:0]  following_slot = assemble_slot + 1'b1;

    assign assembly_step = commit;
    assign line_read_enable = line_read;
    assign line_read_slot = assemble_slot;

    always @(posedge clk) begin
        if (reset) begin
            assemble_slot <= {SLOT_BITS{1'b0}};
            slot_ready <= 1'b0;
            second <= 1'b0;
        end else if (start_stream | restart) begin
            assemble_slot <= tail_slot;
            slot_ready <= 1'b0;
            second <= 1'b0;
        end else begin
            if (line_read)
                assemble_slot <= following_slot;
            slot_ready <= line_read ? arriving[following_slot] : arriving[assemble_slot];
            if (line_read)
                second <= first_of_two;
        end
    end

    // ROTATOR INPUT STAGE
    reg                 build_valid;
    reg                 build_read;
    reg                 build_direct;     // first line is the line read in the previous cycle
    reg [5:0]           build_offset;
    reg [6:0]           build_bytes;
    reg [SLOT_BITS-1:0] build_slot;
    reg [511:0]         kept_line;

    always @(posedge clk) begin
        if (reset) begin
            build_valid <= 1'b0;
            build_read <= 1'b0;
        end else begin
            build_valid <= commit;
            build_read <= line_read;
        end
    end

    always @(posedge clk) begin
        build_direct <= assembly_new0 & ~assembly_two;
        build_offset <= assembly_addr[5:0];
        build_bytes <= assembly_bytes;
        build_slot <= line_read ? assemble_slot : assemble_slot - 1'b1;
    end

    wire kept_clk;

    se_clock_gate u_kept_gate (
        .clk         (clk),
        .enable      (build_read),
        .test_enable (test_enable),
        .gated_clk   (kept_clk)
    );

    always @(posedge kept_clk)
        kept_line <= line_read_data;

    // ROTATOR
    wire [511:0]         rotated;
    reg                  rotated_valid;
    reg  [SLOT_BITS-1:0] rotated_slot;

    se_rotate u_rotate (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (build_valid),
        .first_line  (build_direct ? line_read_data : kept_line),
        .second_line (line_read_data),
        .offset      (build_offset),
        .bytes       (build_bytes),
        .operand     (rotated)
    );

    always @(posedge clk) begin
        if (reset)
            rotated_valid <= 1'b0;
        else
            rotated_valid <= build_valid;
    end

    always @(posedge clk)
        rotated_slot <= build_slot;

    // OPERAND QUEUE
    reg  [DEPTH-1:0]           write_select;
    reg  [DEPTH-1:0]           read_select;
    reg  [3:0]                 queue_count;
    wire [512*DEPTH-1:0]       entry_data;
    wire [SLOT_BITS*DEPTH-1:0] entry_slot;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : queue
            wire                entry_clk;
            reg [511:0]         data;
            reg [SLOT_BITS-1:0] last_slot;

            se_clock_gate u_gate (
                .clk         (clk),
                .enable      (rotated_valid & write_select[entry]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= rotated;
                last_slot <= rotated_slot;
            end

            assign entry_data[512*entry+511:512*entry] = data;
            assign entry_slot[SLOT_BITS*entry+SLOT_BITS-1:SLOT_BITS*entry] = last_slot;
        end
    endgenerate

    // QUEUE HEAD
    reg [511:0]         head_data;
    reg [SLOT_BITS-1:0] head_last_slot;

    integer position;
    always @* begin
        head_data = 512'd0;
        head_last_slot = {SLOT_BITS{1'b0}};
        for (position = 0; position < DEPTH; position = position + 1) begin
            head_data = head_data | ({512{read_select[position]}} & entry_data[512*position+:512]);
            head_last_slot = head_last_slot | ({SLOT_BITS{read_select[position]}} & entry_slot[SLOT_BITS*position+:SLOT_BITS]);
        end
    end

    assign pop = read_valid & read_advance & (queue_count != 4'd0);
    assign pop_slot = head_last_slot;

    always @(posedge clk) begin
        if (reset) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            queue_count <= 4'd0;
        end else begin
            if (rotated_valid)
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            if (flush) begin
                read_select <= write_select;
                queue_count <= 4'd0;
            end else begin
                if (pop)
                    read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
                queue_count <= queue_count + {3'd0, rotated_valid} - {3'd0, pop};
            end
        end
    end

    always @(posedge clk) begin
        if (reset | flush)
            space <= DEPTH;
        else
            space <= space - {3'd0, commit} + {3'd0, pop};
    end

    // Credits stop at the edge after the revoke register is loaded.
    always @(posedge clk) begin
        if (reset)
            hd_credit <= 1'b0;
        else
            hd_credit <= rotated_valid & go;
    end

    // READ PIPELINE
    reg         read_delayed;
    reg [511:0] operand;
    wire        operand_clk;
    wire        head_clk;

    always @(posedge clk) begin
        if (reset)
            read_delayed <= 1'b0;
        else
            read_delayed <= read_valid;
    end

    se_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk)
        operand <= head_data;

    se_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (read_delayed),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        hd_data <= operand;

endmodule

`default_nettype wire
