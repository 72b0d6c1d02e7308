Sangeang-LDEC integration
=========================

Sangeang-LDEC is the temporal-context latent entropy decoder of the
learned-video decoder chip. It is delivered as one hard block, ``ldec_top``,
built in ASAP7. The block holds eight instances of one hardened slice
(``ldec_slice``) in two rows of four, with a 70.2 um spine between the rows
that carries all top-level logic. The north row is placed R0 and the south
row MX, so that every slice faces the spine with its pin edge. Slice ``s``
is the instance ``g_column[s/2].g_row[s%2].u_slice``, columns counted from
the west and row 0 in the north.

Two revisions are handed over. The base revision runs ``clk`` at 770 MHz.
The 800 MHz revision (``eco800``) is made from the base's routed databases
by a timing ECO that only sizes cells, swaps their Vt and adds buffers. Its
netlist function, outline, pins, macros and clock tree are the base's
(800 MHz revision, eco/README.rst). Ports, registers and the decoding itself
are given in the interface specification (doc/interface.rst).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Source
   * - ``ldec_slice``
     - 184.68 x 185.76
     - 180.36 x 181.44
     - slice sign-off 4 (runs/ldec_slice-signoff-4.rst)
   * - ``ldec_top``
     - 774.576 x 442.8
     - whole die, slices placed in it
     - final DEF of the base top (``build/ldec_top/final/ldec_top.def``)

The top's die is four slice columns 196.56 um apart, with 11.88 um channels
that hold only wires and the supply, and two slice rows with the spine
between y = 185.76 and 255.96 um. The top routes signals on M2 to M7 and the
slice on M2 to M6. Over a slice the top has only vertical M7, and every
horizontal top wire runs in the spine.

Pins
----

The counts below were taken from the base top's final DEF. The 800 MHz
revision keeps them, since its top round left the layout unchanged (800 MHz
ECO rounds, runs/eco-rounds.rst).

.. list-table:: Signal pins of ldec_top
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M7
     - 457
     - ``clk``, ``rst_n``, ``axil_rst_n``, ``s_ref_*`` (277), ``s_axil_*`` (107, ``s_axil_phase`` included), ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (34 each)
   * - west
     - M4 (362), M6 (254)
     - 616
     - ``s_bits_*`` (275), ``s_mv_*`` (73), ``s_hyp_*`` (268)
   * - east
     - M4 (162), M6 (113)
     - 275
     - ``m_lat_*``

``clk`` stands at the centre of the north edge (x = 387.28 um), 0.16 um wide
to match the M7 trunk that leaves it. The other north pins lie between
x = 282.7 and 516.1 um. The AXI4-Lite, reset, scan and test pins lie within
100 um of the centre and the fill port's within 240 um. They are spread at
least 0.384 um apart (six M7 tracks), none stands within 0.3 um of an M7
supply strap, and no north pin but ``clk`` stands over a channel. The west
pins lie between y = 196.1 and 250.1 um and the east pins between
y = 216.7 and 239.0 um, inside the spine and clear of its M6 supply straps.

Every input is registered at the boundary and every output comes from a
register. Timing assumes a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output. A north port's wire runs 182 to 185 um on M7 over a
north slice, where no buffer can stand. With that driver the north inputs
meet the 0.32 ns slew limit at every corner (top_fix5 in
runs/ldec_top_north_ports.rst), and the chip must drive them at least as
strongly.

The slice has 1,220 signal pins on its spine edge (726 on M3 and 494 on M5)
and its supply pins on M6, as its abstract (``ldec_slice.lef``) gives them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Base
     - eco800
     - eco850
     - Scan shift
   * - ``clk``
     - port ``clk``
     - 1.2987 ns (770 MHz)
     - 1.25 ns (800 MHz)
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``axil_clk``
     - ``clk`` divided by two in ``u_clock_reset``, defined on ``u_clock_reset.u_clock_div.u_clock_buffer/Y``
     - 2.5974 ns
     - 2.5 ns
     - 2.352 ns
     - 20 ns

All three revisions keep a setup uncertainty of 39 ps on ``clk`` and 78 ps on
``axil_clk``, a hold uncertainty of 8 ps, and 5% OCV early and late on cells
and nets. In scan shift the setup uncertainty is 300 ps on ``clk`` and
600 ps on ``axil_clk``. Transfers between the two clocks are synchronous and
timed. An AXI4-Lite master on ``clk`` launches and samples only on the edges
at which ``s_axil_phase`` rises (interface specification, Clocks and
resets).

