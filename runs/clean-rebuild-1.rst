Clean rebuild 1
===============

``make signoff`` from a fresh clone at commit c6a8365 with an empty build
folder, 161.5 minutes wall time. Both levels were rebuilt, both whole
sign-off runs (``--record``) passed, and the project's own scripts passed.

.. code-block:: text

    SIGNOFF PASS ldec_slice: 28 passed
    SIGNOFF PASS ldec_top: 29 passed
    measure: PASS   (placements: 64 entries, none negative)
    scan: PASS: 34 chains shifted (and the slice's 4)
    XCHECK PASS after 345 cycles

.. list-table:: ldec_top, before (sign-off 3) and after (this run)
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - Clean rebuild 1
   * - die area
     - 330,288 um2
     - 342,982 um2 (goal at most 350,000)
   * - setup WNS / TNS, func SS
     - +76.2 ps / 0
     - +169.5 ps / 0
   * - hold, func and shift FF
     - +12.1 ps
     - +12.7 ps
   * - IR drop VDD / VSS
     - 1.05% / 0.89%
     - 1.12% / 0.85%
   * - DRC violations
     - 0
     - 0
   * - cell area
     - 5,815 um2
     - 5,843 um2

The slice's figures equal those of runs/ldec_slice-signoff-4.rst (52.07%,
setup +98.2 ps, hold +5.2 ps). Flat timing (make measure): setup +98.3 ps
func SS, hold +4.8 ps func FF and +3.6 ps shift FF, TNS 0 everywhere; the
worst inside hold of every slice placement is the slice's own, and the
boundary entries keep at least +26.8 ps of hold. Insertion 465.1 to
500.4 ps to slice flops, 499.0 to 529.8 ps to top flops (plan 450 missed,
limit 595 met), axil_clk 477.2 ps, skew 64.7 ps, SLVT 0%, channels
11.88 um, slice utilization 52.07%. Mutants: top 29 of 30 and 18 of 20,
slice 28 of 30 and 19 of 20, with the survivors of tb/README.rst. Every
output of the rebuild equals the working build's byte for byte, apart from
the GDS write dates (runs/netlist-freeze.rst).
