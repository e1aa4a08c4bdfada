// ASAP7 cell models for netlist simulation

// The kit's own models exist for RVT only and clock their flops through UDPs in the active region, where a flop
// behind a clock gate sees data that its ungated neighbours wrote on the same edge. These models take their
// functions from the cells' Liberty and update every flop and latch with nonblocking assignments, so that a gated
// clock edge always samples the old data.

`define ONE_INPUT(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A); assign Y = expression; endmodule

`define TWO_INPUTS(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A, input B); assign Y = expression; endmodule

`define THREE_INPUTS(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A, input B, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A, input B, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A, input B, input C); assign Y = expression; endmodule

`define FOUR_INPUTS(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A, input B, input C, input D); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A, input B, input C, input D); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A, input B, input C, input D); assign Y = expression; endmodule

`define FIVE_INPUTS(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A, input B, input C, input D, input E); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A, input B, input C, input D, input E); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A, input B, input C, input D, input E); assign Y = expression; endmodule

`define AO21_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input B); assign Y = expression; endmodule

`define AO211_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input B, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input B, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input B, input C); assign Y = expression; endmodule

`define AO22_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2); assign Y = expression; endmodule

`define AO221_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2, input C); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input B1, input B2, input C); assign Y = expression; endmodule

`define AO31_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input A3, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input A3, input B); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input A3, input B); assign Y = expression; endmodule

`define OA31_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input A3, input B1); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input A3, input B1); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input A3, input B1); assign Y = expression; endmodule

`define AO32_TYPE(cell, expression) \
  module cell``_ASAP7_75t_R (output Y, input A1, input A2, input A3, input B1, input B2); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_L (output Y, input A1, input A2, input A3, input B1, input B2); assign Y = expression; endmodule \
  module cell``_ASAP7_75t_SL (output Y, input A1, input A2, input A3, input B1, input B2); assign Y = expression; endmodule

`define TIE_LOW(flavor) \
  module TIELOx1_ASAP7_75t_``flavor (output L); assign L = 1'b0; endmodule

`define TIE_HIGH(flavor) \
  module TIEHIx1_ASAP7_75t_``flavor (output H); assign H = 1'b1; endmodule

