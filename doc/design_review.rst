Nephrite-PE design review
=========================

The plan was reviewed before design work by reading it against the requirements alone and working concrete
cases through it. Each finding below was shown with a failing case, and the plan was changed before the RTL was
written. A second reading of the plan added the cases marked S1 to S5. The change to interlocked issue came from
S1 and was reviewed the same way. Coverage names the bench run (``test=NAME``), project script or flow run that
shows the fix.

======= ========================================== ========== ============================================ ==========================================
Finding Failing case                               Severity   Fix                                          Covered by
======= ========================================== ========== ============================================ ==========================================
R1      c0 = t0 - t1 with t0 = 0.2p, t1 = 1.6p     serious    Stored values lie in [0, 2p), the adder       model range tests, ``test=arith``
        gives -1.4p, and one correction by p                  corrects by 2p, and a separate reduce
        still leaves 2^384 - 0.4p                             operation gives [0, p) for output
R2      a Karatsuba Fp12 multiplication needs      serious    Budget redrawn around a straight-line          ``test=workload`` (fp12_mul_cycles),
        about 280 words, and the measured routine             routine; the bench measures the image's        the assembler's report
        was not in the job image                              own routine; the assembler fails over 1,024
R3      a call to an Fp2 routine changes base 0,   serious    ``SETBASE``, and a call saves the four bases   ``test=control``, model ISS tests
        and after the return the caller reads the            with the return address and counter
        wrong word
R4      ``cfg_rst_n`` alone clears the receiver's  serious    Receivers follow the sender's toggle without   ``test=reset_cfg``, ``test=reset_core``,
        copy, and ``irq`` fires for no job                    acting while either reset is low               config port unit test
R5      the image-valid flag had no reset, and     serious    ``cfg_rst_n`` clears it; macro enables are     four-state reset simulation,
        scan shifting wrote random words                      held low while ``scan_en`` is high             ``test=axi``, scan shift simulation
R6      ``rst_n`` at beat 10 leaves beats 10 to    serious    The operand phase ends at ``op_last``;         ``test=framing``
        18 on the port and shifts later jobs                  missing elements read as zero with an error
R7      an element of 2^384 - 1 overflows the      serious    Failed checks give 18 zero beats with          ``test=checks``
        accumulator                                           ``res_error`` at unchanged latency
R8      six facing pairs need 196 um in a die      serious    Copy A's row over copy B's row, three facing   floorplan check in CI, the to-scale
        about 160 um wide                                     pairs each, about 92 by 79 um                  floorplan in the specification
R9      interface and scan edges were swapped      serious    AXI4-Lite, ``irq`` and clocks north, scan     floorplan check in CI (pin sides)
                                                              south
R10     the south half was at 72% density before   serious    Microcode pairs in the north corners, lanes   region densities at the first placement
        scan and repair                                       around the register file
R11     the is-one flag cannot be known on beat 1  minor      ``res_is_one`` and ``res_error`` are valid on  ``test=result``
                                                              the last beat only
R12     a write slot tied to the issuing word is   minor      The destination travels with the operation;    ``test=result`` (gaps and backpressure)
        lost across a branch or stall                         issue is interlocked
R13     the platform's SRAM models have other      minor      Own models with the Liberty pins and plain     ``test=arith``, macro pin check in sign-off
        ports and OR their writes                             writes
R14     ``cfg_clk`` divided by two in shift mode   minor      ``cfg_clk`` is divided by one in shift mode    shift-mode timing in sign-off
        is timed at 20 ns
R15     the microcode macro has no write mask      minor      Staging word, macro write on the fourth part,  ``test=axi``
                                                              SLVERR for a partial strobe
R16     4,000 cells budgeted between synthesis     minor      15% growth budgeted; the lane count is        synthesis and placement cell counts in
        and placement                                         decided from real counts                       the run records
S1      BN254 needs its own xi multiplications     serious    Predicated words share every routine between   assembler report (image size), ``test=control``
        and its own waits, and two copies of the              curves; interlocked issue replaces assembled    (predicates), full jobs on both curves
        schedule do not fit 1,024 words                       wait counts
S2      a job starts on a half-reloaded image      serious    Any microcode write clears ``IMAGE_VALID``;    ``test=axi``
                                                              ``COMMIT`` sets it; writes during a job are
                                                              refused
S3      ``rst_n`` during a microcode write hangs   serious    The word write's response waits for the        ``test=reset_core``, config port unit test
        the AXI port or loses a word silently                 core's answer, which reports a refusal
S4      a 20-beat job yields two results and       serious    ``op_last`` alone delimits jobs; extra beats   ``test=framing``
        shifts every later result                             are dropped and one error result follows
S5      the lane-count rule picks three lanes,     serious    ``LANES`` stays at 4 unless synthesis passes   synthesis cell count in the run records
        which miss the 2,500-cycle limit                      the sign-off capacity of about 110,000 cells
S1a     interlocked issue: a read in the cycle of  serious    The busy bit clears in the write cycle, so    RTL assertion, ``test=arith``
        a write to the same register                          the earliest read comes one cycle later and
                                                              sees the new value
======= ========================================== ========== ============================================ ==========================================
