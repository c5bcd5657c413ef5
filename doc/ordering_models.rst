Ordering models
===============

The release order of Nabarlek-SEQ is model-checked in Murphi at the smallest
size at which requests collide. The message model follows words between the
lanes and the partitions and checks the release rule, credits, the apply and
the shard mask. The pipeline model steps one event queue and the merge head
cycle by cycle. ``make model`` runs both through ``model/run.sh``, which
needs the Debian package ``rumur`` and writes into ``build/model/``.

Results
-------

Both models pass with the rules in the Findings section below. The message
model runs with rumur's stuttering deadlock check and the pipeline model with
its liveness properties.

===================  ==========  ===========  =========  ==========  ======
model                states      rules fired  1 thread   2 threads   result
===================  ==========  ===========  =========  ==========  ======
ordering_messages    2,492,432   12,077,598   86 s       46 s        pass
ordering_pipeline    5,428       61,896       1 s        1 s         pass
===================  ==========  ===========  =========  ==========  ======

Every finding below was a counterexample when it was found. To make sure that
the checks bite, we ran the final models again with one rule at a time put
back as the specification stated it (M4, P1, P2, P3 and the tie break). Each
of these runs fails.

Message model
-------------

``model/ordering_messages.m`` has two shards, two partitions and queues two
entries deep. Each engine sends events and heartbeats in its own order. A lane
checks order against its reference, routes an event by ``PART_BASE``, spends
a credit, and holds an event that it cannot send while its timestamp goes out
as a watermark beat. Each partition keeps a seen bit and a watermark per shard
and releases by the rule of the Nabarlek-SEQ interface specification, Release
order. An apply records ``T_latch``, drains the lanes and switches the bases
as in the specification's Apply section. Two base sets alternate at each
apply, ``PART_BASE`` (0, 1) and (0, 2), so instrument 1 moves between the
partitions. The shard mask may be written twice in a run.

We bound timestamps rather than wrap them. Events carry 0 or 1, and a
heartbeat at 2 closes an engine's stream. Inside the 2^47 window that the
specification demands, the serial-number comparison orders exactly as a plain
comparison does, so the bound loses no ordering case. The wrap is left to the
testbench.

The checks are these:

* Order. When a partition releases (T, s), nothing that an unmasked shard can
  still deliver there is earlier in (timestamp, shard) order. That covers the
  queues, the held event and the lane's next word, which is at or after its
  reference.
* No loss. A queue never overflows and credits are conserved.
* No unexpected message. The watermark of a seen shard never moves
  backwards, and a partition never sees a mask set or cleared twice.
* No deadlock. From every state the engines may stop sending events, close
  their streams and leave the mask alone. Every such run must end with every
  queued and held event released and no apply pending. Because the mask
  writes are limited, a run cannot escape a deadlock by masking a live shard.
* The skew case of the design review, where a partition holds shard 1's
  event at ``T_latch`` while shard 0's next word is earlier when the apply
  starts, is covered (the cover property is hit 93,736 times), and every
  such state drains.

The message model leaves out:

* The snapshot lane, snapshot mix, stamping, return buffers and publishing.
* The credit loop latency (a credit returns at the release) and
  ``lane_pause``, which the pipeline model covers.
* The spine. A lane word reaches both partitions in the step in which it is
  sent. M1 to M3 below were found in earlier versions with up to two words in
  flight from each lane to each partition, which ran for more than 15 minutes
  without finishing.
* Resets, ECC errors and backward timestamps, which ingress drops before they
  reach any state of this model.
* The latency of ``part_idle`` to the top, which sees the queues directly.

Pipeline model
--------------

``model/ordering_pipeline.m`` steps the event queue of shard 0 and the merge
head against shard 1, whose queue is a single bypass entry. The queue has a
write buffer of 2, a single-port SRAM of 6 with a read latency of one cycle,
and a prefetch of 3 (head, next and one more). In each cycle the model does
these steps in order:

#. The merge releases at most one head from the registered heads and
   watermarks.
#. A credit popped in the previous cycle reaches the lane.
#. A read issued in the previous cycle lands in the prefetch.
#. The SRAM port reads when the SRAM holds a word and the prefetch has room,
   unless the write buffer is full and a word arrives for it, in which case
   it writes. Otherwise a waiting buffer word is written.
#. While the SRAM and its read are empty, the buffer feeds the prefetch
   directly, and an arriving word goes straight to the prefetch when the
   buffer is empty too.
