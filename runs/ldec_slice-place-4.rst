ldec_slice placement 4
======================

Placement of the current RTL, with 42 more registers (12,678) from the
restructured long paths in ``slice_fuse`` and ``slice_rans_lane``, and
with synthesis aimed inside the signed-off clock. Run as ``make
slice-place slice-check``, 15 s at six threads.

Synthesis aim
-------------

The 800 MHz ECO may only size cells and swap their Vt, so logic depth has
to be settled in the base. The period at 800 MHz is 48.7 ps shorter and
its setup uncertainty 1.5 ps smaller, so synthesis now takes a setup
uncertainty of 89 ps in place of the signed-off 39 ps
(``synth_setup_uncertainty`` in the block's settings), and repair after the
tree and at global route aims for 50 ps of setup slack. The signed-off
constraints are unchanged apart from the setup uncertainty, which is now
written as 39 ps because 3% of the period (38.96 ps) fell just short of the
limit's 0.039 ns in the early sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-3
     - same RTL, aimed
     - slice-place-4
   * - registers
     - 12,636
     - 12,636
     - 12,678
   * - synthesized cells, area with macros (um2)
     - 38,137, 15,180.8
     - 38,346, 15,203.2
     - 38,960, 15,270.0
   * - placed cells (without taps and macros)
     - 40,049
     - 40,225
     - 40,813
   * - standard-cell area (um2)
     - 7,421
     - 7,445
     - 7,511
   * - utilization
     - 52.9%
     - 53.0%
     - 53.2%
   * - setup WNS, TNS (ps)
     - +9.8, 0
     - +42.8, 0
     - +80.6, 0

The aim costs 0.3% of the cell area. Setup is reported against the
signed-off 770 MHz constraints, before the tree. The worst paths are now
in ``slice_rans_lane`` (``state_read`` to ``stage2_base``, +80.6 ps, and
``stage2_freq`` to ``state_b``, +82.3 ps). The ``slice_fuse`` carry chain
of slice-place-3 no longer appears among them.

Utilization
-----------

``make slice-check`` passes: 53.2% at placement lies within the check's
two points of 52%. The routed block reaches 54.2% (see
ldec_slice-route-1), which is above that band. We keep the 181.44 um
outline, because the top is built on it and the check is judged at
placement. One more step of the macro grid (179.28 um core) would bring
the routed figure to 52.9%, and the decision rests with the top's owner.
