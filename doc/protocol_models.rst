===============
Protocol Models
===============

1. Design
=========

Two Murphi models check the merge unit before its RTL exists. The ordering
model (``formal/murphi/hxm_tokens.m``) follows partial-sum beats, tokens,
source holds, releases, drains and drained tokens between three slices at the
level of messages. The pipeline model (``formal/murphi/hxm_rmw.m``) follows the
read-modify-write pipeline of one slice cycle by cycle, with both banks, the
write buffers, the forwarding paths, the empty flags and the drain lane. Both are checked with Rumur, and
``make model`` runs every configuration listed in section 4. Each
counterexample is kept as a replay for the testbench in
``formal/murphi/counterexamples``, and the testbench's models run
(``+test=models``) replays every one of them at the cluster ports, on slice 1
with the configurations and values of section 6.

The sums in both models are bookkeeping, not numbers. The ordering model
counts the beats of each source and tile that reach a released tile. The
pipeline model keeps every sum modulo 2 and lets each accumulate add 0 or 1,
so a lost, doubled or stale contribution changes the result in at least one
of the explored runs. Saturation is not modelled.

2. Ordering Model
=================

2.1 Coverage
------------

The model holds slice 1 as the merging slice, with slice 0 (position W) and
slice 5 (position V) as neighbour contributors and slice 1's own core as the
third. Every core follows a program of tiles. Within a tile it offers its
beats for every segment it feeds in any order, and the core rule lets it start
tile n+1 only after every beat of tile n has been offered. Each core port holds
one beat. A beat whose (destination, segment) has its sent-token bit set waits
there, and a last beat sets the bit when it leaves. Beats travel in FIFO order
per source and destination. The merging slice takes the head of any link in
any order, which covers every arbitration of the switch and the merge arbiter.

The scoreboard applies the checks of stage S1 in the interface order
(segment configured, address in range, segment draining, token expected and not
yet received), records tokens in the received mask and releases the segment
when the received mask equals the expected mask. Released segments wait in a
FIFO and each drain ends with a drained token to every neighbour and to the
local port. A token recorded while the segment is released or draining counts
for the next tile, and the segment releases again at once when such tokens
complete it.

One fault can be injected on a last beat. It is either an address outside the
segment, a wrong segment number (address outside that segment too) or a
destination that is not a neighbour. Force release is written by software
after ``err_irq``, by default only once traffic has stopped (every port idle or
held, nothing in flight). A protocol error in a run without an injected fault
is a message the state does not expect, and the model stops there.

2.2 Sizes
---------

The sizes below are the smallest at which two neighbours and the local core
collide on one segment while a second segment shares the same ports.

==========================  ==============================================
Item                        Size
==========================  ==============================================
Slices                      3 (1 merging, 0 and 5 contributing)
Segments                    2 on slice 1 (masks 0x0B and 0x03)
Cross traffic run           segment 0 on slice 1 (0x0B) and on slice 0 (0x05)
Tiles                       2 (3 in one run)
Beats per contribution      2 (one data beat, one last beat)
Link depth                  2 beats per source and destination
Core port                   1 beat
Faults per run              at most 1
Force releases per run      at most 1
==========================  ==============================================

2.3 Checks
----------

The model checks the properties in the table below.

=================  ============================================================
Property           Check
=================  ============================================================
Ownership          A beat is added only into the tile of its own tile number.
Data               A released tile holds exactly both beats of every expected
                   contributor of that tile and nothing else.
Order              Segments drain in release order.
Deadlock           Every run ends with all programs sent and every queue empty.
Unexpected         No error path is taken without an injected fault, and a
                   drained token never meets a clear sent bit of a contributor.
Step (strict)      After a fault, a tile that itself saw no error is exact.
Step (relaxed)     Every tile released before the first error is exact.
=================  ============================================================

2.4 Left Out
------------

