====================================
Donousa-RateEst design review record
====================================

The architecture plan was reviewed against the requirements before
design work, by working concrete cases through it step by step and
recomputing its area, pin, timing and throughput budgets. A second review
of the fixed plan found R18 to R21. Every finding is fixed in the
specification, or the reason for leaving it is given, and each has the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - On diagonal 9 of a 64x64 block, segment 0 overwrites its diagonal-7
       history before segment 1 reads it, so lane 0 of segment 1 takes
       (7, 2) as the top-left of (8, 1). About one pixel in ten of a
       64x64 block gets a wrong context.
     - high
     - Segments stay top first and lane 7 of every segment keeps three
       diagonals (slot d mod 3).
     - reference model test, ``bench run rows``
   * - R2
     - A 4x4 stream with ``res_map_ready`` low for 50 cycles fills the
       result path, and the next block end overwrites held counts while
       ``map_ready`` is still high.
     - high
     - Credit admission. A walk starts only with a free result slot, so
       back-pressure stops blocks between blocks and ``map_ready`` falls.
     - ``bench run backpressure``
   * - R3
     - Chroma with U = {100, 100, 200} and cache {100, 200, 300} was
       costed at 2 bits, where AV1 codes three flags and the second 100
       as a delta-coded color (13 bits).
     - medium
     - Each cache entry marks the first unmarked color of equal value,
       and every unmarked color is delta coded.
     - ``bench run color``
   * - R4
     - A small block followed by a large one idles the walker (225 of
       1,156 cycles for 64x64, 8x8, 16x64, 4x16, 64x16), since a block
       is walked only once it is fully written.
     - medium
     - None in the memories, whose count is fixed. The specification
       states the rate: a walk starts at the later of the previous walk's
       end and its own write's end.
     - ``bench run mixed``
   * - R5
     - A column of -20000 against reference (0, 0) falls in class 10
       with an 11-bit offset, and the top bit was dropped.
     - low
     - Components of vectors, references and differences must be below
       2^14 in magnitude, otherwise the cost is 2^24 - 1.
     - ``bench run vector``
   * - R6
     - 4x4 blocks every 7 cycles used every cost-port cycle, so a table
       write was never acknowledged or the cost unit lost a block.
     - high
     - Credits absorb a slip, and a table access takes a port cycle that
       no costing uses. Superseded in part by R20.
     - ``bench run tables``
   * - R7
     - From a random power-up state, or after a reset 300 cycles into a
       64x64 block, the first block adds to stale counts.
     - high
     - The counters load instead of adding on a block's first cycle.
     - ``bench run reset``, reset four-state simulation
   * - R8
     - With an entry register, a tree level and a registered ready,
       ``map_ready`` stays high for the first cycles of reset, and a
       closed clock gate could hide control registers from reset.
     - medium
     - Port handshake registers clear from the entry register, and
       each port's ready register also samples ``rst_n``, so the input
       readies fall at edge A and no transfer completes at A+1. The
       register block holds a request's fields from its first sample, so
       an access cut by reset touches no other word. The exact window and
       the fate of transfers in it are specified, and every coarse gate
       is held open during reset.
     - ``bench run reset``, ``bench run tables``, reset four-state
       simulation
   * - R9
     - The bottom superblock row of a 1080p frame codes a 64x56 luma map,
       which 3-bit size codes cannot describe.
     - medium
     - Width and height as size/4 - 1 in 4 bits each, and a fixed bank
       stride of 32 words per column group.
     - ``bench run shapes``
   * - R10
     - The largest legal cost is 1,044,799, below 2^21, so a saturation
       arm is dead logic and an uncoverable branch.
     - low
     - No saturation logic, and the bound is stated.
     - ``bench run worst``
   * - R11
     - Left free in mode ``func``, ``scan_en`` is a 490 ps input into
       about 14,000 scan-enable pins.
     - risk
     - ``scan_en`` is held at 0 in ``func`` and timed in ``shift``.
     - sign-off timing in both modes
   * - R12
     - The band east of the crossbar was 85% full at synthesis, over
       100% once scan, clock tree and hold buffers are added.
     - high
     - Thin port strip, lanes under the middle of the bank rows,
       counters split north-east and south-east, every region under 65%.
     - first placement density map
   * - R13
     - A 36 um strip and a bank row needed 131.9 um in a 131.86 um core,
       and 2 um platform halos left 1 um of rows in each bank channel.
     - high
     - A 15 um strip, pairs abutted back to back, channel halos of at
       most 0.5 um.
     - floorplan check
   * - R14
     - The cell rule and the estimate disagreed (54,000 cells at C = 4
       made the rule pick C = 3), and speed mapping and hold buffers were
       left out.
     - medium
     - Four multipliers a map, the estimate restated, the count defined
       as synthesized logic cells, and macros, pins and outline derived
       from C.
     - first synthesis count
   * - R15
     - Upright south-row macros put the read pins against the core edge,
       about 136 um from the lanes.
     - low
     - The south row is S and FS, so the read pins face the band in both
       rows.
     - bank access simulation, placement timing of the stage 4 to 5
       paths
   * - R16
     - The first pin order put the map pins at y = 67 to 95 um, far from
       the middle of the bank rows.
     - low
     - Order ``bv``, ``res_bv``, ``res_map``, ``map``, ``pal``,
       ``res_color``, which puts them near mid-height (45% to 57% of
       the edge at C = 3).
     - floorplan check
   * - R17
     - The halves swapped at the walker's last issue, with two reads
       still before the SRAM, so a write of the next block could meet a
       read in a single-port macro.
     - high
     - The writer takes the freed half only when the last read has
       passed stage 3, while the walker moves on at once.
     - ``bench run mixed``, ``bench run random``, the bank's read and
       write assertion in every bench run
   * - R18
     - With one pooled credit count, a 4x4 block could finish while
       counts of earlier blocks still waited to be costed, and overwrite
       them.
     - high
     - Separate holding and result credits, with three holding credits.
     - ``bench run backpressure``, ``bench run tables``
   * - R19
     - After a reset in mid-block the sender continues the block, and the
       writer takes its remaining groups as a new block, so the map stream
       stays misaligned for good.
     - high
     - A first-group bit in ``map_tag``, and groups are discarded while
       no block is open.
     - ``bench run reset``
   * - R20
     - A continuous stream of small blocks kept the cost port busy, so a
       table write could wait indefinitely.
     - high
     - A waiting table access takes the port between two costings, so
       its wait is bounded.
     - ``bench run tables``
   * - R21
     - Whether ``reg_req`` still high after ``reg_ack`` is a new request
       was undefined, so a hub could get two accesses.
     - medium
     - The hub drops ``reg_req`` for a cycle, and the block ignores it
       until it has sampled it low.
     - ``bench run tables``

