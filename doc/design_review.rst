=====================================================
Texture descriptor accumulator: design review
=====================================================

1. Scope
========

The plan of the accumulator was reviewed against the Sedona-TDA block
implementation specification before any design work, by working concrete
cases through it. Every finding below was shown with a failing case, and the
plan was fixed before the RTL was written. Findings R20 and R21 came from
later work on the bank pipeline and the view enable, and went through the
same review. Findings R34 and R35 concern the reset-domain crossings between
the ring and the status logic, and every delivered revision carries their
fix.

Serious findings lose or corrupt counts, stop a view, or leave a target
unmet. Minor findings are budget and bookkeeping errors that the fix closes
without a change of function.

2. Findings
===========

The table below lists every finding with its covering test or run. Each one
marked in place has run: the testbench runs pass at commit 94d9427, and the
sign-off checks named here passed in sign-off run 2 (``runs/signoff_2.rst``).
Sign-off run 2 fed the grid over all its met5 straps, and sign-off run 6
measured the static drop again with the feed points at the strap ends only.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1. Bank update forwarded two of the three writes in flight
     - Two pixels of one label hit a word two cycles apart with a merge
       operation between them, and the second reads the value from before the
       first. A merge add followed three cycles later by a pixel of A reads
       the undefined data of a same-edge read.
     - Serious
     - Forwarding from the write register and both older copies, youngest
       first. A bank port assertion against using unforwarded same-edge read
       data.
     - Bank pipeline Murphi model, in place (bank_two_sources fails as
       expected). ``test=hazards`` with hits 1 to 4 cycles apart, in place.
   * - R2. One descriptor lane misses the sustained event load
     - Eight closes in one view take 8 x 128 + 8 x 146 = 2,192 cycles of a
       2,080-cycle line, and 2,360 with the divider shared.
     - Serious
     - Built at two lanes. One lane is stated to meet the 240-cycle latency
       only.
     - ``test=workload`` at the worst mix on consecutive lines, figure
       ``line_event_cycles``, in place. Sign-off ``goals``, in place.
   * - R3. Truncated reciprocal made LBP fractions one step low
     - N = 1,000 and a bin of 500 give 127 instead of 128. Under the first ECO,
       N = 533 and a bin of 482 round to 231 instead of 232. A model built on
       the same formula would hide it.
     - Serious
     - Fraction specified as exactly floor(256 b / N), limited to 255. A
       normalized reciprocal of at least 25 bits with a one-step correction.
       The reference model computes the exact quotient.
     - Reference model vectors sweeping N and the bin, and every descriptor
       compared in the testbench, in place.
   * - R4. Disabling a view during its close stopped both views
     - The front enable is cleared at word 20 of a front close. The gate stops
       the front banks, the shared descriptor unit waits for bins that never
       come, and the rear queue fills.
     - Serious
     - A disable takes effect after the view's queue and pipelines have
       drained. The gate is held on during the bank clear, and an enabled view
       counts from its third line start.
     - ``test=ring`` with a disable during a close, in place.
   * - R5. Control handshake depended on write parity after a one-sided reset
     - Two ring writes, then ``rst_n`` alone. The toggles agree, nothing is
       reloaded, and the clk side keeps its defaults while the ring reads back
       the written values.
     - Serious
     - The ring repeats the whole control word continuously, and the clk side
       ignores the handshake while it sees the ring reset.
     - ``test=resets``, each reset alone in every cycle of a ring crossing,
       in place. Sign-off ``crossings``, in place.
   * - R6. Events that named busy labels left labels dirty
     - Merge 3 into 7 is taken, then merge 9 into 3 is discarded, and label 9
       keeps its counts and is reused. Close 5 and then merge 5 into 2 are
       taken, and the merge moves the reused label 5's first counts into 2.
     - Serious
     - Merges that name a busy A or B and closes of a busy label are discarded
       and counted. A merge discarded for a busy A still reads and clears B.
     - Event link Murphi model, in place (event_keep_b fails as expected).
       ``test=hazards``, in place.
   * - R7. The busy vector is an interface addition with a visibility delay
     - The segmenter's interface has no busy vector, and a pixel sent in the
       cycle of a close's transfer or the next cannot have seen busy rise.
     - Serious
     - The integration notes list the busy vector for the segmenter team's
       agreement. A label stays unusable from its event's transfer until busy
       is sampled low at least two cycles later, with at most nine busy labels
       a view.
     - Event link Murphi model with reuse on the first allowed cycle, in place.
       ``test=hazards`` with a pixel that breaks the rule, in place.
   * - R8. Turning mirrored SRAMs left them unpowered
     - A mirror about the diagonal turns a view's macros by 90 degrees, and
       their vertical met4 ring parts run parallel to the met5 straps, with no
       via to join them.
     - Serious
     - Every macro in R0, MX, MY or R180. The two groups are arranged
       separately.
     - CI floorplan check, item ``orientation``, in place. Grid check of the
       floorplan step, in place. Sign-off ``macros`` and ``grid``, in place.
   * - R9. A strap pitch set by IR drop left channels without supply
     - A pitch of 100 to 200 um puts a VDD strap in a 60 um channel only about
       60% of the time, so cells there, the update loops among them, are not
       connected.
     - Serious
     - The strap pitch follows the narrowest channel, row pieces that the grid
       misses get straps by query, and the grid is checked from the floorplan
       on.
     - Grid check of the floorplan step, in place. Sign-off ``grid`` and
       ``ir``, in place.
   * - R10. The shared divider stretched back-to-back closes
     - The next close's reciprocal waited for the previous close's pair-count
       divisions, and the worst mix took 1,848 cycles instead of 1,680.
     - Minor
     - The divider forms the next reciprocal during the previous bank pass.
       The workload must show at most 1,900 cycles.
     - ``test=workload``, in place.
   * - R11. Reciprocal of N = 1, and saturated bins
     - 2^24 needs 25 bits, so a 24-bit reciprocal of 1 wraps to 0. An object
       of 100,000 pixels with one LBP code has that bin saturated at 65,535
       and gets 167 instead of 255.
     - Minor
     - A normalized reciprocal with a shift. A saturated-bin flag in the
       header.
     - ``test=hazards`` with N of 0 and 1 and saturated bins, in place.
   * - R12. One view's five macros do not fit the arm
     - A bank and two line buffers need about 1,714 um of width against the
       arm's 1,683 um.
     - Minor
     - One bank of each view stands in the southwest of the lower band.
     - Macro spacing check of the floorplan step and CI floorplan check, item
       ``channels``, in place.
   * - R13. The header beat was 69 bits
     - Marker, view, label, N, flags and two pair counts do not fit 64 bits.
     - Minor
     - The pair counts move to the spare bits of the last LBP beat.
     - Every descriptor compared in the testbench, in place.
   * - R14. Two read-address pins of the bank lie on the write side
     - addr1[7] and addr1[8] stand on the bank macro's bottom edge, away from
       the other read pins.
     - Minor
     - Pin sides are read from the LEF, and the read address is placed and
       timed to three edges.
     - Placed timing report (``make flow-report``), in place. Sign-off
       ``slack``, in place.
   * - R15. The read data budget after the falling edge is 4.6 ns, not 5.5
     - The plan left out the uncertainty, the derates and the register's setup.
     - Minor
     - No logic ahead of the read data register.
     - Placed timing report, in place. Sign-off ``slack``, in place.
   * - R16. The unit table summed to about 32,000 cells, not 31,000
     - The addition in the plan's unit table was wrong.
     - Minor
     - Corrected. The first synthesis gives 31,407 cells by unit.
     - Counting run of the first synthesis (``make synth-count``), done.
       Sign-off ``size``, in place.
   * - R17. SRAM outputs may drive only 27.6 fF
     - 150 to 330 um of wire to the window strip is 40 to 80 fF.
     - Minor
     - Every SRAM output is registered or buffered within about 100 um of its
       pin.
     - SRAM pin distances in the placed report, in place. Sign-off
       ``electrical``, in place.
   * - R18. The second ECO had no margin for an input register
     - If ready does not count the event in the input register, a ninth event
       arrives.
     - Minor
     - The registered ready counts that event, and the integration notes give
       the segmenter latency that each revision allows.
     - ``test=stalls`` with a full queue in the base and second ECO benches,
       in place.
   * - R19. A clk reset during a descriptor cut the packet
     - The classifier cannot tell where the next descriptor starts.
     - Minor
     - The header beat carries a marker, and the interface specification
       states the outcome.
     - ``test=resets``, in place.
   * - R20. Same-edge read of a word whose other half a pixel had just written
     - A pixel increments the low half of a word, and a merge adds into the
       word three cycles later. The merge's read meets the pixel's masked
       write at one edge. The per-half compare finds no match for the high
       half and uses the undefined read data. An assertion on every same-edge
       read and write would fire on this normal traffic.
     - Serious
     - Every operation writes and forwards the whole word. The assertion fails
       only when unforwarded same-edge read data is used.
     - Bank pipeline Murphi model, in place (bank_per_half fails as expected).
       ``test=hazards``, in place.
   * - R21. A view disabled and enabled again mixed old histograms into new
       objects
     - A view is disabled while label 5 holds an open object's counts. While
       it is off the segmenter closes that object and opens a new one under
       label 5, and the new object's descriptor contains the old counts.
     - Serious
     - While a view is off its events are taken and discarded. An enable
       clears the view's banks and label counts before counting starts at
       the third line start.
     - ``test=ring`` with a disable and enable across open labels, in place.
   * - R34. A ring reset could pass a mixed control word to clk
     - MIN_COUNT holds 0x0040 and the control toggle is 1. ``ring_rst_n``
       alone falls just before a ring_clk edge that loads the control word,
       so its bits may keep the old value or take the reset value (0x0041 or
       0x0000), and the toggle falls. The toggle's synchronizer resolves one
       clk edge before that of the ring reset, and ``enable`` and
       ``min_count`` take the mixed word, which stands for the whole reset.
     - Serious
     - The control request passes a third clk stage, as the snapshot request
       does, so the clk side sees the ring reset no later than the toggle
       change that it causes and never takes a word that the reset met.
     - ``make reset-crossing``, a directed bench run that must fail on the
       RTL without the fix and pass on every revision with it. Sign-off
       ``crossings`` at every level (``runs/rdc_1.rst``, ``runs/rdc_2.rst``).
   * - R35. A clk reset changed the snapshot copies under a ring read
     - A snapshot has completed and FRONT_DESC is read. ``rst_n`` alone falls
       just before the ring_clk edge of byte 2 and clears the copies at that
       edge, so the reply can mix bits of the old count and of 0, and
       ``ring_out_data`` can go metastable.
     - Serious
     - The copies have no reset. The ring takes the clk side's armed flag
       (``settle[4]``, low during a clk reset and for five cycles after it)
       through a two-stage synchronizer, clears SNAPSHOT bit 0 while it is
       low and sends a held request once it is high. A snapshot completes
       only from a third stage on the acknowledge.
     - ``make reset-crossing``, as for R34. Sign-off ``crossings`` at every
       level (``runs/rdc_1.rst``, ``runs/rdc_2.rst``).

