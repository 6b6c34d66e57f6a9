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


6. Checks for the Four Later Survivors
--------------------------------------

The run of section 5 left four survivors. Mutants 20 and 92 now have checks
that sign-off's lists carry. Mutants 15 and 19 act only in scan or test mode
and remain survivors, for the reasons given in section 6.6.

======  ================================================  ========================
Mutant  Change                                            Acts when
======  ================================================  ========================
15      Slice 1's registered ``scan_en`` stuck at 0       ``scan_en`` is high
19      Test pin of the S0 clock gate of slice 6 stuck    ``scan_en`` or
        at 0                                              ``test_mode`` is high
20      Output flop of the core reset synchronizer        ``rst_n`` falls
        loses its reset
92      Switch register of destination 4 loads only       Slice 4's ``xi_ready``
        while ``xi_ready`` is high                        is low
======  ================================================  ========================


6.1 Cause
~~~~~~~~~

Mutant 20 makes the core reset reach the spine and the fabric side at the
next ``clk`` edge instead of at once. The bench's check of the edge at which
``fab_cfg_ready`` falls (Interface Specification, section 8) catches it,
but ran only with ``+reset_edges``, because sign-off's mutant model seemed
to assert the synchronizer one edge late. The delay came from the bench. In
the flattened netlist of that model the reset pin of the second flop is fed
through a gate that carries the mutant select, and Verilator evaluates that
gate only after processes that it sees writing ``rst_n``. The runner writes
``rst_n`` from class code, so the gate followed the pin only at the next
``clk`` edge, on the unmutated netlist as well. The bench now also writes
``rst_n`` from module scope after a delay, and the netlist then takes the
fall at once.

Mutant 92 leaves every sum, order and release as it was, but it lowers the
workload's merge rate from 100.00 to 94.74. The workload run printed the
figure without checking it, and sign-off reads the figure only in its goals
group, so the mutant's runs passed.


6.2 Checks
~~~~~~~~~~

Both checks sit in existing tests, so neither the run lists of the cluster
nor those of the slice change.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Traffic and limit
     - Mutant, failing line
   * - ``reset_ahead_of_clk``, first part of ``reset_min``
     - Four core resets of minimum length on an idle cluster. Each falls a
       tenth of a period after a ``clk`` edge whose next ``fab_clk`` edge
       comes 0.3 to 0.8 periods after it, ahead of the next ``clk`` edge.
       ``fab_cfg_ready`` must fall at the second ``fab_clk`` edge. The rest
       of the test now makes the same edge check at every reset.
     - 20: ``fab_cfg_ready is 1 at the fab_clk edge 3 after rst_n fell
       0.425 ns ahead of the first``
   * - Merge rate, ``workload``
     - The workload's steady window of 2,000 cycles. ``merge_rate_pct`` must
       be at least 98, the limit of the Interface Specification, section
       9.1.
     - 92: ``workload: merge_rate_pct 94.74, below the limit of 98.0``

On today's RTL each of the four resets closes ``fab_cfg_ready`` at the
second ``fab_clk`` edge, and the workload reads 100.00.


6.3 Mutant builds
~~~~~~~~~~~~~~~~~

Each mutation was applied to a scratch copy of the RTL outside the
repository, active only in the instance that sign-off mutates, and the bench
was built against it with the same Verilator options as ``make bench``. The
instance was chosen as listed below, and each build printed it at time 0.
The twelve runs were made as sign-off's lists give them, without
``+reset_edges``.

======  ===================================================  ================
Mutant  Change in the scratch copy                           Failing run
======  ===================================================  ================
15      Generate index 1 of ``gen_slice_scan`` loads 0       none
19      Test pin of ``u_gate_s0`` held at 0 where the        none
        instance path is ``u_slice6.u_pipe``
20      A parameter, set on ``u_core_reset_sync`` only,      ``reset_min``
        takes the output flop out of the reset
92      Load term of ``gen_dest[4]`` reads ``xi_ready``      ``workload``
        alone
======  ===================================================  ================

The unchanged RTL passes all twelve runs. The bench was also built against
the flattened mutant netlist of the earlier sign-off run, with sign-off's
Verilator options, and run for each list with the mutant select. The
unmutated netlist passes all twelve runs, mutant 20 fails ``reset_min`` and
mutant 92 fails ``workload`` with the lines above, and 15 and 19 fail no
run. With the module-scope write of ``rst_n`` taken out of a scratch copy
of the bench, the unmutated netlist fails ``reset_min`` with the same line
as mutant 20.


