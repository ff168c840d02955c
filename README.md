# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe routed: four partitions in a row around the top logic, under the TopMetal2 supply straps](doc/images/escolar_fe_routed.png)

The routed partition is in `doc/images/beam_partition_routed.png`, and the static drop of both levels
at 1.25 times full load in `doc/images/ir_vdd.png` and `doc/images/ir_vss.png`.
`scripts/routed_picture.py` draws the layouts from the hand-off GDS (`make routed-pictures`), and
`scripts/ir_pictures.py` the drops from both levels' sign-off runs (`make ir-pictures`). What chip
integration needs is in *ESCOLAR-FE integration notes*.

The design is **not signed off**. Both levels are routed to GDS at the frozen outline, and the
project's own checks, flat timing across both levels among them, pass on the hand-off layouts. The
partition's hand-off layout is run partition_13_eco5 and the top's is run top_18_eco1, rebuilt this
time on partition views from sign-off's extraction, with one ECO round. The top's full `signoff run`
on top_18_eco1 passed 29 checks and failed `levels`, because the partition's recorded run came
before an RTL change in the ring node, which the partition's run hashes among the shared RTL files;
the partition's run was then repeated on the same layout with SIGNOFF PASS, after which `levels`
passes too (`signoff run --only levels`). No single full top run has yet passed after the partition's,
and `make signoff` has not yet run from a clean checkout. `signoff/pending` is empty.

## Targets and results

Partition figures come from run partition_13_eco5 (the layout built with the flow of commit
`f4c2c27`) and from `signoff run signoff/beam_partition.toml --record` on it, repeated at commit
`416eef4` with the same figures. Top figures come from run
top_18_eco1, built from synthesis on the partition's views with the flow of commit `416eef4`, and from
`signoff run signoff/escolar_fe.toml --record` on it at that commit. The top's bench changed after
that run (commit `664c253`), with the same stimulus and port traffic in every run; CI's bench,
coverage and mutants ran on the new one with the same draw. Recorded figures are in
`runs/signoff.csv`. The own checks read the same layouts, with each level's extraction from its
sign-off run.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | 10 of 10 runs, and the partition bench's run | `signoff run`, both levels |
| bench on synthesized and final netlists | pass | pass at both levels | sign-off gatesim, both levels |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches (top); 98.9% and 98.5% by the top's bench alone at the partition | `signoff run`, coverage |
| mutants, top draw | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | top sign-off |
| mutants, partition draw | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20, with the partition bench (23 of 30 by the top's bench alone) | partition sign-off |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 synthesized, 31,096 placed (partition); 8,756 synthesized, 14,920 placed (top) | sign-off size and placement, partition_13_eco5 and top_18_eco1 |
| die area | partition at most 2,400,000 um<sup>2</sup>, top at most 12,940,000 um<sup>2</sup> (locked) | 2,396,984 and 12,931,858 um<sup>2</sup> | sign-off goals |
| partition utilization | 52% | 52.6% | `make check-clock-figures` |
| die | 5:1, outer channels at most 30 um | 8,041.1 x 1,608.2 um, 30 um channels | *ESCOLAR-FE design plan*, Frozen outline |
| partition setup, recovery, hold | no negative slack | setup +0.674 ns (slow), hold +0.053 ns (fast), recovery met | partition sign-off |
| partition slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | pass (worst slew 0.576 ns against 0.595 at an SRAM input) | partition sign-off |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid, clocks, gatesim | clean | pass (DRC without density) | partition sign-off |
| partition power, full-load window | | 44.06 mW with SRAMs | partition sign-off |
| top setup, recovery and hold in func, shift and mbist | no negative slack | setup +1.072 ns, recovery +3.277 ns (func, slow); hold +0.057 ns (fast) | top sign-off |
| top antenna, slew, capacitance, fanout, port buffers | clean | pass | top sign-off |
| top structure, equivalence, crossings, placement, grid, parasitics, clocks, sdc, constrained, exceptions, gatesim | clean | pass | top sign-off |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.80% (VDD) and 0.40% (VSS) against 1%; 184.6 mW at full load with the partitions | top sign-off |
| levels | the partition's run passes on the same GDS and RTL | **fail** in the top's full run (the partition's run predated the ring node change); pass after the partition's rerun, in `signoff run --only levels` | top sign-off, partition sign-off at `416eef4` |
| idle power, standard cells | at most 15% of full load | 7.29 mW against 145.02 mW, 5.03% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 42.27 mW, 29.15% | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` |
| scan flush, 11 chains, partition clocks stopped | pass | pass, through the top's scan output gates | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` |
| memory BIST on the final netlist | pass | pass on all 20 SRAMs, done at cycle 10,260 | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail | partition plus top 1.27% (VDD), 0.59% (VSS) | `make check-ir-maps` |
| flat timing over both levels | no negative slack | hold +0.028 ns (fast, every mode), +0.072 ns on paths out of the partitions; setup +0.462 ns (func, slow); recovery and removal met | `make check-flat-timing` |
| clock per level (slow) | | partition: insertion 2.76 ns, skew 0.38 ns, SRAM clock pins 0.40 to 0.52 ns ahead of the registers; top: clk insertion 5.13 ns, skew 0.37 ns, ring_clk 1.86 ns and 0.15 ns; utilization 52.6% and 10.7% | `make check-clock-figures` |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen,
with the ring node's two copy gates since instantiated through the clock gate wrapper), the
testbench with coverage and the partition bench, the refill proof, constraints by mode, the frozen
outline with 30 um outer channels, the flow of both levels to GDS with the ECO rounds and views,
integration notes, the project's own checks on the hand-off layouts (all pass), CI.

Since top_16, and recorded in *Flat hold at the partition boundary*:

- The partition's views are timed on sign-off's extraction at each corner, and the top's
  constraints give the partition's timing model an early derate of 0.91, because the model carries
  only late delays. Flat timing's hold at P1's three outputs went from -0.031, -0.013 and -0.008 ns
  (top_16_eco2) to +0.188, +0.154 and +0.227 ns (top_18_eco1).
- The grid stage lays the top's supply taps to the straps over the partitions on the 5 nm grid,
  so the top keeps one ECO round.
- Top cells beside the partitions go into the top area at global placement, and the tree stage
  spreads the repeater chains that repair left over a partition along clear routes (0 nets go round
  a partition, against 7 in top_16).
- The crossing list names the ring node's copy gates by their RTL instance names.
- The planned size is the measured one (*ESCOLAR-FE design plan*, Cells).
- The top's bench builds each run as a process of its own, which took its build from about 33 to
  25 s on a loaded machine; its runs' simulation time is 90% the design's own.

Open:
- one full top run with SIGNOFF PASS after the partition's: the top's run on top_18_eco1 failed
  `levels` only because the partition's run came before the ring node change. The partition's run
  on the same layout at commit `416eef4` gave SIGNOFF PASS (29 checks, the same figures), and
  `levels` then passed on its own;
- `make signoff` from a clean checkout, with its wall time per stage;
- the partition's flow at this commit folds the five ECO rounds into its stages and keeps one round,
  with a shallower clock tree (1.48 ns of insertion at slow against 2.62 ns, but 0.56 ns of skew
  against 0.36 ns). Trial run partition_14 at 6 threads reached setup +0.688 ns and hold +0.063 ns
  at sign-off, which ran without DRC, LVS, coverage and mutants (*Partition ECO rounds folded into
  the stages*). Neither a top on its views nor the own checks have run on it, and the hand-off
  layouts above still come from the earlier flow; `make` on a build of those layouts rebuilds both
  levels;
- the release bars: the partition's draw is 23 of 30 by the top's bench alone, and the top's bench
  takes 30 to 36 s of sign-off's 40 s budget on a loaded machine.

Known weaknesses:
- The ECO rounds that add cells see the nets they change without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104); rounds that
  only resize keep every net's extracted wires.
  `repair_timing`'s own size-up move crashed on a routed database here, so setup sizing is the
  project's own loop (`flow/lib/sizing.tcl`).
- The flow's mode-free constraints time the scan inputs at the core period. The top's route stage
  read -0.740 ns on them, and its ECO round sizes with the scan inputs held low, as the functional
  and BIST modes hold them; sign-off times them only in the shift mode.
- The partition's timing model carries one delay per arc, its late one; the top's early derate of
  0.91 on it covers the ratio that flat timing shows (0.914 at the fast corner) with 0.005 ns to
  spare on a 1.25 ns arc. It costs the top's tree stage about 400 more hold buffers (1,029 in
  top_18).