#. ``lane_pause`` is high when the queue will hold ``PAUSE_WORDS`` words or
   more after the cycle, counting the buffer, SRAM, read and prefetch.
   ``PAUSE_SLACK`` (4 in the model) more words may arrive after it rises.
#. The watermark of each shard is written in the cycle in which the queue
   takes the word.

The RTL pauses at 7 words, with a prefetch of 8, and the model at
``PAUSE_WORDS`` = 5, with a prefetch of 3. The model's pause therefore rises
only once two words wait behind the prefetch, while the RTL's rises with a
prefetch entry still free.

The checks are no overflow of any buffer, pops in arrival order, release order
between the two shards, credits equal to the free capacity, and two liveness
properties: every queued event can still be released, and a spilled queue can
return to bypass.

The pipeline model leaves out the snapshot queue, ECC correction on the read
path (a discarded word returns its credit like a pop), the seen bits (both
shards start seen at 0) and the merge of more than two shards.

Findings
--------

The rule stated with each finding was adopted, and the models pass with all
of them. The RTL must follow these rules, and
the interface specification is to take them in.

M1. The mask travels with the lane words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``cfg_shard_mask`` applied as a register in the partition, a word sent
before the unmask, or while the shard was masked, can reach the partition
after the partition has cleared the mask. A masked lane loads its reference
unchecked, so the watermark falls.

#. Shard 0 sends a heartbeat at 2.
#. Shard 0 is masked and sends a heartbeat at 0.
#. Shard 0 is unmasked while both words are still on the spine.
#. Partition 0 takes the heartbeat at 2, then the one at 0. The watermark of
   a seen, unmasked shard falls from 2 to 0.

Rule: a change of ``SHARD_MASK`` reaches each partition in order with the
words of that lane. The top delays ``cfg_shard_mask`` to each partition by the
lane data's own number of stages to that partition.

Bench case: shard 0 sends a heartbeat at ``T + 2`` in cycle c. The mask is
set so that it reaches ingress in cycle c + 1, shard 0 sends a heartbeat at
``T`` in cycle c + 2, and the mask is cleared so that it reaches ingress in
cycle c + 3. Shard 1 sends events at ``T + 1`` into both partitions in cycle
c + 4, and shard 0 then sends an event at ``T + 1`` into both partitions. In
each partition shard 0's event must be published before shard 1's event.

M2. An unmask waits for the shard's queue to empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shard that returns from a mask starts from a fresh reference and may be
earlier than the events it left queued. The release rule skips a shard whose
queue is not empty, so it releases another shard's event ahead of the
returning shard's new and earlier event.

#. Shard 0 sends an event at 2 and shard 1 an event at 0, both to
   partition 1.
#. Shard 0 is masked and unmasked. Its event at 2 is still queued.
#. Shard 0 sends an event at 0, the first word after the unmask.
#. Partition 1 releases shard 1's event at 0, since shard 0's queue is not
   empty. Shard 0's event at 0 arrives after it and should have gone first.

Rule: a partition applies the unmask of shard ``r`` only once ``r``'s queue
there is empty. Until then ``r`` counts as masked in that partition (M4
applies to its head). Its watermark is tracked from the first word after the
unmask (M6).

Bench case: shard 1 sends an event at ``T`` to partition 1 and no further
words. Shard 0 sends an event at ``T + 2`` to partition 1, and shard 0 is
masked and unmasked while that event is queued. Shard 0 then sends an event
at ``T``, and shard 1 a heartbeat at ``T + 3``. Shard 0's event at ``T + 2``
may leave first, but shard 1's event at ``T`` must be published after shard
0's event at ``T``.

M3. A held event loads the reference at an unmask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event held by a masked lane (during an apply, for example) leaves after
the unmask. The lane is unseen then, so its next word loads the reference
unchecked and can be earlier than the held event, which a partition may
already have released.

#. Shard 1 is masked. Shard 0 sends an event at 2 to partition 1, which
   releases it.
#. An apply starts with ``T_latch`` = 2, and shard 0 sends a heartbeat at 3.
#. Shard 1 sends an event at 1, which its lane holds for the apply.
#. Shard 1 is unmasked, the apply switches, and the held event goes to
   partition 0, which releases it.
#. Shard 1's lane is still unseen, so a next word at 0 would be accepted and
   published after the event at 1.

Rule: when a lane is unmasked while it holds an event, the held event's
timestamp loads the reference and sets the seen bit, as the first word after
the unmask.

Bench case: mask shard 1, write APPLY, and send shard 1 an event at ``T``.
Unmask shard 1, let shard 0 send a heartbeat past ``T_latch``, and wait for
``STATUS.APPLY_PENDING`` to clear. Shard 1 then sends an event at ``T - 1``,
which must be dropped and counted in ``INGRESS_DROP_ORDER[1]``.