The chip's clock tree must balance this block's flops to the same root as
those of the hyper-decoder and the synthesis network. The port budgets count
from the mean clock arrival at the port registers and hold only when the
neighbours' registers see the same arrival. Inside the block, ``clk`` runs
from the north pin 185 um down the centre channel on M7 to three roots in
the spine (one for each half of an H-tree, one for the divider), and the
H-tree taps feed each column's two slices and the top's flops near them. The
trunk crosses the centre channel and a north slice and cannot carry a
buffer, so the chip's driver at the ``clk`` pin sets part of the insertion.
With the ``BUFx4_ASAP7_75t_R`` that the constraints assume, the trunk took
105 to 130 ps to the roots' outputs at SS (runs/ldec_top_route_repair.rst).

.. list-table:: Insertion delay and skew at SS
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - eco800
     - eco850
   * - ``clk`` to slice flops
     - 595 ps
     - 454.0 to 482.8 ps, mean 468.9
     - 454.0 to 482.8 ps, mean 468.9
     - 454.0 to 482.8 ps, mean 468.9
   * - ``clk`` to top flops
     - 595 ps
     - 480.3 to 516.7 ps, mean 496.5
     - 480.3 to 516.7 ps, mean 496.5
     - 480.3 to 516.7 ps, mean 496.5
   * - ``axil_clk`` to its flops
     - 714 ps
     - 465.9 to 469.4 ps
     - 465.9 to 469.4 ps
     - 465.9 to 469.4 ps
   * - skew over the flops of both levels
     - 100 ps
     - 62.6 ps
     - 62.6 ps
     - 62.6 ps
   * - slice clock pin to slice flops
     - 250 ps planned
     - 200.3 ps, 23.1 ps skew (slice sign-off)
     - 200.3 ps, 23.1 ps skew (800 MHz slice sign-off)
     - 200.3 ps, 23.1 ps skew (850 MHz slice sign-off)

The figures come from ``make measure`` (runs/repairs-signoff-1.rst) and
``make measure-eco800`` and ``measure-eco850`` (runs/repairs-signoff-2.rst),
on the repaired layout's sign-off runs' databases and parasitics (Own
measurements, doc/measurements.rst), and the last row from the figure
``clock_latency_ns`` of each slice's sign-off run at SS.
Both revisions keep the base's tree: the sign-off runs of both levels'
revisions passed their frozen clock tree checks with 0 changes
(runs/repairs-signoff-1.rst and -2). The clock reaches a slice's clock pin
270.8 to 273.5 ps after ``clk`` (the unbuffered trunk and the H-tree), and
its flops 196.4 to 196.5 ps later on average (the same three measurements).

Port budgets
------------

A budget is the share of its clock's period taken outside the block, applied
as the maximum input or output delay from the mean clock arrival at the port
registers. The minimum delays are 0. The figures come from the constraints
(``constraints/ldec_top.func.sdc``, ``.func_800.sdc``, ``.func_850.sdc``
and ``.shift.sdc``) and the sign-off limits (``signoff/ldec_top.limits.toml``,
``signoff/ldec_top_eco.toml``, ``signoff/ldec_top_eco850.toml``).

.. list-table:: Port delays outside the block, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Base (ps)
     - eco800 (ps)
     - eco850 (ps)
   * - ``s_hyp_*``, ``m_lat_*``
     - ``clk``
     - 40%
     - 519.5
     - 500.0
     - 470.4
   * - ``s_mv_*``
     - ``clk``
     - 45%
     - 584.4
     - 562.5
     - 529.2
   * - ``s_bits_*``, ``s_axil_phase``
     - ``clk``
     - 50%
     - 649.4
     - 625.0
     - 588.0
   * - ``s_ref_*``
     - ``clk``
     - 55%
     - 714.3
     - 687.5
     - 646.8
   * - ``s_axil_*`` but ``s_axil_phase``
     - ``axil_clk``
     - 50%
     - 1,298.7
     - 1,250.0
     - 1,176.0
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 32
     - ``clk``
     - 10%
     - 129.9
     - 125.0
     - 117.6
   * - ``scan_in[33]``, ``scan_out[33]``
     - ``axil_clk``
     - 10%
     - 259.7
     - 250.0
     - 235.2

