Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row is a fault shown with a failing
case. Rows 1 to 10 come from the review of the first plan, rows 11 to 15
from its second review, rows 16 to 21 from the review of the changes made at
RTL freeze (clock gates split after placement, scan enable by mode, fetch
response capture), row 22 from the review of the L2 fill's early way
choice, rows 23 to 29 from the review of the registered fetch boundary, rows
30 to 34 from the review of the SLVT clock cells, and rows 35 to 43 from the
review of the first-reject capture of release 1.3, whose reviewer had the
requirements, the Plan, the change's part of the Interface document and the
scan chains of the Integration notes. Rows 44 and 45 are faults found in
the RTL of release 1.3 by simulation, and rows 46 to 48 come from the review
of their mends, whose reviewer had the requirements, the Plan, the Interface
document's Register port, Commands and Resets, and the RTL. Every row but
row 22, which is accepted, is fixed in the Plan and the Interface document
or in the file named.

Testbench runs are named by their plusargs. The Murphi models are run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With cold caches and one more distinct line miss than there are miss
       entries, the last miss stalls the splitter. Filled entries can no
       longer replay, no entry is freed and the block hangs.
     - serious
     - Admission credit, so that a miss never waits for an entry. A replay
       that misses again keeps its entry.
     - model/mrt_miss.m, test=miss_storm, test=replays, test=protocol
   * - 2
     - With one free slot in the completion queue and cpl_ready low, two
       final partial completions on consecutive edges both push a
       completion. The second one is lost, and internal closes fail the
       same way.
     - serious
     - pcpl_ready and the close port's ready fall while fewer free slots
       remain than operations that can still push.
     - model/mrt_merge.m, test=merge, test=protocol
   * - 3
     - A set taken from the low line bits alone puts line 0 of every region
       in set 0, so three one-line regions used in turn miss in L1 and L2
       on every request.
     - serious
     - The set is the low line bits XOR the low handle-index bits, and the
       tag keeps the whole index.
     - test=workload (rotation over the first lines of 64 regions)
   * - 4
     - Tags 2k and 2k+1 share a merge word. A write of one half and a read
       of the word on the same edge depend on macro behaviour that the kit
       leaves undefined, and a wrong sibling count drops or invents a
       completion.
     - moderate
     - A read of the word being written returns old values, and the half
       being written is never used. Forwarding compares word addresses and
       forwards the whole word. The project's macro models follow the rule.
     - test=merge, test=protocol, model/mrt_merge.m
   * - 5
     - In a 4 KiB region of 2^40 bytes, page index 2^27 aliases to line 0
       of the same region, and the DMA goes to the frame of page 0.
     - moderate
     - A request whose last page index reaches 2^27 is rejected with the
       bounds status.
     - test=errors
   * - 6
     - A descriptor is rewritten while a request on its index is parked.
       The parked request fetches with the old root and fills the caches
       under the new descriptor.
     - serious
     - A descriptor write or invalidate drains first and then clears both
       caches (since widened by row 12).
     - model/mrt_miss.m, test=commands, test=protocol
   * - 7
     - The descriptor macros hold random data after power-up, so a request
       to an index never written can find a valid bit and a matching key.
     - serious
     - 256 valid flops in mrt_desc, cleared by a core reset.
     - test=reset_both, four-state run (``make xcheck``)
   * - 8
     - After a core reset alone, a fetch response from before the reset
       carries an ID that a new miss has reused and fills the wrong line. A
       stale partial completion counts toward a reused tag.
     - serious
     - core_rst_n is asserted with the neighbours' resets (Integration
       notes, section Resets). Responses to IDs not in flight and partial
       completions to closed tags are dropped and set sticky status bits.
     - test=reset_core
   * - 9
     - A clock trunk built by hand leaves the gated branches unbalanced,
       with skew over the 80 ps budget, and its planned end point lies under
       the L2 macros.
     - serious
     - The tree builder builds the whole tree from the south-edge port, with
       M5 wire estimates and BUFx12 (SLVT since run 14, LVT before). Macro
       clock pins are connected to the register tree after it is built.
     - clock-tree insertion and skew script, on every routed run
   * - 10
     - Event counters and RIGHTS_MASK held in reg_clk would see 5.5 core
       events per reg_clk cycle, and the mask would be read every core
       cycle without a synchronizer.
     - moderate
     - Every register except ID and RESET_STATE is in the core domain, and
       reg_clk holds only the port logic.
     - signoff crossings check, test=workload (counter check)
   * - 11
     - A request ending past 2^64 wraps and passes the bounds check (region
       base 0x1000 and length 0x10000, request at 0xFFFF_FFFF_FFFF_F000 of
       length 0x3000).
     - serious
     - The bounds and last-page checks use 65-bit sums. An end of exactly
       2^64 is legal.
     - test=errors
   * - 12
     - An invalidate finishes while the DMA engine still holds physical
       addresses of the region, because the drain waited only for requests
       inside the block. The driver then unpins pages that are still being
       written.
     - serious
     - The command waits until the completion of every tag open when it
       was latched has been decided.
     - test=commands (partial completion held back), model/mrt_miss.m
   * - 13
     - A new request waiting for credit occupies the splitter that replays
       need, so no entry is freed and the block hangs.
     - serious
     - The credit is checked where a new request enters the splitter,
       counting the request in the splitter. Requests without credit wait in
       front of it, where replays pass them.
     - model/mrt_miss.m, test=miss_storm, test=replays, test=protocol
   * - 14
     - A register reset during a descriptor write that waits for its drain
       leaves the core half running. Its late acknowledge completes the next
       access, which is never carried out.
     - serious
     - COMMAND is acknowledged once latched, and the command runs outside
       the handshake with STATUS.command_busy.
     - test=reset_reg, test=commands
   * - 15
     - The 2-bit status has no encoding and no merge rule, so a request with
       a failed segment and a page fault has no defined completion status.
     - moderate
     - Codes 0 done, 1 DMA failure, 2 page fault and 3 rejected. The merged
       status is the highest code.
     - test=errors, test=random seed=1, test=random seed=2,
       model/mrt_merge.m
   * - 16
     - A clock gate left whole keeps the ICGx1 cell. With the tree ending at
       the gates, one with 10 registers spread over 39 by 34 um drives them
       directly at a 164 ps clock slew (typical corner), against 60 ps.
     - moderate
     - Every gate takes ICGx4 and is placed among its registers, and a group
       is also halved while it spreads over more than 20 um.
     - sign-off clocks (clock-pin slew), run 11
   * - 17
     - With scan_en held at 0 in func and at 1 in shift, no mode times
       scan_en itself, so its change between shift and capture is checked
       at none of the 8,900 scan flops and the clock gates.
     - moderate
     - Shift times scan_en as an input with the shift budget and holds only
       test_mode.
     - sign-off timing in shift, run 11; CI constraint check in shift
   * - 18
     - The plan said that shift times the scan paths with scan_en held at 1.
       A clock gate whose test enable is held at 1 passes no clock edge in
       the timer, so the registers behind the gates were timed in no mode
       with that setting.
     - minor
     - The text follows row 17. The scan-in checks of every flop are also
       timed in func, since they do not depend on scan_en.
     - Plan, Flow set-up
   * - 19
     - The plan gave 287 registers as the largest clock gate. The largest
       synthesized gate has 355.
     - minor
     - Text corrected.
     - Plan, Clock tree
   * - 20
     - The outline text gave a core width that is not a whole number of
       sites and 66 um of rows under the north band, and the outline was not
       yet taken from the frozen netlist.
     - minor
     - The outline is derived from the frozen netlist (4,441 sites by 554
       rows) and the text corrected.
     - Plan, Floorplan; run 11
   * - 21
     - A comment on the fetch response registers said they hold through two
       write cycles. The line is written in one cycle, and the other is the
       identifier lookup.
     - minor
     - Comment corrected.
     - rtl/mrt_miss.sv
   * - 22
     - A hit in the cycle before an L2 fill moves the set's LRU bit, and the
       fill, whose way was chosen in that cycle, evicts the line just hit.
       If the L1 fill from that line is then refused, the line is fetched
       again.
     - minor
     - Accepted. The way is chosen a cycle early for timing, which the
       plan states (section Memories). Function is not affected.
     - Seen twice in about 17,000 fills over the twelve bench runs, by a
       monitor bound for the review. No directed bench case.
   * - 23
     - With the fetch ports registered, an entry counted its fetch as in
       flight when the fetch entered the request queue. A host that missed a
       core reset and holds fetch_req_ready low can return a stale response
       with the ID of the queued fetch. It was taken as live, filled the
       caches with the wrong line and sent a segment with a wrong physical
       address, and the queued fetch later left for a request already done.
     - moderate
     - The entry counts its fetch as in flight from the edge after the port
       transfer, and a response taken on the transfer edge is matched against
       the fetch just sent. A stale response to a fetch that has left the
       port is still taken as live, so the host channel is reset with the
       core (row 8).
     - Bench case of a stale response to a queued fetch; it failed on the
       first form of the change and passed on the frozen RTL
   * - 24
     - The Interface document promised that a line is never fetched again
       before its waiting requests have read it, even while the translation
       path is stalled. With both L1 ways of a set reserved for stalled
       replays, a third and later line of the matching L2 sets goes to L2
       only, and each such fill can replace another of them, which is then
       fetched again (15 refetches in 600 stalled cycles). This holds for the
       frozen RTL too.
     - moderate
     - The Interface document states the exception (two replays reserving
       both L1 ways of a set, stalled or not, with a replaced line fetched
       again up to once every four cycles), that the 200-cycle bound counts
       from the last response accepted for the line, and that every request
       still completes with the right frames. Keeping the promise would need
       storage for woken lines beyond the two L2 ways, which the function
       does not need.
     - Bench case with five lines of one L2 set behind a stalled completion
       port, checking data and completion
   * - 25
     - The plan said that fetch_req_ready reaches the queue's two valid flops.
       It reaches the port's valid flop and the fetch event only.
     - minor
     - Text corrected (it now also reaches the flag that marks a fetch as
       sent).
     - Plan, Miss tracking
   * - 26
     - With the fetch response registered, the lookup of the filling entry by
       the response ID and the L2 way choice over 256 sets shared one cycle,
       the only path failing at global route in run 12a (-46.8 ps).
     - serious
     - The way choice has a cycle of its own. A live response is written one
       cycle later and fetch_rsp_ready stays low for up to three cycles a
       response, as the Interface document now states.
     - Run 12 at global route and after extraction
   * - 27
     - With a fetch counted in flight only from the edge after the transfer,
       a host that answers on the transfer edge itself had its response
       dropped as stale, and the entry waited for ever.
     - moderate
     - The response lookup also matches the fetch sent on that edge.
     - Bench case with a host that answers in the cycle it raises
       fetch_req_ready
   * - 28
     - The Interface document promised that a fetch leaves within 100 cycles
       of the request's acceptance whatever other fetches are in flight. A
       request that waits for admission credit, with every miss entry held,
       waits until an entry is freed.
     - moderate
     - The 100 cycles count from the edge on which the request enters the
       translation path, and the credit wait is stated.
     - Interface document, page-list fetches
   * - 29
     - The fetch ports follow core_rst_n only from the third core_clk edge
       after it falls, through the reset synchronizer and the unit's reset
       pipeline, and a transfer on those edges is lost.
     - minor
     - The Interface document states it. The engines and the host channel are
       reset with the block (row 8).
     - Interface document, resets
   * - 30
     - SLVT clock cells shorten the insertion delay by different amounts at
       each corner. With run 13's tree and its clock cells swapped to SLVT,
       the mean fell by 41.4 ps at SS and by 12.8 ps at FF. An engine
       balanced to the SS figure with LVT's ratio between corners would
       clock 11.8 ps before the block's mean at FF, where 20 input-port hold
       endpoints (fetch_rsp_data into u_miss.l2_fill_data among them) have
       less slack than that. Engines balanced to release 1.0's figures would
       be 41.4 ps late at SS.
     - serious
     - The integration notes give the mean insertion delay at SS, TT and FF
       of the run being handed off, require the engines to meet the mean at
       SS and at FF separately, and name the block's clock cells, so that an
       engine built of the same cells follows it across corners.
     - Integration notes, Clocks; clock-tree check and sign-off's clock
       arrival figures of run 14 at SS and FF
   * - 31
     - The plan gave the clock slew limit of 60 ps without its corner. A
       register clock pin of run 13's tree reads 66.3 ps at SS with SLVT
       cells, on a leaf fed by a trunk wire of 84 to 94 um, while sign-off
       reads 53.9 ps at the typical corner.
     - moderate
     - The Plan states that the limit is sign-off's, at the register clock
       pins at the typical corner, and that the constraints set no clock
       slew limit of their own.
     - Plan, Clock tree; sign-off's clock check of run 14
   * - 32
     - The section on what each stage can see still gave the LVT gate's
       36 ps, the 70 ps placement margin and the 818 ps mapping period.
     - minor
     - Updated to the settings of run 14 (29 ps, 125 ps, no mapping period).
     - Plan, Stage margins
   * - 33
     - The plan did not say which flavour the balance and port buffers are.
       An SLVT BUFx4 adds 21 to 23 ps instead of 25 to 28 ps, which both
       windows count on.
     - minor
     - The Plan states that they stay LVT BUFx4.
     - Plan, Clock tree
   * - 34
     - The plan required port registers within 20 ps of the mean on the
       routed tree at SS. Run 13 read 37.1 ps.
     - minor
     - The Plan gives 20 ps as the clock stage's aim, with the figure
       reached, and sign-off's bar of 45.45 ps as the requirement.
     - Plan, Clock tree; sign-off's port skew check of run 14
   * - 35
     - Clear race. The rule named two internal edges, the one on which the
       clearing write takes effect and the one on which a reject is
       counted, and neither is seen at the ports, so a bench could not
       tell which outcome a reject near a clearing write must have.
     - moderate
     - The Interface gives the outcome at the ports in a table (a reject
       shown by a COUNT_REJECT read before the write is never captured,
       the first reject of a request accepted after the write's
       acknowledge is captured, and either outcome in between), and states
       that bits 2:0 clear on the edge on which the write is latched and the
       capture one edge later, so that a same-edge sweep against
       STATUS.stale_fetch tells the rule from its opposite.
     - Interface, Reject capture; errors run (clear race sweeps, seen
       failing on a design that clears bit 3 on the write's own edge and on
       one that loses the reject of the clearing edge)
   * - 36
     - Which reject is first was not defined when two are counted on one
       edge, for example a bounds reject decided a stage later than an
       invalid descriptor.
     - moderate
     - Every check is decided at the compare stage of mrt_desc, so at most
       one reject is counted on an edge, in the order of acceptance. The
       Interface and the Plan say so.
     - Interface, Reject capture; Plan, Changes made as an ECO; errors run
       (first reject of each reason held through later ones)
   * - 37
     - A core reset between the reads of ERROR_INFO and ERROR_HANDLE gives
       a handle of a later capture, against the text that the handle holds
       the same capture until software clears it.
     - moderate
     - The Interface says that the handle holds the capture until software
       clears it or the core domain is reset.
     - Interface, Reject capture; reset_core run (capture after a reset)
   * - 38
     - A clearing write that waits on the core domain during a core reset
       may take effect after the first reject following the reset and
       clear its capture, against the text that such a reject is captured.
     - moderate
     - The Interface states that the order of the two is free and that the
       reject is then held or cleared.
     - Interface, Reject capture; reset_core run (a clearing write held
       through a core reset, with a reject of reason 1 swept over the first
       ten accepting cycles after it; either outcome is accepted, and the
       counter must count the reject). In this RTL the write always takes
       effect first, so every point held the reject and the cleared outcome
       was reached only on a planted fault.
   * - 39
     - The Plan said that a reset of either domain loses no access, and the
       Interface that an access in flight at a register reset is carried
       out once or not at all, so a driver could not tell a lost clear from
       a new capture.
     - moderate
     - The Plan now follows the Interface. A register reset does not change
       the capture by itself, and a clearing write in flight is carried out
       once or not at all.
     - Plan, Register port and commands; reset_reg run (capture kept over
       register resets, and a clearing write cut by a register reset at 16
       points of its handshake: the old capture kept up to the first
       reg_clk edge after csr_req, cleared and armed again from there on).
   * - 40
     - The change adds core_clk flops to the scan chains, so the chain
       table, the total and the shift length of the Integration notes
       would be wrong, and nothing said that the ECO stitches the new
       flops.
     - moderate
     - The flow stitches the new flops with the others. The Integration
       notes give the chains of the release 1.3 database from its scan
       shift simulation.
     - Integration notes, Scan; make scan-shift on the final database
   * - 41
     - The Plan did not record the change, its unit or the stage at which
       the key and tag are taken.
     - minor
     - Added under Changes after release 1.2.
     - Plan, Changes after release 1.2
   * - 42
     - A driver that writes back the STATUS value it read, or writes all
       ones, clears a capture that nobody has read.
     - minor
     - The Interface tells drivers to write bit 3 only after reading the
       capture, and to clear bits 2:0 with bit 3 written as 0.
     - Interface, Reject capture; errors run (writes of 0x7 and 0xFFFFFFF7
       keep the capture)
   * - 43
     - The text said that error_captured always reads the same as
       ERROR_INFO.valid, which two reads with a capture between them
       contradict, and did not say what a read in the cycle of a capture
       returns.
     - minor
     - The Interface says that the two are one register bit, and that a
       read returns 0 or the whole capture, never a mix.
     - Interface, Reject capture; random runs (ERROR_INFO and ERROR_HANDLE
       read in mid-traffic against the model)
   * - 44
     - A descriptor command took the descriptor macros only on an edge after
       which the lookup stage was empty. With seg_ready held low for 3,000
       cycles, a descriptor read stayed busy for over 2,200 cycles, and a
       write's busy bit stayed up 1,733 cycles after the completion of the
       last tag open at its latch.
     - moderate
     - A command takes the macros on the first edge on which it is offered.
       A request stalled in the lookup stage reads its index again on the
       next edge and does not move on it.
     - Plan, Register port and commands; command_stall run (fails on the
       frozen RTL)
   * - 45
     - The register port used the reset synchronizer's output as the
       synchronous reset of the request level and inside the start of a
       crossing, which also loads the held access registers. A reset falling
       just before a reg_clk edge could reach that load before the edge and
       the request level after it, so a held COMMAND write was carried out
       a second time.
     - serious
     - The port takes its reset through a two-stage pipeline on reg_clk, so
       every port register enters reset on one edge. No register reads a
       synchronizer's output but the first stage of a reset pipeline.
     - Plan, Clocks, resets and modes; make reset-check (fails on the frozen
       RTL); reset_reg_exit run (the port answers again from the fifth
       reg_clk edge)
   * - 46
     - With req_ready taken from the ready register alone, a unit whose
       reset pipeline sampled the synchronizer's fall an edge before the
       request input could be in reset while the request port still
       accepted a transfer.
     - minor
     - req_ready is the ready register and the first stage of the request
       input's own reset pipeline, so the port closes an edge before any
       unit can enter reset.
     - Interface, Resets; not simulated, because it needs a different
       reset delay to each unit
   * - 47
     - The Interface said that the core domain and the register port enter
       reset on the third edge after the reset input falls. A fall just
       before the first edge can be sampled a cycle later by some units.
     - minor
     - The Interface gives the third or fourth edge.
     - Interface, Resets
   * - 48
     - The Plan gave chain 15 85 flops, which the port's reset pipeline
       makes 87.
     - minor
     - Corrected.
     - Plan, Scan; make scan-shift on the final database
