Interface Specification
=======================

Notornis-HXM merges the partial sums that the eight cores of an NPU cluster
compute for outputs near their tile borders, and returns requantized INT8
outputs to each core. The cluster ``hxm_top`` contains eight slices
``hxm_slice``, one per core, and a spine between the two slice rows. The
spine holds the exchange switch, the drained-token network and the
configuration path. A core writes 256-bit partial sums into its own slice or
into the slice of a neighbour, and reads the finished outputs of its own
slice. A fabric master configures the slices with 64-bit packets on its own
clock.

This document gives what is seen at the ports and registers of both levels
with ``LANES`` = 8, the only value built. An entry is then W = 256 bits wide
and gives BEATS = 2 output beats. Internal structure, timing budgets and the
floorplan are in the Notornis-HXM Specification.


1. Slices and neighbours
------------------------

Slice i (0 to 7) lies in row r = i[2] and column c = i[1:0], where row 0 is
the south row and column 0 the west column. Core i is attached to slice i.
Seen from slice i, every other slice either has one of the neighbour
positions p below or is not a neighbour. A position outside the 2 x 4 grid
does not exist, so a corner slice has three neighbours and a middle slice
five.

The neighbour positions are defined in the following table.

=====  =====  ===============================
p      Name   Neighbour of slice i
=====  =====  ===============================
0      W      same row, column c - 1
1      E      same row, column c + 1
2      V      other row, column c
3      VW     other row, column c - 1
4      VE     other row, column c + 1
=====  =====  ===============================

A contributor mask has six bits. Bit 0 stands for the slice's own core and
bit 1 + p for the neighbour at position p. For example, slice 5 (north row,
column 1) sees slice 4 at W, slice 1 at V and slice 0 at VW, so a segment of
slice 5 that merges its own core with those three has the mask 0x1B (bits 0,
1, 3 and 4).


2. Ports
--------

2.1 Cluster ports
~~~~~~~~~~~~~~~~~

The ports of ``hxm_top`` are listed below. Core port names are flat, from
``core0_psum_valid`` to ``core7_out_last``, with i the slice number.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 1250 ps, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``core<i>_psum_valid``
     - in
     - 1
     - ``clk``
     - Partial-sum beat offered
   * - ``core<i>_psum_ready``
     - out
     - 1
     - ``clk``
     - Partial-sum beat accepted when valid is also high
   * - ``core<i>_psum_data``
     - in
     - 256
     - ``clk``
     - Lane k in bits 32k+31:32k, INT32 two's complement
   * - ``core<i>_psum_addr``
     - in
     - 9
     - ``clk``
     - Entry address in the destination slice
   * - ``core<i>_psum_dest``
     - in
     - 3
     - ``clk``
     - Destination slice number, 0 to 7 (equal to i for the own slice)
   * - ``core<i>_psum_seg``
     - in
     - 4
     - ``clk``
     - Destination segment number
   * - ``core<i>_psum_last``
     - in
     - 1
     - ``clk``
     - The beat is this source's token for (dest, seg)
   * - ``core<i>_out_valid``
     - out
     - 1
     - ``clk``
     - Output beat offered
   * - ``core<i>_out_ready``
     - in
     - 1
     - ``clk``
     - Output beat accepted when valid is also high
   * - ``core<i>_out_data``
     - out
     - 32
     - ``clk``
     - Four INT8 outputs, byte j in bits 8j+7:8j
   * - ``core<i>_out_seg``
     - out
     - 4
     - ``clk``
     - Segment that the beat belongs to
   * - ``core<i>_out_last``
     - out
     - 1
     - ``clk``
     - Last beat of the segment
   * - ``fab_cfg_valid``
     - in
     - 1
     - ``fab_clk``
     - Configuration packet offered
   * - ``fab_cfg_ready``
     - out
     - 1
     - ``fab_clk``
     - Configuration packet accepted when valid is also high
   * - ``fab_cfg_data``
     - in
     - 64
     - ``fab_clk``
     - Configuration packet (section 5)
   * - ``err_irq``
     - out
     - 1
     - ``clk``
     - Sticky protocol error flag (section 7)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, low in functional operation
   * - ``scan_in``
     - in
     - 34
     -
     - Bit 4i+k is chain k of slice i, bit 32 the spine ``clk`` chain,
       bit 33 the spine ``fab_clk`` chain
   * - ``scan_out``
     - out
     - 34
     -
     - Same numbering as ``scan_in``

Both ``scan_en`` and ``test_mode`` force every clock gate open. In the RTL
the spine bits of ``scan_out`` are tied low and the slice bits are passed
through from the slices. The chains are stitched during implementation.

