Notornis-HXM Specification
==========================

Notornis-HXM is the halo-exchange and partial-sum merge unit of one NPU
cluster of eight cores, arranged as a 2 x 4 grid. The cores split each
convolution's output spatially, and for outputs near a tile border every core
computes partial sums over its own inputs only. Notornis-HXM adds those
partial sums, requantizes the result to INT8 and returns it to the core that
owns the outputs, so no input halo is recomputed. There is one Notornis-HXM
per cluster and four per chip.

The design is built on the ASAP7 kit for 1.1 GHz at the slow corner (SS,
0.63 V, 100 C, 5% OCV) and has two levels. The slice ``hxm_slice`` is
hardened once and placed eight times, one per core. The cluster ``hxm_top``
holds the eight slices and the spine logic between the two slice rows. What
is seen at the ports and registers is given in the Interface Specification.

The main figures of the design are listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Levels                     ``hxm_slice`` (8 copies), ``hxm_top``
Core clock                 ``clk``, 909 ps
Fabric clock               ``fab_clk``, 1250 ps, asynchronous to ``clk``
Modes                      ``func``, ``shift`` (5 ns on both clocks)
Lanes                      ``LANES`` = 8 (even values 6 to 16 accepted, only 8 built)
Entries per slice          512 of 256 bits, in two banks
Segments per slice         16
Macros per slice           8 ``fakeram_256x64``, 1 ``fakeram7_256x32``
Macros in the cluster      72
Cells                      47,640 per slice and 14,497 in the spine at first
                           synthesis (planned 25,000 and 17,000)
Slice outline              144.288 x 190.08 um
Cluster outline            624.24 x 468.72 um
=========================  ====================================================


1. Slice
--------

A slice takes partial-sum beats from its own core and from up to five
neighbours, adds them into its banks, and when every contributor of a
segment has delivered its token, reads the segment out through
requantization to its core. It contains the units below, one module each.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
``hxm_core_port``      Core input buffer, hold check, steering by destination,
                       two-register local lane
``hxm_xlink``          Exchange-out and exchange-in registers and buffers
``hxm_merge_arb``      Bank-aware choice among local beats, inbound beats and
                       drains
``hxm_rmw_pipe``       Read-modify-write pipeline, hazards, forwarding, bank
                       control
``hxm_sat_add``        One 32-bit saturating adder lane
``hxm_bank``           One bank of four ``hxm_sram_256x64`` wrappers
``hxm_scoreboard``     Segment states, received masks, release, drained tokens
``hxm_readout``        Drain sequencer over a released segment
``hxm_requant``        Scale, round, shift, zero point, clamp, padding, output
                       serializer and queue
``hxm_slice_cfg``      Segment and geometry registers, table write port
=====================  ========================================================

Entry a lies in bank a[0] at macro address a[8:1]. Macro m of a bank holds
lanes 2m and 2m + 1, so a bank row of four macros holds one 256-bit entry.
The requantization table is one ``hxm_sram_256x32`` wrapper, indexed by
channel.

The core port checks the hold and steers each beat at the head of its input
buffer. A local beat that the pipeline does not take at once moves from the
head into a local lane of two registers, which the merge arbiter reads ahead
of the head, so beats for the neighbours behind it keep moving while the
slice's pipeline is busy. The second register is there for the accumulate
rate (section 3.3). The hold is still checked at the
head, and the order of the beats for each destination and the release
latency do not change.


2. Spine
--------

The spine between the slice rows contains the logic that joins the slices
and the configuration path. Its units are listed below.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
``hxm_xbar``           Exchange switch, one output stage per destination slice
``hxm_tokens``         Drained tokens to each neighbour, one register stage
``hxm_cfg_dec``        Packet decoder on ``fab_clk``
``hxm_cfg_cdc``        Asynchronous FIFO with Gray pointers and clear handshake
``hxm_cfg_dist``       Register writes to the selected slices on ``clk``
``hxm_reset_sync``     Reset synchronizer, one per domain
``hxm_sync``           Two-flop synchronizer wrapper
=====================  ========================================================

Each output stage of the switch sits beside its destination slice. It
chooses by round robin among the neighbours that offer it a beat, registers
the chosen beat and adds the sender's position as ``xi_src``. The switch
register loads whenever it is empty or the slice's ``xi_ready`` is high.

The switch answers every source with ``xo_ready`` from a flop, and each
source has one hold register in the spine. A source may send whenever
``xo_ready`` is high. In each cycle the stages see the source's held beat if
the hold register is full and its live beat otherwise, so the two never
compete. A live beat that its stage does not take, because another
neighbour is chosen or the switch register cannot load, stays in the hold
register, and ``xo_ready`` is low until the held beat has been taken.
Without contention a beat passes from ``xo`` straight into the switch
register, so one source streaming to one destination moves one beat per
cycle and the exchange adds no cycle. A source has at most one beat in the
spine, ahead of the switch register, so the order of its beats is kept. The
timing at the ports is given in the Interface Specification, section 2.4.

The hold register is written with every accepted beat, taken or not, and
only its flag records that the beat waits. Its clock gate enable therefore
depends on ``xo_valid`` and ``xo_ready`` alone and not on the arbitration.
The ready flop is a copy of the inverted flag, so that it can be placed at
the slice pin.

Since both handshakes leave a flop (``xi_ready`` in the slice's exchange
link), every path across the slice boundary runs from one flop to one flop,
and none runs from one slice through the spine into another slice within a
cycle. The paths and the spine logic on each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Slice pins
     - Captured in
     - Spine logic
   * - ``xo_valid``, ``xo_dest``
     - hold flags and ready flops of the sources that meet at the same
       stages, the source's own hold destination and hold clock gate
       enable, switch registers with their clock gate enables and
       round-robin pointers
     - destination compare, round robin of up to five requests, grant, OR
       over the stages
   * - ``xo_data``, ``xo_addr``, ``xo_seg``, ``xo_last``
     - hold register, switch registers of the neighbours
     - held or live select, five-way AND-OR
   * - ``xi_ready``
     - switch register and its clock gate, hold flags and ready flops of
       the neighbours
     - load, grant, OR over the stages
   * - ``xo_ready``
     - exchange-out and skid registers
     - none, from the ready flop
   * - ``xi_*``
     - inbound and spare registers
     - none, from the switch register

The hold registers cost 275 flops per source (273 behind one clock gate,
the flag and the ready flop) and a 273-bit select. Synthesis of the spine
gives 19,232 cells and 5,148 flops with them, against 15,341 cells and 2,948
flops without.

The spine also registers the synchronized core reset once for each slice and
gathers the slices' error pulses into ``err_irq``.


3. Pipeline and release latency
-------------------------------

3.1 Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accumulates run through a six-stage pipeline, and drains run through a
three-stage lane beside it that shares the banks. One accumulate and one
drain can pass S1 in the same cycle. Only S0 and S1 can stall, so every
operation that has passed S1 completes. The stages are given below.

=====  ===========================================  ==========================
Stage  Accumulate                                   Drain
=====  ===========================================  ==========================
S0     Arbitration register (local or inbound       Drain register, loaded
       beat) with the entry's empty flag            when empty
S1     Hazard check against S2 to S5, bank read     Issue when a bank port is
       unless empty or forwarded, flag cleared,     free, bank and table reads
       token count and release                      unless forwarded, flag set
S2     Macro output through the bank select into    Own read register, empty
       the read register                            flag looked up
S3     Operand select (zero, S4 result, S5 result   Operand select (zero, S4
       or read register) and saturating add         result, S5 result or read
                                                    register) to requantization
