Power in the flow
=================

``make flow-power`` gives the power of a saved stage on the bench's workload
run, so that a change can be judged at placement before the router runs.
``tools/README.rst`` describes the steps. It was calibrated on release 1.2
(run R17), copied from its build into ``build/lzc_1600``.

Calibration on release 1.2
--------------------------

Sign-off's figures come from its own zero-delay run of the final netlist, its
own extraction and pin activities set one by one. The flow's routed figure
uses the SAIF of the final netlist, which also holds for ``8_eco`` because the
two differ only in fillers. Both give the same result.

====================== ========= =========== =========== ========
Figure (mW)            Sign-off  Flow,       Flow,       Routed
                                 ``9_final`` ``5_place`` against
                                                         sign-off
====================== ========= =========== =========== ========
total                  72.94     73.42       65.17       +0.7%
internal               24.65     24.62       20.97       -0.1%
switching              15.52     16.03       11.81       +3.3%
leakage                1.006     1.010       0.634       +0.4%
clock                  7.53      7.66        1.08        +1.7%
sequential             18.46     18.53       18.87       +0.4%
combinational          14.81     15.08       13.10       +1.9%
register files         32.14     32.16       32.12       +0.1%
without register files 40.80     41.26       33.05       +1.1%
====================== ========= =========== =========== ========

At placement the clock trees are missing, so the clock group holds only the
clock gates and inverters (1.08 mW against 7.66 mW routed), and the flops'
clock pins are driven ideally. Leakage is 0.38 mW lower because the routed
repair and the trees add cells, and switching is 4.2 mW lower on wires
estimated from the placement and on the smaller netlist. The placed figure
without the register files, 33.05 mW, is 8.2 mW under the routed one, so
compare ideas at placement with each other, never with sign-off.

The register file figure holds the stated 31.76 mW (1.74 mW for each of the
16 larger macros and 0.98 mW for each of the 4 smaller ones) and 0.40 mW of
switching on their read data nets, which sign-off counts there too.

Almost all of the 0.48 mW difference is switching. The flow extracts with
``rcx_patterns.rules`` while sign-off uses its own extractor, and 2.2% of the
pins (constant and tie pins) take the default activity in the flow, where
sign-off sets every pin. Neither cause was measured apart. The workload ran
11,198 ns in the flow against 11,186 ns at sign-off.

Runtime
-------

At four threads the netlist is written in 2 s and the bench built in 13 to
18 s. The workload itself runs for about 15.5 minutes on one thread in the
simulator's build (937 s on the final netlist). The report takes 12 to 15 s on a
routed stage, of which extraction is 3 to 4 s, and 5 s at placement. The
whole target on ``5_place`` took 16 minutes.

Not done
--------

The simulator's own activity output ran the workload in 73 s with four
threads, but its SAIF holds the nets of the top scope only, and the report
read activity for 1.8% of the pins and refused it (``tools/README.rst``).
``make flow-power-ports``, which the layout tool plays from the RTL run's
dump of the ports, now gives the figure in about a minute. Verilator's own build of the same files was
not finished. The clock grade's parasitics were not compared net by net with
sign-off's SPEF.
