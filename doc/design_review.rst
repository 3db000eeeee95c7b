Arnica-NFU design review
========================

The plan of Arnica-NFU was reviewed before design work by reviewers who had
no part in it and had only the requirements and the plan. Each finding below
came with a failing case worked through the plan, and the plan was fixed
where a fix was needed. The last column names the test or run of this
repository that covers the finding, and says so where none exists.

The later change of the miss, fill and replay rules, listed in "Miss, fill
and replay protocol", section "Changes to the rules", got the same review
against those rules and the plan, which found R11 and R12. A second review
of the plan after RTL freeze found R13 and R14, and the held line that
fixes R11 and R13 ("Miss, fill and replay protocol", section "Held line")
was reviewed in the same way against its rules, which found R15 to R17.
That review also worked cases that held: a set whose four ways are pinned
by the held way and filled entries while misses to it return back to back,
and a held or missing line that returns with an error. They have the
directed cases ``held_line_full_set`` and ``held_line_poisoned`` of
``test=review``.

The change of the reset scheme that fixes R12 ("Arnica-NFU specification",
section "Resets and clock crossings") was reviewed in the same way against
its rules and the requirements, which found R18 to R23 in its first form,
in which the synchronizer itself cleared asynchronously and every register
saw the pin's edge. That review also worked cases that held: a read beat
taken at the edge of the reset, a reset pulse in shift and in capture, a
register reset at each phase of the handshake, and the release from the
second stage, which is timed as a register path.

The fixed form was reviewed again in the same way, which found R24 to R27.
That review worked the reset mid-AR, mid-fill and mid-crossing, the release
at every phase, a reset pulse in shift and the timing of the port holds, and
found them to hold.

