Design Review
=============

The plan of Notornis-HXM was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show, each
with its failing case. Findings R1 to R12 come from that review and R13 to R16
from a second review of the plan. R17 was found by the first clock tree run of
the cluster. R18 to R25 come from the reports of the first full pass, R26 to
R28 from the runs of the third pass, R29 to R31 from the fourth, R32 from the fifth, R33 and R34 from the eighth, R35 from the thirteenth, R36 from a directed test after it, R37 and R38 from the runs of the fifteenth pass (R38 traced in the sixteenth), R39 from the seventeenth, R40 from the eighteenth, R41 from the twenty-first, and V1 to V3 from the review of the
plan's revision after it. The two architecture changes of the second pass, the
empty flags and the registered exchange handshake, were each reviewed in the
same way, by a reviewer given only the requirements, the specification and the
change. Their findings are X1 to X4 and E1 onwards.


1. Findings
-----------

Each finding is listed below with its status. Fixed means that the plan and
the specification were changed. Covered means that the design needs no
change and a test holds the stated behaviour. Open means that the fault
stands and its fix is only proposed. The last column says whether the test
or run is part of the checks now, that is, at every landing or in
``make model``, or comes with the first full pass of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 7 24 22 8

   * - ID
     - Failing case
     - Severity
     - Status
     - Fix, or reason for none
     - Test or run
     - When
   * - R1
     - Slice 1 releases segments 3 and 4 in an order set by neighbour
       timing. Both orders give the same 32 beats on ``core1_out``, so the
       core writes east-edge results at west-edge positions.
     - high
     - fixed
     - Every output beat carries ``core_out_seg``, and released segments
       drain in release order.
     - Testbench ``+test=order`` releases two segments in both orders and
       checks ``core_out_seg`` on every beat.
     - now
   * - R2
     - Core 2 sends its ``last`` beat to slice 1 with an address outside
       every segment. The beat is dropped, the segment never releases, core
       2's hold stays set, and within a few tiles every core port is held.
       Clearing ``err_irq`` does not help.
     - high
     - fixed
     - A dropped token of a configured segment is still recorded. A command
       force-releases a segment. The outputs of a tile with an error are not
       valid.
     - Testbench ``+test=errors`` puts a bad address on a token, releases
       the segment by force and ends with traffic flowing. The message model of
       ``make model`` contains the dropped token, and ``+test=models``
       replays the bad token address at the ports and checks that the next
       tile is exact. ``+test=tokens`` makes every source's hold on every
       neighbour position and segment clear on its drained token before
       the next tile is taken.
     - now
   * - R3
     - A segment expects two tokens. Slice 5 sends its token with the wrong
       segment number, the count reaches two before slice 2's token and the
       segment releases without slice 2's sums. It stays one token out of
       step for every later tile, with no error.
     - medium
     - fixed
     - Expected and received contributor masks replace the count. A token
       from outside the mask, or a repeated one, is an error, and the
       address is checked against its segment. The message model showed
       that a token with a wrong segment number that lands in another
       configured segment still moves that segment out of step, so the
       outputs stay invalid until the recovery of the Interface
       Specification, section 7.3 (reset, configuration, common restart).
     - Testbench ``+test=errors`` sends a stray token and a wrong-segment
       address. Both raise ``err_irq``, and later tiles are correct after
       the recovery. The message model of ``make model`` holds the
       out-of-step case as a counterexample, which ``+test=models`` replays
       at the ports. There ``err_irq`` rises once, the traffic drains, and
       the tiles after the recovery are exact.
     - now
   * - R4
     - Reads in S1 and writes in S4 are three slots apart. Drains
       interleaved with accumulates, two neighbours alternating through the
       switch (banks 0 0 1 1 0) and same-entry pairs (0 0 1 1 2 2) each lose
       one cycle in five, 80%.
     - medium
     - fixed
     - Each bank has a one-entry write buffer, and a read of the waiting
       entry takes its data from the buffer. A head that will be forwarded
       needs no read slot.
     - Pipeline model of ``make model`` with the buffers. Testbench
       ``+test=patterns`` runs the three patterns on every slice and
       requires at least 98% of one operation per cycle,
       ``+test=models`` replays them on slice 1, and ``+test=workload``
       reports ``merge_rate_pct`` of at least 98.
     - now
   * - R5
     - The release latency of 11 cycles counted from an internal register.
       From core j's handshake a remote token reached the output in 16
       cycles, and a bank stall on the first drain added one.
     - medium
     - fixed
     - The count starts at the token's capture in the merging slice, the
       exchange's fixed offset of three cycles is stated at the ports, and
       the write buffers remove the stall.
     - Testbench ``+test=latency`` prints ``release_latency_cycles`` for a
       local and a remote token, counted as the Interface Specification,
       section 9.2, defines.
     - now
   * - R6
     - Lane sums of 2,000,000,000, 1,000,000,000 and -1,500,000,000 give
       647,483,647 in one order and 1,500,000,000 in another. The order
       follows arbitration, so random 32-bit partial sums make the testbench
       report false mismatches.
     - medium
     - covered
     - The order within a tile is free, and the sum is exact while no
       intermediate sum overflows. The hardware needs no change.
     - Testbench ``+test=sums`` keeps each contribution to a
       multi-contributor segment within 2\ :sup:`29`, so that four cannot
       overflow. It then saturates with one source in fixed order and with
       several sources, accepting the result of any order.
     - now
   * - R7
     - In shift mode ``scan_en`` holds every clock gate's test enable high,
       so the flow's timer leaves about 2,700 flops per slice untimed and
       unrepaired for hold, while sign-off times them at FF.
     - medium
     - fixed
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       only the sign-off mode files hold them by case analysis.
     - Sign-off run, mode ``shift``, hold at FF on both levels.
     - first full pass
   * - R8
     - A 118 x 154 um slice reaches 53% only at first synthesis. Scan flops
       (+365 um2), hold buffers at the macro inputs and 8 to 24% growth from
       the tree and repair put the routed slice at 57 to 61%.
     - medium
     - fixed
     - Utilization is counted in the routed layout, and the outline is sized
       for the routed netlist, about 126 x 164 um, with a cluster of about
       552 x 415 um.
     - Floorplan check script on the placed slice in CI, and on the routed
       slice.
     - now (placed), first full pass (routed)
   * - R9
     - The top tree did not allow for the slice's own insertion delay (about
       200 ps at SS, 100 ps at FF). Spine-to-slice paths then miss hold at
       FF by about 60 ps on 2,768 bits over the eight slices, about 14,000
       hold buffers at the top.
     - medium
     - fixed
     - The top trunk allows each slice's insertion delay per corner from its
       timing model, so slice and spine flops are clocked together. The
       slice keeps 10 ps of hold margin.
     - ``make clock-arrivals`` reports slice pins, slice flops (pin plus the
       view's tree paths) and spine flops at every corner; on the routed
       cluster the slice flops' median reads 888.6, 700.1 and 590.8 ps
       against 841.2, 656.1 and 548.3 ps at the gated spine flops (SS, TT,
       FF). The flat timing script checks hold.
     - first full pass
   * - R10
     - At about 1.6 W/mm2 on an M8 and M9 mesh, one feed point per bump at
       a 50 um pitch reads 2.7% against the top's former share of 2%, while
       the slice reads about 0.2% of its 1%.
     - medium
     - fixed
     - The limit is split as 0.5% in the slice and 2.5% in the top. Each
       bump is modelled as its pad footprint on the M9 straps at the stated
       pitch.
     - Sign-off run, ``ir``, on both levels with the bump model of 117 VDD
       and 108 VSS pads (``make bumps``). The first full pass read 0.59%
       (VDD) and 0.73% (VSS) in the slice, over its 0.5%.
     - first full pass (run, slice open)
   * - R11
     - Banks centred in a 154 um slice leave a 35 um south band, in which
       the 42 um table macro does not fit. M6 is horizontal, so vertical
       traffic cannot cross the macros on it.
     - low
     - fixed
     - The bank rows lie north of centre with a south band of at least
       44 um, and vertical traffic crosses the macros on M5.
     - Floorplan check script (band, macro orientation, layers) and the
       slice floorplan picture.
     - now
   * - R12
     - ``LANES`` of 6 or 10 gives 1.5 or 2.5 output beats per entry with
       undefined bytes and breaks drain pacing. Rows of R0, MY, R0, MY
       cannot hold 3 or 5 macros, and 10 lanes need 88 macros.
     - low
     - fixed
     - An entry gives ceil(``LANES``/4) beats with the zero point in unused
       bytes, and drains are paced to it. The floorplan is stated for 8
       lanes only.
     - Record of the trial synthesis that chose ``LANES``, and the
       testbench at 8 lanes.
     - now
   * - R13
     - A drain takes a pipeline slot, a bank read and a bank write. With
       four contributors per entry five slots carry four accumulates (80%),
       with two 67%, so counted as accumulates per cycle a sustained run
       cannot reach 98%.
     - medium
     - fixed, figure open
     - ``merge_rate_pct`` now counts accumulates only. Each entry has an
       empty flag, first beats skip the read, drains skip the zero write
       and run in a lane of their own beside the accumulates (Specification,
       section 3.1). The workload then measured 87.62 against 98, limited by
       the supply of beats to the slices (see R18).
     - Testbench ``+test=workload`` measures ``merge_rate_pct`` 98.79,
       counted as accumulates plus drains, and ``accumulate_rate_pct`` 69.22
       on its mix, whose ceiling is 56 accumulates in 80 slots (70%). A run
       with four contributors on every entry, recorded with commit 550840b,
       reached a merge rate of 100, that is 80% accumulates, the ceiling of
       four in five slots.
     - now
   * - R14
     - A reset of the fabric domain alone can apply a stale configuration
       write. The Gray pointers return to 0 in one domain while the other
       domain's synchronizers capture a change of several bits, and the
       asynchronous assertion into the running domain is untimed. With
       ``rst_n`` alone, ``fab_cfg_ready`` stays high for about two
       ``fab_clk`` cycles after the core side is cleared, and packets
       accepted then vanish.
     - high
     - fixed
     - Each reset reaches the other domain only as a synchronized request.
       The FIFO is cleared by a handshake. The core side stops reading, the
       fabric side holds ``fab_cfg_ready`` low and acknowledges, and then
       both pointers are cleared, within the minimum reset length. A packet
       is applied whole or not at all, and packets accepted during the
       first cycles of either reset are lost with the rest of its state, as
       the interface states. The write pointer that the core side sees
       stops moving as soon as ``fab_rst_n`` falls, through the
       asynchronously asserted output of its synchronizer, so a fabric
       reset alone no longer applies a packet that it accepted in the two
       or three ``fab_clk`` edges before ``fab_cfg_ready`` fell.
     - Testbench ``+test=resets`` (each reset alone and both in either
       order, in traffic, with an access in the first cycle after),
       ``+test=reset_min`` (each reset alone and both at the minimum length,
       in each of 14 ``clk`` cycles of a packet's crossing),
       ``+test=fabric_reset`` (packets offered across the fall of
       ``fab_rst_n`` at several offsets, alone and with ``rst_n`` in either
       order and overlap) and ``+test=config`` (configuration writes meeting
       traffic). Sign-off crossings check.
     - now (testbench), first full pass (crossings)
   * - R15
     - After one lost token, such as a ``last`` beat with an unconfigured
       segment number, later tiles merge out of step with no further error.
       A force release puts them back in step only if it lands between the
       right two tiles.
     - medium
     - fixed
     - After a lost token the outputs are not valid until ``rst_n`` is
       applied, the slices are configured again and all cores restart at a
       common tile. A force release only drains a stuck segment so that the
       holds clear.
     - Testbench ``+test=errors`` loses a token, recovers by that sequence
       and checks the next tile. The message model of ``make model``
       contains the lost token.
     - now
   * - R16
     - Core port timing left out the clock insertion delay. With the slice
       tree's latency, inputs that change right after the ``clk`` edge miss
       hold at the slice flop, and the budget had no latency term.
     - high
     - fixed
     - The cores' port flops and the slice's port registers are balanced to
       the slice's leaf clocks. The core ports are constrained against the
       mean clock arrival at the port registers at each corner, and chip
       integration is given the latency and the allowed skew.
     - Sign-off run, mode ``func``, at the slow and fast corners (port
       budgets and skew at the port registers) on both levels. The early
       sign-off run in CI reads the constraints.
     - first full pass
   * - R17
     - The switch answers a slice's ``xo_valid`` and ``xo_dest`` with
       ``xo_ready`` in the same cycle, through the round-robin choice of a
       neighbour's switch and that switch's ``xi_ready``. A request from
       slice 7 reaches the switch of slice 4 or 6 and returns to slice 5,
       over about 300 um of wire and twelve gates. The slice budgets
       assumed a registered ready (350 ps outside the slice on
       ``xo_ready``), which leaves this spine path 41 ps; the first cluster
       clock tree run measured 470 to 530 ps for it and -171 ps of slack,
       and the routed cluster -241.7 ps.
     - high
     - fixed
     - Each source has a hold register and a ready flop in the spine, so
       ``xo_ready`` leaves a register and every path between a slice and
       the spine runs from one flop to one flop. An uncontended beat still
       takes no extra cycle, and one source still streams one beat a cycle
       (Specification, section 2; Interface Specification, section 2.4).
     - Sign-off timing of the cluster on the slice views, and flat timing
       across both levels.
     - first full pass
   * - R18
     - Counted as drains plus accumulates, the workload figure read 98.79
       while accumulates alone were 69.22%. With the empty flags the
       workload reaches 87.62% accumulates: every slice finds neither a
       local nor an inbound beat in 250 of the window's 2,000 cycles, and
       its core port is not ready in about 246. Eight cores offer one beat a
       cycle each, exactly the pipelines' capacity, so a lost cycle is never
       made up.
     - high
     - fixed, with a weakness
     - The lockstep bursts of the workload filled the core port's one-entry
       local lane, blocked the port's head and the exchange beats behind
       it, and left each slice without a head two cycles in sixteen. A
       second local-lane register (271 flops, 151 um2 a slice at synthesis)
       takes the workload to 100.00. The figure depends on how the cores'
       bursts line up: on the frozen RTL it is 100.00 on 30 of 32 seeds and
       94.89 on seeds 3 and 12, and with the second-column cores sending to
       their vertical neighbour before their diagonal one it is about 90
       (Specification, section 3.3).
     - Testbench ``+test=workload``, figure lines ``merge_rate_pct`` and
       ``drain_rate_pct``, and a failure below 98 (seeds 3 and 12 fail).
     - now
   * - R19
     - The cluster clocked its spine flops at 784 to 841 ps at SS and the
       slice flops at about 889 ps, because the slice clock pins were
       delayed by three to five ``BUFx4`` to meet a slow spine tree.
     - medium
     - fixed, target open
     - An inverter trunk runs from the west pin along the spine's centre
       line, with a buffer beside each slice clock pin and spine trees
       balanced to the slice flops (Specification, section 4.3). Registers
       are clocked at about 700 ps at SS, against a target of 550 ps that
       the trunk's 0.57 ps per um cannot reach.
     - ``make clock-arrivals`` at each corner, run records of the trunk
       trials.
     - first full pass
   * - R20
     - The cluster's ``func`` mode timed ``scan_in`` and ``scan_out`` at
       909 ps and failed setup by 248.5 ps from ``scan_in[27]`` into
       ``u_slice6/scan_in[3]``, a path that never carries data in that mode.
     - medium
     - fixed
     - The scan budgets apply in ``shift`` only. In ``func`` the ports keep
       their hold check and their setup is not timed, with the reason in the
       constraints (Timing Constraints, section 5).
     - ``make scan-func-proof`` on the final netlists, which fails on the
       two damaged netlists of ``make scan-func-proof-fault``; sign-off
       slack of both modes.
     - now
   * - R21
     - ``test_mode`` reached 353 pins unbuffered, with 2.13 ns of slew at
       SS, because the cluster's flow constraints held it at 0 and repair
       skips a constant net.
     - medium
     - fixed
     - The flow leaves ``test_mode`` free with no setup budget, as
       ``scan_en``, so repair builds a buffer tree for both.
     - Sign-off electrical check of the cluster.
     - first full pass
   * - R22
     - The slice's tree stage inserted 3,766 hold buffers, 512 of them
       driving a bank macro input, because the banks were clocked 47 ps
       after the median flop instead of ahead of it.
     - medium
     - fixed
     - The bank clock pins are hung on the ungated tree, measured and moved
       until they lead the median flop by 60 ps, within the bound of V2.
     - Slice tree trial slice-cts-07 (3,110 hold buffers, none on a macro
       input), sign-off hold at every corner.
     - first full pass
   * - R23
     - Slice hold missed by 31.7 ps at SS on ``core_psum_data`` into the
       core port's spare register, whose gated clock arrived 66 ps after
       the head register; the clock gate clones' leaves spanned up to
       100 um, with 70 ps of clock slew.
     - high
     - fixed
     - Clock gate clones are bounded to 30 um and sized by fanout, and the
       tree builder balances the levels below the gates. At the tree stage
       the head and spare registers' medians are 382 and 377 ps at SS.
     - Sign-off hold, port skew and clock slew of the slice.
     - first full pass
   * - R24
     - The two bank rows abutted, and each upper macro's lowest pin
       (``rd_out[0]``, 0.048 um above its edge) lay 0.048 um from the
       obstruction of the macro below, where the kit's M4 spacing table asks
       0.072 um; four spacing markers.
     - low
     - fixed
     - The floorplan parts the rows by the shortfall rounded up to whole M4
       pitches (0.048 um), derived from the macro's pins and the tracks.
     - Sign-off routing check of the slice.
     - first full pass
   * - R25
     - The repair stage on the routed database stopped in the detailed
       router (checkConnectivity on ``xo_data[81]``) after rerouting 3,597
       nets, so it was taken out of the flow and the last hold and slew
       misses stayed.
     - medium
     - open
     - The stop came from the stage's own extraction, which rewrote 56,914
       of 56,916 routed wires in the database it then routed, so the router
       saw broken routing on untouched nets such as ``xo_data[81]``. The new
       stage (``make eco-slice``) extracts in a session of its own, locks
       unchanged cells and reroutes only the nets it changed (1,284 against
       3,597). Its router stopped on DRT-1231 at a pin of a net that it had
       not changed (twice in the second pass, once in the third), and the
       router ends the session there. The stage now routes every signal
       wire again from the updated guides, which finished with no router
       violation and took hold to +3.9 ps and the slew pins from 123 to 2
       at SS, but the rerouted wires brought setup back to -49.0 ps, so the
       stage is not yet in the chain before the final stage.
     - The ECO stage's record (runs slice-eco-01 to slice-eco-05).
     - first full pass
   * - R26
     - The routed cluster missed hold by 102.0 ps at FF on the core inputs
       into the slices after 12,017 hold buffers: the spine was balanced to
       the mean of the slice view's minimum and maximum clock tree paths,
       which the banks' 60 ps lead pulls below the flops, and the slice pin
       buffers hung on the last trunk segment, whose routed slew reached
       225 ps at FF.
     - high
     - fixed in part, with R28 open
     - A buffer at each tap, the trunk routed at double width and spacing,
       and the spine balanced to the slice pin plus the slice's mean
       register arrival, written by the slice's abstract stage
       (Specification, section 4.3). The double width left 36 "Rect Only"
       markers on M5 in the routed cluster (top-route-03), because the
       kit's width tables allow only the minimum width and five times it;
       the rule now keeps double spacing alone (R31).
     - Tree stage of top-cts-08: spine 9.7 to 15.5 ps after the slices at
       SS and 9.6 to 12.8 ps before them at FF (third-pass run record,
       section 2).
     - now
   * - R27
     - The slice's tree stage inserted 6,702 hold buffers, 5,225 of them
       on shift paths, because the chains joined flops of different tree
       branches.
     - medium
     - fixed
     - Chains are ordered by clock gate after placement and restitched by
       leaf buffer once the tree is built (Specification, section 5).
     - Tree stage of slice-cts-10: 3,241 hold buffers, 349 of them at a
       scan input.
     - now
   * - R28
     - The cluster's core inputs miss setup at SS and hold at FF at once
       (-26.2 and -43.3 ps at the tree stage of top-cts-08). The budgets
       count from the mean arrival at both levels, and the 5% derates on
       the unshared spine and slice pin clock paths open a window of about
       40 to 55 ps that the slice's sign-off does not see.
     - high
     - open
     - Three attempts did not close it. A minimum input delay of -45 to
       -55 ps on the slice's core inputs put the slice's hold delay ahead
       of the head and spare registers' split and cost 43 to 117 ps of
       setup (slice-cts-17 and the fourth pass). An inverting tap driver
       in the trunk left the slice pins where they were (top-cts-16),
       since the trunk's latency follows its 590 um of wire. Balancing the
       core port's gates to the mean, with the control inputs' hold delay
       at their own registers' D pins, closed the control inputs in the
       cluster (valid +27.8 ps setup and +18.6 ps hold, estimates on the
       views of slice-grt-08) but cost the data inputs 69 ps, because the
       gates clock the data registers too (sixth-pass run record, section
       3). The cluster adds about 0.21 ps of setup per picosecond of clock
       latency to the slice pin, and the gated port registers capture the
       valid at a gate 60 to 110 ps ahead of the mean. Proposed: the core
       port's head and spare registers on flop enables instead of clock
       gates, an RTL change outside this revision.
     - Sign-off slack of the cluster; third-pass run record, section 3;
       fourth-pass run record, section 5; sixth-pass run record,
       sections 1 to 3.
     - now
   * - R29
     - The routed slice missed setup by -49.3 ps at SS and slew at 123 pins
       on four buffer nets of 49 to 112 loads spread over up to 40 um,
       which placement built for slew and capacitance alone and global
       route estimated well inside the limits.
     - high
     - fixed
     - A fanout limit of 24 at placement cost 46 ps on the core port's gate
       enables at the tree stage and was withdrawn. The ECO stage splits
       each such net by location on the extracted slice, which took the
       worst path from -49.3 to -13.3 ps (slice-eco-06); the second
       version also splits the nets on setup paths within its margin, and
       the third splits nets over the slew limit at any corner and the
       nets of the buffers that its own slew repair inserts. The slice
       signs off with it (slice-eco-09).
     - Fourth-pass run record, sections 1 and 3; sign-off of the slice.
     - now
   * - R30
     - The routed cluster missed setup by -119.4 ps inside the spine's
       switch: with spine roots at each tap, a path between spine flops of
       two taps runs over about 570 ps of unshared clock, whose derates and
       mismatch it pays, and its 94-load select net took 183 ps.
     - high
     - open
     - Roots at the trunk's first split behind a copy of the slices'
       branch gained 40 ps on that path at the tree stage (top-cts-12), but
       the spine came 45 ps later against the slices at global route
       (top-grt-04), so the taps stay until the spine is balanced again
       on global-route parasitics, and the cluster needs the ECO's split
       of long fanout nets.
     - Fourth-pass run record, section 4.
     - now
   * - R31
     - The cluster's trunk rule of double width is not a legal width in
       the kit's width tables on M2 to M7 (minimum or five times it), and
       the routed cluster kept 36 "Rect Only" markers on M5.
     - medium
     - fixed, not yet routed
     - The rule keeps double spacing alone (Specification, section 4.3).
     - Routing check of the cluster's sign-off, once routed.
     - now
   * - R32
     - The core port's clock gate enables missed setup in the routed slice
       (-24.2 ps at SS, slice-eco-07) and, seen from the cluster, asked
       125 ps of setup at ``core_psum_valid``: the tree builder put two
       buffer levels even below a clone of two flops, so the gate was
       clocked about 170 ps ahead of the port registers, and the RVT gate
       asked 55 to 67 ps of setup.
     - high
     - fixed
     - The core port's gates are cloned at 16 flops, every gated net of 16
       flops or fewer is driven by its gate alone, and gates are sized by
       their flops and taken to LVT (Specification, section 4.1). The
       slice's tree stage went from -9.1 to +2.1 ps and its global route
       from -12.9 to +6.0 ps (slice-cts-15, slice-grt-07), and the routed
       slice signs off at +2.4 ps (slice-eco-09).
     - Sign-off slack of the slice; fifth-pass run record, sections 1
       and 4.
     - now
   * - R33
     - The ECO stage found its nets by the timer's plain name, which names
       no block net whose name holds brackets, so it never split or
       buffered the spine switch's beat nets or the token segments. After
       its reroute 196 slice input pins of top-eco-03 missed slew at SS
       (worst 0.59 ns), mostly an ``INVx2`` on 150 um of M2 (4.8 kOhm) to
       one slice pin, whose coupling grew from 18 to 30 fF in the reroute.
     - high
     - fixed
     - Nets map through the timer's own link to the block, and a net that
       does not map stops the stage. Each long net's loads are grouped by
       location, and every group beyond 20 um is led to by a chain of
       buffers at most 80 um apart (ECO on the routed slice run record,
       section 1).
     - ECO stage record of both levels; sign-off's electrical check. On
       top-eco-05 the stage's own count at SS fell from 639 pins to 12 and
       sign-off reads 6 (worst 0.346 ns, not traced; thirteenth-pass run
       record, section 4).
     - now
   * - R34
     - The cluster grid ended its M5 straps on the rail of the row beside
       each slice edge, so those four VSS rails had their M2 to M5 vias
       only in the eight channel and edge columns, 150 um apart: static
       drop 3.33% on VSS at the south edge of top-eco-03, every point over
       2.5% in the south rows.
     - high
     - fixed
     - The grid's slice halo is half a row short of the placement
       keep-out in y, so the straps reach past the boundary rail; a trial
       grid gives each of those rails 116 via stacks, as every other rail
       (Specification, section 7.6).
     - Sign-off's ir check of the cluster: VSS 2.29% and VDD 1.99% on
       top-eco-05 (thirteenth-pass run record, section 4).
     - now
   * - R35
     - The ECO stage destroys every signal wire and routes the whole block
       again from its guides. On the cluster (top-eco-05) that moved a
       switch path that the stage did not touch, from
       ``u_xbar.gen_dest[6].after_last[3]`` to ``beat_q[30]``, from -9.8 ps
       on the routed input to -84.7 ps after the reroute: the wire on the
       output of ``place16015`` grew from 33.3 to 46.1 fF and that of
       ``place12731`` from 35.7 to 41.5 fF, and the path now runs through a
       56-load net of the same switch. The stage's repair had read the
       cluster at -20.4 ps before it started, so the reroute, not the
       repair, made the miss.
     - high
     - open
     - Keep the wires of unchanged nets in the ECO's detailed route, and on
       the router's missing access point (DRT-1231) destroy that net's
       wires too and route again in a new session, from a database saved
       before the route (thirteenth-pass run record, section 3). Run once
       on the cluster (top-eco-06, 4,630 changed nets): it left more
       violations after the router's first iteration than a whole route
       does, and stopped on DRT-1231 in the third iteration in each of
       three sessions of about 90 minutes (sixteenth-pass run record,
       section 5). The first round therefore routes the whole block again
       on both levels, and a later round, which keeps unchanged wires and
       changes few nets, is to repair what the reroute moves. On the
       current RTL (top-eco-07) the whole reroute gave -50.7 ps at SS, 42
       of the 127 failing endpoints in the switch; the second round (45
       cells added, 68 resized, 215 nets) left 1,499 violations after its
       second iteration and did not finish (seventeenth-pass run record,
       section 3).
     - ECO stage record of the cluster; sign-off's slack check.
     - now
   * - R36
     - A stream of first beats into a drain's bank, one per cycle, holds the
       drain off for as long as it lasts (195 to 197 cycles between a
       segment's output beats at eight lanes). The urgent drain held S1 only
       for a read of its bank, while its port was refused whenever a write
       arrived with the bank's write buffer full, which the stream's S4
       writes kept so.
     - high
     - fixed
     - The urgent drain also holds S1 for one cycle when the buffer blocks
       it and S1 and S2 both hold a write to its bank, and issues when that
       cycle reaches S4. A drain issues no later than the fifth cycle after
       it enters the drain register (Specification, section 3.1).
     - Testbench ``+test=drain_stream`` (largest gap 6, limit 6) and
       ``make lanes`` at every accepted lane count.
     - now
   * - R37
     - The first ECO round judges the wires of the cells it adds on
       estimates. On the slice of the current RTL (slice-eco-15) its hold
       repair put two buffers of a core input path 68 um from the port
       buffer, a BUFx2 that then drove 37.4 fF with 251 ps of slew, and a
       path that repair had read at +16 ps read -26.2 ps once routed
       (-33.3 ps at sign-off).
     - high
     - fixed
     - A second ECO round on the routed and extracted first round, with
       hold mended only by delay cells in front of the endpoint pins
       (stage ``5_5_eco``), and on the slice a third (``5_6_eco``).
     - The rounds' records (slice-eco2-02 and slice-eco3-01: setup at SS
       from -26.2 to -15.6 to +12.3 ps on their own extraction, slew pins
       from 6 to 0) and the slice's sign-off on the third round: setup
       +8.5 ps at SS, no pin over the slew limit (sixteenth-pass run
       record, sections 2 to 4).
     - now
   * - R38
     - The flow's reading of a port register's clock arrival differs from
       sign-off's. On slice-eco-15 sign-off read the 16 head registers
       behind one head gate clone 46.9 ps after the mean (bound 45.45 ps),
       midway between 308.4 ps early and 362.7 ps late, while the second
       ECO round, using sign-off's arrival procedure in its session of
       three corners, found no port register more than 42 ps after the
       mean. Traced in the sixteenth pass: the arrivals agree (mean
       289.1 ps and the head register at 336.4 ps on slice-eco2-01, in a
       session of one corner and of three), but the round looked the
       registers up by their database names, whose brackets are escaped,
       in the timer's names, which are not, and skipped the 1,804 of 1,825
       port registers that hold a bracket without a word.
     - medium
     - fixed
     - Names compared unescaped, and a port register that no clock's
       measure reaches stops the round; each late driver is sized up one
       step at a time, on a new measure after each, through ICGx5,
       ICGx6p67DC and ICGx8DC, until its register is within 40 ps of the
       mean.
     - The second round's log (two head and spare gate clones sized from
       ICGx4 to ICGx6p67DC, +36.9 and +35.0 ps on its own reading), the
       third round's (the head clone on to ICGx8DC, +39.0 ps), and
       sign-off's port skew check on the slice of the third round
       (slice-eco3-01): 38.8 ps at SS against 45.45 ps, 0 of 3,411 port
       registers over.
     - now
   * - R39
     - The cluster is laid out with the slice LEF of the slice's global
       route, whose obstructions start at the slice's core edge (x = 1.080
       um). The slice's later ECO routes put three nets on the M3 track at
       x = 1.053 um, left of that edge, so the signed-off slice's LEF starts
       its obstructions at 1.039 um on twelve layers, and the cluster's
       router did not see those wires. Sign-off's macros check fails on
       top-eco-07; the cluster's GDS passes DRC with the slice's layout.
     - medium
     - open
     - A routing blockage on the slice's edge strip outside its core, so
       that every slice route keeps to the obstruction of the early LEF;
       then a new slice route and cluster route.
     - Sign-off's macros check of the cluster.
     - first full pass
   * - R40
     - The slice's timing view holds one clock-to-output delay per arc,
       that of the slice's late path, and the cluster's hold checks read it
       as the early delay too. Within one corner the slice's early arrival
       at an output is 0.910 to 0.957 of its late one (after the slice's
       clock tree, at SS, TT and FF), so the cluster's hold on slice
       outputs read better on the views than flat: on top-eco-07 the
       cluster's sign-off read hold +7.3 ps at SS, and flat timing -12.5
       ps, on the spine's source hold registers. The view's timing checks
       at the slice's inputs hold undrated delays as well: against the
       slice's own derated timing after global routing they are 9.8 to
       24.7 ps short for hold and 10.4 to 31.6 ps for setup (the most at
       SS), in line with the gap between the cluster's sign-off and flat
       timing at the core port's spare registers on top-eco-07 (at least
       19.8 ps at SS and 8.7 ps at FF).
     - medium
     - open
     - The cluster derates the slice view's arcs early by 0.86 (its own
       0.95 times the smallest ratio, rounded down), and gives the slices'
       clock pins a clock uncertainty of 33 ps for hold and 57 ps for
       setup (its own 8 and 25 plus the largest gap), in the flow and at
       sign-off, so that its repairs and checks see at least the slice's
       derated launch and capture.
     - Flat timing of the cluster on a layout made with the derate and the
       uncertainties.
     - first full pass
   * - R41
     - The first ECO round clocks the port registers that stand more than
       40 ps ahead of the mean through a buffer of their own, and the other
       sinks of the clock net it takes them from then arrive earlier; the
       later rounds sized only late drivers. On slice-eco3-02 the spare
       gate clone ``u_icg_clone12`` kept 6 of its 16 port registers after
       the first round took 10, and sign-off's port skew check failed at SS
       at 49.0 ps against 45.45 ps.
     - medium
     - open
     - The second and third rounds measure again and move the port
       registers of one clock net that stand more than 40 ps ahead behind
       a clock buffer of their own (BUFx2), repeating the measure after
       each pass and listing a register still ahead.
     - Sign-off's port skew check on the slice of the third round.
     - first full pass
   * - V1
     - At 8 lanes a drain gives two output beats, so at most one drain
       issues every second cycle, and accumulates are bounded by
       min(1, n/2) per cycle for a mean of n contributors per entry. One
       contributor per entry runs at 50%.
     - high
     - fixed
     - The specification states the bound, and the workload states its
       contributor mix (8 entries of four contributors, 8 of two and 8 of
       one per slice, a mean of 2.33).
     - Testbench workload figure with its stated mix, and a directed run of
       one-contributor segments.
     - now
   * - V2
     - Advancing the bank clocks by the read path's slack (about 490 ps)
       fails hold at the S2 read register on all 512 macro output bits.
     - medium
     - fixed
     - The lead is bounded by the setup slack into the macros at SS and the
       S2 hold slack at every corner, and is 60 ps (Specification,
       section 4.1).
     - Slice tree trial slice-cts-07: 26.9 ps setup into the macros at SS,
       131 and 135 ps hold at S2 at SS and FF.
     - now
   * - V3
     - The slice outline of the plan cannot hold 53% with the corrected
       cell count.
     - high
     - fixed, target open
     - The outline is the largest on the cluster's grid within the locked
       die-area goal (144.288 x 190.08 um, 27,426 um2).
     - The project's utilization check on the routed slice, and the
       die-area goals at sign-off.
     - first full pass
   * - X1
     - Review of the exchange change. A request now runs from ``xo_valid``
       through the destination stage's round robin and back to the hold
       flags of the competing sources, up to about 380 um of wire and ten
       gates, while the slice budgets described one crossing.
     - medium
     - fixed
     - The slice keeps 184 ps on the request pins and ``xi_ready``, and the
       round trip is described in the Timing Constraints, section 3.2. The
       placed cluster trial met it with 69.7 ps to spare at SS.
     - Sign-off timing of the cluster and flat timing.
     - first full pass
   * - X2
     - Review of the exchange change. The spine's ``clk`` scan chain grows
       by 2,200 flops to about 4,800, and the specification still gave
       about 2,400.
     - low
     - open
     - The scan section is to be brought up to date with the chain lengths
       of the next layout.
     - ``make scan-sim-top``, which reports each chain's length.
     - first full pass
   * - X3
     - Review of the exchange change. Size and figure rows of the
       specification predate the change, and the hold register is clocked
       on every accepted beat.
     - low
     - open
     - The figures are refreshed from the next sign-off run.
     - Sign-off size and power checks.
     - first full pass
   * - X4
     - Review of the exchange change. Three statements no longer matched
       the RTL: the frozen RTL's ready path, the reason that order is kept,
       and the list of places where the request is captured.
     - low
     - fixed
     - The Specification, section 12, and the Interface Specification,
       section 2.3, were corrected; the capture points are listed in the
       Specification, section 2.
     - Reading of the documents against the RTL.
     - now
   * - E1
     - Review of the empty-flag change. On a workload rebuilt from the
       Interface Specification, section 9.1, the accumulate rate reaches
       90.30%. A drain reads the bank that S4 is writing and parks that
       write, so the next write to the same bank finds the buffer full and
       S1 stalls (162 stall cycles in slice 0 over 2,000). With 2n bank
       accesses for n accumulates, one accumulate a cycle needs every bank
       port busy, so 98% needs at least about 96% bank occupancy, and the
       specification states no such bound.
     - high
     - open
     - The bank-port bound is to be stated beside the output bound, and a
       drain is to park a write only when it is urgent (the review measured
       93.30% with that change alone).
     - Testbench ``+test=workload``, figure ``merge_rate_pct``.
     - now
   * - E2
     - Review of the empty-flag change. The Interface Specification still
       described the drain's zero write, the drain's priority over an
       accumulate on one bank and the old throughput figure.
     - medium
     - fixed
     - The throughput figure of section 9.1 was rewritten with the
       testbench change, and sections 3.2 and 6 now follow the pipeline of
       the Specification, section 3.1.
     - Reading of the documents against the RTL.
     - now
   * - E3
     - Review of the empty-flag change. An urgent drain holds S1 for up to
       three cycles in a row with three entries, and four to five with
       eight, because the hold also covers a last beat meeting a last drain
       and lasts while the drain cannot issue. The specification and the
       model record state one cycle.
     - low
     - open
     - Hold S1 only in a cycle in which the drain then issues, and add the
       last-beat rule to the specification and the pipeline model, with an
       assertion of one urgent hold per drain in the testbench.
     - Pipeline model bound runs, and the testbench assertion once added.
     - now
   * - E4
     - Review of the empty-flag change. The 512-entry flag lookup feeds the
       arbiter's skip terms and so the grants and the S0 clock gate enable,
       in series with the grant, where the specification places it beside
       the grant.
     - low
     - fixed
     - The flags are dropped from the arbiter's skip terms, which now skip
       only forwarded heads, so no path runs from a head address through the
       lookup into a grant (workload 87.58 to 87.50 before the second local
       register). The slice's tree stage went from -164.2 to -43.0 ps; the
       rest is the core port's clock gate enables, clocked about 170 ps
       early.
     - Slice sign-off timing at SS.
     - first full pass
