Release 1.1
===========

Release 1.1 is commit 612db60. A new clone of that commit, with its build
folder linked to a new empty folder, ran ``make release`` as one command.
That is ``make signoff`` with the release bars: it built both levels and
all three revisions (base at 770 MHz, eco800 and eco850) to GDS, ran the
six sign-off configurations as ``signoff run signoff/NAME.toml -j 6
--release`` in two lanes, and ran the project's own scripts. The command
started at 08:27:29 UTC on 2026-12-25 and ended at 13:27:13 UTC with exit
status 0: 4 h 59 min 44 s of wall time (``/usr/bin/time -v``), 16 s under
the five-hour bar. The margin is that small, so the bar is met in this run
but not with room to spare; see "Not run or open".

Each configuration ran once, and with the release bars. A release run
makes every check of a plain run, and its record check compares its
figures with ``runs/signoff.csv``.

An excerpt of the log of ``make release``, with the build folder's path
shortened:

.. code-block:: text

    SIGNOFF PASS ldec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_slice_eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldec_top_eco850: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ldec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: scan-sim exit status 0 (build/signoff/own_scan-sim.log)
    signoff: scan-sim-eco800 exit status 0 (build/signoff/own_scan-sim-eco800.log)
    signoff: scan-sim-eco850 exit status 0 (build/signoff/own_scan-sim-eco850.log)
    signoff: xcheck exit status 0 (build/signoff/own_xcheck.log)
    signoff: measure exit status 0 (build/signoff/own_measure.log)
    signoff: measure-eco800 exit status 0 (build/signoff/own_measure-eco800.log)
    signoff: measure-eco850 exit status 0 (build/signoff/own_measure-eco850.log)
    signoff: ldec_slice PASS, exit status 0
    signoff: ldec_slice_eco PASS, exit status 0
    signoff: ldec_slice_eco850 PASS, exit status 0
    signoff: ldec_top PASS, exit status 0
    signoff: ldec_top_eco PASS, exit status 0
    signoff: ldec_top_eco850 PASS, exit status 0

Each run's record check passed (20, 22, 22, 21, 23 and 23 items in the
order of the configurations above).

Steps
-----

The times come from the sign-off folders, the status files and the stage
outputs in the build folder. Lane 1 runs ``ldec_slice``, then
``ldec_slice_eco850``, then ``ldec_top_eco850``; lane 2 runs
``ldec_slice_eco``, then ``ldec_top``, then ``ldec_top_eco``. A top's run
starts at least 40 minutes after the other top's.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Result
     - Wall time (UTC)
   * - builds: synthesis, layout, final stages and views of both levels, ``make eco`` and ``make eco850`` with their equivalence proofs
     - both
     - built, proofs passed
     - 08:27 to 08:38
   * - sign-off ``ldec_slice``
     - 1
     - SIGNOFF PASS, 29 checks
     - 08:29 to 09:14 (45 min)
   * - sign-off ``ldec_slice_eco``
     - 2
     - SIGNOFF PASS, 30 checks
     - 08:30 to 09:23 (52 min)
   * - ``scan-sim``, ``scan-sim-eco800``, ``scan-sim-eco850``, ``xcheck``
     - after lane 2's slice
     - exit 0 each
     - 09:23 to 09:24
   * - sign-off ``ldec_slice_eco850``
     - 1
     - SIGNOFF PASS, 30 checks
     - 09:14 to 10:05 (51 min)
   * - sign-off ``ldec_top``
     - 2
     - SIGNOFF PASS, 30 checks
     - 09:23 to 11:07 (104 min)
   * - sign-off ``ldec_top_eco850``
     - 1
     - SIGNOFF PASS, 31 checks
     - 10:05 to 11:58 (113 min)
   * - sign-off ``ldec_top_eco``
     - 2
     - SIGNOFF PASS, 31 checks
     - 11:07 to 13:00 (113 min)
   * - ``make measure-eco850``
     - after lane 1's top
     - exit 0, measure: PASS
     - 11:58 to 12:29
   * - ``make measure``
     - after the base top and measure-eco850
     - exit 0, measure: PASS
     - 12:29 to 12:57
   * - ``make measure-eco800``
     - after the 800 MHz top and measure
     - exit 0, measure: PASS
     - 13:00 to 13:27

Memory and load, sampled every 30 s over the whole machine
(``free``, ``/proc/loadavg``): at most 40.1 GB in use
(8.2 GB available) at 10:10, when the 850 MHz top's run started beside the
base top's; no run was stopped for memory. The one-minute load peaked at
17.7 on 15 cores, in the same minutes. The tops' runs are the longest
steps, and DRC is most of each: 6,234 s, 6,770 s and 6,784 s of the base,
850 MHz and 800 MHz tops' runs, beside 2,675 to 3,124 s of mutants in the
slices' runs.

Layouts
-------

The rebuilt netlists and DEFs have the SHA-256 sums of
runs/release-1.0.rst for the base and the 800 MHz revision, and those of
the 850 MHz sign-off runs' build (runs/release-1.1-trial.rst) for the
850 MHz revision:

