Release 1.0
===========

Release 1.0 is commit 960a489. A new clone of that commit, with its build
folder linked to a new empty folder, ran ``make release`` as one command.
That is ``make signoff`` with the release bars: it built both levels and
both revisions to GDS, ran the four sign-off configurations one at a time
as ``signoff run signoff/NAME.toml -j 8 --release``, and ran the project's
own scripts. The command started at 16:16 UTC on 2026-12-24 and ended at
21:09 UTC with exit status 0.

Each configuration ran once, and with the release bars. There was no
separate ``--record`` pass before the release runs. A release run makes
every check of a plain run, and the record check adds a comparison of its
figures with ``runs/signoff.csv``.

An excerpt of the log of ``make release``, in order, with the build
folder's path shortened:

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ldec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 191 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ldec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       5 of 5 items passed, 306 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ldec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: measure exit status 0 (build/signoff/own_measure.log)
    signoff: scan-sim exit status 0 (build/signoff/own_scan-sim.log)
    signoff: scan-sim-eco800 exit status 0 (build/signoff/own_scan-sim-eco800.log)
    signoff: xcheck exit status 0 (build/signoff/own_xcheck.log)
    signoff: measure-eco800 exit status 0 (build/signoff/own_measure-eco800.log)
    signoff: ldec_slice PASS, exit status 0
    signoff: ldec_slice_eco PASS, exit status 0
    signoff: ldec_top PASS, exit status 0
    signoff: ldec_top_eco PASS, exit status 0

Steps
-----

The times come from the stage stamps and the status files in the build
folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time (UTC)
   * - slice synthesis, layout, final stage and views
     - built
     - 16:16 to 16:19
   * - sign-off ``ldec_slice``
     - SIGNOFF PASS, 29 checks
     - 16:19 to 17:03 (44 min)
   * - ``make eco-slice``: round 1, views, equivalence proof
     - built, proof passed
     - 17:03 to 17:05
   * - sign-off ``ldec_slice_eco``
     - SIGNOFF PASS, 30 checks
     - 17:05 to 17:49 (43 min)
   * - ``make top-final``
     - built
     - 17:49 to 17:53
   * - sign-off ``ldec_top``
     - SIGNOFF PASS, 30 checks
     - 17:53 to 19:18 (85 min)
   * - ``make eco-top``: rounds 1 and 2, equivalence proof
     - built, proof passed
     - 19:18 to 19:22
   * - ``make measure``, ``scan-sim``, ``scan-sim-eco800``, ``xcheck``, beside the next run
     - all exit 0
     - 19:22 to 19:52
   * - sign-off ``ldec_top_eco``
     - SIGNOFF PASS, 31 checks
     - 19:22 to 20:43 (81 min)
   * - ``make measure-eco800``
     - exit 0
     - 20:43 to 21:09 (26 min)

Layouts
-------

The release's stage outputs were compared with those of the build folder
that the earlier records used (clean rebuild 2, with the top's round 2
added). The netlists and DEFs of all four layouts have the same SHA-256
sums. The base sums are the frozen ones (runs/netlist-freeze.rst):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``ldec_slice/final/ldec_slice.v``
     - 185d87657827db1e
   * - ``ldec_slice/final/ldec_slice.def``
     - c9bd3d462868303b
   * - ``eco/ldec_slice/final/ldec_slice.v``
     - a2cfc83370cc719c
   * - ``eco/ldec_slice/final/ldec_slice.def``
     - d7b68fa39a12671b
   * - ``ldec_top/final/ldec_top.v``
     - 281bbe326e148920
   * - ``ldec_top/final/ldec_top.def``
     - f2c444d041aa7e15
   * - ``eco/ldec_top/final/ldec_top.v``
     - 038084f04b7ad7dc
   * - ``eco/ldec_top/final/ldec_top.def``
     - 9c36137df03e3297

The four GDS files differ in bytes only in their write dates:
``scripts/gds_same.py`` found each equal to the earlier build's record by
record, dates aside (10,398,268 and 10,408,342 records for the slice's
base and revision, 22,287,769 and 22,305,825 for the top's). KLayout's
``strmcmp`` also found each layout equal (exit 0). Given the base slice
GDS and the revision's, it reports the added cells and exits 1.

Figures
-------

From the sign-off reports of this run. Setup is the worst over the modes
at SS, with TNS 0 in every run. Hold is at FF.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Drop (worst rail)
     - Power
     - Cell area
     - Changes from the frozen database
   * - ``ldec_slice``
     - +98.2 ps
     - +5.2 ps
     - 0.44%
     - 50.2 mW
     - 7,841.1 um2
     - n/a
   * - ``ldec_slice_eco``
     - +49.5 ps
     - +5.5 ps
     - 0.46%
     - 51.4 mW
     - 7,857.4 um2
     - 0% resized, 0.63% added (280 cells), 0 moved
   * - ``ldec_top``
     - +169.5 ps
     - +12.7 ps
     - 1.12%
     - 413.6 mW
     - 5,843.1 um2
     - n/a
   * - ``ldec_top_eco``
     - +140.5 ps
     - +13.2 ps
     - 1.15%
     - 423.9 mW
     - 5,850.7 um2
     - 0% resized, 0.32% added (130 cells), 0 moved

From ``make measure`` (base, 770 MHz) and ``make measure-eco800``
(revision, 800 MHz) in this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco800
   * - Flat setup, SS
     - +98.3 ps
     - +49.6 ps
   * - Flat hold, FF, func / shift
     - +4.8 ps / +3.6 ps
     - +5.5 ps / +5.5 ps
   * - Per-placement table, worst inside hold / boundary hold, FF
     - +5.2 ps / +26.8 ps
     - +5.5 ps / +26.8 ps (64 entries, none negative; setup inside +49.6 ps, boundary +234.0 ps)
   * - Insertion, slice flops
     - 465.1 to 500.4 ps
     - 465.1 to 500.4 ps
   * - Insertion, top flops
     - 499.0 to 529.8 ps
     - 499.0 to 529.8 ps
   * - Insertion, axil_clk
     - 473.8 to 477.2 ps
     - 473.9 to 477.2 ps
   * - Skew over both levels
     - 64.7 ps
     - 64.7 ps
   * - SLVT share, slice / top
     - 0% / 0%
     - 0% / 0%
   * - Slice utilization
     - 52.07%
     - 52.12%

These equal the figures of the earlier records, and the reports of both
measurements equal those of the earlier build folder line for line.
signoff/pending was empty at the release commit and is empty after the
run.

Not run or open
---------------

* No plain ``--record`` pass of ``make signoff`` ran in this checkout; the
  release runs made every check of one, and the record check on top of
  it.
* Flat hold at the top's input-port ends is only bounded (above +6.5 ps
  at FF), because the flat report lists 20 ends per group
  (runs/eco-rounds.rst).
* Figures that rest on the SRAMs' typical-only timing and power views are
  estimates, as each sign-off report notes.
