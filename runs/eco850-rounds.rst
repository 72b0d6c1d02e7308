850 MHz ECO rounds
==================

The 850 MHz revision runs ``clk`` at 1.176 ns and ``axil_clk`` at 2.352 ns.
It is made by the scripts in eco850/ on the final routed databases of the
800 MHz revision (runs/eco-rounds.rst), with ``make eco850`` at 4 threads,
in the working build folder at commit 7bac984. Counts are against the
frozen base DEF, so the totals include the 800 MHz rounds, and are made by
``scripts/eco_disturbance.py``. In its report the 800 MHz rounds come
first, so the slice's "round 2" there is this revision's round 1.

.. list-table:: Rounds (flow timing, ps; changed cells as shares of the frozen instances)
   :header-rows: 1

   * - Level, round
     - func SS WNS / TNS
     - shift SS WNS / TNS
     - hold FF, func / shift
     - resized
     - Vt-swapped
     - added
     - moved
   * - ldec_slice, 800 MHz final at 850 MHz
     - -35.4 / -1,605.2
     - +4,324.3 / 0
     - +6.9 / +6.9
     - 
     - 
     - 
     - 
   * - ldec_slice, round 1
     - +19.7 / 0
     - +4,324.8 / 0
     - +6.9 / +6.9
     - 0 (0.00%)
     - 165 (0.37%)
     - 0 (0.00%)
     - 0 (0.00%)
   * - ldec_slice, total from the freeze
     - 
     - 
     - 
     - 0 (0.00%)
     - 165 (0.37%)
     - 280 (0.63%)
     - 0 (0.00%)
   * - ldec_top, 800 MHz final at 850 MHz
     - +74.8 / 0
     - +3,859.9 / 0
     - +13.1 / +13.1
     - 
     - 
     - 
     - 
   * - ldec_top, round 1
     - +74.8 / 0
     - +3,859.9 / 0
     - +13.1 / +13.1
     - 0 (0.00%)
     - 0 (0.00%)
     - 0 (0.00%)
     - 0 (0.00%)
   * - ldec_top, total from the freeze
     - 
     - 
     - 
     - 0 (0.00%)
     - 0 (0.00%)
     - 130 (0.32%)
     - 0 (0.00%)

The slice has 44,113 frozen instances and the top 41,001. The limits are 5%
resized or swapped and 2% added or moved, over both revisions.

.. list-table:: Vt mix of each level's netlist after its last round (``scripts/slvt_share.py``)
   :header-rows: 1

   * - Level
     - cells
     - RVT
     - LVT
     - SLVT
   * - ldec_slice, 800 MHz final
     - 44,382
     - 38,865 (87.57%)
     - 5,517 (12.43%)
     - 0 (0.00%)
   * - ldec_slice, 850 MHz round 1
     - 44,382
     - 38,760 (87.33%)
     - 5,560 (12.53%)
     - 62 (0.14%)
   * - ldec_top, 850 MHz round 1 (the 800 MHz final)
     - 41,123
     - 39,392 (95.79%)
     - 1,731 (4.21%)
     - 0 (0.00%)

Slice, before round 1
---------------------

``make eco850-slice`` first reads the 800 MHz slice at 1,176 ps with
``eco850/read.tcl`` (``build/eco850/ldec_slice/start/func_SS.paths``). At
SS, 134 ends miss setup, the worst by 35.4 ps, with a TNS of -1,605.2 ps,
and 258 ends are under +30 ps.

* 126 of the 134 start in the rANS lanes: 55 at lane 0's
  ``stage2_base[0]``, 45 at lane 1's ``stage2_base[0]``, 21 at lane 0's
  ``state_read[6]`` and a few at neighbouring bits. They end at
  ``state_a`` and ``state_b`` (92), ``stage2_freq`` (17),
  ``stage2_base`` (9) and ``state_read`` (9). The other 8 are in
  ``u_fuse`` and ``u_scale_quant``, less than 5 ps short.
