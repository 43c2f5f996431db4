Ordering pipeline
=================

The ordering unit ``ppb_order`` keeps one linked list of parked headers per flow and releases each flow's headers to the slices in the order in which they were enqueued. A header is named by its 10-bit tag ``{slice, slot}``. The unit holds the tables below and three pipelines that share them: the enqueue pipeline links a new header behind its flow's tail, the response path marks a tag done, and the head advance pops a ready flow, dispatches its head and finds the next head.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Structure
     - Storage
     - Contents
   * - context table
     - 4 x fakeram7_256x32, one per slice, single port, addressed by slot
     - per tag: next tag [9:0], next header's length [23:10], flow [30:24], bit 31 zero
   * - tail table
     - fakeregfile_128x64, 1R1W, addressed by flow
     - tail tag [9:0]
   * - head table
     - fakeregfile_128x64, 1R1W, addressed by flow
     - head tag [9:0] and its length [23:10], written only by head advances
   * - pending heads
     - 128 x 25 flops
     - per flow: valid, tag and length of a header that entered an empty flow
   * - flow counts
     - 128 x 11 flops
     - headers of the flow between their enqueue decision (E2) and their advance decision (A3)
   * - row decode
     - 128 flops
     - per flow: an E2 or A3 write of the flow's count in the next cycle, registered from E1 and A2
   * - count reads
     - 2 x 11 flops
     - the counts of the flows in E2 and in A3, read in E1 and A2
   * - done bits
     - 4 x ``CONTEXTS`` flops
     - the response of the tag's header has arrived and the header is not yet dispatched
   * - waiting bits
     - 4 x ``CONTEXTS`` flops
     - the tag is its flow's head, is not done, and its flow is nowhere in the ready path
   * - ready-flow FIFO
     - 129 x 7 flops, read and write pointers, three write ports
     - flows whose head is done, each flow at most once
   * - push registers
     - 2 x (valid, flow)
     - flows woken by a response (R0) or by an enqueue into an empty flow (E2), pushed one cycle later
   * - link queues
     - 4 x 6 entries of 39 bits, one per context macro
     - context writes waiting for their macro: slot and the 31-bit context word

Unused bits of the table words are written with the write mask cleared. The tables hold no reset state. Every table entry is qualified by the flow counts, the pending valid bits or the done and waiting bits, which are cleared by reset.

A flow is in exactly one of these conditions: empty (count 0 and no pending head, while its next header may be in E1 or E2), parked behind an unresolved head whose waiting bit is set, or in the ready path (one push register, the ready-flow FIFO, or one of the advance stages A1 to A3). A flow enters the ready path at most once at a time, so the FIFO never holds more than 128 entries. It has one entry more than that, which makes its depth a multiple of three. The pushes of one cycle then fall on entries of three different phases (entry number modulo 3), and each entry is written from its phase's word without a select of its own.

The FIFO's entry at the write pointer is therefore always free, the next entry is free while the level is at most 127, and the one after it while the level is at most 126. These entries are loaded with their phase words in every cycle in which they are free, and a push only advances the write pointer, the phase and the level. The advance push, which comes from the done select in A3, reaches no clock-gate enable. It selects between two sums for each of the pointer, the phase and the level, both formed without it.

The rows of the flow counts and the pending heads are clocked from a one-hot row decode that is registered from E1 and A2, so that it equals the E2 and A3 writes of the next cycle and the gates take only flops. A pending-head row is loaded on every such write while its valid bit is 0, because the row is not read until the bit is set, and only the valid bit depends on the empty test.

The counts that E2 and A3 use are read one stage earlier, the count of F in E1 and that of the advancing flow in A2, and are registered. The rows are written at the same edge by the E2 and A3 of the read cycle, so a read of a flow that one of them writes takes the written value instead of the row, the E2 value ahead of the A3 value as in the rows, and 0 in reset. Neither pipeline has a stall or an enable, and E2 and A3 hold exactly what E1 and A2 held one cycle earlier, which makes each registered count equal to its flow's row in E2 and A3. The empty test, the successor test and both count updates start at these flops, and the 128-flow select is made in the E1 and A2 cycle.

Head advance
------------

