Twentieth Pass: the Slice View's Input Checks, and the New Layout Again
======================================================================

This pass started on a replaced machine with an empty build folder, so the
layout of the eighteenth pass (slice-route-07, slice-eco-16 and the
cluster's stages to global routing) was not there. It traces the core port
spare registers among the flat hold endpoints to the slice view's input
checks and mends them in the cluster's constraints (section 1), and builds
the new layout again (section 2). The RTL is unchanged (commit 12b9b44).
The layout did not finish in the pass (section 3), so the README's figures
stay those of slice-eco3-01 and top-eco-07.


1. The slice view's input checks (Design Review R40)
----------------------------------------------------

On top-eco-07 flat timing read hold -12.5 ps at SS and -6.3 ps at FF on
endpoints that included core port spare registers inside the slices
(``u_core_port.spare_*``), where the cluster's sign-off on the slice views
read +7.3 and +2.4 ps. The registers sit behind the slice's inputs, where
the view gives a setup and a hold check per pin, relative to its clock pin.

The slice after global routing of this pass (slice-grt-12) was timed in
one OpenROAD session a corner, with the views' constraints and the
global-route estimate, as ``flow/hxm_slice/abstract.tcl`` times it, with
an input delay of 0 on the data inputs:

- ``core_psum_data[31]`` to ``u_core_port.spare_data[31]`` at SS, no
  derate: capture clock 253.7 ps, hold time 5.7 ps, data 108.3 ps, so a
  requirement of 151.1 ps at the pin. The view's hold check of that pin
  reads 151.1 ps (its fall value): the view holds the undrated timing.
- With the slice's derates (late 1.05 on the capture clock, early 0.95 on
  the data) the requirement is 169.3 ps, 18.2 ps more.

Over the 575 data inputs that reach a register (``core_psum_*``,
``xi_*``, ``dtk_in_*``, ``core_out_ready`` and ``xo_ready``), the view's
checks fall short of the slice's own derated requirement by (ps):

======  ==================  ==================
Corner  Hold (median)       Setup (median)
======  ==================  ==================
SS      14.1 to 24.7 (19.1) 15.6 to 31.6 (21.2)
TT      11.4 to 18.9 (14.7) 12.6 to 24.1 (15.8)
FF      9.8 to 15.6 (12.2)  10.4 to 19.9 (12.8)
======  ==================  ==================

The largest hold gaps are on ``core_psum_data`` (at the core port's head
and spare registers), the largest setup gap on ``core_out_ready``. The gap
is about 5% of the slice's clock latency plus its data delay, and it
covers the difference between the two hold figures on top-eco-07 at the
spare registers (at least 19.8 ps at SS and 8.7 ps at FF). Flat timing was
not run again: the layout of top-eco-07 was not on the machine.

Two ways were tried and left. A view written by ``write_timing_model``
with the slice's derates loaded was identical, arc for arc, to one
written without them, at SS and at FF. A ``-cell_check`` derate scales the
check's value, and setup check values are negative (-24.8 ps for
``core_psum_data[31]`` at SS), so it would make setup more optimistic.
For hold alone, where every check value is positive (43.4 ps at the least,
SS), the derate would have to be 1.48 at SS (``xi_data[252]``, a check of
46.5 ps, 22.2 ps short), which would add up to 69 ps to other pins; the
uniform uncertainty below adds at most about 15.

OpenSTA takes a clock uncertainty on a pin, which replaces the clock's for
the checks that the pin captures; tried on a wrapper netlist of the view,
a value set for hold alone left setup with no uncertainty, so both are set.
``constraints/hxm_top/derates.sdc`` now gives the slices' clock pins 33 ps
for hold (the cluster's 8 plus 25) and 57 ps for setup (25 plus 32), the
largest gap at any corner, rounded up, in the flow and at sign-off; the
flat timing, which times the slice's netlist, sets neither. It is as
pessimistic as the largest gap on every input and at every corner, so by
up to about 15 ps for hold at FF.

Its effect on the cluster's clock tree stage is given in section 2: the
worst setup endpoint became the ``core<i>_out_ready`` inputs into the
slices, -52.7 ps at SS, whose budget is the specification's (360 ps after
the clock). Those inputs were among the setup endpoints of top-eco-07's
sign-off too (Design Review R28), and its flat timing read the slices'
``u_requant.core_out_data`` registers, which ``core_out_ready`` enables,
down to -53.4 ps.


2. Runs of the new layout
-------------------------

Both levels were built from an empty build folder at commits d8a2f91 (the
slice) and 97ed4eb (the cluster from placement on), 8 threads a stage, the
slice's stages on nine cores and the cluster's on six beside them, so that
neither took the other's.

