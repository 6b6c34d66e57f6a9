Hand-off views of the first routed runs
=======================================

1. Run
------

``make handoff`` and ``make handoff-check`` were run with ``BUILD`` set to a
folder whose ``hxm_slice/`` and ``hxm_top/`` hold links to the final
databases of runs slice-route-01 and top-route-01 (commit 4c02e83), with
make told not to rebuild their final stage (``-o .../6_final.key``). The
slice views came from the ``signoff-views`` rules, and everything else from
the rules of ``mk/handoff.mk``, on two processors. The 24 files of the
Integration Notes, section 1, were written, 679 MB in all, most of it the
two GDS and SPEF files.

2. Constraints
--------------

The first hand-off constraints added the mean register arrival of each
corner to every port delay. Read back alone in OpenSTA, the slice read
-579.0 ps of setup at SS against sign-off's +1.8 ps:

::

   909.0  909.0   clock clk (rise edge)
  -997.1 -113.1   output external delay
         -579.0   slack (VIOLATED)

An output delay with a reference pin is required at the capture edge plus
the reference's arrival less the delay, so the latency must be subtracted
there. With that mended, setup read -10.5 ps and hold -31.7 ps, still apart
from sign-off, because OpenSTA takes a reference pin's late arrival for
every maximum delay and its early arrival for every minimum delay, and the
mean of the two had stood for both. The constraints now state, for each
clock and corner, the early and late arrival of the register nearest the
mean, which is the register that the project's constraints name, and count
the maximum delays from the late one and the minimum delays from the early
one. The check then gives sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Setup, hand-off (ps)
     - Setup, sign-off (ps)
     - Hold, hand-off (ps)
     - Hold, sign-off (ps)
   * - Slice, ``func``
     - SS, TT, FF
     - +1.8, +83.2, +105.3
     - +1.8, +83.2, +105.3
     - -31.7, -26.3, -25.1
     - -31.7, -26.3, -25.1
   * - Cluster, ``func``
     - SS, TT, FF
     - -248.5, -114.8, -53.9
     - -248.5, -114.8, -53.9
     - -19.8, -33.5, -42.0
     - -19.8, -33.5, -42.0
   * - Slice, ``shift``
     - SS, TT, FF
     - +4092.8, +4178.8, +4202.4
     - +4092.8, +4174.2, +4196.3
     - +15.9, +4.3, -4.6
     - -31.7, -26.3, -25.1
   * - Cluster, ``shift``
     - SS, TT, FF
     - +111.2, +284.0, +380.8
     - +71.4, +258.1, +363.6
     - -54.5, -57.5, -58.9
     - -19.8, -33.5, -42.0

3. Cluster abstract
-------------------

The cluster's first abstract obstructed the whole of M7, NoC strips
included, since the abstract writer obstructs every layer that holds a shape
and counts the strips' own routing blockages among them:

::

    LAYER M7 ;
     RECT  0 0 605.88 451.44 ;

The chip could then not route its NoC over the cluster. The cluster's
abstract script now cuts that obstruction into the 50 pieces between the 50
strips, which it reads from the database's M7 blockages, and the written LEF
was read back in OpenROAD (606.96 x 451.44 um, 2,655 pins, 64 obstructions).

4. Open points
--------------

In ``shift`` the hand-off constraints hold ``test_mode`` and ``scan_en`` at
1, and OpenSTA then passes no clock edge through the clock gates, so the
registers behind them are not timed, and the reference register is chosen
among the ungated ones, whose arrival is earlier (the cluster's ``clk``
reference reads 687.8 to 786.7 ps at SS in ``shift`` against 722.5 to
826.5 ps in ``func``). Sign-off times those registers, so the hand-off
figures of ``shift`` differ from its own, most in hold, where the cluster
reads up to 35 ps worse and the slice 48 ps better. A chip that times
scan shift from these files must time the gated registers another way.

The SPEF is the one extraction of the kit's single rule set, and the SRAM
paths rest on their typical-only views at every corner, so the Liberty views
carry estimates there. The GDS files are the flow's, copied, and were not
compared with the layout again.

5. Views of slice-eco-13 and top-eco-05
---------------------------------------

``make -j3 handoff`` and ``make handoff-check`` were run again on the
build folder holding slice-eco-13 and top-eco-05 (commit ea08492, flow
files of commit d99c45d), with ``HANDOFF_RUN`` naming the two runs. The
views took about 10 minutes (the cluster's three timing views 57 to 62 s
each) and the read-back 7.4 minutes. Every file of the Integration Notes,
section 1, was written. The read-back from the hand-off files alone:

=========  =====  =======  ============  ===========  ==========================
Level      Mode   Corner   Setup (ps)    Hold (ps)    Sign-off's own
=========  =====  =======  ============  ===========  ==========================
hxm_slice  func   slow     +9.4          +29.6        +9.4, +29.6
hxm_slice  func   typical  +85.1         +15.4        +85.1, +15.4
hxm_slice  func   fast     +104.9        +5.2         +104.9, +5.2
hxm_slice  shift  slow     +4,100.3      +33.1        +4,100.4, +29.6
hxm_slice  shift  typical  +4,176.3      +17.4        +4,176.1, +15.4
hxm_slice  shift  fast     +4,196.2      +5.2         +4,195.9, +5.2
hxm_top    func   slow     -84.7         +10.4        -84.7, +10.4
hxm_top    func   typical  +82.5         +12.9        +82.4, +12.9
hxm_top    func   fast     +150.5        +3.5         +150.5, +3.5
hxm_top    shift  slow     +201.1        +21.6        +204.3, +10.4
hxm_top    shift  typical  +353.9        +12.9        +358.5, +12.9
hxm_top    shift  fast     +436.6        +6.4         +442.5, +3.5
=========  =====  =======  ============  ===========  ==========================

In ``func`` the hand-off files give sign-off's figures at every corner of
both levels, within 0.1 ps. In ``shift`` they differ for the reason of
section 4.
