Specification
=============

viperfish-wbm receives the in-order TCP payload of four 100GbE ports from their TCP offload
engines. Each port has its own slice, which delineates iSCSI PDUs, checks header and data digests
and writes the data of solicited SCSI Data-Out PDUs into 4 KiB pages of a 64 MiB buffer through the
buffer fabric. Every other PDU is written to the port's receive ring for firmware. The page-map
engine translates each run of Data-Out data to its page, counts the bytes placed in each page and
hands every full page to the flash back end. The back end returns the page once it has been
programmed, and the page goes back to the free-page bitmap. The R2T generator in the top solicits
write data task by task, within the negotiated limits of the session and the slots and pages that
are free.

Operation
---------

A write task starts with an OPEN command on ``cmd_``, which names the task index, the port and
connection, the Initiator Task Tag and the Expected Data Transfer Length (EDTL). The R2T generator
writes the task context into the engine, allocates a page for every 4 KiB slot that its first R2T
covers and issues the R2T on ``r2t_``. The initiator answers with Data-Out PDUs that carry the R2T's
Target Transfer Tag. The slice recognises them by that tag, looks up the page of every run of data
and writes the data to the buffer. When the PDU has been written and its data digest has passed,
the slice sends the bytes placed in each page to the engine as fill updates. A page that is full
(4096 bytes, or the tail of the EDTL) is handed off on ``ho_``. The F bit of the last Data-Out PDU
of an R2T completes that R2T, and the generator then issues the next one. A release on ``rel_``
frees the slot, and the page is returned to the bitmap once no buffer write that looked it up can
still be in flight.

Protocol scope
--------------

The block serves sessions negotiated with the values below (RFC 7143, section "Login/Text
Operational Text Keys"), and firmware negotiates no others at login.

================================  =========================
key                               value
================================  =========================
InitialR2T                        Yes
ImmediateData                     No
DataPDUInOrder                    Yes
DataSequenceInOrder               Yes
OFMarker, IFMarker                No
MaxRecvDataSegmentLength          at most 8192
MaxBurstLength                    at least 512
MaxOutstandingR2T                 at most 16
================================  =========================

All write data is therefore solicited by an R2T of this block, and the data of a task arrives in
increasing offset order. A task's EDTL is at most 16 MiB (``0x1000000``), so it needs at most
32,768 R2Ts at the smallest MaxBurstLength, and the 16-bit R2TSN never wraps. An OPEN with an EDTL
of 0 or above 16 MiB is refused.

Buffer offsets of a task start at 0. Offset ``o`` belongs to slot ``(o >> 12) mod 16`` and window
``o >> 16``. A slot holds one page at a time, so at most 64 KiB of a task are in flight. The Target
Transfer Tag carries the task index in bits 9:0 and the task's 8-bit generation in bits 23:16, and
its other bits are zero. A Data-Out PDU whose TTT is 0xFFFFFFFF, and every PDU other than a Data-Out
PDU, goes to the receive ring.

The receive ring of each port lies in the buffer address space outside the page pool. Firmware sets
its base, size and read pointer over APB, and the slice publishes its write pointer. Ring data is
written as records, one for each segment portion of a PDU, so that connections which interleave on
one port never wait for each other. A full ring stalls the port.

A header digest error stops all placement and ring writes on that connection until firmware resets
the connection, because the PDU boundaries can no longer be trusted. A data digest error drops the
fill updates of that PDU and posts an error event. The pages that the PDU wrote then never complete,
and firmware recovers by aborting the task. Both errors are counted.

Levels
------

The design has two hardened partitions below the top. The slice is hardened once and placed four
times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - top
     - ``viperfish_wbm``
     - 1
     - 11,000
     - bitmap 64x256, session table 256x64
   * - slice partition
     - ``wbm_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 each
     - three 64x256 each
   * - engine partition
     - ``wbm_engine``
     - ``u_engine``
     - 22,000
     - two 256x128 and one 256x64 a bank

These are the plan's estimates, about 53,000 unique cells and 113,000 placed. The first syntheses
gave 51,818 cells for the slice (run record "Slice outline at 52% utilization") and 44,959 for the
engine (run record "Engine placement: port flops and scan chain ends"), and the floorplan follows
the synthesized sizes. The number of engine
banks is the package constant ``BANKS`` in ``wbm_pkg`` (4, with 2 to 8 allowed after trial
synthesis). It is a package constant because a hardened block is instantiated without parameter
overrides. There are 128 tasks a bank, 512 in all at four banks. The bank of a task is
``task mod BANKS`` and its row in the bank is ``task / BANKS``. A task index has log2(128 x BANKS)
bits, rounded up, which sets the width of ``cmd_task``, ``r2t_task``, ``ho_task``, ``rel_task``
and every task port between the levels, the range of the task index in the TTT (below 128 x BANKS)
and the task field of the EVENT word (bits 8:0 at four banks, 9:0 at eight). The port and register
tables give these widths and ranges at four banks.

Cells by unit
~~~~~~~~~~~~~

The table gives the cells and flops of each unit in the synthesized netlists of the flow's base
runs, before the scan swap, as ``make unit-cells`` counts them (slice and engine of the frozen RTL,
the top of commit a1a9ce4). Instances of one module are added together, so ``u_bank`` holds the four
banks of the engine. Memories and the top's five partition instances count as one cell each.

=========  ==================  ======  =====
level      unit                cells   flops
=========  ==================  ======  =====
slice      ``u_stage``         14,946  3,759
slice      ``u_crc``           11,824  1,101
slice      ``u_header``        6,479   725
slice      ``u_bw``            6,186   1,327
slice      ``u_cfg``           4,811   703
slice      ``u_delin``         4,272   394
slice      ``u_runs``          4,250   759
slice      ``u_conn``          2,600   616
slice      ``u_ingress``       2,508   619
slice      total               57,885  10,005
engine     ``u_bank`` (four)   19,479  3,700
engine     ``u_ctrl``          5,887   1,478
engine     ``u_xbar``          2,413   475
engine     ``u_port0`` to 3    8,004   2,728
engine     total               35,795  8,384
top        ``u_free_pages``    4,148   320
top        ``u_r2t_gen``       3,470   877
top        ``u_apb_regs``      2,091   392
top        ``u_event_queue``   1,509   313
top        other               1,156   367
top        total               12,374  2,269
=========  ==================  ======  =====

The slice carries the 128-bit beat with its strobes through every stage, so a tenth of its cells
are flops of that width: the skid buffer, the 16 staging entries of 16 bytes with strobes, the
output register and its skid buffer, and the pipeline registers between them. The staging
rotator, the two rotation paths of the BHS and the CRC32C units, each taking four words a cycle
with a closing and an opening chain for the header, are wide XOR and multiplexer trees. The
estimate of 20,000 counted the functions but not that width, so the slice is near 58,000. In the
engine the banks' read-modify-write pipelines with forwarding from every write in flight, and the
eight-entry lookup and fill queues of each port, take 27,000 of the 35,795 cells, against 22,000
estimated for the whole partition.

The bank count was tried at 2 and 8 by synthesis only (``make trial-banks``, which copies the RTL
with ``BANKS`` changed and synthesizes the engine):

=====  ======  ======  ========
BANKS  cells   flops   memories
=====  ======  ======  ========
2      24,410  6,358   6
4      35,795  8,384   12
8      58,428  12,662  24
=====  ======  ======  ========

The design keeps four banks. Four give the four banks, the 4x4 crossbar and the 26 SRAMs of the
requirements, and each port's lookups spread over as many banks as there are slices. Two banks
would halve the fill rate available to four ports, and eight would need a second crossbar stage
each way and 24 SRAMs in an engine whose width is set by its memory columns.

Clocks
------

===========  =============  ==========  ===========  ========================================
port         SDC clock      ``func``    ``shift``    domain
===========  =============  ==========  ===========  ========================================
``clk``      ``clk``        0.889 ns    10 ns        all core logic, both partitions
``apb_clk``  ``apb_clk``    10 ns       10 ns        APB slave in the top
===========  =============  ==========  ===========  ========================================

The two clocks are asynchronous. The only signals that pass between them are the APB request and
response of ``apb_regs`` and the reset state of each domain, all through two-flop synchronizers.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Each is asserted asynchronously
at the top and released through a two-flop synchronizer (``reset_sync``) in its own clock. The core
reset passes one more flop, so that it is synchronous in assertion too, and that flop drives the
core logic of the top. Two flops in parallel with it take copies of the reset, one beside slice 0
for its ``rst_n`` pin and one in the channel between the western slices for the ``rst_n`` pins of
slice 1 and the engine and the cfg stages there. The eastern slices take it from the second through
two more flops, one in the channel west of the engine and one east of it for each slice, because
they stand 600 to 850 um from the top region. Each partition retimes its ``rst_n`` with two flops of
its own. All flops below the synchronizers use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

Each domain sees the other's reset through a two-flop synchronizer. The APB end of the handshake
keeps its request toggle and the core end its acknowledge toggle. While one end is in reset it
loads its toggle from its synchronized copy of the other end's toggle, and when both are in reset
both toggles clear. No access is then replayed or launched by a reset. The request toggle passes
three flops into the core, one more than the APB reset, so the core always sees an APB reset no
later than the toggle that it reloads.

Within six core cycles after ``rst_n`` falls, every ready and valid output of the core domain is
low, and each stays low until the sweeps of its level have ended after release. ``apb_pready`` is a
registered output with a synchronous reset, so it falls at the first ``apb_clk`` edge after
``apb_rst_n`` falls and stays low until the reset ends. An access whose last cycle ends at that
first edge still completes.

Core reset
~~~~~~~~~~

A core reset clears every control flop of the top's core logic, the core end of the APB handshake,
the cfg bus, the counters and both partitions. It does not change the contents of the SRAMs. After
release, ``session_table`` writes every entry to 0, ``free_pages`` sets every bitmap word to free,
the slices clear their connection state and the banks clear their page map, fill and task context
words. Each sweep takes at most 256 cycles. All tasks are then closed, all 16,384 pages are free,
every session entry is invalid, every register reads its reset value and the rings are disabled.
Pages that were handed off before the reset are forgotten, so the flash back end must be reset with
the core.

While the APB side sees the core in reset, every new access ends with PSLVERR at once and does not
reach the core. An access that is in the core when the core reset starts is answered with PSLVERR,
because the core end reloads its acknowledge toggle and flags an error. Whatever such an access
wrote is cleared by the reset. An access that the core finished before its reset ends normally.

The core reset must be asserted for at least 40 ns, four ``apb_clk`` periods. The APB side samples
it through two flops and may take three ``apb_clk`` edges to see it, even when one edge falls inside
the first flop's setup and hold window. An access that the APB side launched just before that edge
crosses to the core through three flops of ``clk`` and reaches the core end about five core cycles
later. The fourth period keeps the core in reset until that toggle has arrived, so the core end
reloads its acknowledge from it and answers with PSLVERR. Every access is therefore executed once or
ends with PSLVERR, and none is replayed. The APB side sees the release through two ``apb_clk``
flops after the top's reset flop, so an access whose access phase begins within about two
``apb_clk`` periods after the core reset is released may still end with PSLVERR. Later accesses are
served, also while the sweeps run. The core itself needs only one edge of each flop in its reset
chain (the extra top flop, the two channel stages of the eastern slices and the two retiming flops
of each partition) to clear its pipelines, six cycles at most.

APB reset
~~~~~~~~~

An APB reset clears the APB end of the handshake and its response registers. It does not touch the
core registers, the session table or any traffic. The core end sees the APB reset through its
synchronizer. An access that it is executing then is finished but not acknowledged, and an access
whose request toggle has not yet reached it is withdrawn when the APB end reloads its toggle from
the acknowledge toggle. An access in flight when an APB reset starts therefore takes effect once or
not at all, and is never answered.

The APB reset must also be asserted for at least 40 ns. The core stops acknowledging within three
core cycles (2.7 ns) after the APB reset is asserted, and the last acknowledge toggle reaches the
APB end through two flops within three ``apb_clk`` edges. The APB end stays in reset for the
asserted length plus the two release edges of its synchronizer, so 40 ns leaves the last
acknowledge at least one period to settle and be reloaded before release. The core side sees a
40 ns reset through its two flops of ``clk`` with many cycles to spare.

Both resets may be asserted together or in any order, with both clocks running.

Modes
-----

The design has two modes, ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks
at 100 MHz). Every level carries ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL, with the
outputs tied low until scan insertion. Each partition has four chains. The top has five, chains 0
to 3 in ``clk`` and chain 4 in ``apb_clk``, because a chain never mixes clocks. Top chain K runs
through chain K of slice 0, slice 1, the engine, slice 2 and slice 3 in that order, then through the
top's own ``clk`` flops. The reset synchronizers are not on any chain, because they have an
asynchronous reset. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with SE on ``scan_en``. The flow clones
and resizes them during the clock tree (see Clock tree).