M4. A masked shard's head does not wait for watermarks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``T_latch`` covers only seen, unmasked shards, and a masked shard loads its
reference unchecked, so its queued events can be later than ``T_latch``. A
live lane drains on its first word past ``T_latch``. When that word is an
event, the lane holds it, and its watermark stops there. A masked event later
than that watermark then never leaves, and the apply never completes.

#. Shard 0 sends an event at 0 and shard 1 an event at 1, both to
   partition 1.
#. Shard 1 is masked, and an apply starts with ``T_latch`` = 0.
#. Shard 0 sends an event at 1, which its lane holds, with a watermark of 1.
#. Partition 1 releases shard 0's event at 0. Shard 1's event at 1 waits for
   shard 0's watermark to pass (1, 1), which it never does.

Rule: when the smallest head belongs to a shard that the partition counts as
masked, it is released without the watermark check. A masked shard's events
are still merged by timestamp, but they are not ordered against the events
that arrive after them.

Bench case: partition 1 receives shard 0's event at ``T`` and shard 1's event
at ``T + 1``. Mask shard 1, write APPLY, and let shard 0 send an event at
``T + 1`` and then nothing. ``STATUS.APPLY_PENDING`` must clear, and shard 0's
event at ``T + 1`` must then be published through the new bases.

M5. A lane unmasked during an apply drains again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A masked lane counts as drained from the start of an apply. If it is unmasked
while the apply is pending, it holds its next event at a timestamp that may
not pass ``T_latch``, and the other partitions then wait on its watermark.

#. Shard 0 sends an event at 1 to partition 0, and shard 1 an event at 0 to
   partition 1.
#. Shard 0 is masked, and an apply starts with ``T_latch`` = 0. Shard 1
   closes with a heartbeat at 2.
#. Shard 0 is unmasked. Partition 0 releases shard 0's masked event.
#. Shard 0 sends an event at 0, which its drained lane holds, with a
   watermark of 0. Partition 1 holds shard 1's event at 0, since (0, 1) needs
   shard 0's watermark past 0.

Rule: when a lane is unmasked while an apply is pending, it is drained only
if it holds an event later than ``T_latch``. Otherwise it follows step 2 of
the apply again, sending its words up to ``T_latch`` and draining on the
first later one.

Bench case: mask shard 0, write APPLY while shard 1 has an event queued at
``T_latch``, and unmask shard 0. Shard 0 then sends an event at ``T_latch``
and a heartbeat at ``T_latch + 1``. The apply must complete, and shard 0's
event must be routed by the old bases.

M6. Words after an unmask count while the queue drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With M2 alone, a partition that still counts a shard as masked ignores the
words that follow the unmask. If the shard then goes quiet, the partition
applies the unmask with the seen bit clear and holds every release.

#. Shard 0 and shard 1 each send an event at 0 to partition 1. Shard 1
   closes with a heartbeat at 2.
#. Shard 0 is masked and unmasked. Partition 1 keeps shard 0 masked, since
   its event at 0 is queued.
#. Shard 0 closes with a heartbeat at 2, which partition 1 ignores.
#. Partition 1 releases shard 0's event and applies the unmask with shard 0
   unseen. Shard 1's event at 0 never leaves.

Rule: from the unmask marker on, a partition updates the shard's seen bit and
watermark from every word, even while it still counts the shard as masked.

Bench case: as M2, but shard 0 sends one heartbeat at ``T + 3`` right after
the unmask and then nothing. Shard 1's event at ``T`` must be published.

Watermark beats and the tie break
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model in which a lane sent its watermark beat once, when it started to
hold an event, deadlocked after a mask and unmask, because the mask clears the
partitions' seen bit and only a later beat can set it again. The beat must be
repeated in every cycle until the event leaves, as the specification says.

With the tie break weakened to "a watermark at or past T", the model fails at
once: shard 0 sends a heartbeat at 0, shard 1 an event at 0, and the partition
releases (0, 1) while shard 0 may still send an event at 0. That confirms the
rule of the interface specification, Release order.

P1. A queue's write path hides words from the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the merge counts a queue as empty when its prefetch is empty, a word still
in the SRAM or its read is invisible while the shard's watermark has already
moved past it. The trace, one line per cycle (shard 1's watermark is 0 until
it sends):

