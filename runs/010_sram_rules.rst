.. ============================================================
..  010_sram_rules.rst   Memory usage rules in the bench
.. ============================================================

===========================================
Run 010: Memory Usage Rules in the Bench
===========================================

1 Rules
=======

The bench's model of the store macro, ``tb/sram_model.sv``, reports the
usage rules of the kit's RM_IHPSG13_2P_256x32_c2_bm_bist datasheet as bench
errors (commit 6efd484). Each violation is an ``$error``, so the run fails
even where the bench's own comparison passes. Every macro prints its first
eight violations and then one line saying that further ones are not printed.
A port's first clock edge is judged by the tie rule alone, because the
registers ahead of the pins still hold their power-up state there.

The rules, the datasheet section that each comes from and the model's
response are listed below.

.. table:: Usage rules in the model

   =================================  ===================================  ==============================================
   Rule                               Datasheet section                    Model response
   =================================  ===================================  ==============================================
   ``A_DLY`` and ``B_DLY`` tied to 1  Introduction, Macro Interface        error at every edge of the port
                                      Signal List
   ``MEN`` and ``BIST_MEN`` of a      Operation Tables, note under each    error at the edge after the change
   port at 0 in the cycle before      port's tables
   and after its ``BIST_EN`` changes
   no write on one port to the        Introduction (no conflict            error, the read data becomes X, and where both
   address that the other port        handling)                            ports write, the bits written by both become X
   reads or writes in the same cycle
   =================================  ===================================  ==============================================

In scan shift and capture the RTL gates every ``MEN`` and ``BIST_MEN`` with
``test_mode``, so none of the rules can fire in test mode.

2 Bad Inputs
============

Each rule was shown to fire on a bad input. Three of the inputs are damaged
copies of the RTL of commit 6efd484 and one is a small bench of the model
alone. They were run in the four-state simulator, which carries on after an
error and so shows the full count. The copies and their logs are kept under
build/demo/ and are not committed. All four were run again for this record and gave
the same first message, count and exit status. The table below lists them.