Slice
-----

A slice accepts one 128-bit beat a cycle, 144 Gb/s at 1.125 GHz. Each TCP byte travels in lane
(sequence offset mod 16), so the byte enables form one contiguous run and only the first and last
beat of a segment can be partial. The slice is a pipeline of nine units.

``slice_ingress``
   Registers every input in a flop and pushes the beat into a three-entry skid buffer, so that
   ``tcp_ready`` comes from a flop and a beat accepted in the cycle after ``tcp_ready`` falls still
   finds room. It marks the first beat of each segment.

``slice_conn``
   Reads the connection's state words at the first beat of a segment. The SRAMs hold the state
   word, with the placement counts and CRC residues, and two partial-header words with the BHS
   words received so far and the delineation state. Each read has its own stage, and the state is
   written back once when the segment's last beat leaves ``slice_runs``. A segment of the same
   connection as the segment before it continues with the live state in the pipeline and reads
   nothing. Any other segment is a loading segment. It waits while a beat of its own connection is
   still in the first four stages, whose write-back would otherwise be missed, and while the beat
   ahead of it is also loading, so that each read stage holds one loading beat. Segments of four
   beats or more therefore never wait in ``slice_conn``, and only short segments of interleaved
   connections stall there. Because ``slice_stage`` flushes a partial word at every segment end, a
   segment whose data is not in the lanes of its buffer words takes one write more than it has
   beats, so N-beat segments run at N/(N+1) beats a cycle (0.80 at four beats, about 0.99 at 1448
   bytes).
   ``slice_conn`` also clears the 64 state words after reset. It applies pending connection resets
   one at a time, each when the pipeline is empty, and admits no beat while one is pending. When
   the connection to be reset has a segment open, that is when the reset falls between two beats of
   one segment, ``slice_conn`` first sends an empty last beat of that connection (no byte enabled)
   down the pipeline. Every stage closes on it as at a segment end: ``slice_runs`` closes the open
   run portion and ring record and sends a marker that carries no fill, ``slice_stage`` flushes its
   carry word, and ``slice_bw`` writes no word without strobes but frees its lookup tag with one
   ``lk_done`` once every earlier word is accepted. The reset is written after that beat, and the
   connection's next beat loads the cleared state as the start of a segment. The bytes of the cut
   PDU that were placed stay in the buffer without a fill.

``slice_delin``
   Classifies each 32-bit lane group (BHS, AHS, header digest, data, data digest, next PDU) and pad
   bytes from the PDU word position, TotalAHSLength, DataSegmentLength and the connection's digest
   enables, which it reads with the length word of each BHS. A PDU with DataSegmentLength 0 has no
   data digest. Every region boundary falls on a 4-byte lane boundary, because PDU lengths are
   multiples of four and lanes follow the sequence offset. A segment that ends inside a word leaves
   up to three bytes as a residue in the state.

``slice_header``
   Assembles the 48-byte BHS, live or from the partial-header words, and decodes opcode, F,
   DataSegmentLength, TTT and BufferOffset when it completes. One beat can close one BHS and open
   the next (a 52-byte command PDU followed by another PDU). A Data-Out PDU whose TTT is not
   0xFFFFFFFF is placed, unless the tag or its length is out of range. Every other PDU goes to the
   ring. A PDU whose opcode is not Data-Out and whose BHS starts in the current segment streams its
   BHS to the ring from word 0 as it arrives, so back-to-back command PDUs run at one beat a cycle.
   For any other ringed PDU (a Data-Out with TTT 0xFFFFFFFF or an error, or a BHS begun in an
   earlier segment) the unit emits the three BHS words as three beats ahead of the completing beat,
   which costs three cycles.

