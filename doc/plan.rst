Sangeang-LDEC plan
==================

Sangeang-LDEC is the latent entropy decoder of a learned-video decoder chip. It
turns rANS-coded bitstreams back into INT8 latents, using the previous frame's
latents, warped by motion vectors, and the hyper-decoder's mean and scale as the
probability context. Eight identical slices do the decoding, and a top level
with a central spine feeds them and collects their output. The block is built in
ASAP7 at 770 MHz, and a second revision is raised to 800 MHz by a timing ECO on
the routed databases. Ports, registers, formats and the decoding arithmetic are
in the interface specification (doc/interface.rst); this document gives the
architecture, the floorplan, the clocking and the figures behind them.

Throughput
----------

A 4K frame (3840 x 2160) has a latent grid of 240 x 135 positions at 1/16 of
the resolution, with 128 channels at each, so it carries 4.15 M symbols. At
60 frames per second one stream needs 249 M symbols/s, and the 32 streams of a
decode card need 7.96 G symbols/s.

Each slice has two lanes, and a lane decodes one symbol per cycle. Eight slices
therefore decode 16 symbols per cycle, 12.3 G symbols/s at 770 MHz and
10.5 G symbols/s at the required 85% sustained rate, which covers 42 streams.
With one lane per slice the block would serve about 21 streams, below the 32
required. Three lanes would need 24 hyperprior symbols per cycle, which is
more than the 256-bit hyperprior port carries (16 symbols), so the third lane
could not be fed. ``LANES`` is therefore 2. The RTL takes ``LANES`` from 1 to 3
so that synthesis can count cells at each size, but only 2 is verified.

A 4K frame is 15 stripes of 16 latent columns. A stripe is one job of 135 rows
on one slice, so the slices take the stripes of all streams in turn.

Port bandwidths
~~~~~~~~~~~~~~~

.. list-table:: Port load at full rate (16 symbols per cycle)
   :header-rows: 1

   * - Port
     - Need
     - Load
   * - ``s_hyp_``
     - 16 symbols x 16 bits per cycle
     - 100% of the port, so it must stream without bubbles for 85%
   * - ``s_ref_``
     - 2 KiB per slice per latent row of 1,024 cycles
     - 50%
   * - ``m_lat_``
     - 16 bytes per cycle in whole 256-bit beats
     - 50%
   * - ``s_mv_``
     - 16 words per slice per row
     - 12.5%
   * - ``s_bits_``
     - about 2 bits per symbol, plus one header per chunk
     - about 15%

The hyperprior port is the bottleneck, which is why a slice's hyperprior queue
is deeper than the others (see Flow control).

Slice
-----

A slice decodes one stripe at a time. Lane 0 decodes the even columns and
lane 1 the odd ones, and both lanes work through channels 0 to 127 of their
positions in step, lane 1 exactly one cycle behind lane 0.

.. list-table:: Units of ldec_slice
   :header-rows: 1

   * - Unit
     - Function
   * - ``slice_ref_cache``
     - eight 256x64 banks, one slot per reference row, fill queue and fill writes
   * - ``slice_gather``
     - motion vector queue, address generation, crossbar from 8 banks to 2 lanes x 4 neighbours, bilinear interpolation
   * - ``slice_fuse``
     - hyperprior queue, the 128x64 coefficient SRAM read once per cycle for both lanes, fused mean and scale
   * - ``slice_scale_quant``
     - scale index, per-lane context queue, read of the lane's own 64x256 CDF table
   * - ``slice_rans_lane``
     - bitstream queue, two interleaved 32-bit states, two-cycle update
   * - ``slice_out_pack``
     - latent from residual and mean, whole 256-bit beats with one tag
   * - ``slice_ctrl``
     - configuration commands, job start, busy and error flags

Reference cache
~~~~~~~~~~~~~~~

The format limits a motion vector's vertical reach to rows ``y-3`` to ``y+3`` of
the current row ``y``, bilinear neighbour included. The cache has eight row
slots (row ``r`` in slot ``r mod 8``), so while row ``y`` is decoded seven slots are
read and the eighth is filled with row ``y+4``. A word is placed by
bank ``= {slot[0], column[0], group[0]}`` and address
``= {slot[2:1], column[3:1], group[3:1]}``. The four bilinear neighbours of one
channel group differ in row and column parity, so they always lie in four
different banks, and a clamped neighbour is the same word as its partner.