In scan shift every port keeps its functional share of the shift clocks
(10 ns, and 20 ns on ``axil_clk``), and the scan and test ports take 50%.
The scan ports carry nothing in functional operation, and the slices' chain
outputs run unregistered to the north edge, which is why they get a tenth of
the period outside. The resets are bounded by one ``clk`` period from the
port to their synchronizers, without the clock's latency, and have no hold
check.

These budgets leave a producer no time to act on a ready in the cycle in
which it arrives, so a producer chooses its beat for a slice from that
slice's ready of the previous cycle (interface specification, Flow control
per destination).

Inside the top each slice port faces a spine register, and the slice's own
constraints give each side half of the period.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Minimum low time
     - Release
   * - ``rst_n``
     - spine, stream ports, slices, core registers
     - 4 cycles of ``clk``
     - top core on the fourth ``clk`` edge after ``rst_n`` rises, slices two edges later
   * - ``axil_rst_n``
     - AXI4-Lite slave and its registers
     - 4 cycles of ``axil_clk`` (8 of ``clk``)
     - at most 16 ``clk`` edges after ``axil_rst_n`` rises

Both resets are asynchronous and active low, and their minimum low times
count cycles of a running ``clk``. Each is synchronized into its own domain
with asynchronous assertion and synchronous release, and passes two further
registers. Both must be asserted at power-up. The divider that makes
``axil_clk`` is never held in reset. It is cleared for one cycle when the
synchronized ``axil_rst_n`` is released, which stretches at most one low
phase, and the AXI4-Lite logic leaves reset after that clear.

After a core reset every stream source must be flushed and positioned at the
start of a job (the bitstream at a chunk header) before software sets
``CTRL.ENABLE``, because every stream ready stays low until then.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``4*s+c`` (0 to 31)
     - ``clk``
     - chain ``c`` of slice ``s``
   * - 32
     - ``clk``
     - the top's ``clk`` flops
   * - 33
     - ``axil_clk``
     - the top's ``axil_clk`` flops

In shift mode ``scan_en`` and ``test_mode`` are high, every clock gate is
forced open and the divider keeps running. Chain 33 therefore shifts at half
the rate of the others. The divider, the ``s_axil_phase`` register and the
reset synchronizers are not scanned. In test mode the divider is never
cleared, so ``axil_rst_n`` must have been released once with ``test_mode``
low before a scan test. ASAP7's scan flops have only an inverted output, so
a chain can invert its data. The chains, their lengths and their polarity
follow from the hand-off netlists, which the project's shift simulation
(``make scan-sim``, ``scripts/scan_shift.py``) traces. In functional mode
both controls must be held low.

Power
-----

The block has one supply (VDD and VSS), 0.63 V at SS. The top's supply pins
are its M9 straps, 2 um wide over the whole die height. The VSS straps are
centred at x = 2 um and every 6 um after, and the VDD straps 3 um east of
them, 129 straps a rail with the two rails 1 um apart. M8 runs the same way
across the die, 2 um straps of the two rails in turn 1 um apart, and ends in
pins on the west and east edges. The grid takes each slice's M6 supply pins
on M7.

.. list-table:: Bumps assumed for the drop analysis
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VSS
     - 8 and every 48 after
     - 24 and every 48 after
     - 144
   * - VDD
     - 24 east of the VSS columns (32 and every 48 after)
     - 24 and every 48 after
     - 144

Each bump is taken as a 16 um pad on the rail's M9 straps under it, which
are three VSS straps under a ground bump and two VDD straps under a supply
bump. The 2.5% static drop allowed per rail (15.8 mV at 0.63 V) is shared as
1.0% inside the slice and 1.5% in the top, because the drops of the two
levels add. The figures below hold for this bump pattern only.

