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

![line_slice routed](runs/line_slice_final.png)

A routed slice (run `line_slice-20261224-0413`): the eight macros stand in two columns of two at each
end, and the logic between them. The placed top, with the engine on the west edge, the four slice
lanes, the east and south strips and the free north tenth, is in `runs/fence_tracker_placed.png`
(run `fence_tracker-20261224-0424`).

## Status

The design is **not signed off**. Both partitions are routed to GDS and have had the full
`signoff run` in both modes: `SIGNOFF FAIL`, with setup, hold, DRC, LVS, equivalence, gate-level
simulation, crossings and coverage passing, and slews, the engine's IR drop, four router violations
and the RTL comparison in the slice failing, each listed in `signoff/pending`; `runs/signoff.csv`
holds their recorded figures, written by `signoff run --record` (`runs/partitions_signoff.rst`). The top is placed against
the routed partitions' views, but its first clock tree missed setup and hold by hundreds of
picoseconds and the run stopped at global route (`runs/fence_tracker_cts.rst`), so the top has no
routed database, GDS or sign-off run yet, and flat timing could not run. The items that fail stand in
`signoff/pending` with their figures.

RTL freeze is declared at commit "Partitions register their reset at the port, since placement showed
rst_n fan-out paths 134 ps short in the engine" (`1f98410`). Any later RTL change needs a reason from a
report, a review row or a failing test. Known RTL work after freeze: the flag that blocks the
issued-write merge (review L-07) and the top's reset fan-out to its clock gates.

Outlines at the stated utilization (cells and macros over the core, from the routed or placed DEF):

| Level | Outline (um) | Utilization |
|---|---|---|
| `line_slice` | 250.398 x 52.920 | 52% planned, 53.5% routed |
| `epoch_engine` | 56.484 x 218.160 | 54% planned, 55.4% routed |
| `fence_tracker` | 330.642 x 259.740, with a north reserve of 26.19 | top cells only |

Figures name the run that made them (rows of `runs/runs.csv`, records in `runs/`). The macros have
typical-only Liberty views, so every figure on a macro path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.42% (seed 1); 97.35% and 98.09% at seeds 20 and 7 of 30 | bench `+test=workload`, `runs/bench_seed_sweep.rst` |
| GO rate | at least 99% | 99.43% (seed 1) | bench `+test=workload` |
| Plain write, west to east | at most 7 cycles | 4 | bench `+test=latency` |
| Snoop miss, east to east | at most 6 cycles | 5 | bench `+test=latency` |
| Setup and hold, every mode and corner, routed | met | setup +0.016 and +0.014 ns, hold +0.007 and +0.005 ns in the partitions; top not routed | `runs/partitions_signoff.rst` |
| Slew | Liberty's 320 ps, clock pins 60 ps at TT | `line_slice` 67 pins over (592 ps at SS, a `scan_en` branch) and one clock pin at 64.6 ps; `epoch_engine` 31 pins (358 ps) | same |
| Utilization | 52% slices, 54% engine | 53.5%, 55.4% routed | `line_slice-20261224-0413`, `epoch_engine-20261224-0413` |
| Channel between partitions | at most 12 um | 10.78 um (west), 2.14 to 2.18 um (between slices), placed | `fence_tracker-20261224-0424`, `make check-floorplan-fence_tracker` (0 failures) |
| SLVT share of cells | at most 35% | 18.1%, 11.0% routed; top 9.0% after its tree | same runs |
| Static IR drop | 1.0% each partition, 2.0% top | 0.437% slice, 1.023% engine; top not run | same |
| Coverage, lines and branches | at least 90% | 100% of lines and branches at every level | `signoff run --only coverage` |
| Mutants caught (bars 26 of 30, 14 of 20) | every level | `line_slice` 29 and 14, `epoch_engine` 26 and 17, `fence_tracker` 28 and 19 | `make ci` in a clean checkout |
| Scan chains | 12 | 12 stitched; the partitions' chains shift 3,586 and 5,425 bits on their final netlists; the four-state simulation passes | `make scan-shift-LEVEL`, `make four-state` |
| Cells, placed total | about 111,000 (estimate) | about 174,000 (4 x 30,320, 41,984, 11,183) | routed partitions and the placed top |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 42,000 against 19,000)
and the slices (about 30,000 each against 20,000).
The count is recorded, not met, and nothing was cut or added to move it.

## Open items

* The top: after its tree the top's registers sit about 950 ps down a tree that the partitions'
  insertion delay (about 266 ps at SS) lengthens with delay buffers, while its clock gates hang near
  the root. Setup repair stalled at -555 ps on the core reset's fan-out to the clock gates' enables,
  and the reset input's 1.25 ns bound counts from that late mean arrival. The fix needs the top's
  reset distribution and its clock gates moved onto the balanced tree.
* Slews over the limit after routing in both partitions, and 4 router spacing violations on M4 between
  stacked macros in the slice, whose fix changes the slice floorplan (`runs/partitions_route.rst`).
* The bench misses listed in `signoff/pending`: the link run's rate check at 3 of 30 seeds and the
  workload's write rate at 2 of 30 seeds (review L-07).
* Flat timing, the scan shift simulation of the top's chains and the top's IR drop need the routed
  top. The second revision has not been started.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Debian's `rumur`
for the protocol models.

## Use

| Command | Result |
|---|---|
| `.ci/run` | the continuous-integration test, which runs `make ci` (30 minutes in a clean checkout with an empty HOME, on a machine busy with other runs) |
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