The slices see ``scan_en`` one ``clk`` edge later than the spine's flops,
because it passes one register in the spine on its way to each slice. The
tester must assert ``scan_en`` at least one shift cycle before the first
shift edge and release it at least one shift cycle before the capture edge.
``test_mode`` is static and reaches the slices directly.

2.2 Slice ports
~~~~~~~~~~~~~~~

The ports of ``hxm_slice`` are listed below. All of them are timed on
``clk``, except the scan ports, which are timed in shift mode. Every slice
output is driven by a flop, and every slice input reaches a flop through at
most a little logic, such as a ready input that gates a register enable. At
the cluster, each core port passes one buffer on its way to the slice pin.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 55

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronized core reset from the spine, used synchronously
   * - ``slice_id``
     - in
     - 3
     - north
     - Slice number, tied at the cluster
   * - ``core_psum_valid``, ``core_psum_ready``
     - in, out
     - 1, 1
     - south
     - Partial-sum handshake of core i
   * - ``core_psum_data``
     - in
     - 256
     - south
     - Partial sums, as at the cluster port
   * - ``core_psum_addr``, ``core_psum_dest``, ``core_psum_seg``,
       ``core_psum_last``
     - in
     - 9, 3, 4, 1
     - south
     - Entry address, destination slice, segment, token flag
   * - ``core_out_valid``, ``core_out_ready``
     - out, in
     - 1, 1
     - south
     - Output handshake of core i
   * - ``core_out_data``, ``core_out_seg``, ``core_out_last``
     - out
     - 32, 4, 1
     - south
     - Output beat, as at the cluster port
   * - ``xo_valid``, ``xo_ready``
     - out, in
     - 1, 1
     - north
     - Exchange-out handshake towards the spine
   * - ``xo_data``, ``xo_addr``, ``xo_seg``, ``xo_dest``, ``xo_last``
     - out
     - 256, 9, 4, 3, 1
     - north
     - Beat for a neighbour, with its absolute destination slice number
   * - ``xi_valid``, ``xi_ready``
     - in, out
     - 1, 1
     - north
     - Exchange-in handshake from the spine
   * - ``xi_data``, ``xi_addr``, ``xi_seg``, ``xi_src``, ``xi_last``
     - in
     - 256, 9, 4, 3, 1
     - north
     - Beat from a neighbour, ``xi_src`` being the sender's position p
   * - ``dtk_out_valid``, ``dtk_out_seg``
     - out
     - 1, 4
     - north
     - One-cycle pulse when this slice has drained segment ``dtk_out_seg``
   * - ``dtk_in_valid``, ``dtk_in_seg``
     - in
     - 5, 20
     - north
     - Drained tokens of the neighbour at position p, in bit p and in bits
       4p+3:4p
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 12, 32
     - north
     - One register write per cycle, already selected for this slice
   * - ``err``
     - out
     - 1
     - north
     - One-cycle pulse for a protocol error detected in this slice. Without
       contention it rises no later than the ninth ``clk`` edge after the
       edge that accepted the beat on ``core_psum``, or the sixth after its
       ``xi`` handshake
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - As at the cluster
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - north
     - Four chains, ``scan_out`` tied low in the RTL

2.3 Transfers
~~~~~~~~~~~~~

Every valid and ready pair follows the same rules:

* A transfer takes place at a rising edge of the port's clock at which valid
  and ready are both high.
* Once a source has raised valid, it keeps valid and the payload unchanged
  until the transfer. The cores, the fabric master and the cluster all keep
  this rule.
* Ready can rise and fall in any cycle, whether valid is high or not. Every
  valid and ready output of the cluster comes from a register.

Beats from one source to one destination arrive in the order in which they
were accepted. Every path between them is one chain of registers, and the
spine holds at most one beat of each source, which leaves before the
source's next beat (section 2.4).
Beats from different sources reach a destination in an order that is not
specified.

2.4 Exchange timing
~~~~~~~~~~~~~~~~~~~

Both handshakes between a slice and the spine leave a register. ``xo_ready``
comes from a flop in the spine and is high whenever the spine's hold register
for that slice is empty. The spine then accepts the beat whatever the state
of its destination. ``xi_ready`` comes from a flop in the slice and is high
when the slice's inbound buffer can take a beat in that cycle. Both are low
while their side is in reset, and ``xi_ready`` also during the slice's bank
zeroing.

A beat for a neighbour passes the registers below. The edges are counted from
the edge that accepts the beat on ``core<i>_psum`` (edge 0) and hold for a beat
that never waits.

