Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Every finding below was shown with a failing case, and the plan was changed as stated.
Findings R1 to R9 came from the first review. S1 to S6 came from a second review of the corrected
plan, and their fixes override it. The last column names the testbench run (``+test=NAME``), model
or check that covers the case, and marks as planned what is not written yet. Whether a run passes is
recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A PDU completes a page while ``bw_ready`` is low for 20 cycles after its last data beat. The
       fill reaches the bank about 8 cycles after the beat, so the page is handed off while its last
       16 words are still staged. A fill can also overtake the PDU's own last lookup, which then
       misses on the cleared valid bit.
     - high
     - Fill updates leave ``slice_bw`` only behind a marker that follows the PDU's last word, after
       every write has been accepted and the digest has passed. An accepted write is visible to
       later back-end reads.
     - ``+test=backpressure`` (top bench): every task in bank 0, random ``bw_ready`` gaps, a page
       completed while ``bw_`` stalls 20 cycles, every page checked at its ``ho_`` transfer.
       ``model/murphi/slot_lifecycle.m``
   * - R2
     - A task is aborted between two segments of a split Data-Out PDU. The second portion's lookup
       misses and produces no write and no ``lk_done``, so the slice's done count stays behind and
       every later fenced page waits. The pool runs dry in about 1.3 ms at full rate.
     - high
     - Exactly one ``lk_done`` for every granted lookup, after the last write of a hit or when the
       words of a miss or a discarded PDU are dropped. Counts compare modulo their width.
     - ``+test=abort`` (top bench): abort between the segments of a split PDU, many one-page tasks
       ended by aborts, FREE_PAGES back at 16,384 at idle. ``+test=abort`` and ``+test=fence``
       (engine bench): lookups in flight at an abort, counts near and across the 8-bit wrap.
       ``model/murphi/slot_lifecycle.m``
   * - R3
     - A core reset alone after an odd number of APB accesses clears the acknowledge toggle, and the
       held access is replayed. An APB reset alone launches an access that was never presented. A
       core reset shorter than three ``apb_clk`` periods is not seen by the APB side.
     - high
     - Each end of the handshake reloads its toggle from its synchronized copy of the other end's
       toggle while in reset. Each reset reaches the other domain through a synchronizer. Accesses
       during a core reset end with PSLVERR. Both resets last at least 40 ns, four ``apb_clk``
       periods, which the design later raised from three so that an access launched just before the
       APB side sees a core reset still reaches the core in reset.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``, ``+test=reset_phase`` and
       ``+test=reset_random``
   * - R4
     - A fill to slot 9 and a release of slot 12 of one task share a fill word. The release reads the
       word before the fill writes it and writes back slot 9's old count, so slot 9 never completes.
       Allocations and completing fills lose updates the same way.
     - high
     - One read-modify-write pipeline for every rewrite of a fill or page-map word. No read takes
       a write cycle, and the one write in flight is forwarded into a read of the same word.
     - ``+test=interleave`` (engine bench): a fill to one slot against a release or an allocation of
       another slot of the same word, and random collisions in one bank.
       ``model/murphi/bank_pipeline.m``
   * - R5
     - The task context needed 136 to 161 bits against the 128 of two 256x64 words, and an R2TSN cut
       to fit would wrap within a legal task.
     - medium
     - EDTL at most 16 MiB, MaxBurstLength at least 512, MaxOutstandingR2T at most 16 and the
       session table indexed by {port, connection}. Widths were set again by S6.
     - width assertions in ``eng_bank``, ``+test=largest``
   * - R6
     - Segments A, B, A of two beats each. A's state is final about four stages after its last beat,
       so A's second segment reads a stale word and resumes 32 bytes back with a wrong CRC residue.
     - medium
     - A following segment of the same connection continues with the live state. Any other segment
       that matches a pending write-back waits for it.
     - ``+test=split``: A,B,A and A,B,C,A segments of one to four beats at random lanes
   * - R7
     - A segment ends two bytes into a data word. The CRC units take whole words, so the two bytes
       are lost, the data digest fails and the PDU's pages never complete.
     - medium
     - The connection state keeps up to three bytes of an unfinished CRC word or split digest,
       merged by lane on resume.
     - ``+test=split``: every segment length mod 4, cut inside the BHS, header digest, data and
       data digest
   * - R8
     - A 52-byte command PDU followed by another PDU puts the end of one BHS, its header digest and
       the start of the next BHS in one beat. A burst of commands runs at about 87% or raises a false
       header digest error.
     - medium
     - A header CRC with closing and opening chains in one beat, delineation that closes one BHS
       and opens the next in one beat, and command PDUs that stream their BHS to the ring as it
       arrives.
     - ``+test=commands``: bursts of command PDUs at every start lane, one corrupted header digest
       a port, each burst timed at one cycle a beat
   * - R9
     - An engine 124 um tall cannot stack a 256x128 over a 256x64, and a single band of twelve macros
       needs halos below the platform's default.
     - medium
     - Partitions 130 um tall, 256x128 pairs in the north band and each 256x64 in the 46 um south
       band, halos of at most 5 um.
     - ``scripts/check_floorplan.tcl`` on the placed engine by ``make floorplan-check-all`` (CI
       places and checks only the slice)
   * - S1
     - Two connections interleave on one port and share its receive ring. Whole-PDU ring writes make
       one connection's PDU wait for the other's, whose data is queued behind it, and the port
       deadlocks.
     - high
     - One ring record for each segment portion, with its header word written last and the write
       pointer published after the record's last accepted word.
     - ``+test=commands``: ring records of interleaved connections, split anywhere
   * - S2
     - A fill of an aborted task arrives after the task index has been opened again. It is counted
       into the new task's slot and completes its page early.
     - high
     - Every fill carries the generation, and the bank drops a fill unless the task is open with that
       generation.
     - ``+test=abort`` (top bench): the rest of an old-generation PDU arrives after the abort and the
       reopen. ``+test=complete`` (engine bench): fills of another generation or of a closed task are
       dropped with their F bit. ``model/murphi/slot_lifecycle.m``
   * - S3
     - A held page waits for one slice while another slice's done count runs 128 or more past its
       snapshot. The modulo-256 compare then reads the busy slice as behind again, and the page stays
       held until that count wraps.
     - high
     - One sticky bit for each slice in every held page, set when the slice's done count first meets
       its snapshot or the slice has nothing outstanding.
     - ``+test=fence`` (engine bench): slices running far ahead while one stays behind, counts near
       the wrap. ``model/murphi/slot_lifecycle.m`` with counts modulo 4
   * - S4
     - The last Data-Out PDU of an R2T has the F bit and no data. It places no bytes and sends no
       fill, so the R2T never completes and the task hangs.
     - medium
     - A fill of count 0 with the F bit, for the slot of the PDU's BufferOffset. The bank reports the
       completion and skips the page test.
     - ``+test=split`` (top bench): zero-length final Data-Out with the F bit. ``+test=complete``
       (engine bench): count 0 with F on a free, a filling and a handed-off slot.
       ``model/murphi/slot_lifecycle.m``
   * - S5
     - A ring set to overlap the page pool is overwritten by Data-Out placement, and firmware reads
       corrupted PDUs.
     - medium
     - Ring base and size registers refuse a value that makes the ring overlap the pool, with
       PSLVERR, and keep their old value. A POOL_BASE write while the ring of any port is enabled
       is refused with PSLVERR, and every partition keeps its old POOL_BASE.
     - ``+test=commands``: ring registers that would overlap the pool are refused and keep their
       old value, and POOL_BASE written while a ring is enabled is refused and changes no partition
   * - S6
     - An OPEN with an EDTL of exactly 16 MiB is legal, but 16 MiB does not fit the 24-bit EDTL and
       offset fields.
     - medium
     - EDTL and the next offset are 25 bits, and the context uses 120 of 128 bits.
     - width assertions in ``eng_bank``, ``+test=largest``

