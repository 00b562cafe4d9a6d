Mutant 91 and reset-qualified RTL checks
========================================

Two loose ends of the verification, both on the frozen RTL of be33d5b: the
control mutant 91 that the mutants check leaves alive, and the RTL's own
assertions, which could fire from a random start before any reset. Only
the assertion blocks of the RTL were edited. The bench, the design and the
mutant draw are unchanged. Two ``signoff`` runs are quoted here:
``mutants_before`` (``--only mutants`` on be33d5b) and ``ci_assertions``
(``--only design,bench,coverage,mutants`` on the edited RTL).

Mutant 91
---------

The mutants check names it as follows (run ``mutants_before``, 298 s):

.. code-block:: text

   survivor 91 (control): rtl/sched_clock_gate.sv:13: u_admit.g_slot[0].u_slot_gate.reset
     stuck at 0 in 'enable | reset', in the logic of u_context_state.g_context[199].u_entry_gate.gated_clk

The reset term of the clock gate of context 199's entry is lost, so in a
reset that entry keeps its old set and way instead of loading whatever
admission drives. The set and way have no reset of their own and are
rewritten at every admission of the context. They are read only for a
context that is selected or whose write-back is accepted, and after a
reset neither can happen to context 199 before it is admitted again.

We looked for a test first. The entry's value reaches an output only
through the chain-end and marking registers, and only when context 199 is
issued or selected. A test would need the block to select or issue
context 199 out of a reset before admitting it. After a core reset every
context is free and the ready queue is empty, so no input sequence that
the interface allows gets there, and the proof below confirms it. No test
can kill the mutant, so we made the unit proof decided instead.

The unit miter (``context_state_91.sby``) proves the original and mutated
context state equal, assuming that out of reset context 199 is selected
and issued only after an admission since that reset. A new proof,
``context_state_environment.sby``, proves these two assumptions on
admission, context state, ready queue (depth 32), issue and write-back
together, by 1-induction. Its invariants follow context 199 from the
admission through the link memory and the ready-queue entries to the select
and issue registers:

- the assign valid equals the apply stage's valid without a no-op, so every
  head insert and every append is an admission
- a link word that names context 199 belongs to a context with a successor
  only after 199 was admitted
- a wake-up, a ready-queue entry, the select register and the issue
  register name context 199 only after it was admitted

The grant is at most one-hot by the age matrix's construction and never
takes a free entry, so the select word is one valid entry or all zeros. The index
table, the reorder unit and the control registers are free inputs, and the
reset is free in every cycle, which only adds behaviours. The miter's
assumptions read only registered signals of the units around it, so in
the block with the mutant those signals stay equal to the original's from
one cycle to the next, and the two proofs together cover the block.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - miter of 91, proof
     - PASS (1-induction)
     - 93 s
   * - miter, known-caught mutant 17
     - UNKNOWN (induction fails, not proved)
     - 24 s
   * - environment of the miter, proof
     - PASS (1-induction)
     - 27 s
   * - environment, issue unit whose ``selected_valid`` keeps its value in reset
     - FAIL at step 1, both the select invariant and the miter's assumption
     - 12 s
   * - miter of 97, proof
     - PASS
     - 355 s
   * - miter of 97, known-caught mutant 2
     - UNKNOWN
     - 44 s

``make mutant-proofs`` (``formal/mutants/run.sh 91 97``) now passes, in
9 min 18 s on the edited RTL, with the times above. Its work folder is
``MUTANT_WORK``, by default ``build/formal_mutants``. These runs used
``build_verif/formal_mutants``.

The limits of the proof are those of its models. The gated flops are
rewritten as flops with an enable, as for the miters. The link and operand
memories use a two-state copy of the register file model
(``regfile_model.sv``), because the behavioural model's X branches read as
free choices to the solver. ``test_mode`` is held low, as in the miter and
in functional operation, and the miter keeps its reset sequence of at
least 40 cycles from the start.

The mutants check itself still counts 91 as a survivor, because its own
proof of about a minute does not decide it, so the control figure stays at
90%.

Reset-qualified checks
----------------------