=====  =====================================================================
Edge   Register that captures the beat
=====  =====================================================================
0      Core port register of the source slice
1      Exchange-out register of the source slice (``xo_*``)
2      Switch register of the destination's stage (``xi_*``)
3      Inbound register of the merging slice
=====  =====================================================================

The fixed offset of the exchange is therefore three cycles, and the release
latency of section 9.2 counts from edge 3.

A beat that its stage does not take at edge 2, because another neighbour is
chosen or because the switch register is full while ``xi_ready`` is low, is
captured in the source's hold register instead. It reaches the switch register
at the first later edge at which its stage takes it, so it arrives at edge
3 + k after k cycles in the hold register. While ``xi_ready`` stays high the
stage takes its requesting neighbours in turn, and a held beat waits at most
one cycle for each other neighbour that requests the same destination, four
at most. ``xo_ready`` is low from the edge that fills the hold register to
the edge that takes the held beat, so the source's next beat can be taken
one edge after the held one. A beat that waits in the source's core port
or exchange-out register for ``xo_ready`` arrives later by the same number of
cycles. Each source has at most one beat in the hold register, and it leaves
before any later beat of that source.


3. Normal operation
-------------------

3.1 Partial sums
~~~~~~~~~~~~~~~~

A beat on ``core<i>_psum`` carries one entry of eight INT32 partial sums,
the entry address in the destination slice, the destination slice, the
destination segment and the token flag ``last``. Slice i steers the beat by
its destination. A beat with dest = i goes to its own pipeline. A beat for a
neighbour goes through the exchange to that neighbour, where it arrives with
``xi_src`` set to the position of slice i as seen from the destination. A
beat for any other slice is a protocol error (section 7).

Work is done in tiles. For every destination and segment that it feeds in a
tile, a source marks its last beat with ``last`` = 1. That beat is the
source's token and is accumulated like any other beat. The source slice then
holds every later beat for the same destination and segment at the head of
its core port until the destination has drained the segment. While a beat is
held, the beats behind it wait too, and ``core<i>_psum_ready`` falls once
the port's buffer is full. A local beat that the pipeline does not take at
once moves from the head into a local lane of two registers, so beats for
the neighbours behind it keep moving while the slice's pipeline is busy. The
hold is checked at the head, before a beat moves, so the order of the beats
for each destination and the release latency do not change. A drained
segment is reported by a drained token, which the destination sends to each
neighbour and to its own core port.

3.2 Release
~~~~~~~~~~~

Each segment has an expected contributor mask, written in its descriptor,
and a received mask. Every token of a configured segment that passes the
checks of section 7 sets bit b of the received mask, with b = 0 for a local
beat and b = 1 + ``xi_src`` for an inbound one. Tokens are counted in
pipeline order. When the received mask equals the expected mask, the segment
is released, its received mask is cleared and it joins the release queue.

A segment is in one of the states below.

=============  ===============================================================
State          Meaning
=============  ===============================================================
ACCUM          Beats are accumulated and tokens counted
RELEASED       Released and waiting in the release queue
DRAINING       Its entries are being read out
=============  ===============================================================

Released segments are drained one at a time in release order. A drain reads
one entry, passes it to requantization and marks the entry empty, so that the
next tile's first beat to it adds to zero. The entries are drained in address order from
``base`` to ``base + len - 1``. Drains start at most once every two cycles
and only while the output has room, so back-pressure on
``core<i>_out_ready`` stops the drains but never the accumulation of beats.
When the last drain of a segment has started, the segment returns to ACCUM
and its drained token is sent. A token that arrived while the segment was
RELEASED or DRAINING is kept for the next tile (section 7), and if such
tokens already complete the expected mask, the segment is released again
straight away.

3.3 Outputs
~~~~~~~~~~~

Each drained entry gives two beats on ``core<i>_out`` of its own slice. Beat
j of an entry carries lanes 4j to 4j+3, and byte k of the beat (bits
8k+7:8k) holds lane 4j+k as INT8. Every beat carries its segment number in
``core<i>_out_seg``, and ``core<i>_out_last`` is high on the second beat of
the segment's last entry. A segment of ``len`` entries therefore gives
2 x ``len`` beats, and the beats of two segments never interleave.

3.4 Rules for the cores
~~~~~~~~~~~~~~~~~~~~~~~

The ordering protocol is free of deadlock only if every core keeps two rules,
which the hardware does not check:

1. A core sends every beat of tile n, to every destination, before any beat
   of tile n + 1.
2. A core accepts outputs on ``core<i>_out`` without waiting for
   ``core<i>_psum_ready``.


4. Registers
------------

4.1 Register map
~~~~~~~~~~~~~~~~

