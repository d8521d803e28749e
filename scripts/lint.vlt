// ============================================================================
// lint.vlt : Verilator lint waivers for kit cell models
// ============================================================================
`verilator_config

// Kit models
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/stdcell/*"