A flow in the ready-flow FIFO is popped, its head is dispatched, and its next head is examined, in four stages. The head is taken from the pending register if the flow's pending valid bit is set, and from the head table otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - A0 pop
     - The FIFO entry at the read pointer is popped when the FIFO is not empty, ``out_room`` is 1 and no link queue holds 5 or more entries. The head table read of the flow is launched. The pending head and its valid bit are captured, and the valid bit is cleared.
   * - A1 head
     - The head record H is the captured pending head or the head table read data. The context read of H is launched on the macro of H's slice, which writes no queued link in this cycle.
   * - A2 context
     - The count of the flow is read. The context word of H is taken, in priority order, from a link produced by an enqueue in this cycle (E2) for H, from the youngest queued link for H, or from the macro's read data, and is registered. ``dsp_next`` is the one-hot slice of H.
   * - A3 select
     - ``dsp_valid``, ``dsp_slot`` and the dispatch meta leave from registers. The done bit of H is cleared and the flow count is decremented. If the count was 2 or more before the decrement, H has a successor M: the head table is written with M and its length, and the done bit of M or a response for M in this cycle pushes the flow on FIFO port 3. Otherwise the waiting bit of M is set. A count of 1 ends the advance with the flow empty.

The dispatch outputs are registered from the A2 stage, so ``dsp_next`` is decoded from the A2 registers in one gate level. The pop decision uses only flops: the FIFO pointers, the link queue occupancies and ``out_room``.

.. list-table:: Head advance latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - pop (A0)
     - ``dsp_valid`` and meta (A3)
     - 3
   * - ``dsp_valid`` of one head
     - ``dsp_valid`` of its resolved successor
     - 4
   * - successor pushed (end of A3)
     - successor's pop (next A0)
     - 1 (FIFO empty)

Pops are sustained at one per cycle across flows, since no stage waits for another. A single flow can be popped at most once every four cycles, because it is in A1 to A3 for three cycles after its pop.

Enqueue pipeline
----------------

``enq_ready`` is a register that is 0 in reset and 1 otherwise. The unit never holds an enqueue back: link queue room is kept by the pop rule, and a flow count cannot exceed the number of tags.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - E0 accept
     - ``enq_valid`` is registered with the tag N, flow F and length L.
   * - E1 tail
     - The tail table read of F is launched, and the count of F is read.
   * - E2 link
     - The flow is empty if its count is 0, or if it is 1 and an advance of F is in A3 in this cycle. An empty flow takes N as its pending head, and N is tested against its done bit and a response for N in this cycle: if either is set F goes to the enqueue push register, otherwise the waiting bit of N is set. The done bit of N is read in E1 and registered together with a response for N in E1, so E2 only adds the compare with its own cycle's response. Nothing clears the done bit of a tag that is being enqueued, so the registered value is the bit as E2 would read it. A flow that is not empty gets a link word {N, L, F} in the link queue of the tail's slice, addressed by the tail's slot. The tail table is written with N and the count is incremented.
   * - E3 push
     - A flow in the enqueue push register is pushed on FIFO port 2.

Enqueues of one flow are at least four cycles apart, so the E1 tail read of a flow never meets the E2 tail write of the same flow, and no bypass is built. The unit asserts the spacing.

Response path
-------------

The response inputs are expected from registers, because R0 selects a waiting bit out of 1,024 with them. A response (``done_valid``) for tag X of flow F in cycle R0 sets the done bit of X. If the waiting bit of X is set it is cleared and F goes to the wake push register, which pushes F on FIFO port 1 at the end of R1. The first dispatch of X is possible in A3 three cycles after its pop, so at least four cycles after R0.

.. list-table:: Enqueue and response latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - enqueue accepted (E0), flow empty and tag done
     - flow poppable
     - 4
   * - response (R0), tag waiting
     - flow poppable
     - 2
   * - response in the A3 cycle of the predecessor's advance
     - flow poppable
     - 1
   * - enqueue accepted (E0)
     - first possible ``dsp_valid``
     - 7

Port schedule
-------------

Every table is accessed at fixed stages. The tables below give, for each port, the stage that drives it, and what a read returns when a write to the same entry is queued or happens in the same cycle.

