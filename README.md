# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe routed: four partitions in a row around the top logic, under the TopMetal2 supply straps](doc/images/escolar_fe_routed.png)

The routed partition is in `doc/images/beam_partition_routed.png`, and the static drop of both levels
at 1.25 times full load in `doc/images/ir_vdd.png` and `doc/images/ir_vss.png` (top_19_eco1 with
partition_15_eco1).
`scripts/routed_picture.py` draws the layouts from the hand-off GDS (`make routed-pictures`), and
`scripts/ir_pictures.py` the drops from both levels' sign-off runs (`make ir-pictures`). What chip
integration needs is in *ESCOLAR-FE integration notes*.

The design is **signed off**, and **release 1.0 is declared at commit `f73b78c` with one listed
miss**. One clean `make signoff` built both levels from a fresh clone (partition_15_eco1 and
top_19_eco1; its break by hand in the top's ECO round and the repeated sign-off runs are in the run
record *Clean build and sign-off of both levels*). At commit `f73b78c`, on those layouts:

- the top's release run (`signoff run signoff/escolar_fe.toml --release`) gives **SIGNOFF PASS**,
  31 checks;
- the partition's sign-off run gives SIGNOFF PASS, 30 checks, and its release run gives
  **SIGNOFF FAIL on one bar**: its design bench catches 25 of 30 drawn mutants (83.3%) where a
  release wants 85%. Every other check of that run passes at the release bars. The five survivors
  change no port of the partition (Open, below);
- every own check passes, flat timing across both levels among them.

`signoff/pending` is empty. The release runs are in the run record *Release runs of both levels*.

## Targets and results

Sign-off figures are from the release runs at commit `f73b78c` (`build/release/beam_partition`
and `build/release/escolar_fe`) on the layouts of the clean build from commit `584145e` (run record
*Clean build and sign-off of both levels*); no layout, view or netlist changed between the two
commits. They match the figures recorded in `runs/signoff.csv`, which both release runs' `record`
checks compared and passed. Own-check figures are from `make check-*` at commit `f73b78c` on the same build,
reading each level's extraction and drop maps from the partition's sign-off run at that commit and
the top's recorded sign-off run.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | top: 10 of 10 runs; partition: 11 of 11 runs of its suite (the top's runs and `partition_resets`) | release runs, both levels |
| bench on synthesized and final netlists | pass | pass at both levels | release runs, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload`, release runs |
| bench time | 40 s for all runs | top 30.3 s, partition suite 28.5 s, on a loaded machine | release runs, bench |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches (top); 98.9% and 98.5% (partition), each by its design bench | release runs, coverage |
| mutants, top draw | 85% of 30, 70% of 20 in control at a release | 26 of 30 (86.7%), 16 of 20 (80%) | top release run |
| mutants, partition draw | 85% of 30, 70% of 20 in control at a release | **25 of 30 (83.3%): missed by one mutant**, 18 of 20 (90%); sign-off, with the extra bench: 26 of 30, 17 of 20 | partition release run; partition sign-off run |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 synthesized, 30,329 placed (partition); 8,756 synthesized, 14,384 placed (top) | release runs, size and placement |
| die area | partition at most 2,400,000 um<sup>2</sup>, top at most 12,940,000 um<sup>2</sup> (locked) | 2,396,984 and 12,931,858 um<sup>2</sup> | release runs, goals |
| die | 5:1, outer channels at most 30 um | 8,041.1 x 1,608.2 um, 30 um channels | *ESCOLAR-FE design plan*, Frozen outline |
| partition setup, recovery, hold | no negative slack | setup +0.688 ns (slow), recovery +0.726 ns (slow), hold +0.063 ns (fast) | partition release run |
| partition slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | pass | partition release run |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid, clocks | clean | pass (DRC without density); IR 0.10% (VDD), 0.06% (VSS) against 0.6% | partition release run |
| partition power, full-load window | | 38.65 mW with SRAMs (est.) | partition release run |
| top setup, recovery and hold in func, shift and mbist | no negative slack | setup +1.143 ns, recovery +3.514 ns (slow); hold +0.064 ns (fast) | top release run |
| top antenna, slew, capacitance, fanout, port buffers | clean | pass | top release run |
| top structure, equivalence, crossings, placement, grid, parasitics, clocks, sdc, constrained, exceptions, levels | clean | pass | top release run |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.71% (VDD) and 0.36% (VSS) against 1%; 161.6 mW at full load with the partitions (est.) | top release run |
| idle power, standard cells | at most 15% of full load | 5.81 mW against 121.75 mW, 4.77% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 35.38 mW, 29.06% | `make check-power` |
| SRAM power beside them | | 40.44 mW at full load, 10.12 mW with one beam, 0.01 mW idle (est.) | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` |
| scan flush, 11 chains, partition clocks stopped | pass | pass, through the top's scan output gates | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` |
| memory BIST on the final netlist | pass | pass on all 20 SRAMs, done at cycle 10,260 | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail | partition plus top 1.01% (VDD), 0.53% (VSS); 0.87% and 0.48% along the worst path | `make check-ir-maps` |
| flat timing over both levels | no negative slack | hold +0.024 ns (fast, every mode), +0.071 ns on paths out of the partitions; setup +0.435 ns (func, slow); recovery and removal met | `make check-flat-timing` |
| clock per level (slow) | | partition: insertion 1.56 ns mean, skew 0.60 ns, SRAM clock pins 0.43 to 0.59 ns ahead of the registers; top: clk insertion 4.05 ns, skew 0.34 ns, ring_clk 1.87 ns and 0.13 ns; utilization 49.7% and 10.4% | `make check-clock-figures` |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage, the partition's suite bench, the refill proof, constraints by mode,
the frozen outline with 30 um outer channels, the flow of both levels to GDS with one ECO round
each and the views, the clean `make signoff` with SIGNOFF PASS at both levels and every own check,
the top's release run, the integration notes (*ESCOLAR-FE integration notes*), the power and IR
pictures, CI.

