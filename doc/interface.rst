=======================
Champagne-PPB interface
=======================

Champagne-PPB parks the headers of one forwarding pipe while the external
search engine resolves them. Each header accepted from the parser is sent to
the engine as one lookup, and leaves for the traffic manager once its response
has arrived and every earlier header of its flow has left. The header leaves
rewritten with the returned action. This document describes what is seen at
the ports of ``ppb_top`` and in the registers of its ring station, and is the
reference for the testbench.

Every port is on ``clk`` except the ring ports, which are on ``ring_clk``.
Every output is driven from a flop, and every input is captured in a flop
before it is used. ``prs_ready``, ``srq_valid``, ``srs_credit``,
``tmd_valid`` and ``ring_out_valid`` pass one AND gate after their flop,
which forces them to 0 while the synchronized reset of their domain is
asserted.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``prs_valid``
     - in
     - 1
     - Parser header valid
   * - ``prs_ready``
     - out
     - 1
     - Block can accept a header
   * - ``prs_hdr``
     - in
     - 256
     - First 32 bytes of the packet, byte 0 on ``prs_hdr[255:248]``
   * - ``prs_key``
     - in
     - 160
     - Search key, passed to ``srq_key`` unchanged
   * - ``prs_flow``
     - in
     - 7
     - Flow number (flow hash), one of 128 flows
   * - ``prs_len``
     - in
     - 14
     - Packet length, passed to ``tmd_len`` unchanged
   * - ``prs_l3_off``
     - in
     - 5
     - Byte offset of the L3 header within the 32 bytes
   * - ``srq_valid``
     - out
     - 1
     - Search request valid
   * - ``srq_ready``
     - in
     - 1
     - Engine accepts a request
   * - ``srq_tag``
     - out
     - 18
     - Tag of the lookup, ``{epoch, flow[6:0], slice[1:0], slot[7:0]}``
   * - ``srq_key``
     - out
     - 160
     - Search key
   * - ``srs_valid``
     - in
     - 1
     - Search response valid, sent only against a credit
   * - ``srs_tag``
     - in
     - 18
     - Tag of the request, returned unchanged
   * - ``srs_action``
     - in
     - 64
     - Action word
   * - ``srs_credit``
     - out
     - 1
     - One credit for each cycle in which it is 1
   * - ``tmd_valid``
     - out
     - 1
     - Header to the traffic manager valid
   * - ``tmd_ready``
     - in
     - 1
     - Traffic manager accepts a header
   * - ``tmd_hdr``
     - out
     - 256
     - Rewritten header, byte 0 on ``tmd_hdr[255:248]``
   * - ``tmd_flow``
     - out
     - 7
     - Flow number of the header
   * - ``tmd_len``
     - out
     - 14
     - Packet length of the header
   * - ``tmd_port``
     - out
     - 4
     - Egress port from the action
   * - ``ring_in_valid``
     - in
     - 1
     - Ring frame valid from the previous station
   * - ``ring_in_data``
     - in
     - 48
     - Ring frame from the previous station
   * - ``ring_out_valid``
     - out
     - 1
     - Ring frame valid to the next station
   * - ``ring_out_data``
     - out
     - 48
     - Ring frame to the next station
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 49
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 49
     - Scan chain outputs

The external delays that the block is timed against are the following. Each
is taken from the mean clock arrival at the block's port registers, and
applies to inputs and outputs alike.

============================  ==============  ==============
Interface                     Clock           External delay
============================  ==============  ==============
parser (``prs_*``)            ``clk``         320 ps
search request (``srq_*``)    ``clk``         500 ps
search response (``srs_*``)   ``clk``         480 ps
traffic manager (``tmd_*``)   ``clk``         360 ps
ring (``ring_*``)             ``ring_clk``    4 ns
scan (``scan_*``)             shift clock     4 ns
============================  ==============  ==============

Handshakes
==========

The parser, search request and traffic manager interfaces are valid and
ready pairs. A transfer takes place at a rising edge of ``clk`` at which both
valid and ready are 1. Once the source has raised valid, it holds valid and
the data stable until the transfer. The sink may raise and lower ready at any
time. The block follows these rules as a source on ``srq_*`` and ``tmd_*``,
and relies on them as a sink on ``prs_*``.

