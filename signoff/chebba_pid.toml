# Chebba-PID sign-off configuration

include = "signoff/chebba_pid.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/chebba_pid_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/chebba_pid_scan_shift.sdc"]

# scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the scan ports stand in the RTL with scan_out tied low"

# reset budget of the interface specification (Reset): while clk runs, the
# chip drives rst_n from a register on clk within 1.0 ns of the edge
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 1.0]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "assertion from a register on clk while clk runs, and free while clk is stopped; release through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives the flip-flops' resets directly"

[[crossing]]
scheme = "static"
from = ["trk_in_data", "trk_in_valid", "trk_in_sop", "trk_in_last", "evt_in"]
modes = ["scan_shift"]
reason = "the scan test protocol holds the mission inputs constant from the first shift of a pattern to its capture, so in scan_shift they have no budget and never change near a clock edge"

[power]
workload = "test=workload"
