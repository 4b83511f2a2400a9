Registered retry and repipelined packer (not adopted)
=====================================================

The run placed a variant of the transmit units in which ``ll_tx_retry``
drives one register, the checkpoint table is kept as the oldest position and
a count, the packer gains a run-search stage, and the insert-forwarding
compare moves beside the table read. It was judged against run P5 of
``runs.rst`` on the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 (adopted)
     - Variant
   * - placed WNS at SS, func
     - +14.1 ps
     - +16.8 ps
   * - ``ll_tx_retry`` to lane registers
     - +25.6 ps
     - +185 ps
   * - probe forwarding (+2)
     - +15.7 ps
     - +41.6 ps
   * - transmit latency, bench ``test=workload``
     - 15 cycles
     - 17 cycles
   * - placed cells
     - 49,789
     - 49,281

The variant passed all eleven bench runs. It was not adopted, because it
spends both cycles of latency margin to reach the limit of 17 exactly,
while P5 already meets placed timing and the first routed pass met setup by
7 ps after extraction. Repeated placements of unchanged logic spread by
about 30 ps, so most of the WNS difference is noise. The change can be
made again if routed timing later needs the margin on these paths.
