Top, third route
================

Runs 69 to 73 took the top from its synthesized netlist of the frozen RTL
through the flow of commit 12f4e56 and later, with the far-slice stages
drawn into their channels, against views of the partitions' routed ECO
databases (``make views-wbm_slice views-wbm_engine``). Every run used eight
threads (``make FLOW_THREADS=8 layout-viperfish_wbm``).

Run 69, tree balanced to the latest register
--------------------------------------------

Placement legalized the drawn stages, and the trunk placed every tap and
partition pin within -10.7 to +14.0 ps of the partitions' latest registers
(420.3 ps in the slice, 407.4 ps in the engine at SS)::

  [INFO FLW-0986] clock trunk: clk_pin_u_slice1     9 delay buffers, registers at 868.8 ps (-10.7) at slow
  [INFO FLW-0986] clock trunk: clk_pin_u_slice2     1 delay buffers, registers at 893.5 ps (+14.0) at slow

The repair after the tree ended at -244.5 ps with 730 hold buffers. Read on
the tree's database with the flow's wire estimates and ``scan_en`` held at 0,
the worst paths are of two kinds::

  -157.4  bw1_ready -> u_slice1
  -146.6  bw3_ready -> u_slice3
  -106.9  rel_valid -> u_engine
   -76.2  g_far[*].u_rsp_west/out_valid -> u_apb_regs/part_rsp_rdata[*]    (15 endpoints)
   -70.3  ho_ready -> u_engine

The first kind is the port budget's reference. The top's input delays count
from its registers' mean arrival, and the trunk puts each partition's latest
register there, so a slice's registers clock on average 154 ps earlier (420.3
against its mean of 265.9 ps at SS), and the engine's 74 ps earlier. A slice
input that meets a top pin directly (``tcp_``, ``bw_ready``) then loses that
difference against the slice's own budget, which counts from the slice's mean
arrival, and no top cell can win it back. The second kind is a top path of
about 400 um from the west stage of the eastern slices' response pipeline to
the APB register file. Run 69 was stopped after the tree to try the other
balance.

Run 70, tree balanced to the mean arrival
-----------------------------------------

Run 70 built the tree with ``TRUNK_BALANCE=mean`` (265.9 ps in the slice and
311.7 ps in the engine at SS). The partitions' mean registers then meet the
top's, and the setup loss on the direct inputs goes, but hold at FF failed on
748 endpoints before repair, worst on the same inputs::

        0 |       0 |       0 |            0 |    +0.0% | -64.760 | -20635.777 | u_slice3/tcp_data[19]

The repair inserted 2,711 hold buffers and left -36.2 ps at
``u_slice3/bw_ready``, and 229 of the buffers found no site in the channels::

  [INFO DPL-0034] Detailed placement failed on the following 229 instances:
  [ERROR DPL-0036] Detailed placement failed.

Run 63 had shown the same hold misses on the direct inputs. At the fast
corner the trunk's BUFx4 delay chains shrink more than the wire to the
eastern slices' pins, so those slices clock late, and their direct inputs
meet the pins over the partitions where the top has no rows. The balance
stays at the latest register (commit da62629 records both runs in the
scripts), and the port budgets take up the difference in the rebudget.

Runs 71 and 73, global routing
------------------------------

Run 71 repeated run 69 from its placement and reproduced its tree to the
tenth of a picosecond. Global routing ended with no overflow after 24 extra
iterations, but the legalization after its repair failed::

  [INFO DPL-0034] Detailed placement failed on the following 21 instances:
  [INFO DPL-0035]  wire6884
  [INFO DPL-0035]  g_far\[2\].u_rsp_west/place6363
  [ERROR DPL-0036] Detailed placement failed.

