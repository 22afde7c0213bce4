Design review
=============

The implementation plan was checked against the requirements before design
work started by working concrete cases through it. A second set of cases was
later worked through the plan and the requirements. Each row gives the failing case, its severity, the fix now in
the specification or the plan, and the test or run that covers it. Runs of
the testbench are named by their plusarg (``+test=pages`` and so on).
Rows S1 to S3 were worked through the plan of the 110 MHz grade, and row S4
was found in its first layout. Rows T1 to T5 were worked through the plan
of release 2.1, its spare cells and its trunk estimate. Rows U1 to U7 were
found in release 2.1 and are mended in release 2.2, each with a run that
fails on release 2.1. Rows V1 and V2 were found in the layout of release 2.2
and are mended in release 2.3. Rows W1 and W2 were found in release 2.3:
W1 is mended in the layout of release 2.4, and W2 is a gap in the tests
that a second testbench now fills, with no change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 50% screen at 150 lpi gives products near -16,000 at lag 2, so a
       16-bit tile sum wraps after three pixels and the tile class is random.
     - serious
     - Products are added per tile row at full width, scaled so that 256 of
       them fit 16 bits, and accumulated with saturation.
     - full-contrast screen tiles in ``+test=screens``, checked against the
       reference model's class
   * - R2
     - A 3x3 Sobel gives the same gradient at a 2x2 dot edge as at a text
       edge, so screened photo areas are tagged and the thresholds print the
       removed screen back.
     - serious
     - The gradient comes from 3-column and 3-row box sums across the whole
       window.
     - screened gray and text areas in ``+test=screens`` with the tag rate
       of each
   * - R3
     - A 7,168-pixel row followed by the next with no gap is legal, and the
       plan demanded a 32-cycle gap.
     - serious
     - Each line port uses two of eight SRAM slots and reads the next row's
       first word during the last word of the current one.
     - ``+test=lines`` at 7,168 and 4,961 pixels
   * - R4
     - In shift, functional paths between groups keep a hold check on the
       scan flops' D pins of up to three stagger steps.
     - serious
     - Hold false path to the scan flops' D pins in shift, since D is not
       sampled while ``scan_en`` is 1.
     - shift sign-off at both corners, and as the exception's timing test the
       scan shift and capture simulation of every chain with the routed
       delays at the slow and fast corners (``make check-timed``)
   * - R5
     - The SPI flops stay on ``spi_sclk`` in shift and capture, unclocked and
       out of the chains.
     - serious
     - A fifth test clock mux for the SPI flops, the ``spi_cs_n`` reset
       bypassed in test mode, the falling-edge MISO flop last in its chain.
     - constrained check in shift and capture, SPI flops in the scan shift
       simulation, ``+test=spi`` reading ``ID`` on the delayed test clock in
       shift mode
   * - R6
     - With PCLK stopped, 200 coefficient writes flip the request toggle 200
       times and land nothing, and a write made during reset lands after it.
     - serious
     - Acknowledge toggle, a ready bit in the command byte, a dropped request
       sets a sticky overrun, and the SPI stays in reset after ``rst_n``
       until ``spi_cs_n`` has been high.
     - ``+test=spi`` with PCLK stopped and writes during reset, ``+test=resets``
   * - R7
     - BIST started mid-line changes ``A_BIST_EN`` beside a functional access,
       and the page resumes on March data.
     - serious
     - BIST start asserts the soft reset, ``A_BIST_EN`` comes from a flop
       beside each macro with two idle cycles on each side, and video resumes
       at the next ``vin_psync``.
     - ``+test=bist``, and the BIST run on the final netlist
   * - R8
     - An A4 page under an A3 ``PAGE_LINES`` never flushes its last three
       rows, and a page that follows at once collides with the flush.
     - serious
     - A page ends at ``PAGE_LINES`` or the next ``vin_psync``, flush slots
       start at the earlier of the next row and a timer, and the page
       registers are copied at ``vin_psync``.
     - ``+test=pages``: short page, back-to-back pages, a page followed by
       silence; ``+test=queue``: two one-row pages queued behind a page that
       ends at ``PAGE_LINES``
   * - R9
     - A west chain's last flop shifts 11.8 ns after the east group at the
       slow corner and misses the 20 ns scan output budget.
     - serious
     - Scan outputs retimed in flops on the undelayed ``tclk`` beside the
       south pads.
     - shift sign-off of ``scan_out*``
   * - R10
     - With all group muxes at the west, the east registers see about 4.8 ns
       of PCLK insertion.
     - serious
     - A Metal5 trunk of large buffers with each group's mux at its tap,
       trees balanced within 0.3 ns, insertion budget 3.2 ns.
     - the insertion and skew script at every corner
   * - R11
     - A throughput figure over output-active cycles is blind to a dropped
       row or fails with any row gap.
     - minor
     - The figure is taken over input-active cycles, and each output row's
       length and period are checked.
     - ``+test=workload``
   * - R12
     - A 10-bit center tap in 1/1024 cannot exceed 0.5, so no pass-through
       kernel exists.
     - minor
     - The center tap is 12-bit signed.
     - pass-through set in ``+test=screens`` and ``+test=coef``
   * - R13
     - Capture-mode ``scan_out`` and shift-mode outputs other than scan had
       no feasible or stated budget.
     - minor
     - The project's own port entries for those pins, each with its reason.
     - sign-off in every mode
   * - R14
     - A mid-page coefficient reload tears a kernel set, and the host cannot
       see whether a page is active.
     - minor
     - ``PAGE_ACTIVE`` and ``FLUSH_DONE`` status, and ``COEF_IN_PAGE`` for a
       coefficient write during a page.
     - ``+test=coef``
   * - R15
     - Video-out hold at the fast corner misses by 0.39 ns before repair,
       MISO needs a 16 mA pad beside its flop, and the output pads' Liberty
       limit is below the 10 pF load.
     - minor
     - About 0.6 ns of data delay at the east pads, the MISO flop beside a
       16 mA pad, and the pad pins listed as macro pins.
     - func and bist sign-off at both corners
   * - R16
     - The kit has no full adder or enable flop, so the filter is nearer
       18,000 to 20,000 cells.
     - minor
     - Estimates raised, coefficient writes through clock gates, the outline
       set from the measured area at RTL freeze.
     - the first synthesis count, in the run records
   * - R17
     - The plan's latency of 16 cycles has no room for the three-cycle SRAM
       read through registered pins, so the window could not be formed in
       time.
     - serious
     - The latency is 20 cycles (limit 28), derived in the implementation
       plan.
     - ``FIGURE latency_clocks`` in every streaming run
   * - R18
     - With the plan's line buffer chain, every slot shifts the rows one
       SRAM down. A timer-started flush slot must shift before it is known
       whether a row joins it. When the next page's rows 0 and 1 join flush
       slots 0 and 1 and slot 2 carries none, row 0 has left ``LB5`` when the
       window of row 3 needs it.
     - serious
     - The line SRAMs are a rotating buffer: a stored row goes into the SRAM
       of the oldest row, and the window selects each row by the write
       pointer. A slot that carries no row writes nothing.
     - ``+test=pages`` with a slower following page, ``+test=queue``, and
       the proof that the flush mark of row slots reaches no port
       (``make proof-slot-flush``)
   * - C1
     - A page that starts while a timer-started flush line is running either
       cuts that flush line short or starts its first row at the wrong
       column.
     - serious
     - A row that starts during a timer-started flush slot is paired with
       it: stored with its own column counter behind the slot's reads, and
       the next flush slot's timer runs from that row's start.
     - ``+test=pages``, the page opening during a timed flush
   * - C2
     - A following page with shorter rows, back to back, cuts the last three
       rows of the old page, since its rows come faster than the old rows
       can be output.
     - serious
     - Flush slots keep the old row length. A row that arrives while a flush
       slot that already carries a row is busy is ignored with
       ``FLUSH_CONFLICT``, and a wider following page is cut to the old
       length with the same flag.
     - ``+test=pages``, the shorter and the wider following page
   * - C3
     - Scaling each correlation product by 1/512 turns a faint +15/-15 screen
       into all-zero tile sums, so such a tile is never classified.
     - serious
     - The products of a tile's row are added at full width and scaled and
       rounded once before joining the 16-bit tile sum.
     - the faint screen in ``+test=screens`` and the reference model's tests
   * - C4
     - An SPI write made while PCLK is stopped with the handshake idle is
       held and lands seconds later without an overrun.
     - serious
     - A probe toggle is sent to PCLK in the command byte, and a request is
       issued only if the probe has come back; otherwise it is dropped with
       ``OVERRUN``.
     - ``+test=spi``, PCLK stopped with the handshake idle
   * - C5
     - A falling-edge MISO flop last in its chain, right behind a
       rising-edge flop, takes that flop's new value, so one captured bit is
       never shifted out.
     - serious
     - One extra rising-edge scan flop is stitched between the last
       rising-edge flop and the MISO flop.
     - the scan shift simulation of every chain
   * - S1
     - In capture PCLK times the video, SPI and scan inputs and the MISO
       flop together. An early PCLK branch that reaches the video input
       registers at 0.8 to 1.7 ns at the slow corner, against 3.0 to 3.3 ns
       for the group trees, spreads the port registers by 1.3 to 2.8 ns
       against sign-off's port skew limit of 0.5 ns.
     - serious
     - No early branch. The input registers are placed beside the west pads
       on the west group's balanced tree, with the hold delay on the input
       path, which the balance stage trims on the extracted wires
       (``runs/balance-stage.rst``). The PCLK port skew in capture is a
       budget of the 110 MHz grade.
     - sign-off ``clocks`` at both grades in every mode and corner, and the
       port skew of each corner in the timing report (release run of 2.1, ``runs/release-2.1.rst``)
   * - S2
     - A video-out offset of 0.3 ns at the fast corner leaves about 0.04 ns
       of output hold after the pads' 5% variation and the 50 ps
       uncertainty, and the spread of the port registers and sign-off's
       capacitance scale at the fast corner take more than that.
     - minor
     - The output registers are placed beside the east pads, ``vout_clk``
       leaves from the tree level above them, and delay cells on the data
       are to give at least 0.45 ns at the fast corner. On the release
       layout of 2.3 the timing report reads a least offset of 0.298 ns at
       the fast corner (``vout_valid``), with output hold still met, and
       the slow-corner range of 1.1 to 1.5 ns is not met either (row S4).
     - output hold of ``vout_*`` at the fast corner in sign-off and through
       the views, and the offset of each corner in the timing report
       (release run of 2.1, ``runs/release-2.1.rst``; ``runs/io-registers.rst``)
   * - S3
     - At 9.0909 ns the budget table's 1.5 ns of wire for the SRAM capture
       registers and 9 ns of logic in the diffusion loop miss by up to
       0.88 ns.
     - minor
     - The SRAM capture registers take the macro's read data with at most
       0.6 ns of wire, and the diffusion loop keeps about 8.2 ns of logic in
       one cycle. The classifier's two worst register paths are cut in the
       RTL at their cause.
     - the worst SRAM read and diffusion loop paths at the slow corner in
       the timing report by group, and sign-off ``slack`` at 110 MHz
       (release run of 2.1, ``runs/release-2.1.rst``; ``runs/synthesis.rst``)
   * - S4
     - The 16 mA output pad falls about 0.3 ns sooner than it rises into the
       10 pF board load at the fast corner, so the falling data edge is the
       one held against the rising ``vout_clk`` edge, and the pads do not
       cancel as the offset budget assumes. The delay cells that give
       0.45 ns at the fast corner take about 2.5 times their fast delay at
       the slow corner, which puts the slow offset near 2.4 ns, outside
       1.1 to 1.5 ns.
     - minor
     - None yet. Both offsets stay an open item with their figures from
       the release run of 2.3: at the slow corner the largest is 2.639 ns
       (``vout_psync``, target 1.1 to 1.5 ns), and at the fast corner the
       least is 0.298 ns (``vout_valid``, target at least 0.45 ns), by the
       timing report's measure, which counts the 5% OCV. Output hold of
       ``vout_*`` is met at the fast corner (+0.253 ns through the views at
       110 MHz), and output setup at the slow corner keeps +1.185 ns at
       110 MHz instead of 1.8 to 2.3 ns.
     - output setup of ``vout_*`` at the slow corner and the offset of each
       corner in the timing report (release run of 2.3, ``runs/release-2.3.rst``)
   * - T1
     - The antenna stage removes every core cell that drives nothing, in
       rounds until none is left. With open outputs, 12 of the 16 gates of
       every group go in the first round and the ``tiehi`` in the second, so
       about 1,300 spares vanish after routing while every later check
       passes.
     - serious
     - Every stage that removes cells leaves the spares and their ties
       alone, and the final stage counts the spares by kind and stops on
       any shortfall.
     - the final stage's count by kind and the floorplan check's spare
       groups on the routed layout, and its bad case of a layout without
       spares (``make check-spares-bad``, ``make floorplan-check-bad``),
       in the release run of 2.1 (``runs/release-2.1.rst``)
   * - T2
     - One ``tiehi`` and one ``tielo`` tie the group's 25 inputs, so one tie
       drives 13 to 25 pins against the kit's fanout limit of 8 in
       sign-off's electrical check, or repair buffers the tie nets and the
       buffers then drive the spares.
     - serious
     - Four ties per group (three ``tielo``, one ``tiehi``), at most 8 loads
       each. 18 cells and about 290 um2 a group.
     - sign-off ``electrical`` at both grades and the floorplan check's tie
       loads (4 to 8 a tie), in the release run of 2.1
       (``runs/release-2.1.rst``)
   * - T3
     - Spare flops placed by area and hung on the nearest tree give about
       88, 26, 26 and 52 flops to the four stripes, which are cut by flop
       count, so the stitch stage stops on a count mismatch or the chains
       differ by about 30 bits.
     - serious
     - The groups are inserted in the global placement stage before the
       stripes are cut, so the spare flops are counted and assigned like
       any other flop.
     - the chain lengths (1,208 to 1,209 flops before the retiming flop) and the scan shift and
       capture simulation of every chain, each spare flop capturing 0
       (``make check-scan``), in the release run of 2.1
       (``runs/release-2.1.rst``)
   * - T4
     - Setting the repair margin before routing from the
       placement-to-routed difference takes back margin that capture-mode
       setup relies on: without the margin a path into ``ack_rdata`` read
       +0.004 ns at placement, +0.296 ns routed in the flow and -0.076 ns
       at sign-off.
     - serious
     - The 0.3 ns margin stays. Buffers come out only where sign-off slack
       in every mode, capture included, allows it.
     - capture-mode sign-off ``slack`` at both grades and corners, in the
       release run of 2.1 (``runs/release-2.1.rst``)
   * - T5
     - The plan had the west groups early. The routed east groups arrive
       0.36 ns early, because the estimates read the trunk later further
       east and the tree stage gave the west groups 5 to 7 delay stages.
       The area was also low (113 groups and 0.031 mm2 on 4.5 mm2 of free
       core).
     - minor
     - Direction and figures corrected. The trunk's nets keep to Metal4 and
       Metal5, where the router lays them, so every estimate before routing
       prices them there; the insertion should fall to about 2.8 ns, and
       the MISO capture clock is timed again.
     - the trunk estimate record (``runs/trunk-price.rst``) and the
       insertion and group skew of the clock check, in the release run of
       2.1 (``runs/release-2.1.rst``)
   * - U1
     - Under the old flush rule a page of one row queued three flush slots,
       two of them timed but empty, and at most two pages could wait. A page
       cut after one row behind a waiting page left five slots for the next
       page's rows 0 to 2, so its output rows 0 and 1 were never produced,
       and the RTL dropped the queue entry of a page that closed behind two
       others, both without a status bit.
     - serious
     - A page has a flush slot only for each of its own last rows, so at
       most three slots of at most three pages wait and rows 0 to 2 of every
       page carry them. The queue holds three pages, each entry with the
       index of its next slot, and the line SRAMs hold every row that a
       waiting slot reads (specification, Flush queue, and the plan).
     - ``+test=shortpages`` (a page of one row between a waiting page and
       the next, three slots of two and of three pages waiting, and pages
       of one and two rows ended and cut in every order behind a waiting
       page), ``+test=queue`` and ``+test=pages``, and the reference model's
       checks of random chains of short pages
   * - U2
     - An echo that came back after the last SCLK edge of a frame (a frame
       cut after bit 0, or one whose PCLK stopped) was seen only at bit 2 of
       the next frame, which then sent no probe and issued its request with
       PCLK stopped.
     - serious
     - Each frame sends its own probe at its first edge that sees the last
       one back, and a request is issued only when that probe has returned
       (interface specification, Register crossing).
     - ``+test=probe``: writes and reads with PCLK stopped after a cut frame
       and after PCLK ran between frames, and the requests that must still
       be issued after a cut frame, after a restart and with PCLK starting
       inside the frame
   * - U3
     - ``OVERRUN`` was cleared at bit 0, so a frame cut before bit 2 cleared
       a dropped request that the host never saw.
     - minor
     - ``OVERRUN`` is cleared at the rising edge of bit 2, where the host
       samples it.
     - ``+test=probe``, frames cut after bit 0 and after bit 1
   * - U4
     - A ``BIST_START`` landing at the last busy edge of a running BIST was
       taken by the BIST one cycle later in its idle state, so a second BIST
       held the video in reset for another 10,256 cycles.
     - minor
     - The register file judges the start against the BIST as it runs at
       the landing edge.
     - ``+test=bist``, second starts landing at ``s + 10254``,
       ``s + 10255`` and ``s + 10256``
   * - U5
     - ``PAGE_ACTIVE``, and with it ``irq``, read 0 for one cycle when a
       page's first row started just as the last flush slot ended.
     - minor
     - The row that opens a page counts as active from its first cycle.
     - ``+test=shortpages``, after pages of one row, two rows and a cut,
       with the new page on time and one or two cycles early
   * - U6
     - The SPI inputs were timed from the rising SCLK edge, so sign-off
       gave them 57 ns to spare where a mode 0 host leaves 7 ns, and asked
       for hold against an edge at which the host never changes them.
     - minor
     - ``spi_cs_n`` and ``spi_mosi`` count their 0 to 40 ns from the
       falling edge, in the functional and BIST constraints and in the
       hand-off constraints, whose check fails on another edge.
     - sign-off ``slack`` and ``sdc`` at both grades, and ``make
       check-views``
   * - U7
     - The crossing from ``rst_n`` into the SPI was waived because SCLK was
       taken to be idle when the reset ends, which the bring-up rules
       contradict, and the waiver covered every SPI register.
     - minor
     - The waiver gives the frame reset as the reason and names the
       registers that it covers, so that any other SPI register that
       ``rst_n`` reaches fails the crossings check.
     - sign-off ``crossings`` at both grades
   * - V1
     - The timing-driven global placement put a pair of inverters between
       each video output register and its pad, so the place stage's hold on
       the register's own net missed the pad net. The setup repair stripped
       the pairs from five outputs but not from ``vout_valid``, which kept
       three cells ahead of its delay cells, and its output setup at
       110 MHz through the views fell to +0.417 ns.
     - minor
     - The nets from the output registers to their pads are held through
       global placement as well, and the stage stops if a register does
       not drive its pad directly. Every output then gets the same three
       delay cells from the clock tree stage.
     - the floorplan check on the placed layout (at most one cell between
       an output register and its pad), which continuous integration runs,
       and the video out slack through the views (``make check-views``)
   * - V2
     - Capture mode was repaired for hold but not for setup. At 110 MHz
       the SPI frame reset from ``spi_cs_n`` must reach the falling-edge
       MISO flop's reset within half a period, over a route of about
       800 um, and a new placement missed that recovery check by 0.014 ns.
     - minor
     - The capture stage repairs setup and recovery before hold, with
       0.1 ns of margin for the extraction's distance from sign-off.
     - sign-off ``slack`` at 110 MHz, capture mode, slow corner
   * - W1
     - The core ring had its two 10 um TopMetal2 lines 3 um apart along the
       north and south sides, and the last TopMetal2 strap 4.1 um from the
       inner north ring. The kit's rule TM2.bR asks for 5.0 um beside a
       line wider than 5.0 um over a run of more than 50 um. Sign-off's DRC
       leaves the kit's extra rules out on this die, and the kit's deck
       for the rule reports neither case.
     - serious
     - The rings lie 5 um apart and the inner ring 6 um off the core, which
       keeps it 6.1 um from the last strap.
     - ``make check-wide-space`` on the final GDS, in ``make checks``
       (three markers on release 2.3, none on release 2.4), and its bad
       case in ``make checks-bad``
   * - W2
     - An error row write of the rescreen that meets an error row read goes
       one cycle late with the delay line shifted by one. That happens only
       when rows follow each other at a gap of 17 cycles or less, and no
       case of the testbench had such a gap, so a late write that lost the
       error of its word's last pixel passed every run.
     - minor
     - The ``row_gaps`` case streams rows of 96 and 100 pixels at every
       gap from 0 to 18 cycles. The main testbench is locked, so a second
       testbench streams it.
     - ``make bench-stream`` and the sign-off fault that plants the lost
       pixel, which must make it fail; the second testbench also counts
       for the mutant and coverage checks