The model does not cover the other five slices, entries and the drain of
individual entries (one release is drained in one step), link and pipeline
latency, configuration writes, resets, clearing of ``err_irq``, more than one
fault or force release in a run, faults on beats that are not last beats, or a
wrong destination that is another neighbour. Drained tokens are delivered
with any delay, which includes the fixed delay of the spine.

3. Pipeline Model
=================

3.1 Coverage
------------

The model steps the pipeline one clock at a time. Every cycle can offer an
accumulate to any entry and, while the drain register is empty, a drain of
any entry. Each entry has an empty flag, set at the start and by a drain,
and the bank contents start unknown, so the model assumes no zeroing after
reset. In S1 an accumulate to an empty entry reads nothing and adds to
zero, and otherwise it forwards or reads the bank. S1 clears the flag. S2
selects the write buffer over the macro data when the buffer holds the
entry, S3 selects zero, the S4 result, the S5 result or the read register
and adds, S4 writes unless S3 holds the same entry, and S5 keeps the last
result.

The drain waits in its own register until it issues. It issues no closer
than two cycles to the one before, never beside an accumulate of its own
entry, and only when the accumulate in S1 leaves its bank free and the bank
can take the S4 write. It reads or forwards like an accumulate, sets the
flag and writes nothing. Its output is taken in S3, and a drain of an empty
entry outputs zero. A drain that has waited two cycles holds S1 for one
cycle when the accumulate there needs its bank or has its entry. Each bank
has a one-entry write buffer, and a write that meets a read of its bank, by
either lane, goes into it and reaches the bank in the next cycle without a
read of that bank. S1 holds when the accumulate would read a bank whose
buffer is full while S4 writes that bank.

S0 is not a separate register for accumulates. It has no logic that reads
an operation, so an operation enters S1 directly and S0 only adds the cycle
in which it waits while S1 holds. The arbiter's choice among heads is not
modelled, because the stream into S1 is free in every run. A segment is one
entry in the model, so the guard of a drain against its own segment is
checked as a guard against its own entry.

3.2 Sizes and Patterns
----------------------

Data is checked with one entry per bank for any traffic and sums, and with
three entries (two in bank 0) with every accumulate adding 1, because four
entries with both sums run past five minutes. The stall and drain-wait
bounds are checked with three entries and, without their tight values, with
four. The patterns are accumulate-only runs with three entries per bank,
because with drains offered their prefix of any traffic runs past five
minutes.

======================  =========================================================
Item                    Size
======================  =========================================================
Banks                   2 (entry e in bank e mod 2)
Entries                 2 and 3 for data, 3 and 4 for bounds, 6 for patterns
Sum                     modulo 2, accumulate adds 0 or 1 (1 only at 3 entries)
Drain spacing           2 cycles
Drain urgency           after 2 cycles of waiting
Pattern bank pairs      two different entries of one bank, then the other bank
Pattern entry pairs     two accumulates to one entry, then the other bank
Pattern warm-up         6 operations after any accumulate traffic
======================  =========================================================

3.3 Checks
----------

The model checks the properties in the table below.

=============  ================================================================
Property       Check
=============  ================================================================
Data           Every accumulate result and drain output equals the sum since
               the last drain, an empty entry's sum is zero, and every idle
               entry that is not empty holds its sum. A read of a value never
               written fails.
Ports          No bank is read twice in a cycle, a buffered write is never
               overwritten before it reaches the bank, and a write never
               meets a read without a buffer.
Order          Operations complete in issue order (each is checked in turn).
Progress       S1 never holds more than ``MAX_STALLS`` cycles in a row and a
               drain never waits more than ``MAX_DRAIN_WAIT`` cycles.
Patterns       After the warm-up no stall occurs in the chosen pattern.
=============  ================================================================

3.4 Left Out
------------

The model leaves out S0 as a register, the arbiter, segments of more than
one entry, the token count at S1 and the scoreboard's drain check,
requantization and its credits, table-write waits of drains, lanes and
saturation. The rate of the workload is not modelled. It is measured by the
testbench.

