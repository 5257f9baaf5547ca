Slice on the frozen outline
===========================

Run 54 took the slice of the frozen RTL (be36e1c; the slice's files are
unchanged since 8b90115) from synthesis to GDS on the frozen outline of
171 x 130 um (commit 209018c), at eight threads. The flow was that of run 48
with two changes: the wider outline, and a gap of 1.44 um (30 M4 tracks)
between the two memories of the east stack, whose abutment had left run 48
with one M4 spacing violation at ``low_rdata[0]``.

Stages
------

=======================  ==========  =========  ===============
stage                    setup (ps)  hold (ps)  time
=======================  ==========  =========  ===============
placement repair         +17.1       --         1 min
clock tree and repair    +1.3        +7.9       2 min
global route and repair  -3.5        +7.3       6 min
detailed route           --          --         38 min, 21.1 GB
=======================  ==========  =========  ===============

The tree's repair added 1,715 hold buffers and the global route's 93 more.
Global routing found no overflow, with M2 at 59% of its derated capacity.

Detailed route
--------------

====  ===========================  ===========================
pass  violations, run 48 (168 um)  violations, run 54 (171 um)
====  ===========================  ===========================
0     19,038                       19,695
1     2,964                        2,934
2     2,382                        2,343
3     127                          101
4     30                           26
last  1                            0
====  ===========================  ===========================

The memory pin that kept its violation in run 48 now faces the gap, and the
route ends clean after seven passes.

Sign-off
--------

A whole ``signoff run`` on the final database (build/signoff/wbm_slice)
gives, against run 48:

==============================  =================  =================
item                            run 48             run 54
==============================  =================  =================
setup at SS                     -11.6 ps, 35 ends  -19.6 ps, 22 ends
hold at FF                      +0.9 ps            see below
detailed-route violations       1                  0
slew over 0.32 ns at SS         52 pins            12 pins
clock slew at TT over 60 ps     16 pins            0
scan_out without a port buffer  4                  4
==============================  =================  =================

The worst setup path is again in ``u_crc``, from ``k_full[0]`` to
``v_beat[225]``::

  fail setup/func/SS: -0.019622 ns (at least 0), u_crc/k_full[0]$_DFF_P_/QN to
    u_crc/v_beat[225]$_DFF_P_/D; 22 of 21385 endpoints miss, by 0.1525 ns in all
  fail slew/func/SS: 12 pins over; worst u_ingress/_4215_/A 0.3332 ns (at most 0.32)

The routing and clocks checks no longer fail, so their pending rows are
removed. Setup, slew and the port buffers stay open for the routed ECO step.
