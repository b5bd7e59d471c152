module reset_return (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         l2_req_credit,
  input  wire         l2_ret_valid,
  input  wire [6:0]   l2_ret_tag,
  input  wire [511:0] l2_ret_data,
  input  wire         pt_in_valid,
  input  wire [575:0] pt_in_data,
  input  wire         dsc_valid,
  input  wire [127:0] dsc_data,
  input  wire         op0_req_valid,
  input  wire [1:0]   op0_req_stream,
  input  wire         op0_req_advance,
  input  wire         op1_req_valid,
  input  wire [1:0]   op1_req_stream,
  input  wire         op1_req_advance,
  input  wire         st_push,
  input  wire         st_ack,
  input  wire [31:0]  scan_in
);
  wire partition_rst_n_q;
  wire partition_ret_valid;

  capuchin_se_exposed dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(scan_in), .scan_out(),
    .l2_req_valid(), .l2_req_line(), .l2_req_tag(), .l2_req_credit(l2_req_credit),
    .l2_ret_valid(l2_ret_valid), .l2_ret_tag(l2_ret_tag), .l2_ret_data(l2_ret_data),
    .pt_in_valid(pt_in_valid), .pt_in_data(pt_in_data), .pt_out_valid(), .pt_out_data(),
    .dsc_valid(dsc_valid), .dsc_data(dsc_data), .dsc_ready(), .dsc_error(),
    .op0_req_valid(op0_req_valid), .op0_req_stream(op0_req_stream), .op0_req_advance(op0_req_advance), .op0_data(),
    .op1_req_valid(op1_req_valid), .op1_req_stream(op1_req_stream), .op1_req_advance(op1_req_advance), .op1_data(),
    .op_credit(), .op_revoke(),
    .st_push(st_push), .st_valid(), .st_addr(), .st_ready(), .st_ack(st_ack),
    .\u_ch2.rst_n_q (partition_rst_n_q), .\u_ch2.ret_valid (partition_ret_valid)
  );

  // CLOCK
  // Inputs change only when the clock falls, as the core and L2 drive them.
  reg last_clk = 1'b0;
  reg last_rst_n = 1'b0;
  reg last_ret_valid = 1'b0;
  reg [6:0] last_ret_tag = 7'd0;
  always @($global_clock) begin
    last_clk <= clk;
    last_rst_n <= rst_n;
    last_ret_valid <= l2_ret_valid;
    last_ret_tag <= l2_ret_tag;
  end
  wire falling = last_clk && !clk;
  always @* begin
    assume (clk != last_clk);
    if (!falling) begin
      assume (rst_n == last_rst_n);
      assume (l2_ret_valid == last_ret_valid);
      assume (l2_ret_tag == last_ret_tag);
    end
  end

  // RESET RULES OF THE INTERFACE
  // rst_n is low from the start and for at least 80 cycles each time it
  // falls. L2 answers only requests of the block, and has answered every one
  // of them before rst_n rises. After the rise the block issues no request
  // until rst_n has stayed high for 7 cycles, because its streams are closed
  // and dsc_ready admits the first packet of a descriptor no earlier than 3
  // cycles after the rise, one packet every two cycles. So no return arrives
  // from a rise until rst_n has been high for 7 cycles, even if it falls
  // again in between.
  reg [6:0] low = 7'd0;
  reg [3:0] high = 4'd0;
  reg [3:0] age = 4'd0;
  reg       armed = 1'b1;
  always @(posedge clk) begin
    low <= rst_n ? 7'd0 : (low == 7'd127 ? 7'd127 : low + 7'd1);
    high <= !rst_n ? 4'd0 : (high == 4'd15 ? 4'd15 : high + 4'd1);
    if (age != 4'd15)
      age <= age + 4'd1;
  end
  always @($global_clock)
    if (!last_rst_n && rst_n)
      armed <= 1'b0;
    else if (high >= 4'd7)
      armed <= 1'b1;
  initial assume (!rst_n);
  always @* begin
    if (!last_rst_n && low < 7'd80)
      assume (!rst_n);
`ifndef NO_RETURN_RULE
    if (!armed)
      assume (!l2_ret_valid);
`endif
  end

  // The return valid of a partition is never high in a cycle in which the
  // partition holds its reset.
  always @*
    if (age >= 4'd8)
      assert (!(!partition_rst_n_q && partition_ret_valid));
endmodule
