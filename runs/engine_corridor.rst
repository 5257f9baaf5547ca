Engine memories over one corridor
=================================

Runs 29 to 32 took the engine's memories out of the bank columns of the first
floorplan, which did not route (run 27, run record "Placement congestion and
global routing"). All runs took the RTL of commit 8b90115, with the flow of
this repository at four threads.

Cause
-----

In the first floorplan each bank had a column of its own: the two 256x128s
(16.72 by 84 um) faced each other across 18 um of bank logic, and the 256x64
(16.72 by 42 um) stood under the western one. That column covered 126 of the
core's 127.84 um. The memories obstruct M1 to M4 and M5 runs north to south, so
at every height some column stopped the horizontal layers, and every east-west
net had nowhere to go. Run 27 stopped with over 10,000 overflowed gcells, all
but 331 horizontal.

Fix
---

``flow/wbm_engine/floorplan.tcl`` now hangs all twelve memories from the north
edge in ten columns: the pairs of banks 0 and 1, the 256x64s of banks 0 and 1
stacked, those of banks 2 and 3 stacked, then the pairs of banks 2 and 3. The
pairs and the two stacks face each other across 16 um channels, neighbours
stand back to back, and the outer columns stand on the core's edges. The
43.7 um of rows under the memories form one corridor across the engine.

The pin placement followed in two steps:

- Run 29 kept the task port, cfg, events, freed pages, reset and scan on the
  west edge above the corridor, in a 10 um strip beside the first column. The
  placer put their logic in that strip, whose nets could leave only by M3 and
  M5 down to the corridor. Global routing overflowed there and over the first
  columns (9,332 gcells at the 5th extra iteration, 2,761 at the 15th, all in
  x 0 to 40 um) and the run was stopped.
- Run 30 put every west pin into the corridor, 499 pins in 43 um::

    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

  Run 31 keeps the slice ports and the task port (372 pins) on the west edge in
  the corridor and moves events, freed pages, cfg, reset and scan (127 pins) to
  the south edge between x 0 and 75 um. It routed globally, but the memories
  overlapped their neighbours by 34 nm, because ``place_memory`` rounds each
  origin to the nearest site. Run 32 starts each column on the first site at or
  after the previous one's right edge.

Results
-------

Run 32 routed globally with no overflow after nine extra iterations::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              466765        189625           40.63%             0 /  0 /  0
  M3              650397        261355           40.18%             0 /  0 /  0
  M4              545114        184097           33.77%             0 /  0 /  0
  M5              522696         65037           12.44%             0 /  0 /  0

==============================  ===========  ===========  ===========
figure                          run 27       run 31       run 32
==============================  ===========  ===========  ===========
placement WNS (ps)              11.2         13.3         10.5
clock tree WNS (ps)             -71.5        --           -31.5
global route overflow           over 10,000  0            0
global route repair WNS (ps)    --           -90.0        -179.8
global route repair TNS (ps)    --           -60,793      -67,923
==============================  ===========  ===========  ===========

Timing after global routing is the open item. The worst endpoints are the
enables of the hand-off queue's clock-gate clones
(``g_bank_2_u_bank_u_handoff_queue_347__leaf184/ENA``), which are clocked a
buffer level ahead of the registers that launch their enables, and whose enable
nets drive up to 60 clones each. Run 31 ended its repair at -90 ps on the same
kind of endpoint, so the spread between the two runs comes from the placement
of those clones, not from the corridor. The context memories of banks 0 and 3
stand about 83 um from their banks' channels; the paths through them were not
examined separately.
