RTL repairs, second part: the 850 MHz top, the revisions' measurements and two bench tests
==========================================================================================

This record continues runs/repairs-signoff-1.rst on the same layout (the
repaired RTL of commit b9acf98, the rounds built at d4c465e). The build
folder of that session was still in place, and ``make
signoff-build-eco850-top`` found every stage up to date (3 s), so no stage
was built again.

850 MHz top
-----------

``signoff run signoff/ldec_top_eco850.toml -j 12 --record`` ran from 07:07
to 08:52 (105 min) on the inputs of commit 312df40, beside the 800 MHz
flat measurement and, until 07:35, three builds of the bench by the
simulator. It ended ``SIGNOFF PASS ldec_top_eco850: 30 passed; not
applicable: antenna, rebuilt, faults, record``.

.. code-block:: text

    setup/func/SS   0.041666 ns, u_clock_reset.axil_high$_DFF_P_/QN to u_core_regs.cfg_data[46]$_DFFE_PP_/D
    hold (func, FF) 0.011624 ns; shift setup at SS 3.83848 ns
    drop/VDD        1.2006 % (at most 1.5), drop/VSS 0.91079 %
    power_mw        442.069 (workload run at 1.176 ns)
    frozen          logic, ports, pins, outline, clock_tree: 0 changes each
    eco             0.0096427 % resized (4 swaps), 0.012053 % added or moved (5 cells)
    mutants         28 of 30 caught (1 more proved equivalent), control 17 of 20
    coverage        lines 100 %, branches 99.8 %
    levels          build/signoff/ldec_slice_eco850/report.json says PASS

Every check that reads the bench (bench, coverage, gatesim, mutants) had
ended before the bench tests below were merged, so the run is of the bench
of runs/repairs-signoff-1.rst.

800 MHz measurements
--------------------

``make measure-eco800`` ran from 07:20 beside the 850 MHz top's run and the
three bench builds, and the kernel's out-of-memory killer stopped one of
its flat timing sessions (``flat_func_800_FF``) at 07:53. Run again alone
beside the top's run from 07:57 to 08:34, on the 800 MHz sign-off runs'
databases and parasitics, it printed ``measure: PASS``:

.. code-block:: text

    FIGURE flat_func_800_SS_setup_wns_ps 64.0
    FIGURE flat_func_800_FF_hold_wns_ps 6.4
    FIGURE flat_shift_FF_hold_wns_ps 6.5
    PASS placements: 64 entries, none negative
    FIGURE latency_clk_slice_max_ps 482.8
    FIGURE latency_clk_top_max_ps 516.7
    FIGURE latency_axil_clk_top_max_ps 469.4
    FIGURE skew_clk_both_levels_ps 62.6
    FIGURE slice_utilization_pct 52.32
    FIGURE channel_max_um 11.880
    FIGURE pipeline_latency_lane0_cycles 12
    FIGURE pipeline_latency_lane1_cycles 12
    measure: PASS

The worst entries of ``placements.rpt`` are +64.0 ps of setup and +6.4 ps
of hold inside a slice, and +189.4 ps and +40.2 ps across its boundary.
Insertion delay runs from 454.0 to 482.8 ps at the slice flops, 480.3 to
516.7 ps at the top flops and 465.9 to 469.4 ps on ``axil_clk``, as in the
base, whose tree the revision keeps.

850 MHz measurements
--------------------

``make measure-eco850`` ran from 08:34 to 09:07 on the 850 MHz sign-off
runs' databases and parasitics, beside the 850 MHz top's run and then the
base top's, and printed ``measure: PASS``:

.. code-block:: text

    FIGURE slvt_share_ldec_slice_pct 0.06
    FIGURE flat_func_850_SS_setup_wns_ps 30.2
    FIGURE flat_func_850_FF_hold_wns_ps 6.4
    FIGURE flat_shift_FF_hold_wns_ps 6.5
    PASS placements: 64 entries, none negative
    FIGURE latency_clk_slice_max_ps 482.8
    FIGURE latency_clk_top_max_ps 516.7
    FIGURE skew_clk_both_levels_ps 62.6
    FIGURE slice_utilization_pct 52.32
    FIGURE channel_max_um 11.880
    FIGURE pipeline_latency_lane0_cycles 12
    measure: PASS

The worst entries of ``placements.rpt`` are +30.2 ps of setup and +6.4 ps
of hold inside a slice, and +138.1 ps and +40.2 ps across its boundary.
Clock figures equal the 800 MHz revision's.

In both revisions the worst input-port end in flat hold at FF is
``s_hyp_data[229]`` into ``u_hyp_route``, +24.0 ps in func and +22.2 ps in
shift, with 67 and 163 input-port ends under 30 ps (``hold_under30.rpt``).