``slice_crc``
   Holds a header and a data CRC32C unit. Each takes one to four aligned 32-bit words a cycle and
   compares the result with the received digest. The header unit has a closing chain from the
   running state and an opening chain from the seed, and both can be used in one beat. A header
   digest error drops every later word of the beat and stops the connection. The unit raises the
   error events and counts PDUs and errors. A protocol error of a PDU with a header digest is raised
   only when that digest has passed, which can be a later beat or segment than the end of the BHS.

``slice_runs``
   Cuts the data of a placed PDU into run portions at page boundaries and segment ends, and issues
   one lookup for each run portion, with one of 16 tags. For each connection it keeps the bytes
   placed in each page that the current PDU touches (at most three pages, since the data segment is
   at most 8192 bytes). At the PDU's end it passes the counts and the digest verdict to staging as a
   marker behind the PDU's last word. For a ringed PDU it forms the ring records.

``slice_stage``
   Rotates data into buffer order, by (buffer offset - sequence offset) mod 16 for placed data and to
   lane 0 of the record for ring data, and writes up to three entries a cycle into a 16-entry
   staging buffer of 16-byte words with strobes. A partial word is flushed at every run and segment end. It
   allocates ring words and stalls the pipeline when the ring is full.

``slice_bw``
   Takes entries in order. A placed word waits for the lookup response of its run portion. A hit is
   written at ``{POOL_BASE, page, word}`` and a miss is dropped. Ring words go to the ring base plus
   their offset. It drives ``bw_`` from two output entries behind a multiplexer that a flop
   selects, so that ``bw_ready`` reaches five flops and no wide enable. It sends one
   ``lk_done`` pulse for every run portion, after the last word of a hit has been accepted or when
   the last word of a miss has been dropped. A PDU's fill updates leave only when its marker reaches
   the head and every earlier word has been accepted, so a fill never overtakes the writes that it
   counts or the lookups of its PDU. That wait leaves ``bw_`` idle for three cycles at each
   marker, or longer while ``bw_ready`` is low, so a placed Data-Out PDU takes one cycle at ``bw_``
   for each data word plus three. Back-to-back Data-Out PDUs run below one beat a cycle when that
   is more than their beats on the wire, as for every PDU shorter than 64 bytes (0.81 at 52 bytes).
   A page on which a lookup of the PDU missed gets no fill, and a PDU whose data digest failed gets
   none.

``slice_cfg``
   Serves the cfg bus: the ring registers, the pool base, the counters and the connection controls.
   A connection reset is posted. The write is answered at once and sets the connection's pending
   bit, which is cleared when ``slice_conn`` has applied the reset.

Lookup round trip
~~~~~~~~~~~~~~~~~

The lookup round trip from the slice's request register to its response register is six cycles
without contention, against the ten that the staging buffer allows. With 16 staging entries the
round trip never stalls the stream. Every segment end cuts a run portion, however, and each run
portion takes a cycle of its task's bank, which also serves the task's fills, allocations and
releases and the R2T generator's accesses. Segments shorter than a few beats therefore run at the
rate at which the bank serves their lookups.

=====  ==============================================================
cycle  register
=====  ==============================================================
0      slice ``lk_req`` output register
1      engine port input register
2      bank request register, after arbitration and the crossbar
3      SRAM read of the page map and task context
4      bank response register, after the slot and generation checks
5      engine port output register, after the return crossbar
6      slice ``lk_rsp`` input register
=====  ==============================================================

Receive ring
~~~~~~~~~~~~

Every PDU that is not placed is written whole to the ring, from its BHS to its data digest, as
records. A record covers one segment portion of one PDU and is a 16-byte header word followed by the
portion's bytes, so connections that interleave on one port never wait for each other. The slice
reserves the header word, writes the data words and writes the header word last. It advances the
published write pointer only when the header word has been accepted on ``bw_``, after every earlier
word. Firmware reassembles PDUs by connection from the records. The ring is full when the next word
would reach the read pointer, and the port then stalls. PDUs of a connection stopped by a header
digest error are dropped, not written to the ring. The record format is given in the interface
chapter.

Page-map engine
---------------

The engine has one ``eng_port`` for each slice, the crossbar ``eng_xbar``, the banks ``eng_bank``
and the controller ``eng_ctrl``. Each bank serves one lookup a cycle or one fill update every two
cycles. Nothing leaves the ports until every bank has cleared its SRAMs after reset.

``eng_port`` registers the slice's requests and holds an 8-entry lookup queue and an 8-entry fill
queue. The lookup queue presents its oldest entry from a head register, so the crossbar arbitrates
on flops, and an empty queue passes the input register straight through. It returns a credit to the
slice when an entry leaves for the crossbar, and registers the lookup responses. It counts the
lookups that leave for the crossbar (the granted count) and the ``lk_done`` pulses (the done count),
both modulo 256.

``eng_xbar`` routes each lookup to bank ``task mod BANKS``, arbitrates round-robin at each bank and
has one pipeline register in each direction across the engine. With more than four banks it has a
second register each way, and the round trip becomes eight cycles. Fills pass a skid register for
each port and one round-robin arbiter over the ports, which loads one fill a cycle into a bank that
has room for it. The engine therefore takes one fill a cycle in all, which four banks at one fill
every two cycles each can absorb.

``eng_ctrl`` holds the four-entry task-port queue and dispatches its operations in order, each to
its task's bank. A read waits while reads to another bank are still outstanding, so read responses
return in operation order. It holds a four-entry release queue, arbitrates the banks' hand-offs,
task events and freed pages round-robin, keeps the free-page fence and serves the engine registers.

Bank
~~~~

Each bank holds three SRAMs, addressed by the task's row in the bank (``task / BANKS``).

=====================  ====================  ============================================================
SRAM                   address               word
=====================  ====================  ============================================================
page map, 256x128      {row, slot[3]}        eight 16-bit slot fields of {valid, window[0], page[13:0]}
fill, 256x128          {row, slot[3]}        eight 16-bit slot fields of {state[2:0], fill[12:0]}
task context, 256x64   {row, half}           low half: open, generation, EDTL, next offset; high half:
                                             ITT, R2TSN, port, connection, completion base
=====================  ====================  ============================================================

The page map keeps only bit 0 of the window, because eight slots of 16 bits fill the 128-bit word.
A slot is allocated for a window only after its page of the window before has been released, so
bit 0 tells the slot's current window from the one before it. Data from two or more windows back
would be a protocol error of the initiator, and it is not detected.

The context uses 120 of its 128 bits (ITT 32, EDTL 25, next offset 25, generation 8, R2TSN 16,
completion base 5, port 2, connection 6, open 1). EDTL and the next offset are 25 bits because an
EDTL of exactly 16 MiB must fit. The two halves are the 64-bit packed types ``ctx_lo_t`` and
``ctx_hi_t`` of ``wbm_pkg``. The top five bits of the low half hold the task's completion count:
every F-bit fill that passes the generation check adds one, modulo 32, in its write cycle. A
task-port write of the low half keeps the count that it reads and writes the other 59 bits, so the
generator's write-back of the context never loses a completion. Assertions in the bank
check that each half is 64 bits and that the context needs at most 128.

A lookup reads the page-map word and the context's low half in one cycle. It hits when the slot is
valid, its window bit matches, the task is open and the generation matches.

