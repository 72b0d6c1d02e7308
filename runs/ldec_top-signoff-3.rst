ldec_top sign-off 3
===================

The third whole sign-off run of ``ldec_top`` (``signoff run
signoff/ldec_top.toml -j 8 --record``, 70 minutes, 55 of them in drc), on
top-route-6, the layout with 2 um M9 straps of both rails in turn
(runs/ldec_top_m9_straps.rst, commit 5ec4bc6), with the bench of commit
46e1524 and signoff/pending without its drc row (commit f2365ee). It
followed the slice's third whole run (runs/ldec_slice-signoff-3.rst,
SIGNOFF PASS), whose results the top's levels check and drop analysis
read.

.. code-block:: text

    PASS  slack        42 of 42 items passed      (setup +76.2 ps func SS, hold +12.1 ps func FF)
    PASS  electrical   13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed        (VDD 1.05%, 6.62 mV; VSS 0.89%, 5.64 mV)
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed        (lines 100%, branches 99.8%)
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed        (29 of 30, 18 of 20)
    PASS  drc          3 of 3 items passed, 4202 s
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS ldec_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The worst setup path is still ``u_clock_reset.axil_high`` to
``u_core_regs.start_pending[0]`` (+76.2 ps at SS, +75.0 in run 2), and the
worst hold paths are the reference-data input ports into
``u_ref_route.port_data`` (+12.1 ps at FF). The figures went to
``runs/signoff.csv``. Against run 2, setup gained 1.2 ps and hold 1.0 ps,
the drop rose from 0.84% to 1.05% on VDD and from 0.80% to 0.89% on VSS,
and drc's 32 M9.W.5 markers are gone. The mutants' survivors are those of
run 2 (a constant bit in the spine forwarding chain, and two counter bits
of the core registers' statistics).

The project's own scripts on the same layouts: ``make measure``
(build/measure_run6.log) fails only on the slice's utilization (54.24%,
listed in signoff/pending), with the figures of runs/ldec_top_m9_straps.rst;
``make scan-sim`` shifts all 4 chains of the slice and all 34 of the top.
``make xcheck`` was not run again, as neither the RTL nor its bench changed.
In a second checkout (whose build folder held the previous
top), ``make top-final`` at commit 1e16ab2 redid the top's stages from
synthesis on, and the synthesized netlist, the floorplan DEF and the final
DEF and netlist came out byte for byte equal to those of this run.
