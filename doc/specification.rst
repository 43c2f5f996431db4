===========================
Champagne-PPB specification
===========================

Champagne-PPB is the header parking buffer of one forwarding pipe of the
router. A header from the parser is stored in one of four slices while the
external search engine resolves its key. The returned 64-bit action is stored
beside the header, and the header leaves for the traffic manager in per-flow
order, rewritten with that action. The die has eight pipes, each with one of
these blocks.

The block is built in ASAP7 for 1.1 GHz and hardened at two levels. The slice
partition ``ppb_slice`` is placed four times and holds the headers, the
actions and the rewrite engine. The top level ``ppb_top`` holds the steering,
the search interfaces, the ordering logic, the dispatch output, the register
ring and the isolation clamps. Slices 0 and 1 and the top are on ``VDD``.
Slices 2 and 3 are on ``VDD_SW``, which the board switches off in the line
card's half-port profile.

What is seen at the ports and registers is specified in the Champagne-PPB
interface document, and this specification does not repeat it.

Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 9 12 16 13 20 30

   * - Level
     - Module
     - Instances
     - Planned cells
     - First synthesis
     - Macros
   * - slice
     - ``ppb_slice``
     - ``u_slice0`` to ``u_slice3``
     - 24,000 each
     - 23,441 each
     - 4 x ``fakeram7_64x256`` (header banks), 1 x ``fakeram_256x64``
       (action store)
   * - top
     - ``ppb_top``
     - one
     - 15,000 of its own
     - 86,561 of its own, 41,240 after the area rework (plain map)
     - 4 x ``fakeram7_256x32`` (context table), 2 x ``fakeregfile_128x64``
       (head and tail tables)

The slice count comes from the flow's synthesis in run slice-place-1
(``CONTEXTS`` = 256, 5,485 flops, 271 clock gates), which is within the plan,
so ``CONTEXTS`` stays at 256.

The top is off its plan. Its own logic came to 86,561 cells in the flow's
synthesis (16,301 flops and about 9,600 buffers) and to 61,321 cells in a
plain Yosys map to ASAP7 RVT cells. The area rework (gated rows for the flow
counts, pending heads, ready-flow FIFO and output registers, shared row and
column decoders for the done and waiting bits, and one-hot reads) brought the
plain map to 41,240 cells, with 16,319 flops and 414 clock gates. It changed
no function and no port timing. The plan already expected more than 15,000
cells, because the named storage of the top (done and waiting bits, pending
heads, flow counts, ready-flow FIFO, skids and output FIFO) was estimated at
about 10,000 flops, which would give 22,000 to 30,000 cells. The top as built
holds 16,319 flops, and the logic around that storage makes up the rest.
The flow's synthesis after the rework gives 56,863 cells, about 7,200 of them
buffers, and 16,368 flops (run top-place-2). The top is larger than its first
estimate because it holds the storage tables of the ordering logic in flops
(done and waiting bits, pending heads, flow counts and the ready-flow FIFO).
At RTL freeze its planned size was corrected to 50,000 logic cells of its own
(57,600 cells at synthesis), and the specification's cell setting for the top
to 100,000, twice that. Nothing was cut from the design or padded to meet the
plan. The block has 26 macros.

The corrected count sets the outline. The band that holds the top's cells is
sized on their routed area, which the tree and repair raise above the placed
area (11,950 against 10,700 um2 in run top-route-4), at no more than 45% of its
rows, as derived under Floorplan. This gives a die of 300.024 x 422.01 um
(126,613 um2) against the outline goal of 127,000 um2. The slice's outline
(144.18 um square, 20,788 um2) stays within its goal of 21,000 um2.

``CONTEXTS`` is the number of header contexts per slice, a parameter of both
levels that is set once in ``ppb_pkg``. It is 256. The design allows 192 to
256, and every macro is present at every value. A tag is
``{slice[1:0], slot[7:0]}`` with the slot below ``CONTEXTS``, so the block
has 4 x ``CONTEXTS`` tags, 1,024 at 256.

Clocks
======

=============  ==================================  =================================
Clock          Period                              Contents
=============  ==================================  =================================
``clk``        909 ps in ``func`` and              every datapath and ordering
               ``func_half``, 10 ns in ``shift``   register, every macro, all slices
``ring_clk``   10 ns in every mode                 the ring station and its control
                                                   registers
=============  ==================================  =================================

The two clocks are asynchronous. Every crossing between them uses one of the
schemes below, and no other path crosses.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signals
     - Direction
     - Scheme
   * - slice enables, isolation enables, slice resets
     - ring to ``clk``
     - Two-flop synchronizer per bit (``ppb_sync``). Software changes one
       control per write, so the bits need no common sampling. The clamps
       register the isolation enables once more (see Power intent).
   * - header counters and the ``clk`` copies of the controls
     - ``clk`` to ring
     - Toggle request and acknowledge, each through a two-flop synchronizer.
       The holding register is written by ``clk`` before the acknowledge
       toggles and read by the ring after it arrives, so it is stable while
       it is sampled.
   * - ``rst_n``
     - to ring
     - Reset synchronizer into ``ring_clk``, for the power-on reset and
       ``SLICE_STATUS`` bit 8.
   * - ``ring_rst_n``
     - to ``clk``
     - Reset synchronizer into ``clk``, for the power-on clear of the epoch.
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous inputs
     - Reset synchronizer (``ppb_reset_sync``) in their own domain.
       ``rst_n`` also clears the four slice reset flops and sets the 18
       isolation registers of the clamps at once. ``clk`` releases them while
       the synchronized core reset is still asserted, so the release changes
       no state.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer,
and every register behind the synchronizers uses a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. The slice reset flops and the
isolation registers of the clamps are the exceptions (see below and section
Power intent). Datapath registers qualified by a
valid bit have no reset.

The power controls in ``SLICE_CTRL`` are cleared only by a power-on reset,
which is the two resets asserted together, to slices 2 and 3 disabled,
isolated and in reset. The ``clk`` copies of the isolation enables reset to
isolated, so neither reset alone opens a clamp, and a ring reset alone never
enables or de-isolates a slice that is off. The ``rst_n`` of every slice
comes from its own flop in the top, which is loaded with the inverted core
reset, and for slices 2 and 3 with the inverted OR of the core reset and the
``clk`` copy of their slice reset. A slice therefore leaves reset one cycle
after the core reset does, and enters it one cycle after its slice reset.
These four flops are also cleared at once by ``rst_n``, so that no slice runs
on its power-up state in the cycles before the core reset reaches it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Internal effect
   * - core reset alone
     - Every ``clk`` register with control state is reset, every slice with
       it. Table contents in the macros are not cleared. The valid state that
       qualifies them (flow counts, done and waiting bits, free lists) is. The
       epoch flop is inverted at the release, and the credit grant and the
       quiet period restart.
   * - ring reset alone
     - The station pipeline, ``SLICE_STATUS`` and the counter copies are
       reset. ``SLICE_CTRL`` keeps its value.
   * - power-on reset
     - Both of the above, and ``SLICE_CTRL`` and the epoch are cleared.
   * - slice reset (2, 3)
     - The slice is reset, and the done and waiting bits of its tags and its
       parked count are cleared while it is asserted.

