Trial synthesis and the lane count
==================================

The slice was synthesized at LANES = 1, 2 and 3 with the project's synthesis
script and the slice's settings (SS, RVT and LVT, functional constraints
with synthesis aimed 50 ps inside the clock), each with two threads, on the
RTL of 23:30 on the day of the first placement. The script differed from
``tools/synth.tcl`` only by passing ``LANES`` as a parameter.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
     - Macros
     - Streams at 85% (4K60)
   * - 1
     - 23,677
     - 7,905
     - 11,257.5
     - 10
     - 21
   * - 2
     - 38,960
     - 12,678
     - 15,270.0
     - 11
     - 42
   * - 3
     - 51,300
     - 16,299
     - 18,860.8
     - 12
     - not fed (the hyperprior port carries 16 symbols a cycle)

The plan's estimate is 26,000 cells and 11 macros per slice. One lane comes
nearest in cells, but it has one CDF table fewer, so ten macros per slice,
and it serves only 21 of the 32 streams that the chip needs. Two lanes is
the only size with the specification's 11 macros per slice (88 in all) and
enough throughput, so LANES stays 2 and the planned size is corrected
instead: about 39,000 cells per slice and 25,000 at the top (runs/
ldec_top_first_placement.rst), about 337,000 cells in all after synthesis.

Most of the difference is registers. The slice's queues (hyperprior eight
beats, bitstream four beats a lane plus the current beat, fills four beats,
context 32 entries a lane) and the packer's half beats hold about 7,000 of
the 12,678 registers, and each of them is there for the flow control of
finding S1 or the throughput of finding R3. Both sizes are within the
specification's limits on cells (52,000 per slice and 30,000 at the top,
twice the planned figures).
