# Sainfoin-FTR

Sainfoin-FTR is the memory-ordering fence tracker of a 400G coherent-attached RDMA NIC. It sits
between the transmit engine (west) and the coherent link layer (east), gives every 64-bit write
descriptor a transaction tag, issues it east and retires it when the host returns the tag in a
global-observation acknowledgment. It holds snoops to lines with pending writes until their GO
arrives, holds flag writes until the older epochs of their domain drain, and reports fence
completion. The block takes one line write and retires one GO per cycle at 800 MHz in ASAP7.

The design is a hierarchy: the top `fence_tracker`, four hardened `line_slice` partitions (eight
128x64 single-port macros each) and one hardened `epoch_engine` (three 128x64 and one 64x64
register-file macros). The specification, interface, floorplan, review table and integration notes
are in `doc/`.

![fence_tracker routed](runs/fence_tracker_final.png)

The routed base revision of release 1.0 (layout `fence_tracker-20261226-1340`, drawn by
`make image-fence_tracker IMAGE_STAGE=final IMAGE_LAYERS=M7`) with the top's M7 routing: the engine on
the west edge, the four slice lanes, the steering in the west channel, the east strip, the south strip
and the free north tenth under its routing blockage. The partitions are drawn as their outlines.

## Status

Release 1.0 is commit `451f678`. Its `make signoff` ran from a clean checkout, beside the locked
limits and with nothing else on the machine, and `signoff run --release` ran on each partition of the
same build, beside the tops' builds (Clean sign-off run with the pin step, run record). The tops' release runs followed
in the same checkout, and `make handoff` and `make handoff-check` after them. The design is **not signed off** in full: both partitions give SIGNOFF PASS, also under the
release bars, and both tops give SIGNOFF OPEN with only the static drop check open, which the project
takes as a fault of the tool. The runs at `0a68e61` (Clean sign-off run at 0a68e61) and `bfd8a17`
(Release run from a clean checkout) gave the same layouts and figures.

| Level | `make signoff` at `451f678` | `signoff run --release` |
|---|---|---|
| `line_slice` | `SIGNOFF PASS`, 28 passed; setup +13.0 ps, hold +2.8 ps; mutants 30 of 30 and 17 of 20 with its own testbench as an extra bench (layout `line_slice-20261226-1141`) | `SIGNOFF PASS`, 29 passed; mutants 29 of 30 and 15 of 20, by the design's bench alone as a release counts them |
| `epoch_engine` | `SIGNOFF PASS`, 28 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20 (layout `epoch_engine-20261226-1141`) | `SIGNOFF PASS`, 29 passed |
| `fence_tracker` | `SIGNOFF OPEN`, 29 passed, only `ir` open (5.05% on VDD and 4.92% on VSS, a fault of the tool); setup +12.9 ps at SS, hold +10.1 ps at FF, `gatesim` 24 of 24, `mutants` 30 of 30 and 20 of 20 (layout `fence_tracker-20261226-1340`) | `SIGNOFF FAIL`, 30 passed, failed only `ir`, the open item above (a release run fails every open item) |
| `fence_tracker_rev2` | `SIGNOFF OPEN`, 29 passed, only `ir` open (5.05% and 4.92%); `rebuilt` passed; setup +14.9 ps at SS, hold +10.1 ps at FF, `gatesim` 24 of 24, `mutants` 30 of 30 and 20 of 20, outline 77,675 um2 (layout `fence_tracker_rev2-20261226-1340`) | `SIGNOFF FAIL`, 30 passed, failed only `ir`, as for the base revision (`rebuilt` passed) |

The layouts of this run equal those of the runs at `0a68e61` and `bfd8a17` and of the main checkout,
file for file (DEF and netlists of every level, the partitions' abstracts and Liberty; GDS but for its
dates), so the figures in `runs/` that name the earlier runs hold for them too.

The project's own checks in the same run:

