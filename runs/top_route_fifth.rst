Top, fifth route
================

Runs 83 to 86 took the top from the RTL of commit 228d08d through global
routing on four threads, beside the partitions' ECOs on the zero input
minimums (runs 87 and 88, record "Partitions on zero input minimums").
Figures at global route were read in an OpenROAD session on the repaired
database, with ``scan_en`` held at 0 and the global routes' parasitics, and
the failing endpoints grouped by start and end.

RTL and supply mesh of run 83
-----------------------------

Run 82 had shown two faults in the RTL. Synthesis merged the reset flops
beside slice 0 and in the first channel with the top's own reset flop, since
all three load the same value, and the merged cfg response missed by
181.8 ps on its 200 um to the register file's multiplexer. Commit 228d08d
keeps every reset copy with ``(* keep *)`` on its ``always_ff``, and gives
the merged response one more register in the top region (``u_rsp_top``),
which the flow draws there with the register file. The synthesized netlist
of run 83 holds ``core_rst_n``, ``reset_slice0``, ``reset_mid``,
``reset_west`` and three ``reset_east`` flops, one per channel copy. The top
bench passes all eleven runs on that RTL.

The supply mesh of run 73 dropped 9.7% in the middle of the engine and broke
M6.W.2 at 561 stacked vias. A first trial on run 82's floorplan showed the
cause of the DRC markers: each stack from an M5 strap to a 1.6 um M8 strap
had M6 pads 1.51 to 1.54 um tall, against the deck's 0.64 um. With at most
six rows of cuts a stack (``-max_rows 6``), the pads are 0.42 to 0.44 um. The
mesh now has an M8 strap every 10.8 um and an M9 strap every 10 um for each
rail, twice as many as before, and each bump feeds its strap along its
16 um pad (``scripts/bump_sources.py``), where run 73 had one point a bump.

Run 83 first placed against the partitions' views of runs 65 and 72. The
slice's abstract of run 75 differs from run 65's in 1,688 lines of its LEF,
pin places included, so the run restarted from the floorplan with views
written from the routed databases of runs 75 and 78 before their ECOs (clock
latency within 2 ps of the ECO's). The placement repair ended at +14.6 ps of
setup at the slow corner and +2.4 ps of hold at the fast one. Run 83 was
stopped in global routing in favour of run 84.

Run 84, rows in the margins
---------------------------

Run 73's slew misses came from nets along the rowless 4 um margins north and
south of the partitions, and its 582 ports had no buffer, since no row stood
at the pins. Run 84's core takes in both margins (y from 0.54 to 137.43 um),
so each margin has rows beside the partitions, and the flow buffers every
port::

  [INFO RSZ-0027] Inserted 762 BUFx2_ASAP7_75t_L input buffers.
  [INFO RSZ-0028] Inserted 935 BUFx2_ASAP7_75t_L output buffers.

Global routing ended with no overflow at 716 mm. The slew misses fell from
run 73's 554 pins to 20. The worst setup paths were scan links, which mission
mode times as well: with ``scan_en`` held at 0, the setup check at SI
stays::

  -83.3  1  u_slice3 -> u_apb_regs/refused[*]   (SI)
  -70.7  1  u_slice3 -> u_r2t_gen/ctx_hi[*]     (SI)
  -22.7  1  ho_ready -> u_engine
   -9.7  1  u_engine -> u_slice2
   -9.4  3  rel_slot[*] -> u_engine

Every top chain comes in from ``u_slice3``, at the east end, and leaves at
``scan_out`` on the west edge. The stitch walked each chain from its scan_out
pin, so the first link ran from the eastern slice to the top region,
1,000 um in one cycle.

Runs 85 and 86, chains that walk the strip
------------------------------------------

Commit d9707b7 walks a chain that a partition pin heads from that pin
towards its scan_out pin, in 5 um bands. In run 85 the SI links met, but one
chain still had no flop east of the top region: the chains took equal
sectors around the west pins, and chain 2's sector held only the top
region's flops, so its first link ran 1,000 um again (824 ps of slew at
``u_free_pages/u_returned/entries[1][7]/SI``). Commit 3428eed gives such
chains equal bands across the line from the head to the scan_out pin
instead, so each one walks the whole strip.

