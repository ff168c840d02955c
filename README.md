# ESCOLAR-FE

ESCOLAR-FE is the maximum-likelihood broadband flow estimator of a cardiovascular research
scanner's receive-processing chip. For each of four parallel receive beams and each 16-sample depth
gate it tests 128 velocity hypotheses against an ensemble of 8 pulses, keeps the hypothesis with the
most coherent energy, and reports it with its log power. It is built on IHP SG13G2 at 100 MHz as
four copies of the hardened partition `beam_partition` (five SRAMs each) and the top level
`escolar_fe`, which holds the shared logic.

![escolar_fe routed: four partitions in a row around the top logic, under the TopMetal2 supply straps](doc/images/escolar_fe_routed.png)

The routed partition is in `doc/images/beam_partition_routed.png`, and the static drop of both levels
at 1.25 times full load in `doc/images/ir_vdd.png` and `doc/images/ir_vss.png` (top_21_eco1 with
partition_15_eco1).
`scripts/routed_picture.py` draws the layouts from the hand-off GDS (`make routed-pictures`), and
`scripts/ir_pictures.py` the drops from both levels' sign-off runs (`make ir-pictures`). What chip
integration needs is in *ESCOLAR-FE integration notes*.

Release 1.1 (top_21_eco1 with partition_15_eco1) is **signed off** and **declared at commit
`9e6481b` with one listed miss**. It fixes release 1.0's hand-off timing views and the top's port
buffers on the same partition layout, and builds the top again from its floorplan on the new views.
Its runs, at that commit (run record *Clean build, sign-off and release runs of release 1.1*):

- one `make signoff` from a fresh clone into an empty build folder, without a break, rebuilt both
  layouts byte for byte and gave **SIGNOFF PASS at both levels** (partition 30 checks, top 31) with
  **every own check passing**, among them flat timing across both levels, which also holds every
  partition pin's slack on the views to flat timing's;
- the partition's release run gives **SIGNOFF FAIL on one bar**, as at release 1.0: its design
  bench catches 25 of 30 drawn mutants (83.3%) where a release wants 85%, and every other check
  passes. The five survivors change no port of the partition (Open, below);
- the top's release run gives **SIGNOFF FAIL on `levels` alone**, which reads the partition's
  release verdict; every other check of the top passes at the release bars, its mutant draw
  among them.

Release 1.0 (top_19_eco1 with partition_15_eco1) was declared at commit `f73b78c` with the same
miss. `signoff/pending` is empty. What changed since release 1.0 is listed under Status, below,
and in the run record *Hand-off timing views and port buffers*.

## Targets and results

