ldec_slice placement 3
======================

The same flow as slice-place-2 on a later RTL, with 1,028 more registers
(12,636 in all) and a reworked scale path in ``slice_fuse``. Run as
``make ci-slice slice-check slice-views``, 29 s in all with both
equivalence steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-2
     - slice-place-3
   * - synthesized cells, registers
     - 36,200, 11,608
     - 38,137, 12,636
   * - synthesized area with macros (um2)
     - 14,778.0
     - 15,180.8
   * - placed cells (without taps and macros)
     - 37,918
     - 40,049
   * - standard-cell area (um2)
     - 6,932
     - 7,421
   * - utilization
     - 51.4%
     - 52.9%
   * - setup WNS, TNS (ps)
     - +61.5, 0
     - +9.8, 0
   * - global route overflow
     - 35
     - 9 (20.1% usage)

Worst path
----------

The worst path is new, in ``slice_fuse``, from
``u_fuse.g_fuse[0].negative_q`` to ``u_fuse.ctx_scale[2]`` (and the other
bits of ``ctx_scale``): 22 cells, of which 11 are full adders in one
ripple carry (40 to 60 ps each), followed by the clamp. It meets 770 MHz
by 9.8 ps before the tree and would miss 800 MHz by about 40 ps. The gate
count is within the RTL conventions, so the cause is the length of the
carry chain that synthesis chose for that sum: a register between the sum
and the clamp would remove it. The next paths are in ``slice_rans_lane``
(``stage2_carry`` to ``state_a`` and ``state_b``, 29 to 31 cells,
+78 ps), and in ``slice_fuse`` (``coef_word`` to ``mean_sum_q``, 25
cells, +72 ps).

The utilization of 52.9% at placement leaves about 1.5 points for the tree
and hold buffers before the check's upper bound of 54%. If the RTL grows
again the core goes back to 179.28 um, one step of the macro grid.

The shift constraints were read on this database as well: check_setup is
clean and no object is unmatched. Hold is not repaired before the tree,
so both modes show -6.4 to -6.5 ps at the port registers.
