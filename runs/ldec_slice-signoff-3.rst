ldec_slice sign-off 3
=====================

The third whole sign-off run of ``ldec_slice`` (``signoff run
signoff/ldec_slice.toml -j 6 --record``, 42 minutes), on the slice layout of
runs/ldec_slice-signoff-2.rst, unchanged, with the bench of commit 46e1524:
the power-up reset now opens the AXI4-Lite reset window that any release
opens, so that no AXI4-Lite output is judged before the logic has left
reset (tb/README.rst, random start states). It ran beside a ``--only drc``
run of the top, hence six jobs instead of eight.

.. code-block:: text

    PASS  slack        36 of 36 items passed      (setup +99.3 ps SS, hold +4.3 ps FF)
    PASS  ir           2 of 2 items passed        (VDD 0.42%, VSS 0.43%)
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed        (28 of 30, 19 of 20)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ldec_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every figure equals run 2's; the bench change moved none of them. The
mutants' survivors are the same three notes as before (two clock-gate
mutants and a row-slot value in the gather logic).