The failed cells are repeaters of long wires and buffers of the response
stages of slices 2 and 3, whose west stages are drawn into the channel west
of the engine (417 cells in a channel 12 um wide). The legalizer could move a
cell by only 30 um along the channel. The step writes no database when it
fails, so the failed cells' sites were not read, but the placement picture of
the same database (``runs/viperfish_wbm.png``) shows the drawn stages packed
at the north end of that channel, beside the partitions' cfg and response
pins. Commit 7c4a219
(which also carries the engine's pending rows) allows 80 um there
(``GRT_DETAIL_PLACEMENT_ARGS``).

Run 73 continued from run 71's tree with that reach. The engine's views had
been written again from its second ECO (run 72) in the meantime, so run 73
placed and built its tree against the views of run 66's ECO and routed
against those of run 72. The two differ only in timing arcs; pins and
outline are the same, and the floorplan rebuilt from the new views was the
same database (sha1 db440d86 for both).

Global routing of run 73 ended with no overflow, and its legalization passed
with the longer reach. Its repair stopped at::

  final |  76 |  487 |  54 |  3 |  23 | -0.0% | -465.772 | -3806.4 | -8361.2 | 145 | g_far\[3\].u_cfg_west/out_data\[9\]$_DFF_P_/D

and hold repair ended at -6.9 ps (``u_engine/ho_ready``) with 552 buffers.
Read on the global-route database with ``scan_en`` held at 0, the misses
group as follows (worst slack in ps, endpoints)::

   -732.6  32  g_far[*].u_rsp_west/out_valid -> u_apb_regs/part_rsp_rdata[*]
   -508.1   6  u_apb_regs/cfg_wdata[*] -> g_far[*].u_cfg_west/out_data[*]
   -194.9   4  bw0_ready to bw3_ready -> u_slice0 to u_slice3
   -124.4   4  u_r2t_gen/ctx_closed[*] -> u_r2t_gen/state[*]
   -101.1  25  tcp2_keep[*], tcp2_data[*] -> u_slice2
    -96.8   4  scan_in[*] -> u_slice0
    -86.6   1  u_engine -> u_slice2
    -84.5  14  ho_ready, rel_* -> u_engine
    -78.2  19  u_apb_regs/cfg_wdata[*], cfg_addr[*] -> u_engine, u_slice1
    -64.3  64  u_free_pages/op_bit[*] -> u_free_pages/summary[*]

The far-slice pipeline between the top region and the channel west of the
engine (about 400 um) misses most. On the worst path the response register
of the APB register file is clocked from the tap of that channel, so it sits
near the stage, while the multiplexer in front of it is in the top region,
and the data crosses the 400 um twice in one cycle. Two of its wire segments
take 252.9 and 372.7 ps. The top's own paths over the partitions can take
repeaters only in the channels, 171 um apart. The port inputs that meet the
slices and the engine directly miss by the trunk's offset described above.

The detailed route of run 73 ran on twelve threads, since the engine's
sign-off run had ended (``make FLOW_THREADS=12``, from the global-route
database of the eight-thread step). It left 7,185 violations after its first
pass and none at the end, after 1 hour 2 minutes at 16.4 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The final steps then stopped twice. The final report's IR analysis found no
resistance on the supply mesh layers::

  [WARNING PSM-0020] M8 has zero resistance.
  [ERROR PSM-0021] Resistance map constains invalid values.

and the GDS merge had no layout for the partitions::

  [ERROR] LEF Cell 'wbm_engine' has no matching GDS/OAS cell. Cell will be empty.

Commit fcc2880 gives the final report the extraction rules' resistance of M8
and M9 (``flow/viperfish_wbm/final_rc.tcl``) and the merge the partitions'
routed ECO layouts (``ADDITIONAL_GDS``). The merge then passed with no
orphan cell, and ``6_final.gds`` holds the whole top.

Sign-off checks and flat timing
-------------------------------

``signoff run --only`` with the layout and timing checks ran on run 73 at
commit 84d1cc2 (with the hand-off LEFs). Placement, grid, routing, corners, sdc,
constrained and exceptions pass. The rest are open::

  fail setup/func/SS: -0.83463 ns (at least 0), g_far[2].u_rsp_west/out_valid$_SDFF_PN0_/QN to u_apb_regs/part_rsp_rdata[0]$_DFF_P_/D; 239 of 6282 endpoints miss, by 32.98 ns in all
  fail hold/func/FF: -0.044238 ns (at least 0), ho_ready to u_engine/ho_ready; 258 of 6231 endpoints miss, by 1.621 ns in all
  fail slew/func/SS: 554 pins over; worst wire7089/A 1.135 ns (at most 0.32), wire7031/A 1.133 ns (at most 0.32)
  error run: yosys exited with 1: .../layout/final.v:18211: ERROR: Cannot add cell `\clk_pin_u_engine' because a signal with the same name was already created

The macros check had compared the partitions with their hand-off abstracts;
with the routing abstracts that the top is laid out with (commit 477e1a1) it
passes (``signoff run --only macros``). The last error above is a fault of
the trunk script: ``trunk_buffer`` in
``flow/viperfish_wbm/clock.tcl`` gives each trunk buffer and its output net
one name, which Verilog does not allow. The final netlist therefore does not
read, so structure, crossings, equivalence, power and IR could not run, and
96 clock nets got only part of their parasitics, because a SPEF node such as
``clk_trunk_0:40`` reads as a pin of the instance. The script is not yet
changed, since the fix needs the tree built again. DRC, LVS, the benches and
mutants were not run on the top.

Flat timing (``scripts/flat_timing.tcl``, both corners in ``func``) read the
partitions' sign-off netlists and SPEFs and the top's final netlist with the
flow's SPEF. It gives -834.6 ps of setup at SS and -111.1 ps of hold at FF,
boundary skew of 74 to 249 ps, and the slack of every port group in all four
placements, from which the port budgets were set again (Specification,
section "Rebudget"). The top's own paths to the far stages miss most, the
ports that meet partition pins directly miss by the trunk's offset, and the
boundary between the slices and the engine keeps 438 ps or more of setup.
``shift`` mode was not run.

Not checked
-----------

The top has no complete sign-off run, its GDS has not been through DRC or
LVS, and the partitions have not been run on the new budgets. The top was
placed and its tree built against the engine's views of run 66's ECO.