==========  =======================  ====================================
cycle       input                    queue of shard 0 after the cycle
==========  =======================  ====================================
1 to 3      shard 0 event at 1       prefetch fills by bypass
4           shard 0 event at 1       buffer 1
5           shard 0 event at 1       SRAM 1, ``lane_pause`` raised
6           shard 0 event at 1,      SRAM 2
            shard 1 event at 1
7 to 9      shard 0 event at 1       merge pops shard 0, forced writes
10          shard 0 heartbeat at 2   prefetch empty, SRAM 2, read in flight
11          none                     shard 1's event at 1 is released
==========  =======================  ====================================

In cycle 11 shard 0's watermark is 2, its prefetch is empty, and three of its
events at 1 are still in the read and the SRAM. They should go before (1, 1).

Rule: a queue counts as empty for the merge only when its write buffer, SRAM,
read in flight and prefetch are all empty. A queue that holds a word but has
no valid head blocks every release. The watermark is written in the cycle in
which the queue takes the word.

Bench case: the inputs above, scaled to the real queue. Shard 0 sends events
at ``T`` in every cycle until ``lane_pause`` stops it, shard 1 sends one event
at ``T`` after the spill, and shard 0 then sends a heartbeat at ``T + 1``. All
of shard 0's events at ``T`` must be published before shard 1's.

P2. Reads first loses words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With reads always first, the same inputs as P1 overflow the write buffer in
cycle 8: the merge pops in every cycle from cycle 7, each pop wants a read,
and the buffer never gets the port. This confirms R1 of the design review.

Rule: the write takes the port in a cycle in which the write buffer is full, a
word arrives for it, and the buffer's head cannot go to the prefetch.

Bench case: the P1 inputs with shard 1's watermark kept ahead, so that the
merge pops shard 0 in every cycle while the queue is spilled. No event may be
lost and ``QUEUE_DROP_ECC`` must stay at 0.

P3. Credits exclude the prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's queue holds 11 words (buffer 2, SRAM 6, prefetch 3). Without the
pause, credits of 9, 10 or 11 lose a word. With 9, a lane that sends in every
cycle while the merge pops in every cycle from cycle 8 fills the SRAM. The
forced writes take every read, the prefetch runs dry, and in cycle 14 a forced
write finds the SRAM full. Credits of 8 (buffer and SRAM) pass with or without
the pause. Credits of 9, 10 and 11 pass with the pause only because
``lane_pause`` stops the lane within ``PAUSE_SLACK`` words of ``PAUSE_WORDS``,
so the queue never holds more than 9 words. We do not rely on the pause for
loss.

Rule: ``QUEUE_CREDITS`` must not exceed the write buffer and SRAM entries of a
queue. The prefetch, with its read in flight, is the margin. The package value
of 257 (one write flop and 256 SRAM entries) meets this.

Bench case: a hot shard that spills its queue while the merge releases it at
one per cycle, with the lane sending whenever it holds a credit and is not
paused. After the pause falls, the queue must return to bypass with no event
lost.

Decisions
---------

These points are not stated in the specification. We chose them for the
models, and the RTL must match them or be checked again.

* A read is issued when the prefetch will have room after this cycle's pop
  and landing. The pop comes out of the single-cycle merge loop, so an RTL
  that cannot use it on time needs a fourth prefetch entry instead. That
  variant was not checked.
* The write buffer feeds the prefetch directly while the SRAM and its read are
  empty, without using the SRAM port.
* ``lane_pause`` follows the occupancy of the whole queue (step 6 of the
  pipeline model). It rises in the cycle after the occupancy first reaches
  ``PAUSE_WORDS``.
* The held event's watermark beat repeats in every cycle until the event
  leaves.

Rules for the RTL
-----------------

``event_queue``:

* Reads have priority on the SRAM port except as in P2.
* The queue reports itself empty to the merge only when its whole write path
  is empty (P1).
* ``QUEUE_CREDITS`` is at most the write buffer and SRAM entries (P3).

``merge_unit``:

* The watermark register is written in the cycle in which the queue takes the
  word, and a queue that holds a word without a valid head blocks every
  release (P1).
* The head of a shard counted as masked is released without the watermark
  check (M4).
* A shard counts as masked from its mask marker until its queue is empty
  after the unmask marker, and its seen bit and watermark follow every word
  after the unmask marker (M2, M6).

Top (``lane_ingress`` and the configuration path):

* ``cfg_shard_mask`` reaches each partition aligned with the lane data (M1).
* An unmask of a lane that holds an event loads the reference from it (M3).
* A lane unmasked during an apply is drained only if it holds an event later
  than ``T_latch`` (M5).
* A held event's watermark beat repeats until the event leaves.
