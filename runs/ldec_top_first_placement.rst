ldec_top: first synthesis, floorplan and placement
==================================================

These runs took the full top RTL through synthesis with the eight slices as
black boxes, the floorplan, placement at the slow corner and a first global
route. The first run used an abstract derived from the slice's first outline
(164.16 um square) and its RTL ports by ``scripts/slice_outline_lef.py``. The
decisive run used the slice's own abstract (181.44 um square) and its SS
timing view from its first placement, so paths into and out of the slices are
timed. Its figures rest on a placed, not routed, slice and are estimates.

What was run
------------

The stages ran with the files of ``flow/ldec_top`` but not yet through make,
because two things were missing. The synthesis script has no black box, so a
copy that passes ``-blackbox ldec_slice`` to the reader was used. The divider in
``rtl/ldec_clock_div.sv`` has no cell behind its register, so the constraints'
``axil_clk`` finds no pin. Synthesis therefore ran without ``axil_clk`` (243
registers built for area), and placement ran with the generated clock put on
the inverter that synthesis placed behind the divider register. Everything
else is the committed constraints, at SS with 5% derates and the 3% setup
uncertainty, on four threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 25,461
   * - flops
     - 7,733 (4 of them the reset synchronizers' asynchronous flops)
   * - area of the top's own cells
     - 3,789 um2, of which flops 2,255 um2
   * - WNS, TNS (ideal clocks, fan-out wires)
     - -157.2 ps, -4,806 ps

The kit's scan-ready flops have only QN, so 7,547 of the cells are the
inverters that keep each register's polarity. The worst paths run from the
bitstream port register through the chunk header decode into the lane credit
counters (``u_bits_split.port_data[9]`` to ``u_bits_split.g_lane[6].u_credit.used[2]``,
16 cells with a full adder). They close in placement, where the wires are
shorter than the synthesis estimate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Provisional abstract
     - Slice's abstract
   * - die (um)
     - 691.632 x 399.600
     - 760.752 x 434.160
   * - slice columns at x (um)
     - 0, 175.824, 351.648, 527.472
     - 0, 193.104, 386.208, 579.312
   * - channels (um)
     - 11.664
     - 11.664
   * - spine (um)
     - 164.16 to 234.36
     - 181.44 to 251.64
   * - north row (R0) bottom edge (um)
     - 234.36
     - 251.64

The south row is MX from y = 0, the spine is 260 rows (70.2 um), and a margin
of 1.08 um above the north row lets the north pins sit on M7 over the slices.
``clk`` is on M7 at the middle of the north edge, over the centre channel. The
placer put the input registers and splitter at the west end, the merger at
the east end and the AXI4-Lite registers and fill router under the north
pins, with no regions.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Provisional abstract
     - Slice's abstract and views
   * - cells after placement
     - 35,831
     - 39,110
   * - cell area (um2)
     - 4,704
     - 5,066
   * - setup WNS, TNS at placement (ps)
     - +89.8, 0
     - +107.6, 0
   * - setup WNS, TNS at the global route (ps)
     - +67.2, 0
     - +106.2, 0
   * - hold WNS, ideal clocks (ps)
     - -2.3
     - -2.3
   * - spine, worst cut on M4 and M6
     - 1,251 of 2,558 tracks (48.9%)
     - 1,155 of 2,558 tracks (45.2%)
   * - global route overflow
     - 17 tracks on 17 gcell edges
     - 6 tracks on 6 gcell edges

Worst setup paths with the slice's views, at placement and at the global
route::

    placed
    +107.6 s_ref_data[147] -> u_ref_route.port_data[147]              north port, 55% outside
    +149.2 u_core_regs.symbols[5] -> u_core_regs.symbols[31]          SYMBOLS counter
    global route
    +106.2 u_clock_reset.core_rst_n -> u_lat_merge.g_column[3].u_stage.last_grant[0]
    +124.3 s_ref_data[143] -> u_ref_route.port_data[143]

The fill port's wires cross a north slice (181 um on M7) inside its 45%
share, and the core reset runs from the centre to the merger at the east
end.

Spine track usage
-----------------

``scripts/spine_tracks.py`` counts, from the route guides, the nets that cross
each vertical cut of the spine on each horizontal layer. With the slice's
abstract::

    layer     tracks   worst   at x um  usage %  cuts over 100%
    M2          1949     559     358.0     28.7               0
    M4          1462     689     350.0     47.1               0
    M6          1096     466     350.0     42.5               0

The worst cut lies at the centre, where the fill and configuration buses
leave the AXI4-Lite and fill logic in both directions. The 70.2 um spine is
confirmed: about 1,150 to 1,250 wires at 45 to 49% of M4 and M6, against the
planned 1,300 at 60%. No cut is over its tracks on any layer. The overflowing
gcell edges (M4 5, M6 1) stand at x = 282.3, 347.1 and 357.9 um, which are M5
supply straps in the spine, where the stacked vias from the rails take M4
tracks, and one at the north edge among the pins. They are one track each.

Pin density and spacing over windows of 45 by 45 M2 tracks (1.62 um), as the
routability reference suggests (BEOL Stack-Aware Routability Prediction from
Placement, slides 8 and 15), give a maximum of 40.0 pins/um2 at the first
column's stage (mean 5.71, coefficient of variation 1.16, 99th percentile
27.1) and a least spacing between pins of different cells of 0.054 um in the
merger at the east end. Neither stands out from the rest of the spine.

