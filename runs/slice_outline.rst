Slice outline at 52% utilization
================================

The slice RTL of commit e2f94e8 synthesized to 51,818 cells, and after the scan
swap and the floorplan's repair the slice held 51,649 cells of 7,675 um2, with
three memories of 4,668 um2. The plan sized the slice at 108 by 130 um for
about 20,000 cells. In that outline the rows left beside the memories and their
keep-outs hold about 7,840 um2, so the cells alone would fill 98% of them, and
global placement could not start::

  [INFO GPL-0022] Initialize gpl and calculate uniform density.
  [ERROR FLW-0024] Place density exceeds 1.0 (current PLACE_DENSITY_LB_ADDON =  0.05).

At the starting utilization of 52%, the cells need 14,760 um2 of free core.
With the memories, about 600 um2 of keep-out and rows 127.84 um tall, the core
is 156.7 um wide, and the slice 159 by 130 um. The top then grows to
1008 by 138 um (four slices of 159 um in place of 108 um), and the wire from an
outer slice to the engine grows from about 185 um to about 265 um.

The flow takes the width from ``SLICE_WIDTH`` (default 159), and the top's die
follows it. The floorplan check still holds the plan's outline, so it reports
the difference until the plan takes the derived outline at RTL freeze.

=======================  =============  ==================  ======================
slice outline            free core      cell utilization    placement
=======================  =============  ==================  ======================
108 x 130 um (plan)      8,849 um2      87% (98% of rows)   refused (FLW-0024)
159 x 130 um (derived)   15,382 um2     50%                 see the slice run
=======================  =============  ==================  ======================

The engine, at 5,563 um2 of cells in its 250 by 130 um outline, is at 32%. Its
width is set by the four bank columns of memories (222 um with their logic), so
it was kept.
