Wire RC fit and stage margins on the first routed runs
======================================================

1. Runs
-------

The wire RC of the pre-route estimates was fitted to the OpenRCX extraction
of the routed databases of runs slice-route-01 and top-route-01 (commit
4c02e83) with ``make rc-fit``, and those runs were then measured with
``make rc-check``, ``make stage-margins`` and ``make correlation``, which
wrote the Correlation and Margin Report. The flow was run again with the
fitted values only as far as the slice's placement (section 3).

2. Fit
------

Before the fit, the flow read the kit's table, which its comment calls a
correlation result of four other designs, and a wire estimate that averaged
M2 to M6. Set against the per-layer values of this block's extraction, the
kit's R is 48% (slice) and 55% (cluster) high on M2 and 15% high on M3, and
its C is 55% high on the slice's M6 and 20% low on the cluster's M6:

::

  level      layer  R fit  R kit  (ohm/um)   C fit   C kit  (fF/um)
  hxm_slice  M2     31.30  46.23             0.1778  0.1845
  hxm_slice  M6     11.97  11.86             0.1135  0.1761
  hxm_top    M2     29.89  46.23             0.1716  0.1845
  hxm_top    M6     11.90  11.86             0.2212  0.1761

The two levels differ by a factor of two on M6, where the slice's wires run
in the bands and over the bank rows and the cluster's run in the dense link
bundles of the spine, so the fit is kept per level. ``rc.tcl`` now carries
the kit's table as the default and a switch on the level with the fitted
values. Only ``flow/tech/make_tech.tcl`` and the key of its make rule
changed, and no file of ``flow/lib``. Every stage reads the values through
``load_stage``, so every stage runs again.

The extracted C per um of one layer spreads widely with its neighbourhood.
On the slice's nets that run mostly on M5, it reads 0.090 fF/um at the 5th
percentile and 0.231 at the 95th, low over the bank macros and high in the
lane channels. No per-layer value describes both, so the net target is
missed at every fit that was tried:

.. list-table::
   :header-rows: 1

   * - Estimate of the nets over 20 um
     - Slice within 10%
     - Cluster within 10%
   * - Routed wire at the kit's values
     - 61.9%
     - 44.2%
   * - Routed wire, least squares on relative error
     - 59.1%
     - 42.2%
   * - Routed wire, least squares on the nets within 20% (kept)
     - 65.1%
     - 46.7%
   * - Flow's placement estimate, kit
     - 55.2%
     - 38.6%
   * - Flow's placement estimate, fit
     - 56.5%
     - 37.5%
   * - Flow's global-route estimate, kit
     - 49.3%
     - 43.7%
   * - Flow's global-route estimate, fit
     - 51.7%
     - 45.8%

The target is 90%. Plain least squares came out below the kit's values,
because outliers such as nets over the macros pulled the values away from
the bulk, so the fit now repeats itself on the nets within 20% of the last
fit. Splitting the nets into two random halves moved the kept values by at
most 3.9% (slice) and 6.8% (cluster) between halves, against 36% for plain
least squares on the cluster. A fitted signal wire C for placement first
left the placement estimate 7% low at the median, because a Steiner tree is
shorter than the routed wire, so that value is now set where the placement
estimate meets extraction at the median (slice 43.8% to 56.5% of nets
within 10%). The same scaling did not settle on the slice's clock nets over
three rounds, since the estimate does not give every clock net the clock
value, so the clock wire keeps the routed nets' C per um.

3. Slice with the fit
--------------------

