Third pass, hold buffers, cluster clock balance and sign-off runs
=================================================================

This pass took the frozen RTL (commit a8f93fb) through the flow again with
three changes found from the reports of the second pass: scan chains
ordered by clock branch, the cluster spine balanced to the slice's mean
register arrival, and a hold margin at global route. Every run below used 8
threads, at most two runs at once.

1. Hold buffers on shift paths
------------------------------

The slice's tree stage of the second pass inserted 6,702 hold buffers. A
count of what each buffer drives on that database (run slice-cts-08)
showed where they went:

=============================  =======
Load of the hold buffer        Buffers
=============================  =======
``SI`` of a scan flop          2,773
Another hold buffer            2,452
``D`` of a flop                596
Logic and port buffer inputs   881
=============================  =======

The chains were stitched after global placement in one serpentine over all
flops, so most shift paths joined two flops on different branches of the
tree, often one behind a clock gate and one not, and each carried the
difference of their arrivals into hold. The chains are now ordered by
clock group: first by the clock gate that drives each flop (after global
placement, 18 groups), and once the tree is built each level stitches them
again by leaf buffer (830 groups in the slice, 567 in the spine's ``clk``
chain), each group along its own serpentine and the groups along a
serpentine of their centres. The chains keep their ports, lengths and
output buffers.

The table below gives the slice's tree stage on the same placement
settings, with the hold repair unchanged.

================================  ============  ============  ============
Run                               slice-cts-08  slice-cts-09  slice-cts-10
================================  ============  ============  ============
Chain order                       place         clock gate    gate, then
                                                              leaf
Hold endpoints before repair      4,152         2,230         1,705
Hold buffers inserted             6,702         3,698         3,241
Hold after repair                 -0.6 ps       -5.5 ps       0.0 ps
Utilization                       54.8%         54.0%         53.9%
Setup WNS                         -9.1 ps       -9.1 ps       -9.1 ps
================================  ============  ============  ============

Of the 3,241 buffers left in slice-cts-10, 349 drive a scan input and
1,272 another hold buffer. The rest are port hold: 607 sit in front of the
input port buffers and 572 in front of the ``D`` pins of the core port's
and the exchange link's port registers (``u_core_port``, ``u_xlink``).
The port budgets allow the outside data to change at the slice's mean
register arrival, and these registers are clocked at or after it (median
393 ps for the core port's head registers and 410 ps for the link's inbound
registers at SS, late arrivals, against a mean of 373 ps taken midway
between early and late), so each bit needs about 25 ps of delay beside the
18 ps of hold uncertainty.

A trial repair of slice-cts-10's tree with the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, which the flow bars with every ``*xp*`` cell)
released for hold inserted 14 buffers and stopped at -43.4 ps (RSZ-0066), so
the hold cell list stays at ``BUFx2``.

2. Cluster clock balance
------------------------

The cluster of the second pass (top-route-02) missed hold by 102.0 ps at FF
on the core inputs into the slices. Its clock arrivals, read with the
project's ``clock-arrivals`` report and a trace of the worst path, gave two
causes.