- Seven survivors of the partition's draw with the top's bench alone: four have no effect that the
  top can reach, one needs `seq_start` during a partition reset, which the top never drives, one
  writes a stray peak-memory entry that the next sweep overwrites before any readout, and one writes
  a sample that the next ensemble rewrites. The partition bench catches three of them through its
  ports and a `bind` on the peak memory, which sign-off allows only in an extra bench.
- Four mutants of the partition's draw survive even with the partition bench, none of which changes
  what reaches a port.
- The SRAM clock pins lead the partition's registers by 0.40 to 0.52 ns at the slow corner, not
  the plan's 0.8 ns (DR-09); the SRAM pins' hold passes at sign-off at every corner.
- partition_13_eco5 was built with five ECO rounds, whose scripts are no longer in the flow; they
  are in the history up to commit `664c253`.
- The top's Liberty view carries the clock-tree path to the partitions' clock pins, not to the
  partitions' registers, so a chip tree balanced on it would be off by the partition's insertion
  (*ESCOLAR-FE integration notes*).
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
netlist and constraints in `build/handoff/`, with a checksum of every file; none of them is
committed. `make handoff` ran on the build of these results at commit `416eef4`; `make signoff` has
not run from end to end, and the results above come from its steps run one at a time. On the build
machine, the top took about 83 minutes from synthesis to its ECO round at 8 threads (route 43), its
sign-off 92 minutes at `-j 12`, and the partition's sign-off about 53 minutes.

Other targets: `make partition` (through its ECO rounds, each of which takes its parasitics from
`signoff run --only parasitics` on the layout before it, and its views, which take sign-off's
extraction of the hand-off layout), `make top` (likewise, with one round), `make proof`,
`make early`, `make pictures`, `make routed-pictures`, `make ir-pictures`. Every stage reruns when
the content of its inputs changes, and `build/` holds every generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