Later findings
==============

Faults found after the review, in the design or in its records, are kept
in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The cell-area column of the run table mixed definitions. Run 07
       gave 19,002 um2 with the macros and tap cells, and run 08 gave
       12,118 um2 for the same database without them. Run 09 gave the
       clock tree stage's area as the routed one, run 03 carried the
       placed utilization of run 04, and the C = 4 area of run 01 had no
       record.
     - low
     - The column counts standard cells without macros, tap cells and
       fillers, as the sign-off does. Every row is restated from its
       record or marked as not recorded, and the derived figures are
       explained under the table.
     - run table
   * - L2
     - The mutant draw left ``counter_busy`` stuck at 1 in the enable of
       ``u_gate_walk`` alive. It keeps the walk gate open while no walk
       runs and changes no output, so every bench run passed on it.
     - medium
     - The testbench binds a probe to the clock gate cells and fails
       when the walk gate passes an edge outside a reset while every
       complete block has given its map result. The probe reaches inside
       the design, so it is compiled with ``WALK_GATE_PROBE`` only, in an
       extra bench of runs ``mixed`` and ``reset`` that coverage and
       mutants use. Mutants 30 of 30 and 20 of 20 in control are caught,
       and the mutant fails both runs at edge 13.
     - ``bench run mixed``, ``bench run reset`` (extra bench)
   * - L3
     - The comment on the ``eco`` target said that the stage routes again
       only the nets it touched, while the stage destroys every signal wire
       and routes the block again after any change.
     - low
     - The comment states what the stage does.
     - Makefile
   * - L4
     - CI took 2,227 s at its last landing against the aim of 20 minutes.
       The placement stage took 27 minutes of a local CI run, and the
       global placer's timing-driven mode 21 of them.
     - low
     - CI places without the timing-driven mode (``CI_PLACEMENT``, which
       the placement stage counts as an input, so a CI placement is never
       taken for the flow's). Every check of the CI list still runs. A
       clean clone of 288f38c passed CI in 1,022 s.
     - run record 15
   * - L5
     - Run 10's hand-off views were written with the driving cell of the
       SDC in every Liberty arc (``set_drive 0`` left it in place) and
       the SDC's loads added to the output tables, and its abstract left
       the south 0.3 um and east 1.1 um of the outline unblocked. Nothing
       read the views.
     - high
     - The views are written with ``set_driving_cell`` and ``set_load``
       skipped and an M1 obstruction over the die, and ``make views`` runs
       the view check. The check finds the models nominal and their output
       hold optimistic by up to 28.4 ps at SS, which stays open in the
       pending list.
     - view check, run records 11 and 15
   * - L6
     - Run 15's Liberty views had one clock-to-output table per output,
       from the late paths, while the kit's pin capacitance ranges make
       the block's early paths faster. Output hold through the views was
       optimistic by up to 28.4 ps at SS. The view check's input bound was
       measured, not derived, and one input exceeded it. The views listed
       VDD and VSS as input pins.
     - high
     - Each late view has an early view for hold, written from run-time
       copies of the kit's libraries at the low end of their capacitance
       ranges. The check's bounds are derived (timer rounding, port wire
       delay, table interpolation, output-load coupling of inputs). The
       supplies are supply pins with a voltage map. The late view stays
       optimistic on output setup by up to 3.49 ps, the port wire delay
       that the model leaves out; the integration notes give it as margin.
     - view check, run records 16 and 17

