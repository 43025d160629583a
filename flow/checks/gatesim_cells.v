module DFFHQNx1_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

module SDFHx1_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// the enable latch is open while CLK is low, so a flop clocked by GCLK never sees it change at its edge
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
