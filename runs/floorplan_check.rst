Floorplan check on a bad input
==============================

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database of each level it is given. To see it fail, a copy of the placed
placeholder slice was edited: the lower east memory was turned to MY and moved,
and ``tcp_data[0]`` was moved to the south edge. The check exits with status 1::

  MISS  u_low/u_macro: keep-out of 49.01 um on its south side, at most 5 um
  MISS  u_state/u_macro: no row within reach on its west side (39.3 um to the core edge)
  MISS  u_state/u_macro: no row within reach on its east side (33.3 um to the core edge)
  MISS  tcp_* on top 0.0-108.0: 1 of 153 misplaced, first {tcp_data[0] (bottom 20.0 M5)}
  floorplan check of wbm_slice: 4 misses

The unedited database passes every item, among them the four chains of 135 or
136 flops traced from ``scan_in`` to ``scan_out`` through repair buffers::

  ok    chain 0: 135 flops to scan_out[0]
  ok    542 scan flops on 4 chains
  ok    supply pins on M5
  floorplan check of wbm_slice: pass

The first version of the check stopped a chain at the first repair buffer on a
flop's output whose branch did not hold the next SI pin, and counted two of
the four chains as broken. It now searches the buffer tree behind each flop.