Each lane gathers once per channel group (eight symbols), and the two lanes use
the same group parity in consecutive cycles. A bank is therefore read by gathers
in at most 2 cycles of 16, and fills take the free cycles. A row of fills is
256 words, 32 per bank, against 1,024 cycles per row, so fills need about 3% of
each bank's cycles.

Pipeline
~~~~~~~~

The front end works on tokens, one channel of one lane per cycle, and issues
them in groups of eight channels with no stall inside the pipeline. A group
issues only when its motion vectors, its hyperprior beat and its reference rows
are present and both context queues have room for everything in flight. The back
end (CDF read, rANS lane, packer) can stall on a missing bitstream word or a
full output, and the 32-entry context queue of each lane decouples it from the
front end.

.. list-table:: Motion vector to lane register, lane 0, no conflict
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - motion vector in the slice's input register
   * - 2
     - address generation
   * - 3
     - bank read
   * - 4
     - read data register
   * - 5
     - crossbar, coefficient read issued
   * - 6, 7
     - interpolation
   * - 8, 9
     - fusion
   * - 10
     - scale index, context queue (bypassed when empty)
   * - 11
     - CDF read
   * - 12
     - lane register holds mean, CDF row and state

The requirement is at most 12 cycles. The motion vector port carries one
position per word, so lane 1's vector arrives a cycle after lane 0's, and lane 1
runs one cycle behind in every step (with the coefficient word delayed by one
register for it). Each lane then meets 12 cycles from its own vector, and the
packer realigns the lanes.

rANS update
~~~~~~~~~~~

The interleaved bitstream fixes each state update at two cycles. The first does
the folded CDF compare (slot ``x[11:0]``, mirrored as ``4095 - slot`` above
``M/2``, against 20 stored boundaries) and selects the symbol, its start and its
frequency. The second does ``freq * x[31:12] + (slot - start)``, a 12 x 20
multiply-add whose result stays below 2^32, and renormalizes by one 16-bit word
when the result is below 2^16. One renormalization is always enough, because
``x[31:12]`` is at least 16. States A and B alternate, so a lane retires one
symbol per cycle.

Top
---

.. list-table:: Units of ldec_top
   :header-rows: 1

   * - Unit
     - Function
   * - ``ldec_clock_reset``
     - divide-by-two register for ``axil_clk`` and ``s_axil_phase``, reset synchronizers
   * - ``ldec_axil_regs``
     - AXI4-Lite slave, registers, table window, commands to the core
   * - ``ldec_bits_split``
     - chunk parsing, per-lane credits, payload beats to their lane
   * - ``ldec_mv_route``, ``ldec_hyp_route``, ``ldec_ref_route``
     - per-slice credits and readies, tagged beats along the spine
   * - ``ldec_lat_merge``
     - whole beats merged eastward, round-robin at each column stage

Every top port is registered at the boundary. In the spine one tagged register
stage serves each column of two slices on every bus.

Flow control
~~~~~~~~~~~~

The shared input ports have flow control per destination, so that a full slice
never holds a port that another slice needs. The port budgets leave a producer
no time to react to a ready in the cycle in which it arrives (a ready leaves the
block at 60% of the cycle, and valid must arrive by 40%), so a producer must
choose its beat from the ready of the previous cycle. The block therefore grants
a beat for slice ``s`` in cycle ``c`` by ``READY[s]`` in cycle ``c-1``, and takes
every beat presented. The top keeps a credit count per slice and queue, takes a
credit when a beat enters the port register and returns it when the slice
empties a queue entry. ``READY[s]`` is a register set from the count after the
current beat, so it reflects every beat up to cycle ``c-2`` of a grant in cycle
``c``. The beats of cycles ``c-1`` and ``c`` are unseen, and the register is set
only when at least three entries remain (those two and one for cycle ``c+1``,
which the register's next value cannot stop).

A slice takes a hyperprior beat every eight cycles, and a beat's credit comes
back about 14 cycles after the slice has taken the beat's last symbol (the
return path through the spine, the ready register and the producer's own
register). With four entries and three of them reserved, the producer could
refill only after three beats had been used, and the slice then waited about
eight cycles in every 24, which the first workload run showed as a sustained
rate of 70.6%. With eight entries the credits cover the loop and the rate is
99.9% (see runs/). The testbench takes both figures on the workload's first
job, 6 rows on all eight slices, from the first latent beat of the last slice
to start to the last beat of the first slice to end. A whole stripe also waits
at its start while rows 0 to 3 are filled through the one fill port, which
this window leaves out.

