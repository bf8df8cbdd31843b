Protocol models
===============

Two Murphi models check the protocols of the translation path and the
completion merger. The miss model (model/mrt_miss.m) follows the messages
between the units that handle an L1 miss, from the park of a request to its
replay, with a descriptor command draining in between. The merge model
(model/mrt_merge.m) follows the completion merger edge by edge, with both
count macros, the per-tag flops, the forwarding registers and the completion
queue. Both are checked by rumur, an explicit-state model checker.

Running the models
------------------

``make model`` translates each model with rumur, compiles the verifier with
``-O2 -mcx16``, and runs it on two threads with a limit of five minutes. It
also makes a copy of each model with its switch turned over and requires that
copy to fail with the error below. The switched copies run on one thread, so
that they report the same counterexample on every run. The target fails if a model reports an
error, runs out of time, or if a switched copy passes. The logs are written to
build/model. The target is not run in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Switch
     - Result
     - States
     - Time
   * - mrt_miss.m
     - CREDIT_AT_ENTRY true
     - no error
     - 5,201,424
     - 96 s
   * - mrt_miss.m
     - CREDIT_AT_ENTRY false
     - deadlock
     - 936,537 at the error
     - 9 s
   * - mrt_merge.m
     - RESERVATION true
     - no error
     - 3,998,974
     - 96 s
   * - mrt_merge.m
     - RESERVATION false
     - a completion was lost on a full queue
     - 710,095 at the error
     - 4 s

Miss protocol model
-------------------

The model contains the rendezvous engine, the input register, the splitter,
the pipeline from the splitter to the L1 tag compare, the miss entries, the L2
lookup, the fetch request queue, the L1 fill port, the host interface and the
command engine. Each is
a set of rules that takes one message or makes one step. A request passes the
input register, waits in front of the splitter for its admission credit, and
is cut into segments. A segment that hits at the tag compare is sent. A
segment that misses parks its request in a free entry, and the younger
segments of that request are squashed. The entry asks L2. On a hit the line
goes to the L1 fill port. On a miss the entry fetches the line, or waits on
the entry that already fetches it. The fetch enters the request queue, and
the host sees it only once it has left the queue at the port. The fetch
response is written into L2 and then into L1, which reserves the set for every entry that the fill serves.
Each of these entries then replays its request through the splitter ahead of
new requests.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size in the model
   * - miss entries
     - 2
   * - requests
     - 3, each of 1 or 2 pages, from 6 page patterns
   * - page-list lines
     - 3, lines 0 and 1 of the rewritten index and line 2 of a second index
   * - L1 and L2
     - one set of one way each, so any two lines collide
   * - splitter to tag compare
     - 2 segments
   * - fetch request queue
     - 2 fetches, in order
   * - descriptor commands
     - one write or one invalidate of index 0, latched at any point or never

Every combination of patterns for the three requests is a start state (216),
and the host answers fetches in any order and with any delay.

.. list-table:: Messages to a miss entry
   :header-rows: 1

   * - Message
     - Sender
     - Expected while the entry is
   * - park (request, segment)
     - tag compare
     - free
   * - miss (fetch the line)
     - L2 lookup
     - waiting for L2
   * - filled or deferred
     - L1 fill port
     - waiting for L2 or for a fetch
   * - miss again (segment)
     - tag compare
     - replaying
   * - release
     - tag compare
     - replaying

A message that the entry's state does not expect, a second message to an entry
that has not taken the first, and a fetch response that no entry waits for
are errors.

The checks are these.

* Ownership: no two fetches in flight are for one line, a fetch belongs to an
  entry that waits for it, and a miss always finds a free entry.
* Queue: every fetch in the request queue belongs to an entry that fetches
  and has not yet reached the host, and the host answers only a fetch that
  has left the queue.
* Reservation: the first segment of a replay finds its line in L1 unless a
  flash invalidate came after the fill.
* Data: a segment is translated with the page list of the descriptor that was
  current when its request left the input register. After a write or
  invalidate, no line of the old descriptor remains in L1, L2, the fill port,
  a fetch or a response.
* Order: the segments of one request leave in order.
* Progress: every state that is not finished has a next step (rumur's deadlock
  check, in its ``stuck`` form, with an idle rule for the finished state), and
  from every state all three requests can still complete (rumur's liveness
  check).