Each slice has its own register space of 12-bit word addresses, written by
configuration packets (section 5). The registers cannot be read back. Every
register is cleared by ``rst_n``, so after a reset every segment is
unconfigured and every output position is padding. The requantization table
is not reset, and a drain that uses an entry never written gives outputs that
are not specified.

The register map is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Word address
     - Register
     - Contents
   * - 0x000 to 0x03F
     - Segment descriptors
     - Segment s at 4s + w, for word w = 0 to 3 (section 4.2)
   * - 0x040
     - Geometry
     - Tensor width in bits 11:0, tensor height in bits 27:16 (section 4.3)
   * - 0x041
     - Command
     - A write force-releases segment data[3:0] (section 7.2)
   * - 0x100 to 0x1FF
     - Requantization table
     - Entry for channel addr[7:0] (section 4.4)
   * - any other
     -
     - Writes are ignored

Bits that no field uses are ignored on write, and software writes them as 0.

4.2 Segment descriptor
~~~~~~~~~~~~~~~~~~~~~~

A segment is a run of ``len`` entries from ``base``, with its contributor
mask and the origin that requantization and padding need. Each slice has 16
segments. The fields of segment s are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 15 57

   * - Word
     - Bits
     - Field
     - Range
     - Meaning
   * - 0
     - 8:0
     - ``base``
     - 0 to 511
     - First entry of the segment
   * - 0
     - 25:16
     - ``len``
     - 1 to 512
     - Number of entries, 0 when the segment is not configured
   * - 1
     - 5:0
     - ``mask``
     - 1 to 4 bits set
     - Expected contributors (section 1)
   * - 1
     - 15:8
     - ``chan``
     - 0 to 255
     - Table index of the segment's first entry
   * - 2
     - 11:0
     - ``x0``
     - -2048 to 2047
     - Tensor x of lane 0 of the first entry, two's complement
   * - 2
     - 27:16
     - ``y0``
     - -2048 to 2047
     - Tensor y of the first row, two's complement
   * - 3
     - 4:0
     - ``cols``
     - 1 to 31
     - Entries per row, 0 taken as 1
   * - 3
     - 15:8
     - ``rows``
     - 1 to 255
     - Rows per channel, 0 taken as 1

Entry a of the segment has the index n = a - ``base``, with
0 <= n < ``len``. Its place in the tensor is

* column group ``col`` = n mod ``cols``,
* row ``row`` = (n div ``cols``) mod ``rows``,
* channel (``chan`` + n div (``cols`` x ``rows``)) mod 256,

and lane L of the entry is the output position x = ``x0`` + 8 ``col`` + L,
y = ``y0`` + ``row``. Both coordinates are computed without wrapping.

Software must keep ``base`` + ``len`` at or below 512, must set only mask
bits of positions that exist, must give the mask one to four bits, and must
keep the segments of a slice from overlapping. The hardware does not check
these rules. A segment that breaks the first gives outputs that are not
specified, overlapping segments give outputs that are not specified, and a
segment whose mask names a missing neighbour is released only by a force
release.

4.3 Geometry and padding
~~~~~~~~~~~~~~~~~~~~~~~~

The geometry register holds the tensor width W\ :sub:`t` and height
H\ :sub:`t` as unsigned 12-bit numbers. An output position with x < 0,
x >= W\ :sub:`t`, y < 0 or y >= H\ :sub:`t` is padding, and its output byte
is the zero point of the entry's channel, whatever the accumulated sum. After
``rst_n`` both are 0, so every position is padding until the geometry is
written.

4.4 Requantization
~~~~~~~~~~~~~~~~~~

The requantization table holds one 32-bit entry per channel, with the fields
listed below.

=======  =========  =============  =============================================
Bits     Field      Range          Meaning
=======  =========  =============  =============================================
15:0     ``scale``  0 to 65535     Multiplier, unsigned
21:16    ``shift``  0 to 63        Right shift after the multiply
29:22    ``zp``     -128 to 127    Zero point, two's complement
31:30               0              Ignored
=======  =========  =============  =============================================

Each lane is requantized with the entry of its channel. With ``acc`` the
accumulated INT32 sum, the output byte is computed exactly as

.. code-block:: text

   prod    = acc * scale                              (49-bit signed, exact)
   rounded = prod                                     if shift = 0
           = floor((prod + 2^(shift - 1)) / 2^shift)  otherwise
   out     = clamp(rounded + zp, -128, 127)
   out     = zp                                       if the position is padding

The division rounds half up, towards positive infinity. Because
\|``prod``\| < 2\ :sup:`48`, every shift of 49 or more gives
``rounded`` = 0. The examples below follow from these rules.

