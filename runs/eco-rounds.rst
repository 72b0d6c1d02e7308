800 MHz ECO rounds
==================

The 800 MHz revision is made by the scripts in eco/ on the routed databases
of the base (runs/netlist-freeze.rst), with ``make eco`` at 4 threads. The
first round of each level ran on the databases that the freeze names, built
in the working build folder at commit c6a8365 from the same content as the
clean rebuild. The rounds are counted against the frozen DEF by
``scripts/eco_disturbance.py``.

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
   * - ldec_slice, frozen at 800 MHz
     - +38.6 / 0
     - +4,324.3 / 0
     - +6.1 / +6.1
     - 
     - 
     - 
     - 
   * - ldec_slice, round 1
     - +38.6 / 0
     - +4,324.3 / 0
     - +6.9 / +6.9
     - 0 (0.00%)
     - 0 (0.00%)
     - 280 (0.63%)
     - 0 (0.00%)
   * - ldec_top, frozen at 800 MHz
     - +133.8 / 0
     - +3,859.9 / 0
     - +13.1 / +13.1
     - 
     - 
     - 
     - 
   * - ldec_top, round 1
     - +133.8 / 0
     - +3,859.9 / 0
     - +13.1 / +13.1
     - 0 (0.00%)
     - 0 (0.00%)
     - 0 (0.00%)
     - 0 (0.00%)

The slice has 44,113 frozen instances and the top 41,001 (standard cells
and macros, without fill, decap and tap cells). No round swapped a cell to
SLVT, and the share stays 0% at both levels.

Slice, round 1
--------------

At 800 MHz the frozen slice already meets setup with +38.6 ps in the flow's
timing (``g_lane[1].u_rans.stage2_base`` to ``state_b``, the same path as at
770 MHz), and its port paths keep at least 210 ps. Hold at FF, which the
period does not change, is the thin figure: +6.1 ps in the flow and +5.2 ps
at sign-off, while flat timing reads hold inside a slice a few ps below the
slice alone. The round reads every end under 8 ps of hold at FF (280 ends:
250 scan links between neighbouring flops, 18 port registers and 12 SRAM
inputs) and puts one ``HB1xp67`` delay cell in front of each, about 12 ps at
FF, where the end's setup slack allows it. Only the new cells and their nets
were placed and routed again (559 nets, 0 router violations).

Hold at FF came to +6.9 ps in the flow, not the 8 ps aimed at, because the
router drew some SRAM write-data nets that the round did not touch again
(``u_ref_cache.g_bank[2]`` ``wd_in[32]`` from 30.5 to 25.7 fF, hold from
+10.7 to +6.9 ps). ``signoff run signoff/ldec_slice_eco.toml --only
slack,frozen,equiv,goals`` (own output folder) passed slack (setup +49.5 ps
at SS, hold +5.5 ps at FF, both modes at every corner), frozen (5 of 5) and
equiv; goals failed only because a partial run measures no die area.

Top, round 1
------------

The frozen top meets 800 MHz with +133.8 ps of setup in the flow and
+140.3 ps at sign-off (``m_lat_ready`` to the latent merger's skid valid),
so the round script found no end under its target and changed nothing. The
top's earlier worst path, ``axil_high`` to ``start_pending[0]``, no longer
leads on the rebuilt top. Hold at FF is +12.7 ps at sign-off (``s_hyp_data``
into ``u_hyp_route.port_data``). ``signoff run signoff/ldec_top_eco.toml
--only slack,electrical,frozen`` passed slack and electrical, and frozen
stopped with "frozen.start is the final layout itself", because a round
without edits leaves the top's DEF equal to the frozen one.

No second round
---------------

Flat timing of the revision at 800 MHz decided that neither level gets a
second round. It ran twice: first on the rounds' final databases with the
flow's parasitics, and then in clean rebuild 2 on the sign-off runs'
databases and parasitics (``make measure-eco800``, runs/clean-rebuild-2.rst),
whose figures are given here.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Figure
     - Base at 770 MHz
     - Revision at 800 MHz
   * - setup, func SS
     - +98.3
     - +49.6
   * - hold, func FF
     - +4.8
     - +5.5
   * - hold, shift FF
     - +3.6
     - +3.6
   * - hold inside a slice, FF, both modes
     - +5.2
     - +5.5
   * - hold across a slice boundary, FF
     - +26.8
     - +26.8

The worst setup path is still the slice's own (``stage2_base`` to
``state_b``). It lost 48.7 ps, which is the shorter period. Hold inside
every slice rose by the slice's delay cells to the slice's own sign-off
figure (+5.5 ps, an SRAM write-data input of ``u_ref_cache``), and the
paths across a slice boundary keep more than 26 ps.

The thinnest flat figure, +3.6 ps in shift mode at FF in both revisions,
is not in a slice. It lies on the top's input path from
``s_hyp_data[195]`` through one buffer to ``u_hyp_route.port_data[195]``,
timed with a minimum input delay of 0 from the mean clock arrival at the
port registers. The same path gave the base's worst func hold at FF
(+4.8 ps). The top's own sign-off, which times the slices through their
views, reads its worst hold at +12.7 ps on the same kind of path, and the
flow's parasitics gave +6.9 ps for it. The figure is positive in every view
and rests on the budget's zero minimum delay outside, so the round that
would put a delay cell ahead of such port registers was not run. It is the
candidate for a second top round (Open).

Open
----

* Flat hold at the top's input registers is +3.6 ps at FF in shift mode
  in both revisions. A top round with a delay cell ahead of each such
  register would raise it, and would give the top's revision a change, so
  that sign-off's frozen check could run on it.
* The top's revision has no change of its own, so sign-off's frozen check
  cannot run on it (pending row, tool:). ``make eco-top`` compares its DEF
  with the frozen one in its place.
