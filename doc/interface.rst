Sangeang-LDEC interface
=======================

This document gives what is seen at the ports and registers of ``ldec_top``,
and of ``ldec_slice`` as the top sees it, in enough detail to verify the block
from. The sizing parameter ``LANES`` is 2 throughout. Bit fields are written
``[msb:lsb]``, numbers in hexadecimal carry a ``0x`` prefix, and "cycle" means a
cycle of ``clk`` unless stated otherwise.

Clocks and resets
-----------------

``clk`` runs at 770 MHz (1.2987 ns). ``axil_clk`` is generated inside the block
by dividing ``clk`` by two, so it runs at 385 MHz and its rising edges fall on
rising edges of ``clk``. There are no asynchronous clocks, and every transfer
between the two domains is timed as a synchronous path.

``s_axil_phase`` is the divided clock's phase given at the boundary. It is driven
by a register that has the same next state as the divider, so it is high in
exactly the ``clk`` cycles in which ``axil_clk`` is high. A rising edge of
``axil_clk`` falls on the ``clk`` edge at which ``s_axil_phase`` rises. An
AXI4-Lite master on ``clk`` launches its inputs and samples the block's outputs
on those edges only.

.. list-table:: Resets
   :header-rows: 1

   * - Port
     - Domain it clears
     - Minimum low time
   * - ``rst_n``
     - core: spine, stream ports, slices, core registers
     - 4 cycles of ``clk``
   * - ``axil_rst_n``
     - AXI4-Lite slave and its registers
     - 4 cycles of ``axil_clk`` (8 of ``clk``)

Both resets are asynchronous, active low inputs. Each is synchronized into its
own domain with asynchronous assertion and synchronous release, and then passes
through two more ordinary registers, so that live logic sees both the assertion
and the release only on a clock edge. The internal resets are synchronous. The
core logic of the top leaves reset on the fourth ``clk`` edge after ``rst_n``
rises, and the slices two edges later. The AXI4-Lite logic leaves reset at most
16 ``clk`` edges after ``axil_rst_n`` rises.

The assertion of ``axil_rst_n`` takes longer to reach the AXI4-Lite slave. Its
synchronizer passes it on at once and the next register at the first ``clk``
edge after the fall. The register that carries it towards the ``axil_clk``
domain loads only at a falling edge of ``axil_clk``, which is the second or
third ``clk`` edge. The AXI4-Lite reset follows at the next rising edge of
``axil_clk`` (the third or fourth), and the slave's registers clear at the
rising edge after that, the fifth or sixth ``clk`` edge. At the worst phase the
path takes six ``clk`` edges (three ``axil_clk`` cycles), and the minimum low
time adds one ``axil_clk`` cycle of margin.

The divider is never held in reset, so ``axil_clk`` keeps running through every
reset. When the synchronized ``axil_rst_n`` is released in the ``clk`` domain, the
divider and ``s_axil_phase`` are cleared for one cycle. This realigns the divided
clock (it stretches at most one low phase to two ``clk`` cycles) and gives it a
known value after power-up. The AXI4-Lite reset is released only after this
clear, so the AXI4-Lite logic sees at least two ``axil_clk`` edges in reset with a
known clock. At power-up both resets must be asserted.

In test mode (``test_mode`` high) the divider is never cleared, so that the
``axil_clk`` chain keeps a steady clock while data shifts through the flops
that sequence the resets. Before a scan test, ``axil_rst_n`` must therefore
have been released once with ``test_mode`` low.

A reset of one domain alone clears only that domain:

* ``rst_n`` alone clears the slices, the spine, the stream ports, the core's
  error flags and counters, and ``CTRL.ENABLE``. The tables keep their
  contents. Every stream ready stays low after the reset until software sets
  ``CTRL.ENABLE`` again. The AXI4-Lite slave keeps working. While the core is
  in reset (``STATUS.CORE_RESET`` is 1, which includes the slices' own
  registered reset), writes to ``CTRL``, ``JOB_START`` and ``TBL_DATA`` are
  answered with SLVERR, change nothing and set ``ERROR.REFUSED``.