A copy of the miss model whose host may answer a fetch that is still in the
request queue fails the queue check after 36,301 states.

Miss protocol decisions
~~~~~~~~~~~~~~~~~~~~~~~

* Admission credit is checked where a new request enters the splitter. A new
  request enters only while the free entries outnumber the new requests that
  can still miss, counting the one in the splitter and those between it and
  the tag compare. An entry counts as free only once it has taken its release.
  Replays need no credit, because a replay that misses again keeps its entry.
* The model counts an entry's fetch as in flight from the step on which the
  fetch enters the request queue. Its host answers only fetches that have left
  the queue, so this is the same as the RTL, which counts the fetch from the
  edge after the port transfer so that a stale response to a queued fetch is
  dropped. Stale responses are not modelled.
* A miss entry stays allocated until the last segment of its replayed request
  has passed the tag compare.
* A fill does not write an L1 set that is reserved for another entry's replay.
  The response is still written into L2 and accepted, because fetch_rsp_ready
  may be low for at most three cycles per response. The entries that the fill
  served are told to retry, and they ask L2 again once the set is no longer
  reserved. The same applies to a line that comes from an L2 hit.
* A reservation ends when the first segment of the replay reads L1, whether it
  hits or misses.
* The L2 lookup claims a line for the entry in the fetch table on the step
  where it answers miss, before the entry sends the fetch request. Coalescing
  compares against that table, and a response leaves the table on the step
  that writes L2. A lookup therefore either finds the line in L2 or finds its
  fetch, and the waiting entries are those recorded in the table when the fill
  is made.
* A write or invalidate holds requests on its index at the input register,
  waits for every request that had left the input register when it was
  latched, and then changes the descriptor and clears both caches on one step,
  before the held requests are released.

Left out of the miss model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no clock, so fill stalls and latency are not seen. With two
entries the request queue never fills, so the stall of the fetch steps on a
full queue is not reached. The fetch response slot stands for the response
register at the port, and the lookup of its ID is part of the step that
writes L2. The caches
have one set and one way without LRU. Page faults, rejected requests other
than those after an invalidate, and stale fetch responses are not modelled.
The segment output and the DMA engine are not modelled. A request completes
when its last segment passes the tag compare. Resets and descriptor reads are
left out. The liveness check shows that every request can complete. It does
not show that an entry that retries cannot be starved by a stream of new
fills.

Plan's credit rule
~~~~~~~~~~~~~~~~~~

With ``CREDIT_AT_ENTRY`` false the credit is checked where a segment of a new
request leaves the splitter, as the plan first had it. rumur reports a
deadlock on this sequence.

#. Requests 0, 1 and 2, each of one page in line 0, leave the input register.
#. Requests 0 and 1 enter the splitter in turn and send their single segments.
   Request 2 enters the splitter behind them.
#. Both segments miss in L1. Request 0 parks in entry 0 and request 1 in
   entry 1. No entry is free, so request 2 may not leave the splitter.
#. Entry 0 misses in L2 and fetches line 0. Entry 1 misses in L2 and waits on
   entry 0's fetch.
#. The response is written into L2 and L1, and both entries wait to replay.
   The splitter holds request 2, so neither replay can enter, no entry is
   freed, and request 2 never leaves, although its line is now in L1. A
   descriptor write latched now never ends its drain.

The block with 16 entries hangs in the same way once every entry holds a
parked request and a further new request that misses has entered the
splitter.

Merge pipeline model
--------------------

One rule is one edge of core_clk. Between edges the rendezvous engine may open
a request on an idle tag, the translation path may offer a close, and the DMA
engine may offer a partial completion. Each offer is held until it is
accepted. cpl_ready is chosen freshly for every edge. A request is one of five
kinds: a normal request of one or two segments, a request that ends in a page
fault after one or two segments, and a rejected request with a close of count
0 and status 3. A partial completion carries status 0 or 2.

.. list-table:: Timing of one operation accepted on edge A
   :header-rows: 1

   * - Edge
     - Work
   * - A
     - partial completion or pipelined close accepted, both macros read at
       tag[7:1], operation registered in the merge stage
   * - A + 1
     - count and status merged, returned half written or completion pushed,
       issued half written for a page fault that is not yet complete, forward
       registers loaded

