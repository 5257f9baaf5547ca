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

The picture is the placed top of run 108 in `runs/runs.rst` (partitions as views, 1056 um
outline), with the top region's logic, the free-page logic among it, spread evenly over its band
at the west end, and the cfg stages, the repeaters of the long boundary nets and the placer's
buffers in the channels. `runs/viperfish_wbm_routed.png` shows the GDS of run 102, the routed ECO
of run 99, with the partitions' layouts.

The design is not signed off. The table below gives the specification's targets against what has
been measured so far, with the run that measured each figure.

| target (specification) | measured | run |
|---|---|---|
| core clock 889 ps at SS, setup | slice +2.7 ps on run 105, its second routed ECO (-5.2 ps on 3 endpoints on run 95 before it); engine -14.5 ps (9 endpoints) on run 109, its second routed ECO, against -34.1 ps on run 103 before it; top -256.8 ps on its routed ECO of run 99 (run 102, 410 endpoints, -18.76 ns), -245.9 ps on run 99 before it; -34.1 ps over every path at run 108's global route (the engine's own paths of run 103; top's own paths +21.1 ps) | whole `signoff run` on run 105 (slice, checkout of commit e4a56d4, `runs/slice_clock_pin.rst`); whole `signoff run` on run 109 (checkout of commit 6bc9a20, `runs/engine_port_clocks.rst`) and on run 103 (checkout of commit 767ec9c); whole `signoff run` on run 102 (checkout of commit 07dd39f, `runs/top_eco.rst`); `make flat-timing-grt` on run 108 (`runs/top_channels.rst`) |
| hold at FF, routed with extracted parasitics | slice +0.8 ps (run 105); engine -15.6 ps (73 endpoints, task and cfg port inputs) on run 109, -27.1 ps on run 103; top met at every corner on run 102 (+7.2 ps at FF by the ECO's own timing), -32.7 ps (13 endpoints) on run 99 before its ECO | `signoff run` on runs 105, 109 and 103, whole `signoff run` on runs 102 and 99 |
| detailed route | slice and engine with 0 violations (the slice's second ECO, run 105, and the engine's second ECO, run 109); the top with 0 violations on its routed ECO (run 102); run 108's first pass left 27,911 violations, four fifths on M2 to M5, and it was stopped in its second | `runs/slice_clock_pin.rst`, `runs/engine_port_clocks.rst`, sign-off's routing check on run 102 (`runs/top_eco.rst`), `runs/top_channels.rst` |
| flat timing, every slice placement | routed levels on the rebudgeted set (slice run 95, engine run 88, top run 99), with both halves of every boundary net: setup -502.4 ps at SS on the outer slices' lookup paths (inner slices meet every group), hold -44.3 ps at FF on top inputs (estimate: typical-only memory views); at run 108's global route (estimate: the router's wires of the top, slice run 105, engine run 103) the worst boundary group misses setup by 16.3 ps at SS (engine `ho_`) and every boundary group meets hold at FF; each slice instance's own paths keep +5.6 ps of setup and +9.5 ps of hold | `make flat-timing` on commit 5cc564d, Specification section "Rebudget", `runs/flat_boundary.rst`; `make flat-timing-grt` on run 108 (`runs/top_channels.rst`) |
| registers across a boundary within 30 ps | 22 to 206 ps at SS and FF on the routed levels (slice run 95, engine run 88, top run 99); 29 to 63 ps at run 108's global route, whose trunk balances each partition pin to its port registers (147 to 193 ps on run 107, balanced to the latest register) | `make skew-check` on commit 5cc564d; `make flat-timing-grt` on runs 107 and 108 |
| slice accepts one beat a cycle | 0.9967 beats a cycle, least of four slices, goal 0.99 | `runs/function.rst` (b529e53) |
| bank: one lookup a cycle, one fill every two | 1.000 lookups, 0.4985 fills a cycle, goals 0.99 and 0.49 | `runs/function.rst` (b529e53) |
| lookup round trip at most 10 cycles | 6 cycles | `runs/function.rst` (b529e53) |
| SLVT at most 35% of cells | routed: slice 19.9% (run 95), engine 20.1% (runs 72 and 78), top 22.3% (run 99) | `make slvt-check` on runs 95, 72, 78 and 99 |
| starting utilization 52% | floorplan: slice 50.3% (52.0% counting the memories' keep-outs) on its frozen 171 um outline, engine 32.3%, top 9.6% (run 99); routed: slice 52.3%, engine 37.9%, top 13.5% (run 99) | `make outline` on commit da62629, `make utilization-check` on runs 65, 72 and 99 |
| channels at most 12 um | 12 um | `flow/viperfish_wbm/strip.tcl` |
| static IR drop within 3% (0.5% a partition) | slice 0.32% (run 105); engine 0.32% on run 109 (0.33% on run 103); top 2.97% on VSS against its 2.5% on run 102, where the removal of the mesh slivers at the core's edge took a VSS feed from the north margin, 2.61% on run 99 | `signoff run` on runs 105 and 109, whole `signoff run` on runs 102 and 99 |
| cells: slice 20,000, engine 22,000, top 11,000 (estimates); corrected after synthesis to slice 58,000, engine 36,000, top 12,400 | synthesized: slice 57,885, engine 35,795, top 12,374 (by unit in the Specification, section "Cells by unit"); engine at 2 and 8 banks 24,410 and 58,428 cells (trial synthesis); routed: slice 59,916, engine 49,732 instances with taps and buffers; top 16,971 placed (run 107) | `make unit-cells` and `make trial-banks` on commit 413f96c, `make utilization-check`, run 107 |
| benches, coverage and mutants | every run passes; mutants 28 of 30 and 19 of 20 at the top, 27 to 28 of 30 at the partitions; coverage 100% (engine, slice), 99.9% lines and 98.9% branches (top) | `runs/function.rst`, `doc/verification.rst` |
| scan: four chains a partition, full scan | chains shift intact on the routed slice of run 95 (4 x 2,486 to 2,487 flops), the routed engine of run 72 (4 x 2,096 flops) and the routed top of run 99 (4 chains of up to 12,588 flops through every partition, and 88 flops on `apb_clk`) | `make scan-check` on runs 95, 72 and 99 |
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
| `make flat-timing-grt` | the same at the top's global route, with the router's estimated wires |
| `make bench-top`, `make cases` | the top bench by hand, and its generated cases |
| `make bench-banks` | the top bench's `+test=banks` at 2 and 8 banks, on a copy of the RTL (outside CI) |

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
floorplan (slice runs 65, 95 and 105, engine runs 72, 88 and 103, top runs 73 and 102), GDS at
every level, a whole `signoff run` of each partition, which the slice passes on its second ECO
(run 105, `runs/slice_clock_pin.rst`), the first flat timing with extracted parasitics and the one rebudget of the port budgets
that it called for (Specification, section "Rebudget", whose minimum delays went back to 0), and
the top's first whole `signoff run` (on run 73), the first routed top of the present RTL with
its GDS and a whole `signoff run` (run 99), the top's routed ECO with its whole `signoff run` (run
102), flat timing of all three routed levels on the rebudgeted set, the bench run `limits` (the
deepest pool, the task-port credits run out and every lookup tag in use), the refusal of POOL_BASE
while a ring is enabled (review case S5), the trial synthesis of the engine at 2 and 8 banks and
the cells of every level by unit (Specification, section "Cells by unit"), and a clock trunk that
balances each partition pin to its port registers.

Open, in the order they will be worked:

- The top (`runs/top_eco.rst`, `runs/top_channels.rst`, `runs/top_eco_loss.rst`). Run 102, the
  scripted ECO on run 99's routed database, is the top's final database. Its whole sign-off run
  passes routing, DRC and LVS, and reads -256.8 ps of setup at SS inside the R2T generator, 359
  slew pins at SS, 6 clock pins over 60 ps at TT and 2.97% of drop on VSS. That setup miss came
  from the ECO's incremental route, which sent one resized cell's net 7.8 times its length around
  the bitmap, so the top's ECO now swaps threshold voltages only. Run 108, the top's latest run,
  keeps the free-page logic beside its bitmap, puts every repeater and placement buffer over a
  partition into a channel, and balances each partition's clock pin to its port registers. At
  its global route the top's own paths meet setup at SS with 21.1 ps, the worst boundary group
  misses by 16.3 ps, every boundary group meets hold at FF, and the registers across each
  boundary are 29 to 63 ps apart (147 to 193 ps on run 107 with the former trunk). Its first
  detailed pass left 27,911 violations, four fifths on M2 to M5, and it was stopped in its
  second to give the machine to the engine's ECO.
- Engine (`runs/engine_port_clocks.rst`). Run 109, the second scripted ECO on run 103, is the
  engine's final database. Its recorded whole sign-off run reads -14.5 ps of setup at SS (9
  endpoints), -15.6 ps of hold at FF (73 endpoints, all on the task and cfg ports) and 16 slew
  pins at SS, against -34.1 ps, -27.1 ps and 40 pins on run 103, and passes every layout check.
  It fails the port-skew item that run 103 passed: the clock feed that the ECO gave the west port
  registers puts them 50.4 ps before the mean at SS while they still arrive late at FF, because
  their long clock wires scale less between the corners than the cells of the tree. The next
  engine run shortens those clock wires in its tree. Run 110, a third ECO that fitted delay cells
  in the narrow hold window, read -1.9 ps of hold at FF but -43.7 ps of setup at SS once routed,
  so run 109 stays final. The top of run 102
  holds run 88, and runs 107 and 108 took run 103's views; run 109's views are written.
- Slice (`runs/slice_clock_pin.rst`). Run 105 passes its whole sign-off run with 2.7 ps of setup
  at SS and 0.8 ps of hold at FF. In flat timing at run 108's global route each of the four
  instances keeps +5.6 ps of setup and +9.5 ps of hold on its own paths.
- Flat timing on the rebudgeted set (Specification, section "Rebudget", `runs/flat_boundary.rst`)
  misses setup by up to 502.4 ps at SS on the routed levels of run 99, whose top wires to the
  outer slices ran up to 377 um with no repeater. At run 108's global route the worst boundary
  group misses by 16.3 ps. Before commit 5cc564d flat timing dropped the top's wire on every
  boundary net, and the one rebudget was made on those figures. The budget record with the final
  flat slack of every group waits for the final databases.
- Registers across each boundary are 29 to 63 ps apart at run 108's global route against 30 ps.
  The rest lies at `u_slice1`'s reset register towards the engine and at the response stage east
  of the engine.

`signoff/pending` lists every sign-off item that is known to fail, with its figure.