The outputs ``prs_ready``, ``srq_valid``, ``srs_credit`` and ``tmd_valid``
are each a flop ANDed with the inverted synchronized core reset, and
``ring_out_valid`` is a flop ANDed with the inverted synchronized ring reset.
The synchronizers assert at once, so these outputs fall as soon as their
reset is asserted rather than at the next edge, through one gate after the
flop. The port-level timing of each reset is given in the interface document
(section Reset behaviour).

Modes
=====

==============  ================================================================
Mode            Setting
==============  ================================================================
``func``        All slices on, ``scan_en`` = 0 by case analysis.
``func_half``   As ``func``, with the clamp enables of slices 2 and 3 at
                isolate by case analysis, so that no path from those slices is
                timed.
``shift``       ``scan_en`` = 1, ``clk`` and ``ring_clk`` at 10 ns.
==============  ================================================================

At-speed test captures in ``func`` timing, so no further mode is needed (see
Test).

Top units and data flow
=======================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``ppb_ingress``
     - Two-entry input skid, read and written by pointers, with registered
       ``prs_ready``. Steering gives a header to the next enabled slice in
       round-robin order that shows a free slot. The free slots are registered on arrival. It never chooses
       the slice that took a header in the previous cycle, nor a slice whose
       registered slot is still the one it was given, and it holds a header whose flow was accepted in the
       previous three cycles. It sends the header and offset to the slice,
       the tag and key to the request queue, and the flow, tag and length to
       the enqueue pipeline. It counts ``HDR_IN``.
   * - ``ppb_search_req``
     - Request queue of four entries, the ``srq_*`` register and its
       ``srq_ready`` select, the quiet-period gate and the epoch flop.
   * - ``ppb_search_rsp``
     - Response register, response queue of ``CREDITS`` = 8 entries, credit
       grant and return, the drop rules, and the scheduling of every slice's
       action store.
   * - ``ppb_order``
     - Enqueue pipeline, context, head and tail tables, pending heads, flow
       counts, done and waiting bits, ready-flow FIFO, head advance and
       dispatcher.
   * - ``ppb_dispatch_out``
     - 4:1 multiplexer of the slice outputs (through the clamps for slices 2
       and 3), a delay line of ``SLICE_LATENCY`` cycles for the flow and
       length, the output FIFO of 11 entries with reservations, the ``tmd_*``
       register and its ``tmd_ready`` select, and the ``HDR_OUT`` counts.
   * - ``ppb_ring_station``
     - Frame handling, ``SLICE_CTRL``, the counter snapshot handshake and
       ``SLICE_STATUS``.

A header accepted on ``prs_*`` waits in the skid until steering places it. Its
slot comes from the slice's advertised free slot, so placing it needs no
request to the slice. The free slots are registered on arrival, because the
far slices are about 300 um from the steering logic. A slice still shows the
slot it was given in the cycle after ``in_valid``, and the registered copy one
cycle later, so steering does not choose that slice again until the copy
shows a new slot. A slice can therefore take a header every fourth cycle at
most. With all four slices enabled steering places one header a cycle, and
with two slices (the half-port profile) it places one header every two
cycles, which is what the profile needs. The lookup waits
in the request queue, and leaves once the quiet period is over and
``srq_ready`` allows. The enqueue pipeline links the header to the tail of its
flow.

A response enters the response register and then the response queue. The queue
forwards a response to slice *s* only in a cycle in which the dispatcher sends
no dispatch to *s*, taking the oldest queued response whose slice is free. The
action write therefore lands at a fixed latency, the slice needs no action
skid, and the done bit of the tag is set in a known cycle, no earlier than the
cycle of the write to the slice. A response is dropped, and its credit
returned, when it arrives in the quiet period, carries a stale epoch, or names
a slice that is isolated or in reset. A credit is returned whenever an entry
leaves the queue. The credit grant and the drop rules are stated in the
interface document (section Reset behaviour).

The dispatcher pops a ready flow, sends its head's slot to the slice, and
advances the flow (see Ordering). The slice returns the rewritten header
exactly ``SLICE_LATENCY`` cycles later. The dispatcher pops a flow only when
the output FIFO can reserve an entry for it. A reservation lasts from the pop
until the header leaves on ``tmd_*``. That loop is three cycles from the pop
to the dispatch, ``SLICE_LATENCY`` cycles in the slice, one cycle through the
clamps and the multiplexer into the FIFO and one in the output register, 12
cycles in all. To sustain one header a cycle, the block has one place of 281
bits for every cycle of the loop: 11 FIFO entries and the ``tmd_*`` register.
A header that arrives while the FIFO is empty and the register can load
goes straight on to the register and is on ``tmd_*`` in the next cycle. Every
arriving header is written into a FIFO entry, this one included, and its
entry is free again in the next cycle. The FIFO depth is derived from the
loop in the RTL and grows with it.

Ordering
========

The block keeps a linked list of tags for every flow, in the context table
(one ``fakeram7_256x32`` per slice), the head and tail tables (one
``fakeregfile_128x64`` each) and about 7,700 flops of pending heads, flow
counts and their row decode, done and waiting bits and the ready-flow FIFO.

