ldec_top: power grid for the slices' own power
==============================================

With each slice charged 24.4 mW, the top's static drop had come to 1.54% on
VDD and 1.48% on VSS at sign-off, against the top's 1.5%. The slice's own
sign-off run puts its power near 50 mW, so the drop was set to double. These
runs found where the drop lies and changed the grid to suit. Each took the
flow again with ``make top-final`` on four threads (about 3.5 minutes), and
each layout was analysed as sign-off analyses it: the final DEF in
``analyze_power_grid``, sign-off's resistances (0.401 ohm a square on M7 to
M9, 8.2 ohm a V6 or V7 cut and 6.3 a V8 cut), the bumps of
``signoff/ldec_top.toml`` as square feeds of the strap's width, the top's
cells at sign-off's power, and 50 mW on every slice.

Where the drop was
------------------

The solver draws a hard macro's current through one node per pin shape, at
the shape's centre, so each slice's 79 mA enters the grid at the middle of
its 33 M6 pins of each rail, all on the slice's vertical centre line. From
there it ran:

* along the 0.288 um M6 pin (1.3 ohm/um) to the nearest M7 strap of its
  rail, which lay 0 to 2.6 um away because the 10.8 um M7 pitch does not
  divide the 193.104 um column pitch. At ``g_column[3]``, 2.6 um from its
  VDD strap, each pin carried 1.8 mA over that distance, about 6 mV;
* up the M7 strap to the next M8 strap;
* 10 to 14 um along M8 (0.2 ohm/um at 2 um) to the nearest M9 strap of its
  rail, about 3.3 mA a strap at ``g_column[3]``;
* down M9 to the bump.

So the join into the slices' pins and the M8 run took most of it. The M9
spreading and the vias were small, and the spine's own drop stayed under
2.6 mV. The columns differed by where their centre line fell against the
M7 and M9 straps, which is why ``g_column[3]`` was worst on VDD and
``g_column[0]`` on VSS::

    base     VDD  g_column[3].g_row[1].u_slice  13.19 mV   g_column[1]  8.0 mV
    base     VSS  g_column[0].g_row[1].u_slice  12.62 mV   g_column[2]  7.8 mV

The M9 straps already lay about 12 um from every centre line on both rails,
so moving them (and the bumps with them) would gain nothing.

Changes
-------

* M7 pitch is the column pitch over 18 (10.728 um), offset so that every
  slice's centre line lies midway between a VSS and a VDD strap. Each
  rail's M7 now stands 0.51 um from the point where the slice's current
  enters its pins.
* M9 straps are 16 um wide instead of 6.4, at the same 48 um pitch and
  centres, so the bumps and ``[power] sources`` are unchanged (the final
  step wrote the same 720 points a rail). Their edges now lie 2 to 6 um
  from the centre lines.
* M8 straps stay 2 um wide, the layer's maximum, at a 6 um pitch instead of
  10.8, which leaves the 1 um spacing that the kit asks between wide wires.

The cut pitches of the M6 to M7 and M8 to M9 connections are unchanged.
Sign-off feeds a bump as squares of its strap's width, so the wider M9 also
widens the feed. Analysed with 6.4 um feeds, as before, the final layout
drops 0.86% and 0.83%, so the gain is the grid's.

Results
-------

.. list-table:: Static drop at SS, flow's analysis as sign-off runs it (%)
   :header-rows: 1

   * - Grid
     - VDD, 24.4 mW a slice
     - VSS, 24.4 mW
     - VDD, 50 mW a slice
     - VSS, 50 mW
   * - M7 10.8 um, M8 2 um at 10.8, M9 6.4 um (base)
     - 1.02
     - 0.98
     - 2.09
     - 2.00
   * - M7 10.728 um on the centre lines, M9 16 um
     - not run
     - not run
     - 1.26
     - 1.20
   * - and M8 2 um at 6 um (top-route-4)
     - not run
     - not run
     - 0.84
     - 0.79

The base layout differs from the one that read 1.54% and 1.48% at
sign-off by the M8 straps alone (1.6 um at 21.6 um there). The worst points
of the final layout are 5.30 mV at ``g_column[3].g_row[1]`` on VDD and
5.01 mV at ``g_column[0].g_row[0]`` on VSS, and the slices now lie within
1 mV of each other on each rail.

.. list-table:: Flow figures of the final layout
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - setup WNS after repair, SS (ps)
     - +187.1 (sign-off)
     - +184.9 (flow)
   * - hold WNS after repair, SS / FF (ps)
     - +33.1 / +13.6 (sign-off)
     - +31.6 / +12.9 (flow)
   * - global route overflow (gcell edges, all with free tracks)
     - 76
     - 74
   * - router violations
     - 0
     - 0
   * - cells (no fill or taps), area (um2)
     - 41,438, 5,890
     - 41,500, 5,899

Sign-off then ran on this layout with the slice's own run in place
(``signoff run signoff/ldec_top.toml --only power,ir --out
build/signoff/top_ir3 -j 4``, about 23 minutes), which charged each slice
50.14 mW and agreed with the flow's analysis to 0.02 mV::

    PASS  power  412.9 mW on the run test=workload, mode func, corner SS
    PASS  ir     drop/VDD 0.84349 % (at most 1.5), 5.31 mV at g_column[3].g_row[1].u_slice
                 drop/VSS 0.79683 % (at most 1.5), 5.02 mV at g_column[0].g_row[0].u_slice

.. list-table:: Static drop at sign-off (%)
   :header-rows: 1

   * - Layout, slice power
     - VDD
     - VSS
   * - top-route-3, 24.4 mW a slice
     - 1.54
     - 1.48
   * - top-route-4, 50.14 mW a slice (the slice's own run)
     - 0.84
     - 0.80

Not done
--------

Timing and layout sign-off were not run on this layout, and neither was
the drc check, which the wider M8 and M9 and the denser vias concern most.
The M8 straps stand exactly at the kit's 1 um spacing for wide wires.
The flow's own drop estimate in ``final.figures`` still charges each slice
its SRAMs by the specification and its logic at the top's power density
(28.8 mW), not the slice's own figure.
