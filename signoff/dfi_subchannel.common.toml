# ---------------------------------------------------------------------------
# dfi_subchannel.common.toml : partition settings of every configuration
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Port budgets, derived in the partition's ports.sdc from the top's budgets
# and the floorplan
# ---------------------------------------------------------------------------

[[timing.port]]
name       = "dfi_*"
modes      = ["high", "low"]
input_ns   = [0, 0.200]
output_ns  = [0, 0.300]

[[timing.port]]
name       = "wrfifo_*"
modes      = ["high", "low"]
input_ns   = [0, 0.300]
output_ns  = [0, 0.400]

[[timing.port]]
name       = "phy_*"
modes      = ["high", "low"]
input_pct  = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name       = "ring_*"
modes      = ["high", "low"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
modes      = ["high", "low"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["scan"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The write FIFO SRAMs sit at the top, and the bench's top-level RTL needs
# their model
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ring_out_rdata[15]", "ring_out_rdata[16]", "ring_out_rdata[17]", "ring_out_rdata[19]", "ring_out_rdata[20]", "ring_out_rdata[21]", "ring_out_rdata[23]", "ring_out_rdata[25]", "ring_out_rdata[26]", "ring_out_rdata[29]", "ring_out_rdata[31]"]
reason = "the segment's registers have no field above bit 14 of the ring word, and the ID constant is 0 in these bits, so they read 0 from every register"

[[allow]]
what   = "unread_input"
names  = ["ring_in_wdata[15]", "ring_in_wdata[16]", "ring_in_wdata[17]", "ring_in_wdata[18]", "ring_in_wdata[19]", "ring_in_wdata[20]", "ring_in_wdata[21]", "ring_in_wdata[22]", "ring_in_wdata[23]", "ring_in_wdata[24]", "ring_in_wdata[25]", "ring_in_wdata[26]", "ring_in_wdata[27]", "ring_in_wdata[28]", "ring_in_wdata[29]", "ring_in_wdata[30]", "ring_in_wdata[31]"]
reason = "no segment register has a field above bit 14, so a ring write ignores the upper bits of its word, as the register map states"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["high", "low"]
reason = "chain ends, which only the scan mode shifts out, and which the SDC bounds against scan_clk elsewhere"

[[crossing]]
scheme = "reset"
from   = ["rst_dfi_n", "rst_phy_n", "rst_ring_n"]
reason = "raw resets, asserted asynchronously into the two-flop chain of each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["dfi_ratio_low"]
reason = "frequency ratio level from the top's sequencer, which changes only while the subchannel is drained"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_crossing.write_gray", "u_read_aligner.u_read_fifo.write_gray", "u_read_aligner.u_read_fifo.read_gray"]
reason = "Gray-coded pointers of the command crossing and the read FIFO, of which one bit changes per entry"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_crossing.marker", "u_cmd_crossing.busy_dfi", "u_cmd_crossing.read_alive"]
reason = "start marker and activity levels of the command crossing, each held for several cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.transfer_req", "u_ring_segment.transfer_ack", "u_ring_segment.clear_req", "u_ring_segment.clear_ack", "u_ring_segment.cfg_loaded", "u_ring_segment.phy_armed", "u_ring_segment.reload_request"]
reason = "request and acknowledge levels of the configuration update and status clear handshakes, and the PHY side's armed, loaded and reload-request levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.status", "phy_busy_q", "u_read_aligner.u_read_fifo.overrun_toggle"]
reason = "sticky status flags, the PHY side's busy level and the read FIFO's overflow toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_crossing.g_entry[*].entry"]
reason = "command entries, read at a fixed offset behind the synchronized start marker, two or more cycles after their write"

[[crossing]]
scheme = "qualified"
from   = ["u_read_aligner.u_read_fifo.g_entry[*].g_lane[*].lane_data", "u_read_aligner.u_read_fifo.entry_valid", "u_read_aligner.u_read_fifo.entry_lap"]
reason = "read FIFO words with their phase enables and lap bit, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.transfer_cfg", "u_ring_segment.clear_sent"]
reason = "configuration and clear words that the ring side holds until the synchronized request is acknowledged"
