# Sainfoin-FTR

Sainfoin-FTR is the memory-ordering fence tracker of a 400G coherent-attached RDMA NIC. It sits
between the transmit engine (west) and the coherent link layer (east), gives every 64-bit write
descriptor a transaction tag, issues it east and retires it when the host returns the tag in a
global-observation acknowledgment. It holds snoops to lines with pending writes until their GO
arrives, holds flag writes until the older epochs of their domain drain, and reports fence
completion. The block takes one line write and retires one GO per cycle at 800 MHz in ASAP7.

The design is a hierarchy: the top `fence_tracker`, four hardened `line_slice` partitions (eight
128x64 single-port macros each) and one hardened `epoch_engine` (three 128x64 and one 64x64
register-file macros). The specification, interface, floorplan and review table are in `doc/`.

![fence_tracker placed](runs/fence_tracker_placed.png)

The top placed at SS, with the epoch engine on the west edge, the four slice lanes, the east and
south strips of top logic and the free north tenth (run `fence_tracker-20261223-2202`).

## Status

The design is **not signed off**. Every level is synthesized and placed at full size on its own
floorplan at the real clock. Clock trees, routing, GDS, the full `signoff run` and the hand-off views
are not built yet, so most targets below are open. RTL freeze has not been declared.

The figures below come from commit "README; placement reruns on new partition views; top names its
partitions" and the runs named in the table, which are rows of `runs/runs.csv`. Placement timing uses ideal clocks and placement parasitics.
The macros have typical-only Liberty views, so every figure that involves a macro path is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.58% | bench `+test=workload` |
| GO rate | at least 99% | 99.60% | bench `+test=workload` |
| Plain write, west to east | at most 7 cycles | 4 | bench `+test=latency` |
| Snoop miss, east to east | at most 6 cycles | 5 | bench `+test=latency` |
| Setup at SS, func, placed | WNS no worse than -0.062 ns at placement | line_slice +0.001, epoch_engine +0.009, fence_tracker +0.010 ns | `line_slice-20261223-2153`, `epoch_engine-20261223-2156`, `fence_tracker-20261223-2202` |
| Setup and hold, routed, every mode and corner | 0 or better | not run | |
| Utilization | 52% slices, 54% engine | 52.2%, 54.4% | same placement runs |
| Channel between partitions | at most 12 um | 10.776 um (west), 2.16 um (between slices) | `fence_tracker-20261223-2202` |
| SLVT share of cells | at most 35% | 16.2%, 12.0%, 11.8% | same placement runs |
| Static IR drop | 1.0% each partition, 2.0% top | not run | |
| Cells, placed total | about 111,000 (estimate) | about 170,500 | same placement runs |
| Mutants caught (bars 26 of 30, 14 of 20) | every level | line_slice 29 and 15, epoch_engine 27 and 17, fence_tracker 27 and 19 | `make ci` in a clean checkout |
| Scan chains | 12 | 12 stitched at placement; the top's six reset-synchronizer flops are on none | `make check-floorplan-LEVEL` |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 41,000 against 19,000).
The count is recorded, not met, and nothing was cut or added to move it.

## Open items

* The bench misses listed in `signoff/pending`: the order run's flag bound at other seeds, and the link
  run's rate check while one set is full at other seeds.
* Clock trees, routing, GDS, views, IR drop, DRC, LVS, the scan shift simulation, the four-state reset
  simulation and flat timing are not built or run yet.
* The top's reset synchronizers use flops with an asynchronous reset that have no scan twin, so
  `check_floorplan.py` reports the top as not fully scanned.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Debian's `rumur`
for the protocol models.

## Use

| Command | Result |
|---|---|
| `.ci/run` | the continuous-integration test, which runs `make ci` |
| `make ci` | model test, four-state simulation, lock, design, bench and mutants of every level, `line_slice` through placement with its log and floorplan checks, and `signoff run --early` on each level |
| `make signoff` | every level rebuilt to its GDS, partitions first, the full `signoff run` of each, then the project's own checks; `build/signoff/summary.txt` holds the outcome |
| `make place`, `make gds-LEVEL` | every level through placement, or one level to its GDS |
| `make synth-LEVEL`, `floorplan-`, `pdn-`, `global-place-`, `place-`, `cts-`, `groute-`, `final-`, `gds-`, `abstract-LEVEL` | one level through that stage |
| `make function-LEVEL` | `signoff run` of lock, design, bench and mutants for one level |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |
| `make scan-shift-LEVEL` | the scan shift simulation through every chain of a level's final netlist |
| `make flat-timing` | flat timing across the hierarchy from the levels' final netlists and parasitics |
| `make check-floorplan-LEVEL`, `check-final-LEVEL` | `scripts/check_floorplan.py` on a placed or a routed level |
| `make model` | the Murphi protocol models (outside CI) |

Builds go to `build/`, which may be a link to a cache folder. A stage reruns when the content of its
inputs changes.
