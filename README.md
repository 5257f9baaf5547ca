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

The picture is the placed top of run 82 in `runs/runs.rst` (partitions as views, 1056 um outline),
with the cfg stages drawn into the channels between the western slices and beside the engine.

The design is not signed off. The table below gives the specification's targets against what has
been measured so far, with the run that measured each figure.

| target (specification) | measured | run |
|---|---|---|
| core clock 889 ps at SS, setup | slice -7.3 ps, routed ECO (11 endpoints); engine -41.4 ps, routed ECO (61 endpoints); top -834.6 ps routed (328 endpoints) | `signoff run` on run 65 (slice, commit e72bcb3) and run 72 (engine, commit 3878a95); whole `signoff run` on run 73 with its trunk nets renamed, in the checkout of commit 2426c0b (`runs/top_route_fourth.rst`) |
| hold at FF, routed with extracted parasitics | slice -2.1 ps (1 endpoint); engine -11.8 ps (91 endpoints); top -73.4 ps (252 endpoints) | `signoff run` on runs 65, 72 and 73 |
| detailed route | slice, engine and top with 0 violations (runs 65, 72 and 73); the top's GDS holds both partitions | `runs/rebuild.rst`, `runs/top_route_third.rst` |
| flat timing, every slice placement | routed levels with extracted parasitics: setup -834.6 ps at SS, hold -111.1 ps at FF; the boundary between slices and engine keeps +438.6 ps or more of setup in all four placements (estimate: 96 top clock nets partly annotated) | `scripts/flat_timing.tcl` on runs 65, 72 and 73 (commit 84d1cc2), Specification section "Rebudget" |
| registers across a boundary within 30 ps | 74 to 249 ps at SS and FF (same estimate) | same run |
| slice accepts one beat a cycle | 0.9967 beats a cycle, least of four slices, goal 0.99 | `runs/function.rst` (b529e53) |
| bank: one lookup a cycle, one fill every two | 1.000 lookups, 0.4985 fills a cycle, goals 0.99 and 0.49 | `runs/function.rst` (b529e53) |
| lookup round trip at most 10 cycles | 6 cycles | `runs/function.rst` (b529e53) |
| SLVT at most 35% of cells | routed: slice 18.9%, engine 20.1% (runs 65 and 72), slice 19.9%, engine 20.1% (runs 75 and 78); top 22.6% (placed) | `make slvt-check` on runs 65, 72, 75 and 78, placement figures of run 39 |
| starting utilization 52% | floorplan: slice 50.3% (52.0% counting the memories' keep-outs) on its frozen 171 um outline, engine 32.3%; routed: slice 52.3%, engine 37.9%; top 15.3% placed (run 39) | `make outline` on commit da62629, `make utilization-check` on runs 65 and 72 |
| channels at most 12 um | 12 um | `flow/viperfish_wbm/strip.tcl` |
| static IR drop within 3% (0.5% a partition) | slice passes at its own level; engine 0.55% (VDD) and 0.58% (VSS), about 0.52% and 0.47% on run 78 (typical estimate before its ECO); top 9.7% (VDD) and 8.1% (VSS) against its 2.5% | `signoff run` on runs 65, 72 and 73, `runs/engine_rebudget.rst` |
| cells: slice 20,000, engine 22,000, top 11,000 (estimates) | synthesized: slice 57,856, engine 35,783 (sign-off size check); routed: slice 59,916, engine 49,732 instances with taps and buffers; top 13,120 placed (run 39) | `signoff run` on runs 54 and 49, `make utilization-check`, run 39 |
| benches, coverage and mutants | every run passes; mutants 28 of 30 and 19 of 20 at the top, 27 to 28 of 30 at the partitions; coverage 100% (engine, slice), 99.9% lines and 98.9% branches (top) | `runs/function.rst`, `doc/verification.rst` |
| scan: four chains a partition, full scan | chains shift intact on the routed slice of run 65 (4 x 2,486 to 2,487 flops), the routed engine of run 72 (4 x 2,096 flops) and the placed top (5 chains, run 39) | `make scan-check` on runs 65 and 72 and the placement of run 39 |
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
floorplan (slice run 65, engine run 72, top run 73, each partition with its ECO), GDS at every
level, a whole `signoff run` of each partition (slice open on slack alone, engine on slack, slew
and IR), the first flat timing with extracted parasitics and the one rebudget of the port budgets
that it called for (Specification, section "Rebudget"), and the top's first whole `signoff run`
(on run 73).

Open, in the order they will be worked:

- The top on the current RTL. Its channel stages now share one cfg request register and one merged
  response register in each channel, and each partition takes its reset from a flop beside it
  (runs 74, 81 and 82, `runs/top_route_fourth.rst`). Run 81 met the far-slice pipeline at global
  route with no overflow. Run 82 added reset flops beside each partition, but synthesis merged
  them with the top's own reset flop, and the merged response register misses by 181.8 ps on its
  way to the register file. Neither was routed in detail.
- The top's whole `signoff run` so far ran on run 73 with its trunk nets renamed, in the checkout
  of that run: structure, equivalence, crossings, parasitics, power, LVS, benches and mutants pass,
  and it is open on slack, slew, port buffers, clock slew at TT, the register mapping of the event
  queue, DRC (561 M6 width and 117 V7 enclosure markers at the supply mesh's stacked vias) and IR
  drop (9.7% against 2.5% in the middle of the engine, where the top's mesh meets the
  partitions' straps only under its M8 straps). Long top nets ran along the rowless margins on M2
  and M4 and reached 1.1 ns of slew; blocking the margins moved the congestion to the partitions'
  edges (run 74), so those nets need another route, and the top's ports need buffers there.
- Both partitions on the new budgets (slice runs 75 to 77, engine run 78): each routes with no
  violation (slice -30.0 ps setup inside, engine -45.4 ps), but neither ECO finished its detailed
  route, and the negative minimum delays of the
  rebudget ask for more hold delay on the early inputs than the partitions can add at FF without
  losing setup at SS. Either the hold goes back to the top's channels or the partitions' port
  registers are clocked at their mean at both corners.
- Known weaknesses: the page map keeps only bit 0 of each slot's window, so a Data-Out an even,
  non-zero number of 64 KiB windows away from a slot's page is written into it; a POOL_BASE write
  is not checked against the receive rings (ring base and size writes are); task indices must be
  handed out round robin so that a generation is not reused while a fill of its old incarnation is
  in flight (`doc/integration.rst`).

`signoff/pending` lists every sign-off item that is known to fail, with its figure.