4. Results
==========

Every run below was made with ``make model`` (Rumur 2025.02.02, two threads,
``cc -O2 -mcx16``). The pipeline runs were made with ``make model-rmw`` on the
model with empty flags. Runs marked with an error are expected to fail with that
error, which shows the check at work and reproduces a counterexample. State
counts of failing runs vary a little between runs because two threads search
in parallel.

===============================  ==========================  ==========  ==========  ======
Run                              Settings                    Expected    States      Time s
===============================  ==========================  ==========  ==========  ======
tokens                           none                        pass        403,068     7
tokens_cross                     cross traffic               pass        515,686     8
tokens_bad_address               bad address, strict step    pass        1,949,204   39
tokens_recovery                  all faults, force release   pass        6,503,138   117
tokens_no_hold                   hold removed                ownership   4,934       0
tokens_no_core_rule              core rule removed           deadlock    58,878      1
tokens_no_output_rule            outputs wait for the port   deadlock    81,457      1
tokens_wrong_segment_stuck       wrong segment               deadlock    1,330,836   22
tokens_wrong_segment_step        wrong segment, strict       step        1,054,650   17
tokens_wrong_dest_step           wrong destination, 3 tiles  step        2,727,194   50
tokens_early_force               bad address, early force    step        494,368     7
rmw                              2 entries, data             pass        329,711     8
rmw_three                        3 entries, adds of 1        pass        1,964,540   60
rmw_stalls                       4 entries, no data          pass        3,936,065   183
rmw_bounds                       3 entries, 1 stall, wait 2  pass        281,824     8
rmw_stall_bound                  3 entries, no stall         progress    5,060       0
rmw_drain_wait_bound             3 entries, wait 1           progress    544         0
rmw_bank_pairs                   bank pairs                  pass        3,799,112   133
rmw_entry_pairs                  entry pairs                 pass        3,481,382   121
rmw_unbuffered_bank_pairs        no buffers, bank pairs      pattern     1,237,310   20
rmw_unbuffered_entry_pairs       no buffers, entry pairs     pattern     1,175,551   19
rmw_no_forward                   forwarding removed          data        7,323       0
rmw_early_bypass                 buffer matched in S1        data        19,802      0
rmw_late_flag                    flag cleared in S3          data        4,464       1
rmw_drain_no_forward             drain does not forward      data        839         0
rmw_no_drain_guard               drain beside its entry      data        39,300      0
rmw_drain_any_port               drain ignores the port      port        2,172       0
rmw_no_urgent                    no urgent drain             progress    253,575     3
===============================  ==========================  ==========  ==========  ======

Every run ended inside the limit of five minutes. The pipeline model was cut
down to the sizes of section 3.2, and the runs it would need beyond them
(data with four entries, drains in the pattern runs) are left out.

5. Findings and Decisions
=========================

5.1 Findings
------------

The findings are numbered as the decisions in section 5.2 refer to them.

1. Without faults the ordering protocol keeps ownership, data and order and
   never deadlocks, with one merging slice and with two (cross traffic). Both
   halves of the core rule are needed. A core that starts tile n+1 of one
   segment before finishing tile n of another, or that refuses outputs while
   its partial sum port is held, deadlocks the ports
   (``tokens_no_core_rule.txt``, ``tokens_no_output_rule.txt``).
2. A last beat with a wrong segment number is recorded in the other segment,
   where its address is flagged. That segment then releases without the
   source's own token, and the next tile of that segment is completed by it.
   Every later tile is merged out of step with no further error
   (``tokens_wrong_segment_step.txt``). In another order the lost token holds
   two ports for good and only a force release restarts them
   (``tokens_wrong_segment_stuck.txt``). Recording the token of a beat with a
   bad address does not help here, because the token lands in the wrong
   segment.
