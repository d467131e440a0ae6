Hogback-TSC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. The places where the design departs from the plan were then
reviewed from the requirements, the specification and the interface. Each
finding below comes with its failing case, its severity, the fix that the
design carries or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (``test=...``), and
a run counts only where it passes in the project's own runs. The status
column names the run that showed the figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The context bypass from R, E and W misses an op on the same ray four
       ops later, since the two-port macro has no write-through; the line
       bypass misses at distance two. A push is lost.
     - serious
     - C bypasses from W and from a last-context-write register (W+1); R
       takes lines and context from W on a ray match; the ray matches are
       registered a cycle early.
     - ``test=same_ray`` (same ray at distances 1 to 5 with other rays
       between, push then pop); the slice pipeline model
   * - DR-2
     - A bypass from E into C's bank addressing puts the one-cycle loop, a
       mux and the macro setup onto the bank pins.
     - serious
     - Bypasses take only registered values; distance 1 stays inside the
       E-to-E loop.
     - ``make slice-report-macro-paths`` on the routed slice of run R5,
       slow corner: worst slack into the bank pins +80.9 ps, into the
       context macro +151.9 ps (write) and +508.5 ps (read), stage E loop
       +101.0 ps
   * - DR-3
     - A same-ray push stream stalls on every op because the write buffer
       never drains; every fresh stack starts in bank 0.
     - serious
     - Bank reads that a bypass replaces are skipped; a write to the
       buffered line overwrites it; banks rotate by ray.
     - ``test=same_ray`` (1,000 back-to-back pushes then pops on one ray,
       one op accepted every cycle)
   * - DR-4
     - One full-width entry a line makes a run of pops empty a line every
       cycle, so the ray gets one op in two or three cycles and a pop
       answers in 11.
     - serious
     - Entries are LSB-aligned below a sentinel with ``w3`` = 29, so a line
       holds two; the next lower line is read the cycle after a step-down.
     - ``test=same_ray`` (pops over full-width entries, one op a cycle,
       latency within 10); the slice pipeline model
   * - DR-5
     - A push2 across a line boundary changes two lines, but W wrote one.
     - serious
     - W writes up to two lines into two banks' write buffers.
     - ``test=same_ray`` (push2 at every bit offset of the top line, then
       pops)
   * - DR-6
     - A pop on lane 1 overtakes an older push of the same ray waiting in
       lane 2's skid register.
     - serious
     - The request queues take ops in acceptance order, lane index only
       within one cycle; the crossbar keeps age bits per lane slot.
     - ``test=backpressure`` (one ray's ops spread over four lanes under
       contention, checked against the reference model)
   * - DR-7
     - A width-table or spill-base write is accepted while rays are
       suspended, so stored and spilled stacks decode wrongly.
     - serious
     - Both writes are refused unless every ray is idle; disabling a slice
       with a non-idle ray is refused; each slice exports ``all_idle``.
     - ``test=config`` (config writes with active, suspended and spilled
       rays; refused status and unchanged stacks)
   * - DR-8
     - A core reset alone leaves L1 answers to old requests, which land on
       tags reissued after release.
     - serious
     - Tags carry an epoch, and the second review's case 1 adds a count of
       outstanding requests kept through a warm reset, with a drain.
     - ``test=reset_core`` (warm reset with answers outstanding, answered
       after release); the L1 protocol model
   * - DR-9
     - A registered ready with a synchronous reset stays high on the first
       reset edge, so a port accepts an op that reset then drops.
     - serious
     - Every handshake output is a register gated by the synchronizer
       output; the second review's case 2 makes both edges synchronous.
     - ``test=reset_core``, ``test=reset_bus``, ``test=reset_both`` (each
       reset in every phase of traffic, no handshake in reset, an access in
       the first cycle after release)
   * - DR-10
     - At six or seven slices an invalid ray ID aliases a valid ray.
     - serious
     - The crossbar marks IDs at or above ``64 * NUM_SLICES`` and sends the
       whole ID; the slice drops the op and answers a pop with ERROR.
     - ``test=invalid`` at eight slices, and the bench built with six and
       seven slices (``make bench BENCH_SLICES=6`` and ``7``)
   * - DR-11
     - The 2:1 outline fits eight slices only.
     - serious
     - The size rule stands; eight slices were kept after the first
       synthesis (see the specification, section Size).
     - The first synthesis count and the top floorplan check
   * - DR-12
     - The slice was sized from synthesized area, so scan and taps put it
       near 60% routed.
     - serious
     - The slice is sized from the placed area, held to 52 to 54% routed.
     - The floorplan check in CI (52.34% placed) and the area check on the
       routed slice (53.64% in run R5)
   * - DR-13
     - An insertion of 350 + 200 ps reads over 595 ps with the cell derate,
       and balancing the top to the slice pins gives 200 ps of skew.
     - serious
     - Trees built to about 320 + 190 ps; the top balances to the slices'
       flop arrival; skew split 40 ps and 60 ps.
     - ``make top-check-flat-timing`` on the routed top with the routed
       slices (both netlists and parasitics, every corner and mode): at
       most 425.9 ps of insertion and 27.2 ps of skew on ``clk`` at the
       slow corner, 245.0 ps and 9.6 ps on ``bus_clk``
   * - DR-14
     - The spine's wire count had no margin.
     - minor
     - Every spine signal and strap is counted in the floorplan document;
       M2 is used in the spine.
     - Global-route overflow of the top: 322 gcell edges over the
       adjusted capacity at the first placement (run T1), 4 at run P3 and
       10 on the routed top (run R3), each with free tracks; the spine
       carries 2,579 nets against 1,408 planned (see the specification,
       section Floorplan). Release 1.3: none after the repair on the
       released layout, and the project's global-route margin check in
       ``make signoff`` judges each rebuild; two or three on other
       placement draws

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A warm core reset forgets L1 requests in flight. An old spill write
       can land after a new write of the same group, and after two resets
       the one-bit epoch accepts an old read answer for a reused tag.
     - serious
     - The count of outstanding requests and the epoch survive a warm
       reset; after release every answer is dropped and nothing is sent
       until the count is 0; only a cold reset (33 cycles or more, see
       DR-15) clears them.
     - ``test=reset_core`` and ``test=review``; the L1 protocol model
       (both failures of the old scheme reproduced)
   * - R2-2
     - Asynchronous reset assertion switches handshake outputs inside the
       neighbours' setup window.
     - serious
     - Both edges of each reset are synchronized, and the handshake gating
       is a register, so outputs change only on a clock edge and the path
       to the port is timed.
     - ``test=reset_core``, ``test=reset_both`` (outputs low from the first
       reset edge, no transfer in reset); timing of the handshake ports
   * - R2-3
     - A registered response handshake lets a slice answer only every
       second cycle.
     - serious
     - The response crossbar keeps a two-entry receive buffer per slice
       behind a registered ``rsp_ready``.
     - ``test=same_ray`` and ``test=review`` (a long run of pops on one
       ray, one answer a cycle)
   * - R2-4
     - The config decoder cannot tell that a slice has completed a resume
       still in its pipeline, so it disables a slice that then holds an
       active ray.
     - serious
     - Each slice exports ``quiet``; the decoder waits for empty queues
       and boundary registers and a ``quiet`` seen two cycles after the
       last transfer.
     - ``test=review`` (resume then an immediate disable of its slice,
       refused)

