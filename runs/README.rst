Runs
====

One line per run that decided something. Slack is setup slack at the slow
corner with OCV and uncertainty, on ideal clocks before the tree, and on
propagated clocks and extracted wires for a routed run. Hold is at the
slow corner, with the fast one in parentheses where it is worse. Area is
standard-cell area without taps, macros and fill; utilization counts
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - `slice-synth-1 <ldec_slice-synth-1.rst>`_
     - synthesis
     - -158.9 (estimate)
     - -12,758
     - n/a
     - n/a
     - n/a
     - 5,530
     - n/a
   * - `slice-place-1 <ldec_slice-place-1.rst>`_
     - placement
     - +19.3
     - 0
     - -6.5
     - 26
     - not routed
     - 6,749
     - 49.6% (check failed)
   * - `slice-place-2 <ldec_slice-place-2.rst>`_
     - placement
     - +61.5
     - 0
     - -6.5
     - 35
     - not routed
     - 6,932
     - 51.4%
   * - `slice-place-3 <ldec_slice-place-3.rst>`_
     - placement
     - +9.8
     - 0
     - -6.5
     - 9
     - not routed
     - 7,421
     - 52.9%
   * - `slice-place-4 <ldec_slice-place-4.rst>`_
     - placement
     - +80.6
     - 0
     - -6.5
     - not run
     - not routed
     - 7,511
     - 53.2%
   * - `slice-route-1 <ldec_slice-route-1.rst>`_
     - routed, GDS, views
     - +88.1 (extracted)
     - 0
     - +14.6 (FF +6.0)
     - 2
     - 0
     - 7,822
     - 54.2%
   * - `slice-signoff-1 <ldec_slice-signoff-1.rst>`_
     - sign-off in parts
     - +99.3 (sign-off)
     - 0
     - +17.4 (FF +4.3)
     - n/a
     - 0
     - 7,822
     - 54.2%
   * - `slice-lec-1 <ldec_slice-lec-1.rst>`_
     - equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-route-1 <ldec_top_clock_route.rst>`_ (placed slice views)
     - routed
     - +207.2 (extracted)
     - 0
     - -14.3 (SS)
     - 118 edges
     - 0
     - 5,682
     - 81.5%
   * - `top-route-2 <ldec_top_clock_route.rst>`_
     - routed, GDS
     - +134.1 (extracted)
     - 0
     - -9.5 (SS)
     - 108 edges
     - 0
     - 5,706
     - 81.5%
   * - `top-route-3 <ldec_top_route_repair.rst>`_
     - routed, repaired, GDS
     - +187.1 (sign-off)
     - 0
     - +33.1 (FF +13.6)
     - 76 edges
     - 0
     - 5,890
     - 81.6%
   * - `top-route-4 <ldec_top_power_grid.rst>`_
     - routed, repaired, GDS
     - +184.9 (flow, extracted)
     - 0
     - +31.6 (FF +12.9)
     - 74 edges
     - 0
     - 5,899
     - 81.6%
   * - `slice-signoff-2 <ldec_slice-signoff-2.rst>`_
     - whole sign-off, PASS
     - +99.3
     - 0
     - +4.3 (FF)
     - 2 edges
     - 0
     - 7,828
     - 54.2%
   * - `top-signoff-1 <ldec_top-signoff-1.rst>`_
     - whole sign-off, 2 items failed
     - +184.9 (flow)
     - 0
     - +12.9 (FF, flow)
     - 74 edges
     - not finished
     - 5,899
     - 81.6%
   * - `top-route-5 <ldec_top_north_ports.rst>`_
     - routed, repaired, GDS; sign-off electrical, lvs, slack, routing
     - +75.0 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 5 edges
     - 0 (router)
     - 5,814
     - 81.5%
   * - `top-signoff-2 <ldec_top-signoff-2.rst>`_
     - whole sign-off from a clean checkout, drc failed (M9.W.5)
     - +75.0
     - 0
     - +11.1
     - 5 edges
     - 32 (M9.W.5)
     - 5,814
     - 81.5%
   * - `slice-signoff-3 <ldec_slice-signoff-3.rst>`_
     - whole sign-off with the mended bench, PASS
     - +99.3
     - 0
     - +4.3 (FF)
     - 2 edges
     - 0
     - 7,828
     - 54.2%
   * - `top-route-6 <ldec_top_m9_straps.rst>`_
     - routed, repaired, GDS (2 um M9); sign-off power, ir, drc
     - +53.8 (flow)
     - 0
     - +34.2 (+18.0 FF, flow)
     - 5 edges
     - 0
     - 5,815
     - 81.5%
   * - `top-signoff-3 <ldec_top-signoff-3.rst>`_
     - whole sign-off, PASS
     - +76.2
     - 0
     - +31.3 (+12.1 FF)
     - 5 edges
     - 0
     - 5,815
     - 81.5%
   * - `slice-signoff-4 <ldec_slice-signoff-4.rst>`_
     - whole sign-off, core sized from the netlist, PASS
     - +98.2
     - 0
     - +12.2 (+5.2 FF)
     - 25 edges
     - 0
     - 7,841
     - 52.07%
   * - `clean-rebuild-1 <clean-rebuild-1.rst>`_
     - ``make signoff`` from an empty build, both levels PASS
     - +98.2 slice, +169.5 top
     - 0
     - +5.2 slice, +12.7 top (FF)
     - 25 edges slice
     - 0
     - 7,841 slice, 5,843 top
     - 52.07% slice
   * - `eco-slice-1 <eco-rounds.rst>`_
     - 800 MHz round 1, 280 hold delay cells, routed, GDS, views
     - +38.6 (flow)
     - 0
     - +12.9 (+6.9 FF, flow)
     - not run
     - 0
     - 7,857
     - 52.1%
   * - `eco-top-1 <eco-rounds.rst>`_
     - 800 MHz round 1, no edits
     - +133.8 (flow)
     - 0
     - +13.1 (FF, flow)
     - not run
     - 0
     - 5,843
     - n/a
   * - `clean-rebuild-2 <clean-rebuild-2.rst>`_
     - four sign-offs: base slice and top PASS, slice revision PASS at 800 MHz, top revision FAIL (frozen and ECO goals, tool rows)
     - +98.2 / +49.5 slice, +169.5 / +140.3 top
     - 0
     - +5.2 / +5.5 slice, +12.7 / +12.7 top (FF)
     - 25 edges slice
     - 0
     - 7,841 / 7,857 slice, 5,843 top
     - 52.07% / 52.12% slice
   * - `eco-top-2 <eco-rounds.rst>`_
     - 800 MHz round 2, 130 hold delay cells ahead of input-port registers, routed, GDS
     - +133.8 (flow)
     - 0
     - +31.7 (+13.1 FF, flow)
     - not run
     - 0
     - 5,851
     - n/a
   * - `top-eco-signoff-2 <ldec_top_eco-signoff-2.rst>`_
     - whole sign-off of the top's revision, SIGNOFF PASS (30 checks)
     - +140.5
     - 0
     - +31.8 (+13.2 FF)
     - not read
     - 0
     - 5,851
     - n/a
   * - `release-trial-1 <release-trial-1.rst>`_
     - ``--release`` on the four configurations in the present build folder: each SIGNOFF PASS, record checks pass
     - +98.2 / +49.5 slice, +169.5 / +140.5 top
     - 0
     - +5.2 / +5.5 slice, +12.7 / +13.2 top (FF)
     - not read
     - 0
     - 7,841 / 7,857 slice, 5,843 / 5,851 top
     - 52.07% / 52.12% slice
   * - `release-1.0 <release-1.0.rst>`_
     - ``make release`` at 960a489 from a new clone with an empty build folder: all four configurations SIGNOFF PASS with the release bars, own scripts pass
     - +98.2 / +49.5 slice, +169.5 / +140.5 top
     - 0
     - +5.2 / +5.5 slice, +12.7 / +13.2 top (FF)
     - not read
     - 0
     - 7,841 / 7,857 slice, 5,843 / 5,851 top
     - 52.07% / 52.12% slice
   * - `eco850-slice-1 <eco850-rounds.rst>`_
     - 850 MHz round 1, 165 cells to a faster Vt, routed, GDS, views
     - +19.7 (flow)
     - 0
     - +13.5 (+6.9 FF, flow)
     - not run
     - 0
     - 7,857
     - 52.12%
   * - `eco850-top-1 <eco850-rounds.rst>`_
     - 850 MHz round 1, no edits
     - +74.8 (flow)
     - 0
     - +31.7 (+13.1 FF, flow)
     - not run
     - 0
     - 5,851
     - n/a
   * - `eco850-signoff-1 <eco850-signoff-1.rst>`_
     - whole sign-off of both 850 MHz configurations, SIGNOFF PASS (29 and 30 checks), make measure-eco850 PASS
     - +27.8 slice, +94.6 top
     - 0
     - +5.5 slice, +13.2 top (FF)
     - not read
     - 0
     - 7,857 slice, 5,851 top
     - 52.12% slice
   * - `release-1.1-trial <release-1.1-trial.rst>`_
     - two trials of ``make release`` with six configurations from new clones, stopped before their end; rebuilt netlists and DEFs equal Release 1.0's, trial 2: the three slices SIGNOFF PASS with the release bars, scan and reset simulations pass, tops not finished
     - not read
     - 
     - not read
     - not read
     - 
     - 
     - 
   * - `release-1.1 <release-1.1.rst>`_
     - ``make release`` at 612db60 from a new clone with an empty build folder, 4 h 59 min 44 s: all six configurations SIGNOFF PASS with the release bars, own scripts exit 0, base and eco800 netlists and DEFs equal Release 1.0's
     - +98.2 / +49.5 / +27.8 slice, +169.5 / +140.5 / +94.6 top
     - 0
     - +5.2 / +5.5 / +5.5 slice, +12.7 / +13.2 / +13.2 top (FF)
     - not read
     - 0
     - 7,841 / 7,857 / 7,857 slice, 5,843 / 5,851 / 5,851 top
     - 52.07% / 52.12% / 52.12% slice
   * - `repairs-signoff-1 <repairs-signoff-1.rst>`_
     - RTL repairs of early job inputs, granted beats at an ENABLE clear and a lane's substream end; new base and both revisions' rounds; sign-off of the three slices, the base top and the 800 MHz top, SIGNOFF PASS; the 850 MHz top's run stopped for time (signed off in repairs-signoff-2)
     - +112.7 / +64.0 / +30.1 slice, +127.7 / +79.0 top
     - 0
     - +5.0 / +6.5 / +6.5 slice, +11.6 / +11.6 top (FF)
     - not read
     - 0
     - 7,890 / 7,922 / 7,922 slice, 5,863 / 5,863 top
     - 52.23% base slice (``make measure``)
   * - `repairs-signoff-2 <repairs-signoff-2.rst>`_
     - the 850 MHz top SIGNOFF PASS; ``measure-eco800`` and ``measure-eco850`` PASS; bench tests for mutants top 20, top 103 and slice 19; the base's two levels signed off again with the first two, SIGNOFF PASS
     - +41.7 top eco850; flat +64.0 / +30.2 (eco800 / eco850)
     - 0
     - +11.6 top eco850; flat +6.4 func, +6.5 shift (both revisions)
     - not read
     - 0
     - 5,863 top eco850
     - 52.32% eco800 and eco850 slice (``make measure-eco800``, ``measure-eco850``)