Every figure below is from the clean `make signoff` at commit `9e6481b` (build folder of that run)
and the release runs beside it, on partition_15_eco1 and top_21_eco1: sign-off figures from each
level's sign-off and release runs, own-check figures from `make check-*` in that `make signoff`,
which read each level's extraction and drop maps from those sign-off runs. They equal the figures
of the runs at commits `634c08c` and `4c4d7fc` on the working build's copies of the same layouts
(run record *Hand-off timing views and port buffers*), and `runs/signoff.csv` holds top_21_eco1's.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | top: 10 of 10 runs; partition: 11 of 11 runs of its suite (the top's runs and `partition_resets`) | partition release run, top sign-off run |
| bench on synthesized and final netlists | pass | pass at both levels | partition release run, top sign-off run, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload`, partition release run and top sign-off run |
| bench time | 40 s for all runs | top 30.3 s, partition suite 28.5 s, on a loaded machine | release 1.0's release runs, bench (bench and RTL unchanged since) |
| coverage | 90% of lines and branches | 99.3% lines, 98.8% branches (top); 98.9% and 98.5% (partition), each by its design bench | partition release run and top sign-off run, coverage |
| mutants, top draw | 85% of 30, 70% of 20 in control at a release | 26 of 30 (86.7%), 16 of 20 (80%) | top sign-off and release runs |
| mutants, partition draw | 85% of 30, 70% of 20 in control at a release | **25 of 30 (83.3%): missed by one mutant**, 18 of 20 (90%); sign-off, with the extra bench: 26 of 30, 17 of 20 | partition release run; partition sign-off run |
| cells | partition at most 36,000 and top at most 20,000 (locked) | 23,543 synthesized, 30,329 placed (partition); 8,756 synthesized, 14,246 placed (top) | partition release run, top sign-off run, size and placement |
| die area | partition at most 2,400,000 um<sup>2</sup>, top at most 12,940,000 um<sup>2</sup> (locked) | 2,396,984 and 12,931,858 um<sup>2</sup> | partition release run, top sign-off run, goals |
| die | 5:1, outer channels at most 30 um | 8,041.1 x 1,608.2 um, 30 um channels | *ESCOLAR-FE design plan*, Frozen outline |
| partition setup, recovery, hold | no negative slack | setup +0.688 ns (slow), recovery +0.726 ns (slow), hold +0.063 ns (fast) | partition release run |
| partition slew, capacitance, fanout, port buffers | Liberty limits, a buffer at each port | pass | partition release run |
| partition DRC, LVS, antenna, routing, crossings, equivalence, IR, grid, clocks | clean | pass (DRC without density); IR 0.10% (VDD), 0.06% (VSS) against 0.6% | partition release run |
| partition power, full-load window | | 38.65 mW with SRAMs (est.) | partition release run |
| top setup, recovery and hold in func, shift and mbist | no negative slack | setup +0.737 ns (func, slow), recovery +3.497 ns (shift, slow); hold +0.037 ns (fast) | top sign-off run |
| top antenna, slew, capacitance, fanout, port buffers | clean | pass | top sign-off run |
| top structure, equivalence, crossings, placement, grid, parasitics, clocks, sdc, constrained, exceptions, levels | clean | pass | top sign-off run |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.71% (VDD) and 0.36% (VSS) against 1%; 161.7 mW at full load with the partitions (est.) | top sign-off run |
| idle power, standard cells | at most 15% of full load | 5.94 mW against 121.87 mW, 4.87% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 35.50 mW, 29.13% | `make check-power` |
| SRAM power beside them | | 40.44 mW at full load, 10.12 mW with one beam, 0.01 mW idle (est.) | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.99% of 22,535 | `make check-gating` |
| scan flush, 11 chains, partition clocks stopped | pass | pass, through the top's scan output gates | `make check-scan` |
| no unknown control output after reset (Icarus) | pass | pass | `make check-xreset` |
| memory BIST on the final netlist | pass | pass on all 20 SRAMs, done at cycle 10,260 | `make check-bist-netlist` |
| TopMetal2 spacing (TM2.bR) | 5 um | no violation, closest wide pair 7.28 um | `make check-tm2-spacing` |
| static IR drop at 1.25 x full load | 2% per rail | levels' worst points summed 1.02% (VDD), 0.53% (VSS); on the map of both levels added 0.89% (VDD, in the top area) and 0.48% (VSS, in `u_beam2`) | `make check-ir-maps` |
| flat timing over both levels | no negative slack | hold +0.022 ns (fast, every mode), +0.031 ns on paths out of the partitions; setup +0.435 ns (func, slow); recovery and removal met | `make check-flat-timing` |
| partition views against flat timing | no pin more optimistic | worst view minus flat on any partition pin, setup / hold: -0.013 / -0.003 ns (slow), -0.009 / -0.004 ns (typical), -0.006 / -0.002 ns (fast), every mode | `make check-flat-timing` |
| top view's clock-tree arcs against flat timing | within 0.01 ns | clk 2.706 to 4.524 ns against 2.700 to 4.516 ns (slow), 1.149 to 2.178 ns against 1.153 to 2.183 ns (fast), the partitions' registers included | `make check-flat-timing` |
| port buffer beside each signal pin | 30 um at the top, 80 um in the partition | top 17.2 um (north), 23.1 um (south, a hold delay cell), 21.1 um (west, `ring_out[5]` at 10.6 um); partition 71.2 um (east) | `make check-port-buffers` |
| clock per level (slow) | | partition: insertion 1.56 ns mean, skew 0.60 ns, SRAM clock pins 0.43 to 0.59 ns ahead of the registers (read paths +1.963 ns, SRAM input hold +0.327 ns; +0.044 ns at fast); top: clk insertion 4.15 ns, skew 0.39 ns, ring_clk 1.84 ns and 0.14 ns; utilization 49.7% and 10.3% | `make check-clock-figures` |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels (frozen),
the testbench with coverage, the partition's suite bench, the refill proof, constraints by mode,
the frozen outline with 30 um outer channels, the flow of both levels to GDS with one ECO round
each and the views, release 1.1's hand-off timing views and port buffers, the clean `make signoff`
of release 1.1 with SIGNOFF PASS at both levels and every own check, both levels' release runs
(each with its listed miss, below), the integration notes (*ESCOLAR-FE integration notes*), the
power and IR pictures, CI.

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

Since release 1.0 (run record *Hand-off timing views and port buffers*):

- Each level's Liberty views are merged from `write_timing_model` at four clock and four data
  slews into tables indexed by them, with checks that hold the level's own variation and 0.02 ns
  of guard band, and clock-tree-path arcs that give the earliest and latest register arrival, the
  partitions' registers included at the top. The top derates the partition's model by the early
  share that its view states, and its inputs get no driving cell in the views' session.
- The top's port buffers are fixed in the free slot nearest their pins before any legalization
  (`ring_out[5]` from 461.3 to 10.6 um, and its output capacitance from 0.1337 to 0.0010 pF).
- The top was built again from its floorplan on the new views (top_21_eco1), and its sign-off run
  with `--record` wrote its new figures to `runs/signoff.csv`.
- New own checks and figures: flat timing compares every partition pin's slack on the views with
  flat timing at slow, typical and fast, and the top view's clock-tree arcs with flat timing's
  register arrivals; `make check-port-buffers` measures every pin's distance to its buffer; the
  clock figures give the SRAM read paths' and inputs' slacks. Each was seen to fail on a damaged
  input (`make fault-flat-views`, `fault-clock-views`, `fault-port-buffers`,
  `fault-clock-figures`, run one by one on top_21_eco1's views and layout).
- The plan takes the built SRAM clock lead, and the IR pictures give the figure held to the limit.
- The clean `make signoff` from a fresh clone of commit `9e6481b` ran without a break in 3 h 59 min
  and repeated both layouts byte for byte; both release runs were made beside it (run record
  *Clean build, sign-off and release runs of release 1.1*).
- `make release` now starts the top's release run once the partition's has ended, since the top's
  `levels`, `drc` and `lvs` read the partition's release run beside it.

Open:
- The top's release run fails `levels` alone, because the partition's release run fails its
  mutant bar (next item); every other check of the top passes at the release bars.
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
- Flat hold has 0.022 ns of margin at the fast corner, inside the top, and 0.031 ns on paths out of
  the partitions, where the top's flow now repairs hold on the views, which read no more optimistic
  than flat timing and up to 0.006 ns below it (run record *Hand-off timing views and port
  buffers*).
- The partition's timing view gives each arc its late delay only, since OpenSTA reads one arc of a
  kind between two pins. Its early behaviour reaches the top as an early derate of the partition's
  model per corner (0.911 slow, 0.904 typical, 0.898 fast), derived from the early share that each
  view states for partition_15_eco1, with 0.005 of guard band. A new partition layout needs those
  figures derived again; flat timing fails where they no longer cover it.
- The top's clock trunks deliver 0.94 ns of slew (slow) to `u_beam3`'s clock pin and 0.42 ns
  to `u_beam0`'s, against 0.06 ns at the inner partitions. The views now time that slew, which
  costs those partitions' outputs about 0.2 ns of clock-to-output at slow.
- The views' recovery check on `rst_n` counts without the partition's clock insertion, for the
  top's absolute bound on its reset bypass in `shift`, so in `func` it reads about 1.1 ns
  pessimistic at slow. The top's view keeps `write_timing_model`'s checks for its resets,
  `test_mbist_start` and the static test controls.
- The ECO rounds that add cells see the nets they change without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104).
  `repair_timing`'s own size-up move crashed on a routed database here, so setup sizing is the
  project's own loop (`flow/lib/sizing.tcl`).
- The flow's mode-free constraints time the scan inputs at the core period. The top's route stage
  read -0.251 ns on them, and its ECO round sizes with the scan inputs held low, as the functional
  and BIST modes hold them; sign-off times them only in the shift mode.
- Four mutants of the partition's draw survive even with the extra bench, and five by the design
  bench alone, none of which changes what reaches a port; one more mutant's proof of no effect is
  close to the prover's time limit, so the partition's control draw moves by one between runs on
  one layout (18 of 20 in release 1.0's release run, 17 of 20 at commit `4c4d7fc` and 18 of 20 at
  `9e6481b` in release 1.1's).
- The partition's clock tree has 0.56 ns of skew at sign-off (0.36 ns before it was made
  shallower), and its SRAM clock pins lead the registers by 0.43 to 0.59 ns at slow, less than the
  0.8 ns first planned. The plan now takes that lead (*ESCOLAR-FE design plan*, Clocking). The SRAM
  inputs' hold has +0.044 ns at fast in the own check's session and +0.063 ns at sign-off.
- The partition's port buffers stand up to 71.2 um from their pins (median 32.5 um over its 105
  signal ports, and 57 of them beyond the top's 30 um), where legalization moved them among the
  pin band's cells. Release 1.1 keeps the partition's layout, so they stay there; its next build
  fixes them beside the pins before legalization, as the top's now are. The wire from each pin to
  its buffer is in the partition's extraction, so its sign-off, its views and flat timing time it.
- A stricter copy of the kit's antenna deck, which gives no credit to a diode that only a higher
  metal joins, finds two nets inside the partition over the ratio of 200 (205.3 into an SRAM input
  of `g_bank[0]`, 201.3 into a scan flop of `g_lane[2]`), in the partition's cell that all four
  copies share, and none at the top. Sign-off's antenna check passes both levels. It was run once, by hand, as a probe
  (run record *Clean build, sign-off and release runs of release 1.1*), and is no own check.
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
insertion delay per level, TopMetal2 spacing, the full-load IR maps and the port buffers' distances
to their pins. On the build machine (15 cores), release 1.1's clean run took 2 h 0 min to build both
levels, 54 minutes for the partition's sign-off beside the top's build, 88 minutes for the top's
sign-off at `-j 14` and 31 minutes of own checks, 3 h 59 min in all; the stage times are in its
run record. After a change that moves a level's main figures (cells, area, power, wire length,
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
