# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe after placement: four partitions in a row around the top logic](doc/images/escolar_fe_placed.png)

The partition alone after placement is in `doc/images/beam_partition_placed.png`.

The design is **not signed off**. The RTL is frozen, both levels are routed to GDS at the frozen
outline, and both have had a full `signoff run`; the misses are listed in `signoff/pending` and
below.

## Targets and results

Flow figures come from the runs named in `runs/runs.csv` (partition_13 and top_06), made on the
sources of commit `3141e0e`; the top's GDS was merged with the partition's layout by
`scripts/merge_gds.py` of the landing commit. Sign-off figures come from `signoff run` on those
results.

| target | limit | result | source |
|---|---|---|---|
| bench, all runs on RTL and both netlists | pass | 10 of 10 on RTL; gatesim 20 of 20 on the partition | `signoff run signoff/beam_partition.toml`, run partition_13 |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches | `signoff run --only coverage` on the top |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | CI run of the top |
| mutants, partition draw | 26 of 30, 14 of 20 in control | **23 of 30**, 17 of 20 | partition sign-off, run partition_13 |
| partition cells (plan 18,000 at 4 lanes) | at most 36,000 (locked) | 23,543 synthesized, 30,807 placed | partition sign-off |
| partition utilization | 52% | 52.3% after routing | run partition_13 |
| die | 5:1 | 8,041.1 x 1,608.2 um, 12.93 mm<sup>2</sup> | frozen outline, `doc/plan.rst` |
| partition setup, hold, recovery, every mode, slow and fast | closed | **setup -0.873 ns, recovery -0.790 ns (slow), hold -0.052 ns (fast)** | partition sign-off |
| partition slew and capacitance | Liberty limits | **209 pins over the slew and 84 over the capacitance limit (slow)** | partition sign-off |
| partition DRC, LVS, antenna, routing, IR, crossings, equivalence | clean | pass (DRC without density) | partition sign-off |
| partition power, full-load window | | 44.1 mW | partition sign-off |
| top DRC, LVS, timing, electrical | clean | see Status | top sign-off, run top_06 |
| idle power | at most 15% of full load | see Status | `make check-power` |
| one-beam power | at most 38% of full load | see Status | `make check-power` |
| flops behind clock gates | at least 90% | see Status | `make check-gating` |
| SRAM select toggles, idle or disabled beam | none | see Status | `make check-sram-select` |
| static IR drop at 1.25 x full load | 2% per rail (1.0% top, 0.6% partition) | partition passes its 0.6% at full load | partition sign-off, `make check-ir-maps` |
| memory BIST on the final netlist | pass | see Status | `make check-bist-netlist` |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage, the refill proof, constraints by mode, the frozen outline, the flow of
both levels to GDS, the partition's timing and physical views, CI.

Open:
- timing and electrical closure of both levels (the ECO round on sign-off parasitics,
  `make eco-beam_partition`, is scripted and under trial);
- the items in `signoff/pending`;
- the cell budget: a partition is about 4,000 cells over the plan's 18,000 at the smallest lane count.

Known weaknesses:
- Seven mutants of the partition's overall draw survive. None of them changes what reaches a port
  (the reasons are in `signoff/pending`), so no port-level test can catch them.
- Routed nets that cross the 64x64 peak memory detour around it. The flow's estimates miss the
  detours, so slew, capacitance and the peak tracker's clock skew are worse after extraction than the
  flow's repair expected.
- The refill proof covers one bank and its two windows, with the other six windows as a free input.
- The own power figures come from zero-delay simulation, so glitch power is not counted.

## Use

Tools: the `signoff` command (the project's sign-off; it must be installed), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices and Z3, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, run by CI on every landing:

    make ci

It runs the model's selftest and case check, the refill proof, `signoff run --only
lock,design,bench,coverage,mutants` on the top, the partition through global placement with its
constraint and floorplan checks, and `signoff run --early` on both levels.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run` on the partition
and then on the top, and then the project's own checks: the scan flush of every chain, the four-state
reset run, memory BIST on the final netlist, the power figures with the SRAM select toggles, the
share of gated flops, flat timing across both levels, utilization, skew and insertion delay per
level, TopMetal2 spacing and the full-load IR maps. `make own-faults` shows each own check failing on
a damaged input. `make handoff` collects each level's GDS, LEF, Liberty and SPEF at three corners,
netlist and constraints in `build/handoff/`.

Other targets: `make partition`, `make top`, `make eco-beam_partition`, `make proof`, `make early`,
`make pictures`. Every stage reruns when the content of its inputs changes, and `build/` holds every
generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