Review of the changes
---------------------

The design departs from the plan in five places: an eight-op slice input
buffer with flush and replay, a sixth stall, a merge chain for each half of
the spine, both reset edges synchronized, and the outstanding count kept
through warm resets with a cold reset told apart by its length. The first
four gave no failing case. The last gave two.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A cold reset of exactly 32 cycles whose falling edge the synchronizer
       takes a clock edge late lasts 31 synchronized cycles, so the block
       takes it as warm while the L1 was reset with it. The count stays
       above 0 and no L1 request is sent again. A warm reset of 31 cycles
       with a late rising edge lasts 32 and clears the count while old
       writes are still in the L1.
     - serious
     - The interface states a warm reset of 4 to 30 cycles and a cold one
       of 33 or more, which leaves a cycle of slip at each edge on both
       sides of the 32 synchronized cycles, and forbids 31 and 32. No RTL
       change.
     - ``test=review``: pulses of 4, 30 and 33 cycles, each edge taken on
       time or a clock edge late (3 to 34 synchronized cycles), four
       answers outstanding, the L1 reset with the block in the cold ones,
       then a further warm reset that must drain; all pass. At 31 and 32
       cycles the same run fails (``make bench-must-fail``): new requests
       while four old ones are outstanding, and a drain that never ends.
       The L1 protocol model with both lengths, whose runs at 31 and 32
       fail as they must.
   * - DR-16
     - A warm reset withdraws ``l1_req_valid`` while ``l1_req_ready`` is 0,
       which the handshake rule did not allow. An L1 that took the request
       when valid rose completes it, and its answer, never counted, leaves
       the count one short, so a later drain ends early or never.
     - serious
     - The interface states that a core reset withdraws ``l1_req_valid``,
       that a request is sent only at a handshake, and that the L1 must not
       take a request that it saw with ``l1_req_ready`` at 0. The bench's
       L1 model drops the waiting request at each reset. No RTL change.
     - ``test=review``: six warm resets of 4 and 30 cycles, each while a
       read or a write waits on ``l1_req_ready`` = 0 with four answers
       outstanding, each followed by the check that a waiting spill goes
       out within 200 cycles of the last old answer; passes. With an L1
       model that takes requests on valid alone the run fails
       (``make bench-must-fail``). The L1 protocol model, whose run with
       such an L1 fails as it must.

