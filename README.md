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

The design is **not signed off**. Both partitions pass sign-off. Both revisions of the top were
rebuilt from the clock tree in runs `fence_tracker-20261225-0457` and `fence_tracker_rev2-20261225-0458`
to close flat timing, which now meets setup, and their full `signoff run` in both modes fails on hold
and slew misses of a few picoseconds, besides the static drop that the project holds to be a fault of
the tool:

| Level | Verdict | Failing items |
|---|---|---|
| `line_slice` | `SIGNOFF PASS` | none (28 passed, run `line_slice-20261224-1016`) |
| `epoch_engine` | `SIGNOFF PASS` | none (28 passed, run `epoch_engine-20261224-1004`) |
| `fence_tracker` | `SIGNOFF FAIL` | hold at SS -9.8 ps (`scan_in[0]` into the top chain's first register) and at FF -2.5 ps, slew 332.1 ps on three pins against 320 ps, `ir` 5.05% and 4.92% (a fault of the tool); the hold and slew rows were added to the pending list during the run |
| `fence_tracker_rev2` | `SIGNOFF FAIL` | hold at SS -13.6 ps and at FF -3.8 ps on the same paths, slew 331.6 ps on three pins, `ir` as for the base revision |

Sign-off's static drop check puts each partition's whole power at one node at the partition's centre
and reads 5.05% on VDD and 4.92% on VSS at the top, against 2.0%. The project takes this as a fault
of the tool for this design: the row stands in `signoff/pending` with the reason 'tool:', and
`make top-ir-TOP` stands in for the check with the current at the partitions' supply vias
(`runs/top_power_grid.rst`). Flat timing across the hierarchy meets setup in both revisions
(+11.1 ps at SS, +15.5 ps on paths between partitions) and shows the same two hold misses as sign-off
(`runs/fence_tracker_flat_timing.rst`). The previous tops (runs `fence_tracker-20261224-2101` and
`fence_tracker_rev2-20261224-2219`) were `SIGNOFF OPEN` with only the drop open, but missed setup by
11.2 ps in flat timing.

The second revision cedes the north tenth of the outline (26.19 um of 259.74 um) and keeps every pin
of the base revision in place, the error outputs moved down to the new north edge. Its partitions
are the same GDS files (`doc/floorplan.rst`, section Second revision).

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
| `fence_tracker` | 332.586 x 259.740, with a north reserve of 26.19 | 87.2% (own cells and partitions) |
| `fence_tracker_rev2` | 332.586 x 233.550 | 87.2% (own cells and partitions) |

Figures name the run that made them (rows of `runs/runs.csv`, records in `runs/`). The macros have
typical-only Liberty views, so every figure on a macro path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write rate, spread addresses | at least 99% | 99.42% (seed 1); 97.35% and 98.09% at seeds 20 and 7 of 30 | bench `+test=workload`, `runs/bench_seed_sweep.rst` |
| GO rate | at least 99% | 99.43% (seed 1) | bench `+test=workload` |
| Plain write, west to east | at most 7 cycles | 4 | bench `+test=latency` |
| Snoop miss, east to east | at most 6 cycles | 5 | bench `+test=latency` |
| Setup, every mode and corner, routed | met | +0.013 and +0.011 ns in the partitions; the top +0.017 ns on the partitions' views (second revision +0.019); flat +0.011 ns at SS in both revisions | `runs/partitions_final.rst`, `runs/fence_tracker_flat_timing.rst`, `make flat-timing` |
| Hold, every mode and corner, routed | met | +0.003 and +0.006 ns in the partitions; the top -0.0098 ns at SS and -0.0025 ns at FF (second revision -0.0136 and -0.0038); flat -0.0041 ns at SS and -0.0011 ns at FF | same |
| Slew | Liberty's 320 ps, clock pins 60 ps at TT, partition inputs 60 ps | no pin over in the partitions; at the top three pins up to 332.1 ps at SS; clock pins at most 40.5 ps at the top (41.3 in the second revision) | same |
| Utilization | 52% slices, 54% engine | 53.4%, 55.4% routed | `make check-final-LEVEL` |
| Channel between partitions | at most 12 um | 10.80 um (west), 2.14 to 2.18 um (between slices), routed | `make check-final-fence_tracker` |
| SLVT share of cells | at most 35% | 14.8%, 11.0% and 7.0% routed | same |
| Static IR drop | 1.0% each partition, 2.0% top | 0.431% slice, 0.523% engine; top 5.05% and 4.92% by sign-off's solver, 0.87% and 1.08% by `make top-ir-TOP` in both revisions | `runs/partitions_final.rst`, `runs/top_power_grid.rst` |
| Coverage, lines and branches | at least 90% | 100% of lines and branches at every level | `signoff run` |
| Mutants caught (bars 26 of 30, 14 of 20) | every level | `line_slice` 29 and 15, `epoch_engine` 29 and 20, `fence_tracker` 29 and 18 | `runs/mutants_second_pass.rst` |
| Scan chains | 12 | 12 stitched; every chain shifts on the final netlists (3,586, 5,425 and 1,692 bits checked, both revisions of the top) | `make scan-shift-LEVEL` |
| Cells, placed total | about 111,000 (estimate) | about 179,000 (4 x 30,213, 42,005, 14,959) | routed levels |

Cell counts are estimates in the specification. At the lowest accepted `SNOOP_QUEUE_DEPTH` (8) the
placed total is still well above 111,000, mainly in the epoch engine (about 42,000 against 19,000)
and the slices (about 30,000 each against 20,000). The count is recorded, not met, and nothing was
cut or added to move it.

## Open items

* The top's static drop with sign-off's solver, a fault of the tool listed in `signoff/pending`, with
  `make top-ir-TOP` standing in.
* Hold at the top: `scan_in[0]` into the top chain's first register in the west channel (-9.8 ps at
  SS), clocked 57 ps after the mean arrival that the scan input's budget counts from, and four
  `g_count[1]` registers into the snapshot registers at FF (-1.1 ps). Both read +14.1 ps and +11.6 ps
  on global-route parasitics, so a larger hold margin ahead of routing (about 30 ps at the top), or
  hold buffers added in the routed-layout repair, would close them. A uniform margin of 30 ps took
  2,623 more cells, mostly hold buffers on the scan paths, and was stopped in routing (`runs/fence_tracker_flat_timing.rst`), so
  the margin must apply to the port paths alone. The routed-layout repair judges hold at FF only.
