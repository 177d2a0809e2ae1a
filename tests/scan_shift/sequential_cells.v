// own models of the kit's flops and latches, from their Liberty functions
// flop outputs change once every zero-delay clock buffer has settled, whereas
// the kit's primitive tables change alongside the buffers and run at half the speed

module SDFHx1_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_L (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_L (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;

endmodule

module DLLx1_ASAP7_75t_L (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule

module DLLx2_ASAP7_75t_L (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule

module DLLx3_ASAP7_75t_L (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule
