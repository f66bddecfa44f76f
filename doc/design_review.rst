Neva-FEP design review
======================

The plan was reviewed twice before design work began, each time
independently of its authors. Each finding below is a case that was worked
through the plan and shown to fail, and the design was changed as stated.
R1 to R9 come from the first review, S1 to S5 from the second. C1 to C9
come from a read of the first signed-off layout's documents and records,
before the release. They changed no RTL. E1 to E5 come from an independent
review of the plan for release 1.1, made before that change was built, and
F1 to F5 from an independent review of the plan for release 2.0, made
before its RTL was changed (Neva-FEP specification, section Releases),
G1 to G3 from an independent review of the plan for the 140 MHz grade
of release 2.1, and H1 to H5 from an independent review of the plan for
the timed simulations of release 2.1.2. Each F and G finding was checked against the project's
files, the kit's SRAM Liberty and the sign-off command's help before the
plan was changed.

Bench runs are named by their ``+test`` value. Results of R1 to E5 are
those of release 1.1: every bench run passes in Verilator and in the
four-state simulator, and the layout results are from the sign-off runs
of 1.1 (run record Sign-off runs, section Release 1.1). Results of F1 to
F5 are from the 2.0 RTL and the recorded sign-off run of the 2.0 layout,
and those of G1 to G3 from the 2.1 RTL and layout and its recorded
sign-off runs at both grades. Results of H1 to H5 are from the timed runs
of the 2.1 layout (run record Timed simulations of release 2.1.2). The
result of S5 is from the 2.3 layout and its recorded sign-off runs at both
grades, and the check hold-off of F5 from the lane and ``evt_tx`` benches
of 2.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Finding
     - Severity
     - Failing case
     - Fix in the design
     - Covered by
   * - R1
     - high
     - A ``reset_sync`` on ``spi_sck`` releases the SPI logic only after
       two ``spi_sck`` edges, and that clock runs only inside a frame. The
       first frame after ``rst_n`` loses its first bits, so its write is
       dropped or lands at the wrong address.
     - The SPI frame logic has no synchronizer. It is cleared while
       ``rst_n`` is low or ``spi_cs_n`` is high and released when
       ``spi_cs_n`` falls, with recovery timed against ``spi_sck``.
       ``rst_n`` must be high before the first frame.
     - Bench ``spi``: write a register in the first frame after ``rst_n``
       and read it back: passes.
   * - R2
     - high
     - The ``reset_sync`` outputs and the ``spi_cs_n`` clear are driven by
       scan flops. A flush pattern that shifts a 0 into a synchronizer
       clears about 7,000 flops in the middle of shift.
     - In test mode every asynchronous clear comes from the ``rst_n`` pad.
       The tester holds ``rst_n`` high during shift.
     - Scan shift simulation of all eight chains with a 0011 pattern on
       the stitched netlist: passes on the placed and the final netlist,
       and fails with a link cut or two links swapped.
   * - R3
     - high
     - BIST started over SPI during the flood raises ``BIST_EN`` while
       lanes and ``evt_tx`` access the SRAMs. March data goes out as
       packets with a good CRC, stale FIFO entries follow, and the bias
       maps are left holding March data.
     - ``mbist`` starts only while the pipeline is in reset and otherwise
       sets ``refused``. ``MEN`` and ``BIST_MEN`` are low one cycle on
       each side of a ``BIST_EN`` change. The host reloads the bias maps
       after BIST.
     - Bench ``bist``: start in mid-packet during the flood (refused, no
       packet changed), then under soft reset (passes), reload, resume and
       compare with the model: passes.
   * - R4
     - high
     - CCD phases and event bytes launched on ``clk`` but budgeted against
       the forwarded clk/4 and clk/2 clocks. The timer pairs the launch
       with a capture edge 8.696 ns later, and the CCD port misses by about
       6 ns.
     - The port registers run on the divided clocks. Generated clocks are
       defined at the mux after the divider and on the output pads. The
       transfers from ``clk`` are synchronous.
     - Placed timing in ``func`` at the slow corner to every
       ``ccd_phase`` and ``evt_data`` port: met in sign-off's ``slack``
       check at both corners.
   * - R5
     - medium
     - A soft reset leaves ``adc_rx`` writing. The read pointer returns to
       0 while the write pointer moves on, and stale or repeated samples
       reach the lanes. A reset in mid-packet also drops ``evt_valid``
       inside a packet.
     - The soft reset reaches ``adc_clk`` through ``reset_sync`` and
       ``adc_rx`` clears its pointer. The read side leaves reset only
       after the acknowledge. ``evt_tx`` takes the reset only at a packet
       boundary.
     - Bench ``resets``: soft reset during streaming, swept over cycle
       offsets and byte positions of a packet: passes for 12 byte positions
       over two seeds (not all 24).
   * - R6
     - medium
     - A 148-clk window catches 17 asynchronous samples in about 9% of
       pixels. At full scale the 20-bit sum wraps, and the reciprocal table
       has no entry for 17.
     - A count stops at 16, and later samples of that tag in the pixel are
       not added.
     - Bench ``processing``: 148-clk and 20-sample windows at full scale
       with the ADC clock off nominal: passes.
   * - R7
     - medium
     - 16 samples take 36.8 ``ccd_clk`` periods. A 37-period pixel gives
       only 6.216 Mpixel/s, and a lane schedule of 73.6 clk falls behind on
       36-period pixels.
     - The sequencer stretches pixels to an average of 36.8 periods. Lanes
       are budgeted for the 36-period pixel, 18 x LANES clk per channel.
     - Bench ``workload``: ``pixel_rate_mpix`` of at least 6.25, and the
       lane overrun assertion in every run: 6.2501 Mpixel/s, no overrun.
   * - R8
     - medium
     - BIST on all 13 SRAMs at 115 MHz draws about 58 mW in the macros
       alone, concentrated on the macro rows, and no IR or current-density
       check covered it.
     - Peak is the largest of flood, scan shift and BIST. IR drop and
       current density are checked on the shift and BIST activity with the
       same limits, the straps and vias over the SRAMs first.
     - IR and current-density runs on the BIST and shift activity beside
       the flood run: drop and current density within the limits for all
       three after the grid fix (estimated activity).
   * - R9
     - medium
     - IR drop and current density stated at the typical corner. The fast
       corner draws 12 to 18% more current, so a grid at 56% at typical
       reaches about 80% at 1.25 times the fast peak.
     - Both are taken at the fast corner, the drop as 1.6% of 1.32 V.
     - Sign-off IR with the fast power corner, and the current-density
       check on the own grid analysis at the fast corner: passes.
   * - S1
     - high
     - A soft reset during a packet clears the event FIFO while ``evt_tx``
       still reads the packet's words from it. The rest of the packet is
       read from cleared pointers.
     - The FIFO pointers are cleared only when ``evt_tx`` reaches the
       packet boundary. A packet starts only when all six of its words are
       committed.
     - Bench ``resets``: soft reset at byte positions of a packet in
       flight, with the CRC and the 24-byte framing of every packet
       checked: passes for 12 of the 24 positions over two seeds.
   * - S2
     - medium
     - A soft reset released in the middle of a frame restarts the row and
       column counters there. The rest of that frame gives events with
       wrong coordinates.
     - The sequencer runs on through the soft reset, and ``ingress``
       discards everything after any reset until the next frame mark.
     - Bench ``resets``: release in mid-frame, and no event reported from
       the cut frame: passes.
   * - S3
     - medium
     - The input of the overscan mean was not defined. Taken after the
       overscan subtraction, it feeds back on itself, and one reading
       oscillates from row to row.
     - The mean is taken over the differences before bias or overscan
       subtraction, and is 0 for the first row of a frame. Bias maps hold
       no common offset.
     - Bench ``processing``: a constant offset in every pixel, overscan
       included, gives the same result in every row after the first:
       passes, and ``marks`` checks a frame mark right after the last
       pixel.
   * - S4
     - high
     - The host could release the soft reset or write a bias map while
       BIST runs. The pipeline would then read March data, or the write
       would be lost under BIST.
     - The pipeline is held in reset while BIST runs, whatever
       ``soft_reset`` says. Bias accesses during BIST are refused and set
       ``refused``.
     - Bench ``bist``: release the soft reset and access a bias map during
       BIST: passes.
   * - S5
     - medium
     - The ``bist`` timing mode set ``BIST_EN`` to a constant, so the paths
       from ``mbist`` to the SRAMs' BIST pins were never timed at 115 MHz.
       With it free, ``BIST_EN`` itself stays untimed, because the macro
       views give that pin no check.
     - The ``bist`` mode sets no value on ``BIST_EN``, so those paths are
       timed at both corners. The path to the 14 ``BIST_EN`` pins has its
       own maximum delay in ``bist``, one clk period less 1 ns, so that a
       change arrives within the guard cycle of ``mbist``.
     - Sign-off timing in ``bist`` mode at the slow and fast corners and
       both grades, with every ``BIST_EN`` path timed: met.
   * - C1
     - medium
     - The own IR drop and current density checks gave every net one
       guessed toggle rate, so none of the flood, shift and BIST figures
       was measured, and the flood power (100.3 mW) was far from
       sign-off's.
     - Activity comes from zero-delay simulations of the final netlist
       (flood window of ``workload``, scan shift with random fill and
       flush, a whole March pass of ``bist``), SRAM power from the
       simulated access counts. A missing activity file fails the check.
     - ``make check-power-grid`` in the release run: every rail and layer
       within its limit (run record Power grid, release figures in the
       README).
   * - C2
     - medium
     - The kit's extra DRC rules had never run to the end on any layout.
     - None needed: the rules were run to completion with the main rules.
     - Run record The kit's extra DRC rules: 0 markers counted on the
       layout before the spare cells and on the release layout.
   * - C3
     - medium
     - Three mutants survived: two in BIST compare logic, which only a
       failing memory reaches, and one in the test-mode reset bypass,
       which no run drove.
     - None in the design. The bench's own SRAM models can plant a stuck
       bit in one macro during one BIST pass.
     - Bench ``bist_faults`` (a line buffer, a bias map and the FIFO in
       turn, exactly that macro's result bit set) and ``test_mode``:
       pass. Mutants: 29 of 30 and 19 of 20 caught. Survivors 14
       (test-mode reset of the ADC domain, seen only with ``test_mode``
       and ``rst_n`` both high) and 97 (an ingress tag moment that the
       guard times hide) are listed in the verification plan.
   * - C4
     - low
     - The soft-reset sweep covered 12 of the 24 byte positions of a
       packet, and no reset met each cycle of a transfer between clocks.
     - None in the design.
     - Bench ``resets``: all 24 byte positions, and resets at every cycle
       of the ingress, SPI request and reset acknowledge transfers, at
       their minimum length, alone and together, from a random start:
       pass.
   * - C5
     - low
     - Every tagged window held one level, so a mean was exact for any
       count, and a fault in the sum or the count that kept their ratio
       went unseen. ``adc_clk`` ran only slower than nominal.
     - None in the design.
     - Bench windows with differing samples, a lane bench with counts 0
       to 20, full-scale values and a channel change in every cycle
       (``make lane-bench``, in CI), and ``adc_clk`` 0.4% fast
       (``processing`` seed 2) and slow (``marks`` seed 2): pass.
   * - C6
     - medium
     - On the same layout the flow read +0.222 ns of setup slack and
       sign-off +1.041 ns, so the flow's margins rested on nothing
       measured.
     - The flow's extraction counted the pad cells' pad pin metal as wire
       (about 1.5 pF on each port net). It is now taken off, and the ECO
       setup margin is 0.25 ns, above the 0.215 ns by which the flow's
       nominal extraction is optimistic.
     - Run record Timing correlation: flow +1.083 ns against sign-off
       +1.082 ns on the release layout.
   * - C7
     - low
     - Sign-off counted 29,930 excepted endpoints of 75,619 with no table
       of what each exception covers and proves.
     - None in the design.
     - Specification, section Timing exceptions: every exception with
       its modes, endpoint count and proof. The only one inside one
       clock, the scan links, rests on the equivalence proof with
       ``scan_en`` at 0 and the shift mode's hold timing.
   * - C8
     - low
     - The layout had no spare cells, so a late fix would need a new
       base layer set.
     - 45 clusters of NAND, NOR, inverter, mux and flip-flop with their
       ties (315 cells, 1.0%) placed by region.
     - Floorplan, section Spare cells. Sign-off's structure, equivalence
       and placement checks pass with them and ask for no entry.
       Utilization 51.8%.
   * - C9
     - low
     - The BIST result on the final netlist was shown only as a pass, with
       no record of each macro's bit or of a failing one.
     - None in the design.
     - Run record Memory BIST on the final netlist.
   * - E1
     - high
     - A new bench run for the 1.1 change fails sign-off's design and bench
       checks, since the bench already has the twelve runs that sign-off
       allows and may not look at macro pins inside the chip.
     - The existing ``test_mode`` run is extended in the patched bench:
       bias maps loaded, 400 cycles of shift with the ADC pads toggling,
       reset, test mode left, maps read back unchanged.
     - Passes on the 1.1 RTL and on the 1.1 synthesized and final
       netlists (sign-off gatesim); fails on the 1.0 final netlist with
       two of 32 words changed in every map (run record Release 1.1 ECO).
   * - E2
     - high
     - A ``scan_en`` tap chosen by distance alone lands on a net that
       already drives 8 loads, or ahead of the shift hold repair, so
       ``electrical`` or shift hold at the fast corner fails, and no
       buffer may be added.
     - The ECO script chooses each tap by query among ``scan_en`` nets
       with fewer than 8 loads and a late enough arrival. ``bist_men`` is
       gated once at its register, so 15 gates serve 28 pins.
     - Sign-off ``electrical`` (worst fanout 8) and ``slack`` (hold
       +0.121 ns at the fast corner, 1.0: +0.118 ns); the ECO stage's
       table of each tap's loads. No delay inverters were needed.
   * - E3
     - high
     - Incremental routing on the routed database moves neighbouring nets
       and clock trunks on every layer up to TopMetal1, so ``[frozen]
       layers`` fails.
     - Every untouched net is held as special wiring in a scratch session
       from the DEF, and only the changed nets are routed, on Metal2 to
       Metal4.
     - Sign-off ``frozen`` holds Via4 to TopMetal2; the per-layer GDS
       comparison finds only Metal2 to Metal4, Via1 to Via3 and their
       fill changed. 41,993 held nets are byte-identical in the DEF.
   * - E4
     - high
     - The route and ECO stages repair antennas with diodes, and a diode
       on a lengthened enable net is a new cell with front-end layers.
     - The patch inserts no diode. An antenna is fixed by a layer change
       or a nearer spare.
     - Sign-off ``antenna`` and ``frozen`` (no cell added) pass, the
       router's antenna check finds 0, the kit's antenna deck with diodes
       excusing no net finds 0 on the 1.1 GDS, and the mask comparison
       holds every front-end layer equal.
   * - E5
     - medium
     - Sign-off's record check fails for a new configuration name, and
       ``--record`` cannot be combined with ``--release``. The plan also
       timed all three modes at 115 MHz, where shift runs at 40 ns.
     - The 1.1 configuration is recorded once and released in a separate
       run. Modes are stated with their own clocks.
     - The recorded and release runs of ``neva_fep-eco`` (run record
       Sign-off runs).
   * - F1
     - high
     - The bench is locked for 2.0 and already has the twelve runs that
       sign-off allows. A mutant in new enable logic that the bench misses
       cannot get a bench test, an extra bench does not count at a
       release, and a pending row blocks ``--release``.
     - No enable exists for power alone. Each gate's enable is the whole
       load condition of its bank in 1.1, so a mutant of it changes
       function that the 1.1 bench checks. A survivor that needs a better
       test gets that test written out under ``tests/bench_proposals/``,
       for a later bench to take. 2.0 is released only at SIGNOFF PASS.
     - Sign-off ``mutants`` on the 2.0 RTL with the locked bench: 30 of 30
       and 19 of 20. The survivor, number 97 of the control set
       (``read_binary`` of ``ingress`` never reset), shows only when a
       pipeline reset comes with the read index off zero and a frame
       follows at once, which no run of the locked bench does. Its bench
       change is proposed in ``tests/bench_proposals/``: it passes on the
       RTL, fails on the mutant, and sign-off's mutant check on a patched
       copy catches 30 of 30 and 20 of 20. Since the check passes, no
       pending row stands for it (sign-off refuses a row under which
       nothing fails). The bench of 2.1 took the change, with its count
       moved to 649 so that it also catches the mutant at 140 MHz, and
       sign-off's mutant check of ``neva_fep2`` now catches 30 of 30 and
       20 of 20, number 97 by ``flood36`` (run record Sign-off runs,
       section Release 2.0 with the bench of 2.1).
   * - F2
     - high
     - Nothing compared 2.0 with 1.1, since ``equiv`` and ``rtl`` compare
       the 2.0 netlists with the 2.0 RTL. A gate enable that drops one
       load condition, such as ``frame_update`` in the overscan bank's,
       where a frame mark comes without a row mark, corrects the next
       frame's first row with an old mean, and no bench run looks there.
     - The 2.0 RTL is proved equal to the folded 1.1 RTL, with registers
       paired by name, ``scan_en`` and ``test_mode`` at 0 and each clock
       gate read as its bank's enable. No data gating, because holding an
       operand register changes a paired register. A proof without an
       answer fails like a difference.
     - ``make equivalence-1.1`` in CI: three jobs equal, 7,212 registers
       paired, about 15 s. ``make equivalence-1.1-fault``, which drops
       ``frame_update`` from the overscan gate's enable in a copy, ends not
       equivalent, as it must. The comparison rests on synthesis's
       bit-level translation, which only the two jobs within a release tie
       back to the references.
   * - F3
     - medium
     - Flood power comes from the ``[power]`` workload and window, which sat
       in the unlocked configuration. Another window or workload would
       move the one figure that judges the respin.
     - The workload ``test=workload`` and the window from
       ``flood_start_ns`` to ``flood_end_ns`` are in the locked limits of
       ``neva_fep2`` with the goal ``power_mw`` of at most 57.5, and an
       included file cannot be overridden. The bench is locked, so the
       workload run's plusargs stay those of 1.1.
     - Sign-off ``power`` and ``goals`` of ``neva_fep2`` on the 2.0 layout
       (run records Sign-off runs, section Release 2.0, and Power of
       release 2.0).
   * - F4
     - medium
     - The run record Power grid states that the project's power-grid
       check gives every clock pin the clock definitions' activity. The
       nets below about 3,000 newly gated flops would then count at full
       rate, the comparison of 1.1 and 2.0
       would show no clock saving, and the check could not tell when shift
       becomes the peak.
     - The check walks below every clock gate and fails if a pin there
       lacks simulated activity. It prints its clock network as sign-off
       groups it and compares it with sign-off's for the flood within 8%
       (the nominal extraction against sign-off's 0.88 capacitance scale at
       the fast corner explains up to 6.5%). It names the peak only after
       that comparison, and fails if it cannot compare.
     - ``make check-power-grid`` on the 1.1 layout: the activity below the
       68 gates was already simulated, no figure moved, clock network 4.0%
       above sign-off's, and seen to fail at 30% with sign-off's clock
       power scaled by 0.8 (run record Power of release 1.1 by group, unit
       and enable bank). On the 2.0 layout: clock network 7.08 mW against
       sign-off's 6.80 mW (+4.2%), and scan shift named the peak (29.82
       mW against 21.73 mW in the flood), drops at most 0.59% (run record
       Power of release 2.0). With the SRAMs' bus pins counted, the run
       of the 2.1 bench names shift the peak at 31.58 mW against 21.79 mW,
       drops at most 0.62%.
   * - F5
     - medium
     - The plan asked every new gate to be open in shift and in capture,
       with its test enable on ``scan_en``, which is 0 in capture. Tying
       the test enable to ``test_mode`` instead would load every bank on
       every capture and leave the new enable logic untested by scan.
     - All 162 gates have their test enable on ``scan_en``, so each is open
       in shift and follows its enable in capture. None uses ``test_mode``,
       so no list of exceptions is needed. ``event_pending`` keeps its mux,
       and the fetch check of ``evt_tx``, like the lane's checks, is off
       from the first shift edge until the next reset, because the open
       gates change what the RTL does in shift and a capture starts from
       the shifted state.
     - ``make scan-sim-final``: one capture through the gates with the
       enables computed from the loaded chain bits, in which every closed
       gate's bank must hold, and a copy with one closed gate's test
       enable tied high, which must fail. On the 1.1 final netlist 61 of
       68 gates closed and 2,592 flops were checked. On the 2.0 final
       netlist 138 of 162 gates closed, 4,779 flops held (2,259 of them
       with other data at D), and the copy with the test enable of
       ``u_pixel_gate`` tied high failed with 127 hold errors (run record
       Sign-off runs, section Release 2.0). The lane and ``evt_tx`` benches
       take captures between shifts and pass, and on copies with the
       checks held off only while ``scan_en`` is 1 every seed stops at a
       capture (``make lane-bench-capture-fault``,
       ``evt-tx-bench-fault``).
   * - G1
     - high
     - The plan for 140 MHz moved the clock of each SRAM class early by
       useful skew on "the 13 macro clock pins". Each port also has a BIST
       clock pin, which the kit's Liberty does not time, so with the offset
       on the functional pin alone BIST reads would arrive 0.3 to 0.5 ns
       late at the read flops while timing and the zero-delay BIST
       simulation pass.
     - Both clock pins of every macro port, and both ports of the FIFO,
       hang on one buffer of the macro's own branch, which clocks it early
       by its class's offset (Neva-FEP floorplan, section SRAM clock
       offsets). The project's clock report compares the functional and
       BIST arrivals of every port at the slow and fast corners and fails
       above 20 ps.
     - Clock report of the 2.1 layout: all 14 ports 0.0 ps apart at both
       corners (at most 0.1 ps), offsets 0.537 to 0.743 ns at the slow
       corner. ``make check-clocks-fault``, with the ``A_BIST_CLK`` of
       ``u_core.g_bias[1].u_bias.u_ram.u_ram`` left on a leaf of the
       register tree, fails that port alone at 681.0 ps (slow) and
       274.0 ps (fast). Sign-off's ``bist`` mode times ``mbist`` into the
       BIST pins against the early clock: +1.112 ns setup at 140 MHz.
       BIST and ``bist_faults`` pass on the final netlist at both grades
       (``gatesim`` of ``neva_fep2`` and ``neva_fep140``, run record
       Sign-off runs, section Release 2.1, recorded runs).
   * - G2
     - medium
     - At a core period of 7.1429 ns four periods exceed the ``ccd_clk``
       limit of 28.571 ns, and five flood pixels of 224 ``ccd_clk``
       periods take 6,400.04 ns, 6.24996 Mpixel/s, which the bench's four
       decimals print as 6.2500.
     - The 140 MHz grade runs at 7.1427 ns in its design file and its
       constraints, with limits of 7.143, 14.286 and 28.572 ns.
     - ``design_140.json`` at 7.1427 ns (``make check-design-140``, in
       CI); the bench at 7.1427 ns: all 12 runs pass, 6.2501 Mpixel/s
       (224 periods in 6,399.86 ns), 48.00 clk a packet; sign-off's
       ``sdc`` and ``goals`` checks of ``neva_fep140`` pass on the 2.1
       layout (6.2501 Mpixel/s, run record Sign-off runs, section Release
       2.1, recorded runs).
   * - G3
     - medium
     - The flood power goal of 63.8 mW was justified by a 1.x board's
       supply. The goal sums core and pads, and at 140 MHz the event and
       CCD pads alone draw about 32 mW against 26 mW, so the fast grade
       draws about a fifth more I/O supply current than 1.x while the sum
       still passes.
     - The goal stays at 63.8 mW in all and bounds only the sum, and the
       claim about 1.x boards is dropped. The integration notes give
       flood and BIST power per supply for each grade and say that the
       fast grade draws more IOVDD current than a 1.x board was sized for.
     - Sign-off ``power`` and ``goals`` of both levels on the 2.1 layout:
       48.17 mW at 115 MHz and 56.84 mW at 140 MHz; the own grid
       check at 1.25 times the peak of each grade (BIST), run record Power
       of release 2.1; integration notes, section Supplies and pads.
   * - H1
     - high
     - The kit's SRAM Liberty times ``A_DOUT`` and ``B_DOUT`` from
       ``A_CLK`` and ``B_CLK`` only, and its model also has a read path
       from ``A_BIST_CLK`` and ``B_BIST_CLK`` at a default of 1.0 ns. An
       SDF written from the Liberty leaves that path at 1.0 ns. Both clock
       pins of a port are on one net, so every macro would read out in
       1.0 ns instead of 6.4 to 6.9 ns, in function mode too, and the SRAM
       read class would never be simulated while the annotation passes.
     - ``scripts/sdf_edit.py`` adds to each macro port a read path from
       its BIST clock pin with the values of its functional pin, and the
       annotation check fails on any path or check of a kit model at its
       default and on any SRAM entry that differs from the model's specify
       block.
     - ``make check-annotation`` on the three SDF files: 64 paths and 610
       checks a single-port macro, 128 and 1,220 the FIFO, all applied.
       ``make check-annotation-fault`` (one read path row left out) fails
       with 12 path rows at their default. ``make timed-bist-fault`` at
       6.22 ns fails at 109 read data capture flops and nowhere else.
   * - H2
     - high
     - ``u_ingress`` loads ``out_sample``, ``out_channel`` and ``out_tag``
       from the FIFO head every clk cycle. With the FIFO empty the head is
       the entry that adc_clk is writing, so these 21 flops sample
       changing data, and under a rule that exempts only synchronizers
       every run with ADC traffic would fail.
     - Capture flops of a data crossing may be exempt, each with an
       assertion in the run that the value is unused in that cycle: the
       run's monitor requires ``out_sample_valid`` low after every sample
       of changing data.
     - The timed ``bist`` and ``workload`` runs pass with the monitor on
       (8 samples of changing data in the 115 MHz ``bist`` run at the slow
       corner). ``make timed-ingress-fault``, with ``out_sample_valid``
       forced high after the first such sample, fails the monitor.
   * - H3
     - high
     - Both flops of every ``reset_sync`` take the asynchronous reset and
       have recovery and removal checks, and the plan exempted only the
       first. The soft reset releases ``u_adc_reset`` asynchronously to
       adc_clk, and ``rst_n`` can be released at any phase, so the second
       flop can violate and its domain would fail.
     - Recovery and removal are exempt on both flops of every
       ``reset_sync``; their data checks stay on.
     - ``make reset-timed``: the release of ``rst_n`` and of the soft
       reset swept over a clk and an adc_clk period in 50 ps steps, at
       both grades and corners: no X on any output or register after 543
       to 574 releases a run, and no violation outside the list. A copy
       with the clk ``reset_sync`` bypassed fails on recovery at clk-domain
       registers (run record Timed simulations of release 2.1.2, section
       Reset release).
   * - H4
     - medium
     - With the kit's SRAM models the scan flush fails, because the kit's
       core reads X until its first read and shift never reads, so capture
       loads X into the ``dout`` flops. The scan bench's count of SRAM
       enable edges skips only the time step in which ``scan_en`` rises,
       and with delays the gated enables fall 1 to 3 ns later.
     - The scan row keeps the bench's SRAM stand-ins, and SRAM timing in
       shift is stated as not covered. The bench waits out the largest
       annotated delay from ``scan_en`` to the SRAM enable pins before it
       counts.
     - ``make scan-timed``: flush and gated capture at both corners, with
       a second capture edge at each grade's period, pass with no timing
       violation; the bench waits 9.25 ns (slow) and 3.81 ns (fast) from
       ``scan_en``, the largest delay to an SRAM enable pin in the SDF, and
       counting without the wait gives 21 edges. The fault copy fails in
       all four runs (run record Timed scan flush and gated capture).
   * - H5
     - medium
     - The Liberty conditions the ``A_BM`` and ``A_BIST_BM`` checks on
       ``A_RW_ACCESS`` where the model uses ``A_W_ACCESS``, and gives one
       condition to both ends of a check where the model conditions the
       clock end only. An SDF writer that copies the Liberty's condition
       to both ends leaves every conditioned check of the 13 macros
       unmatched.
     - The edit script writes each condition on the clock end as the
       model has it, by the table of rewrites in the run record; the
       kit's files are never copied or edited.
     - This router writes no condition into the SRAM checks, so the
       simulator applies them all either way, and the annotation check's
       comparison with the specify block is what holds the conditions: a
       trial SDF without the ``DIN``/``BM`` condition row failed it on the
       12 single-port macros while the simulator applied all 132,591
       checks.