* ``axil_rst_n`` alone clears the AXI4-Lite slave and the registers that it holds
  (``JOB_ROWS``, ``TBL_ADDR``, the table staging word, ``ERROR.REFUSED``). From
  the sixth rising edge of ``clk`` after ``axil_rst_n`` falls until the AXI4-Lite
  logic leaves reset, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
  ``s_axil_bvalid`` and ``s_axil_rvalid`` are low, and a transaction in progress
  is dropped. A transaction accepted before that edge whose response is not
  taken by that edge is dropped too, with no response, although a write may
  already have taken effect. Decoding goes on.

After any core reset, each source must be flushed and positioned at the start of
a job (the bitstream at a chunk header) before software sets ``CTRL.ENABLE``.
The block cannot tell a leftover beat from a new one.

Stream ports
------------

Flow control per destination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_mv_``, ``s_hyp_`` and ``s_ref_`` have one ready per slice. A producer may drive
valid high with a beat for slice ``s`` in cycle ``c`` only if ``READY[s]`` was high
in cycle ``c-1``. The block takes every beat for which valid is high, so a beat
always transfers in the cycle in which it is presented, and a beat never holds
the port. This lets a producer choose its beat from a registered copy of the
readies. The block reserves room for the beats that it has granted:
``READY[s]`` is high when slice ``s`` has room for at least three more beats
beyond those already accepted, which covers a beat in each of cycles ``c-1``,
``c`` and ``c+1`` around a fall. A beat that arrives for a slice with no room
left (a producer that ignored the rule) is dropped and sets ``ERROR.OVERRUN``.
All readies are low from the third ``clk`` edge after ``rst_n`` falls, and fall
within two cycles of ``CTRL.ENABLE`` being cleared. A beat that ``READY``
granted (``READY[s]`` high in the cycle before) is taken even when ``ENABLE``
has been cleared since. A beat presented while ``ENABLE`` is 0 that ``READY``
did not grant is dropped without a flag, and so is a beat presented while the
core is in reset.

``s_bits_`` is an AXI4-Stream slave. ``s_bits_tready`` is high whenever the core
is out of reset and ``CTRL.ENABLE`` is 1, and stays high through every chunk.
``s_bits_lane_ready[L]`` is high when lane ``L`` has room for a whole chunk of
the longest length (four payload beats). A producer may start a chunk for lane
``L`` (transfer its header) in cycle ``c`` only if ``s_bits_lane_ready[L]`` was
high in cycle ``c-1`` and no header for lane ``L`` was transferred in cycle
``c-2``. Since a chunk is at least two beats long, this means that two headers
for one lane are at least three cycles apart. The readiness counts every chunk
whose header was transferred before cycle ``c-2``.

Ports
~~~~~

