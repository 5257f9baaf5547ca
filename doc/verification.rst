Verification plan
=================

The design is verified against a Python reference model of the specification, by a self-checking
top-level testbench written from the specification by someone other than the RTL's authors, and by
an engine testbench that drives the engine partition alone. The slot lifecycle and the bank
pipeline are model-checked in Murphi. Sign-off runs the benches on RTL and on netlists and measures
coverage and mutants. Each table below says whether an item is written or planned, and what passes
where that was checked. The results of the testbench runs are recorded with the runs, and the
landing checks of commit b529e53 (run record "Function checks") passed every bench run of every
level.

Reference model
---------------

``model/wbm_model.py`` models the design at its top-level ports on transactions, not cycles. It
builds PDUs with their digests, delineates them across segments, places solicited Data-Out data by
task offset, forms the ring records, sizes and sequences R2Ts and completes pages.
``model/gen_cases.py`` runs the model on the stimulus of each testbench run and writes the stimulus
and the expected results to ``tests/cases/NAME.hex``, which ``make cases`` regenerates. The
testbench replays the file and compares every R2T, every hand-off, every ring record and every
register read with it. The data written to a page is checked byte by byte, since the payload of
every PDU is a known function of its task and offset.

Protocol models
---------------

The Murphi models check the protocol at the smallest size at which requests collide. ``make model``
runs them outside CI with rumur, with deadlock detection and its C output compiled at
``-O2 -mcx16``, and fails on an error trace, a missing summary or a run past five minutes. Idle
fields are undefined to keep the state count small. ``make model`` passes on all three checks below.

``model/murphi/slot_lifecycle.m`` is the message model of the slot lifecycle between the slices, one
bank, the R2T generator and the back end. Offsets, lengths and fill counts are in chunks of 2 KiB,
two to a page. It covers OPEN with a new generation, ABORT, R2Ts with page allocation, Data-Out PDUs
split into run portions, lookups, writes, ``lk_done``, fills with the generation and the F bit, the
zero-length final Data-Out, data digest errors that discard a PDU's fills, hand-off, release and the
fence with its sticky bits. It reports as errors a write to a page in the pool, to a page of another
slot or to a handed-off page, a fill that counts bytes never written, a hand-off with bytes missing,
and any task event that the top does not expect. Its invariants keep every page in exactly one of
the pool, a slot or the fence, and the outstanding lookups within the counter range, and it states
that every task ends and every page returns to the pool.

``model/murphi/bank_pipeline.m`` is the bank's read-modify-write pipeline, cycle by cycle, with one
fill word, one page-map word and one context word holding two slots of one task. In each cycle it
issues a lookup, fill, release, allocation, abort, open or close, or nothing, with the stall and the
forwarding of the bank. It compares every result and every word written with in-order execution of
the same operations, and the words with the reference whenever the pipeline is empty.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - size
     - status
   * - slot lifecycle
     - 2 slices, 1 task, 2 slots, 2 pages, 1 window (EDTL of 3 chunks), 2 generations,
       MaxBurstLength 2 chunks, MaxOutstandingR2T 1, counts modulo 4
     - passes
   * - slot lifecycle, two windows
     - 1 slice, 3 pages, EDTL of 5 chunks (2 windows), MaxOutstandingR2T 2, the rest as above
     - passes
   * - bank pipeline
     - 2 slots of one word, 2 pages, page target of 2, fill counts of 0 or 1, 2 generations
     - passes

The models leave out what follows.

* The message model makes the abort walk one atomic step. Its interleaving with lookups and fills
  in the bank is in the pipeline model, as the abort operation.
* The message model opens a task index again only when none of its slots is still handed off. The
  design accepts such an OPEN and lets the new task's R2Ts wait for the slots, which the top
  testbench covers (``+test=largest``).
* The pipeline model keeps no window bit, no slot or context reads for the top, and a single row.
  Lookups of other rows, which cannot collide, are left out.
* Neither model covers the slices' delineation, the rings or the APB handshake, which the
  testbenches cover.

