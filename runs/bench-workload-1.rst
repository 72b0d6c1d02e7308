Sustained workload, hyperprior queue
====================================

The first whole testbench run (``signoff run signoff/ldec_top.toml --only
lock,design,bench``, at commit ed8a639) passed every run, but the sustained
4K workload reached only 70.6% of one symbol per lane per cycle, against the
specification's goal of 85%::

    FIGURE sustained_rate_pct 70.6
    FIGURE lat_occupancy_pct 35.3
    BENCH input ports over the job: mv 768 beats 10721 blocked, hyp 6144 beats 5738 blocked, ...

The hyperprior port was blocked in 5,738 cycles of the job, although it is the
only port that runs near its capacity. A slice uses one hyperprior beat every
eight cycles and frees its queue entry after the beat's last symbol. The
credit then takes about 14 cycles to come back as a ready (the slice's output
register, the return stages of the spine, the credit register and the
producer's own register). The top grants a beat only while three entries are
free, so with four entries it could refill a slice only after three of its
beats had been used, and the slice then waited about eight cycles in every 24.

We made the hyperprior queue eight entries deep (``slice_fuse``) and gave the
top's credit counter for it the same depth (``ldec_hyp_route``, with
``ldec_credit`` widened by a parameter). The other queues carry far less than
one beat in eight cycles and keep four entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four entries
     - Eight entries
   * - ``sustained_rate_pct``
     - 70.6
     - 99.9
   * - output port occupancy (%)
     - 35.3
     - 50.0
   * - cycles blocked on ``s_hyp_`` over the job
     - 5,738
     - 2,017
   * - job, cycles
     - 11,911
     - 8,220

The second column is from the testbench's ``+test=workload`` run in
Verilator after the change, built in a scratch folder of the build tree (the
binary that ``make bench`` now builds as ``build/sim/bench/obj/Vldec_tb``),
with ``random`` and ``starve`` passing as well. The
window over which the rate is taken is the testbench's steady state (from the
first output beat of the last slice to start to the last beat of the first
slice to end), so the start of a job, while rows 0 to 3 are filled, is not in
it. The cost is 1,024 flops per slice.
