Engine, the completion count in registers (run 112)
===================================================

Run 112 took the RTL of commit bf8a96c, in which each bank counted the R2T completions of its 128
tasks in registers (five bits a task) and returned the count with the context's low half. It was
the first engine run of the R2T generator's new event handling, whose planning passes read the
outstanding R2Ts from that count.

The placement repair met setup with 10.5 ps at SS, but the block had grown to 50,780 cells from
the 37,852 that the same RTL places with the count in the context word: the 640 registers of each
bank, their row decode and two 128-way read paths of five bits. The global route did not converge.
After 30 extra iterations the router disabled the clock's non-default rule (GRT-0273) and started
a second round, and its congestion reports still listed 2,000 to 3,300 overflowed gcells, three in
four horizontal:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
  congestion-10.rpt   2,247 gcells   overflow 2,766   horizontal 1,936
  congestion-20.rpt   1,978 gcells   overflow 2,519   horizontal 1,606
  congestion-25.rpt   3,235 gcells   overflow 3,306   horizontal 2,810

Most of them lay in the channel of bank 0 between its two 256x128s (x 75 to 100 um, y 80 to
100 um), and bank 0's nets were named in about half of them. The bank logic stands in the 16 um
channels between the memories, which obstruct M1 to M4, and the new registers were placed there
beside the stage that updates them. The run was stopped after the second round.

Fix
---

The count moved into the five spare bits of the context's low half (commit b633cb8). An F-bit fill
that passes the generation check rewrites the context word with the count plus one in its write
cycle, and a task-port context write becomes a read-modify-write that keeps the count it reads,
through the same pipeline and forwarding as the fill and page-map words. The cost is one 64-bit
register a bank for the write data and a write cycle for each context write.

=========================  ==============  =====================
run                        112             113
=========================  ==============  =====================
RTL                        bf8a96c         b633cb8
cells after placement      50,780          37,852
utilization at placement   68.4%           62.9%
setup at placement (SS)    +10.5 ps        +10.2 ps
global route               no convergence  12 gcells at the 10th
                                           extra iteration, then
                                           routed
=========================  ==============  =====================

Both benches pass on commit b633cb8, and the engine bench's new busy-bank run reads 1.0000.
