RTL freeze
==========

The RTL is frozen at commit aa351cd. Later RTL changes need a reason from a
report, a review or a failing test, and the 800 MHz revision changes none.

The last changes before the freeze each came from a run:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - hyperprior queue of eight entries (e49be77)
     - sustained rate 70.6% in the first workload run (runs/bench-workload-1.rst)
   * - shorter fusion, counter and credit paths (71753cd)
     - the placed slice's worst paths, for margin at 800 MHz
   * - commands wait for the AXI4-Lite logic (f937382)
     - the four-state check of the synthesized top took an unknown command
   * - divider free in test mode (f937382)
     - the scan shift simulation saw the divider follow shifted data
   * - packer bytes as registers (f937382)
     - the byte write simulated wrongly after its translation for mutants
   * - spine stage source as a constant (aa351cd)
     - the coverage build of the testbench failed on a run-time evaluation

At the freeze both levels were routed with the frozen RTL, the slice passed
its whole sign-off (runs/ldec_slice-signoff-2.rst), and every group of the
top's sign-off had passed in runs of its own.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
   * - ``ldec_slice``
     - 181.44 x 181.44
     - 32,920.5
     - 177.12 x 177.12
   * - ``ldec_top``
     - 760.752 x 434.160
     - 330,288.1
     - whole die, slices placed in it