6.4 Bench results
~~~~~~~~~~~~~~~~~

Every run passes with Verilator (``make bench``) and Icarus Verilog
(``make bench-iverilog``).

.. code-block:: text

   FIGURE merge_rate_pct 100.00
   FIGURE drain_rate_pct 42.86
   test=workload                PASS   0.13 s
   test=resets                  PASS   0.16 s
   test=reset_min               PASS   0.27 s

The two changed runs were timed once each with ``+reset_edges``, on the
bench before and after the change.

==============  ========  ========
Run             Before    After
==============  ========  ========
``workload``    0.11 s    0.10 s
``reset_min``   0.23 s    0.35 s
==============  ========  ========

The workload's figure depends on the seed. On today's RTL seeds 1 to 32
read 100.00 except seeds 3 and 12, which read 94.89, so the workload run
with ``+seed=3`` or ``+seed=12`` now fails. The lists run seed 1. The
Specification, section 3.3, gave at least 98 on 31 of 32 seeds from its
option study, before the later merge arbiter changes, and now gives these
figures.


6.5 Sign-off mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off was run with the groups lock, design, bench and mutants on the
same draw, and all four groups passed. Its lines for the four mutants read
as follows.

.. code-block:: text

   15,all,survived,,rtl/top/hxm_top.sv:224: gen_slice_scan[1].slice_scan_en_q stuck at 0
   19,all,survived,,rtl/common/hxm_clock_gate.sv:12: ... stuck at 0 at pin SE of u_slice6.u_pipe.u_gate_s0.u_icg
   20,all,caught,test=reset_min,rtl/common/hxm_reset_sync.sv:13: u_core_reset_sync.rst_n is never reset
   92,control,caught,test=workload,"rtl/top/hxm_xbar.sv:164: u_xbar.gen_dest[4].valid_q stuck at 1 in '~valid_q', ..."

Before the change all four lines read ``survived``. The counts are compared
below.

======================  ==========  ==========
Draw                    Before      After
======================  ==========  ==========
All modules, caught     27 of 30    28 of 30
Control logic, caught   19 of 20    20 of 20
Set aside and redrawn   21          21
======================  ==========  ==========


6.6 Survivors left
~~~~~~~~~~~~~~~~~~

Mutants 15 and 19 change the design only while ``scan_en`` or
``test_mode`` is high. The Interface Specification, section 2.1, says of
that state only that every clock gate is forced open and that the slices
see ``scan_en`` one ``clk`` edge after the spine. Neither is a behaviour of
the cluster's ports, and no document gives the outputs of traffic in that
mode, in which the RTL has no chains. A check would have to look at the
slices' ``scan_en`` pins or at the gate's test pin. Sign-off's design group counts every place where the bench reaches
inside the design, and its mutant model is one flattened module that keeps
neither name, so such a check was not written. Sign-off sets a mutant of
this kind aside by rule when its analysis finishes, since its inserted
test inputs are held at 0. Here the analysis did not finish, and both stay
survivors.

Coverage, gate-level simulation and the later sign-off groups were not run
on this change. The module-scope write of ``rst_n`` has not been tried with
gate-level netlists.


7. Checks for the Slice Draw's Two Survivors
--------------------------------------------

The slice's own sign-off mutates the slice module as a whole, so each of its
mutants acts in all eight instances of the cluster bench. Its draw left two
survivors in control logic, and both now have checks in the ``arbiter``
test, which runs in ``sums,arbiter``. No run list changes.

======  ==================================================  ==================
Mutant  Change                                              Logic
======  ==================================================  ==================
91      ``s0_addr == local_addr`` stuck at 0                ``local_skip``
101     ``write_request[0]`` stuck at 1 in                  ``drain_port``
        ``write_request[drain_bank]``
======  ==================================================  ==================


7.1 Cause
~~~~~~~~~

Mutant 91 takes the S0 compare out of the local head's skip term, so a local
beat to the entry that has just entered S0 counts as a read. When the write
in its read slot goes to the same bank, the head is no longer free. The
arbiter then takes a free inbound head first although the local head is
older, and with neither head free it goes by age, so inbound reads enter S1
against the write in their read slot and S1 stalls on the full write buffer.
The sums do not change. The Specification, section 3.1, states that the
arbiter takes the oldest head whose bank is not written in its read slot,
and that a head that will be forwarded needs no read slot. No test sent
beats to one entry from the local core while the row neighbour sent reads
of the same bank, which is where the rule sets the rate.

