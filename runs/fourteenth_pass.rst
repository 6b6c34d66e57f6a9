Fourteenth pass, changed RTL on an empty build folder
=====================================================

Two defects of the frozen RTL were shown by directed tests and mended at
commit 12b9b44: a stream of first beats into a drain's bank held the drain
off for as long as the stream lasted (Design Review, R36), and a fabric
reset alone applied a packet that it had accepted after its fall (R14).
The machine had been replaced before the pass, so the build folder was
empty, and both levels were built again from synthesis with ``make`` on 8
threads a stage, the slice first and the cluster from the slice's
global-route views on, as in the twelfth pass. This record gives what the
runs reached when the pass had to land; the layout of the changed RTL was
not signed off in it.

1. RTL checks
-------------

Each test below failed on the RTL of commit dec3478 and passed on commit
12b9b44. The whole bench, the function group of sign-off, coverage and the
four-state check were run again on the changed RTL.

=================================  =======================================  ==================================
Check                              Before the change                        After
=================================  =======================================  ==================================
``+test=drain_stream``             largest gap 195 (limit 6)                6 in all 8 cases, seeds 1 to 24
``make lanes``, 6 and 8 lanes      195 and 197                              6 (bound 6)
``make lanes``, 10 and 12 lanes    191 and 194                              5 (bound 5)
``make lanes``, 14 and 16 lanes    187 and 191                              4 (bound 4)
``+test=fabric_reset``             packet 1 of 2, accepted after the fall,  no packet accepted after a fall
                                   reached slice 1                          applied, 16 cases
``make bench``                     12 runs pass                             12 runs pass, figures unchanged
``make signoff-function``                                                   lock, design, bench, mutants pass
``make coverage``                                                           pass at both levels
``make xcheck``                    pass                                     pass; fails with ``+skip_reset``
=================================  =======================================  ==================================

The bench prints ``merge_rate_pct`` 100.00, ``drain_rate_pct`` 42.86 and
``release_latency_cycles`` 11 as before. Mutants 15 and 19 survive as they
did on the frozen RTL (``runs/bench_mutants.rst``, section 6). With the
stream in the drain's bank, every drained entry of that bank waits the
full five cycles, so the segment's output beats come at gaps of 1, 1, 1
and 6 cycles, and the stream gets about 56 beats in 61 cycles.

The slice bench found which lane counts the RTL accepts: even counts from
6 to 16. Four and fewer do not elaborate, an odd count leaves its top lane
without a bank macro (the lane reads X), and above 16 the drain spacing
counter wraps, so drains come too close and output beats are lost. The
RTL has no check that stops such a build; this is listed as a weakness in
the README.

2. Stages to global route
-------------------------

Times in brackets are those of the twelfth pass, whose runs were on the
frozen RTL. The slice's tree repair ran beside the two benches of section
1 and took about twice its earlier time.

=========  ===============  ===================  ===================  ================
Level      Stage            Run                  Setup, hold (ps)     Time (s)
=========  ===============  ===================  ===================  ================
hxm_slice  synthesis        (55,376 cells)                            197 (123)
hxm_slice  placement        slice-place-13       +44.6, +3.1          539 (329)
hxm_slice  clock tree       slice-cts-21         +24.7, -0.2          203 + 1,190
                                                                      (96 + 606)
hxm_slice  global route     slice-grt-09         +7.6, +2.4           2,847 (2,457)
hxm_top    synthesis        (22,000 cells)                            74 (30)
hxm_top    grid                                                       526 (539)
hxm_top    placement        top-place-09         +84.3, +12.9         828 (895)
hxm_top    clock tree       top-cts-20           -12.0, -27.2         422 + 709
                                                                      (494 + 840)
hxm_top    global route     top-grt-10           -15.0, -7.9          2,163 (1,706)
=========  ===============  ===================  ===================  ================

Both global routes have no overflow. The cluster's reads TNS -81.4 ps
(-108.4 ps on top-grt-09) with 33,478 cells and 1,008,829 um of guides.
The spine has 22,000 cells at synthesis, against 19,232 on the frozen RTL
at first synthesis, and the placed spine 27,243 cells against 25,215 on
top-place-07; the change adds only a three-bit enable to the FIFO pointer,
so the growth comes from synthesis taking another path through the
changed netlist, which was not traced. The placed slice has 52,208 cells
(53,829 on slice-place-11).

The chains stitched at placement are four of 2,068 flops in the slice and,
in the cluster, 4,891 on the spine's ``clk`` chain and 224 on its
``fab_clk`` chain. The Specification (section 5) and the Integration Notes
(section 7) now give these lengths.

3. Slice: detailed route and ECO
--------------------------------

``make THREADS=8`` routed the slice from its global route with no router
violation in 7,378 s, beside the cluster's stages and first route
iterations (5,923 s in the twelfth pass). The iterations read 20,137,
3,136, 2,076, 66, 3, 3 and 0 violations, and the route has 415,329 um of
wire (M2 90,720, M3 182,779, M4 54,447, M5 70,752, M6 16,629). The fill
stage took 206 s and read setup +17.3 ps and hold -0.6 ps on its own
estimate, and the ECO stage's extraction 106 s.

The ECO stage (slice-eco-14) read the routed slice as below and chose 448
added cells, 8 resized and 3 moved, 750 nets changed. Its whole reroute
read 19,998 and 2,979 violations in its first two iterations (20,045 and
2,826 on slice-eco-13) and was in its third at 19:57, when the pass
landed. Its figures before the ECO, in
ps and pins over the slew limit:

=======  ======  ======  =========
Corner   Setup   Hold    Slew pins
=======  ======  ======  =========
SS       -26.4   -28.3   72
TT       +78.4   -25.4   53
FF       +103.1  -25.1   71
=======  ======  ======  =========

Hold before the ECO reads about 28 ps worse at SS than on slice-eco-13's
routed input (+29.6 ps), and the repair added 267 hold buffers for 177
endpoints; the cause was not traced.

4. Cluster: detailed route
--------------------------

The cluster's detailed route (top-route-09) started from top-grt-10 at
17:28, beside the slice's route and ECO and a CI run. Its first iteration
read 20,959 violations (20,939 on top-route-08), and it was still in its
second at 19:57. At the twelfth pass's pace (9,031 s) it ends about 2.5 hours
after its start.

5. Not run
----------

- The slice's ECO result, final stage, views and full sign-off on the
  changed RTL, and the cluster's route, ECO and sign-off. The README's
  layout and sign-off figures therefore still come from the frozen RTL's
  runs (slice-eco-13, top-eco-05), and the pending rows still name them.
- The ECO route that keeps the wires of unchanged nets, proposed for the
  cluster's switch paths (R35), was not written or tried.
- Clock arrivals, flat timing, scan shift simulations, the scan input
  proof, the correlation scripts and the hand-off views on any database of
  this pass.
