Flat Timing of the Cluster
==========================

The cluster ``hxm_top`` holds eight copies of the hardened slice,
``u_slice0`` to ``u_slice7``. The sign-off run of the cluster times each copy
by the slice's Liberty model, so the paths inside a slice and across its
boundary are judged there only through the two levels' budgets.
``make flat-timing`` times the cluster flat instead, with every slice copy
linked to the slice's own routed netlist and annotated with the slice's own
parasitics. It is the project's check, run in OpenSTA 3.1.0 (``sta``) by
``scripts/flat_timing.tcl``, and it is a step of ``make signoff``.

The full run on the sign-off outputs of both levels was not made: the
cluster's sign-off output did not appear within the 2.5 hours that were
waited for it (section 5). This record gives the check, the runs that were
made on the inputs at hand, and the run on damaged parasitics.


1. Inputs
---------

Each session reads the files below from the two sign-off runs, where OUT is
``build/signoff/hxm_slice`` or ``build/signoff/hxm_top``.

=================================  =============================================
File                               Use
=================================  =============================================
``OUT/layout/final.v``             netlist of each level; the cluster's is
                                   linked as ``hxm_top``, each ``u_slice`` to
                                   the slice's
``OUT/parasitics/CORNER.spef``     the cluster's read at the top, the slice's
                                   once for every copy
                                   (``read_spef -path u_sliceN``)
``OUT/report.json``                the corners that the sign-off run timed
``build/tech/kit.tcl``             the kit's Liberty of the corner, and the SRAM
                                   macros' typical view
``constraints/hxm_top/MODE.sdc``   the cluster's mode constraints
=================================  =============================================

The corners are those of the sign-off runs. Each is timed with its own
Liberty, one corner and one mode to a session, which makes six sessions.

======  =================  =========================
Corner  Liberty            Parasitics
======  =================  =========================
SS      ``libs(slow)``     ``SS.spef``, maximum RC
TT      ``libs(typical)``  ``TT.spef``
FF      ``libs(fast)``     ``FF.spef``, minimum RC
======  =================  =========================


2. Method
---------

2.1 Session
~~~~~~~~~~~

A session reads the Liberty, both netlists and all nine SPEF files, then the
slice's ``derates.sdc`` (which keeps 10% on the SRAM macros inside every
slice, as the slice's sign-off has it) and the cluster's mode SDC with clocks
propagated. Recovery, removal and clock gating checks are timed with setup and
hold. The SRAM macros have one typical view, which each session reads as it
stands, since a session holds one corner.

A net that crosses a slice boundary is described in both SPEF files, up to the
slice pin in the cluster's and from the slice port in the slice's. OpenSTA
joins the two at the hierarchical pin. On the first trial below, net
``cfg_addr[0]`` from the spine to ``u_slice0`` showed 1.9695 fF of wire, the
sum of its 1.47161 fF in the cluster's file and 0.497902 fF in the slice's.

Three points of the session are not obvious and are handled as follows.

- Clock gates in shift. ``test_mode`` holds every ICG open, so the condition
  ``(ENA) + (!ENA * SE)`` of the gate's falling-only GCLK arc is true, and the
  timer disables the gate's unconditional arc because of it. No rising edge
  then reaches the gated flops. On the slice after clock tree synthesis this
  left 5,888 endpoints unconstrained in shift, with ``report_checks`` to
  ``u_core_port.spare_data[192]`` finding no path. The session therefore reads
  a run-time copy of the three SEQ views with that one condition removed, and
  the count fell to 0. In func the condition is not constant, and the copy
  times as the kit's view does.
- Port references. The SDC counts the port budgets from the register nearest
  the mean clock arrival (``at_mean_arrival``). Flat, that mean is taken over
  every register of the cluster, the slices' included, while the cluster's
  sign-off takes the spine's registers only. The chosen register and its
  arrival are given in every session report.
- Case analysis on ``u_slice*/scan_en``. The cluster SDC holds these
  hierarchical pins. OpenSTA was seen to carry the value to the slice's input
  buffer, so the slices' scan enables stay constant in the flat netlist too.

2.2 Verdict
~~~~~~~~~~~

``scripts/flat_summary.py`` reads every session's figures and log and fails
``make flat-timing`` on any of the items below.

