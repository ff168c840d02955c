include = "signoff/beam_partition.limits.toml"
design = "designs/beam_partition.json"

# The layout is the hand-off layout, the last ECO round (-D stage=final reads an earlier one), and the build
# folder can be pointed at a saved copy of an earlier run (-D build=...).
[vars]
build = "build"
stage = "eco1"

[files]
synth = "$build/beam_partition/synth/beam_partition.v"
odb = "$build/beam_partition/$stage/beam_partition.odb"
gds = "$build/beam_partition/$stage/beam_partition.gds"

# Boundary budgets of the plan's partition timing: the top keeps the complement.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]

# The root clock gate's enable is timed against the gate's early clock.
[[timing.port]]
name = "seq_clock_enable"
input_ns = [0.0, 6.0]
against = "pin"

# The design bench (designs/beam_partition.json) is a suite: the top's bench with the partitions where they stand, and
# the partition's own bench in the run partition_resets (a start held at the last edge of a reset, the banks across a
# reset, aborts at each depth of a gate, an abort followed by a start, and memory BIST tests with the memory enable
# low, which must fail, high, which must pass, and high with a gap at bank words only, which must fail), which the top's
# ports can't apply.
# The extra bench repeats that run with a check bound to the peak memory macro: no write from an abort to the next
# start. It looks inside the partition, which a design bench may not, so it counts at sign-off and not at a release.
[[extra_bench]]
top = "beam_partition_tb"
files = ["tb/beam_partition_tb.sv", "tb/peak_write_check.sv"]
plusargs = ["+test=partition_resets"]

# Scan: the flow swaps every flop for its scan twin, rebuilds each inferred clock gate as the gate with a test enable on
# test_scan_enable, and stitches two chains from test_scan_in to test_scan_out, which the RTL ties low.
[[inserted]]
hold = { test_scan_enable = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

# Full load: two whole pulse intervals inside the sweeps, with acquisition running, of the workload run.
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# The partition keeps the block's test_mode port so that every partition has the top's test interface, but its own
# logic needs only test_scan_enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the partition's test interface and unused inside it"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beam_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_partition.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/beam_partition.mbist.sdc"]
