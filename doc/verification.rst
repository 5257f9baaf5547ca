Verification plan
=================

The design is verified against a Python reference model of the specification, by a self-checking
top-level testbench written from the specification by someone other than the RTL's author, and by
an engine testbench that drives one bank at its stated rates. The protocol between the slices, the
banks and the top is model-checked in Murphi before the engine RTL is written. Sign-off runs the
benches on RTL and on netlists and measures coverage and mutants. The status column of each table
says whether an item exists and passes, exists and fails, or is planned.

Reference model
---------------

The reference model is written in Python from this specification. It takes the same stimulus as
the top-level testbench and predicts every R2T, every buffer write, every ring record, every
hand-off and every event, and the register values read over APB. The testbench compares the design
with the model at every transfer on ``r2t_``, ``bwK_`` and ``ho_``.

======================  =========  ===========================================================
item                    status     contents
======================  =========  ===========================================================
reference model         planned    R2T sizing, placement, fills, hand-offs, rings, fence
======================  =========  ===========================================================

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests collide. ``make model``
runs them outside CI with rumur, compiling its C output with ``-O2 -mcx16``. Idle fields are
undefined so that the state count stays small. A model that runs past five minutes is cut down, and
this section says what it leaves out.

The message model covers the slot lifecycle between a slice, a bank, the top and the back end:
lookup, lookup response and ``lk_done``, fill with generation and F bit, hand-off, release, abort,
reopen with a new generation, and the free-page fence. A message that a state does not expect is an
error. It checks that no page is written after it has been allocated again (ownership), that every
byte counted in a page was written to it (data), that a fill never overtakes its writes (order) and
that no state is stuck (deadlock).

The pipeline model covers one bank's read-modify-write pipeline cycle by cycle, with its page-map,
fill and context tables, the stalls and forwarding of this specification, and fills, releases,
allocations, aborts and valid clears to the words of two tasks. It checks that every update lands
and that no read returns a stale word.

======================  =========  ===========================================================
model                   status     size
======================  =========  ===========================================================
slot lifecycle          planned    one slice, one bank, one task index with two generations,
                                   two slots, two pages
bank pipeline           planned    one bank, two tasks, two slots of one word
======================  =========  ===========================================================

Top-level testbench
-------------------

The testbench ``viperfish_wbm_tb`` drives the four TCP streams, the command port, the buffer fabric,
the back end and APB, and checks every output against the reference model. It has at most twelve
runs, each selected by ``+test=NAME``.

The workload run carries 8 KiB Data-Out PDUs with both digests on every port over 64 connections,
with command PDUs mixed in, in segments of 1448 to 8948 bytes of every length mod 4, with the buffer
fabric always ready. It prints ``FIGURE slice_beats_per_cycle`` as the least over the four slices,
which must be at least 0.99, and its activity gives the power figures.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - run
     - purpose
     - status
   * - ``+test=workload``
     - sustained throughput, activity for power
     - planned
   * - resets
     - each reset alone in mid-traffic and in every core cycle of an APB read and write, at its
       minimum length, alone and together, from a random start state, then an access in the first
       cycle after each reset
     - planned
   * - hand-off order
     - every byte of a page accepted on ``bw_`` at its ``ho_`` transfer, random ``bw_ready`` gaps,
       all tasks in one bank, the split PDU of R1
     - planned
   * - abort and fence
     - abort during split PDUs, reopen with fills of the old generation in flight, 2,000 releases,
       free count back at 16,384 at idle, counters near wrap
     - planned
   * - connection switch
     - A,B,A and A,B,C,A segments of one to four beats at random lanes, segment lengths of every
       value mod 4, bursts of command PDUs at each start lane
     - planned
   * - rings
     - records of interleaved connections, full ring stall, rings that overlap the pool
     - planned
   * - limits
     - 16 MiB task at MaxBurstLength 512, zero-length final Data-Out, OPENs refused
     - planned

Engine testbench
----------------

The engine testbench ``wbm_engine_tb`` drives the slice and task ports of the engine partition
alone. It prints ``FIGURE bank_lookups_per_cycle`` with one bank taking a lookup every cycle, which
must be at least 0.99, and ``FIGURE bank_fills_per_cycle`` with back-to-back fills to a single page,
which must be at least 0.49.

======================================================  =========
run                                                     status
======================================================  =========
lookup and fill rates of one bank                       planned
release and allocation one cycle after a fill to the    planned
same word, both orders
random interleaving against the reference model         planned
======================================================  =========

Other checks
------------

================================  ===========================================================  =========
check                             what it shows                                                status
================================  ===========================================================  =========
four-state run (Icarus)           no control output is unknown after reset                     planned
scan shift simulation             every chain shifts a pattern end to end in ``shift`` mode    planned
flat timing                       every slice placement meets setup and hold with the          planned
                                  partitions' parasitics
================================  ===========================================================  =========

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must catch
26 and 14 of them. Mutants run from the first landing whose testbench passes. Coverage of lines and
branches must reach 90%, and is counted from RTL freeze on. A surviving mutant is answered with a
better test.

Sign-off
--------

Each partition and the top are signed off with ``signoff run`` on their own configuration. CI runs
the lock, design and bench checks and the mutants on every landing, the flow through global
placement, and ``signoff run --early`` on every level. ``make signoff`` rebuilds every level from a
clean checkout and runs the full check. The design is signed off when one such run passes at every
level and the scripts above pass.
