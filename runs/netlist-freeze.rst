Netlist freeze of the 770 MHz base
==================================

The base is frozen at commit c6a8365, the commit of the clean rebuild
(runs/clean-rebuild-1.rst), in which ``make signoff`` rebuilt both levels
from an empty build folder and both whole sign-off runs gave SIGNOFF PASS.
The 800 MHz revision starts from exactly these databases. From here the
base's RTL, constraints and flow scripts change only for a reason that a
report, a review or a failing test gives.

Databases
---------

The hashes are those of the clean rebuild. The working build folder, made
from the same content, gave byte-equal files, except that each GDS holds
its write dates (``scripts/gds_same.py`` found every other record equal:
10,398,268 in the slice and 22,287,769 in the top).

.. code-block:: text

    f443eae016f58c4851de9ea453e0c1586aa3dc56f64deebb93b4e594f701e356  ldec_slice/synth/ldec_slice.v
    185d87657827db1ecc5da266faa59ecad894e9c1fb3e37cef2aed7fe0f046ec9  ldec_slice/final/ldec_slice.v
    c9bd3d462868303bbe98b9fbde3d66ff5372a92fe1cc324d3065fb51bd2f2672  ldec_slice/final/ldec_slice.def
    caff82d08156762cdac67a7041f125795f7e242f1827e8969b4b8b9d9f490abe  ldec_slice/final/ldec_slice.gds
    7b51dbc879e46b7eb6a4df2c5c451b128017059b9a6f7632f1690bad4cfaabc5  ldec_slice/layout/route.odb
    9a3d46d0fc165181f8c4c2aea3a35a079c0786f092f27f289b8c2e49a7dfff2f  ldec_slice/views/ldec_slice.lef
    0d288178dc89070202cdc0323bcd29d95b5b2f8d4bb8c9471c608d856d41fcda  ldec_slice/views/ldec_slice_SS.lib
    7029992e0d0808a2f7f1dc31d1fc2340d7886fc1cb21d5300e8b1b8a6fb53f68  ldec_slice/views/ldec_slice_TT.lib
    825929a6c266170af209bde5e447b496ee08efd22eaff04fe2059b5f284a54be  ldec_slice/views/ldec_slice_FF.lib
    6386f76d11fe552d6a64dfca9d0a9e4d0f302e2621543b27df14116cef3f05df  ldec_top/synth/ldec_top.v
    281bbe326e1489202389ac0d187321b319863b3325e3344b40f2fdcc7b1cb2f7  ldec_top/final/ldec_top.v
    f2c444d041aa7e1576baf5f8d007b3448c4ac9ab10e9c6620b36ead99a9aff7b  ldec_top/final/ldec_top.def
    8b92d04f015cedbf50bd454781287bc23d8726edbe6b826d911925b2e79ccd77  ldec_top/final/ldec_top.gds
    5b1766b6c6c468218f0f8062a76c8db0e36d65bdf41721c20e55a48423282563  ldec_top/final/ldec_top.odb

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Utilization
   * - ``ldec_slice``
     - 184.68 x 185.76
     - 180.36 x 181.44
     - 34,306.2
     - 52.07% routed
   * - ``ldec_top``
     - 774.576 x 442.8
     - the die, rows between the slices
     - 342,982.2
     - not judged at the top

Macros and pins
---------------

The slice's macros, by lower-left corner in um, as the floorplan finds and
places them:

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - x, y
     - Orientation
   * - ``u_ref_cache.g_bank[0]``, ``[2]``
     - fakeram_256x64
     - 2.16, 97.2 and 2.16, 140.4
     - FN
   * - ``u_ref_cache.g_bank[1]``, ``[3]``
     - fakeram_256x64
     - 94.5, 97.2 and 94.5, 140.4
     - FN
   * - ``u_ref_cache.g_bank[4]``, ``[6]``
     - fakeram_256x64
     - 73.44, 97.2 and 73.44, 140.4
     - N
   * - ``u_ref_cache.g_bank[5]``, ``[7]``
     - fakeram_256x64
     - 165.78, 97.2 and 165.78, 140.4
     - N
   * - ``u_scale_quant.g_lane[0].u_table``
     - fakeram7_64x256
     - 2.16, 19.44
     - FN
   * - ``u_scale_quant.g_lane[1].u_table``
     - fakeram7_64x256
     - 149.256, 19.44
     - N
   * - ``u_fuse.u_coef``
     - fakeram7_128x64
     - 83.916, 66.96
     - N

The slice has its 1,220 signal pins on the south edge (726 on M3, 494 on
M5, ``clk`` on M5 at the edge's middle). The top places the north row's
slices R0 at y = 255.96 um and the south row's MX at y = 0, in columns at
x = 0, 196.56, 393.12 and 589.68 um (channels of 11.88 um). The top has
457 pins on the north edge (M7), 616 on the west edge and 275 on the east
edge (M4 and M6).

Clock tree
----------

The slice's tree has 397 buffers (311 BUFx12f, 54 BUFx16f, 32 BUFx24) and
reaches its flops 212 ps after the slice's clock pin at SS with 19.1 ps of
skew. The top has its hand-placed trunk and H-tree (13 BUFx12f), 15 delay
buffers and 199 leaf buffers. Flat at SS (make measure in the clean
rebuild): clk reaches slice flops in 465.1 to 500.4 ps and top flops in
499.0 to 529.8 ps (limit 595, plan 450), axil_clk 473.8 to 477.2 ps (limit
714), skew over both levels 64.7 ps (limit 100).

What the freeze does not cover
------------------------------

The bench gained the status counter read-back at commit 92a3caa, before
the freeze, and the measurements their per-placement table at 174d965.
Neither changes a database. Later commits change documents, the ECO and
the hand-off views only.