Every testbench case named below passes in sign-off's design and testbench
checks on the committed testbench. The Murphi runs are those of
``make model``. Each of them breaks the rule of the fix on purpose and must
fail, and their results are given in "Miss, fill and replay protocol",
section "Model check". The testbench, clock and timing figures of the last
column come from the fifth whole sign-off, which is kept as the runs
record "Handshakes held in reset", except where they are given for the
design before a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Fill deadlock. Five misses to one set (addresses 4 KB apart) return
       back to back. Fills outrank replays, so four fills pin all four ways
       before any replay runs, and the fifth fill holds the slot with no
       victim. The fill buffer fills, ``axi_rready`` stays low and the block
       hangs.
     - serious
     - A fill asks for the slot only while its set has an unpinned way, and
       replays run first otherwise. The pin and the pseudo-LRU update take
       effect at the victim choice.
     - ``test=review``, cases ``r1_set_conflict`` (six and eight misses to
       one set, returned oldest and newest first) and
       ``r1_set_conflict_blocks``. ``test=protocol``, case
       ``cx_fill_full_set_pinned``. Murphi run
       ``pipeline_fill_without_victim``, which must deadlock.
   * - R2
     - A triangle block that misses on both lines leaves twice. Each lookup
       writes a park word, and after both fills the two words replay and
       both hit.
     - serious
     - A request is parked once, on its first missing line. The second line
       allocates or merges without a word, and the replay looks up both
       lines. A replay keeps its word until it hits.
     - ``test=review``, case ``r2_block_both_missing``, with the fills
       returned in both orders. ``test=protocol``, case
       ``cx_cold_triangle_odd_outstanding``. Murphi runs
       ``pipeline_second_park_word`` and ``messages_second_park_word``.
   * - R3
     - Requests waiting for a miss entry are never replayed. With 16 entries
       busy, a 17th missing line parks with no entry, and no fill replays
       it. Handing freed entries out directly would allocate one line twice.
     - serious
     - An ordered list of requests waiting for an entry. A freed entry is
       held for the head of the list, which replays ahead of new requests
       and merges if its line has meanwhile got an entry.
     - ``test=review``, cases ``r3_waiting_for_entries`` (25 missing lines
       with the L1 stalled) and ``r3_head_keeps_freed_entry``, which checks
       from the reads that each freed entry goes to the head of the list
       while new misses arrive. ``test=protocol``, cases
       ``cx_waiting_list_shared_line`` and
       ``protocol_block_waiting_for_entry``. The RTL assertion on the tag
       compare fails if a line matches in two ways. Murphi runs
       ``pipeline_head_without_cam`` and ``messages_no_waiting_list``.
   * - R4
     - Park overflow from a triangle request. With 63 words used, a cold
       triangle block needed two words.
     - serious
     - One word per request (R2). ``sched_ready`` is registered and high
       only while the free words exceed the requests in flight by at least
       one.
     - ``test=review``, case ``r4_park_full`` (64 requests parked, one in
       three a triangle block, six more held off). ``test=protocol``, case
       ``cx_park_at_limit``. Murphi run ``pipeline_credit_without_spare``.
   * - R5
     - Triangle staging occupancy. If both lines must sit in the staging
       before the first beat, the next block's first line overwrites the
       staging during the second beat, and blocks leave every three cycles
       (8/3 triangles a cycle).
     - serious
     - The first beat reads the odd line straight from the line register,
       and the staging then holds both lines for the second beat. Blocks
       leave every two cycles.
     - ``test=workload``, case ``workload_triangles``, which prints
       ``FIGURE tri_per_cycle 4.00``. The locked limits hold it to at least
       4.0.
   * - R6
     - The node-level dequantizer stage was missing from the latency table.
       As a registered stage at edge 5 it either overlaps the next node's
       line at edge 6 or makes the latency 9 with no spare stage.
     - serious
     - The node stage is computed from the data macro outputs in the
       data-read cycle and registered at edge 4 with the line. If it does
       not fit, the latency becomes 9 with no spare.
     - ``test=latency`` and ``test=hit_under_miss``, which print ``FIGURE
       hit_latency 8``. The locked limits hold it to at most 9. No report of
       the data-read path alone exists. Sign-off's setup check covers it
       with every other path, +27.3 ps at SS in the fifth whole sign-off,
       an estimate because the memories have typical views only.
   * - R7
     - Core reset alone with reads outstanding. The L1 keeps running, so an
       old R beat with ID 0 fills the new entry 0 with another line's data,
       without ``err``.
     - serious
     - ``rst_n`` is also the reset of the AXI link, and the L1 end is reset
       with the core, as AXI's shared reset requires. Stated in the
       specification, the interface and the integration notes.
     - ``test=reset``, cases ``r7_traffic_before_core_reset`` and
       ``r7_core_reset``. ``test=protocol``, case
       ``cx_core_reset_read_outstanding``. The testbench clears its L1
       model with the same reset, and presents a request in the first cycle
       after it. Murphi run ``messages_link_not_reset``.
   * - R8
     - An invalidation waits forever under traffic, because misses keep
       arriving and the outstanding count never reaches zero.
     - serious
     - An invalidation holds ``sched_ready`` low until the pipeline, the miss
       entries and the park are empty, then clears the valid and poison
       flops in one cycle.
     - ``test=csr``, cases ``r8_invalidate_under_traffic`` and
       ``csr_invalidate_hit_stream``. ``test=protocol``, case
       ``cx_invalidate_read_outstanding``. Murphi runs
       ``pipeline_invalidate_early`` and ``messages_invalidate_early``.
   * - R9
     - Port-register clock arrival. Sign-off holds the registers on port
       paths within 5% of the period (44 ps) of the clock's mean arrival. An
       80 ps skew budget alone lets the north fill registers sit 50 ps late.
     - serious
     - Port registers within 35 ps of the mean arrival at SS and FF, and
       clock slew under 60 ps at TT.
     - ``make clock-report``, which passes with the worst of 3,360 port
       registers 11.7 ps from the mean at SS and 7.7 ps at FF. Sign-off's
       clocks check, which passes with 11.7 ps at SS, 8.8 ps at TT and
       7.7 ps at FF, and a clock slew of 30.2 ps at TT. The clock report
       does not measure slew.
   * - R10
     - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift`` was thought to
       fail sign-off's rule against enables held at one value in every mode.
     - none
     - No change. The rule flags a value held in every mode, and ``scan_en``
       takes a different value in each of the two modes.
     - Sign-off's constrained check in ``func`` and ``shift``, which passes
       in the fifth whole sign-off. Its item on held values finds no reset
       or inserted enable that keeps one value in every mode, and no
       endpoint is unconstrained in either mode.
   * - R11
     - A triangle block can go unanswered for ever while every other
       request is served. Block T has lines X and Y in neighbouring sets.
       T waits on the entry of Y, whose read is issued at cycle a, and X is
       not held. The L1 answers in order after 50 cycles. From a+10 the
       scheduler sends four node requests to each of four new lines of Y's
       set (4 KB apart), so their reads follow Y's and precede any later
       read of X. Y returns at about a+50, T is read at the fill's edge 2
       and replays at edge 3. Y hits, X misses, and T moves to a new entry
       for X, whose read is issued at about a+56. The grant unpins Y. The
       four new lines return from about a+62. Fills take the slot ahead of
       replays, so each of the first three is still pinned by a waiter when
       the fourth is filled, and the fourth fill takes the only unpinned
       way, which holds Y unless an earlier fill took it. X returns at about
       a+106 and T replays. X hits and Y misses, which is the starting state
       with X and Y exchanged, and nothing bounds the rounds. "Miss, fill
       and replay protocol", section "Findings", lists this as a known weak
       point, and its models restart after a fixed number of requests.
     - moderate
     - Fixed after RTL freeze. One parked triangle at a time, chosen by a
       turn over the park words, keeps the way of the line that it has
       found pinned until it leaves, and fills to its two sets are held off
       while its replay is decided. It is answered within four of its own
       replays.
     - ``test=review``, case ``r11_triangle_against_node_stream``, at six
       stream delays, which allows three reads of T's lines. Before the fix
       four delays failed with T answered after 5 to 7 rounds. Now T leaves
       after two reads at every delay. Every run of the testbench checks
       that each accepted request is answered within 64 x 5 x (L1 latency +
       32) cycles of L1 service. The RTL assertion on the held line. The
       Murphi pipeline model's bound on the replays of the triangle at the
       turn (see "Miss, fill and replay protocol", section "Model check").
   * - R12
     - Link reset. ``rst_n`` is also the reset of the AXI link and is
       asserted asynchronously, while the core sees it through two
       synchronizer flops and resets its flops synchronously. With an AR
       waiting for ``axi_arready``, ``rst_n`` falls between edges t-1 and
       t. The first stage samples it at t, the second at t+1, and the
       register behind ``axi_arvalid`` clears at t+2, so ``axi_arvalid`` is
       high for up to three cycles while the link is in reset. The AXI
       specification requires a master to drive ARVALID low during reset,
       and a slave in reset may drive ARREADY at any value. No line is lost,
       because the core drops the read two edges later. The plan also gives
       no minimum width for ``rst_n``. A pulse that falls between two edges
       can reset an L1 with asynchronous reset while the core never sees
       it, and the core then waits for ever on reads that the L1 has
       dropped.
     - minor
     - Fixed. Each reset must stay asserted for four cycles of its clock
       ("Arnica-NFU interface", section "Clocks and resets"). Each reset
       synchronizer also holds two port-hold flops, which the pin clears at
       once and which release through both. The handshake outputs
       (``sched_ready``, ``axi_arvalid``, ``axi_rready``, ``box_valid``,
       ``tri_valid``, and ``csr_ack`` with the register reset) are ANDed
       with them, so they fall with the pin and stay low until the domain
       has left reset. The port holds are the only flops off the scan
       chains.
     - ``test=reset``, cases ``r12_reset_during_ar``,
       ``r12_reset_during_box``, ``r12_reset_during_tri``,
       ``r12_reset_sched_ready`` and ``r12_csr_reset_during_ack``, which
       failed before the fix, and the check of the handshakes in every
       testbench run. The scan shift simulation, which pulses both resets
       in the middle of the shift. Sign-off's crossings check.
   * - R13
     - Triangle starvation with every entry busy. All 16 entries hold node
       misses, and 48 triangle blocks for cold lines 4 KB apart join the
       waiting list, so their even lines share one set and their odd lines
       the next. Entries free one at a time and each goes to the head of
       the list. A block replays when its even line is filled, finds it and
       misses the odd line, which has no entry. It joins the tail, and
       before it is the head again the other 47 even lines have filled the
       four-way set and evicted its line. No block is answered, and an
       invalidation waits for ever.
     - serious
     - Fixed by the held line of R11. A block whose replay finds one line
       keeps it, in turn, until it leaves.
     - ``test=review``, case ``r13_triangle_set_pair``, in order and in
       random order, with an invalidation after the release. Before the fix
       no block was answered within 9,984 cycles of the release and the
       invalidation did not complete. Now all 64 requests are answered in
       7,812 cycles in order and 9,089 in random order, with 1,408 and 1,713
       reads.
   * - R14
     - Register-domain reset during a crossing. An invalidation crosses to
       the core and its acknowledge is delayed until the misses drain.
       ``csr_rst_n`` alone drops the crossing request for five cycles, the
       host writes ``CONFIG``, and the request rises again while the core
       still drains. A receiver that looks for the falling request only
       after it has acknowledged misses the gap, and its late acknowledge
       completes the ``CONFIG`` write, which the core never takes.
     - serious (for the plan)
     - No change. The core acknowledges every request two cycles after its
       synchronizer shows it, whatever the cache is doing, and runs the
       invalidation afterwards. It drops the acknowledge as soon as the
       request falls. Its side of the handshake is idle about five core
       cycles after the request falls, well inside the four ``csr_clk``
       cycles of the shortest register reset, and the register side raises
       no request until its synchronized acknowledge is low. The
       specification now states this, and the interface document states
       what a cut access leaves.
     - ``test=reset``, case ``csr_reset_during_crossing``: an INVALIDATE
       write cut by a five-cycle register reset at 13 offsets and 3 phases
       with 16 misses held, then ``CONFIG`` written at once, read back,
       counters read, and the next AR checked for the new ``CONFIG``. It
       passed before and after the fix of R11.
   * - R15
     - Held line, second fill. The first issue of the held-line rules held
       off only the fill at the head of the fill buffer. With the head
       already granted and still in the pipeline, the second line could be
       granted in the window, take the way just found, and leave the hold on
       another line.
     - moderate
     - The rule now holds off every fill to the block's two sets in the
       window. The RTL compares the line of the fill that asks for the slot,
       which is the first line not yet granted.
     - The RTL assertion that the triangle at the turn finds the held line
       in the held way, in every testbench run. ``test=review``, cases
       ``r13_triangle_set_pair`` and ``r15_fill_during_turn_replay``, which
       brings a second fill to the set inside the window and checks from the
       reads that the found line is read once. The case relies on the park
       reading the lowest filled entry first, an order that the protocol
       leaves free. The Murphi models free a fill buffer place at its grant,
       so they cannot show this case.
   * - R16
     - Held line, turn arriving mid-replay. If the turn reached the word
       between the even and the odd line of a replay, fills were not held
       off at the even line but the hold was set at the odd line, on a way
       that a fill may have taken.
     - moderate
     - Whether a replay is that of the triangle at the turn is decided once,
       at the grant of its even line, and carried with the replay for both
       the hold and the fill rule.
     - The same RTL assertion. Murphi run ``pipeline_turn_at_each_edge``,
       which judges the turn at each edge and fails with the held way
       holding another line. ``test=review``, case
       ``r16_turn_during_replay``, which brings the turn to a triangle
       before its replay, at the even and the odd line's first and third
       edge, and after it, and checks from the reads that the held line
       is not evicted. It puts no fill inside the replay's window, which
       ``r15_fill_during_turn_replay`` does. ``turn_wait_full_park`` measures the
       wait for the turn with 63 triangles ahead.
   * - R17
     - Held line, bound. The first issue gave three replays as the bound,
       but with the waiting list in use a block needs more: the head's
       replay that misses both lines and allocates one, the find of that
       line, the head's allocation of the other, and the find of both. The
       review counted five, starting from a replay that misses both lines
       and joins the waiting list, which no replay can do.
     - minor
     - The bound is four replays, counted from the first replay after the
       turn reaches the block. The testbench's response limit allows five
       round trips.
     - ``test=review``, case ``r17_held_line_across_waiting_list``, which
       drives this sequence while seven new lines of the held line's set
       wait to fill, and checks from the ARs that each line of the block is
       read once. The replay count itself is not visible at the ports.
       Murphi runs of ``make model``: every run checks the bound of four,
       ``pipeline_three_replays`` (a bound of three) fails on the sequence
       above, and ``pipeline_no_hold`` and ``messages_no_hold`` (no hold)
       fail the bound. The response-time check of every testbench run.
   * - R18
     - Reset, neighbours. In the first form of the change the handshake
       outputs fell with ``rst_n`` through the synchronizer's clear, at any
       phase of the clock (438 ps from the pin to ``sched_ready`` at SS).
       A scheduler or tester that keeps running through a core reset can
       sample that fall inside its setup window and go metastable, and so
       can a register master through a register reset.
     - serious
     - The fall with the pin is what R12 asks for, so it stays. The
       interface now requires the unit at the far end of each port to be
       reset with the block: the scheduler, both testers and the L1 with
       ``rst_n``, and the register-port master with ``csr_rst_n``.
     - The rule in "Arnica-NFU interface", section "Clocks and resets". A
       metastable far end cannot be shown in this block's testbench.
   * - R19
     - Reset, transfer at the edge of the reset. In the first form the
       synchronous reset reached ``s0_valid`` 389 ps after the pin and
       ``sched_ready`` fell 438 ps after it, so a fall about 420 ps before
       an edge reset the request stage while the scheduler saw the request
       taken.
     - moderate
     - The registers now reset two or three edges after the pin falls, as
       before the change, and only the port holds clear at once. A request
       taken at the first edge after the fall is then dropped with every
       request in flight, and the interface says so.
     - ``test=reset``, the ``r12`` cases at the phase 0.9 of the period,
       and ``r7_core_reset``.
   * - R20
     - Reset, sampled as data. In the first form ``nfu_csr_core`` sampled
       the asynchronous core reset in registers that have no reset (the
       reset count, the last reset and the answer). A read at the edge of
       a core reset could complete with the old value three to four
       ``csr_clk`` cycles after the reset began, because the count missed
       the reset.
     - moderate
     - Fixed by the same change: the synchronizer's output is synchronous
       again, and the port holds feed only the AND gates of the handshake
       outputs, so no register samples the pin's edge.
     - ``test=reset``, cases ``core_reset_during_access`` and
       ``core_reset_during_read``. Sign-off's crossings check, in which
       ``rst_n`` reaches only the synchronizer's first stage and the port
       holds.
   * - R21
     - Reset, constraints. The constraints claimed a one-period bound on
       the path from each reset pin through the clears to the synchronous
       resets and the handshake outputs. The timing tool does not time
       through a clear by default, and with those arcs on, the bound on
       ``csr_ack`` cannot be met (889 ps against a 2.0 ns output delay).
     - moderate
     - The bound now covers only the wire to the first stage and to the
       clears. The fall of a handshake output through a clear is
       asynchronous by design and is not timed, and the constraints and
       the specification say so.
     - Sign-off's slack, sdc and exceptions checks.
   * - R22
     - Reset, release. The interface gave an exact edge for the release,
       but the reset pin reaches the clears in 86 ps while the clock
       reaches them 241 to 278 ps after the clock pin, and a release inside
       the recovery window can resolve a cycle late.
     - minor
     - The interface gives a range: the domain leaves reset two or three
       edges after the pin rises, counted at its registers, and
       ``sched_ready`` can first be 1 at the third or fourth. Since the fix
       of R24 these are four or five edges, and the fifth or sixth.
     - The check of the handshakes in every testbench run, which allows
       them from the third edge.
   * - R23
     - Reset, documents. The interface still said that every flop is a
       scan flop and that every output is driven from a flop, and did not
       say that the tester must hold the resets high in shift.
     - minor
     - Corrected in "Arnica-NFU interface", sections on the ports and
       "Scan", and in the specification's "Design for test".
     - None. Documents only.
   * - R24
     - Reset, short pulse. In the form that fixed R18 to R23, the port holds
       cleared at once but the core's synchronizer sampled the pin. A pulse
       on ``rst_n`` from 0.2 to 0.55 of a period after an edge met no edge,
       so the outputs fell for two cycles and the core was never reset. An
       AR that the L1 saw withdrawn was counted as issued and waited for
       ever, and a request taken inside while ``sched_ready`` was held low
       was taken again and answered twice.
     - moderate
     - The synchronizer now samples the second port hold instead of the
       pin, so a pulse that holds the ports always resets the domain, and
       the ports stay held until the synchronous reset has ended. The
       domain leaves reset four or five edges after the pin rises.
     - ``test=reset``, cases ``r24_short_reset_pulse`` and
       ``r24_short_register_pulse``, which failed before the fix.
   * - R25
     - Reset, late transfer. The interface said a transfer could be taken
       at the first edge after the fall only if the fall came less than
       about half a period before it. Through the port hold and the AND
       gate the fall takes about 340 to 360 ps to reach a pin, so with the
       output budgets a fall up to about 0.95 of a period before the edge
       can still be seen as a transfer.
     - minor
     - The interface now says that a transfer can be taken at the first
       edge after the fall whatever its phase, and is dropped with every
       request in flight.
     - None. Documents only.
   * - R26
     - Reset in shift. The specification said that a reset pulse in shift
       reaches the synchronous resets. The synchronizer's first stage is a
       scan flop and takes its scan input in shift, so it does not.
     - minor
     - Corrected in the specification's "Design for test".
     - The scan shift simulation, which pulses both resets in mid-shift.
   * - R27
     - Reset, test coverage. The specification said that only the AND gates
       of the handshake outputs lose test coverage. The four port-hold flops,
       their clear nets, the inverter between them and the gates that drive
       the outputs from them are not tested either while the resets are held
       high.
     - minor
     - Corrected in the specification's "Design for test": they are tested
       only by a reset applied in a capture cycle.
     - None. Documents only.

