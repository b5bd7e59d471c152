// Weighted round-robin arbiter from the four request queues onto L2.
`default_nettype none

module se_arbiter #(
    parameter SLOT_BITS = 5
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   req_valid,        // partition s at bit s
    input  wire [111:0] req_line,         // partition s at bits 28s + 27 to 28s
    input  wire [4*SLOT_BITS-1:0] req_slot, // partition s from bit SLOT_BITS * s
    output reg  [3:0]   req_credit,
    input  wire [15:0]  weights,          // weight of stream s is bits 4s + 3 to 4s, plus one
    input  wire [447:0] store_line0,      // store entry k at bits 28k + 27 to 28k
    input  wire [447:0] store_line1,
    input  wire [15:0]  store_valid0,
    input  wire [15:0]  store_valid1,
    input  wire         l2_req_credit,
    output reg          l2_req_valid,
    output reg  [27:0]  l2_req_line,
    output reg  [SLOT_BITS+1:0] l2_req_tag
);

    // A credit can be spent again three cycles after L2 returns it, so the
    // grant covers a 63-cycle round trip plus those three cycles.
    localparam [6:0] L2_CREDITS = 7'd66;

    // QUEUES
    wire [111:0] head_line;               // stream s at bits 28s + 27 to 28s
    wire [4*SLOT_BITS-1:0] head_slot;     // stream s from bit SLOT_BITS * s
    wire [3:0]   head_ok;                 // head of stream s compared and free of stores

    // GRANT
    // The grant is one-hot straight from registers, because it selects the
    // candidate of the store compare below in the same cycle.
    reg  [3:0] current;                   // one-hot, stream of the last grant
    reg  [3:0] used;                      // requests of the current stream in a row, minus one
    reg        stay_ok;
    reg        credit_ok;

    wire       stay = stay_ok & (|(current & head_ok));
    wire [3:0] rotated = round_robin(head_ok, current);
    wire [3:0] granted = stay ? current : rotated;
    wire [3:0] pop = {4{credit_ok}} & granted;
    wire       issue = |pop;
    wire [1:0] grant = {pop[3] | pop[2], pop[3] | pop[1]};

    // QUEUE UPDATE AND STORE HOLD
    // Each queue is a ring, so a pop moves only its read pointer and the
    // entries are written without regard to the grant. The head of the next
    // cycle is compared in this one: the entry behind the head when this cycle
    // pops the queue, else the head. An entry written at the coming edge is not
    // compared, so it waits one cycle at the head. A queue never holds more
    // than the partition's five link credits.
    genvar g;
    genvar k;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_stream
            wire [223:0] line;            // entry i at bits 28i + 27 to 28i
            wire [8*SLOT_BITS-1:0] slot;
            reg  [2:0]   read_pointer;
            reg  [2:0]   write_pointer;
            reg  [3:0]   count;
            reg          ok;
            wire [2:0]   next_pointer = read_pointer + 3'd1;
            wire [27:0]  first = line[28 * read_pointer +: 28];
            wire [27:0]  second = line[28 * next_pointer +: 28];
            wire [27:0]  candidate = pop[g] ? second : first;
            wire         candidate_valid = pop[g] ? (count > 4'd1) : (count != 4'd0);
            wire [15:0]  match0;
            wire [15:0]  match1;

            for (k = 0; k < 8; k = k + 1) begin : g_entry
                reg  [27:0] entry_line;
                reg  [SLOT_BITS-1:0] entry_slot;
                wire        entry_clk;

                se_clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      ((req_valid[g] & (write_pointer == k)) | reset),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry_line <= req_line[28 * g +: 28];
                    entry_slot <= req_slot[SLOT_BITS * g +: SLOT_BITS];
                end

                assign line[28 * k +: 28] = entry_line;
                assign slot[SLOT_BITS * k +: SLOT_BITS] = entry_slot;
            end

            always @(posedge clk) begin
                if (reset) begin
                    read_pointer <= 3'd0;
                    write_pointer <= 3'd0;
                    count <= 4'd0;
                    ok <= 1'b0;
                end else begin
                    if (pop[g])
                        read_pointer <= next_pointer;
                    if (req_valid[g])
                        write_pointer <= write_pointer + 3'd1;
                    count <= count + {3'd0, req_valid[g]} - {3'd0, pop[g]};
                    ok <= candidate_valid & ~(|match0) & ~(|match1);
                end
            end

            for (k = 0; k < 16; k = k + 1) begin : g_store
                assign match0[k] = store_valid0[k] & (candidate == store_line0[28 * k +: 28]);
                assign match1[k] = store_valid1[k] & (candidate == store_line1[28 * k +: 28]);
            end

            assign head_line[28 * g +: 28] = first;
            assign head_slot[SLOT_BITS * g +: SLOT_BITS] = slot[SLOT_BITS * read_pointer +: SLOT_BITS];
            assign head_ok[g] = ok;
        end
    endgenerate

    // ROUND ROBIN STATE
    // stay_ok is kept off the grant path, so new weights take effect one cycle
    // after they are written.
    wire [1:0] current_index = {current[3] | current[2], current[3] | current[1]};
    wire [3:0] grant_weight = weights[4 * grant +: 4];
    wire [3:0] current_weight = weights[4 * current_index +: 4];
    wire [3:0] used_next = stay ? used + 4'd1 : 4'd0;

    always @(posedge clk) begin
        if (reset) begin
            current <= 4'b0001;
            used <= 4'd0;
            stay_ok <= 1'b0;
        end else if (issue) begin
            current <= pop;
            used <= used_next;
            stay_ok <= used_next < grant_weight;
        end else begin
            stay_ok <= used < current_weight;
        end
    end

    // L2 CREDITS
    reg  [6:0] credits;
    reg        credit_return;

    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
            credits <= L2_CREDITS;
            credit_ok <= 1'b1;
        end else begin
            credit_return <= l2_req_credit;
            credits <= credits + {6'd0, credit_return} - {6'd0, issue};
            credit_ok <= credit_return | (credits > 7'd1) | ((credits == 7'd1) & ~issue);
        end
    end

    // REQUEST REGISTER
    always @(posedge clk) begin
        if (reset) begin
            l2_req_valid <= 1'b0;
            req_credit <= 4'b0000;
        end else begin
            l2_req_valid <= issue;
            req_credit <= pop;
        end
    end

    // The request is an AND-OR of the popped heads, so it reads zero, not
    // unknown, in cycles without a request.
    wire [27:0] issued_line = ({28{pop[0]}} & head_line[27:0]) | ({28{pop[1]}} & head_line[55:28])
                            | ({28{pop[2]}} & head_line[83:56]) | ({28{pop[3]}} & head_line[111:84]);
    wire [SLOT_BITS-1:0] issued_slot = ({SLOT_BITS{pop[0]}} & head_slot[0 +: SLOT_BITS])
                                     | ({SLOT_BITS{pop[1]}} & head_slot[SLOT_BITS +: SLOT_BITS])
                                     | ({SLOT_BITS{pop[2]}} & head_slot[2 * SLOT_BITS +: SLOT_BITS])
                                     | ({SLOT_BITS{pop[3]}} & head_slot[3 * SLOT_BITS +: SLOT_BITS]);

    always @(posedge clk) begin
        l2_req_line <= issued_line;
        l2_req_tag <= {grant, issued_slot};
    end

    // The first request after the last grant, in cyclic order, with the last
    // granted stream itself at the lowest priority.
    function [3:0] round_robin;
        input [3:0] request;
        input [3:0] last;
        integer s;
        integer c;
        integer j;
        reg     free;
        begin
            round_robin = 4'b0000;
            for (s = 0; s < 4; s = s + 1) begin
                for (c = 0; c < 4; c = c + 1) begin
                    free = 1'b1;
                    for (j = 1; j < 4; j = j + 1) begin
                        if (j <= (s - c + 3) % 4)
                            free = free & ~request[(c + j) % 4];
                    end
                    round_robin[s] = round_robin[s] | (request[s] & last[c] & free);
                end
            end
        end
    endfunction

endmodule

`default_nettype wire