A read on edge A returns the word as it was before the writes of edge A. The
returned-count forward register holds the whole word written on the previous
edge, and the stage takes it in place of the macro word when the word
addresses match. The issued forward register holds the half written on the
previous edge with its tag. A normal close is registered on its handshake and
written into the issued macro on the next edge, with its final flop, so at
most one issued write happens per edge. Completions are pushed only by the
merge stage.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size in the model
   * - tags
     - 3, tags 0 and 1 in word 0 and tag 2 in word 1
   * - segments per request
     - 0 to 2
   * - completion queue
     - 2 entries
   * - reuse of a tag
     - without limit, once its completion has been transferred

The macros start undefined, and when a request completes its halves and every
copy of them (stage read data and forward registers) become undefined again.
Reading an undefined count or status in a decision is an error in rumur, so
the model also shows that the open, final and started flops guard every use of
a word, both after power-up and after an earlier request on the same tag.

The checks are these.

* Exactly one completion is transferred per request, only after its close and
  every partial completion have been accepted, with the highest of the close
  status and the mapped partial statuses.
* No partial completion of an open request is dropped, no completion is pushed
  into a full queue, and the issued macro is never written twice on one edge.
* With the reservation, the queue occupancy plus the merge stage never exceeds
  the queue size.
* From every state every open request can still complete (rumur's liveness
  check). This is also the deadlock check, because the clocked model always
  has a next edge.

Merge pipeline decisions
~~~~~~~~~~~~~~~~~~~~~~~~

* Rejected, zero-length and page-fault closes pass through the merge stage,
  so the stage is the only source of pushes. A normal close never pushes.
* The queue reservation counts the merge stage. A new operation enters the
  stage only while the free slots outnumber the operations that can still
  push, which is the stage itself when it is valid. pcpl_ready is the
  registered form of this rule. A pipelined close is accepted in a cycle with
  no partial-completion handshake, and pcpl_ready is held low for one cycle
  while such a close waits, so closes are not starved. A normal close is
  always ready.
* The stage decides from the current open, final and started flops and the
  forwarded words, not from flop values taken on the read edge. A page-fault
  close that finds some segments outstanding writes its issued half and final
  flop, and a partial completion accepted on that same edge must see both.
  The issued forward register is needed for this. Without it, a partial
  completion accepted on that edge compares its count with a stale issued
  half.
* The merger needs the last partial completion of a normal request to be
  accepted at least one edge after the close. It is lost if both are accepted
  on the same edge. The rule of the translation path, which accepts the close
  no later than the edge on which the last segment is loaded into the segment
  output register, gives two edges.
* Because the returned macro is written under the half mask, the sibling half
  in the macro is never stale. Forwarding the whole word by word address
  would keep the sibling correct even without the mask, and a forward that
  compares tags would not.

Left out of the merge model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stale partial completions (to a tag that is not open) are not driven, so their
drop path is not checked. Resets, the event pulses and throughput are left
out. The translation path's segment timing is reduced to the ordering of the
close and the last partial completion. Counts are at most 2, and the queue has
2 entries.

Queue without the reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``RESERVATION`` false, pcpl_ready and close_ready fall only on a full
queue. cpl_ready is low throughout. rumur reports a lost completion on this
sequence, with the edges counted from the first.

#. Tags 0, 1 and 2 hold rejected requests, and the translation path offers
   their closes (count 0, status 3) one after the other.
#. Edge 1 takes tag 0's close into the stage.
#. Edge 2 pushes tag 0's completion (one slot used) and takes tag 1's close
   into the stage.
#. Edge 3 pushes tag 1's completion (queue full) and takes tag 2's close into
   the stage, because the queue held only one completion before the edge.
#. Edge 4 finds the queue full, and tag 2's completion is lost.

With the reservation, the stage holds tag 1 before edge 3 and only one slot is
free, so close_ready is low and tag 2's close waits until cpl_ready rises.
Final partial completions of one-segment requests on consecutive edges fail
in the same way, since they enter the same stage under the same rule.
