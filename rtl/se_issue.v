// Request issuer that reserves the tail slot for each new line of the fetch generator.
`default_nettype none

module se_issue #(
    parameter SLOT_BITS = 5
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 enable,
    input  wire                 clear,
    input  wire                 fetch_valid,
    input  wire                 fetch_new0,
    input  wire                 fetch_two,
    input  wire [27:0]          fetch_line0,
    input  wire [27:0]          fetch_line1,
    output wire                 fetch_step,
    input  wire                 ring_full,
    input  wire [SLOT_BITS-1:0] tail_slot,
    input  wire                 req_credit,
    output wire                 reserve,
    output wire [19:0]          reserve_tag,
    output reg                  req_valid,
    output reg  [27:0]          req_line,
    output reg  [SLOT_BITS-1:0] req_slot
);

    localparam [2:0] LINK_CREDITS = 3'd5;

    reg [2:0] credits;
    reg       second;                // first line of a two-line operand is reserved

    // LINE SELECT
    wire        needs_line = fetch_new0 | fetch_two;
    wire        take_line0 = fetch_new0 & ~second;
    wire        final_line = ~(take_line0 & fetch_two);
    wire [27:0] line = take_line0 ? fetch_line0 : fetch_line1;

    // RESERVE AND STEP
    // A credit spent in cycle c is back in cycle c + 5, after the request register, the arbiter
    // queue, its head compare, the arbiter's credit register and ours. A returning credit is spent
    // in the cycle it arrives, so five credits let a stream send in every cycle.
    wire can_send = enable & fetch_valid & ~ring_full & ((credits != 3'd0) | req_credit);

    assign reserve = can_send & needs_line;
    assign reserve_tag = line[19:0];
    assign fetch_step = enable & fetch_valid & (~needs_line | (reserve & final_line));

    always @(posedge clk) begin
        if (reset | clear)
            second <= 1'b0;
        else if (reserve)
            second <= ~final_line;
    end

    // LINK CREDITS
    always @(posedge clk) begin
        if (reset)
            credits <= LINK_CREDITS;
        else
            credits <= credits - {2'd0, reserve} + {2'd0, req_credit};
    end

    // REQUEST REGISTER
    always @(posedge clk) begin
        if (reset)
            req_valid <= 1'b0;
        else
            req_valid <= reserve;
    end

    // The line and slot are loaded in every cycle because they are read only with req_valid.
    always @(posedge clk) begin
        req_line <= line;
        req_slot <= tail_slot;
    end

endmodule

`default_nettype wire
