850 MHz sign-off, run 1
=======================

The 850 MHz revision's two configurations were run whole, one after the
other, on the layouts of ``make eco850`` (runs/eco850-rounds.rst) in the
working build folder, each with ``signoff run ... -j 8 --record``:
``signoff/ldec_slice_eco850.toml`` at commit 7bac984 (02:41 to 03:24 UTC),
then ``signoff/ldec_top_eco850.toml`` at commit 82d00f1 (03:47 to 05:08
UTC), which reads the slice's run. Both gave SIGNOFF PASS, and their
figures are the revision's rows in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS ldec_slice_eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldec_top_eco850: 30 passed; not applicable: antenna, rebuilt, faults, record
   drop/VDD 1.1987 % (at most 1.5), 7.55 mV at g_column[2].g_row[1].u_slice (485.46, 93.603)
   goals eco_resized_pct 0.37404 (at most 5)
   goals eco_added_moved_pct 0.63473 (at most 2)
   frozen logic, ports, pins, outline, clock_tree: 0 changes (both levels)

.. list-table:: Figures of the two runs (setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - ldec_slice_eco850
     - ldec_top_eco850
   * - setup, func / shift
     - +27.8 / +4,357.7 ps
     - +94.6 / +3,862.1 ps
   * - hold, func / shift
     - +5.5 / +5.5 ps
     - +13.2 / +13.2 ps
   * - drop, VDD / VSS (limit 1.0% / 1.5%)
     - 0.49% / 0.47%
     - 1.20% / 0.91%
   * - power, workload at 1.176 ns
     - 53.5 mW
     - 441.5 mW
   * - resized or swapped / added or moved, from the freeze
     - 0.37% / 0.63%
     - 0% / 0.32%
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - clock at the slice flops from the slice pin, skew
     - 212.2 ps, 19.1 ps
     - 
   * - longest check
     - mutants, 2,536 s
     - drc, 4,693 s

The sign-off reads the slice's setup 8.1 ps above the flow's round report
(+27.8 against +19.7 ps), as it did at 800 MHz. The slice's power rises by
2.1 mW from the 800 MHz revision's 51.4 mW with the clock rate. Its
leakage goes from 1.582 to 1.586 mW, which is what the 62 SLVT cells add.

``make measure-eco850`` then ran on these two runs (27 min 44 s, exit 0,
``measure: PASS``): flat setup +27.8 ps at SS, hold +5.5 ps at FF in both
modes, 64 per-placement entries none negative (boundary setup at least
+160.0 ps, boundary hold at least +26.8 ps), insertion 465.1 to 500.4 ps to
slice flops and 473.9 to 477.2 ps on ``axil_clk``, skew 64.7 ps, SLVT 0.14%
of the slice's cells and 0% of the top's, and slice utilization 52.12%.

The functional rows of its per-placement table (``placements.rpt``). The
shift rows read +5.5 ps of hold inside each slice, at least +26.8 ps
across the boundary, and over 4 ns of setup.

.. code-block:: text

   mode     instance                            inside setup     inside hold  boundary setup   boundary hold
   func_850 g_column[0].g_row[0].u_slice                27.8             5.5           219.2            66.4
   func_850 g_column[0].g_row[1].u_slice                27.8             5.5           229.7            35.5
   func_850 g_column[1].g_row[0].u_slice                27.8             5.5           160.0            26.8
   func_850 g_column[1].g_row[1].u_slice                27.8             5.5           171.6            38.4
   func_850 g_column[2].g_row[0].u_slice                27.8             5.5           190.5            37.6
   func_850 g_column[2].g_row[1].u_slice                27.8             5.5           216.2            41.3
   func_850 g_column[3].g_row[0].u_slice                27.8             5.5           293.1            49.8
   func_850 g_column[3].g_row[1].u_slice                27.8             5.5           229.9            47.1
   PASS placements: 64 entries, none negative

``make handoff-eco850-slice handoff-eco850-top`` wrote the revision's views
(11 files for the slice, 7 for the top) into ``build/handoff/eco850``.

Not run: the two configurations with the release bars (Release 1.1), and a
run from a clean checkout. The top ran while ``make measure-eco850`` and two
short flat timing sessions shared the machine, which slowed its DRC.