.. list-table:: Macro ports
   :header-rows: 1
   :widths: 20 14 30 36

   * - Port
     - Stage
     - Access
     - Same-entry writes
   * - context macro of slice s
     - A1
     - read of H's slot when H is in slice s
     - A queued link is bypassed in A2 (youngest first), as is a link made in E2 during A2
   * - context macro of slice s
     - any other cycle
     - write of the oldest link of queue s, if any
     - links drain in order, so a stale link of a reused tag is overwritten by the newer one
   * - tail table read
     - E1
     - address F
     - none possible (flow spacing)
   * - tail table write
     - E2
     - F gets N
     - none possible
   * - head table read
     - A0
     - address F, every pop
     - the last write of F is in the previous A3 of F, at least one cycle earlier
   * - head table write
     - A3
     - F gets {M, length of M} when H has a successor
     - none possible (F is in the advance once)

.. list-table:: Flop tables
   :header-rows: 1
   :widths: 20 28 52

   * - Structure
     - Reads
     - Writes and same-cycle rules
   * - pending heads
     - A0 (captured and cleared)
     - set in E2 for an empty flow. An empty flow is not in the ready path, so E2 and A0 never meet on one flow.
   * - flow counts
     - E1 and A2, registered for E2 and A3
     - +1 in E2, -1 in A3. When both meet on one flow the A3 decision uses the count before both updates and the E2 decision uses the count after the decrement (the advance goes first). A read in E1 or A2 of a flow written in the same cycle takes the written value.
   * - done bits
     - A3 (M), E2 (N), A3 assertion on H, R0 assertion on X
     - set in R0, cleared in A3 for H, cleared while ``slice_clear`` of the slice is 1. Reads in A3 and E2 also compare with the response of the same cycle.
   * - waiting bits
     - R0 (X)
     - set in A3 (M) or E2 (N) only when neither the done bit nor a same-cycle response matches, so a set and a response never meet on one tag. Cleared in R0 and by ``slice_clear``.
   * - ready-flow FIFO
     - A0
     - three write ports per cycle in the order wake push, enqueue push, advance push. The three flows are always distinct.
   * - link queue s
     - A2 (bypass compare)
     - one push per cycle from E2, one drain per cycle when the macro is not read

Races on one flow
-----------------

The advance goes first whenever an advance and an enqueue of one flow meet. The cases below list every way in which an enqueue (at E2), a response and a dispatch (A0 to A3) can meet on one flow, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Enqueue of N at E2 in A0, A1 or A2 of the advance of the flow's only header H
     - The link {N} for H is bypassed in A2, so A3 finds the count at 2 and takes N as the successor.
   * - Enqueue of N at E2 in A3 of the advance of the only header H
     - The advance sees count 1 and ends with the flow empty. The enqueue sees count 0 after the decrement and makes N the pending head with its own done test. No link is written.
   * - Enqueue at E2 in A3 when H has a successor
     - The link goes into the tail's entry, which is not H. The count ends unchanged.
   * - Response for the successor M before A3
     - The done bit of M is set, and A3 pushes the flow.
   * - Response for M in A3
     - A3 compares M with the response tag and pushes the flow. The response finds the waiting bit of M clear.
   * - Response for M after A3
     - A3 has set the waiting bit of M, and the response pushes the flow through the wake register.
   * - Response for N in the E2 of an enqueue into an empty flow
     - E2 compares N with the response tag and pushes the flow one cycle later. Before E2 the done bit is found; after E2 the waiting bit is.
   * - Response for the slot that is in A3
     - Not possible. A dispatched tag is done, so a second response for it is an error and is asserted.
   * - Response for another slot of the dispatched slice in the ``dsp_valid`` cycle
     - The done and waiting bits do not care. The action store write is kept apart by the response scheduler, which reads ``dsp_next``.
   * - ``slice_clear`` of a slice with parked tags
     - The done and waiting bits are lost and the flows holding them stall. The power sequence drains the slice first, so this does not arise.

Link queue depth
----------------

A context macro drains its queue in every cycle in which the head advance does not read it, and a queue gains at most one link a cycle. Reads come from pops one cycle earlier. A pop is refused while any queue holds 5 or more links, so a queue that reaches 5 is not read in the next cycle and cannot pass 6 entries. The depth of 6 makes a refused pop rare: with random tails and random dispatch slices a queue gains a link with probability 1/4 and drains with probability 3/4 in a cycle, so it holds 5 links with a probability near 1/9 to the fifth power, about 2e-5 per cycle.

Assertions
----------

