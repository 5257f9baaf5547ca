Integration notes
=================

viperfish-wbm is delivered as one hardened top, ``viperfish_wbm``, which contains four placements of
the slice partition and one of the engine partition. It sits between the four TCP offload engines
on its north edge and the buffer fabric and flash back end on its south edge, with APB on its west
edge. The die, 1056 by 138 um, was fixed at RTL freeze.

Clocks
------

=============  ===========  ==============================  ================================================
clock          frequency    entry                           use
=============  ===========  ==============================  ================================================
``clk``        1.125 GHz    north edge, above the engine    core clock of the top, the slices and the engine
``apb_clk``    100 MHz      west edge                       APB only, asynchronous to ``clk``
=============  ===========  ==============================  ================================================

In ``shift`` mode (``scan_en`` high) both clocks run at 100 MHz. ``clk`` and ``apb_clk`` need no
phase relation. Every port other than APB and ``scan_in[4]`` / ``scan_out[4]`` is timed to ``clk``.
``apb_clk`` may stop between APB accesses while the core runs, but not during a reset.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active low, may be
asserted asynchronously and are released through synchronizers inside the block. Each must be held
for at least 40 ns (four ``apb_clk`` periods), with both clocks running. They may be asserted
alone, together or in any order.

After ``rst_n`` is released the slices, the banks and the free-page bitmap clear their SRAMs, which
takes at most 256 core cycles plus the reset retiming. ``tcp_ready``, ``cmd_ready`` and
``rel_ready`` stay low until then. A core reset forgets every task, every handed-off page and every
register in the core domain, so firmware must write the pool base, the session table, the rings and
the connection controls again, and the flash back end must be reset with the core. APB accesses
made while the core is in reset end with PSLVERR.

An APB reset alone leaves the core, its registers and all traffic untouched. An APB access in
flight when it starts takes effect once or not at all, and gets no answer.

Placement of the slices
-----------------------

The slice is hardened once. Its four instances use the same GDS, abstract, Liberty and constraints,
and all are placed R0 in one row, west to east: the top region, ``u_slice0``, ``u_slice1``,
``u_engine``, ``u_slice2`` and ``u_slice3``, with 12 um channels between them. The engine interface
sits in the middle third of the slice's south edge, so the wire to the engine is the same on both
sides, about 276 um from an outer slice and about 96 um from an inner one in the current outline. No
constraint is specific to one slice, and every instance must meet setup and hold in flat timing,
which has not yet been run.

Buffer fabric
-------------

Each slice writes 16-byte words on its own ``bwK_`` port, with a 36-bit word address (byte address
bits 39:4) and byte strobes. Writes of one port are issued in order. The fabric may reorder writes
of different ports, because they never target the same page or ring.

A write accepted on ``bwK_`` must be visible to any later read by the flash back end. The hand-off
of a page on ``ho_`` follows the acceptance of every write to that page, so the back end may read
the page as soon as it sees the hand-off. The same rule holds for firmware reading a receive ring:
the published write pointer advances only after every word of a record has been accepted, and reads
issued after firmware sees the pointer must return the written data.

Receive rings
-------------

Each port's receive ring must lie outside the 64 MiB page pool. Firmware writes ``POOL_BASE`` first,
then each ring's base and size. A base or size that would make the ring overlap the pool, or run
past the top of the 40-bit address space, is refused with PSLVERR, and the register keeps its old
value. POOL_BASE is taken only while every ring is disabled, every page is free and the R2T
generator is idle, and is refused with PSLVERR otherwise. Firmware therefore writes POOL_BASE after
a core reset, and before it moves the pool it disables the rings and waits until every task's pages
have been released. Base and size are multiples of 16 bytes, and the size is 0, which disables the
ring, or from 256 bytes to 16 MiB. While the ring is full the port stalls, so firmware must keep
advancing ``RING_RPTR``. It only moves the pointer forward, never past ``RING_WPTR``, because the
slice frees the words between the old and the new value. Ring registers are changed only while the
port carries no PDU that goes to the ring.

Firmware
--------

After a core reset firmware waits for STATUS bit 0, then writes POOL_BASE, the session table entry
of every connection with a negotiated session, each port's ring base and size, and the CONN_CTRL
digest bits of every connection, which are off after reset. OPENs may then be sent on ``cmd_``. An
OPEN is refused when its connection has no valid session entry.

Task indices are reused round robin over the 512. Each OPEN of an index advances its 8-bit
generation, and a Data-Out PDU of an earlier incarnation is told apart only by that generation.

A data digest error on a Data-Out PDU leaves its pages incomplete, so firmware aborts the task when
the event arrives. A header digest error stops the connection until firmware resets it through
CONN_CTRL, and the TCP stream must then resume at a PDU boundary.

Hand-off and release
--------------------

The engine hands off each full page on ``ho_`` with its 4 KiB page address, the number of bytes in
the page (4096, or less for the last page of a task), the task and slot, and a flag for the last
page of the task. The back end reads the page, programs it and then returns exactly one release on
``rel_`` naming the same task and slot. Releases may return in any order. A page may be written
again as soon as its release has been accepted, so the back end must finish every read of the page
before it releases it. A release of a slot that is not handed off is counted and dropped.

Releases are never blocked by a stalled ``ho_ready``, so the back end may hold ``ho_ready`` low
while it releases earlier pages. A task's R2Ts wait for slots, so a back end that never releases
stops the tasks that need them.

Views
-----

``make handoff`` copies the views of each level from its final routed database and its sign-off run
into ``build/handoff/LEVEL/``, and fails on a missing view or on a partition view older than its
database. ``make signoff`` builds every input, and ``make views-wbm_slice`` and ``make
views-wbm_engine`` write the partitions' timing models and abstracts, one openroad session a corner,
from the mission constraints without ``set_driving_cell``.

==========================  ===================================  ====================================
view                        file                                 source
==========================  ===================================  ====================================
GDS                         ``LEVEL.gds``                        the final database; the top's holds
                                                                 the slice layout placed four times
                                                                 (R0) and the engine layout
LEF abstract                ``LEVEL.lef`` (partitions)           ``make views-LEVEL``, from the slow
                                                                 session
Liberty timing model        ``LEVEL_slow.lib``,                  ``make views-LEVEL``, one session a
                            ``LEVEL_typical.lib``,               corner
                            ``LEVEL_fast.lib`` (partitions)
netlist                     ``LEVEL.v``                          the final database
SPEF                        ``LEVEL_SS.spef``,                   the level's sign-off run; ASAP7 has
                            ``LEVEL_TT.spef``,                   one set of wire parasitics, so the
                            ``LEVEL_FF.spef``                    three carry the same wires
SDC                         ``func.sdc``, ``shift.sdc``          ``constraints/LEVEL``
==========================  ===================================  ====================================

The final databases are the routed ECO of each level (``make eco-final-LEVEL``), and for the engine
a second ECO on it (``make eco-hold-final-wbm_engine``), as the README's table of levels records
with their runs and commits. The
partitions' timing models carry the memories' typical-only views, derated by 10%, at every corner,
so the timing that they give is an estimate. Each view also has a file ``LEVEL_CORNER_clock.txt``
with the mean clock arrival of the partition's registers after its clock pin, and
``LEVEL_CORNER_ports.txt`` with that of its port registers, to which the top's clock trunk balances
the partition's clock pin.

The top is also handed over with the record of the port budgets before and after the rebudget, with
the flat slack of every port group in all four slice placements (Specification, section
"Rebudget"), and the flat timing of the assembled design (``make flat-timing``).
