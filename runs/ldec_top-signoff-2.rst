ldec_top sign-off 2
===================

The second whole sign-off run of ``ldec_top`` (``signoff run
signoff/ldec_top.toml -j 8 --record``, 66 minutes of drc, about 70 minutes
in all), on the layout of runs/ldec_top_north_ports.rst with the supply
nets freed of the kept port nets (commit 3b3a96e). It ran in a fresh
checkout whose build folder started empty: ``make signoff`` there rebuilt
the slice, whose whole run gave SIGNOFF PASS (27 checks, as in
runs/ldec_slice-signoff-2.rst), and the top, whose netlists and DEFs came
out byte for byte equal to the working build's (synthesis, floorplan,
placement, tree, route, repair, final). That first top run was stopped
when grid failed on the fill cells' supply pins (see the commit); the top
was made again with ``make top-final`` and this run followed.

.. code-block:: text

    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed      (setup +75.0 ps, hold +11.1 ps)
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed        (VDD 0.84%, VSS 0.80%)
    PASS  mutants      2 of 2 items passed        (29 of 30, 18 of 20)
    PASS  routing      5 of 5 items passed
    FAIL  drc          3 of 4 items passed, 3956 s
            fail rule/M9.W.5: 32 of 'Max. width of M9 : 2000nm' at (368.00, 217.08)
            in ldec_top, (224.00, 217.08) in ldec_top, (512.00, 217.08) ...
    PASS  levels, goals

The run ended ``SIGNOFF FAIL ldec_top (not signed off): 28 passed; failed:
drc``. The figures went to ``runs/signoff.csv``.

The drc miss is the top's own grid: the M9 straps are 16 um wide, chosen
for the static drop (runs/ldec_top_power_grid.rst), and the kit allows M9
at most 2 um wide. The first run did not show it among its markers, as the
misplaced fill cells filled its report. The fix is more straps of at most
2 um for each bump column, with the drop analysed again; it was not tried
in this session and stands in ``signoff/pending``. The stock deck's fill
and GDS markers of the first run are gone: gds/cells, lvs and the
front-end rules pass with the project's merge.
