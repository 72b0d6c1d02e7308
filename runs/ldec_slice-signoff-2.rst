ldec_slice sign-off 2
=====================

The first whole sign-off run of ``ldec_slice`` (``signoff run
signoff/ldec_slice.toml -j 8``, commit 365e830 for the layout) failed three
checks of 27:

.. code-block:: text

    FAIL  structure    5 of 6 items passed
            fail unread_input: 32 unread inputs not listed under [[allow]] ...: mv_data[12], ...
    FAIL  coverage     run test=random of ldec_tb does not pass: BENCH FAIL
    FAIL  record       (no runs/signoff.csv yet)

The unread inputs are the motion vector word's slice field and reserved
bits, which the slice ignores by the interface specification; they are now
listed under ``[[allow]]``. Coverage failed because the simulator's
coverage build evaluated the constant ``source()`` of ``ldec_spine_forward``
at run time inside its ``always_ff``, so a spine column register took the new
value of its source column and 9 of 10 runs failed in that build only (a
40-line bench of the module alone shows it). The source is now a
``localparam`` of the stage, which gives the same logic. The second run was
made with ``--record`` at commit aa351cd (RTL) on the same layout:

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS ldec_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold slack (worst corner)
     - +99.3 ps, +4.3 ps (FF)
   * - clock latency (mean), skew
     - 201.6 ps, 20.6 ps
   * - synthesized cells, placed cells
     - 38,806, 43,688
   * - utilization
     - 54.2%
   * - power at SS, static drop
     - 50.1 mW, 0.43%
   * - mutants caught (all, control)
     - 93.3%, 95.0%
   * - DRC violations
     - 0

The utilization is above the specification's 52% and stands in
``signoff/pending`` as a project item; sign-off itself does not judge it.
The figures are in ``runs/signoff.csv``.