The search response has no ready. The engine may send a response
(``srs_valid`` = 1 for one cycle) only while it holds a credit, and each
response uses one. The block sends a credit by holding ``srs_credit`` at 1 for
one cycle, and the engine counts it at the rising edge that ends that cycle.
The block grants ``CREDITS`` = 8 credits after each core reset and returns
one for every response it receives, whether the response is applied or
dropped. At most one credit is sent per cycle, so grants and returns that
fall due together are sent in successive cycles. At every edge the credits
held by the engine, the responses in the block and the credits the block
still owes add up to eight. Once the engine stops sending responses, the
block returns every credit it owes.

Headers and requests
====================

Each header accepted on ``prs_*`` gets a tag and causes exactly one search
request. Requests leave on ``srq_*`` in the order in which their headers were
accepted, with ``srq_key`` equal to ``prs_key`` and the flow field of
``srq_tag`` equal to ``prs_flow``. The slice and slot fields are chosen by
the block and have no meaning outside it. The epoch bit is described under
Reset behaviour. A slice and slot are issued again only after the response
to their previous request has been applied and that header has been
dispatched, which can be a few cycles before it appears on ``tmd_*``.

The parser presents a flow at most once in any four consecutive cycles. The
block enforces this rule itself. A header whose flow equals that of a header
accepted in the previous three cycles is held until four cycles after that
acceptance, and ``prs_ready`` falls while the input skid is full. No header is
lost or reordered when the parser breaks the rule. A single flow therefore
gets at most one header every four cycles.

``prs_ready`` falls when the input skid (two entries) is full. The skid fills
when the block cannot place a header, which happens when no enabled slice has
a free slot, when the search request queue is full (``srq_ready`` low, or the
quiet period after a reset), or when the same-flow hold applies.

Ordering and dispatch
=====================

Headers of one flow leave on ``tmd_*`` in the order in which they were
accepted on ``prs_*``. Headers of different flows have no order between them.
A header can leave only after the response to its own request has been
applied. Every accepted header leaves exactly once, with the following
contents.

==============  ==================================================
Port            Value
==============  ==================================================
``tmd_hdr``     ``prs_hdr`` rewritten with the action (see below)
``tmd_flow``    ``prs_flow`` of the header
``tmd_len``     ``prs_len`` of the header
``tmd_port``    ``action[45:42]``
==============  ==================================================

The block holds a header on ``tmd_*`` for as long as ``tmd_ready`` is low, and
``tmd_ready`` can fall in any cycle without loss. While ``tmd_ready`` is low,
10 to 12 of the 12 output places fill when enough heads are resolved. Outside a core reset,
``tmd_hdr``, ``tmd_flow``, ``tmd_len`` and ``tmd_port`` hold their value while
``tmd_valid`` is 0.

With ``srq_ready`` and ``tmd_ready`` held at 1, the parser presenting a header
every cycle over the 128 flows, and every lookup answered after the tolerated
round trip of 900 x ``CONTEXTS`` / 256 cycles (from the edge of the transfer on
``srq_*`` to the edge at which the block samples the response), the block
accepts one header and dispatches one header in every cycle of the steady state
(from 900 x ``CONTEXTS`` / 256 + 400 cycles after the quiet period) when all
four slices are enabled. With only slices 0 and 1 enabled, as in the half-port
profile, it accepts one header every two cycles, which is what the profile
needs. When every header of a flow is resolved, its next head is eligible at
most four cycles after the previous one was dispatched, and with no other flow
ready and ``tmd_ready`` at 1 it leaves at most four cycles after the previous
one.

Action word
===========

The fields of the 70-bit action (48-bit MAC, 4-bit port, 12-bit VLAN ID,
6-bit DSCP) are packed into 64 bits by narrowing the next-hop MAC to its low
42 bits. The upper six bits of the destination MAC are kept from the header,
so a next-hop MAC must share them with the MAC that the parser delivers.

==============  ======  ====================================================
Bits            Width   Field
==============  ======  ====================================================
``[41:0]``      42      next-hop MAC bits 41 to 0 (MAC bit 47 is the most
                        significant bit of its first byte)