The bank's own operations (fill, release, slot allocation, abort, slot read and context read and
write) come from a two-entry fill queue, a release register and a task register. When more than one
is waiting, the task operation goes first, then the release, then the fill. A granted lookup has its
cycle, and an own operation takes any cycle that no lookup and no write uses. When a lookup passes a
waiting own operation, the lookup grant is closed for the first cycle not yet granted (two cycles
later, because the grant is registered), and that cycle is kept for the operation. The operation
waits for it even when the cycle between is free, so a cycle closed to lookups always carries an own
operation or a write. A busy bank therefore serves lookups and its own operations at worst in turn.
A read-modify-write operation reads the page-map, fill and context words in one cycle, registers
them in the next, and computes and writes the new words in the third. No other access uses the SRAMs
in that write cycle, so a bank serves one fill every two cycles. Every rewrite of a fill, page-map
or context word (fill, release, slot allocation, abort, the valid clear of a completed page, the
completion count of an F-bit fill and every task-port context write) goes through this one
pipeline. No lookup or operation reads in a write cycle, so at most one write is in flight
when an operation reads. When that write is to the same word, its new word replaces the stale read
as the two pass. That forward path is the bank's single-cycle loop, and added stages would not
remove it.

A fill update carries the task's generation. Its count is applied when the task is open with that
generation, and the slot is ALLOC with the same window bit. A fill is dropped and counted when the
task is not open with its generation, or when its count is not zero and the slot is not filling. A
page completes when its fill reaches its target, which is 4096 bytes, or the rest of the EDTL for
the page that holds the end of the task. Completion clears the slot's valid bit, sets the slot
HANDED and queues a hand-off of the target length. A fill is picked only when a hand-off queue entry
is reserved for it, so a stalled ``ho_ready`` never blocks releases or the other operations. A fill
with the F bit raises an R2T completion event whenever the task is open with its generation, whether
or not its count was applied. A Data-Out PDU with the F bit and no data sends a fill of count 0 with
the F bit for the slot of its BufferOffset, which raises the event and changes no count.

Fill states
~~~~~~~~~~~

=====  ========  =============================================================
code   state     meaning
=====  ========  =============================================================
0      FREE      no page
1      ALLOC     page allocated, page-map valid, filling
2      HANDED    page complete and handed off, waiting for its release
=====  ========  =============================================================

A slot allocation needs a FREE slot. It sets the page-map field to {1, window[0], page} and the fill
field to {ALLOC, 0}. An allocation of a slot in any other state is counted and refused, and its page
is not used again until a core reset. The R2T generator reads the slot first, so this happens only
after an error.

A release names a HANDED slot. It sets the slot FREE, sends the page to the fence and raises a
slot-free event. A release of a slot in any other state is counted and dropped. An abort walks the
task's 16 slots after the top has cleared the open bit. It frees every ALLOC slot, clears its valid
bit and sends its page to the fence, and leaves a HANDED slot for its release. The walk ends with an
abort-done event.

Free-page fence
~~~~~~~~~~~~~~~

A page freed by a release or an abort enters an eight-entry queue with a snapshot of every slice's
granted count. The page keeps one sticky bit for each slice, set when that slice's done count equals
or passes its snapshot, which is read as ``(done - snapshot) mod 256 < 128``. The head page returns
to the top's bitmap when its four bits are set, so pages leave in the order that they were freed.
While a bit is clear the slice is at most 24 lookups behind (8 queued in the engine and 16 in
staging), and a done count never runs ahead of its granted count, so the compare cannot misread a
slice that is still behind. The bit stays set when the slice later runs far ahead. A lookup granted
after the snapshot reads the bank after the release or abort has been written, and misses. No buffer
write of a run portion that looked a page up can therefore land after the page has been allocated
again.

Top
---

R2T generator
~~~~~~~~~~~~~

``r2t_gen`` serves one task at a time. Its work comes from a command register, which holds one
command until its service ends, and from the tasks that wait for a planning pass. It takes a command
and a planning pass in turn when both are waiting. It keeps the task context in the engine and reads
both halves at the start of every service.

The generator holds a planning request bit for every task. A task event sets its task's bit in the
cycle after it arrives, and its engine credit returns at once, so events never wait for a service
and the banks never wait for event room while a service waits for the engine. A round-robin scan
over the bits, 32 tasks a cycle, finds the next task to plan while a service runs. The bit is
cleared when the task is taken, so an event that arrives during the task's pass leads to another
pass, and events of one task that arrive before its pass lead to one.

The outstanding R2Ts of a task are its R2TSN plus the completion base less the bank's completion
count, modulo 32, which is exact because at most 16 are outstanding. An OPEN sets the base to the
count that its context read returned and clears the R2TSN. A completion counted after a service
read the context is seen by the next pass, which its event requests.

An OPEN is refused when its EDTL is 0 or above 16 MiB, when the session table has no valid entry
for its connection, or when the task is already open. A refusal is counted and posted as an event.
An accepted OPEN advances the task's generation, clears its next offset and R2TSN, sets the completion
base, writes both context halves and goes on to plan R2Ts.

An ABORT of an open task writes the context's low half with the open bit cleared, then sends
TP_ABORT to the engine, which frees the task's allocated slots. Fills of the aborted generation fail
the generation check from the context write on, so they are not counted. An ABORT of a task that
is not open has no effect. Every ABORT is counted.

A planning pass plans R2Ts for its task if the task is still open.

Planning issues R2Ts while the task is open, its outstanding R2Ts are fewer than the session's
MaxOutstandingR2T and its next offset is below the EDTL. Each R2T is sized in these steps.

1. The limit is the next offset plus the lesser of MaxBurstLength and 64 KiB, or the EDTL if that
   comes first.
2. Every page boundary from the first one at or above the next offset and below the limit starts a
   slot. The generator reads the slot's state with TP_SLOT_READ. A FREE slot gets the next page of
   the prefetch queue by TP_SLOT_ALLOC, waiting for a page if none is free. The first slot that is
   not FREE ends the R2T.
3. The R2T covers the next offset up to the end of the last allocated page, or up to the first page
   boundary when the next offset lies inside a slot that an earlier R2T allocated, and never past
   the limit. If it covers nothing, the task waits for its next event.
4. When slots were allocated, the generator reads the last one back and waits for the response
   before it queues the R2T. Task-port operations of one bank are served in order, so every
   allocation has landed before the initiator can send data for it.

The R2T waits in the output register until the one before it has been taken, and the next offset,
outstanding count and R2TSN advance. The context is written back once at the end of the service.
Setting CTRL.HOLD stops the generator from taking new commands and planning passes once its current
service has ended. Task events still set their requests while it is held.

Free pages and sessions
~~~~~~~~~~~~~~~~~~~~~~~

``free_pages`` keeps the 16,384-page bitmap (1 = free) in a 64x256, with a 64-bit summary of the
words that hold a free page and an eight-entry prefetch queue. The SRAM has one port. A return reads
its word and writes it back with the page's bit set. An allocation reads the lowest word that the
summary marks, finds its lowest free bit through an eight-level tree, reads the word again and
writes it back with that bit cleared, so it takes the lowest free page. Returns and allocations take
turns when both wait, and allocations run ahead until the prefetch queue is full. A returned page
that is already free is ignored. FREE_PAGES counts the pages in the bitmap and in the prefetch
queue.

``session_table`` holds MaxBurstLength, MaxOutstandingR2T and a valid bit for each of the 256
connections ({port, connection}) in a 256x64. Firmware writes the values negotiated for the
connection's session, so the task context needs no session index. The generator reads the entry at
every OPEN and every planning pass, so a change applies from the next R2T planned after the write.
Firmware clears an entry's valid bit only while no task of its connection is open, because planning
stops at an invalid entry and no event plans the task again once its last R2T has completed.

APB and register file
~~~~~~~~~~~~~~~~~~~~~

``apb_regs`` contains the APB slave in ``apb_clk`` and the core-side register file. One request at a
time crosses to ``clk`` by a toggle handshake with held data. The APB slave refuses unmapped and
misaligned addresses, and every access while it sees the core in reset, without involving the core.
The register file serves the top registers and the session table itself, and reaches the partitions
over the cfg bus, one request at a time. A write of POOL_BASE goes to all five partitions in turn
and fails if any of them refuses it. The register file keeps a ring-enabled bit for each port,
which follows the RING_SIZE writes that the port's slice accepts. It takes a write of POOL_BASE only
while the four bits are clear, FREE_PAGES is 16,384 and the generator is idle, because a slice
checks only its ring writes against the pool and every held page, filling word and waiting hand-off
carries the base it was given. It holds the generator from the cycle before the check to the end of
the broadcast, so no R2T leaves while the partitions hold two bases. Writes to a partition's own
POOL_BASE end with PSLVERR, which keeps the five copies equal.

