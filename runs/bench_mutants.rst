Testbench Checks for Three Surviving Mutants
============================================

Sign-off's mutant run on the cluster left three survivors in the slice's
control logic that a directed test can reach. Each sits in one slice
instance, and the existing tests that touch the same logic run on other
slices or do not depend on it. Three checks were added from the
Specification, section 3.1, and the Interface Specification, sections 3.2
and 6. They run on every slice, so a fault in any one instance shows.


1. Survivors
------------

The survivors of the earlier run are listed below.

======  ===========  ==============================================  ==========================
Mutant  Slice        Change                                          Logic
======  ===========  ==============================================  ==========================
11      6            ``local_waits`` stuck at 0 in ``!local_waits``  ``inbound_older``
90      0            ``d0_valid`` stuck at 0 in the urgent term      ``drain_urgent``
106     4            drained mask compare inverted                   ``release_again``
======  ===========  ==============================================  ==========================

Mutant 11 makes the inbound head the older one whenever both heads wait in
the same cycle, which only happens while S1 is held. Mutant 90 never lets a
waiting drain hold S1, so a stream of reads of the drain's bank keeps it off.
Mutant 106 releases a segment again at its last drain when the tokens kept
while draining are a partial mask, and never when they are complete. The
existing release test covered slice 0 only, and the urgent drain test ran
on slice 1 with error beats.


2. Checks
---------

The new checks are given below. ``heads_in_turn`` and
``drain_under_stream`` form the test ``arbiter``, which joins the ``sums``
run, and the release test now loops over all slices in the ``errors`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Traffic and limit
     - Mutant, failing line
   * - ``heads_in_turn``
     - Each slice takes beats from its own core and from its row neighbour,
       all to bank 0 entries four apart, so every beat reads and the write
       buffer holds S1 about every other cycle. Over 200 cycles each head
       must take at least 20 beats, and the two counts must lie within 4.
     - 11: ``heads in turn: slice 6 took 33 local and 67 inbound beats in
       200 cycles``
   * - ``drain_under_stream``
     - Segment 11 (16 entries) is released while its core streams reads of
       bank 0 to segment 12. Its last output beat must come within 77
       cycles of its token, the release latency limit of 13 plus four
       cycles per entry.
     - 90: ``drain under a stream: slice 0 has not closed segment 11 77
       cycles after its token``
   * - ``release_again``, full mask
     - A forced drain of segment 10 (64 entries, outputs taken at 30%)
       while both contributors send their tokens. The segment must drain
       a second time, then once more for a clean tile.
     - 106: ``slice 4 did not finish segment 10 within 3000 cycles``
   * - ``release_again``, one token
     - As above with only the local token. The segment must not drain again
       within 60 cycles of the forced drain, and drains once the
       neighbour's token arrives.
     - 106: ``core4_out_valid is high with segment 10, which has not been
       released``

On today's RTL ``heads_in_turn`` reads 50 local and 50 inbound beats on
every slice, and segment 11 closes at most 64 cycles after its token.


3. Mutant builds
----------------

Each mutation was applied to a scratch copy of the RTL outside the
repository, with the change active only in the instance that sign-off
mutates (chosen by the instance path), and the bench was built against it
with the same Verilator options as ``make bench``. Each build printed the
instance that carried the change, and its run failed with the line in the
table above. The one-token case was also run alone, with the full-mask case
taken out of a scratch copy of the testbench, and failed by itself. With the
change applied to every instance, mutants 90 and 106 were already caught by
``models`` and ``errors`` (slices 1 and 2), and mutant 11 by no run.


4. Bench results
----------------

Every run passes with Verilator (``make bench``) and Icarus Verilog
(``make bench-iverilog``). The workload still reads as follows.

.. code-block:: text

   FIGURE merge_rate_pct 100.00
   FIGURE drain_rate_pct 42.86
   test=sums,arbiter            PASS   0.20 s
   test=errors                  PASS   0.44 s

The run times before and after the change are compared below.

==========================  ========  ========
Run                         Before    After
==========================  ========  ========
``sums``, ``sums,arbiter``  0.16 s    0.20 s
``errors``                  0.37 s    0.44 s
==========================  ========  ========


5. Sign-off mutants
-------------------

Sign-off was run with the groups lock, design, bench and mutants, on the
same draw as the earlier run. Its lines for the three mutants read as
follows.

.. code-block:: text

   11,all,caught,"test=sums,arbiter",rtl/slice/hxm_merge_arb.sv:68: u_slice6.u_pipe.u_arb.local_waits stuck at 0 ...
   90,control,caught,"test=sums,arbiter",rtl/slice/hxm_rmw_pipe.sv:286: u_slice0.u_pipe.d0_valid stuck at 0 ...
   106,control,caught,test=errors,rtl/slice/hxm_scoreboard.sv:89: '...' inverted, ... u_slice4.u_scoreboard.release_again

The counts before and after the change are compared below.

======================  ==========  ==========
Draw                    Before      After
======================  ==========  ==========
All modules, caught     26 of 30    27 of 30
Control logic, caught   17 of 20    19 of 20
Set aside and redrawn   21          21
======================  ==========  ==========

The survivors left are 15 and 19 (scan mode only), 20 (the reset
synchronizer, caught by ``make bench`` with ``+reset_edges`` alone) and 92.
Mutant 92 makes the switch register of destination 4 load only while
``xi_ready`` is high, also when it is empty. That removes one beat of
buffering while the destination's ready is low and changes no sum, no
order and no release, so only an exact count of the beats buffered between
a core port and ``xi`` would show it. The interface does not state that
count, and no check was written for it.

Coverage, gate-level simulation and the later sign-off groups were not run
on this change.