3. A last beat whose destination is not a neighbour is dropped at the source
   and sets no sent bit. The source's next tile then completes the current one,
   and every later tile is out of step with no further error
   (``tokens_wrong_dest_step.txt``).
4. A last beat with a bad address and the right segment keeps every later tile
   exact and never stops traffic (run ``tokens_bad_address``), so recording its
   token does what the Design Review (R2) meant it to do.
5. A force release of a segment that is not stuck drains a partial tile and
   leaves the segment one release behind, with no further error
   (``tokens_early_force.txt``). With every fault kind and one force release
   written after traffic has stopped, every run finishes, whichever configured
   segment is released (run ``tokens_recovery``).
6. With the empty flags, the drain lane and no zeroing after reset, the
   pipeline keeps every sum exact for any traffic with one entry per bank
   (run ``rmw``) and for every order of adds with three entries (run
   ``rmw_three``). The buffer must be matched in S2. A match at read issue
   misses the write that enters the buffer in the read's own cycle, which
   happens for every pair of operations on one entry three apart, drains
   included (``rmw_early_bypass.txt``).
7. With the write buffers, bank pairs and entry pairs issue one accumulate
   per cycle once six operations of the pattern have entered. Without them
   each pattern stalls S1 again and again, as the Design Review (R4) found
   (``rmw_unbuffered_patterns.txt``).
8. With three entries S1 holds at most one cycle in a row, and a drain
   waits at most two cycles after it could first issue (runs
   ``rmw_bounds``, ``rmw_stall_bound``, ``rmw_drain_wait_bound``). With four
   entries S1 holds at most three cycles and a drain waits at most five
   (run ``rmw_stalls``). The tight bounds at four entries were not searched.
9. The flag must be updated in S1. Cleared in S3, it lets a drain one or two
   cycles behind a first beat output zero (``rmw_late_flag.txt``).
10. A drain must forward from S4 and S5 like an accumulate. Without that, a
    drain one or two cycles behind an accumulate of its entry reads a value
    never written (``rmw_drain_no_forward.txt``).
11. A drain and an accumulate of one entry must never pass S1 together
    (``rmw_no_drain_guard.txt``), and a drain must take a bank only when the
    accumulate leaves it free (``rmw_drain_any_port.txt``).
12. Without the urgency rule a stream of accumulates holds a drain off for
    good (``rmw_no_urgent.txt``).

5.2 Decisions
-------------

The decisions below are proposed for the specification. The first two correct
the protocol as stated, and the others make it precise.

1. The Interface Specification (section 7.1) declares only the tile in
   progress not valid after an error, and its section 7.3 extends this to
   later tiles only for a lost token. The tokens carry no tile number, so the
   hardware cannot tell a source that skipped a tile, and findings 2, 3 and 5
   show later tiles out of step after a token recorded in the wrong segment,
   after a destination that is not a neighbour and after a force release.
   The recovery of section 7.3 therefore applies after every protocol error on
   a beat with ``last`` = 1 and after every force release. No output of the
   cluster is valid from then until ``rst_n`` has been applied, the slices
   have been configured again and every core has restarted at a common tile,
   and clearing ``err_irq`` does not change this. An error on a beat with
   ``last`` = 0 affects only its own tile. This is the smallest fix, because
   it changes no hardware. Detecting every later out-of-step beat would need a
   tile parity bit on ``core_psum``, which changes the core interface and is
   not proposed.
2. The Design Review (R3) expects later tiles to stay correct after a
   wrong-segment address, which finding 2 disproves. The error tests check
   that ``err_irq`` rises and that all traffic drains. They check the outputs
   of later tiles only after a bad address with the right segment
   (finding 4) and after the recovery of decision 1.
3. Force release (Interface Specification, section 7.2) is written only after
   traffic has stopped, that is with every core port idle or held and no
   output pending. After a single error one force release of any stuck
   segment restarts the traffic.
