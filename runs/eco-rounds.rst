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
   * - ldec_top, round 2
     - +133.8 / 0
     - +3,859.9 / 0
     - +13.1 / +13.1
     - 0 (0.00%)
     - 0 (0.00%)
     - 130 (0.32%)
     - 0 (0.00%)
   * - ldec_top, rounds 1 and 2
     - 
     - 
     - 
     - 0 (0.00%)
     - 0 (0.00%)
     - 130 (0.32%)
     - 0 (0.00%)

The slice has 44,113 frozen instances and the top 41,001 (standard cells
and macros, without fill, decap and tap cells). The slice's single round is
also its total. The top's worst hold at FF in the table is a scan link
(``u_lat_merge`` ``skid_beat[256]`` ``SI``), which round 2 does not touch;
its input-port ends are given in the round's section. No round swapped a cell to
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

Flat timing after round 1
-------------------------

Flat timing of the revision at 800 MHz, read after the first round of
each level, decided the next round. It ran twice: first on the rounds'
final databases with the flow's parasitics, and then in clean rebuild 2
on the sign-off runs' databases and parasitics (``make measure-eco800``,
runs/clean-rebuild-2.rst), whose figures are given here.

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
(+4.8 ps), and the next top end is ``u_ref_route.port_data[103]`` at
+6.3 ps. That decided a second top round.

Top, round 2
------------

Paths read: the flat hold report of ``make measure-eco800`` (shift, FF)
and, on round 1's database, every path from an input port under 30 ps of
hold at FF in the top alone, read in a session at FF with the round's
parasitics.

Cause: the top alone reads ``port_data[195]`` at +21.9 ps, 18.3 ps above
flat timing. Both count the minimum input delay of 0 from the mean clock
arrival at the port registers, but flat timing takes that mean over the
slices' port registers as well, whose clock arrives earlier than that of
the top's own input registers under ``clock_flops_*`` (274.3 against
333.1 ps at FF on the path above). The margin that the top alone shows
at its input registers is therefore about 18 ps larger than the chip
will see with its drivers balanced to the same root.

Change: ``eco/ldec_top/round2.tcl`` runs at FF alone (with SS loaded too,
the divided clock would take the slow latency up to the divider at FF)
and puts one ``HB1xp67`` delay cell in front of each input-port end under
30 ps of hold there, where the end keeps at least 200 ps of setup at FF.
130 ends qualified and all were mended: 98 ``s_ref_data``, 18 AXI4-Lite
(``s_axil_awaddr``, ``s_axil_wdata``, ``s_axil_araddr``), 7
``s_bits_tdata``/``tlast``/``tvalid``, 6 ``s_hyp_data`` and 1
``s_mv_data``. Only the new cells and their nets were placed and routed
again (256 nets, 0 router violations). The clock tree signature is
unchanged, and the equivalence tool proved the revision's netlist equal
to the frozen one (``make eco-top``).

Figures before and after, flow timing (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
   * - func setup at SS, WNS / TNS
     - +133.8 / 0
     - +133.8 / 0
   * - shift setup at SS, WNS / TNS
     - +3,859.9 / 0
     - +3,859.9 / 0
   * - worst hold at FF, func / shift (a scan link)
     - +13.1 / +13.1
     - +13.1 / +13.1
   * - worst input-port end at FF, top alone (shift)
     - +20.3 (``s_ref_data[241]``)
     - +30.0 (``s_bits_tdata[204]``, not mended)
   * - ``s_hyp_data[195]`` into ``port_data[195]`` at FF, top alone
     - +21.9
     - +38.5
   * - cells added
     - 0
     - 130 (0.32%)

The input-port figures come from an own session on each round's database
(setup of the round script, shift constraints, FF), listing every path
from an input port under the bound.


After round 2
-------------

The revision top's whole sign-off run 2 (runs/ldec_top_eco-signoff-2.rst)
passed: setup +140.5 ps at SS, hold +13.2 ps at FF (the scan link of the
table above), frozen 5 of 5 with ``cells_added`` 130, and both ECO goals
(0% resized, 0.317% added or moved). ``make measure-eco800`` then ran on
that run's database and parasitics with the slice revision's run of clean
rebuild 2:

.. list-table:: Flat timing of the revision, worst slack (ps)
   :header-rows: 1

   * - Figure
     - After round 1 (clean rebuild 2)
     - After round 2
   * - setup, func SS
     - +49.6
     - +49.6
   * - hold, func FF
     - +5.5
     - +5.5
   * - hold, shift FF
     - +3.6 (``u_hyp_route.port_data[195]``)
     - +5.5 (an SRAM input inside a slice)
   * - per-placement table, inside hold / boundary hold, FF
     - +5.5 / +26.8
     - +5.5 / +26.8
   * - insertion, slice flops / top flops / axil_clk
     - 465.1–500.4 / 499.0–529.8 / 473.9–477.2
     - the same
   * - skew, both levels
     - 64.7
     - 64.7
   * - SLVT share, slice / top
     - 0% / 0%
     - 0% / 0%

The 20 worst clk ends of flat hold at FF are now SRAM write-data inputs
inside the slices (+5.5 to +6.5 ps, ``u_ref_cache`` banks 0, 4 and 6), the
same ends that the slice's own sign-off reads at +5.5 ps, and no top end
is among them. The flat report lists 20 ends a group, so the top's
input-port ends are known only to lie above +6.5 ps there.

No third round
--------------

Neither level gets a third round. Every figure of both revisions meets
its limit with the tree frozen, the thinnest flat hold is the slice's own
SRAM input at +5.5 ps, which the slice keeps by design against the 4 to 6
ps that flat timing reads below the slice alone, and its setup has 49.6 ps
at 800 MHz. Over both rounds the top added 130 cells (0.32%) and the
slice 280 (0.63%), with nothing resized, swapped or moved.

Open
----

* The flat hold figures of the top's input-port ends after round 2 are
  bounded (above +6.5 ps) rather than listed, as said above.