* The spine roots were balanced to the slice pin plus the mean of the
  slice view's minimum and maximum clock tree paths (200.7 and 334.2 ps at
  SS) plus 40 ps. The minimum belongs to the banks, which lead the flops by
  60 ps, so the target sat below the slice flops: at the tree stage the
  spine's flops were at 744 to 746 ps and the slice flops at 773 to 779 ps
  (pin plus the view's maximum).
* The last trunk stage of each tap drove a 79 um segment and two 36 um
  stubs to the slice pin buffers on minimum-width M4 and M5. Routed and
  extracted, the slice pin buffer's input slew was 225 ps at FF and the
  buffer took 108.9 ps, against 80.1 ps estimated at the tree stage, so the
  slice pins moved 120 ps later at SS from the tree stage to the routed
  database while the spine moved 40 to 96 ps.

The trunk now ends in a ``BUFx24`` at each tap, the trunk and tap nets are
routed at double width and spacing, the slice's abstract stage writes its
mean register arrival behind the clock pin at each corner, and the spine is
balanced to the slice pin plus that mean plus 10 ps (Specification, section
4.3). On the tree stage of run top-cts-08 the figures below were read (the
spine's flops taken midway between early and late, the slices as pin
arrival plus the view's mean, on the slice views of slice-cts-10).

======  =============  ==========================  ==========
Corner  Spine mean     Slice pin plus slice mean   Spine
                                                   minus slice
======  =============  ==========================  ==========
SS      698.4 ps       682.9 to 688.7 ps           +9.7 to +15.5 ps
FF      484.1 ps       493.7 to 496.9 ps           -9.6 to -12.8 ps
======  =============  ==========================  ==========

The balance holds at SS, where it is set. At FF the spine comes about
11 ps before the slices, because the trunk's wires scale less between the
corners than the slice's buffers. Hold at the core inputs at FF then rests
on the 10 ps that the slice's hold uncertainty carries over the cluster's
and on the input buffers. Balancing at both corners, or setting the offset
about 20 ps at SS, is left to the next pass.

3. Cluster core ports after the balance
---------------------------------------

With the spine balanced to the slices, the tree stage of top-cts-08 still
inserted 7,931 hold buffers and stopped at -43.3 ps hold at FF (RSZ-0066),
with setup at -26.2 ps at SS, both on core inputs into the slices
(``core4_out_ready`` and ``core2_psum_valid``). The worst hold path reads:

::

   435.5   input external delay (reference flop u_xbar.gen_dest[0].beat_q[10], early)
   447.3   data arrival at u_slice4/core_out_ready
   337.4   u_slice4/clk (late)
   145.3   library hold time of the slice view at core_out_ready
   -43.3   slack (VIOLATED)

The spine's mean arrival at FF is 484.1 ps, so the reference flop's early
arrival lies about 24 ps below the mean through the 5% early derate, and
the slice pin's late arrival about 16 ps above its nominal through the late
derate. With both derates taken out, the same path would miss by about 4 ps
(an estimate from the two clock paths, not a run). The core port budgets
count from the mean on both levels, and no clock path is shared between the
reference flop and the slice pin, so the derates open a window of about 5%
of the spine's latency plus 5% of the slice pin's, about 40 ps at FF and 55
ps at SS, that the slice's own sign-off does not see. Moving the spine
against the slices trades setup at SS against hold at FF one for one, and
their sum (-69.5 ps) stays. The window narrows only with a shorter cluster
clock latency (the 550 ps target of the specification, against about 700 ps
now) or with a shorter slice path from the core inputs: the slice's setup
requirement at ``core_psum_valid`` is 100.9 ps at SS, because the valid
reaches the core port's clock gate enables combinationally, and the gates
are clocked a level ahead of the flops. Neither is changed in this pass.
The cluster was routed on this tree to read the rest of its sign-off.

4. Slice to sign-off
--------------------

Run slice-route-03 took the slice of slice-cts-10 through global route
(slice-grt-05, with the 10 ps hold margin), detailed route and extraction.
The stages read as below at SS, each from its own report, the routed line
from the flow's extracted report.

============================  ======  =========  =========  ========  ======  ===========
Stage                         Margin  WNS        TNS        Hold      Cells   Utilization
============================  ======  =========  =========  ========  ======  ===========
Placement (slice-place-11)    50 ps   +43.1 ps   0          +3.1 ps   53,829  50.7%
Clock tree (slice-cts-10)     25 ps   -9.1 ps    -54.9 ps   0.0 ps    59,130  53.9%
Global route (slice-grt-05)   10 ps   -12.9 ps   -243.8 ps  +5.7 ps   64,802  55.5%
Routed, extracted             0       -49.3 ps   -1,277 ps  -0.1 ps   64,802  55.5%
============================  ======  =========  =========  ========  ======  ===========

The detailed router ended with no violation in 63 minutes (with the
cluster's route beside it). The full ``signoff run`` on this database gave
SIGNOFF FAIL with these items short:

::

   fail setup/func/SS: -0.049339 ns, u_requant.capture_scale[12]$_DFFE_PP_/QN to
        u_requant.gen_lane[2].u_lane.partial_sum[34]$_DFF_P_/D; 155 of 17374 endpoints miss
   fail hold/func/FF: -5.8e-05 ns, u_xlink.inbound_data[223]$_DFF_P_/QN to
        u_xlink.spare_data[217]$_DFF_P_/SI; 1 of 17374 endpoints miss
   fail slew/func/SS: 123 pins over; worst _090223_/B 0.3729 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.046213 ns (at most 0.04545),
        u_xlink.inbound_data[106]$_DFF_P_/CLK at 0.3026, mean 0.3488; 6 of 3409 port registers over
   fail pending/drop/*: nothing fails under the pending row hxm_slice:ir:drop/*: remove the row

Static IR drop now passes on both rails, and DRC, LVS, equivalence, gate
simulation, coverage and mutants pass. The setup miss is new at the routed
stage: global route read -12.9 ps, and the path from the requantizer's
captured scale runs through a placement buffer tree of 33, 62 and 12 loads
whose last stage took 176.8 ps with its extracted wire.

The ECO stage read the same database with its own extraction, and its
repairs closed every miss in that session: ``repair_design`` buffered the 15
nets of the slew misses, ``repair_timing`` took setup from -23.2 ps (after
the slew buffers) to +0.4 ps with 27 resized cells and 2 clones, and one
hold buffer took hold to +3.2 ps. Its incremental detailed route then
stopped ten minutes in:

::

   [ERROR DRT-1231] Pin u_pipe.s3_sum\[182\]$_DFF_P_/SE does not have access point

The router ends the session on this error instead of returning it to the
script, so the stage's retry (destroy the named net's wire and route
again) never ran. The stage now destroys every signal wire after the
incremental global route and routes the whole slice again from the
updated guides. Its first such run was ended by the kernel for lack of
memory (25 GB, beside the cluster's route). Run alone, it routed with no
violation and took hold to +3.9 ps and the slew pins from 123 to 2 at SS,
but setup came back at -49.0 ps on the rerouted wires, so the ECO stage
stays outside the chain and slice-route-03's figures above stand (ECO Stage
run record, section 5).

5. Cluster route
----------------

Run top-route-03 routed the cluster of top-grt-03 (setup -26.6 ps, hold
-15.8 ps at global route, both on core inputs, after 272 more hold
buffers). The detailed router ran 129 minutes beside the slice's route and
ECO and ended with 36 markers, all of type "Rect Only" on M5, all on the
trunk and tap nets that carry the double-width rule:

::

   violation type: Rect Only
       srcs: net:clk_trunk_we_0
       bbox = (207.6480, 240.3090) - (207.6720, 240.3360) on Layer M5

The kit allows only rectangles on M5, and the wider wire's jogs and via
enclosures break that. The stage that follows reroutes the nets at the
markers. Here the seven trunk nets left 1,498 markers after its first
iteration, whose pass over the cluster took 18.5 minutes, and it was stopped
by hand in its second, since it could not end in the time left. The rule
for the trunk must keep the width on layers that allow it (or widen by
spacing alone), which is left to the next pass. The cluster therefore has
no filled layout, GDS or sign-off run in this pass.

The routed database (before the marker reroute) was extracted in a session
of its own and timed with the routed slice's views, one corner a session.
These figures are from that scratch extraction, not from a sign-off run.

======  ==========  ===========  ==========  ===========================  ==========
Corner  Setup WNS   Setup TNS    Hold WNS    Spine mean, slice pin plus   Worst clock
                                             slice mean                   slew
======  ==========  ===========  ==========  ===========================  ==========
SS      -119.4 ps   -60,076 ps   +6.9 ps     722.7 ps; 682.8 to 698.9 ps  169.5 ps
FF      +132.3 ps   0            -39.7 ps    519.2 ps; 506.8 to 522.6 ps  181.0 ps
======  ==========  ===========  ==========  ===========================  ==========

Three things stand out. The spine moved 24 to 40 ps after the slices at SS
between the tree stage and the routed database (10 to 16 ps at the tree
stage), while at FF it came within -3 to +12 ps. The worst setup path is
inside the spine, from source 5's hold register to destination 6's beat
register, with the launch clocked at 804.7 ps (late) and the capture at
650.6 ps (early), about 110 ps of skew between two gated branches of the
spine tree, and a 94-load select net whose last gate took 183.3 ps. And the
worst clock slew is at the input of a trunk stage (``clk_trunk_ww_stage0/A``,
169.5 ps at SS against 60 ps), so the trunk's segments are still too long
for the routed wire. The worst hold path is the core input of R28
(``u_slice5/core_psum_valid``, -39.7 ps at FF).