| Check | Result |
|---|---|
| Flat timing (`make flat-timing`, `flat-timing-rev2`) | PASS in func and shift at SS and FF on both revisions: func setup +9.8 ps and +11.1 ps at SS, hold +27.5 ps at SS and +6.1 ps at FF, no violation at any of the 1,169 boundary pins |
| Scan shift through every chain (`make scan-shift-LEVEL`) | PASS at every level (3,586 and 5,425 bits in the partitions, 1,699 in each top) |
| Floorplan and layout (`make check-final-LEVEL`) | PASS at every level, 0 failures (outline, pins on their edges and in the pin file, channels of 10.80 um and less, partitions fixed, scan chains) |
| Top static drop standing in for sign-off's (`make top-ir-TOP`) | PASS on both tops, 1.03% on VDD and 1.09% on VSS against 2.0% |
| Hand-off read back in a fresh session (`make handoff-check`) | PASS at all four levels, after the tops' release runs in the same checkout |
| Four-state reset simulation (`make four-state`) | PASS |

`make signoff` ended "not signed off", for the tops' open `ir` rows alone. Every own check passed in the run itself.

The commits after `451f678` change no RTL and no layout. They add the testbench's directed cases for
review rows F-6 and F-8 (Design review, Review of the flag change), the flag rules of the pipeline
model (Protocol models), a routed repair at the top that judges slew at every corner in both modes,
the floorplan check of the ceded strip with its damaged copies (Floorplan check on the second
revision's routed layout, run record), and SPEF per corner, estimate notes and partition lists in the
hand-off (Hand-off readback, run record). Both tops were rebuilt from detailed route with the new
repair (runs `fence_tracker-20261226-1922` and `fence_tracker_rev2-20261226-1922`). The repair made the
same changes, and the routed and final DEF equal those of layout `-20261226-1340`.

`make signoff SIGNOFF_FLAGS=--record` then ran again in the working build at `73a7e22`, from 20:46 to
22:48 UTC on 2026-12-26 (the later commits change only the hand-off recipes and scripts, documents and the layout picture). It
was not a clean checkout. The partitions' release runs followed in the same build (22:57 to 23:30
UTC), SIGNOFF PASS with 29 passed each and the release's mutant figures (`line_slice` 29 of 30 and
15 of 20, `epoch_engine` 29 of 30 and 20 of 20). The tops' release runs were not repeated. The verdicts and figures equal those of
release 1.0: `line_slice` and `epoch_engine` SIGNOFF PASS, 28 passed, and both tops SIGNOFF OPEN, 29
passed, with only `ir` open. The top's mutants read 30 of 30 and 20 of 20 with the new cases, and
`runs/signoff.csv` came out unchanged. Every own check passed with the same figures, and so did the
new `make check-floorplan-faults` (19 damaged copies, each failing its own rule, and 2 intact
copies, which pass). `make model` passed all 24 runs (the
variant runs failing as they should), and `.ci/run` passed from a clean checkout of `73a7e22` with an
empty HOME (CI from a clean checkout, run record).

The tops' flow scales the partitions' setup arcs from global placement on
(Steering placement against the views, run record), which moved the steering for `u_slice0` next to its
pins and closed flat timing (func SS setup was -17.8 ps on the layout before). The earlier round of
the flag change and its sign-off figures are in the run record Tops after the flag change.

Sign-off's static drop check puts each partition's whole power at one node at the partition's centre
and reads 5.05% on VDD and 4.92% on VSS at the top, against 2.0%, again in the runs above. The project
takes this as a fault of the tool for this design: the row stands in `signoff/pending` with the
reason 'tool:', and `make top-ir-TOP` stands in for the check with the current at the partitions'
supply vias (Top power grid and bumps, run record).

The second revision cedes the north tenth of the outline (26.19 um of 259.74 um) and keeps every pin
of the base revision in place, the error outputs moved down to the new north edge. Its partitions are
the same GDS files, and its RTL is the base revision's, so both latency bounds are unchanged
(Floorplan, Second revision).

