// Kit cells and the register file as the proofs see them.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @*
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input CLK, input D, input RESETN, input SETN);
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

// The macro's contents do not matter to the proofs, so its read data is free.
(* blackbox *)
module fakeregfile_32x46 (input wclk, input rclk, input wen_in, input [4:0] waddr_in, input [45:0] wdata_in,
                          input [45:0] wmask_in, input ren_in, input [4:0] raddr_in, output [45:0] rdata_out);
endmodule
