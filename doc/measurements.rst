Own measurements
================

Sign-off judges each level alone. The targets that fall between the levels,
or that it does not measure, are measured by the project's own scripts, and
``make measure`` runs them all on the newest layout of both levels. Each
script prints its figures as ``FIGURE name value`` lines and a PASS or FAIL
line for each limit, and the run fails when a figure misses its limit or a
script cannot run.

``make measure-data`` takes each level's newest database: that of the
level's own sign-off run with the parasitics it extracted, the final or
routed database with the parasitics that its flow extracted, or an earlier
stage, whose parasitics the layout tool extracts from the wires or estimates
from the placement. Every run names the data that it read.

The base is measured by ``make measure`` at 770 MHz, from the runs of
``signoff/ldec_slice.toml`` and ``signoff/ldec_top.toml`` and the base's
layouts. The 800 MHz revision is measured by ``make measure-eco800`` (the
same as ``make measure REVISION=eco800``) into ``build/measure_eco800``,
from the runs of the two revision configurations and the ECO's final
layouts, with the functional mode timed by ``constraints/ldec_top.func_800.sdc``.
The 850 MHz revision is measured the same way by ``make measure-eco850``
into ``build/measure_eco850``, with ``constraints/ldec_top.func_850.sdc``.
Each flat session at FF also writes every end under 30 ps of hold, in each
path group, to ``reports/flat_MODE_FF.hold_under30.rpt``.

.. list-table:: Own measurements
   :header-rows: 1

   * - Figure
     - Limit
     - Target
     - Script
   * - setup and hold WNS and TNS of the flat design, func and shift, SS and FF
     - WNS at least 0
     - ``measure-flat``
     - ``scripts/flat_timing.tcl``
   * - worst setup at SS and hold at FF of each slice instance, inside it and across its boundary, func and shift
     - at least 0 in every entry
     - ``measure-flat`` (``placements.rpt``)
     - ``scripts/flat_timing.tcl``
   * - insertion delay of clk to slice flops (min, mean, max)
     - 595 ps at SS
     - ``measure-clock``
     - ``scripts/clock_latency.tcl``
   * - insertion delay of axil_clk
     - 714 ps at SS
     - ``measure-clock``
     - ``scripts/clock_latency.tcl``
   * - skew of each clock over the flops of both levels
     - 100 ps
     - ``measure-clock``
     - ``scripts/clock_latency.tcl``
   * - SLVT cells among the standard cells, per level
     - 28%
     - ``measure-slvt``
     - ``scripts/slvt_share.py``
   * - slice utilization
     - 52%, within half a point, routed
     - ``measure-floorplan``
     - ``scripts/floorplan_figures.py``
   * - widest channel between slices
     - 12 um
     - ``measure-floorplan``
     - ``scripts/floorplan_figures.py``
   * - motion vector to lane register, lanes 0 and 1
     - 12 cycles
     - ``measure-pipeline``
     - ``tests/latency/latency_tb.sv``
   * - scan shift through every chain, both levels
     - every bit out after the chain's length
     - ``scan-sim``
     - ``scripts/scan_shift.py``
   * - control outputs known after reset, from an unknown start
     - no X
     - ``xcheck``
     - ``scripts/xcheck.py``

Flat timing links the slice's netlist into all eight instances of the top
and reads each slice's parasitics under its instance. The timer reads the
top's constraints of each mode, so the port budgets count from the mean
clock arrival over the flops of both levels, as they will on the chip. A
name in a parasitics file that the netlist lacks fails the run, because its
net would then be only partly annotated. These sessions run in the open
timer (see tools/README.rst).

One slice master serves all eight placements, so flat timing also sorts
every endpoint's worst path by the slice instance in which it starts and
ends. A path inside one instance counts as inside, and a path with one end in
an instance and the other outside it (a port, the spine or another slice)
counts for that instance's boundary. Each SS session gives setup and each FF
session hold, as ``FIGURE placement INSTANCE MODE CORNER KIND CHECK VALUE``
lines, and ``measure-placements`` gathers them into one table with a row
for each mode and instance. A missing or negative entry fails it, and an
instance without paths of a kind shows ``none``.

The latency of a flop is the late arrival of the rising clock edge at its
clock pin at SS, with the 5% derate, counted from the clk port. Skew is the
spread of these arrivals. SRAM clock pins and the divider's own register,
which is the source of axil_clk, are left out. The run also splits each
slice's latency into the part up to the slice's first clock cell and the
part inside the slice, against the plan's 200 and 250 ps.

The latency bench loads the CDF tables and coefficients into one slice,
starts a job of one row, fills reference row 0 and sends eight hyperprior
beats before the motion vectors of columns 0 and 1, so that only the
pipeline sets the latency. Cycle 1 is the cycle in which a vector is in the
slice's input register, and the count ends in the cycle in which its lane
register holds mean and CDF row.

The scan shift simulation runs the stitched netlists in shift mode after
one release of ``axil_rst_n`` with ``test_mode`` low (see the interface
specification), shifts a pattern through every chain, and allows for the
inversion of ASAP7's scan flops, which have only an inverted output.

Figures that rest on the SRAMs' typical-only timing views are estimates.