.. list-table:: Ports of ldec_top
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, asynchronous, active low
   * - ``axil_rst_n``
     - in
     - 1
     - north
     - AXI4-Lite reset, asynchronous, active low
   * - ``s_bits_tdata``
     - in
     - 256
     - west
     - bitstream chunk beats
   * - ``s_bits_tvalid``, ``s_bits_tlast``
     - in
     - 1 each
     - west
     - AXI4-Stream valid, last payload beat of a chunk
   * - ``s_bits_tready``
     - out
     - 1
     - west
     - AXI4-Stream ready
   * - ``s_bits_lane_ready``
     - out
     - 16
     - west
     - lane ``L`` can take a chunk of four payload beats
   * - ``s_mv_data``
     - in
     - 64
     - west
     - motion vector word, carries its slice
   * - ``s_mv_valid``
     - in
     - 1
     - west
     - motion vector beat present
   * - ``s_mv_ready``
     - out
     - 8
     - west
     - per slice, for the next cycle
   * - ``s_hyp_data``
     - in
     - 256
     - west
     - hyperprior mean and scale, 16 symbols
   * - ``s_hyp_tag``
     - in
     - 3
     - west
     - slice
   * - ``s_hyp_valid``
     - in
     - 1
     - west
     - hyperprior beat present
   * - ``s_hyp_ready``
     - out
     - 8
     - west
     - per slice, for the next cycle
   * - ``s_ref_data``
     - in
     - 256
     - north
     - reference-latent fill, four words
   * - ``s_ref_tag``
     - in
     - 12
     - north
     - slice ``[2:0]``, row slot ``[5:3]``, beat ``[11:6]``
   * - ``s_ref_valid``
     - in
     - 1
     - north
     - fill beat present
   * - ``s_ref_ready``
     - out
     - 8
     - north
     - per slice, for the next cycle
   * - ``m_lat_data``
     - out
     - 256
     - east
     - decoded latents, 32 symbols
   * - ``m_lat_tag``
     - out
     - 17
     - east
     - slice ``[2:0]``, row ``[10:3]``, column pair ``[13:11]``, channel block ``[16:14]``
   * - ``m_lat_valid``
     - out
     - 1
     - east
     - beat present
   * - ``m_lat_ready``
     - in
     - 1
     - east
     - beat taken when valid and ready are high
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - in/out
     - 32 data, 12 address
     - north
     - AXI4-Lite slave on ``axil_clk`` (no ``prot`` signals)
   * - ``s_axil_phase``
     - out
     - 1
     - north
     - phase of ``axil_clk``, timed against ``clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode (both 0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34 each
     - north
     - chains: ``4*s+c`` is chain ``c`` of slice ``s``, 32 and 33 are the top's chains on ``clk`` and ``axil_clk``

Every input is registered at the boundary and every output comes from a
register. Port delays outside the block are 40% of the period for ``s_hyp_`` and
``m_lat_``, 45% for ``s_mv_``, 50% for ``s_bits_`` and ``s_axil_`` (of ``axil_clk``,
except ``s_axil_phase``, which is of ``clk``), and 55% for ``s_ref_``.

Bitstream chunks
~~~~~~~~~~~~~~~~

Each lane has its own substream, carried in chunks. A chunk is one header beat
and then one to four payload beats. ``s_bits_tlast`` is high on the last payload
beat of a chunk and on no other beat.

.. list-table:: Chunk header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - lane, ``2*slice + lane in slice`` (0 to 15)
   * - ``[10:8]``
     - payload beats (1 to 4)
   * - ``[11]``
     - last chunk of this lane's substream for the current job
   * - ``[255:12]``
     - reserved, ignored

A payload beat holds 16 words of 16 bits, word ``j`` in bits ``[16*j+15:16*j]``,
word 0 first. A lane's substream for a job is the words of its chunks in order.

Errors on ``s_bits_``:

* A header for lane 16 or above sets ``ERROR.BITS_LANE``, and its payload beats
  are dropped. Every other lane is unaffected.
* A header whose length is 0 or above 4, a header beat with ``tlast`` high, a
  ``tlast`` before the stated length, or a missing ``tlast`` on the last stated
  beat sets ``ERROR.BITS_FRAME``. The beats from the fault up to and including the
  next beat with ``tlast`` high are dropped, and the beat after it is taken as a
  header. Payload beats already delivered stay delivered.

Motion vectors
~~~~~~~~~~~~~~

.. list-table:: Motion vector word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - column in the stripe (0 to 15)
   * - ``[11:4]``
     - latent row
   * - ``[14:12]``
     - slice
   * - ``[25:16]``
     - ``dx``, signed, 1/16 latent column
   * - ``[35:26]``
     - ``dy``, signed, 1/16 latent row, -48 to 47
   * - ``[63:36]``, ``[15]``
     - reserved, ignored

Each slice takes one vector per latent position, in decode order: row by row, and
within a row columns 0 to 15. The even column's vector of a pair therefore comes
first. A ``dy`` outside -48 to 47 is clamped into that range, and a column or
row that differs from the position that the slice expects is used as if it
matched; both set the slice's ``MV`` error flag.

Hyperprior beats
~~~~~~~~~~~~~~~~

A beat holds 16 symbols, symbol ``i`` in bits ``[16*i+15:16*i]`` with the mean
(signed INT8) in its low byte and the scale (unsigned) in its high byte. For
each column pair of a row, in order, and each channel group ``g`` from 0 to 15,
the slice takes one beat: symbols 0 to 7 are channels ``8*g`` to ``8*g+7`` of the
even column, and symbols 8 to 15 the same channels of the odd column.

Reference fills
~~~~~~~~~~~~~~~

A fill beat holds four 64-bit words of one reference row, word ``i`` in bits
``[64*i+63:64*i]``. Its beat index ``b`` in ``s_ref_tag[11:6]`` places it: column
``b[5:2]``, channel groups ``4*b[1:0]`` to ``4*b[1:0]+3``, word ``i`` holding group
``4*b[1:0]+i``. A 64-bit word holds eight INT8 channels, channel ``8*g+n`` in bits
``[8*n+7:8*n]``. A row is 64 beats in any order.

Each slice takes the reference rows of a job in order, row 0 first, and each
row's 64 beats before the next row's. A fill beat whose row slot is not the
filling row's number modulo 8 is counted but not written, and sets the slice's
``REF`` error flag. A fill beat waits in the slice until its row's slot is
free: row ``F`` is written only while the slice decodes row ``F-4`` or later,
because row ``F-8`` is read up to row ``F-5``.

Decoded latents
~~~~~~~~~~~~~~~

A beat holds 32 decoded INT8 latents: bytes 0 to 15 are channels ``16*k`` to
``16*k+15`` of the even column ``2*j`` of the pair, bytes 16 to 31 the same
channels of the odd column ``2*j+1``, where ``j`` is ``m_lat_tag[13:11]`` and
``k`` is ``m_lat_tag[16:14]``. A beat, once presented, holds its tag and data
until it is taken. Each slice sends its beats in decode order. Beats of
different slices interleave in a free order, with round-robin arbitration at
each column of the spine.

Decoding
--------

Jobs
~~~~

A job decodes one stripe: 16 latent columns over ``JOB_ROWS`` rows. Lane 0 of a
slice decodes the even columns and lane 1 the odd ones. For each row, for each
column pair ``j`` from 0 to 7, both lanes decode channels 0 to 127 of their
position, so a lane decodes ``1024 * JOB_ROWS`` symbols. For one job a slice takes
``16 * JOB_ROWS`` motion vectors, ``128 * JOB_ROWS`` hyperprior beats,
``64 * JOB_ROWS`` fill beats and a substream per lane, and sends
``64 * JOB_ROWS`` latent beats. The vectors, hyperprior beats, fill beats and
substream of a job may reach an idle slice before its ``JOB_START`` and are kept
for that job. The job ends when the last beat has left the slice, and the
slice's busy flag then falls.

Reference and motion
~~~~~~~~~~~~~~~~~~~~

For position (row ``y``, column ``c``) with vector (``dx``, ``dy``), in integer
arithmetic with ``>>>`` an arithmetic shift:

* ``r0 = clamp(y + (dy >>> 4), 0, ROWS-1)``, ``r1 = clamp(y + (dy >>> 4) + 1, 0, ROWS-1)``
* ``c0 = clamp(c + (dx >>> 4), 0, 15)``, ``c1 = clamp(c + (dx >>> 4) + 1, 0, 15)``
* ``fy = dy & 15``, ``fx = dx & 15``

For channel ``k``, with ``a``, ``b``, ``p``, ``q`` the reference latents at
(``r0``, ``c0``), (``r0``, ``c1``), (``r1``, ``c0``), (``r1``, ``c1``):

* ``h0 = a*(16-fx) + b*fx``, ``h1 = p*(16-fx) + q*fx``
* ``warped = (h0*(16-fy) + h1*fy + 128) >>> 8``

Fusion
~~~~~~

Each channel ``k`` has a 64-bit coefficient word.

.. list-table:: Coefficient word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - ``am``, signed, weight of the hyperprior mean, 6 fraction bits
   * - ``[15:8]``
     - ``bm``, signed, weight of the warped latent, 6 fraction bits
   * - ``[23:16]``
     - ``cm``, signed, mean offset
   * - ``[31:24]``
     - ``as``, signed, weight of the hyperprior scale, 6 fraction bits
   * - ``[39:32]``
     - ``bs``, signed, weight of the distance, 6 fraction bits
   * - ``[47:40]``
     - ``cs``, signed, scale offset
   * - ``[63:48]``
     - reserved

With ``hm`` and ``hs`` the symbol's hyperprior mean and scale and ``d = |warped - hm|``:

* ``mean = clamp((am*hm + bm*warped + cm*64 + 32) >>> 6, -128, 127)``
* ``scale = clamp((as*hs + bs*d + cs*64 + 32) >>> 6, 0, 255)``

The scale index selects a row of the lane's CDF table:

.. list-table:: Scale index
   :header-rows: 1

   * - Scale
     - Index
   * - 0 to 31
     - ``scale >> 1``
   * - 32 to 95
     - ``16 + ((scale - 32) >> 2)``
   * - 96 to 223
     - ``32 + ((scale - 96) >> 3)``
   * - 224 to 255
     - ``48 + ((scale - 224) >> 1)``

Entropy decoding
~~~~~~~~~~~~~~~~

A symbol is a residual ``v`` from -20 to 20. Its distribution is symmetric, with
frequencies ``f(v) = f(-v) >= 1`` summing to 4096. A CDF row holds 21 cumulative
values ``C[i] = f(-20) + ... + f(-20+i)``, ``C[i]`` in bits ``[12*i+11:12*i]``;
bits ``[255:252]`` are ignored. A row is valid when it increases strictly and
``C[19] + C[20] = 4096``. An invalid row still decodes as below.

Each lane holds two 32-bit states. At the start of a job it reads four words
``w0`` to ``w3`` of its substream: state A is ``{w0, w1}`` and state B is
``{w2, w3}``. Symbol ``n`` of the lane uses state A when ``n`` is even and B when
it is odd. To decode with state ``x`` and row ``C``:

#. ``s = x[11:0]``. If ``s[11]`` is 1 the slot is mirrored, ``m = 1`` and
   ``t = 4095 - s``, else ``m = 0`` and ``t = s``.
#. ``i`` is the number of ``C[0]`` to ``C[19]`` that are at most ``t``.
#. ``hi = C[i]``, ``lo = C[i-1]`` (0 for ``i = 0``), ``freq = (hi - lo) mod 4096``.
#. Not mirrored: ``v = i - 20`` and ``offset = (s - lo) mod 4096``. Mirrored:
   ``v = 20 - i`` and ``offset = (s + hi) mod 4096``.
#. ``x = (freq * x[31:12] + offset) mod 2^32``. If then ``x < 2^16``, the next
   word ``w`` of the substream is taken and ``x = ((x << 16) | w) mod 2^32``.

The decoded latent is ``clamp(v + mean, -128, 127)``.

When a lane has decoded its last symbol of the job, it drops the rest of its
current payload beat. The current payload beat is the one that held the last
word the lane took. The lane waits for no word that it does not take, and later
beats stay queued for its next job. If that beat was not the last beat of a
chunk marked as the substream's last, the slice's ``BITS`` error flag is set. If
the lane needs a word after the end of such a marked chunk, it takes 0 and sets
the same flag.
If a state is not ``0x00010000`` at the end of the job, the slice's ``STATE``
error flag is set. None of these stops the job.

AXI4-Lite registers
-------------------

The slave handles one transaction at a time. When a read and a write are both
waiting, the write is taken first, and the read then returns the written value.
``s_axil_wstrb`` is ignored: every write sets all 32 bits. Address bits ``[1:0]`` are ignored, because every register is a 32-bit word. An address outside the
map answers DECERR, and a read of a write-only register returns 0. A write to a
read-only register is answered OKAY and changes nothing. A write takes effect
before its response, so every later transaction sees it.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4C440102``
     - ``[31:16]`` 0x4C44, ``[15:8]`` version 1, ``[7:0]`` lanes per slice
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ENABLE, held in the core domain
   * - ``0x008``
     - ``STATUS``
     - RO
     -
     - ``[0]`` CORE_RESET, ``[1]`` ENABLED, ``[15:8]`` slice busy
   * - ``0x00C``
     - ``ERROR``
     - RW1C
     - 0
     - ``[0]`` BITS_LANE, ``[1]`` BITS_FRAME, ``[2]`` OVERRUN, ``[3]`` REFUSED
   * - ``0x010``
     - ``JOB_ROWS``
     - RW
     - 135
     - ``[7:0]`` rows of the next job
   * - ``0x014``
     - ``JOB_START``
     - WO
     -
     - ``[7:0]`` start a job on each slice whose bit is set
   * - ``0x018``
     - ``TBL_ADDR``
     - RW
     - 0
     - ``[6:0]`` row, ``[9:8]`` table, ``[18:16]`` word
   * - ``0x01C``
     - ``TBL_DATA``
     - WO
     -
     - 32-bit word of a table row
   * - ``0x020``
     - ``SYMBOLS``
     - RO
     - 0
     - symbols sent on ``m_lat_`` (32 a beat), wraps
   * - ``0x024``
     - ``CYCLES``
     - RO
     - 0
     - cycles of ``clk`` in which any slice was busy, wraps
   * - ``0x040 + 4*s``
     - ``SLICE_STS[s]``
     - RO, RW1C
     - 0
     - ``[0]`` BUSY, ``[1]`` BITS, ``[2]`` STATE, ``[3]`` MV, ``[4]`` REF

``CTRL``, ``STATUS.ENABLED``, ``SYMBOLS``, ``CYCLES``, the error flags of ``ERROR``
other than REFUSED, and ``SLICE_STS`` are held in the core domain, so a core
reset clears them and an AXI4-Lite reset does not.

A slice counts as busy from the acceptance of its ``JOB_START`` write until its
job ends. ``JOB_START`` is answered with SLVERR, and starts nothing, when the core
is in reset, ``ENABLED`` is 0, ``JOB_ROWS`` is 0, or any selected slice is busy.
Otherwise every selected slice starts a job of ``JOB_ROWS`` rows. A
``JOB_START`` with no bit set starts nothing and, unless refused for the reasons
above, is answered OKAY. Every write answered with SLVERR sets
``ERROR.REFUSED``.

Tables are loaded through a window. ``TBL_ADDR`` selects the table (0 and 1: the
CDF tables of lanes 0 and 1, 3: the coefficients), the row (0 to 63 for a CDF
table, 0 to 127 for the coefficients) and the word of the row. Each write to
``TBL_DATA`` stores one word and advances the word field. A CDF row has eight
words, word ``j`` being bits ``[32*j+31:32*j]`` of the row, and a coefficient row
two. For the coefficients the word field must be 0 or 1. A row must be written
in order from word 0, without a ``TBL_ADDR`` write in between, or its content is
free. The write of a row's last word writes the whole row into that table in
every slice and sets the word field back to 0. A write to ``TBL_DATA`` is
answered with SLVERR, changes nothing and sets ``ERROR.REFUSED`` when the core
is in reset, any slice is busy, table 2 is selected, or a CDF row above 63 is
selected. This keeps table writes away from the single-port tables while they
are being read. A write to ``TBL_ADDR`` also sets the word field.

Writing 1 to a bit of ``ERROR`` or ``SLICE_STS`` clears it. A write to ``ERROR``
is always answered OKAY.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - A fill and a gather on one bank in one cycle
     - The gather reads; the fill word waits for a free cycle of that bank
   * - A read and a write of the slave waiting together
     - The write goes first
   * - Two writes to one register
     - Taken one at a time in order; the second sees the first's effect
   * - A table write while any slice decodes
     - SLVERR, tables unchanged, ``ERROR.REFUSED`` set
   * - ``JOB_START`` for a busy slice
     - SLVERR, no slice started, ``ERROR.REFUSED`` set
   * - A chunk for a lane that does not exist
     - Payload dropped, ``ERROR.BITS_LANE`` set
   * - A beat for a slice while the core is in reset, or one that ``READY`` did not grant while ``CTRL.ENABLE`` is 0
     - Dropped, no flag
   * - A beat for a slice with no room
     - Dropped, ``ERROR.OVERRUN`` set
   * - Beats of two slices for ``m_lat_`` in one cycle
     - Round-robin at each column of the spine; order between slices is free

Slice boundary
--------------

Each slice has the same ports, all on the edge that faces the spine, and every
one is registered inside the slice. The top keeps the credits for the slice's
input queues, and the slice returns one ``*_free`` pulse for each entry that it
empties.

.. list-table:: Ports of ldec_slice
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, synchronous reset from the top (active low)
   * - ``cfg_valid``, ``cfg_select``
     - in
     - 1 each
     - configuration command, this slice is addressed
   * - ``cfg_op``
     - in
     - 2
     - 0 table write, 1 job start (rows in ``cfg_data[7:0]``), 2 clear error flags (``cfg_data[4:1]``)
   * - ``cfg_table``, ``cfg_row``, ``cfg_word``
     - in
     - 2, 7, 2
     - table, row, 64-bit word of the row
   * - ``cfg_data``
     - in
     - 64
     - table word or argument
   * - ``bs_valid``
     - in
     - 2
     - payload beat for lane 0 or 1
   * - ``bs_last``
     - in
     - 1
     - last beat of the substream's last chunk
   * - ``bs_data``
     - in
     - 256
     - payload beat
   * - ``bs_free``
     - out
     - 2
     - a lane's beat queue has emptied an entry (four entries)
   * - ``mv_valid``, ``mv_data``
     - in
     - 1, 64
     - motion vector
   * - ``mv_free``
     - out
     - 1
     - motion vector queue entry emptied (four entries)
   * - ``hyp_valid``, ``hyp_data``
     - in
     - 1, 256
     - hyperprior beat
   * - ``hyp_free``
     - out
     - 1
     - hyperprior queue entry emptied (eight entries)
   * - ``ref_valid``, ``ref_tag``, ``ref_data``
     - in
     - 1, 9, 256
     - fill beat, tag row slot ``[2:0]`` and beat ``[8:3]``
   * - ``ref_free``
     - out
     - 1
     - fill queue entry emptied (four entries)
   * - ``lat_valid``, ``lat_tag``, ``lat_data``
     - out
     - 1, 14, 256
     - latent beat, tag row ``[7:0]``, pair ``[10:8]``, block ``[13:11]``
   * - ``lat_ready``
     - in
     - 1
     - beat taken when valid and ready are high
   * - ``sts_busy``
     - out
     - 1
     - a job is running
   * - ``sts_error``
     - out
     - 4
     - ``[0]`` BITS, ``[1]`` STATE, ``[2]`` MV, ``[3]`` REF
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