* The cells shared by the most failing paths are the carry chains of the
  state update, each on 92 to 93 paths: ``_46892_``, ``_46934_``,
  ``_48061_`` and ``_48209_`` (``FAx1``), and the ``AO21``, ``OA21``,
  ``MAJx2`` and ``XOR2x2`` stages in front of them.
* Wire is 1.0% of the failing paths' delay (cell 1,000 to 1,036 ps,
  wire 4 to 18 ps). The paths are 35 to 40 cells deep. The worst stage
  from fanout is ``rebuffer19`` (``INVx2``, fanout 21, 107 ps slew,
  60 ps), on the ``state_read[6]`` paths. Of the 687 cells on the
  failing ends' worst paths, 193 were RVT and 494 LVT. RVT stages such
  as ``remap5283`` (``AO21x1``) and ``_50305_`` (``OA332x1``) take 42 to
  62 ps each.

The cause is logic depth at the cells' threshold, not distance or load,
so a Vt swap is the fix. A swap keeps the footprint and the pins, so no
cell moves. Wire is too small a share for a buffer to pay, and upsizing
``rebuffer19`` would make it wider and move it.

Slice, round 1
--------------

``eco850/ldec_slice/round1.tcl`` takes every end under +20 ps at SS and
swaps the slowest cells of its worst path to the next faster Vt (RVT to
LVT, LVT to SLVT), until the expected gain (20% or 15% of the stage)
covers the end's deficit. Flops, clock gates, delay cells, macros and
clock cells stay. The ends are timed again after each pass, and the round
takes at most ten passes.

.. code-block:: text

   pass 1: 226 ends under 20.0 ps, worst -35.4     84 swaps
   pass 2: 174 ends under 20.0 ps, worst -18.2     40 swaps
   pass 3: 105 ends under 20.0 ps, worst -0.7      15 swaps
   pass 4:  62 ends under 20.0 ps, worst 5.4        6 swaps
   ...
   pass 10:  2 ends under 20.0 ps, worst 18.6       1 swap

It made 167 swaps on 165 cells (two went from RVT to LVT and then to
SLVT): 103 end as LVT and 62 as SLVT. Legalization moved nothing. The
incremental global route took the detailed wires off the 761 nets on the
swapped cells' pins, since their pins changed master, and the detailed
router drew them again with no violation. Hold at FF stays +6.9 ps in
both modes, since the swapped cells are on paths of 1,000 ps. After the
round, 107 ends are under +30 ps and none under +19.7 ps. The next
worst paths start at ``stage2_freq[4]`` and ``stage2_slot[4]``.

.. image:: eco850-rounds-swaps.png
   :width: 400
   :alt: the slice outline and its macros, with the 165 swapped cells

The picture (``make doc-pictures`` at commit 9010c25, from
``scripts/eco_swaps_picture.py``, kept here since doc/ now holds the current
revision's) shows the slice with its eleven SRAMs in grey and the swapped cells as
dots, orange for LVT and red for SLVT. They lie in two groups, lane 0's
state update west of the centre macro and lane 1's east of it.

The revision's netlist is equal to the frozen one (``build/eco850/
ldec_slice/lec``: equivalent, register by register). The abstract's pins
equal the frozen abstract's.

Top, round 1
------------

The top reads the 850 MHz slice's views. At SS its worst setup is
+74.8 ps, and hold at FF is +13.1 ps in both modes, so
``eco850/ldec_top/round1.tcl`` finds no end under +20 ps and makes no
edit. The top's DEF and netlist are the 800 MHz revision's, byte for byte.
Its GDS differs, as it holds the 850 MHz slice. The netlist is equal to
the frozen one (``build/eco850/ldec_top/lec``).

A round fails when legalization moved a cell or a cell was added, since
a swap must do neither. That guard was seen to fail on a copy of the
slice's round 1 with one ``insert_buffer`` after the swaps (run in a
scratch folder outside the checkout, exit 1, "eco850_1: a Vt swap moved
or added a cell").

No second round was needed at either level.
