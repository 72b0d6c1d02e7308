RTL repairs: new base, both revisions and their sign-off
========================================================

Three faults of the RTL were found by running the block at its ports
against the interface specification. Each one is mended at its cause, each
has a bench test that fails on the earlier RTL (commit 9010c25) and passes
on the repaired one, and every level and revision was laid out again from
the repaired RTL as a new base run, with the 800 MHz and 850 MHz rounds
redone on it by the same scripts.

Faults and repairs
------------------

A job whose first vectors and hyperprior beat arrived before its
``JOB_START`` hung. In the cycle in which ``job_start`` is high,
``job_busy`` is already high while ``slice_gather``'s row and admission
checks still hold the previous job's values, so with a vector pair and a
hyperprior beat queued a group issued there. The start then discarded it,
the in-flight count went below zero and the admission check stayed low.
The group issue is now blocked in the start cycle. The other units that
see ``job_start`` were read for the same race: ``slice_ref_cache``'s fill
gate is registered from ``job_busy``, which is low in the cycle before a
start, and the lane, scale and pack units only reset on it.

Clearing ``CTRL.ENABLE`` dropped beats that ``READY`` had granted. The
routes of ``s_mv_``, ``s_hyp_`` and ``s_ref_`` took a beat from the port
register only while the registered ``enable`` was high, but ``READY``
follows ``ENABLE`` two cycles late. Each route now also takes a beat whose
slice's ``READY`` was high in the cycle before it came (two 8-bit
registers per route).

The end of a lane's substream depended on when its beats arrived.
``slice_rans_lane`` popped the next beat into its current-beat register as
soon as the current one was spent, so at the job's end a beat from which
no word was taken could count as the current one (its last mark cleared
``BITS``) and was dropped. A symbol that took no word also waited for one.
The lane still loads the next beat ahead, but the beat leaves the queue
only once its first word is taken, and ``BITS`` is judged on the beat that
held the last word taken. A symbol held in stage 2 without a word retires
one cycle later from a register (``skip_word``) when it needs none; the
register keeps the late renormalization flag off the stage's handshake.

Tests
-----

The runs ``flow_control`` and ``lane_end`` were added to the bench and to
both designs' sign-off runs (twelve runs). On the earlier RTL each part
failed, run one part at a time in a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Run, part
     - Earlier RTL
     - Repaired RTL
   * - ``flow_control``, two vectors and a hyperprior beat before ``JOB_START`` after power-up
     - hang (watchdog at cycle 47,955), slice 0 at 6 of 16 vectors and 0 of 64 latent beats
     - pass
   * - the same after a core reset
     - hang (cycle 48,007)
     - pass
   * - ``CTRL.ENABLE`` cleared and set six times in a job on all slices, no producer stalls
     - wrong latents from slice 6, beat 16 (cycle 29,083)
     - pass
   * - a 2-row job with the next 1-row job's vectors and hyperprior beats behind it
     - hang in the second job, at 4 of 16 vectors
     - pass
   * - ``lane_end``, extra one-beat chunk marked last sent at once
     - ``SLICE_STS`` of slices 2 and 3 read 0 where ``BITS`` was expected
     - pass
   * - extra chunk sent after the slice's last latent beat, and never sent
     - hang, slices 2 and 3 at 62 of 64 beats
     - pass
   * - ``lane_next``'s chunks in place of the extra one, then the ``lane_next`` job
     - second job wrong on slices 2 and 3 from beat 0
     - pass

The reference model writes the four new cases (``early``, ``early_next``,
``lane_end``, ``lane_next``). Its ``BITS`` decision already followed the
rule now in the interface specification, and the seven earlier cases
regenerate byte for byte. In ``lane_end`` lane 0 of slices 0 and 1 takes
its last word with symbol 1023, so their state B is encoded from a higher
final value, and those slices expect ``STATE`` as well as ``BITS``.

All twelve runs pass on the repaired RTL in Verilator from a zero start
(14.8 s together, commit d4c465e). Before the AXI4-Lite reset checks were
merged, they also passed from random starts with seeds 3, 7 and 11, and the
two new runs with seeds 1 to 10.

Layout
------

The repaired RTL was built from synthesis to GDS at both levels, and
``make eco`` and ``make eco850`` redid the rounds on the new databases, in
the working build folder with the RTL of commit b9acf98. ``make signoff``
at commit d4c465e built the rounds once more, since their scripts' comments
had changed, and the netlists and DEFs came out byte for byte the same.
Every equivalence proof of the rounds passed. The new base has 44,508
frozen instances in the slice and 41,482 in the top (standard cells and
macros, without fill, decap and tap cells, as ``scripts/eco_disturbance.py``
counts them), against 44,113 and 41,001 before, so the sign-off goals of the
revisions divide by the new counts.