Review of the holding set clock gates
=====================================

The clock gates of the two holding sets (Clocking) changed the
architecture, so the changed plan was reviewed against the requirements
before its RTL was committed, by working through enable timing, scan
shift, reset, and the sets' load and release cycles. Cases that
showed no fault are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The plan said only that the counts rotate in the read cycles. Read
       as written, a 4x4 luma block followed by a 4x4 chroma block would
       take the chroma block's descriptor into its set at the first read
       edge, and costs, the palette size byte and the result id would
       come from the wrong block.
     - high
     - The descriptor and the uniform-code lengths changed only at the
       load in the RTL, and the costing copies both when it starts. A
       planted change that let both follow the descriptor FIFO in the read
       cycles passed all eleven bench runs, since no step reads them from
       the set after the start. The sets are now clocked only at their
       load and read in place (G3), so nothing in a set changes while it
       is costed, which the Cost unit section states.
     - every bench run, planted change
   * - G2
     - The plan left three conditions of the fine gates unstated: the
       walk gate open while ``xfer`` is high, the cost unit busy while a
       set is full, and the fine enables reset. Without any one, a set
       would miss its load or a read, or load the same counts twice.
     - medium
     - All three hold in the RTL (the counters' busy includes ``xfer``,
       the cost unit's busy every full set, and ``xfer`` is reset), and
       the Clocking section states them. The extra bench's probe counts
       the edges of both set gates and fails unless they are exactly one
       for every map result, and none while no map result is outstanding.
     - ``bench run workload``, ``mixed``, ``backpressure``, ``reset``
       (holding set gate extra bench)
   * - G3
     - With the sets rotating one chunk a read, every bit of a set was a
       register-to-register path through one multiplexer under the set's
       own gate, with about 32 ps of clock arrival difference between the
       leaves at FF. A trial routed block (run 19) gave 1,139 of its hold
       buffers to these paths.
     - medium
     - Each costing step reads its chunk in place through a multiplexer of
       the set and the step, so a set is clocked only at its load and its
       registers take their data from the counters alone. The set gates
       take the ungated clock, since behind the cost unit's gate they were
       a second gate level, which the tree builder balanced by clocking
       the ungated registers later (run records 20 and 21).
     - ``bench run workload``, ``mixed``, ``backpressure``, ``reset``
       (holding set gate extra bench), run record 21

Review of the index SRAM clock gates
====================================

The clock gate of each index SRAM half changed the clocking again, so its
plan was reviewed before its RTL in the same way, through the ``ce``
register against the gate's latch, back-to-back and same-address
accesses, read data while the gate is closed, reset, scan shift and
capture, the physical hookup, and the bank access latency.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G4
     - The plan put the gate in place of the SRAM's clock buffer, driving
       the macro's 25 fF clock pin. An ICGx1 at that load rises in 141 ps
       with a 291 ps slew at SS and a 187 ps slew at TT, beyond the 60 ps
       clock slew limit at TT and the macro's 227 ps transition limit, and
       would clock the macro about 43 ps later at FF, which the macro's
       50 ps input hold would pay for in delay cells.
     - high
     - The SRAM keeps its own buffer at the clock pin, and the gate drives
       only that buffer's input. The gate is fed one tree level higher
       than the buffer was, to win back its delay.
     - run record 21 (hold buffers after the clock tree, clock slew)
   * - G5
     - The clock tree script took each SRAM's clock pin off its net and
       looked for registers on that net afterwards. With the gate, that net
       is the gate's output, which has no register, and the stage would stop.
     - low
     - The script takes the gate's clock pin off the net instead, and hangs
       the gate on the tree in front of the SRAM's buffer.
     - run record 21
   * - G6
     - The plan said that the gates close from edge A+3. An access issued
       before the reset still reaches the macro at A+3.
     - low
     - The Clocking section says A+4.
     - four-state reset simulation


Functional change 1
===================

Functional change 1 gives an unused candidate slot (palette size code 7)
the largest cost. Release 1.3 made it as an ECO on release 1.2's routed
database, and on main it is part of the RTL (specification,
section Unused candidate slots). The plan of release 1.3's change (the
rule, the pipeline and the netlist change) was reviewed before the
netlist was changed, by working cases through the specification, the RTL
patch and release 1.2's netlist, with simulations of the patched RTL and
of two of the planned netlist edits modelled in RTL. The RTL patch met
the rule in every case worked through: an unused slot in each map
position and in the color stream, a block whose every slot is unused,
back-to-back blocks with different unused slots while the result queue is
full, reset in mid-block, back-pressure on both result channels, and a
color stall that holds a size-7 transfer in stages 3 to 5. The faults
were in the netlist plan and the test set-up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The plan ORed the flag into the D input of the port skid buffer's
       registers of cost bits 0 to 3 and 12 to 23. With
       ``res_color_ready`` low, a luma transfer of size 0 taken at edge T
       and a size-7 transfer at T+1, the held first result (0x000130)
       turns into 0xFFF13F at T+7. The modelled netlist failed the bench
       run ``random``.
     - high
     - The flag enters through the input leg only. The net that carries
       ``spare_valid`` AND the spare register into both registers of a
       bit becomes (spare_valid ? spare : flag), so a held result stays.
     - ``equiv`` and ``gatesim`` of rate_est_eco1, run record 25
   * - C2
     - Bits 0 to 3 of every map field: the nets that carry the sum into
       the four queue entries also feed the accumulator's next state (the
       QN of ``acc_sum[0]`` for bit 0). Forcing such a net forces the
       accumulator of the next block, so after a block with codes
       (7, 0, 0) the next block's field 0 came out 896 instead of 893.
     - high
     - A force gate takes over only the loads inside the queue entries'
       input logic. The accumulator keeps the unforced net.
     - ``equiv`` of rate_est_eco1, ``gatesim`` of bench run ``unused``,
       run record 25
   * - C3
     - Bit 15 of field 0 has no single net into all four entries. Entry 2
       takes the sum directly and the others through a buffer, so a gate
       on the buffered net leaves every fourth result unforced in bit 15.
     - medium
     - Both nets get a force gate, 73 gates for the 72 bits.
     - ``equiv`` of rate_est_eco1, run record 25
   * - C4
     - The six new registers were planned as plain flip-flops outside the
       scan chains. The flags then cannot be set or observed by scan, so
       the decode logic and the force gates cannot be tested, and a flag
       at X in capture hides the sums behind it.
     - medium
     - The registers are scan flip-flops. Each joins a chain after the
       nearest chain flop on its own clock net whose successor is on the
       same net, so chains 1, 2 and 3 grow to 1,624, 1,624 and 1,625
       flops. The plan's remark that the chains keep 4,096 bits was also
       wrong: the chains hold 12,979 flops, and 4,096 is the number of
       bits that the shift simulation checks.
     - scan shift simulation of the changed netlist, run record 25
   * - C5
     - The case set of the ``unused`` run was still empty, so that run
       stopped on a missing case file, and the regenerated back-pressure
       and reset cases draw size codes 0 to 6 only.
     - medium
     - The ``unused`` case set covers unused slots in every map position
       and combination, blocks back to back under back-pressure, and
       size-7 color transfers among ordinary ones.
     - bench run ``unused``
   * - C6
     - The interface specification still costed size code 7 by the
       formulas, the ECO section named another copy folder than the
       build, and the change's sign-off configuration had no [frozen]
       table, so the claim that no cell of release 1.2 moves was never
       checked.
     - low
     - The interface rows of ``res_map_cost``, ``res_color_cost`` and
       size code 7 give release 1.3's result, the folder is
       build/change1/patched, and the configuration has its [frozen]
       table.
     - ``frozen`` of rate_est_eco1, run record 25