The message model lets a task index be opened again only when no message of the next generation
is still in flight. In the design this is an assumption on firmware, which reuses task indices
round robin, so that a generation value returns only after 256 openings of the same index.

Top-level testbench
-------------------

The testbench ``viperfish_wbm_tb`` drives the four TCP streams, the command port, the buffer fabric,
the back end and APB. Runs that ask for it put random gaps on ``bw_ready``, ``ho_ready`` and
``r2t_ready``, on the command stream and on the releases. Each run is selected by ``+test=NAME`` and
reads ``tests/cases/NAME.hex``. Scoreboards check every R2T, every byte of every page at its ``ho_``
transfer, every ring record, every event and every APB response. Monitors check that no port
transfers while the logic behind it is in reset, that ``r2t_``, ``bwK_`` and ``ho_`` keep valid high
and their payload unchanged until the transfer (the pool-base bits of ``ho_addr`` included while a
hand-off waits), and that no APB transfer ends from the second ``apb_clk`` edge of an APB reset on.
The slice partition has no bench of its own. It is tested in its four placements here, and its own
sign-off runs every run of this testbench with ``u_slice0`` as its instance.

Some phases take their Data-Out PDUs from a live initiator in the bench instead of the model. It
answers every R2T of its tasks as soon as the R2T is taken, with PDUs of random length within a set
range, and sends them in random segments that interleave the connections of each port. Its R2Ts are
checked against the interface rules (R2TSN, offset, length and where it ends, MaxOutstandingR2T,
slots in use) and its pages by the scoreboard. Its commands go out in order in the background, and
the service of an ABORT is taken to end when ``cmd_ready`` rises again. Such a phase fails when
nothing moves for 5,000 cycles before every command has been served and every task has ended by its
EDTL or its ABORT, and it prints STATUS, ``cmd_ready`` and ``tcp_ready`` then. At its end
FREE_PAGES must reach 16,384 and STATUS must show the R2T generator idle.

