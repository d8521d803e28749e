# ============================================================================
# weft_rco.toml : sign-off configuration of the weft_rco block
# ============================================================================

include = ["signoff/weft_rco.limits.toml", "signoff/weft_rco.common.toml"]
design  = "design.json"

# -D layout=... judges another database of the flow while it runs
[vars]
layout = "build/flow/results/asap7/weft_rco/base/6_final"

[files]
synth = "build/flow/synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The scan ports stand still in function but reach flops, so they are
# held to the segment budget there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_d2d_port/u_tx_write/write_gray*", "u_d2d_port/u_rx_write/write_gray*",
          "u_d2d_port/u_tx_read/read_gray*", "u_d2d_port/u_rx_read/read_gray*"]
reason = "Gray pointers of the two message FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_d2d_port/u_tx_write/storage*", "u_d2d_port/u_rx_write/storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync/rst_n*", "u_d2d_reset_sync/rst_n*"]
reason = "each domain's synchronized reset, seen in the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_d2d_n"]
modes  = ["func"]
reason = "outside pins, asynchronous to both clocks, each into its own reset synchronizer"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points stand for the hub's bumps: one on each rail's M9 strap every
# 40 um, VSS offset from VDD by half a pitch
[power]
sources.VDD = [
  ["M9",   32.16,    12.0],
  ["M9",   32.16,    52.0],
  ["M9",   32.16,    92.0],
  ["M9",   32.16,   132.0],
  ["M9",   32.16,   172.0],
  ["M9",   32.16,   212.0],
  ["M9",   72.16,    12.0],
  ["M9",   72.16,    52.0],
  ["M9",   72.16,    92.0],
  ["M9",   72.16,   132.0],
  ["M9",   72.16,   172.0],
  ["M9",   72.16,   212.0],
  ["M9",  112.16,    12.0],
  ["M9",  112.16,    52.0],
  ["M9",  112.16,    92.0],
  ["M9",  112.16,   132.0],
  ["M9",  112.16,   172.0],
  ["M9",  112.16,   212.0],
  ["M9",  152.16,    12.0],
  ["M9",  152.16,    52.0],
  ["M9",  152.16,    92.0],
  ["M9",  192.16,    12.0],
  ["M9",  192.16,    52.0],
  ["M9",  192.16,    92.0],
  ["M9",  232.16,    12.0],
  ["M9",  232.16,    52.0],
  ["M9",  232.16,    92.0],
]
sources.VSS = [
  ["M9",   12.16,    32.0],
  ["M9",   12.16,    72.0],
  ["M9",   12.16,   112.0],
  ["M9",   12.16,   152.0],
  ["M9",   12.16,   192.0],
  ["M9",   12.16,   232.0],
  ["M9",   52.16,    32.0],
  ["M9",   52.16,    72.0],
  ["M9",   52.16,   112.0],
  ["M9",   52.16,   152.0],
  ["M9",   52.16,   192.0],
  ["M9",   52.16,   232.0],
  ["M9",   92.16,    32.0],
  ["M9",   92.16,    72.0],
  ["M9",   92.16,   112.0],
  ["M9",   92.16,   152.0],
  ["M9",   92.16,   192.0],
  ["M9",   92.16,   232.0],
  ["M9",  132.16,    32.0],
  ["M9",  132.16,    72.0],
  ["M9",  132.16,   112.0],
  ["M9",  172.16,    32.0],
  ["M9",  172.16,    72.0],
  ["M9",  172.16,   112.0],
  ["M9",  212.16,    32.0],
  ["M9",  212.16,    72.0],
  ["M9",  212.16,   112.0],
]
