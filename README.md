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

Release 2.0 is an area derivative of release 1.1: both levels laid out again on an outline at 52%
partition utilization, with spare cells, repeated clock trunks to the partitions, buffered reset trees
and every port buffer beside its pin (*ESCOLAR-FE design plan*, Outline of release 2.0; run records
*Outline, trees and spare cells of release 2.0* and *Clean build, sign-off and release runs of release
2.0*). Its top RTL also carries a repair of the memory BIST controls (run record *Memory BIST controls
of release 2.0*). A requested test waits until every beam has finished its ensembles. A start held
high through a core reset, or first sampled at the edge that ends it, starts no test, while one that
rises after the reset does. Both test ports enter the core through synchronizers that sample through a
core reset, and the mode's synchronized copy is the only one in the core. The partition's RTL and flow
are those of commit `62d8a3e`.

Its layouts are partition_20_eco1 and top_28_eco1. The partition's stages were built from a clean
clone of commit `edcd9cc`, whose partition inputs equal today's, and the top's from synthesis in a
clone of commit `b2609ac`, whose layout inputs equal `a8d39fc`'s. Both sign-off runs were then made
with `--record` by the Makefile's own commands, one level at a time, in a clone of commit `a8d39fc`
over that build folder, followed by every own check (the commits from `a8d39fc` to `fab62c5` change
documents, pictures and run records alone). They gave **SIGNOFF PASS at both levels** (partition 29
checks, top 30), and every own check passed. The partition's design bench then gained three memory
BIST tests, two of which must fail (run record *Memory BIST fail at the partition's ports*):
`make partition` built partition_20_eco1 again from synthesis at commit `1f9725b` in a new build
folder, with every recorded figure the same, and the partition's sign-off there gave **SIGNOFF PASS**
(30 checks) with the new bench. The top's RTL, bench and layout inputs are those of `a8d39fc`, and its
sign-off and the own checks were not run again. This is a working build and not the run of `make signoff` from a
clean checkout that signs a design off, so release 2.0 is **not declared**.

Release 1.1 (top_21_eco1 with partition_15_eco1) stays **signed off** and **declared at commit
`9e6481b` with one listed miss** (the partition's release mutant bar, 25 of 30). To rebuild it:

    git checkout 9e6481b
    make signoff        # in an empty build folder

A clean run of that command from a fresh clone repeated both layouts byte for byte and gave SIGNOFF
PASS at both levels (run record *Clean build, sign-off and release runs of release 1.1*).

## Release 2.0 against release 1.1

Release 1.1's figures are from the clean `make signoff` at commit `9e6481b`, and release 2.0's
from the working build's sign-off runs and own checks at commit `a8d39fc` (partition_20_eco1,
top_28_eco1).

| figure | release 1.1 | release 2.0 |
|---|---|---|
| die | 8,041.1 x 1,608.22 um, 12.93 mm<sup>2</sup> | 7,417.4 x 1,483.48 um, 11.00 mm<sup>2</sup> (14.9% less) |
| partition outline | 1,589.28 x 1,508.22 um | 1,716.00 x 1,383.48 um |
| channels | 30 um between the partitions of a pair, 50 um north and south | the same |
| utilization, partition / top | 49.7% / 10.3% | 51.94% / 22.21% of the top's rows |
| cells with spares, partition / top | 30,329 / 14,246 (no spares) | 31,336 (58 spare groups) / 13,690 (33 spare groups) |
| partition setup / hold (sign-off) | +0.688 / +0.063 ns | +0.726 / +0.087 ns |
| partition clock-pin slew at typical, port skew at slow | within 150 ps, 0.5 ns | 101.64 ps, 0.279 ns |
| top setup / hold (sign-off) | +0.737 / +0.037 ns | +1.261 / +0.041 ns |
| flat hold (fast) | +0.022 ns | +0.021 ns |
| power at full load, whole block (est.) | 161.7 mW | 164.41 mW; partition alone 39.78 mW |
| idle / one beam, standard cells | 4.87% / 29.13% | 3.49% / 27.95% |
| IR drop at 1.25 x full load, levels summed, VDD / VSS | 1.02% / 0.53% | 0.877% / 0.474% |
| clk insertion / skew at the top (slow) | 4.15 / 0.39 ns | 3.70 (3.58 to 3.81) / 0.228 ns |
| partition insertion / skew (slow) | 1.56 / 0.60 ns | 1.86 / 0.469 ns (aim 0.35 ns) |
| slew at the partition clock pins (slow) | up to 0.84 ns (`u_beam3`) | 0.028 ns at every pin |
| port buffers, farthest from its pin | top 23.1 um, partition 71.2 um | top 20.3 um, partition 10.7 um |
| strict antenna probe | partition 205.3 and 201.3 against 200, top none | nothing at either level |

## Targets and results of release 2.0

Figures are from partition_20_eco1 and top_28_eco1, in the working build's sign-off runs with
`--record` at commit `a8d39fc` and the own checks after them, unless a row names another run. The
bench, coverage and mutant figures of the partition are from its sign-off at commit `1f9725b`.

| target | limit | result | source |
|---|---|---|---|
| bench on RTL | pass | top: 11 of 11 runs; partition: 12 of 12 runs of its suite, with the memory BIST tests | both sign-off runs (the partition's at `1f9725b`) |
| bench on synthesized and final netlists | pass | pass at both levels | both sign-off runs, gatesim |
| ensemble cycles | at most 46,000 | 45,035 | bench run `workload` |
| coverage | 90% of lines and branches | partition 99.2% lines, 98.9% branches by its design bench; top 99.3% lines, 98.8% branches | both sign-off runs (the partition's at `1f9725b`) |
| mutants | 85% of 30, 70% of 20 in control (a release counts the design bench alone) | partition 26 of 30 (86.7%) and 19 of 20 (95%) at sign-off, 25 of 30 (83.3%) and 19 of 20 by the design bench alone (sign-off's notes; 25 of 30 in the release run at `62d8a3e`); top 26 of 30 (86.7%), 16 of 20 (80%) | both sign-off runs (the partition's at `1f9725b`), the partition's release run |
| cells | partition at most 36,000, top at most 20,000 (locked) | 23,543 synthesized, 31,336 placed (partition); 8,877 synthesized, 13,690 placed (top) | sign-off, size and placement |
| die area | partition at most 2,400,000 um<sup>2</sup>, top at most 12,940,000 um<sup>2</sup> (locked) | 2,374,052 and 11,003,565 um<sup>2</sup> | sign-off, goals |
| die | 5:1, outer channels at most 30 um | 7,417.4 x 1,483.48 um, 30 um channels | *ESCOLAR-FE design plan*, Outline of release 2.0 |
| partition utilization | 52% | 51.94% (621,835 um<sup>2</sup> of cells with spares over 1,197,175 um<sup>2</sup>) | `make check-clock-figures` |
| partition setup, hold | no negative slack | setup +0.726 ns (slow), hold +0.087 ns (fast), every mode | partition sign-off |
| partition clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 101.64 ps, 0.279 ns at slow | partition sign-off, clocks |
| partition slew, capacitance, fanout, DRC, LVS, antenna, routing, crossings, equivalence, IR, grid | clean | pass (DRC without density); IR 0.091% (VDD), 0.064% (VSS) against 0.6% | partition sign-off |
| partition power, full-load window | | 39.78 mW with SRAMs (est.) | partition sign-off |
| top setup, hold | no negative slack | setup +1.261 ns (func, slow), hold +0.041 ns (fast), every mode | top sign-off |
| top clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 67.62 ps; 0.078 ns (`clk`) and 0.160 ns (`ring_clk`) at slow | top sign-off, clocks |
| top routing, DRC, LVS, IR, power | clean | pass (DRC without density); IR 0.611% (VDD) and 0.315% (VSS) against 1%; 164.41 mW at full load with the partitions (est.) | top sign-off |
| idle power, standard cells | at most 15% of full load | 3.49% | `make check-power` |
| one-beam power, standard cells | at most 38% of full load | 27.95% | `make check-power` |
| SRAM select toggles, idle or disabled beam | none | 0 and 0 | `make check-sram-select` |
| flops behind clock gates | at least 90% | 98.97% | `make check-gating` |
| scan flush, four-state reset, memory BIST on the final netlist | pass | pass | `make check-scan`, `check-xreset`, `check-bist-netlist` |
| TopMetal2 spacing (TM2.bR), IR maps at 1.25 x full load | 5 um, 2% per rail | pass, closest wide pair 7.28 um; 0.877% (VDD), 0.474% (VSS) | `make check-tm2-spacing`, `check-ir-maps` |
| flat timing over both levels, views against flat | no negative slack, no pin more optimistic | pass: hold +0.021 ns (fast, every mode, the paths out of the partitions the worst), setup +0.465 ns (func, slow); views minus flat at most -0.0104 / -0.0149 ns at slow, setup / hold | `make check-flat-timing` |
| slew at each partition clock pin | 0.3 ns at slow | 0.028 ns at every pin | `make check-clock-figures` |
| port buffer beside each signal pin | 30 um at both levels | pass: top at most 20.3 um, partition 10.7 um | `make check-port-buffers` |
| spare cells | about 1% of each level's cells | partition 58 groups, 0.948%; top 33 groups, 1.050% | `make check-spare-cells` |
| strict antenna probe | nothing over 200 | nothing at either level (partition_20_eco1's GDS, and top_28_eco1's, which holds the partitions) | probe, run record |

## Status

Closed: specification and interface notes (`doc/`), reference model, RTL of both levels, the
testbench with coverage, the partition's suite bench, the refill proof, constraints by mode, the
flow of both levels to GDS with one ECO round each and the views, releases 1.0 and 1.1 (each
declared with its listed miss), the integration notes, the power and IR pictures, CI.

Memory BIST controls (run record *Memory BIST controls of release 2.0*, review rows BM-1 to BM-6):
a requested test waits until no beam is busy, no start is pending and the partitions have drained
their writes, so it never overwrites an ensemble. `test_mbist_start` and `test_mbist_enable` pass
synchronizers without a reset, which sample the ports through a core reset, and RF words stay
ignored from edge 3 after `rst_n` rises while the mode is held. The start's edge detector takes no
rise first sampled at or before edge 2, the edge that ends the core reset, so a start held high
through the reset or rising just before its end starts no test, and one first sampled at edge 3 or
later does. The mode's synchronized copy is the only one in the core and
at the partitions, and the port is bounded by 10 ns like `test_mbist_start` and listed as a
crossing. The bench run `mbist_traffic` covers all six rows, and its stages fail on the RTL before
each repair (the starts sampled first at edge 4 and at edge 1 pass on the RTL before their repairs too). The interface states when done rises and
that a test waits for `result_ready`, and the integration notes' tester sequence agrees.

Memory BIST fail at the partition's ports (run record *Memory BIST fail at the partition's ports*):
the partition bench's run `partition_resets` ends with three tests, with `seq_memory_enable` low
(must fail), high (must pass, so fail falls at the start) and high with a gap at bank words 64 and
up in the march's element 3 (must fail by the banks' comparison alone). Each checks done and fail
low from edge 4 after the edge that samples `mbist_start`, done at edge 10,249 after it, and both
held. The fail register cleared in every cycle but a start's, a fail register never cleared and the
banks' capture held at 0 (the partition's former control survivor 110) each fail the run; the RTL did
not change. The plan and the interface now give done at edge 10,250 after the edge at which
`mbist_start` rises, the 10,249th after the edge that samples it, as the RTL does.

