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

Flat timing of the revision at 800 MHz (``make measure-flat REVISION=eco800``
on the rounds' final databases with the flow's parasitics, before their
sign-off runs) decided that neither level needs another round. Every path
that the base held thinnest has more margin now:

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Figure
     - Base at 770 MHz (clean rebuild 1)
     - Revision at 800 MHz
   * - setup, func SS
     - +98.3
     - +39.6
   * - hold, func FF
     - +4.8
     - +6.9
   * - hold, shift FF
     - +3.6
     - +6.9
   * - hold across a slice boundary, FF
     - +26.8
     - +26.8 (out of a slice), +46.4 (into a slice)

The worst setup path is still the slice's own (``stage2_base`` to
``state_b``). It lost 58.7 ps, of which 48.7 ps is the shorter period, and
the base figure came from sign-off's parasitics rather than the flow's.
Every placement keeps +39.6 ps inside and at least +205.9 ps across its
boundary. Hold at FF
rose by the slice's delay cells, and the boundary paths, which the top
owns, keep more than 26 ps. A top round would have had nothing to mend, so
the top's revision has no edits, and the rounds end here at one per level.

Open
----

* A whole sign-off of either revision has not been run.
* The top's revision has no change of its own, so sign-off's frozen check
  cannot run on it (pending row, tool:). ``make eco-top`` compares its DEF
  with the frozen one in its place.
