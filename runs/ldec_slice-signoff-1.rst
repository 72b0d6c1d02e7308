ldec_slice sign-off pieces 1
============================

The sign-off command was run in parts on the block of ldec_slice-route-1:
the early run on the placed DEF, then timing, layout and the decks on the
routed DEF and GDS, each into a folder of its own under
``build/signoff/``. A whole run was not made.

.. list-table:: Last runs
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - early
     - ``--early build/ldec_slice/layout/place.def``
     - PARTIAL (its best): lock, placement, exceptions, constrained, sdc pass
   * - timing
     - ``--only timing``
     - PARTIAL: slack, clocks, electrical, corners, parasitics, sdc,
       constrained, exceptions pass
   * - layout
     - ``--only layout``
     - PARTIAL: placement, grid, macros, routing, power, ir pass
       (antenna does not apply to ASAP7)
   * - decks
     - ``--only drc,lvs``
     - PARTIAL: drc and lvs pass

Faults found and mended
-----------------------

The first early run failed ``sdc``::

    fail uncertainty/func: clk setup: 0.038961 ns (above 0 and at least 0.039)

3% of 1298.7 ps is 38.96 ps, just under the limit's 39 ps. The functional
constraints now set 39 ps.

The first timing run failed ``electrical``::

    fail port_buffers: 18 ports meet logic with no buffer or pad between:
    bs_valid[0], bs_valid[1], cfg_valid, hyp_valid, lat_ready and 13 more

Placement now puts a buffer on every input and output (901 and 285). The
input buffers also take over part of the port registers' hold padding, so
the routed block has 1,863 delay cells in place of 2,410 at the same
utilization.

The first decks run failed ``drc``::

    fail rule/V1.S.3: 72 of 'Min. corner-to-corner spacing between two V1
    instances, both without a 5 nm M2 end-cap : 30nm' at (34.81, 77.78) ...

Every marker lay at x = 2.41 + 5.4k um, on the M5 straps, where the grid
dropped a via stack straight from the M1 rail to M5. The V1 cut of that
stack had no M2 rail round it and stood within 30 nm of a routed V1. The
grid now doubles the M1 rails on M2, as the platform's own grid does, and
joins M1 to M2 and M2 to M5. The router's own check had found nothing,
since the technology LEF lacks the rule.

Results
-------

.. list-table:: Timing on extracted wires, functional mode (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack
     - +99.3
     - +361.7
     - +416.9
   * - hold slack
     - +17.4
     - +11.9
     - +4.3
   * - mean clock arrival at the flops
     - 201.6
     - 150.6
     - 122.9

Sign-off reads 20.6 ps of clock skew, 8.8 ps of port skew and a clock
slew of 27.9 ps at the registers. The flow's own figures after routing
were +88.1 ps of setup and +6.0 ps of hold at FF, so it is 11 ps
pessimistic on setup and 1.7 ps optimistic on hold. At 800 MHz the worst
setup path would keep about 52 ps by sign-off's figure. Paths through the
SRAMs rest on their typical-only views and are estimates.

The layout run reads 43,688 placed cells (7,828 um2, 54.2% with taps and
macros), 406 mm of signal wire in 497,224 vias and 0 router violations.
Power on the workload is 48.7 mW at SS, of which 40.9 mW is the SRAMs'
stated power, 2.3 mW the clock and 1.6 mW leakage. Static IR drop is 0.43%
(2.7 mV) against the slice's 1.0%, fed over the 33 M6 pin shapes of each
supply. Before the M2 rails the drop was 0.83%.

DRC ran on 73 of the die's 361 windows, as the command samples it, and
LVS traces metal only, since ASAP7 has no LVS deck. The SRAMs are black
boxes in both.