Mutant 101 makes a drain of a bank 0 entry wait whenever that bank's write
buffer is full, also in a cycle in which no write arrives. Under a stream of
bank 0 reads the buffer is full about every other cycle. On today's RTL an
urgent drain of bank 0 holds S1 for two cycles, because in the first the
last write of the beats ahead still meets the full buffer, and it issues in
the second. The mutant holds S1 for a third cycle, in which its bank is free
and no write arrives. The Specification, section 3.1, states that a drain
waits while its bank is taken or its buffer cannot take the write, and the
Interface Specification, section 6, that an urgent drain holds the
accumulates back for a cycle. The Design Review, E3, records as open that
the hold lasts while the drain cannot issue, which is why today's RTL holds
for two. ``drain_under_stream`` bounded only the close of the segment, and
the mutant closes segment 11 at 77 cycles after its token, on the limit,
where today's RTL takes 64.


7.2 Checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Traffic and limit
     - Mutant, failing line
   * - ``forwarded_beside_reads``
     - Each slice takes beats to entry 0 from its own core and beats to
       bank 0 entries 8 to 14 from its row neighbour, even and odd slices in
       turn. The local head is forwarded from S0 or S1, so a head can be
       taken in every cycle and no inbound read meets a write. Over 100
       cycles the slice must take at least 98 beats.
     - 91: ``forwarded beside reads: slice 0 took 57 beats in 100 cycles,
       57.0 percent, below 98.0``
   * - Entry step, in ``drain_under_stream``
     - The traffic of section 2 (16 entries of segment 11 drained under a
       stream of bank 0 reads). Successive entries must leave the output at
       most five cycles apart, the step of today's two-cycle hold, besides
       the close within 77 cycles.
     - 101: ``drain under a stream: slice 0 put out entry 2 of segment 11
       6 cycles after entry 1``

On today's RTL every slice takes 75 local and 25 inbound beats in the
window of ``forwarded_beside_reads``. In ``drain_under_stream`` the entries
leave at most five cycles apart and segment 11 closes at most 64 cycles
after its token. The mutants give 28 local and 29 inbound beats on slice 0,
and entries up to seven cycles apart on every slice.


7.3 Mutant builds
~~~~~~~~~~~~~~~~~

Each mutation was made in a scratch copy of the RTL outside the repository,
in the module's source, so that it acts in every slice instance, and the
bench was built against it with the Verilator options of ``make bench``.

======  ==========================================================  ==========
Mutant  Line in the scratch copy                                    Failing
                                                                    run
