Link protocol models
--------------------

The credit, block and training rules of the interface note are checked in two
Murphi models with rumur before the link RTL is relied on. ``make -C
model/murphi`` generates, compiles and runs every configuration and fails on
an error, an incomplete run or a run past 300 s. ``make -C model/murphi
mutants`` plants known faults and fails unless each one is caught. Models are
generated and compiled in parallel, and the checkers run one at a time.

Message model (``link.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both ends are modelled: the host transmitter and receiver, and on the adapter
the link receiver, the downstream FIFO, the locator, the transmit buffers, the
register queue and the packer with the link transmitter. Every word carries a
code (fill, start, continuation, training), and the side channel of a block is
latched at its first word and delivered with its last. The report of block
``m`` reaches the locator after word 0 of block ``m + 1``, so records that end
early in the next block are always ahead of it, as the twelve words are in
the RTL.

We model these sizes:

* two ports and the register queue, three buffer words per port
* frame records of cost 1 or 2 words, register records of cost 1
* blocks of two words, block counter modulo 2
* credit counts modulo 8, register counts modulo 4, one register request outstanding
* a host receive buffer of three words
* a downstream FIFO of three entries and a commit queue of three records

Faults are unbounded in number: a bad block (with the port or the length of a
header in it damaged, or neither), a loss of lock in either direction, the
far-lock time-out and a port reset, asserted and released, or held for good.
A word that a state does not expect (a start inside a record, a continuation
outside one, fill inside one) is an error unless a damaged word was taken
since the last discard.

The checks are:

* no buffer overrun: a record that reaches commit never found its transmit buffer
  full, the host receive buffer never takes more than its size, and the credit
  seen by either sender never exceeds the buffer behind it
* data: a committed record has no word in a bad block, and a record is missing
  or out of order only after a discard, a loss of lock or a port reset
* no deadlock: every state has a next step
* link comes up (liveness): from every reachable state, a state with both
  receivers locked and both lock flags seen can be reached
* all credit returns (liveness): from every reachable state, a state can be
  reached in which the link is up, nothing is in flight, every buffer is
  empty, the host sees 3 words for every port and no register request
  outstanding, and the adapter sees the whole host buffer

Rumur's liveness is "a good state stays reachable", not "every path gets
there". A livelock in which the ends could lock but never do on some timing
is therefore not reported.

Counts are shifted after every step so that one member of each chain of
related counts is zero. The protocol uses counts only through differences, so
this loses no behaviour and removes one stored copy of each state per offset.

Training and its timers
~~~~~~~~~~~~~~~~~~~~~~~

Both ends follow the Lock and training rules as the transmit framer and the
receiver build them (``HOLD_WORDS``, ``TIMEOUT_WORDS``, ``BURST_WORDS`` and
``ALIGN_TIMEOUT_WORDS``). Each transmitter is in one of four modes:

============  ===========================================================  ==========
Mode          Entered                                                      Sends
============  ===========================================================  ==========
``HOLD``      while its receiver is searching, and kept after alignment    training
``EXTEND``    host only, at the end of its hold while the adapter trains   training
``WATCH``     at the end of the hold or of a burst                         blocks
``BURST``     locked, no far lock flag for 100 us                          training
============  ===========================================================  ==========

The model has no clock for the timers. Each one expires at any step, and the
order that the real values impose is kept by guards:

* A search aligns on a training word if it has seen only training since it
  began. A block word fails it, and a failed search starts again on the next
  training word.
* The hold (100 us) ends at any step after the own receiver aligns, but not
  while the far receiver is still in a search that was already running at
  that alignment. Such a search ends first because an eye search takes about
  80 us.
* The aligned time-out (400 us) returns a receiver to searching at any step
  after its own hold has ended, since 100 us is less than 400 us.
* The far-lock time-out (100 us) fires only while the far receiver is not
  locked. The burst (16 us) ends at any step, and no far search can align on
  burst words because a burst is shorter than a search.
* The host keeps training after its hold while the adapter's transmitter
  trains, and stops at the first block word it receives. Its 500 us limit is
  never reached, because its aligned time-out returns it to searching first.

Block lock is taken on one good block, and lock is lost on training, on a
drop or at the aligned time-out, not after four bad blocks. A transmitter
turns to training or back at any word, not only at the end of a 16-word
sequence or a 32-word block.

Pipeline model (``commit.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locator is modelled cycle by cycle with one FIFO entry per core cycle and
two stages. The read stage parses headers and owns the record in progress,
the write pointers, the commit queue tail and the block mark (the tail at the
last block start). The write stage owns the commit pointers, the accounted
counts and the queue head, and writes the buffer words. Both stages see the
registers as they were at the clock edge. There is no stall and no bypass.

At a good report the write stage adopts the host's count for the report's
port and then commits the queue up to the mark, each record adding its cost.
Records for a port in reset are discarded and accounted there. A bad report
is handled in the read stage: the write pointers return to the commit
pointers, the record in progress is dropped and the queue is emptied up to the
tail. The checks are that the MAC reads only words of committed good records,
that every commit continues exactly at the commit pointer, that the write
pointer never passes the released pointer by more than the buffer, that the
host credit never exceeds the buffer, and the credit liveness of the message
model. Sizes are two ports, two buffer words, a commit queue of four and
records of cost 1 or 2.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole message model does not finish in ten minutes, and rumur's liveness
proof runs on one thread at about 10,000 states a second. We therefore run
three small configurations exhaustively, with liveness and deadlock checks,
and three larger ones with rumur's depth bound. A bounded run explores every
state within the stated number of steps from power-up and checks only the
invariants and assertions.

=================  =========================================================  =====  =========  ========  =====
Run                Content                                                    Bound  States     Rules     Time
=================  =========================================================  =====  =========  ========  =====
``link_live``      training and lock from both ends unlocked, far-lock        none   34,904     87,052    2 s
                   bursts, drops taken from the link up, no records
``link_up_live``   frames up, bad upstream blocks, a host buffer of two       none   113,592    278,948   9 s
                   words, no downstream records, no drops
``link_reset``     frames down to two ports of two words, port 0 reset and    none   352,820    1.28 M    43 s
                   released or held for good, no damage, no drops
``link_down``      frames down, bad blocks, drops at any time, resets of      30     4,597,525  19.4 M    46 s
                   both ports, two buffer words per port
``link_up``        frames and responses up, bad blocks, drops at any time,    30     187,242    575,321   2 s
                   a host buffer of two words
``commit``         locator pipeline with bad blocks, damaged headers and      20     2,678,296  9.93 M    11 s
                   port resets
=================  =========================================================  =====  =========  ========  =====

No error was found in any run. ``make -C model/murphi`` took 132 s from a
clean build folder, and ``make -C model/murphi mutants`` took 95 s, on 15
threads of a shared machine. The bounded runs are multi-threaded and their
state counts vary by a few percent from run to run.

In ``link_live`` a drop is allowed only while the link is up. A drop from any
other state would let the checker leave a stuck state through the fault, and
the liveness check would then pass for the wrong reason.

Left out of the runs
~~~~~~~~~~~~~~~~~~~~

* The timers have no durations, so the 1 ms bound on reaching lock after a
  drop is not checked. Only the order of the timers is modelled.
* A failed search starts again on the next training word. The RTL finishes
  its sweep first, up to 80 us later.
* Because a transmitter can switch at any word, the two ends can never align
  within the same training period in the model. On the board that narrow case
  can let the no-hold rule succeed.
* Credit return is checked with upstream damage and with port resets, each
  alone. Downstream damage and drops are covered only by the bounded safety
  runs.
* ``LAG`` is 0 in every run, so the locator takes each entry at once. A
  configuration with the FIFO lag did not finish in 15 minutes.
* No run combines frames in both directions with register traffic.
* Pause and downstream FIFO overflow are left out. The FIFO never fills in the
  model, and the rate argument of the budgets covers it.
* A lost block is a loss of lock. The block counter is taken afresh at block
  lock, as the receiver does, so a counter gap is never seen inside a locked
  run.
* A host that restarts is not modelled.

Decisions taken to write the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``accounted_c`` and the register count grow when a record is committed, or
  discarded at a good report because its port is in reset. It never grows on
  sight of a header, because a header in a bad block may name the wrong port
  or length. Words written and not yet committed are then covered by
  ``sent_c - accounted_c``, so ``held_c`` counts committed words only.
* A bad report discards everything not yet committed, including records that
  end after the bad block.
* The adapter's ``spent`` and the host's ``sent_c`` grow when a record starts,
  for the credit test, and the latched side-channel value subtracts the record
  still in progress.
* The host adopts the adapter's ``spent`` before it adds the records that end
  in the reported block, and it compares ``spent`` with the words of records it
  has accepted, never with words its software has read.
* The commit queue must hold the records that end in one block and in the
  report delay, plus one for the read stage seeing the head a cycle late. Four
  was needed in the pipeline model, where three overran.
* The locator never waits for a port. A record for a port in reset is
  discarded and accounted at its good report like any other.

Findings
~~~~~~~~

The training rule without the hold deadlocks. The end that aligns first stops
training at once, the other end's search fails on its blocks and can never
finish, and the first end sits aligned on training. The aligned time-out does
not help, because after it the same race starts again and the first end to
align again ends the other's search. The ``link_live`` run with this rule
finds a state eight steps from power-up from which the link cannot come up.

The hold alone is not enough either. After a drop from the link up, the host's
search can fail on the adapter's last block words and start again only after
the adapter has aligned. The adapter's hold may then end before the host's
search does, and without the aligned time-out the adapter waits aligned for good
while the host searches for good. With the time-out the adapter searches
again, sends training, and the link comes up. The rule as built passes every
run, so the hold and the aligned time-out are both needed and together
suffice in the model. A run made by hand with the hold allowed to end at any
step, ignoring the 80 us search, also passed, so the result rests on the
aligned time-out and not on the search being shorter than the hold.

The interface note does not say when a discarded record is accounted. The
decision above (at the good report, never on sight) is needed for the bound
on credit, and we propose to add it to the Credits section.

Three failing cases of the plan are covered as follows:

* A damaged upstream block loses port-to-host credit for good unless the
  adapter sends its cumulative ``spent`` and the host returns the difference.
  ``link_up_live`` checks exhaustively that the credit comes back after any
  number of bad upstream blocks, and ``link_up`` that the repair never grants
  more than the host buffer.
* A port in reset must not block the locator. ``link_reset`` checks
  exhaustively, with port 0 held in reset for good, that records for it are
  discarded and accounted, that port 1 is still served and that all credit
  returns. ``link_down`` and ``commit`` include resets asserted in mid-record
  within their bounds.
* The lost-word repair must compare the host's count only against records that
  end before the block starts. ``link_count_inside_block`` and
  ``link_repair_against_reads`` below are the two ways of breaking this, and
  both overrun.

Testbench cases
~~~~~~~~~~~~~~~

=============================  =============================================================  ================================================
Case                           Sequence                                                       Expected outcome
=============================  =============================================================  ================================================
``train_host_first``           Power-up with both ends searching. The host's receiver         The host keeps training for 100 us after it
                               aligns on the adapter's first training words.                  aligns, the adapter aligns within that time,
                                                                                              and both ends carry records within 1 ms.
``train_adapter_first``        As above with the adapter's receiver first, 50 us before the   As above, with the host training while the
                               host's.                                                        adapter trains.
``drop_late_search``           Link up, then the upstream lanes drop. The host model          The adapter's receiver returns to searching
                               restarts its search late enough to outlast the adapter's       400 us after it aligned, and both ends are
                               hold.                                                          locked within 1 ms of the drop.
``relock_counter``             Lock loss in mid-traffic, while the host keeps counting        Lock returns. The first block after lock is
                               blocks. Then 20 us of traffic.                                 good and every later one too.
``count_at_block_edge``        A 2-word record whose last word is the first word of a         ``limit_c`` never exceeds ``sent_c`` + 1024, no
                               block, for the port of that block's count, then fill.          ``TX_OVERFLOW``.
``bad_block_repair``           One bad block holding the end of one record and the start of   ``LINK_DISCARDS`` 2, credit of both ports back to
                               the next, both for the same port, then fill for 8 blocks.      1024 words less ``held_c``.
``damaged_header_reset``       Port 1 in reset, a bad block whose header names port 1 for a   Port 1 gains no credit, port 0 gets its words
                               port 0 record, then release port 1 and fill its buffer.        back at its next count, no overrun.
``report_after_block_start``   A record ending in word 0 of block ``m + 1`` and block         The record is discarded, nothing from a bad
                               ``m + 1`` bad while block ``m`` is good.                       block reaches a port.
``bad_report_with_start``      A bad report followed at once by a new record start.           The new record is committed at the next good
                                                                                              report and its words follow the commit pointer.
``up_repair``                  Upstream bad block with the host's software holding 2 words    Grant after the next good block equals the lost
                               of earlier records.                                            words only. Host buffer never overruns.
``up_bad_block_credit``        Upstream: a block that is bad from its first word carries a    The host's grant returns to its whole buffer
                               whole 1-word frame record, then fill.                          once its software has read every word.
``reset_in_record``            Port reset asserted in the middle of a record for that         ``TX_DISCARDS`` counts it, no word of it is sent,
                               port, released before the record ends.                         credit returns.
``reset_held_locator``         Port 0 held in reset, then records for port 0 and port 1       Port 1's records are sent, ``TX_DISCARDS`` of port
                               in turn until the downstream FIFO would fill.                  0 counts each of its records, and its limit
                                                                                              returns to ``sent_c`` + 1024.
=============================  =============================================================  ================================================

Planted faults
~~~~~~~~~~~~~~

Each of these is a copy of a model with one change, run in the configuration
named. ``make mutants`` fails unless each run reports an error. The figures
are from one run of ``make mutants``. Where several errors are reachable, the
one reported can change from run to run, because the search is
multi-threaded.

==============================  ==============  ==================================================================
Fault                           Run             Counterexample found
==============================  ==============  ==================================================================
``link_training_as_written``    link_live       The host aligns on the adapter's first training word and sends
                                                blocks at once. The adapter's search fails on them, and from then
                                                on the link cannot come up (liveness "link comes up", 172 states).
``link_no_aligned_timeout``     link_live       After a drop of the upstream lanes the host's search fails on the
                                                adapter's last block word. The adapter aligns on the host's
                                                training, and its hold ends before the host's search has started
                                                again. Both ends then wait for good (liveness "link comes up",
                                                6,985 states).
``link_up_no_repair``           link_up_live    The host never adds the lost words to its grant. A 1-word frame in
                                                a bad upstream block is dropped, and one word of grant is lost for
                                                good (liveness "all credit returns", 113,224 states, 23 s).
``link_locator_waits_reset``    link_reset      The locator holds a record start for port 0 while port 0 is held
                                                in reset. The downstream FIFO fills and no rule can fire
                                                (deadlock, 3,212 states).
``link_count_inside_block``     link_down       A 2-word record for port 1 ends in word 0 of the block that
                                                carries port 1's count. The count includes it, the locator adopts
                                                it and then commits the record again, and the host sees 4 words of
                                                credit for a 2-word buffer (invariant "host port credit within the
                                                buffer", 3.8 M states, 40 s).
``link_repair_against_reads``   link_up         The host compares ``spent`` with the words its software has read,
                                                so words still in its buffer are freed again (assertion "spent
                                                count behind the host's count", 56,411 states, 1 s). Other runs
                                                report the invariant "adapter grant within the host buffer".
``commit_unchecked_block``      commit          A good report for block ``m`` commits a record that ends in word 0
                                                of block ``m + 1``, and block ``m + 1`` is bad (assertion "record
                                                with a word in a bad block committed").
``commit_keep_current``         commit          A bad report leaves the record in progress alive, and the next start
                                                finds a record open with no damaged word since the discard
                                                (assertion "record start inside a record").
==============================  ==============  ==================================================================

Every planted fault was reported as caught. The liveness checks fail on the
three link faults above that break training or credit return, and the
deadlock check on the locator fault.