``[45:42]``     4       egress port
``[57:46]``     12      VLAN ID
``[63:58]``     6       DSCP
==============  ======  ====================================================

Header rewrite
==============

Byte *i* of the header is ``hdr[255-8i -: 8]``, for *i* from 0 to 31, and *o*
is ``prs_l3_off``. The header is taken to be Ethernet with one 802.1Q tag in
front of the L3 header, so the positions below are fixed relative to *o*. A
position outside bytes 0 to 31 is never written, and every byte not listed is
passed unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Field
     - Bytes
     - New value
   * - destination MAC
     - *o* - 18 to *o* - 13
     - Byte *o* - 18 keeps bits [7:2] and takes ``action[41:40]`` in bits
       [1:0]. Bytes *o* - 17 to *o* - 13 take ``action[39:0]``, most
       significant byte first.
   * - VLAN ID
     - *o* - 4, *o* - 3
     - Byte *o* - 4 keeps bits [7:4] (PCP, DEI) and takes ``action[57:54]``
       in bits [3:0]. Byte *o* - 3 takes ``action[53:46]``.
   * - DSCP (IPv4 only)
     - *o* + 1
     - Bits [7:2] take ``action[63:58]``, ECN bits [1:0] are kept.
   * - TTL (IPv4 only)
     - *o* + 8
     - TTL minus one, and 0 stays 0.
   * - header checksum (IPv4 only)
     - *o* + 10, *o* + 11
     - Updated incrementally, as below.

The IPv4 fields are written only when byte *o* bits [7:4] equal 4 and *o* is
at most 20, so that the checksum lies within the 32 bytes. The IHL and the
options are not looked at.

The new checksum follows RFC 1624, equation 3, over the two 16-bit words that
the rewrite can change: the word at *o* (version, IHL and TOS) and the word at
*o* + 8 (TTL and protocol). With ``+`` the 16-bit one's complement sum with
end-around carry, ``~`` the bitwise inverse, *m0*, *m8* the old words and
*m0'*, *m8'* the new ones,

   HC' = ~(~HC + ~m0 + m0' + ~m8 + m8')

Both words are always included, changed or not. A header whose TTL is 0,
whose DSCP is unchanged and whose checksum is ``0xFFFF`` therefore leaves with
a checksum of ``0x0000``. Applying the equation to one word after the other
gives the same result, because the end-around carry sum does not depend on
the order of its terms.

The rewrite has these limits.

* A TTL of 1 becomes 0 and the header leaves as usual. The block drops no
  header.
* A TTL of 0 is kept, and the DSCP and checksum are still written.
* A header that is not IPv4, or whose offset is above 20, keeps its L3 bytes,
  and its MAC and VLAN ID are still written where they fall within the 32
  bytes. An offset below 18 writes part of the MAC, and an offset below 4
  part or none of the VLAN ID.

Reset behaviour
===============

Cycle *n* after a reset is the period of ``clk`` that begins at the *n*\ th
rising edge of ``clk`` after ``rst_n`` rises. An event "in cycle *n*" is
sampled at the edge that ends cycle *n*. Both clocks must run while a reset is
asserted. Between resets ``ring_clk`` may stop and restart. The station then
waits, and traffic on ``clk`` is not affected.

``rst_n`` and ``ring_rst_n`` may each be asserted at any time, for at least one
cycle of its own clock. The synchronized reset
follows the falling edge at once and is released at the second rising edge of
its clock after the raw reset rises. The following is seen at the ports around
a core reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle
     - Behaviour
   * - while ``rst_n`` is low
     - ``prs_ready``, ``srq_valid``, ``srs_credit`` and ``tmd_valid`` fall
       as soon as ``rst_n`` falls, not at the next edge, and stay 0, so no
       transfer takes place at an edge at which ``rst_n`` is low.
   * - cycle 1
     - The synchronized reset is still asserted. The four outputs stay 0, and
       a response sampled now or while ``rst_n`` is low has no effect and
       earns no credit.
   * - cycle 2
     - The synchronized reset is released. Responses from here on are
       counted and their credits returned. The quiet period runs from here to
       cycle 1025. ``srq_valid`` stays 0 and every response is dropped, with
       its credit returned. Headers are accepted and their requests wait in
       the request queue, so ``prs_ready`` falls once that queue is full, after six
       headers.
   * - cycle 3
     - ``prs_ready`` is 1. A header that the parser has presented since
       ``rst_n`` rose transfers at the end of cycle 3.
   * - cycle 4
     - The ``clk`` copies of ``SLICE_CTRL`` are valid and steering starts.
   * - cycle 18
     - The first of the eight initial credits is sent. They follow one per
       cycle, and returns that fall due meanwhile are sent in between, so the
       grant can end after cycle 25.
   * - cycle 1026
     - The quiet period is over and the first search request can be valid.

