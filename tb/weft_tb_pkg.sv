// ============================================================================
// weft_tb_pkg.sv : bench classes for the weft_rco testbench
// ============================================================================

package weft_tb_pkg;

  `include "weft_packet.svh"
  `include "weft_ref_model.svh"
  `include "weft_scoreboard.svh"
  `include "weft_stimulus.svh"

endpackage
