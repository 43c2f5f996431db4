===========================
Champagne-PPB design review
===========================

The plan of the block went through two reviews before design work, both
against the requirements and the plan alone. Each fault in rows 1 to 15 was
shown with a failing case and fixed in the plan. Rows 1 to 11 are the findings
of the first review, and rows 12 to 15 the cases of the second, after the
fixes of the first. Rows 16 and 17 were found while the design was built.
Rows 18 to 21 come from a third reading at RTL freeze, of the top's corrected
size and floorplan against the budgets of area, fill, tracks over the slices,
IR drop and the outline, after the first routed top (run top-route-4) showed
275,751 global-route overflows in its 65 um band.

The testbench runs are those of the specification (section Verification and
sign-off). The pipeline and search models are the Murphi models of the
specification (section Model checking). The last column states whether the
named tests have been run and with what result. Every testbench run named
here passes on the RTL, and both models give no error with the fixes in
place. A run targets its case, and no coverage has been collected to show
that it reaches it.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 25 20 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - A response for a flow's next head sets its done bit in the cycle in
       which the head advance reads that bit as 0, before the advance has set
       the waiting bit. Nothing wakes the flow again. A response that
       overtakes a slow enqueue into an empty flow is lost the same way.
     - high
     - The response sets done and tests waiting in one cycle. The advance
       writes waiting in its select cycle and compares the next tag with
       same-cycle responses. An enqueue into an empty flow tests done and
       same-cycle responses.
     - Pipeline model, with the select and enqueue compares each switched
       off. Run wakeup.
     - Run. The model fails with either compare off (lost wake-up after 12
       and 3 cycles) and gives no error with both on. Run wakeup passes.
   * - 2
     - Every header becomes a head once, so at full rate the head table's
       single write port is busy every cycle, and an advance and an enqueue
       into an empty flow need two writes in one cycle. A queued write loses
       to the next read, and a freed slot is dispatched twice.
     - high
     - Heads of empty flows go to 128 pending-head registers, and the head
       table takes only advance writes. Flow counts in flops decide emptiness,
       so a stale context word is never followed.
     - Pipeline model, with the advance-first rule switched off. Run
       drain_refill.
     - Run. With the rule off a header is never dispatched (11 cycles), and
       with it on the model gives no error. Run drain_refill passes.
   * - 3
     - Responses for three slots of one slice in consecutive cycles while
       dispatches read that slice's action store overflow a two-entry action
       skid, and a done bit set at fixed latency releases a header with the
       previous action of its slot.
     - high
     - The top forwards a response to a slice only in a cycle without a
       dispatch to it. Action writes land at a fixed latency, the done bit
       follows in a known cycle, and credits push back on the engine.
     - Run collide, which checks every action and that no response is lost.
       RTL assertions on an action write and a dispatch to one slice in one
       cycle.
     - Run, passes.
   * - 4
     - Only one slice has free slots, all freed by dispatches from one bank.
       Three dispatches in a row from that bank give three writes to a bank
       that is read every cycle, and its skid overflows.
     - high
     - A slot is advertised only while its bank's skid has room. Allocation
       rotates over the banks, and a dispatch read sees pending writes.
     - Run collide, with tags exhausted and dispatches on one bank, and the
       RTL assertion on header bank skid overflow.
     - Run, passes.
   * - 5
     - An output FIFO sized for the slice pipeline alone caps the block at
       500 to 625 headers per 1,000 cycles, because a reservation lasts about
       eight cycles from the pop to the header leaving.
     - high
     - The block has one output place for every cycle of the pop-to-release
       loop, counted in the top. The loop is 12 cycles, so the output FIFO
       has 11 entries and the ``tmd_*`` register is the twelfth place.
     - Run workload (``headers_per_kcycle`` at least 1,000, a locked goal).
       Run random, with ``tmd_ready`` backpressure.
     - Run. The testbench's workload run gives ``headers_per_kcycle`` 1000.
       Run random passes.
   * - 6
     - With isolation reset to "isolated", a ring reset at full traffic
       clamps slices 2 and 3 while headers are in flight, and dispatch stops.
       With isolation reset to "on", a ring reset in the half-port profile
       opens the clamps of an unpowered domain.
     - high
     - The power controls are cleared only by a power-on reset. A ring reset
       alone keeps them, and their ``clk`` copies reset to isolated.
     - Run ring_reset, with all slices on and with slices 2 and 3 off. The
       final-netlist simulation with slice 2 and 3 outputs unknown.
     - Run ring_reset passes. The final-netlist simulation has not been
       run.
   * - 7
     - A core reset with 900 lookups outstanding: the engine keeps its
       credits and the block grants them again, so the response queue
       overflows later, and a response issued before the reset marks the new
       header of its slot done with a wrong action.
     - high
     - The engine's credit count is cleared by ``rst_n``. An epoch bit in the
       tag, inverted at every core reset, drops stale responses, and their
       credits are returned.
     - Run core_reset, with stale responses after the release and a transfer
       on every port in the first cycle allowed. Search model.
     - Run. Run core_reset passes. The search model gives no error
       (12,256 states).
   * - 8
     - With a short round trip, the pop of a flow reads its head word before
       the write that made a new header its head has retired, and dispatches
       an old, freed slot.
     - medium
     - With fix 2 the head table has one writer, and every table read sees
       queued and same-cycle writes, as the port schedule states.
     - Pipeline model, with the link bypass switched off. Run drain_refill.
     - Run. With the bypass off the advance follows an unwritten context
       word (9 cycles), and with it on the model gives no error. Run
       drain_refill passes.
   * - 9
     - At ``CONTEXTS`` = 192 the tolerated round trip is 675 cycles with 768
       tags, which leaves 93 cycles of own latency. An allowance of 100
       cycles gives 991 headers per 1,000 cycles.
     - medium
     - The own latency is budgeted at 93 cycles, and the workload runs at
       the tolerated round trip of the chosen ``CONTEXTS``.
     - The latency table of the specification. Run workload at the chosen
       ``CONTEXTS``.
     - Run at ``CONTEXTS`` = 256, the value kept after the first synthesis,
       with ``headers_per_kcycle`` 1000. ``CONTEXTS`` = 192 is not built
       and not run.
   * - 10
     - With each rail's bumps 100 um apart along a row, point sources make
       the top's grid miss its share of the static IR limit.
     - high
     - The limit at workload power (2.4%) is shared as 0.3% in a slice and
       2.1% in the top. The sources are the bump pads on the M9 straps, with
       an M9 strap in every bump column and an M8 strap in every bump row,
       and the grid is checked with estimated power before placement.
     - Sign-off ``ir`` at both levels on every rail. The grid's IR estimate
       before placement.
     - Not run.
   * - 11
     - The top's named storage is about 10,000 flops, so it comes to 22,000
       to 30,000 cells rather than 15,000.
     - medium
     - The planned sizes are corrected from the first synthesis, and nothing
       is cut or padded. The locked ceiling is twice the estimate.
     - Sign-off ``size``. The first synthesis of each level.
     - First synthesis run. The slice has 23,441 cells (run slice-place-1).
       The top's own logic has 86,561 cells in the flow's synthesis and
       41,240 in a plain map after the area rework, above both the planned
       15,000 and the locked ceiling of 30,000. Nothing was cut or padded.
       Sign-off ``size`` not run.
   * - 12
     - Disabling a slice dropped the responses that it needs to drain, so its
       parked headers never left and its parked count never reached 0.
     - high
     - A slice enable controls only steering. A response is dropped for its
       slice only when the slice is isolated or in reset.
     - Run disable_busy.
     - Run, passes.
   * - 13
     - A one-bit epoch accepts a response issued two core resets earlier, or
       before a power-on reset, as current.
     - high
     - After every reset the block waits 1,024 cycles before its first
       request, granting credits and dropping every response meanwhile. The
       engine's longest lookup (1,000 cycles while it holds a credit) is
       stated in its contract.
     - Run core_reset. Search model, with the quiet period switched off.
     - Run. With the quiet period off the model applies a stale response
       (1,721 states), and with it on gives no error. Run core_reset
       passes.
   * - 14
     - The initial credits are lost if the engine leaves reset after the
       block, because it does not count pulses sent before.
     - high
     - The engine counts credits by the 16th edge after ``rst_n`` rises, and
       the block sends its first credit after that, in cycle 18.
     - Run late_engine. Search model, with the late grant switched off.
     - Run. With the late grant off a credit is lost (32 states), and with
       it on the model gives no error. Run late_engine passes.
   * - 15
     - In an at-speed capture the synchronizers of the enables, isolation
       enables and resets of slices 2 and 3 have unloaded first stages, so
       those controls are unknown and the slices cannot be tested.
     - medium
     - The first stages of those ``clk``-side synchronizers are on ``clk``
       scan chains.
     - The scan shift simulation of the final netlist (``make signoff``), and
       the chain check of the CI floorplan and scan script, which runs once
       scan insertion has stitched the chains after global placement.
     - The scan shift simulation passes on all 49 chains of the routed top
       (top-route-4). The at-speed capture simulation (capture-1) shows the
       enables, isolation enables and resets of slices 2 and 3 taken from
       loaded scan values in both capture cycles.
   * - 16
     - Found at placement (run top-trial-0). One synchronizer output drove
       the 278 clamp gates of a slice, spread along the 300 um row channel,
       and the path through the clamps into the output FIFO missed timing by
       698 ps.
     - high
     - The clamp registers its isolation enable once for every 32 gates,
       placed with the gates. Isolation takes one more ``clk`` cycle, which
       the power sequences allow.
     - The first placement of the real top. Runs half and ring_reset for the
       function of the clamps with the added cycle.
     - Runs half and ring_reset pass. After the clamp registers were made
       kit flops, so that synthesis could not merge them, the clamp paths
       left the worst list (run top-place-3).
   * - 17
     - Found while the steering was built. A slice still shows the slot it
       was given in the cycle after ``in_valid``, and the free slots are
       registered on arrival for timing, so with two slices enabled steering
       places one header every two cycles.
     - none
     - Not a fault against the requirements, because the half-port profile
       needs one header every two cycles. With four slices steering places
       one header a cycle.
     - Run half, which carries traffic on slices 0 and 1 alone.
     - Run, passes. The run prints no rate figure.
   * - 18
     - M6 and M8 both run horizontally, and the M8 straps lie only on the
       50 um bump rows, so an M7 stub over a slice joins two or three of the
       slice's M6 straps for each rail. The other M6 straps draw their
       current up to 25 um along M5, about 17 times the drop of a fully fed
       strap, outside both the slice's and the top's IR share.
     - high
     - M7 straps run the full height over every slice at the pitch the IR
       budget needs, so that each one crosses every M6 strap of the slice
       below. A VDD and VSS pair every 12 um takes about 300 of a slice's
       2,252 M7 tracks.
     - Sign-off ``grid`` and ``ir`` on every rail of the top with the routed
       slice, and the IR stack-up of both levels (``scripts/ir_stackup.py``).
     - Grid estimate at placement (top-place-6): the slices' nodes are the
       worst of each rail (2.60% ``VDD``, 2.66% ``VDD_SW``). Sign-off not
       run on the new grid.
   * - 19
     - The clamps and first repeaters of slices 2 and 3 stand in the 10 um row
       channel, where the split of M8 and M9 between ``VDD`` and ``VDD_SW``
       also lies. An M8 strap falls in the channel for only one bump offset in
       five, and the followpin ``VSS`` rails of the always-on rows were
       already left unjoined in the first routed top.
     - high
     - A ``VDD`` and ``VSS`` strap pair runs along the row channel (M8) and
       along the column channel beside slices 0 and 1 (M7), tied to the
       ``VDD`` straps where they cross. The ``VDD_SW`` split lies at the row
       channel's south edge.
     - Sign-off ``grid`` (every supply pin reaches its net) and ``lvs`` on
       the top. The top's floorplan check on the placed database.
     - The floorplan's grid check passes on all three rails of the placed
       top (top-place-6). The two domains' ``VSS`` grids had never met,
       which left the rails unjoined before; they are now joined on M9.
       Sign-off ``grid`` and ``lvs`` not run on the new grid.
   * - 20
     - The top's IR share is missed at its SRAMs: ``VDD`` dropped 11.29% at
       the tail table against the 2.1% share (signoff-top-2), and the average
       drop was 4.4%. A taller band lowers the cell density by about a third
       and leaves the SRAM current where it was.
     - high
     - M7 straps in the band join the rails to M8. Each top SRAM has M7
       straps of its own over its M6 straps, the SRAMs stand under the M9
       straps of the bump columns, and M8 carries a strap pair every 8.1 um.
       The grid is estimated for IR at placement, before routing.
     - Sign-off ``ir`` per rail of the top at the workload's power. The
       grid estimate at placement (``scripts/grid_estimate.tcl``).
     - Grid estimate at placement (top-place-6): 2.60% ``VDD``, 2.66%
       ``VDD_SW``, 2.33% ``VSS``, over the 2.1% share, worst at the slices;
       the band's worst cell reads about 2.2%. Sign-off ``ir`` not run on
       the new grid.
   * - 21
     - A band of 100 um at 45% fill is already full at the top's placed cell
       area of 10,700 um2, because the tree and repair grew the top to
       11,950 um2 of routed cells (50% of such a band's rows) in the first
       routed top.
     - medium
     - The band is sized on the routed cell area: 113.67 um high, on a die of
       300.024 x 422.01 um (126,613 um2) against the outline goal of
       127,000 um2.
     - Sign-off ``goals`` (``die_area_um2``) and the project's utilization
       check on the routed top (``scripts/check_targets.py``).
     - The placed top fills 33.7% of the band's rows (top-place-6), and
       global route leaves the band nearly clear. Sign-off ``goals`` and the
       utilization check not run on a routed top of this floorplan.