Release 1.2: configuration read-back
------------------------------------

The read-back of release 1.2 was reviewed from the requirements, the plan
and release 1.1's interface, RTL and flow. Three faults were shown, and the
plan was fixed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The answer word feeds all four response lanes, and synthesis folded
       its constant bits 28:3 away. A read of the whole 26-bit field needs
       26 long nets and their repeaters across the middle of the spine, not
       a local multiplexer, so bounds set from a cell estimate would fail.
     - serious
     - A read returns one byte, chosen by value bits 2:0, with select 7
       refused: one byte select at the decoder and a term for each bit in
       each lane. The ECO's bounds on added cells and rerouted nets come
       from the trial ECO on the rebuilt top.
     - The trial and final ECO in the run record of the ECO top, and the
       goals of its sign-off configuration (``cells_added``,
       ``cells_moved``, ``nets_rerouted``).
   * - R12-2
     - The frozen clock tree forbids the repair that mended the top's clock
       slew before, while the worst clock pin has 0.6 ps of margin. New
       wires beside leaf clock wires can take a pin over 40 ps with no fix
       allowed.
     - serious
     - The ECO routes the nets of its new cells with double spacing, routes
       the clock nets first, and measures the slew at every clock pin and
       signal pin on the extracted wires before it writes the database. A
       clock repeater, if one were needed, would be listed in the frozen
       table with its reason.
     - The ECO stage's own measurement, the project's clock-slew check on
       the ECO layout, and sign-off's frozen check.
   * - R12-3
     - In release 1.1 ``allowed`` is 0 for target 3, so the write enables
       may be built from single target bits. Forcing ``allowed`` for a read
       would let a read with value 0 write 0 to the slice enables and the
       spill base, which disables every slice.
     - minor
     - Only the done bit changes: it is ``allowed``, or a read with a
       select below 7. ``allowed`` and the write enables are unchanged.
     - Sign-off's equivalence of the ECO netlist with the patched RTL, and
       ``test=config`` and ``test=readback``: every byte read after writes
       and resets, with the registers read back unchanged and ops still
       served.

Release 1.3: base layers ready for metal-only ECOs
--------------------------------------------------

