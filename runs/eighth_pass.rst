Eighth pass, rebuild on a new machine
=====================================

The machine that held the build folder was replaced between passes, so every
database of the seventh pass was lost, among them the cluster's ECO run
(top-eco-03), which had not ended. This pass rebuilt both levels from an
empty build folder with ``make``, from the committed files of commit
dbae17c (frozen RTL of commit a8f93fb, flow of commit 6a76e98), on 8
threads a stage as before. It also added the bench checks for two
surviving mutants.

1. Rebuild
----------

Every stage that has been run again reads exactly as in the seventh pass,
so the flow repeats on a fresh machine at a fixed thread count:

=========  ===================  ==================  ===========================
Level      Stage                Run repeated        Setup, hold (ps)
=========  ===================  ==================  ===========================
hxm_slice  clock tree           slice-cts-15        +2.1, -0.3
hxm_slice  global route         slice-grt-07        +6.0, +7.0
hxm_slice  ECO                  slice-eco-10        +8.6 SS, +5.0 FF
hxm_top    placement            top-place-07        +60.4, +30.9
hxm_top    clock tree           top-cts-18          -15.3, -30.8
hxm_top    global route         top-grt-07          -34.0, -36.3
=========  ===================  ==================  ===========================

The slice's detailed route took 4,049 s and its ECO 4,226 s beside the
cluster's detailed route (57 minutes alone in the seventh pass). The ECO's
record matches slice-eco-10 line for line: 494 nets changed, 64,879 signal
nets rerouted, no router violation.

The cluster's clock arrivals on its global route (``make clock-arrivals
ARRIVALS_STAGE=5_1_grt``) show the spine balanced to the slices' flops at
every corner, about 740 ps into the cluster at SS:

======  ===========  ==================  ============  ==============
Corner  Slice pins   Slice flops,        Spine flops,  Spine flops,
        (median)     pin + view          gated         ungated
======  ===========  ==================  ============  ==============
SS      439.6        747.2               741.7         743.9
TT      371.2        618.4               595.7         597.9
FF      335.8        550.8               516.9         518.9
======  ===========  ==================  ============  ==============

No clock pin is over 60 ps at any corner (worst 57.1 ps at SS, a clock
gate clone of ``u_xbar``). The worst setup path at global route is a core
input into a slice (-34.0 ps): its external delay counts from a spine
register clocked at 804.4 ps late, and the slice pin's clock arrives at
388 ps early, so both clock paths pay their derate in full (Design Review,
R28).