.. table:: Rules on bad inputs

   =================  =====================================  =================================================  ==============================================
   Rule               Bad input                              First message                                      Result
   =================  =====================================  =================================================  ==============================================
   enable change      ``.b_men (1'b1)`` in every bank,       bank 0 at 6072.085 ns: ``B_BIST_EN changed from    exit 1, 72 errors, the bench alone printed
                      run ``+test=mbist_fault``              0 to 1 with MEN 1 and BIST_MEN 0 in the cycle      BENCH PASS
                                                             before, 1 and 0 in the cycle after``
   tie                ``.A_DLY (1'b0)``, run                 bank 0 at 5.059 ns: ``A_DLY is 0, it must be       exit 1, 108 error lines, the bench alone
                      ``+test=workload``                     tied to 1``                                        printed BENCH PASS
   write meets read   port B reads ``wr_addr`` whenever      bank 0 at 5109.781 ns: ``port A writes and port    exit 1, 109 error lines, and the bench failed
                      ``wr_en`` is set, run                  B reads address 0 in the same cycle``              on the X data (``BENCH FAIL 9 errors in
                      ``+test=workload``                                                                        workload``)
   write meets write  a small bench of the model alone,      35.000 ns: ``port A writes and port B writes       exit 1, word 5 read back as ``xxxxxxxx``, and
                      both ports writing word 5, then A      address 5 in the same cycle``                      B's read of word 9 gave ``xxxxxxxx``
                      writing word 9 while B reads it
   =================  =====================================  =================================================  ==============================================

In the enable case every bank reported each of its six ``BIST_EN``
changes in the run, and the bench's own check of the fail bits passed.
``MEN`` at 1 without ``REN`` is no operation, so the damage changes no data
and only the rule finds it.

3 Memory BIST Enable at a Core Reset
====================================

With the rules in place the sign-off bench failed its ``test=mbist`` run on
the RTL of that time. The bench lowers ``rst_n`` twice in a BIST run, in the
steps "rst_n during a run stops it" and "rst_n during a run with the request
left at 1". At each, the macros of banks 0 to 5 saw ``BIST_EN`` fall right
after an edge with a March access. The first line below is from the
sign-off run (``--only design,bench --out build/sig_bench``), which stops
at the first error, and the second from the whole run in the simulator.

.. code-block:: text

   fail run/test=mbist: ... g_bank[0].u_bank.u_sram.u_macro at 267893.953 ns:
   A_BIST_EN changed from 1 to 0 with MEN 0 and BIST_MEN 1 in the cycle before,
   0 and 0 in the cycle after, where both must be 0
   ... g_bank[0].u_bank.u_sram.u_macro at 281140.669 ns: B_BIST_EN changed
   from 1 to 0 with MEN 0 and BIST_MEN 1 in the cycle before, 0 and 0 in the
   cycle after, where both must be 0

The asynchronous reset of the sequencer cleared ``bist_en`` together with
``bist_write`` and ``bist_read``. The macro samples ``BIST_EN`` on its clock
edge, so the edge after the reset saw the enable change while the edge
before had carried an access. Commit 57e8300 keeps the asynchronous clear of
the read and write but moves ``bist_en`` to a register without an
asynchronous reset, which clears at the next edge of the sequencer clock.
The sequencer's clock gate already stays open while ``rst_n`` is low, so
the edge is there even when no run is active. The macro now sees one edge
with both enables at 0 before ``BIST_EN`` falls.

The mbist run before and after the fix is compared below.

.. table:: The mbist run before and after commit 57e8300

   ==================================  ==============================  ==============================
   Figure                              Before                          After
   ==================================  ==============================  ==============================
   sign-off bench, ``test=mbist``      FAIL at 267893.953 ns           BENCH PASS
   rule errors over the whole run      12 (6 at 267893.953 ns,         0
                                       6 at 281140.669 ns)
   ``mbist_cycles``                    5,145                           5,145
   ``--only design,bench``             16 of 17 bench items            17 of 17, 38 s
   ==================================  ==============================  ==============================

After the fix ``signoff run signoff/dlu.toml --only design,bench,coverage
--out build/sig_dbc`` passed every item. The 12 bench runs took 38 s
together, against the 40 s budget. Coverage reached 99.812% of lines (1,063
of 1,065) and 99.324% of branches (441 of 444). The two lines not reached
are the ``default`` arm of the sequencer's state case, and the three
branches are that arm, the ``else`` of ``if (accept)`` in ``IDLE`` of
``dlu_mbist`` and the ``else`` of ``if (!ack_sync)`` in ``dlu_ring``. The
``IDLE`` branch is never reached because the sequencer clock runs in
``IDLE`` only with a start or a reset.

4 Mutants
=========

4.1 Scores
----------

Both draws were run on commit 57e8300 with the bench of commit 6efd484
(``--only mutants --out build/sig_mut1``, 108 s, and the same with
``--seed 2 --out build/sig_mut2``, 107 s). The table below compares them
with the draws of run 006. The bars are 26 of 30 and 14 of 20.

.. table:: Mutant scores

   =======  =========  ===========  ===========
   Draw     Group      Run 006      This run
   =======  =========  ===========  ===========
   default  all        29 of 30     29 of 30
   default  control    19 of 20     19 of 20
   seed 2   all        28 of 30     29 of 30
   seed 2   control    16 of 20     16 of 20
   =======  =========  ===========  ===========

4.2 Changes in the draws
------------------------

The draws were compared with the mutant lists of run 006 entry by entry.
In the default draw three mutants of ``dlu_mbist`` moved up two lines with
the fix, and the one on ``drain_count != 2'd0`` in the logic of ``bist_en``
left the draw, since ``bist_en`` now has its own block. The mutant with
``rd_en[3]`` stuck at 1 in ``b_men`` of bank 3, which the draw of run 006
had set aside and replaced, is now caught in the ``mbist_fault`` run by the
enable rule (bank 3 at 6072.085 ns).

In the seed 2 draw ``b_men`` of bank 5 stuck at 1 is now caught in the same
run and at the same time, which raises the score over all modules from 28 to
29. The lost reset of ``bist_en``, caught before, left the draw because
``bist_en`` has no reset now, and a mutant of ``divide_count`` in the intake
took its place and is caught. The remaining survivors are the same mutants
as in run 006.

4.3 Survivors
-------------

The seven survivors are listed below with the reason that no test within
doc/interface.rst reaches them. The reasons come from reading the RTL and
the macro models. No formal proof was run for them, and sign-off's own
proof left them undecided.

.. table:: Surviving mutants

   =======  ====  ============================================  ==========================================================
   Draw     No.   Mutant                                        Reason
   =======  ====  ============================================  ==========================================================
   default  8     ``stage_valid`` of the interpolator of        The core reset passes through the synchronizer, which
                  sub-frame 0, lane 0 never reset               holds it for at least two ``clk`` edges after ``rst_n``
                                                                rises, however short the pulse. The input ``valid`` is 0
                                                                throughout, so ``stage_valid`` is 0 by the second edge.
                                                                The extra gated edges only load sample, product and
                                                                power registers that the next valid input overwrites
                                                                before the likelihood reads them.
   default  106   ``read_pending`` of bank 7 never reset        It loads ``rd_en | bist_read``, both 0 in reset, so it
                                                                clears at the first edge. The one extra load of
                                                                ``rd_data`` takes the word of a read in flight. Every
                                                                bank is read in every sweep cycle, and ``rd_data`` is
                                                                used only a fixed number of cycles after a read (by the
                                                                crossbar in a sweep, by the compare in a BIST run).
   seed 2   19    test pin of the MBIST clock gate stuck at 1   The gate enable is ``start | busy | ~rst_n``. With
                                                                ``test_mode`` at 0 the gate closes only with the
                                                                sequencer idle after a reset or a finished run, where
                                                                every sequencer register already holds the value that
                                                                its next edge would load. With ``test_mode`` at 1 both
                                                                designs have the gate open.
   seed 2   94    ``room`` never reset                          It loads from ``used`` and ``tail``, which the reset
                                                                holds at 0 with ``reserve`` at 0, so it takes its reset
                                                                value of 1 at the first edge in reset.
   seed 2   97    ``read_pending`` of bank 4 stuck at 1         ``rd_data`` then loads the macro output in every cycle.
                                                                The macro's output register changes only on a read (in
                                                                the kit's behavioural model and in the bench's), and every
                                                                read also sets ``read_pending`` in the correct design.
                                                                A change of the output without a read would need a write
                                                                and a read of one address in one cycle, which section 8.2
                                                                of the specification excludes and the model now reports.
   seed 2   98    ``cycle_valid`` of the peak never reset       It loads ``valid & ~abort``, 0 in reset, so it clears at
                                                                the first edge. The extra update of the running maximum
                                                                is overwritten in the first cycle of the next sweep,
                                                                where ``cycle_first`` forces a new peak, and refinement
                                                                reads the peak only on ``done``, which is reset.
   seed 2   106   ``read_pending`` of bank 1 never reset        as for bank 7
   =======  ====  ============================================  ==========================================================

The lost resets would show only where a flop sees no clock edge during the
core reset. In test mode the synchronizer is bypassed, but the flops there
take their state from the scan chains, which the RTL bench does not drive.
No test was added to the bench, since none of the survivors can be reached
by a legal input, and the bench already uses 38 of its 40 seconds.

5 Open Items
============

* The model checks no timing. Setup and hold of the macro pins and the
  minimum clock pulse width of the datasheet's Operating Conditions are left
  to static timing.
* A broken enable rule is only reported. The model does not show what the
  macro would then do to its contents or its output.
* Gate-level simulation (``--only gatesim``) was not run. The netlist
  checks ``make scan-check``, ``make mbist-check`` and ``make scan-power``
  passed with the rule model on the routed netlist of the RTL before commit
  57e8300, and were not repeated. The fix has not yet been through
  synthesis, layout or the equivalence check, so a new layout is needed
  before the next sign-off.
* No third mutant draw was tried.