The quiet period of 1,024 cycles is longer than the 16 cycles to the first
credit plus the engine's longest lookup of 1,000 cycles while it holds a
credit, so every lookup issued before the reset has been answered, and
dropped, before a new request leaves.

The epoch bit of ``srq_tag`` tells the requests of successive core resets
apart. It is cleared only by a power-on reset, and inverted at the edge that
ends cycle 2 after every core reset, that of a power-on reset included, so requests after
a power-on reset carry epoch 1 and every core reset alone inverts it. A
response whose epoch differs from the current one is dropped and its credit
returned.

A response is applied unless one of the following holds, in which case it is
dropped and its credit returned.

* It arrives in the quiet period.
* Its epoch is not the current one.
* Its slice is isolated or held in slice reset (as the ``clk`` side sees
  ``SLICE_CTRL``, see below).

A response for a slice that is only disabled is applied, so that the slice
can drain.

Each reset alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core reset alone
     - Clears every ``clk`` state: the input skid, the request and response
       queues, the ordering tables, the done and waiting bits, the flow
       counts, the output FIFO, every slice and the header counters. The
       headers in the block are lost and are never dispatched. The epoch is
       inverted, and the credit grant and the quiet period start again.
       ``SLICE_CTRL`` keeps its value and the ring goes on passing frames.
       The ``clk`` copies of the slice controls reset to slices disabled,
       slices 2 and 3 isolated and in reset, and follow ``SLICE_CTRL`` again
       from cycle 4, so a core reset alone never opens a clamp.
   * - ring reset alone
     - Clears the station's pipeline, ``SLICE_STATUS`` and the ring copies
       of the counters. ``ring_out_valid`` falls as soon as ``ring_rst_n``
       falls and is 0 at every ``ring_clk`` edge at which the ring reset is
       asserted, and frames arriving then are dropped. ``SLICE_CTRL``
       keeps its value, so the slices keep their
       power state and traffic goes on undisturbed.
   * - power-on reset
     - Both resets asserted together. It does everything that each reset
       alone does, clears the epoch and sets ``SLICE_CTRL`` to ``0x000000F3``
       (slices 0 and 1 enabled, slices 2 and 3 disabled, isolated and in
       reset).

A power-on reset is taken whenever the two synchronized resets are asserted
at one rising edge of ``ring_clk``. To be sure of one, the board holds both
resets low together for at least three cycles of each clock. To be sure that a
reset is taken alone, the other reset must have been high for at least three
``ring_clk`` cycles (30 ns) when it falls, and must stay high until three
``ring_clk`` cycles after it rises.

A ring frame that arrives at the first rising edge of ``ring_clk`` after the
synchronized ring reset is released (the third edge after ``ring_rst_n``
rises) is handled normally.

Register ring
=============

The ring is a daisy chain of stations on ``ring_clk``, driven by a master
outside the block. The block holds one station. A frame is 48 bits wide.

============  ============  ==================================================
Bits          Field         Meaning
============  ============  ==================================================
``[47]``      write         1 for a write, 0 for a read
``[46]``      answered      set by the station that performed the access
``[45:40]``   hop           stations still to pass before the target
``[39:32]``   address       register address
``[31:0]``    data          write data, or read data once answered
============  ============  ==================================================

The station is a registered pass-through of one ``ring_clk`` cycle, and
``ring_out_valid`` is ``ring_in_valid`` delayed by one cycle. The station
handles a valid frame as follows.

* An answered frame is forwarded unchanged.
* A frame with a hop count above 0 is forwarded with the hop count decremented.
* A frame with a hop count of 0 is performed here and forwarded with answered
  set. A write updates the register and keeps its data. A read replaces the
  data with the register's value.

