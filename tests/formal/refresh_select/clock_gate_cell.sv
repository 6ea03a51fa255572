// Clock gate cell stub

// Pass the clock straight through, because the library model of the cell is a UDP latch that Yosys cannot read.
// The formal model steps every flop on its one clock anyway, and the gated flops reach the checked logic only
// through in_first, which is used only while in_valid is set, after an edge at which dma_in_ready held the gate open.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