RTL freeze is declared at commit "Partitions register their reset at the port, since placement showed
rst_n fan-out paths 134 ps short in the engine" (`1f98410`). Changes after freeze, each with its
reason:

| Commit | Change | Reason |
|---|---|---|
| `f55d69c` | each unit of the top takes the core reset from a register copy of its own | the top's first tree missed setup by 0.56 ns on the core reset's fan-out to the clock gates (review L-08, Top clock tree, first pass, run record) |
| `ef5000f` | the slice's snoop-queue arrays packed | sign-off's `rtl` check found 219 registers named differently from the RTL, because synthesis took the unpacked arrays as memories |
| `cd1c8e5`, `21f50a5` | flags no longer leave east in one order over all slices: no two slices hold flags of one domain, the merge takes flags freely, released flags stay out of the slices after a cycle in which `is_*` waited, and the domain check is registered | review L-07: a flag waiting for a way stopped every slice, and the workload's write rate was 97.35% and 98.09% at seeds 20 and 7 of 30; now 99.33% or more at seeds 1 to 30 (Bench seed sweep, run record) |

The change touched only the top's RTL, so the partitions keep their signed-off layouts and both
revisions were rebuilt from synthesis. It had a review of its own (Design review, rows F-1
to F-10), and the message model was extended to two slices and the engine's skid entry
(Protocol models).

Outlines at the stated utilization (cells and macros over the core, from the routed DEF):

| Level | Outline (um) | Utilization | Outline goal (um2) |
|---|---|---|---|
| `line_slice` | 249.102 x 52.920 | 52% planned, 53.4% routed | 13,182 of at most 13,260 |
| `epoch_engine` | 56.484 x 218.160 | 54% planned, 55.4% routed | 12,322 of at most 12,330 |
| `fence_tracker` | 332.586 x 259.740, with a north reserve of 26.19 | 87.4% (own cells and partitions) | 86,386 of at most 86,390 |
| `fence_tracker_rev2` | 332.586 x 233.550 | 87.4% at global route (own cells and partitions) | 77,675 of at most 77,676 (its own goal) |