Spare cells
===========

The plan of the spare cells (specification, section Spare cells) was
reviewed before the flow was changed, by working cases through the
specification, the flow scripts and release 1.3's placed and routed
databases, with a cover of the review's own. No flow stage was run for
the review. The faults below came out of it. The clock tree, routing and
sign-off of a block with spares had not been run when this table was
written, so a fault whose cover is a later stage is listed as open there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Port strip cells at x = 1.3 um in the bank-row heights (the input
       buffer ``input7489`` at 1.32, 6.62 um) were 27.2 um from the
       farthest cell of the nearest group site on a 2 um grid, since the
       bank channels lie one macro width east of the strip. The cover
       could not end, and the distance measure was not stated.
     - high
     - The distance is taken to the outline of a complete group. Sites
       also lie in columns against each macro's halo, so groups stand at
       the west edge of bank 0's and bank 4's channels. The cover fails
       with the unreached cells listed.
     - spare check on the placed database of CI's placement (farthest
       cell 24.53 um from a group)
   * - S2
     - The floorplan check and the integration report counted every
       SDFH cell, so the spare flops would have read as scan flops off
       the chains (12,979 + N against 12,979 tied inputs) and broken the
       register count.
     - high
     - Both scripts, the scan stitcher and the clock tree script skip
       every instance named ``spare_``.
     - floorplan check on CI's placement (12,985 scan flops)
   * - S3
     - The clock tree script hangs each SRAM's clock on the leaf of its
       nearest bank register. A group at the north end of bank 0's
       channel puts its flop 3.4 um from the macro's clock pin, against
       4.2 um for the nearest bank register, so the SRAM would follow a
       spare flop's leaf.
     - medium
     - The search skips spares.
     - open: clock tree of a build with spares
   * - S4
     - A spare flop in the cost unit sits on the ungated clock, a median
       17.2 um from the nearest ungated register. A change there that
       needs a gated register has to move the flop's clock pin to a
       gated leaf.
     - medium
     - None. The spare flops take the ungated clock by the plan's
       decision, since a register behind a unit's clock gate can be
       made from the ungated one and the gate's enable in metal. Listed
       as a weakness.
     - none
   * - S5
     - The plan had no rule for a spare taken into use: it would keep its
       name, so the stitcher would skip it and the spare check would fail
       on its connected output.
     - medium
     - A used spare is renamed without the prefix, and a used flop gets
       ``scan_en`` and a place in a chain.
     - open: no change has used a spare yet
   * - S6
     - The plan allowed a spare to be swapped for its SLVT twin, which
       changes the threshold implant, a base layer.
     - medium
     - The specification says that a swap is not metal-only.
     - none needed
   * - S7
     - The plan did not say which release carries the spares. Added to
       the flow, they would change the database that an older release's
       scripts rebuild.
     - medium
     - Spares come with main's block, rebuilt from RTL. Releases 1.3 and
       1.2 are rebuilt from their own commits, whose flows have none.
     - README, releases
   * - S8
     - The plan claimed the drives of the surrounding logic, but release
       1.3's netlist has 5,801 INVx1 against 92 INVx2, no XOR2x1 against
       1,924 XOR2x2, and no BUFx4 against 83 BUFx4f.
     - low
     - The groups take INVx1, XOR2x2 and BUFx4f.
     - spare check (masters)
