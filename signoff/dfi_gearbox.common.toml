# ---------------------------------------------------------------------------
# dfi_gearbox.common.toml : top settings of every configuration
# ---------------------------------------------------------------------------

# The modes stand in each configuration, since a speed grade sets its own
# variables in them.

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The PDK ships a typical view only, which the SDC derates by 10%
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Inserted logic
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the top's four chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock tree to the next, stitched after global placement"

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
scheme = "other"
from   = ["rst_dfi_n", "rst_phy_n*", "rst_ring_n"]
to     = ["u_subchannel*.rst_*"]
reason = "raw resets pass on to the partitions, whose own reset synchronizers take them"

[[crossing]]
scheme = "reset"
from   = ["rst_dfi_n", "rst_phy_n*", "rst_ring_n"]
reason = "raw resets, asserted asynchronously into each domain's reset synchronizer and the clock muxes' select synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_freq_switch.ratio_low"]
to     = ["u_subchannel*.dfi_ratio_low"]
reason = "the partition synchronizes the ratio level into its PHY domain, and its own sign-off checks that synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_subchannel*.scan_in"]
modes  = ["high", "low"]
reason = "shift paths into the partitions' chains, which only the scan mode uses"

[[crossing]]
scheme = "static"
from   = ["u_subchannel*.ring_out_rdata"]
to     = ["u_ring_decoder.output_rdata"]
reason = "read data bits that no segment register drives are tied low inside the partition"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_freq_switch.ratio_low"]
gated_by = ["u_dfi_clk_mux.u_sync_*.q", "u_phy_clk_mux*.u_sync_*.q"]
reason   = "clock select level, which each mux side takes only while the other side's enable is off"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_dfi_clk_mux.u_sync_*.q", "u_phy_clk_mux*.u_sync_*.q"]
gated_by = ["u_freq_switch.ratio_low"]
reason   = "each mux side's enable, taken by the other side so that it starts only after the first has stopped, and read back by the frequency-change sequencer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_write_fifo*.write_gray", "u_write_fifo*.read_gray"]
reason = "Gray-coded write FIFO pointers, of which one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port_regs*.pin_init_complete", "u_freq_switch.freq_view", "u_write_fifo*.empty_pop", "u_write_fifo*.clear_ack", "u_write_fifo*.clear_ready", "u_ring_decoder.clear_request"]
reason = "status levels (init_complete, FREQ's code and busy flag as a Gray-coded pair from one register) and sticky error flags read over the ring, and the request, acknowledge and PHY-side ready level of their clear"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
