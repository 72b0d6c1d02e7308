ldec_top: repair after routing, clock trunk and bumps
=====================================================

The routed top of ``top-route-2`` met setup by 134 ps but left five things
open at sign-off: hold at both corners, eleven clock nets without full
parasitics, two slews over the limit, a VSS drop over the top's 1.5% and a
clock insertion of 580 ps against the planned 450 ps. These runs took the
flow again from synthesis with ``make top-final`` on four threads (about
4 minutes to the GDS), with the slice's views of its latest route, and then
ran ``signoff run signoff/ldec_top.toml --only timing`` and ``--only
layout``.

Parasitics
----------

The eleven nets (``clock_spine``, ``clock_west``, ``clock_east``,
``clock_column_0`` to ``3`` and ``clock_flops_0`` to ``3``) were routed and
extracted, but each had the name of its driver. The SPEF names an inner
node of a net ``NET:N``, and the timer took ``clock_column_0:82`` for pin 82
of the instance ``clock_column_0``::

    [WARNING STA-1652] .../SS.spef line 284192, pin clock_column_0:82 not found.

At least a thousand such nodes were dropped, so these nets were timed without
their wire, which also hid some 150 ps of the tree from sign-off. The
hand-built nets are now named after their driver with ``_net`` added, and
the final step stops if any net has the name of an instance.

Hold and slew after routing
---------------------------

Hold was repaired only on estimated wires before routing. The flow now has
a repair stage on the routed database (``flow/ldec_top/repair.tcl``), run
at FF and then at SS, each corner in a session of its own. Each session
removes the fill, extracts, opens an incremental global route, runs
``repair_design`` (20% slew margin, 10% capacitance margin) and
``repair_timing -hold`` with a 10 ps margin, legalizes with every unchanged
cell locked, clears the wires of the nets on new, resized or moved cells,
closes the global route, routes those nets in detail and fills again. The
repair before routing now keeps 20 ps of hold and the same slew margin.

The two slews were port nets (``s_axil_wvalid`` to ``rebuffer114`` and
``s_ref_data[246]`` to ``load_slew14296``), whose routed wire came out at
least 17% slower than the estimate. At SS the router's repair also buffers
nets over the slices against crosstalk, which no limit asks for, so the SS
session adds about 1,100 cells and routes some 3,700 nets again. Every
route ended without violations.

Static drop
-----------

The drop map put the worst VSS points on the west column's slices
(12.4 mV at ``g_column[0].g_row[0]``, against about 5.5 mV in the middle
columns), while VDD was even. The grid itself was symmetric: both rails had
the same count of V6, V7 and V8 cuts over every slice. The bumps were not.
They were laid out from the pitch with VDD first, but pdngen puts the VSS
strap first (M9 VSS at x = 7.2 to 8.8 um, VDD at 31.2 to 32.8 um), so every
bump sat on the other rail's strap and the westmost VSS strap had no bump
of its own. ``build/ldec_top/power_sources.toml`` had the same fault. The
final step now finds each rail's M9 straps in the database, puts a bump
every 48 um along each, and writes the five points of each bump for
sign-off (``final.power_sources.toml``, 144 bumps a rail), which
``signoff/ldec_top.toml`` now carries under ``[power]``. The flow's own
estimate then fell to 0.61% and 0.63%.

That estimate feeds each bump over a 16 um pad. Sign-off feeds it at its
five points alone, and with the slices charged (see below) it read 1.86%
on VDD and 1.93% on VSS, the worst nodes on the slices' straps (12.2 mV at
``g_column[0].g_row[0]``), against 4.9 mV at most in the spine. The
largest currents, 4.6 mA, leave the bump points along M9, whose straps
were 1.6 um wide at 0.4 ohm a square, so the current crowds there. The M9
straps are now 6.4 um wide at the same 48 um pitch, with the bumps on
their centre lines. The flow's estimate is 0.46% and 0.54%; sign-off's
figure is in the table below.

Clock tree
----------

The slices are the latest group, so the whole tree follows the path from
``clk`` to a slice's clock pin. On ``top-route-2`` that path took 363 ps at
SS, about 100 ps of it in the wires of the trunk and the H-tree at the
least width (12 ohm/um on M6 and M7) and more in the slow edges that they
gave the next buffers (176 ps at ``clock_west/A``). The trunk and the
H-tree now have a rule of 0.16 um width and twice the spacing on M6 and M7.
The trunk ends in three roots: a BUFx12f for each half of the H-tree,
4.32 um above the spine's centre line, and one for the divider.

Three tries led there:

* Wide wires on M4 and M5 as well left 32 spacing faults at the slices'
  clock pins, whose neighbours leave no room for a 0.12 um wire. M4 and M5
  keep the least width.