3. Speed grade
==============

The plan's section for the 100 MHz grade was reviewed the same way, against
the requirements and the run records of release 1.0, with the budgets
recomputed at 10 ns. Later changes of the grade's RTL went through the same
review. The table below lists the findings and the run that covers each.

.. list-table:: Review findings of the speed grade
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R22. The register-to-register room was overstated
     - (9.65 ns / 1.05) less 1.1 ns of clock-to-output and setup leaves
       8.1 ns, and a path whose launch and capture part at the trunk loses
       0.76 ns more. A stage of 8 ns of logic and 1.5 ns of wire meets 80 MHz
       by 1.0 ns and misses 100 MHz by 1.4 ns.
     - Minor
     - The plan states 8.1 and 7.4 ns and about 6 ns of logic a stage.
     - The grade's first placed timing by path class (grade run 1): every
       register class met.
   * - R23. The input room was overstated and ``desc_ready`` was missed
     - The ready path of release 1.0 had 6.21 ns at 80 MHz against a nominal
       7.15 ns, so the notch inputs have 3.7 ns at 10 ns. ``desc_ready``
       enables about 133 registers in its own cycle and has about 1.9 ns.
     - Serious
     - The budgets are 3.7 and 1.9 ns, ``tda_desc_out`` stands at the south
       pins, and the input rule of the specification's port budgets is
       corrected.
     - Sign-off slack of the grade with the ``desc_ready`` and queue classes
       tabled (grade runs 1 to 3): 0.274 and 0.389 ns.
   * - R24. Registering the busy test breaks the locked cycle behavior
     - Six events held after a free close in cycle t. A ready known only at
       t+2 lets a segmenter that sees ready two cycles late offer a ninth
       event at t+3, which is lost.
     - Serious
     - The busy test stays in the transfer cycle, formed from registered
       state and selected by the port's labels.
     - ``test=queue_fill`` with a segmenter latency of two, on the grade
       (grade run 3).
   * - R25. A pixel incrementer does not shorten the bank loop
     - For a merge the addend is B's word, so the general 16-bit add stays in
       the one-cycle loop.
     - Minor
     - A carry-select or prefix adder with saturation on both halves, if the
       loop misses. It met with 0.804 ns, so the adder is unchanged.
     - ``test=hazards`` and sign-off slack of the grade (grade run 3).
   * - R26. A pair count split with a registered carry divides by the wrong
       count
     - A low part of 0xFFF0 plus a last value of 0x0020 reaches the divisor
       as 0x00010 instead of 0x10010 one cycle after the last accumulation.
     - Serious
     - Any pending carry is added where the count is read. The accumulator
       met with 0.835 ns, so it is not split.
     - ``make saturation`` and ``test=hazards`` on the grade (grade runs 2
       and 3).
   * - R27. Event queue restructured for the grade
     - Grade run 1 missed setup at sign-off by 0.070 ns, only on paths from
       ``front_evt_a`` through the look-up ``busy_q[evt_a]`` (two mux4
       cells) and the push into the front queue's count, ``empty``,
       ``room_q`` and ``ready_q``. The review of the change worked busy and
       free labels, merges of a label into itself, six to eight events held
       with a pop in the transfer cycle, mode changes with events held, reset
       and the R24 case, in lockstep against the second revision's queue for
       5.7 million random cycles, and found no failing case.
     - None found
     - The labels are decoded and the look-up is an AND-OR. The count,
       ``empty``, ready and room are formed for both outcomes of the push
       from registered state and the pop, and the push selects last. The
       127 register bits and every next-state function are unchanged, and the
       busy test stays in the transfer cycle.
     - Every bench run on the grade's RTL, ``test=queue_fill`` with a
       segmenter latency of two among them, which fails when ready is formed
       a cycle late. The queue module proved equal register by register to
       the second revision's, and the grade's netlist proved equal to the
       second revision's RTL (grade run 2).

