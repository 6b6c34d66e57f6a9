Testbench for the Accumulate Rate and the Exchange Handshake
===========================================================

The cluster testbench was extended for two changes of the design that are
not yet in the RTL: empty flags, with drains placed beside accumulates, and
a registered exchange handshake. Its tests were written from the Interface
Specification, sections 6 and 9, and were run against the frozen RTL of this
commit, which has neither change. The runs below were made with Verilator
5.046 (``make bench``), Icarus Verilog (``make bench-iverilog``) and sign-off
(bench, coverage and mutants).


1. Counting of the merge rate
-----------------------------

``merge_rate_pct`` now counts accumulates only, over the workload's steady
window, and the workload also prints ``drain_rate_pct``. The workload checks
its own contributor mix and fails below a mean of two contributors per entry.
The workload run of the frozen RTL reads as follows.

.. code-block:: text

   workload mix: per slice 8 entries of 4 contributors, 8 of 2 and 8 of 1, mean 2.33 per entry
   [3214] workload: window of 2000 cycles: 11076 beats accepted, 9461 output beats
   FIGURE merge_rate_pct 69.22
   FIGURE drain_rate_pct 29.57

The figures before and after the change are compared below.

=====================  ==============================  =========================
Figure                 Before                          After
=====================  ==============================  =========================
``merge_rate_pct``     98.79 (accumulates and drains)  69.22 (accumulates only)
Accumulates only       69.22 (``accumulate_rate_pct``)  69.22
``drain_rate_pct``     not printed                     29.57
=====================  ==============================  =========================

The sign-off goal of at least 98 is therefore missed on the frozen RTL, whose
drains take a pipeline slot of their own.


2. Tests and results
--------------------

Sign-off takes twelve runs at most, so a run may now name several tests,
separated by commas, with ``rst_n`` between them. The new tests join the
``order`` and ``patterns`` runs. Their results on the frozen RTL are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Test
     - Checks
     - Frozen RTL
   * - ``accumulate``
     - One-contributor segments at the 50% bound on every slice. One to four
       contributors per entry. The next tile's first beat right behind its
       entry's drain, and entries left out of a tile. ``rst_n`` in
       mid-traffic with entries in every state. Drains beside first and
       forwarded beats, local and inbound, with a drain or an accumulate in
       every cycle.
     - pass, 50.00% on every slice
   * - ``pairing``
     - The same meetings, with the beats taken at 98% of one per cycle
       beside the drains
     - fail, 66.2% beside first beats (51.2% beside forwarded beats in the
       ``accumulate`` test)
   * - ``exchange``
     - One beat per cycle on all 32 neighbour pairs. Five sources into each
       middle slice within 6 beats of their mean, with each source's order
       checked by saturating sums. Core 5 taking no outputs for 400 cycles,
       with the held ports backed up and every sum exact afterwards.
     - pass, 100 of 100 cycles, shares equal
   * - ``models``
     - Four new replays of the pipeline model: a drain two cycles behind
       its entry's first beat, drains beside reads of their own bank, a
       neighbour's beat that reaches S1 with the first drain of its segment,
       and a stream of such beats, under which the segment must finish
       within 30 cycles of its token.
     - pass, 19 cycles
   * - all runs
     - ``fab_cfg_ready`` closed at the second ``fab_clk`` edge after a
       reset that falls 100 ps or more ahead of it (``+reset_edges``)
     - pass

``make bench`` passes eleven runs and fails
``test=patterns,accumulate,pairing`` at the first pairing check. Icarus
gives the same result. The workload now queues 48 tiles, so that the cores
still offer a beat in every cycle of the window at one accumulate per cycle.
Each new check was seen to fail on a damaged copy of the RTL: drains paced every third cycle (33.33% against the floor of 49.0),
drains that keep the entry's value (mismatch in the first tile), the drain
yield flag inverted (88.8 operations per 100 cycles), a switch without its
rotation (one source sent 0 beats against a mean of 47.2), a switch register
that loads only when empty (stream stalled), and the reset synchronizer's
output flop without its reset (``fab_cfg_ready`` high at the third edge).
The one-contributor ceiling and the workload's floor of two contributors were
seen to fail with the bound lowered by one point and the floor raised to
2.5. The first version of the floor check computed a mean of ``inf``, because
``$countones`` of the descriptor function's result left the entry count at
zero in Verilator and wrong in Icarus. The mask is now held in a variable,
and the mean reads 2.33 in both.


3. Mutants
----------

Sign-off's mutant check needs every run to pass with no mutant on, which the
``pairing`` test cannot on the frozen RTL. The counts below therefore come
from a copy of each configuration whose run list leaves that test out. The
draw is the same as in the last sign-off run.

=========  =========  =========  =========
Level      Draw       Before     After
=========  =========  =========  =========
hxm_top    all        26 of 30   27 of 30
hxm_top    control    19 of 20   19 of 20
hxm_slice  all        29 of 30   29 of 30
hxm_slice  control    17 of 20   19 of 20
=========  =========  =========  =========

The drain yield mutant of the merge arbiter and the slice's bank clash and
read-slot mutants are now caught by the check that every cycle of a meeting
window issues a drain or an accumulate. The survivors are listed below.

* ``u_core_reset_sync.rst_n`` never reset (cluster). With no mutant on,
  sign-off's mutant model already fails the second-edge check of
  ``fab_cfg_ready`` in ``reset_min`` and ``models``, with the same lines as
  the mutant, so it takes the synchronizer's assertion at the next ``clk``
  edge. The check therefore runs only in ``make bench``, which catches the
  mutant in ``reset_min`` and ``models``.
* ``slice_scan_en_q`` of slice 1 stuck at 0, and the test pin of a clock
  gate in slice 6 stuck at 0 (cluster). They change the design only with
  ``scan_en`` or ``test_mode`` high. A test that fed all slices the same
  beats in test mode and compared their ports caught both from a zeroed
  start, but from sign-off's random start the eight slices' output data
  differed with no mutant on, because registers without a reset reach the
  outputs when the gates are held open. The test was removed.
* The switch register of slice 4 loaded only when empty (cluster), the
  arbiter's age flag reset to the inbound side, and an inbound head always
  taken as forwarded (slice). They change only the order or the timing of
  beats whose order is free, and no test was found for them.


4. Coverage
-----------

With the same copies of the configurations, all runs together cover 100% of
the lines and branches of both levels (619 lines and 301 branches in
``hxm_top``, 519 and 268 in the slice). With the project's configurations
the coverage check stops, because the ``pairing`` run fails on the frozen
RTL.


5. Not run
----------

Gate-level simulation was not run. The ``pairing`` checks fail on the frozen
RTL by design and have not passed in this repository yet. The mutant and
coverage counts above were taken again with the replays of section 2 and the
meetings with a neighbour's beats in place, and did not change.