=================  ===========================================================
Item               Fails when
=================  ===========================================================
``corners``        a ``report.json`` is missing, names no timed corner, or
                   times a corner that is not timed flat
``error``          a file is missing or empty, sta stops on an error, or a
                   session left no figures
``warnings``       sta printed any warning (only STA 1212, the kit's timing
                   groups on output pins, and STA 198, black boxes for the tap
                   cells, are suppressed)
``unlinked``       a cell with neither Liberty nor netlist has a connected
                   pin, or a slice copy is not linked to the slice netlist
``unannotated``    a driver with loads has no parasitics, or lacks some of its
                   loads, and is not held at a constant
``unclocked``      ``check_setup -no_clock`` finds a register
``unconstrained``  ``check_setup -unconstrained_endpoints`` finds an endpoint
``setup``          negative setup, recovery or gating slack
``hold``           negative hold or removal slack
=================  ===========================================================

Drivers without loads (the clock tree's dummy loads, unused macro outputs and
inputs) are counted apart and not judged. Each session writes
``build/flat/signoff/MODE/CORNER/report.txt`` with the worst slacks, the
violating endpoint counts, the port references and the three worst paths of
each path group in full, and the lists of violating endpoints beside it.

2.3 Run time
~~~~~~~~~~~~

A session takes 5 to 10 min on one thread and holds 6.6 to 9.8 GB. A third
to two fifths of the time goes to the SDC's mean arrival, which walks every
register of the flat netlist in Tcl. ``make flat-timing`` runs two sessions at a time
(``FLAT_JOBS``), so six sessions take about 30 min.


3. Runs
-------

3.1 Trial netlists
~~~~~~~~~~~~~~~~~~

All six sessions were first run on netlists written by OpenROAD from the
slice after clock tree synthesis and the cluster after placement, with
parasitics estimated from placement. The 454,861 cells linked with none
unlinked, no warning was printed, and shift had no unconstrained endpoint.
The cluster had no clock tree yet (a 5.8 ns clock arrival), so the slacks of
that run are not given.

3.2 Slice sign-off outputs and an estimated cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's sign-off run was started at 17:32 with the checkout at commit
3f51ca1 and other contributors' uncommitted changes. Its ``final.v`` and
``SS.spef`` were timed with the cluster after global routing, whose netlist
and parasitics (estimated from the global routes) were written by OpenROAD
from ``build/hxm_top/5_1_grt.odb`` (written at 16:22, checkout at commit
31eea8b). The check itself ran as committed in 09ab777. The results at SS
are given below.

=====  =========  ==========  =========  =========  ===========  ========
Mode   Setup WNS  Setup viol  Hold WNS   Hold viol  Unannotated  Warnings
=====  =========  ==========  =========  =========  ===========  ========
func   -364.9 ps  1,162       -39.9 ps   32         37           810
shift  +51.3 ps   0           -39.9 ps   32         37           810
=====  =========  ==========  =========  =========  ===========  ========

The check failed, as it must on these inputs. All 810 warnings and 36 of the
37 unannotated nets come from the estimated cluster file, which names nodes of
the slices' clock delay buffers that the netlist does not hold
(``pin u_slice0_clk_delay2:2 not found``). The 37th, a wire buffer of the
cluster that drives pins of several slices, was not looked into. The slice's
file read with no warning, and the 497,640 cells (56,276 a slice) linked with
none unlinked.

Of the 1,162 func setup violations, 943 end inside the slices. The worst path
runs from ``scan_in[27]`` through two of the cluster's placement buffers
(722 ps slew) to the SI pin of ``u_slice6/u_core_port.lane_data[87]``, so
the flops' SI setup is timed in func too. The port reference for ``clk`` is
``u_slice2/u_requant.gen_lane[3].u_lane.partial_carry[10]`` at 786.9 ps. The
worst hold path runs from ``core6_psum_data[31]`` to
``u_slice6/u_core_port.spare_data[31]`` in both modes:

