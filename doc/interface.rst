Interface
=========

viperfish-wbm has seven groups of ports at the top: four TCP streams and the command and R2T ports
on its north edge, four buffer-write ports and the hand-off and release ports on its south edge, and
APB on its west edge. All ports except APB are synchronous to ``clk``, and APB is synchronous to
``apb_clk``. The partitions talk to each other and to the top through credited ports and the cfg
bus.

Transfer rules
--------------

A port with ``valid`` and ``ready`` transfers one item at each rising edge of its clock at which
both are high. Once ``valid`` is high it stays high, with its payload unchanged, until the transfer.
``ready`` may rise and fall at any time and may wait for ``valid``. The block's own outputs of this
kind (``r2t_``, ``bwK_``, ``ho_``) also keep their payload while ``valid`` is low, so a payload
changes only in a cycle in which ``valid`` rises or follows a transfer.

Between the partitions and the top, flow control uses credits instead of ``ready``. After reset the
sender holds the number of credits given for the port. A cycle with ``valid`` high is one transfer
and spends one credit, and the sender never sends without a credit. Each one-cycle pulse on the
matching ``credit`` signal returns one. The receiver accepts every transfer. A response or event
port without a credit (``lk_rsp``, ``tp_rsp``, ``evt``, ``cfg_rsp``) is always accepted. On these
ports between the partitions and the top, the payload is defined only in a cycle with ``valid``
high, and it may change in any other cycle.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``clk``            in     1      core clock, 1.125 GHz
``rst_n``          in     1      core reset, active low, asynchronous assertion
``apb_clk``        in     1      APB clock, 100 MHz
``apb_rst_n``      in     1      APB reset, active low, asynchronous assertion
``scan_en``        in     1      high in ``shift`` mode
``scan_in``        in     5      chains 0 to 3 in ``clk``, chain 4 in ``apb_clk``
``scan_out``       out    5      low until scan insertion
=================  =====  =====  ==============================================================

TCP streams
~~~~~~~~~~~

Port K (0 to 3) has one stream from its TCP offload engine.

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``tcpK_valid``     in     1      beat valid
``tcpK_ready``     out    1      beat accepted
``tcpK_data``      in     128    payload, byte ``i`` in bits ``8i+7:8i``
``tcpK_keep``      in     16     byte enables
``tcpK_conn``      in     6      connection index
``tcpK_last``      in     1      last beat of the segment
=================  =====  =====  ==============================================================

The stream carries the in-order payload of each connection, one segment after another. Each byte
travels in lane (sequence offset mod 16), so ``keep`` is one contiguous run of ones. The first byte
of a connection, after a core reset or a connection reset, travels in a lane that is a multiple of 4.
Only the first and the last beat of a segment may be partial, and every beat has at least one
enabled byte.
``conn`` is constant within a segment. Segments of different connections may follow each other in
any order, and a segment may end anywhere in a PDU.

Commands
~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``cmd_valid``      in     1      command valid
``cmd_ready``      out    1      command accepted
``cmd_op``         in     1      0 OPEN, 1 ABORT
``cmd_task``       in     9      task index
``cmd_port``       in     2      port of the task's connection (OPEN)
``cmd_conn``       in     6      connection index (OPEN)
``cmd_itt``        in     32     Initiator Task Tag (OPEN)
``cmd_edtl``       in     25     Expected Data Transfer Length in bytes (OPEN)
=================  =====  =====  ==============================================================

``cmd_ready`` rises when the bitmap and session table sweeps have ended after a core reset. A
command is held in one register until the R2T generator has finished serving it, and ``cmd_ready``
is low meanwhile, so commands are served one at a time in order. ABORT uses only ``cmd_task``.

OPEN starts a write task. It is refused when the EDTL is 0 or above 16 MiB (``0x1000000``), when
the session table entry of ``{cmd_port, cmd_conn}`` is not valid, or when the task is already open.
When more than one applies, the event carries the first in this order. A refusal is counted in
REFUSED and posted as an event with its reason. An accepted OPEN advances the task's generation,
writes the context and plans the task's first R2Ts.

