# ============================================================================
# weft_rco.toml : sign-off configuration of the weft_rco block
# ============================================================================

include = ["signoff/weft_rco.limits.toml", "signoff/weft_rco.common.toml", "signoff/weft_rco.power.toml"]
design  = "design.json"

# The timing audit behind clocks, sdc, constrained and exceptions times each
# of the 3,615 ports twice, about a second a port at SS on the routed block;
# in run so-1 it had reached 3,581 ports of the first pass and 232 of the
# second when the 60-minute time-out stopped it. Patience 3 gives 180.
patience = 3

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
from   = ["u_d2d_port/u_tx_write/entry*", "u_d2d_port/u_rx_write/entry*"]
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

# Feed points stand for the hub's bumps, in their own file written by
# scripts/feed_points.py from the outline

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The message format (interface section 2.4) holds bits [61:52] at 0
[[allow]]
what   = "constant_output"
names  = ["d2d_tx_data[52]", "d2d_tx_data[53]", "d2d_tx_data[54]", "d2d_tx_data[55]",
          "d2d_tx_data[56]", "d2d_tx_data[57]", "d2d_tx_data[58]", "d2d_tx_data[59]",
          "d2d_tx_data[60]", "d2d_tx_data[61]"]
reason = "message bits [61:52] are 0 by format (interface section 2.4)"

# The egresses carry kinds 0 to 3 only: a configuration request (kind 4)
# ends at segment 0's registers, so header bit 127 of every egress is 0
[[allow]]
what   = "constant_output"
names  = ["seg0_out_hdr_data[127]", "seg1_out_hdr_data[127]", "seg2_out_hdr_data[127]", "seg3_out_hdr_data[127]"]
reason = "kinds 0 to 3 only leave an egress, so the top kind bit is 0 (interface section 2.1)"

# Received message bits [61:52] are not checked (interface section 2.4), and
# the generation bit of an acknowledgement at a segment port is not compared
# (specification section 8.3)
[[allow]]
what   = "unread_input"
names  = ["d2d_rx_data[52]", "d2d_rx_data[53]", "d2d_rx_data[54]", "d2d_rx_data[55]",
          "d2d_rx_data[56]", "d2d_rx_data[57]", "d2d_rx_data[58]", "d2d_rx_data[59]",
          "d2d_rx_data[60]", "d2d_rx_data[61]"]
reason = "message bits [61:52] are 0 by format and not checked on receipt (interface section 2.4)"

[[allow]]
what   = "unread_input"
names  = ["seg0_ack_tag[0]", "seg1_ack_tag[0]", "seg2_ack_tag[0]", "seg3_ack_tag[0]"]
reason = "an acknowledgement at a segment port always counts, so its generation bit is not compared (specification section 8.3)"
