Transmit lane groups against their forwarded clocks
===================================================

Each transmit lane group launches its 66 data, valid and start bits on
``core_clk`` and forwards ``tx_fclkN``, which is ``core_clk`` through the
clock inverter ``u_tx_lanes.u_fclkN_inv`` and an output buffer. The functional
SDC times the outputs against ``tx_fclkN`` at the pins, with 230 ps of output
delay either side of its rising edge. The rising edge of ``tx_fclkN`` comes
339 ps after the launch, so the data must reach the pins within 89 ps of the
launch edge, less any insertion that the forwarded clock has beyond the launch
flops. After the tree both share the leaf that clocks the launch flops, and the
forwarded clock adds its own inverter and output buffer (and the delay that the
tree stage will give it to match the flops' clock to output).

What was seen
-------------

In P0 every lane output failed by up to 52.7 ps. The run showed three faults of
the flow besides the ideal clocks.

- The data and the forwarded clock left through different buffers. The
  forwarded clocks kept ``BUFx2_ASAP7_75t_R`` from ``buffer_ports``, while
  repairs resized the data buffers to four other SLVT buffers and
  inverters (``BUFx2``, ``BUFx3``, ``BUFx6f``, ``INVx6``). In another run a
  data buffer was removed altogether.
- The launch flops were placed by timing alone. In P0 the mean distance from a
  flop to its pin was 14.8 um, and ``phy_tx1_data[35]`` stood 67 um away.
- Each launch flop's ``QN`` also drives the next flop of its scan chain, so a
  far scan neighbour loads it (9 fF and 80 ps clock to output at
  ``phy_tx0_data[45]`` in P0, against 3 fF and 56 ps near the pin).

With ideal clocks the timer gives the forwarded clock no insertion at all, so
it charged the forwarded clock's own two cells to the data side. Timed from
``constraints/lzc_func.sdc`` alone, P1 still reads -47.7 ps on these outputs,
where the timer with the latency counted reads +8.8 ps.

Decision and fix
----------------

The SDC stays as it is, since the output delays are the interface's budget
and hold after the tree as written. The flow was changed in three places.

- ``flow/floorplan.tcl`` puts a band of 12 rows over each lane group's pins
  (an inclusive region, the pin span plus 2 um either side) and assigns to it
  the launch flops, their output inverters and the forwarded clock's inverter,
  found by tracing back from the ports. ``flow/scan.tcl`` keeps the group when
  it swaps a flop for its scan twin, so the scan stage's placement and the
  chain order already follow the band.
- ``flow/place.tcl`` adds the lane output buffers to the band, and holds all
  134 of them with ``set_dont_touch`` as ``BUFx2_ASAP7_75t_R``.
- ``flow/place.tcl`` gives each forwarded clock, for the placement stage only,
  an ideal latency equal to the delay of its inverter and output buffer, timed
  from an ideal edge at the inverter as the launch flops get at their clock
  pins (56.5 ps, of which the inverter is 4 ps). The value is measured on the
  placement, not typed in, and it lapses when the clocks are propagated after
  the tree.

``scripts/check_floorplan.tcl`` now fails a placement whose launch flops,
inverters or output buffers lie outside the band, or whose lane group leaves
through more than one buffer type.

Before and after
----------------

=============================================== ======== ======== ========
Figure                                          P0       P1       P5
=============================================== ======== ======== ========
worst ``phy_tx`` output slack, flow (ps)        -52.7    +8.8     +14.1
worst ``phy_tx`` output slack, SDC alone (ps)   -52.7    -47.7    -42.4
mean launch flop to pin distance (um)           14.8     10.8     5.7
worst launch flop to pin distance (um)          67.4     64.0     10.0
output buffer types at the lane pins            5        1        1
=============================================== ======== ======== ========

In P5 the data of the worst output reaches the pin 131 ps after the launch
edge (flop 56 ps, inverter 13 ps, buffer 62 ps), against 56.5 ps for the
forwarded clock. The held ``BUFx2_ASAP7_75t_R`` is slower than the SLVT
buffers that repair chose in P0, which is the price of one buffer type.

What remains open
-----------------

The data-to-clock skew target of 40 ps per lane group can only be measured
after the tree. The tree stage must delay each forwarded clock by about the
launch flops' clock to output and inverter (60 to 75 ps) to centre the data on
the forwarded edge, as the plan says. Any session that times ``5_place.odb``
from the SDC alone reads about -42 ps on these outputs, and that reading is not
a failure of the placement.