.. list-table::
   :header-rows: 1

   * - File (under ``build/``)
     - SHA-256, first 16 digits
     - Equals
   * - ``ldec_slice/final/ldec_slice.v``
     - 185d87657827db1e
     - Release 1.0
   * - ``ldec_slice/final/ldec_slice.def``
     - c9bd3d462868303b
     - Release 1.0
   * - ``eco/ldec_slice/final/ldec_slice.v``
     - a2cfc83370cc719c
     - Release 1.0
   * - ``eco/ldec_slice/final/ldec_slice.def``
     - d7b68fa39a12671b
     - Release 1.0
   * - ``ldec_top/final/ldec_top.v``
     - 281bbe326e148920
     - Release 1.0
   * - ``ldec_top/final/ldec_top.def``
     - f2c444d041aa7e15
     - Release 1.0
   * - ``eco/ldec_top/final/ldec_top.v``
     - 038084f04b7ad7dc
     - Release 1.0
   * - ``eco/ldec_top/final/ldec_top.def``
     - 9c36137df03e3297
     - Release 1.0
   * - ``eco850/ldec_slice/final/ldec_slice.v``
     - 2c02940322f551a7
     - 850 MHz sign-off runs
   * - ``eco850/ldec_slice/final/ldec_slice.def``
     - 5bb8f652c3186ad4
     - 850 MHz sign-off runs
   * - ``eco850/ldec_top/final/ldec_top.v``
     - 038084f04b7ad7dc
     - the 800 MHz top's (no edit at 850 MHz)
   * - ``eco850/ldec_top/final/ldec_top.def``
     - 9c36137df03e3297
     - the 800 MHz top's (no edit at 850 MHz)

Figures
-------

From the sign-off reports of this run. Setup at SS and hold at FF; TNS is
0 in every run and mode. Drop is the worse rail.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, func / shift
     - Hold, func / shift
     - Drop, VDD / VSS
     - Power
     - Changes from the frozen database
     - Mutants caught, all / control
   * - ``ldec_slice``
     - +98.2 / +4,358.0 ps
     - +5.2 / +5.2 ps
     - 0.44% / 0.44%
     - 50.2 mW
     - n/a
     - 28 of 30 / 19 of 20
   * - ``ldec_slice_eco``
     - +49.5 / +4,357.5 ps
     - +5.5 / +5.5 ps
     - 0.46% / 0.45%
     - 51.4 mW
     - 0% resized, 0.63% added (280), 0 moved
     - 28 of 30 / 19 of 20
   * - ``ldec_slice_eco850``
     - +27.8 / +4,357.7 ps
     - +5.5 / +5.5 ps
     - 0.49% / 0.47%
     - 53.5 mW
     - 0.37% swapped (165), 0.63% added (280), 0 moved
     - 28 of 30 / 19 of 20
   * - ``ldec_top``
     - +169.5 / +3,861.9 ps
     - +12.7 / +12.7 ps
     - 1.12% / 0.85%
     - 413.6 mW
     - n/a
     - 29 of 30 / 18 of 20
   * - ``ldec_top_eco``
     - +140.5 / +3,862.1 ps
     - +13.2 / +13.2 ps
     - 1.15% / 0.87%
     - 423.9 mW
     - 0% resized, 0.32% added (130), 0 moved
     - 29 of 30 / 18 of 20
   * - ``ldec_top_eco850``
     - +94.6 / +3,862.1 ps
     - +13.2 / +13.2 ps
     - 1.20% / 0.91%
     - 441.5 mW
     - 0% resized, 0.32% added (130), 0 moved
     - 29 of 30 / 18 of 20

From ``make measure`` (base, 770 MHz), ``make measure-eco800`` and ``make
measure-eco850`` in this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco800
     - eco850
   * - Flat setup, SS, func
     - +98.3 ps
     - +49.6 ps
     - +27.8 ps
   * - Flat hold, FF, func / shift
     - +4.8 / +3.6 ps
     - +5.5 / +5.5 ps
     - +5.5 / +5.5 ps
   * - Per-placement table (64 entries), none negative; worst inside setup / boundary setup, SS func
     - +98.3 / +282.7 ps
     - +49.6 / +234.0 ps
     - +27.8 / +160.0 ps
   * - Per-placement table, worst inside hold / boundary hold, FF
     - +5.2 / +26.8 ps
     - +5.5 / +26.8 ps
     - +5.5 / +26.8 ps
   * - Insertion, slice flops / top flops
     - 465.1-500.4 / 499.0-529.8 ps
     - the same
     - the same
   * - Insertion, axil_clk
     - 473.8-477.2 ps
     - 473.9-477.2 ps
     - 473.9-477.2 ps
   * - Skew over both levels
     - 64.7 ps
     - 64.7 ps
     - 64.7 ps
   * - SLVT share, slice / top
     - 0% / 0%
     - 0% / 0%
     - 0.14% / 0%
   * - Slice utilization
     - 52.07%
     - 52.12%
     - 52.12%

Every figure equals the one of the earlier record of its configuration
(runs/release-1.0.rst for the base and eco800, runs/eco850-signoff-1.rst
for eco850), to the digits given there. signoff/pending was empty at the
release commit and is empty after the run; the clone's working tree had no
change after it.

Not run or open
---------------

* The five-hour bar is met by 16 s. The two lanes' tops ran 104 to 113
  minutes each at six checks, against 81 to 85 at eight checks alone, and
  the three measurements run one at a time after their tops (about 28
  minutes each). A slower disk or a busier machine would take the run past
  five hours; the tops' DRC (1 h 44 min to 1 h 53 min a run) is where time
  could be won.
* No plain ``--record`` pass of ``make signoff`` ran in this checkout; the
  release runs made every check of one, and the record check on top of it.
* Figures that rest on the SRAMs' typical-only timing and power views are
  estimates, as each sign-off report notes.
* The commits after 612db60 change records and pictures only, not the
  inputs of any build or check.