Changes after the review
------------------------

Runs of the flow later showed two failing cases that changed the architecture. They are listed here
in the same form as the findings above, each with the run that showed the case. C2 replaces the
engine arrangement of R9.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The slice RTL of commit e2f94e8 synthesized to 51,818 cells and held 51,649 cells of
       7,675 um² after the scan swap. In the plan's 108 by 130 um outline the rows beside the
       memories and their keep-outs hold about 7,840 um², so the cells would fill 98% of them, and
       global placement refused to start (FLW-0024, run 5).
     - high
     - The slice width is derived from its synthesized cells at 52% starting utilization. It was
       159 um for e2f94e8 and is 168 um since the slice grew to 57,859 cells at f1c1a9b (8,489 um²
       at the floorplan, 51%). The die grows from about 804 to 1044 by 138 um, and the wire from an
       outer slice to the engine from about 185 to about 276 um, an estimated 193 ps of the 504 ps
       top-wire budget.
     - Slice placement in the 168 um outline at +11.1 ps and its global route with no overflow
       (run 28), top placement in the 1044 um die (runs 33 to 38). Flat timing of the top has not
       run.
   * - C2
     - Each bank column held its two 256x128s across an 18 um channel and its 256x64 under the
       western one, 126 of the core's 127.84 um. The memories obstruct M1 to M4 and M5 runs north
       to south, so no horizontal track crossed the engine. The global route of run 27 (RTL of
       fe48ac4) stopped with over 10,000 overflowed gcells, all but 331 of them horizontal.
     - high
     - All twelve memories hang from the north edge, west to east the pairs of banks 0 and 1, the
       256x64s of banks 0 and 1 stacked, those of banks 2 and 3 stacked, and the pairs of banks 2
       and 3. Each pair and the two stacks face each other across a 16 um channel. The 43.7 um
       band below is one corridor for the ports, the crossbar and the controller, and every pin on
       a side edge enters it. The context memories of banks 0 and 3 stand about 83 um from their
       banks' channels.
     - The engine's global route of run 32 ends with no overflow (run record "Engine memories over
       one corridor"). Its detailed route and the timing of the paths to the distant context
       memories are not yet shown.

