Function checks
===============

The landing checks ran ``signoff run --only lock,design,bench,mutants`` on each level, on a clean
clone of commit b529e53, three levels side by side with four cores each. Every item passed.

::

  PASS  bench        13 of 13 items passed, 88 s          (wbm_engine)
  PASS  mutants      2 of 2 items passed, 269 s
  figures: bench_bank_lookups_per_cycle=1 bench_bank_fills_per_cycle=0.4985 bench_lookup_round_trip_cycles=6
  PASS  bench        14 of 14 items passed, 44 s          (wbm_slice, through the top bench)
  PASS  mutants      2 of 2 items passed, 542 s
  figures: bench_slice_beats_per_cycle=0.9967
  PASS  bench        15 of 15 items passed, 46 s          (viperfish_wbm)
  PASS  mutants      2 of 2 items passed, 970 s
  real    16m11.869s

=============  ==============  ===========  ===============  =============  ========
level          bench runs      mutants all  mutants control  lines covered  branches
=============  ==============  ===========  ===============  =============  ========
wbm_engine     10 of 10        27 of 30     19 of 20         100%           100%
wbm_slice      11 of 11 (top)  27 of 30     19 of 20         100%           100%
viperfish_wbm  11 of 11        27 of 30     19 of 20         99.92%         98.88%
=============  ==============  ===========  ===============  =============  ========

Coverage was run with ``--only coverage`` on the same benches (engine at commit 1ed52b1, top and
slice at b529e53) and is not part of the landing checks until RTL freeze.

An earlier mutant run of the slice level caught 22 of 30 and failed. Its survivors sat in the slice's tag table, ring allocation and header-digest stop, and the top bench
gained cases for each (header-digest stops on six connections, a read-pointer write that frees
8,217 words, Data-Out PDUs past their R2T that take every lookup tag, command bursts under
``bw_ready`` gaps). The survivors left have no effect at an output that the runs can reach:

=========================  ===============================================================
survivor                   why no output shows it
=========================  ===============================================================
``eng_bank.sv:432``        one page-map address bit inverted on every access of one bank
``eng_bank.sv:361``        an extra context read that no output uses
``eng_ctrl.sv:378``        ``tev_gen`` changes while ``tev_valid`` is low, where the payload
                           is undefined
``slice_runs.sv:446``      one of 16 lookup tags is lost, and no run of b529e53 needs the
                           sixteenth. Legal traffic can: with ``bw_ready`` low a tag stays
                           taken until its run portion's last word is accepted, and a PDU
                           sent as short segments holds one run portion in each of the 16
                           staging words. ``+test=limits``, added later, builds that
                           and catches it
``slice_delin.sv:115``     a next-PDU word in position 1 is always that PDU's first word
``slice_stage.sv:224``     ``to_wrap`` is reloaded by the write that enables every ring
``slice_cfg.sv:206``       the digest enable is written two cycles before the response, with
                           the same value
=========================  ===============================================================

The engine's mutant run at b529e53 drew the three engine survivors above. A later draw with the
engine bench of commit 1ed52b1 caught 28 of 30.

Function checks of the generator's new event handling
------------------------------------------------------

``make check-function`` (``signoff run --only lock,design,bench,coverage,mutants`` on each level,
three threads) passed every item on the tree of commit 11cfa23, with layout runs beside it on the
same machine. The run times are those of a machine loaded with about 20 threads.

::

  PASS  bench        15 of 15 items passed, 652 s          (wbm_slice, through the top bench)
  PASS  mutants      2 of 2 items passed, 1105 s
  PASS  bench        16 of 16 items passed, 695 s          (viperfish_wbm)
  PASS  mutants      2 of 2 items passed, 2273 s
  figures: bench_slice_beats_per_cycle=0.9985

=============  ==============  ===========  ===============  =============  ========
level          bench runs      mutants all  mutants control  lines covered  branches
=============  ==============  ===========  ===============  =============  ========
wbm_engine     11 of 11        28 of 30     19 of 20         100%           100%
wbm_slice      12 of 12 (top)  27 of 30     18 of 20         99.91%         99.78%
viperfish_wbm  12 of 12        27 of 30     18 of 20         99.88%         98.92%
=============  ==============  ===========  ===============  =============  ========

The slice figure now comes from the sustained phase of ``+test=workload``: four connections a port
with one task each, R2Ts planned from the releases and completions during a window of 16,000 cycles
that opens once every task's first 16 pages have been handed off. The least of the four slices
read 0.5764 on the RTL of fe114f2, where the generator was busy in nearly every cycle with two
services a page, and reads 0.9985 with the planning requests. The engine bench's ``+test=busy``
reads 1.0000 of a bank's cycles used while lookups wait (0.9456 on fe114f2). The survivors of
these draws, and the tests that were added for three of them afterwards, are in the verification
plan's survivors table.