The 33 assertions of admission, context state, issue, ready queue, reorder
and the CSR bridge were gated only by ``!reset`` (by ``hresetn`` in the
bridge). The core reset comes from a two-flop synchronizer that holds the
active-low level, so a random start can leave the unit reset low for the
first two edges while every flop holds a random value. Each check block
now holds a static flag, set at the first clock edge with its reset high
(``hresetn`` low for the bridge), and a check counts only once the flag is
set and the reset is low. The flag's test sits in the existing condition,
so no branch is added that the bench cannot reach. A first form with
``else if (reset_seen)`` left five such arms, and branch coverage fell to
96.9% (99.1% in signoff_first_pass).

Synthesis reads the RTL with ``-D SYNTHESIS --ignore-assertions`` and
removes formal cells, so the flag has no load there and is removed with
the checks, as the reorder's ``held`` registers already were. The flow's
read, elaborated and cleaned, has exactly the same cell and wire counts
before and after the edit, and ``equiv_make`` and ``equiv_simple`` prove
all 33,465 compare points of the two equal. A quick
``read_slang ...; synth -top mindanao_sched; stat`` does not give the same
count, although no logic changed:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops, clock gates, SRAMs
   * - be33d5b
     - 50,474
     - 9,975, 593, 12
   * - be33d5b with three blank lines before each check block
     - 50,474
     - same
   * - reset-qualified checks (this change)
     - 50,511
     - same
   * - first form, with ``else if (reset_seen)``
     - 50,459
     - same
   * - flag and its driver under ``ifndef SYNTHESIS``
     - 50,474
     - same
   * - flag as a module-level register after the checks
     - 50,484
     - same

The register, gate and macro counts never move. The gate count moves by up
to 37 of 50,474 whenever elaboration creates and then removes a cell, which
shifts Yosys's internal names and with them the mapping. Only the
``ifndef SYNTHESIS`` form keeps the count, and the design check refuses it
(``fail rtl/tool_switches: 6 places where one tool reads other code than
another, assertions aside``). We kept the form that passes the design
check. The layout is not rebuilt by this change. A new synthesis of this
RTL is likely to differ from the frozen netlist in its gate mapping, with the same
function and the same registers.

From a random start (the bench built by Verilator with a latch model of
the kit's clock gate, run with ``+verilator+rand+reset+2``, seeds 1 to 8), the old RTL stopped at 2 ns, the first edge, in five of the eight
seeds of ``+test=chain`` and of ``+test=registers``, mostly in the context
state (``chain end on an entry that is not live``, ``append to an entry
whose chain has ended``) and once in admission (``release of a free
context``). The new RTL ends ``BENCH PASS`` in all 16 runs.

A short directed run of the issue unit drives a select with
``CREDIT_LIMIT`` 0 for four cycles before any reset, resets it for three
cycles and then drives the same select. The new RTL stays silent before
the reset and stops at the first edge of the second select with ``issue:
select without a credit``. The old RTL stops at the first edge, before the
reset.

Bench, coverage and mutants
---------------------------

``signoff run signoff/mindanao_sched.toml --only design,bench,coverage,mutants
--out build_verif/ci -j 4`` on the edited RTL (run ``ci_assertions``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 430 s
           note: survivor 91 (control): rtl/sched_clock_gate.sv:13: u_admit.g_slot[0].u_slot_gate.reset stuck at 0 ...
           note: survivor 97 (control): rtl/sched_ready_queue.sv:149: u_ready_queue.insert_head[2] stuck at 1 ...
   SIGNOFF PARTIAL mindanao_sched (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``mutants_before``, signoff_first_pass)
     - After (``ci_assertions``)
   * - mutants caught, all
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - mutants caught, control
     - 18 of 20 (90%), survivors 91 and 97
     - 18 of 20 (90%), survivors 91 and 97
   * - line and branch coverage
     - 99.8% and 99.1%
     - 99.8% and 99.1%
   * - bench figures
     - chain gap 5, fairness wait 14, accept and issue 100%
     - the same

The 51 drawn mutants, their changes and their verdicts are the same in both
runs. Only the run that caught some of them differs.

What was not done
-----------------

- No bench test was added, because the environment proof shows that no
  input with ``test_mode`` low can expose mutant 91. The mutants check's
  control figure stays at 90% with 91 and 97 as survivors.
- The quick synthesis count is not identical, as described above, and the
  flow's own synthesis was not run on the edited RTL.
- The environment proof cuts the index table and the reorder unit, and
  holds ``test_mode`` low. It says nothing about scan operation.
- The directed issue run and the random-start runs are scratch runs in
  ``build_verif`` and are not part of the bench.
