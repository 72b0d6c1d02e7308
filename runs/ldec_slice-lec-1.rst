ldec_slice equivalence 1
========================

``make slice-lec`` proves the netlist of global placement (scan flops
stitched, repair buffers in) equal to the RTL, with scan enable and test
mode held low and the scan outputs, which the RTL ties low, left out.

The first attempt compared the global-placement netlist with the RTL in
one step. It ran 10 minutes, on more threads than the six we allow, and
gave no answer: no register of the netlist could be paired with one of the
RTL. The record of its own steps that synthesis writes would guide that
pairing, but it describes the synthesized netlist, not the one that layout
changed.

We split the proof in two. The synthesized netlist is proved against the
RTL with the synthesis record, and the layout netlist against the
synthesized one, register by register, since layout keeps every register
and its name. The second step lets the flops have new readers, because
each chain adds one (a scan input); glitches that layout could add on
clocks and resets are therefore not checked there. Both steps now run on
six threads. The checker's messages are in
``tools/logs/ldec_slice-lec-1.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - RTL against the synthesized netlist
     - equivalent, registers free
     - 5 s
   * - synthesized against the global-placement netlist
     - equivalent, register by register
     - 3 s

The shift mode is not proved here.