4. The write buffer match of a read (Specification, section 3.1) is made in
   S2 against the buffer as it stands in that cycle, which includes a write
   that entered it in the cycle of the read.
5. The pipeline needs no stall or bypass beyond those of the Specification,
   section 3.1. The testbench can assert the bounds of finding 8 at the sizes
   checked.
6. The empty flags are updated in S1 in pipeline order, a drain forwards as
   an accumulate does, a drain never issues beside an accumulate of its own
   segment, and a drain that has waited two cycles holds S1 for a cycle
   (findings 9 to 12). The guard is made per segment, not per entry, which
   also keeps a last drain apart from a last beat in the scoreboard.

6. Replay Configuration
=======================

6.1 Configurations
------------------

Every replay uses slice 1 as the merging slice. Configuration A is written to
slice 1 (slice mask 0x02) with the register words below, and configuration B
replaces words 0x000 to 0x007 and 0x040 for the pipeline replays.

=======  ============  ============  =============================================
Word     A             B             Meaning
=======  ============  ============  =============================================
0x000    0x00020000    0x00040000    segment 0 base 0, length 2 (A) or 4 (B)
0x001    0x0000000B    0x0000000B    segment 0 mask self, W, V, channel 0
0x002    0x00000000    0x00000000    segment 0 x0 = 0, y0 = 0
0x003    0x00000102    0x00000104    segment 0 one row of 2 (A) or 4 (B) entries
0x004    0x00020002    0x00040004    segment 1 base 2 (A) or 4 (B)
0x005    0x00000103    0x00000101    segment 1 mask self, W (A) or self (B)
0x006    0x00010000    0x00010000    segment 1 y0 = 1
0x007    0x00000102    0x00000104    segment 1 one row of 2 (A) or 4 (B) entries
0x040    0x00020010    0x00020020    width 16 (A) or 32 (B), height 2
0x100    0x00000001    0x00000001    channel 0 scale 1, shift 0, zero point 0
0x101    0x00000001    0x00000001    channel 1 scale 1, shift 0, zero point 0
=======  ============  ============  =============================================

The cross traffic run adds segment 0 on slice 0 (slice mask 0x01) with words
0x000 = 0x00020000, 0x001 = 0x00000005 (self and E), 0x003 = 0x00000102,
0x040 = 0x00020010 and 0x100 = 0x00000001, and leaves segment 1 of slice 1
unconfigured.

6.2 Beats and Values
--------------------

A contribution in configuration A is two beats, the first to the segment's
first entry with ``last`` = 0 and the second to its second entry with ``last``
= 1. Every lane of a beat carries the value of its source and tile from the
table below, so every output byte names the contributions it holds. With
scale 1 and zero point 0 an output byte equals the entry's sum.

=================  ======  ======  ======
Source             Tile 0  Tile 1  Tile 2
=================  ======  ======  ======
slice 1 (self)     1       8       1
slice 0 (W)        2       16      2
slice 5 (V)        4       32      64
=================  ======  ======  ======

The exact outputs are 7, 56 and 67 for segment 0 and 3, 24 and 3 for
segment 1. In the counterexamples ``v4`` is a beat whose lanes all carry 4,
``addr`` is ``core<i>_psum_addr`` and ``dest`` is ``core<i>_psum_dest``.

7. Running
==========

``make model`` runs the configurations of section 4 one after another and
fails on the first unexpected result. It stops with a message if ``rumur`` is
missing (Debian package ``rumur``) and installs nothing. Each run copies its
model to ``build/model/<run>.m`` with its constants set, generates the
verifier, compiles it with ``cc -O2 -mcx16`` and runs it for at most five
minutes. The log of each run, with its full trace, is ``build/model/<run>.log``
and ``build/model/summary.txt`` lists all runs. ``make model-tokens`` and
``make model-rmw`` run one model each. The whole set took 10.5 minutes
before the flags were added, and the pipeline set with the flags took
9.9 minutes.
