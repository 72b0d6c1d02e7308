ldec_top: north port wires and the GDS merge
============================================

The first whole sign-off run of ``ldec_top`` (runs/ldec_top-signoff-1.rst)
failed electrical on one input slew and lvs and drc on the GDS that the
stock DEF-to-GDS script had written. These runs took the top's flow again
with ``make top-final`` on four threads (4.5 to 6 minutes each from the
floorplan), with the slice's views of runs/ldec_slice-signoff-2.rst, and
judged each layout with ``signoff run signoff/ldec_top.toml --only
electrical,lvs,slack,routing -j 8 --out build/signoff/top_fixN`` (about
15 minutes). The slews below come from those runs' SS parasitics, read
into the routed database with the SDC and listed for every port net's
load pin.

Diagnosis
---------

In run 1, the pin over the limit was the input buffer of
``s_ref_data[8]``: 0.369 ns at SS against 0.32. Every north port's wire
runs 182 to 186 um on M7 from its pin over a north slice down to its
buffer in the spine, and the slices block M1 to M6, so no buffer can stand
on the way. The other north nets gave about 0.175 ns at 26 fF; this one
had 50 fF. Its pin stood at x 434.576 um, over the column of the VSS strap
at 434.8 um, so its wire stepped to x 435.536 um at the edge and ran the
whole way on the free track between ``scan_out[29]`` and ``s_ref_tag[9]``,
one M7 pitch (0.064 um) from each. The pins are placed before the power
grid, and 78 of the 456 north pins stood within 0.3 um of an M7 strap's
edge (``scripts/check_north_pins.py`` on that run's DEF).

Runs
----

.. list-table:: North port slews at SS, sign-off parasitics
   :header-rows: 1

   * - Run
     - Change
     - Slew items
     - Worst (ns)
   * - signoff-1
     - base
     - 1 pin over
     - 0.369, ``s_ref_data[8]``
   * - top_fix
     - north nets with a free M7 track on each side (routing rule),
       pins unchanged; clk pin 0.16 um wide
     - 31 pins over at SS
     - 0.496, ``s_axil_awaddr[7]``
   * - top_fix2
     - no pin within 0.3 um of an M7 strap; rule taken back
     - 1 pin over
     - 0.363, ``s_axil_araddr[7]``
   * - top_fix3
     - pins four tracks apart, rule again
     - 9 pins over at SS
     - 0.472, ``s_ref_data[104]``
   * - top_fix4
     - no pin over a channel, pins six tracks apart, control pins within
       100 um of the centre, no M2 to M6 in the north channels
     - all pass
     - 0.32 or less at every corner
   * - top_fix5
     - port nets kept from the tree on
     - all pass
     - 0.32 or less at every corner

* ``top_fix``: with pins two tracks apart, the rule filled every M7 track
  over them. The global router gave up the rule on some nets and sent
  others sideways along M4 in the spine (115 um for ``s_axil_awaddr[7]``)
  or down the channels on M3 and M5. The rule also left one router marker
  (Rect Only) where the 0.16 um clock trunk met the 0.032 um clk pin; the
  clk pin is now the trunk's width, and the router ends clean.
* ``top_fix2``: the wire of ``s_axil_araddr[7]`` still stepped 1.1 um east
  at the edge and ran between ``s_axil_rdata[10]`` and ``s_axil_rdata[6]``.
  With pins two tracks apart, every free track lies beside two wires.
* ``top_fix3``: the pins over the centre channel (x 374.5 to 386.2 um)
  routed down it on M5, and a few on M3, whose wires have several times
  M7's resistance.
* ``top_fix4``: a global routing adjustment over the channels left the
  routing cells that straddle a channel's edge their tracks, and nets on
  the rows above the slices still reached the centre channel on M6, where
  the detailed router took them down on M5 beside the clock trunk.
  Routing obstructions on M2 to M6 over each north channel, reaching
  1.2 um over the slices on each side, ended that: all 448 connected north
  nets run 182 to 185 um on M7. Closing the rows above the slices as well
  left 142 congested edges in global routing, so they stay open. This run
  failed ``port_buffers`` on ``s_axil_araddr[7]`` and ``[10]``: the setup
  repair after the tree, which also removes buffers that it finds to spare
  (1,942 in that session), had taken their input buffers.
* ``top_fix5``: every port net but clk's is dont_touch from the tree on,
  so each port keeps its buffer.

Results
-------

``top_fix5`` passed every electrical item at every corner in both modes,
and lvs passed on the GDS from the project's merge
(``scripts/merge_gds.py``); both checks failed only on their pending rows,
which found nothing left to excuse, and the rows were removed. Routing and
slack passed.

.. list-table:: Figures of the final layout
   :header-rows: 1

   * - Figure
     - top-route-4 (signoff-1)
     - top-route-5 (top_fix5)
   * - setup WNS, SS, after the routed repair
     - +184.9 ps (flow)
     - +53.3 ps (flow), +75.0 ps (sign-off)
   * - hold WNS, FF, after the routed repair
     - +12.9 ps (flow)
     - +18.0 ps (flow), +11.1 ps (sign-off)
   * - north nets on M7 only
     - 439 of 448
     - 448 of 448
   * - global route overflow (gcell edges)
     - 74
     - 5
   * - router violations
     - 0
     - 0
   * - cells (no fill or taps), area (um2), final
     - 41,500, 5,899.3
     - 41,485, 5,814.1

The setup margin fell because the spread control pins stand up to 83 um
from where the pin placer had put them, over registers that stayed near
the centre, and the worst path now runs from ``u_clock_reset.axil_high``
through the AXI4-Lite command decode to ``u_core_regs.start_pending[0]``,
with hold buffers that the FF repair put on its shared part. It still
meets 770 MHz; it is the path to look at first for 800 MHz.

The die, the slices' places, the pins' edges and regions and the grid are
unchanged, so the frozen outline stands (760.752 x 434.160 um).
