// ==============================================================================
// scan_cells.sv : clock gate models for the scan shift bench
// ==============================================================================
`timescale 1ns/1ps

// Yosys read_liberty leaves out the integrated clock gates, so they are
// modelled here from their Liberty function (latch open while CLK is low).
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, CLK, SCE);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

  // Shift-mode trap
  // The bench holds scan_en at 1 from time zero, so every rising clock edge
  // must find the gate open.
  always @(posedge CLK)
    if (enable_latched !== 1'b1)
      $display("FAIL clock gate %m does not pass the clock in shift mode");
endmodule

module sg13g2_lgcp_1 (output logic GCLK, input logic GATE, CLK);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

  initial
    $display("FAIL clock gate %m has no test enable");
endmodule
