===============================
Champagne-PPB integration notes
===============================

Each of the eight pipes of the die has one Champagne-PPB between its parser,
its search engine port and its traffic manager, with one station on the
chip's register ring. The block's ports, registers and timing are given in
the Champagne-PPB interface document. These notes state what the rest of the
chip, its software and the board must do for the block to work as specified.

The parser ports are on the west edge, the search ports on the north edge,
the traffic manager ports on the east edge below the monitor keep-out, and
the ring, ``ring_clk`` and ``ring_rst_n`` on the south edge. Every port is
registered inside the block, and the external delays of the interface
document apply.

Search engine
=============

The engine's side of the credit and reset contract is the following.

* The engine's credit count for this pipe is cleared while ``rst_n`` is low.
  The engine must use the same ``rst_n`` as the block, or a reset that is
  asserted whenever it is.
* The engine counts credits from the 16th rising edge of ``clk`` after
  ``rst_n`` rises at the latest. The block sends its first credit in cycle 18,
  so an engine that leaves reset up to 16 edges after the block loses none.
* While the engine holds at least one credit, it answers every lookup within
  1,000 cycles of accepting it. Cycles in which it holds no credit are not
  counted. The quiet period of 1,024 cycles after every core reset rests on
  this bound.
* The engine returns every tag unchanged, all 18 bits.
* The engine sends a response only while it holds a credit, and exactly one
  response for each request it accepts.

An engine that breaks one of these rules can overflow the response queue, or
have a stale response applied to a new header after two core resets. Neither
is detected by the block.

The block sustains one response a cycle when the response that uses a
returned credit is sampled by the block at most four cycles after the edge at
which the engine counts the ``srs_credit`` pulse, because the block holds
each credit for three of the eight cycles that eight credits cover. An engine
that answers in the cycle after it counts a credit closes the loop in five
cycles. The block sustains one header a cycle, with all four
slices enabled, while the lookup round trip is at most
900 x ``CONTEXTS`` / 256 cycles. Longer round trips
exhaust the tags, and the block then lowers ``prs_ready`` without losing
anything. ``srq_ready`` may be held low for any time.

Parser
======

The parser presents a header with its key, flow number, length and L3 offset,
and holds them until ``prs_ready`` takes them. It must present any one flow at
most once in four consecutive cycles. If it breaks this rule, the block holds
the header in its input skid until four cycles after the previous header of
that flow and lowers ``prs_ready`` meanwhile. Nothing is lost or reordered,
but a stream of one flow then runs at one header every four cycles.

The L3 offset must point at the L3 header behind an Ethernet header with one
802.1Q tag, because the MAC and VLAN ID are written at fixed positions before
it. The parser's flow hash decides the order the block keeps, so headers that
must stay in order must share a flow number.

The next-hop MAC in an action is narrowed to 42 bits. The software that fills
the search tables must only give a next hop whose MAC shares the upper six
bits of its first byte with the destination MAC that the parser delivers.

Traffic manager
===============

Headers arrive on ``tmd_*`` in per-flow order, each with its flow number,
length and egress port. ``tmd_ready`` may fall in any cycle. The block does not
drop headers whose TTL has expired. A header that arrived with a TTL of 1
leaves with 0, and one that arrived with 0 leaves with 0, so the traffic
manager or a later stage must discard them. Non-IPv4 headers, and IPv4
headers whose checksum lies beyond byte 31, leave with their L3 bytes
unchanged.

Register ring
=============

The block's station is one stage of the chip's daisy chain. It passes every
frame on after one ``ring_clk`` cycle, so a ring of *N* stations takes *N*
cycles for a frame to return to the master. The master addresses this block
with a hop count equal to the number of stations between the master and this
block, 0 for the first station on the ring. An answered frame travels on
unchanged, and a frame that returns unanswered named no station.

A ring reset drops the frames in the station, so the master sends again every
frame that has not returned when a ring reset ends. The block's registers are
listed in the interface document (section Register ring).

Power sequencing
================

