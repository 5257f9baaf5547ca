Third partition clock trees
===========================

After the second trees the slice reached global routing at -29.2 ps (run 28)
and the engine at -179.8 ps after 93 minutes of repair (run 32). Both repairs
had put their hold buffers on paths that were also setup critical. A report
of the engine's worst path after global routing showed ten hold buffers on a
setup path of 1,427 ps, inserted for short paths that share its endpoint::

  1    0.7   16.7   20.4 1283.2 v g_bank[2].u_bank/_5373_/Y (AO21x1_ASAP7_75t_SL)
  1    0.6   10.9   30.7 1313.8 v hold15283/Y (BUFx2_ASAP7_75t_R)
  ...                                                                 five of these
                11.2    0.0 1427.3 v g_bank[2].u_bank/fill_read[97]$_DFF_P_/D

Cause
-----

With every gate cloned to at most twelve registers and the tree built with
``-no_insertion_delay``, the builder still gave each clone a subtree of its
own, a root buffer and a leaf level under an ICGx1 at 105 ps of slew. The
clock arrival at every register of the clock-tree databases, split by whether
a gate lies on its clock path, read (slow corner, estimated wires):

============  ======================  =============  ============
level         registers               mean (ps)      spread (ps)
============  ======================  =============  ============
engine        6,028 gated             396.8          359 to 486
engine        2,356 free              310.0          281 to 331
slice         7,402 gated             374.2          348 to 463
slice         2,544 free              286.8          265 to 312
============  ======================  =============  ============

The gated registers ran 87 ps after the free ones, so every short path from a
free register into a gated one needed about 60 ps of hold buffers at the fast
corner.

Variants
--------

Each variant ran the clock-tree step of the flow on the placed databases of
runs 28 and 32 (RTL 8b90115), with its post-tree repair. Figures are the
repair's own last ones, hold within its 10 ps margin.

===  ======================================================  ========  ========  =============
run  variant                                                 setup     hold      hold buffers
===  ======================================================  ========  ========  =============
41   engine, tree on the root net, gates moved up one level   -69.8     -93.6     261
42   engine, as 41 with ``-no_insertion_delay``               -29.0     -68.0     3,217
43   slice, as 42                                             -9.2      -123.1    4,015
44   engine, subtrees kept, ICGx3, gates moved up one level   -25.4     -121.9    10
45   slice, as 44                                             -28.6     -117.9    4,268
46   engine, one tree, ICGx3 clones drive their registers     -7.8      -51.1     572
47   slice, as 46                                             +1.0      +2.5      1,807
===  ======================================================  ========  ========  =============

Moving a gate onto the input net of its leaf buffer was meant to let the gate
take that buffer's place. Without ``-no_insertion_delay`` the builder put the
gates on a macro tree of their own, clustered by four over 168 um, which
spread the gated arrivals from 260 to 459 ps (run 41). With it, the moved gates
loaded the level above the leaves with up to 70 extra pins; one such buffer
drove 224 fF at 188 ps of slew at the fast corner (run 45), and the spread of
the free registers grew to 110 ps.

In runs 46 and 47 the tree is built on the root net alone
(``-clk_nets clk -no_insertion_delay``), so the gates are ordinary sinks and
their own nets get no buffers, and every gate is an ICGx3 that drives its
twelve registers directly. The arrivals then read:

============  ======================  =============  ============
level         registers               mean (ps)      spread (ps)
============  ======================  =============  ============
engine        6,028 gated             346.7          316 to 420
engine        2,356 free              310.8          287 to 343
slice         7,402 gated             326.0          300 to 477
slice         2,544 free              287.2          270 to 309
============  ======================  =============  ============

That is in the flow from commit c850a21. The engine's remaining hold miss is
at the page-map SRAM's write data (``wd_in[0]``), whose paths are also close
to setup.

Global routing
--------------

The same commit derates M2 to 0.45, M3 to 0.3, M4 to 0.1 and M5 to 0.05 for
global routing (see the first slice route record). A global route without
repair, read in a separate session on the databases of runs 46 and 47, left
the slice at -96.8 ps and the engine at -563.4 ps against -6.5 and -11.9 ps
with placement estimates. The engine's worst net runs from bank 2 to the task
port's response register at the west edge, 80.6 fF at 591 ps of slew::

  1   80.6  590.7  109.4  851.4 ^ u_ctrl/_4285_/Y (OA21x2_ASAP7_75t_R)
            2069.9  690.3 1541.7 ^ u_ctrl/tp_rsp_data[46]$_SDFF_PN0_/D

The memories stop M1 to M4 and M5 runs north-south, so wires between the
engine's channels detour through the south band, which the placement
estimate does not see. The flow's repair after global routing buffers these
nets; its figures are in the run table.
