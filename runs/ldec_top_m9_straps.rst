ldec_top M9 straps (top-route-6)
================================

Run 2 of the top's whole sign-off (runs/ldec_top-signoff-2.rst) failed drc
on one rule::

    fail rule/M9.W.5: 32 of 'Max. width of M9 : 2000nm' at (368.00, 217.08)

The M9 supply straps were 16 um wide, one for each rail every 48 um, chosen
for the static drop (runs/ldec_top_power_grid.rst); the kit allows M9 at
most 2 um wide.

Diagnosis and first attempt
---------------------------

The first attempt kept one band per rail where the 16 um strap stood: seven
2 um straps 1 um apart (the least spacing of wide M9, rule M9.S.8), laid by
seven ``add_pdn_stripe`` calls. The floorplan's grid had only four straps in
each band, 6 um apart: pdngen left out every strap that stood 1 um from one
of its own net, with no message. A pitch of 3.04 um gave the same. A rail
therefore cannot be a band of narrow straps in pdngen.

Fix
---

M9 now runs as M8 already did: 2 um straps of the two rails in turn, 1 um
apart, a rail every 6 um (127 VSS and 126 VDD straps across the 760.752 um
die). Each rail keeps 2 um of M9 in every 6 um, 254 um across the die
against 256 um with the 16 um straps, and every slice's centre line now lies
within 3 um of a strap of each rail, where the current had run 10 to 14 um
along M8 before.

The bumps keep their places (VSS columns from 8 um and every 48 um, VDD
columns 24 um east of them, rows from 24 um and every 48 um, 144 a rail),
and doc/plan.rst now states them. A ground strap lies under every ground
bump's centre, and a supply bump's centre lies between two supply straps.
Sign-off feeds a source point as a square of its strap's width, so the
final step gives each bump as points 2 um apart along every strap of its
rail under its 16 um pad: three ground straps (3,888 points) or two supply
straps (2,592 points). The points are copied into signoff/ldec_top.toml.

Only the floorplan's grid changed; the stages after it ran again because
their inputs' content changed (``make top-final``, about 10 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (16 um M9)
     - top-route-6 (2 um M9)
   * - setup WNS after repair, SS (flow, ps)
     - +53.3
     - +53.8
   * - hold WNS after repair, SS / FF (flow, ps)
     - +34.3 / +18.0
     - +34.2 / +18.0
   * - global route overflow (gcell edges)
     - 5
     - 5
   * - router violations
     - 0
     - 0
   * - static drop, flow's analysis at the bumps (VDD / VSS)
     - 0.35% / 0.34%
     - 0.35% / 0.34%
   * - static drop at sign-off (VDD / VSS)
     - 0.84% / 0.80%
     - 1.05% / 0.89%
   * - drc
     - 32 markers (M9.W.5)
     - 0 in the judged rules

The sign-off figures come from ``signoff run signoff/ldec_top.toml --only
power,ir -j 4 --out build/signoff/top_ir_m9`` (17 minutes) and ``--only drc
-j 8 --out build/signoff/top_drc_m9`` (54 minutes, 678 of 3,388 windows),
which ran side by side::

    PASS  ir     drop/VDD 1.0514 % (at most 1.5), 6.62 mV at g_column[3].g_row[1].u_slice
                 drop/VSS 0.89444 % (at most 1.5), 5.64 mV at g_column[0].g_row[0].u_slice
    FAIL  drc    3 of 4 items passed
                 fail pending/*: nothing fails under the pending row ldec_top:drc: remove the row

The drc row was then taken out of signoff/pending. The drop rose by about a
fifth on VDD, where a bump now feeds two straps instead of a 16 um one, and
less on VSS, where it feeds three; both stay within the top's 1.5% share.

``make measure`` on this layout (build/measure_run6.log): flat setup
+76.2 ps, hold +6.0 ps (func SS), +4.3 ps (func FF), +2.1 ps (shift FF);
insertion 455.8 to 479.3 ps to slice flops and 488.4 to 516.3 ps to top
flops, axil_clk 448.0 ps, skew over both levels 60.5 ps; it fails only on
the slice's utilization (54.24%, in signoff/pending).