Figures name the run that made them (rows of `runs/runs.csv`, records in `runs/`). The SRAM and
register-file macros have one typical Liberty view, which the flow and sign-off use at SS, TT and FF
alike. The timing, slew and power figures below therefore rest on it in part and are marked as
estimates, and so are the partitions' and tops' Liberty views and every figure of the integration
notes that comes from them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.33% to 99.65% over seeds 1 to 30 (99.42% at seed 1) | 30-seed sweep on the RTL of `21f50a5`, which `451f678` keeps (Bench seed sweep, run record); seed 1 again in `make signoff` at `451f678` |
| GO rate | at least 99% | 99.34% or more over seeds 1 to 30 | the same sweep; 99.43% at seed 1 in `make signoff` at `451f678` |
| Plain write, west to east | at most 7 cycles | 4 at every seed | `+test=latency` at seeds 1 to 30 in the same sweep |
| Snoop miss, east to east | at most 6 cycles | 5 at every seed | the same |
| Setup, every mode and corner, routed (estimate) | met | partitions +0.013 and +0.011 ns; base top +0.0129 ns in sign-off; flat +0.0098 ns (base) and +0.0111 ns (second revision) at SS | `make signoff` at `451f678` (Clean sign-off run with the pin step, run record), layouts `line_slice-20261226-1141`, `epoch_engine-20261226-1141`, `fence_tracker-20261226-1340` and `fence_tracker_rev2-20261226-1340` |
| Hold, every mode and corner, routed (estimate) | met | partitions +0.003 and +0.006 ns; base top +0.0101 ns at FF in sign-off; flat +0.0275 ns at SS and +0.0061 ns at FF on both revisions | the same run and layouts |
| Slew (estimate) | Liberty's 320 ps, clock pins 60 ps at TT, partition inputs 60 ps | met at every level in sign-off, at SS, TT and FF in func and shift (worst partition input 56.4 ps at SS) | the same run and layouts |
| Utilization | 52% slices, 54% engine | 53.4%, 55.4% routed | `make check-final-LEVEL` in `make signoff` at `451f678`, layouts `line_slice-20261226-1141` and `epoch_engine-20261226-1141` |
| Channel between partitions | at most 12 um | 10.80 um (west), 2.14 to 2.18 um (between slices), routed | `make check-final-fence_tracker` in `make signoff` at `451f678`, layout `fence_tracker-20261226-1340` |
| SLVT share of cells | at most 35% | 14.8% and 11.0% in the partitions, 5.1% of the base top's 16,611 cells | `make check-final-LEVEL` in `make signoff` at `451f678`, the same layouts |
| Static IR drop (estimate, from the typical power) | 1.0% each partition, 2.0% top | 0.431% slice, 0.523% engine; top 5.05% and 4.92% by sign-off's solver (a fault of the tool), 1.03% and 1.09% by `make top-ir-TOP` | `make signoff` at `451f678`, the same layouts (Top power grid and bumps, run record) |
| Coverage, lines and branches | at least 90% | 100% of lines and branches at every level | sign-off's `coverage` in `make signoff` at `451f678` |
| Mutants caught (bars 85% of all, 70% of control) | every level | `line_slice` 30 and 17 of 30 and 20 with its own testbench as an extra bench, 29 and 15 by the design's bench alone (what a release counts), `epoch_engine` 29 and 20, `fence_tracker` 30 and 20 | `make signoff` at `451f678` and its release runs (Mutants with the slice testbench, Mutants after the packed snoop queue and Mutants of the top after the flag change, run records) |
| Scan chains | 12 | 12 stitched; every chain shifts on the final netlists (3,586 and 5,425 bits in the partitions, 1,699 in each top) | `make scan-shift-LEVEL` in `make signoff` at `451f678`, the same layouts |
| Cells, placed total | about 111,000 (estimate) | about 179,000 (4 x 30,213, 42,005, 16,611) | the routed layouts of `make signoff` at `451f678` (their `eco` rows in `runs/runs.csv`) |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 42,000 against 19,000)
and the slices (about 30,000 each against 20,000). The count is recorded, not met, and nothing was
cut or added to move it.

## Open items

These stay open in release 1.0.

* The top's static drop with sign-off's solver, a fault of the tool listed in `signoff/pending`
  (5.05% on VDD and 4.92% on VSS against 2.0%), with `make top-ir-TOP` standing in (1.03% and 1.09%).
  It fails each top's release run.
* The link run's rate check at seeds 5, 8 and 9 of 30: nine writes held in one set within a round trip
  stop the in-order input (Link run, full-set phase, run record).
* Review rows F-3 and F-10: a released flag whose domain already has a flag in a slice holds back the
  later released flags, and while a flag waits for a way every other flag loses the bypass (97.95% of
  the descriptor rate with one flag in 48 descriptors). Both rest in the epoch engine's rules.
* Mutant survivors in the partitions' draws. At a release, which counts the design's bench alone,
  `line_slice` keeps six (29 of 30 and 15 of 20, release run of `451f678`). Mutants 9 and 91 change
  the upper entries of a slice's immediate-answer buffer, which holds eight answers. At the top, the
  eight snoop credits and the two answers that the response merge holds leave at most six answers in a
  slice, so only the slice's own testbench catches them. Mutant 101 keeps a slice's input buffer out
  of reset, which shows only after a reset shorter than the eight-cycle minimum, and the slice's
  testbench catches it with resets of one to three cycles. 95 and 110 are equivalent at the slice's
  ports, and 105 needs a fifth GO credit, which the contract never gives. With the slice's testbench
  as an extra bench the slice catches 30 of 30 and 17 of 20 (Mutants with the slice testbench, run
  record). `epoch_engine` keeps 6 (29 of 30), which the engine's own testbench does not reach either,
  since a pop never reads the entry being written (Unit testbenches of the engine and the register file, run record).
