# =============================================================================
# tpg_tall_power_gen2.toml   Workload power of the tpg_tall level at Gen2
# =============================================================================
# Power of the release layout in the gen2 mode, run with --only power. The
# workload is the bench's own, held at Gen2 by design_gen2.json: core_clk runs
# from clk_g2 at 1 ns with CONTROL.gen3 and the Gen1 beat enable clear, so one
# beat leaves in every cycle. Everything else is that of signoff/tpg_tall.toml.

include = "signoff/tpg_tall.limits.toml"
name    = "tpg_tall"
design  = "design_gen2.json"

[power]
mode = "gen2"

[files]
synth = "build/tall/synth/tpg_top.v"
def   = "build/tall/def/6_final.def"
gds   = "build/tall/results/asap7/tpg/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "gen3"
sdc  = ["constraints/gen3.sdc"]

[[mode]]
name = "gen2"
sdc  = ["constraints/gen2.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["gen3", "gen2"]
from   = ["*"]
to     = ["scan_out"]
reason = "scan chain outputs carry data only in shift, where every chain runs on scan_clk; in the functional modes they are bounded by set_max_delay"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "test mode bypasses the reset synchronizers, so that the reset ports drive every reset of the scanned logic directly"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_clkrst.g2_enable", "u_clkrst.g3_enable_q"]
reason = "in shift the test multiplexer takes core_clk from scan_clk, so the outputs of the two source clock gates that these enables drive are not used"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clkrst.u_core_rst_sync.stage1", "u_clkrst.u_core_rst_sync.stage2"]
gated_by = ["u_clkrst.u_release_sync.stage2"]
reason = "core reset synchronizer, asserted asynchronously and released on core_clk once the clk_g2 side has seen the reset with its own branch selected"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clkrst.u_ring_rst_sync.stage1", "u_clkrst.u_ring_rst_sync.stage2"]
reason = "ring reset synchronizer, asserted asynchronously and released on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "u_clkrst.u_core_rst_sync.stage2"]
to     = ["u_clkrst.u_core_run_sync.stage1", "u_clkrst.u_core_run_g3_sync.stage1"]
reason = "the asynchronously asserted core reset is a request for clk_g2 in each source domain of the core clock multiplexer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["*.rst"]
reason = "each unit registers the synchronized core reset once more; it is asserted asynchronously for many cycles and released synchronously, so the register settles before any logic reads it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkrst.g3_grant", "u_clkrst.release_ok", "u_clkrst.g3_enable_q", "u_clkrst.u_core_run_g3_sync.stage2", "u_ring.control", "u_ring.request", "u_ring.core_ack"]
reason = "two-stage synchronizers of the core clock multiplexer handshake, the core reset release, the rate request and the ring request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.issued_write", "u_ring.issued_store", "u_ring.issued_addr", "u_ring.issued_data"]
reason = "ring request fields held from the request until its acknowledge, loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.resp_data", "u_ring.resp_error"]
reason = "response held from the acknowledge until the next request, copied under the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Written by 'make views' and copied to views/ by 'make views-update'.

[[rebuilt]]
committed = "views/tall/tpg_top.lef"
built     = "build/tall/views/tpg_top.lef"

[[rebuilt]]
committed = "views/tall/tpg_top_*.lib"
built     = "build/tall/views/tpg_top_*.lib"
