Nephrite-PE design review
=========================

The plan was reviewed before design work by reading it against the requirements alone and working concrete
cases through it. Each finding below was shown with a failing case, and the plan was changed before the RTL was
written. A second reading of the plan added the cases marked S1 to S5. The change to interlocked issue came from
S1, and the plan as changed during design was read again against the requirements alone, which gave T1 to T15.
The plan for release 1.1 (lanes placed as units, pins by plan) was reviewed in the same way, which gave R17 to
R20, and the reading of release 1.0's layout against the region table gave L1 to L3. The plan for release 1.2
(macro clocks gated by access) gave R21 to R25, and two readings of release 1.1 that disagreed with sign-off gave
C1 and C2.
The last column names the bench run (``test=NAME``), project script or flow run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - c0 = t0 - t1 with t0 = 0.2p, t1 = 1.6p gives -1.4p, and one correction by p still leaves 2^384 - 0.4p
     - serious
     - Stored values lie in [0, 2p), the adder corrects by 2p, and a separate reduce operation gives [0, p) for output
     - model range tests, ``test=arithmetic``
   * - R2
     - a Karatsuba Fp12 multiplication needs about 280 words, and the measured routine was not in the job image
     - serious
     - Budget redrawn around a straight-line routine; the bench measures the image's own routine; the assembler fails over 1,024
     - ``test=workload`` (fp12_mul_cycles), the assembler's report
   * - R3
     - a call to an Fp2 routine changes base 0, and after the return the caller reads the wrong word
     - serious
     - ``SETBASE``, and a call saves the four bases with the return address and counter
     - ``test=sequencer``, model ISS tests
   * - R4
     - ``cfg_rst_n`` alone clears the receiver's copy, and ``irq`` fires for no job
     - serious
     - Receivers follow the sender's toggle without acting while either reset is low
     - ``test=config_reset``, ``test=core_reset``, config port unit test
   * - R5
     - the image-valid flag had no reset, and scan shifting wrote random words
     - serious
     - ``cfg_rst_n`` clears it; macro enables are held low while ``scan_en`` is high
     - four-state reset simulation, ``test=registers``, scan shift simulation
   * - R6
     - ``rst_n`` at beat 10 leaves beats 10 to 18 on the port and shifts later jobs
     - serious
     - The operand phase ends at ``op_last``; missing elements read as zero with an error
     - ``test=framing``
   * - R7
     - an element of 2^384 - 1 overflows the accumulator
     - serious
     - Failed checks give 18 zero beats with ``res_error`` at unchanged latency
     - ``test=operand_checks``
   * - R8
     - six facing pairs need 196 um in a die about 160 um wide
     - serious
     - Copy A's row over copy B's row, three facing pairs each, about 92 by 79 um
     - floorplan check in CI, the to-scale floorplan in the specification
   * - R9
     - interface and scan edges were swapped
     - serious
     - AXI4-Lite, ``irq`` and clocks north, scan south
     - floorplan check in CI (pin sides)
   * - R10
     - the south half was at 72% density before scan and repair
     - serious
     - Microcode pairs in the north corners, lanes around the register file
     - ``make floorplan-check``, which holds every region to at most 0.03 above the core's average density at the first global placement and allows no overflow in the register-file band at global routing. In the flow run of ``9042a17`` the average is 0.652 and the densest region 0.663, and no gcell edge of the band has more wires than tracks (97 edges reach into the router's 25% reserve)
   * - R11
     - the is-one flag cannot be known on beat 1
     - minor
     - ``res_is_one`` and ``res_error`` are valid on the last beat only
     - ``test=operand_checks`` (is-one cases)
   * - R12
     - a write slot tied to the issuing word is lost across a branch or stall
     - minor
     - The destination travels with the operation; issue is interlocked
     - ``test=flow`` (gaps and backpressure)
   * - R13
     - the platform's SRAM models have other ports and OR their writes
     - minor
     - Own models with the Liberty pins and plain writes
     - ``test=arithmetic``, macro pin check in sign-off
   * - R14
     - ``cfg_clk`` divided by two in shift mode is timed at 20 ns
     - minor
     - ``cfg_clk`` is divided by one in shift mode
     - shift-mode timing in sign-off
   * - R15
     - the microcode macro has no write mask
     - minor
     - Staging word, macro write on the fourth part, SLVERR for a partial strobe
     - ``test=registers``
   * - R16
     - 4,000 cells budgeted between synthesis and placement
     - minor
     - 15% growth budgeted; the lane count is decided from real counts
     - synthesis and placement cell counts in the run records
   * - S1
     - BN254 needs its own xi multiplications and its own waits, and two copies of the schedule do not fit 1,024 words
     - serious
     - Predicated words share every routine between curves; interlocked issue replaces assembled wait counts
     - assembler report (image size), ``test=sequencer`` (predicates), full jobs on both curves
   * - S2
     - a job starts on a half-reloaded image
     - serious
     - Any microcode write clears ``IMAGE_VALID``; ``COMMIT`` sets it; writes during a job are refused
     - ``test=registers``
   * - S3
     - ``rst_n`` during a microcode write hangs the AXI port or loses a word silently
     - serious
     - The word write's response waits for the core's answer, which reports a refusal
     - ``test=core_reset``, config port unit test
   * - S4
     - a 20-beat job yields two results and shifts every later result
     - serious
     - ``op_last`` alone delimits jobs; extra beats are dropped and one error result follows
     - ``test=framing``
   * - S5
     - the lane-count rule picks three lanes, which miss the 2,500-cycle limit
     - serious
     - ``LANES`` stays at 4 unless synthesis passes the sign-off capacity of about 110,000 cells
     - synthesis cell count in the run records
   * - S1a
     - interlocked issue: a read in the cycle of a write to the same register
     - serious
     - The busy bit clears in the write cycle, so the earliest read comes one cycle later and sees the new value
     - RTL assertion, ``test=arithmetic``
   * - T1
     - ``rst_n`` falls between the core's answer to a word write and its arrival, so the AXI port hangs or the word is written under SLVERR
     - serious
     - The answer is the core's copy of the request toggle, which follows in reset too, so every request is answered and the port never hangs. A refused answer can still follow a word that reached the store
     - ``test=core_reset`` (``rst_n`` swept across a word write), config port unit test. A word that reaches the store as ``rst_n`` falls is answered SLVERR; the interface gives the outcome (old or new word, ``UCODE_ADDR`` kept) and the rewrite that restores the intended image
   * - T2
     - a·b_i + q_i·p overflows a 384-bit accumulator (415 bits at a = b = 2p-1)
     - serious
     - The accumulator is 417 bits wide in carry-save form
     - lane unit test at 2p-1 operands
   * - T3
     - ``rst_n``, ``cfg_rst_n`` and the reverse handshakes have no boundary budget
     - serious
     - Reset inputs have budgets (340 ps on ``clk``, 680 ps on ``cfg_clk``), and ``cfg_rst_n`` enters ``clk`` through a ``cfg_clk`` register
     - sign-off ``sdc`` and ``constrained`` checks (early run)
   * - T4
     - ``clk`` to ``cfg_clk`` skew at the boundary is neither stated nor timed
     - serious
     - The interface states the skew that the integrator must hold; hold is closed with it after the clock tree
     - sign-off ``slack`` at the fast corner on the routed layout, +8.1 ps (run record "Third whole sign-off run: SIGNOFF PASS")
   * - T5
     - lines are multiplied as full Fp12 values and f is squared by the general routine, about 12% of a job
     - serious
     - Lines are multiplied by ``fp12_mul_line``, which leaves out the line's zero coefficients and takes 13 Fp2 products in place of 18. Both Fp12 multiplications are built from calls of Fp6 routines, which frees the words. f is still squared by the general routine
     - model tests, ``test_fp12_mul_line`` in ``test=image_entries`` (against the model, and faster than ``test_fp12_mul_1``), full-job runs
   * - T6
     - a flop behind a closed lane clock gate misses the synchronous reset
     - serious
     - The lane's gate is open while ``rst_n`` is low
     - lane unit test (resets in flight), four-state reset simulation
   * - T7
     - a one-beat job starts its run 11 cycles later than a full one
     - minor
     - The run starts a fixed 14 cycles after the ``op_last`` handshake
     - ``test=framing``
   * - T8
     - the job latency is not published, and BN254 takes 0.6 of BLS12-381
     - minor
     - The interface gives both latencies, and the ratio comes from the final exponentiation
     - full-job runs
   * - T9
     - the curves differ in more than xi
     - minor
     - The specification names every curve-specific part
     - assembler report
   * - T10
     - an operation with ``LDC`` in one word writes the destination twice
     - minor
     - Such words are not allowed, and the assembler refuses them
     - model assembler tests
   * - T11
     - the lowest free lane takes a second product while others are idle
     - minor
     - None: costs about 0.6% of a BLS12-381 job, modeled by the ISS
     - ISS lane model
   * - T12
     - a refused word write has side effects
     - minor
     - ``UCODE_ADDR`` moves only after a word is written; a refused write leaves ``IMAGE_VALID`` as it was
     - ``test=registers``
   * - T13
     - ``ENTRY`` is sampled at an undefined time
     - minor
     - ``ENTRY`` is taken with the first beat
     - ``test=config_reset``, core smoke test
   * - T14
     - a centred register file overlaps the microcode corners
     - minor
     - The register file stands 10 um below the corners
     - floorplan check in CI
   * - T15
     - the BLS12-381 result is the cube of the standard pairing
     - minor
     - The interface states it; is-one is unchanged
     - model tests against py_ecc
   * - R17
     - an exclusive fence sized from a lane's cells at the first placement shuts out the 2,200 to 3,500 cells that
       repair, hold fixing and the clock tree add for it, and crowds the rest of the core to 0.74 to 0.79
     - serious
     - The layout tool closes a region of any type to cells of no group, so there is no soft region. Where an
       arrangement gives lanes regions, each is sized for release 1.0's routed lane (4,800 um2), and before every
       legalization each added cell joins the group of the cells that it drives. The released layout weighs the
       lanes' nets and has no region
     - floorplan check ``regions`` (region densities, cells outside their region) at the first global placement
       and the global route, run on the fenced trials of the run record "Lanes placed as units"
   * - R18
     - ``op_valid`` at the far end of a 25 um run from its registers adds 8 to 15 ps to the worst setup path
     - minor
     - The pin plan puts the single-bit ``op_`` and ``res_`` pins at the north end of their runs, and the port groups
       were timed at the first placement before the plan was committed
     - port-group slack at the first placement and sign-off's port timing (run record "Release 1.1"), ``make
       port-timing``
   * - R19
     - lanes touching the band leave the adder, crossbar and write logic only the pin channels, and send the
       adder's read and write-back 50 to 60 um beyond the band
     - minor
     - Every arrangement with regions keeps a ring of 8.5 um round the band outside them
     - unit placement pictures and worst paths of the run record "Lanes placed as units"
   * - R20
     - release 1.0's power figures come from two runs, and a 10% wire saving is worth under 1 mW
     - minor
     - Release 1.0's routed databases measured again by the power run of release 1.1, and compared by group
     - power table of the run record "Release 1.1"
   * - L1
     - the flat placement splits every lane: lane 1's accumulator stands over 100 um from its multiplier
     - serious
     - Three arrangements with the lanes held together were judged at placement and global route against the
       flat one. Fences cost 10 to 22% of wire; weighing each lane's own nets three times keeps the wire and puts
       lanes 0, 2 and 3 in one piece, and the flow does that. Lane 1 stays in five pieces
     - ``make lane-spread``, run record "Lanes placed as units"
   * - L2
     - the pin placer sets buses in no index order, at positions that move with every floorplan run
     - serious
     - A committed pin plan, generated from the floorplan's edge spans, which the floorplan reads
     - ``make check-pin-plan``, ``make check-pins`` on the routed and ECO layouts, ``tests/pins``
   * - L3
     - the leakage ECO stopped after 12 rounds with swaps still open to it
     - minor
     - The ECO runs until no cell below RVT has slack over its floor for its swap, or for 200 rounds, and prints
       why it stopped; the bound stopped it, with 63 swaps in its last 100 rounds
     - the ECO's log, run record "Release 1.1"
   * - R21
     - a gate driving the read or write clock pins of a row of six register-file macros needs a buffer after it,
       and its enable then needs about 160 ps more than at the macro pins
     - serious
     - One gate beside each of the 28 macro clock pins, driving that pin alone; every enable listed with its source,
       the cycle in which it is known and its release 1.1 slack at SS before the RTL change (136.6 ps or more), so
       none needed to be registered or computed earlier
     - the enable table of the specification, ``make enable-slack``, the clock-gating checks in sign-off's slack
       check at SS (run record "Release 1.2")
   * - R22
     - the kit's RAM model drives read data unknown on every edge with the enable low, while the project's model
       holds it, so a consumer that reads the word two edges late would see different data under the two
     - minor
     - The specification lists each consumer of macro read data with the edge on which it takes the word; all take
       it on the first edge after the read, and the gated clock gives a macro no edge between accesses
     - the consumer list of the specification; the locked bench at RTL and on the netlists
   * - R23
     - a prediction from the open shares alone gives about 15 mW for the macros, where about 38 mW of their power
       does not depend on the clock pins
     - minor
     - Release 1.1's macro power split by part from sign-off's own power run; only the clock-pin part is scaled
     - ``scripts/macro_power.py``, run records "Macro clock gating: split and prediction" and "Release 1.2"
   * - R24
     - with the macro gates' test enable tied low, the shift constraints would stop the macro clocks and leave 1,512
       macro input pins unclocked
     - minor
     - Each macro gate's test enable is ``scan_en``, so the macro clocks run in shift mode with the macro enables
       held low
     - shift-mode timing in sign-off's slack and constrained checks
   * - R25
     - a gate's enable and its macro's enable pin carry the same signal, so a mutant tying either high changes no
       access
     - minor
     - No change to the design; sign-off's mutant check replaces or sets aside such mutants, and a survivor counts
       against its bar
     - the mutant check of both configurations (run record "Release 1.2")
   * - C1
     - sign-off's worst func hold at FF was scan_in[15] to the SI pin of chain 15's first flop at +4.6 ps, which the
       flow read at +14.0 ps, although the func constraints said that scan data paths were not timed
     - serious
     - The SI pin keeps a setup and hold check with no condition in the kit's views, and the constraints now say so.
       The port budgets' reference register is picked when the SDC is read; the flow read it ahead of any wires
       (6.7 ps of the difference), and its router's extraction reads 8.7% more capacitance than sign-off's (the
       rest). The routes are now extracted as sign-off extracts them, the SDC is read after the SPEF, and hold is
       repaired once more on those wires
     - run record "Timing that agrees with sign-off"
   * - C2
     - the leakage ECO's own timing read lane 1's q_row2 to digit_double path 8 ps above sign-off, so its 20 ps
       setup floor was 12 ps in sign-off
     - minor
     - The ECO times on the same extraction as sign-off, with the constraints read after the wires
     - run record "Timing that agrees with sign-off"
   * - R26
     - synthesis folded the constant revision bits and the zero STATUS bits into config_port's read multiplexer, so
       a resynthesized patched RTL matches nothing in the base and its cones flag a few hundred gates, many of
       types that no cluster holds
     - serious
     - The patch is written at the changed D pins as a function of the base's own nets (29 spare gates and 2 spare
       flops) and mapped onto spare types, used spare flops take the RTL's register names, and equivalence proves
       the patched base equal to the patched RTL before routing
     - ``make equivalence-rev2-patch``, which the route step waits for and which failed on a patch with one wrong
       decode net; sign-off's equivalence of the revision 2 configuration
   * - R27
     - the last result beat is taken in one ``clk`` cycle and ``cfg_clk`` samples every second ``clk`` edge, so a
       capture flop on ``cfg_clk`` misses the update when ``res_ready`` stalls move the handshake
     - serious
     - The flags are captured on ``clk``; spares are bound by type and clock, and only clusters inside config_port's
       own area (the box of its registers) take ``cfg_clk`` flops
     - the revision 2 bench's last beat on each ``clk`` edge of a ``cfg_clk`` period, which fails on flags taken on
       ``cfg_clk``; sign-off's equivalence (clocks)
   * - R28
     - the router moves neighbours and clock trunks even with wires fixed, and no cell may be resized to repair
       what that costs; held layers taken from what the routes left untouched could never fail
     - serious
     - Only the touched nets are routed, every other net is held as special wiring and the routes are spliced back;
       a touched net loses its old wiring, so the patch taps no net that the base routes above M5; the held layers
       (V5 to M9) are set before routing in the configuration's frozen table, which keeps the clock tree; the count
       of rerouted nets is a goal; setup and hold are read again in both modes at both corners
     - sign-off's frozen check and timing of the revision 2 configuration
   * - R29
     - databases are rebuilt and never committed, so a rebuild that legalized one cell differently would carry
       masks that do not fit the released base while the base-layer check still passed
     - serious
     - A digest of the base (every instance's master, origin and orientation, the fill and the spare map) is
       committed with its generator, and the ECO stops when its start differs; the base is built twice
     - ``scripts/base_digest.py --check`` at the start of the ECO, seen to fail on a moved cell in its tests; four
       builds of the base with one digest (run records "Spare cells and revision 2" and "Release 1.3")
   * - R30
     - the cluster holds 24 cells, not 26; only 26 to 33 of the 54 grid points clear the macros, halos and
       channels; cells round the register file and in the pin channels lie 30 to 60 um from a cluster; clusters
       in a lane's region are moved out unless they join its group
     - minor
     - The figures are corrected, gate-only clusters stand at the ends of the register-file pin channels, points on
       a microcode macro move beside it, the reach is reported by the project's script, and a cluster in a lane's
       region joins its group (the flow gives the lanes no region today)
     - ``make spare-map`` and the spare map in the specification
