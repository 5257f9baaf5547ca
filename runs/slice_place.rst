Slice placement at the derived outline
======================================

The slice of commit e2f94e8 was placed in the derived outline of 159 by 130 um
(see the slice outline record), with its memories on the west and east edges
facing the middle column, scan flops, clock gates and the port registers moved
to their pins after global placement (304 output and 217 input registers).
The placement repair ran on the worst 20% of the failing endpoints.

Two runs differ only in when the chains were stitched. In the first, chains
were stitched before global placement in strips from west to east. In the
second, they were stitched after the port flops moved, each in a sector of
flops around the scan pins, out from them and back::

  [INFO FLW-0913] scan stitch: chain 0 on clk has 2339 flops
  [INFO FLW-0913] scan stitch: chain 3 on clk has 2340 flops

==============================  =========  =========  =========  =========  =========
run                             WNS slow   TNS slow   hold slow  hold fast  WNS fast
==============================  =========  =========  =========  =========  =========
chains before placement         -3.6 ps    -19.7 ps   11.7 ps    0.1 ps     54.0 ps
chains in sectors after it      -3.0 ps    -28.9 ps   12.0 ps    0.0 ps     83.8 ps
==============================  =========  =========  =========  =========  =========

Both miss by a few picoseconds on paths of 18 to 25 cells. In the second run
the worst are::

  u_cfg/ring_on -> u_header/bhs[186]     24 cells (9 of them buffers)   -3.0 ps
  u_crc/data_crc[17] -> u_crc/evt_valid  18 cells                        -2.6 ps
  u_cfg/ring_on -> u_delin/state[65]     25 cells                        -1.7 ps

``ring_on`` is a configuration bit that fans out into the header and
delineation logic, so nine of its 24 cells are buffers. A copy of the register
per unit would take the buffer tree off these paths; that is an RTL change and
was not made here. The placement repair stopped at 20% of the endpoints, so a
full repair may close them.

The slice held 50,111 cells of 7,605 um2 after the repair, 49.5% of its free
core, with 9,358 scan flops, 57 clock gates and 16.2% SLVT cells. Global
placement ended with an overflow of 0.19 where its routability mode gave up.
Hold is judged with ideal clocks and is not yet meaningful.
