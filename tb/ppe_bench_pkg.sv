// ===========================================================================
// ppe_bench_pkg.sv   Bank access counters shared with the SRAM model
// ===========================================================================
package ppe_bench_pkg;

  // Incremented by the SRAM model at every clock edge with ce_in high
  longint unsigned bank_reads  = 0;
  longint unsigned bank_writes = 0;

endpackage
