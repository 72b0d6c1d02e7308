Runs
====

One line per run that decided something. Slack is setup slack at the slow
corner with OCV and uncertainty, on ideal clocks before the tree. Area is
standard-cell area without taps and macros; utilization counts cells, taps
and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - `slice-synth-1 <ldec_slice-synth-1.rst>`_
     - synthesis
     - -158.9 (estimate)
     - -12,758
     - n/a
     - n/a
     - n/a
     - 5,530
     - n/a
   * - `slice-place-1 <ldec_slice-place-1.rst>`_
     - placement
     - +19.3
     - 0
     - -6.5
     - 26
     - not routed
     - 6,749
     - 49.6% (check failed)
   * - `slice-place-2 <ldec_slice-place-2.rst>`_
     - placement
     - +61.5
     - 0
     - -6.5
     - 35
     - not routed
     - 6,932
     - 51.4%
   * - `slice-place-3 <ldec_slice-place-3.rst>`_
     - placement
     - +9.8
     - 0
     - -6.5
     - 9
     - not routed
     - 7,421
     - 52.9%
   * - `slice-lec-1 <ldec_slice-lec-1.rst>`_
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
