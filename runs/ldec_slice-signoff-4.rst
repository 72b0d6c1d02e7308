ldec_slice sign-off 4
=====================

The fourth whole sign-off run of ``ldec_slice`` (``signoff run
signoff/ldec_slice.toml -j 8 --record``, 50 minutes), on the slice rebuilt at
commit e8ece77 with its core sized from the netlist. The floorplan counts the
netlist's cells at their scan masters' area (7,294.7 um2), grows them by the
8.63% that taps, the tree and repair added on the previous outline, adds the
9,091.3 um2 of macros and divides by the 52% target. That gives a core of
180.36 x 181.44 um (height on the 2.16 um macro grid, width on 0.216 um)
instead of 177.12 um square. The macro arrangement, keep-outs, pin edge and
grid snapping are unchanged, and every position is still found by query.
The slice flow took 1 minute 37 seconds at six threads.

.. code-block:: text

    PASS  slack        36 of 36 items passed      (setup +98.2 ps func SS, hold +5.2 ps FF)
    PASS  ir           2 of 2 items passed        (VDD 0.44%, VSS 0.44%)
    PASS  drc          3 of 3 items passed        (0 violations, 73 of 361 windows)
    PASS  mutants      2 of 2 items passed        (28 of 30, 19 of 20)
    PASS  goals        2 of 2 items passed        (die 34,306 um2, 33,600 to 35,000)
    SIGNOFF PASS ldec_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Sign-off 3 (177.12 um core)
     - Sign-off 4 (180.36 x 181.44 um core)
   * - utilization, routed
     - 54.24%
     - 52.07%
   * - die area
     - 32,920.5 um2
     - 34,306.2 um2
   * - setup WNS, func SS
     - +99.3 ps
     - +98.2 ps
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - hold, func and shift FF
     - +4.3 ps
     - +5.2 ps
   * - IR drop VDD / VSS
     - 0.42% / 0.43%
     - 0.44% / 0.44%
   * - DRC violations
     - 0
     - 0
   * - cell area
     - 7,827.5 um2
     - 7,841.1 um2

Setup at SS is +98.2 ps in func mode (``g_lane[1].u_rans.stage2_base[0]`` to
``state_b[10]``) and +4.36 ns in shift mode. Hold is +12.2 ps at SS,
+10.3 ps at TT and +5.2 ps at FF, the worst on the ``ref_tag`` and
``ref_data`` input registers. The clock reaches the flops 212 ps after the
slice's clock pin at SS, with 19.1 ps of skew.

The bench and mutant checks of this run read the testbench of the working
tree while the counter read-back of tb/README.rst was being added to it, so
they do not stand for any one commit. The clean rebuild repeats them on the
closed commit.
