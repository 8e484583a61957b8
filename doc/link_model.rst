Link protocol models
--------------------

The credit, block and training rules of the interface note are checked in two
Murphi models with rumur before the link RTL is relied on. ``make model``
generates, compiles and runs every configuration and then every planted
fault. It fails on an error, an incomplete run, a run past 300 s or a planted
fault that is not caught. ``make -C model/murphi`` runs only the
configurations and ``make -C model/murphi mutants`` only the planted faults.
Models are generated and compiled in parallel, and the checkers run one at a
time. rumur comes from the Debian package of that name, and its C is compiled
with ``-O2 -mcx16``.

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
* blocks of two words, block counter modulo 2, lock lost after two bad blocks
  in a row
* credit counts modulo 8, register counts modulo 4, one register request outstanding
* a host receive buffer of three words
* a downstream FIFO of three entries and a commit queue of three records

Faults are unbounded in number: a bad block (with the port or the length of a
header in it damaged, or neither), a loss of lock in either direction, the
far-lock time-out, a port reset, asserted and released, or held for good, a
reset of our receiver by ``RESET[8]`` and a stop of its forwarded clock. A
word that a state does not expect (a start inside a record, a continuation
outside one, fill inside one) is an error unless a damaged word was taken
since the last discard.

The checks are:

* no buffer overrun: a record that reaches commit never found its transmit buffer
  full, the host receive buffer never takes more than its size, and the credit
  seen by either sender never exceeds the buffer behind it
* data: a committed record has no word in a bad block, and a record is missing
  or out of order only after a discard, a loss of lock or a port reset
* block check: an undamaged block that follows the last good one with no
  block lost between is checked good, and a block after lost blocks is
  checked bad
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

A transmitter turns to training or back at any word, not only at the end of
a 16-word sequence or a 32-word block.

Block check and lock
~~~~~~~~~~~~~~~~~~~~

Both receivers check blocks as the link receiver does since commit 3f759f7.
A block is good when it is undamaged and its counter equals the receiver's
expected counter plus one. The expected counter is the counter of the last
good block, and it moves on by one at every bad block, so one bad block does
not fail the blocks after it. A receiver has no expected counter until its
first good block after a search. The counter field of a bad block is taken as
damaged, so a receiver that reads it goes wrong in the model.

An aligned receiver does not check the block in which it finds the sync,
because the receiver finds the sync in that block's word 4. It locks on the
second good block in a row after that one. While aligned, the model applies
each check at the block's last word. A training word loses the sync, and the
block in which the sync is found again clears the expected counter, as the
link receiver clears ``have_counter`` since commit 19cf3af. The next good
block then sets it again. While locked, each check completes
after word 0 of the next block, and its report follows that word as before.
Lock is lost after ``BADRUN`` bad blocks in a row, and the last bad report
serves as the lock-loss report.

Receiver reset and clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our receiver can be reset by ``RESET[8]`` while it is aligned or locked, or by
the clock monitor after its forwarded clock stops. Either reset returns it to
searching, empties the downstream FIFO and writes a lock-loss report, as the
link receiver does since commit 336877b. The report is written in the same
step as the reset. The receiver writes nothing else before it relocks, which
takes far longer than the FIFO's reset handshake, so no interleaving is lost.

A stopped clock is taken while our receiver is locked. The receiver then
misses the host's words and keeps showing lock, so our transmitter keeps
sending the lock flag and the host goes on starting records. Three outcomes
follow:

* The clock returns after exactly one block of words, below the monitor's
  1 us. The sync is still in step. The block under way joins two blocks and is
  bad, or, if the gap began at a block boundary, the last block's check
  fails because its CRC travelled in the lost block. Every block after the
  gap carries a counter one ahead of the expected one and fails until lock is
  lost.
* The clock returns after any other number of words or after training. The
  sync is missing, lock is lost and a lock-loss report is written.
* The monitor resets the receiver, with the lock-loss report above.

The words that our receiver forwards after a gap count as damaged, because
their blocks will fail, so the locator may see framing errors there.

