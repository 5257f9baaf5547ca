Top floorplan: core rows and macro halo
=======================================

The top places the two partitions' abstracts and its own two memories by
script, from the placeholder partitions' placed databases. Three runs of the
floorplan step decided the settings below.

The first core, 1.08 um inside the die on every side, left rows 2.6 um tall
above the partitions and 3.2 um below them. Power grid generation could not
reach them::

  [WARNING PDN-0178] Remaining channel (66.1200, 134.4160) - (179.6400, 136.8990) on M5 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The core now spans exactly the partitions' height (4.32 um to 134.46 um), so
the top's rows lie only in its own region and in the channels. The floorplan
rounds the core's lower edge up to a pair of rows, which is why it starts at
4.32 um, and a core 129.87 um tall first pushed the 130 um partitions out.

The macro placer then stopped, although every macro was already placed::

  [INFO MPL-0062] Found fixed macro u_engine.
  [ERROR MPL-0006] Found macro that does not fit in the core.

It adds its halo (2 um each side) to a 130 um partition in a 130.14 um core.
The top's MACRO_PLACE_HALO is 0. The 2 um keep-out between the partitions and
the rows stays, since the tap cell step cuts the rows with MACRO_ROWS_HALO_X and
MACRO_ROWS_HALO_Y.

==========================  ===============  ==================
core (y, um)                 halo (placer)    floorplan result
==========================  ===============  ==================
1.08 to 136.92               2                PDN-0179
4.05 to 134.5 (rows 4.32)    2                MPL-0006
4.32 to 134.5                0                clean
==========================  ===============  ==================

The first top placement after this floorplan stopped in detailed placement,
because repeaters on the nets between partitions were put over the
partitions, where there are no rows::

  [INFO DPL-0034] Detailed placement failed on the following 18 instances:
  [INFO DPL-0035]  place11692
  [ERROR DPL-0036] Detailed placement failed.

``place11692`` is a BUFx24 on ``u_engine/fl0_task[0]`` at (213.8, 19.0) um,
over ``u_slice1``. The nearest channel can be 80 um away once the slices are 159 um wide, so detailed placement
may now move a cell by up to 90 um across and 30 um along the partitions. The ports that meet a
slice pin directly (``tcpK_``, ``bwK_``) are no longer buffered.
