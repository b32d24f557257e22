# Irkutskel-DPP sign-off configuration
include = "signoff/irkutskel_dpp.limits.toml"
design = "design.json"
patience = 3

# The run whose activity gives power and drop. The MBIST run of the bench
# takes its place with -D power_run=test=mbist -D power_from=mbist_window_start_ns
# -D power_to=mbist_window_end_ns.
[vars]
power_run = "test=workload +load_period_ns=40"
power_from = "workload_window_start_ns"
power_to = "workload_window_end_ns"

[files]
synth = "build/flow/synth/irkutskel_dpp.v"
def = "build/flow/route/final.def"
gds = "build/flow/route/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan and the chains are stitched after global placement"

# Lockup latches that scan stitching adds where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds the last bit of one clock's segment of a scan chain for half a cycle, so that the next clock cannot race it"

# Crossings, as the specification's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.bridge_req", "u_reg_bridge.bridge_ack", "u_jtag_tap.mbist_run", "u_jtag_tap.status_hold"]
reason = "bridge request and acknowledge levels through sync_2ff, and the MBIST run level and result hold into clk through two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.bridge_write", "u_reg_port.bridge_wdata", "u_reg_port.bridge_table", "u_reg_port.bridge_page", "u_reg_port.bridge_addr"]
to = ["u_reg_bridge.access_write", "u_reg_bridge.access_wdata", "u_reg_bridge.access_table", "u_reg_bridge.access_page", "u_reg_bridge.access_addr"]
reason = "bridge payload, held stable while the request level is high and loaded behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.bridge_rdata"]
to = ["u_reg_port.held_high", "u_reg_port.reg_rdata"]
reason = "read data, held stable while the acknowledge level is high and loaded behind its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_mbist.result_busy", "u_mbist.result_done", "u_mbist.result_aborted", "u_mbist.result_mask", "u_mbist.result_page", "u_mbist.result_addr"]
to = ["u_jtag_tap.dr_shift"]
reason = "MBIST result, captured in Capture-DR: the TAP raises status_hold on entering Capture-DR, the core holds the result from three clk cycles later until status_hold falls, and the capture edge comes one tck period after entry; the path is bounded by one clk period"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n", "rst_reg_n", "u_core_reset.second_stage"]
reason = "rst_n and rst_reg_n assert at once and release through their reset synchronizers; the core reset copy reaches clk_reg through core_sync"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["trst_n"]
reason = "1149.1 TAP reset, asynchronous to tck by the standard; TMS is held high while it releases, so the TAP stays in Test-Logic-Reset. The MBIST controller takes it through a reset synchronizer of its own in clk, and clears the result where it and rst_n are low together (power-on)"

[[crossing]]
scheme = "other"
modes = ["capture", "tap"]
from = ["rst_n", "rst_reg_n", "trst_n"]
reason = "with test_mode high the reset synchronizers are bypassed and the tester drives the resets directly, with the clocks stopped"

# The kit's extra rules run on one core and take over an hour at this size,
# as they would be left out at a release of over 10,000 cells
[decks]
extra_rules = false

[power]
mode = "func"
# The workload loads its tables with clk_reg at 8 ns unless told otherwise;
# power is signed off with every clock at or under its functional rate
workload = "$power_run"
# Power over the workload's full-rate window, from the first sample of the
# sustained stream to its last event, as the run prints it; the table load
# and the idle time before and after are left out
from_ns = "$power_from"
to_ns = "$power_to"
# Each rail is fed at its block pins, the six TopMetal1 taps that the grid
# stage places on the straps, three on the north edge and three on the south

# Corners
# Read the kit's standard-cell Liberty, as the flow and the hand-off views do.
# The platform's copy that sign-off reads by default is an older revision
# whose input pins have no capacitance range, and it reads deep paths of
# small cells up to 0.3 ns better than the views that the chip times.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MBIST_STATUS held in Capture-DR with tck stopped while a self-test ends or rst_n cuts it short
[[extra_bench]]
top = "mbist_hold_tb"
files = ["tb/mbist_hold_tb.sv"]
plusargs = ["+test=finished", "+test=cut_short"]
