ldec_top_eco sign-off 2
=======================

The second whole sign-off run of the top's 800 MHz revision (``signoff run
signoff/ldec_top_eco.toml --record``, 76 minutes, 51 of them in drc), the
first after the top's ECO round 2 (runs/eco-rounds.rst, commit 8a44c0c). Run
1 was part of clean rebuild 2 (runs/clean-rebuild-2.rst), on a revision
without edits, and ended SIGNOFF FAIL on its frozen check and ECO goals. This
run read the same base and slice revision as run 1 (the slice revision's run
of clean rebuild 2, SIGNOFF PASS), the top's round 2 layout
(``build/eco/ldec_top/final``) and signoff/pending with no rows.

.. code-block:: text

    PASS  slack        42 of 42 items passed    (setup +140.5 ps func SS, hold +13.2 ps FF)
    PASS  frozen       5 of 5 items passed      (logic, ports, pins, outline, clock_tree: 0 changes)
    PASS  goals        4 of 4 items passed      (eco_resized_pct 0, eco_added_moved_pct 0.31707)
    PASS  ir           2 of 2 items passed      (VDD 1.1516%, 7.26 mV; VSS 0.87365%, 5.5 mV)
    PASS  power        3 of 3 items passed      (423.87 mW, workload at 1.25 ns)
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
    PASS  drc          3 of 3 items passed, 3031 s
    PASS  levels       1 of 1 items passed
    figures: cells_added=130 cells_removed=0 cells_resized=0 cells_moved=0
    SIGNOFF PASS ldec_top_eco: 30 passed; not applicable: antenna, rebuilt,
    faults, record

The worst setup path is ``m_lat_ready`` to the latent merger's
``g_column[3]`` skid valid (+140.5 ps at SS, +140.3 in run 1), and the worst
hold path is now a scan link inside the latent merger
(``u_stage.in_ready[2]`` to ``skid_beat[256]`` ``SI``, +13.2 ps at FF). The
input-port paths into ``u_hyp_route.port_data`` that gave run 1's worst hold
(+12.7 ps) are no longer the worst. Cell area rose from 5,843.1 to 5,850.7
um2 (the 130 delay cells), the power is unchanged at 423.87 mW, and the drop
on VDD is 1.1516%, as in run 1. The figures went to ``runs/signoff.csv``.
