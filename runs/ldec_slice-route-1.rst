ldec_slice route 1
==================

The first run of the slice through the clock tree, routing, fill, GDS and
the views for the top, on the RTL of slice-place-4, with a buffer added
at every port and M2 rails over the M1 rails (see ldec_slice-signoff-1
for both).
Run as ``make slice-check slice-route slice-final slice-views`` from
synthesis on, 2.5 minutes at six threads (the GDS merge takes 35 s of it,
detailed routing 5 s).

Clock tree
----------

The tree is built from BUFx12f, BUFx16f and BUFx24 cells in LVT, with
its wires estimated as M5 (19 ohm/um) rather than the platform's mean of
51 ohm/um, and a skew limit of 40 ps. It has 412 buffers in five to six
levels, 351 of them at the leaves, and every one of the 24 clock gates
drives a subtree of its own. The tree builder reports 213 to 228 ps of
insertion and 14.3 ps of skew without derates. The timer's figures below
carry the 5% derates (early on the earliest flop, late on the latest), so
their spread is wider than the tree's own skew.

.. list-table:: Clock latency at the flops (ps)
   :header-rows: 1

   * - Stage, corner
     - Earliest
     - Latest
     - Mean
   * - tree, before repair, SS
     - 190.4
     - 239.0
     - 213.0
   * - tree, before repair, FF
     - 111.9
     - 146.2
     - 128.6
   * - routed and extracted, SS
     - 176.5
     - 228.6
     - 202.0
   * - routed and extracted, FF
     - 104.7
     - 140.5
     - 122.7

The plan gives the slice 250 ps of insertion at SS. On the same placement
RVT buffers gave 279 to 297 ps in the tree builder's own figures and LVT
buffers 224 to 244 ps, so the tree is built in LVT (SLVT stays unused).

The SRAM clock pins stay on the tree. We first took them off before the
tree and hung them on the register tree afterwards, in three ways:

.. list-table:: SRAMs hung on the register tree (SS, derated)
   :header-rows: 1

   * - Hung on
     - SRAM clock
     - Effect on the flops
   * - the leaf net whose flop is nearest
     - up to 416 ps, 25 fF more on that leaf
     - none
   * - own buffer below the parent of the nearest leaf
     - up to 347 ps
     - none
   * - own buffer one level higher
     - 220 to 280 ps
     - latest flop 344 ps, since the SRAM buffers load that level
   * - (chosen) the tree, as ordinary sinks
     - within the flops' spread
     - none

The tree builder balances the SRAMs with the flops, so the separate macro
tree that clocked SRAMs early in other flows does not appear here.

Repair
------

After the tree the constraints are read again with the tree built, so that
port budgets count from the flops' mean arrival, and setup and hold are
repaired at SS and FF together. Setup aims for 50 ps of slack, the ECO
margin of slice-place-4. Hold aims for 6 ps and pads only the ends that
miss. The kit's delay cells (HB1xp67 to HB4xp67), which the platform bars
with the other ``*xp*`` cells, are freed for hold repair.

Two settings of the first runs cost area. Hold repair by default also
padded ends that met the margin narrowly (1,918 cells for 175 ends at
global route), so the flow now asks it to pad only the ends that miss
(``repair_hold`` in ``tools/layout_hooks.tcl``). A hold margin of 10 ps in
place of 6 doubled the hold cells after the tree. Most hold cells sit at the
1,200 or so port registers: their budget starts at the mean arrival with a
minimum delay of 0, so each needs the derated spread of the tree and its
hold time as wire or cells (about 60 ps at SS). The port buffers that
sign-off asks for supply part of it.

.. list-table:: Hold cells
   :header-rows: 1

   * - Run
     - Delay cells in the routed block
     - Utilization, routed
   * - hold margin 10 ps, all narrow ends padded
     - 4,882
     - 54.4%
   * - hold margin 6 ps, missing ends only
     - 2,410
     - 54.2%
   * - the same, with port buffers
     - 1,863
     - 54.2%
   * - the same, with M2 rails (final)
     - 1,757
     - 54.2%

Routing
-------

Global routing with a 0.25 adjustment on M2 to M6 reached 2 tracks of
overflow on 2 gcell edges after the repair at global route (21.2% usage,
tightest spot 108% at (132.2, 37.6) um). Detailed routing finished with 0
violations. Before the fill, the wires are extracted and timing is
repaired again with routing after each round (``repair_extracted`` in
``tools/layout_hooks.tcl``), because the mean clock arrival that port budgets count
from moves by a few ps once the tree is extracted. In the run before it
was added, the port registers missed hold at FF by 3.0 ps after routing.
The database and DEF are written before the final extraction.

.. list-table:: Figures by stage (ps, SS unless named)
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Setup WNS, TNS
     - Hold WNS SS, FF
   * - placement
     - 41,783
     - 7,599
     - 53.5%
     - +64.4, 0
     - ideal clocks
   * - tree and repair
     - 43,256
     - 7,795
     - 54.1%
     - +72.3, 0
     - +20.3, +6.0
   * - global route and repair
     - 43,579
     - 7,822
     - 54.2%
     - +82.1, 0
     - +0.4 (worst of both)
   * - routed, extracted
     - 43,579
     - 7,822
     - 54.2%
     - +88.1, 0 (FF +373.6)
     - +14.6, +6.0

Cells and area leave out taps, macros and fill. The worst setup paths
after routing run in ``slice_rans_lane`` from ``stage2_slot[0]`` to
``state_a[2]`` and ``state_a[3]`` (+88.1 and +94.1 ps). At 800 MHz they
would keep about 41 ps.

The routed picture is ``build/ldec_slice/final/ldec_slice.png``.

Views
-----

``make slice-views`` writes ``ldec_slice.lef`` and ``ldec_slice_SS.lib``,
``_TT.lib`` and ``_FF.lib`` from the routed database, each corner in a
session of its own, with propagated clocks, extracted wires and the
constraints without ``set_driving_cell``. The first views of this run
were written without wires, because the layout tool's extraction reaches
the timer only through a SPEF, so the views now write and read one.

Equivalence
-----------

``make ci-slice`` passes, with both equivalence steps on the netlist of
global placement. The routed netlist (``final/ldec_slice.v``), port
buffers, tree and hold cells included, was also proved equal to the
synthesized one, register by register, with the same job as the second
step (4 s). No make target runs that proof yet.

Sign-off
--------

The early run on ``place.def`` passes (SIGNOFF PARTIAL, its best verdict)
once the setup uncertainty is 39 ps. The timing and layout runs on the
routed block are in ldec_slice-signoff-1.
