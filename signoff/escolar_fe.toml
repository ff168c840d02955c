include = "signoff/escolar_fe.limits.toml"
design = "design.json"

[files]
synth = "build/escolar_fe/synth/escolar_fe.v"
odb = "build/escolar_fe/final/escolar_fe.odb"
gds = "build/escolar_fe/final/escolar_fe.gds"

# Test access from the TAP: half a functional period in every mode.
[[timing.port]]
name = "test_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift mode keeps the functional budgets of the data ports.
[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# Full load: two whole pulse intervals inside the sweeps, with acquisition running, of the workload run.
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# Scan: the flow swaps every flop for its scan twin, rebuilds each inferred clock gate as the gate with a test enable on
# test_scan_enable, and stitches the top's three chains from test_scan_in[10:8] to test_scan_out[10:8], which the RTL
# ties low.
[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "beam_partition"
lef = "build/beam_partition/views/beam_partition.lef"
gds = "build/beam_partition/final/beam_partition.gds"
lib = { slow = "build/beam_partition/views/beam_partition_slow.lib", typical = "build/beam_partition/views/beam_partition_typ.lib", fast = "build/beam_partition/views/beam_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/escolar_fe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/escolar_fe.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/escolar_fe.mbist.sdc"]