===============  =======  =======  ====  =========  ===========
``acc``          scale    shift    zp    rounded    out
===============  =======  =======  ====  =========  ===========
1000             3        4        -5    188        127
37               1        1        -128  19         -109
-8               1        4        0     0          0
-9               1        4        0     -1         -1
-24              1        4        0     -1         -1
-3000            1        0        0     -3000      -128
-2147483648      65535    63       3     0          3
===============  =======  =======  ====  =========  ===========


5. Configuration packet
-----------------------

The fabric master writes 64-bit packets on ``fab_cfg_data``, with the fields
given below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
31:0     data        Register data
43:32    address     Register word address in the slice register space
51:44    slices      Slice mask, bit i selects slice i
55:52                Reserved, 0
59:56    opcode      1 writes data into every selected slice, 2 clears
                     ``err_irq``, every other value does nothing
63:60                Reserved, 0
=======  ==========  ==========================================================

A packet with opcode 1 and several slice bits is a broadcast, and it is
written into every selected slice in the same ``clk`` cycle. With no slice
bit set it does nothing. Opcode 2 ignores the slice mask, the address and the
data. Reserved bits are ignored.

Packets are accepted on ``fab_clk``, cross to ``clk`` through a FIFO and are
applied in acceptance order, one per ``clk`` cycle at most. A slice takes a
write in every cycle. When no packet waits ahead of it, a packet is applied
in the ``clk`` cycle that starts at the fifth ``clk`` edge after the
``fab_clk`` edge that accepted it, or at the sixth when a synchronizer
resolves late, so it takes effect within seven ``clk`` cycles of that edge.
The fabric side adds no cycle, because the FIFO's write pointer moves at the
accepting edge. A packet with opcode 2 clears ``err_irq`` at the fourth
``clk`` edge after that edge, or at the fifth. ``fab_cfg_ready`` is low while
the FIFO is full, while either domain is in reset and until the FIFO has been
cleared after a reset (section 8). Offered back to back at the rated clocks,
packets are accepted in about three of every four ``fab_clk`` cycles, because
the FIFO holds four packets.

A register write applied in ``clk`` cycle t is seen by every beat that
reaches the scoreboard, and by every drain that starts, from cycle t + 1 on.


6. Requests that meet
---------------------

Where requests can meet on one entry, segment, table entry or flag, the
outcome is given below, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Accumulates to one entry in successive cycles, or a few cycles apart
     - Each adds to the result of the one before, in pipeline order, as if
       it had waited for it. None is lost.
   * - A local and an inbound beat for one entry, offered in the same cycle
     - Both are accumulated. Their order is free.
   * - Beats of several neighbours for one destination in the same cycle
     - The switch passes one per cycle, taking the sources in turn. Their
       order is free, and each source keeps its own order.
   * - Several contributions to one entry within a tile, with saturation
     - Each add saturates per lane to the INT32 range. The result is exact
       while no intermediate sum leaves that range. After a saturation it is
       the result of the order in which the beats reached the pipeline,
       which can be any interleaving that keeps each source's own order.
   * - A drain and an accumulate on one entry
     - A beat of the next tile reaches the entry only after its drain,
       because its source is held until the drained token. It enters the
       pipeline behind the drain and adds to zero. A beat for a segment that
       is RELEASED or DRAINING is an error (section 7).
   * - A drain and an accumulate that reads the same bank
     - The accumulate goes first and the drain waits. A drain that has
       waited two cycles holds the accumulates back for a cycle. Results do
       not change.
   * - A drain and an accumulate that needs no read of the drain's bank (a
       first beat, a forwarded beat or a beat of the other bank)
     - Both issue in the same cycle, and a write that meets the drain's
       read waits in its bank's write buffer. While that buffer is full and
       writes to the bank arrive in every cycle, the drain waits, and once
       it has waited two cycles it holds the accumulates back for one cycle,
       which gives it the bank three cycles later. A drain so waits at most
       five cycles for its bank whatever keeps the bank busy, apart from a
       table write (below). Results do not change.
   * - Two segments released
     - They drain in release order, and their beats do not interleave.
   * - A table write and a drain that needs the table in the same cycle
     - The write takes the table for that cycle. The drain waits one cycle
       and reads the new entry.
   * - A configuration write to a segment, the geometry or a table entry in
       use
     - The write takes effect from the next cycle, and the outputs of the
       segment's current tile are not valid. The hardware does nothing
       else. A segment is in use from the acceptance of the first beat of a
       tile for it, at any source, until its last drain starts. The geometry
       is in use while any segment is, and a table entry while a segment
       that reads it is.
   * - A configuration write during traffic to a segment or table entry not
       in use
     - No effect on the traffic, apart from the one-cycle wait of a drain
       above.
   * - A force release and a token that completes the mask, in the same
       cycle
     - The segment is released once.
   * - A force release of a segment that is RELEASED, DRAINING or not
       configured
     - No effect.
   * - Setting and clearing ``err_irq`` in the same cycle
     - ``err_irq`` is set.
   * - Configuration writes during the bank zeroing after ``rst_n``
     - They are applied. The zeroing touches only the banks.
   * - A reset while packets wait in the FIFO
     - The packets applied are the first ones accepted, each whole and
       once, and the rest are lost. No packet is applied after one that was
       lost, and none that was accepted after the reset fell.
   * - ``rst_n`` and ``fab_rst_n`` together, asserted and released in any
       order and overlap
     - The outcome of ``rst_n`` alone, with the fabric side reset as well.
       ``fab_cfg_ready`` rises only after both resets have ended and the
       FIFO has been cleared.