Run 86 routed globally with no overflow at 714 mm::

  -51.9  3  scan_in[*] -> u_slice0
  -23.7  1  ho_ready -> u_engine
  -17.4  1  u_cfg_mid/out_data[*] -> u_slice1
  -13.3  1  u_free_pages/op_bit[*] -> u_free_pages/summary[*]
  -10.8  1  u_engine -> u_slice2            (scan link)
  -10.8  3  rel_slot[*] -> u_engine

Total negative slack was -261.8 ps and hold +9.9 ps. 27 pins missed the slew
limit, by at most 38.7 ps, on the R2T generator's own nets. The scan inputs
and the hand-off and release inputs meet partition pins through one port
buffer, and the input delay counts from the top's mean register arrival
(788 ps at SS), so these paths hang on the trunk's offsets rather than on
wire.

========  =========  ==========  =========  ========  ==========
run       WNS (ps)   TNS (ps)    hold (ps)  overflow  slew pins
========  =========  ==========  =========  ========  ==========
82        -223.5     -8,231      -5.4       0         --
84        -83.3      -254.6      +9.9       0         20
85        -23.8      -99.8       +10.2      0         19
86        -51.9      -261.8      +9.9       0         27
========  =========  ==========  =========  ========  ==========

Run 86, detailed route stopped
------------------------------

Run 86's detailed route ran on four threads beside the engine's ECO. Its
first pass took 67 min and ended with 20,421 violations, nearly all on M2
to M4::

  Viol/Layer      M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
  CutSpcTbl        0     0     0     0   566     0   428     0    41     0    47     0
  EOL              0   745     0   690     0   409     0   119     0    33     0     6
  Metal Spacing   11   490     0  1309     0   414     0   165     0   252     0    26
  Recheck          5   419     0   361     0   252     0   104     0    34     0    10
  Short            0  1843   151  1387    38   803    36   398     6    77     7    30
  eolKeepOut       0  3363     0  2190     0  2313     0   675     0   136     0    32

The second pass had reached only 18,417 after 32 min, so the route was
stopped as not converging. Run 73, without rows in the margins, routed to no
violation. The router writes its marker file only at the end, so the places
were not read. The margin rows are not full: on the global-route database
they hold 1,469 cells in the south (10% of their area) and 1,770 in the
north (20%). The likeliest cause is still the margins, where port buffers
and repeaters stand within 4 um of the partitions' pin edges, and the
denser stacks of the new mesh on the top's own M5 straps there. A detailed
route of one margin alone, to read its markers, a keep-out between the rows
and the partition edges, and a check of the pin density at global route
are the next steps. The first make of this route
also restarted run 86 from synthesis, because the slice's views were written
again while it ran; that make was stopped, the first run's stage files were
kept by giving them dates in stage order, and ``mk/views.mk`` now warns of
it.

No run of the present RTL has been routed in detail, so the top has no new
GDS or sign-off run in this record.

Supply mesh, estimated drop
---------------------------

No run of the denser mesh reached sign-off, so its drop was estimated in an
OpenROAD session that follows sign-off's own IR script: the kit's layer and
via resistances, the bumps as pins on M9, and the power of each partition
from its last sign-off run (34.36 mW a slice, run 87; 86.64 mW for the
engine, run 72) and 2 mW a top memory, 228.1 mW in all, with the top's own
cells left out. On run 73's signed-off layout with its one-point bumps the
estimate reads 9.67%, against sign-off's 9.69%, so it follows sign-off
closely. On run 86's global-route database with the new mesh and the 16 um
bump pads:

==================  =========  =========
worst VDD drop      run 73     run 86
==================  =========  =========
engine              9.67%      3.37%
slices              --         2.23 to 2.25%
top's own rows      --         0.35 to 0.63%
==================  =========  =========

The worst node of each partition is its supply pin as the solver models it,
at the middle of the block, so the engine, with two and a half times a
slice's power, was still 0.87 points over the top's 2.5%. The same estimate,
with run 86's grid ripped up and built again from other straps, gives:

=======================================  ==========
straps of each rail (M8, M9)             worst drop
=======================================  ==========
10.8 um, 10 um (run 86)                  3.37%
5.4 um, 8 um                             2.30%
5.4 um, 5 um                             2.16%
=======================================  ==========

The flow now builds the last of these, with the VDD bumps moved 0.7 um west onto the new straps, so that both
rails' bumps stay on a 40 um grid. It has not been routed or checked by the
deck, and VSS was not estimated.