An access to an address not in the map reads 0, a write to it or to a
read-only register is ignored, and the frame is still answered. Frames may
follow each other in consecutive cycles and are handled in order. Unused bits
read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 18 46

   * - Address
     - Register
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``RING_ID``
     - RO
     - constant
     - ``0x50504201``
   * - ``0x01``
     - ``SLICE_CTRL``
     - RW
     - ``0x000000F3``, power-on reset only
     - [3:0] slice enables (bit *s* for slice *s*), [5:4] isolation enables
       of slices 2 and 3, [7:6] slice resets of slices 2 and 3
   * - ``0x02``
     - ``SLICE_STATUS``
     - RO
     - 0 at a ring reset
     - The ``clk`` copies from the last counter snapshot, 0 until the first
       one after a ring reset: [3:0] slice enables, [5:4] isolation enables,
       [7:6] slice resets, [8] core in reset
   * - ``0x10`` + *s*
     - ``HDR_IN[s]``
     - RO
     - 0 at a core reset
     - Headers steered to slice *s*, 32 bits, wrapping
   * - ``0x14`` + *s*
     - ``HDR_OUT[s]``
     - RO
     - 0 at a core reset
     - Headers dispatched from slice *s*, 32 bits, wrapping
   * - ``0x18`` + *s*
     - ``PARKED[s]``
     - RO
     - 0 at a core reset or slice *s* reset
     - [8:0] headers steered to slice *s* and not yet dispatched from it
       (``HDR_IN[s]`` - ``HDR_OUT[s]`` since the last core or slice *s* reset)

The counters count on ``clk``. The station holds copies that are refreshed
continuously, and every copy is taken from one snapshot of all counters in
one ``clk`` cycle. A read returns a snapshot taken at most 8 ``ring_clk``
cycles before the station performs the read. A ring reset clears the copies,
and until the first refresh after it a counter read returns 0. The first
refresh comes at most 8 ``ring_clk`` cycles after the ring reset is released,
or, if the core is still in reset then, at most 8 ``ring_clk`` cycles after
``rst_n`` rises. Bits [7:0] of ``SLICE_STATUS`` are
refreshed the same way. Bit 8 follows ``rst_n`` through a reset synchronizer
on ``ring_clk``, and while the core is in reset the other copies keep their
last snapshot. For 8 ``ring_clk`` cycles after ``rst_n`` rises, a read can
still return the snapshot kept through the reset.

A write to ``SLICE_CTRL`` reaches its ``clk`` copies at most three ``clk``
edges after the ``ring_clk`` edge at which it is performed. The clamps follow
the ``clk`` copy of an isolation enable one ``clk`` cycle later, and the reset
of a slice follows the copy of its slice reset one cycle later. Steering, the
drop rule and the clearing of done and waiting bits and of ``PARKED`` act on
the copies themselves. Each bit has its own synchronizer, so bits changed by
one write can reach ``clk`` in different cycles. Software therefore changes
one control per write, as the sequences below do.

Slice power sequences
=====================

Slices 2 and 3 are on the switched supply ``VDD_SW``. A slice enable controls
only the steering of new headers to that slice. The isolation enable clamps
every output of the slice to 0 in the top, and the slice reset holds the
slice in reset. Slices 0 and 1 have enables only.

To turn slice *s* (2 or 3) off, software does the following, one write each.

#. Clear the slice enable of *s*.
#. Wait at least 9 ``ring_clk`` cycles after the answered write has returned,
   then read ``PARKED[s]`` until it reads 0. The wait makes sure that the
   snapshot was taken after the last header was steered to the slice.
#. Set the isolation enable of *s*.
#. Set the slice reset of *s*.
#. Have the board switch ``VDD_SW`` off.

To turn it on again, software does the following.

#. With the isolation enable and slice reset of *s* set, have the board switch
   ``VDD_SW`` on and wait until the supply is stable.
#. Clear the slice reset of *s*.
#. Clear the isolation enable of *s*.
#. Set the slice enable of *s*.

The done and waiting bits and the parked count of a slice are cleared while
its slice reset is asserted. After power-up the slice takes headers from the
cycle after its enable reaches ``clk``.