.. list-table:: Rounds (flow timing, ps; changed cells as shares of the frozen instances)
   :header-rows: 1

   * - Level, round
     - func SS WNS / TNS, before and after
     - hold FF, before and after
     - edits
     - added
     - Vt-swapped
   * - ``ldec_slice``, 800 MHz round 1
     - +55.5 / 0, unchanged
     - +6.1, +8.0
     - a delay cell at 519 scan links and 18 SRAM inputs under 8 ps
     - 537 (1.21%)
     - 0
   * - ``ldec_top``, 800 MHz round 1
     - +61.2 / 0, unchanged
     - +12.4, unchanged
     - none needed
     - 0
     - 0
   * - ``ldec_top``, 800 MHz round 2
     - +61.2 / 0, unchanged
     - +12.4, unchanged (the five ends were at +27.5 to +29.2)
     - a delay cell at 5 input-port ends under 30 ps, all AXI4-Lite addresses
     - 5 (0.01%)
     - 0
   * - ``ldec_slice``, 850 MHz round 1
     - -18.5 / -259.0, +23.9 / 0
     - +8.0, unchanged
     - 27 swaps in five passes on the rANS lanes' state update
     - 0
     - 27 (0.06%): 1 to LVT, 26 to SLVT
   * - ``ldec_top``, 850 MHz round 1
     - -12.8 / -12.8, +30.2 / 0
     - +12.4, unchanged
     - 4 swaps on the AXI4-Lite command into ``u_core_regs``
     - 0
     - 4 (0.01%), to LVT

Over both revisions the slice has 1.21% added and 0.06% swapped, and the
top 0.01% of each, against the limits of 2% and 5%. Nothing was moved, and
the clock trees are the base's. Before its round the 850 MHz slice missed
setup on 38 ends, all ``stage2_slot`` or ``stage2_base`` to ``state_a``,
``state_b`` or ``state_read``, about 30 cells deep with under 1% of the
delay in wire.

.. list-table:: Netlists and DEFs of this build
   :header-rows: 1

   * - File (under ``build/``)
     - SHA-256, first 16 digits
   * - ``ldec_slice/final/ldec_slice.v``
     - 99df7f107571e630
   * - ``ldec_slice/final/ldec_slice.def``
     - 9dba4b4764fb85b0
   * - ``eco/ldec_slice/final/ldec_slice.v``
     - 11f4c662ed02b54d
   * - ``eco/ldec_slice/final/ldec_slice.def``
     - f5e552c2213eb8c7
   * - ``eco850/ldec_slice/final/ldec_slice.v``
     - e56f7f3c087441fb
   * - ``eco850/ldec_slice/final/ldec_slice.def``
     - 5fbef09a5d5e756c
   * - ``ldec_top/final/ldec_top.v``
     - 4dbf1a4a6aaafec9
   * - ``ldec_top/final/ldec_top.def``
     - 5a17752194919e64
   * - ``eco/ldec_top/final/ldec_top.v``
     - a237a5710f881ce6
   * - ``eco/ldec_top/final/ldec_top.def``
     - 4afe90326df3500b
   * - ``eco850/ldec_top/final/ldec_top.v``
     - ce04ac18dce7bdd4
   * - ``eco850/ldec_top/final/ldec_top.def``
     - 18de9896663d0890

The layout pictures in doc/ were drawn from these DEFs by ``make
doc-pictures``.

Sign-off runs
-------------

Each configuration ran as ``signoff run signoff/NAME.toml --record`` from
the working checkout at commit d4c465e (later commits change only
documents and the record), on the databases above. ``make signoff``
started the two first slices in its two lanes at 23:39 on 2026-12-25 at
six checks each. The twelve-run bench made each slice's run about twice as
long as in Release 1.1 (95 and 106 min against 45 and 52). The
simulator's C++ build of the bench grew: the build of the twelve-run bench
took 15 min at 8 threads, against 5 min at 4 threads for the ten-run bench
with the repaired RTL earlier in the session, and its bench module alone is
a 15 MB C++ file. The bench, coverage, gate-level and mutant checks each
build it again. What in the new runs makes the file this large was not
looked into. The
lanes were then stopped after those two runs, and the others started by
hand, so that the slow runs could overlap.

The first run of ``ldec_top`` (at 10 checks, started 01:25) was stopped by
the kernel's out-of-memory killer at 01:59, after a flat measurement of the
base had been started beside it and ``ldec_slice_eco850``. Two runs of
``ldec_top_eco`` were stopped the same way at 03:09 and 03:15, four to 25
minutes after their start, beside the second ``ldec_top`` run and
``ldec_slice_eco850``: a top's run rises by about 16 to 18 GB in its first
ten minutes and holds 15 to 20 GB after, and a slice's 8 to 17 GB. No check
had failed in any of them.

