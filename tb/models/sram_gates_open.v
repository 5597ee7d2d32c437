// ============================================================================
// sram_gates_open.v : the write FIFOs' SRAM clock gates held open
// ============================================================================

// Replaces the ICGx5 cell, which the design uses for the SRAM clock gates
// alone, by one that passes every edge, as if each gate's enable were held
// on. Only the IR configurations dfi_gearbox_sram_clocks_on*.toml load it,
// so that their workload clocks every SRAM on every cycle, as the write
// stream does, and the power and IR checks give the drop that the grid must
// carry without the gates' saving. It is no part of the design or its bench.

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  assign GCLK = CLK;
endmodule