ABORT ends a task. The top clears the context's open bit, after which every lookup of the task
misses and every fill of it is dropped. The engine then frees every allocated slot of the task and
sends its page to the fence. Handed-off slots stay until their release. An ABORT of a task that is
not open has no effect. Every ABORT is counted in ABORTS.

R2Ts
~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``r2t_valid``      out    1      R2T valid
``r2t_ready``      in     1      R2T accepted
``r2t_port``       out    2      port of the task's connection
``r2t_conn``       out    6      connection index
``r2t_itt``        out    32     Initiator Task Tag
``r2t_task``       out    9      task index
``r2t_gen``        out    8      task generation
``r2t_r2tsn``      out    16     R2TSN, from 0 in each task
``r2t_offset``     out    24     BufferOffset in bytes
``r2t_length``     out    17     Desired Data Transfer Length in bytes, 1 to 65,536
=================  =====  =====  ==============================================================

The Target Transfer Tag of the R2T is ``{8'h00, r2t_gen, 6'h00, 1'b0, r2t_task}`` at four banks,
with ``r2t_task`` in bits 9:0 and zeros above it up to bit 15 at any bank count. The offload
engine builds the R2T PDU (RFC 7143, section "Ready To Transfer (R2T)") from these fields.

The R2Ts of a task have consecutive R2TSNs from 0 and cover the EDTL in order without gaps. An R2T
is at most MaxBurstLength and 64 KiB long, and at most MaxOutstandingR2T R2Ts of a task are
outstanding, counted until the Data-Out PDU with the F bit that ends each one has been placed. An
R2T ends at a page boundary, at the limit of MaxBurstLength or 64 KiB, or at the EDTL. The page of
every slot that an R2T covers is allocated before the R2T is presented.

Buffer writes
~~~~~~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``bwK_valid``      out    1      write valid
``bwK_ready``      in     1      write accepted
``bwK_addr``       out    36     byte address bits 39:4 of a 16-byte word
``bwK_data``       out    128    data, byte ``i`` in bits ``8i+7:8i``
``bwK_strb``       out    16     byte strobes, at least one set
=================  =====  =====  ==============================================================

Slice K issues its writes in order. Placed data goes to ``{POOL_BASE, page, offset[11:4]}``, where
the offset is the byte's buffer offset in the task, and ring words go to the ring base plus their
ring offset. The fabric may take writes of different ports in any order, because they never share a
word.

Hand-off
~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``ho_valid``       out    1      hand-off valid
``ho_ready``       in     1      hand-off accepted
``ho_addr``        out    28     byte address bits 39:12 of the page
``ho_length``      out    13     bytes in the page, 1 to 4096, from the page's start
``ho_task``        out    9      task index
``ho_slot``        out    4      slot of the page in the task
``ho_last``        out    1      the page ends at the task's EDTL
=================  =====  =====  ==============================================================

``ho_addr`` is ``{POOL_BASE, page}``, with the POOL_BASE held when the page was presented on
``ho_``. A page is handed off exactly once, after every write that it counts has been accepted on
``bw_``. Its length is 4096, or the rest of the EDTL for the page that holds the end of the task.
Hand-offs of different banks are taken round-robin, so the pages of one task need not come in offset
order.

Releases
~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``rel_valid``      in     1      release valid
``rel_ready``      out    1      release accepted
``rel_task``       in     9      task index of a handed-off page
``rel_slot``       in     4      slot of that page
=================  =====  =====  ==============================================================

A release names the task and slot of a page that was handed off and whose reads by the back end
are finished. The slot is freed when its bank takes the release. A bank takes a release only when
it has room for the slot-free event and the freed page, so a release waits while the free-page
fence is full. The page then goes back to the bitmap through the fence. A
release of a slot that is not handed off is counted in RELEASES_STALE and dropped. Releases are
taken whatever the state of ``ho_ready``, and ``rel_ready`` falls only while the four-entry release
queue is nearly full, or while the engine is in reset or clearing its SRAMs.

APB
~~~

=================  =====  =====  ==============================================================
port               dir    width  description
=================  =====  =====  ==============================================================
``apb_psel``       in     1      select
``apb_penable``    in     1      access phase
``apb_pwrite``     in     1      write
``apb_paddr``      in     16     byte address
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data
``apb_pready``     out    1      end of the access phase
``apb_pslverr``    out    1      error, valid with ``apb_pready``
=================  =====  =====  ==============================================================

The slave follows the APB protocol with wait states, and holds one access at a time. An access ends
with PSLVERR, and changes nothing, in these cases.

* ``paddr[1:0]`` is not zero, or the address lies outside the map below. The APB side answers
  without reaching the core.
* The APB side sees the core domain in reset when the access starts. It answers without reaching the
  core.
* The core domain is reset while it executes the access. Nothing that the access wrote survives the
  reset.
* The target refuses it: a write to a read-only register, an unmapped word of a block, a session
  entry out of range, a ring that overlaps the pool or runs past the top of the address space, or a
  POOL_BASE write while the design is not quiet or to a partition's own copy.

Registers
---------

The APB map is in byte addresses. Every register is 32 bits wide, and bits not listed read 0.

=================  ===================================================
address            block
=================  ===================================================
0x0000 to 0x03FF   top registers
0x0800 to 0x0BFF   session table
0x1000 to 0x13FF   slice 0
0x1400 to 0x17FF   slice 1
0x1800 to 0x1BFF   slice 2
0x1C00 to 0x1FFF   slice 3
0x2000 to 0x23FF   engine
=================  ===================================================

Top registers
~~~~~~~~~~~~~

Counters are 32 bits wide, wrap and are cleared only by a core reset.

=========  ==============  ======  ================================================================
address    name            access  description
=========  ==============  ======  ================================================================
0x000      CTRL            RW      bit 0 HOLD: the R2T generator takes no new command or
                                   planning pass once its service has ended
0x004      STATUS          RO      bit 0 the bitmap and session table sweeps have ended, bit 1 an
                                   event is queued, bit 2 the R2T generator is idle: no service,
                                   command, planning request or R2T waiting
0x008      POOL_BASE       RW      bits 13:0 are address bits 39:26 of the page pool. A write is
                                   taken only while every receive ring is disabled (RING_SIZE 0),
                                   FREE_PAGES reads 16,384 and STATUS bit 2 is set; otherwise it is
                                   refused with PSLVERR and every partition keeps its old value.
                                   A taken write goes to every partition in turn while the R2T
                                   generator is held. A read returns the engine's copy.
0x00C      FREE_PAGES      RO      free pages, in the bitmap and in the prefetch queue
0x010      EVENT           RO      oldest event, removed by the read, 0 when none is queued
0x014      EVENT_LOST      RO      bits 15:0 events lost since the last read, saturating, cleared
                                   by the read
0x020      OPENS           RO      OPENs accepted
0x024      REFUSED         RO      OPENs refused
0x028      ABORTS          RO      ABORT commands
0x02C      R2TS            RO      R2Ts queued
=========  ==============  ======  ================================================================

A write to any top register other than CTRL and POOL_BASE ends with PSLVERR, and so does any access
to another word of the block.

Events
~~~~~~

==========  ==========  ====================================================================
bits        field       description
==========  ==========  ====================================================================
31          valid       1 when the word holds an event
30          kind        0 slice error, 1 OPEN refused
29:28       code        slice error: 0 header digest, 1 data digest, 2 protocol.
                        OPEN refused: 0 EDTL out of range, 1 no valid session, 2 task open
27:26       port        slice of the error, or port of the refused OPEN
25:20       conn        connection
8:0         task        task of the refused OPEN, 0 for a slice error
==========  ==========  ====================================================================

The queue holds eight events. Each of the five sources (four slices and the R2T generator) has one
holding register in front of it, filled round-robin into the queue. An event that finds its
source's holding register full is lost and counted in EVENT_LOST. A slice raises at most one event a
cycle. When the protocol error of a Data-Out PDU and its data digest error are found in the same
beat, which happens only with a few bytes of data, the protocol event is posted and the data digest
error is counted in DATA_ERRORS alone.

Session table
~~~~~~~~~~~~~

Entry ``{port, conn}`` is at byte address ``0x0800 + 4 x (64 x port + conn)``. Every entry reads 0
after a core reset.

=========  ===================  =============================================================
bits       field                description
=========  ===================  =============================================================
31         valid                the connection has a negotiated session
28:24      MaxOutstandingR2T    1 to 16
23:0       MaxBurstLength       512 to 16,777,215 bytes
=========  ===================  =============================================================

A write with bit 31 set and a MaxBurstLength below 512, or a MaxOutstandingR2T of 0 or above 16,
ends with PSLVERR and leaves the entry unchanged. A write with bit 31 clear is always taken.

Slice registers
~~~~~~~~~~~~~~~

The registers of slice K start at ``0x1000 + 0x400 x K``, and the register at word index ``i`` is at
byte offset ``4 x i``. Ring offsets are byte offsets from the ring base, in whole 16-byte words.

=======  ==============  ======  ==================================================================
index    name            access  description
=======  ==============  ======  ==================================================================
0x00     RING_BASE_LO    RW      bits 31:4 are address bits 31:4 of the ring, bits 3:0 read 0
0x01     RING_BASE_HI    RW      bits 7:0 are address bits 39:32 of the ring
0x02     RING_SIZE       RW      ring size in bytes, a multiple of 16 from 256 to 16 MiB, or 0
                                 to disable the ring
0x03     RING_RPTR       RW      bits 23:4 are the offset of the next word that firmware will read
0x04     RING_WPTR       RO      bits 23:4 are the offset after the last complete record
0x05     POOL_BASE       RO      bits 13:0 are address bits 39:26 of the page pool
0x08     PDUS            RO      PDUs whose BHS was complete, on connections not stopped
0x09     PLACED          RO      Data-Out PDUs with a valid tag, lengths in range and no digest
                                 error, whether or not their lookups hit
0x0A     HEADER_ERRORS   RO      header digest errors
0x0B     DATA_ERRORS     RO      data digest errors
0x0C     RECORDS         RO      ring records written
0x0D     MISSES          RO      run portions whose lookup missed
0x0E     PROTOCOL        RO      protocol errors
0x40+c   CONN_CTRL       RW      connection ``c`` (0 to 63): bit 0 header digest present, bit 1
                                 data digest present, bit 31 resets the connection and reads 1
                                 while that reset is pending
=======  ==============  ======  ==================================================================

All registers and counters read 0 after a core reset, so digests are off and the ring is disabled.
Counters are 32 bits wide and wrap.

A write to RING_BASE_LO, RING_BASE_HI or RING_SIZE is checked as a whole ring against the POOL_BASE
held by the slice. It is refused with PSLVERR, and changes nothing, when the size is not a multiple
of 16, is not 0 but below 256 bytes, is above 16 MiB, or makes a ring of non-zero size overlap the
64 MiB pool or end above the 40-bit address space (base plus size above 2^40). An accepted write
sets RING_RPTR and RING_WPTR to 0 and restarts the ring at its base. A write to
RING_RPTR frees the ring words between the old and the new value, so firmware only moves it forward
and never past RING_WPTR.

The digest bits of CONN_CTRL take effect for the PDUs whose lengths the slice reads after the write,
whether or not bit 31 is set. A write with bit 31 set is answered at once and leaves a reset pending
for the connection, and any number of connections can have one. While a reset is pending the slice
takes no new beat into its pipeline. When every stage of the slice is empty, the pending resets are
applied one at a time. Each clears the connection's delineation state and its header digest stop,
and then bit 31 of its CONN_CTRL reads 0. A full ring therefore delays a reset until firmware
advances RING_RPTR. The bytes of the connection that the port accepts after the write's response
follow the reset, and the first of them must start a PDU.

A reset may fall between two beats of one segment, and the rest of that segment, after the
response, then starts a new PDU. The PDU that the reset cut is closed as at a segment end. Its data
words already written on ``bw_`` stay in the buffer and its pages get no fill, its run portion
gets exactly one ``lk_done``, and a ring record that it had open is closed with the words written
so far, with flags bit 1 clear, or withdrawn if its BHS was not yet complete.

Reads of other words, and writes to read-only registers, end with PSLVERR.

Engine registers
~~~~~~~~~~~~~~~~

The engine registers start at 0x2000, with word index ``i`` at byte offset ``4 x i``. All read 0
after a core reset, and the counters are 32 bits wide and wrap.

=======  ===============  ======  =================================================================
index    name             access  description
=======  ===============  ======  =================================================================
0x05     POOL_BASE        RO      bits 13:0 are address bits 39:26 of the page pool
0x08     FILLS_DROPPED    RO      fills dropped for a closed task, a stale generation or a slot
                                  that is not filling
0x09     RELEASES_STALE   RO      releases of a slot that was not handed off
0x0A     LOOKUPS          RO      lookups granted, all slices
0x0B     FILLS            RO      fills accepted
0x0C     HANDOFFS         RO      hand-offs accepted on ``ho_``
0x0D     FENCE_PAGES      RO      pages held by the fence, 0 to 8
0x0E     ALLOCS_REFUSED   RO      slot allocations refused because the slot was not free
=======  ===============  ======  =================================================================

Reads of other words, and every write, end with PSLVERR.

Receive ring records
--------------------

A PDU that is not placed is written to the ring as it arrived, from the first byte of its BHS to
the last byte of its data digest, pad included. The first record of a PDU starts with its whole BHS
and is written in the segment where the BHS completes, and every later record is a segment portion.
A record also ends at the PDU's end, at a header digest error, or after a beat that starts when the
record is already longer than the record limit. The limit is 4064 bytes, or RING_SIZE - 176 bytes
for a ring smaller than 4240 bytes. A beat adds at most 16 bytes, so a record holds at most the
lesser of 4096 and RING_SIZE - 144 data bytes, and because RING_SIZE is 0 or at least 256, a record
always fits the ring with room to spare. A record is one 16-byte header
word followed by its data, starting in lane 0 of the next word. Data bytes beyond the record's
length in its last word are not written (their strobes are low). Byte 0 of the header is in lane 0,
and multi-byte fields are little endian.

=========  ==============  ====================================================================
bytes      field           description
=========  ==============  ====================================================================
1:0        length          data bytes in the record, 1 or more
2          connection      bits 5:0 connection index, bits 7:6 zero
3          flags           bit 0 the record starts the PDU, bit 1 it ends the PDU, bit 2 header
                           digest error, bit 3 data digest error, bit 4 protocol error, bits
                           7:5 zero
7:4        offset          byte offset of the record's first byte within its PDU
15:8       zero
=========  ==============  ====================================================================

The slice reserves the header word, writes the data words and writes the header word last. It
advances RING_WPTR past the record only when the header word has been accepted on ``bw_``, and every
earlier word of the port was accepted before it. The ring wraps word by word from its last word to
its base. It is full when the next word would reach RING_RPTR, so one word always stays empty, and
the port then stalls until firmware advances RING_RPTR. With RING_SIZE 0, PDUs that would go to the
ring are dropped without a record.

A record with the header digest error flag holds the PDU up to and including the bad digest, and has
the end flag clear. A Data-Out PDU with a valid tag whose header digest fails is dropped without a
record. The connection is then stopped, and nothing more of it is written until firmware resets it.
A data digest error is flagged on the record that ends the PDU. A protocol error is flagged on every
record of a Data-Out PDU whose TTT is not 0xFFFFFFFF but cannot be a tag of this block (bits 31:24
or 15:10 not zero, or a task index of 128 x BANKS or more), or whose DataSegmentLength is above
8192. On a connection that is not stopped, such a PDU also posts a protocol error event and counts
in PROTOCOL, whether or not the ring is enabled. It does so when its BHS completes, or, if the PDU
has a header digest, when that digest has passed. When its header digest fails, it posts the header
digest event instead and counts in HEADER_ERRORS, not in PROTOCOL. A Data-Out PDU with a valid tag
whose BufferOffset plus DataSegmentLength is above 16 MiB is dropped with no record, and posts its
protocol error event in the same way.

Partition ports
---------------

Slice partition
~~~~~~~~~~~~~~~

``wbm_slice`` has the ports below. ``tcp_`` and ``bw_`` connect straight to the top's ``tcpK_`` and
``bwK_`` ports, with no logic between. Every output is driven by a flop, except ``bw_addr``,
``bw_data`` and ``bw_strb``, which come from one of two output entries through a multiplexer whose
select is a flop. Every input feeds flops with no logic between, except ``bw_ready``, which reaches
five flops (the two valid bits, the select and the two accepted flags) through the transfer logic.

=======================  =====  =====  =======================================================
port                     dir    width  description
=======================  =====  =====  =======================================================
``clk``                  in     1      core clock
``rst_n``                in     1      core reset, synchronous, retimed by two flops inside
``scan_en``              in     1      shift mode
``scan_in``              in     4      chains
``scan_out``             out    4      chains, low until scan insertion
``tcp_*``                              as ``tcpK_*``
``bw_*``                               as ``bwK_*``
``lk_req_valid``         out    1      lookup request, sent with a credit (8 after reset)
``lk_req_task``          out    9      task index
``lk_req_gen``           out    8      generation from the TTT
``lk_req_slot``          out    4      slot of the run portion
``lk_req_window``        out    8      window of the run portion, bit 0 used
``lk_req_tag``           out    4      staging tag, returned with the response
``lk_credit``            in     1      pulse, one lookup queue entry freed
``lk_rsp_valid``         in     1      lookup response
``lk_rsp_tag``           in     4      tag of the request
``lk_rsp_hit``           in     1      slot valid, window, open bit and generation match
``lk_rsp_page``          in     14     page index in the pool, valid with a hit
``lk_done``              out    1      pulse, one granted lookup finished
``fl_valid``             out    1      fill update, sent with a credit (8 after reset)
``fl_task``              out    9      task index
``fl_gen``               out    8      generation
``fl_slot``              out    4      slot
``fl_window``            out    8      window
``fl_count``             out    13     bytes placed in the page by the PDU, 0 to 4096
``fl_final``             out    1      F bit of the PDU, on its last fill update
``fl_credit``            in     1      pulse, one fill queue entry freed
``cfg_valid``            in     1      cfg request
``cfg_write``            in     1      write
``cfg_addr``             in     8      word index
``cfg_wdata``            in     32     write data
``cfg_rsp_valid``        out    1      cfg response
``cfg_rsp_rdata``        out    32     read data
``cfg_rsp_error``        out    1      refused or unmapped
``evt_valid``            out    1      error event
``evt_code``             out    2      0 header digest, 1 data digest, 2 protocol
``evt_conn``             out    6      connection
=======================  =====  =====  =======================================================

Lookup responses return in any order across tags. Every lookup sent gets exactly one ``lk_done``
pulse, at most one a cycle, after the last write of a hit has been accepted on ``bw_`` or when the
last word of a miss has been dropped. Fill updates of one PDU are sent after every write of the PDU
has been accepted on ``bw_`` and its data digest has passed, one for each page that it wrote, in
page order. A page on which a lookup of the PDU missed gets no fill. The F bit travels as
``fl_final`` on the last fill update sent for the PDU, which is the fill of its last page that has
one. A PDU that sends no fill passes no F bit. A Data-Out PDU with the F bit and no data sends one
fill of count 0 with ``fl_final``, for the slot of its BufferOffset.

Engine partition
~~~~~~~~~~~~~~~~

``wbm_engine`` has, for each slice K, the slice's engine interface mirrored and named ``lkK_req_*``,
``lkK_credit``, ``lkK_rsp_*``, ``lkK_done``, ``flK_*`` and ``flK_credit``. Slices 0 and 1 are on its
west edge and slices 2 and 3 on its east edge. ``ho_`` and ``rel_`` connect straight to the top's
ports. Its other ports are below.

=======================  =====  =====  =======================================================
port                     dir    width  description
=======================  =====  =====  =======================================================
``tp_valid``             in     1      task port request, sent with a credit (4 after reset)
``tp_op``                in     3      operation
``tp_task``              in     9      task index
``tp_slot``              in     4      slot
``tp_half``              in     1      context half
``tp_wdata``             in     64     context half to write
``tp_page``              in     14     page to allocate
``tp_window``            in     8      window of the allocation
``tp_credit``            out    1      pulse, one task port entry freed
``tp_rsp_valid``         out    1      read response
``tp_rsp_data``          out    64     read data
``tev_valid``            out    1      task event, sent with a credit (8 after reset)
``tev_op``               out    2      event
``tev_task``             out    9      task index
``tev_gen``              out    8      generation
``tev_slot``             out    4      slot
``tev_credit``           in     1      pulse, one event entry freed
``pf_valid``             out    1      page freed to the bitmap, sent with a credit (4 after reset)
``pf_page``              out    14     page index
``pf_credit``            in     1      pulse
``cfg_*``                              as in the slice
=======================  =====  =====  =======================================================

Task-port operations go to the bank of ``tp_task`` and are executed in the order received.
``tp_window`` is used for its bit 0 only.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - code
     - operation
     - effect
   * - 0
     - TP_CTX_READ
     - returns the context half ``tp_half`` of the task on ``tp_rsp_data``. Bits 63:59 of the low
       half are the count of F-bit fills that passed the generation check, modulo 32
   * - 1
     - TP_CTX_WRITE
     - writes ``tp_wdata`` to the context half ``tp_half``, except the low half's top five bits,
       which keep the task's completion count
   * - 2
     - TP_SLOT_ALLOC
     - for a FREE slot, sets its page-map field to {1, ``tp_window[0]``, ``tp_page``} and its fill
       field to {ALLOC, 0}. A slot in another state is left unchanged and the refusal is counted.
   * - 3
     - TP_ABORT
     - frees every ALLOC slot of the task, clearing its valid bit and sending its page to the
       fence, then raises TEV_ABORT_DONE
   * - 4
     - TP_SLOT_READ
     - returns the slot on ``tp_rsp_data``: bits 31:29 state, 28:16 fill, 15 valid, 14 window bit
       0, 13:0 page, 63:32 zero
   * - 5 to 7
     - none
     - taken and dropped

Read responses come back in the order of the read operations, whatever their banks, one a cycle at
most.

=====  ================  ======================================================================
code   event             cause, and the ``tev_slot`` that it carries
=====  ================  ======================================================================
0      TEV_R2T_DONE      a fill with ``fl_final`` whose task is open with its generation,
                         whether or not its count was applied; the fill's slot
1      TEV_SLOT_FREE     a release freed a slot; that slot
2      TEV_ABORT_DONE    the abort walk of the task has ended; 0
=====  ================  ======================================================================

``tev_gen`` is the generation in the task's context when the event was raised.

A page reaches ``pf_`` only when every lookup that the engine granted before the page was freed
has its ``lk_done``, counted for each slice. Pages leave in the order in which they were freed.

cfg bus
~~~~~~~

The top's register file is the only master. It sends one request at a time on ``cfg_valid`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and waits for ``cfg_rsp_valid``, which may come any
number of cycles later. The response carries the read data, or 0 for a write, and ``cfg_rsp_error``
for a refused write or an unmapped address. ``cfg_addr`` is the word index within the block. The
slices serve the slice registers and the engine the engine registers given above, and a write of
the top's POOL_BASE reaches each of them at index 0x05.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - lookup and fill to one slot
     - A lookup reads the page map in one cycle, and a completing fill clears the slot's valid bit in
       its write cycle two cycles after its own read. A lookup that reads before that write hits,
       and one that reads after it misses. A fill follows every lookup of its own PDU, so only a
       lookup of bytes that were already counted can meet the completing fill, and such bytes are a
       protocol error of the initiator.
   * - two fills to one slot, or to one fill word, back to back
     - Both are applied. The second reads the word while the first writes it and takes the first's
       new word by forwarding.
   * - release against run portions in flight
     - A slot is released only after its page has completed, so no lookup of the slot can hit. The
       fence holds the page until every lookup granted before the page was freed has its
       ``lk_done``, so no write of an earlier hit lands after the page is reused.
   * - abort against run portions and fills in flight
     - The top clears the open bit before it sends TP_ABORT. Lookups that read the context after that
       write miss, and their words are dropped. Lookups that hit before it complete their writes, and
       the fence holds the page until they are done. Fills of the aborted task are dropped whatever
       their order with the abort, and so are fills of its generation after a new OPEN of the index.
   * - two segments of one connection back to back
     - The second continues with the live state of the first without a wait in ``slice_conn``.
       The result is the same as one segment with the bytes of both.
   * - cfg writes against traffic on the same connection
     - The digest bits of CONN_CTRL are read with the length word of each BHS, so a PDU whose BHS
       has passed that word keeps the setting that it had, and every PDU that starts after the
       write's response uses the new one. A pending connection reset holds the port's new beats
       until the slice is empty, and applies between two beats.
   * - ring register writes against ring traffic
     - A write to RING_BASE_LO, RING_BASE_HI or RING_SIZE restarts the ring at once. Words already
       staged keep their old offsets, so firmware changes a ring only while its port carries no PDU
       that goes to the ring. A RING_RPTR write frees ring space from the next cycle.
   * - allocation against fill in one bank word
     - Both go through the bank's read-modify-write pipeline with forwarding, and both land, in
       either order.
   * - release against fill or allocation in one bank word
     - As above. Every update to the word lands.
   * - APB access against a core reset
     - An access that is in the core when the core reset starts, or that starts while the APB side
       sees the core in reset, ends with PSLVERR, and nothing that it wrote survives. An access that
       starts just before the APB side sees the reset is executed once after the reset if its
       request reaches the core after the reset has ended.
   * - APB access against an APB reset
     - An access in flight takes effect once or not at all, and is never answered.
   * - lookups of several slices to one bank
     - The bank's arbiter grants one a cycle, round-robin over the slices. The others wait in their
       port queues.
   * - OPEN and ABORT of one task
     - Commands are served one at a time in the order received. An ABORT that follows an OPEN acts
       on the task that the OPEN opened, after any R2Ts that the OPEN issued.
   * - OPEN of a task index whose slots are still handed off
     - The OPEN is accepted. The R2Ts of the new task stop at the first slot that is still handed
       off and continue after its release. A release of the earlier task's slot frees it as usual.
   * - session table write against R2T sizing
     - The new values apply from the next R2T sized after the write. R2Ts already issued are not
       changed.
   * - events from several sources
     - Each source has one holding register, and the queue takes them round-robin. An event that
       finds its source's register full is lost and counted in EVENT_LOST.
