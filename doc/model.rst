Champagne-PPB models
====================

The block has two models that are independent of its RTL. The reference
model, ``model/ppb_model.py``, states at transaction level what the block
does to a header and which output sequences are legal, and it generates the
rewrite vectors used by the testbench. The search model,
``model/murphi/ppb_search.m``, is a Murphi model of the messages between the
block and the search engine across resets. Both follow the interface
document, which stays the definition where the two disagree.

Reference model
---------------

The reference model is Python 3 with the standard library only.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Contents
   * - ``rewrite``
     - The header rewrite of the interface document (section Header rewrite)
       applied to a 256-bit header, an L3 offset and a 64-bit action. A byte
       position outside 0 to 31 is never written.
   * - ``incremental_checksum``, ``ipv4_checksum``
     - RFC 1624 equation 3 over both changed words, and a full IPv4 header
       checksum over IHL words for the cross-check.
   * - ``pack_action``, ``unpack_action``, ``pack_tag``, ``unpack_tag``
     - Field packing of the action word and the 18-bit search tag.
   * - ``OrderModel``, ``check_sequence``
     - Ordering semantics. Takes accepted headers (flow, length, header,
       offset, tag) and applied responses (tag, action), and checks every
       header that leaves on ``tmd_*``.
   * - ``SearchModel``
     - Cycle model of ``srq_*`` and ``srs_*`` around core and power-on
       resets: credit grant and return, quiet period, epoch and drop rules.
   * - ``VectorSet``
     - Generator of the rewrite vectors.

``OrderModel`` accepts a dispatch only for the head of its flow, only after
the response to that head's own request has been applied, and only with the
header, length and port that the rewrite gives for that head and its action.
A header therefore leaves once, in flow order, with its own action. A tag
cannot be accepted again while its header is parked. Responses that the block
drops are never passed to this model. ``SearchModel`` is driven once per
cycle with the port values of that cycle and returns whether a response is
applied or dropped. It raises an error on a request in the quiet
period, a credit pulse before cycle 18, more pulses than eight plus one per
response received, a wrong epoch, or a response sent without a credit.
``check_quiescent`` fails unless the engine holds all eight credits.

Commands
~~~~~~~~

.. code-block:: sh

   python3 model/ppb_model.py vectors tests/cases/rewrite_vectors.hex
   python3 model/ppb_model.py selftest

The first command prints ``420 vectors written to
tests/cases/rewrite_vectors.hex, 269 checked against a full ipv4 checksum``
and the second ``selftest pass: 420 rewrite vectors (269 full checksum
checks), 300 ordered dispatches, search port cases``. Each takes about 0.2 s.
Either exits with 1 and a ``FAIL`` line on the first disagreement.

The self test checks the rewrite against a textbook header (checksum
``0xB861`` becomes ``0xB961`` when only the TTL drops from 64 to 63), the
TTL 0 case, MAC narrowing and offset 21. It regenerates the vectors twice to
check that they are deterministic and compares them with the committed file,
so a stale file fails. It replays 300 random legal dispatches through
``check_sequence`` and requires five altered sequences to be refused: two
headers of one flow swapped, a header sent twice, the actions of two
responses exchanged, a dispatch ahead of its response, and a tag accepted
while parked. It runs ``SearchModel`` through a power-on reset, the grant,
stale and current responses and a core reset, and requires six violations to
be refused.

Rewrite vectors
~~~~~~~~~~~~~~~

``tests/cases/rewrite_vectors.hex`` is generated. Its first line is a
comment naming the command and the vector count. Every further line is one
vector of four hex words separated by single spaces, followed by a short
comment naming the case.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 58

   * - Word
     - Digits
     - Field
     - Notes
   * - 4n
     - 64
     - header
     - byte 0 in the most significant digits
   * - 4n + 1
     - 2
     - L3 offset
     - 0 to 31
   * - 4n + 2
     - 16
     - action
     -
   * - 4n + 3
     - 64
     - expected header
     -

``$readmemh`` into a memory of 256-bit words reads the words of vector *n*
into entries 4\ *n* to 4\ *n* + 3, with the offset and action zero-extended.
Both Verilator 5 and Icarus read the file this way, comments included, so no
separate file per field is needed. Words beyond the last vector keep the
memory's previous contents. An offset word above 31 never occurs and can mark
the end.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Group
     - Vectors
     - IPv4 rewritten
     - Full checksum check
   * - IPv4 at offsets 14 and 18, IHL 5 to 15
     - 80
     - 80
     - 80
   * - offset sweep 0 to 31, IPv4 and non-IPv4
     - 96
     - 42
     - 42
   * - TTL 0, 1, 2 and 255 at offsets 0, 8, 14, 18, 20
     - 40
     - 40
     - 40
   * - old checksum ``0x0000`` (valid)
     - 10
     - 10
     - 10
   * - new checksum ``0x0000``
     - 10
     - 10
     - 10
   * - checksum ``0xFFFF`` and unchanged words
     - 10
     - 10
     - 0
   * - DSCP change with ECN 1, 2, 3
     - 9
     - 9
     - 9
   * - versions 6, 0, 5 and 15
     - 16
     - 0
     - 0
   * - IPv4 at offsets 21 to 31 (L3 kept)
     - 11
     - 0
     - 0
   * - IPv4 at offsets 0 to 17 (partial MAC and VLAN ID)
     - 18
     - 18
     - 18
   * - random IPv4 with valid checksum
     - 60
     - 60
     - 60
   * - random headers
     - 60
     - 6
     - 0
   * - total
     - 420
     - 285
     - 269

