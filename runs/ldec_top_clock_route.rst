ldec_top: scan, clock tree, routing and the final layout
========================================================

These runs took the top from synthesis to a routed, filled layout and a GDS
with ``make top-final``, four threads. The first two used the slice's views
from its placement, which carry no tree inside the slice. The decisive run
used the views written after the slice's own tree and routing, and merged the
slice's GDS.

Scan
----

All flops of the top are scan flops except the divider, the ``s_axil_phase``
register and the two asynchronous stages of each reset synchronizer. The
swap takes each instance name as its pattern, so the floorplan matches the
patterns in the settings itself and hands over the exact names. Chain 32
holds the 7,551 clk flops and chain 33 the 243 axil_clk flops, in location
order. Neither ends in the reset logic (the flow stops if one does), and the
scan enable gets its buffer tree in the electrical repair.

Clock tree
----------

``clk`` comes down the centre channel from the north pin to a BUFx16f at the
top of the spine, which drives the divider and two BUFx12f half way to the
outer columns. Each of these drives two column taps in the middle of the
pin edges of a column's slices. A tap drives its two slices' clock pins and
a BUFx12f for the top's flops nearest to that column, and the tree builder
grows the leaves under these four nets and under the divider's buffer
(``-clk_nets``, skew limit 40 ps, slew 60 ps). The flow then measures the
mean arrival of each column's flops, of the slice flops (pin arrival plus
the latency that the slice's SS view gives at a 40 ps clock slew) and of the
axil_clk flops, and puts BUFx2 delay cells in front of the early groups.

.. list-table:: Clock arrival at SS and FF, decisive run (ps)
   :header-rows: 1

   * - Corner
     - clk to slice pin
     - inside slice (view)
     - slice flops
     - top clk flops, min / mean / max
     - axil_clk flops, min / max
   * - SS
     - 363 to 365
     - 216
     - about 580
     - 560 / 569 / 580
     - 559 / 561
   * - FF
     - 235 to 236
     - 142
     - about 377
     - 344 / 352 / 358
     - 309 / 311

Insertion at SS is 580 ps against the 595 ps limit, and 561 ps on the divided
clock against 714 ps. The slice flops and the top's flops lie within 20 ps of
each other at SS and 33 ps at FF, and the divided clock's flops 67 ps before
the slice flops at FF, inside the 100 ps budget. The tree misses the planned
200 ps to the slice pin by about 165 ps: the 185 um wire from the clock pin
to the spine buffer, driven by the BUFx4 that the constraints put on every
input, takes 117 to 132 ps at SS, and the two H-tree levels with their 226
and 96 um wires take another 190 ps. Only 15 ps of the 595 ps are left for
the 800 MHz revision.

The first balance rounds chased their own target up to 690 ps, because a
delay cell's worth was measured from means that also moved by 40 ps between
estimates. The target is now fixed at the latest group's first mean and a
cell's worth held between 15 and 40 ps.

With the placed views, the slice's clock pin carried the load of all its
flops (2.4 to 3.2 pF), and the column taps reached it after 1.6 to 3.3 ns.
``scripts/slice_clock_view.py`` gives such a view the load of the tree's
root at the clock pin, and passes a view with a tree unchanged.

Routing and the layout
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed views
     - Views with the slice's tree
   * - setup WNS placed, ideal clocks (ps)
     - +147.7
     - +147.7
   * - setup WNS after the tree, SS (ps)
     - +196.6
     - +120.9
   * - hold WNS after repair, SS / FF (ps)
     - +17.8 / +10.0
     - +26.6 / +10.1
   * - setup WNS at the global route (ps)
     - +148.5
     - +63.0
   * - setup WNS, TNS routed, extracted, SS (ps)
     - +207.2, 0
     - +134.1, 0
   * - hold WNS routed, extracted, SS (ps)
     - -14.3
     - -9.5
   * - global route overflow (gcell edges)
     - 118
     - 108
   * - router violations
     - 0
     - 0
   * - static drop VDD / VSS, estimate (%)
     - 1.09 / 1.97
     - 1.09 / 1.97

The first route left 11 shorts and spacing faults on M6 at the west edge,
where pins stood on the spine's M6 supply straps. Pins now keep a micron
from each strap, and later routes are clean. Every overflowing gcell edge
still had free tracks. The routed hold misses are scan shift paths inside
the axil_clk chain (``u_axil_regs.table_staging[7]`` to
``u_axil_regs.command_data[6]/SI``), which the flow does not repair after
routing.

Spine track usage on the final route's guides::

    layer     tracks   worst   at x um  usage %  cuts over 100%
    M2          1949     704     368.0     36.1               0
    M4          1462     765     366.0     52.3               0
    M6          1096     514     364.0     46.9               0

    M4 and M6: worst 1254 wires of 2558 tracks at x = 368.0 um (49.0%)

Static drop
-----------

The drop is the layout tool's own estimate at SS with a flat activity of 0.1
(top 10.6 mW), each slice at 30.0 mW (16.6 mW of macros and its logic at the
top's power density), and bumps every 48 um per rail on the M9 straps as
16 um pads. With the first grid (M5 every 10.8 um, M6 every 23.4 um) the
worst drop was 1.79% on VDD and 1.98% on VSS, in the spine's rails under the
centre channel. Halving both pitches brought VDD to 1.09%. VSS stays at
1.97% against the 1.5% limit, and its worst point has not been found yet.

The picture of the final layout is ``build/ldec_top/final.png``.

Not done
--------

Hold is not repaired after routing, and post-route timing at FF was not run
in the flow. The VSS drop misses the limit. The 200 ps to the slice pin is
missed as described above.