Clock gating of release 1.1
---------------------------

Release 1.1 has synthesis add clock gates of its own ("Arnica-NFU
specification", section "Clock gates"). The gating plan was reviewed before
the first whole run by a reviewer who had no part in it, against the plan,
the specification and the requirements, with the gated layout of runs record
"Clock gating inferred by synthesis" as evidence. The review worked the
enable timing, scan shift through gated flops, the test enable, the reset of
gated registers, the memories' clock pins and the insertion bound. It found
that no gate sits behind another, that no gate reaches a memory clock pin,
that every gate over a synchronously reset register has that domain's reset
in its enable, and that no gate takes its enable from the other clock
domain. Its findings are R28 to R34.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R28
     - Enable timing. A gate's clock arrives 50 to 70 ps ahead of its flops'
       at SS, because the tree reaches a gate before it fans out to the
       flops, and the gate's setup time is larger than a flop's. An enable
       therefore has about 75 to 95 ps less than a data path to the same
       flops, twice what the plan assumed.
     - minor
     - The specification gives the right figure. The checks are timed in
       every stage like flop endpoints, and the worst enable paths are
       listed in the runs records.
     - Sign-off's slack check at SS, TT and FF in both modes, which times
       every gate's enable (runs record "Release 1.1").
   * - R29
     - New critical path. The gates' enable checks become the worst paths
       of the design: in the gated layout, setup at SS fell from +27.3 to
       +22.6 ps at the enable of an RTL gate fed from ``axi_rvalid``, and
       repair at global route moved cells to SLVT (12.4% to 18.9%).
     - minor
     - Accepted: the slack and the SLVT share stay within their limits, and
       the leakage recovery after routing takes the SLVT cells back where
       slack allows.
     - Sign-off's slack check and ``make vt-mix`` (runs record "Release
       1.1").
   * - R30
     - Test enable. Synthesis ties the new gates' SE low, and the scan stage
       moves it to ``scan_en``. Only that stage checks the move, the
       equivalence check holds ``scan_en`` at 0 and cannot see SE, and the
       scan shift simulation could pass a gate left on the tie whose
       functional enable stays at 1 during shift.
     - moderate
     - The scan shift check traces every gate's SE back through buffers to
       ``scan_en`` and fails otherwise.
     - ``make scan-sim``, and the fault ``clock_gate_test_enable``, which
       moves one gate's SE onto a tie net and must fail it.
   * - R31
     - Gate depth and glitches. A gate behind another gate would add a level
       to the tree and to the enable timing. ``-not_behind_gates`` works per
       module of the source, so a later RTL change could let one through.
     - note
     - The scan shift check also traces every gate's clock back through
       buffers to a clock port and fails on a gate behind another.
     - ``make scan-sim``.
   * - R32
     - Checks not run on the gated layout: sign-off's equivalence, gate
       simulation, bench, crossings and faults, and the project's scan,
       reset and clock checks, had not run when the plan was reviewed.
     - moderate
     - The release runs the whole sign-off and ``make checks`` on the layout
       with every change of release 1.1.
     - The whole ``make signoff`` with ``--record`` and the release run
       (runs record "Release 1.1"), and ``make equivalence`` on the placed
       netlist in CI.
   * - R33
     - Hand-off views. Gating changes the netlist, the per-pin latencies and
       the timing models, which now carry gate enable checks at the AXI ID
       and valid inputs and at the register port's inputs.
     - moderate
     - The views are built again from the release 1.1 layout, kept in
       ``views/``, and the integration notes give the new latencies.
     - ``make handoff`` with its model and abstract checks, and sign-off's
       rebuilt check.
   * - R34
     - Gates open most of the time. Two sets, ``u_ctrl.drain`` (4 bits,
       open 90% of cycles) and ``u_csr.u_regs.count_at_start`` (2 bits,
       94%), cost about 2.3 uW more gated than free.
     - note
     - Kept: the loss is small against the 1.08 mW that gating saves, and
       a rule of its own per register would tie synthesis to one
       workload.
     - The power check of sign-off (runs record "Clock gating inferred by
       synthesis").

Release 1.2 closes the block at 833 ps ("Arnica-NFU specification", section
"Speed grade of 1.2 GHz"). Its plan was reviewed before the first whole run
by a reviewer who had no part in it, against the plan, the specification
and the requirements, with the trial layout of runs record "Clock gate
clones" as evidence. The review worked hold at FF with more SLVT, the clock
gates' enable timing, the exceptions and crossing bounds that follow the
period, the port budgets at 833 ps, the insertion bound and the timing
models. It found these sound on the trial: SLVT at 15.6% before the
recovery, hold at +7.1 ps at FF, every clone's test enable on ``scan_en``
and its enable met by at least 7.0 ps, ``core_period`` set in both modes
before the crossing bounds read it, the port registers within 18.6 ps of the
mean arrival, the latest clock arrival at 294.9 ps at SS, and every
clock-path cell LVT. Its findings are R35 to R40.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R35
     - Leakage recovery kept nothing. On the trial every LVT to RVT round
       was taken back whole (47,584 swaps tried), which left 0 RVT cells and
       0.825 mW of leakage against 0.484 mW in release 1.1, and put the
       17.5 mW goal at risk. A port's slew miss could not be traced to the
       swap that caused it, and swaps beside the register that the port
       delays count from moved every port path.
     - high
     - A port that misses its slew takes back the swap of its driver, and
       the flops on the reference register's clock net keep their flavour.
     - The recovery's report lines in the release runs, and the power goal
       of the sign-off configuration (runs record "Leakage recovery at
       833 ps").
   * - R36
     - The recovery's setup floor was the ECO's worst slack, 3.7 ps, for
       every end. Recovery then took 189 ends under 10 ps where 15 had been,
       134 of them in the dequantizer broadcast, against a recovery margin
       of 10 ps derived from an 8.3 ps error.
     - high
     - Each end has its own floor, the margin, or its own slack where the
       ECO left it under the margin, less 0.5 ps.
     - ``recover_held`` lines of the stage report, and sign-off's slack
       check (runs record "Leakage recovery at 833 ps").
   * - R37
     - Memory clock lead. The clones make the flop tree about 30 ps faster,
       so the memory branch led by 35.5 ps, over its 32 ps bound, and one
       pad of about 39 ps left it 3.5 ps late. Hold buffers at the memory
       pins rose from 367 to 1,753.
     - moderate
     - Kept. A lead of about 30 ps would put the park's write data 16 to
       26 ps short of setup at 833 ps, while the hold buffers stay within
       the goal of 4,700. The specification states the trade. In the
       release layout, with the clones made at the clock tree stage, the
       bare tap led by 17.2 ps and needed no pad, the memories lead the mean
       flop arrival by 16.0 to 20.6 ps at SS, and 1,031 hold buffers stand
       at memory pins.
     - ``make cell-kinds`` and the clock report of the release run.
   * - R38
     - Hand-off figures at 889 ps. The integration notes give the top level
       775 ps for the reset, derived from 889 ps, and the interface,
       README and the port-register reasoning still name 889 ps and 44 ps.
     - low
     - Derived again from the release layout at 833 ps.
     - ``make handoff`` and the integration notes against the release run's
       recovery slack.
   * - R39
     - The recovery's tolerance under the ECO's slack had no derivation.
     - low
     - 0.5 ps, the drift that a swapped flop causes on far paths through
       its clock net, stated in the settings. The hold margin of 8 ps less
       0.5 ps still covers the flow's largest hold error against sign-off,
       6.4 ps.
     - The ``recover_held`` lines and sign-off's hold check at FF.
   * - R40
     - ``scripts/path_classes.tcl`` passed its slack limit in seconds to a
       timer working in picoseconds, so a limit of 60 ps found nothing.
     - low
     - The limit goes in picoseconds.
     - The script with ``PATH_SLACK=60`` on the trial finds the 1,617
       endpoints under 60 ps.

Release 1.3 adds ``CONFIG.SERIAL_MISS`` as a functional ECO ("Arnica-NFU
specification", section "Serial misses", and at beec76b its section
"Functional ECO of release 1.3"). Its plan, the interface's subsection "Serial misses" with the
specification's sections, was reviewed before the RTL patch was final by a
reviewer who had no part in it, against the requirements and the change
request. The review worked ordinary operation with the bit at 1, the bit set
and cleared under traffic, with 16 misses outstanding and 64 requests
parked, the bit with ``INVALIDATE``, across each reset and both, and the
ports with the bit at 0. It found no fault in the rate and latency of hits
between misses, in ``INVALIDATE`` before, during and after a hold, or in a
core reset with a write during it. Its findings are R41 to R48.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R41
     - Requests accepted before the miss is known are served under it. A
       node that misses at edge *t* is decided at edge *t* + 2, and a
       request accepted at that edge can still hit or merge into the miss.
       A triangle block whose second line alone misses is decided at
       *t* + 3, so requests at *t* + 2 and *t* + 4 follow it, and three to
       five reads can be outstanding with the bit at 1.
     - high
     - Not fixed in release 1.3, where the followers stayed because
       ``sched_ready`` is a register and the tag answer comes at *t* + 2.
       Fixed in release 2.1 in metal alone, and in the RTL from release
       2.2: ``serial_taken`` holds the offer while ``in_flight``, the count
       of accepted and unsettled requests, is not 0, so each request is
       decided before the next is taken. Hits with the bit at 1 then come
       every 4 edges after a node and every 5 after a triangle block
       ("Arnica-NFU specification", section "Serial misses").
     - ``test=serial``, cases ``serial_node_follower``,
       ``serial_block_followers``, ``serial_read_count``,
       ``serial_hit_spacing`` and ``serial_bit_under_hits``, and the port
       checker of every run, which fail on release 2.0's RTL (runs record
       "Metal-only fix of release 2.1").
   * - R42
     - The core's copy of the bit is unknown until the register reset ends
       if ``rst_n`` is released while ``csr_rst_n`` is still low, and
       after scan it holds shifted data, which reaches ``sched_ready``.
     - high
     - No fault at power-up: the copy takes its reset value while both
       domains are in reset, and the interface already asks for both
       resets together at power-up for four ``csr_clk`` cycles. After scan
       the interface now asks for both resets as at power-up.
     - ``make xprop-sim`` on the patched RTL and the ECO's synthesis, and
       ``test=reset``, case ``power_up_core_first``.
   * - R43
     - The timing of a write was stated from the copy's change, which the
       ports do not show, and one edge early against the equations.
     - high
     - The interface gives the edges from the copy's change (a request can
       still be accepted at *w* + 1 after a write of 1, and from *w* + 3
       after a write of 0) and the rule at the ports: every request
       accepted after ``csr_ack`` rises follows the new value.
     - ``test=serial``, case ``serial_set_and_clear``.
   * - R44
     - A write of 1 while requests wait in the park for an entry, with
       every entry free, started no hold, and a new request could merge into
       the entry that the head of the waiting list then takes.
     - medium
     - A miss is served while an entry or slot is in use or the park holds
       a request, and the hold and the block both take that term.
     - ``test=serial``, cases ``serial_16_outstanding`` and
       ``serial_64_parked``.
   * - R45
     - The changed expected values of ``CONFIG`` were not listed, a case
       that writes all ones leaves the bit at 1, and the claim that the bit
       at 0 gives release 1.2 named no run.
     - medium
     - The release record lists every changed line of the testbench with
       its reason. ``csr_id_config`` writes 0x2A after all ones, which
       clears the bit before its traffic. Every release 1.2 case runs on
       the patched RTL and on the ECO's netlist in sign-off's bench and gate
       simulation, and sign-off's ``equiv`` and ``rtl`` prove the netlist.
     - Runs record "Release 1.3".
   * - R46
     - An abandoned write of ``CONFIG`` was called lost, but it may
       already be in the core's copy for the whole register reset.
     - medium
     - The interface's "Resets" says so.
     - ``test=serial``, case ``serial_register_reset``.
   * - R47
     - The new rules counted cycles without saying which edge they meant.
     - medium
     - The rules are given in edges of ``clk`` at which a request is
       accepted.
     - The port checker of the testbench.
   * - R48
     - Wording: "returns to 0 at once", "unless a miss follows the
       invalidation" and "the park words in flight".
     - low
     - Reworded.
     - None needed.

The reviewer also noted that the protocol models computed ``sched_ready``
by rule and so never held it at 0 while every release 1.2 term was 1. The
pipeline model now has a free hold at each edge ("Miss, fill and replay
protocol", section "Model check").

The derivative ``nfu_dense`` of release 2.0 (runs record "Derivative in a
denser outline", and at efff314 the specification's section of that name)
was reviewed before its layout was signed
off by a reviewer who had no part in it, against the requirements, the
specification and the plan of the derivative. The review worked macro fit
and channels, pin pitch, routing near the line convergence and the triangle
gather, IR drop, hold-buffer room and spare-cell reach through the plan as
it then stood (floorplan trial 5a). It found the outline arithmetic, the
macro positions, the east pin counts, the bump currents, the clock figures
and the cross-section of the channels sound. Its findings are R49 to R59.
The runs named are in the runs record "Derivative in a denser outline".

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R49
     - The plan expected the worst drop near 1.7% at the tag column. With
       6 bumps a rail, the strips beside the die's edges are 54 um from a
       bump of one rail, and a strip fed from one side drops with the
       square of its width, so 2% was not a bound.
     - serious
     - The bump lattice takes as many rows and columns as the die holds:
       12 VDD and 6 VSS bumps. The park moved to the south edge, nearer
       both rails.
     - Sign-off's IR check: trial 7 failed VSS at 2.47% at the park with 6
       bumps a rail, and read 1.52% VDD and 1.81% VSS with the new lattice.
       The record run gives the final figure.
   * - R50
     - The open channel tops (12 x 24 um) held 288 um² of rows, too little
       for the 512 fill-buffer flops of a channel with their selects, so
       flops spilled 60 um away on the AXI input paths.
     - serious
     - The tops are open over 40 um.
     - Trial 6 had 655 of the 1,024 fill-buffer flops in the tops and 206
       east of D3. Trial 7 has all 1,024 in the tops, counted on its
       placed DEF.
   * - R51
     - Spare groups did not reach into the channels: the nearest group was
       37 to 99 um from a channel top, where the fill buffer and the hold
       buffers at memory pins stand.
     - serious
     - A group may stand up to half a grid cell outside its own cell where
       macros fill the cell, and keeps 3 um from halos and blockages. The
       channel tops held five groups in trial 10, which left buffers deep
       in the channels 29.5 um from a group; from trial 11 each channel
       also holds two groups on its centre line.
     - ``make spare-list`` on the final layout gives the farthest cell
       from a group, inside and outside the channel blockages: 21.3 and
       29.5 um in trial 10, 16.3 and 12.5 um in trial 11.
   * - R52
     - The 256 read data pins over channel B's 16 um needed more free
       tracks than the straps leave.
     - moderate
     - They spread over the channel and 9 um on each side, as channel A's.
     - Trial 7 and later: no overflow at the north edge over channel B,
       and no violation after detailed routing.
   * - R53
     - The east pins' limit of 18.2 per um ignores the M6 straps. Counted
       with them, the limit is 15.8 per um, and over 400 pins stand on
       strap tracks.
     - moderate
     - None. The pins sit in the 1.08 um margin, and their wires step to a
       free track there.
     - Detailed routing of trials 6 to 11 reported no violation, and
       sign-off's routing and DRC checks pass in the record run.
   * - R54
     - The tag column stood 4.4 um under the data macros, and with the park
       under it closed channel A's mouth to 4.4 um of rows.
     - moderate
     - The tag column stands 16 um under the data macros, and the park at
       the south edge under it.
     - Trial 7 onwards: no overflow at channel A's mouth at global routing.
   * - R55
     - The channel's track share of 52% counted the strap tracks. Without
       them it is 61%, and up to 70% in channel A with the AXI controls.
     - minor
     - The specification counts by cross-section, about 280 nets at any
       height on 868 free tracks.
     - Global routing overflow map of each trial.
   * - R56
     - The spare reach was a straight-line distance, and 450 spare cells
       were 0.78% of the placed cells.
     - minor
     - ``make spare-list`` gives the farthest cell by straight line. With
       groups allowed beside the macros (R51), trial 10 had 29 groups of 25
       cells, 725 in all, 1.36% of the placed cells. Trial 11 lays the grid
       for 18 um with 14 cells a group: 40 groups, 560 cells, 1.05%.
     - ``make spare-list`` on the final layout.
   * - R57
     - The plan gave two rounding rules for the row count, which differ when
       the ideal lies halfway between two rows on the grid.
     - minor
     - The floorplan stage takes the nearest row count on the grid, the
       higher on a tie. The outline of release 2.0 was then fixed at 627
       rows of 2,412 sites, and that of release 2.2 is fixed at 723 rows of
       2,781.
     - ``make check-floorplan``: utilization within one point of the
       target (46% from release 2.2) and the aspect within 1%.
   * - R58
     - The spare flops and gates have their clocks tied low, which CI's
       constraint checks, the clock report and the scan check would meet.
     - minor
     - Sign-off's checks need no exception for them (the timer sees no
       register on a clock). The scan check lists the spare flops off the
       chains and fails on any other flop off them.
     - Fault ``unchained_scan_flop`` of the sign-off configuration, and
       ``signoff run --early`` in CI.
   * - R59
     - The trials differed by less than the run-to-run spread that the
       plan stated.
     - minor
     - The spread was a misreading of a stale report: global routing gave
       the same figures at 4 and 8 threads (trials 5a and 6), so the trials
       differ by what they changed.
     - Trials 5a and 6.

Release 2.1 fixes R41 in metal alone on the routed layout of release 2.0
(runs record "Metal-only fix of release 2.1", and at d8a6838 the
specification's section of that name). Its plan, with the interface's section "Serial misses", was reviewed against
the requirements and the change request by a reviewer who had no part in
it, with the trial of the stage's layout and timing at hand, before the
netlist change was committed. The review worked a node and a triangle
block missing with the bit at 1, a block whose second line alone misses
with followers at *t* + 2 and *t* + 4, the bit written under traffic, with
``INVALIDATE`` and across each reset, 16 misses and 64 parked requests with
the bit at 0, and the spares' reach and timing. It found the edges, the
rates, the gate mapping (checked on 20,000 random values of the ready
term's inputs) and the timing of the changed cone sound. Its findings are
R60 to R65. The stages that R60 to R62 name run at d8a6838, since the head
lays the block out again from its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R60
     - The plan said the fix changes M1 to M4 and V1 to V3, but the trial
       layout changed M5 and V4 too: the global route was held to M2 to M4,
       and the detailed route, given the flow's range, took M5 for four
       nets.
     - high
     - A detailed route with M4 as its top layer finds no access to the
       block's pins on M5 and above (DRT-0073), so the range stays. The
       specification, the integration notes and the configuration now
       state the eight masks that change, M2 to M5 and V1 to V4, and
       sign-off's ``frozen`` check holds V0 and V5 and up.
     - ``make eco-diff`` on the GDS, and ``frozen`` in the record run of
       release 2.1.
   * - R61
     - ``net1952``, which is not a net of the change, was rerouted, and
       neither the stage's net list nor the cone's timing covered it.
     - medium
     - ``make eco-diff`` lists every net whose wires differ from the start,
       and ``make eco-paths`` times all of them. The router moved
       ``net1952`` to clear a V4 cut spacing marker of its first pass, and
       its slack is unchanged.
     - ``make eco-diff`` and ``make eco-paths``; ``nets_rerouted`` in the
       record run of release 2.1.
   * - R62
     - A make target of the fix's views ran the flow's stages in the fix's
       build folder from the unpatched RTL, and overwrote the fix's layout
       with release 2.0's.
     - medium
     - ``spare-list`` no longer depends on the layout as a make target, the
       fix's sub-makes get the patched RTL, and ``eco-guard`` fails the
       fix's views and checks if a stage of the flow ran in its folder or
       its layout is the start's.
     - Every ``make signoff`` of release 2.1 (d8a6838).
   * - R63
     - After a write of 1 at edge *w* with a missed request already
       answered, a request can be accepted at *w* + 2 before the block has
       drained, which the interface's text forbade.
     - low
     - The text now asks for the drain only if a miss is being served at
       *w* or a request accepted before *w* + 2 misses.
     - ``serial_bit_under_hits`` and ``serial_set_and_clear``.
   * - R64
     - After a write of 0 with no hold set, a request can be accepted at
       *w* + 2, while the interface said from *w* + 3.
     - low
     - The interface now gives *w* + 3 as the latest and *w* + 2 without a
       hold.
     - ``serial_set_and_clear``.
   * - R65
     - Wording: the rates of the scheduler port and of the performance
       table held only with the bit at 0, the integration notes' bound of
       two reads held only after the drain that follows a write, the
       mutant ``lookup_takes_second_half`` now changed another term, and two
       whole-block setup figures of the trial came from different timing
       sessions.
     - low
     - Reworded. The mutant is renamed ``taken_ignores_low_bit``, and the
       old one is dropped from the patched copy since it is equivalent at
       the ports. Documents quote sign-off's figures and name the source
       of any other.
     - None needed.

Release 2.2 folds the rule of release 2.1 into the RTL, mends the register
port after a register reset (R66), and lays the block out again in the
outline of the requirements ("Arnica-NFU specification", section
"Floorplan"). The change was reviewed against the requirements, the plan
and the interface by a reviewer who had no part in it, with the layout of
the head at hand. The review worked every kind of local access as the first
access after a register reset at random phases, register resets of 0.2 to
40 ns during accesses, core resets during the reload, back-to-back accesses
and a CONFIG write as the first access, in a directed test of the register
port alone (about 160,000 accesses at 833 and 889 ps), and found the port's
bounds and the core's copy sound at the specified clocks. On the layout it
recomputed the pin density of each edge, the tracks of the channels, the
fill buffer's room in the channel tops, the reach of the spare cells, the
bumps and the clock targets, and found them sound. Its findings are R67 to
R72.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R66
     - After a register reset, a read of ``ID``, ``CONFIG``, ``CONTROL`` or
       an unmapped address presented in the first cycle after the reset
       was acknowledged at once, while the reload of ``CONFIG`` was still
       in the crossing. Requests accepted just after ``csr_ack`` issued
       reads with the old ``ARCACHE`` and ``ARPROT`` and were taken under
       the old ``SERIAL_MISS``.
     - high
     - An access that the register domain answers alone waits until the
       reload has been sent and its handshake has ended, as the accesses
       that need the core already did.
     - ``test=reset``, cases ``register_reset_reload_config`` and
       ``register_reset_reload_serial``, which fail on the register port
       of release 2.1 (runs record "Outline of the requirements
       restored"). Hand-written mutant ``local_ack_before_reload``.
   * - R67
     - With ``clk`` stopped, a register reset followed by a read of ``ID``
       never completes: the reload waits for the core, and the read waits
       for the reload. Release 2.1 answered in 4.8 cycles. The interface
       said only that ``csr_clk`` must run.
     - medium
     - The wait is what keeps the core's copy right, so it stays. The
       interface now states that ``clk`` must run while the register port
       is in use, and that no access completes after a register reset
       until it runs.
     - None in the testbench, whose ``clk`` always runs. The review's
       directed test showed the hang.
   * - R68
     - The interface gave 20 ``csr_clk`` cycles from the rise of
       ``csr_rst_n`` for the first access after a register reset, but an
       access that needs the core and is raised 18 cycles after the rise
       completes at about 23.5 cycles, within its own bound.
     - low
     - The interface now gives the later of the access's own bound and the
       20 cycles.
     - Every run of the testbench, whose register master checks each
       access against that later bound.
   * - R69
     - The east pins keep the spans of the denser outline, 0.01 to 0.45 of
       the edge for the triangle port and 0.45 to 0.77 for the box port, at
       13.6 and 13.4 pins a micron, and 45 of the 53 gcell edges that
       overflow after global routing lie within 15 um of the east edge in
       the triangle span.
     - low
     - Spreading the triangle pins over 0.01 to 0.58 and the box pins over
       0.58 to 0.99 (trial I) brought the overflow to 11 edges but moved
       the miss-entry logic, and the AXI ID paths then missed by 14.2 ps.
       The spans stay. The detailed route of the head has no violation.
     - Trial I and the record run of release 2.2 (runs record "Outline of
       the requirements restored").
   * - R70
     - The outline is that of releases 1.0 to 1.3, but the pins are not:
       the read data stand over the two channels, the triangle pins below
       the box pins, and each pin takes the layer whose next free track is
       nearest. A top level that reuses its placement of release 1.3 sees
       every east and read-data pin move.
     - medium
     - The pins stay, since the read data over the channels feed the fill
       buffer in the channel tops. The integration notes give the pin plan
       against release 1.3 and say that the abstract is not pin-compatible
       with it.
     - The abstract check of ``make handoff`` and the committed
       ``views/nfu.lef``.
   * - R71
     - The plan put the whole fill buffer in the channel tops, but the
       layout has 947 of its 1,024 flops there. 56 flops of D3's quarter
       stand east of D3, and the rest in the west strip and the blocked
       parts.
     - low
     - The plan now gives the count. The tops are 41% and 35% full after
       placement, so room is not the cause, and the paths meet timing.
     - The record run of release 2.2.
   * - R72
     - Text of the plan outside the rewritten sections was false for the
       new layout: the level's own outline at 62%, the frozen core of 627
       rows, channels blocked over their whole height, pins over 98% of
       the east edge, 40 spare flops, the memory branch tapped behind the
       root buffer.
     - low
     - Rewritten.
     - None needed.
