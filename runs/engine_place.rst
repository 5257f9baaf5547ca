Engine placement: port flops and scan chain ends
================================================

The engine of commit a99cfbd (working tree of that time) was the first real
RTL through placement: 44,959 cells from synthesis, 8,083 scan flops, 23
inferred clock gates. Its outline of 250 by 130 um holds the cells at 32% of
the free core. Before the placement repair, the slow corner read::

  g_bank[0].u_bank/fill_entry[0][40]$_DFFE_PP_/D   840.54  970.71 -130.17 (VIOLATED)
  tev_op[0] (output)                               180.00  303.22 -123.22 (VIOLATED)
  lk0_rsp_page[10] (output)                        180.00  303.17 -123.17 (VIOLATED)

with 1,565 failing endpoints and -94.7 ns summed over them. Most were ports.
Each port has 180 ps of its own (684 ps of the 889 ps cycle lie outside the
partition), but the placer had left the output flops next to the logic that
feeds them, up to 120 um from their pins::

  59.7   59.7 ^ u_port0/lk_rsp_page[10]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  98.4  215.8 v place11853/Y (BUFx6f_ASAP7_75t_L)
  87.0  302.8 v wire1881/Y (BUFx16f_ASAP7_75t_R)

After global placement the flow now moves every register behind a port to its
pin (``flow/common/port_flops.tcl``), so the long wire falls on the register's
inner side, which has the rest of the cycle. The first run with it, on commit
e2f94e8, moved 288 output and 424 input registers and cut the failing
endpoints to 525, but two new kinds of path led the list::

  u_port0/lk_credit$_SDFF_PN0_/D                   804.58  950.85 -146.27 (VIOLATED)
  u_port3/fill_in[16]$_DFF_P_/SI                   809.43  946.05 -136.62 (VIOLATED)

The first is the inner side of a moved register, which the repair then fixed.
The second is a scan link: the chains had been stitched before the move, so
neighbours in a chain now stood far apart. Stitching moved after the port
flops. The chains then ran across the engine in strips from west to east and
ended far from ``scan_in`` and ``scan_out``, whose paths also have 180 ps::

  scan_out[3] (output)  -48.8   from g_bank[3].u_bank/map_read[124]
  scan_in[3] to g_bank[3].u_bank/fill_entry[23]  -46.1

Each chain now takes a sector of the flops around the scan pins and runs out
from and back to them.

======================================  =========  ==========  ==========  =========  ==========
run (after placement repair)            WNS (ps)   TNS (ps)    failing     hold (ps)  stage
======================================  =========  ==========  ==========  =========  ==========
a99cfbd, flops where placed             -130.2     -94,714     1,565       n/a        detailed
e2f94e8, port flops, chains before      -146.3     -24,499     525         n/a        detailed
e2f94e8, chains after, snake in strips  -48.8      -130.6      2           11.9       repaired
e2f94e8, out and back in strips         -46.1      -72.2       2           11.7       repaired
e2f94e8, chains in sectors              -1.9       -13.2       --          11.6       repaired
======================================  =========  ==========  ==========  =========  ==========

Setup and hold figures are at the slow corner, with ideal clocks, 5% derates
and the SDC's uncertainty. The run table gives hold at the fast corner. The
first two rows stop at detailed placement, since their repair was stopped once
the cause was known.
Global placement ended with an overflow of 0.19 in every run, where its
routability mode gave up (GPL-0089), so routing is not yet shown to close.

In the last run the worst paths start at the crossbar's fill stage register
and end in the fill entry registers of banks 0 and 1, 20 cells deep with 5 or
6 buffers, at -1.9 ps::

  u_xbar/g_fill_stage[0].u_stage/out_data[35] -> g_bank[1].u_bank/fill_entry[6]