Release 2.0 (run records *Outline, trees and spare cells of release 2.0* and *Clean build,
sign-off and release runs of release 2.0*):

- The outline is derived again for 52%: the partition 1,716.00 x 1,383.48 um and the die
  7,417.4 x 1,483.48 um, 5:1 with 30 um channels and 14.9% smaller than release 1.1's. The
  pin-side bank column stands 20 um from the far one, and the RF and result pins lie beside the
  two pockets that this leaves, which hold the write path and the result FIFO (DR-12).
  partition_20_eco1 is at 51.94%.
- Spare cells: groups of seven gates and two tie cells, fixed on free sites at the place stage
  (DR-13), listed and checked by `make check-spare-cells`.
- Port buffers are fixed beside their pins before legalization at both levels, and from the tree
  stage on the net between a port and its buffer is kept from repair; `make check-port-buffers`
  holds both levels to 30 um.
- Reset trees at both levels, and a placement slew limit of 0.6 ns on the partition's long nets.
- The top's clock trunks are repeated to every partition clock pin, and one buffer at the `clk` pin
  takes every load of the port.
- The partition's clock tree has a trunk buffer, 4-load distribution, sized gate buffers and no
  delay cell in its ungated branches, and its leaves, ungated gate buffers and distribution levels
  are grouped within the regions that the SRAMs leave. Its ECO round sizes for setup on sign-off's
  extraction, buffers SRAM inputs over 90% of their slew limit, puts a diode beside each SRAM input
  that is over the antenna margin when no diffusion is credited, and splits clock leaves over
  0.19 ns at slow.