The board switches ``VDD_SW`` for slices 2 and 3 in the half-port profile, and
software drives the sequences through ``SLICE_CTRL`` as the interface
document (section Slice power sequences) lists them. The board must switch
``VDD_SW`` off only after software has set the isolation enable and slice
reset of both slices, and software must know when ``VDD_SW`` is stable again
before it clears a slice reset. After a power-on reset, slices 2 and 3 are
disabled, isolated and in reset, so the block comes up in the half-port
profile whether ``VDD_SW`` is on or not, and software runs the power-up
sequence to reach the full profile. The clamps of slices 2 and 3 close as
soon as ``rst_n`` is low, before ``clk`` runs, so ``VDD_SW`` can stay off from
power-up. In the half-port profile the block takes
one header every two cycles, which is the profile's rate.

Scan and at-speed test
======================

``scan_en`` and the 49 scan inputs and outputs connect to the chip's scan
network. Chains 0 to 31 belong to the slices, 32 to 47 to the top on ``clk``
and 48 to the top on ``ring_clk``. A slice chain holds about 690 flops and a
top ``clk`` chain about 1,000, from the flop counts of the first synthesis.
During test, ``rst_n`` and ``ring_rst_n`` are held high and ``VDD_SW`` is on.

Both clocks shift at 100 MHz. For at-speed patterns the chip's clock
controller lowers ``scan_en``, leaves a slow cycle for it to settle, and then
gives ``clk`` a launch and a capture pulse from the PLL, as in
"Launch-off-shift at-speed test" (section Using the PLL as a precise clock)
and "PLL analog module test: built-in lock-time and jitter measurement,
bypass mode and the scan-domain interface" (section 3, bypass mode). A pattern
captures on one clock only, because ``clk`` and ``ring_clk`` are asynchronous.
``scan_en`` is not timed at speed.

Clocks and reset sequencing
===========================

``clk`` runs at 1.1 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both clocks must run while either reset is asserted.

The block's tree is built inside it, and the port budgets count from the
tree's mean arrival. On the routed top of top-route-8 at SS, ``clk`` reaches
the top's registers at a mean of 564.4 ps after the port and the slices'
registers within 12 ps of that mean; at FF the mean is 327.8 ps and the
slices stand within 28 ps (``scripts/check_targets.py`` at dfa88fc). These
are the figures of a layout that is not signed off; the chip's clock
distribution must allow for an insertion of that size at the ``clk`` port.

At power-on, the board holds ``rst_n`` and ``ring_rst_n`` low together for at
least three cycles of each clock, which the block takes as a power-on reset.
A core reset or a ring reset alone must start at least three ``ring_clk``
cycles after the other reset has ended, and end at least three ``ring_clk``
cycles before the other starts, or the block may take the two as a power-on
reset and clear ``SLICE_CTRL``.

After ``rst_n`` rises, the parser can transfer from cycle 3 on, credits flow
from cycle 18 and requests from cycle 1026. The parser and traffic manager
may leave reset in any cycle, because the block starts no transfer before
then.

Core reset
==========

A core reset alone discards every header in the block. That is up to
4 x ``CONTEXTS`` parked headers, those in the input skid and the output
FIFO, and those in the slices' pipelines. None of them is dispatched, and
the lookups still in the engine are answered and dropped. The header
counters start again from 0. Upstream and downstream logic must tolerate the
loss. The ring registers keep their values, so the slices return to their
power state without software.

Physical view
=============

The block is a rectangle of 300.024 x 422.01 um with its origin at the
southwest corner. Signals use M1 to M7, and M8 and M9 carry power only. The
35 x 35 um keep-out for the pipe's voltage and process monitor is the block's
northeast corner, with no cells and no routing on M1 to M7 in it. The chip
may place the monitor there and route over it on M8 and M9.

=========  =============================================  ===================
Edge       Ports                                          Layers
=========  =============================================  ===================
west       ``prs_*``, ``scan_en``, ``scan_in``,           M4 and M6
           ``scan_out``, within the top 113 um
north      ``srq_*``, ``srs_*``, ``rst_n``, and ``clk``   M5 and M7
           at 150 um, west of the keep-out