::

  u_slice6/u_core_port.spare_data[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  853.8   clock uncertainty
       3.6  857.4   library hold time
            857.4   data required time
           -817.5   data arrival time
            -39.9   slack (VIOLATED)

These figures depend on the estimated cluster, and none of them is a
sign-off result. The slice's own sign-off run of 17:50 reported setup
+1.8 ps and hold -31.7 ps at SS in func, with the verdict FAIL.


4. Bad input
------------

``make flat-timing-fault`` damages copies of the slice's ``SS.spef`` and runs
the func SS session on each, beside an intact session. The damaged net is the
first one in the file that a logic cell drives into exactly one flop's D pin.
The damage must fail its item, and the net's pin must appear in that item's
list in all eight slices and in no slice of the intact session.

On the inputs of section 3.2 the damaged net was ``_00002_`` (0.038 fF),
from ``_45879_/Y`` to ``u_xlink.xo_data[0]$_DFF_P_/D``. The target passed,
that is both faults failed the check as required:

::

  fault scale, scaled net _00002_ from 0.038 fF to 2000 fF: u_xlink.xo_data[0]$_DFF_P_/D listed in all eight slices
    intact setup: 1162 violating endpoints, worst slack -364.9 ps
    damaged setup: 1170 violating endpoints, worst slack -7954.3 ps
  fault drop, dropped net _00002_: _45879_/Y listed in all eight slices
    intact unannotated: 37 unannotated nets
    damaged unannotated: 45 unannotated nets

The comparison of the three sessions is given below.

==========  ==============================  ===========================
SS.spef     ``xo_data[0]`` D, all slices     ``_45879_/Y`` annotated
==========  ==============================  ===========================
intact      met                             yes
scaled      -7954.3 ps, 8 endpoints         yes
dropped     met                             no, 8 drivers
==========  ==============================  ===========================

The three sessions took 9 min 56 s with two at a time. A missing input was
also tried: with no cluster output, every session stopped at once on
``missing or empty: .../layout/final.v`` and the summary failed on the
corners and all six sessions.


5. Not run
----------

``make flat-timing`` was not run on the sign-off outputs of both levels. The
wait for them ended at 18:06 with no cluster output. The cluster's sign-off
folder appeared at 18:42 but held no report, the cluster's final stage was
then being rebuilt, and at 18:49 a new slice sign-off run on the repaired
slice (commit 5eae940) emptied the slice's folder. No slack of this record is
therefore a sign-off figure, and the TT and FF corners were run on the trial
netlists only, with the placement estimate standing in for their parasitics. The run is made with ``make flat-timing`` once both folders
hold a ``report.json``.

The check leaves out crosstalk and the coupling between the cluster's wires
and the slices' (each SPEF is extracted from its own level, and coupling
capacitance is grounded), pulse width, slew, capacitance and fanout limits,
and the clock tree limits, which the levels' sign-off runs judge.

5. Run on the sign-off outputs
------------------------------

``make flat-timing FLAT_JOBS=1`` ran on the outputs of the sign-off runs of
the slice (SIGNOFF OPEN) and the cluster (started at 18:55, commit 4c02e83,
while that run's last checks were still going) in 29 min 42 s. It failed,
as below (ps).

=====  ======  =========  =========  ==========  ========  =========
Mode   Corner  Setup WNS  Setup TNS  Setup viol  Hold WNS  Hold viol
=====  ======  =========  =========  ==========  ========  =========
func   SS      -423.9     -97,059.0  1,627       -47.9     17
func   TT      -267.1     -1,842.6   26          -42.9     20
func   FF      -173.5     -639.1     8           -45.7     85
shift  SS      +67.5      0.0        0           -47.9     17
shift  TT      +250.6     0.0        0           -42.9     20
shift  FF      +353.0     0.0        0           -45.7     85
=====  ======  =========  =========  ==========  ========  =========

At SS, 710 of the 1,627 setup endpoints are the switch registers in the
spine and about 110 lie in each slice. The worst, -423.9 ps, is a scan input
of ``u_slice6`` reached from the cluster's ``scan_in`` port across the
cluster in the functional mode. The slice alone read +1.8 ps of setup in its
own run, so the failures come from the paths between the levels, which the
cluster's run times on the slice views. Every session also read one net
without parasitics: the cluster netlist of this run still has the tie net
named ``scan_out[32]``, which the final stage now renames but which this
run predates. The report of the cluster's sign-off run did not
yet exist, so the corner check of the summary failed too.
