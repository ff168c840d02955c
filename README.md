# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe after placement: four partitions in a row around the top logic](doc/images/escolar_fe_placed.png)

The partition alone after placement is in `doc/images/beam_partition_placed.png`.

The design is **not signed off**: `signoff run` gives SIGNOFF PASS at both levels, and one of the
project's own checks, flat timing across both levels, still fails on hold by 0.031 ns. The RTL is
frozen and both levels are routed to GDS at the frozen outline. The partition's hand-off layout
(run partition_13_eco5, after five ECO rounds) and the top's (run top_16_eco2, rebuilt on the
partition's views, after two ECO rounds) each had a full recorded `signoff run` with SIGNOFF PASS.
`signoff/pending` holds the flat timing miss with its figure.

## Targets and results

Partition figures come from run partition_13_eco5, made with the flow of commit `f4c2c27`, and from
`signoff run signoff/beam_partition.toml --record` on it. Top figures come from run top_16_eco2, built
from the floorplan on the partition's views with the flow of the same commit, and from `signoff run
signoff/escolar_fe.toml --record` on it. Recorded figures are in `runs/signoff.csv`. The own checks
read the same layouts, with each level's extraction from its recorded sign-off run (the power check
takes the partition's from its views).

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | 10 of 10 runs, and the partition bench's run | `signoff run`, both levels |
| bench on synthesized and final netlists | pass | pass at both levels | sign-off gatesim, both levels |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches (top); 98.9% and 98.5% by the top's bench alone at the partition | `signoff run`, coverage |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | top sign-off |
| mutants, partition draw | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20, with the partition bench (23 of 30 by the top's bench alone) | partition sign-off |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 synthesized, 31,092 placed (partition); 14,652 placed at the top | partition sign-off size, runs partition_13_eco5 and top_16_eco2 |
| partition utilization | 52% | 52.6% | `make check-clock-figures` |
| die | 5:1, outer channels at most 30 um | 8,041.1 x 1,608.2 um, 12.93 mm<sup>2</sup>, 30 um channels | *ESCOLAR-FE design plan*, Frozen outline |
| partition setup, recovery, hold | no negative slack | setup +0.674 ns (slow), hold +0.053 ns (fast), recovery met | partition sign-off |
| partition slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | pass (worst slew 0.576 ns against 0.595 at an SRAM input) | partition sign-off |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid, clocks, gatesim | clean | pass (DRC without density) | partition sign-off |
| partition power, full-load window | | 44.06 mW with SRAMs | partition sign-off |
| top setup, recovery and hold in func, shift and mbist | no negative slack | setup +0.459 ns, recovery +0.289 ns (func and mbist, slow); hold +0.055 ns (fast) | top sign-off |
| top antenna, slew, capacitance, fanout, port buffers | clean | pass | top sign-off |
| top structure, equivalence, crossings, placement, grid, parasitics, clocks, sdc, constrained, exceptions, gatesim, levels | clean | pass | top sign-off |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.84% (VDD) and 0.51% (VSS) against 1%; 184.1 mW at full load with the partitions | top sign-off |
| idle power, standard cells | at most 15% of full load | 6.69 mW against 144.43 mW, 4.63% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 41.69 mW, 28.86% | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` |
| scan flush, 11 chains, partition clocks stopped | pass | pass, through the top's scan output gates | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` |
| memory BIST on the final netlist | pass | pass, done at cycle 10,260 | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail | partition plus top 1.31% (VDD), 0.73% (VSS) | `make check-ir-maps` |
| flat timing over both levels | no negative slack | **hold -0.031 ns at 3 endpoints** (fast, every mode), worst P1's result_energy[15] register to the top's u_result_merge/input_word[123]_reg; setup +0.462 ns (func, slow), recovery and removal met | `make check-flat-timing` |
| clock per level (slow) | | partition: insertion 2.76 ns, skew 0.38 ns, SRAM clock pins 0.40 to 0.52 ns ahead of the registers; top: clk insertion 5.19 ns, skew 0.43 ns, ring_clk 1.77 ns and 0.16 ns; utilization 52.6% and 10.5% | `make check-clock-figures` |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage and the partition bench, the refill proof, constraints by mode, the
frozen outline with 30 um outer channels, the flow of both levels to GDS with the ECO rounds and
views, a full `signoff run` of both levels' hand-off layouts with SIGNOFF PASS, the project's own
checks on them (all but flat timing pass), CI.

Open:
- flat timing across both levels: hold -0.031 ns at three of P1's outputs at the fast corner
  (`signoff/pending`, run record *Top rebuilds on the partition's ECO layout*, top_16). The
  partition's views are written from the flow's nominal extraction rather than sign-off's per
  corner, and the top's tree is balanced against them; the fix is views from sign-off's
  extraction and a top rebuild on them;
- `make signoff` from end to end (`make handoff` ran, on the build of these results);
- the cell budget: a partition is about 4,000 cells over the plan's 18,000 at the smallest lane count.

Known weaknesses:
- The ECO rounds that add cells see the nets they change without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104); rounds that
  only resize (the partition's third and fifth; the top's first, but for its 5 hold buffers) keep
  every net's extracted wires.
  `repair_timing`'s own size-up move crashed on a routed database here, so setup sizing is the
  project's own loop (`flow/lib/sizing.tcl`).
- The top's supply taps are carried to the partitions' straps by an ECO round on the routed
  database, which also sets them on the 5 nm grid; the grid stage itself still lands VSS's taps on
  a strap in the channel, off the grid (run record *Top rebuilds on the partition's ECO layout*,
  top_15_eco2 and top_16).
- Four mutants of the partition's draw survive, none of which changes what reaches a port. The
  partition's draw reaches 26 of 30 only with the partition bench, which sign-off does not count at
  a release; the top's bench alone catches 23.
- The check that no peak memory write follows an abort observes the SRAM macro through a `bind`,
  since no port shows such a write.
- The top's bench takes about 37 s of sign-off's 40 s budget for all of a bench's runs.
- The SRAM clock pins lead the partition's registers by 0.40 to 0.52 ns at the slow corner, not
  the plan's 0.8 ns (DR-09); the SRAM pins' hold passes at sign-off at every corner.
- The partition's fourth ECO round repeats the sizing loop of `flow/lib/sizing.tcl` with its own
  SRAM-pin margin, and the sizing-only round stage repeats the routing tail of the ECO stage; both
  were left so as not to change the inputs of rounds already recorded.
- Hold delay cells at SRAM data inputs come in one drive; where one drove two pins near the slew
  limit, the fourth round follows it with a delay cell and a 1x buffer.
- The top balances the partitions' insertion with a chain of about 30 delay buffers ahead of its own
  register tree.
- Seven 2-pin nets between the top's wire-length buffers run about 3 mm round P1 for 1.6 mm between
  their ends, since repair places their buffers on the straight line across the partition.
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
netlist and constraints in `build/handoff/`. `make handoff` ran on the build of these
results; `make signoff` has not run from end to end, and the results above come from its steps run
one at a time.

Other targets: `make partition` (through its ECO rounds, each of which takes its parasitics from
`signoff run --only parasitics` on the layout before it, and its views), `make top` (likewise, its
second round changing only supply shapes), `make proof`, `make early`,
`make pictures`. Every stage reruns when the content of its inputs changes, and `build/` holds every
generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
