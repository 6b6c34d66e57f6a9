Eighteenth Pass: Slice Edge Strips, Slew Repair and the Slice View's Hold
=========================================================================

This pass mends three faults of the layout of slice-eco3-01 and top-eco-07
(seventeenth-pass record) and starts the new layout of both levels from an
empty build folder on a replaced machine. The mends are in the flow and the
cluster's constraints; the RTL is unchanged (commit 12b9b44). The new
layout did not finish in the pass (section 5), so the README's figures stay
those of slice-eco3-01 and top-eco-07.


1. The slice's edge strips (Design Review R39)
----------------------------------------------

The cluster is laid out on the abstract of the globally routed slice
(``views_5_1_grt``). ``write_abstract_lef -bloat_occupied_layers`` writes
one obstruction per layer over the bounding box of every shape of the
block, block obstructions included: on a routed trial block, an
obstruction added outside the core widened every layer's rectangle, and a
wire added outside the core did too. The slice's pins lie on its north and
south edges only, so its rectangle spans the die's height and the core's
width (x from 1.080 to 143.208 um). Nothing kept the detailed and ECO
routes inside that width; the signed-off slice of the seventeenth pass had
three nets on the M3 track at x = 1.053 um.

``flow/hxm_slice/floorplan.tcl`` now puts routing blockages on the west and
east strips between die and core edge, on M1 to M6 (the slice's signal
layers and M1), and ``flow/hxm_slice/abstract.tcl`` leaves those twelve
blockages out of the abstract, so that the cluster may still route over the
strips. On the trial block the abstract written after removing such
blockages was identical to the one written before they were added.

``runs/hxm_slice_place.png`` (``make build/hxm_slice/3_place.png``) now
shows the placed slice of this pass (slice-place-15), with the two strip
blockages as green bands along the west and east edges.

In this pass the new slice's global-route abstract reads, on all twelve
obstruction layers, ``RECT 1.08 0 143.208 190.08``, as before the mend.
After the slice's detailed route and fill (slice-route-07), the wire
points of every net lie between x = 1.161 and 139.221 um, inside the core
(1.080 to 143.208 um), and an abstract written from that database in a
session of its own, with the strip blockages left out as the flow's
abstract leaves them, is identical to the global-route abstract, pins and
obstructions. The ECO rounds route again, so the test of the mend stays
sign-off's macros check of the cluster laid out on the final slice, which
was not reached (section 5).


2. Slew repair of the ECO stage
-------------------------------

On top-eco-07 the ECO stage's own count showed 7 pins over the 0.32 ns
limit at SS before its edits, on four long nets of one to three loads
driven by placement buffers, and the same 7 after its route. Two changes:

- ``drive_slew_pins`` (``flow/lib/eco_figures.tcl``) runs in the first
  round after the split, ``repair_design`` and long-wire steps, and in
  each further round after ``repair_design``. Every pin that the stage's
  count (``report_check_types -max_slew -violators``) still shows over the
  limit at any of SS, TT and FF has its net's driver sized to BUFx16f or
  INVx13 of its threshold voltage, or, where the driver is another gate or
  a macro pin, a BUFx16f beside the driver that takes the net's loads. A
  pin whose net is driven by a port, or by a cell already that strong, is
  printed with its reason; none is skipped silently.
- A chain point of the long-wire step that falls inside a macro or slice
  moves to the nearest point 2 um beyond that block's edge, inside the
  core and outside every block; before, it was left out, and a chain whose
  points all fell inside a slice was not buffered at all.

Both were tried in a session of their own on the placed slice of this
pass with the limit lowered to 200 ps (a trial, not a flow run): 768, 131
and 1 pins over at SS, TT and FF before, 8, 1 and 1 after (230 drivers
sized, 39 buffers added, 36 pins printed as left: 35 with a BUFx16f
driver, one on a net driven by the port ``scan_in[1]``). The moved chain points were tried on the
slice's SRAM macros: a point at a macro's centre moved 2 um beyond its
nearer free edge, past an abutting macro where there was one.

The effect on the cluster's 7 pins is known only from the cluster's ECO
stage of the new layout, which was not reached.


3. Flat hold against the cluster's hold (Design Review R40)
-----------------------------------------------------------

On top-eco-07 the cluster's sign-off on the slice views read hold +7.3 ps
at SS, and flat timing -12.5 ps on 134 of the spine's source hold
registers (``hold_beat`` and ``hold_dest``, which capture the slices'
``xo_*`` outputs directly). The slice's timing view was read against the
slice's own timing, on the slice after its clock tree in this pass, with
the views' constraints and the placement estimate, in one session a
corner:

- The view's clock-to-output arc of ``xo_data[0]`` at SS reads 361.8 ps at
  its smallest load (1.44 fF). The slice's own late path to that output
  reads 357.7 ps, its early path 336.2 ps, through the same cells (the
  clock tree, the ICG clone of the exchange gate, the register, an
  inverter and the port buffer). The view holds the late delay, and the
  cluster read it as the early delay too.
