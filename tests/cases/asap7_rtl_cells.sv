`timescale 1ns/1ps

// Functions of the kit cells that the RTL instantiates, for Verilator runs of
// the RTL. The kit's own models drive their outputs from the delayed copies
// that their timing checks make, which Verilator leaves undriven.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
