ldec_slice placement 1
======================

The first floorplan and placement of the full RTL (the first RTL of
slice-synth-1), run as ``make slice-place`` with a core of 179.28 um
square. Scan flops were swapped in after the floorplan and stitched into
four chains of 2,862 to 2,864 flops after a first global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (without taps and macros)
     - 36,985
   * - flops, all scan flops
     - 11,454
   * - taps
     - 3,356
   * - standard-cell area (um2)
     - 6,749
   * - utilization
     - 49.6%
   * - setup WNS, TNS (ps)
     - +19.3, 0
   * - hold WNS before the tree (ps)
     - -6.5
   * - global route overflow
     - 26 tracks, 0.1% of the die above 100%

The worst path ran in ``slice_rans_lane`` from
``g_lane[1].u_rans.stage2_high[16]`` to ``g_lane[1].u_rans.state_b[8]``,
27 cells through the 12 x 20 multiply-add and the renormalization, with
19 ps to spare.

Timing and congestion were fine, but ``scripts/check_floorplan.py``
failed the utilization, 49.6% against 52% with 2 points of tolerance:

::

   utilization 49.60% (target 52% +- 2)
   utilization: 49.60% is not within 2 points of 52%
   check_floorplan: FAIL (1 faults)

The outline had been sized for 52% after the tree and hold repair, which
the placed design only reaches later. We shrank the core by one step of
the 2.16 um macro grid to 177.12 um square, which reads 50.8% at placement
and about 52.4% after the tree, both within the tolerance.

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Utilization at placement
     - WNS (ps)
     - Overflow
   * - 179.28
     - 49.6%
     - +19.3
     - 26
   * - 177.12
     - 50.8%
     - +27.4
     - 17
