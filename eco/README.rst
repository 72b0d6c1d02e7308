Timing ECO revisions
====================

Two revisions are made from the frozen 770 MHz layout by timing ECOs on
routed databases. The 800 MHz revision (this folder) starts from the base,
and the 850 MHz revision (eco850/) starts from the 800 MHz revision's final
databases. Neither changes RTL, netlist function, floorplan, macros, pins
or the clock tree, and the disturbance limits below hold over both
together.

800 MHz revision
----------------

The second revision of Sangeang-LDEC runs ``clk`` at 800 MHz (1.25 ns) and
``axil_clk`` at 2.5 ns. It is made by a timing ECO on the routed databases of
the 770 MHz revision, which stay frozen: RTL, netlist function, floorplan,
macros, pins and the clock tree are those of the base. Each level gets at
most three rounds, and every round is one script on the database before it.
A round sizes cells, swaps their Vt or adds buffers, legalizes only the
changed cells, routes their nets again (incremental global route, then
detailed route), places fill and writes the database, DEF, netlist and
parasitics.

Running
~~~~~~~

``make eco`` builds the slice's rounds first, then the slice's views of the
revision (LEF, and Liberty at SS, TT and FF, each corner in a session of its
own), then the top's rounds on those views and the slice's GDS. Every stage
runs at 4 threads and is redone when the content of its inputs changes, or
when the base stage it starts from was rebuilt. The outputs lie under
``build/eco``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``LEVEL/roundN``
     - the round's database, DEF, netlist, SPEF and GDS, its edits
       (``eco1.edits``), timing in each mode at each corner
       (``func_SS.figures`` and the reports beside it), the cell counts
       (``disturbance.rpt``) and the SLVT share (``slvt.rpt``)
   * - ``LEVEL/final``
     - the last round's layout, which the sign-off configurations read
   * - ``ldec_slice/views``
     - the slice's abstract and timing views for the top
   * - ``LEVEL/lec``
     - the proof that the revision's netlist equals the frozen one

The sign-off configurations are ``signoff/ldec_slice_eco.toml`` and
``signoff/ldec_top_eco.toml``. They time the 800 MHz constraints
(``constraints/*.func_800.sdc``) with the base's shift-mode constraints,
compare the final netlist with the frozen one (``files.synth``), and hold
the frozen database's logic, ports, pins, outline and clock tree by
``[frozen]``.

The 800 MHz constraints are files of their own rather than a patch applied
to a copy, because sign-off reads the committed constraints from the
project's root and judges the comments on their exceptions there.

Limits
~~~~~~

Over all rounds of a level in both revisions, counted against the frozen
DEF by instance name with ``scripts/eco_disturbance.py``:

.. list-table::
   :header-rows: 1

   * - Change
     - Limit
   * - resized (other drive), swapped to another Vt, or of another function
     - 5% of the frozen instances
   * - added, or moved (other place or orientation)
     - 2% of the frozen instances
   * - SLVT cells (``scripts/slvt_share.py``)
     - 28% of the level's cells

The frozen instances are the standard cells and macros of the frozen DEF.
Fill, decap and tap cells are left out, as they carry no logic and fill is
placed anew in every round. A swap to SLVT counts against both the first
and the third limit. A round's stage fails when a limit is exceeded, and
also when the frozen count is no longer the one that the sign-off goals
divide by, which happens once the base is rebuilt.

A level that the rounds leave unchanged keeps a DEF equal to the frozen
one byte for byte, and sign-off's frozen check refuses such a start
("frozen.start is the final layout itself"). The top's final stage
therefore compares the two DEFs itself and writes
``ldec_top/final/frozen.rpt``: it fails on a missing DEF, passes on equal
ones, and where the DEFs differ it leaves the judgment to sign-off. Since
the top's round 2 (runs/eco-rounds.rst) its DEF differs, sign-off's frozen
check runs on it, and the two ECO goals get their cell counts from it.

``make eco-check-counting`` gives the counting script a missing DEF, a DEF
cut short and one with an unreadable placement, and fails if any of them
is counted.

Trials on a copy
~~~~~~~~~~~~~~~~

A copy of the base's build folder serves for trials: ``make BUILD=FOLDER
eco-slice`` reads the frozen slice there and writes to ``FOLDER/eco``, and
``ECO_TOP_FROZEN=FOLDER/ldec_top`` names another frozen top. Sign-off reads
such a copy with ``-D build=FOLDER``.

850 MHz revision
----------------

The third revision runs ``clk`` at 850 MHz (1.176 ns) and ``axil_clk`` at
2.352 ns, with the setup uncertainties of the base (39 and 78 ps) and the
base's shift-mode constraints. At this period the slice misses setup at SS
on the rANS lanes' state update (runs/eco850-rounds.rst), so its rounds
repair setup, where the 800 MHz rounds only added hold margin.

``make eco850`` works as ``make eco`` does, with the outputs under
``build/eco850``. It first reads the 800 MHz slice at the new period with
``eco850/read.tcl`` (``ldec_slice/start/func_SS.paths``: every end under
+30 ps at SS with its cell and wire delay and worst fanout, and the cells
that the most of them share), and reads each round's result the same way.
A round then swaps cells on the failing paths to a faster Vt
(``eco850/lib.tcl``). Every kit cell has the same footprint and pins in
RVT, LVT and SLVT, so a swap moves nothing. The incremental global route
takes the detailed wires off the nets whose pins changed master, and the
detailed router draws them again. SLVT fill joins the level's fill, as the
fill next to an SLVT cell must carry its implant.

``scripts/eco_disturbance.py`` counts each round of this revision after
the 800 MHz rounds, against the frozen DEF, so its total is the total of
both revisions. The sign-off configurations are
``signoff/ldec_slice_eco850.toml`` and ``signoff/ldec_top_eco850.toml``,
with the constraints ``constraints/*.func_850.sdc``, the frozen netlists
in ``files.synth``, the frozen DEFs as ``[frozen]`` start, and the same
goals.