S4     Bank write started, cancelled when S3 holds  None
       the same entry
S5     Last written value, kept for the distance-2  None
       forward
=====  ===========================================  ==========================

Each of the 512 entries has an empty flag. The flags are set by ``rst_n``.
A beat that passes S1 and is kept by the segment check clears its entry's
flag, and a drain sets it when it issues. Both updates are made in S1 in
pipeline order, and an accumulate that passes S1 in the same cycle as a
drain comes first. A beat to an empty entry reads nothing and adds to zero
in S3, and its write in S4 is the entry's first. The next beat to that
entry reads the bank or forwards. A drain reads the entry, or forwards from
S4 or S5 as an accumulate does, and writes nothing back. A drain of an empty
entry outputs zero and ignores its read. An entry with n contributors
therefore takes one write, n - 1 read and write pairs and one drain read,
which is 2n bank accesses for n accumulates.

The flags of both heads are looked up in the arbitration cycle, corrected
for the flag updates of S1 in that cycle, and registered with the chosen
beat. S1 therefore reads one flag register and never the 512-entry lookup.
The lookup (about nine levels of 2:1 selection from a head address) and its
correction (an address compare and two gates) end at that register, and
the grant only selects which head's flag is taken. The merge arbiter does
not use the flags, so no path runs from a head address through the lookup
into a grant or a clock gate enable. The drain lane looks its flag up in S1
and registers it in S2, where it only selects zero.

The bank zeroing after ``rst_n`` is no longer needed for the sums, because
an entry is read only after a beat has written it. It is kept, because the
interface counts the rise of ``core<i>_psum_ready`` after a reset from it
(Interface Specification, section 8).

Reads start in S1 and writes in S4, three cycles apart. Each bank macro has
one port, so a bank can be read or written once per cycle. The accumulate in
S1 has the first claim on its bank. A drain issues beside it when the drain's
bank is free in that cycle, that is when the accumulate is a first beat, a
forwarded beat, a beat of the other bank or absent, and when the bank can
take the S4 write. Each bank has a one-entry write buffer. A write that meets
a read of its bank, by the accumulate or by the drain, waits there and is
written in the next cycle in which that bank is not read. A read of the
waiting entry takes its data from the buffer in S2. S1 stalls when the
accumulate reads a bank whose buffer is full while another write to it
arrives. A drain waits while its bank is taken or its buffer cannot take the
write.

Two rules keep the drains moving and the scoreboard simple:

* A drain never issues beside an accumulate of its own segment, nor a last
  drain beside a last beat. In legal traffic a beat of a draining segment is
  a protocol error and is dropped, so this costs nothing. It leaves the
  scoreboard at most one release per cycle.
* A drain that has waited two cycles holds S1 for one cycle if the
  accumulate there needs its bank or belongs to its segment, or if writes
  keep its bank's buffer full while S1 and S2 both hold a write to that
  bank. The held cycle reaches S4 three cycles later with no write, and the
  drain issues then. A drain in the drain register therefore issues no
  later than the fifth cycle after it entered, while the table is not
  written, so a stream of accumulates cannot hold a drain off.

Drains issue no closer than ceil(``LANES``/4) cycles apart (two at 8
lanes), the number of output beats of one entry, and only against
requantization credits. The output port therefore bounds the accumulate
rate. With a mean of n contributors per entry, a slice accumulates at most
min(1, n/2) beats per cycle, so segments of one contributor run at 50%.
The workload's mean of 56 beats over 24 entries (2.33) allows 100%.

The merge arbiter takes, each cycle, the oldest head whose bank is not
written in its read slot. A head that will be forwarded needs no read slot.
A first beat to an empty entry needs none either, but the arbiter treats it
as a read to keep the flag lookup out of the grant. On the workload this
lowers the merge rate from 87.58% to 87.50%.

Back-to-back accumulates to one entry forward the S4 result into S3, so the
32-bit saturating add and its three-way operand select form a single-cycle
loop. It is estimated at about 400 ps of the 884 ps left after setup
uncertainty. The operand selects are registered in S2, so a first beat adds
no logic to the loop. The macro read in S2 takes 218 ps, or 240 ps with the
10% derate of section 6, which leaves about 640 ps for the bank select, the
buffer bypass and the wire to the read register (estimate).

The paths into the macros in S1 now pass the drain's issue decision. In the
synthesized netlist without placement (SS, ideal clock, 25 ps uncertainty,
50 ps macro setup) the worst macro address path runs from an S2 address
register through the forward compare, the stall, the drain issue and the
address select, 18 cells and 725.5 ps, with 108.5 ps of slack. The enable
pins have 137.1 ps. Before the drain lane the figures were 131.8 ps and
217.4 ps. This slack bounds any advance of the bank macro clocks.

3.2 Release latency
~~~~~~~~~~~~~~~~~~~

The release latency counts from the cycle in which the segment's last token
is in the merging slice's port register (the core port register for a local
token, the ``xi`` register for a remote one) to the first valid output beat.
A remote token reaches that register three cycles after its handshake at the
source core port (source port register, exchange-out register, switch
register), and the interface states this offset. The cycles without
contention are given below.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
0      Token beat in the port register, taken by the arbiter (S0)
1      S1, token counted, segment released
2      First drain loaded into the drain register (S0)
3      Drain in S1 beside the accumulates, bank and table reads started
4      S2, macro output through the bank select into the read register
5      S3, entry passed to requantization, which captures it
6      Scale multiply, carry-save rows of the four Booth lanes
7      Scale multiply, sum of the rows
8      Round and shift
9      Zero point, clamp and padding, beat written into the output queue
10     Output queue to the output register
=====  ========================================================================

The first output beat is valid in cycle 11, five edges after requantization
has captured the entry, which is two cycles inside the limit of 13. The
first drain issues two cycles behind the last beat and forwards from S5 when
that beat was to the same entry.
Drains start only against requantization credits, so output back-pressure
stops drains in S0 and never stalls the pipeline. The requantizer holds six
entries in its output queue and output register for this purpose. Six credits
cover the 11 cycles from a drain's grant to the return of its credit when
drains start every two cycles and the outputs are taken at once.

3.3 Accumulate rate
~~~~~~~~~~~~~~~~~~~

In the workload every core offers one beat per cycle and every slice can
merge one, and the 2n bank accesses of an entry with n contributors fill
both single-port banks. No unit has spare capacity, so a cycle in which a
slice has no beat to merge is never made up. The rate is therefore set by
how well the registers between the core ports and the merge arbiter absorb
the bursts of the beat order.

Each core sends two beats of each of its seven lists in turn, and all cores
run in step. A local beat reaches the arbiter in the cycle after its
handshake, and a remote beat three cycles after that (exchange-out, switch
and inbound registers). Once per round a core sends four local beats in a row,
the two of segment 2 and the first two of the next round's segment 0. When
inbound beats reach the arbiter in the same cycles, the arbiter alternates
between the two heads by age, and with a single local register the fourth
local beat blocks the port head. That core's ready falls for a cycle and the core slips one cycle
behind its partner. Its beats for the partner then reach the partner's
switch stage together with the beats of a core of the other row, and the
source that loses the round robin waits in its hold register with
``xo_ready`` low, so a second core stalls. The first-column core sends only
to the other row in these cycles, so its own slice has no local beat while
its inbound beats are held up. The second-column slice loses its cycles to
S1 stalls on a full write buffer, all of them in cycles without a head.

The pattern repeats every 16 cycles. The counts below were taken over the
workload's 2,000-cycle window with 64 tiles queued per core (seed 1). The
other slices of the same column give the same counts.

