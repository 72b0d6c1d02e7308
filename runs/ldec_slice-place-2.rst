ldec_slice placement 2
======================

Floorplan and placement of the current RTL on the 177.12 um core, run from
a clean build folder as ``make ci-slice slice-check slice-views``. The CI
part (synthesis, floorplan, global placement and its checks) took 13 s,
the detailed placement, views and checks 8 s more, at six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core (um)
     - 181.44 square, 177.12 square
   * - cells (without taps and macros)
     - 37,918
   * - flops, all scan flops
     - 11,608, in four chains of 2,902
   * - taps
     - 3,308
   * - standard-cell area (um2)
     - 6,932
   * - SLVT cells
     - 0
   * - utilization
     - 51.4%
   * - setup WNS, TNS (ps)
     - +61.5, 0
   * - hold WNS before the tree (ps)
     - -6.5
   * - global route overflow
     - 35 tracks on 35 gcell edges, 0.5% of the die above 100%
   * - routing usage
     - 18.7% (M2 to M6)

The tightest spot is at (52.4, 44.5) um, in the lane logic between the
lane 0 CDF table and the middle, at 111% of what detailed routing can
fill. The placement picture is ``build/ldec_slice/layout/place.png``. It
shows the logic packed in the lower half round the lanes and the fusion
logic, and the two crossbar channels between the bank columns still
mostly empty, so there is room for the tree and hold buffers there.

Worst paths
-----------

All paths meet at 770 MHz. At 800 MHz the period shrinks by 48.7 ps and
the setup uncertainty by 1.5 ps, so the worst of them keep about 14 ps
before the tree. They all have more than the 25 gate levels that the RTL
conventions allow:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Start
     - End
     - Module
   * - +61.5
     - 28
     - ``u_scale_quant.g_lane[1].lane_cdf[36]``
     - ``g_lane[1].u_rans.stage2_base[10]``
     - slice_scale_quant into slice_rans_lane (folded CDF compare and symbol select)
   * - +63.4
     - 28
     - ``g_lane[1].u_rans.state_read[2]``
     - ``g_lane[1].u_rans.stage2_base[0]``
     - slice_rans_lane (slot fold against the 21 CDF values)
   * - +67.8
     - 28
     - ``g_lane[0].u_rans.stage2_freq[3]``
     - ``g_lane[0].u_rans.state_read[7]``
     - slice_rans_lane (12 x 20 multiply-add and renormalization)

Checks
------

``scripts/check_floorplan.py`` passes on ``place.def`` and on
``global.def``. On its first run here it failed chain 3 after 1,041
flops: repair had hung the next scan input six buffers deep in the fan-out
tree of ``u_gather.data_valid``, and the check followed repeaters only
eight levels from the first net. It now follows them as deep as they go.
It was seen to fail on these inputs, made from ``place.def`` in
``build/ldec_slice/badinput/``:

::

   pin mv_data[5]: not on the bottom edge (its shape starts at y = 181.404)
   check_floorplan: FAIL (1 faults) build/ldec_slice/badinput/pin_on_top.def

   macro u_ref_cache.g_bank[0].u_bank.u_macro: N, against FN
   keep-out: no soft keep-out of 5.4 um in front of the pins of u_ref_cache.g_bank[0].u_bank.u_macro
   check_floorplan: FAIL (2 faults) build/ldec_slice/badinput/bank_turned.def

``scripts/check_flow_log.py`` passes on the floorplan, global and place
logs, and failed on a copy of the global log with one unmatched port:

::

   global.log:31: constraint matches nothing: [WARNING STA-0366] port 'cfg_bogus' not found.
   check_flow_log: FAIL (1 faults in 1 logs)

Not run: the clock tree, hold repair and routing, so hold, DRC and the
final utilization are open. The views in ``build/ldec_slice/views/`` come
from this placed database with an ideal clock, so their clock pin shows
the whole clock net (3.1 pF) and no insertion delay; they are estimates
until the tree is built.
