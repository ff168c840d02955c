include = "signoff/escolar_fe.limits.toml"
design = "design.json"

# The layout is the hand-off layout (-D stage=final reads an earlier one), and the partition inside it is the
# partition's hand-off layout.
[vars]
stage = "eco1"
partition_stage = "eco1"

[files]
synth = "build/escolar_fe/synth/escolar_fe.v"
odb = "build/escolar_fe/$stage/escolar_fe.odb"
gds = "build/escolar_fe/$stage/escolar_fe.gds"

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

# CLOCK-DOMAIN CROSSINGS
# The interface notes (Clocks and resets, Register ring) give each scheme: two-flop synchronizers for the TAP's BIST
# start and mode and the four-phase request and acknowledge flags, reset synchronizers for both resets and for each
# domain's copy of the other's reset, and payloads that are held stable from request to acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_start"]
to = ["u_bist_controller.u_start_synchronizer.metastable_reg"]
reason = "the TAP raises BIST start asynchronously to clk"

[[crossing]]
scheme = "synchroniser"
from = ["test_mbist_enable"]
to = ["u_mbist_mode_synchronizer.metastable_reg"]
reason = "the TAP sets the BIST mode asynchronously to clk, and the core and the partitions take its synchronized copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.snapshot_request_reg", "u_register_file.write_acknowledge_reg", "u_ring_node.snapshot_acknowledge_reg", "u_ring_node.write_request_reg"]
reason = "four-phase request and acknowledge flags between clk and ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.metastable_reg", "u_core_reset.synchronized_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.metastable_reg", "u_ring_reset.synchronized_reg"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.synchronized_reg", "u_ring_reset.synchronized_reg"]
reason = "each domain clears its handshake flops through a synchronized copy of the other domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.snapshot_*_reg"]
to = ["u_ring_node.copy_*_reg", "u_ring_node.u_beam_enable_gate.u_cell.GATE", "u_ring_node.u_threshold_gate.u_cell.GATE"]
reason = "status snapshot held stable from request to acknowledge; the ring side loads its copies after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_value[*]_reg", "u_ring_node.write_target_reg"]
to = ["u_register_file.capture_value[*]_reg", "u_register_file.capture_target_reg"]
reason = "write payload held stable from request to acknowledge; the core captures it after the synchronized request"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "beam_partition"
lef = "build/beam_partition/views/beam_partition.lef"
gds = "build/beam_partition/$partition_stage/beam_partition.gds"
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