The RTL reports with ``$error``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Meaning
   * - a push when the FIFO holds 128 flows
     - ready-flow FIFO overflow
   * - two pushes of one flow in one cycle, or a push of a flow already in the FIFO
     - a flow is in the ready path twice
   * - a pop while ``out_room`` is 0
     - output reservation lost
   * - ``dsp_valid`` for a tag whose done bit is clear
     - dispatch before the response
   * - ``done_valid`` for a tag whose done bit is set
     - second response for one header
   * - two enqueues of one flow less than four cycles apart
     - ingress spacing broken
   * - a link queue push when the queue is full
     - link queue overflow
   * - A3 finds a successor whose context word names another flow
     - linked list broken
   * - A3 of a flow whose count is 0, or E2 into an empty flow that holds a pending head
     - flow count out of step with the lists
   * - a registered count in E2 or A3 that differs from the flow's row
     - count read out of step with the rows
   * - ``done_valid`` for the tag in A3
     - response and dispatch of one slot in one cycle

Pipeline model
--------------

The schedule above was checked with a Murphi model of the unit (model/murphi/ppb_pipeline.m), one rule per clock cycle. In every cycle the environment may enqueue a header (any flow outside its four-cycle spacing, any free tag), return the response of any parked tag that has none yet, and set ``out_room`` to 0 or 1. The model holds every table of the unit: the context words and their single-port macros, the tail and head tables with their one-cycle read, the pending heads, the flow counts, the done and waiting bits, the ready-flow FIFO with its three ports, both push registers, the link queues with the pop rule, and the stage registers E1, E2 and A1 to A3. It has the stalls and bypasses of this schedule and no others.

.. list-table:: Model size
   :header-rows: 1

   * - Item
     - Size
   * - slices
     - 2 (slice 0 with two slots, slice 1 with one)
   * - tags
     - 3
   * - flows
     - 2, a scalarset
   * - ready-flow FIFO
     - 2 entries
   * - link queues
     - 2 entries each, pops refused at 1
   * - flow spacing
     - 4 cycles

A length stands for its header through a generation bit of the tag, which toggles at every enqueue of the tag, so a length from an earlier use of a tag is told apart. A tag is freed in its ``dsp_valid`` cycle and may be enqueued again in the next cycle, and a response may come in the cycle after the enqueue. Both are earlier than the block allows. To keep the state space small, the model clears a context word once A1 has read it, the head word once A0 has read it and the tail word of an empty flow, because the unit never reads them again before a new write, and it resets the generation bit of a free tag that no stale word names. A stale link that drains after its tag was reused still lands in the model's context table.

The model checks these properties:

- ownership: a dispatched tag is parked and done, a flow is at most once in the ready path or waiting, a waiting tag is the unresolved head of its flow, a done tag is parked and resolved, the ready-flow FIFO and the link queues never overflow and no flow is pushed twice;
- data: the dispatched length is the header's own, the dispatched flow is its owner, and a successor's context word names the same flow;
- order: every dispatch is the oldest parked header of its flow;
- deadlock: every parked flow outside A3 is exactly once waiting or in the ready path, and a flow in the ready path has a resolved head, at three tags. At two tags (one slot per slice) the liveness property that from every state a state without parked headers can be reached is proved as well.

.. list-table:: Model runs (rumur, 4 threads, ``make model`` for three tags)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - three tags, safety
     - 6,354,823
     - 57,230,264
     - 210 s
     - no error
   * - two tags, safety and liveness
     - 9,676
     - 68,068
     - 1 s
     - no error

The model runs with ``rumur --deadlock-detection stuck --threads 4``, and its C output is compiled with ``cc -O2 -mcx16 -lpthread``. The two-tag run sets ``TAGS`` to 2, ``SLOTS`` to 1 and ``CHECK_LIVENESS`` to true. Idle cycles repeat a state, so only a state without any enabled rule counts as a deadlock.

The model was cut to stay within five minutes. With four tags (two slots per slice) it passed 33 million states in ten minutes without finishing, so it holds three. The liveness pass of rumur proves a few thousand states a second, which took hours at three tags, so liveness is proved at two tags and deadlock at three tags rests on the invariants above. A link queue cannot overflow at three or four tags even without the pop rule, because a slice holds too few tags for a long run of reads, so the pop rule and the queue depth are covered by the argument in "Link queue depth", by an RTL assertion and by the one-slice case below.

Model findings
~~~~~~~~~~~~~~

