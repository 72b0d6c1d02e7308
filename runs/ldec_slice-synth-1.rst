ldec_slice synthesis 1
======================

The first synthesis of the full slice RTL, run as ``make slice-synth`` at
the slow corner (SS, RVT and LVT, SLVT not read) with the functional
constraints. Registers keep their names and polarity, flops map only to
cells that have a scan twin, and the clock gates are the RTL's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - RTL of slice-place-2
   * - cells
     - 35,296
     - 36,200
   * - registers
     - 11,454
     - 11,608
   * - area with macros (um2)
     - 14,621.7
     - 14,778.0
   * - standard-cell area (um2)
     - 5,530
     - 5,687
   * - worst slack, ideal clock and fan-out wires (ps)
     - -158.9
     - -96.3
   * - SLVT cells
     - 0
     - 0

The slacks above come before any sizing in layout. Synthesis itself
expects the clock to be met with 5 to 6 ps once its estimate of the layout
is counted, and placement confirmed it (slice-place-1 and 2).

Worst paths
-----------

On the first RTL the worst path was in ``slice_fuse`` (``u_fuse.g_fuse[0]``),
from ``bs_q[3]`` to ``ctx_scale[4]``: 29 cells, the 8 x 9 product of
``bs_q`` and ``distance_q`` added to ``scale_part_q``, shifted and clamped
to 0..255 in one cycle. The RTL of slice-place-2 no longer has it. On that
RTL the worst paths by this estimate are:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Module
   * - -96.3
     - ``u_gather.warped[1]``
     - ``u_fuse.g_fuse[0].mean_sum_q[16]``
     - slice_fuse (two 8 x 8 products and a sum)
   * - -85.8
     - ``g_lane[0].u_rans.state_read[7]``
     - ``g_lane[0].u_rans.stage2_base[3]``
     - slice_rans_lane (folded CDF compare)
   * - -81.6
     - ``u_gather.row[0]``
     - ``u_gather.mvq_row[0][4]``
     - slice_gather (row clamp)

Outline
-------

The outline is derived from these figures in ``flow/ldec_slice/setup.tcl``:
5,530 um2 of cells, 6,365 um2 with scan flops, about 7,350 um2 with the
tree and hold buffers, and 9,091 um2 of macros. A first core of 179.28 um
square was chosen for 52% after the tree (slice-place-1).
