Run 063: second draws of mutants and DRC windows on release 1.1
==============================================================

Sign-off draws its mutants and its DRC windows at random, and ``--seed`` draws others. We ran
both on the build of run 062 (release 1.1, commit 3bf2806), each check alone with its own
``--out``.

DRC windows
-----------

``signoff run signoff/bime.toml -D flow=build/flow --only drc --seed 2`` and ``--seed 3`` each
ran the deck on another 111 of the die's 551 windows, and both passed::

    PASS  drc          3 of 3 items passed, 515 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 105527 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 1092 s
            note: 104822 markers lie in 16 rules that stock blocks break too, and are not judged

The overlap of the three draws (seeds 1, 2 and 3) was not worked out, so the number of distinct
windows checked is between 111 and 333.

Mutants
-------

The seed-2 draw failed the bar of the all draw::

    FAIL  mutants      1 of 2 items passed, 256 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 4 (all): rtl/bime_skid_buffer.sv:48: u_ingest.u_req_skid.out_valid is never reset
            note: survivor 6 (all): rtl/bime_copy.sv:678: u_copy.wb_pending_tag[1] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 5)
            note: survivor 13 (all): rtl/bime_reset_sync.sv:13: u_mclk_reset_sync.first_stage is never reset
            note: survivor 16 (all): rtl/bime_clock_or.sv:8: u_occ_mclk.u_pulse_gate.gated_clk stuck at 0 at pin B of u_occ_mclk.u_test_or.u_or
            note: survivor 30 (all): rtl/bime_tracker.sv:265: u_tracker.take_match[3] inverted
            note: survivor 100 (control): rtl/bime_filter_bank.sv:545: u_filter.u_bank0.sram_write is never reset
            note: survivor 104 (control): rtl/bime_regs.sv:368: u_regs.start_push stuck at 1 as the condition of 'if (start_push) begin', in the logic of u_regs.cmd_dst
            note: survivor 112 (control): rtl/bime_ingest.sv:336: u_ingest.returning[3] stuck at 1 as the condition of 'end else if (returning[p]) begin', in the logic of u_ingest.wait_credit

Each survivor was read against the RTL and the specification. Five reach the ports in traffic
that the runs did not make, and aafde35 adds a check for each. The M6 task first ran right after
M6, which changed the traffic of the murphi cases after it, so that make bench-fails' case
filter_follow_needs_room no longer failed murphi. 129e144 moves it to the end of the run, and that
case fails again at 9824 ns. There, though, the task no longer catches mutant 30: A's recall takes
snoop entries 0 and 1 only ("M6 entries: recalls of A in snoop entries 0 0 0 1 1 1 0 0 0 0 0 0
0"), against one repeat in entry 3 right after M6. The tracker hands each bank's credit pool the
lowest free entries on refill, and at the end of the run the walk that the task holds does not
steer bank 0's pool the same way. We chose to keep the bench-fails case failing, so mutant 30
survives at the head and stays open.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the runs missed
     - New check (run)
   * - 13
     - An mclk release one edge early; nothing checked the release at the south ports
     - No south port valid or ready at the first three mclk edges after mclk_rst_n rises, from the
       two synchronizer flops and flop outputs (every run)
   * - 16
     - No capture in test mode drove state that the ports show
     - capture_sweep: the filter sweep after an mclk reset in test mode takes 128 captures, so
       lk_req_ready rises after 128 to 136 (reset_mclk)
   * - 6
     - A write-back never finished at mc_wr in the cycle of a walk answer's merge, since mc_wr_ready
       was always high in the cached run
     - merges_beside_writebacks: dirty recalls beside dirty walks with mc_wr_ready low in some
       cycles; every requester completes (cached)
   * - 30
     - M6's recall never sat in snoop entry 3
     - murphi_m6_entries: M6 with the recall in each entry in turn; the fill waits for A's
       write-back (murphi)
   * - 112
     - The request short of credits never waited behind three others
     - credit_wait_places: the request in each place of the wait queue; its snoops leave only
       when its bank's pool holds four credits (cached)

Three survivors change nothing at the ports, by the reasoning below, and get no check.

- 4: the skid buffer's out_valid only writes the request FIFO, whose write ready is cleared by
  the same reset and is still low at the first lclk edge after release, where out_valid itself
  falls, since the skid buffer's other state is reset.
- 100: a filter bank's SRAM write strobe stays high through the reset, but its SRAM enable is
  reset low, so the SRAM does nothing. Its other use is gated by the reset buffer-valid flags. From
  the first edge after release both designs load the same sweep values.
- 104: the command's destination register loads from the push register every cycle instead of at
  the push. The push register changes only at a MIG_DST write that is taken, which waits until the
  previous command has entered the queue, and the register is read only at that entry. Sign-off's
  own attempt to prove it equivalent ended without a result.

After 129e144, on a clean clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (3bf2806)
     - After (129e144)
   * - Mutants, seed 2, all draw
     - 25 of 30 caught (83.3%), FAIL
     - 28 of 30 caught (93.3%), survivors 4 and 30; control draw: survivors 100 and 104; PASS
       (29 of 30 at aafde35, with the M6 task right after M6)
   * - Mutants, seed 1
     - passed, no survivor
     - passed, no survivor
   * - make bench-seeds (at aafde35; 129e144 changes only the murphi run)
     - 900 of 900
     - 900 of 900
   * - make bench-fails
     - 19 of 19 fail as they must
     - 19 of 19 fail as they must

CI (.ci/run with an empty HOME) passed at 129e144 in 956 s. The recorded bench figures at seed 1
are unchanged. The cached run now ends at 60 us and murphi
at 22 us of simulated time. The new checks were first tried on hand-planted copies of each
mutant in the RTL, and then in sign-off's own draw.

Release 1.1 keeps the testbench of 3bf2806; these checks come after it. A third draw of mutants
was not run.