Pipeline model (``commit.m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locator is modelled cycle by cycle with one FIFO entry per core cycle and
two stages. The read stage parses headers and owns the record in progress,
the write pointers, the commit queue tail and the block mark (the tail at the
last block start). The write stage owns the commit pointers, the accounted
counts and the queue head, and writes the buffer words. Both stages see the
registers as they were at the clock edge. There is no bypass, and the only
stall is described below.

At a good report the write stage adopts the host's count for the report's
port and then commits the queue up to the mark, each record adding its cost.
Records for a port in reset are discarded and accounted there. A bad report
is handled in the read stage: the write pointers return to the commit
pointers, the record in progress is dropped and the queue is emptied up to the
tail. The link receiver may write a lock-loss report in any cycle, also right
behind a block report, after a lost lock or a reset. The model offers one in
every cycle. The record that the host had under way is then cut, the report of
the last block never comes, and the stream starts again at a block start. A
bad report waits one cycle while the write stage holds a good report, as the
Link section states ("waits for the commits ahead of it"). This is the only
stall in the model. Without it the read stage moves the write pointers back to
commit pointers that the good report is still moving (``commit_loss_no_wait``
below).

The checks are that the MAC reads only words of committed good records,
that every commit continues exactly at the commit pointer, that the write
pointer never passes the released pointer by more than the buffer, that the
host credit never exceeds the buffer, and the credit liveness of the message
model. Sizes are two ports, two buffer words, a commit queue of four and
records of cost 1 or 2.

Configurations and results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole message model does not finish in ten minutes, and rumur's liveness
proof runs on one thread at about 10,000 states a second. We therefore run
four small configurations exhaustively, with liveness and deadlock checks,
and four larger ones with rumur's depth bound. A bounded run explores every
state within the stated number of steps from power-up and checks only the
invariants and assertions. Lock now takes two checked blocks after an
unchecked one at each end, so the bounds were raised to keep records and
faults within reach.

======================  ====================================================  =====  =========  ========  =====
Run                     Content                                               Bound  States     Rules     Time
======================  ====================================================  =====  =========  ========  =====
``link_live``           training and lock from both ends unlocked, far-lock   none   65,872     184,564   6 s
                        bursts, drops taken from the link up, no records
``link_up_live``        frames up, bad upstream blocks, a host buffer of two  none   195,224    556,700   17 s
                        words, no downstream records, no drops, no lock loss
                        on bad blocks
``link_reset``          frames down to two ports of two words, port 0 reset   none   456,388    1.72 M    58 s
                        and released or held for good, no damage, no drops
``link_restart_live``   frames down to one port of two words, one             none   271,176    850,772   18 s
                        ``RESET[8]`` or one clock stop per run, no damage,
                        no drops
``link_down``           frames down, bad blocks, drops at any time, resets    40     2,319,299  9.51 M    48 s
                        of port 0, two buffer words per port
``link_restart``        frames down, bad blocks, ``RESET[8]`` and clock       44     2,047,709  7.49 M    41 s
                        stops at any time, two buffer words per port
``link_up``             frames and responses up, bad blocks, drops at any     46     324,183    1.14 M    5 s
                        time, a host buffer of two words
``commit``              locator pipeline with bad blocks, damaged headers,    20     4,180,908  17.6 M    35 s
                        port resets and lock-loss reports in any cycle
======================  ====================================================  =====  =========  ========  =====

At commit a1d18cf, whose RTL is that of release 2.0.2, ``make model
THREADS=4`` from a clean build folder beside place-and-route runs passed
in 6 min 2 s with rumur 2025.02.02: the eight runs end without error
(``link_live`` 65,872 states, ``link_up_live`` 195,224, ``link_reset``
456,388, ``link_restart_live`` 271,176, ``link_down`` 2,757,763,
``link_restart`` 2,367,918, ``link_up`` 361,151, ``commit`` 5,399,930)
and all 16 planted faults are caught.

At commit e3baac2, whose RTL is that of release 2.0.1, ``make model
THREADS=12`` from a clean build folder passed in 4 min 18 s with rumur
2025.02.02: the eight runs end without error (``link_live`` 65,872 states,
``link_up_live`` 195,224, ``link_reset`` 456,388, ``link_restart_live``
271,176, ``link_down`` 2,552,119, ``link_restart`` 2,023,801, ``link_up``
385,487, ``commit`` 5,280,891) and all 16 planted faults are caught. The
four full runs reach the same states as at commit 211d55f; the bounded
runs' counts move with the thread count.

At commit 211d55f, whose models and RTL are those of release 1.0, ``make
model THREADS=3 JOBS=1`` from a clean build folder beside place-and-route
runs passed in 17 min 12 s: the eight runs end without error (``link_live``
65,872 states, ``link_up_live`` 195,224, ``link_reset`` 456,388,
``link_restart_live`` 271,176, ``link_down`` 2,689,799, ``link_restart``
2,880,985, ``link_up`` 264,971, ``commit`` 5,626,213) and all 16 planted
faults are caught.

The table's figures are from ``make model THREADS=8 JOBS=2`` at commit 297b9d3, from
a clean build folder on a shared machine with a load average of 15 to 25. No
error was found in any run. The whole target took 10 min 50 s, of which the
eight runs took 228 s, the planted faults 62 s and the rest generation and
compilation two at a time. Clearing the counter at a new sync and dropping the
``stale`` flag left ``link_live`` with 65,872 states, against 103,160 at
commit fbcd716. The bounded runs are multi-threaded and their state
counts vary by a few percent from run to run.

The lock rule of the interface note is checked after a lost sync in every
run. Up to commit 078cef4 the runs let an aligned receiver fail blocks after
a lost sync, and a run of its own, ``link_lock_rule`` (``link_live`` with the
rule checked there), was a known miss (see Findings). That run is now the
same as ``link_live`` and was removed, so no known miss is left. The
Makefile still fails a listed known miss that stops failing, or fails on
another error.

In ``link_live`` a drop is allowed only while the link is up. A drop from any
other state would let the checker leave a stuck state through the fault, and
the liveness check would then pass for the wrong reason. For the same reason
``link_restart_live`` takes one link fault per run (``FAULT_LIMIT=1``), so the
states after it have no fault left to leave by. With both faults taken from
the link up and no limit, ``link_bad_blocks_keep_lock`` passed, because a reset
from a locked link with failing blocks cleared the stuck state.

Left out of the runs
~~~~~~~~~~~~~~~~~~~~

* The timers have no durations, so the 1 ms bound on reaching lock after a
  drop is not checked. Only the order of the timers is modelled.
* A failed search starts again on the next training word. The RTL finishes
  its sweep first, up to 80 us later.
* Because a transmitter can switch at any word, the two ends can never align
  within the same training period in the model. On the board that narrow case
  can let the no-hold rule succeed.
* Credit return is checked with upstream damage, with port resets and with
  one ``RESET[8]`` or clock stop, each alone. Downstream damage and drops are
  covered only by the bounded safety runs.
* ``LAG`` is 0 in every run, so the locator takes each entry at once. A
  configuration with the FIFO lag did not finish in 15 minutes. The FIFO that
  a reset empties therefore holds no entry in any run, and entries dropped
  unread by the FIFO's reset are not checked.
* No run combines frames in both directions with register traffic.
* Pause and downstream FIFO overflow are left out. The FIFO never fills in the
  model, and the rate argument of the budgets covers it.
* Blocks are lost without a loss of lock only through a stopped forwarded
  clock, and by exactly one block. The counter runs modulo 2, so a gap of two
  blocks would not show. A second gap is not taken before the first one has
  cost the lock.
* Lock is lost after two bad blocks in a row, where the receiver takes four.
  ``link_up_live`` takes no lock loss on bad blocks (``BADRUN=0``), so that a
  relock cannot be its way out of a stuck state.
* The sync and the lock need three blocks in the receiver. The model has no
  sync field, so a damaged block never loses the sync, and a sync is lost
  only on training.
* ``RESET[8]`` is taken only while our receiver is aligned or locked, and a
  stopped clock only while it is locked. ``link_restart_live`` takes one of
  them per run and has one port. With two ports and both faults from the link
  up, its liveness proof did not finish in 300 s (4.5 M states).
* Port resets are combined with link resets and clock stops in no run, and
  ``link_down`` resets port 0 only.
* The host's receiver checks blocks as ours does, and it is never reset and
  never loses its clock.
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
* The counter field of a bad block is read as damaged. The receiver reads no
  field of a bad block, so this costs nothing, and a receiver that takes the
  next expected counter from a bad block fails the check on the block after.
* The lock-loss report after a reset is written in the step of the reset.
  The FIFO's reset handshake takes a few core cycles, and the receiver cannot
  relock in that time, so the report is always the first entry after the
  reset.
* After a stopped clock has cost one block, the forwarded words count as
  damaged until lock is lost. The locator then accepts framing errors in them,
  as it does after a bad block.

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

After a clock gap of one whole block, only the loss of lock after bad blocks
in a row brings the link back. Every later block fails its counter check, and
a receiver that kept its lock on them would carry no record again
(``link_bad_blocks_keep_lock``). The counter check and the lock loss after
four bad blocks are therefore both needed for a gap that leaves the sync in
step.

A lock-loss report can come right behind a good report, and it must wait
until that report's commits are done, as the Link section states. The
pipeline model needed this one stall (``commit_loss_no_wait``). Without the
lock-loss report after a reset, the locator keeps the record that the reset
cut and the records whose report was lost, as before commit 336877b, and the
first entries after the relock break them (``link_no_restart_report``,
``commit_no_loss_report``).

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

The link receiver kept its expected counter across a lost sync while it was
aligned, and it counts only the blocks that it checks. After the sync was
found again, the block that holds it went unchecked, so every later block
failed its counter check by the same offset and lock waited for the 400 us
aligned time-out and a new search, past the 1 ms retrain of the
specification. A run that checked the lock rule of the interface note after a
lost sync failed on a far-lock burst from the host ("undamaged block checked
bad"). Since commit 19cf3af a sync found again while aligned clears
``have_counter``, and the interface note says that the first block checked
after the sync sets the counter. The model does the same, the rule is checked
in every run, and ``link_counter_kept_after_resync`` restores the old
behaviour and is caught.

The top-level case ``resync_while_aligned`` drives this sequence in the RTL.
After a downstream drop it corrupts the host's blocks from the third on, so
our receiver has taken a counter but cannot lock, until the host's far-lock
time-out sends 16 us of training. Our receiver must lock within eight blocks
of the training's end. At commit bbe98e8 (seed 1) it locked 0.920 us after
the training ended and 315.7 us after the drop. With the receiver of commit
078cef4 the case fails (``runs/design_review_cases.md``).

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
``one_bad_block_locked``       Link locked, one block damaged in its payload, then 20 us of   ``LINK_BAD_BLOCKS`` 1, ``LINK_RETRAINS`` unchanged,
                               traffic.                                                       every later block good.
``clock_gap_one_block``        Link locked, the forwarded clock stopped for exactly 32 words  The blocks after the gap fail, lock is lost after
                               in mid-record, then traffic.                                   four, the cut records count in ``LINK_DISCARDS``,
                                                                                              and no record with a lost word is sent.
``reset_pending_records``      ``RESET[8]`` while records that ended in the last block wait   Lock-loss report first after the reset. Those
                               for its report and another record is under way.                records and the one under way count in
                                                                                              ``LINK_DISCARDS`` and are not sent, and the credit
                                                                                              returns at the first good block.
``resync_while_aligned``       Our receiver aligned with one good block checked, then 16 us   Lock within four blocks of the training's end
                               of training from the host, then blocks.                        (the case allows eight), then traffic.
``loss_behind_good_report``    A lock-loss report in the cycle after a good block report      The commits of the good report complete, the write
                               that commits records.                                          pointers return to the new commit pointers.
=============================  =============================================================  ================================================

Planted faults
~~~~~~~~~~~~~~

Each of these is a copy of a model with one change, run in the configuration
named. ``make mutants`` fails unless each run fails one of the checks (an
assertion, an invariant, a liveness property or the deadlock check). A run
that stops on a range or undefined-value error of the model is not caught.
The figures are from the run of ``make model`` at commit 297b9d3. The first
eight traces were read when the faults were planted, on the models before the
counter check was added, and only their figures were taken again. Where
several errors are reachable, the one reported can change from run to run,
because the search is multi-threaded.

====================================  =================  ======================================================================
Fault                                 Run                Counterexample found
====================================  =================  ======================================================================
``link_training_as_written``          link_live          The host aligns on the adapter's first training word and sends blocks
                                                         at once. The adapter's search fails on them, and from then on the link
                                                         cannot come up (liveness "link comes up", 172 states).
``link_no_aligned_timeout``           link_live          After a drop of the upstream lanes the host's search fails on the
                                                         adapter's last block word. The adapter aligns on the host's training,
                                                         and its hold ends before the host's search has started again. Both
                                                         ends then wait for good (liveness "link comes up", 16,005 states).
``link_up_no_repair``                 link_up_live       The host never adds the lost words to its grant. A 1-word frame in a
                                                         bad upstream block is dropped, and one word of grant is lost for good
                                                         (liveness "all credit returns", 194,856 states, 21 s).
``link_locator_waits_reset``          link_reset         The locator holds a record start for port 0 while port 0 is held in
                                                         reset. The downstream FIFO fills and no rule can fire (deadlock,
                                                         16,214 states).
``link_count_inside_block``           link_down          A 2-word record for port 1 ends in word 0 of the block that carries
                                                         port 1's count. The count includes it, the locator adopts it and then
                                                         commits the record again, and the host sees 4 words of credit for a
                                                         2-word buffer (invariant "host port credit within the buffer", 854,585
                                                         states, 13 s).
``link_repair_against_reads``         link_up            The host compares ``spent`` with the words its software has read, so
                                                         words still in its buffer are freed again (assertion "spent count
                                                         behind the host's count", 82,305 states, 2 s). Other runs report the
                                                         invariant "adapter grant within the host buffer".
``commit_unchecked_block``            commit             A good report for block ``m`` commits a record that ends in word 0 of
                                                         block ``m + 1``, and block ``m + 1`` is bad (assertion "record with a
                                                         word in a bad block committed").
``commit_keep_current``               commit             A bad report leaves the record in progress alive, and the next start
                                                         finds a record open with no damaged word since the discard (assertion
                                                         "record start inside a record").
``link_counter_kept_after_bad``       link_down          A bad block leaves the expected counter where it was, as before commit
                                                         3f759f7, and the next undamaged block fails its counter check
                                                         (assertion "undamaged block checked bad", 11,596 states).
``link_counter_kept_after_resync``    link_live          A sync found again while aligned keeps the expected counter, as
                                                         before commit 19cf3af. The trace runs through the adapter's aligned
                                                         time-out and its new training, and the first block that the host's
                                                         receiver checks after the sync fails (assertion "undamaged block
                                                         checked bad", 3,381 states).
``link_counter_from_bad_block``       link_down          The expected counter is taken from the counter field of a bad block,
                                                         which is damaged, and the next undamaged block fails (assertion
                                                         "undamaged block checked bad", 22,745 states).
``link_counter_unchecked``            link_restart       The counter is not compared. The forwarded clock stops for one block,
                                                         and the first block after it is checked good (assertion "block after
                                                         lost blocks checked good", 14,649 states).
``link_bad_blocks_keep_lock``         link_restart_live  Bad blocks in a row never cost the lock. After a one-block clock gap
                                                         every block fails by its counter, the receiver stays locked, and no
                                                         record is committed again (liveness "all credit returns", 281,740
                                                         states, 23 s).
``link_no_restart_report``            link_restart_live  No lock-loss report after a reset, as before commit 336877b.
                                                         ``RESET[8]`` falls while a 2-word record is under way. After the
                                                         relock the locator still holds it and meets fill with no damaged word
                                                         since the last discard (assertion "record cut by fill", 137,707
                                                         states, 1 s).
``commit_no_loss_report``             commit             The stream starts again after a lock loss with no report. The
                                                         locator's open record meets the fill of the new block (assertion
                                                         "record cut by fill", 338 states).
``commit_loss_no_wait``               commit             A lock-loss report right behind a good report does not wait. The read
                                                         stage moves the write pointer back to the old commit pointer while the
                                                         write stage commits past it (invariant "commit pointer inside the
                                                         written words", 2,115 states).
====================================  =================  ======================================================================

Every planted fault was reported as caught. The liveness checks fail on the
four link faults above that break training or credit return, and the
deadlock check on the locator fault.