Since the hand-off of the clean build (commit `a66088e`):

- The partition's design bench is the suite `beam_partition_suite_tb`: the top's ten runs with the
  partitions where they stand, and the partition bench's run `partition_resets`, which drives the
  partition's ports in ways that the top's ports can't (*ESCOLAR-FE design plan*, Testbench). A
  release counts it. The partition bench's check of the peak memory's pins, which looks inside the
  partition, stays in the extra bench, which counts at sign-off only. CI now runs the partition's
  bench as well.
- Synthesis's build stamp leaves the design description's bench out, so a bench change no longer
  restarts both layouts. The new stamps were written once over the clean build's databases, with
  `make -t`, since no input of any stage changed.
- `make release` runs the release bars at both levels, each into `build/release/`.
- The partition's sign-off run, both release runs and every own check were run at commit
  `f73b78c` (run record *Release runs of both levels*).

Open:
- The partition's release bar for mutants over all modules: 25 of 30 (83.3%) against 85%, short
  by one. The five survivors change no port of the partition: two are proved to change none, one
  is argued from the RTL, one changes a window's ready flag only in cycles where the schedule does
  not use it (simulated at every start phase), and one writes a peak memory word after an abort
  that the next start overwrites before any readout, which only the memory's pins show, where a
  design bench may not look (run records *Partition mutant draw at a release* and *Release runs of
  both levels*). No run or probe found a way to show one of the two unproved ones at a port, and
  the design and the draw are not changed to remove a mutant.
- Density in DRC was not checked in any run.

Known weaknesses:
- Flat hold has 0.024 ns of margin at the fast corner, inside the top at a scan data input of
  `u_result_merge`, where the top's own sign-off reads +0.064 ns. On the worst path out of a
  partition the top's sign-off reads +0.086 ns and flat timing +0.071 ns, so the early derate of
  0.91 on the partition's model no longer covers it fully at the fast corner.
- The partition's timing model carries one delay per arc, its late one. The early derate of 0.91
  was derived on partition_13_eco5 (worst ratio 0.914 at the fast corner) and was not derived
  again for partition_15_eco1.
- The ECO rounds that add cells see the nets they change without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104).
  `repair_timing`'s own size-up move crashed on a routed database here, so setup sizing is the
  project's own loop (`flow/lib/sizing.tcl`).
- The flow's mode-free constraints time the scan inputs at the core period. The top's route stage
  read -0.251 ns on them, and its ECO round sizes with the scan inputs held low, as the functional
  and BIST modes hold them; sign-off times them only in the shift mode.
- Four mutants of the partition's draw survive even with the extra bench, and five by the design
  bench alone, none of which changes what reaches a port; one more mutant's proof of no effect is
  close to the prover's time limit, so the partition's control draw moved by one between the
  sign-off and release runs of one commit (17 and 18 of 20).
- The partition's clock tree has 0.56 ns of skew at sign-off (0.36 ns before it was made
  shallower), and the SRAM clock pins lead the partition's registers by 0.43 to 0.59 ns at the
  slow corner, not the plan's 0.8 ns (DR-09); the SRAM pins' hold passes at sign-off at every
  corner.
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
lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the
partition through global placement with its constraint and floorplan checks, and `signoff run
--early` on both levels.

`make signoff` builds both levels from a clean checkout to GDS, runs `signoff run` on the partition
beside the top's build and then on the top, and then the project's own checks: the scan flush of
every chain, the four-state reset run, memory BIST on the final netlist, the power figures with the
SRAM select toggles, the share of gated flops, flat timing across both levels, utilization, skew and
insertion delay per level, TopMetal2 spacing and the full-load IR maps. On the build machine (15
cores) the clean run took 1 h 56 min to build both levels, 45 minutes for the partition's sign-off beside the
top's build, 72 minutes for the top's sign-off at `-j 14` and about 30 minutes of own checks, about
3 h 40 min in all when each step follows the one it needs; the stage times are in its run record. After a change that moves a level's main figures (cells, area, power, wire length,
slack), `make signoff SIGNOFF_FLAGS=--record` writes them to `runs/signoff.csv`, which must then be
committed, since sign-off's `record` check holds every later run to them. `make release`, after
`make signoff`, runs `signoff run --release` at both levels side by side into `build/release/`
(the top's run reads the partition's sign-off run); at commit `f73b78c` the partition's release run
took 46 minutes at `-j 6` and the top's 35 minutes at `-j 14`, one after the other, and `make
release` itself, run once more at commit `a2dae6c`, took 47 minutes with the same verdicts. `make own-faults` shows each own check failing on a
damaged input. `make handoff` collects each level's GDS, LEF, Liberty and SPEF at three corners,
netlist and constraints in `build/handoff/`, with a checksum of every file; none of them is
committed, and it ran on the clean build above and again at commit `f73b78c`.

Other targets: `make partition` (through its ECO rounds, each of which takes its parasitics from
`signoff run --only parasitics` on the layout before it, and its views, which take sign-off's
extraction of the hand-off layout), `make top` (likewise, with one round), `make proof`,
`make early`, `make pictures`, `make routed-pictures`, `make ir-pictures`. Every stage reruns when
the content of its inputs changes, and `build/` holds every generated file (it may be a link to a cache folder). `designs/beam_partition.json` is generated
from `design.json` by `scripts/partition_design.py`, and CI fails when it is stale.