For the bitstream, ``s_bits_lane_ready`` works the same way in units of a
four-beat chunk, with one more rule: two headers for one lane must be at least
three cycles apart, so that one chunk's reservation is always counted before the
next is granted. A lane empties one beat in at least 16 cycles (one word per
symbol at most), so this costs no throughput.

.. list-table:: Queues per slice
   :header-rows: 1

   * - Queue
     - Entries
     - Grant threshold
   * - motion vectors
     - 4
     - 3 free
   * - hyperprior
     - 8
     - 3 free
   * - fills
     - 4
     - 3 free
   * - bitstream, per lane
     - 4 beats
     - 4 free (one chunk)

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Scan shift
   * - ``clk``
     - port ``clk``
     - 1.2987 ns (770 MHz)
     - 10 ns (100 MHz)
   * - ``axil_clk``
     - divide by 2 from ``clk`` in ``ldec_clock_reset``
     - 2.5974 ns
     - 20 ns

The two clocks have one root, so transfers between them are synchronous and are
timed. A command from the AXI4-Lite registers is taken in the ``clk`` domain on
the ``clk`` edge in the middle of an ``axil_clk`` cycle, where the divider is high,
so that each command acts exactly once. Status goes the other way as levels and
sticky flags.

``rst_n`` and ``axil_rst_n`` are asynchronous inputs. Each is synchronized into
its own domain with asynchronous assertion and synchronous release and then
passes two ordinary registers, so that no live logic sees the asynchronous
assertion between clock edges. All other registers use synchronous resets,
because ASAP7's scan flops have no asynchronous reset. The divider is never held
in reset. It is cleared for one cycle when the synchronized ``axil_rst_n`` is
released, which gives it a known phase after power-up and stretches at most one
low phase, and the AXI4-Lite reset is released only after that clear.

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` and ``test_mode``
are 1, clock gates are forced on and the divider keeps running. The divider and
the reset synchronizers are not scanned. Each slice has four chains and the top
two (one on ``clk``, one on ``axil_clk``), and no chain mixes clocks.

Floorplan
---------

The top is a rectangle with two rows of four slices and a horizontal spine
between them. North-row slices are placed R0 and south-row slices MX, so every
slice's pin edge faces the spine. Channels between slices are at most 12 um and
hold only wires and the supply. The spine holds all top logic: input registers
and the splitter at the west end, the merger at the east end, the AXI4-Lite
registers and the divider at the centre under the north-edge pins, and one
register stage at each column of slices. The top routes to M7 and the slices to
M6, so over a slice the top has only vertical M7, and every horizontal top wire
runs in the spine.

Spine width
~~~~~~~~~~~

At its worst cross-section the spine carries about 1,300 wires (bitstream 261,
motion vectors 65, hyperprior 260, fills 266, merged latents about 290,
configuration, credits and status about 150). M4 has 20.8 tracks per um and M6
15.6, together 36.4 per um. At no more than 60% of them the buses need 60 um,
and the spine's own cells and the clock trunk bring it to about 70 um. The first
global route of the top checks the figure.

Slice outline
~~~~~~~~~~~~~

The slice's macros take 9,091 um2 (8 x 702, 2 x 1,556 and 361). Utilization
counts standard cells, taps, buffers and macros over the core, fill and decap
aside, and is 52%. The trial synthesis gave 38,960 cells and 6,100 um2 of
standard cells per slice, well above the first estimate of 26,000 cells and
4,100 um2, because the queues that flow control and throughput need hold
about 7,000 registers (runs/trial-synthesis-lanes.rst). With about 22% more
area for scan, the tree, taps and repair, the slice first needed
(9,091 + 7,400) / 0.52 = 31,700 um2 of core.

The floorplan now sizes the core from the frozen netlist itself. It counts
the cells at their scan masters' area (7,294.7 um2), adds the 8.63% that taps,
the clock tree, repair and hold buffers added on the earlier outline, and adds
the macros. Over 52% that asks for 32,720 um2. The height is rounded to the
2.16 um macro grid and the width to 0.216 um, which gives a core of
180.36 x 181.44 um and a die of 184.68 x 185.76 um (34,306 um2). The routed
slice then reads 52.07% (17,041 um2 of cells, taps, buffers and macros). The
earlier 177.12 um square core read 54.2% once the RTL had grown to 12,678
registers. The top is 774.6 x 442.8 um (342,983 um2): four slices and three
11.88 um channels across, two slices and the 70.2 um spine high.

.. list-table:: Planned size, corrected by the trial synthesis
   :header-rows: 1

   * - Level
     - First estimate
     - Trial synthesis
   * - slice, cells
     - 26,000
     - 38,960
   * - top, cells (slices as blocks)
     - 15,000
     - 25,461
   * - whole block, cells
     - 223,000
     - 337,000
   * - macros
     - 88
     - 88

Inside the slice the data flows from the spine edge inward and back. The eight
banks form two facing pairs of two-high columns in the half away from the spine,
with their pins facing a channel that holds the crossbar and interpolation. The
coefficient SRAM sits beside the fusion logic, and the two CDF tables lie close
to the spine edge beside their lanes, whose bitstream and output ports are
there. Every macro pin is on its left edge (M4), so macros are flipped to face
the logic that they serve, with halos for pin escape and taps.

Clock tree and power
--------------------

``clk`` enters at the centre of the north edge. A trunk on M7 runs down to the
spine centre and an H-tree along the spine feeds each column's pair of slices at
the midpoint of their pin edges, and the spine's own registers. Port budgets
count from the mean clock arrival at the port registers, because the chip's tree
balances every block's registers to one root, and the 595 ps insertion limit is
the figure it balances to. Insertion is planned at 450 ps at SS, 200 ps from
``clk`` to a slice's clock pin and 250 ps inside the slice, so that the tree that
the 800 MHz ECO freezes keeps 145 ps of margin. The divided clock adds the
divider and a small tree in the spine, within its 714 ps limit. Skew is held
within 100 ps over all flops of both levels.

The built tree misses the 450 ps plan and meets the limit. The trunk from the
north pin crosses the centre channel and a north slice, where no buffer can
stand, so ``clk`` reaches a slice's clock pin about 275 ps after the pin at SS
instead of 200 ps, while the slice's own tree takes about 212 ps instead of
250 ps. On the frozen base this gives 465 to 500 ps to the slice flops, 499 to
530 ps to the top flops and 64.7 ps of skew (runs/clean-rebuild-1.rst). The
800 MHz revision keeps this tree, so its margin to the limit is about 95 ps
rather than 145 ps.

The slice grid has M1 rails and M5/M6 straps, with its supply pins on M6. The top
has M7, M8 and M9 straps and joins the slices from M7. The 2.5% static drop
allowed per rail (15.8 mV at 0.63 V) is shared as 1.0% inside the slice and 1.5%
at the top, because the drops of the two levels add. SRAM power for the drop
analysis is 1.5, 1.8 and 1.0 mW per 256x64, 64x256 and 128x64 macro.

The top is fed from the chip's bumps, 16 um pads at a 48 um pitch in both
directions for each rail: the VSS columns at 8 um from the west edge and every
48 um after, the VDD columns 24 um east of them, and the rows at 24 um from the
south edge and every 48 um after, which gives 144 bumps a rail on the 774.6 x
442.8 um die. The static drop is judged with these bumps as the power sources,
each taken as points on the rail's M9 straps under its pad. M9 is at most 2 um
wide in the kit, so both M8 and M9 run 2 um straps of the two rails in turn,
1 um apart (a strap every 3 um).

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Budget
     - Figure
   * - setup uncertainty, hold uncertainty
     - 3% of each clock's period, 8 ps
   * - OCV
     - 5% early and late, cells and nets
   * - port delays outside the block
     - hyperprior and latent output 40%, motion vectors 45%, bitstream and AXI4-Lite 50%, reference fill 55%
   * - insertion delay
     - 450 ps planned (200 top, 250 slice), 595 ps limit, 714 ps on ``axil_clk``
   * - SLVT
     - none in the base, at most 28% of cells at each level in both revisions
   * - 800 MHz ECO
     - at most 5% of a level's instances resized or swapped, 2% added or moved, three rounds

The base is synthesized and placed without SLVT cells, so the ECO can swap up to
5% of the instances to SLVT and still stay far below the 28% limit. The RTL is
pipelined for 1.25 ns from the start, and every slice boundary is registered, so
that one slice master meets timing in all eight placements after the ECO.