* Two roots at the top of the spine, with the divider on the west one,
  gave 240 to 247 ps to the slice pin and passed timing sign-off on the
  placement of that day. After the slice's views changed, the same scripts
  on the new placement routed the west root's net 155 um along M2 (with
  wide M4 and M5 on that net) or 165 um along M4 (without), at the least
  width, and the west slices' pins came 80 ps after the east ones (240 to
  321 ps at SS, 97 ps of spread over the top's flops).
* With the divider on a root of its own and the half roots on the centre
  line, both roots' and both branches' nets run on M6 as planned. Either
  change alone still left the west root's net on M4.

No buffer can stand on the trunk itself, since it crosses the centre
channel and a north slice. The BUFx4 that the constraints put on ``clk``
drives 185 um of it and the three roots (29 fF), which takes 105 to
130 ps to the roots' outputs at SS. That and three BUFx12f stages on 25 to
35 fF of wide wire keep the slice pin above the planned 200 ps.

.. list-table:: Clock arrival after routing, extracted (ps)
   :header-rows: 1

   * - Corner
     - Run
     - clk to slice pin
     - slice flops
     - top clk flops, min / mean / max
     - axil_clk flops, min / max
   * - SS
     - top-route-2
     - 363 to 365
     - about 580
     - 560 / 569 / 580
     - 559 / 561
   * - SS
     - top-route-3
     - 261 to 267
     - 468
     - 456 / 467 / 481
     - 418 / 422
   * - FF
     - top-route-2
     - 235 to 236
     - about 377
     - 344 / 352 / 358
     - 309 / 311
   * - FF
     - top-route-3
     - 143 to 147
     - 277
     - 251 / 259 / 269
     - 209 / 214

Slice flops count the pin arrival and the latency inside the slice that
its view gives (204 ps at SS and 131 ps at FF). Insertion is now at most
481 ps at SS against the 595 ps limit, which leaves 114 ps for the 800 MHz
revision instead of 15. All flops of both levels lie within 64 ps of each
other at SS and 68 ps at FF (the divided clock's flops earliest at FF),
and the divided clock ends at 422 ps against its 714 ps limit. The plan's
450 ps and 200 ps to the slice pin are still missed by 31 and 67 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - setup WNS, SS, sign-off (ps)
     - +134.1 (flow)
     - +187.1
   * - hold WNS, SS / FF, sign-off (ps)
     - -2.9 / -5.6
     - +33.1 / +13.6
   * - hold WNS routed, before repair, SS / FF, flow (ps)
     - -9.5 / not run
     - +0.8 / -6.4
   * - nets without full parasitics
     - 11
     - 0
   * - pins over the slew limit, SS
     - 2 (worst 373 ps)
     - 0
   * - static drop VDD / VSS, flow estimate (%)
     - 1.09 / 1.97
     - 0.46 / 0.54
   * - static drop VDD / VSS, sign-off, slices at 24.4 mW (%)
     - not run
     - 1.54 / 1.48 (1.86 / 1.93 with 1.6 um M9)
   * - insertion at SS, most (ps)
     - 580
     - 481
   * - cells (no fill or taps), area (um2)
     - 39,801 after the tree
     - 41,438, 5,890
   * - global route overflow (gcell edges)
     - 108
     - 76
   * - router violations
     - 0
     - 0

Sign-off ran one group at a time. Timing and layout ran on the layout
with 1.6 um M9 straps, the last IR run on the final one, which differs
only by the wider M9 and the route that followed (its flow figures moved
by 1.5 ps at most).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only timing``
     - electrical 13/13, parasitics 3/3, corners 11/11, slack 42/42,
       exceptions 3/3, clocks 16/16, constrained 19/19, sdc 20/20; setup
       +187.1 ps and hold +13.6 ps worst, mean clk arrival 461 ps at SS
   * - ``--only layout``
     - placement 4/4, grid 7/7, macros 7/7, routing 5/5, power 3/3, ir 2/2
       (antenna not applicable); drop 0.52% with the slices at 0 mW
   * - ``--only power,ir``, slices at 24.4 mW, 1.6 um M9
     - power 3/3; ir failed: VDD 1.86%, VSS 1.93% (at most 1.5%)
   * - ``--only power,ir``, slices at 24.4 mW, 6.4 um M9
     - power 3/3; ir: VSS 1.48% passes, VDD 1.54% fails (9.7 mV at
       ``g_column[3].g_row[1]``)

The layout run drew no current into the slices, because their view
carries no power and the configuration named none. The ``[power]`` table
now charges each slice 24.4 mW: its SRAMs at the specification's figures
(16.6 mW) and its logic at 7.8 mW, the logic's share of the slice's own
layout run (48.7 mW in all, 40.9 mW of it in the SRAMs' Liberty power).

Not done
--------

VDD still misses the top's 1.5% by 0.04%, at the east column's slices.
The next step is a wider M9 again or wider M8 straps over the slices,
checked with the same ``--only power,ir`` run.

Timing and layout sign-off were not run again on the final layout with the
wider M9, and flat timing across the slice boundary was not run. The
slices' 24.4 mW is an estimate until the slice's own run gives its power
to the top.