- The top routes nothing on TopMetal1 over a partition (top_24_eco1's one short was a clock route
  net on TopMetal1 against a top VDD strap at `u_beam3`'s edge).
- Antenna repair keeps a 40% margin in the partition, and the strict antenna probe finds nothing
  on either level's GDS (R4-6).
- Both levels of release 2.0 were signed off with every own check in the working build of commit
  `a8d39fc` (partition_20_eco1, top_28_eco1): SIGNOFF PASS at both levels (partition 29 checks in
  74 minutes at `-j 6`, top 30 checks in 54 minutes at `-j 14`), and every own check passed. The
  partition, built again at commit `1f9725b` with the same recorded figures, gave SIGNOFF PASS there
  with the memory BIST tests in its bench (30 checks in 45 minutes at `-j 14`).

Open:
- Release 2.0 is **not declared**, since no `make signoff` from a clean checkout of `a8d39fc` has
  run. The working build's partition stages were built from a clean clone of commit `edcd9cc`, whose
  partition inputs equal `a8d39fc`'s (its ECO round again placed 171 SRAM input diodes and 57 hold
  buffers, as partition_20_eco1's did), and its top stages from a clone of commit `b2609ac`, whose
  layout inputs equal `a8d39fc`'s. The sign-off runs and own checks were the Makefile's commands run
  by hand in a clone of `a8d39fc`, the partition's beside the top's ECO round, so `make signoff`
  itself was not the command that ran. In that order flat timing and the clock figures first read
  top_27_eco1's extraction, which the top's sign-off had not yet replaced, and flat timing failed on
  6,022 unannotated nets; both were run again after the sign-off and passed, and the figures here are
  from those runs (`make signoff` runs them after the top's sign-off). Earlier clean builds of release 2.0's commits are in the run record
  *Clean build, sign-off and release runs of release 2.0*.
- The release runs (`make release`) were not repeated for `a8d39fc`. In the working build of
  `62d8a3e` the partition's release run gave SIGNOFF FAIL on `mutants` alone (25 of 30 by the design
  bench, 83.3% against 85%, release 1.1's five survivors) and the top's failed `levels` alone, which
  reads that verdict.
- The partition's clock skew is 0.469 ns at slow on partition_20_eco1 against the aim of 0.35 ns
  (0.60 ns in release 1.1, 0.555 ns on partition_17_eco1).
- Density in DRC was not checked in any run.

Known weaknesses:
- The partition's timing view gives each arc its late delay only, since OpenSTA reads one arc of a
  kind between two pins. Its early behaviour reaches the top as an early derate of the partition's
  model per corner (0.913 slow, 0.907 typical, 0.901 fast), derived from the early share that each
  view of partition_17_eco1 states, with 0.005 of guard band. partition_20_eco1's views state
  higher shares (0.9686, 0.9617, 0.9557), which give 0.915, 0.908 and 0.902 by the same rule, so
  the derates stand with a little more band; flat timing fails where they no longer cover it.
- Three gated groups of the partition have gate buffers beside their gates that drive leaves on
  both sides of the peak memory, since a gate buffer stands beside its 1x gate.
- The partition's ECO round sees the nets that it changes without wires (EST-0027), because this
  OpenROAD stops a repair on a mix of estimated and extracted parasitics (EST-0104). A split clock
  leaf would therefore get 0.12 ns more hold uncertainty in its hold repair (none was split in
  partition_20_eco1). `repair_timing`'s own size-up move crashed on a routed database here, so both
  levels' setup sizing is the project's own loop (`flow/lib/sizing.tcl`).
- The SRAM input diodes rest on OpenROAD's antenna reading with the diffusion credit removed, which
  flags 171 SRAM inputs and about a thousand other pins of the partition; the strict probe found
  only SRAM gates in this release's builds, so the standard-cell pins get no such diode. The diodes
  stand 22.8 to 111.1 um from their pins once legalized.
- The reset trees' leaves are `sg13g2_buf_2` cells over scattered registers; in partition_17 one
  drove 0.312 pF at 0.99 ns of slew at slow, inside the kit's 2.5 ns, with +0.68 ns of recovery slack.
- The top's spare groups stand in the top area and the channels, none in the 30 um gaps beside the
  outer partitions; a point of the gap between `u_beam0` and `u_beam1` is 992 um from the nearest
  group. Every spare and its tie nets carry `dont_touch`, which a metal-only ECO must clear first,
  and so do the nets between ports and their buffers.
- The top's core tree is delayed by the tree builder by about the partitions' latest register
  arrival, and the trunks then take delay buffers to meet it, so `clk` reaches the top's registers
  3.58 to 3.81 ns after the port at slow (top_28_eco1).
- The views' recovery check on `rst_n` counts without the partition's clock insertion, for the
  top's absolute bound on its reset bypass in `shift`, so in `func` it reads pessimistic at slow. The
  top's view keeps `write_timing_model`'s checks for its resets, `test_mbist_start`,
  `test_mbist_enable` and the static test controls.
- The flow's mode-free constraints time the scan inputs at the core period. The top's ECO round
  sizes with the scan inputs held low, as the functional and BIST modes hold them, and after its
  hold buffers reads a worst setup slack of -0.35 ns under those constraints (top_28_eco1; -0.17 ns
  in top_27's round), which was not traced to its path. After routing, top_28's worst path under them
  was `test_scan_in[6]` to `u_beam3` at -0.178 ns. Sign-off times the scan inputs only in the shift
  mode and reads +1.261 ns in `func` and +2.350 ns in `shift` at slow.
- Four mutants of the partition's draw survive even with the extra bench, and five by the design
  bench alone in a release run, none of which changes what reaches a port (run records *Partition
  mutant draw at a release* and *Release runs of both levels*). In the control draw, mutant 104
  (`mission_block` stuck at 0 in a bank arbiter's access) survives both benches.
- No output of the top shows a partition's fail: the top's controller raises every memory enable
  before a test, so the top's runs see `test_mbist_fail` low only, and a fault that held the top's
  fail flag at 0 would pass the top's bench (read from the bench, not run). The partition's tests
  that must fail rest on a deselected macro: with the enable low, on its output matching neither
  background (the kit's model holds its last read); with the gap, on the writes that the banks miss,
  about 475 cycles after element 3 starts and 445 before it reaches word 63.
- The refill proof covers one bank and its two windows, with the other six windows as a free input.
- `mbist_traffic` does not exercise the mode falling in the last cycles of a readout, nor a test
  requested while only the merge and output stage hold words with `result_ready` low. The interface
  does not bound how soon STATUS bit 5 falls after the mode falls while a test waits (the run allows
  the synchronizer and the status age). Its stages after a core reset release `rst_n` in mid-cycle
  only, start at edges 1 to 4 only (edges 1 and 4 also pass on the RTL before their repairs), drive no RF word
  at edges 1 and 2 in the mode, never provoke OVERRUN, RESTART or PULSE_ERROR there, judge an ignored
  word by the registers and the result output alone, and do not cover the mode changing during or
  just after the reset.
- `ring_clk` has no buffer at its pin. In top_28_eco1 its pin's net runs 4.16 mm to a delay buffer
  in the south channel under `u_beam0` and to its tree's root. Sign-off reads 0.76 ns of slew at the
  pin at slow and 1.06 ns at the root buffer's input at typical, its worst slew there, against the
  kit's 2.5 ns, and its electrical checks pass.
- The design bench's runs took 36 s together at the top in the sign-off run at `a8d39fc`, 40 s in
  the partition's suite in its sign-off run at `1f9725b` (49 s at `a8d39fc`), and 39 to 40 s at the
  top under load, where sign-off notes that over 40 s makes gate simulation and mutants slow; the
  partition's gate simulation of `mbist_traffic` takes about 18 minutes a start.
- The own power figures come from zero-delay simulation, so glitch power is not counted.
- The partition bench repeats the top bench's reference arithmetic (gate energies and the peak
  rule) rather than sharing it.
- `duplicates` lists the reset tree's grouping loop (`flow/lib/trees.tcl`) as the clock tree's
  (`flow/lib/clock.tcl`), the check scripts' closing lines, and the SRAM input diodes' placement
  beside the SRAM input buffers' in the partition's ECO round (`flow/beam_partition/eco1.tcl`);
  they were left, since a change to either library or to the round restarts the built layouts.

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
run record, and release 2.0's in its own. After a change that moves a level's main figures (cells, area, power, wire length,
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