* Three slew misses at the top, up to 332.1 ps at SS against 320 ps, on nets repaired on placement
  estimates.
* The copy gate's registers of `hclk` spread over 98 ps.
* The bench misses listed in `signoff/pending`: the link run's rate check at 3 of 30 seeds and the
  workload's write rate at 2 of 30 seeds (review L-07).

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
| `.ci/run` | the continuous-integration test, which runs `make ci` (30 minutes in a clean checkout with an empty HOME, on a machine busy with other runs) |
| `make ci` | model test, four-state simulation, lock, design, bench and mutants of every level, `line_slice` through placement with its log and floorplan checks, and `signoff run --early` on each level |
| `make signoff` | every level rebuilt to its GDS, partitions first, the full `signoff run` of each, then the project's own checks; `build/signoff/summary.txt` holds the outcome |
| `make place`, `make gds-LEVEL` | every level through placement, or one level to its GDS |
| `make synth-LEVEL`, `floorplan-`, `pdn-`, `global-place-`, `place-`, `cts-`, `groute-`, `final-`, `gds-`, `abstract-LEVEL` | one level through that stage |
| `make function-LEVEL` | `signoff run` of lock, design, bench and mutants for one level |
| `make four-state` | the four-state reset simulation of the RTL in Icarus |
| `make scan-shift-LEVEL` | the scan shift simulation through every chain of a level's final netlist |
| `make flat-timing`, `flat-timing-rev2` | flat timing across the hierarchy from the levels' final netlists and parasitics, for each revision |
| `make top-ir-TOP` | the top's static drop with each partition's current at its supply vias (`scripts/top_ir.tcl`), standing in for sign-off's check |
| `make handoff`, `handoff-LEVEL` | the hand-off views of every level, or of one, in `build/handoff/LEVEL` (see the Integration notes) |
| `make pins-fence_tracker` | the base revision's pin order, which the second revision keeps (`flow/fence_tracker/pins.csv`) |
| `make check-floorplan-LEVEL`, `check-final-LEVEL` | `scripts/check_floorplan.py` on a placed or a routed level |
| `make model` | the Murphi protocol models (outside CI) |

Builds go to `build/`, which may be a link to a cache folder. A stage reruns when the content of its
inputs changes.
