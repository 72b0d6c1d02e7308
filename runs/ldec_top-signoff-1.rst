ldec_top sign-off 1
===================

The first whole sign-off run of ``ldec_top`` (``signoff run
signoff/ldec_top.toml -j 8 --record``) on the layout of
runs/ldec_top_power_grid.rst, the RTL frozen at aa351cd and the slice that
signed off in runs/ldec_slice-signoff-2.rst. A first attempt stopped at
``structure`` on the AXI4-Lite byte address bits and write strobes, which
the interface specification ignores; they were listed under ``[[allow]]``
and the run was started again.

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        13 of 13 items passed
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew12672/A 0.3685 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 235816 cells differ between the GDS and the database:
            FILLER_101_10021 (DECAPx10_ASAP7_75t_R) is not at its place in the GDS ...
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed      (VDD 0.84%, VSS 0.80%)
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed

The run ended ``SIGNOFF FAIL ldec_top: 26 passed; failed: drc, lvs,
electrical``. Levels and goals passed, and the figures were written to
``runs/signoff.csv``. The drc failure is the same stream fault as lvs:

.. code-block:: text

    FAIL  drc          2 of 32 items passed, 5135 s
            fail gds/cells: 235816 cells differ between the GDS and the database ...
            fail rule/ACTIVE.S.2A: 27173 of 'Min. horizontal spacing between ACTIVE ...'
            fail rule/LIG.LISD.S.9A: 408045 of 'Min. vertical spacing between LIG and GATE ...'
            fail rule/M1.A.1: 70142 of 'Min. area of M1 : 504nm2' ...

Every marker lies on the front-end and first-metal layers of the spine's
cells, where the misplaced fill and decap cells overlap the logic.

The slew miss is the input buffer of ``s_ref_data[8]``. The fill port's pins
sit on the north edge between columns 1 and 2, where the slices reach the
die edge, and its buffers in the spine, so each input wire runs about
185 um down the channel, which holds no rows. This bit was routed lower
than its neighbours and its slew reached 0.369 ns against 0.32. A strip of
rows along the north edge for the north ports' buffers, or a higher layer
for these nets, would mend it; neither was tried.

The lvs miss comes from the GDS, not the layout: the stock DEF-to-GDS script
left the fill and decap cells off their places. The top now streams with the
project's own merge (``scripts/merge_gds.py``), with which the slice passes
lvs, but the GDS was not rebuilt and checked before this record. Both items
stand in ``signoff/pending``.