The generator uses a fixed seed and builds each IPv4 header complete, with a
valid checksum over all its IHL words, including the bytes beyond byte 31
that the file does not carry. After the rewrite it recomputes the full
checksum over the rewritten header and those bytes and stops with an error
if that differs from the incremental result. It also checks every vector
field by field against a second, independent statement of the rules. A copy
of the model with the RFC 1141 form (``HC + m + ~m'``) in place of equation 3
fails on the first vector whose new checksum is ``0x0000`` (``incremental
checksum ffff, full recomputation 0000``), and a copy whose TTL wraps from 0
to 255 fails the field check.

Search model
------------

The model holds the block's contexts, request queue, response queue, epoch,
quiet flag and the credits it owes, and an engine with its credit count and
a pool of lookups that it answers in any order.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Model
     - Design
   * - contexts (slots)
     - 2
     - 4 x ``CONTEXTS``
   * - credits and response queue depth
     - 2
     - 8
   * - request queue depth
     - 2
     - set by ``srq_ready`` latency
   * - engine lookups in flight
     - 4 (``srq_ready`` low when full)
     - up to about 900
   * - resets per run
     - 3, core or power-on, at any point
     - unbounded
   * - action
     - one bit, equal to the header's key bit
     - 64 bits

The rules are: accept a header into a free slot, send the oldest request, a
response leaves the response queue (applied or dropped, and one credit
owed), dispatch a header whose action is applied, send one owed credit,
end the quiet period, the engine leaves reset, the engine answers any lookup
while it holds a credit, and a core or power-on reset. A reset clears the
block, the engine's credit count and its counting state, inverts the epoch
(or sets it to 1 for a power-on reset) and restarts the grant. Lookups in the
engine survive it and are marked stale, a ghost flag that the block never
reads.

Time is abstracted in two places. The quiet period ends only when no stale
lookup is left in the engine. This stands for the design's 1,024 cycles
against the engine's bound of 1,000 cycles from acceptance while it holds a
credit plus 16 cycles to the first credit. The late engine is a separate
rule, and with the fix in place the block pulses a credit only while the
engine counts. This stands for the engine counting by the 16th edge after
``rst_n`` rises and the first pulse in cycle 18. The drop decision is taken
when the response arrives, as in the design.

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Statement
   * - ownership
     - A response that the block applies comes from a lookup issued since the
       latest reset, for a slot that is waiting for it.
   * - data
     - A header leaves with the action returned for its own request.
   * - unexpected messages
     - A response that finds the response queue full, a request for a slot
       that holds no queued header, and a credit that would give the engine
       more than it was granted are errors.
   * - credits bounded
     - Engine credits, queued responses and owed credits never exceed the
       credit count.
   * - credits conserved
     - While the engine counts, those three add up to the credit count.
   * - no credit lost
     - With no lookup or response left and nothing owed, the engine holds
       every credit.
   * - deadlock
     - Rumur's default check (every state has a move to another state).
   * - every header can leave
     - Liveness: from every state a state with all slots free and no lookup
       left can be reached.

Two constants hold the fixes of the design review, ``QUIET_PERIOD`` and
``LATE_GRANT``. Both are ``true`` in the committed model.

Commands and results
~~~~~~~~~~~~~~~~~~~~

.. code-block:: sh

   rumur --threads 1 model/murphi/ppb_search.m -o build/model/ppb_search.c
   cc -O2 -mcx16 -o build/model/ppb_search build/model/ppb_search.c -lpthread
   build/model/ppb_search

``make model`` runs the committed model in the same way on four threads,
together with the pipeline model of the specification, and fails when a
model fails or takes more than 300 s. ``--threads 1`` keeps the verifier on
one thread, because by default it takes every core of the machine. A switch
is turned off by a copy of the model with the constant changed, for example
``sed 's/^  QUIET_PERIOD: true;/  QUIET_PERIOD: false;/'``. Times below are
for the verifier alone, with Rumur v2025.02.02, from the single-thread
commands above except where ``make model`` is named. Generating and
compiling add about 2 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Configuration
     - Result
     - States (rules fired)
     - Time
   * - committed model
     - no error
     - 12,256 (47,854)
     - 0.4 s, and 1 s in ``make model``
   * - ``QUIET_PERIOD`` false
     - ownership
     - 1,721 (3,996)
     - 0.02 s
   * - ``LATE_GRANT`` false
     - credits conserved
     - 32 (44)
     - 0.004 s
   * - 3 slots, 3 credits, request queue 3, 6 lookups
     - no error
     - 522,436 (2,326,307)
     - 42 s

Every property was seen to fail once on a modified copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Failure
   * - engine returns the other action value
     - data
   * - dropped responses return no credit
     - credits conserved, and with the credit invariants removed, deadlock
   * - engine keeps its credits across a reset
     - credits bounded
   * - ``LATE_GRANT`` false, conservation invariant removed
     - no credit lost
   * - quiet period ends at once
     - ownership
   * - epoch not inverted, no quiet period
     - ownership
   * - dispatch disabled, with an idle rule that toggles a spare bit
     - every header can leave

Counterexamples
~~~~~~~~~~~~~~~

With ``QUIET_PERIOD`` false the shortest trace is: a header in slot 0 sends
its request with epoch 1, a power-on reset follows (the epoch is cleared and
set to 1 again at release), the engine leaves reset and receives a credit, it
answers the old lookup, and the block applies the response. Further traces
(``--max-errors``) give two core resets in place of the power-on reset, and a
new header that takes slot 0 after the reset and sends its request, so that
the old response is applied to the new header. The testbench replays these
in the core reset run: a power-on reset in mid-traffic with lookups
outstanding, and two core resets within one round trip, each followed by a
header that is steered to the same slice and slot as an outstanding one,
with the old response returned inside the quiet period. The old response
must be dropped with its credit returned, and the new header must leave with
its own action.

With ``LATE_GRANT`` false the trace is: the block pulses a credit before the
engine counts, the engine leaves reset, and the credit is gone. The testbench
replays it in the late engine run: an engine that starts counting at the 16th
edge after ``rst_n`` rises, again after a second core reset that comes before
the engine counts, and which must end the run holding eight credits with no
pulse seen before cycle 18.

The change in which the engine keeps its credits across a reset is finding 7
of the design review. It is covered by the core reset run, whose engine
clears its count while ``rst_n`` is low.

Decisions
---------

The following had to be decided while the models were written.

* The checksum update always includes both words, changed or not. The end-around
  carry sum does not depend on the order of its five terms, which the self test
  checks on random terms, so the words can be added in any order. A header
  with TTL 0, unchanged DSCP and checksum ``0xFFFF`` leaves with ``0x0000``.
  For a header whose checksum was valid, equation 3 always agrees with a full
  recomputation.
* The IPv4 test reads only the version nibble and the offset. An IHL below 5
  is rewritten like any other IPv4 header.
* A tag on ``tmd_*`` is not visible, so the ordering check identifies a
  header leaving as the head of its flow.
* Cycle *n* begins at the *n*\ th rising edge after ``rst_n`` rises. The
  synchronized reset is released in cycle 2, the first credit is sent in
  cycle 18, responses in cycles 2 to 1025 are dropped, and the first request
  can be valid in cycle 1026. A response in cycle 1 is ignored and earns no
  credit. The engine counts a pulse at the edge that ends its cycle.
* A power-on reset clears the epoch and its release inverts it, so requests
  after a power-on reset carry epoch 1. A power-on reset in mid-traffic leaves
  an epoch of 1 unchanged, and the quiet period after it is what drops the
  old responses.
* With the engine inside its bound, the quiet period alone removes every
  stale response: the committed model also passes with the epoch compare
  removed (12,256 states). The epoch only catches a response from the previous
  reset that arrives after the quiet period, which the engine's contract does
  not allow.

Left out and unchecked
----------------------

The search model has one slice, so slice isolation, slice reset and the drop
rule for them are not modelled, and neither are flows, ordering or the action
store schedule. Responses leave the response queue in arrival order. A reset
is a single step, so responses on the wire during reset and the cycles
between ``rst_n`` rising and the release are not modelled. The timing
arguments behind the two abstractions (1,024 cycles against 1,000 plus 16,
and the engine counting by the 16th edge against the first pulse in cycle
18) are arithmetic in the interface document and are not model-checked. The
ordering pipeline has its own Murphi model, described in the specification
(section Ordering pipeline).

``SearchModel`` needs the ``clk``-side slice state from its caller, because
the drop rule for an isolated slice depends on the synchronized copies. The
rewrite vectors come from the same rules as the model, so a misreading of the
interface document common to both would pass. The field check and the full
checksum only guard against a slip in one of the two statements. Options
beyond byte 31 are checked in the generator but are not in the vector file.
