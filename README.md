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
outline, and both have had a full `signoff run`: the partition's verdict is SIGNOFF OPEN (every miss
is in `signoff/pending`), and the top's is SIGNOFF FAIL with the misses listed below. The power and
IR targets are met.

## Targets and results

Flow figures come from runs partition_13 and top_06 (`runs/runs.csv`, `runs/first_signoff.rst`), made
with the flow of commit `3141e0e`; the top's GDS was then merged with the partition's layout by
`scripts/merge_gds.py` of the landing commit. Sign-off figures come from `signoff run` on those
results, and the own checks' figures from `make check-...` on the same final netlists, databases and
sign-off parasitics, with the scripts of the landing commit.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | 10 of 10 runs | `signoff run`, both levels |
| bench on synthesized and final netlists | pass | 20 of 20 at each level | `signoff run`, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches | `signoff run`, coverage |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | CI run of the landing commit |
| mutants, partition draw | 26 of 30, 14 of 20 in control | **23 of 30**, 17 of 20 | partition sign-off |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 and 8,873 synthesized; 30,807 and 13,023 placed | sign-off size, runs partition_13 and top_06 |
| partition utilization | 52% | 52.3% after routing | run partition_13 |
| die | 5:1 | 8,041.1 x 1,608.2 um, 12.93 mm<sup>2</sup> | `doc/plan.rst`, Frozen outline |
| partition setup, recovery, hold | no negative slack | **setup -0.873 ns, recovery -0.790 ns (slow), hold -0.052 ns (fast)**; after the first ECO round setup and hold met, **recovery -0.024 ns** | partition sign-off; run partition_13_eco1 |
| partition slew and capacitance | Liberty limits | **209 and 84 pins over (slow)**; 43 and 58 after the first ECO round | partition sign-off; run partition_13_eco1 |
| partition port skew | 0.5 ns | **0.704 ns (slow)** | partition sign-off |
| partition DRC, LVS, antenna, routing, crossings, equivalence | clean | pass (DRC without density) | partition sign-off |
| top setup and hold in its modes | no negative slack | **output setup -4.505 ns** (scan output of P3); hold passes | top sign-off |
| top slew and capacitance | Liberty limits | **490 and 81 pins over (slow)** | top sign-off |
| top clock slew | 150 ps at typical | **1,234 ps** at 6 pins | top sign-off |
| top routing and LVS | no short, clean | **1 VDD to VSS short** at a supply tap (script fixed, layout not rebuilt); LVS clean apart from it | top sign-off |
| top DRC | clean | not finished: stopped unfinished at landing | top sign-off |
| top crossings, structure, equivalence, antenna, grid, IR | clean | pass | top sign-off |
| flat timing over both levels | no negative slack | **func setup -5.222 ns (scan outputs), recovery -0.158 ns (slow), hold -0.085 ns (fast)** | `make check-flat-timing` |
| idle power, standard cells | at most 15% of full load | 8.43 mW against 146.2 mW, 5.8% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 43.3 mW, 29.6% | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` |
| scan flush, 11 chains, partition clocks stopped | pass | pass | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass, 566 top bits | `make check-xreset` |
| memory BIST on the final netlist | pass | pass, done at cycle 10,260 | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail (1.0% top, 0.6% partition) | partition plus top 0.96% (VDD) and 0.69% (VSS); each level within its share at full load | `make check-ir-maps`, sign-off ir |
| partition power, full-load window | | 44.1 mW with SRAMs | partition sign-off |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage, the refill proof, constraints by mode, the frozen outline, the flow of
both levels to GDS with the partition's views, the project's own checks, CI.

Open:
- timing and electrical closure of both levels: the ECO round on sign-off parasitics
  (`make eco-beam_partition`) closed the partition's setup and hold in its first round, and its
  layout has not yet had a full sign-off or been taken into the top;
- the top's supply tap short: the grid script is fixed but the top has not been rebuilt with it;
- the top's DRC on the corrected GDS and its figure record, which had not finished at landing;
- the other items in `signoff/pending`;
- the cell budget: a partition is about 4,000 cells over the plan's 18,000 at the smallest lane count.

Known weaknesses:
- Seven mutants of the partition's overall draw survive. None of them changes what reaches a port
  (the reasons are in `signoff/pending`), so no port-level test can catch them.
- Routed nets that cross the 64x64 peak memory detour around it. The flow's estimates miss the
  detours, so slew, capacitance and the peak tracker's clock skew are worse after extraction than the
  flow's repair expected.
- The top balances the partitions' insertion with a chain of about 30 delay buffers ahead of its own
  register tree.
- The top's crossing list names two clock gates of the ring node by their synthesized instance names.
- The refill proof covers one bank and its two windows, with the other six windows as a free input.
- The own power figures come from zero-delay simulation, so glitch power is not counted.
- Several own-check scripts repeat code (netlist and Liberty readers, session setup), which
  a shared module could serve.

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
netlist and constraints in `build/handoff/`. Neither `make signoff` nor `make handoff` has yet run
from end to end: the results above come from their steps run one at a time.

Other targets: `make partition`, `make top`, `make eco-beam_partition`, `make proof`, `make early`,
`make pictures`. Every stage reruns when the content of its inputs changes, and `build/` holds every
generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