Isolating or resetting a slice that still holds headers breaks the flows of
those headers until a core reset, which alone recovers from it. Their headers
can be lost, reordered or leave with wrong contents, and a header that the
clamps hide leaves with its header bytes and port at 0. Other flows are not
affected while the slice stays isolated or in reset. Setting the enable of a slice that is isolated or in reset has no
effect until both are cleared, because such a slice never shows a free slot.

Scan
====

With ``scan_en`` at 1 the chains shift on ``clk`` and ``ring_clk`` at
100 MHz and the clamps are transparent. ``scan_en`` is 0 in functional
operation.

==================  ==================================================
Bits                Chain
==================  ==================================================
8 *s* + *c*         chain *c* (0 to 7) of slice *s* (0 to 3)
32 to 47            top chains on ``clk``
48                  top chain on ``ring_clk``
==================  ==================================================

The chains of slices 2 and 3 reach ``scan_out`` through their clamps.

Requests that meet
==================

Where requests meet on one address or resource, the outcome seen at the ports
is the following. Where the order is free, the testbench must accept any
order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An enqueue, a response and a dispatch of one flow, in any alignment of
       cycles, all three in one cycle included
     - The flow keeps its order, no header is lost or sent twice, and a
       resolved next head is eligible at most four cycles after its
       predecessor is dispatched.
       This also holds when a response arrives two cycles after its request,
       or lands in the cycle in which the flow's head advances.
   * - A header that enters an empty flow when its response arrives in the
       same cycle or earlier
     - The header becomes eligible and leaves. It is not left waiting.
   * - A response and a dispatch for one slice in the same cycle
     - The response waits in the response queue and is written to the slice
       in a later cycle in which the slice is not dispatched to. A waiting
       response never waits behind one for another slice that can go. Its
       credit is returned when it leaves the queue.
   * - A response and a dispatch for the same slot
     - They cannot be pending together, because a slot is dispatched only
       after its response has been applied. A header is dispatched with the
       action of its own response.
   * - A header write and a dispatch read of one header bank of a slice
     - The read goes first and the write waits in the bank's skid. A
       dispatch of a slot whose header is still in the skid gets that header.
       A slice offers no slot in a bank whose skid is full, so the block
       steers to another slice or lowers ``prs_ready``.
   * - A slot freed by a dispatch and taken by a new header
     - The new header is parked and ordered as any other, and nothing of the
       old header is used.
   * - Which slice and slot a header gets, which of several ready flows
       leaves first, and the order of responses that wait for different
       slices
     - The order is free.
   * - Responses in any order
     - Responses may arrive in any order. Each is applied to the header whose
       tag it carries.
   * - ``SLICE_CTRL`` written during traffic
     - The change reaches ``clk`` within three ``clk`` edges. A disable
       affects only headers steered after that, so headers steered in the first
       three ``clk`` cycles after the ``ring_clk`` edge of the write can still
       go to the slice. Responses for the slice are still applied.
       Isolation and slice reset act once they reach the ``clk`` copies (the
       clamps one cycle later, the slice's own reset one cycle later), and
       are safe only as part of the power sequences.
   * - A counter read during traffic
     - The value comes from a snapshot at most 8 ``ring_clk`` cycles old. The
       counters of one snapshot were taken in one ``clk`` cycle.
   * - A ring frame during a core reset
     - The frame is handled. ``SLICE_CTRL`` can be written. Counter reads
       and ``SLICE_STATUS`` [7:0] return the last snapshot until the core
       leaves reset, or 0 if a ring reset has cleared the copies since, and
       ``SLICE_STATUS`` bit 8 is set.
   * - A core reset alone in mid-traffic
     - As in the reset table. Transfers on every port can start in the
       cycles given there, and responses to lookups issued before the reset
       are dropped.
   * - A ring reset alone in mid-traffic
     - Traffic on ``clk`` goes on with every header accounted for. Frames in
       the station are lost, and the master must send them again.
   * - A power-on reset in mid-traffic
     - As a core reset, with the ring cleared, the epoch cleared and
       ``SLICE_CTRL`` back to ``0x000000F3``.
   * - A response without a credit, a second response for one request, or a
       tag that the block did not issue
     - Outside the contract with the engine. The outcome is not defined.