* The `hclk` registers reach their clock over 297.1 to 381.8 ps at SS, a spread of 84.7 ps (flat
  timing in `make signoff` at `451f678`, layout `fence_tracker-20261226-1340`). The earliest and the
  latest of them are both behind the copy gate, because the tree builder gives that gate one tree over
  registers strewn along the south and east strips. No target rests on it, and every
  `hclk` path meets setup and hold in sign-off and in flat timing.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Debian's `rumur`
for the protocol models.

Sign-off's static drop check at the top puts each partition's power at one node, which the project
takes as a fault of the tool for this design. Until it is fixed, `scripts/top_ir.tcl`
(`make top-ir-TOP`) stands in for that one item, and the item stays open in `signoff/pending`. The
project's other own checks cover what the command does not judge: flat timing, the scan shift
simulation, the four-state reset simulation and the floorplan and layout checks of `scripts/check_floorplan.py`.

## Use

| Command | Result |
|---|---|
| `.ci/run` | the continuous-integration test, which runs `make ci` in a clean checkout with an empty HOME |
| `make ci` | model test, four-state simulation, the register file's testbench, lock, design, bench, coverage and mutants of `line_slice`, `epoch_engine` and `fence_tracker`, `line_slice` through placement with its log and floorplan checks, and `signoff run --early` on those three levels (the second revision has the base revision's RTL and testbench) |
| `make signoff` | every level rebuilt to its GDS, the partitions side by side and then both revisions of the top, with the partitions' full `signoff run` beside the tops' builds; then the tops' two runs with the floorplan checks and the four-state simulation, then the checks that read sign-off's netlists, parasitics and power (scan shift, flat timing, the drop stand-in); `build/signoff/summary.txt` holds the outcome (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release`, `release-run-LEVEL` | `signoff run --release` on every level, or on one, into `build/signoff/release_LEVEL` |
| `make place`, `make gds-LEVEL` | every level through placement, or one level to its GDS |
| `make synth-LEVEL`, `floorplan-`, `pdn-`, `global-place-`, `place-`, `cts-`, `groute-`, `final-`, `gds-`, `abstract-LEVEL` | one level through that stage |
| `make function-LEVEL` | `signoff run` of lock, design, bench, coverage and mutants for one level |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |
| `make unit-regs` | the register file's own testbench in Verilator (the partitions' own testbenches run as extra benches of their sign-off) |
| `make scan-shift-LEVEL` | the scan shift simulation through every chain of a level's final netlist |
| `make flat-timing`, `flat-timing-rev2` | flat timing across the hierarchy from the levels' final netlists and parasitics, for each revision |
| `make top-ir-TOP` | the top's static drop with each partition's current at its supply vias (`scripts/top_ir.tcl`), standing in for sign-off's check |
| `make handoff`, `handoff-LEVEL` | the hand-off views of every level, or of one, in `build/handoff/LEVEL` (see the Integration notes) |
| `make handoff-check`, `handoff-check-LEVEL` | the hand-off views read back in a fresh session (`scripts/handoff_readback.tcl`), and both revisions' lists of partition views compared with each other and with the partitions' hand-off (`make handoff-check-partitions`) |
| `make pins-fence_tracker` | the base revision's pin order from its routed layout, in `build/fence_tracker/pins.csv`; the second revision places its pins from the committed copy `flow/fence_tracker/pins.csv`, and its sign-off's `rebuilt` check compares the two |
| `make check-floorplan-LEVEL`, `check-final-LEVEL` | `scripts/check_floorplan.py` on a placed or a routed level |
| `make check-floorplan-faults` | damaged copies of both tops' routed layouts, each of which must fail its own rule of `scripts/check_floorplan.py` |
| `make model` | the Murphi protocol models (outside CI) |

Builds go to `build/`, which may be a link to a cache folder. A stage reruns when the content of its
inputs changes.
