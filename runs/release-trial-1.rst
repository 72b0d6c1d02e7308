Release trial 1
===============

The release bars tried on the present layouts, ahead of Release 1.0. This
is not the release: it ran in the build folder of clean rebuild 2
(runs/clean-rebuild-2.rst) with the top's ECO round 2 added by ``make eco``
(commit 8a44c0c), not from an empty build folder, and it covers the four
configurations. Each ran as ``signoff run signoff/NAME.toml -j 8
--release --out build/signoff_try/release_NAME``, one at a time, beside
``make measure-eco800`` for the first 30 minutes.

.. code-block:: text

    SIGNOFF PASS ldec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ldec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ldec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       20 of 20 items passed        (ldec_slice)
    PASS  record       22 of 22 items passed        (ldec_slice_eco)
    PASS  record       21 of 21 items passed        (ldec_top)
    PASS  record       23 of 23 items passed        (ldec_top_eco)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Wall time
     - Setup, SS
     - Hold, FF
     - Drop (worst rail)
     - Power
   * - ``ldec_slice``
     - 47 min
     - +98.2 ps
     - +5.2 ps
     - 0.44%
     - 50.2 mW
   * - ``ldec_slice_eco``
     - 43 min
     - +49.5 ps
     - +5.5 ps
     - 0.46%
     - 51.4 mW
   * - ``ldec_top``
     - 75 min
     - +169.5 ps
     - +12.7 ps
     - 1.12%
     - 413.6 mW
   * - ``ldec_top_eco``
     - 90 min
     - +140.5 ps
     - +13.2 ps
     - 1.15%
     - 423.9 mW

In release mode each run compared its figures with ``runs/signoff.csv``
(the record check) and passed. The top's levels check passed on the
slice's run of clean rebuild 2; the slices hold no hardened block, so
theirs was not applicable.

Not run
-------

* Release 1.0 itself: ``make release`` from a clean checkout with an empty
  build folder (about five hours: the builds, the four sign-offs one at a
  time, and the own scripts).
