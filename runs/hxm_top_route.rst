Cluster clock trees and routing at 909 ps
=========================================

1. Runs
-------

The cluster was taken from placement to GDS with ``make gds-top`` on views
of the globally routed slice (``FLOW_VIEW_STAGE`` = 5_1_grt), so that it did
not wait for the slice's detailed routing. Sign-off and flat timing read the
views of the routed, extracted slice instead. The stages are those of the
slice (tree at the slow corner, repair at slow and fast, global and detailed
routing, fill, extraction). The first trial runs used views of the slice
after its tree (top-cts-03 and top-cts-04).

2. Clock port
-------------

On the first trial the clock reached the tree's root through the port's
external driver alone:

::

   345.4  345.4 ^ clk (in)
   105.7  451.1 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)

The tree builder starts at the centre of the sinks and leaves the 300 um
from the west-edge pin unbuffered. The flow now puts a chain of root
buffers from the pin towards that centre, one every 80 um (three for
``clk``, one for ``fab_clk``). With the clock gate clones of the slice
record, this took the trial from -408.8 ps (TNS -149,528 ps, 1,228 hold
buffers) to -280.2 ps (TNS -13,945 ps, 633 hold buffers).

3. Slice clock pins
-------------------

The tree builder balances each slice pin against the spine flops with the
insertion delay of the slice view, but it left the spine flops about 80 ps
late against the slices' own flops at SS (``make clock-arrivals``, first
real run):

::

  group                         count      min   median      max
  slice clock pins                  8    410.7    435.8    444.6
  slice flops (pin + view)         16    611.1    745.8    779.6
  spine flops, gated             2182    759.0    827.5    853.9
  spine flops, ungated            509    770.8    798.0    854.7

The core ports are timed against the mean arrival at the cluster's
registers, which the spine dominates, so every core input that goes straight
to a slice lost that difference (-50 to -89 ps on ``core*_psum_valid`` and
``core*_out_ready``). After the tree the flow now puts buffers in front of
each slice pin until the pin arrival plus the view's mean insertion
(267.7 ps at SS) reaches the median spine flop (three to five ``BUFx4``).
The core port paths then passed, at the cost of more hold buffers on the
paths from the spine into the slices (6,692 against 855 at the tree stage).

4. Spine ready path
-------------------

The paths that remain are the same-cycle ready path of the exchange switch
(Design Review, R17): a request leaves one slice, passes a neighbour's
round-robin choice and returns as ``xo_ready`` to another slice. After the
tree, eight endpoints fail, the worst by -187.5 ps:

::

   436.6  879.2 v u_slice7/xo_dest[1] (hxm_slice)
   ...
    96.2 1319.5 v _22063_/Y (OR3x2_ASAP7_75t_SL)
     0.6 1348.8 v u_slice5/xo_ready (hxm_slice)

The spine part takes 470 ps over about 300 um and twelve gates, against the
266 ps that the slice budgets leave it. The fix is in the RTL (a registered
grant) and is not built.

5. Stage figures
----------------

Setup is at the slow corner and hold over the slow and fast corners. The
cluster's flow file times ``scan_en`` at the functional period with no
budget, to give the shift paths hold repair, and its paths to the spine's
far scan flops and clock gates make most of the TNS (down to -90 ps each at
global route); sign-off times them only in shift, at 5 ns.

==========  ========  ========  ========  ========  ==========
Stage       Margin    WNS       Less      Hold      Cells
            (ps)      (ps)      margin    (ps)
==========  ========  ========  ========  ========  ==========
Placement   60        -4.0      -64.0     n/a       20,020
Tree        35        -187.5    -222.5    -10.9     21,890
Global      15        -256.3    -271.3    -20.0     29,504
route
Routed      0         -241.7    -241.7    -32.1     29,504
==========  ========  ========  ========  ========  ==========

Global routing found no overflow (14.9% of the resources, M7 at 0.8%), and
detailed routing ended with no marker. After routing the worst setup paths
are the ready path of section 4 (-241.7 ps from slice 1 to slice 5) and
slice outputs into the switch registers (-158.4 ps into
``u_xbar.gen_dest[5].beat_q``), which lost what the delayed slice clock
pins gave the core ports. The worst hold paths run from ``core0_out_ready``
and ``scan_in`` into the slices at the fast corner (-32.1 ps).

6. Clock arrivals after routing
-------------------------------

``make clock-arrivals`` on the routed cluster gives, in ps:

==========  ============  =====================  ==============  ==============
Corner      Slice pins    Slice flops (pin +     Spine flops,    Spine flops,
            (median)      view, median)          gated           ungated
==========  ============  =====================  ==============  ==============
SS          562.5         888.6                  841.2           783.8
TT          454.7         700.1                  656.1           615.5
FF          388.3         590.8                  548.3           520.9
==========  ============  =====================  ==============  ==============

The slice column takes the median of the earliest and latest flop of each
slice (the view's min and max clock tree paths, 200 to 335 ps at SS), so
the slices' flops span the spine's at every corner.

7. The cluster's net names
--------------------------

The first sign-off run of the routed cluster stopped in equivalence and gate
simulation: the slice clock delay buffers and their output nets had the
same names (``u_slice0_clk_delay0``), which Yosys refuses. The final stage
now renames such nets, and the run was repeated (started 18:55).

That run then found 57 tied slice inputs (``slice_id``, ``dtk_in`` and
``xi_src`` of absent neighbours) that equivalence could not prove. In the
database they are tied low by a tie cell, but the tie net still bears the
name ``scan_out[32]``, which the port had before the chain was stitched to
it, and the written netlist joins the two. Equivalence, RTL comparison,
gate simulation and the workload for power and IR drop read that netlist,
so they fail or stop. The final stage now also renames a net that keeps
the name of a port it no longer reaches (commit 80cd0ce), but the cluster
was not rebuilt and signed off again in this pass.
