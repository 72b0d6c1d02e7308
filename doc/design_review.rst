Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the plan added cases S1 to S5. Each
finding below held for the plan as written and has been fixed in the
specification. The last column names the testbench run (``+test=NAME`` of
``ldec_tb``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With rows ``y-3`` to ``y+4`` in the cache, every slot is in use, so row ``y+5`` waits for row ``y``'s last gather, every slice stalls at each row turn and a waiting fill beat holds ``s_ref_`` for all slices.
     - serious
     - Vertical reach limited to ``y-3`` to ``y+3``; seven slots are read and the eighth is filled with row ``y+4``.
     - ``motion``, ``workload``
   * - R2
     - One slice falls behind, its next fill beat heads ``s_ref_`` and another slice's full lane buffer then holds ``s_bits_``, so neither can move.
     - serious
     - Flow control per destination: a ready per slice on ``s_hyp_``, ``s_mv_`` and ``s_ref_``, and a ready per lane for whole chunks on ``s_bits_``.
     - ``starve``
   * - R3
     - With one tag per 256-bit output beat and a 64-bit word per lane, the merger puts one word in each beat and the block runs at half rate.
     - serious
     - The slice packs whole beats (16 channels of each lane) with one tag, and the merger arbitrates beats.
     - ``workload`` (output occupancy)
   * - R4
     - The spine's buses need about 2,200 tracks where a 60 um spine has 2,187 on M4 and M6.
     - serious
     - Shared tagged buses (about 1,300 wires at the worst cross-section) in a spine of about 70 um at no more than 60% of M4 and M6.
     - first top-level global route, 45.2% of M4 and M6 (runs/ldec_top_first_placement.rst); frozen top's global route, 44.8% of M4 and M6 at the worst cross-section (M4 48.2%, M6 40.8%; ``route_spine_tracks.rpt`` of clean rebuild 1, runs/clean-rebuild-1.rst)
   * - R5
     - Counted from the clock pin, the ``s_ref_`` ready at 55% misses by 130 ps with 550 ps of insertion.
     - serious
     - Budgets count from the mean clock arrival, because the chip balances every block to one root; insertion planned at 450 ps.
     - frozen tree: 465 to 530 ps to the flops of both levels at SS, skew 64.7 ps, port budgets met at sign-off from the mean arrival (``make measure`` and top sign-off in clean rebuild 1, runs/clean-rebuild-1.rst)
   * - R6
     - Skid buffers on every port bit and one stage per slice give about 20,000 top cells against 15,000.
     - moderate
     - One tagged register stage per column of slices; the outline is set from the trial synthesis.
     - trial synthesis (runs/trial-synthesis-lanes.rst)
   * - R7
     - With the divider held in reset by ``axil_rst_n``, the AXI4-Lite domain gets at most one clock edge in reset, so ``BVALID`` stays high.
     - serious
     - The divider is never held; it is cleared for one cycle at the release, and the AXI4-Lite reset is released after that clear.
     - ``reset_axil``, ``reset_both``
   * - R8
     - A long core reset held ``s_axil_phase`` while ``axil_clk`` ran, so the master counted a response twice.
     - serious
     - ``s_axil_phase`` is a copy of the divider with the same next state and clear, never reset by ``rst_n``.
     - assertion in every run
   * - R9
     - A CDF word written in the first cycles after ``rst_n`` is released is broadcast to slices still in reset, lost, and answered OKAY.
     - serious
     - The slave sees the core's reset status, slices included, and answers such writes with SLVERR.
     - ``reset_core``
   * - R10
     - Mirrored as ``4096 - slot``, slot 4095 decodes wrongly when the frequency of +20 is 1.
     - moderate
     - The mirror is ``4095 - slot``.
     - ``r10``
   * - S1
     - A ready leaves the block at 60% of the cycle and valid must arrive by 40%, so the producer acts on the previous cycle's ready. A second beat launched before ready falls then holds the shared port, and back-to-back short chunks outrun ``s_bits_lane_ready``.
     - serious
     - A ready in cycle ``c-1`` grants a beat in cycle ``c``, every presented beat is taken, and room is reserved for the beats that the ready cannot yet see. Headers for one lane are at least three cycles apart.
     - ``random``, ``workload``, ``starve``
   * - S2
     - An asynchronously asserted synchronizer output reaches synchronous logic between clock edges, so flops in live domains can go metastable or see the reset in different cycles.
     - serious
     - Each synchronizer output passes two ordinary registers before it is used; the minimum reset lengths count these cycles.
     - ``reset_core``, ``reset_both``
   * - S3
     - A broadcast table write takes the single port of a decoding slice's CDF table or coefficient SRAM in a cycle in which the lanes read it.
     - serious
     - Table writes are answered with SLVERR and change nothing while any slice is busy, counted from the acceptance of the job start.
     - ``tables``
   * - S4
     - After a core reset alone, a bitstream source that is not reset presents a payload beat, which the splitter takes as a header.
     - serious
     - Stream readies stay low after a core reset until software sets ``CTRL.ENABLE``; the specification requires each source to be flushed and positioned at a job start first.
     - ``reset_core``
   * - S5
     - Lane 1's vector arrives one cycle after lane 0's, so lockstep lanes give lane 0 13 cycles from its vector to its lane register.
     - moderate
     - Lane 1 runs one cycle behind lane 0 with a delayed coefficient word, and the packer realigns the lanes.
     - ``make measure-pipeline``: 12 cycles for each lane