Review of the R2T generator's event handling
--------------------------------------------

A simulation at the top's ports found that the generator, the engine and the slices could stop for
good after an ABORT (G1), and that sustained writes ran well below one beat a cycle. The generator's
event handling was changed and reviewed again in the same way, by working cases through the revised
specification. G2 to G5 are the findings of that review that changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The generator pops a task event only when a service starts. A service waits for task-port
       reads behind an abort walk, the walk waits for freed-page room, the fence waits for the
       slices' ``lk_done``, the slices wait for fill credits at a marker, and the banks hold F-bit
       fills and releases for event room, which waits for the generator. OPEN tasks 4, 8, 12 and 16
       of bank 0, set CTRL.HOLD for a few thousand cycles, then ABORT task 4 and OPEN task 20:
       nothing moves for over 40,000 cycles.
     - high
     - Each task event only sets its task's planning request bit and returns its credit at once,
       so event room never waits for a service. A round-robin scan picks the next task to plan.
     - ``+test=abort`` (top bench): the HOLD phase above and twelve bank-0 tasks with an ABORT or
       OPEN every few hundred cycles, each run to the end of every task
   * - G2
     - A task's planning pass finds its next slot still handed off and ends. The release of that
       slot lands during the pass. If the pass clears its request at its end, the slot-free event
       is lost and the task waits for good.
     - high
     - The request is cleared when the task is taken, so an event that arrives during the pass
       leads to another pass.
     - ``+test=workload`` (sustained phase), ``+test=abort`` (live phases)
   * - G3
     - A count of outstanding R2Ts kept for each task in the generator has two writers, the events
       and the service, and costs about 3,000 flops and three 512-way read paths, which would not
       fit the frozen top region.
     - high
     - Each bank counts the F-bit fills that pass the generation check, modulo 32, for each of its
       tasks and returns the count with the context's low half. The generator sets a base at OPEN
       and takes outstanding R2Ts as R2TSN plus base less the count. Only one side writes each count.
     - ``+test=workload`` and ``+test=largest`` (MaxOutstandingR2T held at every R2T), engine bench
       context reads
   * - G4
     - The interface said that CTRL.HOLD stops the generator taking events, that STATUS bit 2 means
       empty queues, and that a release waits while task events wait for the generator.
     - medium
     - The CTRL, STATUS and release text follow the new handling: events set requests while HOLD
       is set, STATUS bit 2 is no service, command, request or R2T waiting, and a release waits
       only for fence room.
     - documents
   * - G5
     - An initiator that sets the F bit on two Data-Out PDUs of one R2T makes the count run one
       ahead, so the task's outstanding R2Ts read 31 and it plans nothing more.
     - low
     - None in the design, because the F bit ends an R2T under the protocol. The task stops
       soliciting, which is safe, until an ABORT.
     - not tested