.. list-table:: Power and static drop at SS, sign-off runs of runs/repairs-signoff-1.rst
   :header-rows: 1

   * - Figure
     - Limit
     - Base, 770 MHz
     - eco800, 800 MHz
     - eco850, 850 MHz
   * - slice drop, VDD / VSS
     - 1.0%
     - 0.44% / 0.44%
     - 0.45% / 0.45%
     - 0.47% / 0.47%
   * - top drop, VDD / VSS
     - 1.5%
     - 1.13% / 0.85%
     - 1.15% / 0.88%
     - 1.20% / 0.91%
   * - slice power, workload run
     - none
     - 50.3 mW
     - 51.5 mW
     - 53.6 mW
   * - block power, slices included, workload run
     - none
     - 414.2 mW
     - 424.5 mW
     - 442.1 mW

The workload is the testbench's sustained 4K run (``+test=workload``), at
each revision's period (1.176 ns at 850 MHz). The slices' power at the top
comes from the slice's own sign-off run of the same revision.

Hand-off views
--------------

``make handoff`` writes the views of the three revisions into
``build/handoff/REVISION/LEVEL/`` (``base``, ``eco800`` or ``eco850``,
``ldec_slice`` or ``ldec_top``). It takes them from the built stages and fails when a stage is
not current or a view is missing, rather than running the flow. The only
view it makes is the base top's SPEF, which it extracts from the final
database, since the top's flow writes none. Each folder has a ``MANIFEST``
with the file, its SHA-256, the view and its corner or mode, and the stage
file it was copied from, and a ``README``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner or mode
     - Levels
   * - ``LEVEL.gds``
     - layout, with the kit's cells merged (and, at the top, the slice's layout)
     -
     - both
   * - ``LEVEL.v``
     - routed netlist, scan chains stitched
     -
     - both
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics
     - SS, TT, FF
     - both
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints (eco800 and eco850: ``func_800`` or ``func_850``, and the base's shift mode)
     - func, shift
     - both
   * - ``ldec_slice.lef``
     - abstract
     -
     - slice
   * - ``ldec_slice_SS.lib``, ``_TT``, ``_FF``
     - timing model, one corner a session
     - SS, TT, FF
     - slice

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The kit's extraction rules describe one RC corner. Each level therefore has
one extraction, copied under the three corner names. The top's SPEF covers
the top's own nets up to the slices' pins. Flat timing reads the slice's
SPEF under each of the eight instances (``read_spef -path``), as ``make
measure-flat`` does. The SDC files source the sign-off command's ``sdc.tcl``
for ``at_mean_arrival``, which places the port delays on the mean clock
arrival at the port registers. They cannot be read without it.

In the 800 MHz revision the slice's netlist, layout, parasitics and timing
models are new, and its abstract is the base's, byte for byte. The top's
netlist, layout and parasitics are new as well: they hold the five delay
cells of the top's round 2 ahead of its input-port registers, and its GDS
merges the revision's slice (the hashes in the two revisions' ``MANIFEST``
files).

In the 850 MHz revision the slice's netlist, layout, parasitics and timing
models are new again (27 cells in a faster Vt), and its abstract is the
base's with the SLVT implant layers added as obstructions over the whole
outline. The top's netlist, layout and parasitics are new too (four cells
swapped to LVT), and its GDS merges the 850 MHz slice.

Timing results
--------------

.. list-table:: Worst slack, sign-off runs of runs/repairs-signoff-1.rst
   :header-rows: 1

   * - Level, revision
     - Setup, func SS
     - Hold, FF (func and shift)
     - Run
   * - ``ldec_slice``, base
     - +112.7 ps
     - +5.0 ps
     - sign-off, ``signoff/ldec_slice.toml``
   * - ``ldec_top``, base
     - +127.7 ps
     - +11.6 ps
     - sign-off, ``signoff/ldec_top.toml``
   * - both levels flat, base
     - +112.7 ps
     - +5.0 ps func, +5.0 ps shift
     - ``make measure``
   * - ``ldec_slice``, eco800
     - +64.0 ps
     - +6.5 ps
     - sign-off, ``signoff/ldec_slice_eco.toml``
   * - ``ldec_top``, eco800
     - +79.0 ps
     - +11.6 ps
     - sign-off, ``signoff/ldec_top_eco.toml``
   * - both levels flat, eco800
     - +64.0 ps
     - +6.4 ps func, +6.5 ps shift
     - ``make measure-eco800``
   * - ``ldec_slice``, eco850
     - +30.1 ps
     - +6.5 ps
     - sign-off, ``signoff/ldec_slice_eco850.toml``
   * - ``ldec_top``, eco850
     - +41.7 ps
     - +11.6 ps
     - sign-off, ``signoff/ldec_top_eco850.toml``
   * - both levels flat, eco850
     - +30.2 ps
     - +6.4 ps func, +6.5 ps shift
     - ``make measure-eco850``