==============  =========  =======  ========  =======  =======  ==========
Run             Stage      WNS      TNS       Hold     Cells    Util. (%)
==============  =========  =======  ========  =======  =======  ==========
slice-place-16  placement  +44.6    0.0       +3.1     52,208   50.3
slice-cts-24    clock      +24.7    0.0       -0.2     56,003   52.6
slice-grt-12    global     +7.6     0.0       +2.4     61,735   54.2
top-place-12    placement  +86.7    0.0       +14.3    27,101   77.0
top-cts-23      clock      -52.7    -1,402.7  -47.7    36,134   77.3
top-grt-13      global     -53.5    -3,020.0  -30.2    37,081   77.4
==============  =========  =======  ========  =======  =======  ==========

The slice repeats slice-place-15, slice-cts-23 and slice-grt-11 figure for
figure, and its detailed route (slice-route-08) repeats slice-route-07:
iterations 20,259, 2,794, 2,169, 100, 8, 8 and 0 violations, 415,286 um
of wire and 655,122 vias, in 7,211 s beside the cluster's stages (3,355 s
alone for slice-route-06). The fill stage read +17.3 and -0.6 ps on its
estimate, as before. The cluster's global route ends with no overflow.

Against top-place-11, top-cts-22 and top-grt-12 of the eighteenth pass,
which ran without the slices' pin uncertainty, the cluster's worst setup
endpoint at the clock tree and global route is now ``core<i>_out_ready``
into the slices at SS (-52.7 and -53.5 ps, against -11.0 and -11.7 ps for
the whole cluster before), and its worst hold endpoint the same inputs at
FF (-47.7 and -30.2 ps, against -28.9 and -11.9 ps). With the 57 ps setup
uncertainty, such a path arrives at 1,109.9 ps (the spine's reference
register at 727.1 ps, the port's 360 ps and 22.8 ps of buffer and wire)
against a requirement of 1,057.2 ps (the slice's clock pin at 1,254.1 ps,
less 57 ps and the view's 139.9 ps setup check). The global route's hold
repair inserted 1,147 buffers and left these inputs, whose setup already
fails.

A session on the cluster's global-route database (both corners, the flow's
constraints, the global-route estimate) counted the failing endpoints. At
SS, 368 fail setup: 312 on ``scan_en`` paths, which the flow's constraints
leave free and sign-off's modes hold by case analysis, 40 configuration
distributor registers, and 16 slice inputs (``core_out_ready`` and
``core_psum_valid``, 8 each). At FF, 105 fail hold, all of them slice
inputs from the core ports: 83 ``core_psum_data``, 8 ``core_out_ready``,
8 ``core_psum_valid`` and 6 ``core_psum_dest``. These are the inputs on
which the pin uncertainty is most pessimistic at FF; the ECO rounds, which
were not reached, repair on the routed extraction. The clock tree stage's hold repair inserted 7,483 buffers for 2,295
endpoints, and the stage ended with 2,821 more cells than top-cts-22; the
pin uncertainty is the only change to the cluster's inputs since then.
The cluster's cell area at the global route grew from 4,915.2 to 5,090.0
um2, and its utilization from 77.3 to 77.4%.

The slice's first ECO round (slice-eco-17, ``make THREADS=12``) read the
filled layout's extraction as slice-eco-16 did (setup -30.9, +77.1 and
+102.8 ps at SS, TT and FF; hold -27.6, -24.9 and -24.7 ps; 68, 43 and 72
slew pins) and made the same edits (458 cells added, 16 resized, 2 moved,
778 nets to reroute; no slew pin left by its repairs).

Its detailed route, which routes the whole slice again, ended with no
violation (iterations 20,056, 3,172, 2,059, 91, 3, 3 and 0, as
slice-eco-16) in 5,510 s on twelve cores, while the continuous
integration runs used the other three. On its own extraction the stage
reads setup +0.2 ps (SS) and hold -6.6 ps (FF), 62,193 cells and 54.4%
utilization, and 6 pins over the 0.32 ns slew limit at SS (worst 0.361 ns at
``_68368_/A2``; one is ``u_core_port.spare_data[150]`` D), none at TT and
FF, as slice-eco-16 read. The second round, whose slew step acts on such
pins, would not have ended within the pass and was not started.


3. Not run
----------

- The slice's second and third ECO rounds, final stage, views and
  sign-off.
- The cluster's detailed route, fill, ECO, final stage and sign-off: it
  would not have ended within the pass. So sign-off's macros check (the
  test of R39), the cluster's slew count after the new slew repair, and
  its hold with the slice view's derate and the pin uncertainty were not
  measured.
- Flat timing, the correlation report (the wire RC fit of the new
  layout), clock arrivals, the scan shift simulations and the scan input
  proof on the new layout.

The whole chain from an empty build folder, with the stage times of this
and earlier passes (the slice's detailed route 1 to 2 hours, each of its
ECO rounds about 1.7 hours, the cluster's detailed route about 2.5 hours
and its ECO 1.3 to 2.4, the cluster's sign-off about 2), takes longer than
one eight-hour session; it goes on from the databases that the build
folder keeps, stage by stage, since each stage is redone only when the
content of its inputs changes.