- Over all 324 outputs, the early arrival is 0.910 to 0.957 of the late
  one at SS (median 0.936; smallest at ``dtk_out_seg[2]``, 398.2 against
  437.6 ps), 0.918 to 0.958 at TT and 0.917 to 0.952 at FF. For the
  ``xo_*`` outputs it is 0.927 at the smallest (``xo_data[230]``, 336.9
  against 363.5 ps at SS).

With the cluster's early derate of 0.95 on a delay of about 360 ps, the
spread is 17 to 22 ps at SS, in line with the 19.8 ps between the two hold
figures. The cluster now derates the slice view's arcs early by 0.86
(0.95 times 0.910, rounded down) in ``constraints/hxm_top/derates.sdc``,
which the flow and sign-off read; the view's other arcs are timing checks,
and the flat timing sets no such derate, since its netlist has no slice
view. The cluster's clock tree and global route stages of this pass ran
with it; their stage figures read hold -28.9 and -11.9 ps, against -27.2
and -7.9 ps on top-cts-21 and top-grt-11 without it. Whether flat hold then meets the cluster's figure is
known only from flat timing of the new layout.

The 8 core port spare registers among the flat hold endpoints lie inside
the slices, behind cluster input ports; they were not traced.


4. Runs of the new layout
-------------------------

Both levels were built from an empty build folder at commits 60320ed to
3fab393 (8 threads a stage; the cluster's detailed route at lowered
priority beside the slice's).

==============  =========  =======  ======  =======  =======  ==========
Run             Stage      WNS      TNS     Hold     Cells    Util. (%)
==============  =========  =======  ======  =======  =======  ==========
slice-place-15  placement  +44.6    0.0     +3.1     52,208   50.3
slice-cts-23    clock      +24.7    0.0     -0.2     56,003   52.6
slice-grt-11    global     +7.6     0.0     +2.4     61,735   54.2
top-place-11    placement  +64.9    0.0     +13.2    27,122   77.0
top-cts-22      clock      -11.0    -71.6   -28.9    33,313   77.2
top-grt-12      global     -11.7    -49.4   -11.9    34,527   77.3
==============  =========  =======  ======  =======  =======  ==========

The slice's placement and clock tree repeat slice-place-14 and
slice-cts-22 figure for figure. Its global route differs by four cells
(61,735 against 61,731) where the strips took edge capacity. Both global
routes end with no overflow.

The slice's detailed route (slice-route-07) ended with no violation
(iterations 20,259, 2,794, 2,169, 100, 8, 8 and 0; 415,286 um of wire,
655,122 vias) in 8,605 s, beside the cluster's route; slice-route-06 had
taken 3,355 s alone. The fill stage read +17.3 ps and -0.6 ps on its
estimate, as on slice-route-06.

The slice's first ECO round (``make THREADS=12``) read the filled layout's
extraction at -30.9 ps setup and -27.6 ps hold at SS (+77.1 and -24.9 ps at
TT, +102.8 and -24.7 ps at FF) with 68, 43 and 72 pins over the slew
limit. It split 12 nets and 17 repair buffers' nets, led three far load
groups through a buffer each (no chain point fell in a macro), put 26 early
port registers behind two clock buffers, and added 458 cells, resized 16
and moved 2, with 778 nets to reroute. After its other repairs the new
slew step found no pin over the limit at any corner (0 sized, 0 buffered,
0 left).

Its route rerouted the whole slice in one session, with no stop on
DRT-1231, and ended with no violation (iterations 20,056, 3,172, 2,059, 91,
3, 3 and 0) in 6,163 s. On its own extraction, as the second round read
it before its edits, setup is +0.2 ps at SS, +79.6 at TT and +104.1 at FF,
hold -4.9, -1.6 and -6.6 ps, and 6 pins are over the slew limit at SS
(none at TT and FF). The second round had started when the pass ended.

The cluster's detailed route (``make build/hxm_top/5_3_fix.odb``) ran at
lowered priority beside the slice's route and first ECO round. It was
stopped 80% into its first iteration (12,629 violations after 55 minutes),
since it could not end within the pass, so that the slice's ECO route had
the whole machine.


5. Not run
----------

- The slice's second and third ECO rounds, its final stage, views and
  sign-off.
- The cluster's detailed route, fill, ECO, final stage and sign-off, so
  sign-off's macros check (the test of R39), the cluster's slew count
  after the new repair and the cluster's hold with the slice view's
  derate were not measured.
- Flat timing, the correlation report (the wire RC fit of the new
  layout), clock arrivals, the scan shift simulations and the scan input
  proof on the new layout.

The stages that ran are in ``runs/runs.csv``; a later run of ``make``
with the same committed inputs starts again from the first stage whose
database is missing.