=====================================  ==========  ==========
Cycles in the window                   Slice 0     Slice 1
=====================================  ==========  ==========
Core port not ready                    246         249
Neither head at the arbiter            250         248
S1 held by a full write buffer         0           244
Beats merged                           1,750       1,751
=====================================  ==========  ==========

Every core thus accepts 14 beats in 16 cycles, or 87.5%. A second local
register lets the head move on through the run of local beats, the cores
stay in step, and slices 0 and 1 merge 2,000 and 1,999 beats in the same
window.

The options below were simulated on the same workload and synthesized for
the slice (SS, 909 ps), the three-register option as a trial without clock
gates. Both buffer options keep the order from each source to each
destination.

=====================================  ========  =========  ========  =========
Option                                 Rate,     Lowest,    Slice     Cell area
                                       seed 1    seeds      cells     (um2)
                                                 1 to 16
=====================================  ========  =========  ========  =========
One local register                     87.62     87.58      55,051    6,878.6
Two local registers                    100.00    98.22      56,019    7,029.5
Three local, four inbound registers    100.00    99.97      62,006    7,715.5
=====================================  ========  =========  ========  =========

The design uses two local registers, which add 271 flops and 151 um2 of
cells to the slice. Placed in the current outline, the slice's cells grow
from 7,422.5 to 7,670.5 um2 (50.1% to 51.1% of the core), and the worst
setup slack, from a local register address through the grant to the port
registers, falls from 47.8 to 43.7 ps. Over seeds 1 to 32 they gave at least 98 on 31 seeds
and 95.04 on seed 24 in this study. On the frozen RTL the workload reads
100.00 on 30 of seeds 1 to 32 and 94.89 on seeds 3 and 12, and the
workload run fails below 98. The rate depends on the order of the beats. When each
core of the other row sends to its vertical neighbour before its diagonal
one, the current registers give 91.65 at seed 1 and two local registers
86.76. Of the options tried, only four local and five inbound registers
together with a second hold register per source in the switch reach a mean
of 99.4 over 32 seeds on that order. An arbiter that always takes the local
head first adds no registers and gives 100.00 on the workload, but 77.71 on
that order, so it is not used.


4. Clocks and resets
--------------------

4.1 Clocks
~~~~~~~~~~

The design has two clocks, listed below. Both enter on the west edge of the
cluster.

=============  ==========  ==========  ========================================
Clock          ``func``    ``shift``   Logic
=============  ==========  ==========  ========================================
``clk``        909 ps      5 ns        Slices, switch, tokens, FIFO read side,
                                       configuration distribution, ``err_irq``
``fab_clk``    1250 ps     5 ns        Packet decoder, FIFO write side
=============  ==========  ==========  ========================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks. The slice
keeps a further 10 ps of hold margin, because hold inside a block reads a few
picoseconds worse when the cluster is timed flat.

Clock gates are ``ICGx1`` cells behind the wrapper ``hxm_clock_gate``. They
gate the 256-bit pipeline and link registers, and ``scan_en`` or
``test_mode`` forces them open. Before the tree is built, the flow splits
every gate into clones of at most 32 flops that span at most 30 um, grouped
by location, with the enable and test pins shared. A gate that drives 256
flops needs a tree of three levels below it, so the tree builder clocks it
that much earlier than the flops, and its enable path loses the difference.
The span limit came from the first routed slice, whose clones of the core
port's spare register (spread over the lane channels) had leaf buffers
spanning 100 um and 70 ps of clock slew at TT.

The core port's gates take their enables from the core inputs, inside the
port budget, so they are split into clones of at most 16 flops. A gated net
of 16 flops or fewer is left out of the tree builder and driven by its gate
alone. The builder gave even a clone of two flops two buffer levels, which
clocked it about 170 ps ahead of the port registers (slice-eco-07, the
routed slice of the fourth pass). Each gate is taken to LVT, whose gate
needs about 15 ps less setup at its enable than the RVT gate of the
netlist, and sized by the flops it drives as listed below.

==============  ===========
Flops driven    Gate
==============  ===========
1 to 4          ``ICGx2``
5 to 8          ``ICGx3``
9 to 16         ``ICGx4``
17 to 32        ``ICGx5``
==============  ===========

The slice now has 222 gates (40, 14, 76 and 92 of the four sizes), and the
tree stage's worst setup slack moved from -9.1 ps, on the core port's gate
enables, to +2.1 ps, on the link's skid gate (runs slice-cts-10 and
slice-cts-15). The tree builder's latency balance puts the gated flops beside
the ungated ones.

