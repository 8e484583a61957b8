Link protocol models
--------------------

The credit, block and training rules of the interface note are checked in two
Murphi models with rumur before the link RTL is relied on. ``make -C
model/murphi`` generates, compiles and runs every configuration and fails on
an error, an incomplete run or a run past 300 s. ``make -C model/murphi
mutants`` plants known faults and fails unless each one is caught.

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
header in it damaged, or neither), a loss of lock in either direction at any
word, the far-lock time-out and a port reset, asserted and released, or held
for good. A word that a state does not expect (a start inside a record, a
continuation outside one, fill inside one) is an error unless a damaged word
was taken since the last discard.

The checks are:

* no buffer overrun: a record that reaches commit never found its transmit buffer
  full, the host receive buffer never takes more than its size, and the credit
  seen by either sender never exceeds the buffer behind it
* data: a committed record has no word in a bad block, and a record is missing
  or out of order only after a discard, a loss of lock or a port reset
* no leak and no deadlock (liveness, from every state): the link comes up, and
  a state is reachable in which nothing is in flight, every buffer is empty and
  the host sees 3 words for every port, no register request outstanding, and
  the adapter sees the whole host buffer

Counts are shifted after every step so that one member of each chain of
related counts is zero. The protocol uses counts only through differences, so
this loses no behaviour and removes one stored copy of each state per offset.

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

The full message model did not finish in ten minutes (112 million states
seen, before the word-time skew and the time-out assumption below were added),
and the pipeline model with three buffer words passed 200 million states in
30 minutes. Both are therefore run in parts, with rumur's depth bound. The bounded
parts explore every state within the stated number of steps from power-up,
and for them the liveness properties are not checked.

=============  =========================================================  =====  ===========  =======  =====
Run            Content                                                    Bound  States       Rules    Time
=============  =========================================================  =====  ===========  =======  =====
``link_live``  training and lock from both ends unlocked, register        none   12,490       27,545   1 s
               traffic, liveness
``link_down``  frames down, bad blocks, losses of lock, port resets,      30     11,450,168   53.7 M   92 s
               two buffer words per port
``link_up``    frames and responses up, bad blocks, losses of lock,      30     369,045      1.18 M   2 s
               a host buffer of two words
``commit``     locator pipeline with bad blocks, damaged headers and      20     2,836,104    10.7 M   7 s
               port resets
=============  =========================================================  =====  ===========  =======  =====

No error was found in any run. Times are on 15 threads of a shared machine.

Left out of the runs
~~~~~~~~~~~~~~~~~~~~

* The liveness properties (no leak, no deadlock) are checked only in
  ``link_live``, which has no faults. Credit return after bad blocks and resets
  is covered only by the safety checks within the bounds above.
* ``LAG`` is 0 in every run, so the locator takes each entry at once. A
  configuration with the FIFO lag was started and did not finish in 15
  minutes.
* No run combines frames in both directions with register traffic.
* Pause and downstream FIFO overflow are left out. The FIFO never fills in the
  model, the rate argument of the budgets covers it.
* A lost block is a loss of lock. The block counter is re-based at lock, so a
  counter gap is never seen inside a locked run.
* The far-lock time-out fires only while the far receiver is not locked,
  because 100 us is far longer than a lock flag takes to arrive.
* A host that restarts is not modelled.
* Block lock is taken on one good block, and lock is lost on a loss event, not
  after four bad blocks.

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

Findings
~~~~~~~~

The training rule as written deadlocks. Both receivers start searching and
both ends send training. The adapter's receiver aligns first, so the adapter
sends blocks. The host's receiver is still searching and can align only on
training, which never comes again. The adapter's receiver is aligned and sees
only training, which gives it no block lock, and the far-lock time-out applies
only to a locked receiver. The ``link_live`` run with the rule as written
reports that no state with both ends locked is reachable.

We propose this change to the Lock and training rules of the interface note:

* Word 15 of the training sequence is ``0xA`` while the sender's receiver is
  aligned or locked, and ``0x5`` while it is searching. ``0xA`` keeps word 13
  the only run of four ones on a lane.
* A transmitter sends training while its receiver is searching, or while its
  receiver is aligned and the last words it received were training with word
  15 at ``0x5``. Otherwise it sends blocks.

The model includes this change. Its other rules hold as written.

The rule "a block is good when ... its counter follows the previous good
block's" must be read from the block that gave lock. Read across a loss of
lock, no block after the loss would be good and lock would never return. We
propose the wording "follows the previous good block's since block lock was
found".