The plan of release 1.3 was reviewed from the requirements, the plan and
release 1.2's sources, flow and records. Four faults were shown, and the
plan was fixed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The port buffers stand under their pins at y 1.0 and 258.47 um, 86 um
       from the spine. A 50 um reach over all of the top's own logic would
       put about twelve groups with core-clock flops in the 6 um edge
       channels, whose clock branch can only come down a channel without
       rows for a repeater, about 80 um unbuffered. Any fix wire from there
       would also cross a row of slices.
     - serious
     - The reach is measured over the spine and the bus stage columns only,
       landing buffers included, no group stands in the edge channels, and
       a port's logic is changed at its landing buffer.
     - The project's spare check (reach, kinds, ties, open outputs, clocks,
       regions, scan) with its must-fail cases, and the clock-slew check on
       the new top, both in ``make signoff``.
   * - R13-2
     - The read-back patch added a constant to the package, and the bench
       patch changed the testbench's package and reference model, all
       sources of the slice. The slice is synthesized and signed off again,
       and it is unchanged only if synthesis writes the same netlist, which
       nothing checked.
     - minor
     - The constant stays in the decoder, so the slice's RTL is as
       released, and ``make signoff`` compares the rebuilt slice's final
       DEF, GDS, netlist, SPEF and views with release 1.2's digests.
     - ``make slice-release-check`` with its must-fail records, and the
       slice's whole sign-off run.
   * - R13-3
     - The bus stage columns hold only bus-clock registers. A core-clock
       spare flop there cannot carry a bus fix without a new crossing that
       no list names.
     - minor
     - The groups in the bus columns carry bus-clock flops on the bus tree,
       and core groups stand clear of the columns.
     - The spare check's clock of each flop and region of each group, and
       sign-off's crossings check.
   * - R13-4
     - The reset runs on the final netlists lived beside the ECO stage and
       read its patched copy of the sources. Retiring the ECO would leave
       the new top, with its spare flops, without any netlist reset run.
     - minor
     - The netlist reset runs and their probes move into the testbench and
       run on the new top's final netlist in ``make signoff``.
     - The seven netlist reset runs (``make netlist-resets``) and their
       must-fail list in the closing run of release 1.3.
   * - R14-1
     - The plan removed the touched nets' wires on the routed top and routed
       them on M1 to M5. On a routed database a lowered top layer stops at
       the old guides, and the read-back ECO moved clock nets in every
       trial, so the clock-wiring rule, the bound on rerouted nets and the
       M1 to M5 mask rule would all fail.
     - serious
     - The patch is routed in a scratch session from the start's DEF with
       every other net held as special wire and M5 as the top layer, the
       tapped nets' branches first and then the other nets with the
       tapped nets held, and its nets are spliced into the start's DEF.
     - The clock-wiring check with its must-fail copy (one clock wire
       moved), sign-off's frozen layers, and the mask list of the fixed
       top, all in ``make signoff``.
   * - R14-2
     - ``[frozen] layers`` names the layers that must stay unchanged. Listing
       M1 to M5 there would fail a correct fix, and leaving the key out
       would check nothing on M6 to M9.
     - serious
     - ``layers`` names M6 to M9 and V5 to V8; M1 to M5 and V1 to V4 are left
       to the fix.
     - The fixed top's sign-off run (frozen).
   * - R14-3
     - An x1 gate at SS reaches 70 ps at about 5 fF and nothing may be
       repaired, so a long leg from an x1 spare, from a register's QN, or
       from a spare that drives the enable registers' fan-out fails slew.
     - serious
     - Each leg's limit comes from the slow Liberty tables at the flow's
       59.5 ps aim (``make enable-guard-leg-limits``: 15.8 um for
       ``NAND2x1``, 42.9 um for ``BUFx2``, 14.9 um for ``SDFHx1``'s QN).
       Every leg between a group and the decoder is driven by a ``BUFx2``
       spare or by a buffer of the decoder, and the new rule enters on the
       three pins where the decoder's write rule meets the enable
       registers' load and the done bit, upstream of their fan-out.
     - Sign-off's electrical check on the fixed top, and the run record's
       table of legs (``make enable-guard-legs``).
   * - R14-4
     - No digest of release 1.3's top was committed, only its DEF's sha256
       prefix, so digests written from a new rebuild would compare the
       rebuild with itself.
     - serious
     - The rebuilt DEF must begin with the released prefix before anything
       is patched; the full digests of that rebuild's DEF, GDS and
       database are committed and checked in every ``make signoff``.
     - ``make top-release-check`` with its must-fail cases (a changed
       digest, a DEF one byte off).
   * - R14-5
     - The global-route margin check needs a full global route, which the
       scratch route never writes, and against 38 ps the clock slew leaves
       the fix 0.17 ps.
     - serious
     - The margin check judges release 1.3's top; the fix is judged by
       sign-off's routing and DRC checks, and its clock slew against the
       40 ps limit with the share of the 2 ps margin that it used.
     - The fixed top's sign-off run, and the clock-slew check's margin line.
   * - R14-6
     - A zero write while a ray is active is refused by release 1.3 as
       well, so a test of it tests nothing new.
     - minor
     - The directed run writes 0 and 0x100 with every slice idle, single
       slices, and spill-base values with bits 7:0 at 0.
     - The patched bench's ``test=enable_guard``, its run on release 1.3's
       RTL, and the ``[[fault]]`` of the fixed top's configuration.
   * - R14-7
     - Each used group's tie net loses pins and counts as rerouted, so a
       bound equal to the patch's new nets fails.
     - minor
     - The patch table names every net that it changes, the two tie nets
       included: 27 in all, the bound of ``nets_rerouted``.
     - The goal ``nets_rerouted`` in the fixed top's sign-off run.
   * - R14-8
     - From NOR2, NAND2 and inverters alone the OR of eight bits needs six
       NOR2, so three groups and about eleven cells.
     - minor
     - The AOI21, OAI21 and AO21 cells take two pairs and the AND of the
       OR tree, so the fix takes 14 cells of two groups (c05 and c17) and
       leaves 26 groups whole.
     - The patch table and the spare check's list of used cells.

Release 1.5: power recovery
---------------------------

The plan of release 1.5 was reviewed from the requirements, the plan and
release 1.4's sources, flow and records. Each row gives what the work did
about it and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - Every register but the synchronizers resets synchronously and a
       group's load enable is 0 in reset, so a new gate driven by that
       enable alone passes no edge in reset, and a stale op could run on a
       freshly reset ray.
     - serious
     - No register gate was added. The new gates clock the macros, which
       act only on edges with their own enable high and hold nothing that
       resets, so each takes that enable alone; the reset term was tried
       first and left two mutants that nothing could catch and an
       equivalence without verdict.
     - The top's reset runs, the netlist reset runs on the gated netlists
       and the four-state reset runs in ``make signoff``; sign-off's
       mutants (26 of 30) and equivalence at the slice.
   * - R15-2
     - Gated branches are not balanced by the flow's own trunks, a gate in
       series with a leaf costs a cell delay, and gated port registers
       leave the port-skew window.
     - serious
     - Each macro gate stands in for the feed buffer above its macro's
       clock buffer, beside it, so the macro keeps the registers' depth; no
       port register is gated. The top's copied gates take the tree
       builder's tree on their own net and are balanced by hand as before.
     - The slice's clock record after the tree (latest register 185.0 ps
       against 180.3), sign-off's clocks and port-skew items, and the flat
       skew and insertion through the hierarchy.
   * - R15-3
     - The slice's utilization window puts a floor near 3,045 um2 under its
       cell area, and gates and downsizing remove area.
     - serious
     - The slice's recovery adds six gates and removes nothing; its only
       other change sizes weak output drivers up. Each trial's area stands
       beside its power in the run record "Power recovery".
     - The project's utilization check on the slice; the run record's
       tables.
   * - R15-4
     - A post-route downsize moves pins out from under their wires, and the
       reroute risks the trunks, the clock-pin margin and the global-route
       margin.
     - serious
     - Power recovery was tried after the clock tree and after global
       route, both before detailed routing; neither is in the release (the
       repair on the global routes undid the first, and the second took
       its moves back at the chosen routability aim). Nothing is resized
       after routing.
     - The trunk-layer and clock-slew checks and the global-route margin
       check on the release's draw; the run record "Power recovery".
   * - R15-5
     - A change judged at placement cannot show the tree's or the hold
       repair's costs.
     - serious
     - Each trial is judged at the stage named in the run record, the
       macro gates after the clock tree and at sign-off, the top's changes
       on the final layout.
     - The run record "Power recovery".
   * - R15-6
     - 263.19 x 0.9 = 236.87, so a bound of 236.9 mW would allow a 9.99%
       cut.
     - minor
     - The bounds are the locked limits' goals, 26.5 and 236.8 mW.
     - Sign-off's goals at both levels.
   * - R15-7
     - The logic's share is not known while the macros' share is not.
     - minor
     - The breakdown gives the macros' share (21.73 mW, 15.33 of it their
       views'); most of the views' share turned out to be clock-pin energy
       that the gates remove, so the target was met on the macros.
     - The run record "Power breakdown".
   * - R15-8
     - Claimed: a bare ``*`` pending row opens nothing.
     - refuted
     - None needed; ``signoff/pending`` is the one list.
     - ``signoff lock`` in CI.
   * - R15-9
     - The read-back test fails under Verilator for seeds 33, 44, 47 and
       49, outside the run list, in no document.
     - minor
     - Listed in the README's open items and the specification's section
       "Read-back runs"; the bench is locked for this release.
     - The run record "Read-back seeds under Verilator".
   * - R15-10
     - A committed file named a build folder of this machine, and records
       cited records by file name.
     - minor
     - The release 1.3 digest file is gone with the fix's stages; records
       cite records by title.
     - A search of the tree for machine paths and ``.rst`` citations.
   * - R15-11
     - The four-state simulator's runs started more threads than the cap.
     - minor
     - The simulator's build pool takes one thread less than the cap.
     - A timed run of ``bench-sim`` and ``slice-bench-sim`` at a cap of 4
       (4 threads at most), in the commit that made the change.
   * - R15-12
     - The fixed top's equivalence ran with the control rule off, so
       glitches on the fix's logic were left unchecked.
     - minor
     - Release 1.5 needs no metal fix; the integration notes say what the
       metal-only procedure's equivalence leaves out.
     - The integration notes, section "Release 1.4: the slice-enable
       guard".
