# ==========================================================================
# reach_engine_eco.toml   sign-off of the released top
# ==========================================================================
include = ["signoff/reach_engine.limits.toml", "signoff/reach_engine.bumps.toml"]
design  = "designs/reach_engine.json"
patience = 3

# The top is laid out on the ECO'd tile, and build/eco holds copies of its
# final files, with the tile's GDS in its own.
[files]
synth = "build/reach_engine/synth.v"
def   = "build/eco/reach_engine/final.def"
gds   = "build/eco/reach_engine/final.gds"

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/reach_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reach_engine/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/reach_engine/bist.sdc"]

# ==========================================================================
# Clocks
# ==========================================================================
# The ring clock and both shift clocks get the core clock's margins.
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "bist"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
uncertainty_ns = [0.008, 0.025]

# ==========================================================================
# Ports
# ==========================================================================
# The link receivers, the forwarding table and the ring drive and load
# every pin through a 4x buffer and about 5 fF of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan ports shift at 100 MHz only. The flow times them at the functional
# period, so they carry a small fixed budget that the shift period covers.
[[timing.port]]
name      = ["scan_in*"]
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 0.100]

# The functional budgets stand in shift mode too, from the same file.
[[timing.port]]
name     = ["upd_valid*", "upd_dest*", "upd_link*", "upd_count*"]
modes    = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = ["upd_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = ["res_*"]
modes     = ["shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["ring_in*"]
modes     = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name       = ["ring_out*"]
modes      = ["shift"]
output_pct = [0, 50]

# ==========================================================================
# Hardened tile and SRAM
# ==========================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name   = "reach_tile"
lef    = "build/eco/reach_tile/reach_tile.lef"
gds    = "build/eco/reach_tile/final.gds"
lib    = { slow = "build/eco/reach_tile/reach_tile_ss.lib", typical = "build/eco/reach_tile/reach_tile_tt.lib", fast = "build/eco/reach_tile/reach_tile_ff.lib" }
report = "build/signoff/reach_tile_eco/report.json"

# ==========================================================================
# Crossings
# ==========================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in their own clock"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test pin set by the tester before the mode starts and held through it"

[[crossing]]
scheme = "synchroniser"
from   = ["test_mbist"]
reason = "the BIST request is asynchronous to clk and every user takes it from the two-flop synchronizer u_mbist_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_crossing*request", "u_config_crossing*acknowledge", "u_config_crossing*core_request",
          "u_status_crossing*request", "u_status_crossing*acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from   = ["u_config_crossing*snapshot_*", "u_status_crossing*snapshot*"]
reason = "held data, loaded by the receiving clock only after the synchronized request"

# ==========================================================================
# Structure
# ==========================================================================
# Result lane k carries only tiles 2k and 2k+1, so destination bits 10 and
# 9 of each lane are the lane number itself.
[[allow]]
what   = "constant_output"
names  = ["res_dest[9]", "res_dest[10]", "res_dest[20]", "res_dest[21]",
          "res_dest[31]", "res_dest[32]", "res_dest[42]", "res_dest[43]"]
reason = "the tile-pair part of each result lane's destination is fixed by the lane"

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into 17 chains after placement"

# ==========================================================================
# Clock gate bench
# ==========================================================================
# The sign-off bench sees the ports alone, and no port shows the idle edges
# of the tiles' pipeline gates. This bench adds a check bound to them.
[[extra_bench]]
top      = "reach_engine_tb"
files    = ["tb/reach_model_pkg.sv", "tb/fakeram_256x128.sv", "tb/reach_engine_tb.sv", "tb/pipeline_gate_check.sv"]
plusargs = ["+test=sweep", "+test=random +seed=1"]

# ==========================================================================
# Faults
# ==========================================================================
# The patch that lets bist_mode end with the synchronized test_mbist, and
# ready with it, must fail the short pulse cases of the BIST run.
[[fault]]
patch = "tests/faults/mbist_pulse_undone.patch"
fails = "bench"