======  ==========================================================  ==========
91      ``local_skip = (s0_valid && 1'b0) || (s1_valid && ...)``    ``sums,
                                                                    arbiter``
101     ``!((drain_bank ? write_request[1] : 1'b1) &&               ``sums,
        buffer_valid[drain_bank])``                                 arbiter``
======  ==========================================================  ==========

With the bench before the change, all twelve runs passed on both mutant
builds. With the new bench, ``sums,arbiter`` fails on each with the line of
section 7.2, and the unchanged RTL passes it. The causes of section 7.1 were
read from cycle prints of slice 0, added to further scratch copies of the
mutated and the unchanged RTL.


7.4 Bench results
~~~~~~~~~~~~~~~~~

Every run passes with Verilator (``make bench``) and Icarus Verilog
(``make bench-iverilog``). The changed run reads as follows.

.. code-block:: text

   arbiter: forwarded beside reads on slice 0: 75 local and 25 inbound beats in 100 cycles
   arbiter: segment 11 closed at most 64 cycles after its token under a stream of reads, entries at most 5 cycles apart
   test=sums,arbiter            PASS   0.24 s

``sums,arbiter`` took 0.15 s before the change, on a scratch build of the
earlier bench, and between 0.17 s and 0.24 s in three runs of ``make bench``
after it.


7.5 Sign-off mutants
~~~~~~~~~~~~~~~~~~~~

The slice's sign-off was run with the groups lock, design, bench and
mutants on the same draw, and all four groups passed. Its lines for the two
mutants read as follows.

.. code-block:: text

   91,control,caught,"test=sums,arbiter","rtl/slice/hxm_merge_arb.sv:40: 's0_addr == local_addr' stuck at 0, in the logic of u_pipe.u_arb.local_skip"
   101,control,caught,"test=sums,arbiter","rtl/slice/hxm_rmw_pipe.sv:364: u_pipe.write_request[0] stuck at 1 in 'write_request[drain_bank]', in the logic of u_pipe.drain_port"

Before the change both lines read ``survived``. The counts of the slice's
draw are compared below.

======================  ==========  ==========
Slice draw              Before      After
======================  ==========  ==========
All modules, caught     30 of 30    30 of 30
Control logic, caught   18 of 20    20 of 20
Proved and redrawn      3           3
======================  ==========  ==========

The cluster's sign-off was run with the same groups on its own draw, which
holds neither expression, and all four groups passed. Its survivors are
still 15 and 19, for the reasons of section 6.6, and 21 mutants were again
set aside and redrawn.

======================  ==========  ==========
Cluster draw            Before      After
======================  ==========  ==========
All modules, caught     28 of 30    28 of 30
Control logic, caught   20 of 20    20 of 20
======================  ==========  ==========


7.6 Not checked
~~~~~~~~~~~~~~~

The limit of five cycles between entries is the step of today's RTL, whose
urgent hold lasts two cycles under this stream, and not the one-cycle hold
that the Specification, section 3.1, states. It is to be tightened when the
hold of the Design Review, E3, is changed. The checks were not tried with a
mutation in one slice instance alone. Coverage, gate-level simulation and
the later sign-off groups were not run on this change.


8. Check for the Inbound Head's Free Term
-----------------------------------------

A one-line fault in ``hxm_merge_arb`` passed all twelve runs of the bench:
on line 45, the ``||`` before ``inbound_skip`` made ``&&``.

.. code-block:: text

   assign inbound_free = inbound_valid && (!write_valid || inbound_addr[0] != write_bank && inbound_skip);

Since ``&&`` binds before ``||``, the inbound head is then free under a
write only when it reads the other bank and is forwarded at once. It is not
free when it reads the other bank without a forward, nor when it is
forwarded and the write is to its own bank. The local head's free term is
unchanged.


8.1 Cause
~~~~~~~~~

The Specification, section 3.1, has the merge arbiter take each cycle the
oldest head whose bank is not written in its read slot, and a head that
will be forwarded needs no read slot. The check of section 7.2 ran only the
local head forwarded beside inbound reads, so it tested the local head's
free term and not the inbound one. With the fault, no other run sees a lost
slot: the workload read ``merge_rate_pct`` 99.80 against 100.00, above its
limit of 98.


8.2 Check
~~~~~~~~~

``forwarded_beside_reads`` became ``free_head_beside_reads``, which takes
each head's entry pattern (beat k to entry first + 2 x (k mod span)) and
the name printed in its lines. The arbiter test runs it twice.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Call
     - Traffic and limit
     - Fault, failing line
   * - ``forwarded local beside reads``
     - The traffic of section 7.2: the local head to entry 0, the inbound
       head to bank 0 entries 8 to 14. Over 100 cycles the slice must take
       at least 98 beats.
     - (the mutant 91 of section 7)
   * - ``forwarded inbound beside reads``
     - The heads exchanged: the inbound head to entry 0, forwarded from S0
       or S1, the local head to bank 0 entries 8 to 14. Same window and
       limit.
     - ``forwarded inbound beside reads: slice 0 took 57 beats in 100
       cycles, 57.0 percent, below 98.0``

On the unchanged RTL every slice takes 75 local and 25 inbound beats in
the first call and 25 local and 75 inbound in the second. The second call
was also run with its lead-in before the window at 30 to 34, 45, 60 and
130 cycles, in a scratch copy of the testbench, and read 25 and 75 on every
slice each time.


8.3 Fault builds
~~~~~~~~~~~~~~~~

The fault was made in scratch copies of the RTL outside the repository,
and the bench was built against each with the Verilator options of
``make bench``.

==================================  =======================================
Build                               Result
==================================  =======================================
Fault in the module's source,       all twelve runs pass with the earlier
every slice                         bench; with the new bench
                                    ``sums,arbiter,drain_stream`` fails on
                                    slice 0 with the line above, the other
                                    eleven pass
Fault only in ``u_slice6``          the new bench fails on slice 6:
(chosen by the instance path)       ``slice 6 took 57 beats in 100
                                    cycles``; the workload reads 100.00
==================================  =======================================

With the fault, slice 0 takes 29 local and 28 inbound beats in the
window. Its cycles were not printed; the fault leaves the forwarded inbound
head not free under every write to bank 0, so the arbiter falls back to
the older head, which can be the local read of the written bank.


8.4 Bench and sign-off results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench`` passes all twelve runs, with ``merge_rate_pct`` 100.00,
``drain_rate_pct`` 42.86 and ``release_latency_cycles`` 11 as before;
``sums,arbiter,drain_stream`` took 1.04 s. ``make bench-iverilog``
passes all twelve runs. ``make signoff-function`` passed on both levels.
The cluster's draw caught 28 of 30 over all modules and 20 of 20 in
control logic, with survivors 15 and 19 as in section 6.6 and one mutant
set aside and redrawn. The slice's draw, run with the mutants group as
well (``signoff run signoff/hxm_slice.toml --only
lock,design,bench,mutants``), caught all 50 drawn and proved 3
equivalent. Neither draw holds the fault of this section, so its counts
do not show the new check. Coverage, gate-level simulation and the later
sign-off groups were not run on this change.


8.5 The other arm
~~~~~~~~~~~~~~~~~

The fault's other arm, an inbound head that reads the other bank than the
write without a forward, is checked by ``heads_alternate_banks``, the last
call but one of the arbiter test. Fault line, made in the same scratch
copies as in section 8.3:

.. code-block:: text

   assign inbound_free = inbound_valid && (!write_valid || inbound_skip);

Traffic: on half of the slices at a time, slice d's segment 12 takes its
own core and its row neighbour. Its own core offers 400 beats to entries
0, 1, 0, 1, ... (the local head) and the neighbour 400 beats to entries 8,
9, 8, 9, ... (the inbound head), one beat a cycle each, every
``core<i>_out_ready`` high. Both heads change bank with every beat, and
neither is forwarded. The second stream starts 0 to 3 cycles after the
first, each core first in turn (seven offsets, -3 to +3). From 50 to 249
cycles after the first stream's start, each head must take at least a
third of the 200 cycles (67 beats) and both together at least 98 beats in
100 cycles. In the patterns run before, one head stayed on bank 0 and the
other on bank 1, so the local head was never free while the inbound one
was held, and the fault read 50 and 50 beats in 100 cycles.

==================================  =======================================
Build                               Result
==================================  =======================================
Unchanged RTL                       every slice takes 100 local and 100
                                    inbound beats in 200 cycles at all
                                    seven offsets; ``make bench`` passes
                                    all twelve runs
                                    (``sums,arbiter,drain_stream`` 1.19 s)
Fault in the module's source,       ``sums,arbiter,drain_stream`` fails:
every slice                         ``heads on alternate banks, local
                                    stream 0 cycles ahead: slice 0 took
                                    200 local and 0 inbound beats in 200
                                    cycles``; the other eleven runs pass,
                                    the workload at 99.80
Fault only in ``u_slice1``          ``sums,arbiter,drain_stream`` fails
(chosen by the instance path)       with the same line for slice 1; the
                                    workload fails too, at 94.26
==================================  =======================================

With the fault, at the three offsets where the inbound stream starts first
(-3 to -1), every slice still took 100 and 100; at offset 0 the inbound
head took no beat in the window. The fault's line leaves the inbound head
not free under every write, while the local head, reading the other bank
than the write in the cycles after its own grant, stays free; the cycles
were not printed. Why the fault in one slice lowers the workload's merge
rate to 94.26, and in every slice only to 99.80, was not traced. A third
scratch copy with the instance test naming no slice read 100.00 and passed
all twelve runs, so the instance test alone changes nothing.

On the unchanged RTL with this check, ``make bench-iverilog`` passes all
twelve runs, and ``make signoff-function`` passes on both levels: the
cluster's draw caught 28 of 30 over all modules and 20 of 20 in control
logic, with survivors 15 and 19 and one mutant set aside and redrawn, as
in section 8.4. That draw holds neither fault of this section. Coverage,
gate-level simulation and the later sign-off groups were not run on this
change.
