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
lanes, the east and south strips and the free north tenth, is in `runs/fence_tracker_placed.png`.

## Status

The design is **not signed off**. Every level is routed to GDS and has had the full `signoff run` in
both modes, on the databases of runs `line_slice-20261224-1016`, `epoch_engine-20261224-1004` and
`fence_tracker-20261224-1543` (repaired by `-1723`):

| Level | Verdict | Failing items |
|---|---|---|
| `line_slice` | `SIGNOFF PASS` | none (28 passed, after its power at the workload was recorded again at 39.46 mW for the new testbench's activity on the idle snoop bus) |
| `epoch_engine` | `SIGNOFF PASS` | none |
| `fence_tracker` | `SIGNOFF FAIL` | hold at FF (-2.9 ps on 5 AHB-Lite inputs), clock-pin slew (101 ps at the error registers), levels, record |

The top's own run came before its first record. The failures stand in `signoff/pending` with their
figures and causes. Sign-off 1.6d's drop check passes the same top at 1.41% on VDD and 1.06% on VSS
(`runs/top_power_grid.rst`). Flat timing across the hierarchy misses setup at SS by 82 ps on 329 paths from the engine through the top's steering into
the slices' inputs, which the top's timing on the partitions' views does not show.

RTL freeze is declared at commit "Partitions register their reset at the port, since placement showed
rst_n fan-out paths 134 ps short in the engine" (`1f98410`). Changes after freeze, each with its
reason:

| Commit | Change | Reason |
|---|---|---|
| `f55d69c` | each unit of the top takes the core reset from a register copy of its own | the top's first tree missed setup by 0.56 ns on the core reset's fan-out to the clock gates (review L-08, `runs/fence_tracker_cts.rst`) |
| `ef5000f` | the slice's snoop-queue arrays packed | sign-off's `rtl` check found 219 registers named differently from the RTL, because synthesis took the unpacked arrays as memories |

Known RTL work after freeze: the flag that blocks the issued-write merge (review L-07).

Outlines at the stated utilization (cells and macros over the core, from the routed DEF):

| Level | Outline (um) | Utilization |
|---|---|---|
| `line_slice` | 250.398 x 52.920 | 52% planned, 53.4% routed |
| `epoch_engine` | 56.484 x 218.160 | 54% planned, 55.4% routed |
| `fence_tracker` | 333.882 x 259.740, with a north reserve of 26.19 | 87.1% (own cells and partitions) |

Figures name the run that made them (rows of `runs/runs.csv`, records in `runs/`). The macros have
typical-only Liberty views, so every figure on a macro path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.42% (seed 1); 97.35% and 98.09% at seeds 20 and 7 of 30 | bench `+test=workload`, `runs/bench_seed_sweep.rst` |
| GO rate | at least 99% | 99.43% (seed 1) | bench `+test=workload` |
| Plain write, west to east | at most 7 cycles | 4 | bench `+test=latency` |
| Snoop miss, east to east | at most 6 cycles | 5 | bench `+test=latency` |
| Setup, every mode and corner, routed | met | +0.013 and +0.011 ns in the partitions; the top met on the partitions' views; flat -0.082 ns at SS | `runs/partitions_final.rst`, `runs/fence_tracker_route.rst`, `make flat-timing` |
| Hold, every mode and corner, routed | met | +0.003 and +0.006 ns in the partitions; the top -0.003 ns at FF on 5 AHB-Lite inputs, the same in flat timing | same |
| Slew | Liberty's 320 ps, clock pins 60 ps at TT | no pin over in any level; 3 clock pins at 101 ps at the top's error registers | same |
| Utilization | 52% slices, 54% engine | 53.4%, 55.4% routed | `make check-final-LEVEL` |
| Channel between partitions | at most 12 um | 10.80 um (west), 2.14 to 2.18 um (between slices), routed | `make check-final-fence_tracker` |
| SLVT share of cells | at most 35% | 14.8%, 11.0% and 7.0% routed | same |
| Static IR drop | 1.0% each partition, 2.0% top | 0.431% slice, 0.523% engine; top 1.41% and 1.06% (sign-off 1.6d, run fence_tracker-20261224-1723) | `runs/partitions_final.rst`, `runs/top_power_grid.rst` |
| Coverage, lines and branches | at least 90% | 100% of lines and branches at every level | `signoff run` |
| Mutants caught (bars 26 of 30, 14 of 20) | every level | `line_slice` 29 and 15, `epoch_engine` 29 and 20, `fence_tracker` 28 and 18 | `runs/mutants_second_pass.rst` |
| Scan chains | 12 | 12 stitched; every chain shifts on the final netlists (3,586, 5,425 and 1,692 bits checked) | `make scan-shift-LEVEL` |
| Cells, placed total | about 111,000 (estimate) | about 178,000 (4 x 30,213, 42,005, 14,846) | routed levels |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 42,000 against 19,000)
and the slices (about 30,000 each against 20,000). The count is recorded, not met, and nothing was
cut or added to move it.

## Open items

* The top's hold at FF on the AHB-Lite inputs. Their input delay counts from `hclk`'s mean arrival,
  which the gated copy registers pull about 50 ps ahead of the register file's own registers, and the
  paths' cells are already at the slowest threshold. The fix is to balance the `hclk` branches in the
  tree.
* The clock slew at the error output registers, which are fixed at the north end of the east strip
  and were clustered with registers 90 um to the south. They need a leaf buffer of their own.
* Flat timing's setup miss between the engine and the slices, and the top's drop with sign-off's
  solver.
* The bench misses listed in `signoff/pending`: the link run's rate check at 3 of 30 seeds and the
  workload's write rate at 2 of 30 seeds (review L-07).
* The second revision has not been started.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and Debian's `rumur`
for the protocol models.

The project's own checks cover what the command does not judge: flat timing, the scan shift
simulation, the four-state reset simulation and the floorplan and layout checks of `scripts/check_floorplan.py`.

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