4. Spare cells and the metal-only ECO
=====================================

The plan's section for revision B's spare cells and ECO 3 was reviewed the
same way against the requirements. Four faults were shown, two of them
serious, and the plan was fixed before the spare plan and the ECO were
built. R32 and R33 came from the same review of the front flags' place in
cluster 07, 230 um from ``tda_status``, which keeps their scan hops within
the slew limit. The table below lists the findings and the runs that cover
each (revision B in grade run 4, ``runs/grade_4.rst``, ECO 3 in
``runs/eco_3.rst``, and the mended ECO 3 in ``runs/rdc_2.rst``).

.. list-table:: Review findings of the spare cells and ECO 3
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R28. The nearest clock leaf can be a gated one
     - A sticky bit taken from a cluster beside the descriptor unit joins its
       gated leaf. A front close with a bin at 65,535 sets it, the gate stops
       between closes, and the next snapshot's one-cycle clear reaches a
       stopped flop, so a later snapshot with no saturated descriptor reads 1
       again. A view's gated leaf fails the same way while the view is off.
     - Serious
     - New flops join the nearest clk leaf whose clock path has no gating
       cell. The ECO script stops on a gated path, and
       the leaf's existing sinks are timed again at ff for hold.
     - ``test=saturated`` of the ECO bench. Its step with a snapshot several
       lines after a saturated close fails on a copy of the RTL with the
       flags on the descriptor unit's gated clock, and its disable step on a
       copy with them on the view's gated clock. The
       script's own test stops on a gated leaf. The routed netlist is proved
       equal to the patched RTL.
   * - R29. Detecting 65,535 at the lanes costs spares and slack
     - Three 16-bit compares a cycle take about 45 two-input spares beside
       the lanes, load the bin registers that start the pair-count path by
       0.15 to 0.3 ns at ss with no resizing allowed, and set the bit for a
       label cleared below the minimum count, which sends no descriptor.
     - Serious
     - The bit is set from the header's bits 24 and 25 when the descriptor is
       counted, 20 gates and 4 flops in all.
     - The small-close step of ``test=saturated`` fails on copies that set
       the flag on a small close. Setup slack of the ECO at ss is that of
       revision B (ECO 3 run 1).
   * - R30. Four new flops in one chain break the chain balance
     - Chains 0 to 6 are balanced within one flop, and one chain four flops
       longer fails the project's own scan check.
     - Minor
     - Each new flop joins the chain nearest its cluster, the shorter chains
       first.
     - Chains of 1,022 flops on six chains and 1,021 on one after the ECO,
       and 1,022 on all seven in the mended level. The chain trace and the
       scan shift simulation pass on both netlists (ECO 3 run 1,
       ``runs/rdc_2.rst``).
   * - R31. The GDS compare left the met4 grid straps out
     - The change's routes use met4 and via1 to via3, so a moved strap or via
       stack under them passes a compare of layers alone.
     - Minor
     - The grid's special wiring of both DEFs is compared shape by shape as
       well, and drawn into both GDS files.
     - ``make mask-compare-test`` fails on a copy with one met4 strap moved,
       one via4 moved and one cell moved. The compare of revision B with
       ECO 3 passes.
   * - R32. The spare copies fall outside the snapshot data's crossing
     - The copies of the flags keep their spare names in the layout
       (``spare_07_00`` and ``spare_00_00``), so the qualified crossing of
       ``u_status.snapshot_data`` does not name them, and sign-off's
       crossings check fails with two unlisted crossings into
       ``u_ring.ring_out_data``.
     - Serious
     - The ECO's sign-off configuration lists the two spare flops as a
       qualified crossing of their own, with the snapshot data's reason.
     - Sign-off's crossings check on the ECO's layout (11 of 11), and on
       the mended level, whose configuration lists ``spare_07_00`` and
       ``spare_23_00`` (12 of 12, ``runs/release_4.rst``).
   * - R33. A scan link of the ECO loaded a lane register
     - The rear copy's chain link started at a lane register
       (``sum_homogeneity[35]``), so its output net gained a spare
       ``buf_8`` and 120 um of wire, and its worst setup slack fell from
       7.178 to 7.008 ns, where the plan keeps the change's load off the
       lanes.
     - Minor
     - No chain link of a new flop starts at a flop of the lanes or the
       bank ports.
     - The ECO's report of rewired nets, which names no lane or bank port
       register (ECO 3 run 3).