The workload run has two phases. The first carries a command PDU on each of the 64 connections of
every port and, on 32 of them, a task of one 8 KiB Data-Out PDU, with both digests, in segments of
1448 to 8948 bytes of every length mod 4, with the buffer fabric always ready. Every port has data
throughout, and each slice must take at least 0.99 beats a cycle while all four do. The second
phase, from a core reset, is the sustained workload. Each port has four connections with one task of
4 MiB each (tasks 0 to 15, so that every slice uses every bank) at MaxBurstLength 64 KiB and
MaxOutstandingR2T 16, with digests drawn for each connection. The live initiator sends Data-Out PDUs
of 4,096 to 8,192 bytes in segments of 1,461 to 9,000 bytes, ``bw_ready`` and ``ho_ready`` stay
high, and each page is released within 30 cycles of its hand-off. Once every task has had its first
16 pages handed off, each R2T covers the one page that a release has just freed. From then on the
run counts the beats that each slice takes in 16,000 cycles, prints each slice's rate and prints
``FIGURE slice_beats_per_cycle`` as the least of the four. Sign-off judges the figure against its
goal of 0.99, and the run does not fail on it. The run's activity gives the power figures.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - run
     - contents
     - status
   * - ``+test=workload``
     - command PDUs on 64 connections a port and 8 KiB Data-Out PDUs on 32, then the sustained
       phase, which prints ``FIGURE slice_beats_per_cycle``
     - passes on the RTL of fe114f2, where the figure reads 0.5764 (0.7655, 0.5764, 0.8027 and
       0.8373 on ports 0 to 3)
   * - ``+test=split``
     - every segment length mod 4 with cuts inside the BHS, header digest, data and data digest,
       A,B,A and A,B,C,A segments of one to four beats, page crossings at odd offsets, zero-length
       final Data-Out, connection resets and digest changes while other connections stream. Last,
       a page of data on each port in one-beat segments of one connection, each beat a run portion
       whose lookup goes to the port's own bank, and every port must take one beat a cycle
     - passes on the RTL of a5d0b69
   * - ``+test=commands``
     - bursts of command PDUs at every start lane with one bad header digest a port, each timed at
       one cycle a beat, ring records of interleaved connections, data and header digest errors, a
       full ring, Data-Out PDUs whose tag or length is out of range, ring registers that overlap the
       pool, unmapped, misaligned and read-only accesses, then a command PDU withdrawn inside its
       BHS at a segment end and a 256-byte ring held full on every port, then POOL_BASE written
       while rings are enabled (all four, then one): refused with PSLVERR, POOL_BASE of the top,
       every slice and the engine unchanged, placed data and ``ho_addr`` on the old pool, a ring
       inside the refused pool taken and one moved into the old pool refused; once every ring is
       disabled the write is taken and data is placed on the new pool. Then, from a core reset with
       every ring disabled, POOL_BASE written while a page waits on ``ho_`` with ``ho_ready`` low,
       while a page is half written and while an OPEN waits behind CTRL.HOLD: refused, ``ho_addr``
       held and every word of the page at the old base; taken once the pool is whole again, with
       placement and hand-offs at the new base; a partition's own POOL_BASE refused at idle. Then a
       Data-Out with an out-of-range tag and a bad header digest from each start lane of its BHS,
       which posts the header digest event alone and no protocol error. With the pool at 0, rings
       that pass 2^40 by their size or base are refused, and a 256-byte ring that ends at 2^40 is
       taken and written. Last, connection resets while a 256-byte ring is full and its port
       stalled: each write is answered within 400 cycles, CONN_CTRL bit 31 reads 1 until the ring
       has drained, and the connection's next PDU is delineated from its first byte, once for two
       connections, one of them cut inside the data of a PDU, and once for the other 63
       connections of the port, one of them cut inside a BHS, each read while every reset written
       before it is still pending
     - passes on the RTL of a5d0b69
   * - ``+test=abort``
     - abort between the segments of a split PDU, a stale fill after abort and reopen, many
       one-page tasks ended by aborts with releases in any order, FREE_PAGES back at 16,384. Then
       two live phases, each from a core reset. Four tasks of bank 0, one a port, at MaxBurstLength
       4096 and MaxOutstandingR2T 16 (EDTL 200,000, 1 KiB PDUs, releases within 50 cycles) run
       until CTRL.HOLD has backed their task events up, then an ABORT of task 4 and an OPEN of
       task 20 are presented and HOLD is cleared. Twelve tasks of bank 0 at MaxBurstLength 512
       run while an ABORT or an OPEN of a bank-0 task comes every 100 to 300 cycles (seed 10).
       Every command must be served and every task must end
     - fails on the RTL of fe114f2 in both live phases, where nothing moves after an ABORT and the
       OPEN behind it (``live traffic stopped for 5000 cycles``, reported at cycles 159,350 and
       170,316)
   * - ``+test=largest``
     - a 16 MiB task at MaxBurstLength 512 into its second window, refused OPENs of every reason, a
       task reopened while its pages are still handed off, a session entry changed between R2Ts,
       CTRL.HOLD. Last, a zero-length final Data-Out at BufferOffset 16 MiB, which must complete
       its R2T with a count-0 fill, and a Data-Out that passes 16 MiB by 4 bytes, dropped with a
       protocol error. The first answers R2T 0 of its task, because the last R2T of a 16 MiB task
       at MaxBurstLength 512 comes 32,767 R2Ts later.
     - fails on the RTL of fe114f2, which drops the zero-length Data-Out with a protocol error, so
       R2T 1 never comes
   * - ``+test=backpressure``
     - every task in bank 0, random gaps on every ready, a page completed while ``bw_`` stalls,
       a page of short Data-Out PDUs on every port, 24 to 26 fills each, sent to one bank while
       a stalled ``ho_ready`` holds its fills, which must each land once when ``ho_ready`` rises
     - passes on the RTL of a5d0b69
   * - ``+test=reset_core``
     - core reset alone in mid-traffic, twice, then an access in the first cycle after it, and a
       long core reset with an APB access started inside it
     - passes at b529e53
   * - ``+test=reset_apb``
     - APB reset alone in mid-traffic and in every APB cycle of a write and of a read
     - passes at b529e53
   * - ``+test=reset_both``
     - both resets together at the minimum length, in mid-traffic and during APB accesses
     - passes at b529e53
   * - ``+test=reset_phase``
     - a core reset in every core cycle of an APB write and of an APB read
     - passes at b529e53
   * - ``+test=reset_random``
     - a random start state, then resets of random kind and place
     - passes at b529e53
   * - ``+test=limits``
     - four phases, each from a core reset. The deepest pool that legal traffic reaches: every slot
       of all 512 task indices takes a page (FREE_PAGES 8,192), each task's R2T into its second
       window waits for its slot 0 and follows the release of its first page, then 508 aborts back
       to back return every page through the fence. The pool cannot run dry, because a slot holds
       one page at a time, so the slots hold at most 8,192 of the 16,384 pages and the fence 8 more.
       Then 32 tasks of one bank served back to back (four one-page R2Ts each, answered on all
       ports at once), so that the four task-port credits run out between services, and a slice
       held by ``bw_ready`` that keeps the fence full (FENCE_PAGES 8, FREE_PAGES 16,368) while an
       abort walk waits for room and a reopened task gets no R2T until ``bw_ready`` rises. Last,
       every lookup tag of every slice in use: with ``bw_ready`` low a Data-Out PDU comes as
       eight-byte segments of one staging word and one run portion each, 10 to 18 of them up to a
       page boundary, then a beat that crosses it as the first beat of a run (two tags at once) or
       as its second; catches a slice that loses one tag. Last, connection resets while a PDU of
       the connection is in progress, on every port, each with its own digest setting. Every connection has one task of 8,192 bytes at MaxBurstLength 4096
       and MaxOutstandingR2T 1, so R2T 1 comes only once the Data-Out that ends R2T 0 is placed.
       First, two controls on each port: a connection reset between two segments, inside the data of a
       Data-Out, and one stopped between two beats of a segment while that reset is applied,
       whose segment then goes on. Then three rounds of three connections a port with resets
       pending at once: one stopped between two beats of a segment, inside the BHS or the data of
       a Data-Out (the port carries one segment at a time), and two stopped at segment ends, one
       inside a BHS and one inside data; ``bw_ready`` of the port is held low over the open
       segment's last beats, so CONN_CTRL bit 31 must read 1 on all three after the writes, and 0
       once it is released. The one stopped between two beats is the lowest, the middle and the
       highest index in turn, its reset written first, last and in the middle. Each connection
       then sends its Data-Out again, whole, the open segment's from lane 0 of its next beat, and
       each must be placed: its page handed off with every byte, and R2T 1 presented. Last, R2T 1
       answered on every task, no further R2T, FREE_PAGES 16,384, the generator idle, no event,
       and the counters (PDUS, PLACED, LOOKUPS and the rest) against the model. The sign-off
       command allows a bench twelve runs, so the connection resets are a phase of this run
     - passes on the RTL of fece0ac; its last phase failed on the RTL of f31c965 on the connection stopped between
       two beats of a segment, on every port and in every round (``not placed: page never
       handed off, R2T 1 never came``, or ``page handed off with bytes that are not the
       Data-Out's``), and passed its controls and the connections reset between segments there
   * - counters near wrap
     - fence counts near their wrap before an abort, at the top (the engine bench covers it in
       ``+test=fence`` and ``+test=abort``)
     - planned
   * - ``+test=banks``, by ``make bench-banks`` only
     - EVENT words of a refused OPEN and a data digest error, an OPEN of task 3 with one Data-Out
       of a page (TTT 0x00010003) placed and handed off, and tasks in every bank up to eight, all
       with task indices below 256
     - passes at 4 banks on the RTL of fe114f2, and fails there at 8 banks (the Data-Out counts as
       a protocol error, no lookup, the refused OPEN reads 0xAD000005) and at 2 banks (no event
       word has its valid bit)

The testbench takes the width of its task ports from ``wbm_pkg``, so it builds at 2, 4 and 8
banks. Sign-off runs it on the design as it is, so ``make bench-banks`` copies the RTL with
``BANKS`` changed, as the trial synthesis does, builds the testbench on the copy and runs
``+test=banks`` at 2 and 8 banks. It is outside CI.

The resets of these runs last the 40 ns minimum, except one core reset of 200 ns, during which an
access must end with PSLVERR at once, and the random run's resets of 40 to 60 ns. An APB transfer
may end at the first ``apb_clk`` edge after ``apb_rst_n`` falls, and the monitors fail any that ends
from the second edge on.

Engine testbench
----------------

The engine testbench ``wbm_engine_tb`` drives the slice, task-port, release and hand-off ports of
the engine partition alone, obeying the credits as the slices and the top do. It keeps its own
reference model of the slots, fills, fence and events, and checks every lookup response, hand-off,
event, freed page and register against it. It prints ``FIGURE bank_lookups_per_cycle`` with one bank
taking a lookup every cycle, which must be at least 0.99, and ``FIGURE bank_fills_per_cycle`` with
back-to-back fills to a single page, which must be at least 0.49.

A bank serves one lookup a cycle or one fill update every two, so a bank with lookups waiting never
leaves a cycle unused. ``+test=busy`` checks this at the ports. It counts one bank cycle for each
lookup answered, two for each fill, release and slot allocation (a read and a write), and one for
each slot or context read. Over a window in which lookups from every port always wait for the
bank, that work must equal the window's cycles within 3, and the run prints it as
``FIGURE bank_busy_per_cycle``. Context writes and aborts are kept out of the window, because
their cost in bank cycles is not specified.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - run
     - contents
     - status
   * - ``+test=workload``
     - one bank at full lookup rate, back-to-back fills to one page, mixed traffic
     - passes at b529e53
   * - ``+test=busy``
     - one bank with lookups waiting from every port while context and slot reads, allocations,
       completing fills, releases and short fills reach it
     - fails on the RTL of fe114f2, whose bank does 2,296 cycles of work in 2,428 (0.9456)
   * - ``+test=lookup``
     - every hit and miss reason from every port, the idle round trip, bursts over every bank
       answered out of order, slot reads, registers
     - passes at b529e53
   * - ``+test=complete``
     - page completion and tails, count-0 fills with F on a free, a filling and a handed-off slot,
       stale generations, stale releases
     - passes at b529e53
   * - ``+test=interleave``
     - a fill to one slot against a release or an allocation of another slot of the same word, in
       both orders, and random collisions in one bank
     - passes at b529e53
   * - ``+test=fence``
     - held pages and sticky bits, slices running far ahead while one stays behind, counts near the
       8-bit wrap, a page freed while every slice is idle
     - passes at b529e53
   * - ``+test=handoff``
     - a stalled ``ho_ready`` blocks neither releases nor lookups
     - passes at b529e53
   * - ``+test=abort``
     - abort with lookups in flight and pages held, releases and a reopened task, many releases with
       the counts wrapping
     - passes at b529e53
   * - ``+test=reset``
     - reset in mid-traffic, the sweep, and requests in the first cycle after it
     - passes at b529e53
   * - ``+test=random``
     - random traffic within what the top and the slices may send, seeds 1 and 2
     - passes at b529e53

Other checks
------------

The project's own checks run from ``make checks`` and its parts, on the latest placed database of
each level, and each fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - check
     - what it shows
     - status
   * - ``make scan-check``
     - a pattern shifts end to end through every chain of a placed level in ``shift`` mode, on its
       netlist with cell models from the Liberty functions
     - written
   * - ``make slvt-check``
     - SLVT cells are at most 35% of each level's own cells
     - written
   * - ``make utilization-check``
     - each level's own cells start at 52% utilization in the floorplan, and the latest figure
     - written
   * - ``make floorplan-check``
     - outline, routing and pin layers, supply layers, keep-outs, macro orientation and scan chains
       of each placed level
     - written
   * - ``make flat-timing``, ``make skew-check``
     - setup and hold of the assembled design in both modes at SS and FF with every partition's
       parasitics, and the clock skew between the registers on each side of a partition boundary
     - written, fails: setup -502.4 ps at SS on run 99's routed levels (``runs/flat_boundary.rst``)
   * - ``make xcheck``
     - four-state run of the top in Icarus (``tb/icarus/viperfish_wbm_xcheck.sv``): both resets,
       idle inputs and APB reads, failing on any unknown control output or offered payload
     - written, passes

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must catch
26 and 14 of them. Coverage of lines and branches must reach 90%. Mutants run from the first landing
whose testbench passes, and coverage from RTL freeze. Both are part of the landing checks, so
``make ci`` fails on a change that lowers either below its bar. A surviving mutant is answered with a
better test. The landing checks (``make check-function``) on commit 2ee93c0, the first with
coverage, gave the figures below, one level after the other with four threads, in 25 minutes.

=============  ===========  ============  ======================  ======================
level          mutants      control       lines covered           branches covered
=============  ===========  ============  ======================  ======================
wbm_engine     28 of 30     19 of 20      100% (557 of 557)       100% (213 of 213)
wbm_slice      27 of 30     19 of 20      100% (1,128 of 1,128)   100% (455 of 455)
viperfish_wbm  27 of 30     19 of 20      99.92% (2,414 of        98.88% (1,058 of
                                          2,416)                  1,070)
=============  ===========  ============  ======================  ======================

The slice is covered through the top bench. At the top, the lines not covered are the default arm
of the R2T generator's state machine, which only an unused state encoding reaches. The branches not
covered are that arm and the wait of the eleven R2T generator states that issue on the task port
and the allocation that waits for a free page. No legal input reaches either wait.
``+test=limits`` runs the credits out, but between two waits for a read response the generator
issues at most four operations, so it never needs a credit while none is back. The same run takes
every slot of every task, but a slot holds one page at a time, so the slots and the fence hold at
most 8,200 of the 16,384 pages and a free page is always there.

The benches printed ``bench_slice_beats_per_cycle`` 0.9985 (the sustained phase of the workload
run), ``bench_bank_lookups_per_cycle`` 1, ``bench_bank_fills_per_cycle`` 0.4985,
``bench_bank_busy_per_cycle`` 1 and a lookup round trip of 6 cycles in the landing checks of commit
11cfa23 (record "Function checks").

The latest draw of each level left the survivors below. Each one that changed what the ports show
is now caught by the run named, on a copy of the RTL that carries that mutation alone, and each of
the others is given with the reason that no port shows it. The line numbers are those of the RTL of
a5d0b69.

.. list-table::
   :header-rows: 1
   :widths: 9 20 33 38

   * - level
     - survivor
     - mutation
     - outcome
   * - slice
     - ``slice_cfg.sv:118``
     - ``reset_pending[20]`` stuck at 0 in the CONN_CTRL read
     - caught by ``+test=commands``
   * - slice
     - ``slice_cfg.sv:222``
     - the ``COMMIT`` case match inverted in the logic of ``header_digest_enable``
     - the new digest enables apply a cycle earlier, while the write is in flight, when a PDU may
       take either setting
   * - slice
     - ``slice_conn.sv:268``
     - ``reset_settle`` stuck at 0
     - the reset just applied is repeated two cycles later, before any beat can enter (see below)
   * - slice
     - ``slice_delin.sv:115``
     - the header digest condition inverted in the logic of ``index``
     - a next-PDU word in position 1 is always that PDU's first word
   * - slice
     - ``slice_stage.sv:224``
     - ``to_wrap`` loses its reset
     - ``to_wrap`` is reloaded by the write that enables every ring
   * - engine
     - ``eng_bank.sv:373``
     - ``own_kind == KIND_ABORT`` stuck at 1 in ``own_uses_context`` of ``g_bank[3]``
     - an extra context read that no output uses
   * - engine
     - ``eng_bank.sv:446``
     - bit 4 of the page-map address inverted in ``g_bank[2]``
     - one page-map address bit inverted on every access of one bank
   * - engine
     - ``eng_ctrl.sv:381``
     - ``event_grant[0]`` stuck at 1 where ``tev_gen`` is loaded
     - ``tev_gen`` changes while ``tev_valid`` is low, where the payload is undefined
   * - top
     - ``slice_stage.sv:220``
     - ``ring_step`` stuck at 1 in ``ring_back`` of ``u_slice2``
     - caught by ``+test=commands``
   * - top
     - ``slice_runs.sv:357``
     - ``!info.last`` stuck at 1 in ``run_open`` of ``u_slice2``
     - equivalent
   * - top
     - ``top_fifo.sv:34``
     - bit 2 of the free-page prefetch count inverted in its decrement
     - equivalent
   * - top
     - ``viperfish_wbm.sv:527``
     - free-page ``ready`` stuck at 1 in the R2T generator's ``ready``
     - equivalent
   * - top
     - ``eng_port.sv:159``
     - ``fill_take`` inverted where ``u_port1`` registers ``fl_credit``
     - caught by ``+test=backpressure``
   * - top
     - ``eng_bank.sv:329``
     - ``own_wanted`` inverted in ``own_turn_next`` of ``g_bank[3]``
     - caught by ``+test=split``

``+test=commands`` fails on ``slice_cfg.sv:118`` with ``CONN_CTRL of port 0 conn 20 reads 00000000
while its reset is pending, expected 80000000``, ``+test=backpressure`` on ``eng_port.sv:159`` with
``not idle after 100000 cycles: task 421 waits for 1 hand-offs``, the page of port 1, whose slice
overran the engine's fill queue, and ``+test=split`` on ``eng_bank.sv:329`` with ``port 3: 256 beats
with 0 ringed BHS took 374 cycles``, since bank 3 then closes a lookup cycle behind every lookup
that passes no waiting operation.

``slice_conn.sv:268``. A connection reset is applied in the cycle in which ``reset_write`` is high,
``reset_done`` follows a cycle later and clears the pending bit, and ``reset_request``, registered
from the pending bits, falls a cycle after that. Without ``reset_settle`` the stale request resets
the same connection again two cycles after the first time. The slice admits no beat while
``reset_request`` is high, so that reset writes the zeros that are already there. Its
``reset_done`` clears the pending bit once more, which matters only for a new reset of the same
connection committed in the cycle of the repeated one. If no beat enters in the next cycle, that
reset is applied in the same cycle as without the mutation. If a beat of another connection enters,
the new reset is dropped, but the connection has taken no byte since it was last cleared. Only a
beat of the same connection shows the difference, and that beat was accepted before the write's
response, while the interface places only the bytes accepted after it behind the reset. A copy of
the RTL with this mutation passes every run, and so does one with ``slice_cfg.sv:222``.

``slice_stage.sv:220``. The stage register of ``slice_stage`` keeps its last beat until the next one
moves in. A beat that withdraws a record, because its segment ended inside the BHS of a ringed PDU,
gives the record's reserved words back to the free count in the cycle in which it proceeds. With
the mutation it gives them back again in every cycle until the next beat arrives, so the slice
counts ring space that firmware has not released and writes over the words before RING_RPTR. The
earlier runs withdraw records on port 2 only while its ring does not fill before it is configured
again, which restarts the count. The commands run now ends with a phase
on every port. Connection 50 is reset without digests, and the port gets a 256-byte ring whose
RING_RPTR stays at 0. A NOP-Out with 40 data bytes is cut after 20 to 23 bytes of its BHS, the port
idles for 200 cycles, and the rest follows in one segment with four more NOP-Outs, about 530 bytes
of records. The port must stall with RING_WPTR at the end of the last whole record. RING_RPTR is
then advanced, and every record is checked against the PDUs sent: its offset continues the record
before, its flags, the whole BHS in the first record of each PDU, every byte, and no strobe past its
length. In every run the scoreboard also fails a ring write to any word between the last RING_RPTR
written and the end of the records already read. On a copy of the RTL in which only ``u_slice2``
carries the mutation, ``+test=commands`` fails with ``bw2 ring write at offset 0, which RING_RPTR 0
has not released (read up to 240)`` and ``port 2 took 544 bytes of records into a 256-byte ring
without RING_RPTR moving``. Every run passes on the RTL itself.

``slice_runs.sv:357``. ``run_open`` clears at the last beat of every segment, and the mutant clears
it only where the run closes (``run_close``), which includes every last beat that places a byte.
The two differ only at a last beat that finds a run open and places nothing. A run stays open after
a beat only if that beat placed data that ended neither the page, the segment nor the data segment.
The next beat of the segment then starts with the next data byte of the same PDU. Each byte travels
in the lane of its sequence offset, so a 4-byte word never spans two beats, and ``data_close`` is
raised in the beat that holds the last data word. That byte is therefore enabled, of the data class
and not pad, and it is placed. Only a header digest error or a stopped connection clear a beat's
placed bytes, and neither can fall inside a data segment, because a header digest lies at least 48
bytes past the end of the data before it. Every last beat that finds a run open therefore closes
it, and no output changes. A probe of the eleven runs never met the distinguishing condition after
reset, and the mutated copy passes every run.

``top_fifo.sv:34``. The corrupted decrement acts only on a pop without a push, where the 4-bit count
becomes (count XOR 4) - 1. Every page the R2T generator takes follows a TP_SLOT_READ of its slot,
whose request leaves a flop and whose response enters one, so takes are at least 6 cycles apart even
for an engine that answered in the cycle of the request (the runs show 14 at least). After a take an
allocation starts within 3 cycles, since returns and allocations take turns, and it pushes 2 cycles
later, within 5 cycles of the take (the runs show 3). A pop in the cycle of a push leaves the count
alone. The bitmap never runs empty. Slots hold at most 8,192 pages (512 tasks of 16 slots), the
fence 8, the return queue 4 and the prefetch queue 8, of 16,384 pages. A refused allocation keeps
its page, but it needs a slot read as FREE to change before its allocation, which no port can cause.
After a core reset the first take follows the 256-cycle session sweep, while the queue is full about
90 cycles after the reset. Every pop therefore finds all eight entries present and no allocation in
flight. The count runs 8, then 11 after the pop (7 true), 12 after the refill (8 true), 7 after the
next pop and 8 after its refill. It never reaches 0, so ``empty`` and the pointers stay exact, and
``full`` reads 0 instead of 1 only at a count of 12, with eight pages queued, when no push is made.
The mutant is equivalent.

``viperfish_wbm.sv:527``. Both ready flags rise when a sweep ends after the same core reset, of 64
bitmap words and of 256 session entries, one a cycle, and neither falls before the next reset.
``pages_ready`` rises 65 cycles after the reset and ``sessions_ready`` 257 cycles after it, so their
AND equals ``sessions_ready`` in every cycle whatever the inputs, and the mutant is equivalent.

``signoff run signoff/viperfish_wbm.toml --only lock,design,bench,mutants -j 3`` on commit 4786358,
which holds this bench and the frozen RTL, drew the same mutants as the run above. It caught 28 of
30 over all modules and 19 of 20 in control logic, in 19 minutes for the mutants.
``slice_stage.sv:220`` fell to ``+test=commands``, and the survivors were the three equivalent
mutants above. ``signoff run signoff/viperfish_wbm.toml --only lock,design,bench,coverage -j 3`` on
the same commit covered 99.92% of the lines (2,414 of 2,416) and 98.88% of the branches (1,058 of
1,070), the same points as before. Neither run covers gate-level simulation or the other checks.

Sign-off
--------

Each partition and the top are signed off with ``signoff run`` on their own configuration. CI
(``make ci``) runs the lock, design and bench checks, coverage and the mutants on every level,
places the slice through global placement, synthesizes the engine and the top, runs
``signoff run --early`` on the placed slice and on the synthesized engine and top, and runs the
floorplan check of the slice.
``make signoff`` rebuilds every level from a clean checkout, runs the full check on each, partitions
first, and ends with the project's own checks: the four-state run, the scan shift, flat timing,
skew, SLVT share and utilization. The design is signed off when one such run passes at every level
and those checks pass.

Known gaps
----------

The connection-reset phase of ``+test=limits`` keeps the receive ring off, so a ring record cut by a connection reset
between two beats is not covered by the top bench. The figure of the sustained workload rests on tasks of 4 MiB and
Data-Out PDUs of 4 to 8 KiB; no run measures the rate of many short tasks, whose OPENs, slot frees
and completions each take a planning pass.