The first fit set the wire R for placement to the routed nets' total
resistance, vias included, per routed um (42.7 ohm/um for the slice's
signal nets and 46.2 for its clock nets, against the kit's average of 26.8
and M5's 19.3). On the placed slice of run slice-route-01 that estimate read
+20.9 ps of worst setup slack against +46.3 ps at the kit's values.

``make place-slice`` and the clock tree stage were then run from synthesis
with that fit (runs slice-08 and slice-cts-05). Placement read -15.2 ps
before repair and +46.7 ps after it, but the tree stage ended at -66.6 ps
(TNS -915.6 ps, hold -10.6 ps, 2,024 more cells than at the kit's values):

::

     1   20.6  166.2  102.8  902.5 ^ core_psum_valid (in)
   ...
                19.4    4.1 1103.2 ^ u_core_port.u_gate_spare.u_icg/ENA (ICGx1_ASAP7_75t_R)
                             -66.6   slack (VIOLATED)

Most via resistance sits in the stack at each pin, in a branch of its own,
so counting it per um of every wire overstated the delay of trunks and long
port wires. The wire R is now the layers' R weighted by each kind's routed
length, vias apart (slice 25.5 ohm/um signal and 24.8 clock, cluster 21.8
and 22.0), and the slice was run again from synthesis (run slice-09).

The stages of both runs are set beside each other below (setup at SS, hold
over SS and FF, in ps).

==============  ============  ==========  ========  ========  ========  ==========
Stage           Wire RC       Before      WNS       Margin    Hold      Cells
                              repair
==============  ============  ==========  ========  ========  ========  ==========
Placement       kit           +30.0       +46.3     50        +2.7      44,863
Placement       fitted        +17.1       +47.3     50        +2.7      44,853
Clock tree      kit           -403.8      +24.3     25        -0.3      55,907
Clock tree      fitted        -461.3      +5.0      25        -1.1      56,382
Global route    kit           -58.2       +6.7      10        -4.7      56,267
Global route    fitted        -36.0       +9.5      10        -7.3      56,676
==============  ============  ==========  ========  ========  ========  ==========

The kit rows are the stages under run slice-route-01, the fitted rows runs
slice-09, slice-cts-06 and slice-grt-02. Placement reads 12.9 ps more
pessimistic before repair and ends alike. Repair at the tree stage stopped at
+5.0 ps, 20 ps short of its margin, and global route ended at +9.5 ps with
409 more cells than at the kit's values (7,619.4 against 7,597.4 um2 of
cells, 55.0% utilization). The run was not routed in this pass, so the
stage margins are not yet judged at the fitted values.

4. Stage margins
----------------

The stage reports of the same runs give the figures below, in ps.

==========  ============  ======  =======  ==========  ========  ============
Level       Stage         Margin  WNS      WNS less    Routed    Difference
                                           margin      WNS
==========  ============  ======  =======  ==========  ========  ============
Slice       Placement     50      +46.3    -3.7        +1.8      -5.5
Slice       Clock tree    25      +24.3    -0.7        +1.8      -2.5
Slice       Global route  10      +6.7     -3.3        +1.8      -5.1
Cluster     Placement     60      -4.0     -64.0       -241.7    +177.7
Cluster     Clock tree    35      -187.5   -222.5      -241.7    +19.2
Cluster     Global route  15      -256.3   -271.3      -241.7    -29.6
==========  ============  ======  =======  ==========  ========  ============

The cluster's placement figure misses by 177.7 ps. Its worst path, from
slice 3 to slice 5 through the same-cycle ready path of the exchange switch
(Design Review, R17), is timed at placement with ideal clocks, and the tree
stage adds 183.5 ps to it, which no margin covers. The global route figure
misses by 29.6 ps the other way, because the routed WNS ended 14.6 ps better
than the global route estimate, so that stage's 15 ps margin counted in the
wrong direction.

5. Fault runs
-------------

``make rc-check-fault`` raises the cluster's M4 C by 10% in a copy of
``rc.tcl``. The check passed that layer on the intact file and failed on the
copy with ``FAIL hxm_top M4: R +0.0%, C +10.0% against extraction``.
``make stage-margins-fault`` removes the slice's clock tree figures and
raises its global route WNS by 40 ps in a copy, and the check failed on
exactly those two items (``stage missing`` and ``+34.9 ps apart``), the
second of which passes on the intact figures. A damaged rc file with an
unparsed line, one with the cluster's M7 taken out and a run folder without
a DEF each failed the check by hand.

6. Not done
-----------

The per-layer figures and the wire values agree exactly on these runs, since
they are the runs of the fit, so the 5% limit is first judged on the next
routed run. The slice was taken with the fit only to global route, and the
cluster not at all. The clock tree stage's shortfall of 20 ps against its
margin at the fitted values is open. M1 carries no routed wire and keeps the kit's value. The cluster's M7
carries only 3,810 um of wire, so its value rests on few nets. The
global-route estimate was taken from a global route run again on the final
placement, which can differ from the route that the flow's global route
stage used.