Each rule of the schedule can be switched off in the model by a constant. With the rule off the model fails as follows, at two tags.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Rule switched off
     - Failure
     - Trace
   * - advance goes first (``ADVANCE_FIRST``)
     - a header is never dispatched, 11 cycles
     - Flow F holds one resolved header A. A is popped, and B of flow F is accepted in A's A1 cycle, so B's E2 meets A's A3. E2 sees a count of 1 and links B behind A, A3 sees a count of 1 and ends the flow. B is counted but is in no list the advance will read.
   * - select compare (``SELECT_COMPARE``)
     - lost wake-up, 12 cycles
     - Flow F holds A (resolved) and B. B's response comes in A's A3 cycle. A3 reads B's done bit as clear and sets its waiting bit, while the response sets the done bit and finds the waiting bit clear. Flow F is never pushed again.
   * - enqueue compare (``ENQUEUE_COMPARE``)
     - lost wake-up, 3 cycles
     - N enters an empty flow, and its response comes in N's E2 cycle. E2 sets N's waiting bit, the response finds it clear, and the flow is never pushed.
   * - link bypass (``LINK_BYPASS``)
     - follows a context word never written, 9 cycles
     - Flow F holds A, and B of flow F reaches E2 in A's A1 cycle. B's link enters the queue at the end of A1, after the macro read of A, so A3 takes the macro's old word as A's successor.

With the invariants removed, the lost wake-up of the select compare also fails the liveness property, so each of the deadlock checks has been seen to fail.

Decisions
~~~~~~~~~

These choices were made with the model and are part of the schedule:

- The advance goes first when it meets an enqueue on one flow, so a flow that empties in A3 takes the new header as a pending head rather than as a link behind a dispatched tag.
- Flow counts cover a header from its E2 to its A3. Both decisions that depend on them (empty in E2, successor in A3) then read the same count.
- Dispatch leaves from registers loaded in A2, so ``dsp_next`` is one gate from the A2 registers, and pop to ``dsp_valid`` is three cycles.
- Wake and enqueue pushes wait a cycle in a register, and only the advance push enters the FIFO in its own cycle, so the select cycle ends at the FIFO write enables of one port.
- Link queue room is kept by refusing pops, so ``enq_ready`` stays 1 and no enqueue waits.
- The link bypass takes the youngest queued link, because an older link of the same slot can belong to an earlier use of the tag.

Cases for the testbench
-----------------------

Each counterexample above is a directed case. The stage names are those of this unit. The testbench cannot see the stages, so each case sweeps one offset over a range that contains the failing alignment, with a new flow for each offset. Every case expects each header to leave exactly once, in flow order, with its own length and flow, and no header to remain parked at the end. The table gives the stimulus that each case needs and the testbench run aimed at it. The runs use their own counts and ranges, and no coverage has been collected to show that they reach each failing alignment.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Stimulus
   * - enqueue meets the advance (wakeup run)
     - Header A of an empty flow is answered at once. Header B of the same flow arrives k cycles after A, for every k from 4 to 14, and is answered a few cycles later. One value of k puts B's E2 in A's A3 (advance goes first), and smaller values put it in A0 to A2 (link bypass from the queue and in the same cycle).
   * - response in the select cycle (wakeup run)
     - Headers A and B of one flow arrive four cycles apart. A is answered at once, and B is answered d cycles after its request, for every d from 1 to 24, so that B's response meets A's A3 for one d and lands before and after it for the others.
   * - response in the enqueue cycle (wakeup run)
     - A header enters an empty flow and is answered d cycles after its request, for every d from the smallest round trip the block allows up to 8. The block's own latency keeps the response at least three cycles after E2, so only the later alignments are reached from the ports. The alignments at E1 and E2 are covered by the pipeline's Murphi model only, and the ready FIFO's branch for a response that is already done at E2 stays uncovered in the bench.
   * - one slice under link pressure (collide run)
     - Only one slice is enabled, 16 flows, headers at the highest rate the steering allows, round trips of 1 to 30 cycles and ``tmd_ready`` high. Bursts of dispatches from that slice fill its link queue, and pops are refused now and then. Nothing is lost and the order holds.
   * - head advance (single_flow run)
     - One flow, headers four cycles apart, all answered before the first, in three rounds of 48 headers with different round trips. Dispatches of the flow are four cycles apart, which is the figure ``head_advance_cycles``.
