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

The routed base revision (layout `fence_tracker-20261228-0741`, drawn by
`make image-fence_tracker IMAGE_STAGE=final IMAGE_LAYERS=M7`) with the top's M7 routing: the engine on
the west edge, the four slice lanes, the steering in the west channel, the east strip, the south strip
and the free north tenth under its routing blockage. The partitions are drawn as their outlines.

## Status

The design at this commit carries the fix of review row F-3 (release credits in the epoch engine,
commits `546df60` and `246c142`) and is **not released**: its tops miss two items that release 1.1
met. `make signoff SIGNOFF_FLAGS=--record` ran at `a0aab5e` in a separate checkout whose build folder
held release 1.1's build, so stages with unchanged inputs were kept (`line_slice` to its clock tree)
and every other stage was rebuilt by `make`, with no stage run by hand (Release credits, run record).
Later commits change only documents, models and `signoff/pending`.

| Level | Sign-off at `a0aab5e` |
|---|---|
| `line_slice` | `SIGNOFF PASS`, 28 passed, and release run `SIGNOFF PASS`, 29 passed (layout `line_slice-20261228-0654`, the same figures as release 1.1) |
| `epoch_engine` | `SIGNOFF PASS`, 28 passed, setup +25.7 ps, hold +6.7 ps, mutants 29 of 30 and 19 of 20, and release run `SIGNOFF PASS`, 29 passed (layout `epoch_engine-20261228-0654`, die unchanged, utilization 58.8% routed) |
| `fence_tracker` | `SIGNOFF FAIL`, 28 passed, failed `electrical` (slew 64.3 ps at `u_slice0/go_tag[3]` against the slice view's 60 ps), open `ir` (tool row); setup +15.4 ps, hold +10.1 ps, mutants 30 of 30 and 20 of 20, DRC, LVS, `gatesim`, `goals` 5 of 5 passed (layout `fence_tracker-20261228-0741`) |
| `fence_tracker_rev2` | `SIGNOFF FAIL`, 28 passed, failed `electrical` (65.0 ps and 62.3 ps at two `u_slice0` inputs), open `ir`; setup +20.1 ps, hold +10.0 ps, mutants 30 of 30 and 20 of 20, `goals` 6 of 6, outline 77,675 um2 (layout `fence_tracker_rev2-20261228-0741`) |

Own checks in that run: `check-final` at every level, floorplan faults (21 cases, 0 wrong), four-state,
scan shift at every level and `top-ir` on both tops (1.02% on VDD, 1.19% on VSS) passed. Flat timing
failed on both revisions: setup misses by 7.0 ps and 6.4 ps at SS on paths from the engine's
`is_valid` register through the steering into `u_slice0`'s input buffer, where the tops' sign-off on
the partitions' views meets setup. Both misses and the electrical items are listed in
`signoff/pending`. The tops' release runs and the hand-off of this build were not run. `.ci/run`
passed from a clean clone of `a0aab5e` with an empty HOME (9 minutes, beside layout runs).

The sections below describe release 1.1, the last release.

Release 1.1 (commit `80fd904`) is the last release, and release 1.0 (commit `451f678`) the one before
it. Release 1.1 holds the fixes of the faults found at the ports (Design review, Port and crossing
faults, P-1 to P-8), each with a testbench case that failed before its fix, on the RTL of commit
`a41af66`, and the flow's changes since release 1.0: the scan stitch's chain ends, the tops' routed
hold repair and the last repair's threshold swap (commits `0feef81` to `0c06ac0`). `make signoff
SIGNOFF_FLAGS=--record` rebuilt every level from synthesis in a clean checkout of `80fd904`, with no
stage run by hand, and the release runs, hand-off and hand-off readback ran in the same checkout
(Release 1.1 from a clean checkout, run record). The design is **not signed off** in full: both
partitions give SIGNOFF PASS, and both revisions of the top give SIGNOFF OPEN with 29 checks passed
and only the static drop open, a fault of the tool listed in `signoff/pending`. An open item fails a
release run, so the tops' release runs fail on that item alone.

| Level | Sign-off | `signoff run --release` |
|---|---|---|
| `line_slice` | `SIGNOFF PASS`, 28 passed; setup +10.6 ps, hold +2.4 ps; mutants 29 of 30 and 19 of 20 with its own testbench as an extra bench (layout `line_slice-20261227-2348`) | `SIGNOFF PASS`, 29 passed; mutants 28 of 30 and 17 of 20, by the design's bench alone as a release counts them |
| `epoch_engine` | `SIGNOFF PASS`, 28 passed; setup +11.1 ps, hold +6.1 ps; mutants 29 of 30 and 20 of 20 (layout `epoch_engine-20261227-2348`) | `SIGNOFF PASS`, 29 passed |
| `fence_tracker` | `SIGNOFF OPEN`, 29 passed, on layout `fence_tracker-20261228-0034`; setup +24.8 ps at SS, hold +10.0 ps at FF, `gatesim` 24 of 24, mutants 30 of 30 and 20 of 20, DRC and LVS passed, `rebuilt` 1 of 1, `levels` 2 of 2, `goals` 5 of 5. Open: `ir` (5.06% and 4.93%, the tool row) | `SIGNOFF FAIL`, 30 passed, failed only `ir` (the open item); mutants 30 of 30 and 20 of 20 |
| `fence_tracker_rev2` | `SIGNOFF OPEN`, 29 passed, on layout `fence_tracker_rev2-20261228-0034`; setup +27.4 ps at SS, hold +10.0 ps at FF, `gatesim` 24 of 24, mutants 30 of 30 and 20 of 20, DRC and LVS passed, `rebuilt` 2 of 2, `levels` 2 of 2, `goals` 6 of 6, outline 77,675 um2. Open: `ir` (the tool row) | `SIGNOFF FAIL`, 30 passed, failed only `ir` (the open item); mutants 30 of 30 and 20 of 20 |

Every stage of the release build has the figures of the layouts signed off before it in the working
build (`line_slice-20261227-1211`, `epoch_engine-20261227-1035`, `fence_tracker-20261227-2118` and
`fence_tracker_rev2-20261227-2129`), whose tops were partly built by scripts run outside `make`, and
the base top's layout picture from the release build is the same, pixel for pixel; the earlier
files were not on the machine to be compared byte for byte. `.ci/run` passed from a clean clone of
`80fd904` with an empty HOME (6 minutes).

The project's own checks, in `make signoff` of release 1.1:

| Check | Result |
|---|---|
| Floorplan and layout (`make check-final-LEVEL`) | PASS at every level, 0 failures (utilization 54.3% and 55.4% in the partitions, 87.6% at both tops; SLVT 16.2% of 30,944, 11.0% of 42,005, 7.8% and 7.9% of 17,985 cells; channels of 10.80 um and 2.14 to 2.18 um; the second revision's ceded strip) |
| Floorplan faults (`make check-floorplan-faults`) | PASS, 21 damaged copies of the tops' layouts, each failing its own rule |
| Scan shift through every chain (`make scan-shift-LEVEL`) | PASS at every level on sign-off's netlists (3,655, 5,425, 1,715 and 1,715 bits) |
| Four-state reset simulation (`make four-state`) | PASS |
| Top static drop standing in for sign-off's (`make top-ir-TOP`) | PASS on both tops, 1.07% on VDD and 1.06% on VSS against 2.0% |
| Flat timing across the hierarchy (`make flat-timing`, `make flat-timing-rev2`) | PASS on both revisions: worst setup +11.1 ps at SS, worst hold +6.1 ps at FF, no violation in either mode |

RTL freeze is declared at commit "Partitions register their reset at the port, since placement showed
rst_n fan-out paths 134 ps short in the engine" (`1f98410`). Changes after freeze, each with its
reason:

| Commit | Change | Reason |
|---|---|---|
| `f55d69c` | each unit of the top takes the core reset from a register copy of its own | the top's first tree missed setup by 0.56 ns on the core reset's fan-out to the clock gates (review L-08, Top clock tree, first pass, run record) |
| `ef5000f` | the slice's snoop-queue arrays packed | sign-off's `rtl` check found 219 registers named differently from the RTL, because synthesis took the unpacked arrays as memories |
| `cd1c8e5`, `21f50a5` | flags no longer leave east in one order over all slices: no two slices hold flags of one domain, the merge takes flags freely, released flags stay out of the slices after a cycle in which `is_*` waited, and the domain check is registered | review L-07: a flag waiting for a way stopped every slice, and the workload's write rate was 97.35% and 98.09% at seeds 20 and 7 of 30 |
| `d3993e2` | the snoop credit check leaves out the grant shown in the judging cycle | review P-1: a snoop sent the cycle before its grant was answered, and the next legal snoop dropped |
| `d3993e2` | the set-conflict buffer offers the oldest entry that may try among the first entries of their sets | review P-2: an entry of a set with a freed way waited behind another set's entry, and with a flag at the head the descriptor input stopped |
| `e36ee9c`, `72ca658` | only a domain's released flags keep their release order, and an aged flag is picked without a credit | reviews P-3 (F-3) and P-8: a released flag that could not enter held back every later one, and the descriptor rate fell to 56% to 59% |
| `3ff269d`, `62041f0` | the core reset enters `hclk` through a synchronizer without a clear, `ERR_MASK` crosses as one word under a handshake and its core copy is cleared with the `hclk` reset, a query cut short by a core reset is sent again | reviews P-4 to P-7: a lost write answered OKAY, a one-cycle drop of an error output, an unknown error output after power-up |
| `a50b3d4` to `2134d41` | the aged flag's line compare moved off the paths into the slices' `wr_valid` | the tops' placement and clock tree read -38 to -51 ps at SS on these paths (Port and crossing fixes, run record) |
| `13214e5` | the slice keeps the outline that the top was planned with | the conflict buffer's pick made the slice's cells need a die of 13,357 um2 at 52%, against its goal of 13,260 um2 and the top's goal |
| `546df60`, `246c142` | the engine holds two release credits for each slice, passes over the domains whose first flag is for a slice with none, and releases without a ready; `fr_done` has a bit for each slice, and a dropped pick keeps its domain's turn | review F-3: a third flag released for a slice whose two buffered flags waited held every later release, then the flag queue and the descriptor input |

Outlines (cells and macros over the core, from the routed DEF):

| Level | Outline (um) | Utilization | Outline goal (um2) |
|---|---|---|---|
| `line_slice` | 249.102 x 52.920 | 52.7% at floorplan (the outline is held, so it lies above the 52% target), 54.3% routed | 13,182 of at most 13,260 |
| `epoch_engine` | 56.484 x 218.160 | 54% planned, 55.4% routed | 12,322 of at most 12,330 |
| `fence_tracker` | 332.586 x 259.740, with a north reserve of 26.19 | 86.7% at floorplan, 87.6% routed (own cells and partitions) | 86,386 of at most 86,390 |
| `fence_tracker_rev2` | 332.586 x 233.550 | 86.7% at floorplan, 87.6% routed (own cells and partitions) | 77,675 of at most 77,676 (its own goal) |

Figures name the run that made them (rows of `runs/runs.csv`, records in `runs/`). The SRAM and
register-file macros have one typical Liberty view, which the flow and sign-off use at SS, TT and FF
alike. The timing, slew and power figures below therefore rest on it in part and are marked as
estimates, and so are the partitions' and tops' Liberty views and every figure of the integration
notes that comes from them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.41% to 99.65% over seeds 1 to 30 (99.46% at seed 1) | 30-seed sweep on the RTL of `72ca658` (Bench seed sweep, run record), whose steering is proved equivalent to `39e9fec`; seed 1 again in sign-off |
| GO rate | at least 99% | 99.40% or more over seeds 1 to 30 | the same sweep; 99.49% at seed 1 in sign-off |
| Plain write, west to east | at most 7 cycles | 4 at every seed | `+test=latency` at seeds 1 to 30 in the same sweep |
| Snoop miss, east to east | at most 6 cycles | 5 at every seed | the same |
| Setup, every mode and corner, routed (estimate) | met | partitions +0.0106 and +0.0111 ns; tops +0.0248 and +0.0274 ns at SS; flat across the hierarchy +0.0111 ns | sign-off of release 1.1, layouts `line_slice-20261227-2348`, `epoch_engine-20261227-2348`, `fence_tracker-20261228-0034` and `fence_tracker_rev2-20261228-0034`, and `make flat-timing` |
| Hold, every mode and corner, routed (estimate) | met | partitions +0.0024 and +0.0061 ns at FF; tops +0.0100 ns at FF; flat +0.0061 ns | the same |
| Utilization | 52% slices, 54% engine | slice 52.7% at floorplan (outline held at its goal), 54.3% routed; engine 54.0% and 55.4% | `make check-final-LEVEL`, the same layouts |
| Channel between partitions | at most 12 um | 10.80 um (west), 2.14 to 2.18 um (between slices), routed | `make check-final-LEVEL` on both tops |
| SLVT share of cells | at most 35% | 16.2% and 11.0% in the partitions, 7.8% and 7.9% of the tops' 17,985 cells | `make check-final-LEVEL`, the same layouts |
| Static IR drop (estimate, from the typical power) | 1.0% each partition, 2.0% top | 0.431% slice, 0.523% engine; tops 5.06% and 4.93% by sign-off's solver (a fault of the tool), 1.07% and 1.06% by `make top-ir-TOP` | sign-off and that check, the same layouts |
| Coverage, lines and branches | at least 90% | 100% of lines and branches at every level | sign-off's `coverage` |
| Mutants caught (bars 85% of all, 70% of control) | every level | `line_slice` 29 and 19 of 30 and 20 with its own testbench as an extra bench, 28 and 17 by the design's bench alone (what a release counts), `epoch_engine` 29 and 20, `fence_tracker` 30 and 20 | partitions' sign-off and release runs, the tops' sign-off |
| Scan chains | 12 | 12 stitched; every chain shifts on the final netlists of every level (3,655, 5,425 and 1,715 bits at each top) | `make scan-shift-LEVEL` on sign-off's netlists |
| Cells, placed total | about 111,000 (estimate) | about 184,000 (4 x 30,944, 42,005 and 17,985) | the routed layouts (their `eco` rows in `runs/runs.csv`) |
| Write and snoop bounds, outline, pins of the second revision | as specified | met in both tops' sign-off (`goals` 5 of 5 and 6 of 6), outline 77,675 of at most 77,676 um2 | the tops' sign-off |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 42,000 against 19,000)
and the slices (about 31,000 each against 20,000). The count is recorded, not met, and nothing was
cut or added to move it.

## Open items

These stay open.

* The top's static drop with sign-off's solver, a fault of the tool listed in `signoff/pending`
  (5.06% on VDD and 4.93% on VSS against 2.0% on both tops of release 1.1, signoff 1.6d, tried again),
  with `make top-ir-TOP` standing in (1.07% on VDD and 1.06% on VSS on both).
* The link run's rate check at seeds 8 and 19 of 30, and its five-writes check at seed 27: nine
  writes held in one set within a round trip stop the in-order input (Link run, full-set phase, and
  Bench seed sweep, run records).
* The tops' slew at `u_slice0` inputs after the second detailed route (electrical, above 60 ps at
  one or two pins) and flat timing's setup misses of 7.0 ps and 6.4 ps into `u_slice0`'s input buffer,
  on the layouts of `a0aab5e` (`signoff/pending`).
* Review row F-10: while a flag waits for a way every other flag loses the engine's bypass (97.95% of
  the descriptor rate with one flag in 48 descriptors); it rests in the epoch engine's rules.
* Review row P-9: when a slice's credit comes back in the cycle in which a plain write to that slice
  waits on `is_*`, the skid rule of F-1 keeps released flags out in the next cycle and the write takes
  the credit, so a repeated pattern of that kind holds an aged flag back without limit.
* Sign-off's bench runs can't fail the P-5 and P-8 cases. P-5 fails only with the synchronizer
  model that resolves a changing input one edge late (`make bench-sync`, `make unit-regs-sync`),
  and the P-8 credit pattern is made only by the steering's testbench (`make unit-steer`). The three
  targets run in `ci-function` (Testbench cases of P-5 and P-8, run record).
* Mutant survivors in the partitions' draws. At a release, which counts the design's bench alone,
  `line_slice` keeps five (28 of 30 and 17 of 20, release run of release 1.2). Mutant 1 changes the
  default read of the set-conflict buffer's pick, which is used only when nothing is offered, so it
  is equivalent at the slice's ports. Mutants 9 and 91 change the upper entries of a slice's
  immediate-answer buffer, which holds eight answers; at the top the eight snoop credits and the two
  answers that the response merge holds leave at most six answers in a slice, so only the slice's own
  testbench catches them. Mutant 100 keeps a slice's input buffer out of reset, which shows only after
  a reset shorter than the eight-cycle minimum, and the slice's testbench catches it with resets of
  one to three cycles. Mutant 104 clears the GO queue's fourth entry when a push meets a pop of a full
  queue, which needs a fifth GO credit that the contract never gives. With the slice's testbench as an
  extra bench the slice catches 29 of 30 and 19 of 20. `epoch_engine` keeps 6 and 95 (29 of 30 and
  19 of 20), which the engine's own testbench does not reach either. Mutant 6 inverts the flag
  store's write clock, and a pop never reads the entry being written (Unit testbenches of the engine
  and the register file, run record). Mutant 95 loads the release output's registers in every cycle,
  which changes them only while `fr_valid` is low, when the top does not read them.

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
| `make ci` | model test, four-state simulation, the register file's and the steering's testbenches, the register file's and the top-level testbenches with the late synchronizer model, lock, design, bench, coverage and mutants of `line_slice`, `epoch_engine` and `fence_tracker`, `line_slice` through placement with its log and floorplan checks, and `signoff run --early` on those three levels (the second revision has the base revision's RTL and testbench) |
| `make signoff` | every level rebuilt to its GDS, the partitions side by side and then both revisions of the top, with the partitions' full `signoff run` beside the tops' builds; then the tops' two runs with the floorplan checks and the four-state simulation, then the checks that read sign-off's netlists, parasitics and power (scan shift, flat timing, the drop stand-in); `build/signoff/summary.txt` holds the outcome (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release`, `release-run-LEVEL` | `signoff run --release` on every level, or on one, into `build/signoff/release_LEVEL` |
| `make place`, `make gds-LEVEL` | every level through placement, or one level to its GDS |
| `make synth-LEVEL`, `floorplan-`, `pdn-`, `global-place-`, `place-`, `cts-`, `groute-`, `final-`, `gds-`, `abstract-LEVEL` | one level through that stage |
| `make function-LEVEL` | `signoff run` of lock, design, bench, coverage and mutants for one level |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |
| `make unit-regs` | the register file's own testbench in Verilator (the partitions' own testbenches run as extra benches of their sign-off) |
| `make unit-regs-sync` | the register file's testbench with a synchronizer model whose first stage takes a changing input one edge late at random, at 16 seeds (`UNIT_SYNC_SEEDS`) |
| `make bench-sync` | the top-level testbench with the same model, `+test=errors` at 8 seeds and `+test=resets_handshakes` at one (`BENCH_SYNC_RUNS`) |
| `make unit-steer` | the steering's own testbench with the top's flag bits, in Verilator |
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