The interface note does not say when a discarded record is accounted. The
decision above (at the good report, never on sight) is needed for the bound on
credit, and we propose to add it to the Credits section.

Three failing cases of the plan are covered as follows:

* A damaged upstream block loses port-to-host credit for good unless the
  adapter sends its cumulative ``spent`` and the host returns the difference.
  ``link_up`` checks that the repair never grants more than the host buffer.
  That the credit does come back is a liveness property and was not checked
  with damage (see above).
* A port in reset must not block the locator. In both models the locator
  never waits for a port, and records for a port in reset are discarded and
  accounted at their good report. ``link_down`` and ``commit`` include resets
  asserted in mid-record and held for good, within their bounds.
* The lost-word repair must compare the host's count only against records that
  end before the block starts. ``link_count_inside_block`` and
  ``link_repair_against_reads`` below are the two ways of breaking this, and
  both overrun.

Testbench cases
~~~~~~~~~~~~~~~

=============================  =============================================================  ================================================
Case                           Sequence                                                       Expected outcome
=============================  =============================================================  ================================================
``train_adapter_first``        Power-up with both ends searching. The adapter's receiver      Both ends locked and carrying records within
                               aligns 50 us before the host's.                                1 ms.
``train_host_first``           As above with the host's receiver first.                       As above.
``relock_counter``             Lock loss in mid-traffic, while the host keeps counting        Lock returns. The first block after lock is
                               blocks. Then 20 us of traffic.                                 good and every later one too.
``count_at_block_edge``        A 2-word record whose last word is the first word of a         ``limit_c`` never exceeds ``sent_c`` + 1024, no
                               block, for the port of that block's count, then fill.           ``TX_OVERFLOW``.
``bad_block_repair``           One bad block holding the end of one record and the start of   ``LINK_DISCARDS`` 2, credit of both ports back to
                               the next, both for the same port, then fill for 8 blocks.     1024 words less ``held_c``.
``damaged_header_reset``       Port 1 in reset, a bad block whose header names port 1 for a   Port 1 gains no credit, port 0 gets its words
                               port 0 record, then release port 1 and fill its buffer.        back at its next count, no overrun.
``report_after_block_start``   A record ending in word 0 of block ``m + 1`` and block         The record is discarded, nothing from a bad
                               ``m + 1`` bad while block ``m`` is good.                      block reaches a port.
``bad_report_with_start``      A bad report followed at once by a new record start.           The new record is committed at the next good
                                                                                              report and its words follow the commit pointer.
``up_repair``                  Upstream bad block with the host's software holding 2 words    Grant after the next good block equals the lost
                               of earlier records.                                            words only. Host buffer never overruns.
``reset_in_record``            Port reset asserted in the middle of a record for that         ``TX_DISCARDS`` counts it, no word of it is sent,
                               port, released before the record ends.                        credit returns.
=============================  =============================================================  ================================================

Planted faults
~~~~~~~~~~~~~~

Each of these is a copy of a model with one change, run in the configuration
named. ``make mutants`` fails unless each run reports an error.

=============================  ===========  ==================================================================
Fault                          Run          Counterexample found
=============================  ===========  ==================================================================
``link_count_inside_block``    link_down    A 2-word record for port 1 ends in word 0 of the block that
                                            carries port 1's count. The count includes it, the locator adopts
                                            it and then commits the record again, and the host sees 4 words of
                                            credit for a 2-word buffer (invariant "host port credit within the
                                            buffer", 30 steps, 4.8 M states, 34 s).
``link_repair_against_reads``  link_up      The host has read 1 of its received words and holds none. The next
                                            good block's ``spent`` is compared with the words read, so the
                                            words still in flight are freed and the adapter's grant reaches 3
                                            for a 2-word buffer (invariant "adapter grant within the host
                                            buffer", 29 steps, 106 k states, 1 s).
``link_training_as_written``   link_live    The adapter's receiver aligns on the host's first training word and
                                            the adapter sends blocks, while the host's receiver still searches.
                                            Neither end can move on (liveness "link comes up", 31 states).
``commit_unchecked_block``     commit       A good report for block ``m`` commits a record that ends in word 0
                                            of block ``m + 1``, and block ``m + 1`` is bad (assertion "record
                                            with a word in a bad block committed", 6 steps).
``commit_keep_current``        commit       A bad report leaves the record in progress alive, and the next start
                                            finds a record open with no damaged word since the discard
                                            (assertion "record start inside a record", 7 steps).
=============================  ===========  ==================================================================

Each planted fault was run once through ``make mutants``, and every one was
reported as caught. The liveness checks were shown to fail only through the
training fault, because the bounded runs drop them.
