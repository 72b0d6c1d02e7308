Clean rebuild 2
===============

The second rebuild from an empty build folder, the first with the 800 MHz
revision in ``make signoff``. The checkout was new and its build folder
empty. The stages were built by ``make slice-final slice-views``, ``make
top-final`` and ``make eco`` at commit 8ff2ed1, and ``make signoff`` was
started at b5b6a04, whose changes touch no stage's inputs, so it reused
them. Every base output equals the frozen one (runs/netlist-freeze.rst):
the slice's netlist and DEF and the top's netlist and DEF have the frozen
SHA-256 sums, and the revision's top DEF equals the base's.

The run went as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - sign-off ``ldec_slice`` (``--record``)
     - SIGNOFF PASS, 28 checks
     - 36 min
   * - sign-off ``ldec_slice_eco``
     - SIGNOFF FAIL: power and ir
     - 36 min
   * - sign-off ``ldec_top``
     - SIGNOFF PASS, 29 checks
     - 90 min
   * - sign-off ``ldec_slice_eco`` again, at bdd36c6
     - SIGNOFF PASS, 29 checks
     - 40 min
   * - sign-off ``ldec_top_eco``, at bdd36c6
     - SIGNOFF FAIL: goals (no ECO figures), frozen open
     - 89 min
   * - ``make measure``, ``scan-sim``, ``xcheck``, ``scan-sim-eco800``
     - all PASS
     - 45 min, beside the sign-offs
   * - ``make measure-eco800``
     - PASS
     - 27 min, beside the top's revision run

The first run of the slice's revision failed power, and ir with it:

.. code-block:: text

    fail  power   period/clk the workload test=workload runs clk at 1.298 ns,
                  and the mode func signs it off at 1.25 ns; pass the bench
                  that period in power.workload
    error ir      the workload's power is not known

The revision's configurations named no workload, so sign-off ran the
testbench at the period of the design description, which is the base's.
Both revision configurations now give ``power.workload = "test=workload
+period_ns=1.25"`` (commit bdd36c6). ``make signoff`` was stopped after the
base top's run had started, so that the top's revision would not run
against a failed slice report. The base top's run finished, and the
remaining steps ran by hand in the order of ``make signoff``: the slice's
revision, the top's revision, then ``make measure-eco800``. The own
scripts that need no revision run (``measure``, ``scan-sim``, ``xcheck``,
``scan-sim-eco800``) ran beside the sign-offs.

Results
-------

.. list-table:: Sign-off, worst figures
   :header-rows: 1

   * - Figure
     - ``ldec_slice``
     - ``ldec_slice_eco``
     - ``ldec_top``
     - ``ldec_top_eco``
   * - verdict
     - PASS
     - PASS
     - PASS
     - FAIL (goals), frozen open
   * - clk period
     - 1.2987 ns
     - 1.25 ns
     - 1.2987 ns
     - 1.25 ns
   * - setup WNS, SS / TNS
     - +98.2 ps / 0
     - +49.5 ps / 0
     - +169.5 ps / 0
     - +140.3 ps / 0
   * - hold WNS, FF
     - +5.2 ps
     - +5.5 ps
     - +12.7 ps
     - +12.7 ps
   * - drop VDD / VSS
     - 0.44% / 0.44%
     - 0.46% / 0.45%
     - 1.12% / 0.85%
     - 1.15% / 0.87%
   * - power, workload
     - 50.2 mW
     - 51.4 mW
     - 413.6 mW
     - 423.9 mW
   * - cell area
     - 7,841.1 um2
     - 7,857.4 um2
     - 5,843.1 um2
     - 5,843.1 um2
   * - resized / added or moved
     - n/a
     - 0% / 0.63%
     - n/a
     - 0% / 0% (own count)
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

.. list-table:: Own scripts
   :header-rows: 1

   * - Figure
     - Base, 770 MHz
     - eco800, 800 MHz
   * - flat setup, func SS
     - +98.3 ps
     - +49.6 ps
   * - flat hold, func FF / shift FF
     - +4.8 ps / +3.6 ps
     - +5.5 ps / +3.6 ps
   * - per-placement table
     - 64 entries, none negative
     - 64 entries, none negative
   * - insertion, slice flops / top flops
     - 465.1 to 500.4 ps / 499.0 to 529.8 ps
     - 465.1 to 500.4 ps / 499.0 to 529.8 ps
   * - insertion, axil_clk
     - 473.8 to 477.2 ps
     - 473.8 to 477.2 ps
   * - skew, both levels
     - 64.7 ps
     - 64.7 ps
   * - SLVT share, slice / top
     - 0% / 0%
     - 0% / 0%
   * - slice utilization, channels
     - 52.07%, 11.88 um
     - 52.12%, 11.88 um
   * - scan shift
     - 4 slice chains, 34 top chains
     - 4 slice chains, 34 top chains
   * - four-state reset check
     - PASS after 345 cycles
     - RTL unchanged

The base's figures equal those of clean rebuild 1. The top's revision has no
edits, so its frozen check stops as the pending row says, and
``make eco-top`` found its DEF equal to the frozen one (``frozen.rpt``, sha256
f2c444d041aa7e15). The same fault leaves the two ECO goals of
``signoff/ldec_top_eco.toml`` without a figure, since ``cells_resized``,
``cells_added`` and ``cells_moved`` come from the frozen check, so the run
ended SIGNOFF FAIL on goals. That goals row was added to ``signoff/pending``
after the run, with the same reason, and the run was not repeated, so no run
has yet shown the top's revision as SIGNOFF OPEN.
``scripts/eco_disturbance.py`` counts 0.00% resized and 0.00% added or
moved.

Not run
-------

* ``signoff run --release`` on any configuration. Release 1.0 needs these
  four runs against the figures that this run recorded.
* A run of ``signoff/ldec_top_eco.toml`` with the goals row in place.
* A single uninterrupted ``make signoff`` with all four sign-offs. The
  steps above ran in its order, partly by hand, after the slice's revision
  failed.