`define FLOP(cell, flavor) \
  module cell``_ASAP7_75t_``flavor (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= !D; \
  endmodule

`define SCAN_FLOP(cell, flavor) \
  module cell``_ASAP7_75t_``flavor (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= SE ? !SI : !D; \
  endmodule

`define LOW_LATCH(cell, flavor) \
  module cell``_ASAP7_75t_``flavor (output reg Q, input D, input CLK); \
    always @(CLK or D) if (!CLK) Q <= D; \
  endmodule

`define CLOCK_GATE(cell, flavor) \
  module cell``_ASAP7_75t_``flavor (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latched; \
    always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

// buffers and inverters
`ONE_INPUT(BUFx2, A)
`ONE_INPUT(HB1xp67, A)
`ONE_INPUT(HB4xp67, A)
`ONE_INPUT(BUFx3, A)
`ONE_INPUT(BUFx4, A)
`ONE_INPUT(BUFx4f, A)
`ONE_INPUT(BUFx5, A)
`ONE_INPUT(BUFx6f, A)
`ONE_INPUT(BUFx8, A)
`ONE_INPUT(BUFx10, A)
`ONE_INPUT(BUFx12, A)
`ONE_INPUT(BUFx12f, A)
`ONE_INPUT(BUFx16f, A)
`ONE_INPUT(BUFx24, A)
`ONE_INPUT(INVx1, !A)
`ONE_INPUT(INVx2, !A)
`ONE_INPUT(INVx3, !A)
`ONE_INPUT(INVx4, !A)
`ONE_INPUT(INVx5, !A)
`ONE_INPUT(INVx6, !A)
`ONE_INPUT(INVx8, !A)
`ONE_INPUT(INVx11, !A)
`ONE_INPUT(INVx13, !A)
`ONE_INPUT(CKINVDCx5p33, !A)
`ONE_INPUT(CKINVDCx6p67, !A)
`ONE_INPUT(CKINVDCx8, !A)
`ONE_INPUT(CKINVDCx9p33, !A)
`ONE_INPUT(CKINVDCx10, !A)
`ONE_INPUT(CKINVDCx11, !A)
`ONE_INPUT(CKINVDCx12, !A)
`ONE_INPUT(CKINVDCx14, !A)
`ONE_INPUT(CKINVDCx16, !A)
`ONE_INPUT(CKINVDCx20, !A)

// simple gates
`TWO_INPUTS(AND2x2, A & B)
`TWO_INPUTS(AND2x4, A & B)
`TWO_INPUTS(AND2x6, A & B)
`THREE_INPUTS(AND3x1, A & B & C)
`THREE_INPUTS(AND3x2, A & B & C)
`THREE_INPUTS(AND3x4, A & B & C)
`FOUR_INPUTS(AND4x1, A & B & C & D)
`FOUR_INPUTS(AND4x2, A & B & C & D)
`FIVE_INPUTS(AND5x1, A & B & C & D & E)
`FIVE_INPUTS(AND5x2, A & B & C & D & E)
`TWO_INPUTS(NAND2x1, !(A & B))
`TWO_INPUTS(NAND2x2, !(A & B))
`THREE_INPUTS(NAND3x1, !(A & B & C))
`THREE_INPUTS(NAND3x2, !(A & B & C))
`TWO_INPUTS(OR2x2, A | B)
`TWO_INPUTS(OR2x4, A | B)
`TWO_INPUTS(OR2x6, A | B)
`THREE_INPUTS(OR3x1, A | B | C)
`THREE_INPUTS(OR3x2, A | B | C)
`THREE_INPUTS(OR3x4, A | B | C)
`FOUR_INPUTS(OR4x1, A | B | C | D)
`FOUR_INPUTS(OR4x2, A | B | C | D)
`FIVE_INPUTS(OR5x1, A | B | C | D | E)
`FIVE_INPUTS(OR5x2, A | B | C | D | E)
`TWO_INPUTS(NOR2x1, !(A | B))
`TWO_INPUTS(NOR2x2, !(A | B))
`THREE_INPUTS(NOR3x1, !(A | B | C))
`THREE_INPUTS(NOR3x2, !(A | B | C))
`TWO_INPUTS(XOR2x1, A ^ B)
`TWO_INPUTS(XOR2x2, A ^ B)
`TWO_INPUTS(XNOR2x1, !(A ^ B))
`TWO_INPUTS(XNOR2x2, !(A ^ B))
`THREE_INPUTS(MAJx2, (A & B) | (A & C) | (B & C))
`THREE_INPUTS(MAJx3, (A & B) | (A & C) | (B & C))

// and-or and or-and gates
`AO21_TYPE(AO21x1, (A1 & A2) | B)
`AO21_TYPE(AO21x2, (A1 & A2) | B)
`AO21_TYPE(AOI21x1, !((A1 & A2) | B))
`AO21_TYPE(OA21x2, (A1 | A2) & B)
`AO21_TYPE(OAI21x1, !((A1 | A2) & B))
`AO211_TYPE(AO211x2, (A1 & A2) | B | C)
`AO211_TYPE(AOI211x1, !((A1 & A2) | B | C))
`AO211_TYPE(OA211x2, (A1 | A2) & B & C)
`AO22_TYPE(AO22x1, (A1 & A2) | (B1 & B2))
`AO22_TYPE(AO22x2, (A1 & A2) | (B1 & B2))
`AO22_TYPE(AOI22x1, !((A1 & A2) | (B1 & B2)))
`AO22_TYPE(OA22x2, (A1 | A2) & (B1 | B2))
`AO22_TYPE(OAI22x1, !((A1 | A2) & (B1 | B2)))
`AO221_TYPE(AO221x1, (A1 & A2) | (B1 & B2) | C)
`AO221_TYPE(AO221x2, (A1 & A2) | (B1 & B2) | C)
`AO221_TYPE(AOI221x1, !((A1 & A2) | (B1 & B2) | C))
`AO221_TYPE(OA221x2, (A1 | A2) & (B1 | B2) & C)
`AO31_TYPE(AO31x2, (A1 & A2 & A3) | B)
`OA31_TYPE(OA31x2, (A1 | A2 | A3) & B1)
`AO32_TYPE(AO32x1, (A1 & A2 & A3) | (B1 & B2))
`AO32_TYPE(AO32x2, (A1 & A2 & A3) | (B1 & B2))

// ties
`TIE_LOW(R)
`TIE_LOW(L)
`TIE_LOW(SL)
`TIE_HIGH(R)
`TIE_HIGH(L)
`TIE_HIGH(SL)

// flops, scan flops, lockup latch and clock gate
`FLOP(DFFHQNx1, R)
`FLOP(DFFHQNx1, L)
`FLOP(DFFHQNx1, SL)
`FLOP(DFFHQNx2, R)
`FLOP(DFFHQNx2, L)
`FLOP(DFFHQNx2, SL)
`FLOP(DFFHQNx3, R)
`FLOP(DFFHQNx3, L)
`FLOP(DFFHQNx3, SL)
`SCAN_FLOP(SDFHx1, R)
`SCAN_FLOP(SDFHx1, L)
`SCAN_FLOP(SDFHx1, SL)
`SCAN_FLOP(SDFHx2, R)
`SCAN_FLOP(SDFHx2, L)
`SCAN_FLOP(SDFHx2, SL)
`SCAN_FLOP(SDFHx3, R)
`SCAN_FLOP(SDFHx3, L)
`SCAN_FLOP(SDFHx3, SL)
`SCAN_FLOP(SDFHx4, R)
`SCAN_FLOP(SDFHx4, L)
`SCAN_FLOP(SDFHx4, SL)
`LOW_LATCH(DLLx1, R)
`LOW_LATCH(DLLx1, L)
`LOW_LATCH(DLLx1, SL)
// every clock gate size that the tree step may choose (flow/clock_drive.tcl, gate_steps)
`CLOCK_GATE(ICGx1, R)
`CLOCK_GATE(ICGx1, L)
`CLOCK_GATE(ICGx1, SL)
`CLOCK_GATE(ICGx2, R)
`CLOCK_GATE(ICGx2, L)
`CLOCK_GATE(ICGx2, SL)
`CLOCK_GATE(ICGx3, R)
`CLOCK_GATE(ICGx3, L)
`CLOCK_GATE(ICGx3, SL)
`CLOCK_GATE(ICGx4, R)
`CLOCK_GATE(ICGx4, L)
`CLOCK_GATE(ICGx4, SL)
`CLOCK_GATE(ICGx5, R)
`CLOCK_GATE(ICGx5, L)
`CLOCK_GATE(ICGx5, SL)

// physical cells
module TAPCELL_ASAP7_75t_R (); endmodule
