Seventh pass, cluster power grid and long-wire slew
===================================================

The sixth pass left the cluster with three misses besides the core input
window (Design Review, R28): a static drop of 6.33% (VDD) and 6.65% (VSS)
against the cluster's 2.5% share, 28 slew pins at SS after the ECO, and an
unconfirmed clock slew fix. This pass redesigned the cluster's grid above
M6, added a long-wire step to the ECO, ran the slice's ECO again on the
current ECO code, and took the cluster from its grid through detailed
routing. The cluster's ECO run was cut off when the machine was replaced,
so neither it nor the cluster's sign-off has a result in this pass. Every
flow run used 8 threads, on the frozen RTL of
commit a8f93fb and the flow of commit 6a76e98.

1. Where the cluster's drop lies
--------------------------------

Sign-off's drop analysis of top-eco-01 feeds each slice's 79.56 mW (about
114 mA at 0.7 V) into the middle of each of its 35 M6 strap pins, and the
bumps as five feed points along 16 um of M9 strap. Its voltage file
lists each slice as one node at its centre:

=========  =====================  =====================
Slice      VDD drop (top-eco-01)  VSS drop (top-eco-01)
=========  =====================  =====================
0 and 4    36.2 / 36.6 mV         20.7 / 22.1 mV
1 and 5    44.2 / 44.3 mV         43.8 / 45.5 mV
2 and 6    33.4 / 33.4 mV         39.9 / 41.4 mV
3 and 7    36.7 / 36.7 mV         44.9 / 46.5 mV
=========  =====================  =====================

The slices are identical, so the spread of 20.7 to 46.5 mV comes from where
each slice's strap middles fall against the cluster's straps. The sign-off
layer resistances (0.38 ohm per square on M6, 0.401 on M7 to M9) give a
0.288 um M6 strap 1.32 ohm/um; with one M7 pair every 24.192 um, a strap's
3.3 mA fed 12 um from the nearest M7 crossing on each side drops about
26 mV on the strap alone. The rest lies in the 0.544 um M7 straps and the
M8/M9 mesh: 1.6 um straps every 24.192 um act as a sheet of about
6 ohm per square per direction.

2. Grid trials
--------------

Each trial built a grid on the cluster floorplan (2_2_floorplan of the
sixth pass) with pdngen and solved it with OpenROAD's ``analyze_power_grid``
at sign-off's layer resistances, with the slices' 79.56 mW each and the
bump feed points of ``signoff/hxm_top.bumps.toml``; the spine's cells were
not placed and drew nothing. These are design trials, not sign-off runs.
The first grid read 44.2 mV (6.32%), against sign-off's 44.3 mV on the
routed cluster.

============  ==========================================  ==========  ==========
Trial         Grid above M6                               VDD         VSS
============  ==========================================  ==========  ==========
top-grid-01   M7 pair, M8 and M9 pairs every 24.192 um    6.32%       --
top-grid-02   M7 pair every 12.096 um                     4.87%       --
top-grid-03   two M7 pairs every 12.096 um                4.48%       --
top-grid-04   as 01, M8 and M9 every 12.096 um            4.98%       --
top-grid-05   as 03, M8 and M9 every 12.096 um            3.15%       3.54%
top-grid-06   as 03, M8 and M9 every 8.064 um             2.69%       --
top-grid-07   as 03, M8 and M9 every 6.048 um             2.31%       2.55%
top-grid-08   three M7 pairs, M8 and M9 every 6.048 um    1.99%       2.29%
============  ==========================================  ==========  ==========

Every M7 strap stands in the open part of a NoC period; pdngen drops a
strap that would touch a NoC blockage without a message, and places each
pair VSS first with the strap's centre line at the offset, which two
early trials had to be built again to find. M8 and M9 at 6.048 um need
1.4 um between the rails (pdngen asks for a pitch of at least twice the
width and spacing). The spread over the slices remains: top-grid-08 reads
6.8 to 16.0 mV on VSS over the eight slices. The cluster takes
top-grid-08 (commit 6a76e98): ``flow/hxm_top/pdn.tcl`` derives the three
pairs' offsets from the NoC strip and stops if they do not fit, and
``scripts/bumps.tcl`` now picks each rail's bump columns by the bump pitch,
since the M9 straps are denser than the bumps. The bumps stay 48.384 um
apart (130 VDD, 117 VSS); the VDD columns moved 0.2 um with their straps.