7. Errors and recovery
----------------------

7.1 Protocol errors
~~~~~~~~~~~~~~~~~~~

The destination checks each beat at pipeline stage S1, in pipeline order,
and the source checks the destination number at its core port. The checks
are applied in the order of the table below. A beat that fails one of them
loses its data and is reported once, and the last column says whether its
token still counts.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Error
     - Found at
     - Data
     - Token
   * - Destination is neither the own slice nor a neighbour
     - source port
     - dropped, not forwarded
     - none, and the source does not hold later beats
   * - Segment not configured (``len`` = 0)
     - destination
     - dropped
     - not recorded
   * - Address outside ``base`` to ``base + len - 1``
     - destination
     - dropped
     - if ``last``, recorded when it passes the last check
   * - Segment RELEASED or DRAINING
     - destination
     - dropped
     - if ``last``, recorded for the next tile when it passes the last
       check
   * - Token from a source outside the expected mask, or from a source whose
       token is already recorded
     - destination
     - dropped
     - not recorded

A beat that passes every check is accumulated. Non-token beats from a source
outside the expected mask, or from a source whose token is already recorded,
are not checked and are accumulated.

Each error gives a one-cycle pulse on the ``err`` output of the slice that
found it. Errors that a slice finds in the same cycle give one pulse.
``err_irq`` is set by the pulse of any slice. Without contention
it is high no later than ten ``clk`` edges after the edge that accepted the
beat at its source core port. It
stays high until a packet with opcode 2 is applied or ``rst_n`` is asserted.
After any error the outputs of the tile in progress are not valid, and
section 7.3 says when later tiles are not valid either.

7.2 Force release
~~~~~~~~~~~~~~~~~

A write to the command register (0x041) force-releases segment data[3:0] of
each selected slice. The segment is handled as if its received mask were
complete. The received mask is cleared, and the segment joins the release
queue, drains normally with its output beats and sends its drained token.
The command has no effect on a segment that is RELEASED, DRAINING or not
configured, and it leaves ``err_irq`` as it is.

7.3 Recovery
~~~~~~~~~~~~

An error on a ``last`` beat can move a token to another segment or lose it.
A token with a wrong segment number is recorded in that segment, which then
releases one tile early, and every later tile of it merges out of step with
no further error. A lost token leaves its source's hold set and the intended
segment short of one token. A token to a slice that is not a neighbour lets
its source run one tile ahead. A force release of a segment that was not
stuck leaves that segment one release behind. The outputs are therefore not
valid from any error on a ``last`` beat, and from any force release, until
``rst_n`` has been applied, the slices have been configured again and every
core has restarted at a common tile. Clearing ``err_irq`` does not change
this.

An address outside the segment on a ``last`` beat with the right segment
number is the exception. Its token is recorded, so only the tile in
progress is invalid and later tiles are exact.

Force release is written only after the cores have stopped sending. One
force release of each stuck segment then drains it, clears the holds and
lets every port flow again, but it does not put the tiles back in step. The
protocol models found each of these cases (see Protocol Models).


8. Resets
---------

Each reset is asynchronous at the cluster port. It is synchronized into its
own domain (asserted at once, released after two edges of that domain's
clock), and the synchronized core reset passes one more register in the
spine on its way to the slices. A reset reaches the other domain only
through two-flop synchronizers. Both clocks must run during either reset.
Outside the resets either clock may stop between transfers. Nothing is lost,
and the other side waits, with ``fab_cfg_ready`` low once the FIFO is full.

The configuration FIFO is cleared by a handshake in the steps below. Its
pointers are cleared by the handshake alone and never by a reset, so a reset
on one side never shows the other side a partly cleared pointer.