The third run of ``ldec_top_eco`` (at 6 checks, from 03:18) had just begun
its DRC at 04:04, and ``ldec_top_eco850`` (at 9 checks) had run for five
minutes. A top's DRC is 702 windows, one check slot each, about a minute a
window on this machine, so neither could have ended before the end of the
session. Both were stopped, and ``ldec_top_eco`` was started once more
alone, at 15 checks. ``ldec_top_eco850`` was signed off in the next
session (runs/repairs-signoff-2.rst).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Verdict
     - Wall time (UTC)
   * - ``ldec_slice``
     - 6
     - SIGNOFF PASS, 28 passed
     - 23:39 to 01:14 (95 min)
   * - ``ldec_slice_eco``
     - 6
     - SIGNOFF PASS, 29 passed
     - 23:39 to 01:25 (106 min)
   * - ``ldec_slice_eco850``
     - 5
     - SIGNOFF PASS, 29 passed
     - 01:00 to 03:18 (138 min)
   * - ``ldec_top``
     - 10
     - SIGNOFF PASS, 29 passed
     - 02:05 to 03:59 (114 min), the second run
   * - ``ldec_top_eco``
     - 15
     - SIGNOFF PASS, 30 passed
     - 04:04 to 05:19 (75 min), the fourth run, alone
   * - ``ldec_top_eco850``
     - 12
     - SIGNOFF PASS, 30 passed (runs/repairs-signoff-2.rst)
     - 07:07 to 08:52 (105 min) the next day

Own scripts
-----------

``scan-sim``, ``scan-sim-eco800``, ``scan-sim-eco850`` and ``xcheck`` ran
from 01:25 to 01:27, each with exit status 0. ``make measure`` ran from
04:04 to 04:45 beside the 800 MHz top's run, at two threads a session, on
the base's sign-off databases and parasitics, and printed ``measure:
PASS``. Its first run, at 01:53, was stopped together with the first
``ldec_top`` run.

.. code-block:: text

    FIGURE flat_func_SS_setup_wns_ps 112.7
    FIGURE flat_func_FF_hold_wns_ps 5.0
    FIGURE flat_shift_FF_hold_wns_ps 5.0
    PASS placements: 64 entries, none negative
    FIGURE latency_clk_slice_max_ps 482.8
    FIGURE latency_clk_top_max_ps 516.7
    FIGURE latency_axil_clk_top_max_ps 469.4
    FIGURE skew_clk_both_levels_ps 62.6
    FIGURE slice_utilization_pct 52.23
    FIGURE channel_max_um 11.880
    FIGURE pipeline_latency_lane0_cycles 12
    FIGURE pipeline_latency_lane1_cycles 12
    measure: PASS

The worst input-port ends in flat hold at FF are +25.4 ps in func and
+20.8 ps in shift, both ``s_hyp_data[229]`` into ``u_hyp_route``, with 30
and 214 input-port ends under 30 ps (``hold_under30.rpt``). Before the
repairs the base read +4.8 and +3.6 ps there.

``make measure-eco800`` started at 04:46, at two threads a session, on the
800 MHz top's sign-off run and the 800 MHz slice's. At 05:43, when the
record was written, it had printed its func-mode flat timing and was in
shift mode, so it is not a finished measurement: flat setup at SS +64.0 ps
and flat hold at FF +6.4 ps in func mode, SLVT share 0% at both levels and
slice utilization 52.32%. ``make measure-eco850`` was not run.

Figures
-------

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
   * - ``ldec_slice_eco``
     - +64.0 / +4,341.8 ps
     - +6.5 / +6.5 ps
     - 0.45% / 0.45%
     - 51.5 mW
     - 27 of 30 / 19 of 20
     - 100.0% / 100.0%
   * - ``ldec_slice_eco850``
     - +30.1 / +4,341.8 ps
     - +6.5 / +6.5 ps
     - 0.47% / 0.47%
     - 53.6 mW
     - 27 of 30 / 19 of 20
     - 100.0% / 100.0%
   * - ``ldec_top``
     - +127.7 / +3,838.5 ps
     - +11.6 / +11.6 ps
     - 1.13% / 0.85%
     - 414.2 mW
     - 28 of 30 / 17 of 20
     - 100.0% / 99.8%
   * - ``ldec_top_eco``
     - +79.0 / +3,838.5 ps
     - +11.6 / +11.6 ps
     - 1.15% / 0.88%
     - 424.5 mW
     - 28 of 30 / 17 of 20
     - 100.0% / 99.8%
   * - ``ldec_top_eco850``
     - +41.7 / +3,838.5 ps
     - +11.6 / +11.6 ps
     - 1.20% / 0.91%
     - 442.1 mW
     - 28 of 30 / 17 of 20
     - 100.0% / 99.8%

Drop is the worse point of each rail, and power is that of the workload
run at the configuration's period.

Mutants that survived in the top's run include two in the new RTL. One
inverts ``!job_start`` in the ``skip_word`` register of lane 1 of slice 4,
and one inverts bit 2 of ``ready_seen`` in ``ldec_hyp_route``. The first
shows only when that lane holds a symbol without a word in a job, and
``lane_end`` makes lane 0 of slices 0 to 3 do so. The second shows only
when a hyperprior beat for slice 2 arrives in the three cycles around an
``ENABLE`` fall, which ``flow_control`` left to chance. Both bars are
met (28 of 30 and 17 of 20 in the three top runs). The tests that catch
both came after these runs (runs/repairs-signoff-2.rst).
