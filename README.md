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

Release 2.0 is an area derivative of release 1.1: the same RTL and testbench, both levels laid out
again on an outline at 52% partition utilization, with spare cells, repeated clock trunks to the
partitions, buffered reset trees and every port buffer beside its pin (*ESCOLAR-FE design plan*,
Outline of release 2.0; run record *Outline, trees and spare cells of release 2.0*). Its layouts
are partition_17_eco1, which the flow of commit `22b3996` builds, and top_23_eco1, which the same
top flow built on the views of the partition's previous ECO version (commit `4fb2328`). Both levels are built and their sign-off runs made, but release 2.0 is **not signed off**: the partition's run fails `clocks` alone and the top's `macros` and `levels`, and two own checks fail (Open, below). No clean `make signoff` of release 2.0 has run.

Release 1.1 (top_21_eco1 with partition_15_eco1) stays **signed off** and **declared at commit
`9e6481b` with one listed miss** (the partition's release mutant bar, 25 of 30). To rebuild it:

    git checkout 9e6481b
    make signoff        # in an empty build folder

A clean run of that command from a fresh clone repeated both layouts byte for byte and gave SIGNOFF
PASS at both levels (run record *Clean build, sign-off and release runs of release 1.1*).

## Release 2.0 against release 1.1

Release 1.1's figures are from the clean `make signoff` at commit `9e6481b`. Release 2.0's are from
partition_17_eco1's sign-off run, top_23_eco1's sign-off run and the own checks on them, all made on
the flow of commit `22b3996` (the commits after it change documents, run records and
`signoff/pending` alone).

| figure | release 1.1 | release 2.0 |
|---|---|---|
| die | 8,041.1 x 1,608.22 um, 12.93 mm<sup>2</sup> | 7,417.4 x 1,483.48 um, 11.00 mm<sup>2</sup> (14.9% less) |
| partition outline | 1,589.28 x 1,508.22 um | 1,716.00 x 1,383.48 um |
| channels | 30 um between the partitions of a pair, 50 um north and south | the same |
| utilization, partition / top | 49.7% / 10.3% | 51.87% / 22.2% of the top's rows (the top's cells are 43.7% of the top area between the long edges) |
| cells with spares, partition / top | 30,329 / 14,246 (no spares) | 31,181 (58 spare groups) / 13,623 (33 spare groups) |
| spare cells | none | partition 58 groups (522 cells, 0.949% of its cell area), top 33 groups (297 cells, 1.049%) |
| partition setup / hold (sign-off) | +0.688 / +0.063 ns | +0.613 / +0.062 ns |
| top setup / hold (sign-off) | +0.737 / +0.037 ns | +1.047 / +0.058 ns |
| flat hold (fast) | +0.022 ns | +0.044 ns (+0.047 ns out of the partitions) |
| power at full load, whole block (est.) | 161.7 mW | 164.8 mW |
| idle / one beam, standard cells | 4.87% / 29.13% | 3.46% / 27.93% |
| IR drop at 1.25 x full load, levels summed, VDD / VSS | 1.02% / 0.53% | 0.874% / 0.497% |
| clk insertion / skew at the top (slow) | 4.15 / 0.39 ns | 3.94 / 0.30 ns |
| partition insertion / skew (slow) | 1.56 / 0.60 ns | 1.82 / 0.555 ns (aim 0.35 ns) |
| slew at the partition clock pins (slow) | up to 0.84 ns (`u_beam3`) | 0.028 ns at every pin |
| port buffers, farthest from its pin | top 23.1 um, partition 71.2 um | buffers within 30 um at both levels (partition's farthest 10.7 um at its place stage), but 10 inputs have a hold delay cell between pin and buffer up to 37.2 um away (check fails) |
| strict antenna probe | partition 205.3 and 201.3 against 200, top none | nothing at either level |

## Targets and results of release 2.0

Figures are from partition_17_eco1's sign-off run (`--record`, commit `22b3996`), top_23_eco1's
sign-off run (`--record`, commit `22b3996`) and the own checks on those layouts, run one by one
with the top's extraction from its views stage, which is sign-off's extraction of the same layout.
None of them comes from a clean `make signoff` yet (Open, below).

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | top: 10 of 10 runs; partition: 11 of 11 runs of its suite | both sign-off runs |
| bench on synthesized and final netlists | pass | pass at both levels | both sign-off runs, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | partition 98.9% lines, 98.5% branches by its design bench; top 99.3% lines, 98.8% branches | both sign-off runs |
| mutants | 85% of 30, 70% of 20 in control (a release counts the design bench alone) | partition 26 of 30 and 18 of 20 at sign-off, 25 of 30 (83.3%) by the design bench alone; top 26 of 30 (86.7%), 16 of 20 (80%) | both sign-off runs |
| cells | partition at most 36,000, top at most 20,000 (locked) | 23,543 synthesized, 31,181 placed (partition); 8,756 synthesized, 13,623 placed (top) | sign-off, size and placement |
| die area | partition at most 2,400,000 um<sup>2</sup>, top at most 12,940,000 um<sup>2</sup> (locked) | 2,374,052 and 11,003,565 um<sup>2</sup> | sign-off, goals |
| die | 5:1, outer channels at most 30 um | 7,417.4 x 1,483.48 um, 30 um channels | *ESCOLAR-FE design plan*, Outline of release 2.0 |
| partition utilization | 52% | 51.87% (620,937 um<sup>2</sup> of cells with spares over 1,197,175 um<sup>2</sup>) | `make check-clock-figures`, within half a point |
| partition setup, hold | no negative slack | setup +0.613 ns (slow), hold +0.062 ns (fast), every mode | partition sign-off |
| partition slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | pass | partition sign-off |
| partition clock-pin slew at typical | 150 ps | **7 of 4,987 pins over, worst 255.45 ps** (peak tracker) | partition sign-off, clocks (pending row) |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid | clean | pass (DRC without density); IR 0.086% (VDD), 0.076% (VSS) against 0.6% | partition sign-off |
| partition power, full-load window | | 39.88 mW with SRAMs (est.) | partition sign-off |
| top checks | clean | **SIGNOFF FAIL on `macros` and `levels` alone**, 28 checks pass: the top was placed and routed on the partition abstract of its ECO round's third version, and `levels` reads the partition's FAIL | top sign-off |
| top setup, hold | no negative slack | setup +1.047 ns (func, slow), hold +0.058 ns (fast), recovery and removal met | top sign-off |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.613% (VDD) and 0.322% (VSS) against 1%; 164.78 mW at full load with the partitions (est.) | top sign-off |
| idle power, standard cells | at most 15% of full load | 4.32 mW against 124.91 mW, 3.46% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 34.88 mW, 27.93% | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% | `make check-gating` |
| scan flush, 11 chains | pass | pass | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` |
| memory BIST on the final netlist | pass | pass on all 20 SRAMs | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail | levels' worst points summed 0.874% (VDD), 0.497% (VSS) | `make check-ir-maps` |
| flat timing over both levels | no negative slack | hold +0.044 ns (fast, every mode), +0.047 ns on paths out of the partitions; setup +0.353 ns (func, slow) | `make check-flat-timing` |
| partition views against flat timing | no pin more optimistic | worst view minus flat, setup / hold: -0.011 / -0.011 ns (slow), -0.010 / -0.007 ns (typical), -0.008 / -0.004 ns (fast), every mode | `make check-flat-timing` |
| top view's clock-tree arcs against flat timing | within 0.01 ns | **0.013 ns off at slow** (2.947 against 2.934 ns earliest, 4.026 against 4.013 ns latest) | `make check-flat-timing` |
| slew at each partition clock pin | 0.3 ns at slow | 0.028 ns at every pin (arrivals 1.97 to 2.11 ns) | `make check-clock-figures` |
| port buffer beside each signal pin | 30 um at both levels | **10 inputs over**: a hold delay cell between pin and buffer up to 37.2 um away (`rf_data[16]`, top), 31.9 um in the partition (`rf_sample[3]`) | `make check-port-buffers` |
| spare cells | about 1% of each level's cells | partition 58 groups, 0.949%; top 33 groups, 1.049% | `make check-spare-cells` |
| clock per level (slow) | | partition: insertion 1.82 ns mean, skew 0.555 ns (aim 0.35 ns), SRAM clock pins 0.75 to 0.86 ns ahead (read paths +2.246 ns, SRAM input hold +0.276 ns; +0.059 ns at fast); top: clk insertion 3.94 ns, skew 0.30 ns | `make check-clock-figures` |
| strict antenna probe | nothing over 200 | partition nothing; top nothing | probe, run record |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage, the partition's suite bench, the refill proof, constraints by mode,
the flow of both levels to GDS with one ECO round each and the views, releases 1.0 and 1.1 (each
declared with its listed miss), the integration notes, the power and IR pictures, CI.

Release 2.0, built here (run record *Outline, trees and spare cells of release 2.0*):

- The outline is derived again for 52%: the partition 1,716.00 x 1,383.48 um and the die
  7,417.4 x 1,483.48 um, 5:1 with 30 um channels and 14.9% smaller than release 1.1's. The
  pin-side bank column stands 20 um from the far one, and the RF and result pins lie beside the
  two pockets that this leaves, which hold the write path and the result FIFO (DR-12). The clock
  figures hold the partition to 52% within half a point; partition_17_eco1 is at 51.87%.
- Spare cells: groups of seven gates and two tie cells, fixed on free sites at the place stage
  (DR-13), listed and checked by `make check-spare-cells`: 58 groups in the partition (0.949% of its cell area) and 33 in the top (1.049%).
- Port buffers are fixed beside their pins before legalization at both levels, and `make
  check-port-buffers` holds both to 30 um: buffers within 30 um at both levels (partition's farthest 10.7 um at its place stage), but 10 inputs have a hold delay cell between pin and buffer up to 37.2 um away (check fails).
- Reset trees at both levels, and a placement slew limit of 0.6 ns on the partition's long nets.
- The top's clock trunks are repeated to every partition clock pin: 0.028 ns at every pin at slow, checked by
  `make check-clock-figures`.
- The partition's clock tree has a trunk buffer, 4-load distribution, sized gate buffers and no
  delay cell in its ungated branches; its ECO round buffers SRAM inputs over 90% of their slew
  limit and splits the widest clock leaves.
- Antenna repair keeps a 40% margin in the partition. The stricter deck of the kit's antenna rules,
  run by hand as a probe on the 2.0 GDS, finds nothing at either level.
- The top's early derate of the partition's model comes from partition_17_eco1's views.

Open:
- Release 2.0 is **not signed off and not declared**. No clean `make signoff` of it has run, and
  its layouts were built step by step in one working build folder: partition_17's ECO round was run
  in four versions (run record *Outline, trees and spare cells of release 2.0*), and top_23 was placed
  and routed on the views of the third, while its sign-off and views read the fourth's (the two
  differ by hold buffers on inner paths and the typical early share by 0.0002). A clean run rebuilds
  the top on the final views, so its layout will differ slightly from top_23_eco1.
- The partition's sign-off fails `clocks` alone: 7 clock pins of the peak tracker's gated group see
  up to 255.45 ps of slew at typical against 150 ps. The group's gate buffer drives leaves spread
  over 462 um, and the ECO round's leaf split put one leaf at the far end of that net. The tree
  stage must cap a gate buffer's spread (more gate buffers at their leaves' centres), which needs
  the partition and then the top to be built again. The row stands in `signoff/pending`; the
  sign-off run predates the row and says FAIL.
- The top's sign-off fails `macros` and `levels` alone. top_23 was placed and routed on the partition abstract of the ECO round's third version, and its sign-off reads the fourth's, whose obstructions differ; `levels` reads the partition's FAIL. Both rows stand in `signoff/pending`; the top must be built again on the final views.
- `make check-port-buffers` fails on 10 inputs (9 of the top's `rf_data`, 1 of the partition's
  `rf_sample`): hold repair put a delay cell between the pin and its buffer, and legalization set it
  30.8 to 37.2 um from the pin. The port buffers themselves stand within 30 um. Keeping repair off
  the pin's own net (dont_touch on it), so that hold cells go behind the buffer, is the fix for the
  next build.
- `make check-flat-timing` fails on the top view's clock-tree arcs alone: they read 0.013 ns above
  flat timing's earliest and latest register arrival at slow (tolerance 0.01 ns). Every slack of
  flat timing passes (hold +0.044 ns at fast), and the partition's views read no pin more optimistic
  than flat timing. The cause was not traced; the partition's insertion grew from 1.56 to 1.82 ns,
  and the view's figure carries the top's derate of the partition model.
- The partition's clock skew is 0.555 ns at slow against the aim of 0.35 ns (0.60 ns in release 1.1).
- Release runs: the partition's release run (commit `22b3996`) gives SIGNOFF FAIL on `mutants` and `clocks`, 28 checks pass: its design bench alone catches 25 of 30 drawn mutants (83.3% against 85%, the same five survivors as release 1.1, none of which changes a port), and `clocks` fails as at sign-off. The top's release run was started on the same layouts and had not ended when this was written: of its checks that had ended, 22 pass at the release bars and `macros` fails as at sign-off; its `levels` reads the partition's release run, which fails.
- Density in DRC was not checked in any run.

Known weaknesses:
- The partition's timing view gives each arc its late delay only, since OpenSTA reads one arc of a
  kind between two pins. Its early behaviour reaches the top as an early derate of the partition's
  model per corner (0.913 slow, 0.907 typical, 0.901 fast), derived from the early share that each
  view of partition_17_eco1 states, with 0.005 of guard band. A new partition layout needs those
  figures derived again; flat timing fails where they no longer cover it.
- The partition's ECO round sees the nets that it changes without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104). Its split clock
  leaves therefore get 0.12 ns more hold uncertainty in its hold repair, which adds hold buffers
  (80 against 58). `repair_timing`'s own size-up move crashed on a routed database here, so the top's
  setup sizing is the project's own loop (`flow/lib/sizing.tcl`).
- The reset trees' leaves are `sg13g2_buf_2` cells over scattered registers; in partition_17 one
  drove 0.312 pF at 0.99 ns of slew at slow, inside the kit's 2.5 ns, with +0.68 ns of recovery slack.
- The top's spare groups stand in the top area and the channels, none in the 30 um gaps beside the
  outer partitions; a point of the gap between `u_beam0` and `u_beam1` is 992 um from the nearest
  group. Every spare and its tie nets carry `dont_touch`, which a metal-only ECO must clear first.
- The top's core tree is delayed by the tree builder by about the partitions' latest register
  arrival, and the trunks then take delay buffers to meet it (26 in top_23), so `clk` reaches the
  top's registers 3.94 ns after the port.
- The views' recovery check on `rst_n` counts without the partition's clock insertion, for the
  top's absolute bound on its reset bypass in `shift`, so in `func` it reads pessimistic at slow. The
  top's view keeps `write_timing_model`'s checks for its resets, `test_mbist_start` and the static
  test controls.
- The flow's mode-free constraints time the scan inputs at the core period. The top's ECO round
  reads them at -0.08 ns and sizes with the scan inputs held low, as the functional and BIST modes
  hold them; sign-off times them only in the shift mode.
- Four mutants of the partition's draw survive even with the extra bench, and five by the design
  bench alone, none of which changes what reaches a port (run records *Partition mutant draw at a
  release* and *Release runs of both levels*).
- The refill proof covers one bank and its two windows, with the other six windows as a free input.
- The own power figures come from zero-delay simulation, so glitch power is not counted.
- The partition bench repeats the top bench's reference arithmetic (gate energies and the peak
  rule) rather than sharing it.
- `duplicates` lists the reset tree's grouping loop (`flow/lib/trees.tcl`) as the clock tree's
  (`flow/lib/clock.tcl`), and the check scripts' closing lines; they were left, since a change to
  either library restarts the built layouts.
## Use

Tools: the `signoff` command (the project's sign-off; it must be installed), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices and Z3, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, run by CI on every landing:

    make ci

It runs the model's selftest and case check, the refill proof, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the
partition through global placement with its constraint and floorplan checks, and `signoff run
--early` on both levels.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run` on the partition
beside the top's build and then on the top, and then the project's own checks: the scan flush of
every chain, the four-state reset run, memory BIST on the final netlist, the power figures with the
SRAM select toggles, the share of gated flops, flat timing across both levels, utilization, skew and
insertion delay per level with the partition's utilization and the slew at each partition clock
pin, TopMetal2 spacing, the full-load IR maps, the port buffers' distances to their pins and the
spare cells. On the build machine (15 cores), release 1.1's clean run took 2 h 0 min to build both
levels, 54 minutes for the partition's sign-off beside the top's build, 88 minutes for the top's
sign-off at `-j 14` and 31 minutes of own checks, 3 h 59 min in all; the stage times are in its
run record; release 2.0 has had no clean run yet. After a change that moves a level's main figures (cells, area, power, wire length,
slack), `make signoff SIGNOFF_FLAGS=--record` writes them to `runs/signoff.csv`, which must then be
committed, since sign-off's `record` check holds every later run to them. `make release`, after
`make signoff`, runs `signoff run --release` on the partition and then on the top, each into
`build/release/` (the top's `levels`, `drc` and `lvs` read the partition's release run); at commit
`9e6481b` the partition's release run took 39 minutes at `-j 6` and the top's 44 minutes at `-j 6`
beside other runs. `make own-faults` shows each own check failing on a
damaged input. `make handoff` collects each level's GDS, LEF, Liberty and SPEF at three corners,
netlist and constraints in `build/handoff/`, with a checksum of every file; none of them is
committed, and `make signoff` runs it ahead of the top's sign-off (release 1.1's clean run did).

Other targets: `make partition` (through its ECO rounds, each of which takes its parasitics from
`signoff run --only parasitics` on the layout before it, and its views, which take sign-off's
extraction of the hand-off layout), `make top` (likewise, with one round), `make proof`,
`make early`, `make pictures`, `make routed-pictures`, `make ir-pictures`. Every stage reruns when
the content of its inputs changes, and `build/` holds every generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