1. A core reset stops the core side from reading and raises a write hold to
   the fabric side, and the synchronized core reset closes
   ``fab_cfg_ready`` directly. A fabric reset closes ``fab_cfg_ready`` and
   raises a request flag to the core side, which also stops the core side
   from reading. The asynchronously asserted output of the fabric reset
   synchronizer stops the write pointer that the core side sees from
   moving as soon as ``fab_rst_n`` falls, and the request flag keeps it
   still until the clear, so the core side never reads a packet accepted
   after that fall.
2. The core side raises its clear request when no acknowledgement is seen
   and, after a core reset, once 15 ``clk`` cycles have passed since its own
   reset ended. The quiet time keeps an acknowledgement still in flight from
   an earlier clear from being taken as new.
3. The fabric side acknowledges the request through a synchronizer and
   clears its write pointer at the same edge. The acknowledgement follows
   the request at all times, fabric reset included.
4. On the acknowledgement the core side clears its read pointer, waits until
   the synchronized write pointer reads zero, and then drops the request and
   the hold.
5. The fabric side opens ``fab_cfg_ready`` again once the request, the
   acknowledgement, the hold and its own request flag have been low at two
   ``fab_clk`` edges in a row and the synchronized read pointer reads zero.

Each request is held until the clear has completed, even if the reset pulse
is shorter. The fabric side's request flag is cleared only by an
acknowledgement that arrives after the fabric reset has ended, so a clear
that was acknowledged during the fabric reset is made again.

The two resets have the effects given below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 38 28

   * - Reset
     - Minimum low time
     - Clears
     - Keeps running
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``fab_clk`` cycles
     - The whole core domain: slices, registers, holds, pipelines,
       exchange, tokens, configuration distribution and ``err_irq``. The
       FIFO is cleared by the handshake, and packets accepted but not yet
       applied are lost. Each slice then writes zero to all 512 entries.
     - The fabric side, apart from the FIFO clear
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles and 8 ``clk`` cycles
     - The fabric side of the configuration path. The FIFO is cleared by the
       handshake, and packets not yet applied are lost. Packets accepted
       before ``fab_rst_n`` falls may still be applied, each whole and in
       acceptance order, and no packet accepted after it falls is applied.
       No register write is applied from a partly cleared FIFO.
     - The core domain, with its registers, traffic and ``err_irq``

A reset must last until the ready outputs behind it have fallen, which takes
at most three edges of their clock (below), so that no transfer is accepted
after the reset has ended and then lost with the state it clears. The clear
itself needs no longer pulse, because each request is held until the clear
has completed. The minimum lengths cover three edges of either clock with
margin. In functional mode both minimums come to 7.3 ns (8 x 909 ps), and in
shift mode, with both clocks at 5 ns, to 40 ns.

At power-up both resets must be asserted, each for at least its minimum
length, with both clocks running. The fabric side's handshake flags become
known only through the core reset, so a fabric reset alone does not start
the design from power-up.

No port accepts a transfer while the logic behind it is in reset:

* ``core<i>_psum_ready``, ``core<i>_out_valid`` and ``err_irq`` fall no
  later than the third ``clk`` edge after ``rst_n`` falls. The first two stay
  low while ``rst_n`` is low and during the zeroing. ``core<i>_psum_ready`` rises at the 260th
  ``clk`` edge after ``rst_n`` rises, or at the 261st when the reset
  synchronizer releases late.
* ``fab_cfg_ready`` falls at the second ``fab_clk`` edge after either reset
  falls, or at the third when the first flop that samples the reset resolves
  late. It stays low until both resets have ended and the FIFO clear has
  completed.
* ``fab_cfg_ready`` rises no later than 25 ``clk`` cycles plus 10
  ``fab_clk`` cycles after ``rst_n`` rises, and no later than 14 ``clk``
  cycles plus 18 ``fab_clk`` cycles after ``fab_rst_n`` rises. After both
  resets the later of the two limits applies. Each limit comes to 35.2 ns in
  functional mode. The second has more ``fab_clk`` cycles because a clear
  acknowledged during the fabric reset is made again.
* A transfer that completes between the assertion of a reset and the fall of
  its ready, at the first or second edge of its clock after the assertion,
  or the third, is lost with the rest of the state. For ``fab_cfg_ready``
  this holds for either reset alone and for both in any order and overlap,
  so no packet accepted after a reset falls is applied.

Inputs may be offered in the first cycle after a reset ends. They are
accepted once ready is high.


9. Throughput and latency
-------------------------