3. ECO: long wires
------------------

The ECO of top-eco-02 left 29 pins over the 0.32 ns slew limit at SS,
worst 0.357 ns. Timed on its own input parasitics, the worst of them sat at
the two loads of ``BUFx6f`` placement buffers' long nets, 0.21 to 0.43 ns
before the ECO (net14812: 0.299 ns before, 0.357 ns after). The stage's
``repair_design`` reads an existing net's extracted wire but buffers it on
estimates: its second round counted 199 nets over the 20% margin and
inserted one buffer. The ECO now finds, after ``repair_design``, every
signal net still over the margin at any corner, and gives each whose
farthest load lies more than 40 um from its driver a ``BUFx12f`` halfway
between the driver and the centre of its loads (none inside a macro),
which quarters the wire's own delay. The step's own record lists each net.

4. Slice ECO on the current code (slice-eco-10)
-----------------------------------------------

The slice's ECO ran again on slice-route-04 with the ECO code of commit
6a76e98 (the key of the signed-off slice-eco-09 predated commit 46727b4).
It found no early register and no tie net, buffered four long nets (31 to
64 loads over 49 to 103 um), added 233 cells, resized 65, and rerouted in
57 minutes with no router violation (25.8 GB peak):

======  ============  ============  ===========  ==========  ===========  ==========
Corner  Setup before  Setup after   Hold before  Hold after  Slew before  Slew after
======  ============  ============  ===========  ==========  ===========  ==========
SS      -39.8         +8.6          +29.6        +30.0       146          0
TT      +75.3         +72.6         +15.4        +15.6       138          0
FF      +97.7         +95.0         -1.1         +5.0        180          0
======  ============  ============  ===========  ==========  ===========  ==========

Its sign-off run (``make signoff-slice``, about 36 minutes) gives SIGNOFF PASS,
28 checks passing: setup +8.6 ps and hold +6.3 ps (+2.4 and +5.0 ps in
slice-eco-09), static drop 0.49% on VDD and 0.30% on VSS against the
slice's 0.5%, DRC and LVS clean.
The scan shift simulation of its netlist (``make scan-sim-slice``) passes
on the four chains of 2,068 flops. The mean register arrivals that the
cluster balances to moved by less than 0.5 ps (174.28, 203.57 and
255.72 ps at FF, TT and SS).

5. Cluster on the new grid
--------------------------

The cluster was built again from its grid (commit 6a76e98) on the views of
the slice's global route. Placement and the clock tree read as before the
grid change, and global route gained 5.9 ps:

============  ===========  ==========  =========  ========  ===============
Run           Stage        Setup WNS   Hold WNS   Overflow  Note
============  ===========  ==========  =========  ========  ===============
top-place-07  placement    +60.4       +30.9      --        as top-place-06
top-cts-18    clock tree   -15.3       -30.8      --        as top-cts-15
top-grt-07    global rt.   -34.0       -36.3      0         -39.9 before
top-route-05  detailed rt. -130.2      -40.4 FF   0         0 violations
============  ===========  ==========  =========  ========  ===============

Detailed routing took 6,942 s and the fill stage 725 s, with no router
violation. Timed on the routed slice's views before the ECO, the cluster
read -130.2 ps of setup at SS, against -64.2 ps on top-route-04, with
1,024 slew pins at SS (755 at TT, 756 at FF). The worst path runs in the
spine's switch (Design Review, R30), from a source hold register of
``u_xbar`` through a 121-load ``BUFx10`` net to a ``NOR2`` of 196 ps. The
run that would have split those nets, the ECO, was lost with the machine,
so the cause of the 66 ps between the two routes was not traced.