The context entry of a tag holds its successor's tag and length, so an
enqueue writes at most one context word (into the old tail's entry), and a
head always has its length at hand. Every header becomes a head exactly once,
so a head table written by enqueues into empty flows as well as by advances
would need two writes in some cycles. Heads of empty flows therefore go to
pending-head registers, and the head table takes only advance writes, at most
one a cycle. The flow counts decide whether a flow is empty and whether a
dispatched head has a successor, so a stale context word of a reused tag is
never followed. The single-port context macros serve one access a cycle. Link
writes wait in a short queue, dispatch reads have priority, and every table
read sees queued and same-cycle writes.

A response sets the done bit of its tag and tests its waiting bit in the same
cycle, and pushes the flow if the tag was waiting. The head advance writes the
waiting bit of the next tag in the cycle in which it selects that tag's done
bit, and compares the next tag with the tag of any response in that cycle. On
a match it pushes the flow itself. An enqueue into an empty flow makes the same
test against the done bit and any response in the same cycle. Without these
rules, a response that lands between the done test and the waiting write is
lost and its flow stalls for good.

The head advance takes four cycles (head read, context read, the 1,024-to-1
select of the next done bit with the wake-up compare, and the push), so a
resolved next head is eligible at most four cycles after the previous dispatch
of its flow. The select cycle is the critical path of the top and uses SLVT
cells. The stages, the per-cycle port schedule of every table and the races on
one flow are given in the next section.

.. include:: ordering.rst

Slice
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - free list
     - ``CONTEXTS`` slots, one advertised ahead on ``free_valid`` and
       ``free_slot``. Allocation rotates over the four banks.
   * - header banks
     - 4 x ``fakeram7_64x256``, bank = ``slot[1:0]``, row = ``slot[7:2]``.
   * - write skids
     - One per bank, two entries. An entry retires in a cycle in which its
       bank is not read. A dispatch read sees a pending write. A slot is
       advertised only while its bank's skid has room.
   * - offset store
     - ``CONTEXTS`` x 5 flops for the L3 offset.
   * - action store
     - ``fakeram_256x64``, written by responses, read at dispatch.
   * - rewrite engine
     - Three stages: extract the bytes at the offset, then compute the new
       TTL and TOS and the checksum terms and insert the MAC and VLAN ID,
       then finish the checksum and insert the L3 fields.

The slice ports are all on its north edge and all on ``clk``.

==================  ====  =====  ==========================================
Port                Dir   Bits   Function
==================  ====  =====  ==========================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low
``in_valid``        in    1      header write into the advertised slot
``in_hdr``          in    256    header
``in_l3_off``       in    5      L3 offset
``free_valid``      out   1      a free slot is advertised
``free_slot``       out   8      the advertised slot
``rsp_valid``       in    1      action write
``rsp_slot``        in    8      slot of the action
``rsp_action``      in    64     action word
``dsp_valid``       in    1      dispatch
``dsp_slot``        in    8      slot to dispatch
``out_valid``       out   1      rewritten header valid
``out_hdr``         out   256    rewritten header
``out_port``        out   4      ``action[45:42]``
``scan_en``         in    1      scan shift enable
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs
==================  ====  =====  ==========================================

Every slice output comes from a flop and every input is registered at the
boundary. The top relies on these rules.

* ``in_valid`` in cycle *t* writes ``in_hdr`` and ``in_l3_off`` into the slot
  shown on ``free_slot`` in cycle *t*. An advertised slot and ``free_valid``
  hold until an ``in_valid`` takes the slot and through the cycle after it,
  and may change from cycle *t* + 2. The top never sends ``in_valid`` to one
  slice in two consecutive cycles, nor in cycle *t* + 2 while the slice
  still shows the slot taken in cycle *t*. ``free_valid`` is 0 in reset,
  and after reset all ``CONTEXTS`` slots are free.
* ``rsp_valid`` and ``dsp_valid`` are never 1 together. A dispatch in any
  cycle after ``rsp_valid`` or ``in_valid`` for its slot reads the new action
  or header.
* ``dsp_valid`` in cycle *t* gives ``out_valid`` in cycle *t* + 7 exactly,
  with no backpressure. At most one dispatch is sent per cycle, in any order
  of slots, and only for a slot whose response has arrived. The slot returns
  to the free list at the end of cycle *t* + 2 and can be advertised again
  from cycle *t* + 4. ``out_hdr`` and ``out_port`` hold their value while
  ``out_valid`` is 0.

The dispatch pipeline has these stages (``SLICE_LATENCY`` = 7), for a
dispatch on the port in cycle *t*.

=========  ============  =====================================================
Cycle      Stage         Work
=========  ============  =====================================================
*t* + 1    lookup        input register, skid compare, offset store row read
*t* + 2    read          macros take the address from flops, the slot returns
                         to the free list at the end of the cycle
*t* + 3    fetch         macro output, skid or macro select, bank select
*t* + 4    extract       bytes at the offset, IPv4 test
*t* + 5    compute       new TTL and TOS, checksum terms, MAC and VLAN ID
                         insert
*t* + 6    insert        end-around carry, complement, L3 field insert
*t* + 7    output        ``out_valid``, ``out_hdr`` and ``out_port``
=========  ============  =====================================================

A header write takes the same first stage and writes its bank at the next
edge, unless the bank is read then, in which case it goes to the bank's skid.
``rsp_valid`` in cycle *r* is registered twice, and the action store is
written at the end of cycle *r* + 2, the same offset as the dispatch read.
The write therefore never meets a read, because the top never sends both to
one slice in one cycle.

Header rewrite
==============

The rewrite rules, byte positions and limits are specified in the interface
document (section Header rewrite). The engine works on whole bytes selected by
the 5-bit offset. The extract stage selects bytes *o*, *o* + 1, *o* + 8,
*o* + 9, *o* + 10 and *o* + 11 and decides whether the header is IPv4 with its
checksum in range. The compute stage forms the new TTL and TOS, reduces the
five 16-bit checksum terms with carry-save adders whose carries wrap from bit
15 to bit 0, and writes the MAC and VLAN ID bytes. The insert stage adds the
remaining pair with end-around carry, complements the sum and writes the
DSCP, TTL and checksum bytes. Every byte is written through a per-byte select
on the offset, and positions that fall outside the 32 bytes are masked.

Budgets
=======

Tags and latency
----------------

At one header a cycle, every header holds its tag for the lookup round trip
plus the block's own latency (ingress to request, response to done bit, head
advance, dispatch to the slot's release). With *R* the round trip and *L* the
own latency, the tags suffice while *R* + *L* <= 4 x ``CONTEXTS``. The
tolerated round trip is *R* = 900 x ``CONTEXTS`` / 256, which leaves
*L* <= 0.484 x ``CONTEXTS``.

==============  =====  ===================  =================
``CONTEXTS``    Tags   Tolerated *R*        Slack for *L*
==============  =====  ===================  =================
192             768    675 cycles           93 cycles
256             1,024  900 cycles           124 cycles
==============  =====  ===================  =================

The own latency is budgeted at 93 cycles, the slack at the smallest
``CONTEXTS``, which leaves 31 cycles spare at 256. The pipeline allowances
are 8 cycles from acceptance to request, 6 from response to done bit, 8 from
done bit to dispatch and 4 from dispatch to the slot's release. The remaining
67 cycles cover queueing. As built, these parts take 2 cycles from acceptance
to request (skid and request queue empty), 2 from response to done bit, 5
from done bit to dispatch (2 to the flow being poppable and 3 from the pop),
and 3 from dispatch to the slot's release. In the half-port profile, half the
tags carry one header every two cycles at the same round trip, so the same
budget holds. The budget is met when the workload run, at the tolerated round
trip of the chosen ``CONTEXTS``, sustains one header a cycle. The testbench's
workload run, at ``CONTEXTS`` = 256 and a round trip of 900 cycles, gives
``headers_per_kcycle`` 1000.

Eight credits sustain one response a cycle when a credit takes at most eight
cycles from the edge at which the block samples a response, through its
return on ``srs_credit``, to the edge at which the block samples the response
that uses it. The block holds a credit for three cycles when the slice is free
(response register, queue, credit register), so the engine has five. With an
engine that answers in the cycle after it counts a credit, the loop is five
cycles.

Timing
------

Timing is signed off at SS, 0.63 V, 100 C for setup and at SS and FF for
hold, with 5% OCV, 27 ps of setup and 8 ps of hold uncertainty. The period is
909 ps. The SRAM views are typical only and carry a 10% derate, so SRAM
timing figures are estimates. An SRAM read of 218 ps becomes 240 ps, and a
path from an SRAM to the first register has 909 - 27 - 240 - 25 (setup) - 18
(scan) = 599 ps, about 560 ps of logic and wire once the 5% OCV of data and
clock paths is taken off. Scan adds about 18 ps to a path.

The external delays are given in the interface document. Every interface is
registered at its edge, which leaves the following for the path between the
pin and its register.

======================  ========  ========================
Interface               External  Inside the block
======================  ========  ========================
parser                  320 ps    562 ps
search request          500 ps    382 ps
search response         480 ps    402 ps
traffic manager         360 ps    522 ps
ring, scan              4 ns      5.97 ns (10 ns period)
======================  ========  ========================

The handshake inputs that decide a transfer (``prs_valid``, ``srq_ready``
and ``tmd_ready``) reach no clock-gate enable, because a gate is clocked
ahead of its registers and its enable needs more setup than a flop's data
input. ``prs_valid`` reaches only the skid's count, its write pointer and
``prs_ready``. The skid writes the parser's word into the entry at its write
pointer in every cycle in which ``prs_ready`` is 1, since that entry is free
then, and a header is taken by advancing the pointer.

The ``srq_*`` and ``tmd_*`` output stages form each next state from registers
for both values of the port's ready, and the ready only picks one of them in
front of the flops. This holds for the output word, the valid flop, and the
count and read pointer of the queue, and for ``tmd_ready`` also for the
reservation count and ``out_room``. With the ready at 0 the stage holds if
its valid is 1 and loads as for a ready of 1 if its valid is 0, and that
choice is also made from registers. The ready drives one 2:1 multiplexer per
flop. The multiplexers sit in a module of their own (``ppb_late_select``),
which synthesis keeps, because it would otherwise merge them into the
register enable and the logic ahead of it. A ready input therefore passes
only its buffer tree and the multiplexer.
The ``srq_*`` and ``tmd_*`` registers have no clock gate. They load only when
a word is waiting and the port's valid is 0 or its ready is 1, and hold
otherwise.

Signals that settle late in the cycle inside the top are kept off clock-gate
enables in the same way. The entry gates of the request queue, the response
queue, the ready-flow FIFO and the flow counts and pending heads take only
registers, or a decode of registers. A queue entry that is free is loaded in
every cycle in which it may be written, and the late condition (the ingress
pop, the drop rules, the advance push) only moves a pointer or sets a valid
bit. Section Ordering pipeline (Storage) states the rules of the ordering unit.

The budgets between the slice and the top come from the top's floorplan and
are the project's own.

The timing exceptions are the following, each with its reason in the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Exception
     - Modes
     - Reason
   * - ``rst_n`` and ``ring_rst_n`` bounded to 909 ps, hold not checked
     - all
     - asynchronous, and they reach only the reset synchronizers, which take
       one core cycle
   * - ``clk`` to ``ring_clk`` and back bounded to 909 ps, hold not checked
     - all
     - two-flop synchronizers, and a snapshot held for the whole handshake
   * - no path to the ``scan_out`` ports of the ``clk`` chains
     - ``func``, ``func_half``
     - the tester samples ``scan_out`` only while ``scan_en`` is 1, at the
       10 ns shift clock

Before the clock tree is built, the slice clock pins carry an ideal latency
of -330 ps and the top's SRAMs -60 ps. That is the slice's own insertion
delay at the slow corner, which every arc of the slice's views counts, and
the clock plan clocks the slice pins that much earlier than the top's
registers. The top's registers and ports keep the ideal edge. Sign-off times
the built tree only.

SRAM inputs need 50 ps of hold. Rather than adding buffers on about a thousand
write-data pins per slice, the clock tree clocks each SRAM early with respect
to the registers that feed it, by as much as the 50 ps and the 8 ps of hold
uncertainty exceed those registers' shortest clock-to-output at the fast
corner. The registers after the SRAM gain that time.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (45 ps) before routing starts.
SLVT cells are at most 28% of the cells and are used on the done select and
where placed timing needs them.

Power
-----

The workload is full rate with all slices on and every header rewritten. The
SRAM power at that workload is the following.

========================  =====  ===========  ===========
Macro                     Count  mW each      mW total
========================  =====  ===========  ===========
``fakeram7_64x256``       16     3.5          56.0
``fakeram_256x64``        4      2.0          8.0
``fakeram7_256x32``       4      1.2          4.8
``fakeregfile_128x64``    2      1.4          2.8
total                     26                  71.6
========================  =====  ===========  ===========

A slice takes 16.0 mW of SRAM power and the top 7.6 mW. The logic power is
taken from the sign-off power check on the workload run's activity in its
sustained window.

Static IR drop is at most 3% per rail (``VDD``, ``VDD_SW``, ``VSS``) at 1.25
times the workload's power. Drop scales with current, so the limit at the
workload's power is 3% / 1.25 = 2.4%. The drops of the two levels add, so the
limit is shared: 0.3% inside a slice and 2.1% in the top. The top takes the
larger share because its M8 and M9 straps carry the current of every slice
from the bumps of one rail, which stand 100 um apart along a row, while
inside a slice the current runs only from the strap vias above it to the
cells. The IR sources are the bump pads' footprints on the M9 straps. The grid
is checked with the estimated power before placement.

Measured static drop at the workload's power, from sign-off's ``ir`` check and
the stack-up of both levels (``scripts/ir_stackup.py``). The activity is that
of the workload run between the bench's ``workload_start_ns`` and
``workload_end_ns`` figures, so that reset and the quiet period before traffic
do not dilute it. The top's figures are those of a routed layout that is
not signed off, and the SRAM power rests on
typical views only, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst place
     - Top
     - Slice
     - Both levels
     - Run
   * - ``VDD``
     - top cells in the band's south rows over the ``in_hdr`` pins of slice 0
       (10.0, 309.2 um)
     - 28.8 mV (4.12%)
     - 1.4 mV (0.199%)
     - 4.12%
     - signoff-top-9, signoff-slice-5
   * - ``VDD_SW``
     - pins of slice 3
     - 18.3 mV (2.61%)
     - 1.4 mV (0.199%)
     - 2.81%
     - signoff-top-9, signoff-slice-5
   * - ``VSS``
     - top cells in the band's south rows over slice 0 (45.7, 309.4 um)
     - 23.3 mV (3.33%)
     - 1.4 mV (0.199%)
     - 3.33%
     - signoff-top-9, signoff-slice-5

The top's layout is that of top-route-12 (sign-off at commit 6ab4703), the
slice's that of slice-route-5, rebuilt for signoff-slice-5, at 38.9 mW. The stack-up of both levels
(``scripts/ir_stackup.py``) adds the slice's drop where the slice's pins
stand; on ``VDD`` and ``VSS`` the top's own peak, away from the slices' pins,
is the worst place of both levels. Every rail of the top is over its 2.1%
share and the 2.4% of both levels; the slice is within its 0.3% share.
``VDD_SW`` feeds no cell of the top's own, only the two slices' pins.
``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png`` map the drop of
top-route-12 (``scripts/drop_map.py``).

In ``func_half`` (``VDD_SW`` off, slices 0 and 1 and the top at full rate on
``VDD``), taken over the half run's stretch with the rail off
(``signoff/ppb_top_half.toml``), the top drops 2.55% on ``VDD`` and 2.81% on
``VSS`` at 223.6 mW on the layout of top-route-12 (signoff-top-9; 2.71% and
2.94% on top-route-6, ir-half-1), and ``VDD_SW`` carries no current. The
worst case is ``VDD`` in ``func``.

Latency
=======

The table gives the latencies of the RTL. An edge *e* is the edge at which
the first event is sampled. Cycle numbers after a reset are those of the
interface document (section Reset behaviour). Where a run is named as the
source, the testbench checks the figure or a window around it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - From, to
     - Cycles
     - Source
   * - ``rst_n`` falling to ``prs_ready``, ``srq_valid``, ``srs_credit`` and
       ``tmd_valid`` at 0
     - at once, one gate after the flop
     - RTL
   * - ``ring_rst_n`` falling to ``ring_out_valid`` at 0
     - at once, one gate after the flop
     - RTL
   * - ``rst_n`` rising to ``prs_ready`` = 1
     - cycle 3 (third edge after ``rst_n`` rises)
     - RTL, core_reset run
   * - core reset release to the first ``srs_credit``
     - 16 (cycle 18), then eight pulses
     - RTL, core_reset and late_engine runs
   * - core reset release to the first request
     - 1,024 (cycle 1026)
     - RTL, core_reset run
   * - acceptance on ``prs_*`` at edge *e* to ``srq_valid``
     - *e* + 2, with the skid and request queue empty, after the quiet
       period
     - RTL
   * - ``srs_valid`` sampled at edge *e* to ``rsp_valid`` at the slice and
       ``done_valid`` in the ordering unit
     - *e* + 2, slice free
     - RTL
   * - response sampled to its credit on ``srs_credit``
     - 3, slice free
     - RTL
   * - credit loop, with an engine that answers in the cycle after it counts
       the credit
     - 5 (eight credits)
     - RTL
   * - ready-flow pop to ``dsp_valid``
     - 3
     - RTL
   * - ``dsp_valid`` to slice ``out_valid``
     - 7 (``SLICE_LATENCY``)
     - RTL
   * - slice ``out_valid`` to ``tmd_valid``
     - 1, when the output FIFO is empty
     - RTL
   * - ready-flow pop to the header leaving on ``tmd_*``
     - 12 (3 + 7 + 1 + 1), with 12 output places (11 FIFO entries and the
       ``tmd_*`` register)
     - RTL
   * - dispatch of a flow to the dispatch of its resolved next head
     - 4
     - single_flow run (``head_advance_cycles``)
   * - own latency, all parts together
     - within the budget of 93
     - workload run (``headers_per_kcycle`` 1000)
   * - ring station, frame in to frame out
     - 1 ``ring_clk``
     - RTL
   * - ``SLICE_CTRL`` write to its ``clk`` copy
     - at most 3 ``clk`` edges
     - RTL
   * - ``clk`` copy of an isolation enable to the clamps
     - 1 ``clk`` cycle
     - RTL
   * - age of the counter snapshot at a ring read
     - about 6 ``ring_clk`` at most, 8 in the contract
     - RTL

Floorplan
=========

The die is 300.024 x 422.01 um. The four slices stand in a 2 x 2 array along
the south, slices 0 and 1 in the north row and slices 2 and 3 in the south
row, so that ``VDD_SW`` covers the south half. A band along the north holds
the top logic and its six macros in two tiers.

::

   +-------------------------------------------+----+
   |  search request and response (north pins)  | KO |
   | ingress  ordering unit, head and tail,    +----+
   |  pins    context SRAMs, ring station     output FIFO,
   | (west)   per-slice ingress and dispatch    TM pins
   |          registers above the slice pins    (east)
   +--------------------+--+---------------------+
   | slice 0   (VDD)    |ch| slice 1   (VDD)     |
   +--------------------+--+---------------------+
   | slice 2   (VDD_SW) |ch| slice 3   (VDD_SW)  |
   +--------------------+--+---------------------+
                  ring pins (south)

A slice holds 6,926 um2 of macros (four banks of 33.25 x 46.80 um and an
action store of 16.72 x 42.00 um) and about 4,100 um2 of cells, from 24,000
cells at about 0.17 um2 each with scan flops (estimate). At 53% utilization,
counting macros and cells, this needs 20,800 um2, a square of 144.18 um.

=======================  ==========================  =====================
Region                   x (um)                      y (um)
=======================  ==========================  =====================
slice 2, slice 3         0.81 to 144.99,             9.99 to 154.17
                         154.98 to 299.16
row channel              0 to 300.024                154.17 to 164.16
slice 0, slice 1         as slices 2 and 3           164.16 to 308.34
column channel           144.99 to 154.98            9.99 to 308.34
north band               0 to 300.024                308.34 to 422.01
keep-out                 265.024 to 300.024          387.01 to 422.01
=======================  ==========================  =====================

The width is two slices, one 10 um channel and about 1 um at each edge. The
height is the band, two slices, the 10 um row channel and a 10 um strip along
the south edge that holds no cells and carries the ring pins to the column
channel. All four slices are placed in the same orientation with their pin
edge to the north. The north slices abut the band, and the pins of the south
slices face the row channel.

The band is sized on the top's routed cell area, because the clock tree and
repair add cells after placement. The first routed top had 11,950 um2 of
standard cells against 10,700 um2 placed (run top-route-4). At no more than
45% of the band's rows this needs 26,600 um2 of rows. With the 1,966 um2 of
the top's SRAMs, about 3,000 um2 of their halos and channels and the 1,225 um2
keep-out, the band needs about 32,800 um2, which is 109 um over the die's
width. It is 113.67 um high, on whole rows, which gives 34,104 um2 of band.
The fill limit is lower than the slice's 53% because the band also carries
every slice bus: 633 pins of each north slice on its south edge, and 633 of
each south slice arriving on M7. Top cells stay in the ``VDD`` region: the
band and the row channel. Both column channels carry routing only. With rows
in the channel beside slices 0 and 1, the placer spilled ordering logic into
it, whose nets left the channel sideways over the slices, and a global-route
trial left 5,989 overflows against 2,162 without those rows (run
top-place-6).

The band is arranged by data flow in two tiers. The south tier, along the
slice pins, holds each slice's ingress and dispatch registers above that
slice's pin groups, the ingress spread from the west pins, and the dispatch
multiplexer and output FIFO at the east end next to the traffic manager pins.
The north tier holds the ordering unit with its six SRAMs, the search request
queue and response path under the search pins, and the ring station above the
column channel. The SRAMs stand in back-to-back pairs with their pins facing
out, 37 um above the band's south edge: the head and tail tables centred on
x = 75 um, the context banks on x = 125 um and x = 175 um, each pair under the
M9 straps of a bump column.

The clamps of slices 2 and 3 stand in the row channel beside the slice output
that each holds, so that no slice output drives the crossing over the north
slices. They are found in the netlist and placed before global placement.

The keep-out of 35 x 35 um at the band's northeast corner is reserved for the
pipe's voltage and process monitor. It holds no cells and no routing on M1 to
M7, and M8 and M9 may cross it.

The ingress pins enter the band's west end and the dispatch pins leave its
east end below the keep-out, so neither bus crosses a slice. The buses of the
south slices run from the band over the north slices on M7, which the slices
do not use, and drop to their pins in the row channel. A slice is 2,252 M7
tracks wide (0.064 um pitch). The M7 power straps over it, a pair every 12 um,
take about 310 of them, so a south slice's 633 signals and its clock use about
a third of the free tracks.

==========  ======================================================  ======
Edge        Ports                                                   Pins
==========  ======================================================  ======
west        ``prs_*`` (444), ``scan_en``, ``scan_in``,              543
            ``scan_out`` (99), on the band's 113.67 um
north       ``srq_*`` (180), ``srs_*`` (84), ``clk`` at the         266
            band's midpoint, ``rst_n``, west of the keep-out
east        ``tmd_*`` (283), on the 77 um below the keep-out        283
south       ``ring_*`` (98), ``ring_clk``, ``ring_rst_n``, within   100
            25 um of the column channel's centre
==========  ======================================================  ======

Pins on the west and east edges use M4 (0.048 um pitch) and M6 (0.064 um)
alternately, at every second track. The band's west edge then offers about
2,070 pin positions for 543 pins, and the east edge below the keep-out about
1,400 for 283. North and south pins use M5 and M7.

A slice has 633 pins on its north edge, on M5 at every fourth track
(0.192 um), which take 122 um of its 144 um edge. Inside a slice the four
header banks stand in two columns at the south, the west column mirrored, so
that all bank pins face a central logic spine. The action store and the
rewrite engine stand north of them, below the pin edge. Macro orientation and
halos leave room for the hold buffers on the banks' pin edges.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
The bumps stand at 50 um pitch and alternate ``VSS`` and supply. Over slices 2
and 3 the supply bumps are ``VDD_SW``.

=========  ===================================================================
Layer      Top grid
=========  ===================================================================
M9         three 3.2 um straps under each bump column's 16 um pad, every
           50 um, alternating ``VSS`` and supply
M8         2 um straps, a ``VDD`` and ``VSS`` pair (``VDD_SW`` and ``VSS``
           over slices 2 and 3) every 8.1 um, one pair in the row channel
M7         0.544 um straps, a pair every 12 um over the whole die, one pair in
           the column channel beside slices 0 and 1, and a pair every 2.7 um
           over each top SRAM
M1, M2     followpin rails of the top's rows, joined to M7 by via stacks
=========  ===================================================================

M6 and M8 both run horizontally, so only M7 joins them. Each M7 strap over a
slice runs its full height and crosses every M6 strap of the slice, so that no
slice current runs along M5 to a fed strap. The ``VDD_SW`` grid ends at the
row channel's south edge, so the always-on cells in the row channel take
``VDD`` from the M8 pair along the channel. The two domains' ``VSS`` grids
are joined on M9 across that edge. The M9 limit of 4 um width and the M8
limit of 2 um set the strap widths. The grid is estimated for IR at placement
(``scripts/grid_estimate.tcl``), and sign-off measures it on the routed top.

Clock plan
==========

``clk`` enters on the north edge at the band's midpoint. The top's tree feeds
its own registers, its six macros and the four slice clock pins. The clock of
the south slices runs over the north slices on M7 to their pins in the row
channel. The insertion delay inside a slice is measured from the slice's own
run, and the top's registers are clocked about that much later than the slice
pins, so that the registers of both levels see the clock at about the same
time. Flat timing across both levels is the judge. Every macro is clocked
early with respect to the registers that feed it, as derived under Timing.

Clock gates use the wrapper ``ppb_clock_gate`` (the ASAP7 ICG) with its test
enable on ``scan_en``.

The tree as built (``flow/ppb_top``):

- A gate with more than 24 registers is copied before the resizer, one copy
  for each group of nearby registers (the group's box halved along its longer
  side until it holds 24 or fewer), with the same clock, enable and test
  enable, so that each copy stands beside its registers. 29 of the 414 gates
  became 360.
- The slices' clock pins are held off the build, like the SRAMs'. The tree
  builder then builds a small subtree under each gate and balances the gates
  with the free registers, so a gate is clocked ahead of its registers by its
  own delay and one buffer level, instead of the 204 to 327 ps of the deep
  subtrees under the undivided gates.
- Each slice clock pin gets a buffered branch of its own from the clock port
  (down the band's middle, for the south slices on down the column channel,
  then along the edge to the pin). Where a slice is late, the whole tree is
  delayed at its root; where one is early, delay buffers stand at its pin,
  until the slice pin plus the slice's insertion delay is within 15 ps of the
  top's register mean at SS.
- Each SRAM then joins the tree net whose driver is clocked nearest 60 ps
  ahead of the register mean.

``ring_clk`` enters on the south edge below the column channel and
drives only the ring station, which stands in the band above the column
channel, so the ring's clock and data take the channel straight up.

Power intent
============

The UPF describes two domains. ``PD_AON`` on ``VDD`` holds the top and slices
0 and 1. ``PD_SW`` on ``VDD_SW`` holds slices 2 and 3. Both run at the same
voltage, so there are no level shifters, and slice state is not retained.
The supply is switched by the board, not on the die.

Every output of slices 2 and 3, the scan outputs included, passes a clamp to
0 in the top, 278 AND gates per slice. The clamps are behind the wrapper
``ppb_clamp``, kept through optimization and placed in the row channel. The
wrapper registers the ``clk`` copy of the slice's isolation enable once for
every group of 32 gates (9 registers per slice), placed with their gates.
``rst_n`` sets these registers to isolated at once, so the clamps are closed
from power-up before ``clk`` runs, and the core reset keeps loading isolated
until two ``clk`` edges after ``rst_n`` rises. The UPF names the enable net
of each group (``u_clamp2.pass[0]`` and so on, active low) as the isolation
signal of its gates, and the flow keeps these 18 nets unbuffered. The gates are held
transparent while ``scan_en`` is 1, so scan test is run with ``VDD_SW`` on.

The registers are there because one synchronizer output driving all 278
gates along the 300 um row channel missed timing by 698 ps at placement (run
top-trial-0). They make isolation take effect one ``clk`` cycle after the
``clk`` copy of the enable changes, three ``clk`` cycles after the ring
register in all. The power sequences allow the extra cycle, because a slice is
drained before it is isolated. The drop rule for responses reads the ``clk``
copy itself, so it acts one cycle before the clamps. The inputs of slices
2 and 3 are driven from the top and need no clamp.

Turning slices 2 and 3 off and on follows the sequences in the interface
document (section Slice power sequences). A slice is drained before it is
isolated, so no flow holds one of its tags, and the done and waiting bits of
its tags are cleared by its slice reset before it is enabled again.

Test
====

The block is tested at speed by launch-off-capture. The chains are loaded at
100 MHz with ``scan_en`` at 1. ``scan_en`` then falls and settles over a slow
cycle, and the chip's PLL gives the launch and capture pulses at speed, as
described in "Launch-off-shift at-speed test" (section Using the PLL as a
precise clock, on broadside patterns) and in "PLL analog module test:
built-in lock-time and jitter measurement, bypass mode and the scan-domain
interface" (section 3, bypass mode). ``scan_en`` is therefore never timed at
speed, and capture is timed by ``func``. Patterns capture on one clock at a
time, because the two clocks are asynchronous.

==============  ============  =============  ===================
Chains          Clock         Ports          Flops per chain
==============  ============  =============  ===================
8 per slice     ``clk``       bits 0 to 31   about 690
16 in the top   ``clk``       bits 32 to 47  about 1,000
1 in the top    ``ring_clk``  bit 48         the ring station
==============  ============  =============  ===================

The chains were planned at about 800 flops each, from estimates of 6,000
flops per slice and 12,000 in the top. At first synthesis a slice has 5,485
flops (run slice-place-1) and the top 16,319 (plain map after the area
rework), so the top's ``clk`` chains hold about 1,000 flops each, 10 us of
shift per load at 100 MHz. The number of chains is fixed by the scan ports. The block
has 49 scan inputs, 49 scan outputs and ``scan_en``. The chains of slices 2
and 3 reach ``scan_out`` through their clamps.

The first stages of the ``clk``-side synchronizers of the slice enables, the
isolation enables and the slice resets are on ``clk`` chains. A pattern then
loads both stages, so that the enables, clamps and resets of slices 2 and 3
are known in the launch and capture cycles. Every other flop is on a chain
too, except the following.

* The first stages of the other synchronizers between ``clk`` and
  ``ring_clk``.
* The reset synchronizers, the four slice reset flops and the 18 isolation
  registers of the clamps, whose asynchronous set or clear no ASAP7 scan flop
  offers. ``rst_n`` and ``ring_rst_n`` are
  held high during test.

Scan insertion is the project's own odb script, because the flow's scan
commands do not serve ASAP7. It swaps ``DFFHQN`` for ``SDFH`` after the
floorplan and stitches the chains by location after global placement.

Model checking
==============

The search message protocol and the ordering pipeline are model-checked in
Murphi with the Rumur checker, run by ``make model`` on four threads with a
limit of 300 s per model. Both models are built at the smallest size at which
requests collide.

The search model holds the block's credit grant, quiet period, epoch and drop
rules, and an engine that keeps the rules of the integration notes, with core
resets, power-on resets and a late engine reset at any point. A message that a
state does not expect is an error. It checks that the response queue never
overflows, that no stale response is applied, that credits are never lost or
created, and that the protocol cannot deadlock.

The pipeline model follows the ordering pipeline cycle by cycle with all its
tables, and only the stalls and bypasses stated above. It checks that a tag is
on at most one flow's list, that every header is dispatched with its own
action, that each flow keeps its order, and that every resolved head is
eventually dispatched.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Model and configuration
     - States
     - Time
     - Result
   * - pipeline, 2 slices, 3 tags, 2 flows, 2-entry FIFO, 2-entry link
       queues, 4-cycle flow spacing
     - 6,354,823 (57,230,264 rules fired)
     - 210 s
     - no error (``make model``)
   * - pipeline, 2 tags, with liveness
     - 9,676
     - 1 s
     - no error
   * - search, quiet period and late grant on
     - 12,256 (47,854 rules fired)
     - 1 s
     - no error (``make model``)
   * - search, quiet period off
     - 1,721
     - under 0.1 s
     - stale response applied
   * - search, late grant off
     - 32
     - under 0.1 s
     - credit lost

Each rule of the ordering schedule switched off in the pipeline model gives a
counterexample: with the advance not going first a header is never
dispatched (11 cycles), without the select compare or the enqueue compare a
wake-up is lost (12 and 3 cycles), and without the link bypass the advance
follows a context word that was never written (9 cycles). The traces, the
decisions they forced and the cases they give the testbench are in the
section Ordering pipeline. The search model's traces and cases are in the
Champagne-PPB models document (section Search model).

Each model leaves parts out. The pipeline model leaves out the slice
datapath, the rewrite, the search port and the ring, and it is cut to three
tags and two flows to stay within five minutes, so liveness is proved at two
tags only. The search model has one slice and no flows, so slice isolation,
slice reset, ordering and the action store schedule are not in it, and it
stands for the 1,024-cycle quiet period and the credit start by abstract
rules whose timing is arithmetic, not model-checked.

Verification and sign-off
=========================

The reference model (``model/ppb_model.py``) holds the ordering rule, the
rewrite, and the credit, epoch and quiet-period rules of the search port. It
generates the rewrite vectors in ``tests/cases/`` and checks each against a
full IPv4 checksum. The self-checking testbench ``ppb_tb`` is written from
the interface document and tests the slices where they stand. It runs once
for each of the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - workload
     - Full rate, all slices on, every header rewritten, round trip
       900 x ``CONTEXTS`` / 256. Prints ``FIGURE headers_per_kcycle``
       (dispatched headers per 1,000 cycles over 2,000 cycles of steady
       state, goal at least 1,000) and gives the activity for power. Fails
       below 2,000 headers in the window.
   * - single_flow
     - One flow, all headers resolved. Prints ``FIGURE head_advance_cycles``
       (largest spacing of its dispatches, goal at most 4). Fails above 4.
   * - random
     - Random flows, lengths, offsets and round trips, random ``srq_ready``
       and ``tmd_ready``, round trips beyond the tolerated one, and a parser
       that breaks the four-cycle rule.
   * - half
     - Slices 2 and 3 turned off by the power sequence in mid-traffic, traffic
       on slices 0 and 1, then turned on again.
   * - core_reset
     - Core reset alone in mid-traffic with lookups outstanding, stale
       responses inside and after the quiet period, two core resets within a
       round trip, a transfer on every port in the first cycle allowed, and a
       power-on reset in mid-traffic.
   * - ring_reset
     - Ring reset alone in mid-traffic with all slices on and with slices 2
       and 3 off, and a ring access in the first cycle after it.
   * - headers
     - The rewrite vectors through every slice, offsets 0 to 31, TTL 0, 1 and
       255, non-IPv4 headers and checksum carries.
   * - wakeup
     - Constant round trip aligned with the done select, a response two
       cycles after its request, and responses in the cycle of an enqueue
       into an empty flow.
   * - collide
     - Responses and dispatches aimed at one slice back to back, tags
       exhausted with dispatches on one bank, and an enqueue, a response and
       a dispatch of one flow in one cycle.
   * - drain_refill
     - Full rate with short round trips and few headers per flow, so that
       flows empty and refill continuously.
   * - disable_busy
     - A slice disabled with headers parked and lookups outstanding, drained
       to ``PARKED`` = 0 while the other slices take the traffic, then
       enabled again.
   * - late_engine
     - An engine that starts counting credits at the 16th edge after
       ``rst_n`` rises.

Sign-off is the installed ``signoff`` command, configured for each level in
``signoff/``: ``ppb_slice`` in modes ``func`` and ``shift``, ``ppb_top`` in
``func``, ``func_half`` and ``shift``. The figures ``headers_per_kcycle``
(at least 1,000) and ``head_advance_cycles`` (at most 4) are goals of the
top's sign-off, and the workload and single_flow runs fail when either is
missed. The project's own scripts cover the rest.

* A scan shift simulation through every chain of the final netlists.
* A four-state simulation (Icarus) in which no control output is unknown
  after reset and no clamp output of slices 2 and 3 is unknown from the moment
  ``rst_n`` is low, also with ``clk`` not yet running and ``VDD_SW`` off.
* A final-netlist simulation with the outputs of slices 2 and 3 unknown,
  started once with ``VDD_SW`` on and once in the half-port profile with
  ``VDD_SW`` off and ``clk`` held for 100 ns, in which slices 0 and 1 match
  the reference model, nothing unknown passes a clamp, and slices 2 and 3
  resume after power-up and reset.
* Flat timing across both levels, from each level's final netlist and
  parasitics.
* A CI check of the placed design against the floorplan and scan targets:
  utilization, channel widths, keep-out, pin edges, macro orientation,
  chains and routing layers.
* SLVT share, clock skew and insertion delay, and the grid's IR estimate
  before placement.

Results
-------

The following has been run on the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - testbench, all twelve runs
     - Every run passes. The workload run gives ``headers_per_kcycle``
       1000 and the single_flow run ``head_advance_cycles`` 4.
   * - ``signoff --only lock,design,bench`` (``make check-rtl``)
     - Passes at both levels.
   * - sign-off mutants (``make mutants``), on the RTL before the area
       rework of the top
     - 27 of 30 mutants caught over all modules, the other 3 proved
       equivalent, and 14 of 20 in the control logic. The check passes.
   * - Murphi models (``make model``)
     - No error, as listed under Model checking.
   * - reference model self test (``python3 model/ppb_model.py selftest``)
     - Passes, with the output given in the Champagne-PPB models document.
   * - slice placement (run slice-place-1)
     - +187.0 ps WNS at detailed placement at the slow corner, with ideal
       clocks. Hold, clock tree, routing, IR and the shift mode not checked.
   * - top floorplan trial (run top-trial-0)
     - -697.9 ps WNS on a stand-in netlist with the top's ports. It led to
       the registered clamp enables and is not a result for the design.
   * - top placement (runs top-place-1 to top-place-3)
     - -42.2 ps WNS in ``func`` mode at detailed placement at the slow corner
       after setup repair, with ideal clocks (top-place-3). The runs before
       it found the merged clamp registers, the ready inputs on the output
       data selects and the unbuffered ``scan_en``.
   * - slice clock tree and global route (run slice-route-1)
     - +139.1 ps setup in ``func`` mode after the tree, +14.7 ps hold at the
       fast corner, +109.1 ps setup at global route with no overflow.
   * - slice to GDS (runs slice-route-2 and slice-route-3)
     - The first routed slice ended on three M4 spacing markers at the
       lowest pins of stacked SRAMs and on slew misses on the scan enable
       tree. With the SRAMs four rows apart and repair below the slew limit,
       the slice routes with no marker.
   * - whole sign-off of the slice (run signoff-slice-2)
     - SIGNOFF PASS: setup +86.4 ps at SS, hold +4.6 ps at FF, IR drop
       0.286% against 0.3%, 36.2 mW on the workload, lines and branches
       100% covered.
   * - whole sign-off of the slice again (run signoff-slice-3)
     - SIGNOFF PASS with the bench of the RTL change after freeze, every
       figure as in signoff-slice-2.
   * - slice IR drop over the workload's sustained window (run slice-irw-1)
     - 0.314% on ``VDD`` against 0.3% at 38.6 mW, at the inbound header
       buffers along the north edge, so the slice is no longer signed off on
       IR. The figures above averaged the whole run.
   * - slice IR and slew (runs slice-route-4 and slice-route-5)
     - Port buffers staggered over three rows and a second M5 strap pair
       midway took ``VDD`` to 0.207%. Repair then kept every buffered net at
       or under 32 loads, which cleared the last slew miss at FF (322.0 to
       203.1 ps). SIGNOFF PASS: setup +82.95 ps at SS, hold +8.3 ps at FF,
       0.199% on ``VDD`` and ``VSS`` at 38.9 mW.
   * - top to GDS and its whole sign-off (runs top-route-4 and
       signoff-top-2)
     - The top is detail-routed, with every signal net connected and
       286,740 router violations left after two passes. SIGNOFF FAIL:
       setup -534.8 ps at SS, hold -124.6 ps at SS and -81.7 ps at FF,
       a VDD drop of 11.29%, and the VSS rails of the always-on rows off
       the grid. The misses stand in the pending list.
   * - top on the corrected floorplan, placed (run top-place-6)
     - -34.4 ps WNS in the flow's mode at detailed placement, with ideal
       clocks. The power grid is in one piece on every rail. A global route
       trial without the tree left 5,989 overflows after three rounds, once
       the slice's M6 obstruction no longer blocked M7 (195,245 before). The
       grid estimate reads 2.60% on ``VDD``, 2.66% on ``VDD_SW`` and 2.33%
       on ``VSS``, worst at the slices.
   * - top tree on the corrected floorplan (run top-route-5)
     - The slice clocks are within 16 ps of the top's registers at SS. Setup
       is -347.6 ps and hold -109.8 ps with placement parasitics: the clock
       gates stand on the upper tree, up to 259 ps ahead of the registers
       that launch their enables, and the gated subtrees differ from the
       register tree by up to 200 ps at FF. Hold was not repaired.
   * - top without rows in the column channel (run top-place-7)
     - -38.5 ps WNS placed. After the tree, setup -512.6 ps at the ingress
       head gate and hold -191.3 ps, with the slice clocks within 8 ps. Global
       route ends with 116 overflows, around the ring station, which the
       placer put in the row channel.
   * - final-netlist simulation (run final-sim-1)
     - Passes on the routed top of top-route-4 with both trees kept and
       nothing forced. The epoch flop's unknown under a four-state start is
       pessimism of its mapped logic, which the power-on reset clears.
   * - clamp list and at-speed capture (runs clamp-list-1 and capture-1)
     - On the routed top of top-route-4, 279 of the 556 outputs of slices 2
       and 3 reach a placement buffer ahead of their clamp. Four
       launch-off-capture patterns pass.
   * - coverage (``--only coverage`` at both levels, in CI)
     - The top's lines 99.9% and branches 99.6%, the slice's 100% and
       100%. One branch of the ready FIFO, for a response that is already
       done at E2, is not reached from the ports.
   * - scan shift simulation (``scripts/scan_shift.py``)
     - Every chain of the routed slice (8 chains, 678 and 679 flops) and of
       the routed top with the routed slice (49 chains) shifts a random
       pattern with the expected length and inversion.
   * - four-state reset simulation (``scripts/reset_four_state.py``)
     - No control output is unknown after reset, on the RTL's own synthesis
       and on the routed top with the routed slice.

The records under ``runs/`` give the figures of the top's tree, routing and
sign-off, of flat timing, and of the final-netlist simulation, with the runs
that made them.

RTL freeze
----------

The RTL is frozen at commit 521e684. The slice is signed off on it. The
top's open items, its cell count against the plan and its timing after
routing, stay in the pending list with their figures, and the timing is to
be closed in the layout and by ECO on the routed top. After the freeze, an
RTL change needs a reason from a report, a review or a failing test, given
in its commit and in a run record under ``runs/``.
