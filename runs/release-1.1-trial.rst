Release 1.1 trials
==================

Release 1.1 is to be one ``make release`` from a new clone with an empty
build folder: every level and all three revisions rebuilt to GDS, the six
configurations signed off with the release bars, and the project's own
scripts. It was made later from commit 612db60 (runs/release-1.1.rst);
this record keeps the two trials before it. It could not be made in the session that built the 850 MHz
revision, as the revision's rows in ``runs/signoff.csv`` came from its
sign-off runs at 05:08 UTC (runs/eco850-signoff-1.rst) and the run takes
over four hours. Two trials of the new ``make signoff`` ran instead, each
in a new clone with its build folder linked to a new empty folder, and
each was stopped before its end. Neither is a release.

Trial 1, commit 6611f45
-----------------------

Two lanes of sign-offs at four checks a run. The builds of all three
revisions took 13 minutes. The rebuilt netlists and DEFs have the SHA-256
sums of runs/release-1.0.rst for the base and the 800 MHz revision, and
those of the working build folder for the 850 MHz revision:

.. list-table::
   :header-rows: 1

   * - File (under ``build/``)
     - SHA-256, first 16 digits
   * - ``eco850/ldec_slice/final/ldec_slice.v``
     - 2c02940322f551a7
   * - ``eco850/ldec_slice/final/ldec_slice.def``
     - 5bb8f652c3186ad4
   * - ``eco850/ldec_top/final/ldec_top.v``
     - 038084f04b7ad7dc (the 800 MHz top's)
   * - ``eco850/ldec_top/final/ldec_top.def``
     - 9c36137df03e3297 (the 800 MHz top's)

It was stopped at 06:17. After 65 minutes the base and 800 MHz slices' runs still had DRC, the gate
simulations and the mutants to do, with the machine at a load of 8 of 15
cores and at most 25 GB in use by both runs. At that pace the six
configurations would not have finished within five hours, so the trial was
stopped and the lanes were given six checks a run (commit ee4cddf).

Trial 2, commit ee4cddf
-----------------------

Six checks a run, and the tops' runs at least 40 minutes apart. Started at
06:17 UTC and stopped at 07:59 UTC.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Start to end (UTC)
     - Result
   * - builds of both levels and all three revisions
     - both
     - 06:17 to about 06:31
     - netlists and DEFs as in trial 1
   * - ``ldec_slice`` with the release bars
     - 1
     - about 06:21 to 07:05
     - SIGNOFF PASS, 29 checks, record passed
   * - ``ldec_slice_eco``
     - 2
     - about 06:23 to 07:14
     - SIGNOFF PASS, 30 checks
   * - ``scan-sim``, ``scan-sim-eco800``, ``scan-sim-eco850``, ``xcheck``
     - after lane 2's slice
     - 07:14 to 07:15
     - exit 0 each (34 chains shifted, XCHECK PASS)
   * - ``ldec_slice_eco850``
     - 1
     - 07:05 to 07:58
     - SIGNOFF PASS, 30 checks, record passed (22 of 22)
   * - ``ldec_top``
     - 2
     - 07:14, stopped at 07:59
     - not finished
   * - ``ldec_top_eco850``
     - 1
     - 07:58, stopped at 07:59
     - not finished

Memory, summed over the sign-off runs' process trees every 15 s: at most
30 GB with the two first slices side by side, and 34 GB with the base
top's first half hour beside the 850 MHz slice, with at least 12 GB
left available.

From these times, with a top taking about 90 minutes at six checks, the
lanes would end about 10:15 UTC and the three measurements, one at a time
after them, about 10:55 UTC: 4 h 40 min in all. That is an estimate from a
stopped run, not a result. The tops' runs and the measurements did not run
to their end in either trial, so the five-hour bar is not shown.