east       ``tmd_*``, between 309 and 386 um              M4 and M6
south      ``ring_*``, ``ring_rst_n``, and ``ring_clk``   M5 and M7
           at 150 um, within 25 um of it
=========  =============================================  ===================

The clock ports are 0.16 um wide M7 shapes on an M7 track. Supply is taken
from bumps at a 50 um pitch whose columns alternate ``VSS`` and supply, the
first ``VSS`` column at x = 25 um and the first row at y = 25 um. Each bump
lands on three 3.2 um M9 straps. Supply bumps south of y = 154.17 um are
``VDD_SW``, which feeds slices 2 and 3 only, and those to the north are
``VDD``. ``signoff/ppb_top.bumps.toml`` lists the pad footprints that the
block's IR analysis takes as sources.

Hand-off views
==============

Both levels are handed off as the files listed below. ``make handoff`` copies
them into ``build/handoff/ppb_top`` and ``build/handoff/ppb_slice`` from the
routed databases and their views, and writes only the views that are missing
or older than the routed databases. Each Liberty view is written in a session
with only its own corner loaded, because a session with several corners would
give every view the slow clock-to-output times. The views are written without
port drivers, since the timing model would otherwise count the clock port's
driver into every arc. The SDC files keep the drivers and loads that sign-off
uses. The top's view at each corner is timed with the slice's view at the same
corner.

The corners are the kit's NLDM libraries at SS, TT and FF. The SRAM models
have a typical view only, which serves at every corner, so every figure that
rests on them is an estimate.

The hand-off is built from the routed databases of release 1.0
dfa88fc, the top of top-route-8 and the slice of slice-route-3. Neither level is signed off: the
misses stand in the sign-off pending list, and the top's views carry its setup
and hold misses.

=========================  ==============  ===================================================
Top file                   Corner or mode  Content
=========================  ==============  ===================================================
``ppb_top.gds``                            layout with the slices and library cells merged
``ppb_top.lef``                            abstract
``ppb_top_slow.lib``       SS              timing model in func mode
``ppb_top_typical.lib``    TT              timing model in func mode
``ppb_top_fast.lib``       FF              timing model in func mode
``ppb_top.v``                              final netlist without physical-only cells
``ppb_top.spef``                           parasitics extracted from the final layout
``ppb_top_func.sdc``       func            all slices on, ``scan_en`` held low
``ppb_top_func_half.sdc``  func_half       slices 2 and 3 off with their clamps at 0
``ppb_top_shift.sdc``      shift           scan shift on a 10 ns ``clk``, ``scan_en`` high
``upf/ppb_top.upf``                        power domains, supplies, states, isolation
=========================  ==============  ===================================================

=========================  ==============  ===================================================
Slice file                 Corner or mode  Content
=========================  ==============  ===================================================
``ppb_slice.gds``                          layout with library cells merged
``ppb_slice.lef``                          abstract, exact on M5 and M6 along the north edge
``ppb_slice_slow.lib``     SS              timing model, func timing with ``scan_en`` free
``ppb_slice_typical.lib``  TT              timing model, func timing with ``scan_en`` free
``ppb_slice_fast.lib``     FF              timing model, func timing with ``scan_en`` free
``ppb_slice.v``                            final netlist without physical-only cells
``ppb_slice.spef``                         parasitics extracted from the final layout
``ppb_slice_func.sdc``     func            ``scan_en`` held low
``ppb_slice_shift.sdc``    shift           scan shift on a 10 ns ``clk``, ``scan_en`` high
=========================  ==============  ===================================================

The slice has no power intent of its own. Slices 2 and 3 form the switched
domain of the top's UPF.

The slice's abstract obstructs every layer it uses over the whole core, except
a 1 um band below the pins on M5 and M6, where it carries the routed slice's
own shapes. Within that band, the slice's wire that runs into a pin on the
pin's own M5 track is written as part of the pin, so that a router sees metal
of the pin's net there and not an obstruction over the pin
(``scripts/abstract_edge.py``).
