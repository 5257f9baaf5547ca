Slice timing after the RTL changes
==================================

The slice was placed through ``make place-wbm_slice`` on snapshots of its RTL, with the project's
constraints and flow settings (scan flops, clock gates, 5% derates, 25 ps uncertainty), in the
159 by 130 um outline. Slack is at the slow corner with ideal clocks, read from the placed database
with placement parasitics.

The first slice RTL was already within 4 ps of the period after repair. Its worst paths ran from
the header CRC into the runs stage, and from the ring-enable stall chain into the BHS register
(24 cells, 9 of them buffers on the fan-out of one configuration bit). The changes moved the
stall chain to start from flops, formed lane and page counts a stage ahead of the header digest
check, looked up digest enables as a beat enters delineation, formed region lengths for every word
position, and kept the ring-wrap arithmetic in flops.

=======  ==============  =====================================  ===========  ===========
RTL      WNS / TNS (ps)  worst path                             synth cells  placed area
=======  ==============  =====================================  ===========  ===========
e2f94e8  -3.6 / -19.7    ``u_crc/header_crc`` to ``u_runs``     51,702       7,655 um2
15f3354  -2.1 / -2.1     staging head to tag table to count     56,695       8,048 um2
52fc957  +10.9 / 0       ``u_delin/beat`` to ``u_delin/state``  56,560       8,064 um2
f1c1a9b  +11.7 / 0       ``u_crc/header_crc`` to ``u_runs``     57,859       8,171 um2
=======  ==============  =====================================  ===========  ===========

Slow-corner hold at f1c1a9b was +11.8 ps. Fast-corner hold before the tree is not meaningful.

The same changes took back-to-back 52-byte command PDUs from 32 cycles for six PDUs to 20 (one beat
a cycle), and the sustained workload figure from 0.9931 to 0.9967 beats a cycle.

The slice grew by 6,000 cells, so its cells at the floorplan (8,489 um2 with scan flops) fill
55% of the free core of the 159 um outline. The outline was widened to 168 um, which gives 51%
at the floorplan, and the die to 1044 by 138 um. No placement has run in the 168 um outline yet.
