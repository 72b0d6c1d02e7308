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
flat measurement and, from 07:12 to 07:59, builds of the bench by the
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
bench builds, and the kernel's out-of-memory killer stopped one of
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

Bench tests for two surviving mutants
-------------------------------------

The top's sign-off runs of runs/repairs-signoff-1.rst left two survivors in
the repaired RTL that a test can reach. Commit 1b89d83 adds a test for each
to the bench, in two of its twelve runs, so the design files' run lists are
unchanged:

* Top 20 inverts bit 2 of ``ready_seen`` in ``ldec_hyp_route`` (the
  register's output), so a hyperprior beat for slice 2 presented while
  ``ENABLE`` is 0 is taken exactly when ``READY[2]`` did not grant it.
  ``flow_control`` now clears ``CTRL.ENABLE`` after its paused job and,
  once every ready has been low for four cycles, sends 48 cycles of junk
  beats that ``READY`` did not grant on ``s_mv_``, ``s_hyp_`` and
  ``s_ref_``, one a cycle for each slice in turn. ``ERROR`` and every
  ``SLICE_STS`` must read 0 after them, and the next job, on every slice,
  must decode exactly.
* Top 103 inverts ``!job_start`` in the ``skip_word`` register of lane 1 of
  slice 4, so that lane retires no symbol without a word. ``lane_end`` now
  ends with a new case, ``lane_tail``, on every slice: each of the 16 lanes
  takes its last needed word, word 15 of a beat not marked last, while
  decoding one of symbols 982 to 989, and the bench never sends the chunk
  marked last that follows, so the last symbols of every lane retire with
  no word queued. Every slice must end with ``BITS``.

The model writes ``lane_tail`` (``python3 model/ldec_model.py cases``) and
rewrites the eleven earlier cases byte for byte. It also decodes
``lane_tail`` without its extra chunks and requires the same latents and
flags; given another slice's lane 1 substream in place of each slice's own,
that comparison failed on all eight slices.

Runs of the bench built by Verilator as ``make bench`` builds it, from a
zero start, in a scratch worktree:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Result
   * - as committed
     - all twelve
     - pass
   * - bit 2 of ``ready_seen`` inverted where ``ldec_hyp_route`` reads it
     - ``flow_control``, zero start and seeds 1 to 6
     - fail: with the default seed and seeds 1, 2, 4, 5 and 6 the job with
       six ``ENABLE`` clears already decodes slice 2 wrongly; with seed 3 it
       passes, and the job after the junk beats decodes slice 2 wrongly from
       its first latent beat
   * - ``!job_start`` inverted in ``skip_word`` of lane 1 of every slice
     - all twelve
     - the eleven other runs and the parts of ``lane_end`` before
       ``lane_tail`` pass; ``lane_tail`` hangs with every slice at 61 of 64
       latent beats (watchdog after 20,000 cycles)

A first form of ``lane_tail``, whose substreams ended on word 15 of the beat
marked last, passed with the second copy. After a beat marked last the lane
reads zeros, so its last symbols never lacked a word; the chunk that is held
back is what leaves the lane without one.

Build time of the bench
-----------------------

Each Verilator build of the bench took 23 minutes here beside the sign-off
runs. The bench's main ``initial`` block becomes one C++ function of 248,197
lines (``Vldec_tb_ldec_tb__0.cpp``, 15.8 MB), because Verilator inlines
every task that waits on time into its caller. Marking the tasks
``/*verilator no_inline_task*/`` in a scratch copy was refused by Verilator
5.046 (``IMPURE``: a task that is not inlined may not use the module's
variables), so the build time stays until the bench's tasks are reorganized.

The base signed off again with these tests
------------------------------------------

Both base levels were signed off again with ``--record`` on the bench of
commit 1b89d83 (the RTL, netlists and layouts of runs/repairs-signoff-1.rst):

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Verdict
     - Wall time (UTC)
   * - ``ldec_slice``, first
     - 4, niced
     - stopped by the out-of-memory killer at 08:57, when ``ldec_top`` and
       ``make measure-eco850`` started beside it (no check had failed)
     - 08:22 to 08:57
   * - ``ldec_slice``, second
     - 7
     - SIGNOFF PASS, 28 passed
     - 08:59 to 10:29 (91 min)
   * - ``ldec_top``, first
     - 8
     - SIGNOFF FAIL, 26 passed; ``power``, ``ir`` and ``levels`` failed
     - 08:52 to 10:58 (126 min)
   * - ``ldec_top``, second
     - 13
     - SIGNOFF PASS, 29 passed
     - 11:01 to 12:21 (80 min)

A run from a worktree outside the checkout, started at 08:13, was stopped
after 30 seconds: with no specification lock beside that folder its lock
check compared nothing. The first ``ldec_top`` run failed only the three
checks that read the slice's own sign-off report: its ``power`` and ``ir``
checks came at 10:04, and the earlier slice runs had emptied the slice's
folder, while the second full run wrote its report at 10:29
(``there is no file build/signoff/ldec_slice/report.json``). Its other 26
checks passed, among them ``mutants``, which caught top 20 with
``flow_control`` and top 103 with ``lane_end``. The second run started
with the slice's report in place.

.. list-table:: Figures of the runs (setup at SS, hold at FF; TNS is 0 in every run and mode)
   :header-rows: 1

   * - Configuration
     - Setup, func / shift
     - Hold, func / shift
     - Drop, VDD / VSS
     - Power
     - Mutants caught, all / control
     - Lines / branches covered
   * - ``ldec_slice``
     - +112.7 / +4,340.9 ps
     - +5.0 / +5.0 ps
     - 0.44% / 0.44%
     - 50.3 mW
     - 27 of 30 / 19 of 20
     - 100.0% / 100.0%
   * - ``ldec_top``
     - +127.7 / +3,838.5 ps
     - +11.6 / +11.6 ps
     - 1.13% / 0.85%
     - 414.2 mW
     - 29 of 30 / 18 of 20
     - 100.0% / 99.8%

Every figure equals the level's run of runs/repairs-signoff-1.rst, but for
the top's mutants, where top 20 and 103 are now caught (28 of 30 and 17 of
20 before). The slice's survivors are 9, 18, 19 and 102, and the top's 15,
90 and 97. ``runs/signoff.csv`` did not change.