Each level's sign-off times the other level through views: the slice with
the top's port budgets, the top with the slice's timing models. Flat timing
links both netlists with each level's parasitics, and reads hold inside a
slice a little below the slice alone. ``placements.rpt`` of each
measurement gives the worst setup at SS and hold at FF of every slice
instance, inside it and across its boundary, in both modes. On the layout
before the RTL repairs (Release 1.1) every one of its 64 entries was
positive in all three revisions. On the repaired layout all 64 entries are
positive in all three revisions too. The worst are, inside a slice and
across its boundary: +112.7 ps and +238.1 ps of setup and +5.0 ps and
+40.2 ps of hold in the base, +64.0 ps and +189.4 ps and +6.4 ps and
+40.2 ps in eco800, and +30.2 ps and +138.1 ps and +6.4 ps and +40.2 ps in
eco850 (runs/repairs-signoff-1.rst and -2).

Typical-only SRAM models
------------------------

The kit's SRAMs (``fakeram_256x64``, ``fakeram7_64x256``,
``fakeram7_128x64``) have timing views at one typical condition (0.7 V,
25 C), which every corner reads with 10% OCV instead of 5%. These figures
rest on them and are estimates:

* The slices' setup and hold on paths into and out of the SRAMs at SS and
  FF, in each slice sign-off and in flat timing. Of the 537 thinnest hold
  ends at FF in the slice's ECO round 1, 18 were SRAM inputs.
* The slice's power and the block's power, of which the SRAMs draw most
  (40.9 of 48.7 mW in an earlier slice layout, runs/ldec_top_route_repair.rst).
* The static drop at both levels. The slice's analysis charges the SRAMs
  1.5, 1.8 and 1.0 mW by the specification, and the top's charges each
  slice the power of the slice's own sign-off.

The slice's timing views model only the paths through its port registers,
which reach no SRAM, and do not rest on them. The kit's SRAMs also have no
layout, and their cells are empty in both levels' GDS.

Open items
----------

* Hold at the top's input-port registers rests on the budgets' minimum
  input delay of 0 at the mean clock arrival. Flat timing lists every end
  under 30 ps of hold at FF (``hold_under30.rpt``). The worst input-port
  ends are these, all at the top's port registers:

  .. list-table::
     :header-rows: 1

     * - Revision
       - func at FF
       - shift at FF
       - input-port ends under 30 ps, func / shift
     * - base
       - +25.4 ps, ``s_hyp_data[229]``
       - +20.8 ps, ``s_hyp_data[229]``
       - 30 / 214
     * - eco800
       - +24.0 ps, ``s_hyp_data[229]``
       - +22.2 ps, ``s_hyp_data[229]``
       - 67 / 163
     * - eco850
       - +24.0 ps, ``s_hyp_data[229]``
       - +22.2 ps, ``s_hyp_data[229]``
       - 67 / 163

  The figures are from ``make measure`` (runs/repairs-signoff-1.rst) and
  ``make measure-eco800`` and ``measure-eco850`` (runs/repairs-signoff-2.rst).
  The 800 MHz round 2 put five delay cells at AXI4-Lite address inputs, and
  the 850 MHz top is the 800 MHz top with four cells swapped to LVT. The
  design's worst hold stays inside the slices (+5.0 ps in the base, +6.4 ps
  in the revisions). Drivers of these ports must give at least the hold
  above, and the base's +20.8 ps in shift is the least.
* The layouts carry no spare cells. The fill and decap cells hold no
  logic, so every functional change after tapeout needs new masks for all
  layers. A change in metal only would need spare gates (a few of each
  common function, with their inputs tied off) and spare flops placed
  across each slice and the spine before routing, and a flow step that
  connects them from an ECO netlist. That would be a change to the frozen
  floorplan and placement, and is left to a later base revision.
* The SRAMs need real macros with layout and timing at every corner, and
  the figures listed above must be measured again with them.
* The parasitics have one RC corner, as the kit gives no others.
* The constraints need the sign-off command's ``sdc.tcl``. At the chip
  level the same budgets must be set against the chip's clock tree.
