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