A test for slice 19
-------------------

Slice 19 holds ``ended`` at 0 where ``past_end`` reads it, in lane 1, so a
lane that has spent its beat marked last waits for a queued beat in place
of reading zeros. Only ``truncated``, on lane 0 of slice 0, read past a
substream's end. Commit 6d74bdf ends ``errors`` with a third flagged case,
``truncated_all``: both lanes of every slice have their final chunk one
payload beat shorter but still marked last, so every slice ends with
``BITS`` and ``STATE``, with 5 to 8 of its 64 latent beats different from
the clean stream. The model rewrites the twelve earlier cases byte for
byte.

* Verilator, zero start: all twelve runs pass. On a copy of the RTL with
  slice 19's change on lane 1 of every slice, the other eleven runs and the
  parts of ``errors`` before ``truncated_all`` pass, and ``truncated_all``
  hangs with slice 0 at 60 of 64 latent beats (watchdog).
* ``signoff run signoff/ldec_slice.toml --only design,mutants -j 2`` from
  11:02 to 11:31, in a worktree of the commit before its rebase onto the
  record's commits (9d11a97, with the same RTL, bench, model and cases):
  28 of 30 caught (2 more proved equivalent) and 19 of 20; slice 19 caught
  by ``errors``; survivors 9, 18 and 102.
* ``signoff run signoff/ldec_slice.toml --only design,bench,coverage -j 2``
  in the same worktree, 11:32 to 12:22: ``bench`` 15 of 15 and ``coverage``
  3 of 3 passed, lines and branches 100% and 100%.
* ``signoff run signoff/ldec_top.toml --only design,bench,coverage,mutants
  -j 2`` in the same worktree from 11:32: ``bench`` 15 of 15 and
  ``coverage`` 3 of 3 passed by 12:22; its mutant check had not ended at
  12:53, when the run was stopped for the landing.

No configuration has been signed off whole with this bench.
