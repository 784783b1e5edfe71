`timescale 1ns/1ps
// Scan flops for the shift simulation, the kit's RVT model with 50 ps on QN. The netlist
// has no delays, so a flop clocked a few zero-delay buffers later than its neighbour could
// otherwise take the neighbour's new value in the same edge.

module SDFHx1_shift (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx1_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = model_qn;
endmodule

module SDFHx2_shift (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx2_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = model_qn;
endmodule

module SDFHx3_shift (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx3_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = model_qn;
endmodule

module SDFHx4_shift (output QN, input D, input SE, input SI, input CLK);
  wire model_qn;
  SDFHx4_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = model_qn;
endmodule