The figures below are printed by the testbench as ``FIGURE`` lines and
judged by sign-off as ``bench_merge_rate_pct`` and
``bench_release_latency_cycles``. The workload run also prints
``drain_rate_pct``, for which no limit is set.

9.1 Merge rate
~~~~~~~~~~~~~~

The merge rate is measured with the testbench's workload run, in which every
slice has the same three segments of eight entries. The first merges the
four slices of the slice's 2 x 2 block (slices 0, 1, 4 and 5, or 2, 3, 6 and
7), the second merges the slice with its row neighbour in that block, and
the third takes the slice's own core alone. In every tile each core sends
eight beats to the first segment of each of the four slices in its block,
eight to the second segment of its own slice and of its row neighbour, and
eight to its own third segment, 56 beats in all. It sends two entries of one
segment at a time, in turn over the segments. Each core takes the block
segment at its own slice, its row neighbour and then the block's two slices
of the other row, west first, then the row-pair segment at its own slice and
its row neighbour, then its own segment. Successive tiles use two sets
of segments in turn.

Each slice then receives the contributor mix below in every tile.

==============  =======  ============  =====
Segment         Entries  Contributors  Beats
==============  =======  ============  =====
2 x 2 block     8        4             32
Row pair        8        2             16
Own core        8        1             8
All             24       2.33 (mean)   56
==============  =======  ============  =====

The rate is measured over a steady window of at least 2,000 ``clk`` cycles,
which starts once every slice has drained its first segment. In the window
every core offers a beat in every cycle, the successive beats of each source
alternate between the banks (address bit 0), and every core holds
``core<i>_out_ready`` high, so the drains run while the beats arrive. Only
accumulates are counted, at the cluster ports, as

.. code-block:: text

   merge_rate_pct = 100 * beats accepted / (8 * cycles)
   drain_rate_pct = 100 * entries drained / (8 * cycles)

where the beats accepted are the transfers on all eight ``core<i>_psum``
ports and the entries drained are the transfers on all eight
``core<i>_out`` ports divided by 2. The specification's limit on
``merge_rate_pct`` is at least 98.

The output port also bounds the rate. An entry gives two output beats, so a
slice drains at most one entry every second cycle. With a mean of n
contributors per entry, a slice can therefore accumulate at most
min(1, n/2) beats per cycle in the long run, whatever the bank scheme. The
workload's mean of 2.33 allows one beat per cycle, and a workload for this
figure must never have a mean below 2. Segments with one contributor per
entry run at 50% at best.

The testbench shows that bound with three one-contributor segments of eight
entries on every slice, fed in rounds with the outputs taken at once. Over a
window of whole rounds of c cycles, each slice's accumulate rate must be at
least 49.0% and at most 100 x (c + 2) / (2 x c) percent, which allows one
cycle at each end of the window.

A drain needs no slot of its own. While a segment drains, beats that need no
bank read in that cycle (a first beat to an empty entry, or a beat forwarded
from the one before it to the same entry) are accepted at one per cycle
beside the drains, apart from the one-cycle hold of section 6 when they
write the drain's bank in every cycle. The testbench drains a segment of 48 entries while the
same core, or in a second case the row neighbour, streams such beats of
another segment, and over 80 cycles of the drain it requires 98% of one
accepted beat per cycle. Every cycle of that window must also issue a drain
or an accumulate.

9.2 Release latency
~~~~~~~~~~~~~~~~~~~

The release latency is measured without contention, with no other traffic,
no configuration writes and ``core<i>_out_ready`` high. For a local token
it is the number of ``clk`` edges from the edge that accepts the segment's
last token on ``core<i>_psum`` to the edge that loads the segment's first
output beat, that is, the edge after which ``core<i>_out_valid`` is first
seen high. For a remote token the same count is taken from the source's
port and reduced by 3, the fixed offset of the exchange without contention
(section 2.4). The run prints the larger of the local and remote figures as
``release_latency_cycles``. The planned value is 11 and the specification's
limit is 13.

9.3 Exchange rate
~~~~~~~~~~~~~~~~~

One source streaming to one neighbour, with no other traffic, moves one beat
per cycle. The testbench counts it at the source's core port, which can lead
the destination's ``xi`` port only by the few beats that the buffers between
them hold, and requires at least 99 beats in a window of 100 cycles, for
every one of the 32 pairs of neighbours.

When all five neighbours of a middle slice stream into it, the switch takes
them in turn. Over a window of 600 cycles each source's count of accepted
beats must lie within 6 of the mean of the five, which allows one beat for
the turn and five for the buffers between a core port and ``xi``. Each
source keeps its own order, which the testbench checks with sums that
saturate differently when two successive beats to one entry are swapped.
