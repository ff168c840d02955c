# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe after placement: four partitions in a row around the top logic](doc/images/escolar_fe_placed.png)

The partition alone after placement is in `doc/images/beam_partition_placed.png`.

The design is **not signed off**. The RTL is frozen and both levels are routed to GDS at the frozen
outline. The partition's hand-off layout (run partition_13_eco2, after two ECO rounds) had a full
`signoff run`: SIGNOFF OPEN, 26 checks pass, and three are open with their figures in
`signoff/pending`. The top was rebuilt this round with 30 um outer channels, as the floorplan
requirements demand (run top_13); only the sign-off checks that take minutes were run on it, and
three of them fail (see Status).

## Targets and results

Partition figures come from run partition_13_eco2, made with the flow of commit `b642e0a`, and from
`signoff run signoff/beam_partition.toml -D stage=eco2 --record` on it (the figures are in
`runs/signoff.csv`). Top figures are named with their run (top_13 with the flow of commit `54bc7f8`). The
scan, reset, BIST-netlist, gating and TopMetal2 checks ran on the new layouts; the power, SRAM
select, flat timing, clock figure and IR map figures are from the previous layouts (partition_13 and
top_06) and were not run again, since they need the top's full sign-off run. The own-check scripts
were consolidated since, and gave the same summaries on those layouts.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | 10 of 10 runs, and the partition bench's run | `signoff run`, both levels |
| bench on synthesized and final netlists | pass | pass at the partition | partition sign-off, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches (top); 98.9% and 98.5% by the top's bench alone at the partition | `signoff run`, coverage |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | CI |
| mutants, partition draw | 26 of 30, 14 of 20 in control | **25 of 30** with the partition bench (23 by the top's bench alone), 18 of 20 | partition sign-off |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 synthesized, 30,962 placed (partition) | partition sign-off size |
| partition utilization | 52% | 52.4% | run partition_13_eco2 |
| die | 5:1, outer channels at most 30 um | 8,041.1 x 1,608.2 um, 12.93 mm<sup>2</sup>, 30 um channels | *ESCOLAR-FE design plan*, Frozen outline |
| partition setup, recovery, hold | no negative slack | **setup -2.217 ns at one path** (slow, func and mbist); recovery and hold (fast, +0.065 ns) met | partition sign-off |
| partition slew and capacitance | Liberty limits | **25 and 4 pins over (slow)** | partition sign-off |
| partition port skew | 0.5 ns | 0.233 ns | partition sign-off |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid, gatesim | clean | pass (DRC without density) | partition sign-off |
| partition power, full-load window | | 44.0 mW with SRAMs | partition sign-off |
| top checks that take minutes (structure, equivalence, crossings, placement, grid, parasitics, clocks, sdc, constrained, exceptions) | clean | pass | `signoff run --only ...`, run top_13 |
| top antenna | clean | **2 nets over** (ratio 315 and 232 against 200) | same, run top_13 |
| top slew and capacitance | Liberty limits | **71 and 15 pins over (slow)**, 44 ports without a buffer | same, run top_13 |
| top setup and hold in its modes | no negative slack | **func setup -0.755 ns** at 9 endpoints; hold met | same, run top_13 |
| top routing, LVS, DRC, power, IR, gatesim | clean | not run on top_13 | |
| idle power, standard cells | at most 15% of full load | 8.43 mW against 146.2 mW, 5.8% | `make check-power` (partition_13, top_06) |
| one-beam power, standard cells | at most 38% of full load | 43.3 mW, 29.6% | `make check-power` (partition_13, top_06) |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` (partition_13, top_06) |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` (partition_13_eco2, top_13) |
| scan flush, 11 chains, partition clocks stopped | pass | pass, through the top's scan output gates | `make check-scan` (partition_13_eco2, top_13) |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` (partition_13_eco2, top_13) |
| memory BIST on the final netlist | pass | pass, done at cycle 10,260 | `make check-bist-netlist` (partition_13_eco2, top_13) |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` (partition_13_eco2, top_13) |
| static IR drop at 1.25 x full load | 2% per rail | partition plus top 0.96% (VDD), 0.69% (VSS) | `make check-ir-maps` (partition_13, top_06) |
| flat timing over both levels | no negative slack | **func setup -5.222 ns, recovery -0.158 ns, hold -0.085 ns** | `make check-flat-timing` (partition_13, top_06) |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage and the partition bench, the refill proof, constraints by mode, the
frozen outline with 30 um outer channels, the flow of both levels to GDS with the partition's two
ECO rounds and views, the project's own checks, CI.

Open:
- the partition's last setup path, its 25 slew and 4 capacitance pins, and five mutants of its
  draw (`signoff/pending`); the partition can't sign off while its mutant draw stays at 25 of 30;
- the top (run top_13): 2 antenna nets, 71 slew and 15 capacitance pins, 44 ports without a buffer,
  func setup -0.755 ns, and its routing, LVS, DRC, power, IR and gate simulation checks, which were
  not run on this layout (run record *Top rebuilds on the partition's ECO layout*);
- the power, SRAM select, flat timing, clock figure and IR map checks on the new layouts,
  and `make signoff` and `make handoff` from end to end;
- the cell budget: a partition is about 4,000 cells over the plan's 18,000 at the smallest lane count.

Known weaknesses:
- The ECO rounds see the nets that they change without wires (EST-0027), because this OpenROAD
  stops a repair on a mix of estimated and extracted parasitics (EST-0104). Buffers that they add on
  nets that detour around the 64x64 come out too weak once routed: the partition's one setup miss
  runs through four such 1x buffers (run record *Partition ECO rounds*).
- Five mutants of the partition's draw survive; none of them changes what reaches a port (the
  reasons are in `signoff/pending`). Two more are caught only by the partition bench, which
  sign-off does not count at a release.
- The top balances the partitions' insertion with a chain of about 30 delay buffers ahead of its own
  register tree.
- The top's crossing list names two clock gates of the ring node by their synthesized instance names.
- The refill proof covers one bank and its two windows, with the other six windows as a free input.
- The own power figures come from zero-delay simulation, so glitch power is not counted.
- The partition bench repeats the top bench's reference arithmetic (gate energies and the peak
  rule) rather than sharing it.
- Runs top_05 to top_08 used 60 um outer channels, which broke the floorplan requirement; the outer
  channels are 30 um again from top_09 on (run record *Top overflow in the outer channels*).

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

Other targets: `make partition` (through its ECO rounds, each of which takes its parasitics from
`signoff run --only parasitics` on the layout before it, and its views), `make top`, `make proof`, `make early`,
`make pictures`. Every stage reruns when the content of its inputs changes, and `build/` holds every
generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