The macro clock pins are left out of clock tree synthesis. Afterwards each
one is driven by a buffer of its own beside the pin, fed from an ungated
tree net, and is to lead the median flop by 60 ps. The buffer and its wire
add 20 to 80 ps, so the flow hangs each macro, measures it and moves it to an
earlier or later net by its error, three times at most. The old rule, which
took the nearest net 30 to 70 ps ahead of the flops, clocked the banks 47 ps
after the median flop, so every macro input needed about 100 ps of hold
buffers at FF (the macro view asks 50 ps). The lead is bounded by the setup
slack of the paths into the macros at SS and by the hold slack at the S2
read register at every corner (Design Review, V2). With the 60 ps lead the
worst setup slack into the macros at SS is 26.9 ps (write data, after the
tree stage's repair) and the S2 hold slack is 131 ps at SS and 135 ps at FF,
so the write path binds, at about 87 ps. The clock tree stage then inserted
3,110 hold buffers against 3,766, none of them driving a macro input directly
against 512 before (figures from the slice trial on the first pass's
netlist, run slice-cts-07). A flop's own leaf net is not used, because it can lie behind
a clock gate.

The cluster's ``clk`` reaches the slices and the spine through a trunk along
the spine, described in section 4.3. The ``fab_clk`` port drives a root
buffer beside the pin and a tree of its own, which stays small at the west
end of the spine. The arrivals at every corner are reported by
``make clock-arrivals``.

4.2 Crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~

Only the configuration path crosses between the clocks. The FIFO passes its
Gray pointers and the clear handshake through ``hxm_sync``, and every path
between the clocks is bounded by one core period. The details are in the
Timing Constraints, section 4.

Each reset is synchronized into its own domain by ``hxm_reset_sync``, which
asserts at once and releases after two stages. These are the only
asynchronous flops of the design. Each reset also reaches the other domain as
a request flag through ``hxm_sync``, which starts the FIFO clear. The
synchronized core reset also crosses into the fabric domain through its own
``hxm_sync`` and closes ``fab_cfg_ready`` directly. It is registered once for
each slice in the spine, so the slice reset is an ordinary timed net. The
synchronized fabric reset, asserted at once, stops the publication of the
FIFO's write pointer to the core side, so that no packet accepted after
``fab_rst_n`` falls is read. The minimum reset lengths and the effect of
each reset alone are given in the Interface Specification, section 8.


4.3 Cluster clock trunk
~~~~~~~~~~~~~~~~~~~~~~~

The trunk starts at the west-edge ``clk`` pin and runs along the spine's
centre line (y = 225.72 um) to the middle of the tap span, where it splits
in two, and each half splits again, so that each of the four taps is
reached over the same 574 um of wire and the same eight ``INVx13`` stages.
There is one tap per slice column, at the x of the column's two slice clock
pins (83.9, 235.5, 387.2 and 538.8 um), which lie 37.8 um above and below
the centre line. Each section of the trunk is cut into equal segments of at
most 80 um. The stage count to every tap must be even.

Each tap net ends in a ``BUFx24`` at the tap, which drives a ``BUFx24``
beside each of the column's two slice clock pins and two spine roots, one
for the column's clock gates and one for its free flops. The tap buffer
keeps the last trunk segment to a single load: with the slice pin buffers
and roots hung straight on that segment and its two 36 um stubs, the routed
tap net of the first trunk read 225 ps of slew at FF and its stage 71 ps
against an estimate of 51 ps. The trunk nets and the tap nets are routed
with a non-default rule of double spacing on M2 to M7, which keeps the
coupling of the estimate. The kit's width tables on these layers allow only
the minimum width and five times it, so the double width of the third pass
was not a legal width and left 36 "Rect Only" markers on M5. The tree
builder builds trees below the spine roots and below the gated nets only,
so the trunk keeps its own stages. A tree over both kinds of sink would clock the gated flops a gate
and a leaf later than the free ones. A register placed more than 40 um from
its leaf buffer is moved to the nearest leaf of the same tree.

The core ports' budgets count from the mean register arrival at each level,
the spine's at the cluster and the slice's inside the slice, so the two
means must coincide. The slice's abstract stage writes the mean register
arrival behind its clock pin for each corner beside the timing view (it is
not the mean of the view's minimum and maximum clock tree paths, because
the banks lead the flops by 60 ps). Each spine root is delayed by a chain
of ``BUFx24`` until the median flop behind it, taken midway between its
early and late arrival, reaches the tap's slice pins plus the slice's mean
arrival at SS, plus 10 ps. The 10 ps favour hold at the core inputs, and
come from the 60 ps that the cluster's core budgets leave for the wire to
the slice pins. The first trunk balanced to the mean of the view's clock
tree paths plus 40 ps, which put the spine 30 ps before the slice flops at
the tree stage and up to 100 ps before them after routing, and cost 12,017
hold buffers on the core inputs.

A trial hung the spine's sinks on two roots at the trunk's first split
instead (``spine_roots split`` in the cluster's setup), so that the delay
chains are shared and the tree builder balances the whole spine. With a
root pair at each tap, a path between spine flops of two taps runs over
about 570 ps of unshared clock at SS, and the routed cluster of the third
pass missed setup by -119.4 ps inside the switch with 140 ps of skew on
that path. From the split, the trial's clock first runs through a copy of
the slices' branch (three ``INVx13`` stages, each driving 78 um of wire),
because the kit has one RC set: wire delay is the same at every corner
while a lightly loaded buffer at FF takes about 0.55 of its SS delay, and a
spine delayed by a buffer chain alone came 60 to 80 ps ahead of the slices
at FF. Gates whose median flop stood more than 15 ps ahead of the target
got a ``BUFx4`` in front of their clock pin. At the tree stage the switch
path gained 40 ps, but at global route the spine's registers arrived 84 ps
later than at the tree stage and the slice pins 38 ps later, so the core
inputs read -78.4 ps and the link into the spine -39.6 ps of hold (runs
top-cts-12 and top-grt-04, Fourth Pass run record, section 4). The roots
stay at the taps until the spine is balanced again on global-route
parasitics.

The register clock arrival at SS followed from the terms below on the trunk
of the second pass (run top-cts-07), read at the tree stage with the clock
wire estimated on M5. On the trunk of the third pass (run top-cts-08) the
slice pins arrive at 390.6 to 396.4 ps at SS, the slice's mean register
arrival adds 292.3 ps, and the spine's mean arrival is 698.4 ps. The first section is 345 um
long (310 um along the line and 35 um from the pin down to it), so it is cut
into five segments of 69 um.

=============================================  ==========  ==========
Term                                           Delay (ps)  Arrival
                                                           (ps)
=============================================  ==========  ==========
Port and five stages of 69 um                  183         183
Branch, two stages of 76 um                    87          270
Tap segment, one stage of 76 um                55          325
Slice pin buffer and its 38 um stub            94 to 103   419 to 429
Slice insertion, mean of 200.4 and 335.0       268         696
Spine offset                                   40          736
=============================================  ==========  ==========

The trunk takes 0.57 ps per um of path to the taps. A register arrival of
550 ps would need the taps at about 220 ps, or 0.38 ps per um, which none
of the trunks tried reached (Cluster Clock Trunk run record, section 2).
A tap driver made of a trunk inverter instead of a ``BUFx24``, with 90 um
segments to keep the inverter count even, left the slice pins within 4 ps
of where they were (run top-cts-16, Sixth Pass run record, section 2). An
``INVx13`` stage of 64 to 80 um spends about three quarters of its delay in
the cell, so a wider wire would not change this much either.
The cluster's registers are therefore clocked at about 685 ps (slices) and
698 ps (spine) at SS.

5. Scan
-------

Full scan uses ``SDFHx1`` flops, which have no asynchronous reset, so the RTL
uses synchronous resets everywhere except in the reset synchronizers, which
are kept off the chains. Each chain holds flops of one clock only, so no
lockup latch is needed. The chains are listed below.

==================  ======  ===========  ===============  ========================
Chain               Number  Clock        Scan port bit    Flops
==================  ======  ===========  ===============  ========================
Slice i, chain k    32      ``clk``      4i + k           2,068 each
Spine, core         1       ``clk``      32               4,891
Spine, fabric       1       ``fab_clk``  33               224
==================  ======  ===========  ===============  ========================

The lengths are those stitched in the placed slice and cluster of runs
slice-place-13 and top-place-09. The slice figure is a quarter of its 8,272
flops, every one of which the placed slice turns into a scan flop. The
spine's ``clk`` chain holds every spine flop of that clock, the 8 x 275
registers of the switch stages among them. At 5 ns a load of the longest chain
takes 4,891 x 5 ns = 24.5 us. No
chain ends on the first stage of a synchronizer. ``SDFHx1`` has only a QN
output, so a chain may invert data between flops, and the scan shift
simulation takes the polarity from the netlist.

The chains are first stitched after global placement, with the flops
grouped by the clock gate that drives them, each group along its own
serpentine of horizontal bands and the groups along a serpentine of their
centres. Once the tree is built, each level stitches its chains again in
the same way, grouped by leaf buffer, so that most shift paths join two
flops of one leaf. A shift path between two branches carries their
difference of arrival into hold. Ordered by place alone, about 5,200 of the
slice tree stage's 6,702 hold buffers sat on shift paths.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
shift paths through the forced-open clock gates are timed and get hold
repair during implementation. Only the sign-off mode files hold them by case
analysis, at 0 in ``func`` and at 1 in ``shift``.

Each slice takes ``scan_en`` from a flop that is placed in the spine beside
it, because the path from the west-edge pin to the far slices does not fit in
the 909 ps period at which the flow times it. These eight flops have no reset
and are kept off the chains. The slices therefore see ``scan_en`` one ``clk``
edge later than the spine's flops. The tester asserts ``scan_en`` at least one
shift cycle before the first shift edge and releases it at least one shift
cycle before the capture edge. ``test_mode`` is static and is wired directly.


6. Memories
-----------

Each slice holds the macros listed below, 72 in the cluster. Each is used
through a wrapper, and the project writes its own behavioural models behind
the wrappers, because the kit's models OR each write into the old data.

=====================  ===================  =====  ==============  ==========
Wrapper                Macro                Count  Size (um)       Power
=====================  ===================  =====  ==============  ==========
``hxm_sram_256x64``    ``fakeram_256x64``   8      16.72 x 42.0    2.0 mW
``hxm_sram_256x32``    ``fakeram7_256x32``  1      8.36 x 42.0     1.0 mW
=====================  ===================  =====  ==============  ==========

The pins of both macros are on the left edge in M4, and the macros obstruct
M1 to M4. Their Liberty is typical-only (0.7 V, 25 C, 218 ps access, 50 ps
setup and hold), and it is used at every corner with a 10% derate. Every
figure that rests on these views, the power figures included, is an
estimate. The 50 ps hold at the inputs calls for about five hold buffers per
input at the fast corner, which are placed beside the macro pins.


7. Floorplan
------------

7.1 Slice outline
~~~~~~~~~~~~~~~~~

Utilization is counted in the routed layout, as the area of the standard
cells (fill, decap and taps excluded) plus the macros, over the core area,
and it must be 53%. The outline is therefore sized for the routed netlist.
The plan's first estimate of the cells proved low, so the outline is derived
from the placed slice, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Item
     - Area (um2)
     - Basis
   * - Bank macros, 8 x 16.72 x 42.0
     - 5,617.9
     - LEF
   * - Table macro, 8.36 x 42.0
     - 351.1
     - LEF
   * - Macros
     - 5,969.0
     -
   * - Cells at first synthesis (47,640 cells)
     - 6,019
     - run of ``make synth-slice``, commit 550840b
   * - Cells placed, scan flops and repair included
     - 6,456
     - run slice-04
   * - Clock tree, hold repair and routing repair, 9% of the placed cells
     - 580
     - clock tree trial slice-04 added 7.2%
   * - Routed cells
     - about 7,040
     - estimate

The core area is (5,969 + 7,040) / 0.53 = 24,550 um2. At an aspect of 1:1.3
the core is sqrt(24,550 / 1.3) = 137.4 um wide and 178.7 um tall. With the
1.08 um core margin, and the width rounded to the 0.432 um site and M5 pitch
and the height to the 8.64 um row and M6 pitch, the outline is
139.968 x 181.44 um and the core 137.808 x 179.28 um (24,706 um2), at
1:1.30. The placed slice reads (5,969 + 6,430) / 24,706 = 50.2%, and the
routed estimate 52.7%. The first routed run corrects the outline again.

The first routed slice read 54.9% at that outline, with 7,597 um2 of cells.
The second pass adds the empty flags, the drain lane and a second local
register in the core port, which take the synthesized cells from 6,019 to
7,030 um2 (56,019 cells, 8,272 flops). The clock tree changes of section 4.1
cut the tree stage's cells by about 250 um2 on the first pass's netlist
(run slice-cts-07). At the first routed run's ratio of routed to synthesized
area less that saving, about 8,300 um2 of routed cells need a core of
(5,969 + 8,300) / 0.53 = 26,920 um2, about 27,700 um2 of die. The die-area
goal of 27,500 um2 binds first, so the outline is the largest on the
cluster's grid within it: 144.288 x 190.08 um (27,426 um2), with a core of
142.128 x 187.92 um (26,709 um2) at 1:1.32. The changed netlist before the
second local register read 53.7% at global route there (run slice-grt-03),
so the routed slice is expected near 54%, above the target, and the miss is
listed with its figure.

The plan's estimate was 3,500 um2 of cells at first synthesis, for an
outline of about 126 x 164 um. The requantization unit alone takes about
2,370 um2 (four 32 x 16 multipliers and an output queue), and the slice
holds 7,220 flops against the 5,000 planned, so that outline read 61.9%
placed.

7.2 Slice arrangement
~~~~~~~~~~~~~~~~~~~~~

In its own frame the slice has its core port pins on the south edge and its
spine pins on the north edge. The two banks form two rows of four macros,
2 x 42.0 + 0.048 = 84.05 um tall. From west to east the macros of each row are
placed R0, MY, R0, MY, so the outer two face outward and the inner two face a
centre channel. The macros take 4 x 16.72 = 66.9 um of the width, which
leaves 137.8 - 66.9 = 70.9 um for three channels. Lane pair 0 is in the west
channel, lane pairs 1 and 2 in the centre channel and lane pair 3 in the
east channel, each beside its two macros, one per bank. The centre channel
serves two lane pairs and gets twice the width, so the channels are about
70.9 / 4 = 17.7, 35.5 and 17.7 um wide. They hold the adder lanes, the operand
selects, the write buffers and the macro hold buffers.

The rows are 0.048 um apart, one M4 pitch. Each macro's lowest signal pin
(``rd_out[0]``, on M4) lies 0.048 um above its edge, and the kit's M4 spacing
table asks 0.072 um between a wide shape, such as the obstruction of the
macro below, and a minimum-width wire. Abutted rows left 0.048 um, and the
first routed slice showed a spacing marker at that pin of each of the four
upper macros. The gap is the shortfall of 0.024 um rounded up to whole M4
pitches, so that the upper row's pins stay on the M4 tracks, and the
floorplan script derives it from the macro's pins and the track grid.

The bank rows leave 179.3 - 84 = 95.3 um for the bands. The table macro is
42 um tall and needs two rows for access to its pins, so the south band is at
least 44 um. It is set at 54 um, because it also holds the requantization
unit, and the bank rows lie north of centre with 41.3 um left for the north
band. The regions are listed below.

=============  ======================  =========================================
Region         Size (um)               Contents
=============  ======================  =========================================
North band     138 x 41                Link registers, merge arbiter,
                                       scoreboard, spine pins
Bank rows      138 x 84                Eight bank macros, three lane channels
South band     138 x 54                Core port registers, requantization,
                                       table macro, core pins
=============  ======================  =========================================

The free area is about 138 x 41 + 70.9 x 84 + (138 x 54 - 351) = 18,700 um2,
so about 7,000 um2 of routed cells fill a little over a third of it on
average. The macros
block M1 to M4. Vertical traffic between the bands crosses the bank rows on
M5, and M6, which is horizontal, carries the east-west wiring of the bands.
The exchange-bound beat (275 bits) and the drained entry (256 bits) are the
main crossings, about 600 wires against 138 / 0.048 = 2,870 M5 tracks.

7.3 Cluster outline
~~~~~~~~~~~~~~~~~~~

The slices stand in two rows of four. The south row is placed R0 and the
north row MX, so every slice has its core ports on the cluster edge, facing
its core, and its spine pins on the spine. The slices are 11.664 um apart
(27 site widths, inside the requirement's 12 um), a spine of 75.6 um runs
between the rows, and a strip of about 6 um along every edge holds the core
port buffers on the north and south. This gives

* width 2 x 6.048 + 4 x 144.288 + 3 x 11.664 = 624.24 um,
* height 2 x 6.48 + 2 x 190.08 + 75.6 = 468.72 um,

an outline of 624.24 x 468.72 um (0.293 mm2, within the die-area goal of
295,000 um2) at 1.33:1.

7.4 Spine, channels and edge strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's height is set by the link wiring that runs east-west through it.
Each output stage of the switch sits beside its destination, so an
exchange-out link runs at most one slice pitch (140 + 11.7 = 151.6 um)
sideways.
At a boundary between two columns, the exchange-out links of the two slices
on either side cross it, four links of 275 wires each, or about 1,100 wires.
The configuration broadcast, the drained tokens, the slice resets and the
scan chains add about 150, for about 1,250 wires. These run on M4
(48 nm pitch, 20.8 tracks per um) and M6 (64 nm pitch, 15.6 tracks per um),
36.5 tracks per um together. At half of those tracks, so that the switch
stages keep room for their own wiring and the drops to the slice pins, the
spine needs 1,250 / (0.5 x 36.5) = 69 um. It is set at about 75 um, where the
links take 46% of the M4 and M6 tracks. The spine's 17,000 cells take about
17,000 x 0.14 = 2,400 um2 at first synthesis, under a tenth of its
75 x 590 um, so they do not set its height.

No signal crosses a channel between slices, because every slice pin is on a
north or south edge. The channels therefore hold only the top's rows, taps
and grid connections between the slices, and their width is not set by
routing. They are placed just inside the requirement's limit of 12 um, at
the largest whole number of sites below it.

The 6 um strips on the north and south edges hold one buffer for each core
port pin, 314 per slice. At 0.27 um per ``BUFx2`` these need about 85 um of
one row, against 24 rows of 140 um in a strip, so each buffer can stand under
its own pin with short vertical wires on M5. The same 6 um is kept on the
west and east edges.

7.5 Pins
~~~~~~~~

The slice pins are placed on M5 on the north and south edges, grouped so
that each lane pair's data bits sit at its channel. They are counted below.

=======  ===============================================  ======
Edge     Ports                                            Pins
=======  ===============================================  ======
South    ``core_psum_*`` (1 + 1 + 256 + 9 + 3 + 4 + 1)    275
South    ``core_out_*`` (1 + 1 + 32 + 4 + 1)              39
North    ``xo_*`` (1 + 1 + 256 + 9 + 4 + 3 + 1)           275
North    ``xi_*`` (1 + 1 + 256 + 9 + 4 + 3 + 1)           275
North    ``dtk_*`` (1 + 4 + 5 + 20)                       30
North    ``cfg_*`` (1 + 12 + 32)                          45
North    ``clk``, ``rst_n``, ``slice_id``, ``err``        6
North    ``scan_en``, ``test_mode``, ``scan_in``,         10
         ``scan_out``
East     none                                             0
West     none                                             0
=======  ===============================================  ======

The south edge has 314 pins and the north edge 641, which use 12% and 24% of
the 2,870 M5 tracks of a 138 um edge.

The cluster pins are counted below. The core ports of cores 0 to 3 are on the
south edge and those of cores 4 to 7 on the north edge, each group above its
slice's own core pins on M5. The west pins lie within the spine, on M4 and M6.

=======  ===============================================  ======
Edge     Ports                                            Pins
=======  ===============================================  ======
North    ``core4`` to ``core7``, 4 x 314                  1,256
South    ``core0`` to ``core3``, 4 x 314                  1,256
West     ``fab_cfg_*`` (1 + 1 + 64), ``fab_clk``,         68
         ``fab_rst_n``
West     ``clk``, ``rst_n``, ``err_irq``                  3
West     ``scan_en``, ``test_mode``, ``scan_in[33:0]``,   70
         ``scan_out[33:0]``
East     none                                             0
=======  ===============================================  ======

The west edge has 141 pins in the 75 um of spine, against 1,560 M4 tracks.

7.6 Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slices route on M1 to M6, with their power grid up to M6 straps. The top
routes on M1 to M7 and carries power on M8 and M9, joined to the slices' M6
straps. A third of the M7 tracks over the cluster is reserved for the chip's
NoC by routing blockages. The spine's links use M4 and M6, with drops to the
slice pins on M5.

The static IR drop may reach 3% of the supply on each rail, and the drops of
the two levels add. The budget is split as 0.5% in the slice and 2.5% in the
top. The slice grid is short and dense, while the top mesh carries the
current of the whole cluster from its bumps. The plan's review worked the
case of one feed point per bump at a 50 um pitch and about 1.6 W/mm2, which
reads 2.7% at the top against an earlier share of 2%, while the slice reads
about 0.2% of a share of 1% (Design Review, R10). The top's feed points
therefore model each bump as its 16 x 16 um pad footprint on the M9 straps.
Each rail's bumps stand 48.384 um apart in both directions on M9 straps of
that rail, and the other rail's array is offset by half a pitch both ways. A
bump is five feed points, 4 um apart along the strap under its pad, which
gives 130 VDD and 117 VSS bumps over the cluster. ``make bumps`` writes the
list from the power grid into the sign-off configuration.

The first cluster grid, one M7 pair and one M8 and M9 pair every 24.192 um,
dropped 6.33% (VDD) and 6.65% (VSS) at the slices' supply pins (run
top-eco-01). Sign-off feeds each slice's current, about 114 mA, into the
middle of each of its 35 M6 strap pins, so the drop has two parts: along the
slice's 0.288 um M6 strap from that point to the nearest M7 crossings, and
in the M7 straps and the M8 and M9 mesh from there to the bumps. The grid
therefore has three M7 pairs in the open part of every NoC period (12.096
um), 0.4 um clear of the strip and of each other, and an M8 and an M9 pair
every 6.048 um, a quarter of the earlier pitch, at the same 1.6 um width
that passed the deck and 1.4 um apart. M8 and M9 carry no signal, and the
cluster routes little on M7 (2,461 um in top-route-04, none over the
slices). Grid trials on the floorplan with the slices' current alone
(design trials, not sign-off runs) read 6.32% on VDD for the first grid
(top-grid-01), 3.15% with two M7 pairs and M8/M9 at 12.096 um
(top-grid-05), and 1.99% on VDD and 2.29% on VSS with the grid above
(top-grid-08). The drop still depends on where the middle of a slice's
straps falls against the M7 pairs: 6.8 to 16.0 mV on VSS over the eight
slices in top-grid-08. At that density the cluster draws about 0.229 x 1.6 = 370 mW,
of which the macros take 8 x (8 x 2.0 + 1.0) = 136 mW (estimates).

The cluster grid stops at the slices' halo, the 1.08 um placement keep-out
around each slice. With the grid's halo equal to it, the M5 straps ended on
the rail of the row beside each slice's south and north edges, and those four
VSS rails (y = 5.4, 197.64, 271.08 and 463.32 um) had their M2 to M5 vias
only in the eight channel and edge columns, 150 um apart, against 116 on
every other rail. The cells of those rows drew their current along the
18 nm rail, and sign-off read 3.33% on VSS at the south edge of top-eco-03
(Design Review, R34). The grid's halo is half a row (0.135 um) short of the
keep-out in y, so that the straps reach past the boundary rail and take its
vias. The straps stay in line with the straps beyond, so no track beside a
slice pin is taken.


8. Timing budgets
-----------------

8.1 Port budgets
~~~~~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the registers of its
level, at each corner, and every minimum port delay is 0. The cluster's
budgets are the requirement's, and the slice's follow from them as shown
below. The Timing Constraints, section 3, give every port.

.. list-table::
   :header-rows: 1
   :widths: 10 24 18 13 35

   * - Level
     - Ports
     - Port delay
     - Left inside
     - Derivation
   * - Cluster
     - ``core<i>_*``
     - 360 of 909 ps
     - 524 ps
     - 909 - 25 - 360
   * - Cluster
     - ``fab_cfg_*``
     - 625 of 1250 ps
     - 600 ps
     - 1250 - 25 - 625
   * - Slice
     - ``core_psum_*``, ``core_out_*``
     - 420 ps
     - 464 ps
     - 360 ps plus 60 ps for the edge buffer and its wire
   * - Slice
     - outputs to the spine
     - 600 ps
     - 284 ps
     - the spine side carries up to 190 um of wire and the switch select
   * - Slice
     - inputs from the spine
     - 350 ps
     - 534 ps
     - a spine register beside the slice, ready inputs need an enable tree
   * - Slice
     - ``cfg_*``
     - 450 ps
     - 434 ps
     - broadcast of up to 280 um from the distribution register
   * - Slice
     - ``rst_n``
     - 200 ps
     - 684 ps
     - reset register beside the slice, tree inside the slice

A path between a slice and the spine has 909 - 25 = 884 ps from flop to flop,
and the slice's port delay and its inside share add up to that. The fabric
port ends at the decoder on the west edge, so its budget does not reach the
slice, which receives configuration writes already registered on ``clk``.

8.2 Stage margins
~~~~~~~~~~~~~~~~~

Each implementation stage repairs setup against the period less its margin,
and carries that margin forward as slack. The margins are released at
detailed routing, from which the sign-off constraints apply unchanged. A
margin is the amount by which the stage is expected to read better than the
routed, extracted layout, so that the stage's WNS less its margin lies within
25 ps of the routed WNS. The expected terms are the clock skew that ideal
clocks hide (about 30 ps, the window to which the tree is built), the detour
of routed wires over the estimated ones (about 10% of a critical path's wire
delay, estimated at 100 ps in the slice and 200 ps on the spine's links),
and the repair and legalization that later stages add (about 10 ps). With the
per-layer RC fitted to extraction, the random part of the error is left to
the 25 ps tolerance. The margins are listed below.

===============  =================  =======  =================  =======
Stage            Slice terms        Slice    Top terms          Top
===============  =================  =======  =================  =======
Placement        30 + 10 + 10       50 ps    30 + 20 + 10       60 ps
CTS              10 + 10 + 5        25 ps    20 + 10 + 5        35 ps
Global route     5 + 5              10 ps    10 + 5             15 ps
Detailed route   released           0        released           0
===============  =================  =======  =================  =======

After the tree, the clock wire to the sinks is still estimated, which adds
5 ps at both levels. At global route the remaining terms are the jogs and vias
of detailed routing (5% of the wire delay) and 5 ps of repair. All margins
are estimates, and the correlation and margin report of the first routed run
sets them again.

Hold is repaired at the tree stage to 0 and at global route to 10 ps at both
levels, because the routed hold of slice-route-02 read 10 to 16 ps below its
global-route figure (-4.1 ps there, -13.8 ps in the flow's extracted report
and -20.4 ps at sign-off). At the slice this margin cost 3,991 hold buffers
and 1.6 points of utilization in run slice-grt-05.


9. Integration
--------------

The core ports are timed against the slice's leaf clock. The cores' port
flops and the slices' port registers are balanced to the slices' leaf clocks,
and the core ports are constrained against the mean clock arrival at the port
registers at each corner, through the sign-off tool's ``at_mean_arrival``.
Chip integration is given the following:

* The clock latency from the cluster's ``clk`` pin to the mean arrival at the
  port registers, for each corner, from the cluster's hand-off timing views.
  The slice's own tree measured 297 ps at SS and 180 ps at FF on run
  slice-route-01, and the top trunk adds its own (Integration Notes,
  section 3).
* The allowed skew. The cores' port flops must be clocked within 30 ps of
  that mean arrival at every corner, the window that sign-off allows the port
  registers themselves.
* The budgets. A core input must be valid 360 ps after the mean arrival and
  must not change before it, and a cluster output is valid 360 ps before the
  next edge and does not change before the mean arrival. Each side covers
  the allowed skew in its own hold timing.

Both resets are asynchronous and must be held for the minimum lengths of the
Interface Specification, section 8, with both clocks running. ``scan_en`` and
``test_mode`` are held low in functional operation. The cores must keep the
two rules of the Interface Specification, section 3.4, because the ordering
protocol is free of deadlock only under them. The cluster leaves two thirds
of the M7 tracks over it to its own routing and the other third to the NoC,
and it is fed by the chip's M8 and M9 mesh with bumps of each rail at a
50 um pitch. The hand-off views are the GDS, LEF, Liberty for each corner,
netlist, SPEF and SDC, all built by ``make handoff``.


10. Targets
-----------

The requirements' targets are listed below with the check that measures
each. The last column gives the figures measured so far and the run that
measured them, and it is empty where no run has measured the target yet.

.. list-table::
   :header-rows: 1
   :widths: 20 30 24 26

   * - Target
     - Value
     - Checked by
     - Measured
   * - Core clock
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
     - sign-off slack, both levels, and the flat timing script
     -
   * - Fabric clock
     - 1250 ps (800 MHz), asynchronous
     - sign-off slack and crossings, cluster
     -
   * - Scan shift
     - 5 ns (200 MHz) on every clock
     - sign-off ``shift`` mode and the scan shift simulation
     -
   * - Modes
     - functional and scan shift, full scan and clock gating
     - sign-off modes ``func`` and ``shift``
     -
   * - Clock uncertainty
     - setup 25 ps, hold 8 ps
     - sign-off constraints check
     -
   * - Port budgets
     - core ports 360 ps of 909, fabric port 625 ps of 1250
     - sign-off constraints and clocks checks
     -
   * - Threshold mix
     - SLVT at most 28% of cells, LVT unrestricted
     - the project's SLVT share script
     -
   * - Slice utilization and aspect
     - 53% routed, about 1:1.3
     - floorplan check script
     - 50.2% placed, before the clock tree, at
       139.968 x 181.44 um, 1:1.30 (run slice-06,
       RTL 550840b, Slice placement at 909 ps)
   * - Channels
     - at most 12 um
     - floorplan check script
     - 11.664 um placed (run top-06, Cluster
       placement at 909 ps)
   * - Cluster aspect
     - about 1.3:1
     - floorplan check script
     - 606.960 x 451.440 um placed, 1.34:1
       (run top-06)
   * - Routing layers
     - slice M1 to M6, top M1 to M7 with a third of M7 reserved, M8 and M9
       power
     - floorplan check script and sign-off routing
     -
   * - Static IR drop
     - 3% per rail, 0.5% in the slice and 2.5% in the top
     - sign-off ``ir``, both levels
     -
   * - Macro power
     - 2.0 mW per 256x64 and 1.0 mW per 256x32 (estimates)
     - sign-off power configuration
     -
   * - RC fit
     - per-layer R and C within 5% of extraction, estimated C within 10% on
       90% of routed nets over 20 um
     - ``make rc-check``, Correlation and Margin Report
     - per-layer values fitted on runs
       slice-route-01 and top-route-01;
       65.1% (slice) and 46.7% (cluster)
       of nets within 10% on those runs
   * - Stage margins
     - each stage's WNS less its margin within 25 ps of routed, extracted WNS
     - ``make stage-margins``, both levels
     - slice within 5.5 ps at every stage;
       cluster placement +177.7 ps and global
       route -29.6 ps apart, clock tree
       +19.2 ps (runs slice-route-01 and
       top-route-01)
   * - Release latency
     - at most 13 cycles without contention
     - testbench ``+test=latency``, ``bench_release_latency_cycles``
     - 11 for local and remote tokens
       (``make bench``, latency run,
       commit a8f93fb)
   * - Merge rate, accumulates only
     - at least 98%
     - testbench ``+test=workload``, ``bench_merge_rate_pct``
     - 100.00, with ``drain_rate_pct`` 42.86
       (``make bench``, workload run,
       commit a8f93fb); counted with drains,
       the first pass read 98.79 for 69.22%
       accumulates
   * - Size
     - about 25,000 cells per slice, 17,000 at the top, 72 macros
     - sign-off size check
     - 47,640 cells per slice and 14,497 in
       the spine at first synthesis (Cell
       counts at first synthesis), 45,205 per
       placed slice (run slice-04) and 19,102
       in the placed spine (run top-05)


11. Verification
----------------

The ordering protocol and the read-modify-write pipeline are model-checked in
Murphi before their RTL is written (``make model``), as described in Protocol
Models. The reference model and the self-checking testbench of ``hxm_top``
are written from the Interface Specification by an author other than that of
the RTL, and the slice is tested where it stands, in the cluster. A small
slice bench (``make lanes``) checks the drain's bound of section 3.1 at
every accepted lane count. One run of the testbench is the sustained workload, which measures the merge rate and
gives the activity for power. Sign-off runs for each level, and the
project's own scripts cover flat timing, utilization, pin sides, macro
orientation, the M7 reservation, the SLVT share, the scan flush and the
four-state reset check (``make xcheck``, the first step of ``make
signoff``).

Coverage is measured by sign-off from all twelve runs together, at both
levels (``make coverage``). Commit 2a5123f reads 100% of lines and branches
in ``hxm_top`` (619 and 301 points) and in the slice (519 and 268 points),
with two exclusions in each level's sign-off configuration: the readout's
pacing countdown, which eight lanes never load with a non-zero gap, and the
default arm of the inbound source select, since ``xi_src`` only carries the
positions 0 to 4. The first exclusion covers a whole line, so it also drops
the reached hold arm on that line from the count.

12. RTL freeze
--------------

The RTL was frozen at the end of the first full pass. From then on a change
of any file under ``rtl/`` needs a reason from a report, a review finding or
a failing test, named in its commit. The second pass reopened it for two
changes only: the empty flags and the drain lane of the pipeline (Design
Review, R13) and the registered exchange handshake (R17), which replaced
the switch's combinational ready path. Both passed the testbench and the
workload figure at commit a8f93fb, together with the second local-lane
register that the accumulate rate needed and the arbiter's skip terms
without the flags (Design Review, R18 and E4), and the RTL is frozen again
there, with ``LANES`` = 8 and the registered scan enable per slice. At first
synthesis the slice has 55,856 cells (6,974.8 um2, 8,272 flops) and the
spine 19,232 cells (5,148 flops). The die-area goals of both levels are
locked limits.

The RTL was reopened once more, for two defects that directed tests showed:
a stream of first beats into a drain's bank held the drain off for as long
as the stream lasted, and a fabric reset alone applied a packet that it had
accepted after its fall (Design Review, R14). Both were mended at commit
12b9b44 with no other change, and the figures of the Interface
Specification, section 9, are unchanged there.


13. Technology setup
--------------------

The flow's technology setup is generated from the installed ASAP7 kit by
``flow/tech/make_tech.tcl`` into the build folder, and every generated file
carries a line naming its generator. The files are listed below.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``kit.tcl``                 Liberty of each corner (LVT, RVT, SLVT), macro
                            views, technology and cell LEFs, extraction rules
``cells.tcl``               Cell lists of section 13.3
``tracks.tcl``              The kit's routing tracks, M1 to M9
``layers_<level>.tcl``      Layer directions and the limits of section 13.1
``rc.tcl``                  Wire RC of section 13.4
==========================  ==================================================

13.1 Layers
~~~~~~~~~~~

The routing layer limits of each level are listed below. M1 carries only
pin access, so signal routing starts at M2.

=============  ==========  ==========  ==========  =============================
Level          Signal      Clock       Pins        Power
=============  ==========  ==========  ==========  =============================
``hxm_slice``  M2 to M6    M4 to M6    M5, M6      M1, M2 rails, M5, M6 straps
``hxm_top``    M2 to M7    M4 to M7    M5, M6      as the slice, M7 joining
                                                   straps, M8 and M9 mesh
=============  ==========  ==========  ==========  =============================

The directions are the kit's: M1, M3, M5, M7 and M9 vertical, M2, M4, M6 and
M8 horizontal. The M7 straps of the cluster grid join its M6 straps to the
M8 mesh, because M6 and M8 both run east-west.

13.2 M7 reservation
~~~~~~~~~~~~~~~~~~~

A third of the M7 tracks over the cluster is left to the chip's NoC. The
cluster floorplan places routing blockages on M7 in vertical strips, each
0.3333 of a 12.096 um pitch wide and aligned to the M7 tracks. The layer,
share and pitch are set in the generated ``layers_hxm_top.tcl``, and the
project's target check counts the blocked tracks and the wires inside them
on the routed cluster.

13.3 Cell lists
~~~~~~~~~~~~~~~

The cells that the flow may not use are listed below with the reason for
each.

=======================  ======================================================
Cells barred             Reason
=======================  ======================================================
``*x1p*``, ``*xp*``      Fractional drive strengths, which the kit's own
                         platform setup bars to ease routing congestion
``ICGx2`` to ``ICGx8``   The resizer must not size clock gates. The clock
                         stage sizes each gate itself by the flops it drives
                         (section 4.1).
``DFFHQx4``              Synthesis would map every flop to it, and it has no
                         scan equivalent, so flops map to ``DFFHQN`` cells,
                         which the flow swaps for ``SDFH``
``DFFLQ*``, ``SDFL*``    Falling-edge flops. Every register is clocked on the
                         rising edge, and the chains are built of ``SDFH``.
``SDF*`` (synthesis)     Scan flops are placed by the scan swap after
                         synthesis, never chosen by synthesis
=======================  ======================================================

The cells that the flow uses for special purposes are listed below. LVT is
the base threshold, so the clock tree, clock gate, taps and ties are LVT.

====================  ===============================================  ==========================
Use                   Cells                                            Reason
====================  ===============================================  ==========================
Clock tree            ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``   Buffers of the base
                      (LVT)                                            threshold, sized by load
Clock root            ``BUFx24`` (LVT)                                 Drives the root chain
                                                                       from the west-edge pin
Clock gate            ``ICGx2`` to ``ICGx5`` (LVT)                     Section 4.1
Hold repair           ``BUFx2`` (RVT, LVT)                             More delay per cell than
                                                                       SLVT, which is capped at
                                                                       28% of cells
Taps, ties            ``TAPCELL``, ``TIEHIx1``, ``TIELOx1`` (LVT)      Kit defaults
====================  ===============================================  ==========================

The hold cell list is generated, but the flow's hold repair does not yet
read it, so ``repair_timing -hold`` may choose any buffer that is not
barred. The wrapper ``hxm_clock_gate`` instantiates the RVT ``ICGx1``, while
the generated list names the LVT one. The flow clones gates by the name
``ICGx1_*``, so both are found, and the slice's clock stage takes every gate
to LVT.

13.4 Wire RC for estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pre-route estimates use per-layer R and C for each level, fitted to the
OpenRCX extraction of a routed run of this block by ``flow/tech/fit_rc.py``
(``make rc-fit``) and committed as ``flow/tech/rc_fit.tcl``, which names the
runs it was fitted on. ``make_tech.tcl`` writes the kit's table into
``rc.tcl`` first, as the default for M1 and the vias, and then each level's
fitted values, which every stage reads through ``load_stage``. M8 and M9 take
the extraction rules' sheet values (8.4 and 8.9 mohm per um), since the kit
gives them none.

The per-layer values are fitted on relative error over the routed nets
longer than 20 um, repeated on the nets within 20% of the previous fit until
that set holds, so that nets over the macros or in the densest link bundles
do not pull the values for the rest. Layer R excludes the vias, which keep
the kit's values, because extraction uses the same via resistance. The
signal wire C for the placement estimate is the value at which the placement
estimate of the routed nets meets extraction at the median, so it includes
the routing detour. The clock wire C is the routed clock nets' total per
routed um. The wire R of both is the layers' R weighted by routed length,
without the vias, because most via resistance sits in the stack at each pin,
in a branch of its own.

``make rc-check`` measures a routed run against the fit, and the targets are
those of section 10. The results and the stage margins of each run are
written by ``make correlation`` into the Correlation and Margin Report.