The other partitions are 280 to 850 um from the register file, so their cfg bus passes a pipeline
stage in the channel between the western slices, and that of the eastern slices two more, one in
the channel west of the engine and one east of it. Because the register file has one request
outstanding at a time, the four partitions share one request register in each channel, with a
valid bit for each, and their responses merge into one register in each channel, which carries
the source's valid bit with the data. The merged response passes one more register in the top
region before the register file's response multiplexer, because the 200 um from the channel and
that multiplexer did not fit in one cycle (run 82). The error events of the eastern slices pass the same three
channels in registers of their own, since both slices can raise an event in one cycle, and the
reset of the eastern slices passes the two channels beside the engine. The placer puts a stage
anywhere on the line between its two ends at the same wire length, so the flow draws each stage
and its reset flop into its own channel after global placement (run records "Rebuild from the RTL
on a new machine" and "Top, fourth route"). It draws the register file into the top region too.

``top_event_queue`` collects the error events of the four slices and the refusals of the generator
in an eight-entry queue, which firmware reads through the EVENT register. Each source has an
arrival register, which takes the long wire from its slice, and one holding register behind it. An
event that finds the holding register full is lost and counted in EVENT_LOST. The far channel
stages take their reset from the reset flops beside them, so no wire from the top region's reset
flop reaches past the first channel stage.

Memories
--------

=======  ===================  ======  =============================================
level    macro                count   use
=======  ===================  ======  =============================================
slice    ``fakeram7_64x256``  3 each  connection state, partial header low and high
engine   ``fakeram_256x128``  8       page map and fill counts, two a bank
engine   ``fakeram_256x64``   4       task context, one a bank
top      ``fakeram7_64x256``  1       free-page bitmap
top      ``fakeram_256x64``   1       session table
=======  ===================  ======  =============================================

The design places 26 SRAMs. Each is used through a wrapper (``sram_64x256``, ``sram_256x128``,
``sram_256x64``) with a one-cycle read. The macros have no write mask, so every partial update is a
read-modify-write. Their timing views are typical only (218 ps clock to output), so sign-off derates
them by 10%, and every timing and power figure that rests on them is an estimate.

Floorplan
---------

The die is a strip between the offload engines on the north and the buffer fabric and flash back
end on the south. The partitions sit in one row, west to east, and the outline is fixed at RTL
freeze from the synthesized areas. The widths below are those of the frozen outline, which the flow
uses.

===============================  ===========  ===========================================================
region                           width (um)   contents
===============================  ===========  ===========================================================
top region                       54           APB, ``r2t_gen``, ``free_pages``, ``session_table``,
                                              reset synchronizers
``u_slice0``, ``u_slice1``       171 each     slices
``u_engine``                     250          engine
``u_slice2``, ``u_slice3``       171 each     slices
===============================  ===========  ===========================================================

First outline
~~~~~~~~~~~~~

The first outline sized each region from its estimated cells at 0.13 um² a placed cell, plus its
macros, at 52% utilization. The height is set by the engine, which needs a 256x128 (84.0 um) above a
256x64 (42.0 um) in each bank column. With 4 um between them, the partitions are 130 um tall.

============  ==========  ============  ===========  ============  =========
region        cell area   macro area    total        at 52%        width at
              (um²)       (um²)         (um²)        (um²)         130 um
============  ==========  ============  ===========  ============  =========
slice         2,600       4,668         7,268        13,977        107.5 um
engine        2,860       14,045        16,905       32,509        250.1 um
top region    1,430       2,258         3,688        7,093         54.6 um
============  ==========  ============  ===========  ============  =========

The macro areas are 33.25 x 46.80 um for a 64x256, 16.72 x 84.00 um for a 256x128 and
16.72 x 42.00 um for a 256x64. The top region is rounded down to 54 um, because part of the top's
cells (repeaters and channel pipeline flops) stand in the channels. Five channels of 12 um, the
largest allowed, separate the six regions, and 4 um margins surround the row. The first die was
therefore 54 + 4 x 108 + 250 + 5 x 12 + 2 x 4 = 804 um wide and 130 + 2 x 4 = 138 um tall, a ratio
of 5.8 to 1.

Outline from synthesis
~~~~~~~~~~~~~~~~~~~~~~

The synthesized slice is far larger than its estimate. The run record "Slice outline at 52%
utilization" gives 51,649 cells of 7,675 um² after the scan swap for the first slice RTL, which
would fill 98% of the rows beside the memories in the first outline, so global placement refused
to start. The slice then grew to 57,859 cells in the changes recorded in "Slice timing after the
RTL changes", and its cells at the floorplan, scan flops included, cover 8,489 um². At 52% of the
free core they need 16,325 um², so with the three memories of 4,668 um², about 600 um² of keep-out
and rows 127.84 um tall the slice is 168 um wide (51% at the floorplan). The engine's width is set
by its ten columns of memories and the channels that their pins face, and its 5,563 um² of cells
fill 32% of its free core, so it keeps 250 um. The die becomes

.. code-block:: text

   4 + 54 + 4 x 168 + 250 + 5 x 12 + 4 = 1044 um wide, 138 um tall

a ratio of 7.6 to 1, longer than the strip of about six to one that the plan assumed. The frozen
outline below takes its figures again from the synthesized levels.

Channels hold repeaters, pipeline flops and clock buffers of the top. Partitions route on M1 to M5.
The top routes signals on M6 and M7 over the partitions and its power on M8 and M9. M6 is then the
top's only horizontal layer over 83% of the die. The global router takes a block's own obstruction
on M5 to block most of M6 above it too (4 of 9 tracks a gcell were left), so the top reads copies of
the partition abstracts whose M5 obstruction is a ring of 1 um at the outline and blocks M5 inside
the ring in its own floorplan. The hand-off abstracts keep their full obstruction.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit be36e1c, the last change to the RTL. ``make outline`` computes each
level's outline from its synthesized netlist of that RTL. Every flop that the flow swaps for its
scan twin is counted at the twin's area, and each memory blocks its own area and its 2 um keep-out
within the core. The width is the one at which the cells fill 52% of the core that the memories and
keep-outs leave free, at the flow's height and core margins. Tap cells, which the floorplan adds
(59 um² in the slice), are not counted. The figures below are those of ``make outline`` on commit
da62629, with the top's floorplan of run 71.

=============  ===========  ================  ============  ===============  ============
level          cells        memories and      width at      frozen outline   utilization
               (um²)        keep-outs (um²)   52% (um)      (um)
=============  ===========  ================  ============  ===============  ============
wbm_slice      8,455        5,283             170.9         171 x 130        52.0%
wbm_engine     5,562        16,211            212.9         250 x 130        36.0%
viperfish_wbm  1,718        2,730             46.4 (own     1056 x 138       16.7%
                                              region)
=============  ===========  ================  ============  ===============  ============

The slice takes its computed width, rounded up to a whole micron. The 168 um of the outline from
synthesis took the core width of its derivation for the die width and left out the two 1.08 um
core margins, so in that outline the slice's cells fill 53.0% of its free core. The engine is wider
than its cells need, because its ten memory columns and their five 16 um channels fill its
247.84 um core. The top's own cells and memories need a region of 46.4 um, but its die is set by
the partitions and channels, and its utilization counts its cells over the rows of its 54 um region
and the five channels.

.. code-block:: text

   4 + 54 + 4 x 171 + 250 + 5 x 12 + 4 = 1056 um wide, 138 um tall

The strip is 7.7 to 1. In the frozen outline the slice-0 middle third is centred at x = 155.5 um
and the engine's west edge is at x = 436 um, so the wire from an outer slice to the engine is about
281 um. The flow has used the frozen outline since the slice's run 54.

After the freeze, a change to the RTL needs a reason from a run record, a design review finding or
a failing test, and its commit names that reason. ``make outline`` is run again on the change's
synthesis, and a level whose computed width passes its frozen outline is a change of the floorplan,
which is reviewed like the architecture.

Placement and pins
~~~~~~~~~~~~~~~~~~

All slices are placed R0 from one GDS. A slice has ``tcp_`` on its north edge, ``bw_`` on the outer
thirds of its south edge and the engine interface (``lk_``, ``fl_``) in the middle third of its
south edge. ``clk``, ``rst_n``, ``cfg_``, ``evt_`` and the scan pins sit in the middle third of its
north edge. Data lanes 0 to 7 of ``tcp_`` and ``bw_`` use the western thirds and lanes 8 to 15 the
eastern thirds. Pins are on M4 and M5.

Inside the slice, one 64x256 sits on the west edge, mirrored, and the other two are stacked on the
east edge, all centred in height with their pins toward the middle column. The north band stays
free for the ingress stage under ``tcp_`` and the south band for staging and ``bw_``. Because the
engine interface is centred, the top wire to the engine is the same for the western and eastern
pairs. In the first outline it was about 70 um from an inner slice and 185 um from an outer one (the
slice-0 middle third centred at x = 124 um, the engine's west edge at x = 310 um). In the current
outline the slice-0 middle third is centred at x = 154 um and the engine's west edge is at
x = 430 um, so the wire is about 276 um from an outer slice and about 96 um from an inner one.

The engine's memories all hang from its north edge, and the band below them holds the ports, the
crossbar and the controller. Every pin on a side edge enters that band, between y = 0 and 43 um.
The slice-0 and slice-1 ports and the task port sit on the west edge and the slice-2 and slice-3
ports on the east edge. That leaves no room on the west edge for the task events, freed pages, cfg
bus, reset and scan pins, so they sit on the south edge from x = 0 to 75 um. ``ho_`` and ``rel_``
leave the middle 90 um of the south edge, and ``clk`` enters the middle 10 um of the north edge from
the trunk. Macro halos are at most 5 um, and 2 um for the supply grid around each SRAM.

At the top, the partitions are placed R0 in the order of the strip with 12 um channels, the first
at x = 70 um. ``tcp0_`` to ``tcp3_`` sit on the north edge above their slices and ``bw0_`` to
``bw3_`` on the south edge below them. ``cmd_`` and ``r2t_`` sit on the north edge over the top
region, ``ho_`` and ``rel_`` on the south edge below the engine and ``clk`` on the north edge above
its middle. APB, the resets and scan enter the west edge. Top pins are on M6 and M7.

The top's core takes in the north and south margins, so the margins have 11 (north) and 14 (south)
rows beside the partitions. Every top port has a buffer there, and the repeaters of nets along the
partitions' edges stand there too. In run 73, whose margins had no rows, such nets ran up to 254 um
on M2 and M4 and reached 1.1 ns of slew, and the ports had no buffer (record "Top, fifth route").

Engine memories
~~~~~~~~~~~~~~~

The memories obstruct M1 to M4, and M5, the only other routing layer of a partition, runs north to
south, so a net crosses a memory only below it. The engine's twelve memories therefore stand in ten
columns from its north edge, and the 43.7 um of rows under them form one corridor across the whole
engine for its east-west nets. Each pair of 256x128s, and the two columns of 256x64s, face each
other with their pins across a channel, and neighbouring columns stand back to back. The outer
columns stand on the core's west and east edges, so the 247.84 um core less the ten columns'
167.2 um gives five channels of 16 um. Each column starts on the first placement site at or after
its western neighbour's edge, so that no two memories overlap.

=============  ==========================================  =========
west edge      memories                                    pins face
=============  ==========================================  =========
1.1 um         fill 256x128 of bank 0                      east
33.8 um        page-map 256x128 of bank 0                  west
50.5 um        fill 256x128 of bank 1                      east
83.3 um        page-map 256x128 of bank 1                  west
100.0 um       256x64 of bank 0 above that of bank 1       east
132.7 um       256x64 of bank 2 above that of bank 3       west
149.5 um       fill 256x128 of bank 2                      east
182.2 um       page-map 256x128 of bank 2                  west
198.9 um       fill 256x128 of bank 3                      east
231.7 um       page-map 256x128 of bank 3                  west
=============  ==========================================  =========

The arrangement moves the context memories away from their banks. Those of banks 1 and 2 face the
middle channel about 33 um from their banks' channels, and those of banks 0 and 3 about 83 um. The
lookup's context read and the read-modify-write of the context cross that distance, and no recorded
placement has yet shown what the wire costs.

In the first arrangement each bank had a column of its own. Its 256x128s faced each other across
18 um of bank logic, and its 256x64 stood in the south band under the western one, so that column
covered 126 of the core's 127.84 um and no horizontal track crossed the engine. The global route of
run 27 (RTL of commit fe48ac4) stopped with over 10,000 overflowed gcells, all but 331 of them
horizontal and spread over the whole block (run record "Placement congestion and global routing").
With the present arrangement the global route of run 32 ends with no overflow after nine extra
iterations (run record "Engine memories over one corridor"). Its detailed route has not run.

Timing and clocking
-------------------

Boundaries
~~~~~~~~~~

Every port between the two partitions is driven by a flop or feeds a flop with no logic between,
and flow control between them uses credits. No ready crosses a boundary combinationally. After
global placement the flow moves every register behind a partition port next to its pin, so that the
port's own 180 ps holds only the flop and a short wire, and the long wire falls on the register's
inner side, which has the rest of the cycle.

The first budget was set against the outer slices of the first outline, whose 185 um wire to the
engine is the longest boundary path. Of the 889 ps period, 25 ps is the setup uncertainty. The
source and the sink partition get 180 ps each. The sink's input register takes about 150 ps of its
share, and the source's output flop and pin wire fit the same. The top wire gets what remains.

.. code-block:: text

   889 - 25 - 180 - 180 = 504 ps

The 185 um wire, repeated on M6 and M7, takes about 130 ps (about 0.7 ps/um). The remaining 374 ps
covers detours around macros, the channel repeaters and the clock offset between the two
partitions, which is at most 30 ps. In the outline from synthesis the outer wire is about 276 um,
about 193 ps at the same rate, which still leaves 311 ps, so the first budget was kept. It is
revised once after the first flat timing with extracted parasitics, and all three levels then close
on that one set, with no constraint specific to one slice.

Each partition's SDC gives its ports the delay outside its own share. Ports that connect straight to
a top-level port add 20 ps of top wire to the requirement's delay.

.. list-table::
   :header-rows: 1

   * - partition ports
     - outside the partition
     - delay
   * - slice ``lk_``, ``fl_``, ``cfg_``, ``evt_``, engine ``lkK_``, ``flK_``, ``tp_``, ``tev_``,
       ``pf_``, ``cfg_``, ``rst_n`` and scan
     - top wire and the far partition
     - 504 + 180 = 684 ps
   * - slice ``tcp_``
     - top wire and the TCP offload engine
     - 315 + 20 = 335 ps
   * - slice ``bw_``, engine ``ho_`` and ``rel_``
     - top wire and the buffer fabric or back end
     - 445 + 20 = 465 ps

Rebudget
~~~~~~~~

The first flat timing with extracted parasitics across both levels ran on the routed ECO databases
of the slice (run 65) and the engine (run 72), each as extracted by its sign-off run, and on the
routed top of run 73 with the SPEF of the flow's final report (``scripts/flat_timing.tcl``, commit
84d1cc2). It is an estimate in two ways: the memories have typical-only views, and 96 of the top's
clock nets carry only part of their parasitics, because the trunk's buffers and their output nets
share names. The budgets below were set once from it.

The clock trunk puts each partition's latest register on the top's registers, while a partition's
budgets count from its registers' mean arrival, which is 154 ps earlier in the slice and 74 ps in
the engine at SS. The ports that meet top pins directly (``tcp_``, ``bw_``, ``ho_``, ``rel_``)
lose that difference against the top's budgets, which no top cell can win back. The boundary
between the partitions kept 438 to 539 ps of setup slack in every placement, so part of it goes to
the partitions. Hold misses at the fast corner follow the offsets of the trunk between the
placements.

The rules were applied to the worst of the four slice placements, so that every slice has the same
constraints. Where a group's worst setup slack is under 20 ps, its delay outside the partition
grows by the shortfall to 20 ps, rounded up to 5 ps. Where it is over 200 ps, the delay outside
falls by a quarter of it, so that each partition on a boundary can take a quarter. Minimum delays
stay 0. The cfg groups keep their delay, because their misses lie on the top's own cfg stages.

Slice port groups (delays outside the slice in ps, flat slack in ps for ``u_slice0`` to
``u_slice3``):

===========  ==========  ================================  ================================  ==========
group        before      setup at SS                       hold, worse of SS and FF          after
             (max, min)                                                                      (max, min)
===========  ==========  ================================  ================================  ==========
``tcp_``     335, 0      +241.5  +185.4  -11.3   +51.3     -59.7   +4.9    -57.6   -52.8     370, 0
``bw_``      465, 0      -54.0   -110.0  -64.1   -87.7     -42.9   +11.3   -56.5   -40.9     595, 0
``lk_``      684, 0      +483.4  +438.6  +539.2  +489.9    -45.6   -80.4   -1.4    -15.3     574, 0
``fl_``      684, 0      +514.4  +452.3  +533.4  +514.7    -33.3   -96.0   +7.0    -14.2     569, 0
``cfg_``     684, 0      -182.2  -15.9   +275.8  +224.3    +105.6  +10.3   -84.8   -95.7     684, 0
``evt_``     684, 0      +589.8  +509.7  +609.0  +703.0    +6.9    -1.2    -84.0   -102.6    554, 0
scan         684, 0      +7.0    +528.6  +333.5  +45.6     -35.3   -111.1  +49.6   +49.6     699, 0
``rst_n``    684, 0      +421.3  +89.9   +405.6  +317.4    +124.2  +362.5  +130.4  +180.4    684, 0
===========  ==========  ================================  ================================  ==========

Engine port groups:

================  ==========  ============  ============  ==========
group             before      setup at SS   hold          after
                  (max, min)                              (max, min)
================  ==========  ============  ============  ==========
``lkK_``          684, 0      +438.6        -80.4         574, 0
``flK_``          684, 0      +452.3        -96.0         569, 0
``cfg_``          684, 0      -31.5         +30.1         684, 0
``tp_``           684, 0      +71.2         +17.5         684, 0
``tev_``          684, 0      +265.5        +27.5         614, 0
``pf_``           684, 0      +482.0        -14.7         559, 0
``ho_``           465, 0      +2.4          -94.6         485, 0
``rel_``          465, 0      +6.5          -51.3         480, 0
scan              684, 0      +333.5        -111.1        599, 0
``rst_n``         684, 0      +114.5        +293.9        684, 0
================  ==========  ============  ============  ==========

At 595 ps outside, ``bw_ready`` has 269 ps inside the slice, where it fanned out to every output
register in one cycle and missed by 7.3 ps even at 465 ps. The slice's output stage was changed
for it, so that ``bw_ready`` reaches five flops.

A first version of the set gave every input group with under 10 ps of flat hold a negative
minimum delay of the shortfall, so that the receiving partition would repair it. Both partitions
ran on that version (slice run 75, engine run 78, records "Slice on the rebudget" and "Engine on
the rebudget"), and its minimums did not hold. The port registers of a partition are clocked up
to about 45 ps from its registers' mean arrival, and a delay cell is about twice as slow at SS as
at FF, so the hold delay that an input needs at FF costs more setup at SS than its window leaves.
The slice's ``cfg_`` and scan inputs missed hold by 102 to 140 ps at FF, and the engine's scan,
fill, lookup and hand-off inputs by 61 to 142 ps. The minimums therefore went back to 0 before
either partition was closed, and the hold of paths across a boundary is closed at the top, by the
trunk's offsets and the top's own hold buffers. The table gives the set in force. The slice meets
``bw_`` with 22.4 ps to spare at ``bw_ready`` on it.

The first flat timing, from which this set was made, read the top's SPEF after the partitions'.
OpenSTA then kept only the top's half of every net that crosses a boundary, so the top's wire
delay to the far side was missing from every group in the tables above. The set was not changed
again when this was found (commit 5cc564d, record "Flat timing: boundary nets lost the top's
wire").

Flat timing on the set in force ran on the first routed top of the present RTL (run 99, with the
slice's ECO of run 95 and the engine's ECO of run 88, each level's netlist and SPEF from its sign-off
run, ``make flat-timing`` of commit 5cc564d, ``func`` mode), with both halves of every boundary
net. The memories have typical-only views, so these figures are estimates. The inner slices meet
setup at SS on every group. The outer slices miss on their lookup and fill paths to the engine,
and ``u_slice2`` on its scan input, because the top's wires to them run up to 377 um with no
repeater and partly on M2 and M4.

Slice port groups after the rebudget (flat slack in ps for ``u_slice0`` to ``u_slice3``):

===========  ================================  ================================
group        setup at SS                       hold, worse of SS and FF
===========  ================================  ================================
``tcp_``     +33.6   +48.2   +88.1   +91.8     +76.2   +74.7   +43.6   +26.0
``bw_``      +58.6   +74.9   +104.4  +115.0    +8.6    +7.5    -2.0    -19.0
``lk_``      -138.0  +156.2  +231.4  -502.4    +79.0   -15.4   +84.1   +162.5
``fl_``      -409.9  +219.7  +386.9  -106.3    +194.5  +23.9   +72.5   +167.6
``cfg_``     +57.4   +245.7  +269.7  +152.9    +24.9   +17.7   +28.0   +117.6
``evt_``     +512.2  +535.5  +465.1  +471.8    -13.3   +7.5    +59.0   +106.6
scan         -5.2    +249.0  -488.1  +51.7     +86.7   +86.6   +124.1  +124.1
``rst_n``    +198.5  +186.6  +343.6  +257.6    +228.1  +277.2  +117.0  +177.1
===========  ================================  ================================

Engine port groups after the rebudget:

================  ============  ============
group             setup at SS   hold
================  ============  ============
``lkK_``          -502.4        -15.4
``flK_``          -409.9        +23.9
``cfg_``          -68.7         +139.4
``tp_``           -136.4        +119.4
``tev_``          +148.4        +208.2
``pf_``           -165.8        +67.1
``ho_``           +33.4         -14.3
``rel_``          +64.5         -3.7
scan              -488.1        +86.6
``rst_n``         +99.4         +292.7
================  ============  ============

Over all paths, setup at SS is -502.4 ps and at FF -245.8 ps, both on the outer slices' lookup
paths and the scan input of ``u_slice2``. Inside the levels it is -150.2 ps in the top's R2T
generator, -77.4 ps in the engine (run 88) and -5.2 ps in the slice (run 95). Hold at FF is
-44.3 ps, on top inputs. In ``shift`` mode setup is met (+5,122.2 ps at SS). Run 99 has no
signed-off top ECO yet, so these are the figures before the top's closing, not after it.

Top-level port budgets follow the requirements.

=======================  ==========  ===========================
port group               edge        delay outside the block
=======================  ==========  ===========================
``tcp0_`` to ``tcp3_``   north       315 ps
``cmd_``                 north       315 ps
``r2t_``                 north       355 ps
``bw0_`` to ``bw3_``     south       445 ps
``ho_``                  south       445 ps
``rel_``                 south       445 ps
``apb_``                 west        4.5 ns of ``apb_clk``
=======================  ==========  ===========================

The delay applies to every signal of the group in both directions, its ready included. Minimum
delays are 0.

Clock tree
~~~~~~~~~~

``clk`` enters at the north edge above the engine. A trunk of BUFx12 drivers, one at the north end of
each gap between partitions (the top region and the five channels), runs east and west along the
north band. Each trunk driver feeds the next, a tap for the top's own registers in its gap, and a
driver for each nearby partition clock pin. The tree builder builds only the short trees below the
taps, and ``apb_clk`` gets its own tree from its west pin.

Each partition builds its own tree on its root net, with every clock gate among the sinks. A gate
is cloned into clusters of at most 12 registers and 20 um, and each clone (ICGx3, LVT) drives its
registers without buffers, so the gated registers follow the free ones by one gate delay (36 to
39 ps at the slow corner on average, run record "Third partition clock trees"). The trees have
about 310 ps of insertion at the slow corner, twice the 150 ps first planned. In the engine no tree buffer
drives more than 20 buffers. A heavier one gets clones on its own input net, each taking a run of
its loads, so the tree keeps its depth (run record "Engine, the west edge's clock branch").

After the trees are built, each partition pin and each tap gets a chain of BUFx4 delay buffers so
that the top's registers and each partition's registers, counted as the pin's arrival plus the
partition's insertion from its timing view, arrive together. The target is 30 ps between the
registers on both sides of a boundary, the limit for port registers in ASAP7 (run record "Top
clock trunk"). The total latency is then about 1 ns at the slow corner.

Corners and margins
~~~~~~~~~~~~~~~~~~~

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF. Uncertainty is 25 ps for setup and
8 ps for hold. Derates are 5% on cells and nets, and 10% on the SRAMs, whose views are typical
only. SDC units are ps and fF. SLVT cells are at most 35% of the cells of each level. Hold on the
short paths between the engine and the inner slices needs channel buffers at FF, because ASAP7 has
one RC set and the outer clock branches arrive about 27 ps late there.

Timing exceptions
~~~~~~~~~~~~~~~~~

The crossings between ``apb_clk`` and ``clk`` are the only paths between clocks. Each is bounded by
``set_max_delay -ignore_clock_latency`` of one period of the faster clock (889 ps in ``func``,
10 ns in ``shift``), with ``set_false_path -hold``. The crossings are the held request and response
data of the toggle handshake and the inputs of the synchronizers. The held data is stable for at
least two cycles of the capturing clock before the synchronized toggle selects it, so a bound of one
core period keeps the data ahead of its toggle with a cycle to spare. Hold has no meaning between
asynchronous clocks and would only add buffers.

The reset inputs ``rst_n`` and ``apb_rst_n`` of the top are asynchronous, and their paths into the
reset synchronizers carry the same bound and hold exception for the same reason. No other path is
false or multicycle, and the partitions have no exceptions.

Power
-----

Partitions use M1 and M2 rails under M5 straps of 0.12 um at a 5.4 um pitch, and expose the M5
straps as their supply pins. M4 carries supply only inside the SRAMs, whose M4 pins meet the M5
straps above them, because core straps on M4 would block the rail vias. The top uses the same rails
and straps in its own region and channels, and spans the die with an M8 and M9 mesh of 1.6 um
straps, one for each rail every 5.4 um on M8 and every 5 um on M9. Stacked vias join the mesh to
every partition's M5 straps and to the top's own, with at most six rows of cuts each, so that
their M6 pads stay within the 0.64 um width limit of M6. Sign-off feeds the top from bumps on a
40 um grid for each rail, each with a 16 um pad over an M9 strap of its rail. Run 73's mesh had a
quarter of the M8 straps and half of the M9 straps, and dropped 9.7% in the middle of the engine,
most of it in spreading from single feed points through the mesh. An estimate that follows
sign-off's IR script gives the present mesh 2.2% there (record "Top, fifth route").

The static IR drop limit of 3% for each rail (21 mV at the 0.7 V nominal supply) is shared between
the levels, because their drops add. The top's grid carries the current of every partition from the
bumps and gets 2.5% (17.5 mV). Each partition gets 0.5% (3.5 mV). A partition's own drop was
first estimated at about 0.2%. The engine's routed runs measure about 0.5%, at the edges of the
band south of its memories, so the partitions' share is nearly used.

SRAM power is counted as 3 mW for each 256x128 and 2 mW for each other SRAM.

=========  ======================================  ==========
level      SRAMs                                   SRAM power
=========  ======================================  ==========
slice      three 64x256                            6 mW each, 24 mW for four
engine     eight 256x128, four 256x64              32 mW
top        one 64x256, one 256x64                  4 mW
total      26                                      60 mW
=========  ======================================  ==========

Hazards
-------

==============================================  ==============================================================
hazard                                          how it is met
==============================================  ==============================================================
far-slice lookup round trip                     registered boundaries, six-cycle pipeline, 16-entry staging
fill read-modify-write loop                     registered SRAM output with forwarding
identical slices with pins facing away          engine interface in the middle of the slice's south edge
east-west wiring across the engine              every engine memory hung from the north edge, one corridor
                                                below them
releases against runs in flight                 free-page fence on granted and done counts, sticky per
                                                slice
connection switch at full rate                  live state for a following segment of the same connection,
                                                a loading segment waits for its own connection's beats
fill overtaking its writes or lookups           fills sent from ``slice_bw`` after the PDU's last accepted
                                                write
lookup miss starving the fence                  exactly one ``lk_done`` for every granted lookup
fill of an aborted task in a reused index       generation carried in every fill
rewrites of one word by different operations    one read-modify-write pipeline, with forwarding from the
                                                one write in flight
segment ending inside a CRC word                per-connection CRC residue, merged on resume
two headers in one beat                         closing and opening header CRC chains in one beat
interleaved connections on one ring             one ring record for each segment portion
zero-length final Data-Out                      count-0 fill with the F bit
Data-Out overwriting ring data                  rings refused where they overlap the page pool, POOL_BASE
                                                refused while a ring is enabled
APB crossing and separate resets                toggle reload from the other side in reset, PSLVERR while the
                                                core is in reset
task context width                              120-bit budget, EDTL at most 16 MiB, session parameters by
                                                connection
==============================================  ==============================================================

Protocol models
---------------

The slot lifecycle is the protocol that this block must keep in order, between the slices, the
banks, the R2T generator and the back end, and the bank's read-modify-write pipeline is where its
state is read and written later. Both are model-checked in Murphi at the smallest sizes at which
requests collide, and ``make model`` passes on both. Their sizes are given in the verification
plan, section "Protocol models". Writing them fixed these rules, which the design follows.

* A task index may be opened again only when no message of the generation that it will take is
  still in flight. The generation is 8 bits and comes back after 256 openings of the same index, so
  firmware reuses task indices round robin over the 512, which leaves any old message ample time to
  drain.
* A fill is counted only for a slot that is filling in the fill's window, and an R2T completion is
  raised only for the generation that is open. Any other fill or completion is stale and dropped.
* A PDU whose data digest fails sends no fill, so its pages never complete. Firmware aborts the
  task. The initiator sends nothing more for an aborted task, though PDUs already in a slice go on,
  and their lookups miss.
* A page returns to the pool only when every slice has finished every lookup that was granted
  before the page was freed, tracked by one sticky bit for each slice. Only the difference between
  a slice's granted and done counts matters, which is why a compare modulo the counter width is
  exact while the lag stays below half its range.
* The zero-length final Data-Out of an R2T sends a count-0 fill with the F bit, so that every R2T
  completes.
* In the bank, an operation never reads an SRAM in the cycle in which the operation in the write
  stage may write it, and a write made while an operation's read is in flight is forwarded into that
  read. With that stall and that forward, every lookup result, fill result, freed slot and word
  equals that of in-order execution.

The slot lifecycle model runs the messages between the slices, one bank, the R2T generator and the
back end. It fails on a write to a page in the pool, to a page of another slot or to a handed-off
page, on a fill that counts bytes never written, on a hand-off with bytes missing and on any task
event that the top does not expect. It holds every page in exactly one of the pool, a slot and the
fence, and requires that every task ends and every page returns to the pool. It leaves out the
interleaving of the abort walk with lookups and fills, which it takes as one step, and the OPEN of
an index whose slots are still handed off. It also sends a count-0 fill with the F bit for every
final PDU that placed nothing, where a slice sends one only for a PDU without data. The two differ
only when every lookup of a final PDU missed, which in legal traffic happens only for an aborted or
reopened task, whose fills the bank drops.

The bank pipeline model runs the bank cycle by cycle on one fill word, one page-map word and one
context word, with two slots of one task. It compares every lookup result, fill result, freed slot
and written word with in-order execution of the same operations. It leaves out the window bit, the
slot and context reads of the top, and other rows, whose operations cannot meet these words.

Neither model covers delineation, the rings or the APB handshake, which the testbenches cover.