Scan ports in functional mode
-----------------------------

With the slice's views, the first placement missed by 274 ps. All failing
paths ran from a slice's chain output to a ``scan_out`` port, which the slice
does not register and which crosses the die to the north edge. The
constraints had given the scan ports 50% of clk outside in functional mode,
where they carry nothing. No share outside at all is refused by sign-off,
which wants a delay above 0, so they now get a tenth of the period outside in
functional mode and keep 50% in shift mode.

.. list-table::
   :header-rows: 1

   * - Scan port budget in functional mode
     - WNS placed
     - TNS placed
     - WNS global route
   * - 50% outside
     - -274.3 ps
     - -803.0 ps
     - -254.1 ps
   * - none outside
     - +32.1 ps
     - 0
     - +81.4 ps
   * - 10% outside
     - +107.6 ps
     - 0
     - +106.2 ps

The scan paths leave the worst twenty after the change. The difference
between the last two rows is mostly the timing-driven placer's weighting,
which moves WNS by some 50 ps from run to run.

Cell count
----------

Most of the growth from the netlist is the timing buffers that the
timing-driven placer puts on the long spine nets. On the provisional abstract
we tried two changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area um2
     - WNS placed
     - WNS global route
   * - platform wire values
     - 36,330
     - 4,753
     - +147.3
     - +132.9
   * - M4 and M5 wire values
     - 35,883
     - 4,700
     - +142.5
     - +123.9
   * - M4 and M5, placer leaves the netlist alone
     - 31,847
     - 4,364
     - +90.1
     - +39.5

Leaving the netlist to the later repair saved 4,000 cells but cost 85 ps at
the global route, which the 800 MHz revision needs, so the placer keeps its
buffers. Sign-off holds the synthesized cells (25,461) to one and a half times
the specification's 30,000, and does not bound the placed ones. The M4 and M5
wire values stay, as they describe the spine's wires better than the
platform's mean of the lower layers. The later runs also have the scan
controls free in the flow and the platform's layer adjustment of 0.25 in the
global route, which moves WNS by some 50 ps from run to run.

Early sign-off
--------------

``signoff run --early`` on the placed DEF with a scratch configuration found:

* The setup uncertainties of 38.961 and 77.922 ps read as under the 39 and
  78 ps of the specification. The constraints now round 3% of the period up.
* The scan ports in functional mode, and all ports in shift mode, have no
  budget in the specification's limits, so the configuration must give them
  a ``[[timing.port]]`` entry. With such entries in the scratch
  configuration (the scan ports at 10% in functional mode, and in shift mode
  every port at its functional share and the scan ports at 50%) the check
  passed.
* Given the slice's views, it stops at once, because the slice has no view
  for the typical corner.

With both fixes, and the slice as a black box, the early run on the final
placement gives SIGNOFF PARTIAL: lock, placement (taps), exceptions,
constrained and all 20 items of sdc pass.

Not done
--------

The make targets were checked for their input hashes but not run end to end,
for the two reasons given at the top. The top's own scan chains (32 and 33)
are not stitched and its flops not swapped to scan flops. Hold is only seen
with ideal clocks, and no clock tree, routing or IR analysis was run.
