# viperfish-wbm

viperfish-wbm is the iSCSI write-buffer manager and R2T generator of a 4x100GbE target adapter.
It takes the in-order TCP payload of four ports, delineates iSCSI PDUs across segment boundaries,
checks their CRC32C digests and places the data of solicited Data-Out PDUs into 4 KiB pages of a
64 MiB buffer. Full pages are handed to the flash back end, and the R2T generator solicits write
data task by task within the session limits and the free slots and pages. Every other PDU goes to
a receive ring per port. The block is implemented in ASAP7 at 1.125 GHz (889 ps) as four copies of
a hardened port slice (`wbm_slice`), a hardened page-map engine (`wbm_engine`) and the top level
(`viperfish_wbm`).

![top level placed, west to east: top region, two slices, engine, two slices](runs/viperfish_wbm.png)

The picture is the placed top of run 96 in `runs/runs.rst` (partitions as views, 1056 um outline),
with the top region's logic spread evenly over its band at the west end, the cfg stages in the
channels and the port buffers and repeaters in the margin rows.

The design is not signed off. The table below gives the specification's targets against what has
been measured so far, with the run that measured each figure.

| target (specification) | measured | run |
|---|---|---|
| core clock 889 ps at SS, setup | slice -5.2 ps (3 endpoints), routed ECO of run 95; engine -79.1 ps (91 endpoints) on its ECO of run 88, -45.4 ps on run 78 before it; top -834.6 ps routed (328 endpoints), -51.9 ps at global route on run 86 (RTL 228d08d), +10.3 ps after placement and -49.7 ps at global route on run 96 (present RTL) | whole `signoff run` on run 95 (slice, checkout of commit 2c18b5d); whole `signoff run` on run 88 (checkout of commit ccd72d1), `make eco-timing-wbm_engine` on run 78 (`runs/partition_zero_minimums.rst`); whole `signoff run` on run 73 in the checkout of commit 2426c0b (`runs/top_route_fourth.rst`), OpenROAD's figures on runs 86 and 96 (`runs/top_route_fifth.rst`, `runs/top_route_seventh.rst`) |
| hold at FF, routed with extracted parasitics | slice +1.2 ps (run 95); engine -31.1 ps on run 88, -20.8 ps on run 78; top -73.4 ps (252 endpoints) on run 73, +9.9 ps at global route on run 86, +0.1 ps after placement on run 96 | `signoff run` on runs 95, 88 and 73, the engine's ECO timing on run 78 |
| detailed route | slice, engine and top with 0 violations (runs 65, 72 and 73, and the partitions' ECOs of runs 95 and 88); the top's GDS of run 73 holds both partitions; the top of RTL 228d08d (run 86) stopped at 18,417 violations, run 94 of the present RTL left 49,126 violations after its first detailed pass, and run 96, with the top region's band spread evenly, came down to 1 by its 31st pass (M3 spacing to a supply via stack beside the bitmap's south-east corner) and had no routed database at the landing | `runs/rebuild.rst`, `runs/top_route_third.rst`, `runs/partition_zero_minimums.rst`, `runs/top_route_fifth.rst`, `runs/top_route_sixth.rst`, `runs/top_route_seventh.rst` |
| flat timing, every slice placement | routed levels with extracted parasitics: setup -834.6 ps at SS, hold -111.1 ps at FF; the boundary between slices and engine keeps +438.6 ps or more of setup in all four placements (estimate: 96 top clock nets partly annotated) | `scripts/flat_timing.tcl` on runs 65, 72 and 73 (commit 84d1cc2), Specification section "Rebudget" |
| registers across a boundary within 30 ps | 74 to 249 ps at SS and FF (same estimate) | same run |
| slice accepts one beat a cycle | 0.9967 beats a cycle, least of four slices, goal 0.99 | `runs/function.rst` (b529e53) |
| bank: one lookup a cycle, one fill every two | 1.000 lookups, 0.4985 fills a cycle, goals 0.99 and 0.49 | `runs/function.rst` (b529e53) |
| lookup round trip at most 10 cycles | 6 cycles | `runs/function.rst` (b529e53) |
| SLVT at most 35% of cells | routed: slice 19.9% (run 95), engine 20.1% (runs 72 and 78); top 18.4% at global route (run 86) | `make slvt-check` on runs 95, 72, 78 and 86 |
| starting utilization 52% | floorplan: slice 50.3% (52.0% counting the memories' keep-outs) on its frozen 171 um outline, engine 32.3%; routed: slice 52.3%, engine 37.9%; top 15.3% placed (run 39) | `make outline` on commit da62629, `make utilization-check` on runs 65 and 72 |
| channels at most 12 um | 12 um | `flow/viperfish_wbm/strip.tcl` |
| static IR drop within 3% (0.5% a partition) | slice 0.28% (run 95); engine 0.36% on run 88; top 9.7% (VDD) and 8.1% (VSS) against its 2.5% on run 73; the present mesh is estimated at 2.2% (VDD) by a script that follows sign-off's (9.67% on run 73) | `signoff run` on runs 95, 88 and 73, `runs/top_route_fifth.rst` |
| cells: slice 20,000, engine 22,000, top 11,000 (estimates) | synthesized: slice 57,856, engine 35,783 (sign-off size check); routed: slice 59,916, engine 49,732 instances with taps and buffers; top 13,120 placed (run 39) | `signoff run` on runs 54 and 49, `make utilization-check`, run 39 |
| benches, coverage and mutants | every run passes; mutants 28 of 30 and 19 of 20 at the top, 27 to 28 of 30 at the partitions; coverage 100% (engine, slice), 99.9% lines and 98.9% branches (top) | `runs/function.rst`, `doc/verification.rst` |
| scan: four chains a partition, full scan | chains shift intact on the routed slice of run 95 (4 x 2,486 to 2,487 flops), the routed engine of run 72 (4 x 2,096 flops) and the top of run 86 at global route (4 chains of 12,582 to 12,587 flops through every partition, and 88 flops on `apb_clk`) | `make scan-check` on runs 95, 72 and 86 |
| protocol models | both Murphi models pass (2.5 M, 1.8 M and 0.14 M states) | `make model`, commit c69c474 |

Setup figures rest on the memories' typical-only views with a 10% derate, so they are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, protocol scope, clocks, resets, pipelines, memories, floorplan and budgets |
| `doc/interface.rst` | every port and register, handshakes, credits, outcomes of colliding requests |
| `doc/integration.rst` | clocks, reset lengths, slice placements, buffer and ring rules, hand-over views |
| `doc/design_review.rst` | findings on the plan, their fixes and the test or run that covers each |
| `doc/verification.rst` | reference model, protocol models, benches, own checks and sign-off |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog and KLayout. `make model` installs `rumur` from the Debian archive when it is missing.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level, synthesizes every level,
takes `wbm_slice` through global placement, runs `signoff run --early` on every level and holds
the placed slice to the floorplan and scan targets (`make floorplan-check`).

Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level through the flow and `signoff run`, partitions first |
| `make synth-LEVEL`, `make place-LEVEL` | one level through synthesis or placement (`build/LEVEL/`) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make xcheck` | four-state Icarus run of the top: no control output unknown after reset |
| `make scan-check` | shift simulation through every scan chain of a placed level |
| `make flat-timing` | flat timing across the hierarchy in OpenSTA |
| `make bench-top`, `make cases` | the top bench by hand, and its generated cases |

`build/` holds every result and is never committed.

## RTL freeze

The RTL is frozen at commit be36e1c. `make outline` computes each level's outline from its
synthesized netlist, with plain flops counted as the scan flops that the flow swaps in, its
memories with their 2 um keep-outs, and 52% starting utilization of the core that the memories
and keep-outs leave free (Specification, section "Frozen outline").

| level | frozen outline | utilization | flow's outline now |
|---|---|---|---|
| `wbm_slice` | 171 x 130 um | 52.0% | 171 x 130 um |
| `wbm_engine` | 250 x 130 um, set by its memory columns | 36.0% | 250 x 130 um |
| `viperfish_wbm` | 1056 x 138 um, set by the partitions and channels | 16.7% | 1056 x 138 um |

The utilization figures are those of `make outline` on commit da62629, with the top's floorplan of
run 71.

The flow and the floorplan check use the frozen outline since run 54.
After the freeze, a change to the RTL needs a reason from a run record, a design review finding or
a failing test, and its commit names that reason.

## Status

Closed so far: the specification and interface documents, both protocol models, the full RTL of
every level (four bank engine, `BANKS` = 4), the top and engine benches with their figures,
coverage and mutants (in the landing checks since the freeze), the four-state run, scan insertion
and stitching, every level synthesized, placed and routed with no route violation on the designed
floorplan (slice runs 65 and 95, engine runs 72 and 88, top run 73), GDS at every level, a whole
`signoff run` of each partition (the slice's on its ECO on the present constraints, open on slack
alone), the first flat timing with extracted parasitics and the one rebudget of the port budgets
that it called for (Specification, section "Rebudget", whose minimum delays went back to 0), and
the top's first whole `signoff run` (on run 73).

Open, in the order they will be worked:

- The top on the present RTL (commit a1a9ce4), `runs/top_route_seventh.rst`. The hook after
  global placement now spreads the top region's band to an even density (0.36 of its rows), and
  the first detailed pass of run 96 left 13,375 violations against run 94's 49,126. From its
  31st pass one was left, M3 spacing to a supply via stack east of the bitmap, whose 520 pins
  face that corner. The route was still running at the landing and wrote no database. The next
  run ends its route after fewer passes and mends the rest by a scripted step on its database. Two bands that keep 12 um clear of the memories
  (runs 97 and 98) lost 66 to 142 ps of setup at global route and were not routed. At global
  route run 96 reads -49.7 ps of setup, on top inputs that meet partition pins through one buffer
  (scan, hand-off, release and TCP). The top of this RTL has no final database, GDS or sign-off
  run yet, so its DRC, IR drop, clock slew and sign-off figures are those of run 73.
- Partitions (`runs/partition_zero_minimums.rst`). The slice's ECO of run 95 gives hold repair
  10 ps of setup margin. It routes with no violation, meets hold at both corners, and its whole
  sign-off run passes every check but slack (-5.2 ps on 3 endpoints). One memory clock pin reads
  61.8 ps of slew at TT against the 60 ps target. The engine's three ECOs on run 78 (runs 88,
  89 and 91) all lost what the repair had judged or stopped on DRT-1231, so run 88 stays its
  final database (-79.1 ps of setup, -31.1 ps of hold, 39 slew misses in sign-off). Its -45.4 ps
  on the enables of a hand-off queue's clock-gate clones comes from a launching register clocked
  146 ps after the capturing gate clone, which needs the engine's placement and clock tree again.
- Flat timing, the cross-boundary skew and the rebudget's flat slack on the routed levels wait
  for a routed top of the present RTL.

`signoff/pending` lists every sign-off item that is known to fail, with its figure.
